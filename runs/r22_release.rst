==========================================================================
Run 22: clock tree trials, the ECO's setup aim, and a release candidate
==========================================================================

This run tries two more changes of the clock tree against the spread of candidate build A (run 21), raises the
ECO's setup aim, measures the ``tm_*`` capture group apart in the project's clock tree report, and builds commit
95ec61d twice from empty folders: build A by one ``make signoff``, build B to the GDS. Commit 95ec61d is commit
3fc2bc1, the flow of the trials' outcome, with the hold-cell line of ``make power-groups``, which no stage reads.
Build A's sign-off run passed, but the project's own clock tree check failed on 20 register clock pins over the
60 ps clock slew limit at SS, so build A is not a release and release 1.3 was not made; the cause and the change
of the tree stage that follows from it are in section 9. Every figure below was read off the files named with it; times are those of this machine with other runs beside them. Trials ran at 8 threads
on the stage databases of run 21's build A (``r21a``), in scratch folders outside the repository.

1 Where the spread comes from
=============================

Register clock arrivals at SS of run 21's build A, compared register by register between the extracted final
layout (its views' SPEF) and two estimates of the same tree, for the 26,550 registers outside
``u_dn_front.u_capture`` (a scratch script reading ``arrival_max_rise`` at each register clock pin):

==========================================  ===========  ===================  ================  ===========
Arrivals                                    Spread       1st to 99th pct.     Final minus       Correlation
                                                                              estimate, sd      with final
==========================================  ===========  ===================  ================  ===========
Clock tree stage, placement estimate        43.3 ps      387.8-409.8 ps       4.4 ps            0.77
Global route stage, routed estimate         47.2 ps      400.1-425.9 ps       3.4 ps            0.86
Extracted final layout                      53.1 ps      369.5-403.0 ps       (mean -15.6 and
                                                                              -28.7 ps)
==========================================  ===========  ===================  ================  ===========

The final layout does not add tails to the estimate; its whole body is wider (1st to 99th percentile 22.0 ps at
the tree, 33.5 ps extracted). By leaf net, the earliest registers of the final layout sit on leaves of one to seven
registers (357.9 to 363.7 ps, 16 to 19 ps earlier than the tree's estimate against 15.6 ps for all), and the
latest on clock gate clones with 16 registers, most of them already ``ICGx5``.

2 Clock tree trials
===================

Three attempts were made on the spread (the aim: at most 35 ps over the registers outside a purposeful group, at SS
on the extracted final layout). The tree stage's figures use the registers outside ``u_dn_front.u_capture``,
as in run 21.

==================================================  ==============  ============  ======================
Attempt                                             Tree stage,     Global route  Final, extracted
                                                    placement est.  estimate
==================================================  ==============  ============  ======================
Run 21's build A (no trim)                          43.3 ps         47.2 ps       53.1 ps (report: rest
                                                                                  51.7 ps)
1. Leaf trim: merge and speed-up (run 21, 763c465)  39.6 ps         42.9 ps       50.6 ps (report: rest;
                                                                                  build A, section 8)
2. 1 and a ``BUFx4`` before each leaf more than     47.3 ps         49.4 ps       not routed
   10 ps before the median (clock tree stage)
3. 1 and the trim again at global route (sizes for  39.6 ps         48.5 ps       not routed
   leaves 6 ps late, a ``BUFx4`` for leaves 20 ps
   early), commit 36b1523
==================================================  ==============  ============  ======================

- Attempt 2 put 72 delay buffers before early leaves in two rounds. Each moved its leaf by more than its lead:
  the late tail of that tree (411.8 to 419.2 ps) was leaves with a delay buffer in front (five of five looked
  up), and the hold cells stayed at 3,950.
- Attempt 3 sized up 195 leaf cells and put 14 delay buffers in front of leaves on the global route's estimate.
  The latest clones, already ``ICGx5``, came 7 to 10 ps later, because each larger cell loads the net that also
  drives its siblings; all registers moved 2.9 ps later on average (sd 1.8 ps). The resizer stopped on
  ``EST-0104`` (inconsistent parasitics state) after the trim's edits, both inside an incremental route and after
  a new route; a placement estimate before the new route cleared it (three trial sessions). Worst setup and hold
  of that global route stage: -4.1 and +1.4 ps (build A: -5.2 and -0.8 ps), 104,264 cells.
- The global route estimates were read by a scratch session that routed the stage database again: for build A
  and attempt 3 the global route stage's database (after its repairs), for attempts 1 and 2 the clock tree
  stage's database (before them).
- Attempts 2 and 3 are not in the flow (commit 3fc2bc1). Attempt 1 is on (``CLOCK_LEAF_TRIM = 1``).

3 The capture group, measured apart
===================================

The clock balance leaves the leaves and branches of the registers behind the ``tm_*`` input pins as the tree
builder made them (run 18), so those registers and the others on their leaf nets arrive ahead of the rest on
purpose. The project's clock tree report (``make clock-tree``) now reports them apart (``capture_skew_ps``,
``capture_latency_*``) from every other register (``rest_skew_ps``), and fails if it finds none. On run 21's
build A at SS: rest 51.7 ps, capture group 17.5 ps. The capture group is named in the specification's clock tree
section. The flow now finds those registers through hold cells as well (``port_capture_walk``); at the tree stage
it finds the same 534 as before. Its planted-fault tests (``test-clock-tree``) pass on run 21's final layout with
the changed report.

