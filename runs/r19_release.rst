==================================================================
Run 19: release 1.1, two builds of one commit from empty folders
==================================================================

Run 19 is two builds of commit 4b2cfec, each in a fresh clone of that commit whose ``build`` link pointed at a
new, empty folder. Build A is one ``make signoff SIGNOFF_JOBS=10``: every stage from synthesis to the views and
the whole sign-off run with the project's own checks beside it, in one call. Build B ran ``make grt`` beside A
(both at the project's 8 threads, 12 for detailed routing), waited for A's detailed route to end, and then ran
``make gds``, so that the two detailed routes did not share the machine's memory. B's route ran beside A's ECO
stage, final layout, views and sign-off run. Every figure below was read from the two builds' logs and
reports; the machine has 15 cores, 48 GB and 32 GB of swap, and both builds shared it, so run times are upper
bounds.

Commit 4b2cfec differs from the scripts of run 18's builds C and D (commit 5925c6f, with the ECO stage of
68ca32d and the repair session of 4f794d8) by the scan input legs' hold margin of section 1. It changes no RTL,
constraint, target or budget.

The call of build A took 2 h 59 min 40 s (21:17 to 00:16 by the logs' times): synthesis 1 min, floorplan to
detailed placement 16 min, clock tree 7 min, global route 13 min, detailed route 52 min (46 min 36 s in the
router), ECO stage 37 min, final layout, GDS and views 17 min, and the sign-off run with the own checks beside it
35 min.

1 Scan input legs
=================

Run 18 left one hold miss on build C's layout after the ECO: ``test_scan_in[2]`` to the first flop of its chain,
``u_buffer.skid_data[0][452]`` (SI), at -4.6 ps at FF. The 16 scan input legs had read +7.7 to +19.2 ps on the
placement estimate of the global route stage's hold repair, whose margin is 5 ps, and lost 14.4 ps (run 17) and
18.1 ps (build C) of that to extraction, mostly in the clock arrival of the register that the port budgets count
from.

The hold repair of the clock tree and global route stages (``repair_hold_with_shift`` in ``flow/common.tcl``) now
moves the earliest input delay of the 16 ``test_scan_in`` ports 20 ps earlier (``SCAN_IN_HOLD_MARGIN`` in
``flow/config.mk``) for the repair alone, and puts it back to the budget of the constraints (0 against the mean
clock arrival) afterwards. The constraints, and so the sign-off checks, are unchanged. The legs' setup has the
10 ns shift period, and 415 ps of budget at 833 ps in the functional mode, against legs of about 60 ps.

A trial of the new procedure on build C's global route database, on the placement estimate, added one hold
buffer to each of the 16 legs (16 cells in all) and moved the worst leg from +7.7 ps to +49.5 ps at FF with the
budget restored; the design's worst setup on that estimate stayed positive (+10.7 ps). On build A's extracted
final layout the legs read +10.5 ps (``test_scan_in[2]``, the same leg) to +37.1 ps at FF in the ``shift`` mode,
in a session of the final database and its SPEF with the ECO's library copies.

2 Stages of build A
===================

Builds A and B wrote identical databases at every stage (section 3). The table sets build A beside run 18's build
C, the same scripts but for section 1.

=================================  ====================  ====================
Figure                             Run 18, build C       Run 19, build A
=================================  ====================  ====================
Clock tree, setup and hold         -1.0 ps, +3.8 ps      -1.0 ps, +3.8 ps
Clock tree, hold buffers           8,828                 8,859
Global route, setup (SS)           -3.0 ps               -8.6 ps
Global route, TNS                  -9.5 ps               -12.4 ps
Global route, hold (FF)            -0.2 ps               -0.6 ps
Global route, overflow             0                     0
Global route, cells                109,341               109,366
Cell area at global route          17,906.3 um2          17,907.7 um2
Detailed route, iterations         6                     6
Detailed route, markers            0                     0
Detailed route, wire               894,729 um            894,868 um
Detailed route, router time        35 min 28 s           46 min 36 s
Detailed route, peak memory        43.1 GB               43.1 GB
Extracted, setup (SS)              +3.2 ps               +1.5 ps
Extracted, hold (FF)               -10.3 ps              -3.6 ps
Extracted, worst slew (SS)         not listed            311.9 ps
=================================  ====================  ====================

The clock tree stage's summary equals build C's in its slack figures; its hold repair added 31 buffers more
(which of them sit on the scan input legs was not counted). The global route estimate of setup is 5.6 ps worse
than build C's, at ``u_buffer.read_issue_bank`` to ``u_buffer.read_macro_sideband[8]`` (2 endpoints under 0), and
the extraction before the ECO read +1.5 ps as the worst setup; in build C, too, the extraction read better than the
estimate (+3.2 ps against -3.0 ps). The
router's iterations left 40,246, 5,848, 4,409, 134, 11 and 0 markers. It ran alone on the machine (build B waited,
and nothing else of this run had started) and took 11 min longer than build C's; the cause was not traced.

