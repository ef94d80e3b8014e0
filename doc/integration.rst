==========================================
Chilaw-MTU integration notes
==========================================

1 Design
========

``chilaw_mtu`` is the PPPoE session MTU adaptation engine of one 400GbE subscriber port. It is one flat ASAP7
block at 1.2 GHz with 16 SRAM macros, and the chip carries twelve instances of it. The ports, the bus rules and
the behaviour at the ports are given in the Chilaw-MTU interface specification, and the floorplan, clocking and
budgets in the Chilaw-MTU specification.

The figures below come from the final layout of run 24 and its views, or from an earlier run where a section
says so. Run 24 is one ``make signoff`` of commit 558dc18, restarted at the detailed route from a global route whose
content stamps equal that commit's, and its sign-off run ended in SIGNOFF PASS (run 24 record, section 4). It is
no release: no second build and no release run were made. Release 1.2 is run 20, one ``make signoff`` of commit
38d7270 from an empty build folder, whose views these notes described before the function repairs of run 23.

2 Outline and pins
==================

2.1 Outline
-----------

The block is a rectangle with its long edges north and south. Its outline follows from the clock-gated netlist at
52% starting utilization (specification, section 7.1). For the release netlist the floorplan stage gives a core
of 276.48 um by 211.68 um and a die of 280.80 um by 216.00 um (60,653 um2, aspect 1.30), in run 15.

The core stands 2.16 um inside the die on every side (``CORE_MARGIN`` in ``flow/config.mk``). The die is within
the outline limit of 64,826 um2 in the limits file, which was set from the netlist without
synthesis clock gating. No pin stands on the east edge.

2.2 Signal pins
---------------

Each interface keeps its prefix on one edge. The pin groups are listed below, with the counts of the port list in
section 2 of the interface specification and the ranges of the pin order view of run 15 (pin centres, um).

==============================  =====  =====  ==========================================================  ======
Group                           Edge   Pins   x range (um)                                                Layers
==============================  =====  =====  ==========================================================  ======
``tm_*``                        north  535    52.044 to 140.316                                           M5, M7
``cls_*``                       north  525    140.508 to 259.692                                          M5, M7
``mtx_*``                       south  525    52.092 to 140.316                                           M5, M7
``mrx_*``                       south  522    140.508 to 259.664                                          M5, M7
``test_*``, ``clk``, ``rst_n``  west   39     y from 4.860 to 211.152                                     M6, M4
==============================  =====  =====  ==========================================================  ======

No pin stands over a macro column. The ``tm_*`` and ``mtx_*`` pins run from the halo of the session table columns
to the centre line of the core, and the ``cls_*`` and ``mrx_*`` pins from that line to the halo of the clamp table
column (``flow/floorplan.tcl``). Within a group the pins stand at an even pitch, which is the range divided by
the pin count. They alternate between M5 and M7, starting on M5 at the west end. The order from west to east is
given below, each bus from its top bit down.

=========  =====================================================================================================
Group      Order from west to east
=========  =====================================================================================================
``tm_*``   ``tm_valid tm_ready tm_sop tm_eop tm_config tm_session[11:0] tm_empty[5:0] tm_data[511:0]``
``cls_*``  ``cls_valid cls_ready cls_sop cls_eop cls_tag[2:0] cls_empty[5:0] cls_data[511:0]``
``mtx_*``  ``mtx_valid mtx_ready mtx_sop mtx_eop mtx_tag[2:0] mtx_empty[5:0] mtx_data[511:0]``
``mrx_*``  ``mrx_valid mrx_ready mrx_sop mrx_eop mrx_empty[5:0] mrx_data[511:0]``
=========  =====================================================================================================

The west pins are spread evenly over the core height. Each takes M6 where a session table macro or its halo lies
behind the edge, and M4 elsewhere. Their order from south to north is given below, so that the two ports of each
scan chain stand together and the clock stands in the middle of the edge.

