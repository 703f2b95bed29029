Clock trunk on TopMetal2
========================

Release 1.1 rebuilds the top's clock trunk. Release 1.0 carried the clock
along the north band on Metal2 to Metal5 with an ``sg13g2_buf_16`` every
400 um, sixteen repeaters from the ``clk`` pin to a partition clock pin.
The runs below start from its final database, break its hold buffers and
near-critical setup paths down by cause, and then change the trunk, the
tap assignment and the hold repair step by step. Every flow run used 4
threads, every sign-off run 4 (8 for whole runs).


Cause
-----

``make clock-breakdown`` (``scripts/clock_breakdown.tcl``) reads sign-off's
database and parasitics of a routed top, one mode and corner a session, and
finds for every hold buffer the paths through it, and for each group of
paths where the launch and capture clocks part. On the release 1.0 top it
reproduced sign-off's worst slacks to the picosecond (hold +0.038 ns fast,
setup +0.489 ns slow).

The database holds 1,169 hold buffers (131 after the tree, 744 at global
route, 294 on the routes), counted by name and matching the logs. The
"about 2,000" of record *Top clock tree and routing* came from an earlier
layout. By group, fast corner, function mode:

========================  =======  ============  ===============  ======  =====
Group                     Buffers  Worst hold    Clocks part at   Derate  CRPR
                                   ns                             ns      ns
========================  =======  ============  ===============  ======  =====
within the north band     322      0.090         port             --      --
scan hops                 314      0.065         local tree       0.044   0.134
stations to merge         229      0.064         trunk (quarter)  0.090   0.082
partitions to stations    117      0.242         trunk (tap)      0.041   0.096
merge to outputs          86       0.159         local tree       0.041   0.134
north inputs to stations  52       0.505         port, trunk      0.125   0.055
router, config            46       0.593         trunk (centre)   0.125   0.055
========================  =======  ============  ===============  ======  =====

* Paths between taps part in the trunk, up to 2.6 ns of clock from their
  own registers at the slow corner, and pay 0.2 to 0.28 ns of derate there
  (0.09 to 0.13 ns at the fast corner).
* The merge spreads along the south band over three taps, so its FIFO
  writes from the stations part in the trunk, and its output stage too
  (setup, ``clk_trunk_west_8``, 0.257 ns of derate).
