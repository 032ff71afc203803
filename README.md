# Fandango-PFE

Fandango-PFE is the row-region spatial prefetch engine of one DDR5-7200
channel. It watches which 64-byte lines are demanded in each open DRAM row,
learns the footprint of each 2 KB region when the row closes, and on the
first access to a region of a later row asks the scheduler for the other
lines that the learned pattern predicts. Prefetched lines return into a
512-line buffer that answers later demands with their data. The block is
built flat in ASAP7 at 900 MHz with 17 SRAM macros.

![Placed layout of run r03: the macro row along the north edge, cells in the south band](runs/layout.png)

**Status: not signed off.** The RTL, bench, models and constraints are
complete at full size and pass the function, logic and early checks of the
sign-off command. The flow reaches detailed routing; no routed database has
passed the router's checks yet, so the full sign-off run, the GDS and the
views are still to come, and RTL freeze is not declared. The core clock tree
misses its insertion and skew limits. The second-stepping ECO is not
started. Every open item is listed in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, setup | 900 MHz (1.111 ns), no negative slack | -27.5 ps WNS, -0.10 ns TNS at global route with the clock tree, SS | r04, 88b3f59 |
| Hold | no negative slack | -3.6 ps at global route, FF | r04, 88b3f59 |
| Latency, hit/miss | at most 4 cycles | 4 | bench `test=workload`, 426785b |
| Latency, hit data | at most 5 cycles | 5 | bench `test=workload`, 426785b |
| Latency, trigger to first prefetch | at most 6 cycles | 6 | bench `test=workload`, 426785b |
| Transfers per kilocycle | at least 1000 | 1000 | bench `test=workload`, 426785b |
| Prefetches per kilocycle | at least 1000 | 1000 | bench `test=workload`, 426785b |
| Size | about 48,000 instances | 46,263 synthesized at 24 burst slots; 55,761 cells after routing repair | `signoff --only size`; r04 |
| Macros | 17, 15,497 um2 | 17, 15,497 um2 | floorplan check |
| Starting utilization | 52% | 51.95% (core 287.82 x 143.91 um) | flow settings, 05f3bd0 |
| SLVT share | at most 25% of instances | 0.63% | r04 |
| Core insertion delay | at most 350 ps | 440 ps mean, 494 ps latest, SS (missed) | r04 |
| Core skew | at most 80 ps | 104 ps at SS (missed) | r04 |
| Routing overflow | 0 | 0 | r04 |
| Router violations | 0 | 1 (M4 spacing at a stacked tag macro; fixed in the floorplan, not yet rerouted) | r04 |
| Coverage | 90% of lines and branches | 98.65% lines, 97.77% branches | `signoff --only coverage`, 88b3f59 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `signoff --only mutants`, 88b3f59 |
| Equivalence, gate simulation, RTL match | pass | pass on the placed netlist | `signoff --only size,gatesim,equiv,rtl`, 88b3f59 |
| Crossings and structure | pass | pass on the placed netlist | `signoff --only crossings,structure`, c136735 |
| Static IR drop | at most 2% per rail | not measured yet (grid estimate 1.1%) | |
| Setup and hold in both modes, extracted | no negative slack | not measured yet | |
| DRC, LVS, power | clean | not run yet | |

Measured figures name the run record in `runs/` or the check that gave them.
The full `signoff run` has not been made: the first detailed route (r04)
stopped with one router violation, and its fix is in the floorplan but not
yet routed.

## Documents

| Title | Folder |
| --- | --- |
| *Fandango-PFE specification*: floorplan, clocking, sizes and budgets | doc |
| *Fandango-PFE interface*: ports, registers, ordering rules | doc |
| *Design review*: findings and what covers each | doc |
| *Fandango-PFE protocol models*: the Murphi models of the buffer | doc |
| *Integration notes* | doc |
| *Implementation flow*: stages and settings | flow |
| *Runs*: the table of runs and a record of each run that decided something | runs |

## Tools

The project needs these installed tools: `signoff` (the sign-off command),
OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout's Python module (`$PYTHON_EXE`), Python 3, GNU make, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also
needs Debian's `rumur` and a C compiler.

## Test command

    make check

It runs the reference model's self-test, checks that the bench cases match
the model, runs `signoff run signoff/fandango.toml --only
lock,design,bench,mutants,coverage`, the four-state simulation, the flow through
placement, `signoff run --early` on the placed database and the floorplan
and scan check, and ends with one line `checks: N passed, N failed`. CI
(`.ci/run`) calls it.

## Other targets

| Target | What it does |
| --- | --- |
| `make synth floorplan place groute` | flow stages into `build/fandango/` |
| `make cts route final` | clock tree, routing, final database and GDS |
| `make signoff` | the whole flow, then `signoff run` in full |
| `make model` | the Murphi models (outside CI) |
| `make coverage` | bench, mutants and coverage through `signoff` |
| `make scan_sim clock_report vt_share` | own checks on the latest database |
