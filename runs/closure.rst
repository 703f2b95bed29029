Closure revision
================

The revision after the first whole sign-off of both levels changes four
things: the result stream gets a skid register so that ``trip_ready`` reaches
only the output stage, the partition data ports lose the nine bits that
nothing read, the partition carries a diode at every input pin and the
antenna data of every pin in its abstract, and flat timing checks every
partition pin in both modes. The runs are ``partition-route-5``,
``top-route-4`` and ``top-route-5``. Each flow run used 4 threads and each
sign-off run 8.


Top setup margin
----------------

In ``top-route-3`` the deciding path of the top ran from ``trip_ready``
(3.8 ns outside) through the merge's round robin into its FIFO pointers and
the output register. Sign-off had read -0.34 to +0.18 ns on it from one
layout to the next, and the layout passed at +0.011 ns only once the routed
repair priced the wires near its target heavier (a fill share of 0.012).

``trip_ready`` now selects only between hold and load in the output register
and the valid bit of the skid register (66 registers). The first layouts on
the revised RTL read:

==========================================  ===============  ===============
Layout                                      Setup, slow      Hold, fast
==========================================  ===============  ===============
``top-route-3``, before                     +0.011 ns        +0.050 ns
trial, with the fill share                  +0.475 ns        +0.061 ns
trial, without the fill share               +0.480 ns        +0.061 ns
==========================================  ===============  ===============

The two trials differ only in the fill share, on one placement, and we
first took the setting out. ``top-route-4`` showed that it is still needed
(below). In the
trials the deciding setup path was the ``hit_c_ready`` feedthrough
(``hit_c_data[37]`` to ``hit_c_ready``, +0.475 ns slow, and ``hit_c_valid``
to ``hit_c_ready``, +1.058 ns fast). The worst paths from ``trip_ready`` read
+2.298 ns at the typical corner and +3.033 ns at the fast corner, and
``trip_ready`` was no longer among the worst paths at the slow corner.

The first layout on the final partition (``top-route-4``) then missed setup
on another cross-strip path::

    fail setup/func/slow_1p08V_125C: -0.48593 ns (at least 0),
      u_input_c.data[17]$_DFFE_PP0P_/Q to u_merge.trip_data[46]$_DFFE_PP0P_/D;
      14 of 5316 endpoints miss, by 4.079 ns in all

The top's own readback decoded the held packet in the north band and used
the result as the select of the output register's next word in the south
band, through an ``sg13g2_nand2_1`` into 163 fF and an ``sg13g2_buf_1`` into
252 fF. The readback word and its valid bit are now registered in the north
band, so that path is register to register. The readback leaves one cycle
later, which no cycle rule of the specification fixes, and the drain before
a packet counts the new register.

The same layout also missed on the merge's select into its skid register
once the readback path was gone::

    fail setup/func/slow_1p08V_125C: -0.26122 ns (at least 0),
      u_merge.g_fifo[1].u_fifo.not_empty$_DFF_PP0_/Q to u_merge.skid_data[14]$_DFFE_PP0P_/D

The flow's own report read +0.14 ns there. Sign-off reads the slow corner
with 12% more capacitance than the flow's extraction, which the fill share
covers, so the routed repair keeps it. ``top-route-5`` has the registered
readback and the fill share:

==========================  ===========================================  ==========
Corner                      Deciding setup path at sign-off              Slack
==========================  ===========================================  ==========
slow                        ``trip_ready`` to ``u_merge.trip_data[36]``  +0.489 ns
slow                        ``hit_c_data[39]`` to ``hit_c_ready``        +0.493 ns
typical                     ``hit_c_data[39]`` to ``hit_c_ready``        +0.858 ns
fast                        ``hit_c_data[39]`` to ``hit_c_ready``        +1.061 ns
==========================  ===========================================  ==========

The ``trip_ready`` path is now an input delay, a buffer tree and one select
(3.06 ns of logic and wire), where before it ran through the round robin. Its
repair left a hold delay cell and an ``sg13g2_buf_1`` into 110 fF on it,
which a later ECO can resize. Hold reads +0.038 ns at the fast corner, on
the router's word into the station above partition 2.


