Top DRC run time
================

Sign-off counts 8,914 cells of the top's own on ``top-route-28``, under its
10,000, so every whole run and every release run of the top also runs the
kit's extra rules. Sign-off splits them into six decks and runs each flat on
one core over its own checked copy of the GDS. Four of them end within
17 minutes. The front-end deck (``extra0``: NW, PWB, Act, Gat, pSD, Cnt,
Seal and related rules) and the latch-up deck with LU.c and LU.c1
(``extra4``) had not ended after 4 h 51 min on this layout
(``clean-signoff-9``, ``top-release-8``).

We measured where the time goes in runs ``drc-time-1`` to ``drc-time-3``,
about 65 minutes of machine time on 11 cores.
``scripts/drc_deck_timing.py`` cuts boxes out of sign-off's checked copy of
``top-release-8`` (its drc folder, with the layout of commit ``4aa6ec7``),
counts the shapes of each cut-out on the layers that the two decks read,
measures the largest merged polygon of Activ, NWell and pSD, and runs both
decks exactly as sign-off's run wrote them (deck file and command line, with
only the input, report and top cell replaced) under a 30-minute cap.


Results
-------

The north band cut-outs start at the west end of the rows (x = 17.76 um) and
span the band from the partitions' top edge to the die edge (114.5 um).
Times are wall seconds on one core.

==============  ==================  ============  ========================  =========  ======
Cut-out         Size, um            Activ shapes  Largest merged Activ      Front-end  LU.c
                                                  (vertices, length um)     deck, s    deck, s
==============  ==================  ============  ========================  =========  ======
N200            200 x 114.5         31,248        1,672 / 200               11         11
N400            400 x 114.5         62,388        3,336 / 400               21         39
N800            800 x 114.5         121,166       6,672 / 800               48         175
N1600           1,600 x 114.5       239,984       13,336 / 1,600            130        782
N3200           3,200 x 114.5       454,766       25,382 / 3,200            401        >1800
NFULL           6,192.2 x 114.5     872,952       47,860 / 6,156            1,684      >1800
N800, deep      800 x 114.5         121,166       6,672 / 800               51         134
N800, no fill   800 x 114.5         1,928         144 / 72                  5          3
S800            800 x 115.5         123,538       6,672 / 800               50         182
CHANNEL         300 x 1,008         41,586        212 / 25                  13         5
CORNER          400 x 314.5         70,568        3,340 / 400               39         45
W1600           1,600 x 1,238       500,602       13,188 / 1,582            728        1,409
W3096           3,096 x 1,238       915,176       24,656 / 3,078            >1800      not run
Whole, no fill  6,192.2 x 1,238     136,526       364 / 220                 117        74
==============  ==================  ============  ========================  =========  ======

CHANNEL is the channel between ``u_partition0`` and ``u_partition1`` with
both partition edges and the shapes that the copy keeps of them. CORNER adds
the two partitions' north corners and 400 um of the north band. W1600 and
W3096 are the west quarter and the west half of the die at full height.
"No fill" removes the filler instances (``sg13g2_fill_1``, ``sg13g2_fill_2``)
before cutting.


Cause
-----

What grows is the merged tie active of the filler rows. The bands are mostly
filler, and each filler draws Activ under both rails. In a row of abutting
fillers these shapes merge into one polygon as long as the band, with 47,860
vertices over 6,156 um in the north band. Both decks slow down with that
length. LU.c grows by 3.5 to 4.5 times for each doubling (about the square of
the length), and the front-end deck by 2 to 4 times. The rest of the layout
counts for little:

* With the fillers removed, both decks end on the whole copy in 117 s and
  74 s.
* The partition shapes that the copy keeps add nothing measurable. CORNER,
  with two partition corners, runs as fast as N400 of the band alone.
* Deep mode instead of the written flat mode saves 23% on LU.c at 800 um and
  nothing on the front-end deck, so the one-core flat mode is not the cause.
* Both bands together cost more than their sum (W1600 against N1600 and
  S800), and the front-end deck passes 30 minutes on half the die (W3096)
  where one band of that length takes 401 s.

From the growth of LU.c, the north band alone would need about four hours,
and the whole copy, with two such bands, more than eight. That matches the
runs that never ended.

The fillers are the kit's own and stay. They keep the wells and ties of
every row continuous, as the kit expects of a row. Breaking the rows only to
shorten a check would not be a design fix, so the layout of ``4aa6ec7`` is
unchanged.


