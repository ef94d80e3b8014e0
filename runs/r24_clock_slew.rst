==========================================
Run 24: clock slew of a mixed leaf net
==========================================

Run 23's own clock tree check failed on 7 clock pins behind one net (74.0 ps at SS against 60 ps). Run 24 traces
the cause, repairs it in the tree stage (commit 30ae4cb), builds the repaired tree on run 23's placement, and signs
off the result with one ``make signoff`` of commit 558dc18 from the global route on (section 4).
The RTL, constraints and every stage before the tree are those of run 23.

1 Cause
=======

The clock gate hanging of the tree stage drives each clone from the input net of the leaf buffer that clocked
most of its registers. In run 23 six ``ICGx5`` clones of the ``cls_data`` gate
(``u_upstream.u_output.u_gate.u_cell_split14`` to ``split19``) and one leaf buffer (``clkbuf_leaf_625_clk``) came
onto ``clknet_7_111__leaf_clk``, 37 um north of its driver. The same net also clocks one register
(``u_upstream.u_output.mss_high_q[32]``) and three loads near the driver. The tree stage's slew repair leaves every
net that clocks a register as built, because a buffer there would move those registers' arrival alone, and it
reported the net and went on:

::

  Clock slew: clknet_7_111__leaf_clk drives 1 registers, 80.8 ps, left as built

On run 23's tree-stage database, with the placement estimate at SS, the seven pins read 74.7 to 81.2 ps, and no
other clock pin read more than 51.3 ps. Extracted after routing they read 66.9 to 74.0 ps.

2 Repair
========

A net that clocks registers, and whose loads over the target are all clock gates or buffers, now keeps its
registers and near loads, and a twin of its driver (same cell, same input nets) takes the slow loads. The twin is
placed on the line from the driver to the slow loads' centroid, where the wire ahead of it equals the wire behind
it. Nets whose slow loads include a register stay as built, as before.

A first trial put a buffer in series in front of the slow loads instead. It met the slew, but it made every
register below them later: the ``cls_data`` registers arrived at 488 ps against a median leaf of 407 ps, and the
hold skew estimate grew from -175.8 to -198.4 ps. The twin keeps their depth in the tree. Both trials ran the tree
stage on run 23's placed database at 8 threads.

The tree stage of run 24 reported:

::

  Clock slew round 1: 128 nets split, 1 with registers relieved
    clknet_7_111__leaf_clk: 1 registers kept, 7 slow loads at 80.8 ps moved to a twin of BUFx16f_ASAP7_75t_L

The table compares the tree stage of runs 23 and 24, on the placement estimate at SS.

===============================  ===========  ===========
Figure                           Run 23       Run 24
===============================  ===========  ===========
Worst clock-tree pin slew        81.2 ps      51.3 ps
Clock pins over 52 ps            7            0
Setup skew (report_clock_skew)   110.5 ps     111.6 ps
Hold skew (report_clock_skew)    -175.8 ps    -147.0 ps
WNS after repair                 -45.6 ps     -45.6 ps
Hold after repair (FF)           +3.4 ps      +3.4 ps
Hold buffers                     2,282        2,283
Cells                            103,456      103,450
===============================  ===========  ===========

3 Build
=======

The build folder of run 24 took run 23's folder up to the placed database, whose content stamps equal those of
commit 30ae4cb, so ``make`` rebuilt nothing before the tree. The tree stage's database is the one of the second
trial above, which ran the committed ``flow/cts.tcl`` and ``flow/clock_slew.tcl`` of commit 30ae4cb at 8 threads;
it was copied into the build folder under a stamp written by ``make``. ``make route`` then built the global and
detailed routes.

Global route met no overflow, with -39.8 ps of setup (TNS -132.6 ps) and +1.1 ps of hold after its repair (run 23:
-44.2 ps, TNS -236.8 ps, +0.3 ps). On the global route's estimate at SS the worst clock-tree pin read 55.2 ps, at
registers of a delay line clone. The same survey of run 23's global route database read 84.2 to 93.2 ps at the
seven pins of the failing net and 56.3 ps at the next pin.

4 Routed result and sign-off
============================

``make signoff SIGNOFF_JOBS=10`` ran in a fresh clone of commit 558dc18 (whose flow equals that of 30ae4cb) on a
copy of the build folder above, with the content stamps of every stage up to the global route equal to those of
558dc18, so ``make`` began at the detailed route. The folder did not start empty, and no second build was made.

Detailed routing took 96.5 minutes at 8 threads and peaked at 32.5 GB reported by the router. Its markers fell
from 42,524 after the first pass through 6,791, 5,654, 224, 11 and 1 to 0. On the extracted routed layout the
ECO read -33.7 ps of setup at SS and -3.4 ps of hold at FF. Flavour swaps alone repaired it (two setup passes of 25 and
26 cells to SLVT, 19 cells for hold, 23 slew drivers) with no cell moved and no net rerouted:

::

  Round 1, session on extracted parasitics: worst setup -33.7 ps, worst hold -3.4 ps
  Round 1 after setup swaps: worst setup 14.2 ps
  Round 1 after hold swaps: worst hold 2.2 ps
  ECO round 1: 0 nets touched, wires of 0 destroyed, 0 cells new, moved or resized

The own clock tree check on the final layout, extracted, passed in every mode and corner (``logs/own/clock_tree.log``):

::

  mode   corner   pins  worst_slew_ps  over_limit  latency_min_ps  latency_mean_ps  latency_max_ps  skew_ps  port_skew_ps
  func   slow    35606           55.7           0           358.1            391.9           422.7     64.6          51.9
  func   fast    35606           37.8           0           226.5            246.5           265.9     39.4          34.8
  CLOCK TREE PASS

