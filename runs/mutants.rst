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

Second pass on the survivors
----------------------------

We went back to the four survivors with the mutant check alone
(``signoff run ... --only mutants``) at each level, once before and once
after the changes below.

=========  =====================  =====================  =========================
Level      Mutants, all           Mutants, control       Survivors
=========  =====================  =====================  =========================
Partition  30 of 30, then 30      18 of 20, then 19      99 and 108, then 108
Top        29 of 30, then 29      19 of 20, then 19      22 and 91, both times
=========  =====================  =====================  =========================

Bit 15 of ``REPLAY_COUNT`` (partition mutant 99) is killed. The counter is
read-only, resets to 0 and has no preset, so 32,768 replays are needed.
A hit replays at most once per table word, and the next hit starts
``4 + replays`` edges later, so the fastest rate is four replays every eight
cycles. That is 65,536 cycles to reach 0x8000 and 131,072 cycles to
saturate, which the partition bench runs in about 0.5 s (Verilator reports
0.479 s for the whole ``behind`` run). The ``behind`` run now resets the
partition, sends 8,192 hits on the replaying wires 10 to 12, reads 0x8000,
sends 8,192 more and reads the saturated 0xFFFF. The mutant fails at once::

    BENCH ERROR at edge 66601: readback 4030000000000000, expected 4030000000008000
    BENCH ERROR at edge 66604: REPLAY_COUNT reads 0000 after 8192 hits of four replays, expected 8000

The partition bench is an extra bench, so it does not count at a release.
There the design's own bench still gives 90% of the control mutants at the
partition level. We did not move the test into the top bench, because
131,072 cycles of the top would also run in every gate-level simulation.

The bank 1 bypass compare without its write enable (mutant 108) is
equivalent, and ``make proof-bank-bypass`` now proves it (in CI).
The reason given earlier was wrong. Without the enable, a read of the slot
that port A addresses returns port A's data, which is an invalid entry
(``{0, insert fields}``) when nothing is written, so the mutant would lose a
valid entry. It never happens, because port A's address while idle is the
scrub pointer ``{0, (n + 4) mod 8}``, whereas a probe reads bucket pair
``n`` or ``n + 1`` of its own hit (``WINDOW_HI`` is at most 63). A later
start that moves ``n`` restarts the scrub, which writes for at least 32
cycles, longer than the probes of the earlier hit last. The proof in
``tests/cases/bank_bypass`` checks, in every bank of the real partition RTL,
that a read never meets port A's address without a write. The inputs are
free (no credit or time-order rule is assumed), reset is applied at the
first step only, and the macros, gating cells and the registers behind
gated clocks (FIFO heads, table and bank read data, settings) are cut to
free values. Each cut widens what the proof covers, so the result holds for
the partition itself. A deliberately wrong task, which also drops the write
enable from the check, must fail::

    summary: engine_0 (abc pdr) returned PASS
    DONE (PASS, rc=0)
    summary: engine_0 (smtbmc yices) returned FAIL for basecase
    summary:   failed assertion bank_bypass_formal._witness_.check_881 at bank_bypass_formal.sv:70.5-70.58 step 4
    DONE (FAIL, rc=0)

The wrong task's trace probes a slot while the clear writes it, so the
proof does not pass vacuously. Sign-off still lists 108 as a survivor,
because its own prover stops after about a minute.

The reset stage of one partition with its scan-mode bypass stuck (top
mutant 22) remains, and we found no test for it. That partition leaves
reset one edge early, clears one edge early and returns its eight credits
one edge early. The streams open on the AND of all four cleared flags, and
the start flag of that partition needs a credit only after then, when it
holds at least one in both cases. Its inputs are idle from reset until the
streams open, and it is idle itself before they do, so it reaches the same
state. Resets of every length, offers held through the clear, offers in the
first cycle after it and resets in the middle of traffic are already in the
``reset`` run.

The partition's drain condition with ``!resolver_busy`` stuck at 1 (top
mutant 91, in ``u_partition2``) cannot show at the top. The top forwards a
packet only when ``pipeline_idle`` holds, which needs every station's eight
credits back and no result in flight. A credit comes back after the
result's last word has left ``res``, which is some edges after the resolver
was busy. The streams then stay closed until the packet completes. The
partition bench catches it. We built the partition bench on a copy of
``hcm_partition.sv`` with the term replaced by ``1'b1``, and three of its
five runs fail::

    behind: BENCH ERROR at edge 658: readback 4030000000000004 left before an earlier result
    readback: BENCH ERROR at edge 510: readback 4004000000000040 left before an earlier result
    credits: BENCH ERROR at edge 584: 7 credits held with a result and a write outstanding

