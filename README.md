# Sambava-HCM

Sambava-HCM is the three-plane hit coincidence matcher of a wire-TPC trigger
ASIC in IHP SG13G2. It takes the U, V and collection hit streams of one
wire-plane module (512 collection wires, two induction planes of up to 1,024
wires), matches them into (U, V, collection) triples and sends one 64-bit
result word for every collection hit. One clock runs it at 117.5 MHz
(8.51 ns). The top `hcm_top` places four copies of one hardened partition
`hcm_partition` in a row, each with a 512x64 wire-pair table and four 256x32
hash banks, 20 SRAM macros in all, in a 5:1 strip between the hit finder
(north) and the packer (south).

![The routed strip](doc/images/hcm_top_gds.png)

The picture is the routed and merged GDS of the top (run `top-route-42`,
drawn by `make picture-top`): four partitions in a row, each with its two U
banks along the north edge, the wire-pair table against the west side of the
middle band and the two V banks along the south edge, between the north and
south bands of the top.

![The clock trunk at the centre tap](doc/images/hcm_top_trunk.png)

The clock trunk round the centre tap of the north band (run
`top-route-42`, TopMetal1 and TopMetal2 only): supply straps grey, trunk
nets red, other nets blue. The trunk runs in the gaps between the TopMetal2
supply straps and drops to its repeaters on TopMetal1.

## Hash bank repairs (figures of commits `9b8312d` and `a212b96`)

Main now carries a repair of two defects of the hash banks that lost or
invented triples at the top ports of release 1.2 (run record *Hash bank
repairs*). It is not a release: `make signoff` from a clean checkout was not
run on it, and release 1.2 (below) stays the last release.

- **Neighbouring wires.** The slot is now `{w[5] ^ k[0], w[4:1], k[3:1]}`,
  so the next-bucket copy of one wire no longer lands where its neighbour
  keeps its own entry. Straight tracks over eight neighbouring wires matched
  1,240 of 1,600 collection hits before and 1,600 now (`test=tracks`).
- **Quiet partitions.** Entries now age against a time base that the top
  keeps from every hit of all three streams and sends to each partition as a
  3-bit epoch on the new partition input `time_epoch`. Each change of the
  epoch starts one scrub pass over every bank, which writes invalid every
  entry two to six epochs old. A partition without collection hits, or with
  sparse ones, keeps no entry past a wrap of the tick (`test=quiet_wrap`,
  `test=sparse`), and the time-order rule no longer asks for collection hits.
- The interface specification, the plan, the reference model, both
  testbenches, the protocol models and the bank bypass proof state the new
  placement and scrub. A review of the changed documents by a reader who had
  no part in them found two more faults, both fixed (review table, section
  *Review of the hash placement and scrub change*).

The figures come from the layouts `partition-route-9` and `top-route-42`:
the partition's whole sign-off run (`partition-record-2`), the top's run of
every check but drc and faults (`top-figures-7`), the top's whole run
(`top-record-1`), all with `--record`, and the project's own checks on the
same build.

- **Partition:** SIGNOFF PASS, 29 checks passed.
- **Top:** SIGNOFF PASS in a whole run (`top-record-1`, excerpt in
  `runs/signoff_hcm_top_whole_hash.txt`), for the first time since release
  1.0. With 455 hold buffers the top now holds over 10,000 cells of its own,
  so sign-off leaves out the kit's extra decks that never ended on this top,
  and its main rules no longer mark the router patch of M2.a and M2.b. The
  pending rows `hcm_top:drc:run`, `M2.a` and `M2.b` are gone, since drc
  reported that nothing fails under them (`top-drc-1`, 746 s).
- **Flat timing** passes at both corners in both modes, with all 780
  partition pins timed and the least hold share +0.043 ns.
