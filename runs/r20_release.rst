==================================================================
Run 20: routing memory traced to the power grid, and release 1.2
==================================================================

Run 20 traced what the detailed router holds at its peak, changed the power grid at that cause, and built the
changed commit twice from empty folders. It began with two trials of the route stage on run 19's global route
database (build A of release 1.1) and one diagnostic session on a copy of it. Every figure below was read from
the runs' logs and reports; the machine has 15 cores, 48 GB and 32 GB of swap, and the runs shared it, so run
times are upper bounds.

1 What the router holds
=======================

The router's progress lines give the memory in use at every tenth of an iteration's clip workers. In the
allocator trial of run 19 the memory rose through each of the four checkerboard batches of an iteration and fell
to about 2 GB at each batch's end, where the router writes the batch's results back and frees its workers: in the first
iteration of that trial (run 19 record, section 4) 14.3 GB at the first tenth, 29.0 GB at the second,
7.9 GB at the third (a new batch). The peak is therefore what a whole batch of finished workers holds, about
14.7 GB for every tenth of the workers, and not what the threads hold while they route.

The router loaded 4,578,059 shapes on the V1 cut layer, more than on any other layer (M1: 2,797,102). Of these,
4,148,576 were the cuts of the power grid's 1,879 V1 arrays between the M1 and M2 rails, which lie on each other
along every row: at the default pitch a cut every 54 nm. Each worker takes the fixed shapes of its area into
structures of its own, which it keeps until the batch ends.

A diagnostic session (not part of the flow) removed those 1,879 arrays from a copy of the global route database
in memory and ran the route stage's first iteration on it, at 6 threads; the router then loaded 429,483 V1
shapes. It held 9.6 GB at the first tenth of the workers and 18.7 GB at the second, 9.1 GB for a tenth against
14.7 GB with the arrays, and was stopped there.

2 Thread count
==============

A second trial ran the route stage of commit e60968e (jemalloc, freed pages returned at once) on build A's global
route database at 8 threads instead of 12. Its pin access and the first minutes of its first iteration ran
beside the diagnostic session, and the rest beside build A of this run (synthesis to the clock tree), so its
times are not comparable.

===========================================  ====================  ====================
Figure                                       12 threads (run 19    8 threads (this run)
                                             trial)
===========================================  ====================  ====================
Pin access                                   7 min 1 s             8 min 38 s
Iteration 0, memory at 1/10 and 2/10         14.3 GB, 29.0 GB      13.4 GB, 28.1 GB
Iteration 0, peak                            40.6 GB               40.8 GB
Iteration 1, memory at 5/10                  40.3 GB               40.7 GB
Markers after iteration 0                    40,246                40,246
Markers in iteration 1 at 3/10, 6/10, 8/10   30,245, 21,942,       30,245, 21,942,
                                             12,705                12,705
===========================================  ====================  ====================

Fewer threads lowered the memory by about 0.9 GB early in a batch and not at its end, where the peak lies: the
peak of the first iteration was 0.3 GB higher. The trial was stopped at 9/10 of its second iteration, when build A
of this run reached its detailed route, so its routed database was not compared with run 19's. Thread count is not
the lever.

3 Power grid
============

Commit 38d7270 gives the M1 to M2 connection of the power grid a cut pitch of 0.54 um (``flow/pdn.tcl``), about
one cut for every fifteen of the default: 277,902 cuts in the same 1,879 arrays, measured by a session on the power grid
database of a trial of the stage. The rails' current then runs at most 0.27 um along M1 to a cut, and the rails
meet the M5 straps through M2 as before; the sign-off IR-drop check judges the grid (section 6). Nothing else
changed: no RTL, constraint, target, budget or other stage.

The placement stages and the global route read no V1 shapes, and they did as before. Build A's clock tree and
global route summaries equal run 19's: 8,859 hold buffers at the clock tree, and -8.6 ps of setup, -12.4 ps of
TNS and -0.6 ps of hold at the global route.

4 Stages of build A
===================

Build A is one ``make signoff SIGNOFF_JOBS=10`` in a fresh clone of commit 38d7270 whose ``build`` link pointed at
a new, empty folder. Its detailed route ran beside build B's stages from global placement to global route for
its first 35 min; build B's detailed route ran beside A's ECO stage, views and the start of its sign-off run. The table sets A beside run 19's
build A (release 1.1).

