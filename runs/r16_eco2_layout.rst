Run r16: the third revision's layout, first run
===============================================

``make eco2_layout eco2_cells NUM_THREADS=4`` ran in the project's checkout,
with the RTL patch and layout scripts as committed in a36be6e, into a folder
outside it, on the second stepping's final
database of the default ECO on r10's base, which is byte-equal to release
1.2's (run r15). The reference netlist came from the base's synthesis rule
on the patched RTL (44 s). Sign-off then ran in full on the result, once
without and once with ``--record``, and the second stepping's own checks
(``make eco_checks``) ran on the third revision's database.

Logic change
------------

The function comparison found 14 changed endpoints, all in the register
handshake (13 D pins, among them CTRL's four bits, the bus state, the
acknowledge and the request synchronizer, and the enable of the clock gate
of ``core_read_data``), and four new registers. It took 74 endpoints
elsewhere (``candidate_mask``, clock gate and SRAM enables) as unchanged on
equal signatures of nearly constant functions, which sign-off's ``equiv``
then proved.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - Scan flops added (``SDFHx1``)
     - 4
   * - Gates and inverters added, removed as dead
     - 57, 45
   * - Repair on estimates: buffers added, resized
     - 2, 1
   * - Repair on extracted wires
     - 0
   * - Sign-off's ``frozen`` count against the second stepping
     - 63 added, 1 resized, 0 moved, 45 removed (0.19%, at most 4%)

.. list-table:: New flops
   :header-rows: 1

   * - Flop
     - Clock leaf, sinks after
     - Chain, length before and after
   * - ``u_ahb_regs.core_armed``
     - ``clkleaf_33`` (``clk``), 16
     - 0, 553 to 555, after ``scan_in[0]``
   * - ``u_ahb_regs.core_refuse``
     - ``clkleaf_0`` (``clk``), 16
     - 0, before ``scan_out[0]``
   * - ``u_ahb_regs.u_refuse_sync.stage1``
     - ``clkleaf_266`` (``hclk``), 15
     - 15, 51 to 53, after ``ahb_hrdata[25]``
   * - ``u_ahb_regs.refuse_seen``
     - ``clkleaf_266`` (``hclk``), 15
     - 15, before ``u_ahb_regs.ack_seen``

No clock buffer or clock gate was added, resized or moved.
``core_refuse`` stands 11.8 um from the mean place of its logic, at the edge
of its leaf's reach, since no nearer ``clk`` leaf had room.

Timing and route
----------------

.. list-table:: Changed cones, extracted, ``scan_en`` at 0 (ps)
   :header-rows: 1

   * - Paths
     - Setup at SS
     - Hold at FF
   * - Rewired pins, second stepping
     - +493.4
     - +25.0
   * - Rewired pins, third revision
     - +508.7
     - +20.8
   * - New flops' D pins
     - +761.2
     - +32.6
   * - New flops' scan inputs
     - +429.9
     - +21.3
   * - From the new flops
     - +406.2
     - +12.7

The detailed route of the whole design took 54 min at four threads and
ended without violations, and the via-1 step found no pair. It rewired
31,515 nets (sign-off's ``frozen``), 567 of the 702 clock nets among them,
so the goal of 1,000 rerouted nets is missed as in the second stepping and
stands in ``signoff/pending``.

Sign-off and own checks
-----------------------

``signoff run signoff/fandango_eco2.toml`` passed 28 checks: among them
``equiv`` against the patched netlist, ``rtl``, ``bench`` (16 items, the
sweep included), ``gatesim`` (24 items), ``mutants``, ``coverage``,
``crossings`` (8 items, the new synchronizer included), ``frozen`` against
the second stepping, ``drc`` and ``lvs``. Setup +10.5 ps at SS, hold +7.7 ps
at FF, 101.0 mW. It failed ``goals`` on the rerouted-net bound and
``record``, for which no figures of the third revision had been written.
With the bound's row in ``signoff/pending``, the second run (``--record``)
ended ``SIGNOFF OPEN fandango_eco2 (not signed off): 28 passed; open:
goals`` with the same figures, and wrote them to ``runs/signoff.csv``
(``runs/excerpts/r16_eco2_signoff_summary.txt``, own checks in
``runs/excerpts/r16_eco2_own_checks.txt``).

The second stepping's own checks passed on the database: floorplan and
scan targets with its pin order (16 chains, 555 and 53 flops in the changed
ones), scan shift through every chain, clock report (core clock 250.9 ps
insertion and 47.0 ps skew over 8,312 sinks, ``hclk`` 63.2 ps and 3.6 ps),
SLVT share 2.24% and ``dmd_`` inputs at +10.0 ps setup at SS.

Not done: ``make views`` and ``make signoff`` for the third revision, the
layout rules' ``-fault`` targets in CI, and a run at eight threads, which
a release would use and which can give another route.
