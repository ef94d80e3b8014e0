======================================================
Run 14: timing model against the block at its ports
======================================================

The Liberty models of the run 14 trial layout were compared with the block's own timing at its ports. That is
the final layout of section 6 of the run 14 record, whose views ``flow/timing_model.tcl`` wrote at commit a99c890.
``make compare-model`` ran from commit 26e2a7d on 4 threads, with ``BUILD_DIR`` on that layout and the reports
in a folder of their own. Each corner took one OpenROAD session on the block (final database, extracted SPEF, the
constraints copy that the model was written from, propagated clock) and one on the model (the Liberty cell in a
wrapper, with the same constraints). Both sides are measured by the same OpenSTA path queries.

1 Method
========

The check takes every single-bit port of the ``tm_``, ``cls_``, ``mtx_``, ``mrx_`` and ``test_`` interfaces and
the lowest, middle and highest bit of each bus. ``test_mode`` and ``test_scan_en`` are held by the mode and have
no timing. That gives 59 ports, 28 inputs and 31 outputs. The quantities below are measured against the ``clk``
port for a rising and a falling port transition each, which makes 236 figures per corner.

=====================  ==========================================================================================
Quantity               Measured as
=====================  ==========================================================================================
Setup of an input      data delay from the port to a register, less its capture clock latency, plus its setup
                       time, worst over the registers
Hold of an input       capture clock latency, less the data delay, plus the hold time, worst over the registers
Clock to output, max   latest arrival at the port after the clock edge at ``clk``
Clock to output, min   earliest arrival at the port after the clock edge at ``clk``
=====================  ==========================================================================================

These are the terms in which the model's checks are written. The verdict is taken on figures without derates,
because the model is written with them set aside. A figure missing on either side, or a difference over 5 ps
(``MODEL_TOLERANCE``), fails. The table of each corner also carries every figure under the 5% derates of the
constraints, for section 5.

2 Results
=========

Both corners failed.

::

    FLOW FAIL: 124 of 236 model figures missing or more than 5 ps off the block at the slow corner
    FLOW FAIL: 62 of 236 model figures missing or more than 5 ps off the block at the fast corner

The differences (model less block, without derates) are summarized below over the ports of every interface.

=====================  ======================  ======================
Quantity               SS difference (ps)      FF difference (ps)
=====================  ======================  ======================
Setup, 28 inputs       0.00                    0.00
Hold, 28 inputs        0.00                    0.00
Clock to output, max   +7.49 to +9.40          +3.76 to +4.20
Clock to output, min   +26.63 to +32.57        +13.85 to +16.94
=====================  ======================  ======================

The table below gives the rising figures of one input and one output of each interface.

====================  ===================  ========  ========  ======  ========  ========  ======
Port                  Quantity             SS block  SS model  Diff    FF block  FF model  Diff
====================  ===================  ========  ========  ======  ========  ========  ======
``tm_valid``          setup                -193.61   -193.61   0.00    -145.41   -145.41   0.00
``tm_valid``          hold                 228.59    228.59    0.00    164.20    164.20    0.00
``tm_ready``          clock to output max  480.98    489.08    8.10    295.40    299.25    3.85
``tm_ready``          clock to output min  461.33    489.08    27.75   284.91    299.25    14.34
``cls_ready``         setup                -200.27   -200.27   0.00    -148.57   -148.57   0.00
``cls_ready``         hold                 236.08    236.08    0.00    167.74    167.74    0.00
``cls_data[256]``     clock to output max  607.05    616.45    9.40    346.80    350.85    4.05
``cls_data[256]``     clock to output min  584.94    616.45    31.51   335.09    350.85    15.76
``mtx_ready``         setup                -7.09     -7.09     0.00    -17.77    -17.77    0.00
``mtx_ready``         hold                 250.07    250.07    0.00    162.77    162.77    0.00
``mtx_valid``         clock to output max  514.54    522.83    8.29    306.61    310.49    3.88
``mtx_valid``         clock to output min  494.04    522.83    28.79   295.74    310.49    14.75
``mrx_data[0]``       setup                -183.77   -183.77   0.00    -140.64   -140.64   0.00
``mrx_data[0]``       hold                 219.48    219.48    0.00    160.11    160.11    0.00
``mrx_ready``         clock to output max  499.17    507.29    8.12    306.18    310.01    3.83
``mrx_ready``         clock to output min  475.97    507.29    31.32   293.65    310.01    16.36
``test_scan_in[0]``   setup                -196.79   -196.79   0.00    -148.16   -148.16   0.00
``test_scan_in[0]``   hold                 231.52    231.52    0.00    167.80    167.80    0.00
``test_bist_done``    clock to output max  647.12    655.21    8.09    378.16    382.04    3.88
``test_bist_done``    clock to output min  623.31    655.21    31.90   365.58    382.04    16.46
====================  ===================  ========  ========  ======  ========  ========  ======

