Run r15: release 1.2, both revisions from an empty build folder
================================================================

``make signoff NUM_THREADS=8 SIGNOFF_CORES=8`` ran at commit bdad325 in a
checkout outside the repository whose build folder was empty, on this
machine: AMD EPYC, CPU family 25, model 1, stepping 1, 15 cores, 47 GB
(``lscpu``). It started at 13:25 and ended at 17:20, beside other jobs.
Sign-off ran without ``--record``, so its ``record`` check compared each
revision's figures with ``runs/signoff.csv``. The second stepping's figures
there were recorded from a development run of the same ECO on r10's base,
committed just before the release. The ``lock`` check had no lock to
compare in that checkout (N/A); it passes in the project's own checkout.
Release 1.2 is commit bdad325 (tag v1.2).

``make signoff`` ended ``signoff: 14 passed, 0 failed``
(``runs/excerpts/r15_make_signoff.txt``).

First stepping
--------------

Every database of the flow is byte-equal to r10's: the synthesized netlist
(MD5 ffb27f4e...), the clock tree, the global route and the final database,
so every report and figure of the first stepping is r10's. Stage times (8
threads): synthesis 44 s, floorplan 1.1 min, placement 6.2 min, clock tree
2.2 min, global route with repair 26.5 min, detailed route 31.5 min, repair
stage 27 min, via-1 stage 28 min, fill and final 2.3 min; 2 h 6 min in all.

Sign-off: ``SIGNOFF PASS fandango: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults`` (``runs/excerpts/r15_signoff_summary.txt``),
with ``record`` 21 of 21 figures within bounds. Setup +13.2 ps at SS, hold
+9.0 ps at FF, 100.93 mW, static drop 1.77% on VDD. The own scripts passed:
four-state simulation, floorplan and scan targets, scan shift through all 16
chains, clock report (core clock 254.0 ps insertion, 50.3 ps skew) and SLVT
share (2.05%).

Second stepping
---------------

``make eco`` (the default route, ``ECO_ROUTE=full``) took 79 min: pins 4 s,
global route 37 s, extraction and repair on estimates 3.2 min,
whole-design route 38 min, extraction and repair on extracted wires 1.8 min
and the second whole-design route 27 min (the repair changed cells), via-1
step 1.1 min, fill, final and GDS 2.2 min, interface and wire reports 4.2 min. Its final database is byte-equal to the
development run on r10's base whose sign-off figures were recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (release 1.1)
     - r15 (release 1.2)
   * - Setup at SS; hold at FF (sign-off)
     - +19.4 ps; +7.1 ps
     - +11.5 ps; +9.0 ps
   * - ``dmd_`` inputs, setup at SS, extracted
     - +21.0 ps
     - +19.7 ps
   * - Cells added, resized, moved (``frozen``)
     - 66, 87, 48
     - 75, 90, 48 (0.379%)
   * - Nets rerouted (``frozen``)
     - 32,192
     - 32,621
   * - Clock nets with other wires (``eco/wire_compare.py``)
     - 579 of 702
     - 583 of 702
   * - Core clock insertion; skew (clock report)
     - 251.7 ps; 47.7 ps
     - 250.4 ps; 46.8 ps
   * - SLVT share
     - 2.24%
     - 2.24%
   * - Power; drop on VDD
     - 100.99 mW; 1.78%
     - 100.99 mW; 1.77%

Sign-off: ``SIGNOFF OPEN fandango_eco (not signed off): 28 passed; open:
goals; not applicable: lock, antenna, rebuilt, levels, faults``
(``runs/excerpts/r15_eco_signoff_summary.txt``). The one open item is the
goal on rerouted nets (bound 1,000), which stands in ``signoff/pending``
because the default route routes the whole design again (run r12, four
attempts). ``record`` compared 23 of 23 figures within bounds. The own
scripts passed: frozen clock tree and changed share, floorplan, scan shift,
clock, SLVT and ``dmd_`` input checks with the second stepping's pin order,
``scan_en`` arrivals at every SE pin of both steppings, the hand-off views of
both revisions and their consistency check.

What was not checked
--------------------

- The release was built and signed off on this machine only. The rebuild
  on another machine of the same kind (run r11) differed from the route
  stage on, with a cause not found, so ``record``'s 2% may not hold there
  for the layout-following counts.
- Sign-off's notes are those of r10 (README, What sign-off leaves out): drc
  on 90 of 450 windows, no device-level LVS, typical-only SRAM timing.
