Fandango-PFE protocol models
============================

The line protocol of the prefetch buffer (reservation, fill, poison,
replacement, withdrawal, demand reads and writes, and channel reset) is
checked with two Murphi models. Both work at one buffer set with two ways and
two line addresses, the smallest size at which a reservation, a fill and a
demand write can meet on one slot. The line model (``model/buffer_line.m``)
treats every event as one atomic message. The pipeline model
(``model/buffer_pipeline.m``) steps the E0 to E2 buffer pipeline one clock
edge at a time, so it also sees the collisions that happen at a single edge.
The rules modelled are those of the Fandango-PFE interface specification,
sections Prefetch buffer, Pipeline, Burst and commands, Collisions and order,
and Reset.

Running the models
------------------

``make model`` generates each verifier with rumur, compiles it with
``cc -O2 -mcx16 -pthread`` and runs it on 4 threads with a limit of 300 s.
Generated code and logs go to ``build/model/``. The target fails when a
verifier reports an error, runs out of time or cannot be built, and when
rumur is not installed (Debian package ``rumur``).

``make model-broken`` builds six variants, each with one rule deliberately
broken by setting one of the ``BROKEN_`` constants at the top of a model. The
target passes only when every variant stops on the property listed below, so
it shows that the checks can fail. The traces are kept in
``build/model/broken_*.log``.

Data versions
-------------

Neither model stores memory contents. Every copy of a line (a valid slot, a
prefetch read outstanding at the scheduler, a fill on its way) carries an age,
which is the number of demand writes to that line accepted since the copy was
read from memory. A demand write ages every copy of its line, so a copy is
current when its age is 0. Ages saturate (at 1 in the line model, at 3 in the
pipeline model). This keeps the state space finite without a bound on the
number of writes, and a stale copy can never wrap round and look current.

The line model
--------------

Every rule is one atomic step of one agent.

.. list-table::
   :header-rows: 1

   * - Agent
     - State
     - Steps
   * - Buffer
     - Per way the slot state, and the line and age of a valid slot. One
       replacement bit.
     - Fill, demand read, demand write
   * - Burst unit
     - Command register of two entries (way and line)
     - Reserve a way and load the command, withdraw a waiting command
   * - Scheduler
     - One outstanding read per way, with its line and age
     - Accept the head command, return a fill
   * - Neighbour after a reset
     - Reads kept across the reset (late fills)
     - Return a late fill
   * - Channel reset
     - Sweep in progress
     - Reset, end of the sweep

A reservation takes the lowest invalid way, else the valid way that the
replacement bit names. A demand write ages its line, then invalidates every
valid copy of it and poisons every pending slot of the set. A fill makes a
pending slot valid and a poisoned slot invalid. The reset clears the slots,
the replacement bit and the command register, and each outstanding read is
either discarded or kept as a late fill. No slot is reserved until the sweep
ends, and any late fill not returned by then is taken as discarded.

A message that the receiving state does not expect stops the run: a fill for
a slot that is not reserved, a late fill for a slot that is not invalid, a
withdrawal whose slot is not reserved, and the acceptance of a command for a
slot that already has a read outstanding.

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
   * - hit returns the current data
     - assertion in the demand read
   * - valid slot holds the current data
     - invariant
   * - reserved slot has exactly one command that will free it
     - invariant
   * - outstanding command names a reserved slot
     - invariant
   * - no reservation while sweeping
     - invariant
   * - every reservation can be freed
     - liveness (from every state a state with no pending or poisoned slot
       can be reached)
   * - no deadlock
     - rumur stuttering check

The two bookkeeping invariants count, for each way, the waiting commands that
name it and the read outstanding for it. Together they say that a pending or
poisoned slot is freed by exactly one command and that no two commands are
outstanding for one slot. Cover statements make the run fail unless a read
hit, a fill dropped on a poisoned slot, two waiting commands, a line in both
ways and a late fill are all reached.

The line model leaves out:

* timing, and with it every same-edge collision, which the pipeline model
  covers
* which lines the burst unit picks (any line may be reserved at any time)
* banks and rows (a precharge may withdraw any waiting command, since the two
  lines may sit in different banks)
* the fill register, response order, counters and the other 255 sets
* the length of the sweep (it may end at any step)

