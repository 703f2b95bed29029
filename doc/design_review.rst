Sambava-HCM design review
=========================

The plan of Sambava-HCM was reviewed before design work by three readers who
had only the requirements and the plan. Each looked for one kind of fault
(ordinary operation, limits and mode changes, budgets) and reported only
faults shown by a concrete case. Every finding was checked against the plan
and the kit views, and the plan or the interface specification now carries
its fix. A second review of the fixed plan found one more case, listed last.

Tests are runs of the top-level testbench, named by their ``test`` setting.
Bench outcomes are those of commit 4c2229a: every bench run named here passes
on the RTL, in the simulator and in sign-off's bench check. Outcomes that need
a routed layout are those of runs ``partition-route-4`` and ``top-route-3``.

.. list-table::
   :header-rows: 1
   :widths: 34 9 35 22

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A U hit at the last tick of a bucket is stored in that bucket, and a
       collection hit one tick later probes the next bucket and reports no
       match. About window / bucket of the true triples are lost, and a
       second probe per candidate would halve the throughput.
     - serious
     - The bank is wire bit 0 XOR bucket bit 0. A hit that lies within the
       full window of its bucket end is also written into the next bucket,
       through the other bank in the same cycle. The probe reads the bucket
       of the collection tick plus ``WINDOW_HI``, and the full window fits
       in a bucket. The bypass compares both writes.
     - test=edges, pairs on both sides of bucket edges and at the tick wrap
       (passes)
   * - Collection hits on wires 10, 11 and 12, accepted at cycles 0, 1 and
       2, all go to partition 0, which starts one hit every four cycles.
       Their latencies are 21, 24 and 27, and eight queued hits reach 42.
     - serious
     - The top accepts a collection hit only when its partition can start it
       at once. ``hit_c_ready`` comes from a registered flag per partition,
       selected by the wire bits of the offered word (a feedthrough with
       1.46 ns inside the block).
     - test=burst, latency of each full-list hit (passes, 19 cycles)
   * - With ``trip_ready`` low for 2,000 cycles, insertion goes on and the
       512 U slots of each partition are rewritten about four times. Waiting
       collection hits keep about 2% of their partners and leave as no
       match.
     - serious
     - ``hit_u_ready`` and ``hit_v_ready`` go low after the collection
       stream refuses an offered word.
     - test=backpressure, results equal to the model hit for hit (passes)
   * - After reset the partitions clear their banks for 256 cycles, but the
       top ready outputs were not held low. A U hit offered in the first
       cycle after reset is lost or wiped, while its collection partner goes
       out on an initial credit.
     - serious
     - All ``hit_*_ready`` stay low until every partition reports cleared,
       and the credits are returned only after the clear.
     - test=reset, hits offered through reset and the clear, and an access
       in the first cycle after it (passes)
   * - A U hit at tick 100 in a quiet slot matches a collection hit at tick
       101 one wrap of the 14-bit tick later, or makes a true match
       ambiguous.
     - serious
     - The top keeps a time base from every hit it accepts on the three
       streams and sends its epoch to the partitions. Port A of each bank
       reads its slots in turn on free cycles and writes invalid every entry
       two to six epochs old. After 7,680 edges without a hit the epoch moves
       by four. The interface specification states the time-order rule and
       which induction hits a probe sees.
     - test=edges across a wrap with a planted stale entry, test=quiet_wrap,
       test=sparse, test=silence and test=random
   * - The die was too short for its stack. South band, partition and north
       band made 75 + 1,120 + 75 = 1,270 um against a 1,258 um die, before
       any core margin.
     - serious
     - Partitions of 1,600 x 1,075 um and a 6,525 x 1,305 um die (5:1),
       worked out from the stack with 97.5 um bands and 17.5 um core
       margins.
     - make check-floorplan-partition and the first top-level placement
       (both pass: partition 1,516.8 x 1,008.44 um, strip 6,192.2 x
       1,238.44 um, channels 29.76 um)
   * - With ``LANES`` = 1 each table word is held two cycles, so the last
       candidate and all later stages come four cycles later. The 15-cycle
       partition allowance then gave 25 cycles in total.
     - serious
     - The partition takes 13 cycles with two lanes and 17 with one (19 and
       23 in total). The result is written straight into its FIFO.
     - test=workload with two lanes in sign-off, and make bench-one-lane
       (both pass: 19 and 23 cycles)
   * - Four partition-0 results wait in the merge while ``trip_ready`` is
       low. A partition-3 readback enters merge FIFO 3, and round robin sends
       it out between them.
     - minor
     - A packet executes only when all earlier results have left on
       ``trip``, and the streams reopen only when it is complete.
     - test=config, a readback under output backpressure (passes)
   * - A table word does not fit one readback word, because 64 data bits and
       a kind field exceed 64 bits.
     - minor
     - A table word is read back as two words of 32 data bits, each marked
       with its half.
     - test=config, load and readback of each table word (passes)
   * - Only the synchronizer was bypassed in ``scan_mode``. The pipelined
       reset stages, once scanned, would drive the partition resets from
       shift data.
     - minor
     - All reset stages are bypassed in ``scan_mode``.
     - the four-state simulation after reset, make xcheck (passes), and the
       scan shift simulation through each chain of the placed netlists,
       make scan-shift (passes, 3,013 and 3,017 flops a chain)
   * - The plan took its 1.05 ns SRAM hold from the table ``A_BM`` pins. The
       bank ``B_ADDR`` hold is 0.94 to 1.02 ns at 0.1 to 0.2 ns clock slew
       and 1.38 ns at the largest slew, and the clock offset shrinks at the
       fast corner.
     - minor
     - The SRAM clock offset is sized from the bank tables at both corners,
       where ``A_DIN`` and ``A_BM`` turn out to be the largest (1.09 ns
       slow). SRAM clock-pin slew stays under 0.2 ns, and hold buffers cover
       the rest.
     - sign-off hold at both corners, in func and shift (passes: +0.073 ns in
       the partition and +0.050 ns at the top, fast corner), and flat timing
       across both levels, make flat-timing (passes: hold +0.049 ns, fast
       corner)
   * - Second review. ``trip_ready`` is low and the result FIFO of
       partition 0 is full. A collection hit accepted on a remaining credit
       waits in the input FIFO. The hit finder offers no more collection
       hits, so nothing is refused, and U hits keep arriving and overwrite
       the slot of its partner. When ``trip_ready`` rises it reports no
       match.
     - serious
     - Eight credits per partition, each reserving a result slot and
       returned when the result leaves the partition. The input and result
       FIFOs hold eight, so an accepted hit passes the banks at once and
       never waits for the packer.
     - test=backpressure, with collection hits stopped and U hits going on
       under a full result FIFO (passes), and make model (passes)

   * - Protocol model. A register write and a U hit are accepted at the same
       edge. The write can take effect before the U hit is routed or
       written, so the hit uses the new range or window although it was not
       accepted after the packet.
     - serious
     - An induction hit at the packet's edge counts as earlier, and a write
       takes effect in a partition no earlier than one edge after the packet
       leaves the partition input register.
     - make model, and test=config with a U hit at the same edge as a range
       write and as a window write (passes)
   * - Bench. A partition that receives only induction hits, or collection
       hits less often than one a bucket pair, leaves slot groups
       unscrubbed, and a pair stored one wrap of the tick earlier matches
       its collection hit.
     - serious
     - The scrub ages entries against the top's time base, which follows
       all three streams, so it no longer depends on the partition's own
       collection hits. The time-order rule asks for no collection hits.
     - test=quiet_wrap, test=sparse, and the testbench's time advance
       without keep-alive collection hits
   * - Bench. With slot ``{w[5:1], k[3:1]}`` the next-bucket copy of wire
       ``2m`` in an even bucket lands where wire ``2m + 1`` keeps its own
       entry, and the other way round, so a neighbouring wire hit later in
       the same even bucket displaces both entries of the first. Straight
       tracks over neighbouring wires lost about 22% of their matches.
     - serious
     - Bit 7 of the slot is wire bit 5 XOR bucket bit 0. Over the two
       buckets of a pair only wires ``w`` and ``w ^ 33`` share a location,
       and the tag tells them apart.
     - test=neighbours, test=tracks

