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
gates), from synthesis to GDS in 55 s. Its whole sign-off run gave every
check a pass but record, whose figures (power, cells, wire length) moved by
more than 2% as expected.

==================================  =============  ===================
Figure                              Release 1.1    partition-route-7
==================================  =============  ===================
power_mw                            32.47          24.26
workload_energy_nj (103,009 ns)     3,344.8        2,498.6
SRAM macros                         15.93          15.50
Registers                           10.19          4.92
Clock network                       3.84           2.14
Logic and repair buffers            2.51           1.69
Registers on the full clock         1,346          162
Setup at sign-off, slow             +2.004 ns      +1.941 ns
Hold at sign-off, fast              +0.082 ns      +0.095 ns
Synthesized cells                   8,335          7,908
Static IR drop                      0.20%          0.16%
==================================  =============  ===================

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
======================  ============================================  ==========  ========  =========

Top own is sign-off's top power less its four partitions, in mW, from
``--only power,slack``. The least share is at the fast corner in flat timing,
in ns (``make flat-timing``, the top on the flow's SPEF and the partition on
sign-off's). Runs 31 and 32 set absolute bounds where the trunk is priced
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

==================================  =============  ================
Figure (sign-off, ``--only``)       Release 1.1    top-route-36
==================================  =============  ================
Strip power                         150.24         114.73
Top's own cells                     20.35          17.71
Top setup, slow                     +0.449 ns      +0.425 ns
Top hold, fast                      +0.052 ns      +0.057 ns
Least hold share, flat timing       +0.057 ns      +0.055 ns
==================================  =============  ================

Flat timing passes in both modes at both corners on ``top-route-36``.

Flat strip power
----------------

``make flat-power`` runs the workload on the final netlists of both levels
together and prices the dump with both levels' typical SPEFs. On release 1.1
(``flat-power-1``, file ``flat_power_1.1.txt``) the strip drew 151.42 mW
against sign-off's per-level 150.24 mW, and the four partitions lay within
0.09% of each other. On ``top-route-36`` (``flat-power-2``) the run passed
its own checks but gave registers and clock cells an internal power of
1e22 W, which is a fault of the analysis on the gated clock nets and not a
result. The script now fails any figure outside 0 to 1,000 mW, and the flat
figure after the change is open.

Not run
-------

* The top's whole sign-off run on ``top-route-36``: its kit DRC decks take
  more than three hours, and it goes with the release run.
* ``make proof-bank-bypass`` to its end: with the partition's clock gates
  modelled on both clock edges the whole partition had not ended after 20
  minutes, and with the logic after the bank read data stage cut abc pdr
  found a counterexample at the first cycle after the clear, whose trace
  has not been read (power note, section *Checks*).
