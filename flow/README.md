# Implementation flow

The flow takes the RTL of `fandango` through Yosys, OpenROAD and KLayout on the installed ASAP7 platform, from
synthesis to the final database and GDS. The top Makefile includes `flow/flow.mk`, and every stage is run from
the repository root:

    make final NUM_THREADS=8

Each stage reads the database of the one before and writes its own under `build/fandango/`, so a single target
also builds every stage ahead of it. `groute` is a side branch that judges congestion and timing on the placed
design, and `cts` starts again from `3_place.odb`.

| Target | Output | Steps |
|---|---|---|
| `synth` | `1_synth.v` | Yosys: read_slang, flat synthesis, clock gates, flop mapping, ABC |
| `floorplan` | `2_floorplan.odb` | outline and tracks, macro row, pins, scan flops, taps, power grid, checks |
| `place` | `3_place.odb` | global placement, scan stitching, port buffers, repair, detailed placement |
| `groute` | `3_groute.odb` | global routing, timing at global-route parasitics, layout picture |
| `cts` | `4_cts.odb` | clock tree, SRAM clock taps, SDC read again, repair at both corners, detailed placement |
| `route` | `5_route.odb` | global routing, repair at global-route parasitics, detailed routing and checks (`5_2_droute.odb`); repair on extracted wires and the whole design routed again from the guides (`5_3_repair.odb`); via-1 corner spacing (`5_4_cuts.odb`); filler cells |
| `final` | `6_final.odb`, `6_final.gds` | DEF, extraction, reports at both corners, GDS, layout picture |

The intermediate databases (`2_1_init.odb` to `2_5_pdn.odb`, `3_1_global_place.odb`, `3_2_scan.odb`,
`5_1_groute.odb`, `5_2_droute.odb`, `5_4_cuts_marked.odb`, `5_4_cuts_routed.odb`) are kept for debugging, and so are `6_final.def` and `6_final.spef`. Logs
and the run time and peak memory of every step are in `logs/`, reports in `reports/`.

## Reruns

A stage is redone when the content of its inputs changes, not their dates. `flow/stamp.py` hashes the scripts,
the previous stage's output, the files of `rtl/files.f` and the stage's settings, and rewrites
`build/fandango/stamps/STAGE.sha` only when that hash changes. A fresh checkout over an existing build
therefore reruns nothing.

## Settings

All settings are in `flow/config.mk`, grouped by stage, and any of them can be given on make's command line.
`NUM_THREADS` goes to every OpenROAD step, and results repeat exactly only with the same value.

