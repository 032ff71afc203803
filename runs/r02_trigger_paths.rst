Run r02: global route on the full RTL, trigger paths at the macros
==================================================================

The flow ran from synthesis to global route on the RTL with the replay rule
of the early queue changed to use only empty demand-register cycles
(``BURST_SLOTS`` 16, 4 threads).

Global route had no overflow on any layer (usage M2 28%, M3 38%, M4 23%, M5
16%, M6 9%, M7 1%). Setup at the slow corner with global-route parasitics
and ideal clocks was WNS -34.4 ps, TNS -6.31 ns, against -56 ps allowed at
this stage (5% of the period). Hold at the fast corner was +9.5 ps.

The worst paths, from ``groute_setup.rpt``::

  Startpoint: demand_bank[0]$_DFF_P_
  Endpoint: u_pattern_table.g_way[0].u_sram.u_macro
    ...  340.10 v place9012/Y (BUFx3_ASAP7_75t_R)
    ...  997.77 v place4823/Y (BUFx6f_ASAP7_75t_R)
   1060.40 v u_pattern_table.g_way[0].u_sram.u_macro/addr_in[3] (fakeram_256x64)
   -34.40   slack (VIOLATED)

  Endpoint: u_footprint_tracker.u_footprint_lo.u_macro   (wmask_in[63])
   -32.30   slack (VIOLATED)

  Startpoint: u_trainer.queue_head[0]$_SDFF_PN0_
  Endpoint: u_trainer.queue_banks[0][16]$_DFF_P_
   (seven OR5 gates in a row)
   -31.14   slack (VIOLATED)

Diagnosis. The demand register's bank bits fan out to the 64-way bank table
selects and the 256-way touched-flag select, so the buffer tree alone takes
260 ps. The decision whether a demand triggers then selects the pattern-table
address and the footprint write mask, 120 ps before the macros' setup. The
trainer's queue search is a ripple chain.

Fix that followed: the pattern-table port is claimed from an early signal,
the footprint and signature writes move one edge later from registers, and
the trainer's search becomes a tree (run r03).
