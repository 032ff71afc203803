Design review
=============

The implementation plan was reviewed before design work, from the
requirements and the plan alone, by working concrete cases through it. A
second review of the plan added S1 to S3. S4 was found by a bench experiment on
the frozen RTL. E1 to E5 come from a review of the third revision's first fix
for S4, and E6 to E12 from a review of its redesign, each from the
specification and the patch only, by an engineer who had no part in the
fix (run r14). Each row gives the failing case
found against the plan, its severity, the fix now in the specification, and
the test or run that covers it. A cover that has not run yet says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With ``pf_ready`` registered like the other inputs, a command stays
       in the register for a cycle after acceptance and is accepted twice,
       or ``pf_valid`` must drop every other cycle (500 per kilocycle).
     - serious
     - ``pf_ready`` is the one input with logic behind it and only moves
       the two-entry command register. The buffer slot is reserved when the
       command is loaded, and the load never depends on ``pf_ready``.
     - Bench check that no slot is named by two outstanding accepted
       commands; ``prefetches_per_kilocycle`` in the workload run; the
       ``pf_ready`` path in the placed timing report.
   * - R2
     - A flop-only ``fill_ready`` with one fill register halves the fill
       rate, or lets a new fill overwrite a waiting one whose slot then stays
       pending for ever. A figure that offered both streams hid it.
     - serious
     - ``fill_ready`` is high when the fill register or the demand register
       is empty. After 8 waiting cycles ``dmd_ready`` falls for one cycle.
       A second fill entry was not taken, because the gate gives the full
       rate.
     - Workload phases of fills alone, demands alone and both; the bench's
       check that every accepted fill is applied or counted as dropped;
       the ``collide`` run bounds the fill wait under demands every cycle.
   * - R3
     - A precharge meets a burst: a trigger between E0 and E3 loads a slot
       after its bank closed, a waiting command is sent after the
       precharge, and demands seen in E1 to E3 are prefetched again.
     - serious
     - Events take effect at the next edge; slots, the picked line and held
       commands of the bank stop or are withdrawn then; the E3 load checks
       the bank and removes the lines demanded since the trigger.
     - ``precharge`` run (precharge at E1, E2, E3 and while a command
       waits; streaming demands behind a trigger); the pipeline model.
   * - R4
     - Core reset alone with prefetches in flight: a new reservation takes
       a slot, the old fill returns into it with pre-write data, and a read
       hits stale data.
     - serious
     - ``rst_n`` is the channel reset and the read-data path discards
       outstanding reads. A fill for a slot that is not pending is dropped
       and counted.
     - ``core_reset`` run with an unexpected fill and the drop counter; the
       reset rule in the line model.
   * - R5
     - Training overtaken: a precharge all closes 32 banks, one reopens
       during training, and the trainer reads the new row's footprint as the
       old row's pattern.
     - serious
     - Oldest close first; an activate drops a training that is queued or
       has not yet read its footprints, and counts it; a training that has
       read them finishes from its copy.
     - ``reopen`` run: precharge all, reopen during training, drop counter
       and table contents against the reference model.
   * - R6
     - An AHB counter read waits on the core handshake while ``rst_n``
       alone is asserted, and ``hreadyout`` stays low for the whole reset.
     - serious
     - The core reset is seen in the fabric domain; core-domain registers
       answer a two-cycle ERROR and both halves of the handshake return to
       idle.
     - ``core_reset`` run: AHB read during ``rst_n``, and an AHB access in
       the first cycle after the reset ends.
   * - R7
     - A write invalidates way 0 at E2 while the burst reserves the same
       way at the same edge; with the invalidation winning, the slot is
       reused with a command outstanding and a stale fill lands valid.
     - serious
     - The reservation wins. A fill is written only into a pending slot.
     - Both protocol models; ``collide`` run.
   * - R8
     - Pattern-table valid bits sit in SRAM with no clear, so after power-up
       a lookup reads garbage and ``pf_valid`` goes unknown in a four-state
       simulation.
     - serious
     - A 256-cycle sweep after reset writes every entry invalid; lookups
       start no burst during it.
     - Four-state Icarus run (``make four_state``, which also requires a
       burst); bench check that no command follows a trigger in the sweep.
   * - R9
     - West-edge pins on M5 and M7 are vertical layers on a vertical edge,
       so ``place_pins`` may refuse them.
     - minor
     - Keep M5 and M7; the pin script places the west pins through OpenDB.
     - The floorplan check in CI (pin sides and layers).
   * - R10
     - The south edge holds 1,193 pins, and the fill group spans about
       130 um, so the second stepping moves the demand pins about 130 um.
     - minor
     - Figures corrected; the ECO puts a repeater beside each demand pin
       whose loads lie more than 50 um away.
     - The second stepping's interface report and ``make eco_dmd_timing``
       in run r10: the demand pins moved 135.6 um, and the ``dmd_`` inputs
       met the second stepping's budget with +21.0 ps at SS on extracted
       wires.
   * - S1
     - Commands can still be accepted after their row's precharge: the
       precharge enters a register at P, so ``pf_valid`` cannot fall before
       P+1, yet the plan had the scheduler serve only commands accepted up
       to P. Dropped late commands leave slots pending until reset.
     - serious
     - The precharge is advance notice: the scheduler serves every command
       accepted up to and including P+1. The block offers no command of the
       bank after P+1 and frees the withdrawn commands' slots at P+2.
     - ``precharge`` run (P+1 rule, no command of the bank offered after
       P+1, withdrawn slots reusable).
   * - S2
     - The demand that makes the scheduler open a row arrives before the
       activate, so it is never counted and never triggers; a later demand
       becomes the trigger with the wrong offset.
     - serious
     - A four-entry early queue holds demands to rows that are not open and
       replays them in order after the matching activate. A precharge drops
       only the entries of the row that closes, so a demand that missed the
       open row still triggers after the scheduler reopens the bank.
     - ``early`` run: opening demand triggers with its own offset, order of
       several early demands, overflow and precharge drop counted.
   * - S3
     - The core reset seen through ``reset_sync`` in the fabric domain is
       asserted asynchronously and was used as data, so AHB flops could
       split on the edge and give a one-cycle ERROR or a bad OKAY.
     - serious
     - The ``reset_sync`` output passes a ``sync_cell`` on ``hclk`` before
       any AHB or handshake logic uses it.
     - Structure of the ``crossings`` check (synchronizer scheme on the
       path); ``core_reset`` run for the response.
   * - S4
     - A core reset shorter than about 3 ns (up to 5 ns with the ``hclk``
       phase) while a CTRL write waits on the crossing answers the write
       ERROR, and the write still reaches CTRL after the reset. In the
       experiment CTRL read ``0x61`` where ``0x11`` was expected.
     - minor
     - The interface now asks for ``rst_n`` low for at least four ``hclk``
       cycles. The RTL is frozen and is not changed.
     - ``core_reset`` run, which checks a short reset just inside the
       window where the write is dropped. The minimum pulse width is a rule
       for the neighbour and no test holds it.
   * - E1
     - First fix: a second short ``rst_n`` pulse that falls just after the
       first pulse's fabric window closes lets the core take that window's
       tail for its own. A CTRL write is then answered ERROR and still
       reaches CTRL.
     - serious
     - The fix was redesigned so that no decision rests on the fabric's
       window. The core answers each request itself, with an acknowledge or
       a refusal (*Fandango-PFE specification*, section Register handshake
       across a core reset).
     - Double pulses of the ``core_reset_sweep`` run (96 cases, the frozen
       RTL fails 32); random double pulses with delays on the crossings in
       the review's model of the redesign (run r14).
   * - E2
     - First fix: with ``clk`` stopped or not yet running when ``rst_n``
       rises, the core never sees the fabric's window and every core-domain
       register access waits for ever.
     - serious
     - The redesign does not depend on seeing the window. An access waits
       only while ``clk`` is stopped, and the interface says so.
     - Stopped-``clk`` cases of the ``core_reset_sweep`` run (36 cases; the
       first fix hung in all 36).
   * - E3
     - First fix: the new crossing needs a bound and a reconvergence reason
       beside the request crossing.
     - minor
     - The redesign's one new crossing is ``u_refuse_sync``, a plain
       synchronizer beside the acknowledge's, with its own entry and reason
       in the third revision's sign-off configuration. Reconvergence is
       answered under E12.
     - ``crossings`` of the third revision's sign-off on its first layout,
       8 items passed (run r16).
   * - E4
     - First fix: no lower bound on the pulse width, two edge counts off by
       one, and "any clock ratio" held for one part of the argument only.
     - minor
     - The specification and the interface were rewritten for the
       redesign. The lower bound is the reset flops' minimum pulse width
       (E11).
     - Document change only.
   * - E5
     - First fix: a synchronizer without reset needs the power-on reset to
       flush it with both clocks running.
     - minor
     - The redesign has the same need for the request synchronizer and the
       acknowledge (E7). The interface asks for four cycles of each clock
       within the power-on reset.
     - Four-state run of the patched RTL (``make four_state_eco2``, in
       ``make check`` and ``make signoff``), which starts every unreset flop
       unknown: no control output unknown after reset, ``ahb_hreadyout``
       and ``ahb_hresp`` among them through a read of ``COUNT0``, which
       crosses the register handshake. Its power-on holds
       both resets for 8 ``clk`` cycles with both clocks running, which is
       3.5 ``hclk`` cycles, shorter than the interface's four, so it shows
       that the flush works within that time, not the interface's margin.
       No run starts a clock late.
   * - E6
     - Redesign, first version: a core reset cleared the acknowledge and
       raised the refusal on one ``clk`` edge, and the two crossed
       separately. The fabric could see the acknowledge fall first, raise
       the next request and take the old refusal for its answer while the
       core served it: a CTRL write answered ERROR that changed CTRL, with
       running clocks and crossing delays within the constraints.
     - serious
     - The acknowledge is no longer cleared by the core reset, and the core
       refuses only a request that it has not acknowledged, so the two
       answers never stand together and each falls only after the request is
       seen low. The reviewer had suggested the same change.
     - The review's model of the patch: 1,400 random runs with up to 1 ns on
       each crossing, 20 and 300 ps apertures and ``clk`` at 1.111, 2.0 and
       3.0 ns, no failure (run r14). The bench cannot show it, since its
       crossings have no delay.
   * - E7
     - Redesign: at power-up the request synchronizer, which has no reset,
       can hold a 1. If ``clk`` first runs after both resets are released,
       that phantom request makes a refusal that answers a real request,
       which the core serves.
     - serious
     - The interface asks for both resets asserted for at least four cycles
       of each clock with both clocks running at power-on, which flushes the
       synchronizer and the acknowledge.
     - Power-up runs of the review's model, which start every flop at
       random (run r14). No bench run starts ``clk`` late at power-on.
   * - E8
     - ``hresetn`` alone while ``clk`` is stopped, or runs so slowly that
       three of its periods outlast the fabric's wait after the reset: the
       core later serves the abandoned request and its answer ends the next
       access, so a read gets another access's data and a write is answered
       before it is served or served twice. The frozen RTL fails the same
       way.
     - serious
     - Not fixed in the logic. The interface states the bound in all three
       revisions: no ``hresetn`` alone while ``clk`` is stopped or at 200 MHz
       or slower with ``hclk`` at 400 MHz, since the first request after a
       fabric reset waits eight ``hclk`` edges.
     - The review's model, ``hresetn`` pulses with ``clk`` stops: 6 of 200
       runs fail on the patch, none of 200 with ``clk`` running (run r14).
   * - E9
     - Redesign: an access that starts after the documented ERROR window can
       still end ERROR at once on a refusal left from the access before it,
       while STATUS reads 0.
     - minor
     - Allowed by the rule, since nothing reaches the core. The interface
       now says so.
     - Document change only.
   * - E10
     - Redesign: "about 10 ns after the fall" understated how long a waiting
       access takes to end ERROR.
     - minor
     - The interface gives 24 ns, from the review's model with 1 ns on each
       crossing.
     - The review's model, longest fall-to-end time (run r14).
   * - E11
     - "Any pulse width" has no lower bound. A runt below the clear's
       minimum pulse width can leave the core reset synchronizer's last
       stage metastable, which feeds every core flop's reset.
     - minor
     - The rule now holds for pulses above the reset flops' minimum pulse
       width, as for any asynchronous reset.
     - Paper only.
   * - E12
     - The acknowledge, the refusal and the fabric's view of the core reset
       reconverge in the bus state logic, which sign-off's ``crossings``
       does not judge, and the constraints allow 1 ns of skew.
     - minor
     - With the acknowledge kept through the reset, no decision depends on
       the order in which the crossings arrive: while the request is up,
       only one answer can rise, and the view of the reset is used only
       before the request is raised.
     - The review's model with skew and both resolutions (run r14).