=====  ===================================================================================================
Part   Order from south to north
=====  ===================================================================================================
1      ``test_scan_in[0] test_scan_out[0]`` and so on to ``test_scan_in[7] test_scan_out[7]``
2      ``test_mode test_scan_en test_bist_start clk rst_n test_bist_done test_bist_fail``
3      ``test_scan_in[8] test_scan_out[8]`` and so on to ``test_scan_in[15] test_scan_out[15]``
=====  ===================================================================================================

Every pin shape is 0.4 um deep from the die edge, 0.024 um wide on M4 and M5 and 0.032 um wide on M6 and M7
(``flow/floorplan.tcl``). The M5 track pitch is 48 nm and the M7 pitch 64 nm (specification, section 8.4). The
coordinates of every pin are in the pin order view (section 8.5).

Every port but ``clk`` has a buffer of its own beside its pin, a ``BUFx2_ASAP7_75t_L`` on each input and a
``BUFx4_ASAP7_75t_L`` on each output (``flow/detail_place.tcl``). An input pin therefore loads the chip top with
one buffer input and its short wire.

3 Power
=======

3.1 Grid and supply pins
------------------------

The grid has M1 and M2 rails, joined by one V1 cut every 0.54 um, M5 and M6 straps every 5.4 um, M7 straps every 10.8 um, and an M8 and M9 mesh whose
1.6 um straps repeat every 5.4 um on each rail over the whole core (``flow/pdn.tcl``). ``VDD`` and ``VSS`` leave
the block on the M9 straps, which run north to south and are the supply pins of the abstract. Signals use M1 to
M7 only (``signoff/chilaw_mtu.limits.toml``), so the chip top reaches the block's supplies on M9 alone.

3.2 Bumps and feed points
-------------------------

The static IR-drop analysis assumes flip-chip bumps on a 50 um grid for each rail. A ``VDD`` bump stands at the
die centre, and the ``VSS`` grid is offset from it by 25 um in both directions. Each bump is a 16 um square pad,
and it feeds every M9 strap of its rail under the pad at three points 6 um apart along the strap
(``scripts/power_sources.tcl``). The script writes these feed points into ``signoff/chilaw_mtu_power.toml`` from
the power grid database of ``make pdn``. For the release outline it gives 25 ``VDD`` bumps with 195 feed points
and 24 ``VSS`` bumps with 216 feed points (run 15).

The chip's bump map must match this grid over each instance. Where it cannot, the feed points must be written
from the chip's own bump positions and the analysis run again.

3.3 IR-drop share
-----------------

The block's limit is a static drop of 2% of the supply on each rail (``signoff/chilaw_mtu.limits.toml``),
counted from the feed points on M9 to the cell rails. The macros are taken at 2 mW for each ``fakeram_256x64``
and 4 mW for each ``fakeram7_64x256``, 40 mW in all (specification, section 7.5). The drop in the package, the
bumps and any chip-level distribution above the M9 feed points is not part of that figure and adds to it, so the
chip's share is its total budget less the block's 2%.

The final layout of run 24, with M5 straps every 2.7 um, gives a worst static drop of 1.18% on ``VDD`` and 0.87%
on ``VSS`` (sign-off's ``ir`` check) at a block power of 200.0 mW (sign-off's ``power`` check); release 1.2
(run 20) gave 1.70%, 1.69% and 200.8 mW. Both rest on the assumed macro power and are estimates.

4 Clock
=======

4.1 Entry and tree
------------------

There is one clock, ``clk``, and one clock domain. The clock enters at the middle of the west edge (section 2.2),
at y = 107.984 um on M6 (pin order view of run 15). A ``BUFx16f_ASAP7_75t_L`` beside the pin drives the wire into
the block, because the outside driver alone reached the first tree buffer over 89 um with 63.1 ps of slew (run 5
and run 7 records). A trunk takes the
clock to a root buffer at the core centre, and the tree reaches the registers in clusters of up to 20 within
40 um (``flow/cts.tcl``). Clock gates are cloned so that each clone drives at most 16 registers within 40 um
(``flow/clock_gates.tcl``), and each macro clock pin hangs on a ``BUFx12f_ASAP7_75t_L`` of its own. The slew at
every clock pin of the tree is limited to 60 ps (``constraints/chilaw_mtu.sdc``).

