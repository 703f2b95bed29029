Sambava-HCM plan
================

Sambava-HCM is the three-plane hit coincidence matcher of a wire-TPC trigger
ASIC in IHP SG13G2. It matches the hits of one wire-plane module (512
collection wires and two induction planes of up to 1,024 wires) into
(U, V, collection) triples and sends one result word for every accepted
collection hit. The block sits in the readout column between the hit finder
on its north side and the trigger-primitive packer on its south side. One
clock, ``clk``, runs it at 117.5 MHz (8.51 ns).

We build it on two levels. The top ``hcm_top`` holds the input, routing,
configuration and merge logic, and places four copies of one hardened
partition ``hcm_partition`` in a row, ``u_partition0`` at the west end to
``u_partition3`` at the east end. Each partition covers 128 collection wires
and holds five SRAM macros, so the block has 20 in all.

What is seen at the ports (words, registers, packets and cycle rules) is
given in *Sambava-HCM interface* and is not repeated here.


Block diagram
-------------

The top has a north band, the row of partitions and a south band.

* The north band takes the three hit streams in the middle third of the
  north edge. Behind the input registers sit the configuration decoder, the
  top registers, the collection router, the induction multicast and the
  time base. One station above each partition registers the words and the
  time base's epoch on their way into it.
* Each partition receives collection words and induction hits on its north
  edge and returns result and readback words on its south edge.
* The south band has one station below each partition, the merge at the
  centre, which serves its four FIFOs round robin, and the output stage in
  the middle third of the south edge. The output stage is the output
  register with a skid register behind it, and it is the only logic that
  ``trip_ready`` reaches.

Inside a partition, collection words enter an input FIFO. A hit reads its
four words of the wire-pair table (``RM_IHPSG13_1P_512x64_c2_bm_bist``) on
consecutive cycles, and each word feeds its two candidates to the candidate
lanes (``LANES`` = 2, or 1 in the one-lane build). The probe scheduler
addresses the hash banks, four ``RM_IHPSG13_2P_256x32_c2_bm_bist``, two per
induction plane, and replays a lane when both lanes need the same bank of a
plane. Port A of each bank takes inserts and the scrub, and port B takes
probes. A bypass in the bank wrapper returns a same-cycle write to a probe of
the same slot, because the macro has no conflict handling. After the banks
come the tag and time-window compare, the charge-ratio scorer, the ghost
resolver and the result FIFO. The partition also holds its registers
and the executor for configuration packets.


Partition pipeline
------------------

Cycles count from the edge that loads the partition input register, for a
hit that starts at once and has no replays. The table reads one word per
cycle with two lanes, and holds each word for two cycles with one lane. The
resolver takes one word (or one candidate with one lane) per cycle, so its
last step follows the score of the last candidate.

======================================  ==========  =========  ==============
Stage                                   First word  Last word  Last candidate
                                        two lanes   two lanes  one lane
======================================  ==========  =========  ==============
Table address to the macro              1           4          7
Table data register at the macro pins   2           5          8
Probe address to the banks              3           6          10
Bank data register and bypass           4           7          11
Tag and time-window compare             5           8          12
Charge-ratio score                      6, 7        9, 10      13, 14
Ghost resolver                          8           11         15
Result FIFO write                                   12         16
Partition output register                           13         17
======================================  ==========  =========  ==============

The probe edges in this table are those of *Sambava-HCM interface*, section
"Cycle rules of the banks". The table data output goes straight into a
register next to the macro pins, because the 512-word read sets the clock.
The result is written into the result FIFO without a holding stage.


Latency and throughput
----------------------

The top spends three register stages on the way in (input register, router
and decoder, station above the partition) and three on the way out (station
below the partition, merge, output register). Cycle 0 is the acceptance
edge.

===================================  ==========  ========
Part                                 Two lanes   One lane
===================================  ==========  ========
Top, inward                          3           3
Partition, input to output register  13          17
Top, outward                         3           3
Total                                19          23
Bound                                24          24
Margin                               5           1
===================================  ==========  ========

