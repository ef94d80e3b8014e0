=========================================================
Run 5: clock tree, macro clock leaves and hold repair
=========================================================

The clock tree stage ran three times on the placed database of run 3 (commit 2e6fd5c netlist), with the scripts
of commit 19847da and the two changes described below. Figures are from the stage's own reports, with parasitics
estimated from placement, SS for setup and FF for hold.

The tree builder saw 27,865 registers, 20,030 of them on the ungated clock and the rest behind the 15 clock
gates, and the sixteen macro clock pins were taken off the net before the tree was built.

::

    [INFO CTS-0011]  Clock net "clk_regs" for registers has 20030 sinks.
    [INFO CTS-0010]  Clock net "u_upstream.u_realign.shift_clk" has 1024 sinks.
    [INFO CTS-0010]  Clock net "u_upstream.u_delay_line.g_stage\[9\].stage_clk" has 521 sinks.

First attempt
=============

Each macro clock pin was hung on a BUFx4 driven from the net of the nearest leaf buffer. The macro arrived up to
70 ps after the registers at SS (461 ps against a median of 392 ps), because the BUFx4 took 83 ps at FF to drive
the 25 fF pin. Hold repair stopped at the SE pins of the scan flops, which the flow had freed with
``test_scan_en``, although no mode times them.

::

    -190.93 hold skew    (u_session_ram_6.u_macro/clk at 460 ps)
    final |      82 |     171 |  ...  | -44.965 | -9291.352 | session_ram_wd[133]$_DFFE_PP_/SE

Second and third attempts
=========================

The macro buffer became a BUFx12f, and the scan enable's own paths were left out of hold repair (every mode holds
the pin constant). Repair then placed 13,198 hold buffers, most of them on the scan shift legs between chain
neighbours on different leaves. The macros still arrived about 40 ps late. Their leaf nets run 60 to 70 um to the
sparse registers beside the session columns, which costs 45 ps of wire at SS. Repeaters every 40 um along the
tree (third attempt) did not change that net, since it belongs to the last H-tree level.

The third attempt also buffers the ``test_mode`` net, which repair had left at 1,048 ps of slew at the clock-gate
SE pins because every mode holds it constant.

::

    worst slack max -35.54        (before repair)
    worst slack min -106.55       (before repair)
    [INFO RSZ-0032] Inserted 13209 hold buffers.

===========  ========  ========  ==============  =============  ============
Attempt      WNS ps    Hold ps   Hold buffers    Macro clock    Cells
===========  ========  ========  ==============  =============  ============
1            -1.3      -31.4     171             410 to 461 ps  133,333
2            -1.3      -41.8     13,198          389 to 431 ps  130,743
3            0         -42.6     13,209          389 to 430 ps  130,757
===========  ========  ========  ==============  =============  ============

Register clock pins arrive between 342 and 421 ps at SS, 90% of them between 376 and 405 ps. After the third
attempt 1,122 hold misses remain: 1,055 input ports to their capture registers (worst -19.2 ps), 16 scan inputs
to the first flop of a chain (-45.0 ps), 17 other scan legs, 26 macro data inputs and 8 others. They are left to
repair at global route and in the ECO stage.

Clock tree measurement
======================

``scripts/clock_tree_report.tcl`` read the clock tree of this run (BUFx12f macro leaves) with estimated
parasitics, one session per mode and corner. The three modes gave the same figures.

======  ===============  ==========  ============================  ========  ===========  ============
Corner  Pins over 60 ps  Worst slew  Register latency min/mean/max  Skew      Port skew    Macro offset
======  ===============  ==========  ============================  ========  ===========  ============
SS      97               137.9 ps    332.5 / 382.0 / 438.4 ps       105.9 ps  44.6 ps      39.8 ps
FF      74               143.3 ps    208.7 / 241.5 / 296.2 ps       87.5 ps   43.7 ps      42.7 ps
======  ===============  ==========  ============================  ========  ===========  ============

The slew is lost on branch nets of the last H-tree levels that reach the registers and macro leaves beside the
session columns (``clknet_7_11__leaf_clk_regs`` runs from x = 92.6 um to loads at x = 21 to 30 um, and
``clock_macro_buffer_10/A`` reads 137.9 ps), on the trunk (63.1 ps at the clock pin, whose outside driver
reaches the first tree buffer over 89 um), and at the clock inputs of three clock gates (60.3 to 67.1 ps).
OpenSTA's own slew report checks the clock pins only against Liberty's 320 ps, so neither repair nor the flow's
reports see these misses. The macro clock pins themselves read 28.1 ps, against 63.8 to 65.4 ps with BUFx4.

A trial with a buffer beside the clock pin and ``repair_clock_nets -max_wire_length 35`` after the tree added
153 repeaters in 69 nets, and worsened the slack before repair from -35.5 to -70.3 ps (setup) and from -106.5 to
-154.0 ps (hold). It was stopped before its slew was measured, and is not in the flow. The tree has to be built
to the slew limit at SS by the tree builder itself, which is the next change to the stage.

Global route of this database
=============================

The global route stage ran on this database and was stopped during hold repair. Routing found no overflow, and
setup repair on the routed estimate ended at +0.06 ps. Hold repair on the routed estimate did not finish its
first pass in over 20 minutes, inside the incremental router and outside it, so the stage now repairs hold on
the placement estimate and routes the design again.

::

    Total          7849326       1632650           20.80%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1177897 um
    worst slack max -73.13
    worst slack min -33.69
    final |       0 |     108 |        1 |      0 |     3 |    +0.0% |    0.057 | ...
    [INFO RSZ-0046] Found 2151 endpoints with hold violations.
