# Second-stepping I/O ECO

The second stepping of Fandango-PFE is an ECO on the routed database of the first. Its neighbour orders the
south edge differently: the `fill_` group moves to the east end and the `dmd_` group takes its place, with the
bit order of both unchanged. The demand pins move about 135 um west and the fill pins about 11 um east. No
other pin, macro or clock tree cell moves, and no function changes. The second stepping also budgets two
interfaces afresh (*Fandango-PFE specification*, section Timing budgets):

| Ports | Budget outside | Left inside (setup) |
| --- | --- | --- |
| `dmd_` inputs | 610 ps | 466 ps |
| `rsp_` outputs | 555 ps | 521 ps |

`eco/func.sdc` reads the base's constraints and sets these two budgets, and `eco/shift.sdc` reads the base's
shift constraints unchanged.

## Steps

    make eco NUM_THREADS=8

The ECO starts from a copy of `BASE_ODB` (default `build/fandango/6_final.odb`) and writes a database after each
step under `ECO_BUILD` (default `build/fandango_eco/`). As in the base flow, a step is redone only when the content
of its inputs changes, and results repeat exactly only at the same `NUM_THREADS`.

| Step | Output | What it does |
| --- | --- | --- |
| base | `0_base.odb` | copy of the base's final database |
| pins | `1_pins.odb` | places every pin by the second stepping's pin file and moves the `fill_` and `dmd_` pins; removes the wires of their nets |
| groute | `2_groute.odb` | global route of the nets without wires |
| repair | `3_repair.odb` | repeaters on the demand inputs, buffering and sizing in the cones of the moved and re-budgeted ports on placement estimates for the changed nets, legalisation of the changed cells only; the nets of changed cells lose their wires |
| droute | `4_droute.odb` | global route of the nets without wires, and detailed route of the whole design from the guides with the base's via-1 keepouts (`eco/droute.tcl`); with `ECO_ROUTE=held`, of the nets without wires only, every other net held (`eco/route_held.py`) |
| repair on extracted wires | `4_repair.odb` | extraction in a session of its own, repair of slew, capacitance, setup and hold in the same cones, legalisation, and a route as in the droute step if the repair changed a cell |
| cuts | `4_cuts.odb` | via-1 corner spacing as in the base flow; with `ECO_ROUTE=held` only the router nets at a close pair lose their wires and are routed with the rest held; nothing changes without such a pair |
| fill | `5_route.odb` | filler cells |
| final | `6_final.odb`, `6_final.def`, `6_final.gds` | extraction, reports at both corners, GDS |
| interfaces | `reports/eco_interfaces.txt` | worst slack of the moved and re-budgeted interfaces on the base and on the ECO |

The pin step computes the position of every pin with the rules of the floorplan's pin script and stops when a
pin outside the two moving groups would land anywhere but where the base put it.

The repair may change only the combinational cells from the `dmd_` and `fill_` inputs to their first registers
and from the last registers to the `dmd_`, `fill_` and `rsp_` outputs, and the nets that those cells drive.
Everything else is marked dont_touch for the repair. It uses the base's margins of its own repair on the routed
database (`ECO_HOLD_MARGIN`, `ECO_SLEW_MARGIN`, `ECO_CAP_MARGIN`), but for setup the base's margin of its repair
on estimated wires (`ROUTE_SETUP_MARGIN`, 40 ps), since the new and moved nets carry placement estimates. The port buffers of the
demand inputs stay east, where the base placed them, so each demand input whose loads lie more than
`ECO_REPEATER_DISTANCE` (50 um) from its new pin gets a repeater (`ECO_REPEATER`, BUFx4) beside the pin, which
the repair then sizes and may split. The step stops if a clock tree cell, a flop or a clock gate changed. Cells
that the repair left alone are LOCKED around `detailed_placement`.

