===========================================================
Run 16: the ECO stage by flavour swaps, on run 15's route
===========================================================

Run 16 is the ECO stage and every stage after it, run by ``make signoff`` in the build folder of run 15, first from
commit 3f0c761 (section 3) and last from commit dafdd02 (sections 4 to 7), with ``SIGNOFF_JOBS=10``. The content
stamps of every stage up to detailed routing matched those of run 15 (commit b146452), so make took run 15's
databases to detailed routing as they were and redid the ECO stage and the stages after it. Three of those stamps
(floorplan, scan insertion, power grid) had been rewritten at 4 threads by a layout picture call after run 15, and
the three databases rebuilt by it; the stamps were restored from a copy of run 15's, and the dates of the three
databases set back before global placement's, so that make kept run 15's later databases, which were not changed.
The run is therefore not one ``make signoff`` of one commit from an empty folder. It decides how the ECO stage
repairs the routed database of the release flow.

1 The stalled route of run 15, traced
=====================================

Run 15's ECO round stopped its first detailed route on ``DRT-1231`` (a pin without access points) in the 0th
iteration, then destroyed the wires of the named cell's nets and called ``detailed_route`` again in the same
OpenROAD session. That second route reported 1,164 violations at 10% of its 0th iteration, before it had routed
anything, and ended its 64th iteration on the same 1,164. The first route had reached 615 markers at 30% and 1,164
at 60% of its 0th iteration before it stopped. The router thus carried the markers of the stopped call into the
second, and its later iterations did not clear them. Their positions agree with markers of an unfinished 0th
iteration: they lie on lines 4.0 um apart (x = 95.75, 99.71, 103.73, 107.69 and 111.71 um among others), every
seventh boundary of the 0.57 um routing cells (``GCELLGRID ... STEP 570`` in the route's log), a spacing that
suggests the edges of the router's work regions. The layout routed by the second call was extracted and timed (-11.4 ps of setup,
-2.9 ps of hold), but its marker count says nothing about its wires.

2 Change
========

``flow/eco.tcl`` now loads no database. It extracts and times each database in sessions of their own, as before,
and runs each repair round (``flow/eco_repair.tcl``), each detailed route attempt (``flow/eco_route.tcl``) and the
row fill with its checks (``flow/eco_finish.tcl``) in a session of its own, each reading the database that the
last one wrote. A route that stops on ``DRT-1231`` is run again from the repaired database in a new session, with
the wires of every net on the named cells destroyed; a route that leaves markers stops the stage. The router no
longer shares its process with the repair's timing data either.

Two more changes follow the figures of run 15's round, which met +5.0 ps of setup and hold on the repair's own
estimate and read -11.4 ps of setup and -2.9 ps of hold once routed and extracted:

- The repair margins of the ECO are 15 ps for setup and 8 ps for hold (5 and 5 before). They are set in the
  Makefile and stamped with the ECO stage alone, because ``flow/config.mk``, which still holds the old setup
  margin, enters every stage's stamp.
- The nets of cells that abut a new or moved cell are routed afresh as before, except clock nets: rerouting a
  leaf net moves the arrival at every register on it, which the repair cannot see.

3 First trial: full repair and a detailed route in sessions of their own (commit 3f0c761)
==========================================================================================

The repair session of round 1 read -27.5 ps of setup and -4.6 ps of hold on the extracted parasitics. It resized 99
cells (96 to a faster flavour, 3 up), inserted 3 slew buffers and 67 hold buffers, and reached +15.1 ps of setup
and +8.0 ps of hold on its estimate; both test modes then met. Legalization and the resizer's own placement had
changed 1,205 cells, so the round touched 4,474 nets and destroyed the wires of 3,300 (run 15: 1,216 and 909).

The detailed route then ran in sessions of its own:

========  ==========================================================================================
Attempt   Result
========  ==========================================================================================
1         ``DRT-1231`` on ``u_buffer.skid_data[0][298]/SE`` at 70% of the 0th iteration, after 13 min
          (the same pin as in run 15)
2         the wires of that cell's 5 nets destroyed; 0th iteration from 0 markers to 6,666, 1st
          iteration 483, then ``DRT-1231`` on ``buffer_ram_wd[963]/SE`` at the start of the 2nd, after
          43 min
3         the wires of both cells' 10 nets destroyed; 6,721 and 484 markers after the 0th and 1st
          iterations; stopped in the 2nd (386 at 50%) for the trial of section 4
========  ==========================================================================================

A route in a session of its own starts from no markers, as the second attempt shows, which settles the stall of
run 15. The stops remain. Neither cell nor any cell within 2 um of it in its row changed in the repair (both
databases read in a session of their own). The router's public source raises ``DRT-1231`` when none of a pin's
access points lies inside the routing box of the worker that rips up its net, and kept nets are ripped up only
near markers, so each stop falls on a new pin at a place that the iteration's work regions decide. Each attempt
cost 13 to 43 min and up to 44 GB, and a round could need several.

