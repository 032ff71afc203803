# Fandango-PFE

Fandango-PFE is the row-region spatial prefetch engine of one DDR5-7200
channel. It watches which 64-byte lines are demanded in each open DRAM row,
learns the footprint of each 2 KB region when the row closes, and on the
first access to a region of a later row asks the scheduler for the other
lines that the learned pattern predicts. Prefetched lines return into a
512-line buffer that answers later demands with their data. The block is
built flat in ASAP7 at 900 MHz with 17 SRAM macros.

The block is delivered in three revisions. The first stepping (`fandango`) is built by the flow from RTL to
GDS. The second stepping (`fandango_eco`) moves the `fill_` and `dmd_` pin groups on the south edge and takes
new budgets on the `dmd_` inputs and `rsp_` outputs. It is a scripted ECO on the first stepping's routed
database, with the same RTL, netlist function and clock tree. The third revision (`fandango_eco2`) fixes the
short core-reset erratum of both steppings by a functional ECO on the second stepping's routed database, with
the same pins, budgets and clock tree (`eco/README.md`, *Fandango-PFE interface*, section Reset).

![Second stepping, run r19: the macro row along the north edge, cells in the south band; moved dmd_ pins in green and fill_ pins in purple on the south edge (drawn by eco/picture_pins.py from the run's 6_final.boxes and pin report)](runs/layout.png)

**Status: release 2.1 (run r19) laid out the three revisions again from an empty build folder on this machine,
after the AHB slave's reset change (see below).** The first stepping ends `SIGNOFF PASS fandango` (28 checks
passed, the rest not applicable). The second and third end `SIGNOFF OPEN` (28 passed each), and every own
script passed. The one open item of both ECO revisions is the goal of at most 1,000 rerouted nets: their route
routes the whole design again, and four attempts at routing only the changed nets (run r12) did not sign off,
so the goal stands in `signoff/pending`. A fifth attempt, which routes the changed nets in a session read from a
DEF with every other net held, met the goal but missed sign-off by one routing marker (run r18, Open items). A
rebuild of release 1.1 on another machine of the same kind gave another layout from the route stage on (run
r11), so the releases are known to repeat on this machine only. What sign-off leaves out and what is open are
listed below.

### AHB slave after a fabric reset

All three revisions sample `hresetn` at every `hclk` edge and serve an address phase at the first edge after
its release. The first core-register access after a fabric reset takes more wait states, and `hresetn` alone
needs `clk` above half of `hclk`'s frequency (*Fandango-PFE interface*, section Reset).

### Core-reset erratum

In the first and second steppings, a short `rst_n` pulse (0.4 to 1.3 `hclk` cycles in the sweep of run r14)
while an AHB write to `CTRL` waits on the register crossing can answer the write ERROR and still change `CTRL`,
or apply a write answered OKAY twice. Those steppings require the neighbour to hold `rst_n` low for at least
four `hclk` cycles. The third revision answers every
request with an acknowledge or a refusal and never refuses one it has acknowledged, so for any pulse width a
write answered ERROR leaves `CTRL` unchanged (*Fandango-PFE interface*, section Reset; *Fandango-PFE
specification*, section Register handshake across a core reset). The bench's core reset sweep fails 90 of 672
cases on the frozen RTL and none on the third revision's (runs r14 and r19).

## Targets and results

| Target | Limit | First stepping (`fandango`) | Second stepping (`fandango_eco`) | Third revision (`fandango_eco2`) |
| --- | --- | --- | --- | --- |
| Core clock, setup | 900 MHz (1.111 ns), no negative slack | +4.7 ps, sign-off, SS | +18.3 ps, sign-off, SS | +15.6 ps, sign-off, SS |
| Hold | no negative slack | +7.4 ps, sign-off, FF | +7.4 ps, sign-off, FF | +7.5 ps, sign-off, FF |
| `dmd_` inputs, setup | 445 ps outside (first), 610 ps (second) | +73.9 ps, SS, extracted (`make eco` interface report on the base) | +20.9 ps (base with the new budget: -91.1 ps) | +19.8 ps, SS, extracted (`make eco_checks` on its database) |
| Latency, hit/miss; hit data; trigger to first prefetch | at most 4; 5; 6 cycles | 4; 5; 6 (`bench`) | same RTL | 4; 5; 6 (`bench`, patched RTL) |
| Transfers and prefetches per kilocycle, a peak: one command each cycle while bursts have lines, their sets have a way to take, and `pf_ready` is 1 | at least 1000 each | 1000; 1000 (`bench`) | same RTL | 1000; 1000 (`bench`, patched RTL) |
| Size | 48,000 planned, 72,000 allowed synthesized | 46,339 synthesized; 56,247 cells placed without fill and taps | 87 added, 112 resized, 57 moved of 56,334 (`frozen`) | 46,492 synthesized (reference netlist); 58 added, 44 removed of 56,348 (`frozen`) |
| Macros | 17, 15,497 um2 | 17, 15,497 um2 (`macros`) | unchanged | unchanged |
| Die | 42,630 to 42,716 um2 | 42,673 um2, 292.14 x 146.07 um | unchanged (`frozen` outline) | unchanged (`frozen` outline) |
| Starting utilization | 52% | 51.2% (floorplan check: 5,701 um2 of synthesized cells and 15,497 um2 of macros on 41,420 um2); 54.5% placed | unchanged | 51.2% (floorplan check: 5,720 um2 of synthesized cells) |
| SLVT share | at most 25% of instances | 2.53% | 2.78% | 2.78% |
| Core insertion delay | at most 350 ps | 241.1 ps, SS, extracted | 242.7 ps | 242.2 ps |
| Core skew | at most 80 ps | 51.3 ps, SS, extracted | 55.5 ps | 54.8 ps |
| Clocks (port-register skew, clock slew) | sign-off's bars | pass | pass; clock tree unchanged (`frozen`) | pass; no clock cell added, resized or moved (`frozen`) |
| Changed instances | at most 4% | n/a | 0.45% (`goals`) | 0.18% (`goals`) |
| Rerouted nets | at most 1,000 (goal, derived in `eco/README.md`) | n/a | 31,845 (`frozen`), open; held route on r10's base (r12): 852, not signed off | 31,205 (`frozen`), open |
| Routing overflow; router violations | 0; 0 | 0; 0 | 0; 0 | 0; 0 |
| DRC | no class beyond a stock block's | pass, 90 of 450 windows | pass, 90 of 450 windows | pass, 90 of 450 windows |
| LVS, static IR drop (2% per rail), power | pass; pass; sign-off's bar | pass; VDD 1.78% (12.5 mV), VSS 1.47% (10.3 mV); 100.78 mW | pass; VDD 1.78% (12.5 mV); 100.84 mW | pass; VDD 1.78% (12.5 mV); 100.85 mW |
| Coverage; mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 98.7% and 97.8%; 30 of 30 and 20 of 20 | same RTL and bench | 98.7% and 97.8%; 100% and 100% (patched RTL and bench) |
| Equivalence, RTL match, gate simulation, crossings | pass | pass | pass, against the frozen RTL | pass, against the patched RTL and its netlist; crossings with the new synchronizer |
| Scan shift through all 16 chains | every chain | pass | pass | pass (chains 0 and 15 now 555 and 61 flops) |

Of the 100.78 mW, 13.0 mW are standard cells (clock network 4.7, sequential 5.6, combinational 2.7) and 87.8 mW
the macros: their own Liberty power on the workload (about 50.8 mW) and the limits' 37.0 mW, which sign-off
adds for each instance, so the drop counts the macros above the power grid's sizing (*Fandango-PFE
specification*, section Power grid).

