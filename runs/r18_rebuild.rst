==================================================================
Run 18: exact rebuild, routing memory and margins of release 1.0
==================================================================

Run 18 is the set of builds and stage trials that looked for the first difference between two builds of one
commit, found its cause, measured the detailed router's memory and traced the three small margins of release 1.0.
The timing models of each check and mode were rebuilt on run 17's layout and have a record of their own
(runs/r17_timing_models.rst). Every trial ran on this machine (15 cores, 48 GB, 32 GB of swap), most of them beside
other builds, so their run times are upper bounds.

1 First difference between two builds
=====================================

Two fresh clones of commit e92ba9c (A and B) ran ``make grt`` side by side from empty build folders at the
project's 8 threads. Each stage database was compared by its SHA-256 with the other build and with run 17.

==================  =========================================  ==========================
Stage               A against B                                B against run 17
==================  =========================================  ==========================
Synthesis netlist   equal                                      equal
Floorplan           equal                                      equal
Scan insertion      equal                                      equal
Power grid          equal                                      equal
Global placement    equal                                      equal
Scan stitching      equal                                      equal
Detailed placement  differ (39,617 against 39,615 mirrored)    equal
==================  =========================================  ==========================

Global placement therefore repeated exactly, at 8 threads, in three builds. The logs of detailed placement agree
line by line up to ``optimize_mirroring``, which mirrored 39,617 cells in A and 39,615 in B. The wire length after it
is the same in both to 0.1 um (740,061.0 um before, 729,342.3 um after). The command sorts the nets by their
length and takes the cells on the edge of each net's box as candidates, in that order. It reads the nets from a
table keyed by their address in memory, so nets of equal length come in an order that changes from one process
to the next, and a cell is mirrored even where its nets keep their length. A and B took two such cells
differently, and every later stage inherited the difference. ``optimize_mirroring`` also runs in the clock tree
stage.

2 Mirroring in a fixed order
============================

``mirror_cells`` (``flow/common.tcl``) replaces ``optimize_mirroring`` in both stages. It visits every movable core
cell in order of name, mirrors it about its vertical axis, and keeps the mirror only where the summed length of
its nets (nets of up to 64 pins) gets shorter. Two runs of the new detailed placement stage on run 17's scan
stitching database (trials M1 and M2, at 8 threads, side by side) wrote identical databases, and so did their clock
tree stages and their global routes, each run twice from the same input.

=============================  ===========================  ===========================
Figure                         optimize_mirroring (run 17)  mirror_cells (trial M1)
=============================  ===========================  ===========================
Detailed placement, cells      39,615 mirrored              37,774 mirrored
Detailed placement, wire       -10,718.7 um                 -10,564.6 um
Clock tree stage, cells        47,218 mirrored              44,892 mirrored
Clock tree stage, wire         -13,104.3 um                 -12,869.3 um
Clock tree, setup and hold     +1.6 ps, +3.1 ps             +1.6 ps, +3.3 ps
Global route, setup (SS)       -24.4 ps                     -12.3 ps
Global route, TNS              -276.5 ps                    -43.1 ps
Global route, hold (FF)        +0.6 ps                      -0.9 ps
=============================  ===========================  ===========================

The first pair of builds of the scripts with this change and the fixes of section 4 (commit a8ebdd5, builds from
empty folders, side by side) matched through detailed placement and then wrote different clock tree databases.
Their logs agree up to the second round of clock slew repair, which split the same nets in another order. Clock
gate hanging had removed the leaf buffers that the clones left without loads in the order of their sorted dbNet
handles. A handle spells the object's address, so that order changed from one process to the next, and with it
the ids that the freed nets passed on to the nets of the slew repair, which then came in another order from the
block. The buffers are now removed in order of net name (commit 5925c6f). Three runs of the clock tree stage of
that commit on one detailed placement, side by side, wrote identical databases.

