Sambava-HCM interface
=====================

Sambava-HCM takes the U, V and collection hit streams of one wire-plane
module and sends one result word for every accepted collection hit on a
single 64-bit triple stream. This note gives what is seen at the ports of
``hcm_top`` and of the hardened partition ``hcm_partition``, the registers,
the packet and word formats, and the cycle rules that the reference model
follows. The testbench is written from this note alone.

One clock, ``clk``, runs the whole block. Edges are counted from the edge at
which a transfer happens. All streams at the top are valid/ready: a word is
transferred on a rising edge of ``clk`` at which both valid and ready are
high. A source must hold valid and data until the transfer.


Top ports
---------

===================  ====  =====  ==================================================
Port                 Dir   Width  Use
===================  ====  =====  ==================================================
``clk``              in    1      clock, 117.5 MHz in function, 25 MHz in shift
``rst_n``            in    1      reset, asynchronous assertion, active low
``scan_en``          in    1      scan shift enable, 0 in function
``scan_mode``        in    1      scan test mode, 0 in function
``scan_in``          in    4      scan chain inputs
``scan_out``         out   4      scan chain outputs
``hit_u_valid``      in    1      U hit stream
``hit_u_data``       in    40     U hit word
``hit_u_ready``      out   1      U hit stream
``hit_v_valid``      in    1      V hit stream
``hit_v_data``       in    40     V hit word
``hit_v_ready``      out   1      V hit stream
``hit_c_valid``      in    1      collection hit and configuration stream
``hit_c_data``       in    40     collection hit word or configuration packet
``hit_c_ready``      out   1      collection stream
``trip_valid``       out   1      result stream
``trip_data``        out   64     result or readback word
``trip_ready``       in    1      result stream
===================  ====  =====  ==================================================

Every output is driven from a register except ``hit_c_ready``, which also
depends on ``hit_c_valid`` and on bits [39:35] of ``hit_c_data`` in the same
cycle (see Acceptance). ``trip_ready`` is taken only by the output register
and the skid register behind it (see Result stream).


Hit word
--------

=========  ======  =================================================
Bits       Field   Meaning
=========  ======  =================================================
[39:38]    plane   0 = U, 1 = V, 2 = collection, 3 = configuration
[37:28]    wire    wire number, 0 to 1023
[27:14]    tick    time tick, 14 bits, wraps
[13:2]     charge  charge, 12 bits, unsigned
[1:0]      --      reserved, ignored
=========  ======  =================================================

The U stream carries only plane 0 and the V stream only plane 1. The
collection stream carries plane 2 hits and plane 3 configuration packets.
A word whose plane does not belong to its stream, and a collection hit with
a wire of 512 or more, is accepted, dropped and counted in ``DROP_COUNT``.
It gives no result.


Configuration packet
--------------------

==========  ========  ==================================================
Bits        Field     Meaning
==========  ========  ==================================================
[39:38]     plane     3
[37:34]     opcode    1 = REG_WRITE, 2 = REG_READ, 3 = TABLE_WRITE,
                      4 = TABLE_READ; any other value is unknown
[33:31]     target    0 to 3 = partition, 4 = top, 7 = every partition
                      (REG_WRITE only); 5 and 6 are unknown
[30:25]     --        must be 0, or the address is unknown
[24:16]     address   register address, or table address 0 to 511
[15:0]      data      register write data
==========  ========  ==================================================

A packet that the top cannot execute (unknown opcode or target, target 7
with an opcode other than REG_WRITE, a table opcode with target 4, an
unknown or read-only top address for REG_WRITE, an unknown top address for
REG_READ) is ignored and counted in the top's ``CONFIG_ERROR_COUNT``. A
packet that a partition cannot execute (unknown or read-only register
address for REG_WRITE, unknown address for REG_READ, nonzero bits [30:25])
is ignored and counted in that partition's ``CONFIG_ERROR_COUNT``. An
ignored packet gives no output word. A write stores the low bits of the data
field that the register has and drops the rest.

TABLE_WRITE writes the four staging registers of the target partition, as
``{STAGE3, STAGE2, STAGE1, STAGE0}``, into the table word at the address.
TABLE_READ returns the table word as two readback words, the low half
first. A table word that was never written reads back undefined.


Execution order of configuration
--------------------------------

