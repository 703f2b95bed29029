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


Release 1.1 layout
------------------

``partition-route-6`` and ``top-route-20`` are rebuilt from the committed
flow. The partition's whole sign-off run gives SIGNOFF PASS (figures
recorded in ``runs/signoff.csv``). The top's slack, clock and electrical
checks pass; its whole run is described under *Open* below. Flat timing uses
the sign-off parasitics of both levels.

==============================================  ===========  ===========  =================
Figure                                          Release 1.0  Release 1.1  Target
==============================================  ===========  ===========  =================
Hold buffers at the top (make clock-breakdown)  1,169        237          at most 1,000
Mean clock insertion, top registers, slow       3.937 ns     2.740 ns     at most 3.0 ns
Mean clock insertion, top registers, fast       1.783 ns     1.204 ns     --
Least hold share at a partition pin (flat)      0.009 ns     0.051 ns     at least 0.030 ns
Top setup at sign-off, slow                     +0.489 ns    +0.511 ns    at least +0.30 ns
Top hold at sign-off, fast                      +0.038 ns    +0.043 ns    positive
Top's own power at sign-off                     20.44 mW     20.30 mW     at most 20.4 mW
Register clock spread, both levels, slow        0.831 ns     0.701 ns     --
Register clock spread, both levels, fast        0.384 ns     0.297 ns     --
Top's placed cells (less fill and partitions)   10,334       8,940        --
Flat timing, worst setup slow                   +0.107 ns    +0.342 ns    positive
Flat timing, worst hold fast                    +0.037 ns    +0.019 ns    positive
==============================================  ===========  ===========  =================

The top's own power is sign-off's per-instance power of the top
(``power/instances.tsv``) less the partitions, which sign-off counts at the
32.47 mW of the partition's own run (32.29 mW in release 1.0). The hold
buffers by group, on the release layout, fast corner:

======================  =======  ==========  ================
Group                   Buffers  Worst hold  Clocks part at
                                 ns
======================  =======  ==========  ================
partitions to stations  84       0.190       tap
scan hops               83       0.069       trunk (centre)
stations to merge       53       0.151       trunk (quarter)
within the north band   17       0.065       port
======================  =======  ==========  ================

The trunk reaches the partition clock pins through five repeaters: the pin
slew is 0.034 ns slow and 0.015 ns fast, the SRAM clock pins inside keep
0.042 and 0.020 ns, and the SRAM lead over the partition's registers is
1.035 and 0.421 ns (``make flat-timing``). The run from the port to the
centre keeps 1.74 mm of its 3.07 mm on TopMetal2 in the band's gaps and
jogs on TopMetal1 (1.37 mm) and Metal5 (0.42 mm) for the rest, which gives
its repeater 0.48 pF and 0.19 ns of slew at the slow corner. A length bound
on the trunk nets and a TopMetal2 adjustment of zero (two runs in a scratch
tree) left that routing unchanged. Every trunk shape lies in the north
band (``make picture-top``).


Flow against sign-off
---------------------

The flow's final report reads each corner on its own extraction and the
committed constraints (the flow's own bounds on the partition inputs taken
out). *Inside* leaves out paths from input ports and to output ports.

=====  ======  =====  =============  =============  ===========
Mode   Corner  Check  Flow (inside)  Sign-off       Apart
=====  ======  =====  =============  =============  ===========
func   slow    setup  0.319 (0.443)  0.511          0.192
func   slow    hold   0.254 (0.254)  0.241          0.013
func   fast    setup  0.977          1.105          0.128
func   fast    hold   0.050 (0.050)  0.043          0.007
shift  slow    setup  12.552         12.601         0.049
shift  slow    hold   0.233 (0.254)  0.241          0.008
shift  fast    setup  17.007         17.019         0.012
shift  fast    hold   0.048 (0.050)  0.043          0.005
=====  ======  =====  =============  =============  ===========

At the partition the flow and sign-off agree within 0.027 ns at every mode,
corner and check (record *Corner parasitics*). At the top, hold agrees
within 0.013 ns everywhere. Setup in function mode stays apart:

* Sign-off's worst path at the slow corner is ``u_merge.g_fifo[3]`` to
  ``u_merge.skid_data[19]`` (+0.511 ns). The router's timer reads the same
  path at +0.512 ns on sign-off's SPEF and at +0.443 ns on the flow's own
  extraction, so 0.07 ns come from the extraction (record *Corner
  parasitics*: about 2% more capacitance on short nets).
* The flow's worst at both corners is a port path (``hit_c_ready``,
  ``trip_ready``), whose budget the router's timer reads against the other
  edge of the reference register's clock than sign-off does (tools notes).

Three attempts closed the rest of the gap but not these two: sign-off's
cut resistances and corner scaling in every estimate and extraction,
extraction settings (neighbour reach, context depth, older engines), and the
committed constraints without the flow's own bounds in the final report.
The target of 0.05 ns stays open for function-mode setup at the top.


Open
----

* The top's whole sign-off run. The top now holds fewer than 10,000 cells
  of its own, so sign-off runs the kit's extra DRC rules on every whole run
  of it; release 1.0 (10,334 cells) left them out. The main rules mark
  M2.a and M2.b at a 5 nm router patch of each partition copy, which
  sign-off's own copy of the GDS keeps without the via metal that it fills
  against (``signoff/pending``; ``make metal-rule-top`` reads the merged
  GDS and finds no marker). Four of the six extra decks ended without a
  marker; two had not ended after 3 h 20 min, and the run was stopped there,
  so drc, levels, goals and record were not decided and the top's figures
  are not in ``runs/signoff.csv``. Every other check of the run passed
  (slack, clocks, electrical, power, IR, antennas, LVS, gate simulation,
  coverage, mutants and the rest); the partial log is in
  ``runs/signoff_hcm_top_1.1.txt``.
* ``make signoff`` from a clean checkout, ``signoff run --release`` and
  ``make handoff`` were not run on these layouts.
* The flow still does not time the typical corner.
