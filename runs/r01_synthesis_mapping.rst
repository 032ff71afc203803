Run r01: synthesis mapping chosen by placed timing
==================================================

The first full RTL was taken through placement twice, with the same
floorplan and settings, to choose how Yosys maps logic. Both runs used
``BURST_SLOTS`` 16, 4 threads, and the slow corner for setup.

.. list-table::
   :header-rows: 1

   * - Mapping
     - Synthesized instances
     - Placed cells
     - WNS after placement
     - TNS
     - SLVT cells
   * - ABC with the platform's adder map
     - 43,203
     - 53,327
     - -173.6 ps
     - -6.74 ns
     - 1,154 (2.2%)
   * - ``-noabc``, no adder map
     - 41,916
     - 51,628
     - +1.9 ps
     - 0
     - 157 (0.3%)

The ABC run's worst paths went through adder and comparator chains that the
platform's map builds from full adders. With ``-noabc`` those stay as
balanced gate trees and placement met timing with almost no SLVT repair, so
the flow keeps ``SYNTH_ARGS = -noabc`` and an empty adder map.

Not checked: the ABC variant was not taken to global route.
