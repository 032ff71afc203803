Fandango-PFE interface
======================

Fandango-PFE sits beside the scheduler of one DDR5 channel. This document gives
everything that can be seen at its ports and registers, precisely enough to
verify the block from it. Sizes and timing budgets are derived in the
specification (*Fandango-PFE specification*); here we state behaviour.

Addresses arrive decoded. A bank is ``{subch, bank}`` (64 banks), a row holds
128 lines of 64 bytes, ``line[6:5]`` is the 2 KB region and ``line[4:0]`` the
offset inside it. The 31-bit line address is
``{subch, bank[4:0], row[17:0], line[6:0]}``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 900 MHz or slower (see Reset for ``hresetn`` alone). Every
       interface except AHB-Lite is sampled on its rising edge.
   * - ``rst_n``
     - in
     - Core (channel) reset, active low, asynchronous at the pin. Shared with
       the scheduler and the read-data path.
   * - ``hclk``
     - in
     - Fabric clock for AHB-Lite, 400 MHz or slower, asynchronous to ``clk``.
   * - ``hresetn``
     - in
     - Fabric reset (AHB-Lite ``HRESETn``), active low, sampled on the rising
       edge of ``hclk``.
   * - ``scan_en``
     - in
     - Scan shift enable. Must be 0 in functional operation.
   * - ``test_mode``
     - in
     - Test mode. Must be 0 in functional operation. When 1 the internal
       resets follow the reset pins directly.
   * - ``scan_in[15:0]``
     - in
     - Scan chain inputs (chain 15 is the fabric-domain chain).
   * - ``scan_out[15:0]``
     - out
     - Scan chain outputs. Held at 0 in functional mode before scan insertion.

Every transfer interface is valid/ready: a transfer happens at a rising edge
of ``clk`` where both are 1. Every input of the core interfaces is
registered at the pin, except ``pf_ready``. Every output comes from a register through at most one gate, and
no output depends on an input in the same cycle.

Demand request
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``dmd_valid``
     - in
     - 1
     - Request valid
   * - ``dmd_ready``
     - out
     - 1
     - Block accepts a request at this edge
   * - ``dmd_subch``
     - in
     - 1
     - Subchannel
   * - ``dmd_bank``
     - in
     - 5
     - Bank group and bank
   * - ``dmd_row``
     - in
     - 18
     - Row
   * - ``dmd_line``
     - in
     - 7
     - Line in the row (region ``[6:5]``, offset ``[4:0]``)
   * - ``dmd_req_id``
     - in
     - 10
     - Requester ID, returned with the response
   * - ``dmd_write``
     - in
     - 1
     - 1 for a write, 0 for a read

``dmd_ready`` is 1 except in these cycles:

* while the core domain is in reset;
* for one cycle after a fill has waited 8 cycles in the fill register behind
  demands, so that the fill goes; a fill enters the pipeline at most 10 edges
  after it is accepted;
* in one cycle when the oldest ready early demand has waited four edges to
  be replayed (see Footprints and triggers).

Activate and precharge stream
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``sch_valid``
     - in
     - 1
     - Event valid
   * - ``sch_ready``
     - out
     - 1
     - Block accepts an event at this edge
   * - ``sch_op``
     - in
     - 2
     - 0 activate, 1 precharge one bank, 2 precharge all banks of the
       subchannel, 3 reserved (accepted and ignored)
   * - ``sch_subch``
     - in
     - 1
     - Subchannel
   * - ``sch_bank``
     - in
     - 5
     - Bank (ignored for precharge all)
   * - ``sch_row``
     - in
     - 18
     - Row opened (activate only)

``sch_ready`` is 0 while the core domain is in reset and in the cycle after
any cycle in which the trainer's queue of close events (eight entries) has
fewer than three free entries. It is otherwise 1. A precharge of one bank or of a whole subchannel takes one
entry, and only a precharge that closes an open bank takes one.

An activate of a bank that is already open replaces its row and clears its
touched flags, and nothing is trained. Its burst slots stop at A+1 as for a
precharge, while a line already picked and the waiting commands of the old
row are still offered.

Every effect of an event accepted at edge P takes place at edge P+1: the bank
table opens or closes the bank, burst slots of a closed bank stop, commands of
a closed bank are withdrawn, and training of a closed bank is queued.

A precharge is advance notice to the block. The scheduler serves every
prefetch command that it accepts up to and including edge P+1 for a precharge
accepted at edge P, before it closes the row. After edge P+1 the block
offers no command for the closed bank.

The scheduler orders a prefetch read that it accepts after the edge that
accepted a demand write to the same line after that write, so the read
returns the written data. At the same edge either order may occur; the
poisoning rule below covers it.