Partition data ports
--------------------

``col_data`` is 39 bits and ``ind_u_data`` and ``ind_v_data`` 36, so each
partition has 195 pins and the top 36 station registers fewer. Flat timing
now finds a timed path through every partition pin in both modes (768 pins,
none without a path, against 40 per mode before). The top's input registers
keep bits [1:0] of the induction words, which synthesis removes, so the top's
configuration lists those four inputs as unread.


Antennas at the partition edge
------------------------------

The partition abstract that sign-off reads did carry the flow's antenna
figures, but the top's routing database held the partition as its placement
abstract, without any. The top's own check and repair therefore saw no gate
behind a partition input::

    [WARNING ANT-9312] 492 input pins on signal nets have no ANTENNAGATEAREA
      or ANTENNADIFFAREA in the LEF (hcm_partition/rst_n)

We changed three things.

* Each partition input pin gets an ``sg13g2_antennanp`` on the nearest free
  site inside the partition (16.0 um away at most), placed and fixed before
  global placement. The diode beside the nearest load is gone. The
  partition's check finds no violation at global or detailed routing.
* The view stage writes the antenna data of every pin into the abstract from
  the final DEF (gate, diffusion, metal and cut area on each layer, 916
  statements on 195 pins), and the top copies it onto the partition before
  its antenna repair.
* The top places no diode outside partition input pins. After global
  routing it compares the partition's own metal below the layer where the
  partition's driver joins the pin with the top gates on that net, and puts
  a fixed diode beside a gate where the ratio is over 30% of the limit. Only
  ``res_data[25]`` qualifies (238 against a hold buffer), in all four
  partitions.

==================================  ===================  ====================
Top                                 ``top-route-3``      revision
==================================  ===================  ====================
Diodes placed by the flow           820                  4, fixed beside gates
Diodes added by antenna repair      0                    2
Final ``check_antennas``            0                    0
==================================  ===================  ====================

Sign-off's antenna check counts the gate and diffusion areas of the
partition pins from the abstract, but not the partition's own metal on the
pin net. On ``u_partition1/res_data[33]`` (the net that the stricter deck
had read at 212.6) it now reads only the top's wire::

    Pin:   hold5532/A (sg13g2_buf_1)
    Layer: Metal3
      Cumulative area ratio:  195.12
      Required ratio:  200.00 (Cumulative area)

This part stays open as a ``tool:`` row in ``signoff/pending``. In its place
the kit's antenna deck, unchanged and at its own limits, runs on the merged
top GDS (``make antenna-top``) and finds no marker in its 31 rules. The
home-made stricter deck and its allowance of 220 are removed.


Shift-mode resets
-----------------

In shift mode the four partition ``rst_n`` pins had no timed path, because
the top bounds them with a path delay and cuts their hold. Flat timing now
reports the recovery check at the partition registers under that bound and
checks it against the outside share. It fails when an input has no late
path, which we saw once by removing the bound.

=====  ======  ============  ===========  ==================  ==============
Mode   Corner  Worst setup   Worst hold   Least outside       Least hold
                                          share left          share left
=====  ======  ============  ===========  ==================  ==============
func   slow    +0.107 ns     +0.248 ns    +0.201 ns           +0.009 ns
func   fast    +0.888 ns     +0.037 ns    +1.565 ns           +0.038 ns
shift  slow    +12.494 ns    +0.248 ns    +5.701 ns           +0.009 ns
shift  fast    +16.915 ns    +0.037 ns    +7.065 ns           +0.038 ns
=====  ======  ============  ===========  ==================  ==============

These are ``make flat-timing`` on the layouts of ``clean-signoff-3``, with
the sign-off SPEF of both levels. Each mode checks 768 partition pins, every
one with a timed path. In shift mode the ``rst_n`` pins of the partitions
arrive 12.5 to 15.7 ns ahead of their recovery checks under the top's 20 ns
bound. The least hold share left, 0.009 ns, is thin. The flat worst setup is
the ``hit_c_ready`` feedthrough, read from the flat mean clock arrival of the
top's registers.


Scan enable tree
----------------

