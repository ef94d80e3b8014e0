==========================================
Chilaw-MTU runs
==========================================

1 Run table
===========

The table lists every run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
and 25 ps of uncertainty, in the ``func`` mode, from the stage's own estimate of the parasitics, with an ideal
clock before the clock tree and a propagated one after it. Hold is the worst hold slack at FF with 8 ps of
uncertainty, after the stage's repair. Overflow is that of a global route of the stage's database. DRC is the
router's marker count after its last iteration. The cell count includes the buffers of repair and excludes the
taps.

===  ==========  ===============  ==============  =======  =======  ======  ========  =====  =========  ========
Run  Commit      Stage reached    Window (bytes)  WNS ps   TNS ps   Hold    Overflow  DRC    Cells      Area um2
===  ==========  ===============  ==============  =======  =======  ======  ========  =====  =========  ========
1    before      synthesis        40              n/a      n/a      n/a     n/a       n/a    124,109    n/a
     07623a7
2    55772b0     detailed         40              0        0        n/a     n/a       n/a    124,501    19,197
                 placement
3    2e6fd5c     detailed         24              0        0        n/a     0         n/a    115,668    18,028
                 placement
5    19847da     clock tree       24              0        0        -42.6   0         n/a    130,757    19,354
6    eb01028     detailed         24              0        0        n/a     n/a       n/a    116,006    18,064
                 placement
7    65e7ba0     clock tree       24              0        0        -33.6   n/a       n/a    130,740    19,367
7    65e7ba0     global route     24              -13.6    -75.2    -6.3    0         n/a    131,058    19,392
7    895fde8     detailed route   24              n/a      n/a      n/a     n/a       0      n/a        n/a
                 (lost at fill)
9    1f39a43     clock tree       24              n/a      n/a      n/a     n/a       n/a    n/a        n/a
                 trials
10   ab68253     clock tree       24              0        0        -26.1   n/a       n/a    131,022    19,394
10   ab68253     global route     24              -23.6    -138.0   -2.8    0         n/a    133,153    19,550
10   8132c67     detailed route   24              +49.4    0        -19.5   n/a       0      n/a        n/a
                 (routed
                 estimate)
11   see record  synthesis        24              n/a      n/a      n/a     n/a       n/a    78,548     n/a
                 trials
12   f563e71     detailed         24              0        0        n/a     n/a       n/a    77,907     15,073
                 placement
                 (gated netlist)
12   f563e71     clock tree       24              0        0        -82.4   n/a       n/a    99,445     17,113
                 (stock tree,
                 gated netlist)
12   e944fe3     clock tree       24              -0.4     -1.2     -49.9   n/a       n/a    98,714     18,171
                 (split gates,
                 gated netlist)
13   afa48a0     global route     24              -23.6    -138.0   -2.8    0         n/a    133,153    19,550
13   afa48a0     sign-off run     24              -32.7    -174.4   -10.7   0         0      133,153    19,550
                 (final layout,
                 extracted)
14   3ab1f24     clock tree       24              +0.5     0        +3.3    n/a       n/a    135,129    20,065
                 (stock tree,
                 frozen netlist)
14   3ab1f24     clock tree       24              -1.9     -4.0     -75.5   n/a       n/a    103,937    18,450
                 (stock tree,
                 gated netlist)
14   3ab1f24     global route     24              -93.4    -10867   -46.5   0         n/a    116,567    19,380
                 (stock tree,
                 gated netlist)
14   b06b2b8     clock tree       24              -6.5     -19.4    +3.7    n/a       n/a    134,330    20,400
                 (new tree,
                 frozen netlist)
14   b06b2b8     global route     24              -25.0    -220.6   +1.5    0         n/a    134,333    20,408
                 (new tree,
                 frozen netlist)
14   b06b2b8     clock tree       24              -39.5    -331.6   +3.7    n/a       n/a    97,581     17,442
                 (new tree,
                 gated netlist)
14   b06b2b8     global route     24              -5.6     -36.7    +0.7    0         n/a    97,592     17,456
                 (new tree,
                 gated netlist)