The ECO stage's first round swapped threshold voltage flavours only: 1 cell to SL for setup, 64 cells for hold in
two passes (63, then one more), and 20 slew drivers to SL for the 49 pins over 80% of their limit. No cell moved,
no wire changed, and no second round ran. Its report on the extraction, every mode:

=====  ======  ==========  =========  ==================
Mode   Corner  Setup (ps)  Hold (ps)  Worst slew (ps)
=====  ======  ==========  =========  ==================
func   SS      +12.1       +15.8      255.7, none over
func   TT      +99.5       +7.8       194.2
func   FF      +140.2      +2.0       194.0
shift  SS      +292.5      +15.8      255.7
shift  FF      +353.9      +2.0       194.0
mbist  SS      +12.1       +15.8      255.7
mbist  FF      +140.2      +2.0       194.0
=====  ======  ==========  =========  ==================

3 Second build
==============

``make stage-checksums`` in each build and ``make compare-builds`` in B against A's list passed on every line: the
two builds of commit 4b2cfec wrote identical databases from the synthesis netlist to the GDS (the GDS hashed
without its time stamps). ``final.odb`` equals ``eco.odb``, since the final stage writes only the DEF and the
reports. Build B's detailed route took 48 min 12 s with a peak of 41.3 GB reported by the router, and left the
same marker counts in each iteration as A's.

::

    synth/chilaw_mtu.v   637b654d5e57311069a4c0cab3e1bc65bb98203aecac2f42cb2cd5b1259a98e6
    floorplan.odb        e82c29984fa18978b921a8ba7e77aac6e8382f41bed59cb842ee43882b7df235
    scan.odb             b15ecebf7ef1d9332c8ae70a92494821954d3ede441bfd853c2029df8a2df913
    pdn.odb              79889a787edd42f69ee00d98ca25d2e972fa2328be9de69795c888cf9f39e701
    global_place.odb     3b717219857b469888e665085ccbc7409ad0c16d9133481ae35cd6e1fe39cec4
    scan_chains.odb      b808fb5767074a31eb4cf0b58ddcc6c9f9166354d4a05c188d3da68d58114bde
    placed.odb           6747a6895d7d6846f73374c3d9db6eb69b9a8aea18f39be50ffd75ad680512e2
    cts.odb              979272335fbd07d197cf921e4be6531b7f384cf6ed94deb7f6d9cc2583841ee6
    grt.odb              6a439d61736e80025e897f4b09e328f1722669236519d5e28295d2ceeb820643
    routed.odb           75c3cd99104b4f70aa0577a4b956155fe46bee824316ad7da3153f814be1e8b1
    eco_repaired_1.odb   876c06ff2824acc021388bd709e065e8f02bbb2c524bd6a2116b7b2c3b204cfc
    eco.odb              684e0cf60a39734c397977bde96eec398739269ac0036445710f72eaff7708d2
    final.odb            684e0cf60a39734c397977bde96eec398739269ac0036445710f72eaff7708d2
    final.def            471b32ef6c9f0b765cddbd6859fa1b1568df7300552a7929bbb6105d7f286df4
    final.gds            7328188a2dfcb4a2c0553091ce5f72ce9768e42befd9192dbb2e217b15bf554c