With a diode on the ``scan_en`` pin net, the scan enable tree took the diode
for a load and built a buffer whose output net had the buffer's name. The
partition's first sign-off run failed in every check that reads the netlist::

    ERROR: Cannot add cell `\scan_en_tree_1' because a signal with the same
    name was already created

The tree now leaves antenna cells out of its loads and names its nets apart
from its buffers. The partition's sign-off run then passed
(``partition-route-5``).


Kit extra DRC rules at the top
------------------------------

Run ``top-drc-extra-1`` is ``make drc-extra-top`` on the final top layout
(``top-route-5``): sign-off's DRC alone, from a copy of the configuration
with the kit's extra rules on, with its own output folder. The main rules
and five of the six extra decks had ended when this record was written. They
found one marker::

    M3.d: 1  Min. Metal3 area (µm²) = 0.144
    polygon: (2336.495,116.235;2336.495,116.445;2336.785,116.445;2336.785,116.235)

The marker lies in sign-off's copy of the GDS (``drc/checked.gds`` in the
run's folder), not in the merged GDS. In that copy the partitions keep only
part of their shapes: in a 10 um square at the middle of ``u_partition1`` it
holds 10 shapes of the merged GDS's 5,968, and in a strip along the
partition's south edge 74 of 205. At ``res_data[60]`` the partition's
router lands its Metal2 and Metal4 wires on one Metal3 shape, a via landing
widened by a patch to 0.1449 um2. The copy keeps the landing of
``u_partition1`` without its patch (0.0609 um2, the marker), keeps both in
``u_partition0`` and ``u_partition2``, and keeps no Metal3 there at all in
``u_partition3``. ``make metal-area-top`` measures the landing in the merged
GDS: 0.1449 um2 at each of the four copies, against 0.144
(``scripts/metal_area_probe.py``, which fails on a patch of the marker's
size, ``make metal-area-bad``). The marker is therefore listed as a sign-off
tool row (``drc-extra-top`` in ``signoff/pending``) with that measurement
standing in; the extra rules have not been run on the merged GDS itself.

Extra deck 4 holds the two latch-up rules (``LU.c``, ``LU.c1``), which run
on one core over the whole strip; it had not ended after more than two hours
in ``top-drc-extra-1``, and the run was stopped with the session.

Run ``partition-drc-extra-1`` is ``make drc-extra-partition`` on the
release partition (``partition-route-5``): sign-off's DRC alone with the
kit's extra rules on. It passed in 58 minutes (wall clock, 8 threads), with
no marker in the main rules or in any of the six extra decks; the two
latch-up rules took 56 minutes on one core. The SRAMs are checked as black
boxes, being the kit's. The extra rules had last passed on the partition in
``partition-route-3``, before the closure revision.

Run ``top-drc-extra-2`` repeats ``make drc-extra-top`` on ``top-route-5``
in a folder of its own. The main rules and five extra decks found the same
single M3.d marker in sign-off's copy; extra deck 0 ended after 3.8 hours
with no marker. The latch-up deck (extra deck 4) had run for over four hours
on one core without ending when the session's runs stopped, so the run gave
no verdict.

Run ``top-drc-kit-1`` is ``make drc-kit-top``: the kit's own DRC runner,
unchanged, on the merged top GDS of ``top-route-5`` with every partition
whole, in its default hierarchical mode, split in six parts, density rules
left out. The 37 rule tables of the main deck (590 rules) ended in about 30
minutes with no marker outside the kit's SRAMs; inside the 512x64 SRAM cell
they mark 1,024 Metal1 pin shapes off the 5 nm grid, which the count lists
apart, as sign-off checks the kit's SRAMs as black boxes. The extra rules
(``sg13g2_maximal``), one process that used about one core, had not ended
when the target's four-hour time-out stopped it, so ``make drc-kit-top``
failed and gives no verdict on them. The row ``drc-extra-top`` stays, with
``make metal-area-top`` standing in for the one marker.
The runner and the count fail on a GDS with the marker's 0.061 um2 Metal3
patch (``make drc-kit-bad``, in CI), with M3.d among the markers.