When a configuration packet is accepted, the top stops accepting on all
three hit streams. It executes the packet once every result of every earlier
hit has left on ``trip``, and accepts again once the packet is complete: a
write has taken effect, and the readback word (or both words of a table
readback) has left on ``trip``. A packet therefore takes effect for every
hit accepted after it and for none accepted before it, and a readback word
leaves after the results of every earlier hit and before those of every
later hit. A register write to target 7 takes effect in all four partitions.
Packets execute in acceptance order.

An ignored packet holds the streams in the same way, waits for every earlier
result to leave, and is complete once it has been counted. The streams open
again within 20 edges after the last earlier result and the packet's own
readback words have left on ``trip``.

An induction hit accepted at the same edge as a packet, or earlier, counts as
earlier: it is routed with the ranges and written into the banks with the
window from before the packet. The top holds every stream from the edge after
the packet's acceptance, and a write takes effect in a partition no earlier
than one edge after the packet leaves the partition input register, so the
induction hit that shares the packet's edge has passed its range and window
stages by then. A word dropped at the same edge as a packet, or earlier,
also counts as earlier.


Output word
-----------

The kind field [63:62] tells the three words apart.

Result (kind 0):

=========  =============================================================
Bits       Field
=========  =============================================================
[63:62]    0
[61:60]    status: 0 = no match, 1 = matched, 2 = ambiguous
[59:50]    collection wire, 0 to 511, as accepted
[49:36]    collection tick, as accepted
[35:26]    U wire of the best candidate, 0 when status is 0
[25:16]    V wire of the best candidate, 0 when status is 0
[15:13]    index of the best candidate (0 to 7), 0 when status is 0
[12:1]     score of the best candidate, 0 when status is 0
[0]        0
=========  =============================================================

Register readback (kind 1):

=========  ===============================================
Bits       Field
=========  ===============================================
[63:62]    1
[61:59]    target, 0 to 4, as in the packet
[58:50]    register address
[49:16]    0
[15:0]     register value, zero extended
=========  ===============================================

Table readback (kind 2):

=========  ===============================================
Bits       Field
=========  ===============================================
[63:62]    2
[61]       half: 0 = bits [31:0], 1 = bits [63:32]
[60:59]    partition
[58:50]    table address
[49:32]    0
[31:0]     data of that half
=========  ===============================================


Registers
---------

The counters of both levels saturate at 65,535 and are cleared only by
reset.

Top registers (target 4).

=============  ======================  ====  =====  ==================================
Address        Name                    Bits  Reset  Access
=============  ======================  ====  =====  ==================================
0x000          ``STATUS``              1     0      RO, bit 0: every partition cleared
0x001          ``DROP_COUNT``          16    0      RO, dropped words, all streams
0x002          ``CONFIG_ERROR_COUNT``  16    0      RO, packets ignored by the top
0x010 + 4p     ``U_LO[p]``             10    0      RW, lowest U wire of partition p
0x011 + 4p     ``U_HI[p]``             10    1023   RW, highest U wire of partition p
0x012 + 4p     ``V_LO[p]``             10    0      RW, lowest V wire of partition p
0x013 + 4p     ``V_HI[p]``             10    1023   RW, highest V wire of partition p
=============  ======================  ====  =====  ==================================

Partition registers (targets 0 to 3, and 7 for writes).

=======  ======================  ====  =====  ==========================================
Address  Name                    Bits  Reset  Access
=======  ======================  ====  =====  ==========================================
0x000    ``STATUS``              3     --     RO, [1:0] = LANES, [2] = cleared
0x001    ``GAIN_U``              8     64     RW, U gain, 64 is unity
0x002    ``GAIN_V``              8     64     RW, V gain, 64 is unity
0x003    ``WINDOW_LO``           6     16     RW, ticks before the collection tick
0x004    ``WINDOW_HI``           6     16     RW, ticks after the collection tick
0x005    ``THRESHOLD``           12    8      RW, ambiguity threshold on the score
0x008    ``STAGE0``              16    0      RW, table word bits [15:0]
0x009    ``STAGE1``              16    0      RW, table word bits [31:16]
0x00A    ``STAGE2``              16    0      RW, table word bits [47:32]
0x00B    ``STAGE3``              16    0      RW, table word bits [63:48]
0x00C    ``REPLAY_COUNT``        16    0      RO, replay cycles
0x00D    ``CONFIG_ERROR_COUNT``  16    0      RO, packets ignored by the partition
=======  ======================  ====  =====  ==========================================