The readers also checked these points and found them sound. The runs that
watch them are given where there is one.

* The latency and throughput arithmetic with two lanes (test=workload).
* Induction hits reach their bank write ahead of the first probe of any
  collection hit accepted later, with a lead of three cycles at the minimum
  offset of one cycle (test=lead).
* One replay cycle covers conflicts in both planes (test=conflict).
* The field widths of hits, table words and bank entries.
* The macro sizes and pin edges, the partition pin counts in the 100 um
  gaps, and the 2.4 mm runs of the top (first top-level placement).
* The depth of the credit loop and the cell-area estimate.


Review of the output stage change
---------------------------------

The change that gives the result stream a skid register (``trip_ready``
reaches only the output stage) and narrows the partition data ports to the
bits that are read was reviewed once by a reader who had only the
requirements, the plan and the change. The reader worked the cases cycle by
cycle and with a cycle model of the stage as written.

.. list-table::
   :header-rows: 1
   :widths: 34 9 35 22

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - The narrowed partition ports change a signed-off partition after
       the RTL freeze, and the saving (36 station registers) is small.
     - serious
     - No change. The reason is a report. Flat timing across both levels
       found nine pins per partition with no timed path because nothing
       reads them, so 36 top registers and their wires served no function.
       The partition is laid out and signed off again in this revision.
     - ``make signoff`` from a clean checkout of the revision, flat
       timing with no unread partition pin
   * - The plan sized the ``trip_ready`` tree for 130 registers. The skid
       data loads on every hand-over and does not use ``trip_ready``, so
       the tree drives 66.
     - minor
     - The plan says 66.
     - top setup at sign-off, deciding paths in the run record
   * - The specification said that after a low cycle the skid word leaves
       at the next high edge. With ``trip_ready`` low only at edge 3, the
       output word leaves at edge 4, the skid word at 5 and the next word
       at 6.
     - minor
     - The specification gives that order.
     - test=toggle and test=stall, every result checked against the model
   * - "Every top port is registered" also took in ``scan_en``,
       ``scan_mode``, ``clk`` and ``rst_n``.
     - minor
     - The plan limits the sentence to the data and handshake ports.
     - none needed
   * - The plan still gave 138 north pins per partition and about 260
       wires at the busiest north-band cut.
     - minor
     - 129 pins and about 245 wires.
     - CI floorplan check (pin sides), top placement

