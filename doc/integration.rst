Integration notes
=================

Fandango-PFE is delivered as a hard block, one instance per DDR5 channel,
placed beside the channel's scheduler with its south edge facing the
scheduler and the read-data path. These notes are for the engineers who place
it in the memory controller.

Views
-----

``make views`` writes the hand-off views under ``build/views``: GDS, LEF
abstract, Liberty timing views at the slow and fast corners (one session a
corner), the routed netlist, SPEF at each corner and the SDC of each mode.
Nothing of these is committed; each rebuilds from the checkout.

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
prefetch reads when it is asserted. ``hresetn`` may be asserted alone.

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
