Run r04: first pass through the clock tree and detailed routing
===============================================================

The flow ran from synthesis to detailed routing on commit 88b3f59 with the
outline of 287.82 by 143.91 um (24 burst slots, 8 threads). It stopped at
the end of detailed routing, because the route stage fails while any router
violation remains.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
   * - placement (ideal clocks)
     - +6.2
     - 0
     - +9.8
   * - clock tree, after repair
     - -9.4
     - -0.026
     - +5.1
   * - global route, after repair
     - -27.5
     - -0.097
     - -3.6

Global route had no overflow (M2 30.1%, M3 39.2%, M4 26.6%, M5 18.7%, M6
10.3%, M7 1.6%). The design had 55,761 cells (SLVT 0.63%) and 23,636 um2 at
57% utilization.

The clock tree misses both of its limits. At the slow corner, after global
route (``route_arrivals.txt``)::

  clock       corner   pins      min     mean      max   spread   macros
  core_clk    slow    8307    390.6    439.8    494.3    103.6 421.3-459.4
  core_clk    fast    8307    244.2    276.4    327.1     83.0 271.6-296.8

Insertion is 440 ps on average against 350, and the spread 104 ps against 80.
The clock enters on the west edge at about y = 104 um, above the south band
that holds most of the 8,300 sinks, and the farthest flops lie 290 um east
of it.

Detailed routing converged from 22,972 violations in the first iteration to
one, a metal spacing fault on M4 at a pin of the way-1 tag macro
(``route_drc.rpt``)::

  violation type: Metal Spacing
    srcs: inst:u_prefetch_buffer.g_tag\[1\].u_sram.u_macro
          net:u_prefetch_buffer.g_tag\[0\].u_sram.read_data\[0\]
    bbox = (174.5280, 102.9600) - (174.5520, 103.0080) on Layer M4

The tag stack's pins face the footprint stack across an 11 um channel, and a
way-0 read-data wire was routed against the way-1 macro's obstruction.

Not checked in this run: extraction, the sign-off timing, DRC, LVS and IR.
