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
partition-route-2    b30e6b9  GDS, sign-off       +1.94    0        +0.073          0         0    242,709
partition-route-3    b30e6b9  GDS, sign-off       +1.94    0        +0.073          0         0    242,709
partition-route-4    b30e6b9  GDS, SIGNOFF PASS   +1.94    0        +0.073          0         0    242,709
top-route-1          trial    GDS, sign-off       -0.009   -0.017   met             1         0    --
top-route-2          ef2ff39  GDS, sign-off       +0.180   0        +0.059          0         0    --
top-route-3          d2e415d  GDS, SIGNOFF PASS   +0.011   0        +0.050          0         0    235,393
clean-signoff-1      65e98e6  make signoff, PASS   +0.011   0        +0.050          0         0    235,393
clean-signoff-2      79b8774  make signoff, PASS   +0.011   0        +0.050          0         0    235,393
partition-release-1  82aa748  --release, PASS     +1.94    0        +0.073          0         0    242,709
top-release-1        82aa748  --release, PASS     +0.011   0        +0.050          0         0    235,393
partition-route-5    a35a6b0  GDS, SIGNOFF PASS   +1.615   0        +0.088          0         0    244,280
top-route-4          ad9230e  GDS, sign-off FAIL  -0.486   --       +0.061          0         0    --
top-route-5          5baba8f  GDS, SIGNOFF PASS   +0.489   0        +0.038          0         0    241,680
clean-signoff-3      223ec32  make signoff, PASS  +0.489   0        +0.038          0         0    241,680
partition-release-2  223ec32  --release, PASS     +1.615   0        +0.088          0         0    244,280
top-release-2        223ec32  --release, PASS     +0.489   0        +0.038          0         0    241,680
partition-release-3  1516be4  --release, PASS     +1.615   0        +0.088          0         0    244,280
top-release-3        1516be4  --release, PASS     +0.489   0        +0.038          0         0    241,680
partition-route-6    97e06c0  GDS, sign-off       +2.004   0        +0.082          0         0    245,973
top-route-6          3f0a2d3  GDS, sign-off       +0.249   0        +0.110          0         0    not kept
top-route-7          8f0fa1d  GDS, sign-off       +0.110   0        +0.094          0         0    233,132
top-route-8          4d533c7  GDS, sign-off       +0.453   0        +0.045          0         0    --
top-route-9          4d533c7  GDS, sign-off       +0.268   0        +0.017          0         0    --
top-route-10         4d533c7  GDS, sign-off       +0.136   0        +0.081          0         0    --
top-route-11         a977f70  final report FAIL   --       --       --              0         0    --
top-route-12         a977f70  GDS, sign-off       +0.083   0        +0.073          0         0    --
top-route-13         a977f70  GDS (flow report)   --       --       --              --        0    --
top-route-14         33f2512  GDS, sign-off       +0.410   0        +0.085          0         0    --
top-route-15         33f2512  GDS (flow report)   --       --       --              --        0    --
top-route-16         47d93e1  GDS, sign-off       +0.262   0        +0.058          --        0    --
top-route-17         47d93e1  GDS, sign-off       +0.321   0        +0.058          --        0    --
top-route-18         5349c58  GDS, sign-off       +0.361   0        +0.065          1         0    --
top-route-19         244023e  GDS, sign-off       +0.298   0        +0.052          --        0    --
partition-route-6    4941a75  GDS, SIGNOFF PASS   +2.004   0        +0.082          0         0    245,973
top-route-20         4941a75  GDS, sign-off       +0.511   0        +0.043          3         0    see record
top-figures-1        9b25505  sign-off, no drc    +0.511   0        +0.043          --        --   224,540
partition-release-4  9b25505  --release, PASS     +2.004   0        +0.082          0         0    245,973
top-release-4        9b25505  --release, stopped  --       --       --              --        --   --
clean-signoff-4      9b25505  make signoff, stop  --       --       --              --        --   --
top-route-21         2bf8f7e  GDS, sign-off       +0.552   0        -0.052          --        0    --
top-route-22         2bf8f7e  GDS, sign-off       +0.279   0        +0.057          --        0    --
top-route-23         2bf8f7e  GDS, sign-off       +0.256   0        +0.045          --        0    --
top-route-24         fbcb27e  GDS, sign-off       +0.447   0        +0.050          --        0    223,990
top-figures-2        a7678b2  sign-off, no drc    +0.447   0        +0.050          --        --   223,990
top-release-5        a7678b2  --release           --       --       --              --        --   --
top-route-25         a7678b2  GDS, sign-off       +0.484   0        +0.058          --        0    --
top-route-26         a7678b2  GDS, sign-off       +0.525   0        +0.056          --        0    --
top-route-27         a16c272  GDS, sign-off       +0.510   0        +0.053          0         0    223,180
top-figures-3        6526281  sign-off, no drc    +0.510   0        +0.053          --        --   223,180
top-release-6        6526281  --release           --       --       --              --        --   --
clean-signoff-6      e23164b  make signoff        --       --       --              --        --   --
top-route-28         5a4d522  GDS, sign-off       +0.449   0        +0.052          0         0    222,800
top-figures-4        5a4d522  sign-off, no drc    +0.449   0        +0.052          --        --   222,800
top-route-29         631af7a  GDS, sign-off       +0.334   0        +0.051          --        0    --
top-figures-5        631af7a  sign-off, slack     +0.334   0        +0.051          --        --   --
top-report-1         6d70960  final report        +0.448   0        +0.052          --        --   222,800
top-release-7        631af7a  --release, stopped  --       --       --              --        --   --
clean-signoff-7      631af7a  make signoff, stop  --       --       --              --        --   --
clean-signoff-8      a8451ea  make signoff, stop  --       --       --              --        --   --
clean-signoff-9      4aa6ec7  make signoff, stop  +0.449   0        +0.052          0         0    222,800
partition-release-5  4aa6ec7  --release, PASS     +2.004   0        +0.082          0         0    245,973
top-release-8        4aa6ec7  --release, stopped  +0.449   0        +0.052          --        --   --
drc-time-1           4aa6ec7  cut-out deck times  --       --       --              --        --   --
drc-time-2           4aa6ec7  cut-out deck times  --       --       --              --        --   --
drc-time-3           4aa6ec7  cut-out deck times  --       --       --              --        --   --
drc-windows-trial-1  trial    4 windows           --       --       --              --        0    --
drc-windows-trial-2  trial    16 windows          --       --       --              --        0    --
drc-windows-trial-3  trial    2 windows, 2 modes  --       --       --              --        0    --
clean-signoff-10     9d3f8a3  make signoff, OPEN  +0.449   0        +0.052          0         0    222,800
partition-release-6  9d3f8a3  --release, PASS     +2.004   0        +0.082          0         0    245,973
top-release-9        9d3f8a3  --release, FAIL     +0.449   0        +0.052          --        --   --
drc-windows-bad-1    9d3f8a3  3 window copies     --       --       --              --        --   --
handoff-2            e2ea366  make handoff        +0.449   0        +0.052          --        --   --
power-breakdown-1    697972f  breakdown of 1.1    --       --       --              --        --   --
partition-route-7    a0b0ee6  GDS, sign-off       +1.941   0        +0.095          0         0    241,999
top-route-30         a0b0ee6  GDS, power, slack   +0.630   0        +0.070          0         0    --
top-route-31         trial    flow report, stop   -0.23    -0.84    --              0         0    --
top-route-32         trial    flow report, stop   -0.21    -0.73    --              0         0    --
top-route-33         trial    flow report         +0.23    0        --              0         0    --
top-route-34         trial    GDS, power, slack   +0.568   0        +0.070          0         0    --
top-route-35         trial    GDS, power, slack   +0.630   0        +0.070          0         0    --
top-route-36         20c79f6  GDS, power, slack   +0.425   0        +0.057          0         0    --
flat-power-1         7dc60a4  flat power of 1.1   --       --       --              --        --   --
flat-power-2         7dc60a4  flat power, FAIL    --       --       --              --        --   --
gating-checks-1      2ba6402  gating checks       --       --       --              --        --   --
partition-record-1   481de84  sign-off, PASS      +1.941   0        +0.095          0         0    241,999
flat-power-3         7dc60a4  flat power          --       --       --              --        --   --
top-route-37         81c2ee9  GDS, no drc         +0.637   0        +0.077          0         0    225,628
top-figures-6        481de84  no drc, record      +0.637   0        +0.077          --        --   225,628
flat-power-4         81c2ee9  flat power, FAIL    --       --       --              --        --   --
flat-power-5         ef17c25  flat power          --       --       --              --        --   --
clean-signoff-11     481de84  make signoff, OPEN  +0.637   0        +0.077          0         0    225,628
partition-release-7  481de84  --release, PASS     +1.941   0        +0.095          0         0    241,999
top-release-10       481de84  --release, FAIL     +0.637   0        +0.077          --        --   --
handoff-3            481de84  make handoff        +0.637   0        +0.077          --        --   --
partition-route-8    6a244ed  GDS, sign-off FAIL  +1.288   0        +0.082          0         0    249,160
top-route-38         trial    GDS, flat FAIL      +0.099   0        +0.087          0         0    --
top-route-39         trial    GDS, flat timing    +0.464   0        +0.048          0         0    --
top-route-40         6a244ed  GDS, flat timing    +0.578   0        +0.054          0         0    --
drc-windows-4        6a244ed  stopped             --       --       --              --        --   --
partition-route-9    730e385  GDS                 +1.124   0        +0.078          0         0    --
signoff-probe-1      730e385  power and slack     +1.127   0        +0.078          --        --   --
top-route-41         730e385  GDS, flat FAIL      +0.432   0        +0.068          1         0    --
top-route-42         18707ed  GDS, flat timing    +0.458   0        +0.072          1         0    --
drc-windows-5        18707ed  124 windows, run    --       --       --              --        --   --
partition-record-2   9b8312d  sign-off, PASS      +1.127   0        +0.078          0         0    251,552
top-figures-7        9b8312d  no drc, record      +0.457   0        +0.072          --        --   241,103
top-drc-1            9b8312d  drc alone           --       --       --              --        --   --
flat-power-6         eeb1db6  flat power, SRAMs?  --       --       --              --        --   --
top-record-1         a212b96  sign-off, PASS      +0.457   0        +0.072          1         0    241,103
===================  =======  ==================  =======  =======  ==============  ========  ===  =========

