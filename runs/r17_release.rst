============================================================
Run 17: release 1.0, one make signoff from an empty folder
============================================================

Run 17 is one ``make signoff SIGNOFF_JOBS=10`` of commit e93bfc1, started in a fresh clone of that commit whose
``build`` link pointed at a new, empty folder. Every stage, from synthesis to the views and the sign-off run, ran
from that commit's scripts in that one call, on 8 threads (12 for detailed routing). Commit e93bfc1 differs from
the scripts of run 16 (commit dafdd02 and its record 3950542) only in ``flow/config.mk``, which lost the unused
``ECO_SETUP_MARGIN := 5`` (the Makefile's 15 always overrode it), and in a comment of the Makefile; config.mk enters every stage's stamp, so no
stage could be taken from an earlier run. A CI run (``.ci/run`` on a fresh clone of the same commit, empty HOME)
shared the machine from synthesis to the clock tree and passed (exit 0 after 32 minutes). The call took 3 h 34 min
(06:42 to 10:16 by the logs' times): synthesis 2 min, floorplan to detailed placement 26 min, clock tree 9 min,
global route 19 min, detailed route 72 min, ECO stage 24 min, final layout, GDS and views 13 min, and the
sign-off run with the own checks beside it 48 min.

1 Synthesis to global route
===========================

Synthesis wrote the same netlist as run 15, byte for byte (88,296 logic cells, 28,167 flops, 147 clock gates),
and the logs of floorplan, scan insertion, power grid and scan stitching equal run 15's but for run
times and memory. Detailed placement
differs from run 15 in the last digit: it mirrored 39,615 instances where run 15 mirrored 39,616, and its
wirelength differs by 0.1 um. Global placement therefore does not repeat exactly at 8 threads (its own log of
run 15 was overwritten by a later call and cannot be compared), and run 17 is a layout of its own, close to
run 15's, not a copy of it.

=============================  ==================  ==================
Figure                         Run 15              Run 17
=============================  ==================  ==================
Detailed placement, cells      95,307              95,307
Detailed placement, setup      +4.3 ps             +4.3 ps
Detailed placement, hold       +4.6 ps             +4.6 ps
Clock tree, cells              108,776             108,776
Clock tree, setup and hold     +1.6 ps, +3.1 ps    +1.6 ps, +3.1 ps
Clock tree, hold buffers       9,070               9,070
Global route, cells            109,925             109,937
Global route, setup (SS)       -25.4 ps            -24.4 ps
Global route, TNS              -351.7 ps           -276.5 ps
Global route, hold (FF)        +0.3 ps             +0.6 ps
Global route, overflow         0                   0
Cell area at global route      17,978.0 um2        17,981.8 um2
=============================  ==================  ==================

The tree split the 147 gates into 1,412 clones in place of 652 leaf buffers, and the chain reorder cut leaf
crossings from 19,680 to 2,948, as in run 15.

2 Detailed route
================

The router cleared its markers in seven iterations (41,567, 6,336, 4,624, 182, 7, 1, 0) in 1 h 4 min on 12
threads, with 972,544 um of wire and 1,220,273 vias (run 15: six iterations, 972,185 um, 1,219,998 vias). It
reported a peak of 47.6 GB; the machine's memory in use, sampled every 20 s, peaked at 48.2 GB.

3 ECO stage
===========

The ECO stage extracted the routed database with the sign-off rules and timed each mode and corner in a session
of its own. Its first round swapped threshold voltage flavours alone (runs/r16_eco_swaps.rst, section 4), met
every mode, and no second round ran. No cell moved, no net lost its wires, and no route ran.

- Setup, functional mode: 36 cells to SL (10 more tried and undone), -20.5 ps to +3.1 ps on the round's own
  extraction.
- Hold, functional mode: 67 cells swapped, three of them clock gate clones (``_139022__split1``,
  ``_139024__split3``, ``_139106__split0``) to SL, the others to R, with 10 tried and undone; -6.4 ps to
  +0.7 ps. The shift mode then swapped 2 more cells, one of them the clock gate clone ``_139123__split2`` to SL,
  which brought every mode to +2.0 ps.
- Slew: no pin over the limit, so no swap.
- The mbist mode swapped 2 more cells to SL for setup.

=====  ======  ================  ================  ===========
Mode   Corner  Setup ps          Hold ps           Slew misses
=====  ======  ================  ================  ===========
func   SS      -21.0 -> +3.0     +15.3 -> +18.0    0 -> 0
func   TT      +69.7 -> +85.5    +4.2 -> +8.3      0 -> 0
func   FF      +120.0 -> +129.3  -6.4 -> +2.0      0 -> 0
shift  SS      +278.1 -> +278.1  +15.3 -> +18.0    0 -> 0
shift  TT      +322.9 -> +322.9  +4.2 -> +8.3      0 -> 0
shift  FF      +347.0 -> +347.0  -6.4 -> +2.0      0 -> 0
mbist  SS      -21.0 -> +3.0     +15.3 -> +18.0    0 -> 0
mbist  TT      +69.7 -> +85.5    +4.2 -> +8.3      0 -> 0
mbist  FF      +120.0 -> +129.3  -6.4 -> +2.0      0 -> 0
=====  ======  ================  ================  ===========

The routed layout of run 17 thus started with 7 ps less setup miss than run 15's (-21.0 against -27.8 ps), no
slew miss against six, and 1.8 ps more hold miss (-6.4 against -4.6 ps).

The ECO database against the routed one (each cell's master, read in a session of its own) shows 107 swaps and
153,680 fill cells, and no other change:

==========================  =====  ===========================================================
From, to                    Cells  Of which
==========================  =====  ===========================================================
L to R                      65     60 scan flops (registers of hold paths), 5 others
L to SL                     31     4 clock gate clones, 1 scan flop, 26 others
R to SL                     11     all combinational or buffers
==========================  =====  ===========================================================

Sign-off later read +4.2 ps of setup and +2.0 ps of hold on this layout (section 5), above the ECO stage's
+3.0 ps and equal to its +2.0 ps.

4 Final layout and views
========================

The finish stage, the GDS and ``make views`` ran on the ECO database. Every driver with a load is annotated in
the SPEF (138 drivers have no load); the pin order view has 1,060 pins on the north edge (M5 531, M7 529), 1,047 on
the south edge (M5 524, M7 523) and 39 on the west edge (M4 5, M6 34); the constraints of the three modes, the
timing models at SS and FF (each in a session of its own) and the scan chain definitions were written, 11 views in
all. The layout picture (runs/layout.png, drawn from the final layout by ``flow/layout_image.tcl`` and
``flow/layout_image.py``, the two commands of ``make layout-image IMAGE_STAGE=final``) differs from run 16's,
since the placement differs.

5 Sign-off run of make signoff
==============================

``make signoff`` ran the whole ``signoff run signoff/chilaw_mtu.toml -j 10 --record`` with an empty
signoff/pending. It took about 48 min and ended as below.

::

    SIGNOFF PASS chilaw_mtu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The ``lock`` check had nothing to compare in the fresh clone's folder, where the locked limits are not
present beside the project; it passed in the release run of section 6, started from the project's own checkout
at the same scripts. ``--record`` wrote the run's 17 main figures to runs/signoff.csv, which commit 249d482 holds. The
table below sets the run's figures beside run 16's and the ECO stage's own.

=============================  =====================  =====================  =========================
Figure                         Run 16 (sign-off)      Run 17 (sign-off)      Run 17 (ECO stage)
=============================  =====================  =====================  =========================
Setup, SS                      +2.5 ps                +4.2 ps                +3.0 ps
Setup, TT                      +86.2 ps               +86.1 ps               +85.5 ps
Setup, FF                      n/a                    +129.4 ps              +129.3 ps
Hold, FF                       +1.2 ps                +2.0 ps                +2.0 ps
Hold, TT                       +6.7 ps                +8.3 ps                +8.3 ps
Hold, SS                       +14.6 ps               +18.0 ps               +18.0 ps
Worst slew, SS                 306.2 ps               319.8 ps (none over)   none over the limit
Worst capacitance, SS          n/a                    13.9 fF of 23.04 fF    n/a
IR drop, VDD and VSS           1.58% and 1.39%        1.59% and 1.40%        n/a
Power (workload, TT)           202.6 mW               202.7 mW               n/a
Wire                           972,185 um             972,545 um             n/a
Cell area                      17,978 um2             17,982 um2             n/a
=============================  =====================  =====================  =========================

The worst setup path is ``tm_data[291]`` into ``u_dn_front.u_capture.capture_data[291]``, the port budget of the
downstream input as in run 15; the worst hold path at FF ends at ``buffer_write_data[445]`` from
``u_dn_front.u_assemble.stage_header_bytes[0][605]``. The worst slew, 319.8 ps at ``cls_data[403]$_DFF_P_/SI``,
lies 0.2 ps under the 320 ps limit. The flavour round swaps slew drivers only for pins over the limit, and the
stage's own table prints the worst slew among such pins only (0.0 where there are none), so the stage did not
show how near this pin was. The worst IR drop lies at ``clkload3`` (89.8, 34.8 um) on ``VDD`` and at
``_099623_`` (89.5, 35.1 um) on ``VSS``. The clocks check read a port-register skew of 17.4 ps at SS (limit
41.65 ps) and a worst clock slew of 39.7 ps at TT. The ``drc`` check ran the deck on 128 of the die's 638 windows
(its note); ``lvs`` traced metal and vias to the cells' pins (the kit has no LVS deck), with the macros as
black boxes.

6 Release run
=============

With the build folder of run 17 linked into the project's checkout at commit 249d482 (commit e93bfc1 and the
record of section 5), ``signoff run signoff/chilaw_mtu.toml --release -j 14`` ran every check again, now with
the locked limits beside the project.

It took 42 min (10:16 to about 10:58 by the run's check times) and ended as below.

::

    SIGNOFF PASS chilaw_mtu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release run with nothing left out. The 29 passed checks are lock (the project's
copies equal the locked limits), size, structure, placement, design, grid, bench, crossings, equiv, coverage,
macros, lvs, parasitics, electrical, corners, slack, gatesim, power, mutants, drc, rtl, ir, routing, exceptions,
clocks, constrained, sdc, goals and record (19 figures within 2% of runs/signoff.csv). The five not applicable
are frozen (nothing frozen), antenna (the kit has no antenna rules), rebuilt (no committed view is listed),
levels (no hardened block) and faults (no planted fault is listed for sign-off). Every figure equals that of
section 5. This is release 1.0 of the block: the layout of run 17, built by commit e93bfc1, judged at commit
249d482.

7 Own checks
============

``make signoff`` ran the project's own checks and their planted-fault tests on the final layout.

==================  ==========================================================================================
Check               Result
==================  ==========================================================================================
Scan chains         16 chains of 1,760 to 1,761 flops, 28,167 scan flops, none storing the inverse
Scan shift          16 chains, 1,825 shift edges, polarity checked at 13,818 register nets
Four-state          12 control outputs known after a 4-cycle reset, 48 idle and 64 traffic cycles
Clock tree          54.9 ps worst clock slew at SS (limit 60), no pin over, every mode
Targets             88,296 logic cells, start utilization 51.96%, die aspect 1.300, core aspect 1.306,
                    SLVT 2.40%, 112,669 signal nets with wires and none without, M1 to M7 signals,
                    pins on their planned edges and layers
Planted faults      every planted fault caught (scan chains, scan shift, four-state, clock tree, targets)
==================  ==========================================================================================

The clock tree report on the extracted final layout:

=====  ======  ================  =========  =================  ==================  ===============
Mode   Corner  Worst slew (ps)   Pins over  Latency (ps)       Skew, registers     Skew, port regs
=====  ======  ================  =========  =================  ==================  ===============
all    SS      54.9              0          369.9 to 420.0     50.1 ps             34.7 ps
all    FF      37.6              0          234.4 to 264.8     30.4 ps             23.0 ps
=====  ======  ================  =========  =================  ==================  ===============

The range at SS is 2.0 ps wider than run 16's (48.1 ps). Its cause was not traced; the placement differs
slightly, and the ECO swapped four clock gate clones to SL where run 16 swapped three. The plan's aim of about 30 ps at SS is still not met; which groups set the range
on extracted wires was not traced (run 14 and run 15 records).

8 Timing model and power by group
=================================

``make compare-model`` (commit 249d482, whose flow scripts are e93bfc1's) timed the 59 ports of the final layout
(every single-bit port of each interface and the lowest, middle and highest bit of each bus) once on the block,
with its SPEF, and once on its Liberty model, one corner per session, with the same constraints and without
derates. A selection of the 236 figures of each corner (ps, against the ``clk`` pin):

====================  =====================  ==========  ==========  ==========  ==========
Port                  Figure                 Block SS    Model SS    Block FF    Model FF
====================  =====================  ==========  ==========  ==========  ==========
``tm_valid``          setup, rising data     -214.09     -214.09     -155.55     -155.55
``tm_valid``          hold, rising data      250.44      250.44      172.50      172.50
``tm_ready``          latest output, rising  490.24      490.24      297.01      297.01
``tm_ready``          earliest output        465.45      490.24      284.38      297.01
``cls_data[0]``       earliest output        436.45      462.33      271.62      285.01
``mrx_data[0]``       hold, rising data      234.30      234.30      169.58      169.58
``test_bist_done``    earliest output        584.25      610.34      355.52      369.52
====================  =====================  ==========  ==========  ==========  ==========

The 174 figures of setup, hold and the latest clock to output agree exactly at both corners. The 62 figures of
the earliest clock to output lie 20.3 to 28.4 ps (SS) and 11.1 to 15.2 ps (FF) below the model's only arc, which
is written from the latest arrival, so the check failed on them at each corner (``FLOW FAIL: 62 of 236 model
figures ... more than 5 ps off``), as in run 15 (20.3 to 28.4 ps and 10.9 to 14.8 ps). This is the known limit
of the integration notes (a chip-top hold check on a block output that reads the FF model is optimistic by up to
15.2 ps); no fix was tried. The worst arcs of each interface in the integration notes come from these models.

``make power-groups`` summed the power of each instance from the sign-off run of section 5 (the workload at TT):

==============  =========  ========  =========  =======  ========  ======
Group           Instances  Internal  Switching  Leakage  Total mW  Share
==============  =========  ========  =========  =======  ========  ======
Macros          16         51.752    0.304      2.062    54.119    26.7%
Macro access    16         n/a       n/a        n/a      40.000    19.7%
Clock tree      3,818      16.360    15.355     0.014    31.729    15.7%
Registers       28,167     45.335    7.395      0.075    52.806    26.1%
Logic           238,143    8.436     15.517     0.043    23.996    11.8%
Sum             270,144    121.884   38.572     2.194    202.650   100.0%
==============  =========  ========  =========  =======  ========  ======

The groups sum to sign-off's total of 202.650 mW. The logic group counts 160,191 fill, decap and tap cells
without power. The macro access power is the configuration's assumed 2 mW or 4 mW a macro (power.macro_mw).

9 Open
======

- Margins at sign-off are small: +4.2 ps of setup, +2.0 ps of hold at FF, and 0.2 ps of slew at one scan input.
  The flavour round aims at 3 ps and 2 ps on its extraction and repairs slew only above the limit, and the macros
  have typical views only.
- The ECO stage's table gives the worst slew among pins over the limit only, so it cannot show a pin just under
  it.
- Global placement did not repeat run 15's result exactly at the same thread count (section 1), so a rebuild of
  the same commit can differ slightly from this run, and its margins with it.
- The full-repair round with a detailed route (used only when the flavour round leaves a miss) can stop on
  ``DRT-1231`` at pins of kept nets; each retry in a fresh session gets past its stop, at 13 to 43 min each.
- The clock tree's spread at SS is 50.1 ps against the plan's aim of about 30 ps.
- Detailed routing peaked at 47.6 GB on the 48 GB machine.