Every figure of the block assumes a ``BUFx4_ASAP7_75t_L`` driving each input, ``clk`` included, and 5 fF on every
port (``constraints/chilaw_mtu.sdc``). A weaker driver or a longer wire at the ``clk`` pin lengthens the insertion
delay and the slew at the pin buffer beyond the figures below.

4.2 Insertion delay
-------------------

The port budgets count from the mean clock arrival at the block's registers (section 5). The chip-level tree
must therefore treat the ``clk`` pin of each instance as a sink whose insertion delay is that mean arrival, so
that the block's registers and the chip top's registers at its interfaces are clocked together. The figures of
the final layout of run 24 are listed below, from ``make clock-tree`` and the models of ``make views``.

=========================================  ==================================================================
Figure                                     Value
=========================================  ==================================================================
Mean arrival at the registers, SS          391.9 ps
Mean arrival at the registers, FF          246.5 ps
Spread at the port registers, SS and FF    51.9 ps and 34.8 ps
Skew over all registers, SS                64.6 ps (358.1 to 422.7 ps)
Clock tree path in the SS models           303.6 to 404.5 ps (minimum and maximum, both edges)
Clock tree path in the FF models           195.2 to 253.8 ps (minimum and maximum, both edges)
=========================================  ==================================================================

The Liberty models carry the insertion delay as the minimum and maximum clock tree path of ``clk``, which a
chip-level tree can read as the pin's sink delay.

5 Port budgets
==============

Every port but ``clk`` and ``rst_n`` has a budget on the outside of the block. The budgets are the same in the
``func``, ``shift`` and ``mbist`` modes and are listed below (``constraints/chilaw_mtu.sdc``). The time inside is
833 ps less 25 ps of setup uncertainty and the outside budget (specification, section 8.3).

==================================  =====  ============  ============  ======
Interface                           Edge   Outside max   Outside min   Inside
==================================  =====  ============  ============  ======
``tm_*`` inputs and ``tm_ready``    north  540 ps        0 ps          268 ps
``cls_*``                           north  335 ps        0 ps          473 ps
``mtx_*`` and ``mrx_*``             south  375 ps        0 ps          433 ps
``test_*``                          west   415 ps        0 ps          393 ps
==================================  =====  ============  ============  ======

Each input and output delay is set against the register whose clock arrival lies nearest the mean arrival at
every corner, named as the reference pin of the constraint. A budget therefore counts from the clock edge as it
arrives at the block's registers, not at the ``clk`` pin. On an input, the chip top's data must reach the pin
within the outside budget after that edge and must not change before it. On an output, the chip top's path and
setup must fit in the outside budget before the next edge, and its path must cover the hold time of its own
register, because the block's output may change right after the edge. A chip-top register that is clocked
earlier or later than the block's mean arrival gains or loses the difference.

``rst_n`` has no budget. Its path inside the block to the first synchronizer stage is bounded to 416 ps without
clock latency, and its hold check is removed, because it is asynchronous to ``clk``.

6 Reset
=======

``rst_n`` is asynchronous and active low. It passes a three-stage synchronizer, and the internal reset is
synchronous to ``clk``. The chip top may assert and release ``rst_n`` at any time, and must hold it low for at
least four rising edges of ``clk`` while ``clk`` runs (interface specification, section 8). The block has one
clock domain, so its reset clears the whole block.

``tm_ready``, ``mrx_ready``, ``mtx_valid`` and ``cls_valid`` are forced low from the synchronizer stage ahead of
the internal reset. They fall one cycle before the logic enters reset and rise one cycle after it has left, so no
port accepts or offers a transfer while the logic behind it is in reset. The edge-by-edge sequence is given in
section 8 of the interface specification. The MAC does not wait for ``mrx_ready``, so words that it offers during
reset are lost. A ``mtx_*`` or ``cls_*`` frame that the reset cuts stays open at the port, and the MAC and the
classifier drop it at the next ``sop``.