Runs ``top-route-8`` to ``top-route-19`` were made in a working tree at
or just after the commit named, with the change that the run record
*Clock trunk on TopMetal2* gives for it; ``partition-route-6`` and
``top-route-20`` are the layouts of that record's final row, rebuilt at the
commit named. Overflow is the global router's total where it was kept.

Runs ``top-figures-1`` to ``top-figures-3`` run every sign-off check of the
top but drc and faults (``--only``) with ``--record``, which writes the top's
figures to ``runs/signoff.csv`` for the whole runs that follow. Since
``top-route-20`` the top holds fewer than 10,000 cells of its own, so
sign-off runs the kit's extra DRC rules on every whole run of it, and those
take hours (see *Open* in the record *Clock trunk on TopMetal2*).
``partition-release-4`` is ``signoff run --release`` on ``partition-route-6``
and gave SIGNOFF PASS. ``top-release-4`` and ``clean-signoff-4`` were the
release run and ``make signoff`` from a clean checkout on ``top-route-20``.
Both were stopped when the pin compare of the hand-off found that
``top-route-20`` had moved the top's pins from their handed-off places, the
first after 70 minutes in the extra DRC decks, the second in the top's whole
run. ``clean-signoff-4`` had rebuilt the partition's DEF bit for bit equal to
``partition-route-6``.

