==========================================================================
Run 21: hold cells by cause, delay cells for hold, and the static drop
==========================================================================

This run classes the hold cells of release 1.2 (run 20) by cause, traces the static drop that release 1.2 raised,
tries two changes of the hold repair and one of the power grid on run 20's databases, and builds the result as a
candidate (build A) from synthesis through detailed routing, the ECO and the sign-off run, which passed. It is
not a release:
no second build and no release run were made, and the clock tree's spread is not yet narrowed. Every figure below
was read off the files named with it; times are those of this machine with other runs beside them.

1 Hold cells of run 20, classed by cause
========================================

``make hold-classes`` (scripts/hold_classes.tcl and scripts/hold_classes.py, new) reads a stage database with both
corners, propagated clocks and the placement estimate, as the flow's hold repair sees it, with ``test_scan_en``
freed as in that repair. It follows each hold cell forward through hold cells, buffers and inverters to the first
other pin (in name order), and reports the worst FF hold path into that endpoint, or through the last hold cell of
a chain that ends at a logic gate. On run 20's clock tree database (build A of run 20, ``cts.odb``) it found all
8,859 hold cells (all ``BUFx2_ASAP7_75t_R``) on 5,427 reported paths, none left out. It stops on a missing file, an
unread path or a hold cell on no reported path, as tried once each (a folder without files; a truncated path
file; a missing database for ``make hold-classes`` and ``make grid-trial``).

The terms are means over the paths of each class, at FF, in ps. Skew is the capture register's late clock arrival
minus the launch register's early one, both derated (0.95 early, 1.05 late); CRPR is the reconvergence credit of
their common clock path; Data is the data path without the hold cells.

============================================  =====  =====  =====  =====  ====  ========  =====  ====  =======
Class (first endpoint behind the cells)       Cells  Paths  Skew   CRPR   Unc.  Lib hold  ClkQ   Data  Cells'
                                                                                                        delay
============================================  =====  =====  =====  =====  ====  ========  =====  ====  =======
Scan shift (SI pins)                          718    609    36.7   -18.4  8.0   7.4       29.7   0.2   18.0
Upstream delay line                           2,092  767    32.4   -6.2   8.0   5.8       20.3   2.1   33.8
Macro inputs                                  1,462  1,443  33.5   -19.5  8.0   50.0      32.0   9.5   41.8
Register inputs, input port paths included    1,725  822    20.5   -3.8   8.0   5.6       17.0   1.4   26.0
Through logic                                 2,862  1,780  32.4   -19.6  8.0   48.8      32.1   10.8  37.9
Total                                         8,859
============================================  =====  =====  =====  =====  ====  ========  =====  ====  =======

Of the 2,862 cells in front of logic, 2,786 stand before an ``AOI21x1``, the test multiplexer in front of a
macro input, and their paths end at the macros (library hold 48.8 ps on average: the macros want 50 ps). With the
macro inputs themselves, 4,324 cells (49%) serve the macros' 50 ps of hold. The repair walks each path from its
start and places its buffer at the first driver whose loads miss hold, so the cells gather behind the launching
registers, on both inputs of each test multiplexer, and a second cell often follows at the macro pin.

Where the launch and capture clock paths part, counted in hold cells: H-tree level 2 2,094, level 3 1,526, level 0
1,414 (of them 1,286 on the ``tm_data`` input paths, whose budget counts from the reference register), slew-split
buffers 1,262, level 4 1,021, level 1 811, level 7 561, balance buffers 170. Levels 0 to 4 take 6,866 cells (78%):
most paths part high in a tree 13 to 14 cells deep, so 150 to 200 ps of each clock path is not shared and the
derate alone puts 15 to 20 ps between launch and capture. Capture minus launch was 30 to 40 ps for 3,692 cells and
10 to 30 ps for 4,011.

Samples (the median path of each class by skew; times in ps at FF; uncertainty 8.0 in each):

