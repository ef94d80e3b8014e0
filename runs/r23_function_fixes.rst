==========================================================
Run 23: five function repairs and a new layout
==========================================================

1 Cause and repair
==================

Five cases at the block's ports broke the interface specification with legal input. Each was traced to one cause
in the RTL, and each cause was repaired where it occurs.

==============================================  ==============================================================  ========
Case                                            Cause and repair                                                Commit
==============================================  ==============================================================  ========
Upstream frames of two or more words in the     The RTL clock gates took ``test_mode`` as their test enable,    722c0f9
``mbist`` mode took another frame's decision    so every gated register reloaded in each cycle of ``mbist``
                                                and scan capture. They take ``test_scan_en`` now, as the
                                                gates of synthesis did.
Fragments at an MRU of 16,380 to 16,383         The fragmenter's count of 8-byte units was 11 bits and wrapped  58d9654
                                                at 2,048. It is 12 bits now.
Twelve or more idle cycles inside a             The realignment looked for the next word of a frame at most     a620c1c
decapsulated upstream frame                     12 stages back. A word whose next word is further back now
                                                waits in the last delay stage for it.
Frames shorter than 14 bytes                    Bytes 12 and 13 were compared with the Ethertypes without a     c7807ec
                                                check that the frame reaches byte 14.
A pin start of memory BIST behind a stalled     The run waited for the MAC to take the held word and the        ead1eea
MAC                                             closing word, which sit in output registers. It starts now
                                                without waiting, and the tag-5 window opens with the start.
==============================================  ==============================================================  ========

The testbench got a test of each case (commits 794e3c0 and fe5a9e7). Each runs at the end of an existing
sign-off bench run, because the sign-off bench takes at most twelve runs. The table below gives what each
test saw on the RTL before its repair.

=====================  =================  =========================================================================
Test                   Sign-off run       Failure before the repair
=====================  =================  =========================================================================
``mbist_traffic``      ``clamp``          ``cls frame from a 102-byte mrx frame ... word 1 tag 4, expected 0``
                                          (RTL of 38047eb)
``fragment_top_mru``   ``fragment``       ``mtx frame of 43 bytes ... seen 3ffe002145..3ffc`` (PPPoE length 16,382)
``long_gap``           ``upstream``       ``72-byte mrx frame (... 12 idle cycles ...): word 0 sop 1 eop 0``
``short_frames``       ``downstream``     ``mtx frame of 1 bytes: tag 5, expected 3``
``bist_pin_stall``     ``bist_pin``       SYN inside the run with tag 0, and ``test_bist_done`` 2,677 and 5,577
                                          cycles after the start, not risen after 6,000 with 8,000 stall cycles
=====================  =================  =========================================================================

On the repaired RTL every run passes, and a pin start behind a stalled MAC ends 2,583 cycles after the start
whatever ``mtx_ready`` does. Two deliberately broken copies of the repaired RTL, one whose realigner also holds
words whose next word is in time and one whose closing word replaces the held word, failed ``long_gap`` and
``bist_pin_stall``. The time limit on a waiting upstream word was not seen to fail.

2 Output rates
==============

The bench test ``throughput`` (commit c4bd5cd) measures the downstream output with ``mtx_ready`` high and packets
always waiting, over 192 points of packet size and MRU, and fails a point below the 400GbE rate of its own frames.
On the RTL of c188bd0 it printed the lines below and passed. It is not in the sign-off bench list.

::

  FIGURE throughput_min words_per_cycle=0.875 at size=1205 mru=124
  FIGURE throughput_min_ratio_400g ratio=1.020 at size=57 mru=68
  BENCH PASS

Raised to 1.2 times the 400GbE rate, the bar failed 40 points, the first one
``size=57 mru=68: 600.2 frames per us is below the 400GbE frame rate of its frames (ratio 1.020)``.

3 Clock tree
============

In the routed trial of run 22 an ``ICGx5`` clone of 16 registers read 53.3 ps at the tree and 61.7 ps extracted,
and had no larger size. The leaf slew step now splits such a leaf in two (commit c188bd0). In this build it split
four ``ICGx5`` clones of the upstream delay line, and its second round found no leaf over 52 ps.

::

  Leaf slew: u_upstream.u_delay_line.g_stage\[11\].u_gate.u_cell_split12_clk (ICGx5_ASAP7_75t_L, 16 registers)
             56.4 ps at its largest size, split in two
  Leaf slew round 1: 1 leaf cells sized up, 4 split
  Leaf slew round 2: 0 leaf cells sized up, 0 split

4 Build
=======

One ``make signoff SIGNOFF_JOBS=10`` ran in a fresh clone of commit c188bd0 with an empty build folder. Before its
sign-off run started, the clone was brought to commit b4acf74, which adds the testbench and document commits and
changes no input of a stage. No second build was made.

