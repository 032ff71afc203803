Fandango-PFE specification
==========================

Fandango-PFE is the row-region spatial prefetch engine of one DDR5-7200
channel. It sits beside the channel's scheduler and learns, for each 2 KB
region of a DRAM row, which 64-byte lines are demanded while the row is open.
When the row closes the footprint is stored in a pattern table keyed by the
region's first demanded offset and the requester's signature. When a later
row's region is first demanded with a known key, the block asks the scheduler
for the other lines that the pattern predicts, one per cycle, while that row
stays open. The lines return on the fill bus into a 512-line buffer that
answers later demands with their data.

There is one instance per channel and twelve channels per processor. The core
clock is the DRAM clock at the controller's 1:4 ratio, 900 MHz. The block is
built flat in ASAP7, with 17 SRAM macros.

What is seen at the ports and registers, and every ordering rule, is in the
interface document (*Fandango-PFE interface*). This document gives the
structure, the sizes, the floorplan, the clocking and the budgets.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - ``bank_table``
     - ``sch_`` input register, open flag and open row of each of the 64
       banks
   * - ``footprint_tracker``
     - touched flags (256 flops), footprints in two ``fakeregfile_64x64``
       (regions 0-1 and 2-3), trigger offset and signature in a third,
       trigger detection, the early queue (4 entries)
   * - ``trainer``
     - close-event queue, pending flags, read-modify-write of the pattern
       table
   * - ``pattern_table``
     - four ``fakeram_256x64``, one per way; sweep after reset; lookup with
       tag compare, way select and confidence filter
   * - ``burst_unit``
     - ``BURST_SLOTS`` slots, one-cycle pick, reservation request, two-entry
       command register
   * - ``prefetch_buffer``
     - ``dmd_`` and ``fill_`` input registers, two ``fakeram7_256x34`` (line
       address per way), eight ``fakeram_256x128`` (way by quarter line),
       slot state and replacement bits in flops, response registers
   * - ``ahb_regs``
     - AHB-Lite slave in the fabric domain, configuration and counter access
       through a handshake crossing
   * - ``event_counters``
     - fourteen 32-bit counters in the core domain
   * - wrappers
     - ``sram_256x128``, ``sram_256x64``, ``sram_256x34``, ``sram_64x64``,
       ``sync_cell``, ``reset_sync``

Clock gates are inferred by synthesis on registers of eight bits or more with
a common enable. Their test enables are joined to ``scan_en`` by the scan
step.

Pipeline and latency
--------------------

The buffer pipeline takes one demand or fill per cycle. Tag macros are
accessed one edge after acceptance (E1) and data macros two edges after it
(E2), for demands and fills alike, so a demand and a fill never meet on one
macro port. The response leaves from the E3 and E4 registers.

A trigger reads the four pattern ways at E1, compares, selects and filters
at E2, loads a burst slot at E3, is picked at E4 and reserved into the
command register at E5. The neighbour samples the first command at E6, which
is the limit of 6 cycles. Reservation takes its own edge because the set
state lookup (a 256-way select of 4 bits) does not fit in the cycle of the
pick.

.. list-table:: Latency against the limits
   :header-rows: 1

   * - Path
     - Planned
     - Limit
   * - demand to ``rsp_valid``
     - 4
     - 4
   * - demand to ``rsp_data_valid``
     - 5
     - 5
   * - trigger to first ``pf_valid``
     - 6
     - 6

Sizes
-----

``BURST_SLOTS`` moves the size most. It was planned at 16 and is set to 24,
the setting whose synthesized size comes nearest the planned 48,000
instances (46,714 at 24, 41,684 at 16; the record of each setting is in
``runs/burst_slots.rst``). Each slot holds 65 bits of state and its pick
and compare logic, about 630 instances.

.. list-table:: Macros
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - 11,235.8
   * - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - 2,809.0
   * - ``fakeram7_256x34``
     - 2
     - 8.93 x 42.0
     - 750.1
   * - ``fakeregfile_64x64``
     - 3
     - 8.36 x 28.0
     - 702.2
   * - total
     - 17
     -
     - 15,497.2

The plan estimated 5,500 um2 of standard cells. The flow's synthesis at 24
burst slots measures 6,021 um2 (46,280 instances, run r03). At the starting
utilization of 52%, the core is (6,021 + 15,497) / 0.52 = 41,381 um2. As a
2:1 rectangle on the row grid (0.27 um rows, 0.054 um sites) that is 533
rows by 5,330 sites, 287.82 by 143.91 um, 51.95% utilization. The die adds
a margin of 1.08 um above and below and 2.16 um at the sides. This outline
is fixed at RTL freeze, declared at commit 88b3f59.

Floorplan
---------

