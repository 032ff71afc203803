Run r19: release 2.1, the AHB slave served from the first hclk edge after hresetn
=================================================================================

Cause and fix
-------------

The AHB slave's bus logic was reset by a ``reset_sync`` on ``hresetn``,
which released on the second ``hclk`` edge after the pin. AHB-Lite releases
``HRESETn`` just after a rising edge, and a master may start a transfer at
the next edge. Address phases at the first two edges after the release
were not decoded, and the output masks of the reset ended their data phases
at once: a CTRL read or a counter read answered OKAY with the previous
access's read data, and a CTRL write was lost. All three revisions had it.

The fix (commit fe1d24e) samples ``hresetn`` at every ``hclk`` edge as a
synchronous reset and removes the synchronizer, so the slave decodes the
address phase at the first edge after the release. A reset can still drop a
request that the core answers up to three ``clk`` edges later. The first
request after a reset therefore waits until the eighth ``hclk`` edge after
the reset's last edge, and the request's address and write data are loaded
only as it rises, from registers that hold the address phase meanwhile.
``hresetn`` alone then needs ``clk`` above half of ``hclk``'s frequency
(interface, section Reset). ``hresetn`` gets the AHB inputs' 1.25 ns input
budget, its reset crossing entry goes, and the third revision's patch is
rewritten on the new file, with a refusal seen before the first request
after a fabric reset left to the same wait.

The fabric reset run of the bench now checks a CTRL read, a CTRL write and a
counter read at the first and at the second edge after the release, and two
runt pulses that no edge samples (commit 500c4c9). On the RTL before the fix
it fails 7 checks:

::

   BENCH FAIL fabric_reset cycle 1230: read of CTRL at hclk edge 1 after hresetn rose gave 00000135 after 0 wait states, expected 00000001
   BENCH FAIL fabric_reset cycle 1280: CTRL reads 00000001 after the write of 00000051 to CTRL at hclk edge 1 after hresetn rose, 00000001 before it
   BENCH FAIL fabric_reset cycle 1464: COUNT0 read across a runt hresetn pulse gave 00000061 after 1 wait states, expected 00000135
   BENCH FAIL fabric_reset: 7 failures

On the fixed RTL every run passes, on the first stepping's and on the third
revision's bench and RTL alike.

How the release was built
-------------------------

The build folder of the project's checkout was empty at the start. ``make
final NUM_THREADS=8`` built the first stepping at fe1d24e from 18:16 to
20:08 (112 min). ``make signoff NUM_THREADS=8 SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record`` then ran at 500c4c9 from 20:08 to 23:08 (3 h). It found
the first stepping up to date, since the commit between changes only the
bench, its patch and documents, and built the second stepping and the
third revision (at its pinned four threads) on it. All three sign-offs ran
with ``--record``, so ``runs/signoff.csv`` now holds r19's figures and
``record`` compared nothing.

The first stepping's sign-off in ``make signoff`` failed one item:

::

   FAIL  sdc          20 of 21 items passed, 872 s
           fail input_delay/func: hresetn: no [[timing.port]] gives input_ns (the SDC has [0, 1.25] ns against the mean clock arrival at SS)

Commit 491ab36 adds that entry to the three sign-off configurations,
ahead of the second and third revisions' sign-offs in the same run. The
first stepping's sign-off was run again by hand on the same database
(``signoff run signoff/fandango.toml -j 6 --record``) and passed. The
closing summary of ``make signoff`` therefore counts that one step as
failed (``runs/excerpts/r19_make_signoff.txt``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First stepping, r17; r19
     - Second stepping, r17; r19
     - Third revision, r17; r19
   * - Verdict
     - PASS; PASS (second run)
     - OPEN; OPEN
     - OPEN; OPEN
   * - Setup at SS; hold at FF (ps)
     - +13.2, +9.0; +4.7, +7.4
     - +11.5, +9.0; +18.3, +7.4
     - +10.5, +7.7; +15.6, +7.5
   * - Synthesized cells
     - 46,263; 46,339
     - same netlist
     - 46,245; 46,492 (reference netlist)
   * - Cells added, resized, moved, removed (``frozen``)
     - n/a
     - 75, 90, 48, 0; 87, 112, 57, 0
     - 63, 1, 0, 45; 58, 0, 0, 44
   * - Nets rerouted (``frozen``)
     - n/a
     - 32,621; 31,845
     - 31,515; 31,205
   * - Core clock insertion; skew (clock report, ps)
     - 254.0, 50.3; 241.1, 51.3
     - 250.4, 46.8; 242.7, 55.5
     - 250.9, 47.0; 242.2, 54.8
   * - SLVT share
     - 2.05%; 2.53%
     - 2.24%; 2.78%
     - 2.24%; 2.78%
   * - Drop on VDD; power
     - 12.4 mV, 100.93 mW; 12.5 mV, 100.78 mW
     - 12.4 mV, 100.99 mW; 12.5 mV, 100.84 mW
     - 12.4 mV, 101.00 mW; 12.5 mV, 100.85 mW
   * - Coverage; mutants
     - 98.7%, 97.8%; 98.7%, 97.8%; 30 of 30 and 20 of 20 both
     - same RTL and bench
     - 98.7%, 97.8%; 100% and 100%, both releases (patched RTL and bench)

The first stepping's worst setup path is a write-mask input of a footprint
SRAM (``track_line[4]`` to ``u_footprint_lo``), an estimate since the SRAM
views are typical only; the AHB slave's paths are not among the worst. The
route stage's global route ended with no overflow (M2 demand 215,869 of
715,146, total 1,042,878; ``runs/excerpts/r19_worst_paths_congestion.txt``).
The own checks of the first and second steppings passed: floorplan and scan
targets (16 chains of 553 to 552 flops and a fabric chain of 59, four reset
synchronizer flops out of the chains), scan shift, clock report, SLVT share,
the ``dmd_`` input timing (+20.9 ps on the second stepping) and the views.
On the third revision the same checks passed with the second stepping's pin
order (chains 0 and 15 now 555 and 61 flops, ``dmd_`` inputs +19.8 ps),
the sweep failed 90 of 672 cases on the frozen RTL as before, and the logic
check and four rule faults stopped as expected
(``runs/excerpts/r19_eco2_own_checks.txt``). The third revision's layout ECO
took 84 min at four threads, 68 min of it in the whole-design route. Its
sign-off ``crossings`` passed with the refusal synchronizer and no entry
for ``hresetn``, which is now a timed input.

What was not checked
--------------------

- The release was built on this machine only (run r11 for the open machine
  difference).
- No bench run drives ``clk`` below the rated 900 MHz after a fabric reset,
  so the stated bound on ``clk`` for ``hresetn`` alone rests on the edge count
  in the interface, not on a run.
- A runt pulse on ``hresetn`` that ends close to an ``hclk`` edge breaks the
  input's setup or hold, as for any AHB input; the bench's runts lie
  clear of the edges.
- Sign-off's notes are those of r10 (README, What sign-off leaves out).
