Runs
====

One row a run that decided something. Setup figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% derates, hold at the fast corner; before the
clock tree the clocks are ideal. Area is standard cells and macros; cells are
the placed standard cells counted by the flow's threshold-flavour report.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - Record
   * - r01a
     - placement (ABC mapping)
     - -173.6
     - -6.74
     - +9.4
     - not run
     - not run
     - n/a
     - 53,327
     - r01_synthesis_mapping
   * - r01b
     - global route (``-noabc``)
     - -43.3
     - -8.72
     - +8.0
     - 0
     - not run
     - 22,178
     - 51,628
     - r01_synthesis_mapping
   * - r02
     - global route
     - -34.4
     - -6.31
     - +9.5
     - 0
     - not run
     - 22,133
     - 51,172
     - r02_trigger_paths
   * - r03
     - global route (24 slots)
     - -38.7
     - -7.51
     - +9.7
     - 0
     - not run
     - 22,779
     - 49,511
     - r03_slots24_groute
   * - r04
     - detailed route (stopped, 1 violation)
     - -27.5
     - -0.097
     - -3.6
     - 0
     - 1
     - 23,636
     - 55,761
     - r04_first_route
   * - r05
     - GDS, first full sign-off (FAIL: drc, slack, electrical, exceptions)
     - -20.6
     - -0.106
     - -1.35 (SS)
     - 0
     - 0 router; 12 sign-off DRC
     - 23,938
     - 58,465
     - r05_first_signoff
   * - r06
     - GDS, full sign-off (FAIL: clocks, one item)
     - +4.0
     - 0
     - +9.6
     - 0
     - 0
     - 23,741
     - 57,268
     - r06_repair_and_clock_gates
   * - r07
     - GDS, full sign-off (FAIL: drc, clocks, electrical)
     - +14.6
     - 0
     - +4.2
     - 0
     - 0 router; 298 sign-off DRC (M6.W.3, M7.W.3)
     - 23,531
     - 55,818
     - r07_leaf_level_tree
   * - r08
     - GDS, release 1.0, full sign-off of the first stepping (FAIL: drc, one marker)
     - +13.2
     - 0
     - +9.0
     - 0
     - 0 router; 1 sign-off DRC (V1.S.2)
     - 23,561
     - 56,059
     - r08_release
   * - r08 ECO
     - GDS, second stepping, full sign-off (FAIL: drc, one marker)
     - +19.4
     - 0
     - +7.1
     - 0
     - 0 router; 1 sign-off DRC (V1.S.2)
     - 23,572
     - 56,125
     - r08_release
   * - r09
     - via-1 stage on r08's repaired database, fill, final, ECO, full sign-off of both revisions (trial; base FAIL only on its stale pending row, ECO PASS)
     - +13.2
     - 0
     - +9.0
     - 0
     - 0 router; 0 V1.S.2 pairs; no sign-off DRC marker
     - 23,561
     - 56,059
     - r09_via1_corner
   * - r10
     - GDS, release 1.1, full sign-off of the first stepping (PASS)
     - +13.2
     - 0
     - +9.0
     - 0
     - 0 router; 0 sign-off DRC
     - 23,561
     - 56,059
     - r10_release
   * - r10 ECO
     - GDS, second stepping, full sign-off (PASS)
     - +19.4
     - 0
     - +7.1
     - 0
     - 0 router; 0 sign-off DRC
     - 23,572
     - 56,125
     - r10_release
   * - r11
     - clock tree and route stage again from r10's databases, twice (one with glibc's FMA and AVX2 masked); reports byte-equal to r10's
     - n/a
     - n/a
     - n/a
     - 0
     - not run
     - n/a
     - n/a
     - r11_machines
   * - r12 held
     - second stepping on r10's base with the held route, full sign-off (FAIL on routing and drc)
     - +13.8
     - 0
     - +8.9
     - 0
     - 0 router; 178 sign-off routing markers, 65 DRC markers
     - 23,572
     - 56,134
     - r12_eco_route
   * - r12 fourth
     - held route with the checker in a session of its own, three rounds from the held route's database (stopped, not converging)
     - n/a
     - n/a
     - n/a
     - 0
     - 0 router; 165, 120, 94, 125 checker markers not on the base
     - n/a
     - n/a
     - r12_eco_route
   * - r15
     - GDS, release 1.2, full sign-off of the first stepping (PASS); databases byte-equal to r10's
     - +13.2
     - 0
     - +9.0
     - 0
     - 0 router; 0 sign-off DRC
     - 23,561
     - 56,059
     - r15_release
   * - r15 ECO
     - GDS, second stepping with repair on extracted wires and a second whole-design route, full sign-off (OPEN on the rerouted-net goal)
     - +11.5
     - 0
     - +9.0
     - 0
     - 0 router; 0 sign-off DRC
     - 23,573
     - 56,134
     - r15_release
   * - r16
     - GDS, third revision on release 1.2's second stepping, full sign-off (FAIL on the rerouted-net goal and an empty record, then recorded)
     - +10.5
     - 0
     - +7.7
     - 0
     - 0 router; 0 sign-off DRC
     - 23,575
     - 56,152
     - r16_eco2_layout
   * - r17
     - GDS, release 2.0, full sign-off of the first stepping (PASS); figures equal to r15's
     - +13.2
     - 0
     - +9.0
     - 0
     - 0 router; 0 sign-off DRC
     - 23,561
     - 56,059
     - r17_release
   * - r17 ECO
     - GDS, release 2.0, second stepping, full sign-off (OPEN on the rerouted-net goal); figures equal to r15's
     - +11.5
     - 0
     - +9.0
     - 0
     - 0 router; 0 sign-off DRC
     - 23,573
     - 56,134
     - r17_release
   * - r17 ECO2
     - GDS, release 2.0, third revision, full sign-off (OPEN on the rerouted-net goal); figures equal to r16's
     - +10.5
     - 0
     - +7.7
     - 0
     - 0 router; 0 sign-off DRC
     - 23,575
     - 56,152
     - r17_release
   * - r18
     - GDS, third revision with the held route from a DEF (ECO2_ROUTE=defheld) on r17's second stepping; sign-off FAIL on one routing marker, the pending row and the record's rerouted-net count
     - +11.7
     - 0
     - +9.0
     - 0
     - 0 router; 1 sign-off routing marker
     - 23,575
     - 56,152
     - r18_eco2_def_held_route
   * - r19
     - GDS, release 2.1 after the AHB slave's reset change, first stepping from an empty build folder, full sign-off PASS (second run, after the hresetn port entry)
     - +4.7
     - 0
     - +7.4
     - 0
     - 0 router; 0 sign-off DRC
     - 23,360
     - 56,247
     - r19_release
   * - r19 ECO
     - GDS, release 2.1, second stepping, full sign-off (OPEN on the rerouted-net goal)
     - +18.3
     - 0
     - +7.4
     - 0
     - 0 router; 0 sign-off DRC
     - 23,376
     - 56,334
     - r19_release
   * - r19 ECO2
     - GDS, release 2.1, third revision, full sign-off (OPEN on the rerouted-net goal)
     - +15.6
     - 0
     - +7.5
     - 0
     - 0 router; 0 sign-off DRC
     - 23,378
     - 56,348
     - r19_release