The setup and hold figures agree to 0.01 ps because both sides come from the same paths and the same delay
calculation. On them the check guards against a model of other data or constraints, and against an edited one.

3 Clock to output, max
======================

The model counts the 5 fF output load of the constraints twice. Its table for ``tm_ready`` at SS, extrapolated to
the 0.23 fF that it gives as the pin's capacitance, reads 480.98 ps, which is the block's own arrival
with the 5 fF already on the port. The top then adds its own load to that.

The block's sessions showed how the load gets into the arrival. When the constraints set the load before the
first timing update, it stays on the port net. A later ``set_load 0`` left the arrival at 480.98 ps, and
``report_net`` then gave 5.229 fF of wire on a net whose SPEF total is 0.229 fF. With the output load left out of
the constraints the same net gave 472.53 ps, and ``set_load`` 5 and 0 afterwards moved it to 480.24 ps and back.
Two models written in one session, before and after ``set_load 0 [all_outputs]``, were identical to the view
apart from the library name.

A model was then written from a constraints copy that also leaves out ``set_load 5 [all_outputs]``, in a scratch
folder, and compared in the same way. The table below gives the worst differences of the two models.

========================================  ==============================  ==============================
Quantity                                  Model of the views              Model without output loads
========================================  ==============================  ==============================
Clock to output max, SS (ps)              +7.49 to +9.40                  -1.64 to -0.35
Clock to output max, FF (ps)              +3.76 to +4.20                  -1.56 to -0.35
Clock to output min, SS (ps)              +26.63 to +32.57                +18.49 to +23.83
Clock to output min, FF (ps)              +13.85 to +16.94                +9.53 to +12.45
Setup and hold, both corners (ps)         0.00                            0.00
========================================  ==============================  ==============================

``flow/timing_model.tcl`` is unchanged. Leaving the output loads out of its constraints copy, as it already
leaves out ``set_driving_cell``, would remove this difference.

4 Clock to output, min
======================

The model has one clock-to-output arc for each output (1,068 ``rising_edge`` arcs), written from the latest
arrival, and the chip top uses it for both checks. The block's earliest arrival is lower even without derates,
because the minimum analysis takes the low end of each pin's capacitance range in the cell libraries (0.624 to
0.823 fF on the input of ``BUFx8``) and the slews that follow. On ``tm_ready`` at SS the clock reaches the
register at 351.67 ps against 367.35 ps, and the port at 461.33 ps against 480.98 ps.

With the load counted once, the model still gives the outputs 18.5 to 23.8 ps later than the block at SS and 9.5
to 12.5 ps later at FF. A hold check at the chip top on these outputs is optimistic by that much. Nothing in the
flow covers it yet.

5 Setup and hold under derates
==============================

With the 5% derates of the constraints on both sides, the block's setup requirement at an input is 20.9 to 33.4 ps
above the model's at SS and 13.1 to 21.9 ps above at FF. Its hold requirement is 21.7 to 26.7 ps above at SS and
13.5 to 15.9 ps above at FF. The block derates its data path late and its capture clock early, while OpenSTA
applies a cell delay derate at the top to the model's clock-to-output arcs and to none of its checks. The largest
gap is on ``mtx_ready``, whose data path is the longest of the inputs compared (setup -7.09 ps without derates at
SS, against -220.65 to -146.82 ps on the others). The check reports these figures and does not fail on them.

6 Planted faults
================

``make test-compare-model`` copies the SS model with the ``tm_valid`` setup for a rising input moved 20 ps later
and runs the model session on it against the block figures of the run above.

::

    647c647
    <           values("-193.61470");
    ---
    >           values("-173.61470");
    FAIL model_difference tm_valid setup_rise block -193.61 model -173.61 difference 20.0 ps
    PASS shifted_setup: caught as tm_valid setup_rise

A second copy, made by hand, had the hold arc of ``cls_ready`` removed.

::

    FAIL model_missing cls_ready hold_rise block '236.08' model ''
    FAIL model_missing cls_ready hold_fall block '236.11' model ''

7 Not checked
=============

Only the ``func`` constraints were compared, and only the 59 ports above. ``clk`` and ``rst_n`` have no interface
prefix, so the model's setup arc on ``rst_n`` went unchecked. The model's pin capacitances, its output slew
tables and the clock tree arcs of ``clk`` were not compared. The block session does not repeat the annotation
check that ``flow/timing_model.tcl`` makes on the SPEF. The check fails on the views of this layout at both
corners, for the causes of sections 3 and 4, and it is in neither ``own-checks`` nor ``signoff``.
