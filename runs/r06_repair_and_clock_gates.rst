Run r06: clock-gate cloning, repair on the routed database, second full sign-off run
=================================================================================

The flow ran from synthesis to GDS on a new machine (empty build folder, 8
threads), with the changes that r05 called for: the 0.312 um macro straps,
the shift constraints' reset case analysis, the clock-gate cloning and SLVT
tree of the clock-tree stage, the south clock pin, and the repair stage on
the routed database. The repair stage first crashed (see below) and was
rewritten; the database that sign-off read was built by commit 7ae7ac5.
``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` then ran the
sign-off command in full and the own scripts; its record is
``runs/signoff.csv``.

Stage times (``logs/*.time``, 8 threads): synthesis 42 s, placement 5.4 min,
clock tree 4.7 min, global route with repair 21 min, detailed route 22 min,
repair stage 23 min, fill and final 2 min.

Clock tree
----------

With each synthesis clock gate swapped to ICGx4 and cloned by location to at
most 48 sinks, 152 clock gates stand where synthesis gave 64 and more, and
TritonCTS no longer pads every branch to a 584-sink gate. Arrivals of the
core clock at SS (flow's report, OpenROAD extraction)::

  stage          min     mean     max   spread
  r05 final    ~370.7    432.5   473.5    102.8
  r06 route     291.1    342.4   371.1     80.0
  r06 final     270.2    332.2   358.9     88.7

The mean insertion fell by 100 ps, but the latest sink is still 9 ps over
the 350 ps limit in the flow's figures, and the spread rose again to 88.7 ps
after the repair stage. The placement experiments of r05 had given 310 ps
latest and 76 ps spread with estimated wires; the routed clock nets are
slower than the estimate.

Repair on the routed database
-----------------------------

After detailed routing (no violation) the repair stage extracted the wires
and read 11.5 ps of setup miss and 1.2 ps of hold miss
(``repair_before.txt``). The repair then changed 63 cells: 40 buffers on 29
slew misses, 2 resizes, one threshold swap and hold buffers.

The first version of the stage ran ``global_route -start_incremental`` and
``-end_incremental`` around the removal of the changed nets' wires, as one
would on a database still loaded from global routing. On a database read
back from disk the detailed router then found guides that did not reach the
pins of about 11,000 untouched nets (``pin not visited``), reported 2,155
connectivity breaks and crashed (signal 11). The second version routes
globally only the nets without wires, keeps the stored guides of the others,
removes every signal wire and lets the detailed router start again from the
guides: 0 violations, 0 antenna violations.

Flow figures on the final database (``final_timing.txt``)::

  slow  setup wns     3.99    slow  hold  wns  39.26
  fast  setup wns   276.97    fast  hold  wns   9.64

Global route had no overflow (M2 30.2%, M3 38.8%, M4 26.2%, M5 20.3%, M6
12.4%, M7 1.9%). The design has 57,268 standard cells without fill and taps
(SLVT 3.17%), 553,037 instances with fill, 23,741 um2 at 57% utilization.

Sign-off
--------

``SIGNOFF FAIL``: 27 checks passed; ``clocks`` failed on one item; frozen,
antenna, rebuilt, levels, faults and record had nothing to judge (N/A).

Passed: lock, design, size, structure, bench, crossings, equiv, coverage,
grid, lvs, placement, gatesim, electrical, parasitics, slack, corners, power,
macros, ir, rtl, routing, constrained, exceptions, sdc, drc, mutants, goals.

Sign-off figures: setup slack +3.985 ps, hold slack +9.64 ps, power 101.41
mW, 38,584 timed endpoints, 15 exceptions over 298 endpoints, 613,150 um of
wire.

The failed item (``clocks``)::

  fail port_skew/func/SS/core_clk: 0.056085 ns (at most 0.05555),
    u_prefetch_buffer.fill_in_data[395]$_DFF_P_/CLK at 0.2761, mean 0.3322;
    5 of 1291 port registers over

So the r05 misses in ``slack`` (setup -20.6 ps, hold -2.4 ps, shift output
setup -561 ps), ``electrical`` (27 slew pins) and ``drc`` (12 M7.W.3
markers) are gone, and ``exceptions`` passed on an unchanged working tree.

Own scripts:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - four-state simulation
     - pass
   * - floorplan and scan check
     - pass
   * - scan shift simulation, every chain on the routed netlist
     - pass
   * - clock report, core clock at SS
     - fail: insertion 368.3 ps latest (``counters[411]``), earliest 273.9 ps
       (an SRAM clock pin), skew 94.5 ps; limits 350 and 80
   * - clock report, fabric clock
     - pass: 51.9 ps, skew 4.9 ps
   * - SLVT share
     - pass, 3.17%

What it decided
---------------

The design is one sign-off item away from ``SIGNOFF PASS`` on this flow,
with the core clock's insertion and skew still over their limits. The next
step is a clock ECO on the routed database for the port registers that are
clocked early, and a tree whose latest branch is shorter; neither was tried
in this run.