The synthesis netlist and the six databases through detailed placement equal those of run 18's builds
C and D; the clock tree stage is the first that section 1 changes.

4 Routing memory
================

=====================  ====================  ====================  ====================
Figure                 Run 17                Run 19, build A       Run 19, build B
=====================  ====================  ====================  ====================
Allocator              C library             jemalloc              jemalloc
Router time            64 min                46 min 36 s           48 min 12 s
Peak, router's report  47.6 GB               43.1 GB               41.3 GB
=====================  ====================  ====================  ====================

A trial then ran the route stage of commit 4b2cfec again on build A's global route database with jemalloc set to
return freed pages to the system at once (``MALLOC_CONF=dirty_decay_ms:0,muzzy_decay_ms:0``; the default keeps
them for 10 s). Its router took 47 min 1 s beside a CI run, left the same marker counts in each iteration, and
peaked at 41.4 GB (42.4 GB resident by ``/usr/bin/time``), against A's 43.1 GB: 40.6 GB in the first iteration
(A: 41.9 GB) and 41.4 GB in the second (A: 43.1 GB). Between iterations it held 1.8 to 2.1 GB, where A held 4.8
to 5.9 GB. Its routed database is byte for byte A's (``75c3cd99...``). Commit e60968e sets this for the route
stage, which changes the stage's stamp; on the evidence of this trial a rebuild writes the same routed database,
and so the same layout, as release 1.1. A whole build with it was not run.