4 The ECO's setup aim
=====================

Run 21's build A lost 35 ps of setup more than run 20 between the global route estimate and the extraction (-40.1
ps at ``buffer_ram_wd[904]/D``), and its ECO round aimed at 3 ps only (``ECO_VT_SETUP_MARGIN``), so it signed off at
+3.3 ps. The cause of the loss was not traced. With the aim at 14 ps (the issue's +12 ps and 2 ps beside it), the
ECO stage on build A's routed database (trial, 27 min, 7.9 GB) swapped 12 cells to SL for setup (3 tried and
undone), 39 for hold and 19 slew drivers, and read +15.1 ps of setup at SS and +2.1 ps of hold at FF in every
mode. Commit 36b1523 sets it.

5 Candidate build of commit 95ec61d
===================================

An earlier build of commit 3fc2bc1 reached the ECO stage and was lost with its machine before its views and its
sign-off run; its figures up to the ECO equal those below. Commit 95ec61d is built here twice, each in a fresh
clone with an empty build folder (``build`` a link to an empty folder outside the clone): build A by one ``make
signoff SIGNOFF_JOBS=10``, build B by ``make grt`` beside it and ``make gds`` once build A's route had ended, so
that the two routes did not run together. The times are those of build A's files; build B ran beside it up to
the global route.

======================  ==========  ==========================================================================
Stage of build A        Ended       Figures
======================  ==========  ==========================================================================
Synthesis               20:13       started 20:11; the netlist equals run 20's (checksum in section 7)
Floorplan to placement  20:28
Clock tree              20:37       103,062 cells, 17,301.5 um2; setup -1.6 ps (one endpoint), hold +3.9 ps;
                                    3,902 hold cells; spread outside ``u_dn_front.u_capture`` 39.6 ps at SS
                                    on the placement estimate (374.1 to 413.8 ps)
Global route            20:51       104,182 cells, 17,626.5 um2; setup -4.4 ps (TNS -12.2 ps, 6 endpoints),
                                    hold +0.3 ps; overflow 0; 1,063,658 um of global route
Detailed route          21:51       52 min 48 s in the router at 12 threads, peak 32,455 MB, 0 violations
ECO                     22:23       extracted before the swaps: setup -7.0 ps at SS, hold -3.3 ps at FF,
                                    worst slew 301.7 ps at SS; 7 cells to SL for setup (+14.1 ps), 42 and
                                    44 for hold (+2.0 ps), 10 slew drivers to SL (no pin left over 256 ps);
                                    no wire touched
Final layout, GDS       22:26
Views                   22:44       18 files
Sign-off run, own       23:28       ``signoff run``: SIGNOFF PASS; own checks: clock tree FAIL (section 8)
checks
======================  ==========  ==========================================================================

