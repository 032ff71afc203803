Run r12: the second stepping routes only what it changed
========================================================

Release 1.1's second stepping removed every signal wire, the clock nets
included, and routed the whole design again from the guides: 31,732 nets
came out with other shapes than the base's, 579 of the 702 clock nets among
them, and the core clock's mean insertion moved from 254.0 to 251.7 ps with
the same clock cells (r10, read with ``eco/wire_compare.py``). Nothing
repaired after that route, so the slew at one moved demand pin went over the
limit on a base with another layout (run r11).

All trials ran at 8 threads (6 where noted) on copies of r10's databases, in
folders outside the checkout.

Why routing only the changed nets failed before
-----------------------------------------------

Runs r06 and r09 removed the wires of a few nets and called the detailed
router, which stopped with ``[ERROR DRT-1231] Pin ... does not have access
point`` on a pin that had not been touched. Reading the router's log of a
new trial on r10's ``3_repair.odb`` (772 nets without wires, every other net
with its wires and its stored guides) shows why: track assignment handled
269,464 vertical wires, as many as for a full route, so the router routes
every net that has guides, over the old wires of the same nets. The first
pass reached 1,558,643 violations at 70%, and we stopped it. The pin errors
of r06 and r09 came out of that crowd.

Attempts
--------

1. Guides of routed nets cleared (6 threads). The router then routed only
   the 772 nets (5,798 wires in track assignment), but it treated the kept
   wires as its own and broke them: 2,498,721 violations after the first
   pass, then ``Error: checkConnectivity break, net sch_op[0]`` on a net that
   had not changed, and a segmentation fault.

2. Routed nets held as special wires. Each routed net's wire is detached
   and its shapes are copied into special wires, which the router reads as
   fixed shapes and never rips up; after the route the special wires go and
   each net gets its own wire back. The router converged to 13 to 22
   violations, all M2 shorts and spacing where a new or moved cell met a
   held wire, and then stopped while writing access points back:
   ``[ERROR DRT-0300] Preferred access point is not found`` in one trial, a
   segmentation fault in ``dbITerm::setAccessPoint`` in the next. Its pin
   access skips the pins of special nets, and its writer does not.
   Disconnecting the held nets' ports as well crashed its reader
   (``TopLayerBTermHandler::processBTermsAboveTopLayer``).

3. Held nets with their cell pins disconnected, in rounds
   (``eco/route_held.py``). The writer then passed. The first round left 16
   violations naming 17 nets; each non-clock net that a violation names is
   released, loses its wire and gets a new global route, and the next round
   routes it with the rest held. A second route in the same OpenROAD session
   stopped on ``[ERROR DRT-0218] Guide is not connected to design`` for the
   released nets, so each round runs in a session of its own. The route
   then converged (16, 1, 0 violations over three rounds).

   Two faults came out of the first full ECO and its sign-off:

   - Extraction in the repair sessions reorders the wires of the database
     that it reads and drops the router's patches, and the repairs wrote
     that database on, so held nets lost metal: ``lvs`` failed with 9
     shapes of the database missing from the GDS (M2 at (80.934, 2.277) um
     and 8 more, for instance the end of ``net17703``, whose path the DEF
     now gave in another order). Extraction now runs in a session of its
     own and writes only the SPEF.
   - ``routing`` and ``drc`` failed: 177 markers (corner spacing, end-of-line
     keep-out and spacing, metal spacing on M2 to M5, for instance
     ``_05506_`` against ``fill_data[28]`` at (162.924, 2.259) um), each
     between a new wire and a held one. The router does not hold its new
     wires to those rules against special wires. Each round now runs the
     router's own checker (``drt::check_drc``) on the released database over
     the round's nets, and its markers release nets like the router's
     violations. One net then came back with the same 5 end-of-line markers
     round after round, so a round whose markers name no new net releases
     every non-clock net with a wire within 1 um of a marker (84 nets in
     that case), after which the route and the check were clean.

Result on r10's base
--------------------