- **Own checks** on the same build: the level figures, the scan shift
  through all four chains, the four-state reset check, the testbench (23
  runs at the top, 7 at the partition, 3 with one lane), the gating checks,
  the bank bypass proof, the antenna, metal area and metal rule probes of
  the top, the windowed DRC and the power breakdown passed. `make
  flat-power` ran and reported its own pass, but it priced the SRAMs at
  0.29 mW per partition against sign-off's 15.19 mW, with the registers,
  clock and logic within 3% of sign-off's. The cause was not found, so its
  58.02 mW is not taken as the flat strip figure (release 1.2: 114.17 mW).

| Figure | Release 1.2 | Target | Now |
|---|---|---|---|
| Tracks over neighbouring wires, matched hits | 1,240 of 1,600 | every one | 1,600 of 1,600 |
| Pair one wrap old in a partition without collection hits | status 1 | status 0 | status 0 |
| Partition `power_mw` | 23.96 mW | at most 29.2 mW | 24.58 mW |
| Partition `workload_energy_nj` | 2,468.0 nJ | at least 10% below 3,344.8 nJ | 2,457.3 nJ |
| Strip (top's `power_mw`) | 113.50 mW | at most 137.2 mW | 117.04 mW |
| Top's own cells | 17.66 mW | at most 20.4 mW | 18.73 mW |
| Partition setup / hold at sign-off | +1.941 / +0.095 ns | at least +0.30 ns / met | +1.127 / +0.078 ns |
| Top setup / hold at sign-off | +0.637 / +0.077 ns | at least +0.30 ns / met | +0.457 / +0.072 ns |
| Least hold share, flat timing | +0.055 ns | at least 0.030 ns | +0.043 ns |
| Static IR drop, partition / top | 0.12% / 0.75% | at most 1.5% each | 0.12% / 1.07% |
| Throughput and latency, two lanes | 1,000 and 19 | 1,000 per kcycle, at most 24 | 1,000 and 19 |
| Flow's final slack against sign-off's | partition 0.079 ns apart | within 0.05 ns | within 0.005 ns at both levels |
| Hold buffers at the top | 62 | reported | 455 |

The partition's setup path is now the scrub's read of port A into its pass
counter. The top's hold bounds at the partition inputs sit 0.02 ns above the
partition view's latest register insertion, which costs 393 more hold
buffers than release 1.2 (run record *Hash bank repairs*, section Layouts).
The flow's final report of the partition now extracts each corner by
OpenRCX and sets its port delays from that corner's reference pin, as the
top's did.

Open on this commit:

- `make signoff` from a clean checkout, the release runs and `make handoff`
  were not run, so this is not a release.
- the kit's extra DRC rules on the top: sign-off leaves them out over
  10,000 cells, and they were not run on their own (row `drc-extra-top`).
  The windowed DRC, which runs the main and extra decks on the merged GDS,
  passed on these layouts (`drc-windows-5`, judged against the rules of
  `top-drc-1`): no marker in 581 rules over 124 windows, the 4,096 off-grid
  Metal1 pins inside the four 512x64 SRAMs listed apart.
- mutant survivors of the scrub's pacing at both levels, which change only
  how often the scrub reads and were not caught: partition 106 (a slot whose
  dead entry an insert overwrote is read again), top 3 (a waiting kill is
  dropped and its slot read again), 27 (a pass never ends) and 94 (passes
  run when the epoch has not moved). Survivors 30 at the partition and 24
  and 91 at the top are the known ones (record *Mutant survivors*).
- the four bank port cases that the protocol model found are parts of
  `test=hash_banks` but were not shown failing on faulty RTL.

## Release 1.2 (commit `481de84`)

Release 1.2 is commit `481de84`. It lowers the power at the same outline,
pins and timing. `make signoff` from a clean checkout of it, with an empty
build folder, rebuilt both levels bit for bit equal to `partition-route-7`
and `top-route-37` (run `clean-signoff-11`).

- **Signed off:** the partition, SIGNOFF PASS in its whole run and in
  `signoff run --release` (runs `clean-signoff-11`, `partition-release-7`).
- **Open, with stand-ins:** the top ends at SIGNOFF OPEN with 30 checks
  passed, as in release 1.1. Its only open item is drc's `run`, under the
  tool row `hcm_top:drc:run`: the kit's extra front-end and latch-up decks
  stopped at sign-off's 180 minutes. `make drc-windows-top` stands in and
  passed, and the main rules' report marks M2.a and M2.b four times each
  again (tool rows, stand-in `make metal-rule-top`). `signoff run
  --release` of the top gives SIGNOFF FAIL on that row alone (run
  `top-release-10`). Excerpts are in `runs/signoff_hcm_top_whole_1.2.txt`
  and `runs/signoff_hcm_top_release_1.2.txt`.
- **Release 1.1** (commit `9d3f8a3`) and **release 1.0** (commit `223ec32`,
  the last whose top gives SIGNOFF PASS) can be rebuilt from their commits.

Sign-off's power check of release 1.1 was broken down by group and unit
(`make power-breakdown`, run record *Partition power*). Most of the
partition's registers were clocked on every cycle although the workload
gives them a useful value on a small share of the cycles: a hit's fields
are the same for its four words, about one candidate in fifteen matches,
and the inserts run on a third of the cycles. The partition now holds those
registers behind 28 new clock gates, and the top gates the data words of
its north stations (power note, doc/power.rst).

| Figure | Release 1.1 | Release 1.2 target | Release 1.2 (`clean-signoff-11`) |
|---|---|---|---|
| Partition `power_mw` | 32.47 mW | at most 29.2 mW | 23.96 mW |
| Partition `workload_energy_nj` (103,009 ns) | 3,344.8 nJ | at least 10% less | 2,468.0 nJ (-26%) |
| Partition SRAM macros | 15.93 mW | | 15.50 mW |
| Partition registers | 10.19 mW | | 4.78 mW |
| Partition clock network | 3.84 mW | | 2.14 mW |
| Partition logic and repair buffers | 2.51 mW | | 1.53 mW |
| Strip (top's `power_mw`) | 150.24 mW | at most 137.2 mW | 113.50 mW |
| Top's own cells | 20.35 mW | at most 20.4 mW | 17.66 mW |
| Strip, flat across both levels (`make flat-power`) | 151.42 mW | reported | 114.17 mW |
| Partition setup / hold at sign-off | +2.004 / +0.082 ns | at least +0.30 ns / met | +1.941 / +0.095 ns |
| Top setup / hold at sign-off | +0.449 / +0.052 ns | at least +0.30 ns / met | +0.637 / +0.077 ns |
| Least hold share, flat timing | +0.057 ns | at least 0.030 ns | +0.055 ns |
| Static IR drop, partition / top | 0.20% / 0.96% | at most 1.5% each | 0.12% / 0.75% |
| Throughput and latency, two lanes / one lane | 1,000 and 19 / 500 and 23 | as 1.1 | 1,000 and 19 / 500 and 23 |
| Flow's final slack against sign-off's | partition within 0.027 ns, top within 0.001 ns | within 0.05 ns | top within 0.001 ns; partition within 0.006 ns but 0.079 ns in shift at the slow corner (open) |

Every own check of `make signoff` passed on these layouts: flat timing in
both modes at both corners, level figures, the scan shift through all four
chains, the four-state reset check, the testbench with two lanes and with
one, the antenna, metal area and metal rule probes of the top, the windowed
DRC, the gating checks, the power breakdown and the flat power. `make
handoff` ran to its end (run `handoff-3`, manifest
`runs/handoff_manifest_1.2.txt`) and found the outlines, pin positions and
pin orders equal to release 1.0's.

Open for release 1.2, besides the tool rows above:

- the flow's final report reads the partition's worst shift-mode path at the
  slow corner, the recovery from `rst_n` into the output data register now
  behind its clock gate, 0.079 ns below sign-off (25.741 against 25.820 ns).
  It reads port paths against the reference pin's early or late arrival
  where sign-off takes one, and the partition, unlike the top, does not set
  its port delays again for each corner.
- `make proof-bank-bypass`: with the gates modelled on both clock edges the
  proof found a counterexample in which a hit starts while the banks are
  still being cleared, which the formal harness allows; it is out of CI and
  mutant survivor 107 stays listed (power note, section *Checks*).
- a new mutant survivor at the partition, the configuration decode without
  its idle test (`rtl/partition/hcm_config.sv`), which only repeats a
  packet's table read; `make gating-checks-bad` shows the access check
  catching it, but sign-off's bench cannot hold a bound check.
- as in release 1.1: the repairs before the final report time on the
  router's own extraction, the flow does not time the typical corner, and
  the windowed DRC sees only a window's piece of a polygon that a window
  cuts.

## Release 1.1 (commit `9d3f8a3`)

Release 1.1 is commit `9d3f8a3`. `make signoff` from a clean checkout of it,
with an empty build folder, rebuilt both levels bit for bit equal to
`partition-route-6` and `top-route-28` (run `clean-signoff-10`).

- **Signed off:** the partition, SIGNOFF PASS in its whole run and in
  `signoff run --release` (runs `clean-signoff-10`, `partition-release-6`).
- **Open, with stand-ins:** the top ends at SIGNOFF OPEN, with 30 checks
  passed. Its only open item is drc's `run`, under the tool row
  `hcm_top:drc:run` of `signoff/pending`: the kit's extra front-end and
  latch-up decks stopped at sign-off's 180 minutes. They do not end on
  sign-off's own copy of the top, because the filler rows' tie active merges
  into polygons as long as the bands (record *Top DRC run time*). The main
  rules' report of the same run marks M2.a and M2.b four times each again
  (tool rows `hcm_top:drc:rule/M2.a` and `M2.b`), but a time-out leaves drc
  without items of its own rules. `make drc-windows-top`
  stands in for the top's DRC. It runs the kit's main and extra decks,
  unchanged, on the merged GDS in 124 overlapping windows. It passed
  with no marker in 862 rules, in 1 h 42 min on eight cores beside
  sign-off's runs, and listed apart the 4,096 Metal1 pin shapes off the
  5 nm grid inside the four 512x64 SRAMs, which sign-off checks as black
  boxes.
  `make metal-rule-top` stands in for M2.a and M2.b and finds no width or
  space marker at the four partition copies.
  Every other check of the top passes (excerpt in
  `runs/signoff_hcm_top_whole_1.1.txt`). `signoff run --release` of the top
  gives SIGNOFF FAIL on exactly that tool row, drc's `run`, with 30 checks
  passed, since a release allows no open row (run `top-release-9`, excerpt
  in `runs/signoff_hcm_top_release_1.1.txt`).
- **Release 1.0** (commit `223ec32`) stays the last release whose top gives
  SIGNOFF PASS.

`make handoff` ran to its end on these layouts (run `handoff-2`, at commit
`e2ea366`, which changes only the hand-off's scripts and the CI steps). It
accepts the top's SIGNOFF OPEN because its one open item stands under a tool
row whose stand-in passed, writes that row and result into the manifest
(`runs/handoff_manifest_1.1.txt`), and found the outlines, pin positions and
pin orders equal to release 1.0's.

Release 1.1 rebuilds the top's clock trunk on TopMetal2 with five repeaters
to each partition pin, hangs the merge output stage from one tap, stops the
hold repair at its margin, times every corner of the flow on sign-off's
parasitics, reads the top's final report as sign-off reads each corner, and
keeps the top's pins at the positions handed off with release 1.0 (run
records *Clock trunk on TopMetal2* and *Corner parasitics*). Commit
`9d3f8a3` changes no flow input after `4aa6ec7`. It adds the DRC stand-in,
the hand-off's reading of an OPEN verdict and `patience = 1` at the top.
The figures below come from those layouts: the top's from sign-off
(whole run of `clean-signoff-10`, the same as `top-figures-4`), `make
flat-timing` and `make clock-breakdown`.

| Figure | Release 1.0 | Release 1.1 target | Release 1.1 (`top-route-28`) |
|---|---|---|---|
| Hold buffers at the top, counted by script on the final database | 1,169 (`make clock-breakdown`) | at most 1,000 | 250 |
| Mean clock insertion at the top's registers, slow corner | 3.937 ns | at most 3.0 ns | 2.918 ns |
| Least hold share left at a partition pin, flat timing, both corners and modes | 0.009 ns | at least 0.030 ns | 0.057 ns (fast), 0.187 ns (slow) |
| Top setup at sign-off, slow corner | +0.489 ns | at least +0.30 ns | +0.449 ns |
| Top's own power at sign-off (its figure less its four partitions) | 20.44 mW | at most 20.4 mW, stated | 20.35 mW |
| Flow's final slack against sign-off's, each level, corner and check | up to 0.36 ns apart | within 0.05 ns | partition within 0.027 ns; top within 0.001 ns (final report of `4aa6ec7`, the same as `top-report-1`) |
| Register clock spread over both levels, slow / fast | 0.831 / 0.384 ns | reported | 0.363 / 0.231 ns |
| Top's placed cells (less fill, taps and partitions) | 10,334 | reported | 8,914 |

Flat timing meets at both corners in both modes (setup +0.393 ns slow, hold
+0.052 ns fast) with every partition pin inside its shares, the scan shift
passes through all four chains, and the pin orders of all three edges of
the top and of the partition compare equal to `pins/` (`make pin-orders`).
Each of the project's own checks passed again on the layouts that
`clean-signoff-10` rebuilt (run table).

Open for release 1.1, besides the tool rows above:

- the repairs before the final report still time on the router's own
  extraction, and the flow does not time the typical corner (below).
- the windowed DRC sees only a window's piece of a polygon or net that a
  window cuts. A rule that selects whole polygons or nets could in
  principle miss a marker there (record *Top DRC run time*, section
  Windowed DRC).

The flow's final slack at the top, which the final report of commit
`5a4d522` read up to 0.126 ns from sign-off's, now equals sign-off's
within 0.001 ns at every mode, corner and check: the final report
extracts each corner by OpenRCX and sets the port delays from the reference
pin of that corner alone (record *Clock trunk on TopMetal2*, section *Flow against sign-off*). The
repairs before it still time on the router's own extraction, which reads
the trunk nets higher; their 0.40 ns setup margin covers that.

## Release 1.0

Release 1.0 is commit `223ec32`; main now carries the release 1.1 flow,
and a checkout of that commit rebuilds release 1.0. `make signoff` ran from a clean
checkout of that commit in 47 minutes (run `clean-signoff-3`). It
rebuilt both levels to GDS, gave SIGNOFF PASS at both levels, and passed every
script of our own (flat timing, the level figures, the scan shift, the
four-state reset check, the top bench with the runs outside sign-off's twelve,
the one-lane latency bench and the kit's antenna deck on the merged GDS;
`make metal-area-top`, added after the release, passes on the same layouts).
Both levels also pass `signoff run --release` on the same layouts (runs
`partition-release-2` and `top-release-2`, and again at commit `1516be4`
with the pending rows of this README, runs `partition-release-3` and
`top-release-3`). Figures below come from those
runs unless the table names another. The routed layouts are those of runs
`partition-route-5` and `top-route-5` (excerpts in
`runs/signoff_hcm_partition.txt` and `runs/signoff_hcm_top.txt`); later
commits change no output of the flow (see `runs/runs.rst`).

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, slow corner (1.08 V, 125 C), 5% OCV | 8.51 ns | met: setup +1.615 ns (partition), +0.489 ns (top) | `partition-route-5`, `top-route-5` |
| Hold, fast and slow corners | no violation | +0.088 ns (partition), +0.038 ns (top), fast corner | `partition-route-5`, `top-route-5` |
| Sustained throughput, two lanes | 1,000 hits per kcycle | 1,000 | bench `test=workload` |
| Latency of a full-list hit | at most 24 cycles | 19 (two lanes), 23 (one lane) | bench `test=workload`, `make bench-one-lane` |
| Static IR drop | 1.5% per level, 3% in all | 0.17% (partition), 0.94% (top), VDD; 1.28% at the top with the straps fed only at their ends | `partition-route-5`, `top-route-5`, `top-ir-end-fed-1` |
| Flat timing across both levels | positive slack at both corners | setup +0.107 ns slow, hold +0.037 ns fast, both modes | `make flat-timing`, `clean-signoff-3` |
| Partition boundary paths | positive slack within the budgets | all 768 pins timed in both modes, at least 0.201 ns of the outside share and 0.009 ns of the hold share left | `make flat-timing`, `clean-signoff-3` |
| Outline | partition at most 1,529,700 um2, strip at most 7,668,700 um2 | 1,516.8 x 1,008.44 um and 6,192.2 x 1,238.44 um | sign-off goals |
| DRC, LVS, antennas | clean | clean at both levels; kit antenna deck on the merged GDS, no marker | `partition-route-5`, `top-route-5`, `make antenna-top` |
| Gate-level simulation | every run passes | passes at both levels | `partition-route-5`, `top-route-5` |
| Line and branch coverage | 90% | 99.05% / 98.81% (partition), 99.17% / 98.41% (top) | sign-off function checks, in CI |
| Mutants caught, all / control | 85% / 70% | 100% / 95% (partition), 96.7% / 95% (top) | sign-off mutants |
| Partition cells | about 18,000 (estimate) | 8,335 synthesized, 11,964 placed | `partition-route-5` |
| Top's own cells | about 14,000 (estimate) | 5,207 synthesized, 10,334 placed | `top-route-5` |
| Partition utilization over its outline | 52% at the start | 51.2% at floorplan, 50.9% routed | `make level-figures` |
| Channels between partitions | at most 30 um | 29.76 um, bands 96.6 and 97.0 um | `make level-figures` |

**Cell counts.** The requirements estimate about 18,000 cells per partition
and 14,000 of the top's own, about 86,000 as placed. The design has
`LANES` = 2, the larger of its two settings, and places 11,964 cells per
partition and 10,334 of the top's own, 58,190 in all (run
`clean-signoff-3`). We take these counts as the corrected estimate. The design
is neither padded nor cut to reach the planned size (run record *Sizing at
the first synthesis*).

**RTL freeze** was declared on the RTL of commit `3d7774a`. One revision
followed for reasons from reports and a review: the output stage with a skid
register and the partition ports without unread bits (commit `1d0abfe`), and
the top's readback word registered in the north band after a sign-off setup
miss (commit `a35a6b0`). See the run record *Closure revision* and the review
table.

Closed:

- specification (`doc/interface.rst`), plan (`doc/plan.rst`), partition
  budgets (`doc/budgets.rst`), integration notes (`doc/integration.rst`) and
  the review table (`doc/design_review.rst`), with the review of the output
  stage change;
- protocol models (`make model`, outside CI);
- reference model and self-checking testbench (fifteen runs at the top, of
  which sign-off runs twelve, and five at the partition), passing on the RTL,
  with coverage and mutants in CI;
- both levels synthesized, placed, routed and streamed to GDS at 8.51 ns,
  each with a whole sign-off run that passes, the placed partition proved
  equal to its RTL in CI;
- the partition's views, each corner written in a session of its own, with
  the antenna data of every pin in the abstract;
- flat timing across both levels with every partition pin checked in both
  modes (`make flat-timing`), the level figures, the four-state reset check
  and the scan shift simulation through all four chains;
- the pin orders of both neighbours and of the partition (`pins/`, from
  the release layouts);
- the hand-off of release 1.1: `make handoff` on its layouts (run
  `handoff-2`) read the top's SIGNOFF OPEN with its one tool row and the
  windowed DRC's pass, compared both outlines and all four pin files equal
  to release 1.0's and wrote 40 files (`runs/handoff_manifest_1.1.txt`);
- the hand-off of release 1.0: `make handoff` on the release layouts (run `handoff-1`, in
  the checkout of `clean-signoff-3` at commit `30252a2`, which changes no
  flow input) compared the three pin orders equal, read SIGNOFF PASS at both
  levels and wrote 39 views: merged GDS, abstracts, Liberty at three corners,
  netlists, sign-off parasitics, constraints, pin orders and edge margins,
  each with its SHA-256 (`runs/handoff_manifest.txt`).

Open:

- `signoff/pending`, row `antenna-top` (tool): sign-off's antenna check
  takes the gate and diffusion areas of the partition pins from the abstract
  but not the partition's own metal on a pin net, so a net that crosses the
  partition edge is judged by the top's metal alone
  (`u_partition1/res_data[33]` reads 195.12 against 200). Tried again with
  sign-off 1.6d (run `antenna-retry-1`): the check passes and still ignores
  that metal. The kit's antenna deck, unchanged, on the merged top GDS stands
  in and finds no marker.
- `signoff/pending`, row `drc-extra-top` (tool): with the kit's extra rules
  on (`make drc-extra-top`, run `top-drc-extra-1`), sign-off checks the top
  on its own copy of the GDS, in which the partitions keep only part of their
  shapes; rule M3.d marks a Metal3 landing at `u_partition1/res_data[60]`
  that the copy cuts to 0.061 um2. In the merged GDS the landing is
  0.1449 um2 against 0.144 at all four copies (`make metal-area-top`, which
  stands in). The kit's own runner on the merged GDS (`make drc-kit-top`,
  run `top-drc-kit-1`) passed its main rules (590 rules; 1,024 off-grid
  pin markers inside the kit's 512x64 SRAM, which sign-off checks as a black
  box, listed apart), but its extra rules did not end within the four-hour
  time-out; sign-off's own extra latch-up deck on the top did not end in
  over four hours either (run `top-drc-extra-2`). The extra rules passed on
  the partition alone (`make drc-extra-partition`, run
  `partition-drc-extra-1`, 58 minutes, no marker).
