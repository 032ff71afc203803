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