The global route figures show how far one small change in placement moves the slack at that stage, not a gain of
the new order. ``make stage-checksums`` writes the SHA-256 of every stage database of a build (the GDS without the
time stamps that the stream writer takes from the clock, ``scripts/gds_digest.py``), and ``make compare-builds
OTHER_CHECKSUMS=file`` compares two builds stage by stage. Its planted-fault test (``make test-compare-builds``)
changes the checksum of the detailed placement and must see the comparison fail there. Two streams of run 17's
final DEF differed byte for byte and gave the same digest, equal to that of run 17's own GDS.

3 Routing memory
================

The router creates one worker for each 7 x 7 clip of global route cells (0.57 um square), 3,834 in all, and
processes them in four checkerboard batches of about 960. A worker keeps its data until its whole batch has ended,
so the memory rises through a batch and falls at its end, whatever the thread count (run 10 peaked at 46.7 GB on 8
threads). With the C library's allocator, the freed memory of one batch stayed with the process, and the peak grew
to 47.6 GB. jemalloc (Debian package libjemalloc2, loaded by ``LD_PRELOAD`` for the route and ECO stages) returns
it between batches.

Every trial below ran on 12 threads. The first iteration only was routed in the two trials on run 17's global
route.

==================================  ===============  ===============  ===============  ==================
Trial                               Allocator        Iteration 0      Iteration 1      Peak
==================================  ===============  ===============  ===============  ==================
Run 17, detailed route              C library        21 min 22 s      21 min 36 s      47.6 GB
Run 17's global route               C library,       not reached      n/a              n/a
                                    two arenas
Run 17's global route               jemalloc         17 min 1 s       n/a              38.5 GB
Trial M1, detailed route            jemalloc         13 min 10 s      14 min 50 s      43.4 GB
==================================  ===============  ===============  ===============  ==================

The trial with the C library's allocator held to two arenas was stopped after 24 minutes still in pin access
(6 minutes in run 17), beside two other builds. The peak of the route stays above the aim of about 40 GB, since the data of a
full batch is live. The router sets its clip size and batch size itself, and neither can be changed from its
command.

4 Margins
=========

4.1 Worst slew
--------------

The slew of 319.8 ps at ``cls_data[403]$_DFF_P_/SI`` comes from the scan chain reorder of the clock tree stage. Up to
detailed placement, that scan input is driven by a flop 6 um away. The reorder put
``u_dn_front.u_capture.capture_data[394]`` ahead of it, an ``SDFHx1_ASAP7_75t_L`` 93 um to the west, and the net
(``_014008_``) was routed with 92.5 um of M6. The estimates of the tree stage and the global route read 241.6 and
236.6 ps, under the 256 ps that the 20% repair margin aims at, and extraction added about 35%. The reorder ordered
each chain's clock leaf groups by the mean position of their flops, so a group that lay in both halves of a band
(the east and the west run of the chain) was placed near the turn. A replay of the reorder on run 17's placement
and clock leaves gave 265 links over 80 um and 138.2 mm of chain wire, against 4 links and 88.0 mm before it.

Each group now takes the place of its first flop on the chain, and within a group the nearest flop follows
(``flow/scan_reorder.tcl``). The same replay keeps the 2,948 leaf crossings and gives 67.8 mm of chain wire, 4
links over 80 um and a longest link of 87.6 um. The stage's log now gives the chain wire and the longest link.

The ECO stage's table printed the worst slew only among pins over the limit (0.0 in run 17). It now prints the
worst slew of every pin with its pin and limit, and a mode report without all three corners stops the stage. On
run 17's ECO output it reads 319.8 ps at that pin. The ECO's slew repair now keeps the earlier stages' margin (20%
below the limit) in place of its own 5%. On a copy of run 17's ECO input, the flavour round swapped 32 drivers, 118
pins over 256 ps fell to 9, and the worst slew fell from 319.8 to 277.7 ps, with setup +3.0 ps and hold +2.0 ps as
before. The nine pins left over 256 ps are listed by the stage. An ``SDFHx1`` on a 93 um wire cannot reach 256 ps
even as SL, so that pin needs the reorder.

4.2 Hold passes
---------------

