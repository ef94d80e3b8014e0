=================================================
Run 7: frozen netlist, clock tree and routing
=================================================

The placed database of run 6 (frozen RTL, commit eb01028) went through the clock tree and global route stages
with the scripts of commit 65e7ba0, and into detailed routing with those of commit 895fde8. Slack is at SS for
setup and FF for hold, from the stage's own parasitics estimate.

Clock tree
==========

The tree stage found setup and hold misses before repair, and repair closed setup and most of hold.

::

    worst slack max -53.55
    worst slack min -90.03
    [INFO RSZ-0046] Found 8721 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 12837 hold buffers.

``scripts/clock_tree_report.tcl`` read the tree in ``func`` at SS with placement parasitics.

::

    worst_slew_ps          116.4
    pins_over_limit        80
    latency_min_ps         362.2
    latency_mean_ps        380.8
    latency_max_ps         429.0
    skew_ps                66.8
    port_skew_ps           33.2
    macro_offset_ps        32.5
    FAIL clk (port) slew 63.1 ps over 60 ps
    FAIL clkbuf_leaf_151_clk_regs/A (BUFx8_ASAP7_75t_L) slew 116.4 ps over 60 ps

The misses are of the same kinds as in run 5: the trunk from the clock pin, the clock inputs of two clock gates,
the leaf buffer inputs on branch nets that each feed 10 to 14 leaves (the gated delay line stage 2 and
``clk_regs`` leaves 170 to 177), and the branch nets that reach the session columns, where the macro leaf buffers
sit. The tree needs branch nets with fewer loads and repeaters on the trunk, built to 60 ps at SS.

Global route
============

Setup was repaired on the routed estimate, hold on the placement estimate (314 buffers), and the design was
routed again. The second route had no overflow, and it left 13 setup misses of at most 13.6 ps and hold misses
of at most 6.3 ps for the ECO stage.

::

    Total          7849070       1643460           20.94%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1185313 um

===================  ===========  ============
Figure               Clock tree   Global route
===================  ===========  ============
Cells                130,740      131,058
Buffers              20,424       20,742
Cell area um2        19,367       19,392
Utilization          54.64%       54.68%
Worst setup slack    +0.8 ps      -13.6 ps
Setup TNS            0            -75.2 ps
Worst hold slack     -33.6 ps     -6.3 ps
SLVT share           1.84%        1.92%
===================  ===========  ============

The worst setup paths at global route run from the session table read stage to the configuration result
register (-13.6 ps), inside the downstream capture window (-7.1 ps) and in the buffer's read issue (-5.6 ps).

The first start of detailed routing stopped at once, because the router no longer takes its layers as options
(DRT-0509). The stage takes them from the platform's routing layer settings since commit 895fde8.