On one machine every run at the same `NUM_THREADS` has repeated byte for byte, under any load (runs r08 and r10,
and the reruns of the clock-tree and route stages in r11, one of them with glibc's FMA and AVX2 paths masked).
A rebuild of release 1.1 on another machine of the same kind (AMD EPYC, 15 cores) repeated synthesis,
placement and the clock tree, and its route stage (`5_1_groute`) and everything after it differed: setup
+19.6 ps against +13.2, hold +5.3 ps against +9.0, 56,011 placed cells against 56,059, core insertion 246.9 ps
against 254.0 (run r11). The cause is not found, since that machine's logs and CPU flags are not available
here, so the flow does not remove it. Counts that follow the layout, such as the second stepping's changed
cells and rerouted nets, can therefore differ between machines by more than sign-off's record allows.

The core is 284.04 by 142.02 um (5,260 sites by 526 rows), the planned 284 by 142 um snapped to the site and
row grid. The die keeps the 2:1 shape, with a margin of 1.08 um above and below the core and 2.16 um at the
sides. `CORE_WIDTH` and `CORE_HEIGHT` are the only place where the outline is set.

## Floorplan

`flow/macros.py` finds the 17 macros by master and by a pattern on the instance name, and places them in one
row along the north edge of the core, in facing pairs around 11 um pin channels, with 2 um between the backs
of the pairs. The row is centred in x. Every macro is placed so that its M4 pins sit on M4 tracks in y and M5
tracks in x, which puts the top edges 12 nm under the core's top edge (less than one M4 pitch). Macros stacked
in a column stand one M4 pitch apart. Abutted, the lowest pin of the upper macro lies 48 nm from the metal of the
macro below, and the detailed router could not reach it without breaking the 72 nm spacing to wide metal on M4.
The 2 um gaps get hard placement blockages and the pin channels soft ones, so that global placement keeps logic
out of the channels while buffers can still go there.

`flow/pins.py` places the pins from the data files in `flow/pins/`, one port bit a line. A comment line of one
word starts a group. Each group gets a share of its edge in proportion to its pins, the pins are spread evenly
over it, and they alternate between M5 and M7. `PIN_STEPPING` selects `south_stepping1.txt` or
`south_stepping2.txt`. `place_pins` refuses vertical layers on the west edge (PPL-0045), so the script draws
those pins itself as squares of two pitches on the edge, centred on a track of the horizontal layer below.
Pins of one track's width there left the detailed router no path to 15 of the 124 west ports (DRT-0255).

## Power grid

| Layer | Use | Width (um) | Pitch (um) |
|---|---|---|---|
| M1, M2 | rails | 0.018 | 0.54 |
| M5 | straps, and over each macro | 0.12 (0.312 over macros) | 10.8 (2.7 over macros) |
| M6 | straps | 0.288 | 10.8 |
| M8 | mesh, midway between the M6 straps | 0.288 | 10.8 |
| M9 | mesh, block pins | 1.6 | 10.8 |

M7 carries no supply wire. M5 reaches M8 by via stacks where they cross, so M7 holds only the small landing
pads of those stacks. The macros' M4 supply pins are reached by the M5 straps over each macro.

We size the grid for a drop of 2% of 0.63 V (12.6 mV) on each rail at 80 mW, taken as a uniform 3.4 uA/um2
(the macros' density, 37 mW on 15,497 um2, which is above the cells'). Sheet resistances are the platform's RC
values at minimum width, and each via cut is taken at the platform's value (11.8 ohm for V4 and V5, 8.2 ohm
for V6 and V7, 6.3 ohm for V8).

| Part | Model | Drop (mV) |
|---|---|---|
| M1 and M2 rails | 0.54 um of rows a rail, 27.9 ohm/um, fed every 10.8 um | 0.8 |
| stacks from M2 to M5 | 20 uA a crossing, about 20 ohm | 0.4 |
| M5 straps | 3.9 ohm/um, fed every 10.8 um | 2.1 |
| stacks from M5 to M8 | 0.40 mA a stack, three cuts a layer | 3.7 |
| M8 mesh | 1.2 ohm/um, fed every 10.8 um | 0.6 |
| M8 to M9 vias | 28 cuts a crossing | 0.1 |
| total | | 7.7 (1.2% of 0.63 V) |

The M9 straps are the block pins, so the feed is taken as ideal there. The via stacks from M5 to M8 are the
largest term and the first to widen if the budget tightens.

The uniform model holds for the cells, which dropped 10 mV (1.5%) in sign-off at 102 mW. A macro draws its
current through the M4 supply stripes across it, and with straps of 0.12 um every 5.4 um over them the register
files dropped 35 mV (5%). The straps over the macros are therefore wider and every 2.7 um. Their width is an
odd multiple of the M5 width, as the platform's deck requires (M5.W.3), and so must be the M7 pads of the via
stacks from M5 to M8 (M7.W.3). Straps of 0.216 um gave pads of 0.192 um, six M7 widths, which sign-off's DRC
flagged in run r05; straps of 0.312 um give pads of 0.288 um, nine widths.

## Scan

`flow/scan_swap.py` runs after the floorplan. It swaps every DFFHQN flop for the SDFH flop of the same drive
and flavour, and joins the SE pins of the scan flops and of every clock gate to `scan_en`. Both flops have
only QN with the same polarity from D, so the chains invert at every stage. Flops with an asynchronous reset
(the reset synchronizers) have no scan twin and stay out.

