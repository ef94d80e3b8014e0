==============================================
Run 15: release run of the clock-gated netlist
==============================================

Run 15 built the block from an empty build folder with ``make signoff``, on 8 threads (12 for detailed routing).
A CI run shared the machine during synthesis to the clock tree and another during the ECO's route, which changes
run times but not results at a pinned thread count. Synthesis to detailed routing ran from a clean clone
of commit b146452. The ECO stage of that commit stopped (section 5). Its fix changed only ``flow/eco.tcl``, and
``make signoff`` of commit cadbbae was then run in the same build folder. The content stamps of every stage up to
detailed routing matched those of b146452 byte for byte, so make redid the ECO stage and everything after it and
took the earlier databases as they were. The run is therefore not one ``make signoff`` of one commit from an empty
folder, although no stage ran from scripts that differ from those of cadbbae.

1 Synthesis and floorplan
=========================

Synthesis (``flow/synth_gated.tcl``) and the floorplan gave the figures below. Every flop stores its register
value, with an inverter behind its ``QN`` (``flop_polarity.txt``: ``stored_inverse 0``).

=============================  ====================
Figure                         Run 15
=============================  ====================
Logic cells (no buffers)       88,296
Flops                          28,167
Inverters                      19,432
Clock gates                    147
Cell area, with scan (um2)     15,757
Core (um)                      276.48 x 211.68
Die (um)                       280.80 x 216.00
Die area (um2)                 60,653
Starting utilization           51.96%
=============================  ====================

The bump feed points (``signoff/chilaw_mtu_power.toml``) were written from the grid of commit f036add before the
run. The same script on this run's ``pdn.odb`` wrote an identical file.

2 Placement and clock tree
==========================

Placement put a buffer on each of 2,145 ports and stitched 16 chains of 1,760 to 1,761 flops. It ended with
52.56% utilization, 95,307 cells, +4.3 ps of setup and +4.6 ps of hold on the placement estimate.

The tree split the 147 gates into 1,412 clones, which took the place of 652 leaf buffers. Two rounds of level
splits (145 and 256 nets) and three balance rounds (320, 127 and 95 buffers) followed, and the chain reorder cut
leaf crossings from 19,680 to 2,948. Hold repair inserted 9,070 buffers (run 14: 9,311). The stage ended with
+1.6 ps of setup and +3.1 ps of hold, at 108,776 cells and 55.52% utilization.

3 Global route
==============

Slew and capacitance repair now keeps a 20% margin on estimated wires, and inserted 1,136 buffers on 565 nets at
this stage. Global route left no overflow (M3 at 40.8%, the busiest layer) and 1,151,950 um of wire. After
repair the stage read -25.4 ps of setup on 72 endpoints (TNS -351.7 ps) and +0.3 ps of hold, with 19 more hold
buffers, at 109,925 cells.

The worst paths are the ``tm_data`` inputs. Their budget counts from the reference register, which the mean
arrival rule picked in the delay line behind a clock gate clone (418.9 ps at SS), while the ``tm_*`` capture
registers hang on a plain leaf at 349.3 ps. The tree thus takes about 70 ps from these paths, which also carry
four hold buffers each (about 150 ps at SS). The other groups were within -13.9 ps (reset to the delay line's
clock gate enables).

=============================  ==================  ====================
Group (from, to)               Endpoints           Worst setup (ps)
=============================  ==================  ====================
port to ``u_dn_front``         534                 -25.4
top to ``u_upstream``          511                 -13.9
``u_buffer`` to ``u_buffer``   241                 -3.8
``u_dn_front`` internal        811                 -2.6
=============================  ==================  ====================

4 Detailed route
================

The router cleared its markers in six iterations (40,647, 6,296, 4,887, 148, 7, 0) in 1 h 3 min on 12 threads,
with 972,185 um of wire and 1,219,998 vias. It reported a peak of 47.7 GB. The machine's memory in use peaked at
48.3 GB with 0.7 GB of swap (sampled every 30 s), so the route again filled the 48 GB machine.

5 ECO stage
===========

The ECO stage extracted the routed database with the sign-off rules and timed every mode at SS, TT and FF, each
in a session of its own. It read the figures below.

=====  ======  ========  =======  ===========  ===========
Mode   Corner  Setup ps  Hold ps  Slew misses  Worst slew
=====  ======  ========  =======  ===========  ===========
func   SS      -27.8     +14.6    6            337.2
func   TT      +65.7     +3.5     0            n/a
func   FF      +117.3    -4.6     0            n/a
shift  SS      +291.7    +14.6    6            337.2
shift  FF      +353.6    -4.6     0            n/a
mbist  SS      -27.8     +14.6    6            337.2
=====  ======  ========  =======  ===========  ===========

The 20% repair margin on estimated wires left 6 slew misses against 74 in run 14. Three attempts followed.

1. The stage of commit b146452 stopped in its first setup repair, in the functional mode, on the first move
   (``GRT-0703 No segment was found in the routing that connects to the pin position``). The move removed a
   buffer, which merges two nets, and the incremental global route then looked for a segment at the removed
   buffer's pin in guides that the detailed route had changed. The same error had stopped the ``mbist`` repair
   of run 14. Commit cadbbae repairs setup without buffer removal.