The bound must hold for every accepted hit with a full candidate list, also
in a burst on one partition. The top accepts a collection hit only at the
partition's start spacing and with a credit, so a hit starts at once unless
replays of earlier hits delay it. It keeps a registered ready flag per
partition, built from the acceptances of the last cycles and the partition
credits, and drives ``hit_c_ready`` from the flag that the wire
bits of the offered word select. That leaves 8.51 - 3.4 - 3.4 - 0.25 =
1.46 ns inside the block for the ``hit_c_valid`` and ``hit_c_data`` to
``hit_c_ready`` feedthrough.

A partition takes one collection hit every four cycles with two lanes, plus
one cycle per replay, and one every eight with one lane. Four partitions
therefore take one hit per cycle when the hits are spread evenly. The merge
issues one word per cycle, which matches that rate.

Credits limit the hits in flight in each partition to eight. A credit is
taken at acceptance and returned when the result leaves the partition. Its
round trip with two lanes is as follows (estimate, the last two steps depend
on the RTL).

==============================================================  =====
Step                                                            Edge
==============================================================  =====
Hit accepted, credit taken                                      0
Result register in the partition loaded                         16
Result taken by the station below                               17
Credit return on ``col_ready`` registered by the station above  18
Ready flag updated from the credit count                        19
Credit usable for a new acceptance                              20
==============================================================  =====

At one hit per four cycles a partition needs 20 / 4 = 5 credits to run at
full rate, and with one lane 24 / 8 = 3. Eight credits leave three spare,
which absorb 12 cycles of replays or merge waits before the credits slow a
partition down. Under output backpressure the credits stop acceptance for
that partition before anything inside it overflows.

The sustained workload run of the testbench prints three figures.

==================================  ============================================
Figure                              Meaning
==================================  ============================================
``FIGURE hits_per_kcycle N``        1000 times the results over the cycles of
                                    the steady-state window of at least 4,000
                                    hits, rounded
``FIGURE lanes N``                  ``LANES``, read back from ``STATUS``
``FIGURE latency_max_cycles N``     largest acceptance-to-output latency of a
                                    hit with a full list in that run
==================================  ============================================

Throughput is normalised to two lanes, so the goal is at least 1000 hits
per kilocycle after scaling, and a one-lane build is held to one hit every
eight cycles per partition. The latency goal is at most 24.


Decisions made in the interface specification
---------------------------------------------

The interface specification settles some points that the first version of
this plan left open or settled differently.

* **Credits reserve result slots.** Each partition has eight credits. Each
  credit reserves a slot in the result FIFO and comes back when the result
  leaves the partition. The input FIFO and the result FIFO both hold eight.
  The first version returned credits from a four-deep input FIFO and let a
  hit enter the table only when the result FIFO had room. A second review
  showed that a hit could then wait in the input FIFO behind a full result
  FIFO while U hits overwrote its partner (see *Sambava-HCM design
  review*). With reserved slots an accepted hit never waits for the packer,
  and neither FIFO can overflow.
* **Hash and bucket size.** Buckets are 64 ticks wide. The slot is
  ``{w[5] ^ k[0], w[4:1], k[3:1]}`` and the tag ``{w[9:6], w[0]}``. A
  32-bit entry holds the valid bit, the full 14-bit tick and the 12-bit
  charge, which leaves 5 tag bits. The bank ``w[0] ^ k[0]`` puts the
  next-bucket copy of a hit in the other bank, written in the same cycle,
  and two candidates of different ``w[0]`` in different banks. Bit 5 of
  the slot is inverted in odd buckets, so that over the two buckets of a
  pair neighbouring wires never share a location. A location is shared by
  wires of equal bits [5:0], which the tag tells apart and which displace
  each other, and across the pair by wires ``w`` and ``w ^ 33``, which the
  tag bit 0 tells apart. The full window is
  shorter than a bucket, so one probe per candidate sees all hits in the
  window.