The reset leaves the tables as they are. Both hold unknown values after power-up, so the control plane must write
every entry that traffic will use with configuration packets (interface specification, section 4).

``test_mode`` does not bypass the synchronizer, and the reset is synchronous in every mode. In scan the
synchronizer flops are on the chains, and the tester sets the internal reset through them. No chain ends on the
first synchronizer stage (``SCAN_NOT_LAST`` in ``flow/config.mk``).

7 Test modes
============

7.1 Mode pins
-------------

The block has three modes, set by two pins that the chip top or the tester holds constant. They are listed below
(``constraints/chilaw_mtu_func.sdc``, ``constraints/chilaw_mtu_shift.sdc``, ``constraints/chilaw_mtu_mbist.sdc``).

===========  ===============  ==================  ==========  =============================================
Mode         ``test_mode``    ``test_scan_en``    ``clk``     Use
===========  ===============  ==================  ==========  =============================================
``func``     0                0                   833 ps      Functional operation, BIST by command
``shift``    1                1                   10 ns       Scan load and unload
``mbist``    1                0                   833 ps      Memory BIST from the pins
===========  ===============  ==================  ==========  =============================================

Every clock gate, of the RTL and of synthesis, takes ``test_scan_en`` as its test enable. The gates stand open in
``shift`` and act on their enables in ``func``, ``mbist`` and scan capture, so traffic and configuration behave in
``mbist`` as in ``func``. ``test_mode`` reaches no cell and selects the constraint set alone. Scan capture has the pin settings of ``mbist`` and no
constraint set of its own, and the ``mbist`` mode times those settings at 833 ps.

7.2 Scan
--------

Every flop is a scan flop, and the block has 16 chains. Chain ``i`` runs from ``test_scan_in[i]`` to
``test_scan_out[i]`` and shifts on the rising edge of ``clk`` in ``shift``. The chain lengths lie within 10% of
each other. The final layout of run 15 gives chains of 1,760 and 1,761 flops, so one load takes 17.61 us. The scan chain definitions (section 8.5) list every chain's flops in shift
order. ``make scan-sim`` shifts a pattern through every chain of the final netlist in Icarus.

7.3 Memory BIST
---------------

Memory BIST runs March C- on all 16 macros and ends within 6,000 cycles of ``clk``. The bench measured at most
2,709 cycles (run 8 record). From the pins, the tester holds the ``mbist`` settings with ``clk`` at 833 ps and
``rst_n`` high, and raises ``test_bist_start`` (sampled low, then high) while no run is in progress. The pins
behave as listed below (interface specification, section 7.3).

=====================  ===========================================================================================
Pin                    Behaviour
=====================  ===========================================================================================
``test_bist_start``    A rising edge starts a run. A second start during a run is ignored
``test_bist_done``     0 from reset or from a start until the run ends, then 1 until the next start
``test_bist_fail``     Valid while ``test_bist_done`` is 1. The OR of the 16 fail bits
=====================  ===========================================================================================

A pin start discards the downstream words inside the block and closes an open ``mtx_*`` frame with one word of
tag 7. The fail bit of each macro can be read with a status read (interface specification, section 7.4). After a
run both tables hold zeros and must be written again.

8 Views
=======

8.1 Building the views
----------------------

The views are written under ``build/chilaw_mtu`` by the make targets listed below. ``make signoff`` builds all
of them from a clean checkout before it runs the sign-off command.