- `signoff/pending`, row `hcm_top:drc:run` (tool): sign-off's extra
  front-end and latch-up decks do not end on its copy of the top within a
  working session, so with `patience = 1` they stop at 180 minutes. On
  cut-outs of that copy their time grows with the length of the filler
  rows' merged tie active (LU.c 11 s at 200 um of band, 782 s at 1,600 um),
  and both end on the whole copy in 117 s and 74 s with the fillers removed
  (runs `drc-time-1` to `drc-time-3`, record *Top DRC run time*).
  `make drc-windows-top` stands in.
- `signoff/pending`, rows `hcm_top:drc:rule/M2.a` and `M2.b` (tool):
  sign-off's copy of the top keeps a 5 nm Metal2 patch of each partition
  copy's router without the Via2 metal that it fills against, and the main
  rules mark it. In the merged GDS the two form one plain shape
  (`make metal-rule-top` and `make drc-windows-top` stand in).
- three mutant survivors (run record *Mutant survivors*). At the top, the
  scan-mode bypass of one reset stage shows only at the partition ports,
  which sign-off's bench may not name, so `make bench` catches it and
  sign-off does not; the partition's drain condition cannot be seen from the
  top, because the top drains every result before a packet reaches a
  partition (the partition bench catches it). At the partition, the bank-1
  bypass compare without its write enable is proved equivalent by
  `make proof-bank-bypass` and left open by sign-off's own prover.
