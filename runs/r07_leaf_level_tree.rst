Run r07: a clock tree of one leaf level, trunks at twice the width on M6 and M7
=============================================================================

The flow ran from synthesis to GDS on an empty build folder at 8 threads,
with the clock-tree stage of commit 37d9a6e. Only the clock-tree stage and
the clock-wire estimate changed against r06. ``make signoff
SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` then ran the sign-off command in
full and the own scripts on that database.

Stage times (``logs/*.time``, 8 threads): synthesis 53 s, floorplan 1.2 min,
placement 7.7 min, clock tree 2.5 min, global route with repair 30 min,
detailed route 28 min, repair stage 28 min, fill and final 2 min. Global
route, detailed route and repair ran beside other 4-thread jobs, which is
most of their rise against r06.

What r06 showed
---------------

We read the r06 tree level by level, on the committed sign-off path of r06
and on the clock-tree stage of r06's scripts built again at commit 2badb61
(``runs/excerpts/r07_clock_tree.txt``). The latest sink passed the root,
two levels of the top tree, seven delay buffers of the tree builder
(``delaybuf_17`` to ``delaybuf_23``, 156 ps), a leaf buffer, a clock gate
and the gate's own two-level tree: 14 cells and 364 ps at the clock-tree
stage. The sign-off worst setup path of r06 shows the same padding on the
ungated side, six delay buffers ahead of ``clkbuf_regs_0``. The tree builder
builds one tree for the ungated registers and one below each clock gate,
then pads the shorter branches to match. The SRAMs, hung two levels above a
leaf of the register tree, were the earliest sinks (273.9 ps routed), and
the counters the latest (368.3 ps).

The routed tree was also about 50 ps later than its estimate. Clock nets
could route from M4 at the default width and were estimated on M5.

Fix
---

* Every sink now hangs on one leaf cell of the same level: a clock gate or
  one of its clones, a leaf buffer (BUFx6f) for the registers on a clock
  root, or a buffer (BUFx12f) beside each SRAM clock pin. A leaf cell drives
  at most 16 sinks from their centroid. The tree is built on the two clock
  roots alone (``-clk_nets``), down to these cells, so no branch is padded.
* The top tree clusters at most 10 leaf cells within 25 um. With 30 within
  60 um it had a single level above 20 cluster buffers, and their long
  wires set the delay.
* The 91 nets above the leaf cells get the rule ``CLOCK_TRUNK`` (twice the
  width, 72 nm spacing). Every clock net routes on M6 and M7, and clock
  wires are estimated on those layers at twice the width.

Settings were chosen on the placed database of this run, by the arrivals
right after the tree (table in the flow's README, section Clock tree).

Results
-------

Core clock arrivals at SS, ps (flow reports, midway between early and late;
the clock report reads the latest arrival)::

  run, stage                       min     mean     max   spread
  r06 route (global route)        291.1    342.4   371.1    80.0
  r06 final (extracted)           270.2    332.2   358.9    88.7
  r07 clock tree (estimate)       200.1    212.5   236.5    36.4
  r07 route (global route)        211.7    225.7   251.8    40.1
  r07 final (extracted)           194.4    215.9   241.9    47.5

The own clock report on the detailed-routed database (before the repair
stage, extracted) read 248.5 ps insertion and 48.8 ps skew over every
register and SRAM clock pin, against 368.3 ps and 94.5 ps in r06. The routed
tree now lands within 10 ps of its estimate.

The repair stage found no setup miss with extracted wires (6.2 ps worst,
within its 15 ps margin on 30 endpoints), 6.98 ps of hold miss and 28 slew
misses. It resized 5 cells and inserted 40 buffers and 46 hold buffers.
Detailed routing ended with 0 violations before and after it, and global
routing had no overflow.

Flow figures on the final database (``final_timing.txt``)::

  slow  setup wns    14.62    slow  hold  wns  17.78
  fast  setup wns   280.11    fast  hold  wns   4.89

55,818 logic cells (2.25% SLVT), 23,531 um2, 57% utilization.

Sign-off
--------

``signoff run`` in full (18 min at 8 cores) ended ``SIGNOFF FAIL`` on three
checks, with 25 passing (``runs/excerpts/r07_signoff_summary.txt``). Setup
read +14.6 ps and hold +4.2 ps, power 100.9 mW. The own scripts all passed:
the clock report read 248.9 ps insertion and 49.3 ps skew at SS over 8,310
core-clock sinks (limits 350 and 80), the four-state simulation, the
floorplan and scan targets, the scan shift through all 16 chains and the
SLVT share. The port-register skew item of ``clocks``, which r06 failed,
passed, and its pending row had to go.

The failing items and what followed:

* ``drc`` M6.W.3 and M7.W.3, 298 markers: the deck forbids a width that is
  an even multiple of the minimum (64, 128 nm and so on), and the trunk
  rule drew 64 nm. The rule now draws 96 nm, three times the minimum. The
  clock wires stay estimated at twice the width, so the tree that the
  builder makes is the one of r07 and the estimate errs on the slow side.
* ``clocks`` slew at TT, 71.5 ps against 60 on 15 registers. Their leaf
  group spans a sparse part of the die. A leaf cell whose sinks span more
  than 30 um is now swapped to BUFx12f or ICGx8DC after the tree is built
  (13 cells on this placement), which read 45 ps at TT on estimated wires
  with the tree unchanged (earliest 200.6, latest 233.8 ps at SS).
* ``electrical`` slew on four scan-enable pins of clock-gate clones,
  338 ps against 320. The clones hung on their gate's scan-enable net, up
  to 108 um from its driver. Read on the detailed-routed database, the
  pins were at 297 ps, over the repair's 288 ps target, and the repair
  left them. The clones now take scan enable from the port buffer's net,
  which the route stage repairs as a whole, and the repair stage keeps the
  route stage's margins of 25% on slew and 20% on capacitance.

The next run (r08) starts from an empty build folder with these fixes.