`flow/scan_stitch.py` runs after global placement. It finds each flop's domain by tracing its clock pin back
through clock gates and buffers to `clk` or `hclk`. The core flops are split into 15 chains and the fabric
flops form chain 15, each chain a band of rows that runs east and back west, so that both ends lie near the
scan pins on the west edge. A chain never ends on a flop matching `SCAN_SYNC_FIRST` (a synchronizer's first
stage). The order is written to `reports/scan_chains.txt`.

## Timing

Both corners are loaded in every OpenROAD step: the slow one (SS, LVT, RVT and SLVT) for setup and the fast
one (FF) for hold, each with the macros' typical Liberty. The flow reads `constraints/func.sdc` and then frees
`scan_en`, so that hold is repaired on the shift paths as well. Reports are written with `scan_en` held at 0
again, as the SDC has it. SLVT cells are allowed in `repair_timing` only, and a stage fails when they pass
`SLVT_MAX_PCT` (25%) of the logic cells. The platform gives M8 and M9 no resistance, so the flow sets them to 8.4e-3
and 8.9e-3, and clock wires are estimated on M6 and M7 at twice the width.

Signal routing is M2 to M7, clocks M6 to M7, with the platform's layer adjustment of 0.25.

## Clock tree

`flow/cts.tcl` builds one tree for `core_clk` and one for `fabric_clk` from `3_place.odb`. Left to itself, the
tree builder builds a tree below each clock gate and one for the ungated registers, then pads the shorter
branches with delay buffers to match. In run r06 six such buffers (about 117 ps at SS) stood at the root of the
register tree, and the SRAMs, on a macro tree of their own, were the earliest sinks.

We therefore give every sink the same structure before the tree is built. Each clock gate is cloned for every
further group of `CTS_LEAF_SINKS` (16) registers, split by location, and the gate and its clones sit at the
centroid of their groups. A clone takes its clock and enable from its gate, and its scan enable from the net of
the `scan_en` input buffer, which the route stage's repair buffers as one net. On its gate's own scan-enable net a
clone could lie 100 um from the driver. The registers on a clock root are grouped the same way behind leaf
buffers (`CTS_LEAF_BUFFER`), and each SRAM clock pin gets a buffer of its own beside it (`CTS_SRAM_BUFFER`). The
tree is then built on the two clock roots alone (`-clk_nets`), down to these leaf cells, with clusters of at most
10 leaf cells within 25 um. No branch needs padding, and the SRAMs arrive with the registers.

A group in a sparse part of the die can span up to 90 um, and its registers saw up to 71.5 ps of clock slew at
TT in r07, against 60. After the tree is built, a leaf cell whose sinks span more than `CTS_LEAF_SPAN` (30 um) is
swapped to `CTS_WIDE_LEAF_BUFFER` or `CTS_WIDE_GATE` (BUFx12f, ICGx8DC). Done before the tree, the swap changed
the tree builder's clusters and spread the arrivals by 54 to 64 ps in trials, against 33 ps after it.

Nets of the tree above the leaf cells get the rule `CLOCK_TRUNK`, three times the width with the wide-metal
spacing of 72 nm, and every clock net is routed on M6 and M7 (`MIN_CLOCK_LAYER`). Twice the width is not legal,
since the deck forbids an even multiple of the minimum width on M6 and M7. Clock wires are estimated at twice the
width on those layers, which leaves the estimate on the slow side. In r06 the clock nets could route from M4 and
were estimated on M5, and the routed tree came out about 50 ps later than its estimate. In r07, with trunks at
twice the width and the same estimate, it came out within 10 ps of it.

The leaf structure was chosen on one placed netlist by the arrivals at SS over registers and SRAM clock pins
right after the tree, before repair (`reports/cts_arrivals_tree.txt`):