``top-route-21`` to ``top-route-28`` put the pins back and close the top
again (record *Clock trunk on TopMetal2*, section *Pins at their handed-off
places*). Their sign-off figures are ``--only slack,clocks,electrical``
(with power for 25 to 28). Runs 22, 23, 25 and 26 were made in a scratch
checkout with the change that the record gives for each, and 24, 27 and 28
were rebuilt from the commit named, bit for bit equal to the scratch
builds.
``top-release-5`` is the release run on ``top-route-24``, left running beside
the runs of ``top-route-27`` to show how long the extra decks take.
``top-release-6`` is the release run on ``top-route-27``, and
``clean-signoff-6`` is ``make signoff`` from a clean checkout of the commit
named, whose only change over ``6526281`` is the flat timing script. A first
start of ``make signoff`` at ``6526281`` was stopped after three minutes for
that change. ``top-route-28`` then took the trunk's rule off for global
routing, which put the trunk's west quarter net back on TopMetal2 and cut
the top's own power to 20.35 mW, so it replaces ``top-route-27`` as the
release candidate; ``top-release-6`` and ``clean-signoff-6`` went on as
runs of the extra DRC decks only.

``top-route-29`` was made in a scratch checkout at the commit named, with the
repairs on global and detailed routes moving the maximum output delays by
the derates' spread (record *Clock trunk on TopMetal2*, section *Flow
against sign-off*); ``top-figures-5`` is ``--only
slack,clocks,electrical,power,corners`` on it, and the change was not kept.
``top-report-1`` rebuilt the top from global routing at the commit named,
bit for bit equal to ``top-route-28``, and is the final report of that
commit on it; its slack is the flow's own, which equals sign-off's.