==================================  ============  ============  ============  ==========================
Stage                               Setup ps      Hold ps       Cells         Note
==================================  ============  ============  ============  ==========================
Clock tree                          -45.6         +3.4          103,456       2,282 hold buffers
Global route                        -44.2         +0.3          104,551       overflow 0
Detailed route, extracted           -52.3         -6.1          n/a           0 markers, 98 min
ECO round 1, extracted              +14.6         +2.1          n/a           14 cells to SL, 13 hold swaps
==================================  ============  ============  ============  ==========================

The setup miss before the ECO lies on the paths from ``u_buffer_ram_0.bist_select`` to the write data of its macro,
where a repair buffer tree of fanout 23 to 31 is followed by the macro input's own hold cells (an ``HB4xp67`` of
163 ps at SS). The ECO's threshold voltage swaps closed it without moving a cell.

5 Function checks
=================

``signoff run signoff/chilaw_mtu.toml --only lock,design,bench,coverage,mutants -j 4`` on commit b4acf74 passed
every check. The figures are given below.

============================  ==================================================================
Figure                        Value
============================  ==================================================================
Bench runs                    15 of 15 items passed
Output rate, 65-byte frames   600.2 Mpps downstream, 600.2 Mpps upstream
Upstream latency              16 cycles
Memory BIST                   2,583 to 2,709 cycles (2,709 recorded, from ``bist_command``)
Line and branch coverage      100% and 99.84%
Mutants caught                29 of 30 (96.7%), control 19 of 20 (95.0%)
============================  ==================================================================

Mutant 15 survives: ``rtl/chilaw_sram_256x64.sv:25``, ``u_clamp_ram_2.func_ce`` stuck at 1 in ``bist_select ?
bist_ce : func_ce``. A clamp macro that is enabled in every functional cycle reads a word that no frame asks
for, and no test tells that read apart. It has no better test yet. Control mutant 102
(``u_dn_front.u_assemble.rst`` stuck at 0 in ``rst | flush``) survives as before.

6 Sign-off and own checks
=========================

The own clock tree check of ``make signoff`` failed in every mode and corner, on 7 clock pins behind one net:
the clock inputs of six ``ICGx5`` clones of the ``cls_data`` gate (``u_upstream.u_output.u_gate.u_cell_split14``
to ``split19``) and one ``BUFx8`` leaf. The leaves below them, the register clock pins, are within the limit.

::

  FAIL func slow: u_upstream.u_output.u_gate.u_cell_split19/CLK (ICGx5_ASAP7_75t_L) slew 74.0 ps over 60 ps
  FAIL func slow: clkbuf_leaf_625_clk/A (BUFx8_ASAP7_75t_L) slew 66.9 ps over 60 ps

=======  ======  ==========  ==========  =========  ==========  ===========  ============
Mode     Corner  Worst slew  Pins over   Skew ps    Rest skew   Capture      Port skew
=======  ======  ==========  ==========  =========  ==========  ===========  ============
func     SS      74.0        7           75.3       70.9        18.2         75.3
func     FF      73.0        7           55.0       51.6        11.2         55.0
=======  ======  ==========  ==========  =========  ==========  ===========  ============

The ``shift`` and ``mbist`` rows equal the ``func`` rows. The cause was not traced in this run. The first suspect
is the load of six ``ICGx5`` clock inputs on one net, which the tree stage's slew repair judges on its estimate.

The sign-off run's structure check failed on ``unread_input: test_mode``, because ``test_mode`` reaches no cell
since the clock gates take ``test_scan_en``. The configuration now allows it with its reason (``[[allow]]`` in
signoff/chilaw_mtu.toml), and ``signoff run --only structure`` on the same layout then passed 7 of 7 items
(``note: unread inputs that are listed: 1``). The sign-off run then ended in a failure on the structure check
alone. Its last lines were:

::

  PASS  sdc          29 of 29 items passed, 3998 s
  SIGNOFF FAIL chilaw_mtu (not signed off): 26 passed; failed: structure; not applicable: lock, frozen, antenna,
  rebuilt, levels, faults, record

Every other group passed, among them size, grid, placement, design, equiv, crossings, lvs, macros, parasitics,
electrical, corners, slack (setup +14.4 ps, hold +2.1 ps), power (200.2 mW), bench, coverage, gatesim, ir, routing,
drc, rtl, mutants, exceptions, constrained, clocks and sdc. The layout is not signed off, because of the own clock
tree check above.

The cause of the clock tree failure was traced afterwards on the tree stage's database. The net
``clknet_7_111__leaf_clk`` clocks one register (``u_upstream.u_output.mss_high_q[32]``) beside the six clones and
the leaf buffer, which the clock gate hanging placed on it 37 um from its driver. The slew repair of the tree stage
leaves every net that clocks a register as built, and reported the net at 80.8 ps on the placement estimate
(``Clock slew: clknet_7_111__leaf_clk drives 1 registers, 80.8 ps, left as built``). The repair is in run 24.

7 Not run
=========

No second build, ``make compare-builds``, release run, ``make compare-model``, ``model-arcs``, ``ref-offset``,
``power-groups`` or ``hold-classes`` was run on this layout, and the flow's own checks ``make check-floorplan`` and
``make tests`` were not run on commit b4acf74 before it landed. The mutant survivor of section 5 had no better
test in this run.
