=======================================================
Run 3: 24-byte window, port registers under their pins
=======================================================

The flow ran through detailed placement on the scripts and RTL of commit 2e6fd5c, with the 24-byte scan window
and the bus port registers placed in a band under their pins before global placement. The same commit was
also run from a fresh clone through ``.ci/run``.

The synthesis report gave the lines below.

::

    cells                      118527
    buffers                      8389
    cells_without_buffers      110137
    flops                       27865
    clock_gates                    15
    macros                         16

The placement summary and the project's floorplan check gave these lines.

::

    cells                    115668
    cells_slvt                 2393
    slvt_pct                   2.07
    cell_area_um2           18027.7
    macro_area_um2          14651.3
    core_width_um            284.26
    core_height_um           220.32
    utilization_pct           52.50
    wns_ps                      0.0
    worst_slack_ps              8.8
    PASS start_utilization_pct              52.29  (limit 52 +- 1.5)
    PASS scan_length_spread                 1741 to 1742  (limit within 10%)
    PASS port_register_max_tm_um            5.8  (limit 15)
    PASS port_register_max_cls_um           4.5  (limit 15)
    PASS port_register_max_mtx_um           4.2  (limit 15)
    PASS port_register_max_mrx_um           4.1  (limit 15)
    CHECK FLOORPLAN PASS

A trial global route of the placed design (M2 to M7) reported no overflow.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          7849475       1536775           19.58%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1097161 um

The comparison with run 2 is below.

=================================  ===========  ===========
Figure                             Run 2        Run 3
=================================  ===========  ===========
Window (bytes)                     40           24
Cells after synthesis              about 125k   118,527
Placed cells                       124,501      115,668
Worst slack at SS (ps)             +3.2         +8.8
Port register distance, worst      143.5 (1)    5.8
SLVT share                         1.84%        2.07%
=================================  ===========  ===========

(1) From an earlier placement of the run 2 floorplan, as the run 2 record says.

The worst path of run 3 starts at a BIST select register that drives the select of every test multiplexer at
the session and clamp macros. The RTL holds one such register for each macro, but Yosys merged the sixteen
copies into one, so a buffer tree of four levels carries the select to 1,944 pins and costs about 400 ps.

::

    Startpoint: u_buffer_ram_0.bist_select$_SDFFE_PP0P_
    Endpoint: u_session_ram_2.u_macro
         48   67.6   57.4   39.1  537.3 v place5695/Y (BUFx10_ASAP7_75t_L)
          1    6.1  155.3  210.6  747.9 ^ _112173_/Y (AOI21x1_ASAP7_75t_R)
                    116.5    1.3  749.2 ^ u_session_ram_2.u_macro/wd_in[33] (fakeram_256x64)
                                  8.8   slack (MET)

Keeping register copies through synthesis is open. The slack is the placer's estimate with an ideal clock and
no clock tree, hold or routing, so it is not a sign-off figure.