2. The stage of commit cadbbae resized 38 cells (35 of them to a faster Vt) and reached +5.0 ps of setup, and
   inserted 50 hold buffers for +5.0 ps of hold. Slew repair added 3 buffers, and both test modes met. It
   touched 1,216 nets and destroyed the wires of 909. Its detailed route logged ``DRT-1231`` on
   ``u_buffer.skid_data[0][298]/SE`` in the first iteration and stopped at its end. The stage destroyed the
   wires of the cell's 5 nets and routed again, and the pin then had access. This second route did not converge.
   It reached 1,164 markers in its fifth iteration and kept them through the 64th (551 shorts, 397 end-of-line
   keep-outs, 100 metal spacings, 53 cut spacings, 49 end-of-line spacings, 14 cut shorts). They lie all over the
   core, on M2 to M4 mostly, and 80 of them touch ``VDD`` or ``VSS``. The round took 58 min. Extracted as it
   stood, the layout read -11.4 ps of setup at SS and -2.9 ps of hold at FF, with no slew miss. The stage then
   began a second round, and the run was stopped there, because a second route would not have left time for
   sign-off in this session.
3. ``make signoff ECO_ROUNDS=0`` in the same folder took the routed database without repair through row fill to
   the final layout (section 6).

The cause of the stuck markers is not known. The main route of the same database reached none. The suspects are the kept wires of untouched nets, which the incremental route may
not rip up, and the 909 nets whose wires were destroyed at once. The memory in use peaked at 48.3 GB with
15.3 GB of swap during this route, with a CI run beside it. The database after round 1 and its marker report
were kept outside the repository for diagnosis.

6 Final layout and sign-off run
===============================

The finish stage, the GDS and the views ran from commit cadbbae on the routed database with row fill
(``ECO_ROUNDS=0``), and ``make signoff`` then ran the whole ``signoff run signoff/chilaw_mtu.toml -j 6 --record``
beside the project's own checks. It took 75 min and ended as below.