By default (`ECO_ROUTE=full`) the detailed route removes every signal wire, the clock nets included, and routes
the whole design again from the guides, as the base's repair stage does and as release 1.1 did; the repair on
extracted wires routes the whole design once more if it changed a cell. The clock cells stay, and their wires
are routed again (in r10 the core clock's mean insertion moved from 254.0 to 251.7 ps).

`ECO_ROUTE=held` routes only the nets that the ECO changed and keeps every clock net shape for shape. It does
not sign off yet, so it is not the default (run r12). The router routes every net that has guides and does not
keep the wires of nets that it is not asked to route, so `eco/route_held.py` holds each routed net for the
route: its cell pins are disconnected, its wire is detached and special wires of the same shapes stand in for
it, which the router reads as fixed shapes. After the route, every held net gets its pins and its own wire back.
A held wire can stand where a new or moved cell needs room. Each non-clock net that a remaining router
violation or checker marker names, held or new, is then routed again in another round, in an OpenROAD session
of its own, after a global route gives it guides (at most `ECO_ROUTE_ROUNDS`, 6 rounds of
`ECO_ROUTE_ITERATIONS`, 16 router passes). When a round's markers name no net beyond the previous round's, every
non-clock net with a wire within 1 um of a marker is released too. Clock nets are never released, and
`eco/wire_compare.py` stops the ECO if a clock net's wires differ from the base's. The miss: the router does
not hold its new wires to the corner-spacing and end-of-line rules against the special wires, and its checker
(`drt::check_drc`) sees the held nets as it routed them in the same session, so sign-off's `routing` and `drc`
found 178 and 65 markers between new and held wires on r10's base. So after a round without router violations
the checker runs over the die in a session of its own, and every marker that it does not also find on the base
(302 on r10's) sends its nets to another round. That finds sign-off's markers (165 new ones on the held route),
but about as many come back in each round as nets are routed against held wires (120, 94 and 125 in three
rounds), so the held route ends with an error after its last round.

`make eco` ends with `reports/eco_wires.txt`, the nets whose connections or wires differ from the base's, and
the clock nets whose wires moved (`eco/wire_compare.py`; with `ECO_ROUTE=held` it stops on a moved clock net).

The repair on extracted wires repeats the first repair's scope with the base's margins of its own repair on
extracted wires (`ECO_SETUP_MARGIN`, 15 ps, `ECO_HOLD_MARGIN`, `ECO_SLEW_MARGIN`, `ECO_CAP_MARGIN`), since it is
followed by a route, as the base's repair is. In r10 the base's resizer ended its setup repair at +18.5 ps and its
hold repair at +10.0 ps on extracted wires, and sign-off read +13.2 ps and +9.0 ps after the new route of the
whole design, so the margins cover that spread. Extraction runs in a session of its own and writes only the
SPEF, because it reorders the wires of the database that it reads and drops the router's patches.

## Reports

| Report | Content |
| --- | --- |
| `eco_pins.txt` | every moved pin with its old and new x |
| `eco_cells.txt`, `eco_routed_cells.txt` | cells added, resized and moved by the repair on estimates and by the repair on extracted wires, by kind |
| `eco_repair_before.txt`, `eco_repair_after.txt` | interface slack around the repair, on placement estimates for the changed nets |
| `eco_routed_before.txt`, `eco_routed_after.txt`, `eco_routed_timing.txt` | interface slack and worst slack around the repair on extracted wires |
| `eco_held.txt`, `eco_repair_held.txt`, `cuts_held.txt` | each route round: nets routed, nets held, router violations (`eco_N_drc.rpt` lists the markers of round N), and the markers of the check in a session of its own that the base does not have (`eco_N_fresh.rpt`, the base's in `eco_base_check.rpt`) |
| `eco_wires.txt` | nets whose connections or wires differ from the base's, and every clock net whose wires moved |
| `eco_interfaces.txt` | worst setup (SS) and hold (FF) slack of each interface on extracted wires: base with the first-stepping budgets, base with the second-stepping budgets, ECO |
| `final_*.txt` | the final reports of the base flow, with the ECO's SDC |

## Sign-off and own checks

`signoff/fandango_eco.toml` holds the base's macros, modes and goals with the ECO's SDC files. Its limits file
`signoff/fandango_eco.limits.toml` carries the second-stepping port budgets and is included ahead of the base's,
so that its entries bind for the `dmd_` inputs and the `rsp_` outputs. A second goal bounds `nets_rerouted`, sign-off's
count of nets whose wires differ from the base's, at 1,000. The ECO changes 788 nets on r10's base (run
r12): the 598 nets of the moved pins and about 190 nets of the cells that the two repairs add, resize or move.
The bound is that count with a quarter more for the neighbours that the router may have to move, rounded up.
The default route of the whole design misses it (over 30,000), and the miss stands in `signoff/pending`. The `[frozen]` table compares the ECO
with the base's final database (clock tree, outline, ports, pins, pin order and logic), with the `fill_` and
`dmd_` pins excepted, and a goal bounds the share of added, resized and moved cells at 4%.

| Target | What it does |
| --- | --- |
| `make eco_compare` | frozen check, placement and goals (and the bench, for the goals of the base's limits) |
| `make eco_checks` | floorplan and scan check with the second stepping's pin order, scan shift through every chain, clock report, SLVT share, setup slack of the `dmd_` inputs at SS on extracted wires |
| `make eco_checks-fault` | each of those on a broken input, which must fail |

The check targets take `ECO_ODB` (default `$(ECO_BUILD)/6_final.odb`). For a build elsewhere, the signoff
configuration takes its folders from `-D base_build=... -D eco_build=...`.

## Development runs on the r07 database

We ran the ECO in full at 8 threads on the routed database of run r07 (the base before the fixes of run r08, used
for development only) into `build/fandango_eco_dev/`, with the repair's setup margin at `ECO_SETUP_MARGIN`
(15 ps), and then `signoff run signoff/fandango_eco.toml -j 4` on it.

| Step | Time (s) |
| --- | --- |
| pins | 4 |
| groute | 22 |
| repair | 156 |
| droute | 1,882 |
| fill | 18 |
| final, stream, picture | 115 |
| interface reports | 212 |

The pin step moved 44 demand pins by 135.6 to 135.7 um west and 554 fill pins by 10.8 um east, and kept the
other 719 pins in place. The repair put a repeater on each of the 43 demand inputs and changed 129 cells (55
added, 74 resized, 0.23% of the standard cells). The detailed router left no violation.

| Interface | Base, first-stepping budgets | Base, second-stepping budgets | ECO |
| --- | --- | --- | --- |
| `dmd_` inputs, setup at SS (ps) | +103.0 | -62.0 | -11.7 |
| `dmd_` output, setup at SS (ps) | +98.6 | +98.6 | +44.7 |
| `fill_` inputs, setup at SS (ps) | +119.9 | +119.9 | +106.5 |
| `fill_` inputs, hold at FF (ps) | +4.9 | +4.9 | +12.4 |
| `fill_` output, setup at SS (ps) | +67.3 | +67.3 | +69.1 |
| `rsp_` outputs, setup at SS (ps) | +272.5 | +162.5 | +156.2 |

The base already misses the new demand budget by 62 ps. The repair brought the demand inputs to +15.1 ps on
its estimate, and routing and extraction took them to -11.7 ps, so the repair now aims at `ROUTE_SETUP_MARGIN`
(40 ps) for setup. Sign-off on that run failed slack (-11.5 ps, 15 endpoints, all from `dmd_` inputs), clocks
(clock-pin slew at TT 69.8 ps against 60, 15 pins; the r07 base itself reads 71.5 ps, 15 pins over, at the same worst pin), drc (280 M6.W.3 and 30 M7.W.3 markers on the sampled windows; the r07 base itself gives 272 and 26 of the same rules) and record (no row
for the ECO yet). Frozen passed with 55 cells added, 74 resized and 33 moved against 55,873 placed cells, and
the changed-cell goal with 0.29%. Equivalence, rtl, lvs, routing, gate simulation, power and ir passed.

We then ran the ECO again with the 40 ps setup margin, at 4 threads, into `build/fandango_eco_dev2/` (detailed
route 3,159 s, the other steps as above). The repair changed 180 cells (89 added, 91 resized). The router left
no violation, and the final reports read +12.8 ps of setup on the `dmd_` inputs at SS and +8.8 ps of hold at
FF over the whole design.

| Interface, second-stepping budgets | ECO, 15 ps margin | ECO, 40 ps margin |
| --- | --- | --- |
| `dmd_` inputs, setup at SS (ps) | -11.7 | +12.8 |
| `dmd_` output, setup at SS (ps) | +44.7 | +80.1 |
| `fill_` inputs, hold at FF (ps) | +12.4 | +11.8 |
| `rsp_` outputs, setup at SS (ps) | +156.2 | +161.0 |

On the second run `make eco_compare` passed lock, design, bench, placement, frozen and goals (89 added, 91
resized and 43 moved against 55,907 placed cells, a share of 0.40%), and `make eco_dmd_timing` and
`make eco_floorcheck` passed. The full sign-off run was not repeated on it.

## Third revision: patched sources and reference netlist

The third revision (`fandango_eco2`) fixes the short core-reset erratum by a functional ECO on the second
stepping's routed database (*Fandango-PFE specification*, section Register handshake across a core reset).
`rtl/` and `tb/` stay frozen. The fix is `eco/eco2_rtl.patch` to `rtl/ahb_regs.sv`, and `eco/eco2_bench.patch`
adds the bench run `core_reset_sweep`. `eco/eco2.mk` builds from them under `ECO2_BUILD` (default
`build/fandango_eco2/`), and includes the layout's own fragment, `eco/eco2_layout.mk`.

| Target | Output | What it does |
| --- | --- | --- |
| `make eco2_src` | `src/`, `design.json`, `design_frozen_rtl.json` | copies `rtl/` and `tb/`, applies both patches with `patch -p1`, writes the design descriptions (`eco/eco2_design.py`) |
| `make eco2_synth` | `1_synth.v` | the reference netlist, by the base's synthesis rule on the patched copy |
| `make eco2_cells` | `reports/eco2_cells.txt` | instances by cell against `ECO2_FROZEN_SYNTH` (default `build/fandango/1_synth.v`), the registers that only one netlist has, and the synthesis time |
| `make eco2_bench` | `build/signoff_eco2_bench/` | sign-off's lock, design and bench on the patched RTL: the base's eleven runs and the sweep |
| `make eco2_sweep_frozen` | `build/signoff_eco2_sweep_frozen/` | the sweep alone on the frozen RTL with the patched bench, which must fail |

As in the base flow, stamps hash content. The copy is redone when a patch or any file under `rtl/` or `tb/`
changes, and synthesis only when the patched RTL differs. A hunk must apply without fuzz, and a patch that
leaves `rtl/` or `tb/` as it is stops the build, since `patch` takes an empty file without complaint.

The generated `design.json` is the repository's with the RTL and bench files taken from `src/` and the run
`+test=core_reset_sweep` added, which makes twelve, the most that sign-off takes. JSON has no comments, so a
key `generated` names the generator and its inputs. `design_frozen_rtl.json` keeps the frozen RTL and holds the
patched bench with the sweep run alone.

Synthesis runs `flow/flow.mk` itself with only `BUILD_DIR` and `RTL_FILELIST` changed, so the script,
libraries, dont-use list, `BURST_SLOTS` and clock-gate settings are the base's. Scan is inserted later, by the
layout. ABC maps the whole design again, so the two netlists differ in many cell kinds although the total
moves little. The cell lists do not show the size of the ECO.

`make check` runs `eco2_bench` and `eco2_sweep_frozen`. The second passes only when sign-off ends in SIGNOFF
FAIL with design passed and lock passed or not applicable (no lock beside the checkout, as in CI), the sweep's run ends in its own BENCH FAIL, and its count line (`SWEEP cases
N failed M`) has at least one failed case. A sweep that passes on the frozen RTL fails the check.

### Sign-off configuration

`signoff/fandango_eco2.toml` includes, in this order, the third revision's goals
(`signoff/fandango_eco2.limits.toml`), the second stepping's port budgets and the base's locked limits. Its
design is the generated description, and macros, modes and SDC files are the second stepping's. `synth` is
the reference netlist, so `equiv` compares the layout with the patched function. `odb` and `gds` come from the
layout under `ECO2_BUILD`.

- Crossings: `core_refuse` returns to `hclk` through `u_refuse_sync`, a synchronizer entry of its own beside
  the acknowledge. The entry of the request and acknowledge now states that `u_request_sync` has no reset.
- Frozen: the layout is compared with the second stepping's final database for clock tree, outline, ports,
  pins and pin order. Logic is not kept, since the function changes. The four new registers are excepted,
  because each joins the clock tree as a sink, and an entry that matches no change fails. A new clock tree
  cell, such as a leaf buffer for them, would need an entry of its own.
- Changed cells: the share counts removed cells as well, since a functional ECO removes cells. The bound is
  4%, as in the second stepping.
- Rerouted nets: the bound stays at the second stepping's 1,000 until the layout of the third revision has
  counted the nets that its ECO changes. That count is then bounded the same way, with a quarter more for the
  neighbours that the router may move, rounded up.

The configuration takes its folders from `-D eco_build=... -D eco2_build=...`, which the make targets set
from `ECO2_BASE_ODB` and `ECO2_BUILD`, and `-D eco2_design=...` selects another description.

## Third revision: layout

The third revision's layout is a functional ECO on the second stepping's final database
(`ECO2_BASE_ODB`, default `build/fandango_eco/6_final.odb`). It compares the frozen netlist (`ECO2_FROZEN_SYNTH`,
default `build/fandango/1_synth.v`) with the reference netlist of the patched RTL (`ECO2_SYNTH`, default
`build/fandango_eco2/1_synth.v`), copies the cones whose function differs into the database, hangs the new
flops on existing clock leaves and scan chains, and then repairs, routes and finishes the database as the
second stepping does. No clock cell, macro or pin moves.

    make eco2_layout

Every step writes a database under `ECO2_BUILD` (default `build/fandango_eco2/`). As in the second stepping, a
step is redone only when the content of its inputs changes, and results repeat exactly only at the same thread
count. The layout runs at `ECO2_THREADS` (default 4), pinned apart from `NUM_THREADS`, because the detailed
router's result follows the thread count and the figures in `runs/signoff.csv` come from a run at four
threads (r19); `make signoff` passes `NUM_THREADS=8` to the other revisions only. The logic step reads the reference netlist, so a revised RTL patch redoes the layout from the
first step on which its synthesis has any effect.

| Step | Output | What it does |
| --- | --- | --- |
| base | `0_base.odb`, `base_keepouts.txt` | copy of the second stepping's final database, and the via-1 keepouts of both earlier steppings |
| logic | `1_logic.odb`, `1_logic_scope.txt` | new registers as scan flops, the changed cones copied from the reference netlist, dead gates removed, and the wires of every net whose pins changed removed (`eco/eco2_logic.py`) |
| scan | `2_scan.odb`, `2_scan_places.txt` | each new flop on a clock leaf and in a scan chain of its own clock, then the logic check against the reference netlist (`eco/eco2_scan.py`) |
| place | `3_place.odb` | new cells placed beside their neighbours and legalised with every other cell locked (`eco/eco2_place.tcl`) |
| repair | `3_repair.odb` | repair of the changed cones on placement estimates for the new nets (`eco/eco2_repair.tcl`) |
| droute | `4_droute.odb` | the second stepping's default route of the whole design from the guides (`eco/droute.tcl`) |
| repair on extracted wires | `4_repair.odb` | the same repair on extracted wires, and the route again if it changed a cell |
| cuts, fill | `4_cuts.odb`, `5_route.odb` | via-1 corner spacing and filler cells, as in the second stepping |
| final | `6_final.odb`, `6_final.def`, `6_final.spef`, `6_final.gds` | extraction, reports at both corners with `eco/func.sdc`, GDS (`eco/eco2_final.tcl`) |
| cone timing | `reports/eco2_cone_timing.txt` | slack of the changed cones on the second stepping and on the third revision |
| wires | `reports/eco2_wires.txt` | nets whose connections or wires differ from the second stepping's (`eco/wire_compare.py`) |
| rules | `reports/eco2_rules.txt` | the layout rules below (`eco/eco2_rules.py`) |

The route, cut and fill steps run the second stepping's scripts with the third revision's folders. With
`ECO2_ROUTE=defheld` the route step instead routes only the nets without wires, the nets whose wires no longer
reach all their pins and the non-clock nets over changed cells, in a session read from a DEF in which every
other net keeps its wiring marked FIXED, and splices the new wires into the database
(`eco/route_def_held.py`). It passes only when the router's checker, run in a session of its own on the base
and on the result, finds no marker that the base does not have, every net reaches its pins and no net breaks
an antenna rule. The route after the repair on extracted wires runs the same way when that repair leaves
nets without wires (`eco/unwired.tcl` counts them). Held as special wiring, as in the second stepping's
`ECO_ROUTE=held`, the router misses corner spacing against the held wires; held as FIXED wiring it does not
(run r18). The default stays `full` until that route signs off in a release.
`eco/final.tcl` is not reused, since its summary reads the second stepping's pin report.

### Logic change

Gate and net names differ between the two netlists, because ABC maps the whole design again, while register
names match between them and the database. We therefore compare functions, not structure. Every leaf of
the combinational logic (register output, input port, macro output, constant) gets 8,192 random patterns
keyed by its name, and every net of both netlists gets the patterns that its cone computes from Liberty's
cell functions. A cone ends at a register's D pin, a clock gate's enable (named by the registers it clocks),
a macro input or an output port. An endpoint has changed when its cone reads other leaves or gives other
patterns. Over at most 13 leaves, cones with equal patterns are also compared on every assignment of their
leaves.

A nearly constant function of many leaves (a wide decode, for example) gives the same patterns as any other
such function, so equal patterns prove nothing there. These endpoints are taken as unchanged and listed in
`eco2_logic.txt`, and sign-off's `equiv` proves them with the rest.

New registers are created as the scan twins of their synthesized flops, as `flow/scan_swap.py` makes them,
under the reference netlist's names. For each changed endpoint, the cone is rebuilt from the reference
netlist back to its leaves. Where a net of the frozen netlist has the same function (same leaves and
patterns, and the full comparison over few leaves), its driver in the database is reused. Otherwise the
gate is copied as `eco2_<name>`. A clock gate's clones take the new enable with it. A cell that no longer
drives anything is removed, and so in turn is each cell that fed only it. Input ports are read behind their
port buffer and any hold buffers, so that every port keeps its single buffer.

The step stops if the reference netlist removes an endpoint, changes a register's clock, adds a clock gate,
or clocks a new register other than directly from `clk` or `hclk`.

### Clock leaves and scan chains

A new flop goes on an existing leaf buffer of its own clock (`clkleaf_*`) that drives fewer than
`CTS_LEAF_SINKS` (16) sinks. A leaf of the narrow kind (`CTS_LEAF_BUFFER`) must keep the box of its net's pins
within `CTS_LEAF_SPAN` (30 um), the rule by which the tree step chose the wide kind, and we keep 2 um of that
for legalisation. A wide leaf takes a new sink only inside its present box. Among the leaves with room, the
flop takes the one that lets it stand nearest the mean place of its logic, and that point becomes its place.
The scan enable comes from the nearest scan flop on the same leaf, so the base's scan-enable tree serves it.

Each flop joins a chain of its own clock where it adds the least detour between two neighbours (or a scan
port). It takes the successor's scan input, with any hold buffers ahead of it, and the successor then reads
the new flop. A synchronizer's first stage (`SCAN_SYNC_FIRST`) never ends a chain. The chains are traced again
from every `scan_in` to its `scan_out` afterwards, and the new order is written to `eco2_scan_chains.txt` in
the form of the base's `scan_chains.txt`. The pattern generator needs the new lengths. Since the scan flops
have only QN, a chain's polarity at `scan_out` follows its length.

The logic check then exports the database's netlist and compares it with the reference netlist, register by
register: the leaves and patterns behind every D pin (with another seed than the logic step's), the clock
port, the enable cone of its clock gate, and every macro input and output port except `scan_out`. The step
stops on any difference.

### Placement and repair

The new flops go to the places chosen with their leaves, and each new gate to the mean place of the cells
that share its nets. Fillers are taken out, every other cell is locked, and the legaliser places the new
cells. The step stops if any other cell moved, or if a leaf that took a flop breaks its sink limit or span.

The repair has the second stepping's margins and covers the changed cones only: the combinational cells
ahead of the rewired pins and of the new flops' D and scan inputs, the cells after the new flops up to the
next registers, the nets that they drive, and every cell on those nets. Everything else, the clock tree,
flops and clock gates included, is dont_touch, and the step stops if a clock cell, flop or clock gate changed.

### Reports

| Report | Content |
| --- | --- |
| `eco2_logic.txt` | changed and added endpoints, endpoints taken as unchanged, cells added, removed and rewired by kind, with names |
| `eco2_logic_check.txt` | differences between the database and the reference netlist (none when the step passes) |
| `eco2_scan.txt`, `eco2_scan_chains.txt` | each new flop's leaf, sinks, span, chain and neighbours, chain lengths before and after, and the new chain order |
| `eco2_place.txt` | each new cell's place and its distance from the place aimed at |
| `eco2_estimate_timing.txt`, `eco2_routed_timing.txt` | slack of the changed cones and of the design around each repair, with `scan_en` free |
| `eco2_estimate_cells.txt`, `eco2_routed_cells.txt` | cells added, resized and moved by each repair |
| `eco2_cone_timing.txt` | slack of the changed cones on both final databases, with `scan_en` at 0 as in the SDC and free |
| `eco2_wires.txt`, `eco2_rules.txt` | nets rerouted, and the layout rules |
| `final_*.txt` | the second stepping's final reports, for the third revision |

### Layout rules and own checks

The rules step compares the final database with the second stepping's and stops on a break:

- every macro and every port pin shape is unchanged;
- no clock buffer, inverter or clock gate is added, removed, resized or moved, and a clock cell gains only new
  flops as sinks;
- added, resized, moved and removed standard cells make at most 4% of the second stepping's;
- setup and hold at SS and FF, and every interface of the second stepping's budgets (`eco/func.sdc`), have no
  negative slack in the final reports.

| Target | What it does |
| --- | --- |
| `make eco2_logic_check-fault` | the logic check on the second stepping's database, which must fail |
| `make eco2_rules-fault` | the rules on a moved macro, a second pin shape, a resized clock leaf and slacks 1 ns short, each of which must fail |

The shift mode (`eco/shift.sdc`) is timed by sign-off only. The second stepping's own checks (floorplan and
scan targets with its pin order, scan shift through every chain, clock report, SLVT share, `dmd_` input
timing) run on the third revision's database with `make eco_checks ECO_ODB=build/fandango_eco2/6_final.odb
ECO_SYNTH_STAT=build/fandango_eco2/reports/synth_stat.txt CHECKS_DIR=build/checks_eco2`. `make signoff` runs
them, both `-fault` targets above, the four-state simulation of the patched RTL (`make four_state_eco2`), the
sweep on the frozen RTL, sign-off of `signoff/fandango_eco2.toml` and the third revision's views.

Run r16 records the layout of the final fix on the second stepping of release 1.2.
