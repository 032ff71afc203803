# Fandango-PFE

Fandango-PFE is the row-region spatial prefetch engine of one DDR5-7200
channel. It watches which 64-byte lines are demanded in each open DRAM row,
learns the footprint of each 2 KB region when the row closes, and on the
first access to a region of a later row asks the scheduler for the other
lines that the learned pattern predicts. Prefetched lines return into a
512-line buffer that answers later demands with their data. The block is
built flat in ASAP7 at 900 MHz with 17 SRAM macros.

![Routed layout of run r06: the macro row along the north edge, cells in the south band](runs/layout.png)

**Status: not signed off.** A clean checkout's `make signoff` builds the
block from RTL to GDS and runs `signoff run` in full in both modes, with the
own scripts. On run r06 the sign-off command ends `SIGNOFF FAIL` on one
item: the core clock's skew among the port registers, 56.1 ps against
55.55 ps. Every other check passes, setup and hold included. The own clock
report misses the core clock's insertion delay (368 ps against 350) and skew
(94.5 ps against 80). RTL freeze is declared at commit 88b3f59, with the
outline of 287.82 by 143.91 um. The second-stepping ECO is not started.
Every open item is listed in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, setup | 900 MHz (1.111 ns), no negative slack | +3.985 ps, sign-off, func and shift, SS | r06, 7ae7ac5 |
| Hold | no negative slack | +9.64 ps, sign-off | r06, 7ae7ac5 |
| Latency, hit/miss | at most 4 cycles | 4 | r06 `bench`, 7ae7ac5 |
| Latency, hit data | at most 5 cycles | 5 | r06 `bench`, 7ae7ac5 |
| Latency, trigger to first prefetch | at most 6 cycles | 6 | r06 `bench`, 7ae7ac5 |
| Transfers per kilocycle | at least 1000 | 1000 | r06 `bench`, 7ae7ac5 |
| Prefetches per kilocycle | at least 1000 | 1000 | r06 `bench`, 7ae7ac5 |
| Size | about 48,000 instances | 46,263 synthesized at 24 burst slots; 57,268 cells after repair, without fill and taps | r06 `size`, flow report |
| Macros | 17, 15,497 um2 | 17, 15,497 um2 | r06 `macros` |
| Starting utilization | 52% | 51.95% (core 287.82 x 143.91 um); 57% after repair | flow settings; r06 |
| SLVT share | at most 25% of instances | 3.17% | r06, own script |
| Core insertion delay | at most 350 ps | 368.3 ps latest, SS (missed) | r06, own clock report |
| Core skew | at most 80 ps | 94.5 ps at SS (missed) | r06, own clock report |
| Port-register clock skew | sign-off's bar, 55.55 ps | 56.1 ps (missed, 5 of 1,291 registers) | r06 `clocks` |
| Routing overflow | 0 | 0 | r06 |
| Router violations, DRC, LVS | clean | clean | r06 `routing`, `drc`, `lvs` |
| Static IR drop | at most 2% per rail | pass | r06 `ir` |
| Power | sign-off's bar | 101.41 mW | r06 `power` |
| Coverage | 90% of lines and branches | pass | r06 `coverage` |
| Mutants | 26 of 30, 14 of 20 | pass | r06 `mutants` |
| Equivalence, gate simulation, RTL match, crossings, structure | pass | pass on the routed netlist | r06 |
| Scan shift through all 16 chains | every chain | pass on the routed netlist | r06, own script |

Measured figures name the run record in `runs/` or the check that gave them;
r06's database was built by commit 7ae7ac5, and its sign-off record is
`runs/signoff.csv`. Figures of earlier runs are in the runs table.

## RTL freeze

The RTL is frozen at commit 88b3f59, the last change under `rtl/`. The
outline fixed at freeze is a core of 287.82 by 143.91 um (533 rows by 5,330
sites, 2:1 die), sized from the measured synthesis area at 52% utilization
(*Fandango-PFE specification*, section Sizes). After freeze, an RTL change
needs a reason from a report, a review row or a failing test.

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