``WINDOW_LO + WINDOW_HI`` must be at most 63. With a larger sum the
partition still applies the rules below, so the reference model stays exact,
but true pairs can be missed.


Routing
-------

Collection hit with wire ``w`` (below 512) goes to partition ``w / 128``.
U hit with wire ``w`` goes to every partition p with
``U_LO[p] <= w <= U_HI[p]``, and V hits alike. An induction hit in no range
is accepted and stored nowhere; this is not an error.


Wire-pair table
---------------

Each partition has 512 table words. Word ``4 * l + j`` (j = 0 to 3) belongs
to local collection wire ``l = w mod 128``. A word holds two candidates:

=========  ===============================================
Bits       Field
=========  ===============================================
[20]       candidate 0 valid
[19:10]    candidate 0 U wire
[9:0]      candidate 0 V wire
[52]       candidate 1 valid
[51:42]    candidate 1 U wire
[41:32]    candidate 1 V wire
others     stored and read back, not used
=========  ===============================================

Candidate index ``i = 2 * j + c`` for candidate c of word j.


Hash banks
----------

Each partition keeps, for each induction plane, two banks of 256 entries.
Time is binned into buckets of 64 ticks, ``bucket(t) = t[13:6]``. An
induction hit of wire ``w`` is stored for bucket ``k`` in

* bank ``w[0] XOR k[0]``,
* slot ``{w[5] XOR k[0], w[4:1], k[3:1]}`` (8 bits),
* entry ``{1, w[9:6], w[0], tick[13:0], charge[11:0]}`` (valid, tag, tick, charge).

Each induction hit is stored for its own bucket ``c = bucket(tick)``. When
``tick[5:0] + WINDOW_LO + WINDOW_HI >= 64`` it is also stored for bucket
``c + 1`` (mod 256), in the other bank, in the same cycle. A write replaces
the slot's entry.

Over the two buckets of one pair, two wires share a bank and slot only
when their bits [5:0] are equal or differ by ``XOR 33``, so neighbouring
wires never displace each other, and the tag tells the sharing wires apart.
Two candidates whose U wires, or V wires, differ in bit 0 are read from
different banks.

For a collection hit with tick ``tc``, the probe bucket is
``k = bucket((tc + WINDOW_HI) mod 2^14)``. For each valid candidate, the U
entry at bank and slot of (U wire, k) and the V entry at those of (V wire,
k) are read. An entry fits when it is valid, its tag equals the
candidate wire's bits {[9:6], [0]}, and
``(tc + WINDOW_HI - tick) mod 2^14 <= WINDOW_LO + WINDOW_HI``. A candidate is
matched when it is valid and both its entries fit.


Score and resolver
------------------

For a matched candidate with induction charges ``qu`` and ``qv`` and
collection charge ``qc``:

* ``du = |GAIN_U * qu - 64 * qc|``
* ``dv = |GAIN_V * qv - 64 * qc|``
* ``score = min((du + dv) >> 6, 4095)``

The best candidate has the lowest score, the lowest index among equal
scores. With no matched candidate the status is 0. With one, or when the
lowest score among the other matched candidates exceeds the best score by
more than ``THRESHOLD``, the status is 1. Otherwise it is 2 (ambiguous),
and the best candidate is still reported.


Acceptance and throughput
-------------------------

From reset until every partition has finished its clear, all three
``hit_*_ready`` are low. Afterwards:

* A collection hit for partition p is accepted when partition p holds a
  credit and no collection hit for p was accepted at any of the previous
  ``4 * (3 - LANES) - 1`` edges (3 edges with two lanes, 7 with one).
  ``hit_c_ready`` follows this rule for the word on ``hit_c_data`` in the
  same cycle.
* A dropped word and a configuration packet are accepted at once.
* ``hit_u_ready`` and ``hit_v_ready`` are high unless, at the previous edge,
  ``hit_c_valid`` was high and ``hit_c_ready`` low.
* While a configuration packet is pending or executing, every
  ``hit_*_ready`` is low.

Each partition has eight credits. A collection hit takes one at its
acceptance, and the credit comes back when the hit's result leaves the
partition. A credit can be used for an acceptance at the latest at the edge
after its result is transferred on ``trip``. Credits therefore stop
acceptance under output backpressure, before a partition's FIFOs fill, and
an accepted hit never waits for the packer inside a partition.