The ECO read -3.3 ps of hold at FF on the extraction before its swaps, against -3.6 ps on run 20's layout, and
its hold swaps stopped at their aim of +2.0 ps. The new tree left no hold margin to spare on the routed layout,
so the ECO's hold aim stays at 2 ps; a higher aim was not tried in this run.

6 Hold cells of the release tree
================================

``make hold-classes`` on build A's clock tree database (``cts.odb``, equal in build B) found 3,902 hold cells on
3,898 FF hold paths, none left out: 44% of run 20's 8,859 and within the aim of at most 4,400. The repair now
takes ``HB4xp67`` delay cells, one at each macro input with a hold miss first (commit 8b82198), and the tree is
the leaf-trimmed one of section 2. The terms are means over the paths of each class at FF, in ps, as in run 21's
record (section 1); the cells' delay is that of the hold cells on the path.

============================================  =======  =======  =====  =====  ========  =====  ====  =======
Class (first endpoint behind the cells)       Run 20   Run 22   Skew   CRPR   Lib hold  ClkQ   Data  Cells'
                                              cells    cells                                         delay
============================================  =======  =======  =====  =====  ========  =====  ====  =======
Scan shift (SI pins)                          718      584      36.4   -18.1  6.4       30.4   0.1   46.3
Upstream delay line                           2,092    752      29.8   -5.9   5.3       20.2   2.7   40.4
Macro inputs                                  1,462    1,723    32.3   -19.8  50.0      32.5   14.1  60.6
Register inputs, input port paths included    1,725    808      17.1   -3.7   4.9       16.9   1.7   41.5
Through logic                                 2,862    35       41.5   -14.3  5.5       31.5   11.4  39.1
Total                                         8,859    3,902
============================================  =======  =======  =====  =====  ========  =====  ====  =======

The macros still take most cells (1,723, 44%), now at their pins rather than in front of the test multiplexers:
run 20's 2,786 cells before those multiplexers fell to none, since one delay cell at the macro pin serves both of
its inputs. The delay line fell from 2,092 to 752 cells and the register inputs from 1,725 to 808: one delay cell
does the work of two or three ``BUFx2``. Where the launch and capture clock paths part: H-tree level 1 965 (628
of them on the delay line), slew-split buffers 683 (496 at macros), level 0 655 (598 register inputs, the
``tm_data`` port legs), level 2 478, level 4 411, level 3 356, level 7 249, balance buffers 105. Levels 0 to 4 take
2,865 cells (73%; run 20: 78%), and H-tree level 1 is the level that accounts for most. Capture minus launch at
FF was 30 to 40 ps for 1,916 cells and under 30 ps for 1,506. The mean skew of each of the four large classes
lies within 3.4 ps of run 20's (scan 36.4 against 36.7 ps, delay line 29.8 against 32.4, macros 32.3 against
33.5, register inputs 17.1 against 20.5): the cells fell because each is a delay cell and each macro input takes
one at its pin in place of one on each multiplexer input, not because the tree's launch and capture paths part
later.

7 Second build
==============

Build B (``make grt``, then ``make gds`` from 21:52 to 23:34, ECO and GDS beside build A's views and sign-off
run) wrote the same databases as build A at every stage. ``make compare-builds`` in build A's clone, with build
B's ``make stage-checksums`` as ``OTHER_CHECKSUMS``, passed on every file; the checksums (sha256) are:

