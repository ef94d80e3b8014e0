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
repair at global route and in the ECO stage. The clock slew at every tree pin was not measured on this database.
The macro leaves should be driven from nets near the macros, which is the next change to the stage.