The ECO ran in full with the held route on r10's final database
(``make eco NUM_THREADS=8 ECO_ROUTE=held`` with ``BASE_ODB`` and
``ECO_BUILD`` set). The repair on placement estimates changed 153 cells as
in r10. The detailed route took four rounds (772 nets, then 22, 3 and 84;
the third round's markers named no new net, so the nets within 1 um of
them were released) and the via-1 step found no new pair. The new repair
on extracted wires found the worst setup slack at +2.2 ps after the route
(its margin is 15 ps), changed 10 cells and brought it to +13.7 ps; its 18
nets routed in one round.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (whole design routed again)
     - r12, held route
   * - Nets with other shapes than the base's (``eco/wire_compare.py``)
     - 31,732
     - 852
   * - Clock nets with other shapes
     - 579 of 702
     - 0 of 702
   * - Nets rerouted that the ECO did not change
     - 30,971
     - 72
   * - ``nets_rerouted`` (sign-off's ``frozen``)
     - 32,192
     - 852
   * - Changed-cell share (sign-off's goal)
     - 0.358%
     - 0.374%
   * - Setup; hold (sign-off)
     - +19.4 ps; +7.1 ps
     - +13.8 ps; +8.9 ps

Sign-off of that database passed every check but two: ``routing`` (178
markers: corner spacing on M2 to M5, end-of-line keep-out and spacing on
M4, one metal spacing) and ``drc`` (65 markers of M2.S.6, M3.S.6 and
M4.S.2 in the sampled windows), each between a new wire and a held one.
The router's checker in the round's own session had found none of them,
since it sees the held nets as the router did. Run in a session of its own
on the released database, the checker marked 462 places over the round's
nets, but also 297 places in the same window of r10's base, which passes
sign-off's ``routing`` check, so its markers cannot drive the rounds as they
come. Telling the new markers from the base's is the next step.

``eco/wire_compare.py`` compares every net's wire with the base's, with
segments on one track merged (the same metal came back from the database
split at other points on many held nets), and stops the ECO when a clock
net's wires differ and the route is held. On r10's two databases it stopped
with ``[ERROR FLW-0150] 579 clock nets do not keep the base's wires`` (exit
status 1); on the held route it passed with 0.

Fourth attempt: new markers only
--------------------------------

The checker in a session of its own was then run over the whole die (72 s
at four threads) on r10's base and on the held route's database. The base
gave 302 markers and the held route 454. Taken by type, layer and box, 165
of the held route's markers are not on the base, on 218 nets, which matches
sign-off's 178 routing markers. Of the 165, 154 lie between a rerouted net
and a held one, 8 between two rerouted nets and 9 touch a clock net.

``eco/route_held.py`` now checks each round that the router ends without
violations in this way, against the base's own markers, and sends the
non-clock nets of every new marker to another round. Started from the held
route's database, the rounds went as follows.

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Router violations
     - Checker markers
     - Not on the base
   * - held route
     - 852
     - 0
     - 454
     - 165
   * - 1
     - 211
     - 0
     - 413
     - 120
   * - 2
     - 129
     - 0
     - 382
     - 94
   * - 3
     - 100
     - 0
     - 413
     - 125

About one new marker comes back for every net that is routed against held
wires, so the rounds do not converge, and the run was stopped after the
third. Releasing the neighbours as well only moves the boundary between
new and held wires. The held route therefore still misses, and this
attempt is its best diagnosis: the router leaves its new wires in breach of
the corner-spacing and end-of-line rules against special wires, and its
checker in the same session does not see it.

Decision
--------

Four attempts have been made at routing only the changed nets, and the
best of them, the held route, keeps every clock wire and rewires 852 nets,
but does not sign off. The ECO therefore keeps release 1.1's route of the
whole design as its default (``ECO_ROUTE=full``), now with the repair on
extracted wires after it and a second route of the whole design when that
repair changes a cell, and the held route stays selectable
(``ECO_ROUTE=held``). The goal on ``nets_rerouted`` (at most 1,000) is missed
by the default route and stands in ``signoff/pending``.
