Sizing at the first synthesis
=============================

We counted cells at the first synthesis of each level, at the slow corner and
8.51 ns, with every RTL register kept.

=====================  ========  ======  ==========  ==================
Level                  Planned   Cells   Registers   Cell area (um2)
=====================  ========  ======  ==========  ==================
Partition, two lanes   18,000    8,290   2,418       175,169
Partition, one lane    --        6,272   --          145,028
Top's own logic        14,000    4,729   2,388       about 140,000
=====================  ========  ======  ==========  ==================

The partition figure with two lanes is from ``make synth-partition`` at commit
bd56b43; the one-lane and top figures are from trial syntheses of the same RTL
(top with the partition as a black box). Planned figures were estimates.

We keep ``LANES`` at 2. It is the planned setting and the nearer of the two
to the planned size, and one lane would halve the throughput per partition.
Both levels come out at about half the planned cells. The planned sizes
assumed about 20 um2 a cell and larger FIFO and scorer logic than the
specification needs: the partition's registers are mostly the input and
result FIFOs (eight words each), the pipeline and the configuration. We do
not pad the design. The planned size is corrected instead: the partition is
about 8,300 cells and the top's own logic about 4,700, so the block is about
38,000 cells with its four partitions.

The smaller cell area does not shrink the partition, because the two hash
banks side by side and their 100 um pin gap set its width (2 x 702.83 um +
100 um + margins). The outline follows from that width and the 5:1 strip
(see *Sambava-HCM partition port budgets*, section "Partition outline"), and the utilization
at floorplan is 51.2% with the scan flops in.