::

    synth/chilaw_mtu.v   637b654d5e57311069a4c0cab3e1bc65bb98203aecac2f42cb2cd5b1259a98e6
    floorplan.odb        e82c29984fa18978b921a8ba7e77aac6e8382f41bed59cb842ee43882b7df235
    scan.odb             b15ecebf7ef1d9332c8ae70a92494821954d3ede441bfd853c2029df8a2df913
    pdn.odb              4a99b9dfab2840bd25128bb4113259e2ff0e72c06ba6fa587b7d421aacf745c1
    global_place.odb     36a6a771d4bac405d4e5d81368f45f2d549272fa514b26d457d63648fb853a33
    scan_chains.odb      29ae091e1bc2bb84a013ce028d7f42878095dc9d68dc7d25237c7f5c98f22b46
    placed.odb           cbc87c1bbb7a046949885511e4f59c295737206b48f6be1d7b97feb972403e5c
    cts.odb              a5b791cf36e82100845744d1d0aff435e47ac5cff86fe32b65d4b5be9692450a
    grt.odb              14d59077655d38b373ace99c7dddc3ad1cf3f9ff25bd28d2b88926e6ab5ecb0e
    routed.odb           50485aa3a6c085fe0230e2ffaee822299e8d3f0208a4fb3280cd5404f7e8b84d
    eco_repaired_1.odb   66317e74ad9012b3102e89c50299d117cd5c40943b5ac475d8b300e26d11c311
    eco.odb              be91f3c7b4c3ff372fe4a59dfa32b2e9fd9aefecce4c4105fadd6398a3c70a37
    final.odb            be91f3c7b4c3ff372fe4a59dfa32b2e9fd9aefecce4c4105fadd6398a3c70a37
    final.def            54bf77d17c06eda3f798a36b7e941c6249af9905f4e3598de9bf7590dcde4144
    final.gds            7d66381ad8b4d32f85d3c60d44597cc4436390879c07a1035a500275f8d26230

The synthesis netlist, floorplan and scan databases equal run 20's; the power grid stage is the first that the
flow since release 1.2 changes (M5 straps every 2.7 um). No new step of this flow needed one thread to repeat:
the leaf trim and the delay-cell hold repair run in the tree stage at its 8 threads, and both builds wrote the
same tree.

8 Sign-off run and own checks of build A
========================================

``make signoff`` ran ``signoff run signoff/chilaw_mtu.toml -j 10 --record`` (22:45 to 23:28, 43 min) with an
empty signoff/pending, and it ended as below.

::

    SIGNOFF PASS chilaw_mtu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project's own checks ran beside it. The scan chains (16 chains of 1,760 to 1,761 flops, 28,167 scan flops,
none storing the inverse), the scan shift simulation, the four-state run and the target check passed, and every
planted fault of the four was caught. The clock tree check failed:

::

    func   slow  FAIL: 20 misses
    func   fast  PASS
    ...
    CLOCK TREE FAIL: 3 of 6 sessions

Twenty register clock pins see more than the 60 ps limit at SS in each mode, 60.0 to 64.2 ps; the worst at FF is
58.3 ps. ``make signoff`` therefore ended in an error, and build A is not a release: release 1.3 was not made in
this run. Sign-off's own ``clocks`` check judges clock slew at TT, where the worst pin read 59.3 ps, within its
limit; the project's check judges every mode and corner.

=================================  =====================  ======================================
Figure                             Run 20 (release 1.2)   Run 22, build A (not a release)
=================================  =====================  ======================================
Setup, SS / TT / FF                +12.2 / +99.3 /        +14.4 / +92.7 / +136.9 ps
                                   +140.1 ps
Hold, FF / TT / SS                 +2.0 / +7.8 /          +2.0 / +7.3 / +16.1 ps
                                   +15.8 ps
Worst slew, SS                     255.7 ps               253.9 ps
Worst capacitance, SS              14.3 fF                14.6 fF
Port-register skew, SS             31.6 ps (limit 41.65)  33.0 ps
Worst clock slew, TT (sign-off)    40.3 ps                59.3 ps
Worst clock slew, SS (own check)   56.9 ps                64.2 ps, 20 pins over 60 ps
Static drop, VDD / VSS             1.70% / 1.69%          1.18% / 0.85%
Power (workload, TT)               200.8 mW               198.5 mW
Wire                               894,869 um             884,173 um
Cell area                          17,908 um2             17,627 um2
Clock latency at SS, registers     357.5 to 419.6 ps      352.6 to 414.1 ps (61.6 ps)
                                   (62.1 ps)
Rest (outside the capture group)   not measured           50.6 ps (363.5 to 414.1 ps)
spread, SS
Capture group spread, SS           n/a                    16.7 ps (542 registers, 352.6 to
                                                          369.3 ps)
Clock spread, FF                   40.8 ps                41.5 ps (rest 36.6 ps)
Hold cells at the tree             8,859                  3,902
=================================  =====================  ======================================