| Leaf sinks | Clusters (cells, um) | SRAM buffer | Clock wires estimated | Earliest (ps) | Mean (ps) | Latest (ps) | Spread (ps) |
|---|---|---|---|---|---|---|---|
| 24 | 30, 60 | BUFx4f | M5 | 229.4 | 285.1 | 319.7 | 90.3 |
| 24 | 10, 25 | BUFx4f | M5 | 226.7 | 253.7 | 291.6 | 64.9 |
| 24 | automatic | BUFx4f | M5 | 228.0 | 253.0 | 304.7 | 76.7 |
| 24 | 10, 25, buffers every 50 um | BUFx4f | M5 | 241.0 | 258.3 | 320.6 | 79.6 |
| 24 | 10, 25 | BUFx12f | M6 and M7, twice the width | 199.4 | 215.2 | 248.5 | 49.1 |
| 16 | 10, 25 | BUFx12f | M6 and M7, twice the width | 200.6 | 213.0 | 237.1 | 36.5 |
| 16, split at 20 um | 10, 25 | BUFx12f | M6 and M7, twice the width | 175.4 | 209.4 | 237.4 | 62.0 |
| 16, split at 30 um | 10, 25 | BUFx12f | M6 and M7, twice the width | 176.5 | 209.0 | 231.0 | 54.5 |
| 16, split at 40 um | 10, 25 | BUFx12f | M6 and M7, twice the width | 194.2 | 207.8 | 257.9 | 63.7 |
| 16, wide leaves swapped after the tree | 10, 25 | BUFx12f | M6 and M7, twice the width | 200.6 | 213.1 | 233.8 | 33.2 |

With clusters of 30 within 60 um the tree had a single level above 20 cluster buffers and its wires set the
delay. The SRAM buffers of BUFx4f were the latest sinks, up to 297 ps.
Splitting wide groups before the tree changed the clusters that the tree builder formed, and the top tree's
arrivals at the leaf cells spread from 151 to 215 ps. Stronger clock gates (ICGx5, ICGx8DC) or smaller groups
before the tree gave spreads of 33 to 69 ps in the same way, and ICGx5 left the slew of the widest group over the
limit. The last row is the setting.

## Routing

`flow/route.tcl` routes `4_cts.odb` globally and stops on any overflow. It repairs slew and capacitance, then
setup and hold with global-route parasitics, legalises the new cells and routes the changed nets again. The
incremental router prints no congestion table, so a last full global route gives the guides for detailed
routing and is checked for overflow once more. With margins of 0 and 15 ps, that last route and the extraction
afterwards took the worst hold slack from the repaired 15 ps to -8.6 ps, and the setup TNS from -97 ps at global
route to -3,395 ps extracted. The repair here therefore aims at margins of `ROUTE_SETUP_MARGIN` (40 ps) and
`ROUTE_HOLD_MARGIN` (20 ps). A hold margin of 25 ps took 35 of the step's 45 minutes. Slew and capacitance are
repaired with margins of `ROUTE_SLEW_MARGIN` (25%) and `ROUTE_CAP_MARGIN` (20%) of their limits, since 35 pins
came out of extraction up to 23% over the slew limit at SS.

`flow/droute.tcl` routes in detail on M2 to M7. It stops on any violation that the router leaves, and on any
antenna violation (the platform has no antenna rules, so this check holds the technology LEF only), and then
keeps the database as `5_2_droute_failed.odb`, so that no later step starts from it. The repair on extracted wires
(`flow/repair.tcl`) routes the whole design again in the same way.