Every figure of the three revisions is from run r19 (release 2.1), laid out from an empty build folder with the
AHB slave's reset change; `runs/signoff.csv` holds r19's figures, written by `--record`. Coverage and mutants are
from the same run's `coverage` and `mutants` checks. Earlier runs are in the runs table (`runs/runs.rst`).

## Releases

Release 2.1 is commit 491ab36 (tag v2.1), and its run is r19 (`runs/r19_release.rst`). From an empty build
folder on this machine, `make final NUM_THREADS=8` built the first stepping at fe1d24e (the RTL change), and
`make signoff NUM_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record` at 500c4c9 found it up to date and built
and checked the rest in 3 h, ending `signoff: 22 passed, 1 failed`. The failed step is the first stepping's
sign-off, on the missing port entry of `hresetn`. Commit 491ab36 added it before the other two sign-offs of the
run, and the first stepping's sign-off, run again on the same database, ended `SIGNOFF PASS`. The second and
third revisions end `SIGNOFF OPEN` on the rerouted-net goal.

Release 2.0 is commit 37b5d8d (tag v2.0), and its run is r17 (`runs/r17_release.rst`). `make signoff
NUM_THREADS=8 SIGNOFF_CORES=8` ran in a checkout with an empty build folder on this machine (AMD EPYC, family
25, model 1, 15 cores) in 4 h 57 min and ended `signoff: 23 passed, 0 failed`. It builds the three revisions,
the third at its own pinned four threads (`ECO2_THREADS`), since the figures recorded for it come from a run
at four threads (r16). The first stepping ends `SIGNOFF PASS`, the second and third `SIGNOFF OPEN` on the
rerouted-net goal listed in `signoff/pending`, and `record` compared all three revisions' figures with
`runs/signoff.csv`. The first and second steppings repeat release 1.2's figures.