All 17 macros stand in one row along the north edge, because every column is
84 um tall and the south edge must stay free for its 1,193 pins. Every macro
pin is on its left edge (M4), so each pair of columns faces its pins into a
shared channel of 11 um (the left column mirrored, MY), and the backs of
neighbouring pairs stand 2 um apart.

West to east:

#. pattern ways 0 and 1 stacked (MY), facing ways 2 and 3 stacked (R0);
#. data pair of quarter 0 (way 0 MY, way 1 R0);
#. data pair of quarter 1;
#. footprint stack, three regfiles (MY), facing the tag stack, two 256x34
   (R0);
#. data pair of quarter 2;
#. data pair of quarter 3.

Each data pair holds both ways of one quarter line, so the way select and the
fill fan-out of that quarter sit in its channel. The tag stack is in the
middle, so the hit-way enables reach all eight data macros within about
90 um.

The row of macros is 184.5 um of macros, 6 channels of 11 um and 5 gaps of
2 um, 260.5 um in all, centred in the 287.8 um core. The band south of the
macros, about 60 um, holds the port registers under their pins, the control
logic and, at the west edge, the AHB logic.

.. list-table:: South edge, west to east
   :header-rows: 1

   * - Group
     - Pins
     - Span (um)
   * - ``pf_``
     - 42
     - 10.1
   * - ``sch_``
     - 28
     - 6.8
   * - ``rsp_``
     - 525
     - 126.7
   * - ``fill_``
     - 554
     - 133.7
   * - ``dmd_``
     - 44
     - 10.6

Each group takes a share of the edge in proportion to its pins, in the
neighbour's pin order (``flow/pins``). Pins alternate between M5 and M7.
AHB-Lite, clocks, resets and scan (124 pins) enter on the west edge, also on
M5 and M7, placed by the project's pin script. Signals route on M1 to M7; M8
and M9 carry only power.

Clocking and modes
------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Port
     - Period
     - Setup / hold uncertainty
   * - ``func``
     - ``core_clk``
     - ``clk``
     - 1.111 ns
     - 35 / 8 ps
   * - ``func``
     - ``fabric_clk``
     - ``hclk``
     - 2.5 ns
     - 75 / 8 ps
   * - ``shift``
     - ``shift_core_clk``
     - ``clk``
     - 10 ns
     - 35 / 8 ps
   * - ``shift``
     - ``shift_fabric_clk``
     - ``hclk``
     - 10 ns
     - 75 / 8 ps

``core_clk`` and ``fabric_clk`` are asynchronous. Every crossing goes through
a two-flop ``sync_cell`` or is data held stable under a synchronized
four-phase handshake, and is bounded by ``set_max_delay
-ignore_clock_latency`` with hold not checked. There are no clock groups and
no blanket false paths. In ``func`` mode ``scan_en`` and ``test_mode`` are 0
by case analysis, and in ``shift`` mode they are 1. There is no divided or
generated clock.

``rst_n`` is asynchronous at the pin and passes a ``reset_sync``, which
asserts at once and releases on the second edge of ``clk``. ``hresetn`` is
the AHB-Lite reset, which the fabric releases just after a rising edge of
``hclk``. It is timed as an input of ``fabric_clk`` with the AHB budget and
sampled at every edge, so that an address phase at the first edge after the
release is served. Registers use both resets as synchronous resets, so every
register but the synchronizers' own can be a scan flop. The core reset is
seen in the fabric domain through a ``reset_sync`` on ``hclk`` followed by a
``sync_cell``.

Each scan chain holds flops of one clock domain: fifteen core chains and one
fabric chain, stitched by location after global placement.

``scan_en`` is static within each mode, so neither mode times the network
from the block pin to the SE pins of the 8,339 scan flops and the 321 clock
gates. Its changes between shift and capture are left to the tester, which
must hold ``scan_en`` stable at least 3.2 ns before a capture edge and 0.3 ns
after a shift edge, counted from the edge at the block's clock pin (``clk``
or ``hclk``). The same window applies when it returns to 1, before the first
shift edge and after the capture edge. The network is the input buffer and
227 repair buffers, up to 36 in series, placed for slew and wire length and
never for delay.

.. list-table:: ``scan_en`` at the SE pins, run r10
   :header-rows: 1

   * - Stepping
     - Corner
     - ``scan_en`` arrival (ps)
     - Clock arrival (ps)
     - Stable before capture (ps)
     - Stable after shift (ps)
   * - first
     - SS
     - 40 to 3,070
     - 53 to 267
     - 3,089
     - 239
   * - first
     - FF
     - 22 to 2,061
     - 34 to 187
     - 2,077
     - 171
   * - second
     - SS
     - 40 to 3,044
     - 53 to 264
     - 3,063
     - 237
   * - second
     - FF
     - 21 to 2,018
     - 34 to 184
     - 2,032
     - 170