Fill
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``fill_valid``
     - in
     - 1
     - Fill valid
   * - ``fill_ready``
     - out
     - 1
     - Block accepts a fill at this edge
   * - ``fill_slot``
     - in
     - 9
     - Buffer slot named by the command, ``{way, set[7:0]}``
   * - ``fill_subch``, ``fill_bank``, ``fill_row``, ``fill_line``
     - in
     - 1, 5, 18, 7
     - Line address of the data
   * - ``fill_data``
     - in
     - 512
     - Line data, byte 0 in bits ``[7:0]``

``fill_ready`` is 1 when the fill register is empty or the demand register is
empty, and 0 while the core domain is in reset. Fills alone are therefore
taken every cycle.

Prefetch command
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``pf_valid``
     - out
     - 1
     - Command valid
   * - ``pf_ready``
     - in
     - 1
     - Scheduler accepts the command at this edge
   * - ``pf_subch``, ``pf_bank``, ``pf_row``, ``pf_line``
     - out
     - 1, 5, 18, 7
     - Line to read
   * - ``pf_slot``
     - out
     - 9
     - Buffer slot reserved for the line, ``{way, set[7:0]}``

The scheduler returns exactly one fill for each accepted command, with the
command's slot and line address. Once ``pf_valid`` is 1 the command stays
unchanged until it is accepted, with one exception: for a precharge of its
bank accepted at edge P, a command not accepted by edge P+1 is withdrawn and
``pf_valid`` falls (or the next command appears) after edge P+1. Its slot
returns to invalid. No command is ever accepted twice.

Response
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rsp_valid``
     - out
     - 1
     - Response to one demand
   * - ``rsp_hit``
     - out
     - 1
     - 1 when the line was in the buffer and data follows (reads only)
   * - ``rsp_req_id``
     - out
     - 10
     - The demand's requester ID
   * - ``rsp_data_valid``
     - out
     - 1
     - Hit data valid, one cycle after the response with ``rsp_hit``
   * - ``rsp_data``
     - out
     - 512
     - Hit data

There is no ready: the neighbour takes every response. Responses come in
request order, one per demand, reads and writes alike. A write's response has
``rsp_hit`` 0 and means that every buffered copy of the line has been
invalidated.

Latency
-------

Latency counts edges from the edge that accepts the request to the edge at
which the neighbour first samples the output valid. Without contention:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - Demand accepted
     - ``rsp_valid``
     - 4
   * - Demand accepted
     - ``rsp_data_valid``
     - 5
   * - Trigger demand accepted
     - first ``pf_valid`` of its burst
     - 6

Pipeline
--------

One operation, a demand or a fill, enters the buffer pipeline per cycle. The
demand wins and the fill waits in its input register, as above.

.. list-table::
   :header-rows: 1

   * - Edge
     - Demand
     - Fill
     - Trigger
   * - E0
     - input register
     - input register
     - (the demand)
   * - E1
     - read both tag ways; footprint update
     - write the tag of its way if the slot is pending or poisoned
     - read the four pattern ways; write offset and signature
   * - E2
     - compare; invalidate and poison on a write; read the hit way's data
     - write data and set the slot valid if the slot is pending; a poisoned
       slot becomes invalid and the fill is dropped
     - tag compare, way select, confidence filter
   * - E3
     - ``rsp_valid`` register
     -
     - burst slot loaded
   * - E4
     - ``rsp_data_valid`` register
     -
     - line picked
   * - E5
     -
     -
     - slot reserved, command register (``pf_valid``)

Prefetch buffer
---------------