4 Second trial: flavour swaps alone (commits 641e5c6 to dafdd02)
================================================================

The misses of run 15's routed database were small (-27.8 ps of setup on 53 endpoints, -4.6 ps of hold, 6 slew
pins), and the cells of ASAP7's three threshold voltage flavours (L, R, SL) share footprint, pins and metal and
differ only in implant layers. A repair by flavour swaps alone moves no cell and changes no wire, so the routed
layout keeps its 0 markers and the parasitics extracted before the repair hold after it. The first ECO round is now
such a repair (``ECO_REPAIR_KIND=vt`` in ``flow/eco_repair.tcl``), and a round with buffers, sizes and a detailed
route follows only if it leaves a miss. Its margins are 3 ps for setup and 2 ps for hold, since only the step from
the flow's extraction to sign-off's remains (0.6 ps or less in run 15). Every swap is made with ``replace_cell``
and checked at once:

- Setup: along each path within 3 ps, the cells from the launching register on are swapped to SL (the fastest
  flavour), each swap kept only if the endpoint gains and the hold slack through the cell stays at 2 ps or where it
  was.
- Hold, at every corner, with the scan enable freed as in the hold repair of earlier stages: along each path
  within 2 ps, the cells are swapped to R (the slowest flavour), each kept only if the setup slack through the
  cell stays at 3 ps or more and the endpoint gains. An endpoint still short then tries its capturing register in
  the other flavours, and last the cell that drives its clock pin at SL, which clocks the register earlier; each
  kept only if the endpoint gains, setup holds and the design's worst hold does not drop.
- Slew: the driver of each pin over 320 ps is swapped to SL, kept only if the pin gains.
- The round fails if any net has lost its wires.

Five commits were needed to get there, each found by a check of the flow:

