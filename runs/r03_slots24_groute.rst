Run r03: 24 burst slots with the trigger paths restructured
===========================================================

The flow ran from synthesis to global route on commit 88b3f59 (24 burst
slots; the pattern-table port claimed early, footprint writes at E2, the
trainer's search as a tree), on the 284.04 by 142.02 um core of the plan, 4
threads, in ``build/lead_place``.

Synthesis gave 46,280 instances (42,260 without buffers, 8,345 flops, 131
clock gates) and 6,021 um2 of standard cells. After placement WNS was
+2.4 ps. Global route had no overflow (M2 29.7%, M3 39.8%, M4 25.3%, M5
17.8%, M6 10.0%, M7 1.2%). At global-route parasitics setup WNS was
-38.7 ps and TNS -7.51 ns, within the -56 ps allowed at this stage; hold
+9.7 ps.

The trigger paths of r02 left the worst list. The named paths at placement
parasitics (``named_paths.rpt``):

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - pattern lookup, SRAM to candidate register
     - +282.2
   * - ``pf_ready`` to the command register
     - +445.3
   * - burst pick loop, slots to picked register
     - +7.0
   * - reservation, picked register to slot state
     - +2.4
   * - hit-way enable, tag SRAM to data SRAM enables
     - +168.3
   * - response outputs
     - +262.7
   * - demand inputs
     - +199.6
   * - fill inputs
     - +326.2

The worst paths at global route now start at the ``sch_`` input register
(``event_bank``) and end in the trainer's close-event queue::

  Startpoint: event_bank[4]$_DFF_P_
  Endpoint: u_trainer.queue_banks[3][19]$_DFF_P_
     377.54 ^ place10912/Y (BUFx3_ASAP7_75t_R)
    1091.44 v u_trainer.queue_banks[3][19]$_DFF_P_/D
     -38.65   slack (VIOLATED)

The event register sits under the ``sch_`` pins at the west end of the south
edge and fans out to the burst slots, the early queue, the bank table and the
trainer, so 310 ps go in its buffer tree before any logic. The repair at
placement saw +2.4 ps on this path; the global-route parasitics cost the
rest. The burst pick and the reservation, at +7 and +2 ps, are the next
paths to watch. These are left to the repair after the clock tree, and
revisited with the routed figures.

The outline then moved to 287.82 by 143.91 um, 52% of the measured area.
