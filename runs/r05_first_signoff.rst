Run r05: first routed database and first full sign-off run
=========================================================

The flow ran from synthesis to GDS on commit 761c32a (24 burst slots, 8
threads), and ``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran
``signoff run signoff/fandango.toml`` in full on the result, commit f9b8bc5.
The sign-off record of this run is ``runs/signoff.csv`` (commit 93592f1).
The build folder of this run was lost with its machine; the figures below
were copied from its reports before that, and no excerpt of it is kept.

Flow
----

Detailed routing ended with no router violation. The flow's own final report
(OpenROAD's extraction, both corners loaded):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS / TNS, SS
     - -20.62 ps / -0.106 ns
   * - Hold WNS, SS / FF
     - -1.35 ps / +0.78 ps
   * - Setup WNS, FF
     - +267 ps
   * - Standard cells (without fill)
     - 58,465
   * - Instances with fill
     - 547,484
   * - Cell area, utilization
     - 23,938 um2, 58%
   * - SLVT share
     - 1.54%
   * - Core clock arrivals at SS (mean / max / spread)
     - 432.5 / 473.5 / 102.8 ps

Sign-off
--------

``SIGNOFF FAIL``: 24 checks passed; ``drc``, ``slack``, ``electrical`` and
``exceptions`` failed.

Passed: lock, design, size, structure, bench, placement, crossings, grid,
coverage, lvs, equiv, parasitics, corners, power (102.57 mW), macros,
gatesim, routing, ir, rtl, constrained, clocks, sdc, mutants, goals.

``slack``:

- setup, func, SS: -20.6 ps, 20 endpoints, TNS -0.106 ns; worst path from
  ``track_row[3]`` to ``u_burst_unit.slot_active[11]``.
- hold, func and shift, SS: -2.4 ps, ``scan_in[7]`` to the scan input of
  ``slot_rest[88]``.
- output setup, shift, SS / TT / FF: -561 / -394 / -299 ps, from ``rst_n``
  to ``dmd_ready``. The reset reaches the output through the test-mode reset
  bypass and a flop's reset arc, within the 4.0 + 4.0 ns budgets of the
  shift constraints. A tester holds the resets inactive while it shifts, so
  the path does not occur; the shift constraints now hold ``rst_n`` and
  ``hresetn`` at 1 by case analysis (commit 644c5e4).

``electrical``: 27 pins over the 0.32 ns slew limit at SS, the worst at
0.383 ns. The flow repaired slew on estimated wires only; the repair stage on
the routed database was added for these (commit 1161147).

``drc``: 12 markers of rule M7.W.3 (M7 width an even multiple of the base
width). They are the M7 pads of the M5-to-M8 via stacks over the macros,
0.192 um wide because the macro grid's M5 straps were 0.216 um; there are
1,050 such stacks and 12 of them were flagged. With 0.312 um straps the pads
are 0.288 um, a legal width (commit a7eb611).

``exceptions``: the run is not valid for this check. The shift constraints
were edited in the working tree while the run was going, and the check read
the edited file. Reading the exceptions by hand afterwards showed that the
shift mode's crossing exceptions do cover paths (the synchronizers' first
stages), so they stay.

Own scripts on the final database
---------------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - four-state simulation
     - pass
   * - floorplan and scan check
     - pass
   * - scan shift simulation, 16 chains on the routed netlist
     - pass
   * - SLVT share
     - pass, 1.54%
   * - clock report, core clock at SS
     - fail: insertion 487.1 ps latest (``counters[151]``), earliest
       379.8 ps, skew 107.3 ps; limits 350 and 80
   * - fabric clock
     - pass

What it decided
---------------

- The repair stage on the routed database with extracted wires, for the
  last setup, hold and slew misses.
- The clock tree's cause. TritonCTS's latency balancing padded every branch
  to the slowest clock-gate branch: synthesis gives one gate per enable, and
  some gates drive up to 584 flops through deep subtrees. Experiments at
  placement (estimated wires, SS) with each gate swapped to ICGx4 and
  cloned by location to at most 48 sinks, SLVT tree buffers, the clock pin
  moved south into the band of sinks and clusters of 30 within 60 um gave
  275 ps mean, 310 ps latest and 76 ps spread, against 435, 476 and 95 ps
  with the r05 settings. These went into commit 1161147.
