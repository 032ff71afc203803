Integration notes
=================

Fandango-PFE is delivered as a hard block, one instance per DDR5 channel,
placed beside the channel's scheduler with its south edge facing the
scheduler and the read-data path. These notes are for the engineers who place
it in the memory controller.

Views
-----

``make views`` writes the hand-off views of the three revisions from their
final databases: the first stepping's under ``build/views/fandango``, the
second stepping's under ``build/views/fandango_eco`` and the third
revision's under ``build/views/fandango_eco2``. Nothing of these is
committed. Every run empties the folder and writes each view again, and a
missing database, a failing tool or an empty file stops it. The cell is
``fandango`` in all three, so that one set of views replaces another at the
top.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made by
   * - Layout
     - ``fandango.gds``
     - a copy of the stepping's final GDS
   * - Abstract
     - ``fandango.lef``
     - ``write_abstract_lef`` on the final database
   * - Timing models, SS and FF
     - ``fandango_ss.lib``, ``fandango_ff.lib``
     - ``write_timing_model``, one OpenROAD session for each corner
   * - Gate netlist
     - ``fandango.v``
     - ``write_verilog -include_pwr_gnd``, without taps and filler cells
   * - Parasitics, SS and FF
     - ``fandango_ss.spef``, ``fandango_ff.spef``
     - ``extract_parasitics`` with the platform's rules
   * - Constraints, functional and shift modes
     - ``fandango_func.sdc``, ``fandango_shift.sdc``
     - ``write_sdc`` after reading the stepping's own constraints

The abstract gives the signal pins on M5 and M7 and the M9 straps as the
``VDD`` and ``VSS`` pins. Its size is the die, 292.14 by 146.07 um.

Each timing model is written in a session that loads only its corner's cell
libraries (with the macros' typical views), the final database and the
extracted parasitics. With both corners loaded in one session, the fast model
is given the slow clock-to-output (397.7 ps on average over the ``clk``
outputs of run r07, against 239.9 ps written alone and 400.1 ps at SS), which
hides hold misses at the top. Clocks are propagated, so every arc counts the
block's own clock insertion, and each clock pin carries that insertion as a
clock tree path.

The models are written from the functional constraints with the
``set_driving_cell`` lines taken out, because ``write_timing_model`` adds the
delay of an input's driving cell to every arc from that input, the clock ports
included. The driver then counts twice at the top, once in the model and once
in the top's own netlist. On run r07 the FF model written with the driving
cells had 12.2 ps more clock insertion at ``clk``, and every hold value at
``clk`` 9.0 to 10.0 ps higher. Scan enable is left free, as in the flow, so
that the scan ports have their arcs too. Test mode stays at 0.

Note that the models hold no derate and no clock uncertainty.
``write_timing_model`` sets the derates aside while it measures, and on run
r07's placed database a model written with the 5% derates and one written
without them came out identical. The top applies its own derates and
uncertainty to the block's arcs, and the extra 5% that the block's constraints
give the SRAM macros is not in the models. The supply ports, which the tool
writes as plain inputs, are rewritten as ``pg_pin`` groups with a voltage map,
as in the kit's cell libraries.

The netlist keeps the supply pins, so that a top that runs LVS with the block
flattened sees the supply connection of every cell and macro. Taps and filler
cells are left out, since they have no logic function.

The platform's extraction rules hold one corner, so the SS and FF parasitics
are the same file. On run r07 the extraction equals the flow's
``6_final.spef`` apart from its date line.

The constraints are those of the stepping as OpenSTA writes them after reading
them on the extracted database with both corners loaded. Each port budget then
names its reference register (the register nearest the mean clock arrival),
and the files need no helper script, where the constraint files themselves
source the sign-off's port-budget script.

The second stepping differs from the first in two ways only:

* the ``fill_`` and ``dmd_`` groups trade places at the east end of the south
  edge, so those pins move in the abstract and the layout;
* the ``dmd_`` inputs have a budget of 610 ps outside and the ``rsp_`` outputs
  555 ps, against 445 ps in the first stepping (*Fandango-PFE
  specification*, section Timing budgets).

The cell, the pin names and directions, the size, the clocks and every other
constraint are the same.

The third revision is a logic change inside the block, made on the second
stepping's routed database (*Fandango-PFE specification*, section Register
handshake across a core reset, and *Fandango-PFE interface*, section Reset). Its pins, size,
clocks and constraints are the second stepping's, so its abstract, its
constraints and its port budgets must equal the second stepping's; only the
netlist, the parasitics, the layout and the timing values of the models
differ. What changes for the neighbour is behaviour, not views: a pulse on
``rst_n`` of any width no longer needs four ``hclk`` cycles, since a CTRL write
answered ERROR never reaches CTRL. The first and second steppings keep the
four-cycle rule as their erratum.