The router's technology LEF gives via 1 a single spacing of 18 nm, while the platform's KLayout deck wants
23 nm corner to corner between two via-1 cuts that both have a 5 nm M2 end-cap (V1.S.2). Router cuts sit on the
routing grid, where diagonal neighbours stand 25.5 nm apart, but many cells (flops, latches, clock gates) carry
via-1 cuts of their own off that grid. In run r08 the router put a cut on the clock pin of an ICGx8DC clock gate
18.4 nm from the gate's own cut, and sign-off's DRC marked it in both revisions. `flow/cut_keepout.py` therefore
reads every router via-1 cut after the repair and lists each one under 23 nm, corner to corner, from a cell's
cut or another net's (`reports/cuts_marked.txt`). For each such cell cut it puts a via-1 routing obstruction
5 nm wider than the cut, so that the router's own 18 nm keeps 23 nm, removes every signal wire, and
`flow/cut_route.tcl` routes the design again from the guides of the repair's global route. Routing only the
nets at the pairs stopped the router with DRT-1231 on an untouched pin, as in the repair (the second stepping
routes only those nets, with the rest held, and passes `--pair-nets`). The obstructions are
then removed, the cuts are read again, and the stage stops if any pair is left (`reports/cuts_clear.txt`). With
no pair, the stage changes nothing. The keepouts are written to `reports/cuts_keepouts.txt`, and the second
stepping's route starts with them. The corner rules for cuts without end-caps (V1.S.3, 30 nm, and V1.S.4,
27 nm) are not read here: on r08's base the script counted 1,911 diagonal pairs at 25.5 nm, all on the grid
with end-caps, and the deck marked none of them in the windows that sign-off sampled. The script stops when it
reads no router cut or no cell cut, since it would then find no pair for want of input; on r10's placed
database it stopped with "no router via-1 cut read" (exit status 1), and on r10's `5_4_cuts.odb` it read
176,018 router cuts and 126,960 cell cuts.

Detailed routing is most of the run, so the filler cells are a step of their own with its own stamp (`flow/fill.tcl`). Every row is
filled with FILLER cells of the flavour beside them (the placer stops with DPL-0050 when a flavour has none),
and with no decap cells, since decaps added after routing can break spacing to the wires.

## Final database and GDS

`flow/final.tcl` writes `6_final.odb` and the DEF before extraction, which drops the router's patches. It
extracts the parasitics with the platform's rules, which hold one corner, and reads the SPEF once for each timing
corner. The SDC is read after that, so that the port budgets count from the extracted clock arrival. The reports
are the worst setup paths at SS and hold paths at FF, WNS and TNS at both corners, the clock arrivals at every
register and SRAM clock pin (insertion delay and spread), clock skew, area, cell usage and the Vt mix.
`final_summary.txt` gathers the main figures with the overflow and violation counts of the route stage, and
stops the stage when one of those reports is missing.

`flow/stream.py` streams the DEF with the platform's KLayout technology and layer map, as the platform's own
stream script does. The cells that the DEF reader draws from their LEF are emptied and filled from the kit's
GDS, so every cell stays an instance. The technology file names its LEFs relative to the DEF's folder, so the
script gives them with their full paths instead. The fakeram macros have no GDS and stay empty black boxes
(`GDS_ALLOW_EMPTY`). Any other cell without layout stops the stage, and the GDS is written under its final name
only when the stream is complete.

## Checks that stop a stage

- a constraint that reads with any warning (a name that matches nothing, for example);
- an unconstrained endpoint, an unclocked register, a combinational loop or a register with several clocks
  (`check_setup`), except open scan inputs before stitching;
- a macro outside the core, off the manufacturing grid or overlapping another;
- a supply shape or instance not connected to its grid (`check_power_grid` on VDD and VSS);
- an illegal placement (`check_placement`), once cells are placed;
- a missing pin, a port in no pin file, or a macro that the patterns do not find exactly once;
- SLVT above `SLVT_MAX_PCT` of the logic cells, taps and fill aside;
- any overflow in global routing, or a router output without its congestion table;
- a violation left by the detailed router, or an antenna violation;
- a router via-1 cut under 23 nm, corner to corner, from another via-1 cut after the via-1 stage;
- a cell other than the fakeram macros without layout in the GDS.
