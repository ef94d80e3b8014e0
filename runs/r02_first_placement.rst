==========================================
Run 2: first placement
==========================================

The flow ran through detailed placement on the RTL of commit 55772b0 (40-byte window, first form of the
realignment shifter): synthesis, floorplan with the macro and pin placement of the specification, scan flop
swap, power grid to M9, timing-driven global placement, 16 scan chains stitched by placement, detailed placement
with repair at the slow corner.

The placement summary gave the lines below.

::

    cells                    124501
    flops                     28966
    taps                       6967
    cells_slvt                 2291
    slvt_pct                   1.84
    cell_area_um2           19197.0
    macro_area_um2          14651.3
    core_width_um            288.58
    core_height_um           224.64
    utilization_pct           52.53
    wns_ps                      0.0
    worst_slack_ps              3.2

The worst register paths by unit were the downstream advance loop (+3.2 ps), ``mtx_ready`` into the output
data register (+5.3 ps) and the upstream frame-byte extraction (+12.2 ps). The scan chains came out at 1,810 and
1,811 flops. The floor plan is shown in ``placed.png``.

The project's floorplan check, run on an earlier placement of the same floorplan, failed on the distance of
the port registers from their pins, which the specification wants within about 15 um: the 95th percentile was
38.6 um for ``tm_*``, 52.0 for ``cls_*``, 87.0 for ``mtx_*`` and 115.9 for ``mrx_*``, and the worst 143.5 um.
Timing met nevertheless. The check was not repeated on this run. Placing the port registers in a band under
their pins followed in run 3.

Not run: clock tree, routing, hold, parasitic extraction. The slack is the placer's estimate with an ideal
clock.

The synthesis netlist also showed that Yosys merges registers with equal inputs, so the per-slice and
per-macro copies written in the RTL (for example the 16 BIST select registers) end up as one flop with a large
fan-out that repair then buffers. Keeping them is open.