Results of one partition leave in acceptance order. Results of different
partitions may interleave in any order. ``trip`` gives one word per cycle
while ``trip_ready`` is high (see Result stream).

With two lanes, no bank conflicts and ``trip_ready`` held high, a
collection hit accepted at edge ``c`` whose table words hold eight
candidates is visible on ``trip_data`` with ``trip_valid`` high after edge
``c + 19`` and is transferred at edge ``c + 20``. With one lane it is
visible after edge ``c + 23``. The latency figure is the number of edges
from the acceptance edge to the edge after which the result is first
visible, and must be at most 24. A partition takes one collection hit
every four cycles with two lanes, so hits spread evenly over the four
partitions are accepted at one per cycle. Induction hits come beside them
within the time-order rule, at most one U and one V hit every two cycles
for each partition that takes them.


Result stream
-------------

The output stage holds up to two words: the output register, which drives
``trip_valid`` and ``trip_data``, and a skid register behind it.
``trip_ready`` goes to these two registers and nowhere else. The merge of
the partition words and the top's readback see only a registered flag, and
pass a word to the output stage in a cycle only when the skid register was
empty after the previous edge. At each edge:

=====================  ==============  ==============================================
Output register        ``trip_ready``  Outcome
=====================  ==============  ==============================================
empty                  any             takes the skid word if any, else the new word
full                   high            transfers, then takes the skid word if any,
                                       else the new word
full                   low             holds, and the new word goes into the skid
                                       register
=====================  ==============  ==============================================

Words leave in the order in which they were passed to the output stage.
The skid register costs no cycle. While ``trip_ready`` stays high the
stage passes one word per cycle straight to the output register. After a
low cycle the output word is transferred at the next high edge, the skid
word at the high edge after it, and then one word at every high edge. With
``trip_ready`` toggling every cycle the stream carries one word every two
cycles, and no word is lost or repeated. A word
counts as left on ``trip`` only once it has been transferred, so the skid
register is part of the drain before a configuration packet.


Cycle rules of the banks
------------------------

These rules make the reference model exact. Edges are counted at the top.

* An induction hit accepted at edge ``a`` is written into the banks of
  each partition that takes it at edge ``a + 5``.
* A collection hit accepted at edge ``c`` starts at edge
  ``S = max(c + 4, S_prev + G)``, where ``S_prev`` is the start of the
  previous collection hit of that partition and ``G`` is 4 plus its replays
  (two lanes) or 8 (one lane).
* With two lanes, candidate 0 of word j is probed at edge
  ``S + 2 + j + R_j``, where ``R_j`` is the number of replays in words
  0 to j-1. Candidate 1 of word j is probed at the same edge, or one edge
  later when word j replays.
* Word j replays when both its candidates are valid and their U wires, or
  their V wires, have equal bit 0 (both need the same bank of a plane). One
  replay covers both planes.
* With one lane, candidate c of word j is probed at edge ``S + 2 + 2j + c``.
  No replays happen.
* A probe at edge ``r`` reads the entry as written at edges up to and
  including ``r``. A write and a read of one slot at the same edge return the
  written entry.
* Every replay delays the result of that hit and of every later hit of the
  partition by one cycle.

An induction hit accepted at least one edge before a collection hit is
therefore seen by every probe of it.


Scrub and the time-order rule
-----------------------------

Probes do not remove entries. A scrub removes them by their age, measured
against a time base that the top keeps from all three streams.

The top's time base ``B`` is a bucket number (8 bits) taken from every hit
that the top accepts and does not drop: U hits and V hits, whether or not a
partition takes them, and collection hits, but no packet. At each edge, for
each such hit in the order collection, U, V, ``B`` becomes ``bucket(tick)``
when ``B`` is unset or when ``(bucket(tick) - B) mod 256 < 128``. The step of
one edge is then limited to ``3 + floor((n - 1) / 64)`` buckets, where ``n``
is the number of edges since the last earlier edge that accepted such a
hit (counted up to 8,191), and a longer step moves ``B`` forward by that
limit. ``B`` resets to bucket 0, unset. It is unset again after 7,680 edges without such a hit,
counting only edges at which ``hit_u_ready`` is high. The top sends every
partition the epoch ``E = B[7:5]`` on ``time_epoch``, or
``(B[7:5] + 4) mod 8`` while ``B`` is unset. The epoch that a hit accepted
at edge ``a`` sets is in every partition's epoch register after edge
``a + 3``, two edges before its entries are written.