14   b06b2b8     detailed route   24              -39.4    n/a      -2.1    n/a       0      n/a        n/a
                 (gated netlist,
                 extracted)
15   b146452     detailed         24              +4.3     0        +4.6    n/a       n/a    95,307     15,918
                 placement
15   b146452     clock tree       24              +1.6     0        +3.1    n/a       n/a    108,776    17,653
15   b146452     global route     24              -25.4    -351.7   +0.3    0         n/a    109,925    17,978
15   b146452     detailed route   24              -27.8    n/a      -4.6    n/a       0      n/a        n/a
                 (extracted)
15   cadbbae     ECO round 1      24              -11.4    n/a      -2.9    n/a       1,164  n/a        n/a
                 (extracted,
                 stopped)
15   cadbbae     sign-off run     24              -28.4    -224.3   -4.8    n/a       0      n/a        n/a
                 (final layout
                 without ECO
                 repair,
                 extracted)
16   3f0c761     ECO round 1      24              +15.1    n/a      +8.0    n/a       n/a    n/a        n/a
                 (full repair,
                 estimate;
                 route stopped
                 on DRT-1231)
16   dafdd02     ECO round 1      24              +3.1     0        +1.3    n/a       0      n/a        n/a
                 (flavour
                 swaps,
                 extracted)
16   dafdd02     sign-off run     24              +2.5     0        +1.2    n/a       0      n/a        n/a
17   e93bfc1     detailed         24              +4.3     0        +4.6    n/a       n/a    95,307     15,918
                 placement
                 (clean build)
17   e93bfc1     clock tree       24              +1.6     0        +3.1    n/a       n/a    108,776    17,653
17   e93bfc1     global route     24              -24.4    -276.5   +0.6    0         n/a    109,937    17,982
17   e93bfc1     detailed route   24              -21.0    n/a      -6.4    n/a       0      n/a        n/a
                 (extracted)
17   e93bfc1     ECO round 1      24              +3.0     0        +2.0    n/a       0      n/a        n/a
                 (flavour
                 swaps,
                 extracted)
17   e93bfc1     sign-off run     24              +4.2     0        +2.0    n/a       0      n/a        n/a
17   249d482     release run      24              +4.2     0        +2.0    n/a       0      n/a        n/a
                 (same layout,
                 --release)
18   e92ba9c     detailed         24              +4.3     0        +4.6    n/a       n/a    95,307     15,918
                 placement (two
                 builds, differ)
18   a8ebdd5     clock tree       24              n/a      n/a      n/a     n/a       n/a    n/a        n/a
                 (two builds,
                 differ)
18   5925c6f     clock tree       24              -1.0     -1.6     +3.8    n/a       n/a    108,228    17,588
                 (two builds,
                 equal)
18   5925c6f     global route     24              -3.0     -9.5     -0.2    0         n/a    109,341    17,906
                 (two builds,
                 equal)
18   5925c6f     detailed route   24              +3.2     0        -10.3   n/a       0      n/a        n/a
                 (two builds,
                 equal;
                 extracted)
18   68ca32d     ECO round 1      24              +3.2     0        -4.6    n/a       0      n/a        n/a
                 (flavour
                 swaps, on
                 build C)
18   68ca32d     ECO round 2      24              +17.4    n/a      -13.4   n/a       n/a    n/a        n/a
                 (full repair,
                 estimate, on
                 build C; route
                 stopped on
                 DRT-1231)
19   4b2cfec     clock tree       24              -1.0     -1.6     +3.8    n/a       n/a    108,259    17,591
                 (two builds,
                 equal)
19   4b2cfec     global route     24              -8.6     -12.4    -0.6    0         n/a    109,366    17,908
                 (two builds,
                 equal)
19   4b2cfec     detailed route   24              +1.5     0        -3.6    n/a       0      n/a        n/a
                 (two builds,
                 equal;
                 extracted)
19   4b2cfec     ECO round 1      24              +12.1    0        +2.0    n/a       0      n/a        n/a
                 (flavour
                 swaps; two
                 builds, equal
                 to the GDS)
