Run r10: release 1.1, both revisions from an empty build folder
===============================================================

``make signoff NUM_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran
in a checkout outside the repository whose build folder was empty. It
started at commit 2932fee, which adds the via-1 stage of run r09. While
synthesis ran, the checkout was moved to commit 5428684, which removes the
two pending rows of V1.S.2 and changes the flow's and the ECO's READMEs;
no flow input differs between the two commits (make's content stamps of
the later stages were written from the files of 5428684). Release 1.1 is
therefore commit 5428684. The ``lock`` check had no lock to compare there
(N/A); it passes in the project's own checkout.

Stage times of the first stepping (``logs/*.time``, 8 threads, beside other
jobs): synthesis 51 s, floorplan 1.2 min, placement 7 min, clock tree
2.5 min, global route with repair 32 min, detailed route 30 min, repair
stage 31 min, via-1 stage 28.5 min, fill and final 2 min; 2 h 15 min in all.

First stepping
--------------

Every report of the flow up to the repair stage is byte-equal to r08's
(run times aside), so the netlist, placement, clock tree and repaired
route are r08's. The via-1 stage found the one pair of r08 (router cut of
``clknet_leaf_65_clk`` 18.4 nm from a via-1 cut of the clock gate clone
``_80462__clone64``), put one keepout, routed the design again (router
violations by iteration 23,425 to 0), and read no pair under 23 nm
afterwards (``runs/excerpts/r10_via1_stage.txt``). The final reports equal
r08's: setup and hold as below, core clock arrivals 198.5/218.4/246.8 ps at
SS (``runs/excerpts/r08_clock_arrivals.txt``), global route without
overflow (``runs/excerpts/r08_congestion.txt``), worst setup path
``runs/excerpts/r08_worst_setup.txt``.

Sign-off (``signoff run``, 15 min at 8 cores): ``SIGNOFF PASS fandango: 27
passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
record`` (``runs/excerpts/r10_signoff_summary.txt``). Setup +13.2 ps,
hold +9.03 ps, power 100.93 mW, 56,059 placed cells, drc without a
marker in its 90 windows. Its figures in ``runs/signoff.csv`` are r08's
to the last digit, so the file did not change.

The own scripts passed: four-state simulation, floorplan and scan targets,
scan shift through all 16 chains, clock report (core clock: 254.0 ps
insertion, 50.3 ps skew over 8,310 sinks; limits 350 and 80) and SLVT
share (2.05%).

Second stepping
---------------

``make eco`` ran on the first stepping's final database at 8 threads in
40 min (pins 4 s, global route 33 s, repair 2.6 min, detailed route with
the base's one via-1 keepout 30 min, via-1 step 1 min, fill 16 s, final and
GDS 1.9 min, interface reports 3.4 min). The via-1 step read 176,167 router
cuts and no pair under 23 nm, so it routed nothing. Every report equals the
second stepping's of r08 and of the trial r09 (the global router's run time
aside): the pin step moved the 44 ``dmd_`` pins about 135.6 um west and the
554 ``fill_`` pins 10.8 um east, the repair put a repeater on each demand
input, and the interface slacks are those of r08
(``runs/excerpts/r10_eco_interfaces.txt``): ``dmd_`` inputs +21.0 ps setup
at SS and +54.0 ps hold at FF, against -91.9 ps on the base with the new
budget.

Sign-off of the second stepping (``signoff run``, 13 min at 8 cores, beside
the views): ``SIGNOFF PASS fandango_eco: 28 passed; not applicable: lock,
antenna, rebuilt, levels, faults, record``
(``runs/excerpts/r10_eco_signoff_summary.txt``). ``frozen`` passed with the
clock tree, outline, ports, other pins and logic unchanged (598 pin changes
and 2 pin-order changes allowed by its ``except`` entries), and ``goals``
read 0.358% of the cells changed (66 added, 87 resized, 48 moved, none
removed, of 56,125). Setup +19.4 ps, hold +7.1 ps, power 100.99 mW; equiv
and rtl proved the netlist against the frozen RTL. The own scripts on the
second stepping passed: floorplan and scan targets with its pin order, scan
shift through all 16 chains (665 shift cycles), clock report (251.7 ps
insertion, 47.7 ps skew), SLVT share 2.24% and the ``dmd_`` input timing
(+21.0 ps).

``make views`` built both revisions' views and the consistency check
passed. ``make signoff`` ended ``signoff: 13 passed, 0 failed`` at
02:12 UTC, 3 h 14 min after it started.

Probes after the run
--------------------

Sign-off's ``drc`` runs the deck on 90 of the die's 450 windows. Other draws
were run with ``--only drc --seed N``, each on 90 windows: seed 3 on the
first stepping (10 min at 6 cores), seed 5 on the first stepping and seed 4
on the second (9 min each at 7 cores, side by side) passed; so did seed 2
on the trial database of r09. How far the draws
overlap was not read, so the die's windows are not all known to be clean.

Not done in this run: a DRC over all 450 windows; LVS of the views at a
top.

Release bars
------------

After the run, ``signoff run --release`` (no item may be open; the
``record`` check compares the figures with ``runs/signoff.csv``) ran on
r10's databases of both revisions at commit 5428684, side by side at 7
cores each (16 min): ``SIGNOFF PASS fandango: 28 passed; not applicable:
lock, frozen, antenna, rebuilt, levels, faults`` and ``SIGNOFF PASS
fandango_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels,
faults``, ``record`` passing in both. ``lock`` is N/A in that checkout;
in the project's checkout ``--only lock`` passed for both configurations.
