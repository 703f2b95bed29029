Protocol models
===============

Two small Murphi models check the ordering rules of Sambava-HCM before the
RTL is written. The message model covers the words that pass between the hit
finder, the top and the partitions. The pipeline model follows one partition
edge by edge, from induction insert and collection start to every bank probe,
together with the scrub and the time base that drives it. Both are checked
exhaustively with rumur by ``make model``, which is not part of CI.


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

The epoch on ``time_epoch`` is a level, not a word, and is left to the
pipeline model.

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
interface, section Cycle rules of the banks. The model contains the two U
banks, the insert pipeline (write at ``a + 5``), the own and next-bucket
writes on port A, the scrub of each bank on port A, the bank read with the
same-edge bypass, the collection delay to the partition input register, the
input FIFO, the table address and data registers, the two lanes with the
replay, the clear after reset, and the time base. Table words are picked
freely at the edge that loads them.

The scrub follows the rules of Sambava-HCM interface, section Scrub and the
time-order rule:

* a change of the epoch register opens a pass over all slots of each bank,
  and a change during a pass makes it full length again;
* a pass reads the slot at its position on port A in a cycle without an
  insert, and the read is evaluated at the next edge with the epoch register
  of that edge;
* a dead entry waits as a kill for the next cycle without an insert;
* an insert into that slot, at the evaluation edge or while the kill waits,
  drops the kill;
* the position moves on when the slot is done, and between passes port A is
  not read.

The time base is modelled as the partition sees it, three edges after the
top. A hit's tick is picked at the edge at which its epoch reaches the
partition, within one tick of ``T`` at that edge, which is ``T`` of the
hit's acceptance. Hits of other streams and partitions can come at any edge
with a tick of ``T`` or ``T + 1``. ``B`` takes each tick by the forward rule,
the step of one edge is checked against the step limit, and ``B`` is unset
after the silence. While ``B`` is unset only its epoch is kept, since the
next hit sets it anew.

Each entry carries two facts that the design does not store. It is expired
once ``T`` is more than ``WINDOW_LO`` plus one tick past its tick, since no
collection hit within the time-order rule can fit it any more. It is
silenced once ``B`` has been unset after it, since a collection hit that
fits it would come 7,680 open edges or more after it, outside the rule.

The model runs in two scopes, one start state each:

* Time. From reset, with two induction hits per run and no collection hit.
  ``T`` rises by up to one tick per edge through any number of wraps. Every
  tick is moved back by one epoch whenever ``T`` enters the next epoch, which
  changes no slot, age or fit and keeps the state space small.
* Collection. From a cleared partition with ``T`` held at one of the four
  ticks of an epoch, an old dead entry in every slot and a pass open, with
  two collection hits and one induction hit per run. Probes then meet
  inserts, scrub reads and kills on the same slots.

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
  the read of an undefined entry);
* a kill only removes an entry that is expired or silenced, so it never
  removes one that a probe within the time-order rule could fit;
* no probe fits an expired entry, and in the time scope no expired entry
  fits any collection tick that the hit finder could pick at that edge
  (stricter than a probe, which comes at least three edges after the pick),
  so no entry survives to fit a probe one wrap later;
* an insert never replaces a live entry of the other wire, so neighbouring
  wires hit in one even bucket both keep their entries for the two buckets
  of the pair;
* a pass never leaves a free port-A cycle unused, so inserts within the rate
  rule cannot starve it, and no state is left without a next edge;
* the step limit never acts on hits within the time-order rule.

=================================  ================================  ===========
Size                               Model                             Design
=================================  ================================  ===========
Tick wrap                          32 ticks                          16,384
Bucket, epoch                      2 and 4 ticks                     64, 2,048
Window                             0 and 1                           any
Hit ticks around ``T``             1 tick                            32
Silence                            12 open edges                     7,680
Step limit                         3, plus 1 every 2 edges           3, plus 1
                                                                     every 64
Slots per bank                     2 (slot bit 7)                    256
U wires                            0, 1                              1,024
Table words per collection hit     1                                 4
U hits                             one in any two edges              32 in 64
Hits per run, time scope           2 induction                       --
Hits per run, collection scope     1 induction, 2 collection         --
=================================  ================================  ===========

The scale keeps the margins that the interface derives, only smaller. The
silence is three of the eight epochs (3.75 in the design), so after it
``B`` steps forward by at most 7 buckets, the most that the forward rule
takes out of 16. A pass takes at most three free cycles a slot, or 12 edges
for the bank at the highest insert rate, while the dead ages span five
epochs (20 ticks).