Release 1.2 is commit bdad325 (tag v1.2), and its run is r15 (`runs/r15_release.rst`). `make signoff
NUM_THREADS=8 SIGNOFF_CORES=8` ran in a checkout with an empty build folder on an AMD EPYC machine (family 25,
model 1, 15 cores) in 3 h 55 min and ended `signoff: 14 passed, 0 failed`. The first stepping ends `SIGNOFF
PASS`, the second `SIGNOFF OPEN` on the rerouted-net goal listed in `signoff/pending`, and `record` compared
both revisions' figures with `runs/signoff.csv`. The second stepping now repairs its changed cones again on
extracted wires after its route and routes again when that repair changes a cell.

Release 1.1 is commit 5428684 (tag v1.1), and its run is r10 (`runs/r10_release.rst`). `make signoff
NUM_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record` ran in a checkout with an empty build folder; it started
at commit 2932fee, and the checkout moved to 5428684 during synthesis, which changes only `signoff/pending` and
two READMEs, so that no flow input differs. Both revisions end `SIGNOFF PASS`, and every other step of `make
signoff` passed. The figures in `runs/signoff.csv` are r10's (equal to r08's to the digits that it keeps). Run
again with the release bars (`signoff run --release`) on r10's databases, both revisions pass as well, with the
`record` check comparing their figures to `runs/signoff.csv`.