The pipeline model
------------------

One rule fires per clock edge. Its parameters are the inputs of that edge: a
demand (none, read or write of either line), a fill offered for either way, a
reservation of either line into either way, acceptance of the head command,
withdrawal of either waiting command, and the order of a command and a demand
write to the same line accepted at the same edge. Every update is computed
from the values before the edge, as in the RTL.

.. list-table::
   :header-rows: 1

   * - Variable
     - Hardware
     - Use
   * - ``state``
     - Slot state flops
     - Read at E1 by a fill and at E2 by every operation
   * - ``tag``
     - Tag SRAM
     - Written at fill E1, read at demand E1
   * - ``age``
     - Data SRAM
     - Written at fill E2, read at demand E2
   * - ``demand``
     - Demand register (E0)
     - Goes to E1 at the next edge
   * - ``fill_register``
     - Fill register (E0)
     - Goes to E1 at an edge where the demand register is empty
   * - ``stage2``
     - E1 to E2 register
     - Holds the tags that a demand read at E1
   * - ``command``
     - Command register
     - Two entries
   * - ``fetch``
     - Scheduler
     - One outstanding read per way

At each edge the operation in ``stage2`` does its E2, the demand (or else the
waiting fill) does its E1, the new demand and fill are captured, the head
command may be accepted, waiting commands may be withdrawn and a way may be
reserved. A demand write accepted at the edge then ages every copy of its
line. Same-edge updates of one slot are resolved as follows:

* A reservation overrides the invalidation by a write's E2 at the same edge.
  The write does not poison the way either, because it was not pending
  before the edge.
* A withdrawal overrides the poisoning by a write's E2 at the same edge (see
  the decisions below).
* A fill's E1 writes the tag when the slot is pending or poisoned, and its E2
  makes only a pending slot valid.

The model forgets the tag and data of a slot when it is freed or reserved. The
RTL keeps them, but nothing compares them before the next fill writes them.
Rumur stops on any read of a forgotten value, so that claim is checked too.

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
   * - hit or miss agrees with the tags and states at E2
     - assertion at demand E2 (the E1 tags and the E2 states give the same
       answer and way as the tags and states at E2)
   * - hit returns the data current when the read was accepted
     - assertion at demand E2 (the hit data is older than memory by exactly
       the writes to the line accepted after the read)
   * - valid slot holds the current data or a write to it is in flight
     - invariant (age at most the writes to the line in E0 or E1)
   * - reserved slot has exactly one command that will free it
     - invariant (counting waiting commands, outstanding reads and fills in
       the fill register and in E2)
   * - outstanding command names a reserved slot
     - invariant
   * - every reservation can be freed
     - liveness
   * - no deadlock
     - rumur stuttering check

The run also stops on a fill that finds its slot not reserved at E1 or E2 and
on a second accepted command for one slot. Covers require that a reservation
meets an invalidation at one edge, that a withdrawal meets a poisoning at one
edge, that a fill waits behind a demand, and that a read hits data which a
younger write will invalidate.

The pipeline model leaves out:

* channel reset and late fills, which the line model covers
* the replacement policy (a reservation may take any invalid or valid way, so
  the results hold for every policy, including the one in the line model)
* the eight-cycle limit on a waiting fill and the ``dmd_ready`` stalls (a
  fill may wait for ever behind demands)
* E3 and E4, the early queue, triggers, and commands of other sets in the
  command register

Decisions the specification left open
-------------------------------------

#. A withdrawal and a write's poisoning of the same slot can fall on one
   edge. The specification does not order them. The models let the withdrawal
   win, so the slot becomes invalid. If the poisoning wins the slot stays
   poisoned with no fill to come and the way is lost until the next reset
   (negative run ``pipeline_poison_wins``).
#. The scheduler's order of a prefetch read and a demand write to the same
   line is taken from the reason given for the reservation rule. A read
   accepted after the edge that accepts the write returns the written data,
   and at the same edge either order is possible. The reservation rule is only
   safe with this order, and both models assume it.
#. A fill that arrives after a reset is harmless only until its slot is
   reserved again. The models allow late fills while the pattern table is
   swept, since no burst starts then, and take the neighbour to have dropped
   the rest (negative run ``line_late_fill``).