The reader found sound: every combination of output register, skid
register, hand-over and ``trip_ready`` against the specification's table,
one word every two cycles with ``trip_ready`` toggling, order and count
over 3,000 random patterns, unchanged transfer edges with ``trip_ready``
held high (so the 19 and 23 cycle totals stand), the readback and the drain
before a packet, reset in mid-stream, earlier credit return under
backpressure, the 4.46 ns inside for ``trip_ready``, and the field positions
of the narrowed words.


Review of the clock trunk change
--------------------------------

The change that moves the top's clock trunk onto TopMetal2, with one
repeater per trunk level and the merge output stage on one tap, was
reviewed once by a reader who had only the requirements, the plan and the
change (the scripts, the plan's Clocking section, the figures of the first
layout with it and a picture of the trunk). The reader worked the slews,
the tap positions, the routing of the trunk and the balance by hand.

.. list-table::
   :header-rows: 1
   :widths: 34 9 35 22

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - The centre repeater drives both quarter runs (3.09 mm), and the
       quarter repeaters' inputs see 0.154 ns of slew at the slow corner,
       above 150 ps.
     - serious (as reported)
     - No change. The 150 ps limit of sign-off holds register clock pins
       at the typical corner, and the trunk pins are held to the cells' own
       limits (2.5 ns at a repeater input). A second repeater on each
       branch would add about 0.13 ns of clock to every register. The plan
       now states the centre net and its slew.
     - sign-off clocks and electrical checks (pass), plan section Clocking
   * - The centre net ran on TopMetal2 about 7 um south of the band, over
       partition 1, where the plan keeps TopMetal2 for the supply alone.
     - serious
     - TopMetal2 over every partition is blocked for routing, and the top's
       signals stop at TopMetal1, so the gaps of the band hold the trunk
       alone.
     - ``make picture-top`` fails if a trunk shape of TopMetal1 or
       TopMetal2 leaves the band (fails on purpose with
       ``make picture-trunk-bad``)
   * - The tap balance as written had not been run, and the difference that
       its stop rule allows between a partition and its own top registers
       was not checked against the boundary budgets.
     - minor
     - Run on every later layout. The hold share left at every partition
       pin is checked in flat timing.
     - ``make flat-timing`` (least hold share in the run record *Clock
       trunk on TopMetal2*)
   * - A renamed merge or a netlist with another hierarchy separator would
       send the merge output stage back to the nearest taps without a word.
     - minor
     - The trunk hook stops if it finds no register of the output stage.
     - the flow itself (error FLW-973)
   * - The plan gave about nineteen repeaters to a partition pin on the old
       trunk. On the built outline it had sixteen.
     - minor
     - The plan says sixteen.
     - none needed

The reader found sound: the balance of the tap positions, the TopMetal2
figures (7.25 ohm/mm, 0.09 fF/um, 3 ps of wire RC on the longest run) and
their agreement with the measured stage delays, a 16 um gap that leaves no
room beside the trunk at its spacing, the netlist edits of the tap
balance, the nets that carry the trunk rule, and hold and shift mode at the
taps.

Power change of release 1.2
---------------------------