- Scan shift, ``u_config.word_data[2]`` to ``u_dn_front.u_parse.stage_data[0][191]``, parted at
  ``clock_slew_buffer_15``: launch 213.2, capture 250.4, CRPR -22.4, library hold 6.6, clock to output 29.0, data
  0.0, one cell of 14.4, slack 14.0.
- Delay line (its port leg), ``mrx_data[439]`` to ``u_upstream.stage_data[439]``, parted at ``clkbuf_3_4_0_clk``:
  launch 224.1, capture 253.9, CRPR 0.0, library hold 5.0, port buffer 11.5, data 0.3, four cells of 49.7 in all,
  slack 18.6.
- Macro inputs, ``clamp_ram_wd[91]`` to ``u_clamp_ram_1``, parted at ``clock_slew_buffer_31``: launch 213.4,
  capture 247.1, CRPR -22.3, library hold 50.0, clock to output 31.4, data 6.4, three cells of 43.5, slack 11.8.
- Register inputs (a port), ``tm_data[183]`` to ``u_dn_front.u_capture.capture_data[183]``, parted at
  ``clkbuf_0_clk``: launch 223.8, capture 237.2, CRPR 0.0, library hold 5.6, port buffer 11.5, data 0.2, three
  cells of 39.7, slack 24.4.
- Through logic, ``session_ram_wd[9]`` to ``u_session_ram_0``, parted at ``clkbuf_3_2_0_clk``: launch 212.2,
  capture 237.1, CRPR -17.3, library hold 50.0, clock to output 32.6, data 27.9, one cell of 14.8, slack 9.7.

For input ports the launch is the port's budget (the reference register's arrival), with no reconvergence credit. The class that accounts for most cells is the macros' (macro inputs with
the logic in front of them), and the tree level is H-tree level 2.

On run 20's final layout with its SPEF, the registers outside the ``tm_*`` capture group (1,617 registers under
``u_dn_front.u_capture``) arrive between 366.7 and 419.6 ps at SS (52.9 ps; 1st to 99th percentile 378.0 to
411.8), the capture group between 357.5 and 400.1 ps. The registers of one leaf net lie within 1.2 ps of each
other on average: the spread lies between leaf nets. The earliest leaves drive one to seven registers; the latest
are clock gate clones with 16 registers.

2 Static drop of the sparser rail cuts
======================================

Where: on both nets the worst points of run 20 lie at x = 89.3 to 91.2 um, y = 31.6 to 35.4 um, under a cluster of
clock buffers (``clkbuf_7_4_0_clk``, ``clkbuf_7_6_0_clk``, ``clock_slew_buffer_1``, ``_41``, ``_775`` and
``clkload3``, four ``BUFx12f``, a ``BUFx16f`` and an ``INVx13``) at the west end of rows beside
``u_buffer_ram_2``. The rows start at 89.25 um (macro edge 87.25 um plus the 2 um halo). The M5 straps of both nets
there lie at 88.80 to 89.11 um and miss the rails by 0.14 um, so those rails meet their next straps at 94.20
(``VSS``) and 94.39 um (``VDD``). Between runs 19 and 20 the drop there rose by 0.7 to 2.1 mV (run 19 and 20
voltage files, same instances), while over the whole block it rose by 0.09 mV on average. The current runs along
the M1 and M2 rails to the strap and up the V2 to V4 stack; the largest V1 cut current was 32 uA (0.55 mV across
its 17.2 ohm) in run 20 against 24 uA in run 19.

Trials: ``make grid-trial`` (scripts/grid_trial.tcl, new) removes the supply wires and pins of run 20's final
database, builds the grid of flow/pdn_grid.tcl again with the settings given, and writes a database that serves
the drop analysis only (new straps may cross signal wires). Each was judged by ``signoff run
signoff/chilaw_mtu.toml --only ir`` in a checkout of 40bacf6 whose build folder held the trial database, with run 20's
netlist and power.

