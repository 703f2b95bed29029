Top placement: the reset tree
=============================

The top was placed with the real top RTL and views of the partition taken
from its placement (no clock tree inside yet). The partition is 1516.8 x
1008.44 um, so the strip is 6192.2 x 1238.44 um with channels of 29.76 um and
bands of 96.6 and 97.0 um.

The first global placement missed by 3.78 ns at the slow corner. The worst
path ended at the configuration decoder's drain flag, and 79 cells had been
placed over the partitions. Repair alone brought the slack to -0.008 ns, but
it strung the reset tree from the synchronizer as chains of 25 to 45 buffers.

The reset net fans out to every flop of the top, in both bands and along the
whole strip. We rebuilt it as a tree split first at the partition row, so
that each band has its own branch, and held it during repair.

==============================================  ============
Run (slow corner, global placement)             WNS
==============================================  ============
No repair after placement                       -3.78 ns
Repair only                                     -0.008 ns
Reset tree with groups mixing both bands        -0.236 ns
Reset tree split at the partition row, held     +0.392 ns
==============================================  ============

The worst paths of the last run:

* ``hit_c_data[39]`` to ``hit_c_ready``, the one port feedthrough: 1.16 ns
  used of about 1.46 ns, +0.39 ns;
* ``trip_ready`` to the merge's output data, +0.75 ns;
* reset recovery from the synchronizer to the south stations, +1.30 ns.

Hold is +0.29 ns at the slow corner and +0.09 ns at the fast corner with
ideal clocks. A trial global route showed 51 gcell edges over their adjusted
capacity in the north band between partitions 1 and 2, all with free tracks.

Open: the held reset tree cannot be sized by later repair; the synchronizer
sits about 1 mm west of the die centre; the partition views carry no clock
latency yet.