The sign-off run of ``make signoff`` (``signoff run signoff/chilaw_mtu.toml -j 10 --record``) took 4,123 s and
ended:

::

  figures: ... power_mw=200.04 period_ns=0.833 setup_slack_ns=0.014262 hold_slack_ns=0.00217 timed_endpoints=1.8227e+05
  SIGNOFF PASS chilaw_mtu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The own checks (scan chains, scan shift, four-state reset, clock tree, targets) and their planted-fault tests all
passed beside it. The table gives the main figures.

==================================  ==========================================  ===============================
Figure                              Run 24                                      Run 23
==================================  ==========================================  ===============================
Setup, SS / TT / FF                 +14.3 / +94.4 / +138.8 ps                   +14.4 ps at SS
Hold, FF / TT / SS                  +2.2 / +8.4 / +15.8 ps                      +2.1 ps at FF
Worst slew                          271.4 ps at SS (limit 320 ps)
Static IR drop, VDD / VSS           1.18% / 0.87% (limit 2%)
Power, workload at TT               200.0 mW                                    200.2 mW
Worst clock-tree pin slew, SS       55.7 ps (limit 60 ps)                       74.0 ps
Register skew, SS / FF              64.6 / 39.4 ps
Placed cells, cell area             104,538, 17,670 um2
Wire length                         886,319 um
SLVT share                          2.36%
Coverage, lines / branches          100% / 99.84%
Mutants caught, all / control       29 of 30 / 19 of 20 (survivors 15 and 102)
==================================  ==========================================  ===============================

On the same layout ``make compare-model`` passed all nine models, every figure within 0.01 ps of the block's,
``make model-arcs`` drew the integration notes' arc table, and ``make ref-offset`` put the reference register
(``buffer_ram_wd[848]$_DFFE_PP_/CLK``) on the mean arrival at SS (364.2 ps) and 0.6 ps before it at FF in every
mode. The layout picture of the final stage is ``r24_layout.png`` (``make layout-image IMAGE_STAGE=final``).

The sign-off bench, coverage and mutants above ran on the testbench of 558dc18. ``signoff run --only
bench,coverage,mutants`` on commit 9bef2cd, whose ``clamp`` run looks up every clamp RAM and quarter, passed with
the same figures (bench 15 of 15, lines 100%, branches 99.84%, mutants 29 of 30 and 19 of 20 control).

5 Mutant 15
===========

Mutant 15 of the sign-off mutant check holds the functional chip enable of ``u_clamp_ram_2`` (the clamp entries
of sessions 0x800 to 0xBFF) at 1 while the BIST select is 0. It survived run 23's function checks, and it changes
no port, for these reasons:

* ``chilaw_tables`` sets each RAM's write enable in the same register write as its chip enable, so a write enable
  never rises alone, and the held enable adds only reads. The memory contents stay those of the design.
* The table logic samples a RAM's output only in the cycle after a read that it made itself, and the BIST
  comparator only after a BIST access, which ``chilaw_mbist`` makes with the RAM's select set.

``make prove-ram-enables`` proves both register properties by k-induction (SymbiYosys with Yices, depth 12, about
a second each) for every state after the first reset. It also runs each proof on a copy of the RTL with one planted
fault, and fails unless both planted proofs fail:

::

  ok    tables: PASS as expected
  ok    mbist: PASS as expected
  ok    planted_tables: FAIL as expected
  ok    planted_mbist: FAIL as expected
  RAM ENABLES PASS: both proofs hold, and both planted faults fail them

The planted faults are a clamp write enable taken from ``table_write`` (the base case fails at once) and a BIST
select set six cycles after the run's first access. Before the first reset, a register state left over from
power-up can make one write without its chip enable, but the tables hold unknown values then and must be written
before traffic.

A scratch run outside the repository compared the testbench's twelve sign-off runs on the design and on a copy
with the mutant: a 64-bit hash of every output port in every cycle was equal in all twelve, while the held enable
added 3,166 to 21,612 reads a run. ``signoff run --only mutants`` on commit 02f4a7c again listed survivor 15 and
control survivor 102. The mutant stays listed as a survivor. The ``config`` run looks up the third clamp RAM with
SYNs on two of its words (sessions 0x848 to 0x84B and 0xA4B), and since commit 321856f the ``clamp`` run looks up
every clamp RAM and quarter with SYNs on 18 words of each.

6 Waiting upstream word
=======================

The testbench's ``long_gap`` test (in the ``upstream`` run) now expects a decapsulated word that waits for a late
next word exactly at the later of 16 cycles after its own acceptance and 4 cycles after the next word's, where it
accepted any edge up to 16 cycles after the next word before. It covers gaps of 12 to 16, 20 and 100 idle cycles,
and a 322-byte frame in which two middle words and one later word wait. The table gives the acceptance edges seen
on the RTL (``+test=long_gap +trace``).

=============================  ==============  =====  ===========
Case                           Own / next      Out    Out - own
=============================  ==============  =====  ===========
Gap 12                         362 / 375       379    17
Gap 13                         432 / 446       450    18
Gap 20                         747 / 768       772    25
Gap 100                        843 / 944       948    105
322-byte frame, word 3         1202 / 1303     1307   105
=============================  ==============  =====  ===========

Three scratch copies of ``rtl/chilaw_up_realign.sv``, outside the repository, each failed the check. With the word
resumed a cycle late:

::

  ERROR cycle 379: cls word 0 of a frame missing at edge 379, due at edge 379 (mrx word at 362, next mrx word at 375)

A copy that never waits failed with the word early at edge 378, and one that resumed a cycle after the stall
without the next word failed at edge 449. ``+test=upstream`` failed on all three. ``signoff run --only bench`` on
commit d678dc6 passed 15 of 15 items. The old window was not run against these copies.