* **Scrub.** Entries age against a time base that the top keeps from
  every hit it accepts on all three streams, since only the top sees them
  all. The top sends each partition the epoch of that time base (2,048
  ticks, three bits). Each change of the epoch starts a pass in which
  port A of each bank reads its slots in turn on free cycles and writes
  invalid each entry that is two to six epochs old. An entry turns dead
  only when the epoch changes, so the banks are not read between passes. Such
  an entry is over 2,000 ticks old and can fit no probe, and it stays in
  that range for at least 2,433 cycles, while a pass over the bank takes at
  most 1,536. No entry can therefore match again one wrap of the 14-bit
  tick later, whatever the collection hits of its partition do. A long
  silence on every stream would hide a wrap from the time base, so after
  7,680 open edges without a hit the top moves the epoch by four, which
  ages every entry out. Edges at which the top holds the streams do not
  count, so output backpressure never ages an entry out. A step of the time
  base is limited to what the time-order rule allows since the last hit,
  so one hit far ahead cannot age out every entry.
* **Time-order rule.** The specification states the limits on time
  disorder and rate that the hit finder must keep (*Sambava-HCM interface*,
  section "Scrub and the time-order rule"). Within them the reference model
  is exact, and outside them results are free.
* **Output stage with a skid register.** ``trip_ready`` arrives 3.8 ns
  into the cycle. In the first version it selected the output register's
  next word and also gated the pops of the merge FIFOs and the round robin,
  so it decided the top's setup slack (+0.011 ns at sign-off, and between
  -0.34 and +0.18 ns from one layout to the next). ``trip_ready`` now only
  selects between holding and loading in the output register and the skid
  register. The merge hands over a word only when the skid register was
  empty after the previous edge, so it works from a register, and the
  path from ``trip_ready`` is a buffer tree and a select at the pins. The
  skid register adds no latency and loses no cycle. The top's own readback
  word is registered in the north band before it is handed over. Its select
  had run from the held packet through the decode to the output register
  across the strip, and one layout missed setup there by 0.486 ns at sign-off
  (run record *Closure revision*).
* **Partition data ports carry only what is read.** The plane bits and
  reserved bits of the induction words, and bit 39 of the collection word
  (1 in every word that the top sends), are not passed to the partitions.
  ``col_data`` has 39 bits and ``ind_u_data`` and ``ind_v_data`` 36, which
  saves 36 station registers and their wires.
* **Configuration drain.** The top drains before and after every packet. A
  packet executes once all earlier results have left on ``trip``, and the
  streams open again only when the packet is complete. A readback then
  cannot overtake an earlier result, and a write takes effect for all
  later hits and for no earlier one. The cost is two pipeline drains per
  packet.


Clocking
--------

``clk`` is the only clock. It is checked in two modes.

=====  ========  =============  ===========  ==================
Mode   Period    ``scan_mode``  ``scan_en``  Use
=====  ========  =============  ===========  ==================
func   8.51 ns   0              0            function
shift  40 ns     1              1            scan shift, 25 MHz
=====  ========  =============  ===========  ==================

Setup uncertainty is 250 ps and hold uncertainty 50 ps, with a 5% OCV
derate. Setup is closed at the slow corner (1.08 V, 125 C) and hold at the
slow and fast corners. The kit has its fast SRAM views at 1.32 V and -55 C
and its fast cell views at 1.32 V and -40 C, and we pair them as the fast
corner.

The clock enters on the west edge and is carried along the north band in a
balanced binary trunk. Its taps are at the die centre (x of about 3,087 um),
at about 1,540 and 4,633 um, and above the clock pin of each partition
(about 767, 2,314, 3,860 and 5,407 um), as the floorplan places them. Each
partition tap feeds two buffers, one for the partition clock pin alone and
one for the top's registers nearest to it, so the partition stays out of the
tree builder's balance. The top's registers under each tap are then brought
to the partition insertion that the partition timing views give. The merge
output stage hangs from one tap, because it spreads along the south band
across two taps and its own paths would otherwise see the trunk after their
clocks part.