``top-release-7`` is the release run of the top on ``top-route-28``, in the
main build at the commit named, and ``clean-signoff-7`` and
``clean-signoff-8`` are ``make signoff`` from clean checkouts of the commits
named; all three were ended when the machine was restarted, about two hours
in. Both clean checkouts had rebuilt the partition and the top bit for bit
equal to ``partition-route-6`` and ``top-route-28`` (DEF MD5 ``de7b8112``
and ``3a81925e``), and the partition's whole run gave SIGNOFF PASS in both.
In ``top-release-7`` every check through lvs had passed, and drc's main
rules marked M2.a and M2.b four times each again (``signoff/pending``); the
extra decks 1, 2, 3 and 5 had ended without a marker, and the front-end and
latch-up decks were still running after 2 h 18 min.

``clean-signoff-9`` is ``make signoff`` from a clean checkout of the commit
named, with an empty home folder and an empty build folder. It rebuilt both
levels to GDS in 11 minutes, bit for bit equal to ``partition-route-6`` and
``top-route-28`` (DEF MD5 ``de7b8112`` and ``3a81925e``), and the
partition's whole run gave SIGNOFF PASS. The top's final report in that run
is the same, figure for figure, as ``top-report-1``. The project's own
checks were run beside the top's whole run in the same checkout, on the
same layouts and sign-off parasitics: ``make flat-timing`` (all four modes
and corners pass, 768 partition pins timed), ``make level-figures``,
``make scan-shift`` (all four chains), ``make xcheck``, ``make bench``,
``make bench-one-lane``, ``make antenna-top`` (0 markers in 31 rules),
``make metal-area-top``, ``make metal-rule-top`` (no marker at the four
copies), ``make clock-breakdown`` (250 hold buffers) and ``make pin-orders``
(all four orders equal to ``pins/``) all passed. ``partition-release-5``
is the partition's release run on the same build: SIGNOFF PASS in about 14
minutes, 4 threads. ``top-release-8`` is the top's release run on the same
build, started four minutes after the top's whole run. In both top runs
every check through lvs and mutants passed (slack, setup +0.449 ns and hold
+0.052 ns as in ``top-figures-4``; the excerpt file of the top's release run
beside this table), and in drc the main
rules marked M2.a and M2.b four times each again, while the front and wells
decks and the extra decks 1, 2, 3 and 5 ended within 30 minutes without a
marker. The front-end and latch-up extra decks had not ended after 4 h
51 min (whole run) and 4 h 47 min (release run), when both runs were
stopped to land the session's records, so neither run reached its verdict,
``make signoff`` did not reach its own checks (run beside it instead, as
above), and ``make handoff``, which reads the top's whole-run verdict, was
not run.

