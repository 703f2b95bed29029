Runs
====

One row per run that reached a stage. Slack is at the slow corner
(1.08 V, 125 C) in function mode, with 5% derates and 0.25 ns setup
uncertainty, ideal clocks before the clock tree. Hold is at the fast corner unless
marked.
Overflow is global routing's, DRC the router's markers. Area is the standard
cell area without macros.

===================  =======  ==================  =======  =======  ==============  ========  ===  =========
Run                  Commit   Stage reached       WNS ns   TNS ns   Hold ns         Overflow  DRC  Cell um2
===================  =======  ==================  =======  =======  ==============  ========  ===  =========
partition-place-1    trial    detailed placement  -0.38    -0.38    not run         not run   --   not kept
partition-place-2    4c2229a  detailed placement  +0.79    0        -0.60           not run   --   232,550
top-place-1          9da5ddb  global placement    +0.39    0        +0.09 (ideal)   not run   --   196,271
top-place-2          4c2229a  global placement    +0.32    0        +0.29 (slow)    not run   --   --
partition-route-1    21d3cf4  GDS (flow report)   +1.93    0        --              0         0    242,709
partition-route-2    081a828  GDS, sign-off       +1.94    0        +0.073          0         0    242,709
partition-route-3    081a828  GDS, sign-off       +1.94    0        +0.073          0         0    242,709
top-route-1          --       GDS, sign-off       -0.009   -0.017   met             1         0    --
top-route-2          --       GDS, sign-off       +0.180   0        +0.059          0         0    --
===================  =======  ==================  =======  =======  ==============  ========  ===  =========

Records:

* Sizing at the first synthesis
* Partition placement: where the table goes
* Top placement: the reset tree
* Top clock tree and routing
* Partition route trial: the SRAM clock offset
* Partition route: from placement to GDS and sign-off

The partition-route runs used the tree at the commit named with the
uncommitted flow changes of their record. Their layouts differ only in the
names of nine clock nets. Run 3 repeats run 2 with the DRC extra rules.