The trunk runs on TopMetal2 in the gaps between the band's supply straps
and drops to its repeaters on TopMetal1. TopMetal1 is the kit's vertical
layer and carries the band's upright straps, so it takes only the drops. The
TopMetal2 straps are 4 um wide on a 20 um pitch, VDD and VSS in turn, which
leaves 16 um gaps. The wire rule and the repeater spacing follow from the
layer and the repeater (``sg13g2_buf_16``, slow corner).

======================================  ====================================
Figure                                  Value
======================================  ====================================
TopMetal2 at its least width (2 um)     7.3 ohm/mm, about 0.1 fF/um
Repeater drive                          0.31 ns/pF, 0.13 ns unloaded
Longest run (port to centre, 3.07 mm)   22 ohm, 0.31 pF
Wire RC of that run                     3 ps against 0.10 ns of load delay
Repeater slew at 0.31 pF                about 0.15 ns
======================================  ====================================

The centre repeater drives both quarter runs, 3.09 mm in all. The highest
trunk slew, at the centre repeater's input, is 0.19 ns at the slow corner on
the release layout, far inside the repeater's own input limit. The 150 ps limit of sign-off applies to register clock
pins at the typical corner. TopMetal2 over a partition carries the supply
straps alone, and the router is kept off it, so every trunk run lies in the
band.

The wire resistance stays under a tenth of the drive at the least width, so
the rule widens nothing, and a wider wire would only add capacitance. Its
spacing of 5 um keeps every other wire out of the gap, so a run in a gap lies
alone between a VDD and a VSS strap, which shield it. The router does not
keep every run in one gap, though. On the release layout the run from the
port to the centre keeps 1.74 mm of its 3.07 mm in the gaps and jogs on
TopMetal1 and Metal5 for the rest, which gives it 0.48 pF in place of about
0.31 pF (run record *Clock trunk on TopMetal2*). One
repeater per level (a step of at most 3.2 mm) keeps the slew near 0.15 ns,
and a second repeater on the longest run would add about 0.13 ns of
unloaded delay. The load delay stays the same however the run is cut, and the
lower slew would give the next stage back only some 30 ps. The clock thus reaches
each partition pin through five repeaters, against sixteen on the earlier
Metal2 to Metal5 trunk, and the part of the clock that paths between
taps do not share is the trunk below their parting point and the tree under
each tap. Flat timing reports the slew at every partition clock pin and at
every SRAM clock pin, and the SRAM lead over the partition's registers.

Inside a partition the clock pins of the five SRAMs are tapped ahead of the
register leaves by a designed offset, because hold into the macros is large.
The figures below are read from the bank macro views at a data slew of 8 ps
and are the larger of rise and fall.

===================================  =============  =============  =============  =============
Bank pins                            Slow, 0.11 ns  Slow, 0.19 ns  Fast, 0.11 ns  Fast, 0.19 ns
                                     clock slew     clock slew     clock slew     clock slew
===================================  =============  =============  =============  =============
``A_DIN``, ``A_BM``                  1.07 ns        1.09 ns        0.41 ns        0.42 ns
``A_ADDR``, ``B_ADDR``               0.94 ns        1.02 ns        0.39 ns        0.43 ns
``*_MEN``, ``*_WEN``, ``*_REN``      0.51 ns        0.57 ns        0.24 ns        0.28 ns
===================================  =============  =============  =============  =============

At the largest tabulated clock slew (0.6 ns) the address hold grows to
1.38 ns slow and 0.64 ns fast, so the tree keeps the slew at each SRAM
clock pin under 0.2 ns. The table macro needs about 0.02 ns more on
``A_DIN`` and ``A_BM`` (1.11 ns slow at 0.19 ns slew).

The launching scan flop (``sg13g2_sdfrbp_1``) has a clock-to-output of
about 0.31 ns slow and 0.15 ns fast at light load. The offset that makes
hold buffers unnecessary is the macro hold plus the 0.05 ns hold
uncertainty, less that clock-to-output.

======  ==========================  ===============  ====================
Corner  Worst hold at 0.2 ns slew   Offset needed    Offset built
======  ==========================  ===============  ====================
slow    1.09 ns                     0.83 ns          0.80 ns
fast    0.43 ns                     0.33 ns          0.38 ns (estimate)
======  ==========================  ===============  ====================