``drc-time-1`` to ``drc-time-3`` time sign-off's front-end and latch-up
extra decks, as its run wrote them, on cut-outs of its checked copy from
``top-release-8`` (record *Top DRC run time*, about 65 minutes on up to 11
cores). ``drc-windows-trial-1`` to ``-3`` ran the windowed DRC in a working
tree before commit ``28a2a6e``, on the merged GDS of ``top-route-28``: four
windows at two to four jobs, 16 windows at eight jobs (292 to 519 s each),
and a north band window and an SRAM window in deep and in flat mode. None
counted a marker in a core. ``drc-windows-bad-1`` is ``make
drc-windows-bad`` in the checkout of ``clean-signoff-10``, against the rules
of that run's drc folder: the untouched window copy passed (862 rules, no
marker in its core), the copy without one tie failed with 11 LU.a markers
and the copy with a Metal2 sliver with M2.a and M2.d.

``clean-signoff-10`` is ``make signoff`` from a clean checkout of the release
1.1 commit, with an empty home folder and an empty build folder, started
71 minutes into a working session. It ended in 3 h 41 min with exit 0. It
rebuilt both levels bit for bit equal to ``partition-route-6`` and
``top-route-28`` (DEF MD5 ``de7b8112`` and ``3a81925e``). The partition's
whole run gave SIGNOFF PASS. The top's whole run gave SIGNOFF OPEN in
3 h 6 min: 30 checks passed, and drc's only item, ``run``, stood open under
the tool row ``hcm_top:drc:run`` after the front-end and latch-up extra
decks stopped at 180 minutes (``patience = 1``). In that run the main
rules' report marked M2.a and M2.b four times each again, and the wells,
front and extra decks 1, 2, 3 and 5 ended without a marker. The windowed DRC
ran beside it (1 h 42 min, eight cores), and every own check then passed:
``make flat-timing`` (four modes and corners, 768 pins), ``make
level-figures``, ``make scan-shift`` (four chains), ``make xcheck``,
``make bench``, ``make bench-one-lane``, ``make antenna-top`` (0 markers in
31 rules), ``make metal-area-top``, ``make metal-rule-top`` and ``make
drc-windows-top`` (no marker in 862 rules over 124 windows, 4,096 off-grid
pin markers inside the four 512x64 SRAMs listed apart). The whole run's
output is in the excerpt file of the top's whole run beside this table.

