Protocol models
===============

Two small Murphi models check the ordering rules of Sambava-HCM before the
RTL is written. The message model covers the words that pass between the hit
finder, the top and the partitions. The pipeline model follows one partition
edge by edge, from induction insert and collection start to every bank probe.
Both are checked exhaustively with rumur by ``make model``, which is not part
of CI.


Message model
-------------

The model is asynchronous. Every block moves one word per step, in any order,
so every latency and every interleaving of the partitions is covered. Only the
top input edge is a single step, because the three streams are sampled
together and the U and V ready of the next edge depends on whether the
collection offer was refused.

It contains:

* the hit finder, which offers collection hits, dropped words, packets and U
  and V hits, and holds each offer until it is taken;
* the top, with its credit counters, the registered U and V ready, the
  configuration states (drain, sent, readback), the router of induction hits
  with one top register, the merge FIFOs and the output register;
* the partitions, with the collection and induction paths, one partition
  register, the result FIFO, the clear and the initial credit return;
* the trip sink, which takes a word whenever it likes, so any pattern of
  ``trip_ready`` is covered.

A word that a state does not expect is an error: a collection word without a
credit, a credit into a full counter, an induction or collection word before
the clear, a readback with no read packet, and a result while a packet is
executing. The checks are:

* every credit is owned exactly once (counter, in flight, or held by a word
  inside the partition);
* results of one partition leave in acceptance order;
* a readback leaves after every earlier result, a table readback low half
  first, from the partition that was read;
* every hit sees the register values of the packets accepted before it and
  of none after it, for collection hits at processing and for induction hits
  at routing and at insert;
* liveness: from every reachable state, a state with no offer held and
  nothing in flight can be reached. This covers output backpressure and the
  U and V ready rule after a refused collection offer.

=============================  ======  ======
Size                           Model   Design
=============================  ======  ======
Partitions                     2       4
Credits per partition          2       8
Merge FIFO depth               2       --
Collection words per run       3       --
Packets per run                1       --
Induction hits per run         2       --
=============================  ======  ======

The collection words of a run are hits or dropped words. A packet is a
REG_WRITE to partition 0, partition 1, the top or every partition, a REG_READ
of partition 0 or the top, or a TABLE_READ of partition 0.


Pipeline model
--------------

Each step is one clock edge, with edges counted at the top as in Sambava-HCM
interface, section Cycle rules of the banks. The model contains the U banks
(two banks, three slots each), the insert pipeline (write at ``a + 5``), the
own and next-bucket writes on both port A, the bank read with the same-edge
bypass, the collection delay to the partition input register, the input FIFO,
the table address and data registers, the two lanes with the replay, the clear
after reset and the scrub of the slot group four pairs ahead. Table words are
picked freely at the edge that loads them.

The checks are:

* the start edge is ``max(c + 4, S_prev + G)`` and every probe edge is
  ``S + 2 + j + R_j`` (plus one for lane 1 of a replaying word);
* every probe returns the entry as written at edges up to and including the
  probe edge;
* no induction hit accepted before the collection hit is still on its way to
  the banks at a probe;
* every induction hit is written into the probe bucket of every collection
  tick that it fits, including across a bucket edge and across the tick wrap;
* the own and next-bucket writes of one hit always use different banks;
* a probe never reads a slot that the clear has not written (rumur reports
  the read of an undefined entry).

=================================  ==========================  ======
Size                               Model                       Design
=================================  ==========================  ======
Table words per collection hit     2                           4
U wires                            0, 1                        1024
Induction ticks                    63, 64, 16383               any
Collection ticks                   0, 47, 64                   any
Window                             16 and 16                   any
Hits per run                       2 induction, 2 collection   --
=================================  ==========================  ======

These ticks give a hit that is also written into the next bucket (63), one
that is not (64), and one at the wrap whose next bucket is bucket 0 (16383).
The collection ticks probe bucket 0 (0 and 47) and bucket 1 (64).


Results
-------

==========  ===========  ========  =====================
Model       States       Time, s   Result
==========  ===========  ========  =====================
messages    4,562,689    75        no error, liveness holds
pipeline    14,882,968   152       no error
==========  ===========  ========  =====================

Times are for two threads. The message model was also run with three
collection words, two packets and one induction hit (10,054,731 states,
141 s, no error).

Each check was seen to fail once on a faulty copy of a model:

===========================================  ================================================
Fault                                        Reported
===========================================  ================================================
packet executes with induction in flight     induction hit routed with the wrong top register value
packet executes before results drain         readback word ahead of an earlier result
collection accepted without a credit         credit counter underflow
collection ready waits for the U offer       liveness violated
no same-edge bypass                          probe returns a stale entry
no next-bucket write                         fitting induction hit not stored in the probe bucket
scrub takes port A from an insert            fitting induction hit not stored in the probe bucket
replay stall blocks a start                  hit started later than the cycle rule
clear skips a slot                           read of an undefined entry at a probe
credit returned at processing and at output  credits owned once (invariant)
result FIFO read from the wrong end          table halves out of order
===========================================  ================================================


