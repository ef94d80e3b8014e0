==============================================================
Run 17 timing models: one model for each check and mode
==============================================================

The views of release 1.0 held one Liberty model for each corner, in the ``func`` mode only, and each output had one
clock-to-output arc, written from the latest arrival. A chip-top hold check through such an arc is optimistic by
the difference between the latest and the earliest arrival at the output, and ``make compare-model`` failed on the
62 earliest clock-to-output figures of each corner (run 17 record, section 8). This record gives the models that
replace them, built from run 17's final layout.

1 Cause and change
==================

``write_timing_model`` takes the latest arrival at each output for its one clock-to-output arc, and it has no
option for the earliest. ``flow/timing_model.tcl`` now writes, in one session for each mode and corner, the model as
``write_timing_model`` gives it and a hold model beside it. Within the same session it then sets the derates and
the input delays aside, as ``write_timing_model`` does, and walks every path at each output port for its earliest
and latest arrival, rising and falling. The hold model is the written model with each clock-to-output delay table
moved down by the difference. Its transition tables, input arcs and clock tree paths are left as written. The
written model is the setup model at SS. At FF it is only the base of the hold model.

Each session reads the ECO stage's library copies, whose clock gates pass the clock without a condition, because
with the kit's views OpenSTA clocks no register behind a gate whose test enable ``shift`` and ``mbist`` hold at 1.
The ``shift`` sessions leave out the case analysis on ``test_scan_en``, so that the models carry its setup and
hold. ``flow/mode_sdc.tcl`` reads the same copies, which changed the reference register of the resolved ``shift``
and ``mbist`` constraints to that of ``func`` (``u_upstream.stage_data[140]``).

``make compare-model`` now runs one block session for each mode and corner and one model session for each of the
nine models, and compares only the figures of the model's own check. It takes every port of buses up to 16 bits
wide, so all 16 scan chains are compared, which gives 106 ports in ``func`` and ``mbist`` and 107 in ``shift``.

2 Runs
======

Commit 5497404 ran ``make views THREADS=4`` and then ``make compare-model THREADS=4`` and ``make
test-compare-model THREADS=4`` on run 17's final database and SPEF, in a build folder of its own that links them.
The views took 12 minutes beside other builds on the machine and checked 18 files, and the comparison 13 minutes. The sessions moved the
clock-to-output tables down by up to 28.38 ps at SS and 16.09 ps at FF, over all 1,068 outputs, in each mode.

The ``mbist`` models equal the ``func`` models in every value. The ``shift`` models add the setup and hold arcs of
``test_scan_en`` and differ from ``func`` by under 0.01 ps in the falling clock tree path. ``test_scan_en`` needs
505.6 ps of setup and 256.5 ps of hold (rising) against the ``clk`` pin at SS.

3 Results
=========

The comparison is summarized below, before (release 1.0 models, run 17 record, section 8) and after (this run).
The difference is the model's figure less the block's, without derates, and a figure passes within 5 ps.

=====================================  ===========  =======  ====================  =========================
Model                                  Check        Figures  Worst difference ps   Verdict
=====================================  ===========  =======  ====================  =========================
Before: ``chilaw_mtu_ss.lib``          every        236      +28.4                 FAIL, 62 figures off
Before: ``chilaw_mtu_ff.lib``          every        236      +15.2                 FAIL, 62 figures off
``chilaw_mtu_func_ss_setup.lib``       setup        212      -0.01                 PASS
``chilaw_mtu_func_ss_hold.lib``        hold         212      0.00                  PASS
``chilaw_mtu_func_ff_hold.lib``        hold         212      0.00                  PASS
``chilaw_mtu_shift_ss_setup.lib``      setup        214      -0.01                 PASS
``chilaw_mtu_shift_ss_hold.lib``       hold         214      0.00                  PASS
``chilaw_mtu_shift_ff_hold.lib``       hold         214      0.00                  PASS
``chilaw_mtu_mbist_ss_setup.lib``      setup        212      -0.01                 PASS
``chilaw_mtu_mbist_ss_hold.lib``       hold         212      0.00                  PASS
``chilaw_mtu_mbist_ff_hold.lib``       hold         212      0.00                  PASS
=====================================  ===========  =======  ====================  =========================

The worst difference of each setup model is the latest falling clock to output at ``test_scan_out[1]``. Every
hold figure of the hold models agrees to 0.01 ps. The lines of the first model were::

    PASS model_compare func ss setup: 212 figures within 5 ps, worst -0.01 ps at test_scan_out[1] clk_to_out_max_fall
    PASS model_compare func ss hold: 212 figures within 5 ps, worst 0.0 ps at tm_config hold_rise
    PASS model_compare func ff hold: 212 figures within 5 ps, worst 0.0 ps at tm_config hold_rise

The earliest clock to output of ``tm_ready`` is an example, block against model, at SS 465.45 against 465.45 ps
(release 1.0 model 490.24 ps) and at FF 284.38 against 284.38 ps (297.01 ps).

The planted-fault test failed the comparison on both of its faults, as it must::

    FAIL model_difference tm_valid setup_rise block -214.09 model -194.09 difference 20.0 ps
    PASS shifted_setup: caught as tm_valid setup_rise
    FAIL model_difference tm_ready clk_to_out_min_rise block 284.38 model 297.01 difference 12.63 ps
    FAIL model_difference tm_ready clk_to_out_min_fall block 285.49 model 298.07 difference 12.58 ps
    PASS latest_output: caught as tm_ready clk_to_out_min_rise, 100 figures off

The second fault is the ``func`` model at FF with the latest arrivals, used as the hold model. All 100 of its
earliest clock-to-output figures lay 11.06 to 16.09 ps above the block's.

4 Not checked
=============

The chip top's own reading of the models was not tried, nor was a flat analysis of the block with the resolved
constraints of each mode. The constraints of each mode are resolved at SS. At FF their reference register is
clocked 3.3 ps after the mean arrival of the registers (232.6 ps against 235.9 ps in ``func``, by the sign-off
helper's ``mean_clock_arrival`` and the register's own arrival), which the integration notes state. The arcs of
``test_scan_en`` come from the block's own timing, but no sign-off mode times that pin, since every mode holds it.