The figures were measured in the ``shift`` constraints with ``scan_en`` free
and changing at the edge at the clock pin, on extracted parasitics with the
constraints' derates. Stable before capture is the latest ``scan_en`` arrival
less the earliest clock arrival at the sinks, plus the largest library setup
at an SE pin. Stable after shift is the latest clock arrival plus the largest
library hold, less the earliest ``scan_en`` arrival. The window above is the
worst of these with the larger clock uncertainty of the ``shift`` mode added
(75 ps setup, 8 ps hold), rounded up to 0.1 ns.

Timing ``scan_en`` in the ``shift`` mode would be the better constraint. Left
free there with an input delay on the shift clocks, as the scan ports have,
its changes would be checked against the clocks that the tester drives, and
repair would build the network for delay and fix hold at the pins nearest the
input buffer. With ``scan_en`` changing at the clock edge, those pins miss
hold by up to 206 ps at SS. The window would then follow from the constraint
and not from a measurement of the finished layout. Repair would alter the
netlist, so both steppings of run r10 keep the case analysis and the window
above.

Register handshake across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core-register access is a four-phase handshake. The fabric raises
``request`` and holds the address, direction and write data behind it. The
core serves the request on its synchronized copy and raises ``core_ack``, and
the fabric completes the access on its synchronized copy of the acknowledge.
It raises the next request only once the acknowledge is seen low again.

In the first and second steppings the two halves see a core reset at
different times. The core's half is cleared at the first ``clk`` edge after
``rst_n`` falls and is released two ``clk`` edges after it rises. The fabric
sees the reset two or three ``hclk`` edges after the fall, and then drops the
request and answers ERROR. After a pulse shorter than about 5 ns the core
therefore leaves reset while the request is still up, or it receives a
request that the fabric raised just before it saw the reset. The core takes
that request as new and serves it, and the fabric answers it ERROR. A read
can be served twice in the same way, and its data can then change while the
fabric loads it.

The third revision lets the core decide the answer. The fabric's view of the
reset is always late, while the core knows whether it served a request
after its own reset.

* The core refuses a request that it sees up during its reset, or up when
  the reset ends, unless it has already acknowledged it. Such a request
  may have been served before the reset, and the reset has undone that.
  ``core_armed`` is cleared by the core reset and set once the core sees
  ``request`` low. The core serves a request only while ``core_armed`` is
  set and it is out of reset.
* ``core_refuse`` is the refusal. It returns to ``hclk`` through a new
  ``sync_cell``, ``u_refuse_sync``, beside the acknowledge.
* ``core_ack`` is no longer cleared by the core reset. It rises when the
  core serves a request and falls when the core sees the request low, so
  its fall always means the end of the handshake. A reset that cleared it
  would let the fabric raise the next request before the refusal of the
  old one arrived, and take that refusal for the new request's answer.
* Once the fabric has raised a request, it ends the access only on the
  core's answer: OKAY on the acknowledge, ERROR on the refusal. A core reset
  seen while the request is up no longer ends the access. Without a request
  up, a core seen in reset or a refusal still seen from an earlier access
  ends it with ERROR at once. The fabric raises a request only when both
  answers are seen low.
* ``u_request_sync`` is no longer cleared by the core reset. Cleared, it
  would show a request that is up as low for two edges after the reset, and
  the core would take that for the low that arms it.

These are two flops on ``clk``, the two-flop synchronizer on ``hclk`` and a
few gates. The request synchronizer and the acknowledge lose their reset.

The argument has four parts.

* The core serves a request at most once after its last reset. It serves
  only on the edge where ``core_ack`` rises, and ``core_ack`` stays up until
  the request is seen low. A reset clears ``core_armed``, so a request
  still up after it is never served again.
* While the request is up, the two answers never stand together, and each
  rises at most once. The acknowledge rises only while ``core_armed`` is
  set, and the refusal only while the acknowledge is low and either the
  core is in reset or ``core_armed`` is clear. ``core_armed`` changes only
  while the core sees the request low. Both answers are levels that hold
  until the core sees the request low, so the fabric cannot miss them and
  cannot see them in the wrong order.
* An answer left from an earlier request cannot answer a new one. Each
  answer falls only after the core has seen the request low, and rises
  only while it sees the request up, and the fabric raises a request only
  when both are seen low.
* The answer follows the access. A write answered OKAY was served once,
  after the last core reset unless the reset came after the acknowledge,
  in which case the reset undid it. A write answered ERROR was refused, so
  it was not served after the last reset. A read answered OKAY carries the
  data that the core read when it served it, since ``core_read_data`` is
  loaded only then.