* Of the 1,169 buffers, only 54 would fail hold if each alone were replaced
  by a wire (the breakdown's estimate). The rest is slack that the hold
  repair keeps in hand beyond its margin.
* The mean clock insertion at the top's 2,469 registers was 3.937 ns slow
  and 1.783 ns fast, with a spread of 0.832 and 0.384 ns.

The fix follows from these: a trunk with few stages, so that what paths
between taps do not share is short, one tree for the merge output stage,
and a hold repair that stops at its margin.


Runs
----

Sign-off figures are from ``--only slack,clocks,electrical`` on the top
after the partition's own run; insertion is sign-off's mean clock arrival
at the top's registers, slow corner.

=============  ==========================================  =======  ========  ========  =========
Run            Change                                      Hold     Setup ns  Hold ns   Insertion
                                                           buffers  sign-off  sign-off  ns
=============  ==========================================  =======  ========  ========  =========
top-route-5    release 1.0                                 1,169    +0.489    +0.038    3.937
top-route-8    trunk on TopMetal2, 3.2 mm steps            785      +0.453    +0.045    2.598
top-route-9    tap balance takes back an overshoot         1,195    +0.268    +0.017    --
top-route-10   merge FIFOs on their partitions' taps       983      +0.136    +0.081    2.628
top-route-11   repeaters fixed at the taps                 --       --        --        --
top-route-12   repeaters fixed, row clamp                  965      +0.083    +0.073    2.504
top-route-13   north and south register taps               1,563    not run   not run   --
top-route-14   corner parasitics merged                    1,307    +0.410    +0.085    --
top-route-15   merge FIFOs on nearest taps                 1,284    not run   not run   --
top-route-16   hold repair stops at its margin             377      +0.262    +0.058    --
top-route-17   routed setup margin 0.30 ns                 377      +0.321    +0.058    --
top-route-18   TopMetal2 blocked over the partitions       335      +0.361    +0.065    2.929
top-route-19   signals up to TopMetal1 only                159      +0.298    +0.052    2.522
top-route-20   setup margin 0.3 ns before routing          237      +0.511    +0.043    2.741
=============  ==========================================  =======  ========  ========  =========

* ``top-route-8`` put the trunk on TopMetal2 with one repeater per level.
  The partition pins were reached in 0.9 ns instead of 2.1 ns at the slow
  corner. Its tap balance put a 0.25 ns stage ahead of partitions 1 and 3,
  where 0.08 ns was wanted, and flat timing then missed the hold share at
  four inputs of ``u_partition1`` (up to -0.050 ns).
* ``top-route-9`` takes back any stage that leaves a tap further from its
  target. Flat timing passed (least share +0.113 ns); the merge output stage
  parted in the trunk (setup +0.268 ns on ``last[0]`` to ``trip_data``).
* ``top-route-10`` hung each merge FIFO from its partition's tap. The FIFO
  of partition 0 reaches 2.3 mm east of that tap, and its tree became the
  latest by 0.4 ns once the corner parasitics came in (``top-route-14``,
  flat timing 29 misses), so ``top-route-15`` put the FIFOs back on their
  nearest taps and kept the output stage on one tap.
* ``top-route-11`` fixed the repeaters at their tap positions (the legaliser
  had moved the partition taps 200 um west). The root repeater fell outside
  the core, and the final report stopped with PSM-0069 on its supply;
  ``top-route-12`` clamps each repeater into its row.
* ``top-route-13`` fed the south band of each tap from its own buffer down
  the channel. The shallow north trees then needed 9 to 12 delay stages
  each to meet the partitions, and hold took 1,563 buffers. Dropped.
* ``top-route-16`` stops the hold repair at its margin (the global-route
  repair had reached +0.068 ns with 421 buffers and went on to 949).
* ``top-route-18`` keeps TopMetal2 over the partitions for the supply, as
  the plan says, after the review found a trunk run over partition 1. The
  centre net then detoured on TopMetal1 round signals in the band's gaps
  (505 fF on the root net against 309 fF), and insertion rose to 2.93 ns.
* ``top-route-19`` keeps the top's signals to TopMetal1, so the gaps carry
  the trunk alone (root net back to 292 fF). Setup missed the target by
  2 ps: the routed repair stopped on ``hit_c_ready``, which the router's
  timer reads 0.4 ns low.
* ``top-route-20`` asks 0.3 ns of setup of the tree and global-route
  repairs as well, so the merge paths reach the routes with it.


Pins at their handed-off places
-------------------------------

``top-route-20`` left the pin placer free inside the middle third of each
edge, and it moved 124 of the 126 north pins and 65 of the 66 south pins
from the positions handed off with release 1.0 (the hand-off's pin compare,
``make pin-orders``). The neighbours build against those positions, so the
pins now go back to the committed orders before the pin placer runs
(``flow/scripts/top_pin_positions.tcl``), and the west edge's twelve pins are
committed and compared too. The placement regions still steer the first
placement.

With the input registers now beside their pins, hold at the ports decided
the next runs. Sign-off of ``top-route-21``, fast corner::

  fail hold/func/fast_1p32V_m40C: -0.051575 ns (at least 0),
    hit_u_data[18] to u_input_u.data[18]$_DFF_PP0_/D; 55 of 5441 endpoints miss
  fail hold/func/typ_1p20V_25C: -0.022633 ns (at least 0), hit_u_data[18] ...

The flow's final report read +0.056 ns as its worst hold. The input delays
count from a ``-reference_pin``, and the gap is about the spread that the
derates put on that pin's arrival at the fast corner, a tenth of the clock
latency. The fix moves the minimum port delays by that spread for the repair
only (``flow/scripts/top_port_hold.tcl``) and puts the committed figures back
for the final report.

==============  ============================================  ========  ========  =======  =========
Run             Change                                        Setup ns  Hold ns   Hold     Top's own
                                                              sign-off  sign-off  buffers  power, mW
==============  ============================================  ========  ========  =======  =========
top-route-20    before                                        +0.511    +0.043    237      20.30
top-route-21    pins at their handed-off places               +0.552    -0.052    --       --
top-route-22    input minimum delays lowered at the tree      +0.279    +0.057    --       --
top-route-23    setup margin 0.40 ns                          +0.256    +0.045    --       --
top-route-24    output minimum delays raised too              +0.447    +0.050    282      20.72
top-route-25    register trees without 16x cells              +0.484    +0.058    302      20.58
top-route-26    leaf clusters at most 60 um across            +0.525    +0.056    337      20.92
top-route-27    port delays moved on the global routes        +0.510    +0.053    224      20.41
top-route-28    trunk rule off for global routing             +0.449    +0.052    250      20.35
==============  ============================================  ========  ========  =======  =========

* ``top-route-22`` fixed hold, but setup fell to +0.279 ns on
  ``u_input_c.data[24]`` to ``u_config.readback_word[3]``, where the flow
  read +0.312 ns against its 0.30 ns margin, with an ``sg13g2_inv_1``
  driving 191 fF at 1.2 ns of slew. The flow's reading of paths inside the
  top lies up to 0.07 ns either side of sign-off's, so ``top-route-23``
  repairs to 0.40 ns.
* ``top-route-23`` lost setup on the ``hit_c_ready`` feedthrough (+0.256 ns):
  with the inputs lowered, the feedthrough's hold check took buffers at its
  input (``hold6428``) and at its output (``hold5648``, ``hold6345``,
  ``hold6346``). The router also reads an output's hold low by about the same
  spread, so ``top-route-24`` raises the minimum output delays by it.
* ``top-route-24`` met timing, but the top's own power rose to 20.72 mW, over
  the 20.4 mW target. Against ``top-route-20`` the register trees took
  0.18 mW more (958 cells against 917, 33 of them ``sg13g2_buf_16``), and the
  hold buffers on the now busy input paths 0.13 mW more (0.167 against
  0.038 mW).
* ``top-route-25`` builds the register trees without the 16x cells, which
  drove leaves of a few registers: 20.58 mW.
* ``top-route-26`` also bounds the leaf clusters to 60 um across, to shorten
  the leaf wires. The tree grew to 1,494 cells and took 20.92 mW. Dropped.
* ``top-route-27`` moves the port delays on the global routes instead of
  after the tree. The tree stage prices the trunk so heavily that its spread
  came out at 0.174 ns, where the routed clock gives 0.12 ns, and its repair
  padded the inputs on placement estimates before the global routes padded
  them again. On the global routes the spread is 0.166 ns. The hold buffers
  fell from 302 to 224 (0.071 mW), and the top's own power to 20.41 mW.
* On ``top-route-27`` the trunk's west quarter net ran on Metal5 (1,556 of
  its 1,593 um). The global router's guides of all four trunk nets lay on
  Metal5 despite their TopMetal1 to TopMetal2 range, and without the
  ``clock_trunk`` rule they lie on TopMetal2: the router cannot fit the rule
  (2 um wide, 5 um apart) between the TopMetal2 straps. ``top-route-28``
  takes the rule off for global routing and puts it back before the
  detailed routes. The root net now has 2,752 of its 3,295 um on TopMetal2
  (2,187 um before) and the west quarter net 1,196 um (TopMetal1 462 um,
  Metal5 106 um), and the top's own power fell to 20.35 mW.


