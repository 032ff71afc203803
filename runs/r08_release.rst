Run r08: release 1.0, both revisions from an empty build folder
===============================================================

The first stepping was built from an empty build folder at 8 threads with the
fixes that r07's sign-off called for (trunk rule at three times the width,
wide leaf cells swapped after the tree, clone scan enables from the port
buffer, repair-stage margins of 25% and 20%). The flow's inputs of that build
are those of commit 01c9b1b. ``make signoff NUM_THREADS=8 SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record`` then ran at the release commit 1269b46 in the same
folder: its base stages found their inputs unchanged, and it built the
second stepping and the views and ran the sign-off command and every own
script on both revisions. The build folder was a separate checkout outside
the repository, so the ``lock`` check had no lock to compare there (N/A);
it passes in the project's own checkout.

Stage times of the first stepping (``logs/*.time``, 8 threads, beside other
jobs): synthesis 48 s, floorplan 1.3 min, placement 7.5 min, clock tree
2.2 min, global route with repair 29 min, detailed route 29 min, repair
stage 28 min, fill and final 2 min.

First stepping
--------------

The tree is the one of r07 (131 clock gates, 190 clones, 270 leaf buffers, 20
SRAM buffers), with 13 wide leaf cells swapped and 91 trunk nets on the
96 nm rule. Core clock arrivals at SS, ps (flow reports)::

  stage                        min     mean     max   spread
  r08 route (global route)    211.0    222.5   243.9    33.0
  r08 final (extracted)       198.5    218.4   246.8    48.3

The own clock report read 254.0 ps insertion and 50.3 ps skew over 8,310
core-clock sinks (limits 350 and 80), and 3.3 ps of skew on the fabric
clock. The repair stage found -8.3 ps of setup and -4.5 ps of hold with
extracted wires and 107 slew misses at its 25% margin; it resized 18 cells
and inserted 126 buffers and 51 hold buffers. Global routing had no
overflow (``runs/excerpts/r08_congestion.txt``), and detailed routing ended
with 0 violations.

Sign-off (``signoff run``, 15 min at 8 cores): ``SIGNOFF FAIL`` on one check
of 27, ``drc``::

  fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1
  instances—both with a 5 nm M2 end-cap : 23nm' at (100.11, 17.99) in
  fandango; stock blocks have none

Every other check passed, among them slack (setup +13.2 ps, hold +9.0 ps),
clocks (slew at TT and the port-register skew included), electrical,
equiv, rtl, gatesim, lvs, routing, ir and power (100.93 mW). The rule is not
in the technology LEF that the router reads, so the router cannot avoid
it, and r07's sampled windows had none of it. The deck samples 90 of the
die's 450 windows, so other markers of the rule may lie outside them. The
miss stands in ``signoff/pending``; the fix is a scripted repair on the
routed database that reroutes the nets at each marker, which was not
written in this run, since the second stepping starts from this database.

The own scripts passed: four-state simulation, floorplan and scan targets,
scan shift through all 16 chains, clock report and SLVT share (2.05%).

Second stepping
---------------

``make eco`` ran on the first stepping's final database at 8 threads in
42 min (pins 4 s, global route 28 s, repair 2.9 min, detailed route 32 min,
fill 22 s, final and GDS 2.1 min, interface reports 4 min). The pin step
moved the 44 ``dmd_`` pins 135.6 to 135.7 um west and the 554 ``fill_``
pins 10.8 um east, and found the other 719 pins where the first stepping
has them. The repair put a repeater on each demand input and changed 153
of 56,125 standard cells (0.27%): 66 buffers added, 59 buffers, 6 inverters
and 22 logic cells resized, none removed. Global routing had no overflow
and detailed routing no violation.

Worst slack of the moved and re-budgeted interfaces, ps (SS setup, FF
hold, extracted wires; ``reports/eco_interfaces.txt``):

.. list-table::
   :header-rows: 1

   * - Interface
     - Base, first-stepping budgets
     - Base, second-stepping budgets
     - Second stepping
   * - ``dmd_`` inputs, setup
     - +73.1
     - -91.9
     - +21.0
   * - ``dmd_`` inputs, hold
     - +10.3
     - +10.3
     - +54.0
   * - ``dmd_ready``, setup
     - +96.2
     - +96.2
     - +43.3
   * - ``fill_`` inputs, setup
     - +103.6
     - +103.6
     - +99.9
   * - ``fill_`` inputs, hold
     - +9.7
     - +9.7
     - +11.3
   * - ``fill_ready``, setup
     - +47.5
     - +47.5
     - +60.2
   * - ``rsp_`` outputs, setup
     - +271.6
     - +161.6
     - +153.9

Flow figures on the second stepping's final database: setup +19.4 ps at SS,
hold +7.1 ps at FF, core clock arrivals 198.7/218.2/244.5 ps at SS
(earliest, mean, latest), SLVT 2.24%.

Sign-off of the second stepping (17 min at 8 cores, beside the views):
``SIGNOFF FAIL`` on ``drc`` alone, 27 checks passing
(``runs/excerpts/r08_eco_signoff_summary.txt``). The marker is the first
stepping's, V1.S.2 at (100.11, 17.99), although the detailed router routed
the whole design again, so it follows the cells at that place. ``frozen``
passed with no change to the clock tree, outline, ports, other pins or
logic (598 pin changes and 2 pin-order changes allowed by its ``except``
entries), and ``goals`` read 0.36% of the cells changed (66 added, 87
resized, 48 moved of 56,125). Setup read +19.4 ps, hold +7.1 ps, power
100.99 mW; equiv and rtl proved the netlist against the frozen RTL. The own
scripts on the second stepping passed: floorplan and scan targets with the
second stepping's pin order, scan shift through all 16 chains, clock report
(251.7 ps insertion, 47.7 ps skew), SLVT share 2.24% and the ``dmd_``
input timing (+21.0 ps).

``make views`` built both revisions' views in 11 min and the consistency
check passed. ``make signoff`` ended ``signoff: 11 passed, 2 failed``, the
two failures being the sign-off steps.

Not done in this run: the DRC repair that the V1.S.2 marker needs; a full
DRC over all 450 windows (the deck samples 90); LVS of the views at a top.