- the parent's own drop up to the ends of the TopMetal2 straps is not known
  here. With the straps fed only at their ends (`make ir-top-end-fed`, run
  `top-ir-end-fed-4` on `top-route-28`) the top drops 1.30% on VDD and
  1.25% on VSS, within its 1.5%, and both levels together 1.50% and 1.41% of
  the 3% (integration notes, section Power).

No SDC limits the slew on clock paths, so there is no clock-path slew
measurement of our own; sign-off's clock check holds clock-pin slew to
150 ps at the typical corner.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command that CI runs) |
| `make bench` | every testbench run on the RTL |
| `make bench-one-lane` | the latency runs on a one-lane build |
| `make model` | the protocol model checks (needs the Debian package rumur) |
| `make proof-bank-bypass` | the proof that a probe gets the entry written at its edge, with a wrong property that must fail and covers that must be reached (in CI) |
| `make place-partition` | the partition through global placement |
| `make place-top` | the top through global placement |
| `make route-partition`, `make views-partition` | the partition to GDS, and its views |
| `make route-top` | the top to GDS |
| `make flat-timing` | flat timing across both levels, with the slew at every partition and SRAM clock pin |
| `make final-report-ports-bad` | the port delay reader of the top's final report on a good file and two bad ones |
| `make clock-breakdown` | after sign-off of the top: its hold buffers and near-critical setup paths by path group, with where their clocks part |
| `make level-figures` | utilization of each level, channels and bands |
| `make scan-shift`, `make xcheck` | scan shift and four-state reset simulations |
| `make antenna-top` | the kit's antenna deck on the merged top GDS |
| `make drc-extra-top`, `make drc-extra-partition` | the kit's extra DRC rules at each level, once on the final layout |
| `make ir-top-end-fed` | the top's static drop with the straps fed only at their ends |
| `make drc-kit-top` | the kit's own DRC runner on the merged top GDS, markers inside the kit's SRAMs listed apart |
| `make metal-area-top` | the Metal3 landing at `res_data[60]` of each partition copy measured in the merged GDS |
| `make metal-rule-top` | Metal2 width and spacing at the router patch of each partition copy in the merged GDS |
| `make drc-windows-run`, `make drc-windows-top` | the kit's main and extra DRC decks on 124 overlapping windows of the merged top GDS, then the count of markers in each window's core against sign-off's rule list (both inside `make signoff`) |
| `make drc-windows-bad` | after `make signoff`: the windowed DRC on a window copy without one tie and one with a Metal2 sliver, both of which must fail |
| `make handoff-verdict-bad` | the hand-off's reading of sign-off verdicts on good and bad reports |
| `make picture-top` | the README pictures, and the check that every trunk shape lies in the north band |
| `make signoff` | both levels from the sources to GDS, sign-off at each, and the project's own checks (outside CI) |
| `make handoff` | after `make signoff`: the merged top GDS, abstracts and Liberty views of both levels, final netlists, sign-off parasitics of each corner, constraints (as written and as sign-off resolved them), the pin orders compared with `pins/` and the edge margins, in `build/handoff` with a checksum list |
| `make pin-orders` | the pin orders of both levels against the committed copies in `pins/` |

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
the IHP SG13G2 platform, and the tools listed in `tools/README.rst`, which
also says which tool runs each step. Built files go to `build/`, which may be
a link to a scratch disk.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | reference model and protocol models |
| `tb/` | testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and layout scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, plan, budgets, review, models |
| `runs/` | table and records of runs |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `tests/cases/` | inputs of the project's own checks |
| `pins/` | committed pin orders of the top's north and south edges and of the partition |