The buffer holds 512 lines in 256 sets of 2 ways. The set of a line address
``a`` is ``a[7:0] ^ a[15:8] ^ a[23:16] ^ {1'b0, a[30:24]}``, so the 128 lines
of one row fall into 128 different sets.

Each slot is in one of four states:

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - invalid
     - Free
   * - pending
     - Reserved for a command whose fill has not come back
   * - poisoned
     - Reserved, but a demand write to the set came after the reservation,
       so the fill will be dropped
   * - valid
     - Holds a line and its data

Rules:

* A demand read hits when a valid slot of its set holds its line. If both
  ways do, way 0 answers.
* A demand write makes every valid slot of its set holding its line invalid,
  and every pending slot of its set poisoned, at its E2. Its response comes
  after that.
* The burst unit reserves a slot when it loads a command into the command
  register: the lowest invalid way of the set, else the valid way that the
  set's replacement bit names, else the other way if it is valid. A pending
  or poisoned slot is never taken. If neither way can be taken the line is
  dropped and counted.
* The replacement bit of a set names the way to replace next. A demand read
  hit, or a fill that makes a slot valid, sets it to the other way. Nothing
  else moves it.
* A fill is written only into a pending slot, and the slot becomes valid. A
  fill for a poisoned slot is dropped and the slot becomes invalid. A fill for
  an invalid or valid slot is dropped and changes nothing. Both drops are
  counted. The fill's line address becomes the slot's line address; it is not
  compared with the command's.
* A withdrawn command's slot becomes invalid at edge P+2, one edge after the
  command leaves the command register. A withdrawal wins over a write's
  poisoning of the same slot at the same edge.
* A line may stand in both ways of a set, since the burst unit does not look
  the buffer up before it reserves.

Footprints and triggers
-----------------------

For each of the 64 banks the block keeps the open row (from the activate
stream) and, for each of the row's four regions, a touched flag, the footprint
of demanded offsets, the first offset (the trigger offset) and the trigger's
signature ``{write, req_id}``. Reads and writes both count.

A demand sees every activate and precharge accepted at the same edge or
earlier. When its bank is open on its row:

* If the region is not yet touched, the demand is the trigger. The region
  becomes touched, its footprint becomes this one offset, and the offset and
  signature are recorded. The pattern table is looked up (see below).
* Otherwise its offset is added to the footprint.
* Its line is removed from any active burst slot of the same bank, row and
  region, so a demanded line is not prefetched afterwards.

A demand whose bank is closed or open on another row is held in the early
queue (4 entries, in order of arrival), so that the demand that makes the
scheduler open a row still counts and triggers. While the queue holds an
entry for a bank, later demands to that bank also enter the queue, so order
is kept. Such a demand is ready at once when its bank is open on its row.

* An activate of bank B with row R, accepted at edge A, makes the entries for
  (B, R) ready at edge A+1 and drops the entries for B with another row.
* Ready entries are replayed one per cycle, oldest first, as if they were
  demands arriving then, in a cycle where the demand register is empty. When
  the oldest ready entry has been ready for four edges, ``dmd_ready`` is 0 in
  the cycle after the next edge, at most once in three cycles, which gives it
  such a cycle. Under a demand every cycle, an entry made ready by an
  activate at edge A thus sees ``dmd_ready`` 0 in the cycle after edge A+6,
  and each later entry in the cycle after the edge that follows the replay
  of the entry before it.
* A precharge of B accepted at edge P drops B's ready entries that are not
  replayed by edge P, which belong to the row that closes. Entries that wait for another row stay, so a demand that misses the
  open row still triggers once the scheduler has closed that row and opened
  its own.
* A demand that finds the queue full is not tracked.
* Dropped entries and untracked demands are counted (early demands dropped).

The queue only affects footprints and triggers. The buffer pipeline serves
the demand itself when it arrives.

Pattern table and training
--------------------------

The pattern table has 256 sets of 4 ways. For trigger offset ``o`` and
signature ``s`` the set index is ``s[7:0] ^ {o[4:0], s[10:8]}`` and the tag is
``{s[10:8], o[4:0]}``; the two together keep all 16 bits. An entry holds a
valid bit, the tag, a 32-bit pattern, a 3-bit confidence and a 2-bit
replacement rank (0 most recent, 3 least).

Lookup. A trigger reads the set. On a valid entry with an equal tag whose
confidence is at least ``CTRL.conf_min``, with ``CTRL.enable`` 1 and the table
not being swept, the predicted lines are the pattern without the trigger
offset and without the offsets demanded in the same bank, row and region by
the edge after the trigger (later demands remove their lines from the
running burst). The burst starts if any remain and the bank is still open on
the row at E3, and the start is counted in ``COUNT6``. A burst needs a free burst slot; without one the burst is
dropped and counted.

Training. When a bank closes (precharge or precharge all), it is queued for
training. Banks are trained oldest close first; banks closed by one precharge
all are trained lowest bank first. Regions of one close are trained in
ascending order. For each touched region of the closed row
the trainer reads the footprint ``F`` and the trigger's offset and signature,
and updates the table with a read and a write in pattern-table cycles that no
lookup needs:

* Hit (valid entry, equal tag) with pattern ``P``: the new pattern is ``F``;
  the confidence rises by 1 (saturating at 7) when ``P & ~F`` is zero, that is
  when every predicted line was demanded, and falls by 1 (saturating at 0)
  otherwise.
* Miss: the lowest invalid way, else the way of rank 3, gets ``F`` with
  confidence 1.
* The written way gets rank 0; ways whose rank was below its old rank move
  down by one.

A close of a bank with no touched region is queued too and trains nothing.
An activate of a bank whose training is queued, or has started but has not
yet read the bank's footprints, drops that training and counts it, so a
reopened row is never trained as the old one. A training that has read the
footprints completes from its copy.

After ``rst_n`` the table is swept for 256 cycles, writing every entry invalid
(ranks 0 to 3 in ways 0 to 3). Demands and fills are served during the sweep;
triggers in it start no burst, and training waits for it.

Burst and commands
------------------

Each of the ``BURST_SLOTS`` slots (24) holds a bank, row, region and a mask of
lines still to issue. Slots are served round robin, one line per cycle, lowest
offset first. A slot stops when its mask is empty or its bank is precharged;
a precharge accepted at edge P stops it at edge P+1. A picked line is reserved
a buffer slot and placed in the command register; up to two commands wait
there. While both command entries are full, one more picked line waits for
room, and a demand after its pick does not remove it. ``pf_ready`` only moves
the command register.

A picked line of a precharged bank that has not been reserved by edge P is
dropped at P+1 and not counted. Every command of the bank, offered or
waiting, that is not accepted by P+1 is withdrawn and counted in ``COUNT9``,
and its slot becomes invalid.

Collisions and order
--------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Demand write and a pending line of its set
     - Slot poisoned; the fill is dropped and the slot becomes invalid.
   * - Demand write and a valid copy of its line
     - Both ways invalidated at E2, before the write's response.
   * - Fill and demand offered in the same cycle
     - Demand first; the fill waits up to 8 cycles, then ``dmd_ready``
       falls for one cycle.
   * - Fill accepted before a demand to the same line
     - The demand hits if the fill made the slot valid (the fill's E2 is at
       or before the demand's E1), else misses.
   * - Reservation of the way that holds a demand read's line
     - At or before the read's E1 the read misses. Later it hits and returns
       the line's data.
   * - Reservation and write invalidation of one way at one edge
     - The reservation wins: the slot becomes pending and is not poisoned,
       because its command reaches the scheduler after the write.
   * - Trigger and a precharge of its bank accepted at E0, E1 or E2
     - No burst starts.
   * - Trigger and a precharge of its bank accepted at E3
     - The burst slot is loaded (counted as a burst started) and stops at E4
       before its first line is picked.
   * - Demand to a line of a running burst
     - Its line is removed from the burst two edges after the demand is
       accepted (edge d+2). A line picked at an earlier edge is still sent,
       and the pick at edge d+2 leaves it out.
   * - Command waiting on ``pf_ready`` and a precharge of its bank at P
     - Accepted at or before P+1, it is served; otherwise it is withdrawn
       after P+1 and its slot becomes invalid.
   * - Activate of a bank with queued or unstarted training
     - Training dropped and counted.
   * - Demand and an activate of its row at the same edge
     - The demand sees the row open (or joins the early queue behind older
       entries of its bank).
   * - Several demands in one region before its activate
     - Applied in arrival order after the activate; the oldest triggers.
   * - Demands to different banks or regions
     - Independent; order between them is free.
   * - AHB access to a core-domain register while the core is in reset
     - Two-cycle ERROR response.
   * - Fill or prefetch command across ``rst_n``
     - The neighbour discards outstanding prefetch reads and returns no fill
       for a command accepted before the reset. A fill for a slot that is not
       pending is dropped and counted.

Reset
-----

``rst_n`` alone resets the whole core domain: buffer slots invalid, burst
slots and commands empty, bank table closed, touched flags clear, training
queue empty, configuration to its reset values and counters to zero. The
pattern table is swept after reset ends. While ``rst_n`` is asserted the ready
and valid outputs of the core interfaces are 0, so no transfer is accepted
and none is offered. AHB accesses to core-domain registers answer ERROR from
the fabric side while the core is seen in reset: from at most two ``hclk``
edges after ``rst_n`` falls until four ``hclk`` edges after it rises (two for
the reset synchronizer, two for the ``sync_cell``). Fabric registers work
throughout.

An access that waits on the crossing when ``rst_n`` falls ends OKAY if the
fabric sees the core's acknowledge before it sees the reset, and ERROR
otherwise. What a short pulse may do to such an access depends on the
revision.

* In the first and second steppings ``rst_n`` must stay low for at least
  four ``hclk`` cycles (10 ns). This is an erratum of both steppings. A
  shorter pulse while an AHB write to CTRL waits on the crossing answers the
  write ERROR and can still let it reach CTRL after the reset.
* The third revision takes any pulse width above the reset flops' minimum
  pulse width, any number of pulses and any phase against ``hclk``. A CTRL
  write answered ERROR never changes CTRL, a write answered OKAY changes it
  exactly once, and a core-domain read answers ERROR, or OKAY with the
  value that the core read for it.

A write that the core took before ``rst_n`` fell is cleared by the reset with
the rest of the core domain, whichever answer it gets, and counts as not
changing CTRL. The ERROR window above holds in all three revisions for
accesses that start in it. In the third revision an access that already waits
on the crossing when ``rst_n`` falls ends on the core's answer: ERROR when the
core refuses the request, up to 24 ns after the fall (run r14), or OKAY when the core
served it. An access that starts just after the window can also end ERROR at
once, while STATUS reads 0, if the core's refusal of the access before it is
still seen. Core-register accesses wait while ``clk`` is stopped.

At power-on the third revision needs ``rst_n`` and ``hresetn`` asserted
together for at least four cycles of each clock with both clocks running,
because the core's request synchronizer and acknowledge have no reset.

``hresetn`` alone resets the AHB slave and its half of the register handshake.
The core domain keeps its configuration and counters and goes on working. The
slave samples ``hresetn`` at each rising edge of ``hclk``, with the 1.25 ns
input budget of the AHB inputs, so it must be released just after a rising
edge, as AHB-Lite asks. A low pulse that no rising edge samples has no
effect. From the first edge that samples it low, an access in progress is
abandoned and ``ahb_hreadyout`` is 1 with ``ahb_hresp`` OKAY. An address
phase at the first edge after the release, and at every later edge, is
served by the rules below. The first core-register access after the reset
raises its request no earlier than the eighth ``hclk`` edge after the last
edge that sampled ``hresetn`` low, so it takes more wait states than usual.

The reset can drop a request that the core still serves up to three ``clk``
edges later. The eight edges let that answer pass before the next request
rises only while ``clk`` runs at more than half of ``hclk``'s frequency. In
all three revisions ``hresetn`` must therefore not be asserted alone while
``clk`` is stopped, or while three ``clk`` periods are six ``hclk`` periods
or longer (``clk`` at 200 MHz or slower with ``hclk`` at 400 MHz). The core
could otherwise answer the abandoned request after the next request is
raised, and the next access would end with that answer.

AHB-Lite registers
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select
   * - ``ahb_haddr``
     - in
     - 12
     - Byte address
   * - ``ahb_htrans``
     - in
     - 2
     - Transfer type (IDLE, BUSY, NONSEQ, SEQ)
   * - ``ahb_hwrite``
     - in
     - 1
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - Transfer size; only 2 (word) is legal
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - Previous transfer complete on the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - This slave's transfer complete
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data
   * - ``ahb_hresp``
     - out
     - 1
     - 1 for ERROR

An address phase is taken when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are 1. The slave decodes the address phase into registers,
so every AHB output comes from a register. Unlike the other interfaces, the
AHB inputs pass decode logic before their first register; the 1.25 ns budget
leaves room for it.

The slave answers with zero wait states from fabric registers and with wait
states while a core-domain register is read or written through the clock
crossing. Every access must be a 32-bit word (``hsize`` 2); any other size
gets ERROR, as does an unmapped address. Writes to read-only registers are
ignored with OKAY. ``haddr[1:0]`` is ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - fabric
     - RO
     - 0x4650_4501
     - Block identifier
   * - 0x004
     - ``STATUS``
     - fabric
     - RO
     - 0
     - Bit 0: core domain seen in reset
   * - 0x008
     - ``CTRL``
     - core
     - RW
     - 0x0000_0011
     - Bit 0 ``enable``: triggers may start bursts. Bits 6:4 ``conf_min``:
       least confidence that bursts. Other bits read 0
   * - 0x00C
     - ``SWEEP``
     - core
     - RO
     - 1
     - Bit 0: pattern table sweep in progress
   * - 0x100 + 4n
     - ``COUNTn``
     - core
     - RO
     - 0
     - Event counter n (table below), 32 bits, wrapping

.. list-table::
   :header-rows: 1

   * - n
     - Counts
   * - 0
     - demands accepted
   * - 1
     - demand read hits
   * - 2
     - demand writes that found a valid copy of their line at E2
   * - 3
     - fills accepted
   * - 4
     - fills dropped (slot not pending)
   * - 5
     - triggers
   * - 6
     - bursts started
   * - 7
     - bursts dropped for want of a free burst slot
   * - 8
     - prefetch commands accepted
   * - 9
     - prefetch commands withdrawn
   * - 10
     - prefetch lines dropped because both ways of their set were reserved
   * - 11
     - regions trained
   * - 12
     - trainings dropped by an activate
   * - 13
     - early demands dropped