.. list-table::
   :header-rows: 1

   * - Revision
     - Views
     - Differs from the one before in
   * - first stepping
     - ``build/views/fandango``
     - (base)
   * - second stepping
     - ``build/views/fandango_eco``
     - ``fill_`` and ``dmd_`` pins on the south edge; ``dmd_`` and ``rsp_``
       budgets
   * - third revision
     - ``build/views/fandango_eco2``
     - netlist, parasitics and timing values only; the core reset handshake

``make views`` ends with a check of each stepping's views
(``tests/views_check.py``). It requires the pins of the abstract to equal the
ports of the netlist, the pins of both timing models and the ports of the
parasitics, the supply pins to be the M9 straps, the size to equal the die,
the layout to lie inside it and the constraints to name only existing ports.
Every clock-to-output arc of the fast model must be at most 80% of the slow
one's. On run r07 the largest ratio was 64%, and a fast model written with
both corners loaded came out at 99%. The second stepping's views are then
compared with the first's, and any difference beyond the two above fails; the
third revision's are compared with the second stepping's, and any moved pin or
changed budget fails (``--unchanged``). ``make views_check-fault`` breaks a
linked copy of the views in nine ways and requires the check to catch each,
the ninth a ``dmd_`` budget that the comparison with ``--unchanged`` must
refuse.

The first trial of the views used copies of run r07's final database, GDS and SPEF. The
second stepping's database was not built yet, so the same r07 copies stood in
for it, read with the second stepping's own constraints (``make views
BASE_DIR=... ECO_DIR=... NUM_THREADS=4``). Both sets passed the check, and the
comparison reported 43 ``dmd_`` input budgets raised from 445 to 610 ps and
525 ``rsp_`` output budgets from 445 to 555 ps, with nothing else changed. The
whole target took 9.7 minutes, about 4.5 for each stepping.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Peak memory (GB)
   * - extraction
     - 28
     - 0.6
   * - abstract and netlist
     - 17
     - 0.9
   * - timing model, SS
     - 52
     - 1.6
   * - timing model, FF
     - 55
     - 1.6
   * - constraints, functional
     - 60
     - 2.3
   * - constraints, shift
     - 58
     - 2.2

The times are those of the first stepping at four threads. The moved pins were
tried on a second stand-in, an abstract with the pins placed from the second
stepping's pin file on r07's floorplan, which gave 554 ``fill_`` and 44
``dmd_`` pins moved and passed. Note that the second stepping's functional
constraints source the first stepping's file, so the timing models inline
every sourced project file before the driving cells are taken out, and any
driving cell that still arrives stops the session. Since release 1.2
(run r15), ``make signoff`` writes and checks the views of each revision that
it builds from its own final database.

Pins
----

Every wide interface is on the south edge, in the order of the neighbour's
pin list (``flow/pins/south_stepping1.txt``, west to east). AHB-Lite, clocks,
resets and scan are on the west edge (``flow/pins/west.txt``, south to
north). Pins are on M5 and M7, alternating. M8 and M9 carry only the supply
mesh; the M9 straps are the block's power pins.

The second stepping moves the fill group to the east end of the south edge
and the demand group into its place (``flow/pins/south_stepping2.txt``).
Bit order inside each group does not change.

Clocks and resets
-----------------

``clk`` (900 MHz) and ``hclk`` (400 MHz) are asynchronous to each other, and
the block synchronizes every crossing inside. The port budgets assume the
clock reaches the block's registers at their mean arrival; the Liberty views
give the arrival at the ports. ``rst_n`` is the channel reset and must be
shared with the scheduler and the read-data path, which discard outstanding
prefetch reads when it is asserted. ``hresetn`` may be asserted alone while
``clk`` runs at more than half of ``hclk``'s frequency, and it must be
released just after a rising edge of ``hclk``, as AHB-Lite asks (it has the
AHB inputs' 1.25 ns budget).

Neighbour rules
---------------

The scheduler must keep three rules of the interface document:

* a precharge accepted at edge P is advance notice, and every prefetch
  command accepted up to edge P+1 is served before the row closes;
* a prefetch read accepted after the edge that accepted a demand write to the
  same line returns the written data;
* exactly one fill returns for each accepted command, with its slot, and none
  for a command accepted before a reset.

Power
-----

The IR-drop limit of 2% per rail is shared between the levels, since their
drops add. The block's own static drop, measured with the supply fed at its
M9 straps, is given in the README's table of results; the grid of the level
above gets the rest of the 2%.
