Partition placement: where the table goes
=========================================

The first placement of the partition put the 512x64 table in the middle of
the middle band, as the plan drew it. Global placement missed 8.51 ns by
2.69 ns at the slow corner, and repair and legalization left -0.38 ns.

The failing paths ran from the bank data registers through the lane compare
and the scorer, and from the table's read-data register to its own enable.
Each lane reads a U bank above the table and a V bank below it. With the
table in the middle, the placer split every lane across it, and since the
table blocks Metal1 to Metal4, the wires ran around its ends.

We moved the table against the west core edge. The band east of it (717 um)
is then an open channel between the bank rows, next to the pin gaps, and the
lanes sit there whole. Nothing else changed.

==========================  =============  ===========
Stage (slow corner)         Table centred  Table west
==========================  =============  ===========
Global placement, WNS       -2.69 ns       -1.39 ns
After repair, WNS           -0.80 ns       +0.61 ns
After legalization, WNS     -0.38 ns       +0.79 ns
==========================  =============  ===========

With the table west, the raw global placement still has one failing path:
the table's read-data register to its enable pin, on an unbuffered long
wire, which repair buffers. The worst path after legalization runs from the
input FIFO's write pointer to the configuration state, and wire dominates it
because the configuration logic sits on both sides of the table. Hold at the
fast corner is -0.60 ns on SRAM inputs before any hold repair, which is left
to the clock tree stage.

Not run yet: clock tree, routing and extraction. The figures rest on ideal
clocks and placement wire estimates.
