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

A trial on this database put a BUFx16f beside the clock pin and ran ``repair_clock_nets -max_wire_length 50``,
which added 38 buffers in 24 nets. It made the tree worse, and it is not in the flow.

::

    worst_slew_ps 171.6 over_limit 111 latency_mean_ps 473.8 latency_max_ps 704.7 skew_ps 260.1 port_skew_ps 47.3

A second trial built the tree again from the placed database with ``set_max_transition 50`` on the design during
the build, and measured it before timing repair. The slew did not change (81 pins over 60 ps, worst 117.6 ps), so
the tree builder's result does not follow that limit either.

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

Detailed route
==============

The router ran on 14 threads and reached zero markers in six iterations, in 1 h 44 min, with a peak of 47.8 GB
on the 48 GB machine (a 16 GB swap file was added during the run). The antenna check found nothing, since the
technology has no antenna rules.

::

    [INFO DRT-0199]   Number of violations = 42105.
    [INFO DRT-0199]   Number of violations = 5633.
    [INFO DRT-0199]   Number of violations = 4007.
    [INFO DRT-0199]   Number of violations = 190.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 21:11:35, elapsed time = 01:43:55, memory = 43323.71 (MB), peak = 47790.15 (MB)
    Total wire length = 972707 um.
    Total number of vias = 1361186.
    [ERROR DPL-0050] No fillers found for RVTN.

Row fill then stopped the stage before the database was written, because only LVT fill cells were offered and
the rows hold RVT and SLVT cells as well. The routed database was lost. Since commit 08d3581 the stage writes
the routed database right after routing, and the ECO stage fills the rows with fill and decap of all three
flavours after its last cell move. That fill placed 185,253 cells on the global route database without a
placement error. Routing also moves to 8 threads to stay clear of the memory limit.

=====================  =========  ========  ========  ========  ========  ========
Iteration              0          1         2         3         4         5
=====================  =========  ========  ========  ========  ========  ========
Router markers         42,105     5,633     4,007     190       3         0
=====================  =========  ========  ========  ========  ========  ========

Wire length by layer was 177,297 um on M2, 414,659 on M3, 183,746 on M4, 137,557 on M5, 41,049 on M6 and
18,396 on M7, with none on M8 and M9. Slack, the ECO stage, the final views, the GDS and the sign-off run have
not been reached on this netlist.
