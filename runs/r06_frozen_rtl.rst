=============================================
Run 6: frozen RTL, synthesis to placement
=============================================

The four-state simulation of the run 5 netlist found ``cls_sop`` and ``cls_eop`` unknown after reset while the
MAC was idle. The realigner's sideband copies take no reset and load only with a word, and the output register
passed them on in idle cycles. Commit eb01028 resets both outputs with ``cls_valid`` and qualifies them with the
realigner's valid. The four-state run on the netlist of that RTL then passed.

::

    FAIL cls_sop         unknown in 63 of 113 cycles checked, first x after reset edge 4     (run 5 netlist)
    PASS cls_sop         known in all 113 cycles from reset edge 4                           (commit eb01028)
    PASS fourstate: 12 control outputs known after a 4-cycle reset, 48 idle and 64 traffic cycles

The RTL is frozen at this commit. The flow ran from synthesis through detailed placement on it, with the
scripts of commit eb01028, in a clean build folder.

::

    cells                      118585
    buffers                      8374
    flops                       27865
    clock_gates                    15

    scan_cell_area_um2       17909.34
    macro_area_um2           14651.28
    core_area_um2            62627.28
    core_width_um              284.26
    core_height_um             220.32
    die_width_um               288.58
    die_height_um              224.64
    utilization_pct             51.99

The 52% rule gives a core of 284.26 by 220.32 um and a die of 288.58 by 224.64 um, 64,827 um2, the same as
run 3. The placed design has 116,006 cells and 18,064 um2 of standard cells, with a worst slack of +1.3 ps at SS
on an ideal clock and 2.02% SLVT. The floorplan check passed every item, among them 52.31% starting utilization,
52.56% placed, and port registers within their bands.

===========================  ===========  ===========
Figure                       Run 3        Run 6
===========================  ===========  ===========
Cells after synthesis        118,527      118,585
Placed cells                 115,668      116,006
Worst slack, ideal clock     +8.8 ps      +1.3 ps
SLVT share                   2.07%        2.02%
===========================  ===========  ===========

The bench, with its new scenarios, passed all 15 items on this RTL, and coverage reached 100% of lines (1,638)
and branches (625).
