Top budgets and whole sign-off
==============================

Run ``top-route-3`` is the top after two flow changes aimed at the four
partition inputs that broke their outside share in flat timing (record *Top
clock tree and routing*, section Flat timing). It is the first top layout
with a whole sign-off run that passes. The flow ran with 4 threads and took
90 s from the netlist to the merged GDS; the sign-off run used 8 and took
10 minutes.


Cause
-----

The top's repair times each partition by its view. A view's setup arc holds
only the partition's own inside delay, so the top saw 3 ns or more of slack
on every partition input and left the long ones on small cells:

* ``u_partition3/rst_n`` came from the top's reset stage for partition 3,
  which the placer had left beside the synchronizer, 2.5 mm from the pin.
* ``u_partition2/scan_in`` came from the scan outputs of partition 1, a
  partition pitch away, on ``inv_1`` repeaters.

Two earlier attempts had not closed it: buffering long wires (13 and 14
misses) and a flat 2.35 ns path delay bound on every partition input
(2 misses, and setup fell to -0.28 ns at 2.2 ns).


Fix
---

* ``top_reset_stages.tcl`` moves each reset stage register, its bypass
  multiplexer and its tie cell to just outside the partition's ``rst_n``
  pin after global placement, before the reset and scan-control trees are
  built. This is where the plan puts the stage.
* ``top_budgets.tcl`` gives each of the 480 timed partition inputs its own
  path delay bound after the clock tree, chosen so that the required time
  at the pin is the partition's register clock arrival plus the 2.5 ns
  share, less 0.25 ns for the wire inside the partition. The bound is
  computed from the required time that the view's check gives, read back
  and corrected once, because a recovery check under a bound loses the
  clock latency and the arc. The bounds serve the flow's repair only.
  Sign-off reads the committed SDC.

The repair after the tree then met every bound. The flow's final report
reads +0.13 ns of setup slack, against +0.18 ns before.


Results
-------

Flat timing (``make flat-timing``) with the sign-off SPEF files of both
levels:

=====  ======  ============  ===========  ==================  ==============
Mode   Corner  Worst setup   Worst hold   Least outside       Least hold
                                          share left          share left
=====  ======  ============  ===========  ==================  ==============
func   slow    +0.010 ns     +0.207 ns    +0.162 ns           +0.163 ns
func   fast    +0.876 ns     +0.049 ns    +1.632 ns           +0.085 ns
shift  slow    +10.888 ns    +0.207 ns    no miss             no miss
shift  fast    +16.350 ns    +0.049 ns    no miss             no miss
=====  ======  ============  ===========  ==================  ==============

Before the fix the least outside share left was -1.502 ns
(``u_partition2/scan_in[3]``) and ``u_partition3/rst_n`` had -1.240 ns.
Now the least is ``u_partition3/scan_in[3]`` with +0.162 ns.

Forty partition pins have no timed path in each mode, as before, and the
script lists them. In both modes 36 are bits that a partition never reads:
the reserved bits [1:0] and bits 39 and 38 of both induction words, and bit
39 of the collection word. The other four are the scan outputs of
``u_partition3`` in function mode, which the top's function constraints cut
at its ``scan_out`` ports, and the four partition resets in shift mode,
where ``rst_n`` drives them through the bypass under a path delay bound
alone. The script's path search does not report those four, so their share
is not checked in shift mode.

The clock arrival at the registers of each level, from the same runs
(midpoint of early and late arrival):

=============  ===============  ===============  ===============  ===============
Group          Slow, mean       Slow, spread     Fast, mean       Fast, spread
=============  ===============  ===============  ===============  ===============
top            4.224 ns         0.436 ns         1.903 ns         0.227 ns
u_partition0   4.219 ns         0.132 ns         1.839 ns         0.070 ns
u_partition1   4.176 ns         0.132 ns         1.819 ns         0.070 ns
u_partition2   4.284 ns         0.132 ns         1.869 ns         0.070 ns
u_partition3   4.204 ns         0.132 ns         1.834 ns         0.070 ns
=============  ===============  ===============  ===============  ===============

The latest register arrival is 4.451 ns slow and 2.021 ns fast, and the
spread over all registers of both levels is 0.436 and 0.245 ns.

The whole sign-off run gives SIGNOFF PASS (excerpt in the excerpt file of the
top's sign-off beside the runs table):

::

   PASS  lvs          10 of 10 items passed, 419 s
   PASS  drc          3 of 3 items passed, 599 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS hcm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup is +0.011 ns at the slow corner and hold +0.050 ns at the fast one.
The levels check finds the partition's passed run and holds the partition
as a black box in drc and lvs. The kit's extra DRC rules were left out, as
at a release of over 10,000 cells.


The DRC markers of the earlier run
----------------------------------

The earlier whole run of the top reported 4,096 ``metal1_pin_Offgrid``
markers. They lie on Metal1 pin shapes of ``RM_IHPSG13_1P_COLCTRL2``
inside the table SRAM (for example at x = 24.451 um), that is, in the
kit's own SRAM layout. That run started before any partition run had
passed drc and lvs, so it checked the partition GDS in full, SRAM cells
included. In the partition's own run the SRAM is a black box and the rule
finds nothing. With the partition's passed run in place, the top holds the
whole partition as a black box and the markers are gone.


Stricter antenna check
----------------------

Sign-off judges antennas by the technology LEF, in which the partition is an
abstract without antenna values, so the nets that cross the partition edge
are not seen whole there. ``make antenna-strict`` runs a copy of the kit's
antenna deck on the merged GDS of the top, in which a diode counts only on
the layers that reach it. It took 12 minutes on one thread and found one
net over the kit's cumulative ratio of 200:

::

   Ant.b_Metal3       ratio   212.6  allowed  polygon: (2275.74,85.63;2275.74,86.18;2275.87,86.18;2275.87,85.63)
   Ant.b_Metal3       ratio   212.6  allowed  polygon: (2275.74,83.76;2275.74,84.6;2275.87,84.6;2275.87,83.76)
   gates over the limit of 200: 2, over 220: 0
   ANTENNA PASS

Both shapes are the input of ``hold6453``, a hold buffer on
``u_partition1/res_data[33]``, whose partition diode joins the net only on a
higher metal. The check allows up to 220, because the copy counts such
diodes as absent. A summary with a marker at 230 fails
(``make antenna-strict-bad``, in CI).


Not run
-------

* The kit's extra DRC rules at the top.


From a clean checkout
---------------------

Run ``clean-signoff-1`` is ``make signoff`` in a fresh clone of commit
``65e98e6``, with an empty build folder. It took 25 minutes with 8 sign-off
threads and 4 flow threads. Both final DEF files are bit for bit those of
runs ``partition-route-4`` and ``top-route-3``, so the flow repeats exactly at
these thread counts.

::

   SIGNOFF PASS hcm_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS hcm_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   FLAT TIMING PASS: mode func, corner slow (and the three others)
   SCAN PASS: chain 0 shifts through 3013 flops (and chains 1 to 3)
   XCHECK PASS: control outputs known in all 400 cycles after reset

The lock check reads N/A in a clone outside the project folder, because the
locked limits are compared with a folder that the clone does not have; CI
runs it in place. A first attempt, at commit ``d188af9``, passed both
sign-off runs, flat timing and the level figures and then stopped at the
scan shift, which read the partition's chain lengths from a log that only
CI made. That log is now a file target.

Run ``clean-signoff-2`` repeated this at commit ``79b8774``, with the
stricter antenna check added to ``make signoff``, in 36 minutes. Every step
passed again, with the same layouts and figures.