19   4b2cfec     sign-off run     24              +12.1    0        +2.0    n/a       0      n/a        n/a
19   eba79b9     release run      24              +12.1    0        +2.0    n/a       0      n/a        n/a
                 (same layout,
                 --release)
20   38d7270     clock tree       24              -1.0     -1.6     +3.8    n/a       n/a    108,259    17,591
                 (two builds,
                 equal)
20   38d7270     global route     24              -8.6     -12.4    -0.6    0         n/a    109,366    17,908
                 (two builds,
                 equal)
20   38d7270     detailed route   24              +1.5     0        -3.6    n/a       0      n/a        n/a
                 (two builds,
                 equal;
                 extracted;
                 peak 32.0 GB)
20   38d7270     ECO round 1      24              +12.2    0        +2.0    n/a       0      n/a        n/a
                 (flavour
                 swaps; two
                 builds, equal
                 to the GDS)
20   38d7270     sign-off run     24              +12.2    0        +2.0    n/a       0      n/a        n/a
20   0e0f37e     release run      24              +12.2    0        +2.0    n/a       0      n/a        n/a
                 (same layout,
                 --release)
21   8b82198     clock tree       24              +0.8     0        +3.6    n/a       n/a    103,376    17,351
                 (trial on run
                 20's placement;
                 delay cells)
21   763c465     clock tree       24              -1.6     n/a      +3.9    n/a       n/a    103,062    n/a
                 (trial; leaf
                 trim)
21   8b82198     clock tree       24              +0.8     0        +3.6    n/a       n/a    103,376    17,351
                 (build A)
21   69c5a06     global route     24              -5.2     -18.8    -0.8    0         n/a    104,500    17,673
                 (build A)
21   69c5a06     detailed route   24              -40.1    n/a      -3.9    n/a       0      n/a        n/a
                 (build A;
                 extracted;
                 peak 32.5 GB)
21   69c5a06     ECO round 1      24              +3.3     n/a      +2.1    n/a       0      n/a        n/a
                 (build A)
21   69c5a06     sign-off run     24              +3.3     0        +2.1    n/a       0      n/a        n/a
                 (build A; not
                 a release)
22   95ec61d     clock tree       24              -1.6     -1.6     +3.9    n/a       n/a    103,062    17,302
                 (two builds,
                 equal; 3,902
                 hold cells)
22   95ec61d     global route     24              -4.4     -12.2    +0.3    0         n/a    104,182    17,627
                 (two builds,
                 equal)
22   95ec61d     detailed route   24              -7.0     n/a      -3.3    n/a       0      n/a        n/a
                 (two builds,
                 equal;
                 extracted;
                 peak 32.5 GB)
22   95ec61d     ECO round 1      24              +14.1    n/a      +2.0    n/a       0      n/a        n/a
                 (two builds,
                 equal to the
                 GDS)
22   95ec61d     sign-off run     24              +14.4    0        +2.0    n/a       0      n/a        n/a
                 (build A; own
                 clock tree
                 check failed:
                 not a release)
22   d06eadf     clock tree       24              -1.4     -1.4     +3.7    n/a       n/a    103,304    17,344
                 (trial on
                 build A's
                 placement)
22   d06eadf     global route     24              -5.1     -13.5    +0.7    0         n/a    104,425    17,667
                 (trial)
22   d06eadf     detailed route   24              -13.3    n/a      -3.5    n/a       0      n/a        n/a
                 (trial;
                 extracted;
                 peak 32.5 GB)
22   d06eadf     ECO round 1      24              +14.7    n/a      +2.0    n/a       0      n/a        n/a
                 (trial; clock
                 slew 61.7 ps,
                 9 pins over)
23   c188bd0     clock tree       24              -45.6    -1939.0  +3.4    n/a       n/a    103,456    17,362
                 (repaired RTL;
                 4 leaves split)
23   c188bd0     global route     24              -44.2    -236.8   +0.3    0         n/a    104,551    17,675
23   c188bd0     detailed route   24              -52.3    n/a      -6.1    n/a       0      n/a        n/a
                 (extracted;
                 peak 32.5 GB)