::

    SIGNOFF FAIL chilaw_mtu (not signed off): 24 passed; failed: rtl, record; open: slack, electrical;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults
    OPEN electrical: slew/*/SS 6 pins over; worst cls_data[403]$_DFF_P_/SI 0.3372 ns (at most 0.32)
    OPEN slack: setup/func/SS -0.028435 ns, tm_data[200] to u_dn_front.u_capture.capture_data[200]$_DFF_P_/D;
         36 of 59689 endpoints miss; hold/func/FF -0.004762 ns, test_scan_in[3] to
         u_tables.session_read[3][36]$_DFFE_PP_/SI; 27 of 59688 endpoints miss
    FAIL rtl: pending/*: nothing fails under the pending row chilaw_mtu:rtl:*: remove the row
    FAIL record: pending/*: nothing fails under the pending row chilaw_mtu:record:*: remove the row

The passed checks are size, structure, placement, design, grid, crossings, equiv, lvs, coverage, bench,
parasitics, corners, macros, power (202.6 mW), routing, gatesim (24 items), ir (1.58% on ``VDD``, 1.39% on
``VSS``), drc, mutants, exceptions, clocks, constrained, sdc and goals. The ``rtl`` and ``record`` checks failed
only on their pending rows of run 14, which this commit removes, and ``--record`` wrote the run's figures to
runs/signoff.csv (60,653 um2 of die, 17,978 um2 of cells, 972,185 um of wire).

Setup, hold and slew are within 0.6 ps of the ECO stage's own figures on its extraction (section
5). The worst setup path is ``tm_data[200]`` to its capture register. Its budget counts from the reference
register ``u_upstream.stage_data[4254]``, clocked through a clock gate clone at 390.4 ps at SS, while the capture
register's leaf arrives at 330.0 ps. Each ``tm_data`` input also carries four hold buffers, 163 ps at SS. At FF
the reference register arrives at 213.0 ps and the capture register at 241.1 ps, so the relation of the two
flips between the corners, and a session of the flow on the final SPEF (both corners loaded) read +50.1 ps of
hold on this input. About two of the four buffers could go, which is the repair that the ECO's first setup move
tried before the incremental global route stopped it (section 5).

7 Own checks
============

``make signoff`` ran the project's own checks and their planted-fault tests on the final layout, and all passed.

==================  ==========================================================================================
Check               Result
==================  ==========================================================================================
Scan chains         16 chains of 1,760 to 1,761 flops, 28,167 scan flops, none storing the inverse
Scan shift          16 chains, 1,825 shift edges, polarity checked at 13,818 register nets
Four-state          12 control outputs known after a 4-cycle reset
Clock tree          57.5 ps worst clock slew at SS (limit 60), no pin over, every mode
Targets             88,296 logic cells, die aspect 1.300, core aspect 1.306, SLVT 2.36%, M1 to M7 signals
==================  ==========================================================================================

The clock tree report read the latencies below on the extracted final layout (every mode alike).

======  =============  =============  =============  ========  ==============  ============
Corner  Minimum (ps)   Mean (ps)      Maximum (ps)   Range     Port registers  Macro offset
======  =============  =============  =============  ========  ==============  ============
SS      365.5          389.7          413.6          48.1      35.0            28.5
FF      230.4          244.9          261.4          31.1      23.8            16.9
======  =============  =============  =============  ========  ==============  ============

The range over all registers is 48.1 ps at SS against the aim of about 30 ps, and the port registers spread over
35.0 ps (run 14: 45.6 and 25.4 ps).

8 Timing models against the block
=================================

``make compare-model`` (commit cadbbae) timed 59 ports of the final layout (every single-bit port of each
interface and the lowest, middle and highest bit of each bus) once on the block, with its SPEF, and once on its
Liberty model, one corner per session, with the same constraints and without derates. The models of this run are
written without ``set_driving_cell`` and ``set_load``. A selection of the 236 figures of each corner is given
below (ps, against the ``clk`` pin).

====================  =====================  ==========  ==========  ==========  ==========
Port                  Figure                 Block SS    Model SS    Block FF    Model FF
====================  =====================  ==========  ==========  ==========  ==========
``tm_valid``          setup, rising data     -210.66     -210.66     -153.02     -153.02
``tm_valid``          hold, rising data      247.12      247.12      169.90      169.90
``tm_ready``          latest output, rising  486.69      486.69      294.47      294.47
``tm_ready``          earliest output        461.62      486.69      281.87      294.47
``cls_ready``         setup, rising data     -203.99     -203.99     -146.74     -146.74
``cls_data[0]``       latest output, rising  457.46      457.46      280.94      280.94
``cls_data[0]``       earliest output        431.67      457.46      267.79      280.94
``mtx_ready``         setup, rising data     -1.60       -1.60       -17.55      -17.55
``mtx_data[511]``     earliest output        450.46      475.48      278.52      291.63
``mrx_data[0]``       hold, rising data      230.07      230.07      165.78      165.78
``mrx_ready``         earliest output        461.52      489.42      281.31      295.91
``test_bist_done``    earliest output        566.82      592.83      343.24      357.03
====================  =====================  ==========  ==========  ==========  ==========

Setup, hold and the latest clock to output agree to 0.01 ps on every compared port. Before the port loads were
left out of the model's constraints, the model's clock to output was up to 9.4 ps late at SS on run 14's layout,
because the 5 fF load was counted once in the model and again at the top. The earliest clock to output of the
block lies 20.3 to 28.4 ps (SS) and 10.9 to 14.8 ps (FF) below the model's only arc, which is written from the
latest arrival, so the check fails on all 62 earliest-output figures at each corner. A chip-top hold check on a
block output that reads the FF model is optimistic by up to 14.8 ps. This is listed as a known limit in the
integration notes, and no fix was tried.

9 Power by group
================

``make power-groups`` (commit cadbbae) summed sign-off's power of each instance on the workload's activity,
with the clock cells traced from ``clk`` on the final layout, and checked the sum against sign-off's total.
The figures are in mW.

================  =========  ========  =========  =======  =======  =====
Group             Instances  Internal  Switching  Leakage  Total    Share
================  =========  ========  =========  =======  =======  =====
Macros            16         51.752    0.304      2.062    54.118   26.7%
Macro access      16         n/a       n/a        n/a      40.000   19.7%
Clock tree        3,818      16.359    15.354     0.014    31.727   15.7%
Registers         28,167     45.339    7.387      0.075    52.801   26.1%
Logic             238,221    8.434     15.505     0.042    23.981   11.8%
Sum               270,222    121.884   38.549     2.194    202.627  100%
================  =========  ========  =========  =======  =======  =====

The macro access row is the 40 mW that the sign-off configuration adds for the macros (2 mW for each
``fakeram_256x64``, 4 mW for each ``fakeram7_64x256``), which its table of instances leaves out. The logic row
holds the fill, decap and tap cells, whose power is zero. The macro figures rest on the typical-only macro views
and the assumed access power, and are estimates.

10 Open
=======

- The ECO stage's incremental detailed route: it stalled at 1,164 markers after the repair of round 1, which had
  met setup, hold and slew on the ECO's extraction (+5.0 ps each before routing, -11.4 ps and -2.9 ps after the
  stalled route). The cause is not traced. Until it is, the final layout carries no ECO repair.
- Setup on the ``tm_data`` inputs (-28.4 ps at SS): the reference register of the budget is a gated register
  whose clock clone is 60 ps later at SS than the capture registers' leaf, and each input carries four hold
  buffers. Removing the buffers that hold does not need (+50.1 ps of hold at FF on this layout) is the first
  candidate, once buffer removal can be routed.
- Hold (-4.8 ps at FF, 27 endpoints) and slew (6 pins) on the final layout, both repaired by the ECO stage but
  not kept.
- Memory: both detailed routes filled the 48 GB machine (47.7 GB reported by the router, 15.3 GB of swap in the
  ECO route with a CI run beside it).
- The run is not one ``make signoff`` of one commit from an empty folder (see the first paragraph).