We build 0.80 ns at the slow corner. Cell delays at the fast corner are
about 0.48 of the slow ones (as the flop figures show), so the offset
shrinks to about 0.38 ns there (estimate). Hold buffers cover the few tens
of picoseconds that remain on ``A_DIN`` and ``A_BM`` at the slow corner and
whatever extraction adds at the fast one.

The offset costs setup on the paths into the macros and gives it back on
the read. The bank address setup is negative (about -0.6 ns slow), so the
address and data paths keep about 7.7 ns after the offset and the launching
flop. The table read takes 6.45 to 6.61 ns slow at 0.1 to 0.2 ns clock slew.
With the offset and a flop setup of about 0.3 ns its data register keeps
about 2.15 ns before OCV, against 1.35 ns without (estimate).


Reset
-----

``rst_n`` asserts asynchronously. Its release passes a two-flop
synchronizer in the top (``hcm_reset_sync``), then one pipelined stage per
partition in the top and one inside each partition (``hcm_reset_stage``),
each asserting asynchronously and releasing on ``clk``. The partitions
leave reset two edges after the top's own logic.

The stages keep the asynchronous reset trees local. The per-partition
stage of the top sits in the station above the partition, so the long run
across the strip is an ordinary register-to-register path, and recovery and
removal are checked only on short local trees.

The minimum reset length is four cycles of ``clk``. Assertion does not wait
for the clock, so this is a margin over the insertion delay of the reset
trees and the minimum pulse width of the reset pins, not a pipeline depth.
The testbench applies reset at this length.

In ``scan_mode`` the synchronizer and all reset stages are bypassed, so
``rst_n`` drives the asynchronous resets directly and shift data never
reaches them. What a reset clears, and the bank clear that follows it, are
given in *Sambava-HCM interface*, section "Reset".


DFT
---

The design has full scan. Each partition has four chains and the top has
four segments. Chain k runs from ``scan_in[k]`` through top segment k,
then through chain k of partitions 0, 1, 2 and 3, to ``scan_out[k]``.
Chain lengths are balanced within each level from the first synthesis.

* Scan ports are on the west edge, and the partition scan pins are in the
  north centre gap, so the chains run along the north band. The return from
  partition 3 to ``scan_out`` crosses the strip, which the 40 ns shift
  period allows.
* Shift runs at 25 MHz. ``scan_in`` and ``scan_out`` have 8 ns of the 40 ns
  outside the block.
* Clock gates are ``sg13g2_slgcp_1`` behind the ``hcm_clock_gate`` wrapper,
  with ``scan_en`` on the test enable, so all gates are open in shift. The
  partition has 58 of them (FIFO entries, settings, table data, and since
  release 1.2 the held registers of the lanes, scheduler, sequencer,
  inserts, resolver, banks and hit fields), and the top has 44, twelve of
  them on the north stations' data words (power note, section *Changes*).
* ``scan_en`` is driven through a buffer tree. It is held at 0 in func.
* The SRAMs are not scanned. Their BIST ports are tied off and ``A_DLY``
  and ``B_DLY`` are tied to 1.

The chain joins between levels are clocked through different insertion
delays, so their hold shows only in flat timing in shift mode.


Floorplan
---------

The die is a 5:1 strip with its long edge east-west. Its width holds four
partitions, three plain channels of 30 um and two core margins of 17.5 um.
Its height holds one partition, a north and a south band of 97.5 um each and
the two core margins. With ``W`` and ``H`` the partition width and height:

* die width = 4 W + 3 x 30 + 2 x 17.5 = 4 W + 125
* die height = H + 2 x 97.5 + 2 x 17.5 = H + 230
* 5:1 gives 4 W + 125 = 5 (H + 230), so H = 0.8 W - 205.

The partition area follows from its contents at the 52% starting
utilization. Macro sizes are from the kit LEFs.

=======================================================  ============
Item                                                     Area, um2
=======================================================  ============
Table macro, 784.48 x 191.34                             150,102
Four bank macros, 702.83 x 136.97                        385,067
18,000 cells at about 20 um2 (estimate)                  360,000
Sum                                                      895,169
Partition at 52%                                         1,721,480
=======================================================  ============