#. When the replacement bit names a pending or poisoned way and the other way
   is valid, the line model allows both taking the valid way and dropping the
   line.
#. A fill dropped on a poisoned slot may or may not move the replacement bit
   in the line model. A fill dropped on an invalid or valid slot does not move
   it, since the specification says that it changes nothing.
#. The replacement bit resets to way 0. It has no effect until both ways have
   been filled.
#. The edge at which a withdrawn slot becomes invalid (P+1 or P+2) is not
   given. The pipeline model allows any edge.

Results
-------

Both models pass with the rules as specified and the decisions above.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``buffer_line``
     - 359
     - 4,229
     - below 1 s
   * - ``buffer_pipeline``
     - 25,901
     - 512,553
     - 15 s

The figures come from ``make model`` with rumur 2025.02.02 on 4 threads. About
2 s of the pipeline run is the search, and the rest proves the liveness
property.

Negative runs
-------------

Each run sets one constant and stops on the first property it breaks. The
traces are the shortest ones (one thread, breadth first).

.. list-table::
   :header-rows: 1

   * - Run
     - Broken rule
     - Stops on
     - Steps
   * - ``line_fill_poisoned``
     - A fill is written into a poisoned slot
     - valid slot holds the current data
     - 5
   * - ``line_write_no_poison``
     - A demand write leaves pending slots alone
     - valid slot holds the current data
     - 5
   * - ``line_late_fill``
     - The neighbour returns a pre-reset read after the sweep
     - outstanding command names a reserved slot
     - 7
   * - ``pipeline_invalidate_wins``
     - A write's invalidation beats a reservation at its E2 edge
     - outstanding command names a reserved slot
     - 6 edges
   * - ``pipeline_fill_poisoned``
     - A fill's E2 writes a poisoned slot
     - valid slot holds the current data or a write to it is in flight
     - 5 edges
   * - ``pipeline_poison_wins``
     - A write's poisoning beats a withdrawal at its E2 edge
     - reserved slot has exactly one command that will free it
     - 3 edges

``line_fill_poisoned`` and ``line_write_no_poison`` follow one path. Line A is
reserved in way 0 and its command accepted, then A is written, and the fill
returns data that is one write old. With either rule broken the slot becomes
valid with stale data. The specification is right here, and the RTL must drop
the fill and poison every pending slot of the set.

``line_late_fill`` reserves way 0 for A and accepts the command, then resets
the channel while the neighbour keeps the read. After the sweep, way 0 is
reserved again and the old fill lands in the new pending slot, which becomes
valid with the new command still outstanding. Had A been written across the
reset, a read of A would hit stale data. This is R4 of the Design review, and
the fix belongs to the specification (change 2 below).

``pipeline_invalidate_wins`` runs as follows. A fill makes way 0 valid with
line A (edges 1 to 5), a write to A is accepted at edge 4, and at edge 6 its
E2 invalidates way 0 while the burst unit reserves way 0 for A. With the
invalidation winning, way 0 is invalid and a command for it waits, so the way
can be reserved a second time and an old fill can later land valid. This is
R7 of the Design review, and the specification's rule (the reservation wins)
is needed in the RTL.

``pipeline_fill_poisoned`` reserves way 0 for A at edge 1. At edge 2 a write to
A is accepted together with the command, which is ordered before the write. At
edge 3 the fill enters the fill register. At edge 4 the write's E2 poisons
way 0 while the fill's E1 writes the tag. At edge 5 the fill's E2 makes the
slot valid with pre-write data.

``pipeline_poison_wins`` is the one that found a gap. A write to A is accepted
at edge 1 while way 0 is reserved, way 1 is reserved at edge 2, and at edge 3
the write's E2 poisons both ways while the command for way 1 is withdrawn.
With the poisoning winning, way 1 stays poisoned with nothing to free it. The
specification must give the order (change 1 below), and the check of S1 in
the Design review that withdrawn slots can be reused must include this
collision.

Directed bench scenarios
------------------------

Each scenario below comes from a trace above and belongs to the bench run
named with it. Lines A, B and M all map to one buffer set S. In subchannel 0,
bank 0 the lines (row 0, line 0), (row 2, line 1) and (row 4, line 2) all fall
into set 0. T is the edge that accepts a trigger demand, and with no
contention its burst reserves its first line at edge T+5 (``pf_valid`` is
first sampled at T+6). Counters are read before and after each scenario.