Release 1.1 layout
------------------

``partition-route-6`` and ``top-route-28`` are rebuilt from the committed
flow. The partition's whole sign-off run gives SIGNOFF PASS (figures
recorded in ``runs/signoff.csv``). On the top, every check of sign-off but
drc and faults passes (``top-figures-4``, printed in
``runs/signoff_hcm_top_1.1.txt``); its whole runs are described under
*Open* below. Flat timing uses the sign-off parasitics of both levels,
and ``top-route-20`` is the layout before the pins went back.

==============================================  ===========  ============  ============  =================
Figure                                          Release 1.0  top-route-20  top-route-28  Target
==============================================  ===========  ============  ============  =================
Hold buffers at the top (make clock-breakdown)  1,169        237           250           at most 1,000
Mean clock insertion, top registers, slow       3.937 ns     2.740 ns      2.918 ns      at most 3.0 ns
Mean clock insertion, top registers, fast       1.783 ns     1.204 ns      1.243 ns      --
Least hold share at a partition pin (flat)      0.009 ns     0.051 ns      0.057 ns      at least 0.030 ns
Top setup at sign-off, slow                     +0.489 ns    +0.511 ns     +0.449 ns     at least +0.30 ns
Top hold at sign-off, fast                      +0.038 ns    +0.043 ns     +0.052 ns     positive
Top's own power at sign-off                     20.44 mW     20.30 mW      20.35 mW      at most 20.4 mW
Register clock spread, both levels, slow        0.831 ns     0.701 ns      0.363 ns      --
Register clock spread, both levels, fast        0.384 ns     0.297 ns      0.231 ns      --
Top's placed cells (less fill and partitions)   10,334       8,940         8,914         --
Flat timing, worst setup slow                   +0.107 ns    +0.342 ns     +0.393 ns     positive
Flat timing, worst hold fast                    +0.037 ns    +0.019 ns     +0.052 ns     positive
==============================================  ===========  ============  ============  =================