Solving W x (0.8 W - 205) = 1,721,480 gives W = 1,600.6 um and
H = 1,075.5 um. We take 1,600 x 1,075 um (estimate), which is 52.0%.

==============================  ======================  ==================
Item                            Size or position, um    Note
==============================  ======================  ==================
Die                             6,525 x 1,305           estimate
Partition outline               1,600 x 1,075           estimate
Partition p, west edge          17.5 + 1,630 p          estimate
Partition centres               817.5, 2,447.5,         estimate
                                4,077.5, 5,707.5
Channel centres                 1,632.5, 3,262.5,       estimate
                                4,892.5
South band                      y = 17.5 to 115         estimate
Partitions                      y = 115 to 1,190        estimate
North band                      y = 1,190 to 1,287.5    estimate
Hit and trip pins               x = 2,175 to 4,350      middle third
==============================  ======================  ==================

The utilization is taken over the whole partition outline. Any core margin
inside the partition raises the real starting figure, which is one reason
the first placement replaces it.

Inside each partition the macros are placed from the data flow. All SRAM
pins are on one long edge of the macro (Metal2).

* The two U banks sit along the north edge, R0, with their pins facing
  south into the partition.
* The two V banks sit along the south edge, MX, with their pins facing
  north.
* Each bank pair is split by a 100 um gap at the centre, which carries the
  partition pins. Two banks and the gap take 1,505.66 um of the 1,600 um,
  leaving 47.17 um at each side.
* The table sits in the middle band, R0, centred, with its pins facing
  south. The lanes, V probe, scorer and resolver are placed below it, and
  the insert logic and U probe above it.
* The macros take 465.28 um of the height, which leaves 609.72 um of cell
  rows above and below the table.

The north gap carries 129 pins (collection, both induction interfaces,
clock, reset and scan) and the south gap 66 (result interface). The
vertical layers Metal2 and Metal4 have a 0.48 um pitch, so 100 um gives 208
tracks per layer and both pin groups fit on one layer.

The north band holds the hit input registers, the ``hit_c_ready`` logic,
the configuration decoder, the top registers, the router, the multicast,
the reset synchronizer and one station above each partition gap. The south
band holds one station below each partition gap, the merge at the centre and
the output stage. The long buses run on Metal3 and Metal5 in the bands.
If each partition gets a separate copy of the three input interfaces, the
busiest cut of the north band, just beside the centre, carries those of two
partitions with their scan and reset wires (about 245, estimate). A 97.5 um
band has 232 tracks per layer at the 0.42 um pitch, or 464 on Metal3 and
Metal5 together. The runs from the centre to the outer stations are about
2.4 mm.


Power grid
----------

* The partition has Metal1 rails on the cell rows, Metal5 straps over the
  SRAMs that pick up their Metal4 supply pins (``VDD!``, ``VSS!``, and
  ``VDDARRAY!`` joined to VDD), and a TopMetal1 grid whose straps are the
  partition supply pins.
* The top has Metal1 rails in the bands, TopMetal1 and TopMetal2 straps over
  the bands, and TopMetal2 straps across the whole strip, joined by vias to
  the TopMetal1 pins of the partitions.

The static IR drop limit of 3% per rail is shared out as 1.5% inside a
partition and 1.5% in the top, because the drops of the two levels add.


Layer rules
-----------

=================  =======================  ===================================
Level              Signals                  Power
=================  =======================  ===================================
``hcm_partition``  Metal1 to Metal5         Metal1, Metal5 over SRAMs,
                                            TopMetal1 grid
``hcm_top``        Metal2 to TopMetal1,     Metal1, TopMetal1, TopMetal2
                   clock trunk on
                   TopMetal1 and TopMetal2
=================  =======================  ===================================

The SRAMs block Metal1 to Metal4, so inside a partition only Metal5 crosses
a macro. TopMetal2 over a partition carries power only, so no signal of the
top crosses a partition. Top signals stay in the bands and channels.