Results
-------

==========  ===========  ========  ========================
Model       States       Time, s   Result
==========  ===========  ========  ========================
messages    4,562,689    82        no error, liveness holds
pipeline    8,066,758    140       no error
==========  ===========  ========  ========================

Times are for four threads on a loaded machine. The message model was also
run with three collection words, two packets and one induction hit
(10,054,731 states, 141 s, no error).

Each check was seen to fail once on a faulty copy of a model. The pipeline
faults from the old placement on are constant switches at the top of the
model.

===========================================  ================================================
Fault                                        Reported
===========================================  ================================================
packet executes with induction in flight     induction hit routed with the wrong top register value
packet executes before results drain         readback word ahead of an earlier result
collection accepted without a credit         credit counter underflow
collection ready waits for the U offer       liveness violated
result FIFO read from the wrong end          table halves out of order
credit returned at processing and at output  credits owned once (invariant)
no same-edge bypass                          probe returns a stale entry
no next-bucket write                         fitting induction hit not stored in the probe bucket
scrub takes port A from an insert            fitting induction hit not stored in the probe bucket
replay stall blocks a start                  hit started later than the cycle rule
clear skips a slot                           read of an undefined entry
slot of the old placement                    insert displaces a live entry of the other wire
insert into the slot does not drop the kill  scrub kills an entry that a probe can still fit
no epoch step while ``B`` is unset           entry of an earlier wrap fits a new collection tick
no scrub read in the cycle after an insert   scrub idle in a free cycle of a pass
===========================================  ================================================

=========================  ==========  ========
Fault                      States      Time, s
=========================  ==========  ========
slot of the old placement  833,292     8
kill not dropped           36,762      1
no epoch step              907,341     8
read gap after an insert   223,577     1
=========================  ==========  ========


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
    differs from ``S = max(c + 4, S_prev + G)``. With one table word per hit
    the model finds it with hit A at ``c``, hit B at ``c + 2`` and two
    candidates of one U bank in A's word, so that B is due at A's stall edge
    ``c + 6``.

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
    word 0 candidate. The reference model gives no match from it. A design
    that starts B at ``c + 10`` probes at ``c + 12`` and matches.

Probe and write of one slot at the earliest probe
    Without the bypass the model failed with an induction hit accepted one
    edge after the collection hit, which is written at the edge of the first
    probe. The write is the next-bucket copy across the tick wrap, and the
    slot held an entry that the scrub had just killed.

    Bench test with ``WINDOW_LO`` and ``WINDOW_HI`` 16, table word 0 of the
    collection wire holding the candidate (U wire 40, V wire 80), and V hit
    wire 80, tick 16,380 accepted before ``c``:

    ====  =====================================================================
    Edge  Event
    ====  =====================================================================
    c     collection hit tick 16,383 accepted (probe bucket 0)
    c+1   U hit wire 40, tick 16,383 accepted, stored for buckets 255 and 0
    c+6   the bucket 0 copy is written, and word 0 probes that slot
    ====  =====================================================================

    The probe must return the new entry, so the result is matched. A bank
    without the bypass returns the slot's old contents and reports no match.

Kill against an insert into the same slot
    A scrub that does not drop its kill when an insert takes the slot removes
    the new entry. The model found it at once in the collection scope: bank
    1 reads its dead entry at slot 1, and the U hit stored for that slot is
    written at the edge at which the kill waits, so the kill follows one
    cycle later.

    Bench test: fill one U bank with entries, move the epoch by two so that
    they are dead and a pass runs, and write U hits into the slot that the
    pass has just read, at the edge after the read or while its kill waits
    for port A. Follow each by its V partner and a collection hit that fits
    both. Every such result must be matched. The position of the pass follows
    from reset: each pass goes on from the slot where the last one stopped,
    and on an idle port A it takes two edges for a live or empty slot and
    three for a dead one.

Neighbouring wires in one even bucket
    With the old slot ``{w[5:1], k[3:1]}`` the next-bucket copy of wire
    ``2m + 1`` lands in the bank and slot of the own entry of wire ``2m``.
    The shortest trace has both wires at the last tick of an odd bucket.
    It crosses a bucket pair and shares a slot only because the model's slot
    keeps bit 7 alone. With the ticks held to even buckets the model shows
    the design's case, wire 0 at the first tick of a bucket and wire 1 at its
    last, where wire 1 is also stored for the next bucket.

    Bench test with ``WINDOW_LO`` and ``WINDOW_HI`` 16: U hit wire 296, tick
    5,760, then U hit wire 297, tick 5,805 (bucket 90, stored for 91 too),
    the V partners of both, and a collection hit at tick 5,770 whose word
    holds (U 296, V partner). The result must be matched.