=======  ==========================================================================================================
Commit   Finding
=======  ==========================================================================================================
641e5c6  Setup by ``repair_timing`` with the ``vt_swap`` move alone (+3.4 ps, 29 cells), hold and slew by the
         swaps above; the stage met every mode on its extraction, but ``make views`` then stopped on the timing
         model's SPEF check (``views/chilaw_mtu.spef leaves the driver test_scan_in[10] unannotated``): the port
         nets of two swapped port buffers had no wires. A trial session on the routed database showed that a plain
         ``replace_cell`` keeps the wires, in or out of an incremental global route, and that ``global_route
         -end_incremental`` destroys those of every net on a changed cell. The stage's own measurement, on the
         extraction taken before the round, could not see it.
         A first version of the hold swaps, which read a path after a swap, had crashed a trial session
         (segmentation fault in the path's property); every path of a pass is now read before its first swap.
66ca6dd  No incremental global route in the flavour round, and the wire check: the first swap crashed the session
         (segmentation fault in ``GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``).
80bfe0b  The global router's settings left out as well: the same crash.
2e59eff  The incremental global route opened but not closed: the wire check stopped the round, with 112,598 of
         112,657 nets wired. ``repair_timing`` reroutes the nets of the cells that it swaps while the incremental
         route is open (59 nets, about two for each of its 29 swaps; the hold and slew swaps by ``replace_cell``
         kept theirs).
dafdd02  Setup by the swaps above instead of ``repair_timing``.
=======  ==========================================================================================================

In the stage of ``make signoff`` (commit dafdd02), the functional repair swapped 30 cells to SL for setup (+3.1 ps)
and 69 cells for hold, three of them clock gate clones (``_139022__split1``, ``_139024__split3`` and
``_139106__split0``) to SL and the others to R, with 8 swaps tried and undone, and 2 slew drivers to SL. The
shift mode needed 2 more hold swaps and the mbist mode 1 more setup swap. No cell moved, no net lost its wires, and
no route ran. The stage measured the result in its own sessions on the extraction of the routed database:

=====  ======  ================  ================  ===========
Mode   Corner  Setup ps          Hold ps           Slew misses
=====  ======  ================  ================  ===========
func   SS      -27.8 -> +3.1     +14.6 -> +14.6    6 -> 0
func   TT      +65.7 -> +85.9    +3.5 -> +6.7      0 -> 0
func   FF      +117.3 -> +129.9  -4.6 -> +1.3      0 -> 0
shift  SS      +291.7 -> +291.7  +14.6 -> +14.6    6 -> 0
shift  FF      +353.6 -> +353.6  -4.6 -> +1.3      0 -> 0
mbist  SS      -27.8 -> +3.1     +14.6 -> +14.6    6 -> 0
mbist  FF      +117.3 -> +129.9  -4.6 -> +1.3      0 -> 0
=====  ======  ================  ================  ===========

The ECO stage took about 22 min, against 58 min for run 15's stalled route alone.

The ECO database against the routed one (each cell's master, read in a session of its own) shows 104 swaps:

==========================  =====  ===========================================================
From, to                    Cells  Of which
==========================  =====  ===========================================================
L to R                      68     63 scan flops (registers of hold paths), 5 others
L to SL                     27     3 clock gate clones, 1 scan flop, 23 others
R to SL                     9      all combinational or buffers
==========================  =====  ===========================================================

5 Final layout and sign-off run
===============================

The finish stage, the GDS and the views ran from commit dafdd02 on the ECO database, and ``make signoff`` then ran
the whole ``signoff run signoff/chilaw_mtu.toml -j 10 --record`` beside the project's own checks, with an empty
signoff/pending (its rows of setup, hold and slew were removed in commit 3140d9f, once the ECO stage had met every
mode on its extraction). The timing model's SPEF check now passed: every driver with a load is annotated. The
layout picture drawn from this final layout (``flow/layout_image.tcl`` and ``flow/layout_image.py``) is byte for
byte the one of run 15, since no cell moved.

It took 50 min (10 jobs; run 15 took 75 min with 6) and ended as below.

::

    SIGNOFF PASS chilaw_mtu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The passed checks are lock, size, structure, placement, design, grid, crossings, equiv, bench, coverage, lvs,
parasitics, electrical, corners, slack, macros, power, gatesim, ir, drc, rtl, mutants, routing, exceptions,
clocks, constrained, sdc and goals. ``--record`` wrote the run's figures to runs/signoff.csv.

=============================  =====================  =====================  ==========================
Figure                         Run 15 (sign-off)      Run 16 (sign-off)      Run 16 (ECO stage)
=============================  =====================  =====================  ==========================
Setup, SS                      -28.4 ps               +2.5 ps                +3.1 ps
Setup, TT                      n/a                    +86.2 ps               +85.9 ps
Hold, FF                       -4.8 ps                +1.2 ps                +1.3 ps
Hold, TT                       n/a                    +6.7 ps                +6.7 ps
Hold, SS                       n/a                    +14.6 ps               +14.6 ps
Worst slew, SS                 337.2 ps (6 over)      306.2 ps (none over)   none over
IR drop, VDD and VSS           1.58% and 1.39%        1.58% and 1.39%        n/a
Power                          202.6 mW               202.6 mW               n/a
=============================  =====================  =====================  ==========================

Sign-off's setup and hold lie 0.6 ps and 0.1 ps below the ECO stage's own figures on its extraction, within the
3 ps and 2 ps margins. The shift mode reads +291.7 ps of setup and the mbist mode the functional figures. The
worst slew is at ``cls_data[441]/SI``.

6 Own checks
============

``make signoff`` ran the project's own checks and their planted-fault tests on the final layout.

==================  ==========================================================================================
Check               Result
==================  ==========================================================================================
Scan chains         16 chains of 1,760 to 1,761 flops, 28,167 scan flops, none storing the inverse
Scan shift          16 chains, 1,825 shift edges, polarity checked at 13,818 register nets
Four-state          12 control outputs known after a 4-cycle reset
Clock tree          57.5 ps worst clock slew at SS (limit 60), no pin over, every mode
Targets             88,296 logic cells, die aspect 1.300, core aspect 1.306, SLVT 2.39%, 112,657 signal nets
                    with wires and none without, M1 to M7 signals
Planted faults      every planted fault caught (scan shift, four-state, clock tree, targets)
==================  ==========================================================================================

The clock tree report reads the same latencies as in run 15 to 0.1 ps (SS 365.5 to 413.6 ps, range 48.1 ps, port
registers 35.0 ps; FF 230.4 to 261.4 ps, range 31.1 ps), although three clock gate clones are now SL: none of them
sets the minimum or maximum, and their registers barely move the mean.

7 Open
======

- The run is not one ``make signoff`` of one commit from an empty build folder (see the first paragraph); that
  run, and release 1.0 with ``signoff run --release``, are the next step.
- The full-repair round with a detailed route (used only when the flavour round leaves a miss) can stop on
  ``DRT-1231`` at pins of kept nets; each retry in a fresh session gets past its stop, at 13 to 43 min each.
- ``flow/config.mk`` still holds ``ECO_SETUP_MARGIN := 5`` under a comment for the ECO, which the Makefile sets to
  15 for the full round; it stays until the next clean build, since config.mk enters every stage's stamp.
- The margins left at sign-off are small (+2.5 ps of setup, +1.2 ps of hold): the flavour round aims at 3 ps and
  2 ps on its extraction, and the macros have typical views only.
- ``make compare-model`` and ``make power-groups`` were not run again on this layout; their figures in the run 15
  record are of run 15's final layout.
