==================================================
Run 8: bench, coverage and mutants on frozen RTL
==================================================

``.ci/run`` ran on a fresh clone of commit 3bbf1e0 (frozen RTL) with an empty home folder, and passed in 55
minutes. The function checks are the sign-off command's own lines.

::

    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        15 of 15 items passed, 123 s
    PASS  coverage     3 of 3 items passed, 127 s
    PASS  mutants      2 of 2 items passed, 482 s
    figures: bench_down_mpps=600.2 bench_up_mpps=600.2 bench_up_latency_cycles=16 bench_mbist_cycles=2709

Coverage is 100% of lines (1,638) and branches (625), with no exclusion. Before the new scenarios it was
99.76% and 99.52%. Two scenarios in the ``config`` run reached the rest: configuration packets that end in a
partial command, and clamp writes that meet clamp lookups of back-to-back one-word TCP frames. Each was seen to
fail on a planted fault in a copy of the RTL (a partial command counted as whole, and a merged write that
ignores a busy lookup).

The mutants check caught 29 of 30 and 19 of 20 in control logic. A scenario in the ``bist_command`` run sends a
BIST start command up to two cycles behind a single-word packet, and it now catches the mutant of
``~assembly_busy`` in ``front_empty`` (``chilaw_dn_front.sv:270``). Run 4 was wrong to say that no port scenario
shows it. Two mutants survive.

=========================================  ================================================================
Mutant                                     Reason
=========================================  ================================================================
``chilaw_sram_256x64.sv:25``, clamp        Adds reads only. The read register loads only in the cycle after
memory 2 ``func_ce`` stuck at 1            a read that the table logic issued, so no output sees the extra
                                           reads. All 12 runs pass with it.
``chilaw_dn_fragment.sv:587``, ``rst``     A scenario in both reset runs resets the block 20 times while a
stuck at 0 in ``rst | flush``              packet is being fragmented at MRU 68 or 300, then sends a packet
                                           at the first allowed edge. The control register is 0 at the first
                                           reset edge and back to 1 by the second, and the internal reset
                                           lasts at least four edges with every pipeline valid reset. No
                                           reset seen at the ports shows the mutant; the tool did not prove
                                           it equivalent.
=========================================  ================================================================

The flow part of the same run built the frozen netlist through placement, and the floorplan check, its two
planted faults, the five flow guards and ``signoff run --early`` passed. The lock check was not applicable in
the clone, which has no locked limits beside it.
