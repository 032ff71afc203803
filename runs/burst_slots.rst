Size against BURST_SLOTS
========================

Synthesized instances of ``fandango`` at each setting, from the flow's own
synthesis (``make synth BURST_SLOTS=N BUILD_DIR=build/slotsN``, report
``synth_stat.txt``), on the same RTL.

.. list-table::
   :header-rows: 1

   * - BURST_SLOTS
     - Instances
     - Without buffers
     - Flops
     - Clock gates
   * - 12
     - 39,583
     - 36,059
     - 7,545
     - 107
   * - 16
     - 41,684
     - 38,019
     - 7,809
     - 115
   * - 20
     - 44,026
     - 40,118
     - 8,073
     - 123
   * - 24
     - 46,714
     - 42,628
     - 8,337
     - 131

Each slot costs about 630 instances and 66 flops.