=================================  ====================  ====================
Figure                             Run 19, build A       Run 20, build A
=================================  ====================  ====================
Clock tree, setup and hold         -1.0 ps, +3.8 ps      -1.0 ps, +3.8 ps
Clock tree, hold buffers           8,859                 8,859
Global route, setup (SS)           -8.6 ps               -8.6 ps
Global route, TNS                  -12.4 ps              -12.4 ps
Global route, hold (FF)            -0.6 ps               -0.6 ps
Global route, overflow             0                     0
Global route, cells                109,366               109,366
Cell area at global route          17,907.7 um2          17,907.7 um2
V1 shapes loaded by the router     4,578,059             707,385
Detailed route, pin access         3 min 56 s            6 min 15 s (beside B)
Detailed route, iterations         6                     6
Detailed route, markers            40,246, 5,848,        40,243, 5,847,
                                   4,409, 134, 11, 0     4,392, 134, 11, 0
Detailed route, wire               894,868 um            894,868 um
Detailed route, router time        46 min 36 s           51 min 52 s (beside B)
Detailed route, peak memory        43.1 GB               32.0 GB
Extracted, setup (SS)              +1.5 ps               +1.5 ps
Extracted, hold (FF)               -3.6 ps               -3.6 ps
Extracted, worst slew (SS)         311.9 ps              311.9 ps
After the ECO, setup, hold, slew   +12.1, +2.0,          +12.2, +2.0,
                                   255.7 ps              255.7 ps
=================================  ====================  ====================

The router's peak fell by 11.1 GB to 32.0 GB; the memory at each tenth of the workers fell by about a third
(first iteration: 11.0 GB at the first tenth and 20.4 GB at the second, against 14.3 and 29.0 GB). Its first two
iterations peaked at 31.0 GB and 32.0 GB. The routes differ from run 19's in a few markers on the way and end with
the same wire length. The ECO stage's first round made the same swaps as in run 19 (1 cell to SL for setup, 64
for hold in two passes, 20 slew drivers to SL), and no second round ran.

5 Second build
==============

Build B, a second fresh clone of commit 38d7270 with its own empty build folder, ran ``make grt`` beside A (50 min,
from 03:35) and then ``make gds`` once A's detailed route had ended (1 h 27 min, from 04:45). Its router took
44 min 18 s beside A's ECO stage, views and the start of its sign-off run, peaked at 32.0 GB, and left the same marker counts in
each iteration as A's. The machine's memory in use, sampled every 20 s, peaked at 42.1 GB during B's route with
A's ECO stage beside it, with no swap in use (run 19: 48.0 GB and 11.3 GB of swap at the same point).

``make stage-checksums`` in each build and ``make compare-builds`` in B against A's list passed on every line: the
two builds of commit 38d7270 wrote identical databases from the synthesis netlist to the GDS.

::

    synth/chilaw_mtu.v   637b654d5e57311069a4c0cab3e1bc65bb98203aecac2f42cb2cd5b1259a98e6
    floorplan.odb        e82c29984fa18978b921a8ba7e77aac6e8382f41bed59cb842ee43882b7df235
    scan.odb             b15ecebf7ef1d9332c8ae70a92494821954d3ede441bfd853c2029df8a2df913
    pdn.odb              7334d769da0465727d81a28163df47eced95bc41ccadb074f801829adb0d7307
    global_place.odb     7e95625567d76ff8d8209de368f9f8b11846dd30e0a70f2aaa459b6c858ab8fe
    scan_chains.odb      9081fcc985d017db81aa4f8afbb5c206d73d59876850b1d3900a2a2006caedce
    placed.odb           e389cb0fc24b7bc872204cde4e32c048c27f232ce6a339b0656b6d92f1392a31
    cts.odb              403365263a8f8c9904e7f32b7ad8d3b090a5216933863a3bc6c1f4e2be566c87
    grt.odb              77e36985ba63629f7087d87ca9aae2ab21c9e469db1962d9bc7766b7465d1dc9
    routed.odb           98c35d81afb84c602db2755a522c75ba0b46310b265cca3c08712b99a2332133
    eco_repaired_1.odb   655755619169c06d0b26ae5ee126d507e0550b255b331f181316d0372fe4d41a
    eco.odb              bae5f1ad906c09830ad0893b1812c88d90dcc4b57b50bf865a47a5c00669b3ad
    final.odb            bae5f1ad906c09830ad0893b1812c88d90dcc4b57b50bf865a47a5c00669b3ad
    final.def            072658840891869375bd5de41e8d3dc1b33eb2d6e68548d4350d27e7c0386638
    final.gds            e34a56833bb6005e25ffef5e15fa671f11a64b744a40bd42be6e41794602edcd

The synthesis netlist and the databases through the scan stage equal run 19's; the power grid stage is the first
that commit 38d7270 changes, and every later database holds the new grid.

After the comparison, a call of ``make layout-image`` in B's clone with ``THREADS=2`` on its command line changed
every stage's stamp (the stamps hold the thread count) and began to build B again from the power grid stage; it
was stopped at the clock tree. B's folder therefore no longer holds the databases above from the power grid to
the clock tree. The checksums were taken before.