=============================  ================================================  =====================
View                           File                                              Target
=============================  ================================================  =====================
Layout                         ``final.gds``                                     ``make gds``
Abstract                       ``views/chilaw_mtu.lef``                          ``make final``
Netlist                        ``views/chilaw_mtu.v``                            ``make final``
Netlist with supplies          ``views/chilaw_mtu_power.v``                      ``make final``
Parasitics                     ``views/chilaw_mtu.spef``                         ``make final``
Timing models, nine            ``views/chilaw_mtu_MODE_CORNER_CHECK.lib``        ``make views``
Constraints of each mode       ``views/chilaw_mtu_MODE.sdc``                     ``make views``
Pin order                      ``views/chilaw_mtu_pin_order.csv``                ``make views``
Scan chain definitions         ``views/chilaw_mtu.scan_chains``                  ``make views``
=============================  ================================================  =====================

``make views`` checks every file of the ``views`` folder in this table (``VIEW_FILES`` in the ``Makefile``,
18 files) and stops when one is missing or empty. The bump feed points are kept in
``signoff/chilaw_mtu_power.toml`` (section 3.2). The final stage also leaves ``views/chilaw_mtu.sdc`` in the
folder, which is no view (section 8.3).

8.2 Timing models
-----------------

``make views`` writes one Liberty model of the cell ``chilaw_mtu`` (times in ps, capacitances in fF) for each
mode and for each corner and check that the block is signed off for: setup at SS, and hold at SS and at FF. File
and library carry the mode, the corner and the check in their names. The chip top must read the model of the
check that it runs, as listed below.

==============  ======  ====================================  ====================================  ====================================
Check           Corner  ``func``                              ``shift``                             ``mbist``
==============  ======  ====================================  ====================================  ====================================
Setup           SS      ``chilaw_mtu_func_ss_setup.lib``      ``chilaw_mtu_shift_ss_setup.lib``     ``chilaw_mtu_mbist_ss_setup.lib``
Hold            SS      ``chilaw_mtu_func_ss_hold.lib``       ``chilaw_mtu_shift_ss_hold.lib``      ``chilaw_mtu_mbist_ss_hold.lib``
Hold            FF      ``chilaw_mtu_func_ff_hold.lib``       ``chilaw_mtu_shift_ff_hold.lib``      ``chilaw_mtu_mbist_ff_hold.lib``
==============  ======  ====================================  ====================================  ====================================

Each mode and corner is modelled in an OpenROAD session of its own (``flow/timing_model.tcl``), because with
both corners loaded the fast model took the clock-to-output times of the slow corner. A session reads the final
database, the final SPEF and a copy of the mode's constraints from which every ``set_driving_cell`` and
``set_load`` is left out. With them in place the model would count the clock port's driver into every arc and the
5 fF port loads into the port arcs, and the chip top adds its own drivers and loads again. The script reads the
constraints back and stops if a driving cell or a port load survived. It also stops if the SPEF is missing, is
older than the database, or leaves a driver with a load unannotated. The libraries are the ECO stage's run-time
copies, whose clock gates pass the clock without a condition. With the kit's views OpenSTA passes no edge through
a gate whose test enable is held at 1, which would leave the registers behind the gates out of the ``shift`` and
``mbist`` models. The clock is propagated, and the budgets are set against the register nearest the mean
arrival, so the arcs count from the ``clk`` pin and contain the tree.

``write_timing_model`` gives each input one setup and one hold arc, each the largest requirement over the
registers that the input reaches, so both are safe for their check. It gives each output one clock-to-output
arc, from the latest arrival. The setup model is that model as written. The hold model is the same cell with the
delay tables of every clock-to-output arc moved down by the output's latest less its earliest arrival, both
taken in the same session as ``write_timing_model`` takes them, without derates and port delays. Its transition
tables, input arcs and clock tree paths are those of the written model, so the two models of SS hold the same
arcs. At FF the written model is only the base of the hold model and stays in ``build/chilaw_mtu/timing_model``.
The ``func`` models of run 24 moved 2,136 clock-to-output tables down by up to 27.5 ps at SS and 14.3 ps at FF
(run 20: 28.7 ps and 15.9 ps).

