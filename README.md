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

![Top after global placement](doc/images/hcm_top_place.png)

The picture shows the top after global placement (run `top-place-2`): the
four partitions in a row, the north band with the input, routing and station
logic, and the south band with the stations below the partitions and the merge.

## Status

This is the trial netlist: full RTL of both levels, the testbench, the
constraints and both levels placed on the designed floorplan. Clock trees,
routing, GDS and sign-off are not done yet, so **the design is not signed
off**. Figures below come from commit `4c2229a` (runs `partition-place-2` and
`top-place-2` in `runs/runs.rst`, and the bench) unless a row names another.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock (slow corner, 1.08 V, 125 C) | 8.51 ns | met after placement with ideal clocks: partition +0.79 ns, top +0.32 ns | `partition-place-2`, `top-place-2` |
| Sustained throughput, two lanes | 1,000 hits per kcycle | 1,000 | bench `test=workload` |
| Latency of a full-list hit | at most 24 cycles | 19 (two lanes), 23 (one lane) | bench `test=workload`, `make bench-one-lane` |
| Partition cells (planned 18,000, estimate) | | 8,290 synthesized, 11,359 at floorplan with scan | `make synth-partition` |
| Top's own cells (planned 14,000, estimate) | | 4,729 synthesized | `make synth-top` |
| Partition starting utilization | 52% | 51.2% | `partition-place-2` |
| Channels between partitions | at most 30 um | 29.76 um | `top-place-2` |
| Static IR drop | 3% per rail | not run | |
| Setup, hold, DRC, LVS, antennas | clean | not run | |

Closed in this pass:

- specification (`doc/interface.rst`), plan (`doc/plan.rst`), partition
  budgets (`doc/budgets.rst`) and the review table (`doc/design_review.rst`);
- protocol models (`make model`, outside CI);
- reference model and self-checking testbench, twelve runs, passing on the
  RTL, with coverage and mutants in CI;
- both levels synthesized and placed at 8.51 ns, the placed partition
  proved equal to its RTL;
- the four-state check that no control output is unknown after reset
  (`make xcheck`), and the scan shift simulation through all four chains of
  the placed netlists of both levels (`make scan-shift`).

Open:

- clock trees, routing, GDS, views and every sign-off check that needs a
  layout (listed in `signoff/pending`);
- flat timing across both levels;
- RTL freeze.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command that CI runs) |
| `make bench` | every testbench run on the RTL |
| `make bench-one-lane` | the latency runs on a one-lane build |
| `make model` | the protocol model checks (needs the Debian package rumur) |
| `make place-partition` | the partition through global placement |
| `make place-top` | the top through global placement |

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
