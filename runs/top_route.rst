Top clock tree and routing
==========================

The placed top was taken through its clock tree, routing, fill and the GDS
merge with ``make route-top``, against the routed partition views in
``build/hcm_partition/views`` and the partition GDS. The routed abstract has
the same outline, pins and obstructions as the placement abstract, so the
placed top stayed valid and only the Liberty views changed. Every flow run
used 4 threads and every sign-off run 6.


Clock tree
----------

The trunk is placed by ``top_clock_trunk.tcl`` before the tree builder runs.
It starts at the west clock pin and runs along the north band at the pin's
height, with ``sg13g2_buf_16`` repeaters at most 400 um apart. The centre tap
sits at 3086.9 um, the quarter taps at 1540.3 and 4633.4 um, and the
partition taps right above the four clock pins (767.0, 2313.6, 3860.2 and
5406.7 um). The taps are midpoints of the partition pins, so all four
branches below the centre have the same length and the same 14 repeaters.
Each partition tap drives one buffer for the partition clock pin and one
for the top's registers nearest to it. The tree builder works below the
register buffers only.

Two problems showed up at sign-off before the tree held:

* With the gated nets and the taps in one list, the tree builder built the
  32 gated branches as trees of their own, about 0.9 ns later than the
  ungated registers. The port registers then lay up to 0.69 ns from the
  mean, over the 0.5 ns that sign-off allows. We now build the gated trees
  first and the tap trees after them, so that the second call counts the
  gate delay.
* Setup repair after the second call then removed the buffers of the gated
  trees and left leaves of 32 registers (fanout limit 8). They are set
  ``dont_touch`` once built.

After the tree, ``top_cts.tcl`` brings every tap to the latest of the eight
arrivals at the slow corner, with ``sg13g2_buf_4`` stages at the root of the
top's tree or in front of the partition clock pin. The partition side is its
pin arrival plus the view's ``max_clock_tree_path`` at the pin slew. Tap 3
needed 10 stages, tap 2 only 2. The flow then sources the function SDC again
and repairs setup and hold at both corners.

========  ==============  ====================  ==============  ====================
Tap       Top, slow (ns)  Partition, slow (ns)  Top, fast (ns)  Partition, fast (ns)
========  ==============  ====================  ==============  ====================
0         3.893           3.955                 1.921           1.869
1         3.934           4.039                 1.932           1.893
2         3.934           3.965                 2.000           1.875
3         3.918           4.045                 1.881           1.897
========  ==============  ====================  ==============  ====================

Flat timing later found the partition registers at a mean of 4.11 to
4.20 ns at the slow corner and 1.80 to 1.83 ns at the fast one, within
0.16 ns of these estimates.


Routing
-------

Before global routing, ``top_route.tcl`` puts an ``sg13g2_antennanp`` just
outside each partition input and beside each gate that a partition output
drives, 820 in all. The placement legalizer moved some of them up to
300 um, so they protect the far end of those nets less than planned.

With the band layers at the placement settings (Metal3 0.5, Metal5 0.15),
2071 gcell edges of the north band came out 2533 tracks over the derated
capacity, all with free tracks. We eased Metal3 to 0.1 and Metal5 to 0.0
for the top, which left one Metal2 edge a track over, and Metal2 to 0.6
after that. Global routing now ends without overflow:

::

   Metal3          436734        126724           29.02%             0 /  0 /  0
   Metal5          481828        152443           31.64%             0 /  0 /  0
   Total          1504676        326163           21.68%             0 /  0 /  0

Detailed routing ends with no violations and no antenna violations. The
hook ``top_route_repair.tcl`` then repairs setup and hold on the extracted
routes with margins of 0.15 and 0.08 ns and a fill share of 0.012.

Hold cost about 2,000 buffers: 309 after the tree, 1,285 at global route and
412 on the detailed routes. The top has 9,986 standard cells in all.


Timing at sign-off
------------------

Each row is a ``--only slack,clocks,electrical`` run except the last, which
is the whole run.

=================================================  ==============  ==============  =========================
Layout                                             Setup, slow     Hold, fast      Other
=================================================  ==============  ==============  =========================
Gated nets listed with the taps                    -0.378 ns       met             port skew 0.69 ns
Gated trees built first                            -0.701 ns       -0.110 ns       fanout 32 on gated leaves
Gated trees held                                   -0.252 ns       -0.106 ns       none
Routed repair, margins 0.05 and 0.05 ns            -0.022 ns       -0.015 ns       none
Routed repair, margins 0.15 and 0.08 ns            -0.009 ns       met             first whole run
Fill share 0.012, Metal2 at 0.6                    +0.180 ns       +0.059 ns       none
Same flow, whole run                               +0.180 ns       +0.059 ns       none
=================================================  ==============  ==============  =========================

