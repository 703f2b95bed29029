Sambava-HCM integration
=======================

Sambava-HCM goes into the readout column as one hard block, ``hcm_top``, a
5:1 strip with the hit finder on its north side and the packer on its south
side. It holds four copies of the hardened partition ``hcm_partition`` and
runs on one clock, ``clk``, at 117.5 MHz.

These notes describe release 1.1 on the layouts of runs ``top-route-28``
(top) and ``partition-route-6`` (partition), see *Runs*. Each figure names
the run that made it. Figures of the top's sign-off come from run
``top-figures-4``, which ran every check but DRC and faults on
``top-route-28``, and those of the partition's sign-off from its whole run on
``partition-route-6``, which gave SIGNOFF PASS. Flat timing across both
levels was made with ``make flat-timing`` on ``top-route-28``. The release
1.0 figures (layouts ``top-route-5`` and ``partition-route-5``, run
``clean-signoff-3``) are in these notes as they stood at commit ``e3fa69d``.


Outline and placement
---------------------

The outline is 6,192.2 x 1,238.44 um with its origin (0, 0) at the
south-west corner. The strip is meant to be placed R0, so that its north
edge faces the hit finder. The rows of the core run from x = 17.76 to
6,174.24 um and from y = 18.9 to 1,220.94 um (run ``top-route-28``).

The four partitions sit in one row, west to east, all R0. Each is
1,516.8 x 1,008.44 um, and the pitch is 1,546.56 um.

=================  ============================  ===========  ==================
Instance           Origin (x, y), um             Orientation  Run
=================  ============================  ===========  ==================
``u_partition0``   17.76, 115.5                  R0           ``top-route-28``
``u_partition1``   1,564.32, 115.5               R0           ``top-route-28``
``u_partition2``   3,110.88, 115.5               R0           ``top-route-28``
``u_partition3``   4,657.44, 115.5               R0           ``top-route-28``
=================  ============================  ===========  ==================

The channels between the partitions are 29.76 um wide, the south band is
96.6 um high and the north band 97.0 um (level figures of ``top-route-28``).


What the strip blocks
---------------------

The strip routes its signals on Metal2 to TopMetal1 and its clock on Metal2
to TopMetal2. Metal1 carries the cell rails, and TopMetal1 and TopMetal2
carry the supply grid. Inside the partitions, Metal1 to TopMetal1 are
blocked over the whole partition outline (partition abstract of
``partition-route-6``). Over the partitions the router is kept off
TopMetal2, which carries only the top's supply straps there, so every wire
of the top lies in its bands and channels. Every routing layer of the kit is
therefore in use over the strip, and it offers the parent no channel across
it.

=============  ==================  ==============  ===========================
Layer          Routed wire, um     Clock, um       Run
=============  ==================  ==============  ===========================
Metal2         144,693             11,112          ``top-route-28``
Metal3         759,098             16,080          ``top-route-28``
Metal4         134,763             25,215          ``top-route-28``
Metal5         899,606             96,636          ``top-route-28``
TopMetal1      4,157               4,130           ``top-route-28``
TopMetal2      9,874               9,874           ``top-route-28``
=============  ==================  ==============  ===========================

The top's own abstract is written by ``make handoff``. The abstract writer
blocks every occupied layer over the whole outline, so the parent should plan
on an obstruction from Metal1 to TopMetal2 over the full
6,192.2 x 1,238.44 um.

The strip keeps its cells and its supply grid off the edge of the outline.
Only the signal pins and the wires that reach them cross this margin.

=====  =================  ==================  ==================
Edge   Nearest cell, um   Nearest supply, um  Run
=====  =================  ==================  ==================
west   17.76              17.76               ``top-route-28``
east   17.96              17.96               ``top-route-28``
south  18.90              18.27               ``top-route-28``
north  17.50              16.87               ``top-route-28``
=====  =================  ==================  ==================

The cells nearest the west and east edges are the outer partitions, and the
supply shapes there are the ends of the TopMetal2 straps. On the north and
south edges the nearest cells are pin buffers, and the supply shapes are the
ends of the upright TopMetal1 straps. ``make handoff`` measures these margins
on the final database (``edges/hcm_top_edges.csv``, the partition's own in
``edges/hcm_partition_edges.csv``). The figures above come from its margin
step on the final database of ``top-route-28`` and equal those that run
``handoff-1`` read from ``top-route-5``.

