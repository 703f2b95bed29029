Partition route trial: the SRAM clock offset
============================================

We took the placed partition through the clock tree, global routing and a
first detailed route, with the configuration ``flow/hcm_partition/route.mk``
and the hooks ``partition_cts.tcl`` and ``partition_route.tcl``. The run starts
from a copy of the placement results, so the placement flow is unchanged.
The make targets are ``cts-partition-trial``, ``grt-partition-trial`` and
``drt-partition-trial`` (see tools/), and every run used 8 threads.


Cause
-----

With the stock tree the five SRAMs hang on ordinary register leaves. Their
clock pins arrived at about 0.99 ns at the slow corner, against a mean
register arrival of 1.15 ns, so the offset was about 0.16 ns where the bank
hold tables ask for about 0.8 ns. Repair then filled the difference with
delay cells:

::

   [INFO RSZ-0046] Found 200 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 305 hold buffers.

Every one of these sits in front of an SRAM data, mask or address pin, where
the pin escapes are already the most crowded part of the partition.


Fix
---

After the tree is built, the hook moves the nine SRAM clock pins onto
branches of their own, driven from the clock port. Each branch runs down the
channel east of the table and along the row in front of the macro pins, with
an ``sg13g2_buf_16`` every 650 um and a last one 14 um off the pin edge.
Branches share the repeaters of their common stretch.

The south banks lie about 1.3 mm from the clock pin, and their branches
cannot bring the clock there much before 0.75 ns at the slow corner. The
hook therefore adds ``sg13g2_buf_4`` stages at the root of the register tree
until the latest SRAM pin leads the mean register arrival by
``SRAM_CLOCK_OFFSET`` (0.80 ns). Three stages were needed. The delay is
common to all register paths, so it costs them nothing inside the partition.

Only then is the SDC sourced again, so that the port delays refer to the
final mean arrival, and setup and hold are repaired at both corners with
``HOLD_SLACK_MARGIN`` of 0.1 ns.

================================  ===============  ============  ==========
After the tree (slow corner)      Mean register    Latest SRAM   Offset
================================  ===============  ============  ==========
Stock tree                        1.15 ns          0.99 ns       0.16 ns
SRAM branches, no root delay      1.18 ns          0.74 ns       0.44 ns
SRAM branches and root delay      1.56 ns          0.74 ns       0.82 ns
================================  ===============  ============  ==========

The hook prints the offset of every pin (``4_1_cts.log``):

::

   SRAM clock pins: 3 root delay stage(s), register mean 1.557 ns slow, 0.687 ns fast
     g_bank\[0\].u_bank.u_macro/A_CLK         offset 1.085 slow 0.484 fast, slew 0.042
     g_bank\[2\].u_bank.u_macro/A_CLK         offset 0.820 slow 0.319 fast, slew 0.045
     u_table.u_macro/A_CLK                    offset 0.837 slow 0.334 fast, slew 0.039
   register clock arrival slow: 1.495 to 1.616 ns, spread 0.121 ns over 2418 pins
   register clock arrival fast: 0.642 to 0.770 ns, spread 0.128 ns over 2418 pins

The north banks are closer to the clock pin and get about 1.08 ns. That
costs setup only on their write and address paths, which have several
nanoseconds to spare.


Global routing
--------------

With Metal2 derated by 0.65, one gcell edge at the south-east corner of the
table stayed one track over the derated capacity. The table's read data
turns east there. Metal2 as a whole was only a quarter used, so the route
hook lowers its derating to 0.60, and the route is then free of overflow:

::

   Metal2          106198         23471           22.10%             0 /  0 /  0
   Total           802374        122485           15.27%             0 /  0 /  0

Before routing, the same hook puts an ``sg13g2_antennanp`` beside the first
load of each of the 123 inputs. After routing it runs antenna repair with a
30% ratio margin. It found nothing, and detailed routing found two antenna
faults, which the router's own repair cleared.


Results
-------

Slack is at the slow corner, hold at the corner named. The tree and global
route figures use placement and global-route estimates, the detailed route
figures an extraction with the platform's rules.

=======================  ==========  ========  ===========  ===========  =============  =====
Stage                    Setup WNS   TNS       Hold, slow   Hold, fast   Hold buffers   DRC
=======================  ==========  ========  ===========  ===========  =============  =====
Placement, ideal clocks  +0.79 ns    0         --           -0.60 ns     none           --
Stock tree, repaired     +1.22 ns    0         +0.14 ns     +0.10 ns     305            --
SRAM offset, repaired    +1.97 ns    0         +0.25 ns     +0.10 ns     104            --
Global route             +1.92 ns    0         +0.22 ns     +0.10 ns     +36            --
Detailed route           +1.93 ns    0         +0.20 ns     +0.08 ns     --             0
=======================  ==========  ========  ===========  ===========  =============  =====

After extraction the mean register arrival is 1.48 ns slow and 0.63 ns fast,
and the smallest SRAM offset is 0.84 ns slow and 0.35 ns fast. Every SRAM
clock pin stays under 0.05 ns of slew. The standard cells (clock tree,
repairs and diodes included) take 242,709 um2, and the core is 52.6% used.
The tree, the global route and the detailed route took 6, 2 and 2 seconds.

The worst setup path is the table read into ``u_table.read_data``, where the
macro access (6.77 ns at the slow corner) is nearly all of the path. The
worst recovery path runs from ``u_reset_stage`` through a chain of 13 repair
buffers to the result register, with 3.15 ns to spare. The worst hold ends at
``A_DIN`` of bank 3 at the slow corner, the bank with the smallest offset,
and at input-port registers at the fast corner.


Open points
-----------

* The root delay raises the insertion delay by about 0.4 ns at the slow
  corner. The top must balance its leaves against the larger latency in the
  partition views.
* The offset is set from placement estimates. The extracted value came out
  0.02 ns larger, but the hook does not check it again after routing.
* ``report_clock_skew`` counts the SRAM pins and reads 1.46 ns. The register
  spread of 0.12 ns comes from the hook's own listing.
* The hook finds the SRAM pins by master name and ``[AB]_CLK``. It has no
  check of its own that fails on a floorplan it does not expect.
* Not run: sign-off timing and electrical checks, the clock check at the
  typical corner, the strict antenna deck, fill, DRC and LVS with the kit's
  decks, equivalence after the tree, and the partition timing views.