The argument holds for any pulse width above the reset flops' minimum
pulse width, any number of pulses, any clock ratio, any delay on the
crossings and either resolution of each synchronizer, because no decision
of the fabric depends on the order in which two crossings arrive. The free
clock ratio belongs to this argument about the core reset only. A fabric
reset alone drops the request without the core's help, and its bound on
``clk`` is given in *Fandango-PFE interface*, section Reset. The argument
needs ``clk`` to run. A request that is up while ``clk`` is stopped waits for it,
as it does in the first and second steppings. The core's flops without
reset need the power-on reset to last at least four cycles of each clock
with both clocks running, so that the request synchronizer and the answers
start at 0 (*Fandango-PFE interface*, section Reset).

An access that waits on the crossing when the core reset comes ends later
with ERROR than in the first and second steppings, up to 24 ns after the
fall with up to 1 ns on each crossing (run r14). An access that starts while the core
is seen in reset, or while a refusal of the access before it is still seen,
ends ERROR at once. Accesses outside a reset keep their timing.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers. Every input
is driven by ``BUFx4_ASAP7_75t_L`` and every output drives 4 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside
     - Left inside (setup)
   * - ``dmd_``, ``sch_``, ``pf_`` in and out, ``rsp_`` out
     - 445 ps
     - 631 ps
   * - ``fill_`` in and out
     - 500 ps
     - 576 ps
   * - ``ahb_`` in and out, ``hresetn``
     - 1,250 ps
     - 1,175 ps
   * - ``dmd_`` in, second stepping
     - 610 ps
     - 466 ps
   * - ``rsp_`` out, second stepping
     - 555 ps
     - 521 ps

Inside the block the two paths that set the clock are the pattern lookup and
the burst pick. The lookup starts at the macro output (218 ps, 240 ps with its
10% derate) and has about 780 ps for the tag compare, the way select, the
confidence filter and the wire to its register. The pick is a loop from the
slot masks through a round-robin select back to the masks, with each slot's
lowest line kept ready in a register. ``pf_ready`` arrives 445 ps into the
cycle and only moves the command register.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps, and M8 and M9 meshes. Macro
power pins (M4) are reached by denser and wider M5 straps over each macro,
because 0.12 um straps every 5.4 um dropped 35 mV at the register files. M7 carries no
supply wire; M5 reaches M8 through via stacks where they cross.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
   * - M1, M2 rails
     - 0.018
     - 0.54
   * - M5 straps, core
     - 0.12
     - 10.8
   * - M5 straps, over macros
     - 0.312
     - 2.7
   * - M6 straps
     - 0.288
     - 10.8
   * - M8 mesh
     - 0.288
     - 10.8
   * - M9 mesh, block pins
     - 1.6
     - 10.8

The IR budget is 2% of the supply on each rail. The targets stand at SS and
0.63 V, where 2% is 12.6 mV, and the worst rail measured 12.4 mV (VDD, run
r10, table below) and 12.5 mV in release 2.1 (run r19), inside it. We size
the grid for 80 mW: 37 mW in the macros at the powers the limits give (3.0
mW per 256x128, 2.0 per 256x64, 1.0 per 256x34 and per regfile) and about 43
mW in the cells, taken as a uniform 3.4 uA/um2, the macros' density, which
is above the cells'. With the platform's sheet and via resistances the
estimate is 0.8 mV in the rails, 0.4 mV in the stacks to M5, 2.1 mV along
the M5 straps, 3.7 mV in the stacks from M5 to M8, 0.6 mV along M8 and
0.1 mV into M9, 7.7 mV (1.1%) in all. The stacks from M5 to M8 are the
largest term.

Sign-off's static analysis at the workload's power (run r10, TT, both
steppings alike to 0.1 mW) reads more than this sizing assumed, because
the macros carry their own Liberty power and sign-off adds the limits'
powers on top, for each instance.

.. list-table:: Power on the workload, run r10, first stepping
   :header-rows: 1

   * - Part
     - Power (mW)
   * - Standard cells: clock network
     - 4.8
   * - Standard cells: sequential
     - 5.6
   * - Standard cells: combinational
     - 2.8
   * - Macros, Liberty power on the workload
     - about 50.8
   * - Macros, the limits' powers added by sign-off
     - 37.0
   * - Total
     - 100.9

.. list-table:: Static IR drop, run r10, first stepping
   :header-rows: 1

   * - Rail
     - Drop
     - Worst instance
   * - VDD
     - 12.4 mV (1.77%)
     - ``clkbuf_leaf_13_clk``
   * - VSS
     - 11.5 mV (1.65%)
     - ``clkbuf_leaf_12_clk``

Both rails stay inside the 2% budget although the macros count twice. The
cells' own 13.1 mW is a third of the 43 mW that the sizing allowed. The
drops are estimates, since the macros' power rests on their models and the
limits.

Verification
------------

The line protocol of the buffer and its E0 to E2 pipeline are model-checked
in Murphi (*Fandango-PFE protocol models*). A Python reference model gives
expected prefetch sets and counters for the training cases. The self-checking
bench is written from the interface document; its runs are listed in the
README.