An entry's age is ``(E - tick[13:11]) mod 8``, and a valid entry of age 2
to 6 is dead. Every change of the partition's epoch register starts a scrub
pass of 256 slots in each bank, which goes on from the slot where the last
pass stopped (0 to 255, then again). A pass reads its slots in turn on
port A, in cycles in which port A has no insert and the clear has ended,
and never at two edges in a row. The entry read at one edge is judged at
the next, and a dead one is written invalid in the first cycle after that
in which port A has no insert, unless an insert writes its slot first. The
next slot is read after that. A change during a pass makes the pass 256
slots long again from there. Between passes the banks are not read on
port A. A scrub or clear write defines only the valid bit, and the other
fields of an invalid entry are free.

The reference model applies the scrub as one rule: an entry no longer fits
once ``B`` has moved forward by 128 buckets or more in total since the entry
was written, or has been unset since then.

Results are exact, and the model predicts them, when the hit finder keeps
to this rule:

* a time ``T`` of its choice rises by at most one tick per cycle, never
  falls, and stands still while ``hit_u_ready`` is low;
* every hit accepted at edge e has a tick within 32 ticks of ``T(e)``,
  modulo 2^14;
* each partition receives at most 32 hits of each induction plane in any
  64 cycles;
* a collection hit is accepted fewer than 7,680 edges at which
  ``hit_u_ready`` is high after every induction hit whose tick lies in its
  window without the wrap.

The last item holds for any window at a tick rate of 2 MHz, which gives
about 59 cycles a tick. Under this rule ``B`` is never more than 32 ticks
ahead of ``T``, the step limit never acts, and ``B`` moves forward by fewer
than 128 buckets at a time. A dead entry is at least 33 buckets older than
``B``, so it fits no probe within the rule and the scrub never removes an
entry that such a probe needs. A bank has at least 32 free port-A cycles in
any 64, and the scrub spends at most three of them on a slot, so a pass
reads every slot within 1,536 cycles. An entry turns dead only when the
epoch changes, and it stays dead while ``B`` moves through at least 40
buckets, at least 2,433 cycles even after the longest step, so the pass
that the change starts removes it before its tick could fit a probe one
wrap later. After 7,680 open edges without a hit the epoch moves by four,
every entry is dead, and the idle banks are swept within 768 cycles. The
time base follows every stream, so a partition without collection hits, or
with sparse ones, keeps no stale entry.

Hits outside the rule are accepted and processed, and each collection hit
still gives one result with its wire and tick, in order, but the status,
U, V, index and score of their results are free. A hit whose tick lies
ahead of the rule is stored, but the scrub may remove its entries before
``T`` reaches them, and it moves ``B`` forward by at most its step limit.
While ``B`` stays fewer than 29 buckets ahead of ``T``, the results of
later hits within the rule stay exact, and one such hit after a gap of at
most 1,600 edges keeps it there. Otherwise they are free until ``T`` has
caught up with ``B`` or ``B`` has been unset.


Reset
-----

``rst_n`` low for at least four cycles of ``clk`` resets the whole block.
Assertion is asynchronous. Release is synchronized, and the partitions leave
reset two edges after the top's own logic. In function mode, with edge 1 the
first rising edge of ``clk`` at which ``rst_n`` is high:

==================================================  ===========================
Event                                               After edge
==================================================  ===========================
the top's logic leaves reset                        2
``rst_n`` of every partition rises                  3
every partition's logic leaves reset                4
partition ``ind_u_ready``, ``ind_v_ready`` rise      260
``col_ready`` of every partition is high            260 to 267, low after 268
``hit_u_ready`` and ``hit_v_ready`` rise            262
``hit_c_ready`` can first be high                   262
==================================================  ===========================

The first transfer on any hit stream can therefore happen at edge 263.
``hit_u_ready`` and ``hit_v_ready`` stay low one edge longer when a
collection word was offered and refused at edge 262 (see Acceptance and
throughput), and ``col_ready`` returns to low after edge 268 only while
the partition has received no word. In ``scan_mode`` every stage of the
release is bypassed and each step comes earlier (the hit streams open four
edges earlier).