========================================  ============  =============  ====================
Grid                                      V1 cuts       Drop VDD, VSS  Judged
========================================  ============  =============  ====================
Run 20's, built again (0.54 um, M5 5.4)   277,902       1.70%, 1.69%   equal to run 20
V1 every 0.108 um, M5 5.4                 1,384,040     1.71%, 1.69%
V1 every 0.054 um, M5 5.4                 2,766,308     1.59%, 1.48%   run 19: 1.59%, 1.40%
V1 every 0.54 um, M5 every 2.7 um         277,902       1.18%, 0.84%
========================================  ============  =============  ====================

Five times the cuts gave nothing, so the cut count is not what the drop follows at this spot; ten times gave back
VDD's 0.11 points and part of VSS's, for ten times the router's V1 shapes. Halving the M5 pitch halves the rail run
to a strap everywhere and puts a strap 2.4 um from the cluster: 1.18% and 0.84%, below release 1.1's 1.59% and
1.40%, with the cuts of release 1.2. Commit 8b82198 sets ``PDN_M5_PITCH`` to 2.7 um. The trace did not find why
0.054 um and 0.108 um differ by more than the cut resistance explains.

3 Hold repair with delay cells
==============================

Section 1 calls for more delay per cell (1.6 ``BUFx2`` per path, 14 ps each) and for one cell at each macro input
in place of cells on both inputs of its test multiplexer. Commit 8b82198:

- lifts the platform's bar on ``*xp*`` cells for the ``HB*xp67`` delay cells during hold repair only; the repair
  then picks ``HB4xp67_ASAP7_75t_R`` (35 ps at FF, 2.4 times a ``BUFx2`` for 1.4 times its area), and a second pass
  with plain buffers takes what the first leaves for lack of setup room (it found nothing in this run);
- gives each macro input with an FF hold slack under the margin one ``HB4xp67`` at its pin first (``hold_macro_*``),
  before ``repair_timing``, in rounds until none is left, skipping pins with less than 100 ps of setup slack.

On run 20's placed database (trial, clock tree stage, 8 threads) and in build A:

=======================================  ===============  ================
Clock tree stage                         Run 20           Commit 8b82198
=======================================  ===============  ================
Hold cells                               8,859            3,976 (1,726 at
                                                          macro inputs)
Scan shift / delay line / macro / reg.   718 / 2,092 /    615 / 764 /
/ through logic                          1,462 / 1,725 /  1,726 / 822 / 49
                                         2,862
Cells (with repair buffers)              108,259          103,376
Cell area                                17,590.7 um2     17,350.7 um2
Worst setup, SS (estimate)               -1.0 ps          +0.8 ps
Worst hold, FF (estimate)                +3.8 ps          +3.6 ps
=======================================  ===============  ================

Every class now takes one cell per path. The cells overshoot: the repaired paths end with 24 to 44 ps of hold slack
on average. The parting levels are unchanged (H-tree level 2 726 cells, slew-split buffers 719, level 0 667).

4 Leaf trim of the clock tree (trial, off)
==========================================

Commit 763c465 adds ``CLOCK_LEAF_TRIM`` (off): the registers of leaf nets with at most three of them move to the
nearest leaf net of the same clock gate (or of the ungated leaf buffers) within 40 um that holds fewer than 18,
emptied leaf cells go, and leaf cells more than 8 ps behind the median leaf are sized up, in up to three rounds.
On run 20's placed database with the hold repair of section 3 (clock tree stage, 4 threads): 370 registers moved,
232 clock cells removed, 125 leaf cells sized up; the estimated SS spread outside the capture group went from 43.3
to 39.6 ps (371.9-415.2 to 374.1-413.8 ps), hold cells 3,976 to 3,902, worst setup +0.8 to -1.6 ps. The final
layout adds about 10 ps to the estimate (run 20: 43.3 at the tree, 52.9 on the SPEF), so this alone cannot reach
35 ps; it was not routed and stays off. The remaining spread is between branches of the tree, which the balance
buffers (about 26 ps a step at SS, applied 13 ps early or more) settle only coarsely.

5 Candidate build A
===================

