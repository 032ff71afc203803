Run r14: the short core reset erratum reproduced, and a first fix
=================================================================

Review row S4 leaves the first and second steppings with an erratum: a
``rst_n`` pulse shorter than about four ``hclk`` cycles while an AHB write to
CTRL waits on the register crossing answers the write ERROR, and the write
can still reach CTRL. The third revision is to hold this rule (*Fandango-PFE
interface*, section Reset): for every ``rst_n`` pulse width and phase
against ``hclk``, a CTRL write answered ERROR never changes CTRL, a write
answered OKAY changes it exactly once, and a core-domain read answers ERROR
or OKAY with the right data.

The sweep
---------

A new bench run, ``core_reset_sweep``, is a patch to the bench
(``eco/eco2_bench.patch``), written from the rule by an engineer who did not
write the fix. It sweeps pulses of 0.4, 0.9, 1.3, 2, 2.7, 3.5, 4.2, 5 and 6
``hclk`` cycles at four phases against ``hclk`` (0.15, 0.4, 0.65 and 0.9 of a
cycle), lands the fall at each step of the handshake (from two cycles
before the write's address phase to after its response), walks the ``clk``
phase through its four quarters, and reads CTRL back once the core is out of
reset. It also sweeps CTRL reads. 540 cases, 28,579 ``clk`` cycles, 0.4 s
of Verilator time.

We built the bench with Verilator 5.046 (``--binary --timing``) from a copy
of the frozen RTL and of the patched bench, and ran
``+test=core_reset_sweep +period_ns=1.111``.

.. list-table:: Sweep results
   :header-rows: 1

   * - RTL
     - Cases
     - Failed
     - Kinds
   * - Frozen (first and second steppings)
     - 540
     - 40
     - 37 writes answered ERROR that reached CTRL (pulses of 0.4 to 1.3
       cycles, fall from one cycle before the address phase to the cycle
       in which the core takes the request); 3 writes answered OKAY that
       were applied twice (0.4 cycles, fall while the acknowledge crosses)
   * - Frozen with the first fix (``eco/eco2_rtl.patch``)
     - 540
     - 0
     - none; the other eleven runs also end BENCH PASS

A typical line on the frozen RTL::

    width 0.4 phase 0.15 step 1 (request crossing) clk quarter 1: write of 00000071
    answered ERROR, CTRL 00000011 before, 00000071 after, expected 00000011

No pulse of two ``hclk`` cycles or more fails, which agrees with the
four-cycle rule of the first two steppings, and no read fails.

The first fix and its review
----------------------------

The first fix (``eco/eco2_rtl.patch``, 4 flops on ``clk`` and a few gates in
``ahb_regs``) returns the fabric's view of the core reset into ``clk``
(``u_alive_return_sync``) and lets the core serve no register access after
its reset until it has seen the fabric's reset window open and close. A
review of the patch, from the specification and the patch only, by an
engineer with no part in it, worked single pulses of 0.6, 3.7 and 10 ns at
every handshake step for writes and reads, every metastability outcome and
back-to-back accesses, and found them correct. It found two serious holes,
each confirmed in simulation of the patched RTL:

- F1: a second short pulse that falls just after the first pulse's fabric
  window closes lets the core take the window of the first pulse for its
  own; a CTRL write is then answered ERROR and still reaches CTRL. The
  widest failing second pulse is about the delay of the ``core_alive``
  crossing, so zero-delay RTL simulation hides it.
- F2: if ``clk`` is not running when ``rst_n`` rises, the core never sees
  the window, and every core-domain register access waits for ever; the
  frozen RTL has no such hang.

The fix is therefore not final, and the third revision's ECO has not
started. The sweep covers neither finding yet (both need a second pulse or
a stopped ``clk``, and F1 a delay on the crossing).

The redesigned fix
------------------

The fix was redesigned so that the core decides each answer
(*Fandango-PFE specification*, section Register handshake across a core
reset): the core refuses a request that is up during its reset or when it
ends, serves only a request that it saw rise after seeing it low, and
returns its refusal to ``hclk`` beside the acknowledge. The fabric ends a
raised request only on one of the two. Two flops on ``clk``, a two-flop
synchronizer on ``hclk`` and a few gates; the request synchronizer loses its
reset.

The sweep was extended, again from the rule and by an engineer who did not
write the fix, with the two holes of the first fix: 96 double pulses (a
first pulse of 1.0 or 4.5 ns, a second of 0.06 to 3.0 ns falling 0.2 to 2.9
``hclk`` cycles after the first window ends, a CTRL write at each edge
around it from a master that retries on ERROR and reads CTRL back) and 36
cases with ``clk`` stopped across a pulse and restarted 10 to 20 ns after
the rise. Pulse edges now stay 0.1 ns away from the edges of both clocks,
since a fall in the same time step as a ``clk`` edge had tripped the bench's
check of the outputs in reset. The bench tells an OKAY served before the
fall from one served after it by when the answer arrives. The sweep takes
about 0.5 s inside sign-off and uses 35,203 of the bench's 40,000 watchdog
cycles.

.. list-table:: Extended sweep, Verilator 5.046, ``+period_ns=1.111``
   :header-rows: 1

   * - RTL
     - Single pulses
     - Double pulses
     - Stopped ``clk``
     - Other eleven runs
   * - Frozen
     - 41 of 540 failed
     - 32 of 96 failed
     - 17 of 36 failed
     - pass
   * - First fix
     - 0 of 540 failed
     - 0 of 96 failed
     - 36 of 36 failed (hung)
     - pass
   * - Redesign, first version
     - 0 of 540 failed
     - 0 of 96 failed
     - 0 of 36 failed
     - pass

On the frozen RTL the single-pulse failures are 37 writes answered ERROR
that reached CTRL and 4 writes answered OKAY and applied again after the
reset; the double-pulse failures are read-backs that show a refused write's
value; the stopped-``clk`` failures are accesses answered before any ``clk``
edge could have seen their request. The first fix passes the double pulses
here because the simulation has no wire delay on its crossing, which that
hole needs. ``make check`` runs the sweep on both RTLs through sign-off's
bench (``make eco2_bench``, 16 of 16 items, and ``make eco2_sweep_frozen``,
which must fail), and each of its checks was seen to fail on a scratch copy
of the patched RTL with one part of the fix removed.

What the sweep cannot see:

- a write served twice after the same reset, since CTRL ends the same and
  has no other effect that the bench can observe while the pattern table is
  swept;
- an OKAY write that was never served against one served before the reset,
  since both leave the reset value;
- races that need wire delay on a crossing;
- the rule that a request is raised only when the refusal is seen low: with
  it removed the sweep still passes at the sign-off clock ratio, and fails
  only with ``clk`` at 2.0 or 3.0 ns.

The second review and the final fix
-----------------------------------

A second review of the redesign, again from the specification and the
patch only, by an engineer with no part in it, worked the cases on paper
and then in a timed model of ``ahb_regs`` of its own (Icarus Verilog, a
transport delay of up to 1 ns on every crossing, a sampling aperture in
which the first stage takes either value, random pulses from 5 ps to
350 ns, double pulses, ``clk`` stops, ``hresetn`` pulses and random
power-up states, with a scoreboard on the rule). Its findings are design
review rows E6 to E12. Two were serious for the rule: the core reset
cleared the acknowledge and raised the refusal on one edge, so the fabric
could take an old refusal for a new request's answer (E6), and a phantom
request at power-up with ``clk`` started late (E7). A third, ``hresetn``
alone while ``clk`` is stopped (E8), fails the frozen RTL in the same way.

In the final fix the acknowledge survives the core reset and the core
refuses only a request that it has not acknowledged. We ran the reviewer's
model on it, 300 runs of 3,000 accesses each unless noted:

.. list-table:: Review model on the final fix
   :header-rows: 1

   * - Setting
     - Runs failing
     - Longest fall to end of an ERROR (ns)
   * - ``clk`` 1.111 ns, up to 1 ns on each crossing, 20 ps aperture (500 runs)
     - 0
     - 23.1
   * - the same, 300 ps aperture
     - 0
     - 23.8
   * - ``clk`` 2.0 ns
     - 0
     - 25.4
   * - ``clk`` 3.0 ns, no crossing delay
     - 0
     - 25.0
   * - ``hresetn`` pulses as well, ``clk`` running (200 runs)
     - 0
     -
   * - ``hresetn`` pulses and ``clk`` stops (200 runs)
     - 6
     -

The six failures are row E8, which the interface now excludes. With the
final fix the bench's sweep first failed 29 of its 540 single-pulse cases,
all OKAY answers that it placed after the fall from their timing, which
held only while the reset cleared the acknowledge. In the first of them the
core served a CTRL read at 1124.789 ns, before the fall at 1125.120 ns, and
the surviving acknowledge was seen at 1129.120 ns. The bench, again changed
by an engineer who did not write the fix, now places each service from the
answer back: in its zero-delay simulation the fabric answers at the third
``hclk`` edge after the serving ``clk`` edge, and no ``clk`` edge between the
first after a fall and the second after the rise can serve. Each OKAY is
then checked against the value that its place allows, and an OKAY with no
edge out of reset to serve it fails.

.. list-table:: Sweep on the final fix
   :header-rows: 1

   * - RTL
     - Single pulses
     - Double pulses
     - Stopped ``clk``
     - Other eleven runs
   * - Frozen
     - 41 of 540 failed
     - 32 of 96 failed
     - 17 of 36 failed
     - pass
   * - Final fix
     - 0 of 540 failed
     - 0 of 96 failed
     - 0 of 36 failed
     - pass

Scratch copies of the final fix with one part removed failed the sweep as
follows: the request synchronizer reset again, 10 cases; ``core_armed``
dropped from the serve condition, 67; the reset dropped from it, 28; the
fabric ending a raised request on the reset again, 45. Two removals pass
the sweep, and these are its known blind spots: the acknowledge cleared by
the reset again (row E6), since the zero-delay simulation always shows the
fabric the reset in the gap between the acknowledge's fall and the
refusal's rise, and a request raised while a refusal is still seen. Only
the reviewer's model with crossing delays covers E6. The bench also cannot
tell a write served before a pulse and undone from one never served, or
one served twice after a reset from one served once, and it was not run on
a gate netlist, where cell delays could move an answer by one ``hclk``
cycle. No second power-on can be started from the ports, so E7 has no
bench case.