A reset returns every register to its reset value, empties every FIFO and station, drops every word in
flight, and starts the bank clear. The table keeps its contents, except a
table word whose TABLE_WRITE was in progress, which is undefined.

After reset each partition writes every slot of its four banks invalid
(256 cycles). It then reports cleared, and the top raises ``hit_*_ready``
once all four have. ``trip_valid`` is low from the assertion of reset until
a result is ready. No port accepts a transfer while the logic behind it is
in reset or clearing.

In ``scan_mode`` the reset synchronizer and every reset stage are bypassed,
so ``rst_n`` drives the asynchronous resets directly.


Where requests meet
-------------------

==============================================  ==============================================
Case                                            Outcome
==============================================  ==============================================
Probe and write of one slot at one edge         the probe returns the written entry
Own and next-bucket write of one hit            always different banks, both written
Insert and scrub on one bank port A             the insert is written, the scrub waits
Insert into a slot that the scrub found dead    the insert's entry stays, the scrub write is
                                                dropped
Probe and scrub read of one slot at one edge    both return the stored entry
Two lanes need one bank of a plane              lane 0 probes, lane 1 one edge later (replay)
Table load against hits                         the load waits for earlier results to leave;
                                                later hits use the new word
Configuration against hits on all streams       every stream stops; see Execution order
Readback against results                        after every earlier result, before later ones
Collection hit refused, induction offered       induction refused in the next cycle
Two results of different partitions             order free
Reset during a table write                      that table word is undefined
==============================================  ==============================================


Partition ports
---------------

The four partitions are the same. The top rewrites the collection wire to
the local wire (``w mod 128``, bits [37:35] zero) and the partition writes
its results with the local wire; the top puts the partition index into
bits [58:57] of results and [60:59] of readback words. Register readback
words from a partition carry target 0, and table readback words partition 0,
until the top sets the index.

====================  ====  =====  ==============================================
Port                  Dir   Width  Use
====================  ====  =====  ==============================================
``clk``               in    1      clock
``rst_n``             in    1      reset from the top's reset stage
``scan_en``           in    1      scan shift enable
``scan_mode``         in    1      scan test mode
``scan_in``           in    4      scan chain inputs
``scan_out``          out   4      scan chain outputs
``col_valid``         in    1      collection word, one per cycle with a credit
``col_data``          in    39     collection hit or configuration packet
``col_ready``         out   1      credit return, one credit per cycle high
``time_epoch``        in    3      epoch of the top's time base
``ind_u_valid``       in    1      U hit
``ind_u_data``        in    36     U hit wire, tick and charge
``ind_u_ready``       out   1      high once cleared, until reset
``ind_v_valid``       in    1      V hit
``ind_v_data``        in    36     V hit wire, tick and charge
``ind_v_ready``       out   1      high once cleared, until reset
``res_valid``         out   1      result or readback word
``res_data``          out   64     result or readback word
``res_ready``         in    1      result stream
====================  ====  =====  ==============================================

``col_data`` is bits [38:0] of the word accepted on the collection stream,
with the wire rewritten. Bit 39 is 1 in every word sent to a partition, so
it is not passed. ``ind_u_data`` and ``ind_v_data`` are bits [37:2] of the
accepted hit word (wire, tick and charge at [35:26], [25:12] and [11:0]).
The plane is known from the port and the reserved bits are ignored, so
neither is passed.

``time_epoch`` is the epoch ``E`` of the top's time base (see Scrub and
the time-order rule), registered in the station and sampled by the
partition at every edge. The epoch sampled at an edge already counts the hit
of every word sampled on ``col_data``, ``ind_u_data`` or ``ind_v_data`` at
that edge or earlier.

``col_valid`` high is a transfer by itself. The top sends a word only while
it holds a credit. After its clear the partition raises ``ind_u_ready`` and
``ind_v_ready`` and returns its eight credits on ``col_ready`` in eight
consecutive cycles. It returns one credit when the last output word of a
collection word leaves on ``res``, or, for a packet with no output word,
when the packet has executed or been ignored. ``res`` is valid/ready, with
``res_valid`` and ``res_data`` from registers.

A word on ``col_data`` registered at edge ``e`` is in the partition input
register after ``e``; the top's stations put that edge three edges after the
top's acceptance. The partition's result register is loaded 13 edges after
its input register with two lanes and 17 with one, when the hit started at
once and had no replays.