Port budgets
------------

The top ports have the external delays of the customer interface.

=================================  =====  ==================================
Ports                              Edge   Budget outside the block
=================================  =====  ==================================
``hit_*_valid``, ``hit_*_data``    north  3.4 ns input delay
``hit_*_ready``                    north  3.4 ns output delay
``trip_valid``, ``trip_data``      south  3.8 ns output delay
``trip_ready``                     south  3.8 ns input delay
``scan_in``, ``scan_out``          west   8 ns of 40 ns in shift
``clk``                            west   clock
``rst_n``                          west   asynchronous, active low
``scan_en``, ``scan_mode``         west   static in func
=================================  =====  ==================================

The customer requirements give only the hit input delay and the trip output
delay, and we apply the same outside share to the returning handshake. Each
top port is driven by an ``sg13g2_buf_4`` and loaded with 15 fF. Every data
and handshake port of the hit and trip streams is registered at its pins
except ``hit_c_ready`` (the feedthrough above) and ``trip_ready``, which
passes one select on its way into the output register and the skid
register's valid bit. That leaves it 8.51 - 3.8 - 0.25 = 4.46 ns inside for
a buffer tree to 66 registers.

Each partition closes against the budgets on its ports alone. We derive
them from the floorplan as follows.

* Each partition port is launched or captured by a register next to its
  pin, and at the other end by the station directly above or below the
  gap. Each boundary path is register to register over a short run (about
  100 to 200 um, estimate).
* The top's share of a path covers the station clock-to-output, its wire and
  buffers, and the clock skew allowed between the top's leaves and the
  partition's. The partition gets the rest of the period less the
  uncertainty.
* Minimum delays cover hold with the smallest top-side delay and the skew in
  the other direction.
* Shift mode has separate budgets for the scan pins.

The same figures constrain the partition when it is closed alone, and flat
timing with extracted parasitics across both levels must meet with them.
The values for each port are in *Sambava-HCM partition port budgets*.


Status
------

The first synthesis gave 8,290 cells (175,169 um2) for the partition and
4,729 for the top's own logic, about half of the estimates above. With so few
cells the bank row, not the cell area, sets the partition width. The
partition is therefore 1,516.8 x 1,008.44 um, the narrowest outline that
holds two banks and their 100 um gap, at 51.2% utilization at floorplan with
the scan flops in. The strip is 6,192.2 x 1,238.44 um, with channels of
29.76 um and bands of about 97 um. The derivation is in *Sambava-HCM
partition port budgets*, section "Partition outline", and the counts are in
the run record *Sizing at the first synthesis*.

The table is placed against the west core edge of the middle band and not at
its centre, so that each lane sits whole in the open band east of it (run
record *Partition placement: where the table goes*).

The floorplan table above keeps the estimates of the plan. Both levels are
routed to GDS, and each gives SIGNOFF PASS in a whole sign-off run (runs
``partition-route-5`` and ``top-route-5``, release 1.0). Flat timing across
both levels meets at both corners in both modes, with every partition pin
timed and within its budget. The SRAM clock pins of the partition lead its
register leaves by design (run record *Partition route trial: the SRAM clock
offset*). Each reset stage of the top is placed beside its partition's reset
pin, and the top's repair works to the partition input budgets (run record
*Top budgets and whole sign-off*). ``make signoff`` passes from a clean
checkout (run ``clean-signoff-3``).

The requirements estimate about 18,000 cells per partition and 14,000 of the
top's own, about 86,000 as placed. With ``LANES`` = 2, the larger setting,
the design places 11,964 cells per partition and 10,334 of the top's own,
58,190 in all (``make level-figures`` in ``clean-signoff-3``). These counts
are the corrected estimate. The design is neither padded nor cut to reach
the planned size.

The RTL was frozen on the RTL of commit ``3d7774a``. One revision followed
with reasons from reports and a review: the output stage with a skid
register, the partition data ports without their unread bits, and the top's
readback word registered in the north band (run record *Closure revision*).
Any later change needs a reason of the same kind.