The ``shift`` models are written with ``test_scan_en`` free instead of held at 1, so that they carry the setup and
hold of the scan enable at every scan flop and clock gate that it reaches, which the chip top times where the
enable switches between shift and capture. Each scan input reaches the first flop of its chain and each scan
output comes from the last flop of its chain, and the arcs of the other ports are present in ``shift`` as well.
Setup and hold arcs do not depend on the period, so the chip top applies the 10 ns of ``shift`` itself.

The worst arcs of the ``func`` models of run 24 are listed below over the 106 ports that ``make compare-model``
compares, in ps, as ``make model-arcs`` draws them from its model figures.
Setup and the latest clock to output come from the setup model, hold and the earliest clock to output from the
hold model of the corner. Setup and hold count from the ``clk`` pin, so a negative setup lets data arrive after
the edge. The figures rest on the typical-only macro views and are estimates.

=======================  ======  =============  ============  =============  ===============
Interface                Corner  Largest setup  Largest hold  Latest output  Earliest output
=======================  ======  =============  ============  =============  ===============
``tm_*``                 SS      -168.7         233.7         480.3          454.1
``tm_*``                 FF                     164.0                        276.0
``cls_*``                SS      -164.5         217.1         469.9          406.5
``cls_*``                FF                     156.4                        250.2
``mtx_*`` and ``mrx_*``  SS      -2.0           272.0         605.3          444.6
``mtx_*`` and ``mrx_*``  FF                     181.2                        275.9
``test_*``               SS      -70.2          236.1         602.3          435.7
``test_*``               FF                     176.0                        266.9
=======================  ======  =============  ============  =============  ===============

``make compare-model`` times the block (final database, SPEF, the same constraint copies and libraries) and each
model in a wrapper, one session each, in every mode and corner. It compares every port of each interface, but only
the lowest, middle and highest bit of a bus wider than 16 bits, without derates, and only the figures of the
model's own check: setup and the latest clock to output for a setup model, hold and the earliest clock to output
for a hold model. A figure missing on either side or more than 5 ps off fails. On the final layout of run 24 all
nine models passed, each with every figure within 0.01 ps of the block's (run 24 record, section 4), as on runs
17, 19 and 20.

8.3 Constraints
---------------

Each mode reads its own file first, which creates ``clk`` and sets the mode pins, and then the shared file with
the uncertainty, derates, drivers, loads and port budgets.

===========  ===================================================================
Mode         Files, in order
===========  ===================================================================
``func``     ``constraints/chilaw_mtu_func.sdc``, ``constraints/chilaw_mtu.sdc``
``shift``    ``constraints/chilaw_mtu_shift.sdc``, ``constraints/chilaw_mtu.sdc``
``mbist``    ``constraints/chilaw_mtu_mbist.sdc``, ``constraints/chilaw_mtu.sdc``
===========  ===================================================================

The shared file finds the register nearest the mean clock arrival with the procedure ``at_mean_arrival`` of the
sign-off command's SDC helper, which it sources from ``/opt/signoff/sdc.tcl``. A tool without that helper cannot
read these files, so ``make views`` writes each mode as one resolved file, ``views/chilaw_mtu_func.sdc``,
``views/chilaw_mtu_shift.sdc`` and ``views/chilaw_mtu_mbist.sdc`` (``flow/mode_sdc.tcl``). Each is read on the final
database and SPEF at SS with the libraries of the models and written by ``write_sdc``, with every budget resolved
to its reference register, so any SDC reader can take it.

The files serve different readers, as listed below.

==================================================  ==============================================================
File                                                Reader
==================================================  ==============================================================
``views/chilaw_mtu_MODE.sdc``                       A flat analysis of the block netlist with its SPEF, in the
                                                    chip top's run or alone, one file for each mode
``views/chilaw_mtu_MODE_CORNER_CHECK.lib``          The chip top with the block as a cell, which needs none of the
                                                    block's constraints (section 8.2)
``views/chilaw_mtu.sdc``                            None. It is the ``func`` set as the final stage read it before
                                                    the extraction, with the flow's own fanout limit of 32
                                                    (``flow/common.tcl``), and is kept as a record of that stage