The strip needs no placement halo of its own, because the margin above is
inside its outline. The parent must leave routing room for its buses outside
the north and south edges, where the pins sit on Metal2 in the middle third,
outside the west edge for the twelve Metal3 pins, and at the west and east
ends of the TopMetal2 straps (see Power).


Pins
----

Every signal pin is a 0.2 um wide, 0.72 um deep shape on the die edge.
Positions are pin centres, along the north and south edges from the die's
west edge and along the west edge from its south edge. The full orders are
in the committed files:

* ``pins/hcm_top_north.csv``, the north edge (hit finder);
* ``pins/hcm_top_south.csv``, the south edge (packer);
* ``pins/hcm_top_west.csv``, the west edge (clock, reset and scan);
* ``pins/hcm_partition.csv``, the partition's own pins, the same for all four
  copies.

Each file states in its first line the database that it was written from.
``make handoff`` writes them again from the final databases and stops if any
differs from the committed copy (``make pin-orders`` does the compare alone).
The top's pins keep the positions handed off with release 1.0, and the four
files equal the orders of ``top-route-28`` and ``partition-route-6``. The
spans and positions below are read from the committed files.

The north and south pins lie in the middle third of the strip. The U and V
pins interleave over the whole third, and within a bus the bits follow the
placer's order rather than bit order, so the neighbours must take positions
from the files. The only fixed group is the ``hit_c_ready`` feedthrough:
``hit_c_valid``, ``hit_c_data[35]`` to ``hit_c_data[39]`` and ``hit_c_ready``
sit side by side in that order, west to east, at 3,039.84 to 3,045.60 um.

===============================  =====  ====  ======================  ======  ================
Bus (valid, data and ready)      Edge   Pins  Span, um                Layer   Run
===============================  =====  ====  ======================  ======  ================
U hits, ``hit_u_*``              north  42    2,551.20 to 4,127.52    Metal2  ``top-route-28``
V hits, ``hit_v_*``              north  42    2,064.48 to 4,122.72    Metal2  ``top-route-28``
collection hits, ``hit_c_*``     north  42    2,948.64 to 3,296.16    Metal2  ``top-route-28``
results, ``trip_*``              south  66    2,064.48 to 2,928.48    Metal2  ``top-route-28``
===============================  =====  ====  ======================  ======  ================

The west edge carries the clock, reset and scan pins beside the north band,
all on Metal3 (run ``top-route-28``).

===================  =========  ===========================
Pin                  Dir        Position from south, um
===================  =========  ===========================
``scan_in[0..3]``    in         1,134.42 to 1,136.94
``scan_out[0..3]``   out        1,137.78 to 1,140.30
``scan_mode``        in         1,141.14
``rst_n``            in         1,141.98
``scan_en``          in         1,142.82
``clk``              in         1,171.38
===================  =========  ===========================

The partition's 198 pins sit in the centre gaps of its north edge (132 pins,
x = 727.20 to 790.08 um) and south edge (66 pins, 743.04 to 774.24 um),
alternating between Metal2 and Metal4 on a 0.48 um pitch (run
``partition-route-9``).


External delays
---------------

Each neighbour must meet the delays below outside the strip. They count from
the strip's reference clock arrival (see Clock), and every minimum delay is
0 ns. We closed the strip with an ``sg13g2_buf_4`` driving each input and
15 fF on each output. Most outputs are driven by an ``sg13g2_buf_1``, among
them every ``trip_*`` output (run ``top-route-28``), so a long wire on the
parent's side needs a buffer near the pin.

===================================  =====  ==========  ===========================  =========
Ports                                Edge   Neighbour   Outside the strip            Mode
===================================  =====  ==========  ===========================  =========
``hit_*_valid``, ``hit_*_data``      north  hit finder  3.4 ns input delay           both
``hit_*_ready``                      north  hit finder  3.4 ns output delay          both
``trip_valid``, ``trip_data``        south  packer      3.8 ns output delay          both
``trip_ready``                       south  packer      3.8 ns input delay           both
``scan_in``                          west   tester      8 ns of 40 ns, input         shift
``scan_out``                         west   tester      8 ns of 40 ns, output        shift
``rst_n``                            west   reset       asynchronous                 both
``scan_en``, ``scan_mode``           west   tester      static, low in function      both
===================================  =====  ==========  ===========================  =========