The ECO's hold swaps tried every cell of a path and then left out the whole endpoint from the later passes. In run
17 the first pass swapped ``u_session_ram_4.func_ce`` to R, which raised its own path to +7.6 ps, but the endpoint
``u_session_ram_4.u_macro/ce_in`` was then held at +0.7 ps by a second path, from the BIST register
``u_mbist.g_memory[4].ce_copy``, and passes 2 and 3 never tried it. A rerun of the hold part on a copy of run 17's
ECO input reproduced the stage's log (66, 67 and 67 swaps, +0.7 ps). A path is now left out by its endpoint and
startpoint together. On the same copy, pass 2 swapped ``ce_copy`` (+0.7 to +7.6 ps), and the functional round
reached +2.0 ps with 68 swaps. The rebuild of e92ba9c with 108 cells in its passes 2 and 3 was not available here,
so that its stall had the same cause is an inference.

4.3 Hold buffers at the traffic manager inputs
----------------------------------------------

The hold check of ``tm_data[291]`` at ``u_dn_front.u_capture.capture_data[291]`` was reported on run 17's final
layout with the sign-off SPEF, without the four hold buffers.

=============================================  ============  ============
Term                                           FF            SS
=============================================  ============  ============
Reference pin arrival, early                   215.4 ps      339.6 ps
Capturing register clock, late                 246.4 ps      390.7 ps
Difference                                     31.0 ps       51.1 ps
Library hold time                              5.4 ps        5.3 ps
Uncertainty                                    8 ps          8 ps
Input delay, minimum                           0             0
Port pin, port buffer and wire                 about 19 ps   about 36 ps
Slack without the hold buffers                 -26.2 ps      -28.4 ps
Four hold buffers                              60.6 ps       129.7 ps
=============================================  ============  ============

The term that calls for the buffers is the clock arrival at the register against the reference pin. At FF, 23.0
ps of the 31.0 ps is the 5% derate, 5.9 ps the different early and late slews on the trunk that the two pins
share, and 2.1 ps true skew. The check gives no reconvergence credit for the shared trunk. All 534 ``tm_*`` capture
registers sit behind 14 clock balance buffers, each of which adds 9.4 to 12.9 ps at FF, and 218 inputs had three
hold buffers and 316 four (146.3 ps of the setup path at SS for ``tm_data[291]``).

Clock balance now leaves the branches of these registers as the tree built them (``flow/clock_slew.tcl``), which
takes the balance buffers out of the term without changing a budget or the reference pin. A trial of the tree stage
on run 17's placement, up to the balance step, put these registers 19.9 ps (SS) and 11.6 ps (FF) ahead of the mean
on average, where they were 4.2 and 2.0 ps ahead, and the earliest 29.3 ps ahead at SS, within the port window of
41.65 ps. The derate stays, so about 16 ps of hold buffering remains at FF by arithmetic.

5 Release 1.1 candidate: two builds of commit 5925c6f
=====================================================

Two fresh clones of commit 5925c6f (builds C and D), each with a new, empty build folder, ran side by side from
synthesis to global route (31 min). Build C then ran ``make signoff SIGNOFF_JOBS=10``, which took its detailed
route, ECO stage, final layout, GDS, views and the whole sign-off run with the own checks beside it. Build D ran
``make gds`` once C's detailed route had ended, so that the two routes did not share the machine's memory.

Builds C and D wrote identical databases at every stage from synthesis to global route, and equal to the trials
of section 2 where those ran the same scripts (placement, clock tree). The table gives build C against run 17.

=================================  ====================  ====================
Figure                             Run 17                Build C
=================================  ====================  ====================
Clock tree, setup and hold         +1.6 ps, +3.1 ps      -1.0 ps, +3.8 ps
Clock tree, hold buffers           9,070                 8,828
Scan chain wire between flops      not logged            58.6 mm (66.6 mm
                                                         stitched)
