Partition power
===============

Release 1.1 drew 32.47 mW in the partition and 150.24 mW in the strip at
sign-off's power check (run ``clean-signoff-10``). These runs bring the
partition down by clock gates on registers that held no useful value, and
lay out the top around it.

Breakdown before the change
---------------------------

``make power-breakdown`` on the release 1.1 build (run
``power-breakdown-1``, files ``power_breakdown_1.1_partition.txt`` and
``power_breakdown_1.1_top.txt`` beside this record) agrees with every
figure of sign-off to 0.001 mW. The partition's 32.47 mW split as follows:

* the five SRAMs took 15.93 mW, the table 5.79 and the banks 10.14. The
  table reads on 71% of the workload's cycles, the banks read on 71% and
  write on 45% (inserts about 25 points, scrub and clear the rest);
* the registers took 10.19 mW, of which about 3.50 mW at their clock pins
  alone, and 1,346 of the 2,418 registers were clocked on every cycle;
* the clock network took 3.84 mW and the logic with its repair buffers
  2.51 mW.

Every stage of the hit pipeline holds a valid word on 71% of the cycles, but
a hit's fields are the same for its four words, only about one candidate in
fifteen matches, and the inserts run on 34% of the cycles. Those registers
were all clocked on every cycle. The change list in the power note (section
*Changes*) follows from this.

Partition with clock gates
--------------------------

``partition-route-7`` is the partition at commit ``a0b0ee6`` (28 new clock
gates), from synthesis to GDS in 55 s. Its first whole sign-off run gave
every check a pass but record, whose figures (power, cells, wire length)
moved by more than 2% as expected. ``partition-record-1`` is a second whole
run on the same layout with ``--record``, after the north stations were
gated too (below): SIGNOFF PASS. The partition's power is taken on the
top's testbench, so the held station data, which no longer toggles the
partition's inputs between valid words, took a further 0.30 mW off the
inserts and the input buffers.

==================================  =============  ===================  ======================
Figure                              Release 1.1    partition-route-7    partition-record-1
==================================  =============  ===================  ======================
power_mw                            32.47          24.26                23.96
workload_energy_nj (103,009 ns)     3,344.8        2,498.6              2,468.0
SRAM macros                         15.93          15.50                15.50
Registers                           10.19          4.92                 4.78
Clock network                       3.84           2.14                 2.14
Logic and repair buffers            2.51           1.69                 1.53
Registers on the full clock         1,346          162                  162
Setup at sign-off, slow             +2.004 ns      +1.941 ns            +1.941 ns
Hold at sign-off, fast              +0.082 ns      +0.095 ns            +0.095 ns
Synthesized cells                   8,335          7,908                7,908
Static IR drop                      0.20%          0.16%                0.12%
==================================  =============  ===================  ======================

The banks lost 0.43 mW because the scrub and clear writes no longer change
the write data pins, whose fields now come from the held insert register.
The macro accesses themselves are unchanged.

Top around it
-------------

The top rebuilt with the release 1.1 flow around the new partition
(``top-route-30``) drew 20.20 mW of its own cells and met sign-off's slack,
but flat timing missed four hold shares at partition 3's induction data
pins, by up to 0.012 ns (``FLAT TIMING FAIL: 4 miss(es), mode func, corner
fast``). The partition's view now asks for less hold at its inputs (0.35
against 0.41 ns at ``ind_u_data[16]``, fast corner), so the top's repair
padded those paths less.

======================  ============================================  ==========  ========  =========
Run                     Change                                        Hold bufs   Top own   Least share
======================  ============================================  ==========  ========  =========
``top-route-30``        release 1.1 flow                              --          20.20     -0.012
``top-route-31``        minimum delay bounds at the tree stage        371 (grt)   --        --
``top-route-32``        the same bounds on global routes              --          --        --
``top-route-33``        bounds on extracted routes, arrival + 0.04    459         --        --
``top-route-34``        bounds at the partition's arrival             381         21.42     +0.078
``top-route-35``        bounds at the arrival less 0.04 ns            151         20.59     +0.042
``top-route-36``        as 35, with gates on the north stations       57          17.71     +0.055
``top-route-37``        as 36, scan control trees repaired again      62          17.66     +0.055
======================  ============================================  ==========  ========  =========