For 22 and 91 we have reasoning and a simulation check, not a proof. We
rebuilt the top bench on sign-off's mutated netlist, printed every top
output in every cycle, and compared the twelve runs (283,272 cycles) with
mutant 22, mutant 91 and no mutant. Not one cycle differed. A proof would
need both copies of the top with their bank and table contents, which we
did not attempt.

Bench time, as Verilator's CPU seconds on the RTL:

==============================  ==========  ==========
Bench                           Before      After
==============================  ==========  ==========
Top bench, twelve runs          2.44 s      2.44 s
Partition bench, five runs      0.11 s      0.53 s
==============================  ==========  ==========

The top bench is used at both levels and was not changed. On sign-off's
mutated partition netlist the ``behind`` run takes 1.30 s, or 2.26 s with
mutant 99. ``make bench`` and ``make bench-partition`` pass every run.
The gate-level simulations were not rerun. They do not use the partition
bench.


After the closure revision
--------------------------

The sign-off runs of ``clean-signoff-3`` give 30 of 30 and 19 of 20 at the
partition (survivor 108) and 29 of 30 and 19 of 20 at the top (survivors 22
and 91). Both top survivors got a better test and still survive sign-off,
for reasons that we can show.

* Survivor 22 (one top reset stage's scan-mode bypass stuck on) lets that
  partition leave reset one edge early. The top raises its ready outputs
  only when all four partitions have cleared, so no top port shows it. The
  specification now gives the edge after release at which every partition's
  ``rst_n``, ``ind_u_ready``, ``ind_v_ready`` and ``col_ready`` change, and
  ``make bench`` checks them at the partition ports. With the mutant built
  by hand it fails at once::

      partition 1 rst_n is 1 after edge 2 of the reset release, it rises after edge 3

  Sign-off's bench rule refuses a bench that names anything inside the
  design, and its top netlist renames the partition instances, so this check
  is built into ``make bench`` only (in CI and in ``make signoff``).
* Survivor 91 (partition 2's drain condition without the resolver) cannot
  be seen from the top. The top stops every stream and waits until every
  earlier result has left ``trip`` before it sends a packet to a partition,
  so a packet never reaches a partition with hits in its resolver. The
  configuration run now sends register reads and writes of partition 2
  right behind bursts of full-list hits there, also with ``trip_ready`` low
  while the packet waits, and checks the order of every result and readback.
  The partition bench, where packets do arrive behind hits, catches the
  mutant.
* Survivor 108 stays proved equivalent by ``make proof-bank-bypass``.


After the clock gates of release 1.2
------------------------------------

The partition's whole run ``partition-record-1`` gives 29 of 30 and 19 of
20, with survivors 31 and 107, and the top's run ``top-figures-6`` gives 29
of 30 and 19 of 20 with survivors 23 and 91, the same two mutants as before
(the reset stage's scan-mode bypass is now number 23). The new expressions
of the gates moved the numbers and the draw at the partition.

* Survivor 107 is the bank 1 bypass compare without its write enable, the
  earlier 108. ``make proof-bank-bypass`` no longer decides it: with the
  partition's gates modelled on both clock edges it found a counterexample
  in which a hit starts while the banks are still being cleared, which
  the formal harness allows because it does not hold ``col_valid`` to the
  partition's credits. Its trace has not been read further, so the
  survivor stays listed without a proof.
* Survivor 31 (``hcm_config.sv``, the packet decode ``go`` without its
  ``state == IDLE`` term) lets a readback packet run again while it waits
  in ``REGISTER_SEND``, ``READ_WAIT`` or ``SEND_LOW``. The repeat reads the
  same register or table word and changes no output, so no bench run can
  see it at the ports. ``verif/hcm_access_checks.sv`` holds a table
  access, a register read and a packet credit to the idle state, and
  ``make gating-checks-bad`` shows it failing on the mutated decode::

      ACCESS CHECK FAIL: register read in state 1

  Sign-off's design check refuses a bench that binds into the design, so
  this check runs in ``make gating-checks`` (CI and ``make signoff``) and
  the survivor stays in sign-off's list.

After the hash bank repairs
---------------------------

The draws of ``partition-record-2`` and ``top-figures-7`` (record *Hash bank
repairs*) leave at the partition survivor 30, the decode ``go`` without its
idle test that ``make gating-checks-bad`` shows the access check catching,
and 106, and at the top 24 and 91 as before and 3, 27 and 94. The bank
bypass compare without its write enable (107 before) now fails ``make
proof-bank-bypass``, whose harness holds the collection words to the
credits. The five new survivors are in the scrub's pacing and change only
how often port A is read: 106 reads a slot again after an insert overwrote
its dead entry, 3 drops a waiting kill and reads the slot again, 27 never
ends a pass and 94 runs passes while the epoch stands. None was caught.