The static drop is that of the M5 straps every 2.7 um (run 21, section 2): 1.18% on ``VDD`` at
``u_session_ram_0`` and 0.85% on ``VSS`` at ``place7115``, below release 1.1's 1.59% and 1.40%, with the
router's peak at 32.5 GB. Setup at SS holds +14.4 ps with the ECO's aim of 14 ps (section 4), and hold at FF the
ECO's +2.0 ps.

9 The clock slew misses
=======================

The twenty pins hang on two leaf nets. A scratch session read build A's final layout with its SPEF at SS, and
its clock tree database with the placement estimate:

==========================  =========================  =========  ==============  ==========  ==========  ==========
Leaf net                    Leaf cell                  Registers  Extent (um)     Tree stage  Driver      Worst pin,
                                                                                  estimate    output,     extracted
                                                                                              extracted
==========================  =========================  =========  ==============  ==========  ==========  ==========
``_139129__split11_clk``    ``ICGx4_ASAP7_75t_L``      18         5.0 x 36.7      59.8 ps     59.6 ps     61.2 ps
``clknet_leaf_590_clk``     ``BUFx12f_ASAP7_75t_L``    18         42.4 x 24.0     40.3 ps     33.8 ps     64.2 ps
==========================  =========================  =========  ==============  ==========  ==========  ==========

Both leaves carry 18 registers: the leaf merge (section 2, attempt 1) moves the registers of leaves of at most
three to the nearest leaf within 40 um that drives fewer than 18, so these two took registers from other
leaves. The clock gate clone already read 59.8 ps at the tree stage, because the clone sizing (52 ps) runs before
the merge and nothing sized it again; the buffer leaf read 40.3 ps there, and its merged registers lie so far
out that its routed wire adds 30 ps to a driver slew of 33.8 ps. In the same scratch session, swapping the two
leaf cells to SL gave 53.3 and 61.8 ps at the worst pins, and ``ICGx5`` and ``BUFx16f`` in SL 46.3 and 59.4 ps:
the clone can be mended in place, the buffer leaf only by a shorter wire.

The flow now (commit d06eadf) keeps each leaf within its own reach in the merge: a leaf takes a register only
if it lies no farther from the leaf cell than the leaf's own farthest register, and after the merge every leaf
cell whose registers read more than 52 ps at SS on the placement estimate takes the next size, in up to three
rounds (``size_slow_leaves``). On build A's placement (a copy of ``placed.odb``, in a scratch
folder) the changed tree stage moved 121 registers in the merge instead of 370 and removed 52 clock cells, sized
two leaf cells in its first round and none in its second, and left two clones at ``ICGx5`` over the target (52.7
and 53.3 ps). Its figures beside build A's:

====================================  ======================  ======================
Tree and global route stages          Build A (commit         Trial (commit d06eadf)
                                      95ec61d)
====================================  ======================  ======================
Registers moved by the merge          370                     121
Worst register clock pin, tree stage  63.2 ps (2 leaves over  52.8 ps (3 leaves over
estimate                              55 ps, 5 over 52)       52 ps, none over 53.3)
The two leaves of the misses          59.8 and 40.3 ps        19.7 and 12.6 ps at the
                                                              same registers
Hold cells at the tree                3,902                   3,954
Tree stage setup / hold               -1.6 / +3.9 ps          -1.4 / +3.7 ps
Global route setup / hold             -4.4 / +0.3 ps          -5.1 / +0.7 ps
Global route cells, area, overflow    104,182, 17,626.5 um2,  104,425, 17,667.0 um2,
                                      0                       0
====================================  ======================  ======================

The 20 registers of the misses sit on leaves that read 12.6 to 19.7 ps at the tree stage. The trial went on, in
the same scratch folder, through the route stage (at 8 threads: 44 min, peak 32,469 MB, 0 violations) and the
ECO stage (extracted before the swaps: setup -13.3 ps at SS, hold -3.5 ps at FF; 10 cells to SL for setup, 43 for
hold, 15 slew drivers; after: setup +14.7 ps, hold +2.0 ps; no wire touched). The project's clock tree report
then read the ECO database with the routed extraction (copied to a newer file, since the report refuses a SPEF
older than its database, and the ECO changed no wire), in ``func`` at SS and FF:

