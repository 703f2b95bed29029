Hash bank repairs
=================

Two defects of the hash banks lost or invented triples at the top ports of
release 1.2. Both sit in the mechanism that the interface specification
describes (sections *Hash banks* and *Scrub and the time-order rule*), so
the specification, the plan, the reference model, the testbenches, the RTL
and both layouts changed together. These runs took the design from release
1.2 (commit ``481de84``) to the repaired strip.

Defects
-------

* **Neighbouring wires.** With slot ``{w[5:1], k[3:1]}`` the next-bucket
  copy of wire ``2m`` in an even bucket ``k`` landed where wire ``2m + 1``
  keeps its own entry for ``k``, and the other way round. A neighbouring
  wire hit later in the same even bucket replaced both entries of the first.
  U 296 and V 648 at tick 5805 and U 297 one edge later gave status 0 where
  1 is due, and straight tracks over eight neighbouring wires matched 1,240
  to 1,256 of 1,600 collection hits over six seeds.
* **Quiet partitions.** The scrub moved with the partition's own collection
  starts, so a partition without collection hits, or with hits sparser than
  a bucket pair, left slot groups unscrubbed. A pair stored in partition 3
  matched its collection hit one wrap of the tick later (status 1 with
  U 234, V 66, where 0 is due). The top-level testbench had hidden this with
  a keep-alive collection hit in every partition every 24 ticks.

Fix
---

* The slot is ``{w[5] ^ k[0], w[4:1], k[3:1]}`` at the insert and the probe,
  so over a bucket pair only wires ``w`` and ``w ^ 33`` share a location,
  and the tag bit 0 tells them apart.
* The top keeps a time base from every hit that it accepts on the three
  streams (``hcm_time_base``) and sends its epoch of 2,048 ticks to every
  partition on the new input ``time_epoch`` (three bits, registered in the
  north station and at the partition). Each change of the epoch starts a
  pass in which port A of each bank reads its slots in turn on free cycles
  and writes invalid each entry two to six epochs old, unless an insert
  takes the slot first. After 7,680 open edges without a hit the epoch moves
  by four, which ages every entry out.
* A review of the changed documents by a reader who had no part in them
  found two more faults (doc/design_review.rst, section *Review of the hash
  placement and scrub change*). Output backpressure could age out every
  entry, so the silence now counts only edges at which ``hit_u_ready`` is
  high. One hit far ahead could move the time base by up to 127 buckets, so
  a step is limited to what the time-order rule allows since the last hit.
* The first RTL swept every slot continuously. Sign-off's power check read
  27.943 mW for the partition against 23.959 mW for release 1.2, so the
  sweep became one pass at each change of the epoch (commit ``730e385``):
  24.578 mW (``signoff-probe-1``).

Tests
-----

Each new top-level run fails on the RTL of release 1.2 and passes on the
repaired RTL (make bench, two lanes; the one-lane build passes them too):

==============  ===============================================  ==========
Run             Release 1.2 RTL                                  Repaired
==============  ===============================================  ==========
quiet_wrap      status 1 with U 234, V 66, 0 expected            pass
sparse          planted pairs one wrap later give status 1       pass
neighbours      status 0 beside a U and a V neighbour            pass
tracks          1,240 of 1,600 track hits matched (seeds 1, 2)   1,600
silence         a pair survives 7,680 open edges without hits    pass
==============  ===============================================  ==========

The partition testbench drives ``time_epoch`` as the top would and runs its
own scrub, silence and neighbours cases.

Layouts
-------

The first top layout (``top-route-38``) took the partition's views from its
placed database, because one make call built the partition's routed views
and the top together and chose the views when it started. With the routed
views the top was rebuilt from the tree stage. The partition's view now
states a latest register insertion only 0.015 to 0.025 ns above the mean of
its registers (0.10 ns in release 1.2), and the top's hold bounds at the
partition inputs, 0.04 ns below that insertion, left 75 hold shares down to
-0.043 ns in flat timing (``top-route-41``). The bounds now sit 0.02 ns
above it (``top-route-42``): least share +0.043 ns, with 455 hold buffers
against 62.

Sign-off
--------

``partition-record-2`` is the partition's whole run on ``partition-route-9``
and gives SIGNOFF PASS (29 checks). ``top-record-1`` is the top's whole run
on ``top-route-42`` and gives SIGNOFF PASS (30 checks): with 455 hold
buffers the top holds over 10,000 cells of its own, so sign-off leaves out
the kit's extra decks, and its drc passed in 746 s with no marker of M2.a or
M2.b (``top-drc-1``), so the three pending rows of the top's drc were
dropped. ``top-figures-7`` runs every check of the
top but drc and faults on ``top-route-42`` and passes all 29 that ran. Both
wrote their figures to ``runs/signoff.csv``. The flow's final reports now
equal sign-off's slack within 0.005 ns at both levels, modes and corners.

=====================================  ===========  ==================
Figure                                 Release 1.2  Now
=====================================  ===========  ==================
Partition power_mw                     23.96        24.58
Partition workload_energy_nj           2,468.0      2,457.3
Strip power_mw                         113.50       117.04
Partition setup / hold (ns)            1.941/0.095  1.127/0.078
Top setup / hold (ns)                  0.637/0.077  0.457/0.072
Least hold share, flat timing (ns)     0.055        0.043
IR drop, partition / top               0.12%/0.75%  0.12%/1.07%
Partition synthesized cells            7,908        8,353
=====================================  ===========  ==================

Mutants at the partition leave 30 (the known decode ``go`` without its idle
test) and 106, and at the top 24 and 91 (known) and three new ones, 3, 27
and 94. The new survivors all sit in the scrub's pacing: a slot whose dead
entry an insert overwrote is read again (106), a waiting kill is dropped and
its slot read again (3), a pass never ends (27), and passes run while the
epoch stands (94). Each changes only how often port A reads, so no bench
run sees it at the ports. They were not caught this time.

Not run
-------

* ``make signoff`` from a clean checkout, the release runs and ``make
  handoff``.
* The four bank port cases from the protocol model (parts of
  ``test=hash_banks``) were not shown failing on faulty RTL.
* ``make flat-power`` (``flat-power-6``) ran and reported its own pass, but
  it priced the SRAMs at 0.29 mW a partition against sign-off's 15.19 mW,
  while the registers, clock and logic came within 3% of sign-off's. The
  cause was not found, so it gives no flat strip figure here.