``hit_c_ready`` also depends on ``hit_c_valid`` and ``hit_c_data[39:35]`` in
the same cycle, so the hit finder sees a path through the strip that has
about 1.46 ns inside it (*Sambava-HCM plan*, section "Latency and
throughput"). Every other output comes from a register.

``trip_ready`` goes only to the output register and the skid register behind
it (*Sambava-HCM interface*, section "Result stream"). Its worst path, into
``u_merge.trip_data[19]``, reads +0.813 ns at the slow corner in sign-off of
``top-figures-4``, and the ``hit_c_ready`` feedthrough from
``hit_c_data[35]`` reads +0.684 ns.


Clock
-----

``clk`` enters on the west edge and drives the root of a trunk along the
north band. The trunk is a balanced binary tree with one ``sg13g2_buf_16``
per level. The root repeater sits at the west end of the band, the centre
repeater at x of about 3,087 um, the quarter repeaters at about 1,540 and
4,633 um, and a tap repeater above each partition clock pin, at about 767,
2,314, 3,860 and 5,407 um. Each tap drives two more ``sg13g2_buf_16``, one
for the partition clock pin alone and one for the tree of the top's
registers nearest that tap. Two ``sg13g2_buf_4`` delay stages follow the
partition buffer at every tap, and four and one follow the register buffers
at the taps above ``u_partition0`` and ``u_partition1``, to balance the
partitions against the top's registers. The clock thus reaches every
partition pin through five repeaters and two delay stages, against sixteen
repeaters on the release 1.0 trunk, which had one every 400 um. The 136
registers of the merge output stage hang together from the tap above
``u_partition1`` (run ``top-route-28``).

The four nets from the root down to the taps carry the non-default rule
``clock_trunk``. They run on TopMetal2 in the 16 um gaps between the supply
straps of the north band and drop to their repeaters on TopMetal1. The
global router cannot fit that rule between the TopMetal2 straps, so the rule
is taken off for global routing and put back before the detailed routes
(record *Clock trunk on TopMetal2*). Every trunk net then runs mostly on
TopMetal2 (run ``top-route-28``):

===============================  ==================  ========  =========  =========  ======
Net                              Drives              Wire, mm  TopMetal2  TopMetal1  Metal5
===============================  ==================  ========  =========  =========  ======
``clk_trunk_root_output``        centre repeater     3.30      2.75       0.44       0.10
``clk_trunk_west_1_output``      quarter repeaters   3.31      2.51       0.61       0.19
``clk_trunk_quarter0_1_output``  taps 0 and 1        1.77      1.20       0.46       0.11
``clk_trunk_quarter1_1_output``  taps 2 and 3        1.57      1.55       0.02       0.00
===============================  ==================  ========  =========  =========  ======

Metal2 to Metal4 carry less than 4 um of each net, at the repeater pins.
Away from the drops, the router leaves TopMetal2 in pieces of 30 um or less
on TopMetal1 and Metal5, over the last 0.5 mm of the root net before the
centre repeater (x = 2,576 to 3,086 um), over the last 0.8 mm of the centre
net before the east quarter repeater (x = 3,857 to 4,637 um) and along
about a third of the west quarter net. The east quarter net leaves
TopMetal2 only for its drops. Every wire of the trunk lies in the north
band. The slew at the partition clock pins is 0.104 to 0.109 ns at the slow
corner and 0.042 to 0.044 ns at the fast corner, where the last delay stage
drives each pin (``make flat-timing`` on ``top-route-28``).

The insertion delay below is the arrival at the registers, counted from the
``clk`` pin, from flat timing over both levels with the sign-off parasitics
(``make flat-timing`` on ``top-route-28``). Function and shift give the
same figures. Flat timing does not run the typical corner, so its row holds
only the mean from sign-off's clock report of ``top-figures-4``. The mean is
that of the top's 2,469 registers, and earliest, latest and spread cover
every register of both levels.

=======  ================  ==================  ================  ===================
Corner   Earliest, ns      Mean, top, ns       Latest, ns        Spread, ns
=======  ================  ==================  ================  ===================
slow     2.771             2.919               3.134             0.363
typical  not written       1.844 (sign-off)    not written       not written
fast     1.128             1.243               1.359             0.231
=======  ================  ==================  ================  ===================

The external delays count from the mean clock arrival at the top's own
registers, which sign-off's clock report of ``top-figures-4`` puts at
2.918 ns slow, 1.844 ns typical and 1.243 ns fast, within 1 ps of flat
timing. The parent must clock the port registers of the hit finder and the
packer at this latency after the ``clk`` pin. The top's port registers lie
within 0.145 ns of the mean in both modes, against the 0.5 ns (function) and
1.2 ns (shift) that sign-off allows (sign-off of ``top-figures-4``, slow
corner).

Inside the strip the top's own registers hold both the earliest and the
latest arrival, so they spread 0.363 ns slow and 0.231 ns fast. Each
partition spreads 0.161 and 0.064 ns, and the partition means lie from
2.900 to 2.919 ns slow and from 1.218 to 1.238 ns fast (``make
flat-timing`` on ``top-route-28``). The SRAM clock pins lead the partition's
registers by design (1.038 ns slow, 0.423 ns fast) and are not counted.


Reset
-----

``rst_n`` is active low and may come from any source asynchronous to
``clk``. It must stay low for at least four cycles of ``clk``. Assertion is
asynchronous, and release passes a two-flop synchronizer in the north band,
then one stage per partition in the top and one inside each partition, so
the partitions leave reset two edges after the top's own logic.
The ready outputs stay low until the partitions have cleared their banks.
The edges are given in *Sambava-HCM interface*, section "Reset".

The constraints bound the path from the ``rst_n`` pin to 4 ns in function
mode, where it reaches only the synchronizer, and to 20 ns in shift mode, and
check no hold on it. In ``scan_mode`` the synchronizer and every stage are
bypassed and ``rst_n`` drives the asynchronous resets directly, so it must
stay high while the chains shift.


Scan and memory test
--------------------

The strip has full scan in four chains. Chain k runs from ``scan_in[k]``
through top segment k, then through chain k of ``u_partition0`` to
``u_partition3``, to ``scan_out[k]``. Shift runs at 25 MHz with
``scan_mode`` and ``scan_en`` high for the whole load and unload. In function
mode both must be low. ``scan_en`` also holds every clock gate open.

=====  ============  ===================  ==========
Chain  Top segment   Each partition       Total
=====  ============  ===================  ==========
0      618           604                  3,034
1      617           605                  3,037
2      617           604                  3,033
3      617           605                  3,037
=====  ============  ===================  ==========

The top's segments are counted by the top's placement check on
``top-route-28`` and the partition chains by the floorplan check of the
partition's placement on ``partition-route-6``.

The scan shift simulation (``make scan-shift``) shifts through all four
chains of the placed netlists of ``top-route-28`` and ``partition-route-6``.

The 20 SRAMs are not scanned and have no test access from the strip's pins.
Their BIST inputs are tied off in the RTL as follows.

==================================================  ==========
Pins                                                Tied to
==================================================  ==========
``*_BIST_EN``, ``*_BIST_CLK``                       0
``*_BIST_MEN``, ``*_BIST_WEN``, ``*_BIST_REN``      0
``*_BIST_ADDR``, ``*_BIST_DIN``, ``*_BIST_BM``      all zeros
``A_DLY``, ``B_DLY``                                1
==================================================  ==========

The table macro (``RM_IHPSG13_1P_512x64_c2_bm_bist``) has port A only. Port
A of each bank (``RM_IHPSG13_2P_256x32_c2_bm_bist``) only writes and port B
only reads.


Power
-----

The strip's supply pins are ``VDD`` and ``VSS`` on TopMetal2, the kit's top
metal. They are the straps of the top's grid, running east-west across the
whole strip over the partitions.

=====  ===========  =========  ============  ======================  =====  ======================
Net    Layer        Width, um  Pitch, um     Centres y, um           Count  x, um
=====  ===========  =========  ============  ======================  =====  ======================
VSS    TopMetal2    4.0        40.0          26.9 to 1,186.9         30     17.76 to 6,174.24
VDD    TopMetal2    4.0        40.0          46.9 to 1,206.9         30     17.76 to 6,174.24
=====  ===========  =========  ============  ======================  =====  ======================

The nets alternate every 20 um, VSS southmost and VDD northmost (final DEF of
``top-route-28``). No metal lies above TopMetal2, so the parent joins the
straps at their west and east ends.

The static IR drop limit is 3% per rail, shared as 1.5% in each level.

============  ==========  ==========  =========  ======================
Level         VDD         VSS         Limit      Run
============  ==========  ==========  =========  ======================
partition     0.20%       0.16%       1.5%       ``partition-route-6``
top           0.96%       0.11%       1.5%       ``top-figures-4``
both          1.16%       0.27%       3%         sum of the two
============  ==========  ==========  =========  ======================

Both analyses take their activity from sign-off's own run of the sustained
workload bench (``test=workload``, seed 1, two lanes, 12,104 cycles at
8.51 ns). With that activity the strip of release 1.1 draws 150.24 mW at
the typical corner, of which each partition takes 32.47 mW and the top's
own logic 20.35 mW (runs ``top-figures-4`` and ``partition-route-6``).
The IR drop figures above are those of release 1.1.

The clock gates of release 1.2 bring the partition to 23.96 mW and the
strip to 113.50 mW, of which the top's own logic takes 17.66 mW, with a
static drop of 0.12% in the partition and 0.75% in the top (runs
``partition-record-1`` and ``top-figures-6``). The same workload on both
levels' netlists together gives 114.17 mW (``make flat-power``, run
``flat-power-5``). These are the layouts of release 1.2, which
``clean-signoff-11`` rebuilt from a clean checkout. The breakdown by group
and unit is in the power note.

