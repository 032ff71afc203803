Run r11: where a rebuild on another machine leaves release 1.1
==============================================================

Release 1.1 was rebuilt from a clean checkout of commit e62a8c6 with an
empty build folder on another machine of the same kind (AMD EPYC, 15 cores,
47 GB), with ``make signoff NUM_THREADS=8 SIGNOFF_CORES=8``. The first
stepping signed off there with a different layout from r10's, and the
second stepping failed ``electrical`` and ``record``.

.. list-table:: First stepping, r10 against the rebuild elsewhere
   :header-rows: 1

   * - Figure
     - r10 (this machine)
     - Rebuild elsewhere
   * - Synthesized netlist, placement, scan chains, clock arrivals after the tree
     - reference
     - byte-equal (report hashes)
   * - Final global route, M2 resource; total demand
     - 715,029; 1,057,651
     - 715,031; 1,057,819
   * - Setup; hold (sign-off)
     - +13.2 ps; +9.0 ps
     - +19.6 ps; +5.3 ps
   * - Placed cells; cell area
     - 56,059; 7,867.8 um2
     - 56,011; 7,862.6 um2
   * - Core clock insertion; skew
     - 254.0 ps; 50.3 ps
     - 246.9 ps; 46.4 ps

On the second stepping elsewhere the demand pin ``demand_req_id[8]`` got a
slew of 341.3 ps against 320 ps at SS (its pin moved 135.6 um west, setup on
the path +7.7 ps), and the changed-cell share came out 0.3353% against the
recorded 0.3581% (62 added, 85 resized, 41 moved), outside the record's 2%.

First stage that differs
------------------------

The rebuild's hashes of ``1_synth.v``, ``place_area.txt``,
``place_timing.txt``, ``scan_chains.txt`` and ``cts_arrivals.txt`` equal
r10's, and its final global route of the route stage does not, so the first
stage whose output differs between the two machines is the route stage
(``5_1_groute``: global route, repair of slew, capacitance, setup and hold
on the global route, legalization, and the final global route).

We ran the clock-tree and route stages again on this machine from r10's own
databases, at 8 threads as in r10, in folders of their own:

- Clock tree from r10's ``3_place.odb``: all seven ``cts_*`` reports
  byte-equal to r10's.
- Route stage from r10's ``4_cts.odb``, with two other 8-thread and 6-thread
  routing jobs on the machine: every report byte-equal to r10's, and the log
  equal but for the run-time lines (``Global routing runtime`` 45 s against
  39 s).
- The same with glibc's FMA, FMA4 and AVX2 code paths masked
  (``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-FMA4``; glibc's own
  diagnostics showed both feature bits cleared): again every report
  byte-equal, including the final congestion table (M2 715,029).

So on this machine the route stage repeats exactly at a fixed thread count
under any load, and it does not follow the math library's FMA or AVX2 code
paths. This machine reads ``AMD EPYC``, family 25, model 1, stepping 1, with
FMA, AVX2, SHA and VAES and no AVX-512, glibc 2.41 and OpenROAD 26Q2. The
other machine's CPU flags and logs are not available here, so the cause of
its different route stage is not found. The flow cannot remove a difference
whose cause it cannot see.

What repeats where
------------------

- On one machine, every run at the same ``NUM_THREADS`` repeats byte for
  byte (r08, r10 and the reruns above).
- On another machine of the same kind, synthesis, floorplan, placement and
  the clock tree repeated r10's; the route stage and everything after it
  differed, by the spread in the table above (setup +6.4 ps, hold -3.7 ps,
  48 fewer cells, insertion -7.1 ps).
- Each revision signed off elsewhere except for the second stepping's slew
  at one moved demand pin, which no repair looked at after the ECO's route;
  the ECO now repairs again on extracted wires after its route (run r12).
- ``record`` compares each figure within 2% (slacks within 2% of the
  period, 22 ps). The base's figures came out within it elsewhere. The
  changed-cell share of the second stepping is a count of cells that follows
  the base's layout; on a base with another layout it moves by more than 2%,
  and so can the count of rerouted nets that the second stepping now bounds.
  This stays an open item.
