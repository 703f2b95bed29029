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

The picture is the routed and merged GDS of the top (run `top-route-3`,
drawn by `make picture-top`): four partitions in a row, each with its two U
banks along the north edge, the wire-pair table against the west side of the
middle band and the two V banks along the south edge, between the north and
south bands of the top.

## Status

Both levels are routed to GDS and each gives SIGNOFF PASS in a whole run of
the sign-off command, every mode at every corner: the partition in run
`partition-route-4`, the top in run `top-route-3` (excerpts in
`runs/signoff_hcm_partition.txt` and `runs/signoff_hcm_top.txt`). Flat timing
across both levels passes at both corners in both modes, within every
partition port budget. The kit's extra DRC rules were left out at both
levels, as at a release of over 10,000 cells; the partition passed them
alone in run `partition-route-3`.

`make signoff` ran from a clean checkout of commit `79b8774` in 36 minutes
(run `clean-signoff-2`): it rebuilt both levels to GDS, bit for bit the
layouts of the runs above, gave SIGNOFF PASS at both levels, and passed
every script of our own (flat timing, the level figures, the scan shift, the
four-state reset check, the one-lane latency bench and the stricter antenna
check). By the requirements' definition the design is therefore signed off at
that commit; later commits change no output of the flow (see
`runs/runs.rst`). Both levels also pass `signoff run --release` (runs
`partition-release-1` and `top-release-1`). `signoff/pending` is empty.

**RTL freeze** is declared on the RTL of commit `3d7774a`, which every
figure here was made with; `rtl/` has not changed since. From here an RTL
change needs a reason from a report, a review or a failing test.

Figures come from the runs named in `runs/runs.rst`: layouts and sign-off
from runs `partition-route-4` and `top-route-3`, which `clean-signoff-2`
repeated bit for bit at commit `79b8774`, flat timing and level figures from
commit `d188af9` on the same layouts, and bench figures from commit
`8d51915`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, slow corner (1.08 V, 125 C), 5% OCV | 8.51 ns | met: setup +1.94 ns (partition), +0.011 ns (top) | `partition-route-4`, `top-route-3` |
| Hold, fast and slow corners | no violation | +0.073 ns (partition), +0.050 ns (top), fast corner | `partition-route-4`, `top-route-3` |
| Sustained throughput, two lanes | 1,000 hits per kcycle | 1,000 | bench `test=workload` |
| Latency of a full-list hit | at most 24 cycles | 19 (two lanes), 23 (one lane) | bench `test=workload`, `make bench-one-lane` |
| Static IR drop | 1.5% per level, 3% in all | 0.12% (partition), 1.13% (top) | `partition-route-4`, `top-route-3` |
| Flat timing across both levels | positive slack at both corners | setup +0.010 ns slow, hold +0.049 ns fast | `make flat-timing` on `top-route-3` |
| Partition boundary paths | positive slack within the budgets | every pin within its share, at least 0.162 ns left | `make flat-timing` on `top-route-3` |
| DRC, LVS, antennas | clean | clean at both levels | `partition-route-4`, `top-route-3` |
| Gate-level simulation | every run passes | passes at both levels, from random and all-ones starts | `partition-route-4`, `top-route-3` |
| Line and branch coverage | 90% | 99.05% / 98.81% (partition), 99.15% / 98.33% (top) | sign-off function checks, in CI |
| Partition cells (planned 18,000, estimate) | | 8,285 synthesized, 11,952 placed with scan, tree, repair and diodes | `partition-route-4` |
| Top's own cells (planned 14,000, estimate) | | 4,725 synthesized, 10,722 placed with scan, tree, repair and diodes | `top-route-3` |
| Partition utilization over its outline | 52% at the start | 51.2% at floorplan, 50.8% routed | `partition-place-2`, `make level-figures` |
| Channels between partitions | at most 30 um | 29.76 um, bands 96.6 and 97.0 um | `make level-figures` |

Closed:

- specification (`doc/interface.rst`), plan (`doc/plan.rst`), partition
  budgets (`doc/budgets.rst`) and the review table (`doc/design_review.rst`);
- protocol models (`make model`, outside CI);
- reference model and self-checking testbench (twelve runs at the top, five
  at the partition), passing on the RTL, with coverage and mutants in CI;
- both levels synthesized, placed, routed and streamed to GDS at 8.51 ns,
  each with a whole sign-off run that passes, the placed partition proved
  equal to its RTL in CI;
- the partition's views (abstract, Liberty at three corners, each corner
  written in a session of its own);
- flat timing across both levels (`make flat-timing`), the level figures
  (`make level-figures`), the four-state check that no control output is
  unknown after reset (`make xcheck`), and the scan shift simulation through
  all four chains of the placed netlists of both levels (`make scan-shift`);
- the hand-off views of both levels (`make handoff`).

Open:

- three mutant survivors (run record *Mutant survivors*): at the top, one
  reset stage's scan-mode bypass and the partition's drain condition, which
  no top port shows in 283,272 compared cycles (the partition bench catches
  the second); at the partition, the bank-1 bypass compare without its write
  enable, which `make proof-bank-bypass` proves equivalent while sign-off's
  own prover leaves it open.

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
| `make proof-bank-bypass` | the proof that no bank read meets port A's slot without a write, and its failing case |
| `make place-partition` | the partition through global placement |
| `make place-top` | the top through global placement |
| `make route-partition`, `make views-partition` | the partition to GDS, and its views |
| `make route-top` | the top to GDS |
| `make flat-timing` | flat timing across both levels |
| `make level-figures` | utilization of each level, channels and bands |
| `make scan-shift`, `make xcheck` | scan shift and four-state reset simulations |
| `make signoff` | both levels from the sources to GDS, sign-off at each, and the project's own checks (outside CI) |
| `make handoff` | after `make signoff`: the merged top GDS, abstracts and Liberty views of both levels, final netlists, sign-off parasitics of each corner, constraints and the top's pin order, in `build/handoff` with a checksum list |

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
