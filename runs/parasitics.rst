Corner parasitics
=================

Sign-off extracts each level with OpenRCX and the kit's nominal rules, with
its own cut resistances (Cont 22 ohm, Via1 to Via4 20, TopVia1 4, TopVia2
2.2), and times the slow corner with the capacitance times 1.12 and the fast
one times 0.88. Release 1.0 timed every corner of the flow on one set of
values: the platform's estimates, which leave TopMetal1 and TopMetal2 at
zero, and a single nominal extraction for the final report, the
partition's views and the top's routed repair. The runs below put every
corner of the flow on sign-off's parasitics. Each flow run used 4 threads
and each sign-off run 4.


Cause
-----

The flow's final slack and sign-off's were up to 0.36 ns apart at the top
and 0.16 ns at the partition (table below). Three things added up:

* the platform's cut resistances are a tenth of sign-off's, so the flow's
  SPEF carried 27% (partition) and 36% (top) of sign-off's total
  resistance, with the capacitance within 2%;
* every corner read the nominal capacitance, so setup at the slow corner
  was read light and hold at the fast corner read heavy;
* the routed repair priced the wires at nominal and needed a fill share of
  0.012 to reach sign-off on the merge paths.

The rest of the gap at the top is the timer's reading of output delays with
a reference pin (see the tool notes). On sign-off's own SPEF the flow read
``hit_c_ready`` 0.39 ns low on setup at the slow corner and 0.17 ns low on
hold at the fast one.


Fix
---

* ``flow/scripts/corner_rc.tcl`` sets sign-off's cut resistances in the
  database, and layer and wire values for each corner with the capacitance
  scaled 1.12 and 0.88, TopMetal1 and TopMetal2 included. Both levels give
  it to the stock flow as ``LAYER_PARASITICS_FILE``, and the top's placement
  views and placement timing source it.
* ``flow/scripts/rcx_rules.tcl`` writes the kit's rules with the
  capacitance scaled into ``build/rcx`` (``mk/rc.mk``).
* ``flow/scripts/final_corners.tcl`` runs after the stock final report. It
  extracts each corner with its own rules, writes ``6_final_slow.spef`` and
  ``6_final_fast.spef``, reads each for its corner alone, writes the stock
  report again, and prints the final slack of each mode and corner. The
  partition's views read the SPEF of their own corner, and the nominal one
  at typ.
* The top's routed repair runs on the slow corner's rules and then on the
  fast corner's, without the fill share (``tools/``).

The router's extraction gives one model to every scene, so the repair can
price only one corner at a time. The first pass prices the slow corner
exactly and the fast corner's hold heavy, which read 0.014 ns pessimistic
on the release top. The second pass prices the fast corner's hold exactly
and finds no setup work. On the top, at margins of 0.05 ns, the first pass
started from setup -0.462 ns and hold +0.026 ns and kept +0.056 ns and
+0.076 ns with 221 hold buffers. The second read +0.140 ns and +0.081 ns
and had nothing to repair. The log lines are among the tools' log excerpts.


Extraction against sign-off's
-----------------------------

On the release layouts, with sign-off's cut resistances, the router's
extraction and sign-off's OpenRCX read at nominal:

========================================  ==========  ===========  ===========  ============
Net                                       Router, fF  OpenRCX, fF  Router, ohm  OpenRCX, ohm
========================================  ==========  ===========  ===========  ============
top ``net4156``                           492.88      490.61       3,738.9      3,761.9
top ``net4174``                           446.30      444.83       2,792.2      2,806.5
top ``_02506_``                           435.91      433.76       3,225.6      3,242.9
top ``net4136``                           415.42      415.32       2,069.9      2,079.0
top ``net3755``                           404.29      406.94       1,335.0      1,338.5
partition ``u_config.u_stage0.value[0]``  263.16      264.34       1,629.3      1,639.6
partition ``net5100``                     222.61      226.25       1,315.3      1,321.5
top, all 10,750 nets                      329,093     324,873      2.824 Mohm   2.835 Mohm
partition, all 12,279 nets                145,139     142,712      2.318 Mohm   2.327 Mohm
========================================  ==========  ===========  ===========  ============

The long nets agree within 0.5% on capacitance and 0.6% on resistance. The
median net over 5 fF reads 2% more in the router (5% to 95% of nets: 0.99
to 1.09 at the top, 0.98 to 1.10 at the partition). On the merge paths of
the top this reads 0.04 to 0.06 ns more delay than sign-off, which shows as
the setup gap below. Other settings of the extraction (neighbour reach,
context depth, older engines) did not bring those paths closer.


Results
-------

The runs are ``partition-route-6`` and ``top-route-7`` (margins 0.05 ns),
against the release layouts of ``partition-route-5`` and ``top-route-5``.
Before, the flow's figures are its final report on the release layout with
the nominal SPEF for both corners; sign-off's are from ``--only slack``. The
column *inside* leaves out the paths that end at an output port.

=========  =====  ======  =====  ===============  ===============  ===============
Level      Mode   Corner  Check  Release 1.0      Now              Now, inside
                                 flow / sign-off  flow / sign-off  flow / sign-off