Silence without the epoch step
    If the epoch does not move by four while ``B`` is unset, entries keep
    their age through a silence in which ``T`` rises, and an entry of the
    last wrap fits a new collection tick.

    Bench test: U hit wire 234 and V hit wire 66 at tick 4,850, then no hit
    on any stream with ``hit_u_ready`` high for 16,384 cycles while ``T``
    rises by one tick a cycle, then a collection hit at tick 4,850 whose word
    holds (U 234, V 66). The result must be no match.

Scrub read gap after an insert
    A scrub that also skips the cycle after an insert never reads while U
    hits come one every two cycles, the rate that the rule allows. The model
    reports the idle free cycle at once.

    Bench test: U and V hits stored in one U bank, then U hits into other
    slots of that bank at one every two cycles from the epoch change that
    makes the stored entries dead until ``T`` has gone one wrap past them,
    then collection hits whose ticks fit the stored hits one wrap later.
    Every result must be no match.

Time base behind ``T`` after closed edges
    Sambava-HCM interface, section Scrub and the time-order rule, lets ``T``
    rise while ``hit_u_ready`` is low and counts the silence only over open
    edges. With closed edges through which ``T`` rises (``CLOSED_EDGES`` set
    to 1) the model fails. The first hit after the closed stretch lies more
    than half the range of ``B`` ahead and does not move it, but it restarts
    the step limit, and the next hit, one tick earlier, is cut by that limit.
    The step limit then acts within the rule. With the limit applied, as the
    top applies it, the model goes on to fit an entry of the earlier wrap.

    In the design a configuration packet that waits behind ``trip_ready``
    low keeps every ``hit_*_ready`` low for as long as the output is held. If
    ``T`` rises by more than about 8,100 ticks in that time, ``B`` creeps
    after it 3 buckets an edge, and entries written meanwhile look three or
    four epochs old and can be killed. If ``T`` rises by a full wrap, ``B``
    never moves and is never unset, and entries stored before the packet fit
    collection hits one wrap later. The reference model's rule keeps those
    entries too, so the bench does not see it. The rule should hold ``T``
    still while ``hit_u_ready`` is low.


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
  port A write, kill and clear included.
* A scrub read is evaluated at the next edge, whether or not port A is free
  then, and that edge counts as the read gap. The kill comes at the first
  free cycle after it.
* An insert into the slot of a waiting kill finishes that slot, so the pass
  moves on without writing it.
* The epoch change that opens a pass is seen one edge after the epoch
  register changes, and the slot finished at that edge is not counted in
  the new pass.
* A hit at the edge at which the silence would reach 7,680 keeps ``B`` set.
* The step limit applies to the step of the whole edge, after the
  collection, U and V hits, against ``B`` before that edge.


Left out
--------

* The acceptance gap of ``hit_c_ready`` and all latency figures are not in
  the message model, because they do not change order or ownership. The
  pipeline model uses the gap scaled to its table words.
* Reset in operation, in the message model. It starts from reset and runs
  the clear, but has no later reset, because a reset step would make the
  liveness property hold trivially. The pipeline model can reset at any edge
  after the clear. The two-edge lag of the partition reset is in neither.
* Unknown and ignored packets, which behave as a write with no effect.
* The V banks, the tag compare, the score and the resolver. A V conflict
  appears only as the replay it causes.
* One lane. The model has the rule (``LANES`` = 1) but was run with two.
* The replays of earlier words, since a hit has one table word. The probe
  edge ``S + 2 + j + R_j`` is checked for ``j`` = 0 only.
* Two induction hits in flight against collection hits. The collection scope
  has one, and the time scope has no collection hit.
* The epoch moving with ``T`` while probes run. In the collection scope
  ``T`` is held and only hits at ``T`` or ``T + 1`` move ``B``. In the time
  scope the wrap check at the pick stands in for the probes.
* Slot bits other than bit 7 and wires other than 0 and 1. Buckets of one
  parity share a slot in the model, which is more sharing than the design
  has, and the sharing of wires ``w`` and ``w XOR 33`` is not exercised.
* Hits of other streams at ``T - 1``, bursts of induction hits (the design
  allows 32 back to back) and closed edges (``CLOSED_EDGES`` = 0).
* The design's own margins. The model checks the mechanism at its scale,
  and the figures of the interface (1,536 cycles a pass, 2,433 cycles dead)
  are derived there, not checked here.