23   c188bd0     ECO round 1      24              +14.6    n/a      +2.1    n/a       0      n/a        n/a
24   30ae4cb     clock tree       24              -45.6    -1939.0  +3.4    n/a       n/a    103,450    17,358
                 (twin for a
                 register net)
24   30ae4cb     global route     24              -39.8    -132.6   +1.1    0         n/a    104,538    17,670
24   558dc18     detailed route   24              -33.7    n/a      -3.4    n/a       0      n/a        n/a
24   558dc18     ECO round 1      24              +14.2    n/a      +2.2    n/a       0      n/a        n/a
24   558dc18     sign-off run     24              +14.3    0        +2.2    n/a       0      104,538    17,670
===  ==========  ===============  ==============  =======  =======  ======  ========  =====  =========  ========

The area is the placed standard-cell area without taps and macros. The records follow.

* Run 1: ``r01_first_synthesis.rst``
* Run 2: ``r02_first_placement.rst``
* Run 3: ``r03_window_24.rst``
* Run 4 (bench and mutants, no layout): ``r04_bench_mutants.rst``
* Run 5: ``r05_clock_tree.rst``
* Run 6: ``r06_frozen_rtl.rst``
* Run 7: ``r07_frozen_layout.rst``
* Run 8 (bench, coverage and mutants on the frozen RTL, and the CI flow): ``r08_function_checks.rst``
* Run 9 (clock tree trials on the placed database of run 6): ``r09_clock_tree_slew.rst``
* Run 10: ``r10_signoff_pass.rst``
* Run 11 (synthesis trials on the cell count, no layout): ``r11_synthesis_trials.rst``
* Run 12 (the clock-gated netlist through placement, and seven clock trees on it): ``r12_gated_clock_tree.rst``
* Run 13 (the frozen netlist from a clean build to GDS, and the whole sign-off run): ``r13_whole_signoff.rst``
* Run 14 (the clock-gated netlist beside the frozen one through the tree, and a trial to the sign-off run):
  ``r14_gated_layout.rst``
* Run 14, timing model against the block at its ports: ``r14_timing_model.rst``
* Run 15 (the release run of the clock-gated netlist): ``r15_release.rst``
* Run 16 (the ECO stage by flavour swaps, on run 15's routed database): ``r16_eco_swaps.rst``
* Run 17 (release 1.0: one ``make signoff`` of one commit from an empty build folder): ``r17_release.rst``
* Run 17 timing models (one model for each check and mode, from run 17's final layout): ``r17_timing_models.rst``
* Run 18 (exact rebuild, routing memory and the margins of release 1.0; two builds of one commit through
  detailed routing): ``r18_rebuild.rst``
* Run 19 (release 1.1: one ``make signoff`` of one commit from an empty build folder, and a second build of the
  same commit equal to it at every stage): ``r19_release.rst``
* Run 20 (routing memory traced to the power grid's V1 arrays, trials of the route stage, and release 1.2: one
  ``make signoff`` of one commit from an empty build folder, and a second build of the same commit equal to it at
  every stage): ``r20_release.rst``
* Run 21 (hold cells of release 1.2 classed by cause, delay cells for hold, the static drop traced and grid trials,
  a leaf trim trial, and a candidate build through the ECO): ``r21_hold_grid.rst``
* Run 22 (clock tree trials, the ECO's setup aim, the capture group measured apart, and a release candidate built
  twice, equal at every stage, whose own clock tree check failed on 20 clock pins; the leaf merge changed after
  it): ``r22_release.rst``
* Run 23 (five function repairs with their tests, the output rates measured, leaves at their largest size split,
  and one ``make signoff`` of the repaired RTL from an empty build folder): ``r23_function_fixes.rst``
* Run 24 (the clock slew of a leaf net that also clocks a register, repaired in the tree stage and built on run
  23's placement; mutant 15 proved to change no port; one ``make signoff`` of commit 558dc18 from the global
  route on, SIGNOFF PASS): ``r24_clock_slew.rst``
* Run 25 (the lowest downstream output rate, measured on the RTL of runs 23 and 24, no layout):
  ``r25_output_rates.rst``