Findings
--------

Register write against induction hits in flight
    Sambava-HCM interface, section Execution order of configuration, lets a
    packet execute once every earlier result has left. Induction hits give
    no result, so with no collection hit outstanding the packet executes at
    once, while an earlier induction hit is still in the router or the
    insert pipeline. The model found this with a top register write and a U
    hit accepted at the same edge.

    Bench test, with no collection hit outstanding and table word 20 of
    partition 0 loaded with the candidate (U wire 100, V wire 200):

    ====  =====================================================================
    Edge  Event
    ====  =====================================================================
    e     REG_WRITE target 4, ``U_LO[0]`` = 600, accepted on ``hit_c``; U hit
          wire 100, tick 1000 accepted on ``hit_u`` (its ready was high)
    e+1   a top that waits only for results writes ``U_LO[0]`` here, while
          the U hit is still in its input stages, so the router leaves
          partition 0 out of its targets
    e+10  V hit wire 200, tick 1000 accepted
    e+12  collection hit wire 5, tick 1000 accepted
    ====  =====================================================================

    The U hit was accepted no later than the packet, so the result must be
    matched. The same case exists inside a partition: a WINDOW_HI write
    reaches the partition input register at ``e + 3`` and can take effect at
    ``e + 4``, the edge at which an induction hit accepted at ``e - 1`` is
    written.

Start during a replay stall
    Our first pipeline held the table address register on every replay
    stall, also when it was empty. A hit whose start falls on that edge then
    starts one edge late, and the model reported that the start edge
    differs from ``S = max(c + 4, S_prev + G)``.

    Bench test with two lanes, partition 0, ``trip_ready`` high:

    ======  ===================================================================
    Edge    Event
    ======  ===================================================================
    c       hit A accepted, words 0 to 2 hold one candidate each, word 3 holds
            two candidates with U wires 10 and 12
    c+4     A starts, so ``G = 5``
    c+5     hit B accepted on partition 0
    c+9     A word 3 lane 0 probes, and B must start here
    c+10    A word 3 lane 1 probes
    c+11    B word 0 probes
    ======  ===================================================================

    Add a U hit accepted at ``c + 7`` (written at ``c + 12``) that fits B's
    word 0 candidate. The reference model gives no match from it; a design
    that starts B at ``c + 10`` probes at ``c + 12`` and matches.

Probe and write of one slot at the earliest probe
    Without the bypass the model failed with an induction hit accepted one
    edge after the collection hit, which is written at the edge of the first
    probe. Wire 1 in bucket 0 and wire 0 in bucket 1 share bank 1, slot 0.

    ====  =====================================================================
    Edge  Event
    ====  =====================================================================
    c-1   U hit wire 1, tick 40 accepted (written at c+4)
    c     collection hit tick 47 accepted, word 0 candidate U wire 1 with its
          V partner stored earlier
    c+1   U hit wire 0, tick 64 accepted
    c+6   the tick 64 hit replaces the slot entry, and word 0 probes the slot
    ====  =====================================================================

    The probe must return the tick 64 entry, so the result is no match. A
    bank without the bypass returns the tick 40 entry and reports matched.


Decisions
---------

We held the models to these rules. Each should stand in the specification.

* An induction hit accepted at the same edge as a configuration packet is
  earlier than the packet.
* A packet executes only when every earlier result has left on ``trip`` and
  every earlier induction hit has been written into the banks of every
  partition that takes it (edge ``a + 5`` has passed).
* A partition write is complete, and the top accepts again, when the credit
  of that packet has come back from every partition that it targets.
* A replay stall holds the table data register and a full table address
  register. A hit whose start edge falls on a stall edge starts at that edge
  when the table address register is empty.
* The scrub never takes port A from an insert, and the bypass covers every
  port A write, scrub and clear included.


Left out
--------

* The acceptance gap of ``hit_c_ready`` and all latency figures are not in
  the message model, because they do not change order or ownership. The
  pipeline model uses the gap scaled to two words.
* Reset in operation, in the message model. It starts from reset and runs
  the clear, but has no later reset, because a reset step would make the
  liveness property hold trivially. The pipeline model can reset at any edge
  after the clear. The two-edge lag of the partition reset is in neither.
* Unknown and ignored packets, which behave as a write with no effect.
* The V banks, the tag compare, the score and the resolver. A V conflict
  appears only as the replay it causes.
* One lane. The model has the rule (``LANES`` = 1) but was run with two.
* The time-order rule and the scrub margin. All collection ticks lie in
  bucket pair 0, so the scrubbed group never holds a live entry. Note that
  between two starts of one partition the collection tick can rise by up to
  260 ticks under that rule, so ``n`` can skip a bucket pair, and the group
  four pairs ahead of the skipped pair is not scrubbed on that lap. This is
  not checked by either model.