``partition-release-6`` and ``top-release-9`` are ``signoff run --release``
in the same checkout, started beside the top's whole run with 4 threads
each. The partition gave SIGNOFF PASS. The top gave SIGNOFF FAIL with 30
checks passed and one failed item, drc's ``run`` under the tool row
``hcm_top:drc:run``, since a release allows no open row (excerpt file of the
top's release run beside this table). ``handoff-2`` is ``make handoff`` in
the same checkout, brought forward to commit ``e2ea366``, which changes only
the hand-off's scripts and the CI steps. It read the top's SIGNOFF OPEN with
its one tool row and the windowed DRC's pass, the partition's SIGNOFF PASS,
compared both outlines and all four pin files equal to release 1.0's, and
wrote 40 files (hand-off manifest of release 1.1 beside this table).


Records:

* Sizing at the first synthesis
* Partition placement: where the table goes
* Top placement: the reset tree
* Top clock tree and routing
* Partition route trial: the SRAM clock offset
* Partition route: from placement to GDS and sign-off
* Top budgets and whole sign-off
* Mutant survivors
* Closure revision
* Hand-off runs (below)
* Corner parasitics
* Clock trunk on TopMetal2
* Top DRC run time

The release runs are ``signoff run --release`` on the layouts of
``partition-route-4`` and ``top-route-3``. The release leaves the partition's
extra bench out of the mutant and coverage bars and compares every recorded
figure. Both gave SIGNOFF PASS with the record check passing.

Commit 82aa748 moved the scan flop search of both stitch scripts into one
file. The partition's placed DEF and the top's routed DEF came out bit for
bit as in run ``clean-signoff-2``.

The route runs of both levels were made from the working tree before their
flow changes were committed. The commit named is the first that holds those
changes. The partition-route layouts differ only in the names of nine clock
nets. Run 3 repeats run 2 with the DRC extra rules. Run 4 is the same
layout after the bench fixes for gate simulation and the recorded figures,
without the extra rules, and gives SIGNOFF PASS (excerpt in
the excerpt file of the partition's sign-off beside this table).

Runs ``partition-route-5`` to ``top-release-2`` come from the closure
revision (record *Closure revision*). ``top-route-4`` is the first top on the
final partition, with the readback still decoded into the output register and
the routed repair without its fill share; its sign-off failed setup and
listed four unread inputs. ``top-route-5`` has the readback registered and the
fill share back. ``clean-signoff-3`` rebuilt both layouts bit for bit from a
clean checkout in 47 minutes (wall clock, 8 sign-off threads), and the
release runs read the same layouts. The setup figures
of the top runs are sign-off's; the flow's own final report read +0.13 ns.

Hand-off runs
-------------

``handoff-1`` is ``make handoff`` in the checkout of ``clean-signoff-3``,
brought forward to commit ``30252a2``. Between ``223ec32`` and ``30252a2``
only documents, run records, the committed pin orders and the hand-off's own
scripts changed, so make rebuilt nothing: the pin orders of the north edge,
the south edge and the partition compared equal to ``pins/``, both sign-off
reports read SIGNOFF PASS, and 39 files were written. The manifest, with the
source lines, is the hand-off manifest file beside this table. Its GDS
checksums are those that sign-off of ``clean-signoff-3`` read; the main
build's GDS of the same layouts differ only in their time stamps (the DEFs
are equal bit for bit).

``antenna-retry-1`` ran sign-off's antenna check alone
(``--only antenna``, sign-off 1.6d) on ``top-route-5``: pass, 0 nets. To see
whether the check now reads the partition's own metal, the command that the
check runs was given the top's DEF twice, once with the partition abstract
as written and once with a copy in which the partial Metal3 area of
``res_data[33]`` was raised from 0.922 to 90,000 um2. Its verbose figures
for the net were the same both times (Metal3 partial ratio 149.17,
cumulative 150.55, required 14,172), so the row ``antenna-top`` stays.

``partition-release-3`` and ``top-release-3`` repeat the release runs in the
checkout of ``clean-signoff-3`` at commit ``1516be4``, on the same layouts,
with the two own rows of ``signoff/pending`` (``antenna-top``,
``drc-extra-top``), and passed in 12 and 15 minutes (4 threads each).

``top-drc-extra-2`` and ``partition-drc-extra-1`` are ``make drc-extra-top``
and ``make drc-extra-partition`` on the release layouts, each in a folder of
its own, and ``top-drc-kit-1`` is ``make drc-kit-top``. Their results are in the record *Closure revision*, section
*Kit extra DRC rules*.

``top-ir-end-fed-1`` is ``make ir-top-end-fed`` on ``top-route-5``: sign-off's
drop check alone (``--only ir``) from a copy of the top's configuration whose
supply is fed at the two ends of each TopMetal2 strap only (60 points a net).
Pass: VDD 1.2842% (15.4 mV at ``g_north[2].u_station.ind_u_valid``, x 3,747.89,
y 1,126.93 um), VSS 1.2612% (15.1 mV), at 150 mW of the workload's power,
against 0.94% and 0.11% with every strap held at the supply.

``top-ir-end-fed-2`` to ``top-ir-end-fed-4`` repeat ``make ir-top-end-fed``
on ``top-route-20``, ``top-route-27`` and ``top-route-28``: VDD 1.401%,
1.282% and 1.299% (15.6 mV at ``clk_partition0_delay5000``, x 569.26,
y 1,126.93 um, on ``top-route-28``), VSS 1.249%, 1.266% and 1.251%, against
0.964% and 0.114% on ``top-route-28`` with every strap held at the supply
(``top-figures-4``).

``partition-route-6``, ``top-route-6`` and ``top-route-7`` put every corner
of the flow on sign-off's parasitics (record *Corner parasitics*).
``top-route-6`` has the routed repair at the release margins and
``top-route-7`` at 0.05 ns. Their sign-off runs are ``--only slack`` at the
partition and ``--only slack,electrical,clocks`` at the top, all passing;
the layouts have had no DRC, LVS or antenna run. Flat timing on
``top-route-7`` misses the hold share of seven ``u_partition0`` inputs at the
slow corner by up to 0.032 ns.

``power-breakdown-1`` to ``gating-checks-1`` are the power runs of release
1.2 (record *Partition power*). ``partition-route-7`` is the partition with
its clock gates, whose whole sign-off run passed every check but record,
since power, cells and wire length had moved; a second whole run with
``--record`` renewed ``runs/signoff.csv``. ``top-route-30`` to
``top-route-36`` lay out the top around it; their sign-off figures are
``--only power,slack``, and hold is sign-off's at the fast corner. Runs 31
to 35 were made in the working tree with the hold share bounds that the
record gives for each; 31 and 32 were stopped at the flow's report, whose
WNS and TNS the row gives. ``top-route-36`` was made in the working tree
with the content of ``20c79f6`` but a blank line. ``flat-power-2`` ran on
``top-route-36`` and gave absurd figures, while a sign-off run rewrote the
partition's SPEF that it read (record, section *Flat strip power*).
``partition-record-1`` is the partition's whole run with ``--record`` on
``partition-route-7``, after the stations were gated, run in the working
tree whose content was then committed as ``481de84``. ``top-route-37``
repairs the scan control trees in the tree stage, and ``top-figures-6`` is
every check of the top on it but drc and faults, with ``--record`` (29
passed). ``flat-power-3`` to ``flat-power-5`` are the flat strip runs on
``top-route-36`` and ``top-route-37``. ``gating-checks-1`` is ``make gating-checks gating-checks-bad``:
23 bench runs passed with every register group checked, the narrowed gates
failed by name, the widened ones passed, and the repeated packet failed the
access check.



``clean-signoff-11`` is ``make signoff`` from a clean checkout of the
release 1.2 commit, with an empty home folder and an empty build folder,
started at the session's 105th minute and ended after 3 h 56 min with
exit 0. It rebuilt both levels
bit for bit equal to ``partition-route-7`` and ``top-route-37`` (DEF MD5
``28159fd9`` and ``b39c22f8``). The partition gave SIGNOFF PASS and the top
SIGNOFF OPEN, with 30 checks passed and drc's ``run`` open under its tool
row after the extra front-end and latch-up decks stopped at 180 minutes;
the main rules' report marked M2.a and M2.b four times each again. Every
own check passed. ``partition-release-7`` and ``top-release-10`` are the
release runs on the same build, started beside it: SIGNOFF PASS at the
partition, and SIGNOFF FAIL at the top on drc's ``run`` alone, with 30
checks passed. ``handoff-3`` is ``make handoff`` in the same checkout after
``make signoff``.

Runs ``partition-route-8`` to ``top-drc-1`` repair the hash banks (record
*Hash bank repairs*). ``top-route-38`` took the partition's views from its
placed database, because one make call built the partition's routed views
and the top together. ``drc-windows-4`` was stopped when the partition
changed. ``signoff-probe-1`` is ``--only power,slack`` on
``partition-route-9``. ``partition-record-2`` and ``top-figures-7`` ran on
the layouts of ``partition-route-9`` and ``top-route-42`` at the commit
named, which changes only the testbench and its checks after the layouts,
and wrote their figures to ``runs/signoff.csv``. ``top-drc-1`` is
``--only drc`` on the same top, beside them; it passed in 746 s and
reported that nothing fails under the pending rows of the top's drc, which
were then dropped. ``top-record-1`` is the top's whole run on the same
layout with ``--record``: SIGNOFF PASS, 30 checks passed.
``flat-power-6`` reported its own pass at 58.02 mW, but it priced the SRAMs
at 0.29 mW a partition against sign-off's 15.19 mW, with the other groups
within 3% of sign-off's. The cause was not found.
