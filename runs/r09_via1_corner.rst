Run r09: via-1 corner spacing, trial on r08's databases
======================================================

Release run r08 failed sign-off's ``drc`` in both revisions on one marker of
rule V1.S.2 at (100.11, 17.99) um::

  fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1
  instances—both with a 5 nm M2 end-cap : 23nm' at (100.11, 17.99) in
  fandango; stock blocks have none

Diagnosis
---------

The marker box (``drc/violations.txt`` of r08's sign-off) runs from
(100.112, 17.977) to (100.116, 18.005) um. Read from r08's final database
and GDS, the two cuts are:

- a via-1 cut of the clock gate clone ``_80462__clone64`` (ICGx8DC, placed
  R0 at (99.846, 17.82) um), part of its ``CLK`` pin in the cell's own
  layout, at (100.094, 17.964) to (100.112, 17.982) um;
- a router cut (VIA12) on the same pin's M1 shape, net
  ``clknet_leaf_65_clk``, at (100.116, 18.000) to (100.134, 18.018) um.

They stand 4 nm apart in x and 18 nm in y, 18.4 nm corner to corner. The
router's technology LEF gives via 1 a single spacing of 18 nm, which the
pair meets, so the router could not see the rule. Router cuts stand on the
routing grid, where diagonal neighbours are 25.5 nm apart; the cell's cut
is off that grid. The second stepping's detailed route routes the whole
design again from the guides and put the same cut at the same place.

``flow/cut_keepout.py`` reads every router via-1 cut of a database and
every via-1 cut in the cells' layouts (pins and obstructions of each
master's LEF, placed by the instance's transform). On r08's final databases
it found 176,019 router cuts and exactly one pair under 23 nm in each
revision, the marked one. Under 30 nm it found 1,911 pairs, all of them at
25.5 nm: diagonal neighbours on the grid, which have M2 end-caps and which
the deck did not mark in any sampled window. The script's ``clear`` mode
stopped with ``[ERROR FLW-0140] 1 router via-1 cuts are still within 23 nm
of another cut`` and exit status 1 on both r08 databases.

Fix
---

A stage after the repair stage, ``5_4_cuts``, in the base flow, and a step
after the detailed route, ``4_cuts``, in the second stepping (commit
2932fee): each router cut under 23 nm from another cut gets a via-1 routing
obstruction 5 nm wider than the cell's cut, every signal wire is removed,
the design is routed again from the guides of the last global route, the
obstructions are removed and the cuts are read again. The second
stepping's detailed route starts with the base's keepouts.

A first try removed the wires of the one net at the pair only. The detailed
router then stopped 6 minutes in with ``[ERROR DRT-1231] Pin
bank_row\[947\]$_DFF_P_/D does not have access point``, on a net that had
not been touched, as the repair stage had found in run r06. The stage
therefore routes the whole design again, as the repair stage does.

Result on r08's repaired database
---------------------------------

The stage ran on a copy of r08's ``5_3_repair.odb`` at 8 threads (29 min,
12.4 GB), then fill and final: one keepout, 58,132 nets routed again, and
0 pairs left. The router's violation counts by iteration were 23,425,
3,486, 2,615, 56, 7, 7 and 0, against r08's repair stage's 23,425, 3,486,
2,615, 55, 7, 7 and 0: the keepout changed the route only in the fourth
iteration's repairs. Every final report
(timing, arrivals, skew, area, cells, Vt mix, summary) is byte-equal to
r08's. Sign-off of that database (``signoff run``, 15 min at 7 cores):
``drc`` found no V1.S.2 marker; the check failed only because the pending
row of the rule now matched nothing (``nothing fails under the pending row
fandango:drc:rule/V1.S.2: remove the row``). Every other check passed,
setup +13.2 ps, hold +9.03 ps, power 100.93 mW, as in r08. The pending rows
were removed (commit 5428684).

Second stepping on the trial base
---------------------------------

``make eco`` ran on the trial's final database at 8 threads (commit 2932fee):
its detailed route started with the base's one keepout (30 min), and the
via-1 step then read 176,167 router cuts and found no pair under 23 nm, so
it routed nothing. The interface report and the final timing, arrival and
skew reports are byte-equal to r08's second stepping. Sign-off of that
database at commit 5428684 (``signoff run signoff/fandango_eco.toml``,
16 min at 7 cores): ``SIGNOFF PASS fandango_eco: 29 passed; not
applicable: lock, antenna, rebuilt, levels, faults``, with ``drc`` passing,
``frozen`` unchanged (clock tree, outline, ports, other pins, logic),
changed-cell share 0.358%, setup +19.4 ps, hold +7.1 ps.

Probe: another draw of the deck's windows
-----------------------------------------

Sign-off's ``drc`` runs the deck on 90 of the die's 450 windows. A run with
``--only drc --seed 2`` on the trial's first stepping (10 min at 6 cores)
ran it on another draw of 90 windows and passed: no marker outside the
rules that stock blocks break too. How far the two draws overlap was not
read.

The trial's folder is a checkout outside the repository, so ``lock`` was
N/A in these runs. These databases are not the release's: the release run
r10 builds both revisions again from an empty folder.