==================================================  ==============================================================

In the resolved files the drivers and loads stand for the chip top and give way to the real ones in a flat
analysis. The reference register is the one nearest the mean arrival at SS,
``buffer_ram_wd[848]$_DFFE_PP_/CLK`` in every mode on run 24's layout. ``make ref-offset`` measures its clock
arrival against the mean arrival of the registers at each corner, both by the SDC helper's definitions: on run
24's layout it lies on the mean at SS (364.2 ps) and 0.6 ps before it at FF (229.1 ps against 229.7 ps) in every
mode, so a flat analysis at FF with these files counts the budgets from 0.6 ps earlier than sign-off does. On run
20's layout the offset at FF was 0.4 ps, and on run 17's 3.3 ps the other way.

8.4 Abstract, layout, netlists and parasitics
---------------------------------------------

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``. It holds the signal pins, the ``VDD``
and ``VSS`` straps on M9 as supply pins, and an obstruction on every layer that the block uses, over the extent
of its shapes, so the chip top routes nothing across an instance.

The layout is streamed by KLayout from the final DEF with the kit's cell layouts. The macros have no layout in
the kit, so their cells stay empty in the GDS, and the chip top must merge the memory layouts from its own source.

``views/chilaw_mtu.v`` has no supply connections and serves timing and simulation. ``views/chilaw_mtu_power.v``
connects ``VDD`` and ``VSS`` at every cell and serves LVS. The SPEF is extracted by OpenRCX with the platform's
only rule set, which serves both corners (``flow/finish.tcl``).

8.5 Pin order and scan chain definitions
----------------------------------------

The pin order view is a CSV file with one row for each pin and the columns ``edge``, ``index``, ``pin``,
``direction``, ``layer``, ``x_um`` and ``y_um``. North and south pins run from west to east and west pins from
south to north. The coordinates are the centres of the pin shapes in um from the die origin. Supply pins are left
out, since they reach the chip top through the abstract (``flow/pin_order.tcl``).

The scan chain definitions are traced from the final layout by ``scripts/write_scan_chains.tcl``, which stops
without a file when it does not find exactly 16 chains, a chain is broken, two chains share a scan input, a scan
flop is on no chain, the lengths lie more than 10% apart, or a flop's scan enable or shift clock does not come
from its port. The header gives the clock, the shift period, and the values of ``test_scan_en`` and
``test_mode``. Each chain then gives its scan input, scan output, length and parity, and one line for each flop in
shift order with its position, its parity, what it stores and its netlist name. The parity of a flop is the count
of inversions, modulo 2, between the scan input port and the flop's scan input pin. Every flop of the release
netlist stores its register value (``value``), with an inverter behind its ``QN``, so a bit at a flop's scan
input is the register's value.

9 Known limits
==============

Both SRAM macros, ``fakeram_256x64`` and ``fakeram7_64x256``, have a typical view only. Their timing is derated
by 10% early and late in place of 5% (``constraints/chilaw_mtu.sdc``), and every timing model carries the same
typical macro timing. Every figure that rests on them is an estimate. These include the session lookup and the
paths through the BIST multiplexers, macro hold, the model arcs that reach a macro, the IR drop and the power.

A hold model takes the transition tables of the latest path at each output. The earliest path ends in the same
output buffer, whose input slew may differ slightly. The setup and hold arcs of the inputs equal the block's own
figures without derates, and OpenSTA applies no derate to them.

The ``shift`` models leave ``test_scan_en`` free, which no sign-off mode does, since every mode holds it. Its
arcs in these models are the block's own timing from the pin, but the block's sign-off has not judged them.

The resolved constraints of each mode are written at SS, and at FF their budgets count from a register clocked
0.6 ps before the mean arrival (section 8.3).

The GDS carries no macro layout, and the SPEF of both corners comes from one set of extraction rules.

The IR-drop figure holds only for the bump grid of section 3.2.
