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

The picture is the routed and merged GDS of the top (run `top-route-2`,
drawn by `make picture-top`): four partitions in a row, each with its two U
banks along the north edge, the wire-pair table against the west side of the
middle band and the two V banks along the south edge, between the north and
south bands of the top.

## Status

**The design is not signed off.** Both levels are routed to GDS. The
partition gives SIGNOFF PASS (run `partition-route-4`, excerpt in
`runs/signoff_hcm_partition.txt`), with the kit's extra DRC rules left out as
at a release of over 10,000 cells; run `partition-route-3` passed them on the
same layout. The top's last whole run did not finish;
it is open on DRC, LVS, the level check and its record (see
`signoff/pending`). Figures
come from the runs named in `runs/runs.rst`, made with the flow of commit
`ef2ff39` and the RTL of commit `3d7774a` (unchanged since), and from the
bench at commit `8d51915`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, slow corner (1.08 V, 125 C), 5% OCV | 8.51 ns | met: setup +1.94 ns (partition), +0.18 ns (top) | `partition-route-4`, `top-route-2` |
| Hold, fast and slow corners | no violation | +0.073 ns (partition), +0.059 ns (top), fast corner | `partition-route-4`, `top-route-2` |
| Sustained throughput, two lanes | 1,000 hits per kcycle | 1,000 | bench `test=workload` |
| Latency of a full-list hit | at most 24 cycles | 19 (two lanes), 23 (one lane) | bench `test=workload`, `make bench-one-lane` |
| Static IR drop | 1.5% per level, 3% in all | 0.12% (partition), 1.32% (top) | `partition-route-4`, `top-route-2` |
| Partition boundary paths, flat timing | positive slack within the budgets | slack positive at both corners; 4 inputs past their 2.5 ns outside share | `make flat-timing` |
| DRC, LVS, antennas | clean | partition clean; top: 4,096 off-grid Metal1 pin markers on the table SRAM, LVS open | `partition-route-4`, `top-route-2` |
| Gate-level simulation | every run passes | passes at both levels, from random and all-ones starts | `partition-route-4`, top `--only gatesim` |
| Partition cells (planned 18,000, estimate) | | 8,285 synthesized, 11,952 placed with scan and tree | `partition-route-4` |
| Top's own cells (planned 14,000, estimate) | | 4,729 synthesized | `make synth-top` |
| Partition starting utilization | 52% | 51.2% at floorplan, 51.9% routed | `partition-place-2`, `partition-route-4` |
| Channels between partitions | at most 30 um | 29.76 um | `top-place-2` |

Closed:

- specification (`doc/interface.rst`), plan (`doc/plan.rst`), partition
  budgets (`doc/budgets.rst`) and the review table (`doc/design_review.rst`);
- protocol models (`make model`, outside CI);
- reference model and self-checking testbench (twelve runs at the top, five
  at the partition), passing on the RTL, with coverage (99% of lines) and
  mutants in CI;
- both levels synthesized, placed, routed and streamed to GDS at 8.51 ns, the
  placed partition proved equal to its RTL in CI;
- the partition's views (abstract, Liberty at three corners);
- the four-state check that no control output is unknown after reset
  (`make xcheck`), and the scan shift simulation through all four chains of
  the placed netlists of both levels (`make scan-shift`).

Open (each with its figure in `signoff/pending`):

- the top's DRC (off-grid Metal1 pins of the table SRAM inside the
  partition, at y = 557.94 um) and LVS;
- four partition inputs past their outside budget in flat timing;
- the top's run record, `make signoff` from a clean checkout, and RTL
  freeze.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command that CI runs) |
| `make bench` | every testbench run on the RTL |
| `make bench-one-lane` | the latency runs on a one-lane build |
| `make model` | the protocol model checks (needs the Debian package rumur) |
| `make place-partition` | the partition through global placement |
| `make place-top` | the top through global placement |
| `make route-partition`, `make views-partition` | the partition to GDS, and its views |
| `make route-top` | the top to GDS |
| `make flat-timing` | flat timing across both levels |
| `make scan-shift`, `make xcheck` | scan shift and four-state reset simulations |
| `make signoff` | both levels from the sources to GDS, sign-off at each, and the project's own checks (outside CI, not yet run from a clean checkout) |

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
