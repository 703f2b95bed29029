Partition route: from placement to GDS and sign-off
===================================================

The routing trial (see "Partition route trial: the SRAM clock offset") is now
the partition's own flow. ``make route-partition`` goes on from the placement
results in ``build/hcm_partition/results`` through the clock tree, global and
detailed routing, fill cells, the final report and the GDS merge, and leaves
``6_final.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds`` there. Each stage
is remade only when one of its inputs changed, and placement is remade only
when ``make place-partition`` finds its own inputs changed. The settings of
the new stages stay in ``flow/hcm_partition/route.mk`` with the trial's hooks,
and ``route-partition`` replaces the trial's three make targets. The SRAM clock offsets, the
slack and the route figures match the trial's. The fill step uses ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only, because the
decap cells break M1.b in the kit's deck.

``make views-partition`` writes ``hcm_partition.lef`` and
``hcm_partition_{slow,typ,fast}.lib`` into ``build/hcm_partition/views``. Each
corner runs in a session of its own, from the final database and its SPEF,
with a copy of the SDC that has no ``set_driving_cell`` line. The abstract
carries ``VDD`` and ``VSS`` as the TopMetal1 straps of the grid. The first
entry of the clock-to-output table of ``res_valid`` reads 2.17 ns slow,
1.37 ns typical and 0.92 ns fast, so each view holds its own corner.

The whole flow from placement to GDS takes 21 seconds on 6 threads, and the
views another 3.


Cell and net of one name
------------------------

The first whole sign-off run could not read the routed netlist:

::

   ERROR: Cannot add cell `\clk_root_delay_1' because a signal with the same
   name was already created at .../layout/final.v:5897.7-5897.23!

The clock hook named each buffer that it places (the SRAM branch repeaters
and the root delay stages) and that buffer's output net alike. The database
takes that, but a Verilog reader keeps cells and nets in one name space. The
netlist checks (``rtl``, ``structure``, ``crossings``, ``equiv``), the routed
gate simulation, ``power`` and ``ir`` therefore did not run, and
``parasitics`` missed the same nine nets in every corner:

::

   9 of 12144 loaded nets have no or partial parasitics (unrouted or open?):
   clk_root_delay_1, clk_root_delay_3, sram_clk_1, sram_clk_2, sram_clk_3 and 4 more

The hook now names the output net ``<buffer>_out``. Only the clock tree
stage and what follows it were remade. Apart from the nine net names, the
new ``6_final.def`` is line for line the one of the first run, so the tree,
the routes and every timing figure stay as they were.


Unread inputs
-------------

With the netlist readable, ``structure`` found nine inputs that no cell
reads: bits 0, 1, 38 and 39 of ``ind_u_data`` and ``ind_v_data``, and bit 39
of ``col_data``. Bits [1:0] of a hit word are reserved (Interface, Hit
word). The plane bits of the induction words are checked at the top, which
drops a word of the wrong plane before it reaches a partition, and on the
collection stream bit 38 alone tells a hit (plane 2) from a packet
(plane 3). They are listed under ``[[allow]]`` with these reasons.


Results
-------

We ran the whole sign-off three times. The first run found the fault above.
The second ran on the same layout with the renamed nets and with the DRC
deck's extra rules left out, and ended ``SIGNOFF OPEN``. The third repeated
it with the extra rules, which found no marker in 43 minutes, and ended
``SIGNOFF OPEN`` with the same figures. Its only failing checks are
the two open items below. Before the first run the bench files were being
changed in the working tree, and ``bench``, ``coverage`` and ``mutants``
failed on the RTL (tests ``edges`` and ``reset``). With the committed bench
of ``8d51915`` they pass.

========================  =====================================  ==========================
Check                     First run                              Second run
========================  =====================================  ==========================
rtl, crossings, equiv     netlist unreadable                     pass
structure                 netlist unreadable                     pass, 9 inputs allowed
power, ir                 netlist unreadable                     pass
parasitics                9 nets without parasitics              pass
gatesim                   synthesized netlist fails, routed      both fail alike
                          netlist unreadable
drc                       main rules clean, extra rules stopped  pass (third run: with
                          after 38 minutes                       the extra rules)
slack, clocks, routing,   pass                                   pass
antenna, lvs
Verdict                   FAIL                                   OPEN
========================  =====================================  ==========================

Figures of the second run (setup at the slow corner, hold at the fast
corner, both in function mode):

==============================  ===============  ==================
Figure                          Trial (flow)     Sign-off
==============================  ===============  ==================
Setup WNS                       +1.93 ns         +1.94 ns
TNS                             0                0
Hold, fast corner               +0.08 ns         +0.073 ns
Hold, slow corner               +0.20 ns         +0.232 ns
Clock latency, slow corner      1.48 ns          1.545 ns
Register skew                   0.12 ns          0.132 ns
Clock pin slew, typical         --               62 ps
Overflow, router violations     0, 0             --, 0
DRC markers                     --               0
Standard cell area              242,709 um2      242,709 um2
Core utilization                52.6%            51.9%
Power, workload                 --               32.1 mW
IR drop                         --               0.12% (1.5 mV)
Signal wire length, vias        --               883 mm, 90,860
==============================  ===============  ==================

Hold at the fast corner is 7 ps under the flow's own figure. The
``HOLD_SLACK_MARGIN`` of 0.1 ns therefore leaves about 73 ps at sign-off,
and we kept it.


Not checked or still open
-------------------------

* ``gatesim`` fails on the synthesized and on the routed netlist alike, so
  layout is not the cause. From a random start (seed 3) the assertion
  ``reset_quiet`` fires at the first edge, before the reset has acted, in
  every test. Test ``conflict`` from seeds 2 and 3 and from all ones reads
  ``REPLAY_COUNT`` of partition 3 as 1,152 where the model expects 1,128
  (edge 10,709). The RTL behaves the same: the simulator with the
  partition's state randomized at the start (seeds 2 and 3) reads
  ``REPLAY_COUNT`` of partitions 2 and 3 one to five counts over the model's
  in the same test. Some state behind the replay count is not reset. Both
  items are left to the bench and the RTL.
* ``record`` is open until the run is recorded with ``--record`` at a
  commit.
* The DRC extra rules take 43 minutes, almost all in the latch-up rules
  (``LU.c``) on one core.
* The kit's antenna deck, made strict as described for partitions (a
  diode counts only where it is drawn), found no marker on
  ``6_final.gds`` in 3 minutes. It was run by hand and is no make target.
* The views were not read back by the top's flow in this run, and the
  partition's Liberty is not checked against its layout by sign-off.
* The SRAM clock offset is still set from placement estimates and not
  checked again after routing. Sign-off hold into the banks passes at all
  three corners.
