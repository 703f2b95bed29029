Sambava-HCM power
=================

Sign-off's power check runs the testbench's sustained workload on the final
netlist of each level and adds up the power of every instance at the typical
corner (1.20 V, 25 C) with extracted parasitics. The partition's figure comes
from the activity of ``u_partition0`` in that run. The top counts each of its
four partitions at the partition's own figure. Release 1.1 drew 32.47 mW in
the partition and 150.24 mW in the strip, of which 20.35 mW were the top's
own cells (run ``clean-signoff-10``).

This note gives the breakdown of release 1.1, the changes made for release
1.2 from it and what they saved. The partition now draws 23.96 mW and the
strip 113.50 mW (runs ``partition-record-1`` and ``top-figures-6``, record
*Partition power*).


Breakdown of release 1.1
------------------------

``make power-breakdown`` sums sign-off's ``power/instances.tsv`` by unit and
by group. The clock network is every cell that drives a clock net of the
final DEF. The share of the registers' power taken at their clock pins is an
estimate from the Liberty clock-pin energy and the clock pin's toggle rate.
The full tables are in ``runs/power_breakdown_1.1_partition.txt`` and
``runs/power_breakdown_1.1_top.txt``.

.. list-table:: Partition of release 1.1, mW
   :header-rows: 1

   * - Group
     - Power
     - Note
   * - Wire-pair table (one macro)
     - 5.79
     - read on 71% of the cycles
   * - Hash banks (four macros)
     - 10.14
     - port B reads on 71%, port A writes on 45%
   * - Registers (2,418)
     - 10.19
     - about 1,290 of them clocked on every cycle
   * - Clock network (427 buffers, 30 gates)
     - 3.84
     -
   * - Combinational logic and repair buffers
     - 2.51
     -
   * - Total
     - 32.47
     -

The activity of the workload explains most of it:

* Every stage of the hit pipeline holds a valid item on 71% of the cycles.
  The workload sends one collection hit per cycle into the strip for 8,600
  of its 12,100 cycles, so each partition starts a hit every four cycles and
  its table and lanes are busy on every one of those cycles. The rest is
  table loading before the traffic and draining after it.
* A hit's wire, tick and charge are the same for all of its four words, but
  the registers that carry them down the pipeline were loaded on every
  cycle.
* About one candidate in fifteen matches. The compare, distance and score
  registers of both lanes (354 registers) were still loaded on every
  cycle.
* The induction inserts run on 34% of the cycles and the result path on 18%.
  Their registers were clocked on every cycle.
* The bank writes are 45% of the cycles, of which the scrub takes about 20
  points and the inserts the rest.

Sign-off's timer weighs the ``when`` conditions of a macro's clock-pin
energy with the probabilities of its enable pins taken as independent. The
bank ports tie ``MEN`` and ``REN`` (or ``WEN``) to one signal, so a port that
is enabled on 71% of the cycles counts as 0.71 x 0.71 of its access energy.
The table ties ``REN`` to the inverse of ``WEN``, which is high all the time,
and counts at 0.71. We take these figures as sign-off gives them and do not
change a pin's wiring for its effect on this weighting, since that would
move the figure without changing a single access.


Changes
-------

Every change holds a register group where its value is not used, behind a
new ``hcm_clock_gate`` (``sg13g2_slgcp_1`` with ``scan_en`` on its test
enable). None changes a result, a cycle of latency, or the enable, slot or
address of an SRAM access. The write data of a scrub or clear write does
change: those writes store the valid bit clear and take their other fields
from the insert register, which now holds the fields of the last insert, so
the data of an invalid entry is free. The expected saving below counts
2.5 uW for each register clock pin that no longer toggles and about 0.5 uW
for its share of the clock network, at the load rates of the workload.