6 Sign-off run of make signoff
==============================

The call of build A took 3 h 7 min 55 s (02:59 to 06:07 by the logs' times): synthesis 2 min, floorplan to
detailed placement 19 min (beside the thread trial of section 2), clock tree 8 min, global route 16 min, detailed
route 60 min (51 min 52 s in the router), ECO stage 31 min, final layout, GDS and views 17 min, and the sign-off
run with the own checks beside it 35 min. ``make signoff`` ran the whole ``signoff run signoff/chilaw_mtu.toml -j
10 --record`` with an empty signoff/pending and ended as below.

::

    SIGNOFF PASS chilaw_mtu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The ``lock`` check had nothing to compare in the fresh clone's folder; it passed in the release run of section 7.
``--record`` wrote the run's 17 figures to runs/signoff.csv, which commit 0e0f37e holds; they equal run 19's but
for the setup slack (12.24 ps against 12.11 ps).

=============================  =====================  =====================  =========================
Figure                         Run 19 (release 1.1)   Run 20 (sign-off)      Run 20 (ECO stage)
=============================  =====================  =====================  =========================
Setup, SS                      +12.1 ps               +12.2 ps               +12.2 ps
Setup, TT                      +99.8 ps               +99.3 ps               +99.5 ps
Setup, FF                      +140.1 ps              +140.1 ps              +140.2 ps
Hold, FF                       +2.0 ps                +2.0 ps                +2.0 ps
Hold, TT                       +7.8 ps                +7.8 ps                +7.8 ps
Hold, SS                       +15.8 ps               +15.8 ps               +15.8 ps
Worst slew, SS                 255.7 ps (none over)   255.7 ps (none over)   255.7 ps
Worst capacitance, SS          14.3 fF of 23.04 fF    14.3 fF of 23.04 fF    n/a
Port-register skew, SS         31.6 ps (limit 41.65)  31.6 ps (limit 41.65)  n/a
Worst clock slew, TT           40.3 ps (limit 60)     40.3 ps (limit 60)     n/a
IR drop, VDD and VSS           1.59% and 1.40%        1.70% and 1.69%        n/a
Power (workload, TT)           200.8 mW               200.8 mW               n/a
Wire                           894,869 um             894,869 um             n/a
Cell area                      17,908 um2             17,908 um2             n/a
Mutants, all and control       30 of 30, 19 of 20     30 of 30, 19 of 20     n/a
Coverage, lines and branches   100%, 100%             100%, 100%             n/a
=============================  =====================  =====================  =========================

The figures are those of the release run of section 7, which equal those of this run. The sparser V1 arrays
raised the static drop: on ``VDD`` from 1.59% to 1.70% (1.6964%, 11.9 mV at ``clkload3``, 89.8, 34.8 um, the same
place as in run 19) and on ``VSS`` from 1.40% to 1.69% (1.6884%, 11.8 mV at ``clock_slew_buffer_775``, 90.6,
35.1 um, beside run 19's worst point). Both stay under the 2% limit, with 0.30 and 0.31 points of margin where
run 19 had 0.41 and 0.60. The change was expected to be small, since no cell's rail current runs more than
0.27 um along M1 to a cut; why the analysis finds 0.8 and 2.0 mV more, and whether a pitch between 54 nm and
0.54 um would keep run 19's drop with most of the memory saving, was not traced. Every timing, slew, capacitance, power and wire figure equals run 19's within 0.5 ps.

7 Release run
=============

With the build folder of build A linked into the project's checkout at commit 0e0f37e (commit 38d7270, the report
targets of commit f484be0, which touch no stage, and the record of section 6), ``signoff run
signoff/chilaw_mtu.toml --release -j 12`` ran every check again with the locked limits beside the project. It
took 39 min 38 s (06:08 to 06:47) and ended as below.

::

    SIGNOFF PASS chilaw_mtu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release run with nothing left out. The 29 passed checks are those of section 6 with
lock (the project's copies equal the locked limits) and record (19 figures within their tolerance of
runs/signoff.csv). This is release 1.2 of the block: the layout of run 20, built by commit 38d7270, judged at
commit 0e0f37e. Release 1.1 (run 19) stays described as it was built.

A first start of the release run from a clone outside the project's checkout found no locked limits beside it
(its lock check read not applicable) and was stopped after a few seconds; stopping it emptied the sign-off
folder of ``make signoff``, whose figures the log of that run keeps (``logs/signoff_run.log``).

8 Own checks and reports
========================

``make signoff`` ran the project's own checks and their planted-fault tests on the final layout of build A. Each
check passed, each planted fault was caught, and each summary equals run 19's line for line (run 19 record,
section 7): 16 scan chains of 1,760 to 1,761 flops, 28,167 scan flops, none storing the inverse; the scan shift
over 1,825 edges; the four-state run; the clock tree report (56.9 ps worst clock slew at SS, register latency
357.5 to 419.6 ps at SS, 62.1 ps, and 225.7 to 266.6 ps at FF, 40.8 ps, port registers 54.9 ps and 36.6 ps); and
the targets (88,296 logic cells, SLVT 2.37%, signals on M1 to M7).