The top's analysis above holds every TopMetal2 strap at the supply over its
whole length. ``make ir-top-end-fed`` repeats it with the supply fed only at
the two ends of each strap (a 4 x 4 um point 1 um inside each end, 60 points
a net), as a parent that joins the straps at the west and east edges does.
Its run on ``top-route-28`` is ``top-ir-end-fed-4``:

============  ==========  ==========  =========  ==========================
Level         VDD         VSS         Limit      Run
============  ==========  ==========  =========  ==========================
top           1.30%       1.25%       1.5%       ``top-ir-end-fed-4``
both          1.50%       1.41%       3%         with ``partition-route-6``
============  ==========  ==========  =========  ==========================

The worst VDD point lies in the north band above ``u_partition0`` (15.6 mV
at ``clk_partition0_delay5000``, x 569.26 um, y 1,126.93 um), and VSS drops
15.0 mV at worst. The parent's own drop up to the strap ends comes on top of
these figures and must stay within what is left of the 3% per rail
(1.50 points on VDD, 1.59 on VSS).


Antennas
--------

Sign-off's antenna check passes at both levels (runs ``top-figures-4`` and
``partition-route-6``), and the kit's antenna deck, unchanged, finds no
marker in its 31 rules on the merged GDS of ``top-route-28`` (``make
antenna-top``).