.. list-table::
   :header-rows: 1
   :widths: 30 24 12 34

   * - Registers
     - Loaded when
     - Saving, mW (expected)
     - Risk
   * - Compare stage of each lane (products, wires, index: 79 a lane)
     - the candidate matches (entry valid, tag and window of both planes)
     - 0.45
     - The gate enable follows the bank read data through the compare, the
       longest path of the lane. Synthesis and placement timing must keep
       it inside the period.
   * - Distance and score stages of each lane (98 a lane)
     - the stage above holds a match
     - 0.55
     - An unmatched lane keeps an old score. The resolver reads a lane's
       score only with its matched flag, which the review checks.
   * - Per-hit fields of the scheduler, the probe stage and the bank,
       compare, distance and score stages (216)
     - the first word of a hit enters the stage
     - 0.6
     - A replayed or one-lane word must not reload them. The first flag is
       cleared on the replay cycle of word 0.
   * - Sequencer hit registers (47)
     - a hit starts
     - 0.1
     - none beyond timing of ``start``
   * - Insert input and insert stages (85 a plane)
     - an induction hit is taken, one cycle later
     - 0.35
     - The scrub writes the insert register's fields with the valid bit
       clear, so those fields may belong to any earlier hit.
   * - Resolver ranking (49) and hit fields (21)
     - ranking: the first item of a hit, or an item with a matched lane;
       hit fields: the first item
     - 0.15
     - An item with no match must leave the ranking unchanged, which the
       merge logic already does.
   * - Bank read data registers (128)
     - the cycle after a read of that bank
     - 0.1
     - A bypass always comes with a read, so it is covered.
   * - Lane fields of the probe stage (both lanes) and the lanes' bank
       stage (100)
     - either lane carries a candidate, and that lane's candidate
     - 0.1
     -
   * - Collection input register (39) and output data register (64)
     - a valid word arrives, a result or readback enters the output
       register
     - 0.25
     - The output data register keeps its asynchronous reset, and its gate
       is held open in reset.

These estimates add up to about 2.6 mW, 8% of the partition, and would
have missed the 10% (3.25 mW) that release 1.2 needs. The layout gave far
more, because the held registers also stop their share of the clock tree
and the logic behind them:

==================================  =============  ======================
Partition, mW                       Release 1.1    ``partition-record-1``
==================================  =============  ======================
SRAM macros                         15.93          15.50
Registers                           10.19          4.78
Clock network                       3.84           2.14
Logic and repair buffers            2.51           1.53
Total (``power_mw``)                32.47          23.96
Energy over the workload, nJ        3,344.8        2,468.0
==================================  =============  ======================

The partition alone gave 24.26 mW (``partition-route-7``). The gates on the
north stations (below) hold the partition's input data between valid
words, which took 0.30 mW more off its inserts and input buffers.
The banks lost 0.43 mW through the scrub's write data, as said above.
The registers on the full clock went from 1,346 to 162.

Candidates we did not take:

* Fewer scrub writes. The scrub clears the bucket pair four pairs ahead of
  the collection time on every pair change, and the specification states
  exactly which induction hits a probe sees from it. Any other schedule
  changes that function.
* Skipping table reads of empty candidate words. The workload loads full
  candidate lists, so no read would be saved, and the partition would need
  a register per word to know which are empty.
* Driving the table's ``REN`` from the read request. It changes no access
  and moves sign-off's figure only by the weighting above.
* Smaller repeaters on the SRAM clock branches. They hold the SRAM clock-pin
  slew under 0.2 ns, which the hold offset depends on.


North stations
--------------

The top around the new partition missed its hold shares in flat timing at
partition 3 (record *Partition power*). Bounding those shares in the top's
routed repair took 151 hold buffers on data nets, and the top's own cells
rose to 20.59 mW, over the 20.4 mW that the top must keep. The north
stations held each partition's collection and induction words on every
cycle, although the partition reads a word only beside its valid, so each
word now loads only with its valid (collection 19%, induction 34% of the
cycles). Each station went from 1.02 to 0.50 mW, the top's own cells to
17.66 mW, and the station registers, now behind their gates, carry most of
the hold the bounds ask for (62 hold buffers). The tree stage moves the
stations' gates beside their registers, so it repairs the scan control
trees once more, which keeps the gates' test enables within their slew
limit.


Checks
------

``make gating-checks`` builds the testbench with ``verif/hcm_gating_checks.sv``
and ``verif/hcm_access_checks.sv`` bound into the RTL of the lanes, the
scheduler, the sequencer, the inserts, the resolver, the bank wrapper, the
hit fields, the north stations and the configuration unit. For every held
register group it keeps an ungated copy and fails the run when a stage
reads a held register that differs from its copy. Each run must use every
group, since a bind to a missing module falls away without a message. The
collection input and output data registers of the partition are not
checked, because no submodule sees both their input and their use.
``make gating-checks-bad`` narrows three gates and must see exactly their
registers fail, widens two and must pass, and lets a configuration packet
run a second time and must see the access check fail. Both run in CI.

Sign-off's design check counts a ``bind`` as the bench reaching inside the
design, so these files stay out of the bench's file list in
``designs/*.json``, and sign-off's bench and mutant runs do not include
them.

The bank bypass proof (``make proof-bank-bypass``) models the gates on both
clock edges and the top's credits, so no collection word reaches the
partition during the clear. It proves that a probe gets the written entry
when port A writes its slot at the same edge and the macro's data
otherwise, fails its wrong property, reaches its eight covers, and runs in
CI (13 s). The counterexample of the earlier harness, a hit during the
clear, came from collection words sent without credits.