=====================================  ======================  ======================
Extracted, ``func``                    Build A (commit         Trial (commit d06eadf)
                                       95ec61d)
=====================================  ======================  ======================
Register latency, SS                   352.6 to 414.1 ps       353.9 to 409.9 ps
                                       (61.6 ps)               (56.0 ps)
Outside the capture group, SS          50.6 ps                 44.9 ps
Capture group, SS                      16.7 ps                 17.8 ps
Port registers, SS                     56.2 ps                 50.4 ps
Register spread, FF (rest)             41.5 ps (36.6 ps)       34.9 ps (29.7 ps)
Worst clock slew, SS                   64.2 ps, 20 pins over   61.7 ps, 9 pins over
Worst clock slew, FF                   58.3 ps                 39.1 ps
=====================================  ======================  ======================

The changed merge narrowed the spread outside the capture group by 5.7 ps and cleared both leaves of build A's
misses, but the report still fails at SS: nine registers of ``u_upstream.ahead_head`` read 60.2 to 61.7 ps on
the clone ``u_upstream.u_delay_line.g_stage[11].u_gate.u_cell_split11``, an ``ICGx5`` (the largest) with 16
registers over 18.5 x 20.5 um, which the tree stage already reported at 53.3 ps, over its 52 ps target, with no
larger size left (in build A it read 54.5 ps at the tree and stayed within 60 ps extracted). A clone at its
largest size over the target needs its group split, which the flow does not yet do; that is the next change, and
the trial's other figures stand only as a trial (one mode, no sign-off run).

10 Power by group
=================

``make power-groups`` on build A's sign-off run, beside run 20's (mW, workload at TT):

=================  ========  =================  ===========================================================
Group              Run 20    Run 22, build A    Change
=================  ========  =================  ===========================================================
Macros             54.119    54.119             none: the same reads and writes of the workload
Macro access       40.000    40.000             the configuration's fixed figure for each macro
Clock tree         31.554    30.497             -1.057: 3,573 clock cells; the leaf merge removed 232 clock
                                                cells at the tree (run 21, section 4)
Registers          51.964    51.991             +0.027: the same 28,167 flops and clock gates
Logic              23.177    21.884             -1.293, of which hold cells -1.438
 of it hold cells  2.205     0.767              3,909 cells against 8,873: ``HB4xp67`` delay cells in
                   (8,873)   (3,909)            place of strings of ``BUFx2``
Total              200.813   198.491            -2.322
=================  ========  =================  ===========================================================

The groups sum to sign-off's total within 1e-6 mW. The aim of below 195 mW is missed by 3.5 mW: the macros and
their access take 94.1 mW that the workload fixes, the registers 52.0 mW, and the clock tree 30.5 mW, of which
the leaf cells and clones carry most; the hold cells, the part this job could recover, now take 0.77 mW. No
change of the synthesis clock gating was made, so the gating settings stay as they were (threshold of 16 flops,
ungated port registers).

11 What was run and what was not
================================

- CI: ``.ci/run`` passed on a fresh clone of commit 95ec61d with an empty HOME (exit 0, 21:09 to 21:38); the
  closing note gives its result on the landing commit.
- Not run on build A, because it is not a release: ``signoff run --release``, ``make compare-model``, ``make
  model-arcs`` and ``make ref-offset``. The views were built by ``make signoff`` (18 files) and are not handed off.
- The changed tree (commit d06eadf) was routed and repaired once in a scratch folder from build A's placement and
  read by the clock tree report in ``func`` only; it had no sign-off run and no second build.
- A higher hold aim for the ECO was not tried (section 5).
- The layout picture runs/r22_layout.png is build A's final layout, drawn by the two commands of ``make
  layout-image IMAGE_STAGE=final`` in a scratch folder; runs/layout.png stays release 1.2's.

Open after this run: release 1.3 (the own clock tree check still fails at SS on the changed tree, 61.7 ps on one
``ICGx5`` clone; a clone over the target at its largest size is not yet split), the spread aim of at most 35 ps
outside the capture group (build A: 50.6 ps at SS; the changed tree: 44.9 ps), and power below 195 mW (build A:
198.5 mW).