Longest scan link                  not logged            86.8 um
Global route, setup (SS)           -24.4 ps              -3.0 ps
Global route, TNS                  -276.5 ps             -9.5 ps
Global route, hold (FF)            +0.6 ps               -0.2 ps
Global route, cells                109,937               109,341
Cell area at global route          17,981.8 um2          17,906.3 um2
Detailed route, iterations         7                     6
Detailed route, wire               972,544 um            894,729 um
Detailed route, router time        64 min                35 min 28 s
Detailed route, peak memory        47.6 GB               43.1 GB (44.1 GB
                                                         resident)
Extracted, setup (SS)              -21.0 ps              +3.2 ps
Extracted, hold (FF)               -6.4 ps               -10.3 ps (-12.5 ps
                                                         in the repair
                                                         session)
=================================  ====================  ====================

The traffic manager inputs no longer limit setup. Their worst path at global route has +15.4 ps, where
``tm_data[291]`` was the worst path of the rebuild of e92ba9c. The route used 78,000 um less wire, about what the
shorter scan links save.

Build D's detailed route, run once C's had ended, wrote a database identical to C's (the same markers in each of
its six iterations, 39,286, 5,769, 4,401, 142, 6 and 0), in 39 min 5 s with a peak of 40.7 GB.

The ECO stage of build C then failed. Its flavour round found hold at FF of -12.5 ps, swapped 67 cells in the
first hold pass and 68 in the second and third, and stalled at -6.8 ps. The session then stopped on a segmentation
fault inside jemalloc, called from the timer's path search, and ``make signoff`` ended there. No ECO session of
run 17 or earlier, all under the C library's allocator, stopped this way, so the ECO stage no longer loads jemalloc
(commit 68ca32d). The route stage keeps it.

6 Hold after the route of build C
=================================

The ECO stage of commit 68ca32d, with its first round only (``ECO_ROUNDS=1``), ran on copies of build C's routed
database (E) and build D's (F) under the C library's allocator, without a fault. In E it swapped 67 cells for hold,
and the mode reports moved from -10.3 to -4.6 ps at FF, with setup at +3.2 ps at SS and the worst slew 255.6 ps
at SS, under the 256 ps that the ECO now aims at.