Each partition input pin has an ``sg13g2_antennanp`` beside it inside the
partition, and the partition abstract carries the antenna data of every pin
(gate, diffusion, metal and cut area on each layer), written from the
partition's final layout. The top's router and checker read those figures.
Sign-off's check counts the gate and diffusion areas but not the
partition's own metal on a pin net, so that part is checked by the kit's
deck on the merged GDS instead (``signoff/pending``, row ``antenna-top``).

The strip's own pins have no diode of their own. The parent's router must
therefore run its own antenna repair on every net that ends at a strip input,
counting the gate area behind the pin from the top's abstract. Long parent
wires into an input pin need a diode or a layer change on the parent's side.


Hand-off views
--------------

``make handoff`` runs after ``make signoff`` and writes the views below into
``build/handoff``, with ``manifest.txt`` holding the SHA-256 of every file and
``source.txt`` the commit and the sign-off verdict of each level. It takes a
level at SIGNOFF PASS, or at SIGNOFF OPEN when every open item stands under
a tool row of ``signoff/pending`` and each stand-in listed for it in
``signoff/standins.csv`` passed in the same build. It writes those rows and
the stand-ins' last lines into ``source.txt`` and the head of the manifest,
and stops on FAIL, ERROR or any other open item.

Release 1.1 is handed off from commit ``9d3f8a3`` on the layouts of
``top-route-28`` and ``partition-route-6`` as rebuilt by
``clean-signoff-10``. The partition gives SIGNOFF PASS. The top gives
SIGNOFF OPEN, with drc's run item open under the tool row
``hcm_top:drc:run``, as the two extra decks stop at sign-off's 180 minutes. ``make
drc-windows-top`` stands in for the top's DRC (the kit's main and extra
decks on the merged GDS in 124 windows) and ``make metal-rule-top`` for the
two Metal2 rules (record *Top DRC run time*). Release 1.0 is the last
release whose top gives SIGNOFF PASS. Run ``handoff-2`` is ``make handoff``
in the checkout of ``clean-signoff-10``, brought forward to commit
``e2ea366``, which changes only the hand-off's own scripts and the CI steps.
It compared the outline of both levels and the positions and orders of the
four pin files equal to release 1.0's and wrote 40 files. Its manifest is committed as the hand-off manifest in the run
records.