The power note's change list was read once with the specification and the
uncommitted RTL, by a reader who had not written either, looking for
functional and test faults. The reader ran the committed and the gated
partition side by side on the same random inputs (24 two-lane and 12
one-lane seeds in Verilator, 17 in the simulator's four states) and found
``res_data``, every ready and valid, and every SRAM enable, slot and
address equal in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 9 35 22

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - ``make proof-bank-bypass`` stops: its file lists lack
       ``hcm_hit_fields.sv``, it counts 35 gates where there are 63, and
       with the new gated registers cut the proof fails at the first cycle
       after the clear, since the read and write slots now come from held
       registers.
     - serious
     - File lists corrected. The gates are modelled on both clock edges
       instead of cut. abc pdr then found a counterexample, not yet read,
       so the proof is left out of CI and listed open.
     - ``make proof-bank-bypass`` (open, power note section *Checks*)
   * - Scrub and clear writes change the bank write data: before the first
       insert they write the never-loaded insert fields, later the fields
       of the last insert.
     - minor
     - None in the design. Every such write stores the valid bit clear and
       a lane needs the valid bit to match, so no output can see it. The
       specification and the power note now say that the other fields of
       an invalid entry are free.
     - test=scrub, test=edges and the gating checks (pass)
   * - The power note priced the lane rows above what their register counts
       allow (0.8 and 1.0 mW against at most 0.47 and 0.59 mW), and the
       rows added up to 2.6 mW, under the 3.25 mW goal.
     - serious
     - The rows were recomputed, and the note gives the measured saving of
       ``partition-route-7`` (8.2 mW) beside them.
     - sign-off's power check (24.26 mW, 23.96 mW with the stations
       gated)
   * - The note said that every new gate gets a check, but the collection
       input and output data registers have none; ``mk/gating.mk`` was not
       included; three rows described their load conditions loosely.
     - minor
     - Note corrected, make file included, rows rewritten.
     - ``make gating-checks`` (pass)

The reader found sound: replay and one-lane words (the first flag is low on
the replay of word 0 and on the second cycle of a one-lane word), the
resolver's ranking when no lane matched and its second-best score, the
result word when nothing matched, the bank bypass under ``read_done``, the
asynchronous reset of ``res_data`` with its gate open in reset, window
changes at ``start`` and at the insert stage, and ``scan_en`` on every new
gate.

The gates on the north stations came after this reading, for the top's
own power (power note, section *North stations*). Each holds a data word
that the partition reads only beside its valid, as the partition's own
input register does. They were not given to a second reader. The gating
checks cover them, and the testbench passes with them.


Review of the hash placement and scrub change
---------------------------------------------

The new slot and the scrub against the top's time base were reviewed in the
same way, by a reader given only the requirements, the plan and the
interface specification. Its findings follow. The runs named in this section
and in the two rows of the first table on the neighbouring wires and quiet
partitions pass at commit ``9b8312d`` (``make bench``, and in sign-off's
bench as parts of ``test=hash_banks``).

.. list-table::
   :header-rows: 1
   :widths: 34 9 35 22

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - U and V hits are accepted, then ``trip_ready`` stays low for
       10,000 cycles. Credits run out, the collection partner is refused
       and the induction streams close, and 7,680 edges later the time
       base is unset and every entry ages out. The partner is accepted
       afterwards and reports no match.
     - serious
     - The silence counts only edges at which ``hit_u_ready`` is high, and
       the time-order rule counts the same edges.
     - test=silence, a pair held behind 8,551 edges of ``trip_ready``
       low
   * - One U hit with a tick 100 buckets ahead of the traffic moves the
       time base there, so every stored entry and every entry written in
       the next 3 ms is two or more epochs old and ages out.
     - serious
     - A step of the time base is limited to ``3 + floor((n - 1) / 64)``
       buckets, ``n`` edges after the last hit, which the rule never
       exceeds. The specification states which results such a hit frees.
     - test=outlier
   * - After a step of 121 buckets an entry can turn dead at age 5 and stay
       dead for only 40 buckets, not five epochs.
     - minor
     - The figure is now at least 2,433 cycles, still above the 1,536
       cycles of a scrub pass.
     - the derivation in the specification
   * - The plan said that only wires ``w`` and ``w ^ 33`` share a location,
       but wires of equal bits [5:0] share one within a bucket.
     - minor
     - The plan now says both.
     - test=random
   * - With the reset ranges every partition takes every induction hit, so
       one U and one V hit with every collection hit at one per cycle lies
       outside the rule.
     - minor
     - The specification states the induction rate beside the throughput.
       The sustained workload sends partners with 45% of its hits.
     - test=workload