The machine's memory in use, sampled every 20 s, peaked at 48.0 GB with 3.1 GB of swap and then 11.3 GB of swap
(23:21) while B's route ran beside A's ECO stage; both finished. The aim of about 40 GB for the router is not
met (41.3 to 43.1 GB in this run's builds and 41.4 GB in the trial, 40.7 to 43.1 GB in run 18). The router keeps a whole checkerboard batch of clip
workers live, and its command sets neither the clip size nor the batch size (run 18 record, section 3).

5 Sign-off run of make signoff
==============================

``make signoff`` ran the whole ``signoff run signoff/chilaw_mtu.toml -j 10 --record`` with an empty
signoff/pending (35 min with the own checks beside it) and ended as below.

::

    SIGNOFF PASS chilaw_mtu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The ``lock`` check had nothing to compare in the fresh clone's folder; it passed in the release run of section 6.
``--record`` wrote the run's 17 figures to runs/signoff.csv, which commit eba79b9 holds.

The table sets the run's figures beside run 17's (release 1.0) and the ECO stage's own.

=============================  =====================  =====================  =========================
Figure                         Run 17 (sign-off)      Run 19 (sign-off)      Run 19 (ECO stage)
=============================  =====================  =====================  =========================
Setup, SS                      +4.2 ps                +12.1 ps               +12.1 ps
Setup, TT                      +86.1 ps               +99.8 ps               +99.5 ps
Setup, FF                      +129.4 ps              +140.1 ps              +140.2 ps
Hold, FF                       +2.0 ps                +2.0 ps                +2.0 ps
Hold, TT                       +8.3 ps                +7.8 ps                +7.8 ps
Hold, SS                       +18.0 ps               +15.8 ps               +15.8 ps
Worst slew, SS                 319.8 ps               255.7 ps (none over)   255.7 ps
Worst capacitance, SS          13.9 fF of 23.04 fF    14.3 fF of 23.04 fF    n/a
Port-register skew, SS         17.4 ps                31.6 ps (limit 41.65)  n/a
Worst clock slew, TT           39.7 ps                40.3 ps (limit 60)     n/a
IR drop, VDD and VSS           1.59% and 1.40%        1.59% and 1.40%        n/a
Power (workload, TT)           202.7 mW               200.8 mW               n/a
Wire                           972,545 um             894,869 um             n/a
Cell area                      17,982 um2             17,908 um2             n/a
Mutants, all and control       30 of 30, 19 of 20     30 of 30, 19 of 20     n/a
Coverage, lines and branches   100%, 100%             100%, 100%             n/a
=============================  =====================  =====================  =========================

The worst setup path is ``u_buffer.read_issue_index[1]`` to ``u_buffer.read_macro_sideband[8]`` (+12.1 ps), no
longer a traffic manager input; ``tm_data[396]`` into ``u_dn_front.u_capture.capture_data[396]`` is the worst at TT
and FF. The worst hold path at FF ends at ``u_dn_front.u_parse.stage_data[2][38]`` (D), from the register before it
(+2.0 ps, the ECO's aim); at SS and TT it ends at a scan input, ``u_upstream.stage_data[1870]`` (SI). The worst
slew lies at ``cls_data[330]$_DFF_P_/D``, 64.3 ps under the 320 ps limit. The worst IR drop lies at ``clkload3``
(89.8, 34.8 um) on ``VDD`` and at ``_099623_`` (89.5, 35.1 um) on ``VSS``, as in run 17. The clocks check's
worst port register is ``u_dn_front.u_capture.capture_data[238]``, a ``tm_*`` capture register, clocked 31.6 ps
ahead of the port registers' mean at SS (limit 41.65 ps); the own check's 54.9 ps (section 7) is the range over the
port registers. The ``drc`` check ran the deck on
128 of the die's 638 windows (its note); ``lvs`` traced metal and vias to the cells' pins (the kit has no LVS
deck), with the macros as black boxes.

6 Release run
=============

With the build folder of build A linked into the project's checkout at commit eba79b9 (commit 4b2cfec and the
record of section 5), ``signoff run signoff/chilaw_mtu.toml --release -j 12`` ran every check again, now with the
locked limits beside the project. It took about 31 min (00:17 to 00:48) and ended as below.

::

    SIGNOFF PASS chilaw_mtu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release run with nothing left out. The 29 passed checks are those of section 5 with
lock (the project's copies equal the locked limits) and record (19 figures within their tolerance of
runs/signoff.csv). The five not applicable are frozen (nothing frozen), antenna (the kit has no antenna rules),
rebuilt (no committed view is listed), levels (no hardened block) and faults (no planted fault is listed for
sign-off). Every figure equals that of section 5. This is release 1.1 of the block: the layout of run 19, built
by commit 4b2cfec, judged at commit eba79b9.

7 Own checks and reports
========================

``make signoff`` ran the project's own checks and their planted-fault tests on the final layout of build A. Each
check passed, and each planted fault was caught.

==================  ==========================================================================================
Check               Result
==================  ==========================================================================================
Scan chains         16 chains of 1,760 to 1,761 flops, 28,167 scan flops, none storing the inverse
Scan shift          16 chains, 1,825 shift edges, polarity checked at 13,818 register nets
Four-state          12 control outputs known after a 4-cycle reset, 48 idle and 64 traffic cycles
Clock tree          56.9 ps worst clock slew at SS (limit 60), no pin over, every mode
Targets             88,296 logic cells, start utilization 51.96%, die aspect 1.300, core aspect 1.306,
                    SLVT 2.37% (2,597 of 109,366 cells), signals on M1 to M7
Planted faults      every planted fault caught (scan chains: cut, swap, polarity; four-state: reset cut; clock
                    tree: weak leaf, crowded leaf, open clock, bare net; targets: signal on M8, SLVT heavy)
==================  ==========================================================================================

The clock tree report on the extracted final layout:

=====  ======  ================  =========  =================  ==================  ===============
Mode   Corner  Worst slew (ps)   Pins over  Latency (ps)       Skew, registers     Skew, port regs
=====  ======  ================  =========  =================  ==================  ===============
all    SS      56.9              0          357.5 to 419.6     62.1 ps             54.9 ps
all    FF      37.5              0          225.7 to 266.6     40.8 ps             36.6 ps
=====  ======  ================  =========  =================  ==================  ===============

The range at SS is 12.0 ps wider than run 17's (50.1 ps), and the port registers' 20.2 ps wider (34.7 ps). Clock
balance now leaves the branches of the 534 ``tm_*`` capture registers as the tree built them, ahead of the mean
(run 18 record, section 4), which is expected to widen both ranges; how much of the change each group makes was
not traced. The plan's aim of about 30 ps at SS is further from met than in run 17. The sign-off clocks check,
whose port-register window is 41.65 ps, passed.

``make compare-model`` (in build A's clone, commit 4b2cfec) timed the ports of the final layout once on the block,
with its SPEF, and once on each of the nine models, for the checks that each serves. All nine passed, each with
every figure within 0.01 ps of the block's (212 figures for each ``func`` and ``mbist`` model, 214 for each
``shift`` model). ``make test-compare-model`` caught both planted faults (a ``tm_valid`` setup 20 ps late in the
``func`` setup model at SS; the model with the latest clock to output used as the ``func`` hold model at FF, 100
figures off, up to 12.3 ps at ``tm_ready``).

``make power-groups`` summed the power of each instance from the release run of section 6 (the workload at TT):

==============  =========  ========  =========  =======  ========  ======
Group           Instances  Internal  Switching  Leakage  Total mW  Share
==============  =========  ========  =========  =======  ========  ======
Macros          16         51.752    0.304      2.062    54.119    26.9%
Macro access    16         n/a       n/a        n/a      40.000    19.9%
Clock tree      3,808      16.302    15.238     0.014    31.554    15.7%
Registers       28,167     45.337    6.551      0.076    51.964    25.9%
Logic           237,895    8.174     14.961     0.041    23.177    11.5%
Sum             269,886    121.566   37.054     2.193    200.813   100.0%
==============  =========  ========  =========  =======  ========  ======

The groups sum to sign-off's total of 200.813 mW. The logic group counts 160,504 fill, decap and tap cells
without power.

``make test-power-groups`` then failed on one of its six planted faults: ``doubled_row`` doubled the figures of
the table's first row, which in this run is an ``INVx1`` of 0.24 nW, under the grouping's tolerance of 1 nW, so the
grouping passed. The grouping's tolerance is as intended; the planted fault was too small to judge it. Commit
d12bd8e plants the fault on the row with the largest total instead (3.5 mW here), and the test then caught all six
faults on the same table.

8 What was run and what was not
===============================

``.ci/run`` passed on a fresh clone of commit eba79b9 (commit 4b2cfec and runs/signoff.csv) with an empty HOME
(22 min, no failing step), beside the release run.

The scan input legs' figures of section 1 on the extracted layout come from a session of the project's own (the
final database and its SPEF at both corners, the ``shift`` constraints, the ECO's library copies), not from a
check of ``signoff``. The layout picture runs/r19_layout.png (also runs/layout.png) was drawn from build B's final
database, which equals A's, by the two commands of ``make layout-image IMAGE_STAGE=final``.

Not run or not measured in this run:

- The ECO's second round (buffers and sizes with a detailed route) was not needed and did not run. Its stop on
  ``DRT-1231`` and its worse hold on its own estimate, seen on run 18's layout, are not fixed.
- The worst arcs table of the integration notes (section 8.2) was not drawn again from run 19's models, and the
  offset at FF of the resolved constraint files' reference register (3.3 ps on run 17's layout) was not measured
  on run 19's.
- Why build A's detailed route took 46 min alone where run 18's build C took 35 min was not traced.
- How much each register group adds to the clock spread at SS (62.1 ps) was not traced.
- The route memory aim of about 40 GB was not met (section 4), also not with the allocator setting of the trial.

The margins of release 1.1 are +12.1 ps of setup at SS, +2.0 ps of hold at FF (the ECO flavour round's aim) and
64.3 ps of slew.