The reports below ran in the project's checkout at commit 0e0f37e on build A's folder, after the release run.

``make compare-model`` timed the ports of the final layout once on the block, with its SPEF, and once on each of
the nine models, for the checks that each serves. All nine passed, each with every figure within 0.01 ps of the
block's (212 figures for each ``func`` and ``mbist`` model, 214 for each ``shift`` model). ``make
test-compare-model`` caught both planted faults (``tm_valid`` setup 20 ps late in the ``func`` setup model at SS;
the model with the latest clock to output used as the ``func`` hold model at FF, 100 figures off, up to 12.3 ps at
``tm_ready``).

``make model-arcs`` (new, commit f484be0) drew the worst arcs of the ``func`` models by interface from the model
figures of ``make compare-model``, in ps. The same script on run 19's comparison gave the same table; the table
of the integration notes was run 17's until now.

=======================  ======  =============  ============  =============  ===============
Interface                Corner  Largest setup  Largest hold  Latest output  Earliest output
=======================  ======  =============  ============  =============  ===============
``tm_*``                 SS      -215.8         262.4         474.7          448.0
``tm_*``                 FF                     183.3                        272.8
``cls_*``                SS      -220.0         261.7         469.4          416.4
``cls_*``                FF                     182.3                        255.7
``mtx_*`` and ``mrx_*``  SS      -3.2           279.0         614.2          438.3
``mtx_*`` and ``mrx_*``  FF                     181.2                        270.6
``test_*``               SS      -141.3         231.1         604.6          428.6
``test_*``               FF                     175.9                        264.9
=======================  ======  =============  ============  =============  ===============

``make ref-offset`` (new, commit f484be0) read the final layout and SPEF at each corner with each mode's own
constraint files and compared the clock arrival of the register that the resolved constraint files count their
budgets from (``session_ram_wd[319]$_DFFE_PP_/CLK``) with the mean arrival of the registers, both by the SDC
helper's definitions. In every mode the register lies on the mean at SS (364.5 ps) and 0.4 ps before it at FF
(230.0 ps against 230.4 ps), on run 19's layout as on run 20's. Run 17's layout had it 3.3 ps after the mean at
FF. The script stopped, as it must, on a resolved file naming two reference registers, and ``model_arcs.py`` on
a missing file and on a figure that is not a number.

``make power-groups`` summed the power of each instance from the release run of section 7 into the groups of run
19's record, with the same figures to the microwatt (macros 54.119 mW, macro access 40.000, clock tree 31.554,
registers 51.964, logic 23.177; 200.813 mW in all, equal to sign-off's total). ``make test-power-groups`` caught
all six planted faults.

The layout picture drawn from build A's final database by the two commands of ``make layout-image
IMAGE_STAGE=final`` is byte for byte runs/r19_layout.png: the picture shows cells, not the power grid, and the
placement is run 19's. runs/layout.png stays as it is.

9 What was run and what was not
===============================

``.ci/run`` ran on a fresh clone of commit 0e0f37e with an empty HOME beside the reports of section 8, and again
on the landing commit (the closing note gives its result).

Not run or not measured in this run:

- The thread trial was stopped in its second iteration, so its routed database was not compared with run 19's,
  and its times ran beside other work.
- The diagnostic of section 1 removed the cuts in memory on a copy of the database; it was not routed to the end.
- Why the sparser V1 cuts raise the static drop by 0.11 and 0.29 points, and whether a pitch between 54 nm and
  0.54 um keeps run 19's drop with most of the memory saving, was not traced.
- The ECO's second round (buffers and sizes with a detailed route) was not needed and did not run. Its stop on
  ``DRT-1231`` and its worse hold on its own estimate, seen on run 18's layout, are not fixed.
- Why the detailed route of run 19's build A took 46 min alone where run 18's build C took 35 min was not traced;
  run 20's routes ran beside other stages.
- How much each register group adds to the clock spread at SS (62.1 ps) was not traced.

The margins of release 1.2 are +12.2 ps of setup at SS, +2.0 ps of hold at FF (the ECO flavour round's aim),
64.3 ps of slew, and 0.30 points of static drop; its detailed route peaks 8 GB under the aim of about 40 GB.