A fresh clone of 8b82198 with an empty build folder ran ``make signoff SIGNOFF_JOBS=10`` from 10:20. The global
route stage stopped at once: ``delay_macro_inputs`` read the numbers back from the names of the clock tree stage's
delay cells, and ``insert_buffer`` appends a number of its own (``hold_macro_08863``). Commit 69c5a06 counts the
cells instead, which leaves the clock tree stage's names and result unchanged. The clone was moved to 69c5a06,
its stage stamps from synthesis to the clock tree were rewritten by ``make`` on the stamp files and the stage
databases touched in order, so that the run went on from global routing. An interrupted first try reran the
floorplan and scan stages (same scripts, so the same output, not checked here) before it was stopped. A second
build of the same commit was not made, so this run does not show the stages equal between builds.

=================================  =================  ================================
Figure                             Run 20 (rel. 1.2)  Run 21, build A (8b82198/69c5a06)
=================================  =================  ================================
Hold cells, clock tree stage       8,859              3,976
Hold cells, global route stage     52                 1 (1 at a macro input)
Global route: setup, TNS, hold     -8.6, -12.4, -0.6  -5.2, -18.8, -0.8
Global route overflow              0                  0
Cells at global route              109,366            104,500
Cell area at global route          17,908 um2         17,673 um2
Detailed route time, peak          44 to 52 min,      59.6 min (beside other runs),
                                   32.0 GB            32.5 GB, 0 markers
Extracted, before the ECO          +1.5 / -3.6 ps     -40.1 / -3.9 ps (setup at
(setup SS / hold FF)                                  ``buffer_ram_wd[904]/D``)
After the ECO (flavour swaps)      +12.2 / +2.0 ps    +3.3 / +2.1 ps (6 cells to SL for
                                                      setup, 39 for hold)
Worst slew after the ECO           255.7 ps           253.3 ps
Clock tree, SS: latency, spread    357.5-419.6,       348.3-411.0 ps, 62.7 ps
                                   62.1 ps
Clock tree, FF spread              40.8 ps            42.3 ps
=================================  =================  ================================

Setup at SS lost 35 ps more than in run 20 between the global route estimate and the extraction, at the write
data registers of the buffer memories, and the ECO's swaps left +3.3 ps: below the +12 ps of release 1.2. The
cause was not traced in this run; the denser M5 straps (which take M5 tracks over the memories' pin side) and the
delay cells' slower transitions are the first suspects. The sign-off run of ``make signoff`` (``signoff run signoff/chilaw_mtu.toml -j 10 --record``, from 14:40 to
15:14) ended in SIGNOFF PASS with 27 checks passed (the lock had nothing to compare in that clone):

=================================  =================  ================================
Sign-off figure                    Run 20 (rel. 1.2)  Run 21, build A
=================================  =================  ================================
Setup, SS / TT / FF                +12.2 ps / n/a /   +3.3 / +92.1 / +137.1 ps
                                   +140.1 ps
Hold, FF / TT / SS                 +2.0 / +7.8 /      +2.1 / +7.8 / +16.0 ps
                                   +15.8 ps
Static drop, VDD / VSS             1.70% / 1.69%      1.18% / 0.85%
Power (workload, TT)               200.8 mW           199.6 mW (clock 31.6, sequential
                                                      52.0, combinational 21.9, macros
                                                      94.1, leakage 2.2)
Wire                               894,869 um         884,184 um
Cell area                          17,908 um2         17,673 um2
Port-register skew, SS             31.6 ps            31.6 ps
Worst clock slew, TT               40.3 ps            39.8 ps
=================================  =================  ================================

The build's ``runs/signoff.csv`` line stays in its clone: this layout is a candidate, not a release.

6 Open after this run
=====================

- Section 2 of the job (clock spread at most 35 ps): not met; one trial (section 4), not routed.
- Setup after the ECO +3.3 ps in build A against +12.2 ps in release 1.2 (section 5), cause not traced.
- The power groups, the ECO's hold aim, the second build, the release run, the views and the model comparison
  were not done for this layout.