Release 1.0 is commit 1269b46, run r08 (`runs/r08_release.rst`). Both revisions ended `SIGNOFF FAIL` on one
marker of V1.S.2 (a via-1 corner spacing that the router's technology LEF does not hold) at (100.11, 17.99) um,
and passed every other check. Run r09 (`runs/r09_via1_corner.rst`) found its cause, a router cut 18.4 nm from a
clock gate's own via-1 cut, and added the via-1 stage that keeps router cuts 23 nm from every other via-1 cut
(`flow/cut_keepout.py`, *Implementation flow*, section Routing).

## What sign-off leaves out

`signoff run` passes its checks with these notes, read from r10's `report.json` of each revision. The project
adds no check of its own for them, except where one is named:

- `rtl`: 24 of 27,708 compare points (`rest_first_bit` of the burst unit's slots) are not proven but rest on
  20,000 random cycles. `equiv` and `rtl` compare with `scan_en` and `test_mode` at 0 and leave the scan outputs
  out; the scan shift simulation (`make scan_sim`) drives every chain.
- `drc`: the deck runs on 90 of the die's 450 windows. Other draws were run as probes (`--only drc --seed N`): seeds 3
  and 5 on r10's first stepping, seed 4 on its second and seed 2 on r09's trial database; all passed. How far the
  draws overlap was not read, so not every window is known to be clean. The via-1 stage reads every router cut
  of the die for the one rule that failed. Markers of the rules that stock blocks break too are counted and not
  judged (29,243 in the first stepping's windows, 29,738 in the second's).
- `lvs`: the kit has no LVS deck; the GDS's metal and vias are traced to the cells' pins, and no device is
  extracted. The SRAM macros are black boxes, taken as their LEF pins, in `drc` and `lvs`.
- `routing`: nets with a non-default rule (the clock trunks) are held to the LEF's spacing, not to the rule's.
- `slack`: paths through the SRAM macros are estimates, since their timing views are typical only; one set of
  RC rules serves both corners.
- `power` and `ir`: activity from a run without cell delays (no glitch power), the macros' power only as their
  Liberty states it, and static drop with ideal supplies on the M9 pins.
- `crossings`: structure only; Gray coding, pulse widths and data stability are left to the bench.
- `sdc`, second stepping: `design.json` names `constraints/func.sdc` as the flow's SDC, while the second
  stepping's `func` mode reads `eco/func.sdc`, which holds its own port budgets.

## Open items

- Machines: a rebuild on another machine of the same kind repeated synthesis, placement and the clock tree,
  and its route stage and everything after it differed (run r11). Its cause is not found, since that machine's
  logs and CPU flags are not available here; on this machine the route stage repeats byte for byte, also with
  glibc's FMA and AVX2 paths masked. Counts that follow the layout, above all the second stepping's
  changed-cell share and rerouted nets, can then differ from `runs/signoff.csv` by more than `record`'s 2%.
- DRC: not every window is known to be clean (sign-off and the probes each ran 90 of the 450 windows).
- LVS of the hand-off views at a top was not run.
- `scan_en` is held by case analysis in both modes, so no check times it; the tester's window comes from a
  measurement (*Fandango-PFE specification*, section Clocking and modes). Timing it in the shift mode would
  change the netlist and waits for a later stepping.
- Second stepping's route: the held route (`ECO_ROUTE=held`) keeps every clock net and rewires 852 nets, but
  sign-off found 178 routing and 65 DRC markers between its new and held wires on r10's base, which the router
  does not check against the held nets' special wires. A fourth attempt reroutes the nets of every new checker
  marker, and about as many markers come back each round (run r12). The default route of the whole design
  changes over 30,000 nets and moves the clock wires, so the goal of at most 1,000 rerouted nets is missed and
  stands in `signoff/pending`.
- Third revision: the fix passes the sweep (0 of 672 cases failed; the frozen RTL fails 90) and the second
  review's timed model with crossing delays. The bench cannot show review row E6 (it needs delay on a
  crossing), and the `hresetn`-alone hazard with `clk` stopped or at half of `hclk`'s frequency or slower
  (row E8) stays in all three revisions as an interface rule.
- Rerouted nets, fifth attempt (run r18, `ECO2_ROUTE=defheld`, not the default): the changed nets are routed
  in an OpenROAD session read from a DEF in which every other net keeps its wiring marked FIXED
  (`eco/route_def_held.py`). On release 2.0's third revision, sign-off counted 226 nets rerouted, within the
  goal of 1,000, and 699 of the 702 clock nets kept their wires. It failed `routing` on one M6 spacing marker
  between a rerouted clock leaf and a held clock net, which the router's own checker did not report. The cause
  is not diagnosed yet, so the releases keep the whole-design route, and the goal stays
  in `signoff/pending`.

## RTL freeze

The RTL was frozen at commit 88b3f59. Commit fe1d24e changed the AHB slave's reset after freeze, for a failing
test (run r19), and is the last change under `rtl/`. The
outline fixed at freeze is a core of 287.82 by 143.91 um (533 rows by 5,330
sites, 2:1 die), sized from the measured synthesis area at 52% utilization
(*Fandango-PFE specification*, section Sizes). After freeze, an RTL change
needs a reason from a report, a review row or a failing test.

## Netlist freeze

The first stepping's netlist is frozen at commit fe1d24e (the AHB slave's reset change, release 2.1); the flow's
scripts and settings ahead of routing (`flow/`) last changed at commit 01c9b1b. Commit 2932fee added the via-1 stage after the repair stage, which
changes wires only. The synthesized netlist and routed database rebuild exactly from the committed files at
8 threads (r10 reproduced r08's reports up to the repair stage byte for byte). The second stepping starts from
that routed database, and its own sign-off proves its netlist equal to the frozen RTL (`equiv`, `rtl`) and holds
the clock tree, outline and other pins to the first stepping's (`frozen`).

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
lock,design,bench,mutants,coverage`, the four-state simulation of the frozen and of the patched RTL, the flow through
placement, `signoff run --early` on the placed database, the floorplan
and scan check, and the via-1 script on the placed database, which must stop
for want of router cuts. For the third revision it applies the RTL and bench
patches, runs sign-off's bench on the patched RTL (`make eco2_bench`) and
checks that the core-reset sweep fails on the frozen RTL (`make
eco2_sweep_frozen`). It ends with one line `checks: N passed, N failed`. CI
(`.ci/run`) calls it.

## Other targets

| Target | What it does |
| --- | --- |
| `make synth floorplan place groute` | flow stages into `build/fandango/` |
| `make cts route final` | clock tree, routing, final database and GDS of the first stepping |
| `make eco` | the second stepping from the first's final database, into `build/fandango_eco/` (see `eco/README.md`; `ECO_ROUTE=held` routes only the changed nets, which does not sign off yet) |
| `make eco_compare` | the second stepping's frozen check and changed-cell share against the first |
| `make views` | hand-off views of the three revisions under `build/views/`, each checked, and each compared with the one before (see the integration notes) |
| `make signoff` | the three revisions from RTL, the views, `signoff run` in full on `fandango`, `fandango_eco` and `fandango_eco2`, and every own script, ending with one summary line |
| `make model` | the Murphi models (outside CI) |
| `make coverage` | bench, mutants and coverage through `signoff` |
| `make scan_sim clock_report vt_share` | own checks on the first stepping's latest database |
| `make eco_checks` | the same checks on the second stepping, with its pin order, and the timing of the `dmd_` inputs |
| `make eco2_src eco2_synth eco2_cells` | third revision: patched sources and design description, reference netlist by the base's synthesis, cell counts against the frozen netlist (see `eco/README.md`) |
| `make eco2_layout` | third revision's layout ECO on the second stepping's final database, into `build/fandango_eco2/`, at its own pinned four threads (`ECO2_THREADS`) |
| `make four_state_eco2` | four-state simulation of the patched RTL |
| `make scan_enable_timing` | arrival of `scan_en` at every SE pin of both steppings at SS and FF, with `scan_en` free (a measurement for the tester's window) |