=========  =====  ======  =====  ===============  ===============  ===============
partition  func   slow    setup  1.773 / 1.615    2.009 / 2.004    2.009 / 2.004
partition  func   slow    hold   0.246 / 0.279    0.330 / 0.311    0.330 / 0.311
partition  func   fast    setup  4.238 / 4.280    4.494 / 4.518    4.494 / 4.518
partition  func   fast    hold   0.080 / 0.088    0.092 / 0.082    0.092 / 0.082
partition  shift  slow    setup  28.063 / 27.964  26.818 / 26.845  26.818 / 26.845
partition  shift  slow    hold   0.240 / 0.279    0.302 / 0.311    0.302 / 0.311
partition  shift  fast    setup  30.230 / 30.270  29.880 / 29.887  29.880 / 29.887
partition  shift  fast    hold   0.078 / 0.088    0.079 / 0.082    0.079 / 0.082
top        func   slow    setup  0.130 / 0.489    0.056 / 0.110    0.056 / 0.110
top        func   slow    hold   0.305 / 0.281    0.307 / 0.328    0.329 / 0.328
top        func   fast    setup  0.892 / 1.061    0.884 / 1.061    2.151 / 2.963
top        func   fast    hold   0.089 / 0.038    0.081 / 0.094    0.081 / 0.094
top        shift  slow    setup  12.821 / 12.591  14.344 / 14.379  14.344 / 14.379
top        shift  slow    hold   0.229 / 0.281    0.305 / 0.328    0.333 / 0.328
top        shift  fast    setup  16.974 / 16.988  17.716 / 17.726  17.716 / 17.726
top        shift  fast    hold   0.050 / 0.038    0.084 / 0.094    0.087 / 0.094
=========  =====  ======  =====  ===============  ===============  ===============

The partition now agrees within 0.027 ns everywhere. At the top, hold
agrees within 0.023 ns, and within 0.013 ns on the paths inside. Setup at
the slow corner reads 0.054 ns low on the merge paths (the extraction gap
above), and at the fast corner 0.18 ns low on ``hit_c_ready``. The inside
setup at the fast corner is set by the flow's own partition input bounds,
which sign-off does not read. At matched ends the 200 worst ends of sign-off
read in the flow, on average, 0.052 ns (setup, slow) and 0.002 ns (hold,
fast) lower.

Both levels pass sign-off's slack, electrical and clock checks
(``--only slack,electrical,clocks``, the top after the partition's run).


Margins
-------

The routed repair of the top aimed at 0.15 ns (setup) and 0.08 ns (hold)
with the fill share. With the flow's figures in the band above, both
margins are now 0.05 ns. ``top-route-6`` is the same flow at the old
margins:

=================  ========  ========  ======  =======  ========
Run                Setup ns  Hold ns   Cells   Hold     Cell um2
                   sign-off  sign-off          buffers
=================  ========  ========  ======  =======  ========
top-route-5        +0.489    +0.038    10,338  1,169    241,676
top-route-6        +0.249    +0.110    9,868   1,325    not kept
top-route-7        +0.110    +0.094    9,746   1,203    233,132
partition-route-5  +1.615    +0.088    11,969  85       244,280
partition-route-6  +2.004    +0.082    11,968  157      245,973
=================  ========  ========  ======  =======  ========

Cells leave out fill and antenna cells. The top keeps
``HOLD_SLACK_MARGIN = 0.05`` ahead of routing, where its estimates read hold
about 0.025 ns better than the routed extraction (hold 0.026 ns at the start
of the routed repair). The partition keeps 0.1 ns for hold into its SRAMs,
and both keep ``SETUP_SLACK_MARGIN = 0``. The partition's fast estimates are
now 0.88 of nominal, and its hold repair put in 157 buffers where the
release had 85.


Open
----

* Flat timing (``make flat-timing`` with the sign-off SPEF of both levels)
  misses the hold share at seven inputs of ``u_partition0`` at the slow
  corner, by up to 0.032 ns (``ind_u_data[4]``), where the release left
  0.009 ns. Their flat hold slack is +0.57 ns or more, and the fast corner
  keeps 0.027 ns. The partition's slow view now carries the slow corner's
  extraction, and the clock arrival at its registers, as the top's tree
  report takes it from the view, rose from 3.69 to 4.04 ns. The tap
  balance of the clock tree stopped with tap 0's top registers 0.196 ns
  ahead of the partition's at the slow corner (-0.039 ns in the release).
  The routed hold margin does not reach these pins (0.08 ns gave the same
  misses), so this is left with the clock trunk.
* Flat worst slack: setup +0.105 ns at the slow corner and hold +0.070 ns
  at the fast one, both modes.
* The typical corner is not timed by the flow, and the stock detailed
  placement report still reads the platform's values.
* Only the slack, electrical and clock checks of sign-off were run on the
  new layouts. DRC, LVS, antennas and the rest are unchecked.

The flat timing misses above went with the new clock trunk, whose tap
balance brings every tap's registers to the partitions' insertion (run
record *Clock trunk on TopMetal2*).