E and F then ran the final stage and the GDS stream (the commands of ``make final`` and ``make gds``), and
``scripts/stage_checksums.sh`` hashed every stage of both. The two lists are identical, line for line, from the
synthesis netlist to the GDS, so builds C and D, carried through the same ECO and final stages, give one layout.
The list of E (F's is the same) is below. ``final.odb`` equals ``eco.odb``, since the final stage writes only the
DEF and the reports.

::

    synth/chilaw_mtu.v   637b654d5e57311069a4c0cab3e1bc65bb98203aecac2f42cb2cd5b1259a98e6
    floorplan.odb        e82c29984fa18978b921a8ba7e77aac6e8382f41bed59cb842ee43882b7df235
    scan.odb             b15ecebf7ef1d9332c8ae70a92494821954d3ede441bfd853c2029df8a2df913
    pdn.odb              79889a787edd42f69ee00d98ca25d2e972fa2328be9de69795c888cf9f39e701
    global_place.odb     3b717219857b469888e665085ccbc7409ad0c16d9133481ae35cd6e1fe39cec4
    scan_chains.odb      b808fb5767074a31eb4cf0b58ddcc6c9f9166354d4a05c188d3da68d58114bde
    placed.odb           6747a6895d7d6846f73374c3d9db6eb69b9a8aea18f39be50ffd75ad680512e2
    cts.odb              06df2545bb5c7ca3ae9cda8264f39440dfb09bebebf73076c62656ac95095ae6
    grt.odb              43f972b96cdcdee0f140a54363dfc5b1f5578197b789631293100ed9bd4e380e
    routed.odb           cac1e2557fcea4d3e4c61a53e50252a9948d3e6f625a5d43a134abea516eaba0
    eco_repaired_1.odb   704220802e561ee0a223c26729eed6616090bf51afc9ece6e02ea9f166f12f10
    eco.odb              4108e515b1cfc682788f9eab28ad2306a30a2c28679baf87bec157bd4bf61f1f
    final.odb            4108e515b1cfc682788f9eab28ad2306a30a2c28679baf87bec157bd4bf61f1f
    final.def            e31ca6448b2a6b4650adf786534c1d55ef78859d2290efd13f533dcbf95a6326
    final.gds            74cc496f31f446bf6802130e67012b99ad93a27917d7c0efd144e15148253fe5

The picture runs/r18_layout.png shows E's final layout, drawn by the two commands of ``make layout-image
IMAGE_STAGE=final``.

The synthesis netlist and the first five databases equal those of run 17 and of the two builds of e92ba9c. This
layout is not signed off, because of the hold miss below.

The miss left is one scan input leg, ``test_scan_in[2]`` to the chain's first flop
``u_buffer.skid_data[0][452]`` (SI), on the extraction with ``test_scan_en`` free as in the hold passes:

==============================  ==========  ==========
Term at FF                      Run 17      Build C
==============================  ==========  ==========
Launch (reference register)     215.4 ps    208.9 ps
Capture clock                   258.9 ps    254.3 ps
Data path                       61.9 ps     50.2 ps
Hold buffers on the leg         3           2
Library hold time               7.34 ps     7.13 ps
Slack                           +3.10 ps    -10.34 ps
==============================  ==========  ==========

Neither the ``tm_*`` branches nor the scan reorder made this miss. The flop and its distance from the port are
the same in both builds, and no ``tm_*`` register lies below that clock gate. The leg read +7.75 ps on the
global route stage's estimate, where its hold repair works with 5 ps of margin, and lost 18.1 ps to extraction
(run 17: 14.4 ps), mostly in the reference register's arrival (10.9 ps). The mean clock arrival at FF is
225.4 ps on build C's extraction and 232.6 ps on run 17's, while both estimates give 233.2 to 233.4 ps. Why the
root net of build C extracts faster was not traced. The flavour passes stall on this leg because its port buffer
and both hold buffers are already R, the capturing flop is worse as R or SL, its clock gate clone was already
swapped to SL, and a port has no launching cell. One ``BUFx2`` R at the SI pin, tried in memory without routing,
gave +11.2 ps there and left the design's worst hold at +2.0 ps and its setup at +3.2 ps.

The ECO's repair session read the constraints on the placement estimate, where the register nearest the mean
arrival is another one than on the extraction (2.2 ps earlier at FF), so every port path looked 2.2 ps worse to
it than to the mode reports. It now reads the extraction before the constraints (commit 4f794d8). A flavour round
of that script on build C's routed database started from -10.3 ps and left -4.6 ps at the same leg.

The leg needs a buffer. A third copy of build C's routed database (G) ran the ECO stage of commit 68ca32d with
both rounds. Its second round, which repairs with buffers and sizes on the placement estimate of the changed nets,
touched 5,724 nets, destroyed the wires of 2,540 and added, moved or resized 1,598 cells. Its own session read
setup +17.4 ps after the setup repair, but hold -13.4 ps after the hold repair, from -7.1 ps. Its detailed route
stopped on DRT-1231 at one pin without access points in the first and in the second attempt (the second after
six iterations, 6,987 to 588 markers, with a peak of 45.7 GB under the C library's allocator), and the third
attempt was stopped unfinished at the end of the session (7,013 markers after its second iteration). The second round as it stands therefore does not close
this leg. A larger hold margin on the 16 scan input legs at the global route stage, whose estimate lost 14 to
18 ps on them, was not tried.

7 What was run and what was not
===============================

``.ci/run`` passed on fresh clones of commits 5925c6f and a40cce8 with an empty HOME (exit 0). ``make
test-compare-builds`` failed on its planted checksum as it must, naming ``placed.odb``. The planted-fault tests of
the models (``make test-compare-model``) were run on run 17's layout (runs/r17_timing_models.rst).

No layout of run 18 reached the sign-off run, so the own checks, ``make views``, ``make compare-model`` and ``make
power-groups`` were not run on it. The ECO stage of commit 4f794d8 (the repair session reading the extraction
first) was checked only by its flavour round on build C's routed database, not in a whole ECO stage. Release 1.0
(run 17) remains the signed-off layout.