Reservation at a write's E2 (``collide``)
   Prefetch A into way 0 and then B into way 1 with no demand hit on S
   afterwards, so the replacement bit names way 0. Start a burst whose first
   line is M with its trigger at T.

   * Edge T+3: demand write to A accepted, so its E2 falls at T+5.
   * Edge T+5: way 0 is reserved for M and invalidated for A at one edge.
   * Edge T+6: ``pf_valid`` with ``pf_line`` M and ``pf_slot`` {0, S}. Accept
     it and return M's fill.
   * After the fill: a read of M hits, a read of A misses and COUNT4 is
     unchanged.

   Repeat with the write accepted at T+2 and at T+4. At T+2 the write's E2
   invalidates way 0 before the reservation, which then takes way 0 as the
   lowest invalid way, with the same result and COUNT2 rising by 1. At T+4 the
   write's E2 at T+6 poisons the new reservation, so M's fill is dropped,
   COUNT4 rises by 1, COUNT2 does not, and a read of M misses.

Withdrawal at a write's E2 (``precharge``)
   Start from a reset with set S empty. Start a burst whose first line is M,
   so way 0 is reserved for M, and hold ``pf_ready`` at 0.

   * Edge P-1: demand write to A accepted, so its E2 at P+1 poisons way 0 at
     the edge where the command is withdrawn.
   * Edge P: precharge of M's bank accepted.
   * After P+1: ``pf_valid`` falls and COUNT9 rises by 1.
   * Later, the next reservation in S must again name way 0 (``pf_slot``
     {0, S}). A slot left poisoned would push it to way 1.

   Since the edge at which a withdrawn slot turns invalid is not fixed, sweep
   the write from P-2 to P+1.

Fill around a write to its line (``collide``)
   Start with set S empty. Reserve way 0 for A and accept the command at
   edge C, at most T-4. Accept a demand write to A at edge T, so the
   neighbour returns the pre-write data of A. Accept A's fill at edge F with
   no other demand from T-4 to T+3. Sweep F from T-3 to T+2.

   * F at or before T-1: the fill's E2 is at or before T+1 and the slot is
     valid at the write's E2, so the write invalidates it. COUNT2 rises by 1.
   * F from T to T+2: the fill's E1 is at T+2 or later, the slot is poisoned
     at T+2, and the fill is dropped. COUNT4 rises by 1.
   * Every case: a read of A after the write's response misses, and the next
     reservation in S names way 0.

Fill after a channel reset (``core_reset``)
   Reserve way 0 of S for A and accept the command. Assert ``rst_n`` before
   the fill returns, then release it.

   * While ``SWEEP`` reads 1, return a fill for {0, S} with A. It is accepted
     and dropped. COUNT4 reads 1 and a read of A misses.
   * The next reservation in S names way 0.
   * The neighbour model must never return a pre-reset fill after the sweep.

Specification changes
---------------------

#. Collisions and order: a withdrawal and a write's poisoning of one slot at
   one edge. The withdrawal wins and the slot becomes invalid, because no
   fill will come for it.
#. Reset, and the Collisions and order row on fills across ``rst_n``: the
   neighbour returns no fill for a command accepted before ``rst_n`` fell. A
   fill that still arrives is harmless only while the pattern table is swept,
   because the first reservation after a reset comes after the sweep. The
   present wording says that such a fill finds its slot invalid, which is only
   true until then.
#. Prefetch command or Fill: a prefetch read that the scheduler accepts after
   the edge that accepts a demand write to the same line returns the written
   data. The reservation rule depends on this.
#. Prefetch buffer: whether a fill dropped on a poisoned slot moves the
   replacement bit, and what a reservation does when the named way is pending
   or poisoned and the other way is valid. Neither choice affects the
   protocol.
#. Event counters: whether COUNT2 counts a write whose invalidation lost to
   a reservation at the same edge.
#. Prefetch command: the edge at which a withdrawn command's slot becomes
   invalid. The Activate and precharge section also says that from edge P+1
   on no command is offered, while a command may still be accepted at P+1.
