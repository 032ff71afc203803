Run r17: release 2.0, the three revisions from an empty build folder
====================================================================

``make signoff NUM_THREADS=8 SIGNOFF_CORES=8`` ran at commit 37b5d8d in a
checkout outside the repository whose build folder was empty, on this
machine: AMD EPYC, CPU family 25, model 1, 15 cores, 47 GB (``lscpu``). It
started at 19:12 and ended at 00:10, 4 h 57 min, beside one other job of at most four
threads. ``make signoff`` now builds the third revision on the second
stepping's final database, at its own pinned four threads, and signs it off
after the other two. Sign-off ran without ``--record``, so ``record``
compared each revision's figures with ``runs/signoff.csv``: the first
stepping's from r10, the second's from the development run before r15 and
the third's from r16. ``lock`` had no lock to compare in that checkout (N/A).

``make signoff`` ended ``signoff: 23 passed, 0 failed``
(``runs/excerpts/r17_make_signoff.txt``).

First and second steppings
--------------------------

Both repeat release 1.2 (run r15). The synthesized netlist has r10's MD5
(ffb27f4e...), and so do the placement area and the clock arrivals after
the tree. The route stage's final global route has r10's congestion table
(M2 resource 715,029, total demand 1,057,651). Every sign-off figure of both
steppings equals r15's: setup +13.2 ps and hold +9.0 ps for the first, setup
+11.5 ps and hold +9.0 ps for the second, 32,621 nets rerouted and a
changed-cell share of 0.379%. ``record`` passed 21 of 21 and 23 of 23
figures.

.. list-table:: Stage times at eight threads (min)
   :header-rows: 1

   * - Stage
     - r15
     - r17
   * - First stepping, synthesis to GDS
     - 126
     - 138
   * - Global route with repair
     - 26.5
     - 30.2
   * - Detailed route
     - 31.5
     - 30.8
   * - Repair stage
     - 27
     - 33.3
   * - Via-1 stage
     - 28
     - 32.4
   * - Second stepping (``make eco``)
     - 79
     - 75.7

The stages ran beside three other steps of ``make signoff`` and the other
job, so the times say little about the flow itself.

Third revision
--------------

``make eco2_layout eco2_cells`` took 68 min at four threads (the whole-design
route 54 min of it). Its counts and sign-off figures equal r16's, which ran on
release 1.2's second stepping, whose figures r17's equals: 4 scan flops, 57 gates
added and 45 removed, then 2 buffers added and 1 cell resized by the repair
on estimates and none on extracted wires. The new flops took the same
leaves and chains (``clkleaf_33`` and ``clkleaf_0`` on chain 0, now 555
flops; ``clkleaf_266`` on chain 15, now 53).

.. list-table::
   :header-rows: 1

   * - Figure
     - Second stepping (r17)
     - Third revision (r17)
   * - Setup at SS; hold at FF (sign-off)
     - +11.5 ps; +9.0 ps
     - +10.5 ps; +7.7 ps
   * - ``dmd_`` inputs, setup at SS, extracted
     - +19.7 ps
     - +10.0 ps
   * - Cells added, resized, moved, removed (``frozen``)
     - 75, 90, 48, 0 (0.379%)
     - 63, 1, 0, 45 (0.194%)
   * - Nets rerouted (``frozen``)
     - 32,621
     - 31,515
   * - Core clock insertion; skew (clock report)
     - 250.4 ps; 46.8 ps
     - 250.9 ps; 47.0 ps
   * - SLVT share
     - 2.24%
     - 2.24%
   * - Power; drop on VDD
     - 100.99 mW; 1.77%
     - 101.00 mW; 1.77% (12.4 mV)
   * - Lines; branches; mutants
     - 98.7%; 97.8%; 30 of 30 and 20 of 20
     - 98.7%; 97.8%; 100% and 100% (patched RTL and bench)

Sign-off: ``SIGNOFF OPEN fandango_eco2 (not signed off): 28 passed; open:
goals`` (``runs/excerpts/r17_eco2_signoff_summary.txt``). ``equiv`` and
``rtl`` compared with the patched RTL and its netlist, ``bench`` ran the base's
runs and the core reset sweep, ``crossings`` passed 8 items with the new
synchronizer, and ``frozen`` held the clock tree, outline, ports, pins and
pin order to the second stepping's. The one open item is the goal on rerouted
nets, as in the second stepping, listed in ``signoff/pending``. ``record``
compared 23 of 23 figures with r16's.

The own scripts passed (``runs/excerpts/r17_eco2_own_checks.txt``): the
sweep fails on the frozen RTL (90 of 672 cases) and passes on the patched
RTL inside ``bench``, the four-state simulation of the patched RTL, the
floorplan and scan targets with the second stepping's pin order, scan shift
through all 16 chains, the clock report, the SLVT share, the ``dmd_`` input
timing, the logic check on the second stepping's database and the four
rule faults (each stopped as expected), and the views, whose comparison
with the second stepping's found no moved pin and no changed budget. After
the run, ``make views_check-fault`` in the same checkout caught all nine
faults, the new one on an unchanged ``dmd_`` budget included.

What was not checked
--------------------

- The release was built and signed off on this machine only. The rebuild
  of release 1.1 on another machine of the same kind (run r11) differed from
  the route stage on, with a cause not found.
- Sign-off's notes are those of r10 (README, What sign-off leaves out): drc
  on 90 of 450 windows, no device-level LVS, typical-only SRAM timing.
- The third revision's sweep has the blind spots of run r14: crossings
  without delay (review row E6), a request raised while a refusal is seen,
  and no second power-on.