What follows
------------

* ``signoff/pending`` holds ``hcm_top:drc:run`` as a tool row with these
  figures. ``patience = 1`` in the top's configuration lets the two decks
  stop at sign-off's 180 minutes, since a longer wait decides nothing.
* ``make drc-windows-top`` stands in for sign-off's drc at the top. It runs
  the kit's main and extra decks on the merged GDS in overlapping windows
  (section Windowed DRC below).


Windowed DRC
------------

``make drc-windows-top`` runs the kit's DRC runner, unchanged and read from
the kit at run time, with the main rules and the extra rules and without the
density rules, which judge fill over a whole chip. It checks the merged top
GDS, with every partition drawn, in 124 windows. Each window core is 200 x
309.61 um (a quarter of the die height), and the window adds a 55 um border,
clipped to the die. The windows run eight at a time on one thread each, so
eight cores are busy. A marker counts only when the centre of its box lies
in its own window's core. Markers inside the kit's SRAMs are listed apart,
since sign-off checks those macros as black boxes.

The border comes from the longest reach of a rule on the layers that the
design draws. That is TM2.bR of the main deck's TopMetal2 table, a 5 um
space along a parallel run of more than 50 um, so 55 um. The next longest
are Slt.c of the extra deck (30 um) and LU.a and LU.b (20 um). Rules that
reach further (LBE, GatPoly no-fill, Passiv, dfpad, EdgeSeal, MIM and TRANS,
up to 1,500 um) read only layers that the design does not draw, and the run
fails if one of them is drawn. With a 55 um border every shape within reach
of a core point lies inside the window, and the pieces that the cut makes
lie at least 55 um from the core. Their markers, 1,000 to 9,300 per window,
land outside the core and are not counted.

The windows run flat. A deep report names each cell once with one example
placement, so a marker in a cell placed many times could not be put in its
core. Flat was also faster on the trial windows: 184 s against 251 s on a
north band window, and 397 s against 566 s on a window over an SRAM (run
``drc-windows-trial-3``).

Every rule that sign-off's own drc run declares must be in every window's
report. The declared set comes from sign-off's run folder, from the decks it
wrote and the reports of the decks that ended, and is read once both runs
have ended. The check fails on a missed rule, on a window that reaches its
30-minute cap, on a runner crash, and on a missing, unreadable or empty
report.

Trial run ``drc-windows-trial-2`` checked 16 windows of the release GDS,
eight at a time: 292 to 519 s each, no marker counted. The ten
windows over the 512x64 SRAM of ``u_partition0`` together set apart exactly
the 1,024 Metal1 pin shapes off the 5 nm grid that the kit's runner had
found inside that SRAM, so no marker was lost or counted twice at a core
edge. Fitted against window and SRAM area, all 124 windows take about
90 minutes on eight cores.

``make drc-windows-bad`` cuts one 60 um window among the top-level cells of
the north band. The untouched copy passes (no marker in its core, 2,163
outside it). The copy with the VDD rail tie removed over 60 um, whose middle
20 um holds P+ Activ in the same NWell, fails with 11 LU.a markers. The copy
with a 0.05 x 2 um Metal2 sliver fails with M2.a and M2.d. An empty
sign-off folder, an unreadable report, a 40 um border, a 20 s cap, a crashed
runner and a declared rule that no window runs each fail the run as well.

A weakness remains. Rules that select whole polygons or nets, such as the
interacting and covering selections and the net-based NWell spacing NW.b1,
see only the window's piece of a polygon that the window cuts. A split net
can only add markers, but a cut polygon could in principle hide one. We have
not shown it either way beyond every window giving no marker in its core.


Whole run
---------

In ``clean-signoff-10`` the windows ran beside sign-off's whole run and
release run of the top and took 1 h 42 min on eight cores, 200 to 625 s a
window (48,206 window-seconds in all). Every window ran all 862 rules that
sign-off's run declares. No marker lay in a core. The 4,096 Metal1 pin
shapes off the 5 nm grid inside the four 512x64 SRAMs, 1,024 in each, were
listed apart.

Sign-off's own drc in that run stopped at 180 minutes on the front-end and
latch-up decks, as planned, and its open item is the row
``hcm_top:drc:run``. The main rules' report marked M2.a and M2.b four times
each again, the rows of the Metal2 patch, which stay while a run marks
them. The release run ``top-release-9`` stopped the same way and failed on
that one item.