The top's own power is sign-off's per-instance power of the top
(``power/instances.tsv``) less the partitions, which sign-off counts at the
32.47 mW of the partition's own run (32.29 mW in release 1.0): 150.24 mW
less 129.89 mW on ``top-route-28``. The register trees without 16x cells
are slower, so the tap balance delays the partition clock pins to meet
them: insertion rose by 0.18 ns at the slow corner against
``top-route-20``, and the spread over both levels halved. The hold buffers
by group, fast corner:

======================  =======  ==========  ================
Group                   Buffers  Worst hold  Clocks part at
                                 ns
======================  =======  ==========  ================
scan hops               97       0.070       local tree
within the north band   85       0.092       trunk (west)
stations to merge       64       0.129       trunk (quarter)
partitions to stations  3        0.205       trunk (tap)
other                   1        0.308       --
======================  =======  ==========  ================

The trunk reaches the partition clock pins through five repeaters and the
tap balance's delay stages: the pin slew is up to 0.109 ns slow and
0.044 ns fast, the SRAM clock pins inside keep 0.042 and 0.020 ns, and the
SRAM lead over the partition's registers is 1.038 and 0.423 ns
(``make flat-timing``). The four trunk nets run mostly on TopMetal2 in the
band's gaps, with drops on TopMetal1 and short runs on Metal5 (root net
2,752 of 3,295 um on TopMetal2). Every trunk shape on TopMetal1 and
TopMetal2 lies in the north band (``make picture-top``).

Flow against sign-off
---------------------

Setup includes recovery checks on both sides. *Inside* leaves out paths
from input ports and to output ports. Two final reports on the same layout,
``top-route-28``, against its sign-off figures (``top-figures-4``):

* *Release 1.1 flow* (commit ``5a4d522``, as released): each corner on the
  router's own extraction with that corner's rules, and the committed
  constraints (the flow's own bounds on the partition inputs taken out, and
  the port delays of the repair put back).
* *Final report of ``6d70960``* (run ``top-report-1``): each corner
  extracted by OpenRCX in OpenROAD from the final DEF, as sign-off
  extracts, and every port delay set again for that corner from the pin
  that ``at_mean_arrival`` takes with that corner alone, the output delays
  moved by the derates' spread over that pin's arrival (tools notes). The
  layout was rebuilt from ``6d70960`` bit for bit equal to ``top-route-28``
  (DEF MD5 ``3a81925e``); only the report changed.

=====  ======  =====  ===================  =================  ========  =================
Mode   Corner  Check  Release 1.1 flow     ``6d70960`` report  Sign-off  Apart (1.1 / new)
                      (inside)             (inside)