Top own is sign-off's top power less its four partitions, in mW, from
``--only power,slack``. The least share is at the fast corner in flat timing,
in ns (``make flat-timing``, the top on the flow's SPEF and the partition on
sign-off's, and on sign-off's for both levels for run 37). Runs 31 and 32 set absolute bounds where the trunk is priced
too heavily, so the routed repair padded every input and setup failed
(-0.23 and -0.21 ns in the flow's report); they were stopped there. Runs 33
to 35 bound the shares on the extracted routes before the routed hold
repair, and each hold buffer on these data nets costs about 3 uW at the
workload's activity, which took the top over its 20.4 mW.

The north stations held the partitions' data words on every cycle (about
1.0 mW each). ``top-route-36`` gates them with the valid of each stream,
as the partition does its own input register, which took them to 0.50 mW
each and let the station registers, now clocked behind their gates, carry
most of the hold that the bounds asked for.

Sign-off's electrical check then found the test enables of the stations'
gates at 2.86 ns of slew at the slow corner, over the cell's 2.51 ns. The
tree stage moves those gates beside their registers, away from the
``scan_en`` tree that placement built, so ``top-route-37`` repairs the scan
control trees once more in that stage. ``top-figures-6`` is the top's run
of every check but drc and faults on it, with ``--record``: all 29 passed.

==================================  =============  ================  ================
Figure (sign-off)                   Release 1.1    top-route-36      top-figures-6
==================================  =============  ================  ================
Strip power                         150.24         114.73            113.50
Top's own cells                     20.35          17.71             17.66
Top setup, slow                     +0.449 ns      +0.425 ns         +0.637 ns
Top hold, fast                      +0.052 ns      +0.057 ns         +0.077 ns
Test enable slew, stations          --             2.86 ns (fail)    within limit
Least hold share, flat timing       +0.057 ns      +0.055 ns         +0.055 ns
Static IR drop, top                 0.96%          --                0.75%
==================================  =============  ================  ================

The strip of ``top-route-36`` counts the partition at 24.26 mW and that of
``top-figures-6`` at 23.96 mW. Flat timing passes in both modes at both
corners on both layouts, on ``top-route-37`` with sign-off's parasitics of
both levels.

Flat strip power
----------------

``make flat-power`` runs the workload on the final netlists of both levels
together and prices the dump with both levels' typical SPEFs. On release 1.1
(``flat-power-1``, file ``flat_power_1.1.txt``) the strip drew 151.42 mW
against sign-off's per-level 150.24 mW, and the four partitions lay within
0.09% of each other.

* ``flat-power-2`` on ``top-route-36`` gave registers and clock cells an
  internal power of 1e22 W. A whole sign-off run of the partition had
  started in the same build folder and rewrote the partition's SPEF while
  the timer read it, so the run read a file in the making. The script now
  fails any figure outside 0 to 1,000 mW.
* ``flat-power-3`` on ``top-route-36``, with settled inputs: 114.23 mW.
* ``flat-power-4`` on ``top-route-37`` stopped in the timer's dump reader
  (``Error: stoll``). The SRAM models' real-valued access times now carry
  a fraction (4.255 ns, half a period), and the reader cannot read them.
  They drive no pin, so the make file takes them out of the dump, and a
  listed top port is now looked up by its net.
* ``flat-power-5`` on ``top-route-37``:

==============  ====================  ===========  ==========
mW              sign-off, per level   flat         difference
==============  ====================  ===========  ==========
top own         17.66                 17.83        +0.17
u_partition0    23.96                 24.09        +0.13
u_partition1    23.96 (copied)        24.09        +0.13
u_partition2    23.96 (copied)        24.08        +0.12
u_partition3    23.96 (copied)        24.08        +0.12
strip           113.50                114.17       +0.67
==============  ====================  ===========  ==========

The flat strip went from 151.42 to 114.17 mW (-24.6%). The four partitions
again lie within 0.07% of each other.

Release run
-----------

``clean-signoff-11`` rebuilt ``partition-route-7`` and ``top-route-37`` bit
for bit from a clean checkout of ``481de84``. The partition gave SIGNOFF
PASS and the top SIGNOFF OPEN with drc's ``run`` alone open under its tool
row, and every own check passed. ``partition-release-7`` gave SIGNOFF PASS
and ``top-release-10`` SIGNOFF FAIL on that row alone.

Not run
-------

* ``make proof-bank-bypass`` to its end: with the partition's clock gates
  modelled on both clock edges the whole partition had not ended after 20
  minutes, and with the logic after the bank read data stage cut abc pdr
  found a counterexample at the first cycle after the clear, whose trace
  has not been read (power note, section *Checks*).
