Run r18: the third revision routed with every unchanged net held, fifth attempt
==============================================================================

The second stepping and the third revision route the whole design again
after their ECO, about 31,500 nets against the goal of 1,000. The held route
of run r12 kept the unchanged nets as special wires in the database's own
session, and the router did not hold corner-spacing and end-of-line rules
against them. The sign-off tool's notes on closing suggest holding such nets
in a scratch session read from a DEF. We tried that as a fifth attempt
(``eco/route_def_held.py``, ``ECO2_ROUTE=defheld`` in
``eco/eco2_layout.mk``) on release 2.0's second stepping (run r17), at four
threads:

.. code-block:: none

    make eco2_layout eco2_cells ECO2_ROUTE=defheld ECO2_BUILD=build/fandango_eco2_held \
      ECO2_BASE_ODB=<r17>/fandango_eco/6_final.odb ECO2_FROZEN_SYNTH=<r17>/fandango/1_synth.v \
      ECO2_KEEPOUTS="<r17>/fandango/reports/cuts_keepouts.txt <r17>/fandango_eco/reports/cuts_keepouts.txt"

Method
------

The script routes the nets without wires, the nets whose wires no longer
reach all their pins and the non-clock nets with M1 to M2 metal over a cell
that the ECO added, resized or moved. It writes the database as a DEF in
which every other net keeps its wiring marked ``FIXED``, cut down to a window
3 um around the new guides, and routes in a session built from the LEF files
and that DEF, with the flow's layers, options and via-1 keepouts. The new
wires are spliced back into the database op by op and compared shape for
shape, and the router's checker then runs on the base and on the result,
each in a session of its own, in eight strips (over the whole die at once it
took 14 GB). The step passes only when no marker stands that the base does
not have, every net reaches all its pins and no net breaks an antenna rule.

On the first trials, holding the nets as special wiring, as the notes give
it, left 38 corner-spacing markers between new and held wires on the third
revision (9 on the stock ``gcd`` design), the same fault as in r12, and the
script stopped on them (``the route is not clean``: base 329 places, result
366, 38 not on the base), which is its check seen failing on a bad route.
Held as ordinary nets with ``FIXED`` wiring, none came.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole-design route (r17)
     - Held route (r18)
   * - Nets routed
     - every signal net
     - 181 (133 whose pins changed, 3 clock leaves among them, and 48
       over changed cells)
   * - Router violations; new checker markers
     - 0; n/a
     - 0; 0 (base 329 places, result 328)
   * - Nets rerouted (sign-off's ``frozen``; ``eco/wire_compare.py``)
     - 31,515
     - 226 (the 181 routed and the 45 removed); 181
   * - Clock nets with other wires
     - 567 of 702
     - 3 of 702 (``clkleaf_0``, ``clkleaf_33`` and ``clkleaf_266``, which
       took the new flops)
   * - Whole design, setup at SS; hold at FF (sign-off)
     - +10.5 ps; +7.7 ps
     - +11.7 ps; +9.0 ps
   * - Route time (4 threads)
     - 54 min
     - 11 min, and 14 min of checks

The cells are those of r17 (63 added, 1 resized, 45 removed); the repair on
extracted wires changed none, so nothing was routed after it, and the via-1
step found no close pair. The changed cones' slack is within a few ps of
r17's (``eco2_cone_timing.txt``: new flops' D pins +751.0 ps setup, +30.9 ps
hold; from the new flops +420.0 and +13.0 ps).

Sign-off
--------

``signoff run signoff/fandango_eco2.toml -D eco2_build=build/fandango_eco2_held``
ended ``SIGNOFF FAIL fandango_eco2 (not signed off): 27 passed; failed:
routing, goals, record`` (``runs/excerpts/r18_eco2_held_signoff_summary.txt``):

- ``frozen`` counted 226 nets rerouted, so the goal of at most 1,000 is met
  for the first time. ``goals`` fails only because the pending row for that
  goal has nothing failing under it, and ``record`` only on that count
  (recorded as 31,515 from r16). Both are expected while the default route
  stays the whole-design route.
- ``routing`` found one marker, an M6 spacing between the rerouted clock leaf
  ``clkleaf_0_net`` and the held clock net ``clknet_leaf_70_clk`` at
  (21.319, 3.392) um. The router's checker in its own session did not report
  it, so the script's check does not cover every rule that sign-off's
  ``routing`` holds. Its cause is not diagnosed yet. Clock leaf nets carry a
  non-default rule, and sign-off holds them to the LEF's spacing. Whether the
  scratch DEF carried that rule to the router has not been read.
- Every other check passed: ``drc`` on its 90 windows, ``lvs``, ``equiv``,
  ``rtl``, ``bench``, ``gatesim``, ``crossings``, ``frozen``, ``slack``
  (setup and hold not negative at any corner), ``electrical``, ``clocks``
  and ``ir``.

The second stepping's own checks passed on the database (``make eco_checks``):
core clock 250.8 ps insertion and 47.1 ps skew, SLVT 2.24%, ``dmd_`` inputs
+19.7 ps at SS (the second stepping's own figure, since their wires were
held), scan shift through all 16 chains.

So the fifth attempt meets the goal and misses sign-off by one routing
marker. The next step is to read that marker against the scratch DEF's
rules for clock nets and to add sign-off's spacing rule to the script's
check. Until then the goal stays in ``signoff/pending`` for the default
route.

What was not checked
--------------------

- The router's checker ran in strips, which changes what it reports near a
  strip's edge, and markers are matched to the base's by exact place.
- The route is not yet the default, so release 2.0 and ``make signoff`` do
  not use it, and the second stepping still routes the whole design.