=====  ======  =====  ===================  =================  ========  =================
func   slow    setup  0.380 (0.547)        0.448 (0.613)      0.449     0.069 / 0.001
func   slow    hold   0.232 (0.256)        0.260 (0.260)      0.260     0.028 / 0.000
func   fast    setup  1.009                1.135              1.135     0.126 / 0.000
func   fast    hold   0.053 (0.053)        0.052 (0.052)      0.052     0.001 / 0.000
shift  slow    setup  13.570               13.618             13.618    0.048 / 0.000
shift  slow    hold   0.226 (0.256)        0.260 (0.260)      0.260     0.034 / 0.000
shift  fast    setup  17.392               17.406             17.406    0.014 / 0.000
shift  fast    hold   0.032 (0.053)        0.052 (0.052)      0.052     0.020 / 0.000
=====  ======  =====  ===================  =================  ========  =================

At the partition the flow and sign-off agree within 0.027 ns at every mode,
corner and check (record *Corner parasitics*); its final report is
unchanged.

How the gap at the top was found, in order:

1. The flow's worst in function mode was an output path (``hit_c_ready``),
   which the router's timer reads low by about the derates' spread over the
   reference pin's arrival. Carried into the global-route and routed repairs
   as well (run ``top-route-29``, not kept), that correction let the repair
   leave the logic that ``hit_c_ready`` shares with the router's flag inputs
   slower: sign-off's setup fell from +0.449 to +0.334 ns (``top-figures-5``)
   and the top's own power rose from 20.35 to 20.37 mW.
2. On ``top-route-29`` the flow then read the input path ``hit_c_data[35]``
   to ``u_router.g_partition[2].flag`` 0.083 ns above sign-off. Its capture
   clock arrived 0.134 ns later in the flow: on the same DEF, rules and cut
   resistances, the router's extraction reads the clock nets under a
   non-default rule 13 to 26% above OpenRCX, and a few Metal5 nets up to 32%,
   while OpenROAD with the flow's rules wrote sign-off's SPEF exactly.
   Extracting by OpenRCX brought that path within 0.038 ns.
3. The rest was the reference pin: the flow times both corners in one
   session with one pin for both, sign-off each corner alone with its own.
   With the pin of each corner (``top-report-1``) every figure agrees within
   0.001 ns.

The repairs still time on the router's own extraction and the committed
port delays. Their view of the layout is the release 1.1 flow's column,
which the routed repair's setup margin of 0.40 ns covers; moving the
repairs onto OpenRCX would change the layout, and is left to the next
layout change.

Earlier attempts, each leaving the function-mode setup apart: sign-off's
cut resistances and corner scaling in every estimate and extraction,
extraction settings (neighbour reach, context depth, older engines), and
the committed constraints without the flow's own bounds in the final
report.

Open
----

* The top's whole sign-off run. The top holds fewer than 10,000 cells of
  its own, so sign-off runs the kit's extra DRC rules on every whole run of
  it and at a release; release 1.0 (10,334 cells) left them out. Four of the
  six extra decks end without a marker within 30 minutes each. The other
  two, the front-end deck and the latch-up deck, run flat on one core each.
  On ``top-route-24`` (``top-release-5``) the front-end deck ended after
  12,055 s (3 h 21 min) with no marker in 179 rules; the latch-up deck had
  not ended after 4 h 0 min, nor had either deck on ``top-route-27``
  (``top-release-6``, ``clean-signoff-6``). On ``top-route-28`` as rebuilt
  from a clean checkout neither deck had ended after 4 h 51 min
  (``clean-signoff-9``) and 4 h 47 min (``top-release-8``), when the runs
  were stopped. So drc, levels, goals, faults and record are not decided at
  the top. Every other check of those runs passed.
* ``signoff run --release`` of the top cannot pass with sign-off 1.6d: the
  main rules mark M2.a and M2.b at a 5 nm router patch of each partition
  copy, which sign-off's own copy of the GDS keeps without the via metal
  that it fills against (``signoff/pending``; ``make metal-rule-top`` reads
  the merged GDS and finds no marker), and a release allows no open row.
* ``make handoff`` has not been run on the release 1.1 layouts: it reads the
  verdict of the top's whole run.
* The repairs before the final report still time on the router's own
  extraction and one reference pin for both corners; moving them onto
  OpenRCX and the reference pin of each corner would change the layout.
* The flow still does not time the typical corner.