For release 1.0 every view comes from the layouts of ``top-route-5`` and
``partition-route-5`` as rebuilt by ``clean-signoff-3`` at commit
``223ec32`` (run ``handoff-1``, at commit ``30252a2``, SIGNOFF PASS at both
levels, 39 files).

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Folder
     - Contents
     - Made by
   * - ``gds``
     - ``hcm_top.gds``, merged with the partitions, and ``hcm_partition.gds``
     - the flow's GDS stage
   * - ``lef``
     - ``hcm_top.lef`` and ``hcm_partition.lef``, the partition's with the
       antenna data of every pin
     - the view stage of each level
   * - ``lib``
     - ``hcm_top_*.lib`` and ``hcm_partition_*.lib`` in function mode at the
       slow, typical and fast corners, each corner written in a session of
       its own. Shift mode is timed on the netlist with the SPEF and the
       shift constraints.
     - the view stage of each level
   * - ``netlist``
     - ``hcm_top.v`` and ``hcm_partition.v``, the final netlists
     - the flow's final stage
   * - ``spef``
     - both levels at the slow, typical and fast corners
     - sign-off's extraction
   * - ``sdc``
     - function and shift constraints of both levels as written, and
       sign-off's resolved copy of each level, mode and corner
     - the commit, and sign-off's timing runs
   * - ``pins``
     - ``hcm_top_north.csv``, ``hcm_top_south.csv``, ``hcm_top_west.csv``,
       ``hcm_partition.csv``
     - ``make handoff``, compared with ``pins/``
   * - ``edges``
     - ``hcm_top_edges.csv`` and ``hcm_partition_edges.csv``, the margin from
       each edge to the nearest cell and supply shape
     - ``make handoff``

The constraint files as written count the budgets from the layout's mean
clock arrival through the sign-off command's helper (``at_mean_arrival``),
which is not part of the hand-off. The resolved copies name the reference
register of each corner and need nothing else.


Open
----

* Sign-off's antenna check does not count the partition's own metal on a
  pin net (``signoff/pending``, row ``antenna-top``). Tried again with
  sign-off 1.6d (run ``antenna-retry-1``), the check still ignores that
  metal. The kit's antenna deck, unchanged, on the merged top GDS stands in
  and finds no marker (``make antenna-top``).
* The top's DRC is not signed off. Sign-off counts only the top's own
  cells, 8,914 on ``top-route-28``, under its 10,000, so it runs the kit's
  extra DRC rules on every whole run of the top and at a release. Their
  front-end and latch-up decks do not end on sign-off's copy of the top, and
  with ``patience = 1`` they stop at 180 minutes (``signoff/pending``, row
  ``hcm_top:drc:run``; record *Top DRC run time*). ``make drc-windows-top``
  stands in: the kit's main and extra decks, unchanged, on the merged GDS in
  124 overlapping windows, which passed with no marker in 862 rules (run
  ``clean-signoff-10``).
* Sign-off's copy of the top keeps a 5 nm Metal2 patch of the partition's
  router at each partition copy without the Via2 metal that the patch fills
  against, and its main rules mark M2.a and M2.b there (rows
  ``hcm_top:drc:rule/M2.a`` and ``M2.b``). In the merged GDS the two form
  one plain shape, and ``make metal-rule-top`` finds no width or space
  marker at the four copies. In release 1.0 the same cut made rule M3.d mark
  the Metal3 landing at ``u_partition1/res_data[60]``, which measures
  0.1449 um2 against 0.144 at all four copies in the merged GDS (``make
  metal-area-top``).
* Three mutant survivors remain, two at the top (sign-off of
  ``top-figures-4``) and one at the partition (``partition-route-6``), see
  record *Mutant survivors*. None changes what the strip does at its pins in
  function mode.
* The flow's final report at the top equals sign-off's slack within
  0.001 ns at every mode, corner and check. The repairs before it still time
  on the router's own extraction, which reads the trunk nets higher, and the
  flow does not time the typical corner. The figures in these notes are
  sign-off's.
* The parent's own drop up to the ends of the TopMetal2 straps is not known
  here. With the straps fed only at their ends the strip uses 1.50% of the
  3% on VDD (``top-ir-end-fed-4``, see Power).