The path that decides setup is ``trip_ready`` into the merge's output
register (``u_merge.trip_data``), the one input that is not registered at
its pin, and the merge's own read path into the same register. Both cross
the south band on long wires. The routed repair closed them at +0.14 ns by
its own extraction, which comes before fill and takes the rules' nominal
capacitance, while sign-off's slow corner read -0.01 to -0.34 ns from one
layout to the next. Higher margins, ``-all_gains``, the router's sign-off
aim and raised late data derates during the repair did not help. A fill
share of 0.012 has the repair price the wires near the target 12% heavier,
as sign-off's slow corner does, and brought sign-off to +0.18 ns.

A first whole run, on the layout of the fifth row, was stopped in its
drc check to make way for the last one. Sign-off's netlist reader had
refused an earlier one, because the reset tree and the trunk gave nets the
names of their instances. Those nets now end in ``_output``.


Flat timing
-----------

``make flat-timing`` reads both final netlists and the sign-off SPEF files
of both levels, four copies of the partition's, and reports every partition
pin under the partition port budgets. It runs in 8 s for all four.

=====  ======  ============  ===========  ======================================================
Mode   Corner  Worst setup   Worst hold   Budget misses
=====  ======  ============  ===========  ======================================================
func   slow    +0.107 ns     +0.177 ns    ``u_partition2/scan_in[0]``, ``[2]``, ``[3]``, ``u_partition3/rst_n``
func   fast    +0.889 ns     +0.032 ns    none
shift  slow    +9.860 ns     +0.177 ns    none
shift  fast    +16.155 ns    +0.032 ns    none
=====  ======  ============  ===========  ======================================================

Every path across the boundary closes flat at both corners. The four misses
are arrivals over the 2.5 ns outside share in function mode (by up to
1.50 ns), on paths whose flat setup slack is 3.3 ns or more:

::

   pin                                dir      setup    budget      hold  hold bud
   u_partition2/scan_in[3]            inp      3.346    -1.502     3.778     3.211  MISS
   u_partition3/rst_n                 inp      3.741    -1.240     3.471     2.864  MISS

* ``u_partition3/rst_n`` is driven by the top's reset stage for partition 3,
  which the placer left beside the synchronizer at x = 2923 um, 2.5 mm from
  the pin. A ``mux2_1``, an ``inv_1`` and an ``inv_4`` drive that wire.
* ``u_partition2/scan_in`` come from the scan outputs of partition 1 over a
  partition pitch of wire, on ``inv_1`` repeaters.

The views hold the partition's own inside delay, which is short on these
pins, so the top's repair sees several nanoseconds of slack there and
spends them on small cells. Buffering long wires did not help: a slew
margin of 60% gave 13 misses, and ``repair_design -max_wire_length 500``
before global routing 14, by the router's extraction. Flow-only
``set_max_delay`` bounds of 2.35 ns on every partition input after the tree
left 2 misses (``u_partition3/scan_in[0]`` by 0.15 ns, and ``res_ready``
7 ps early for its hold share), and at 2.2 ns the whole-design setup fell
to -0.28 ns. We kept neither. Placing each reset stage next to its
partition, and bounds that the repair can meet, remain to be tried.

The check fails as it should on a bad input: with the clock cut to 7 ns,
function mode at the fast corner (otherwise passing) ends with
``FLAT TIMING FAIL`` at -0.618 ns (``make flat-timing-bad``). A missing
SPEF file also fails it, where the timer itself would only warn.


Open
----

* Flat timing: the four budget misses above, so ``make flat-timing`` exits
  non-zero.
* The gate-level ``conflict`` run fails from the all-ones start state on the
  synthesized netlist too, so it lies in the RTL.
* lvs and levels wait on the partition's own whole run.
* drc: the main deck reports ``metal1_pin_Offgrid`` 4096 times (the most the
  report holds) at y = 557.94 um in all four partitions, on the Metal1 pins
  of the table SRAM inside the partition GDS. (The partition's own run
  holds the SRAM as a black box and finds none; record *Top budgets and
  whole sign-off* gives the cause.) One table of the extra rules had not finished when this
  record was written, and the other five found nothing.
* The partition diodes moved up to 300 um in legalization and were not
  checked against the kit's stricter antenna deck.
* About 2,000 hold buffers for 9,986 cells. Their cause was not broken
  down.
