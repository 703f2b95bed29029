Mutant survivors
================

Sign-off draws 30 mutants over all modules and 20 more in control logic at
each level. The benches are the top-level testbench (twelve runs) and, at the
partition level, the partition bench (five runs). Figures are from the
sign-off function checks at commit 8d51915.

=========  ================  ====================  ====================
Level      Lines / branches  Mutants, all          Mutants, control
=========  ================  ====================  ====================
Partition  99.05% / 98.81%   30 of 30              18 of 20
Top        99.15% / 98.33%   29 of 30              19 of 20
=========  ================  ====================  ====================

The first draws left eight survivors at the partition level. Five of them
sat in the scrub and the clear (a bank's scrub never writing or always
writing, a scrub flag inverted), because the wrap test planted its stale
entry in one bank only. Each bank now gets its own stale entry across the
wrap and after a reset, with a fresh partner on the other plane, and entries
in every bucket pair must survive until the first start. A reset stage whose
scan-mode bypass was stuck is caught by the release-to-ready count in scan
mode, which must be one edge shorter at the partition and four at the top.
The drain condition of the partition's configuration unit is caught by the
partition bench, which sends packets right behind hits.

These survivors remain:

* Partition, bank 1 bypass compare with its write enable stuck at 1. The
  wrapper then returns its port-A write register on a read of the last
  written slot even without a write. Sixteen bypass cases and the wrap and
  first-start tests did not catch it. We believe the register then holds
  what the macro holds at that slot, which makes the mutant equivalent, but
  this rests on reasoning and not on a proof.
* Partition, bit 15 of ``REPLAY_COUNT`` stuck at 0. It needs 32,768 replays,
  which is too long for a short run.
* Top, one partition's reset stage with its scan-mode bypass stuck at 1.
  That partition leaves reset one edge early, but the streams open only when
  all four partitions have cleared, and in scan mode the mutant behaves as
  the design. We found no port at which it shows.
* Top, the partition's drain condition (``!resolver_busy``) stuck at 1. The
  top drains before every packet, so it cannot show at the top. The
  partition bench catches it.
