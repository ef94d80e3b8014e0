=======================================
Run 4: bench and mutants
=======================================

The function checks of the sign-off command ran on commit 2e6fd5c with
``signoff run signoff/chilaw_mtu.toml --only lock,design,bench,mutants``. The lines below are the command's own.

::

    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_down_mpps=600.2 bench_up_mpps=600.2 bench_up_latency_cycles=16 bench_mbist_cycles=2709

The first mutant run, before the bench wrote every table memory, caught 25 of 30. Its survivors led to new
scenarios: writes, merges and read-backs in all eight session and four clamp memories, BIST commands directly
behind long fragmented packets, and pin starts racing a command start. The run then caught 28 of 30 and 19 of 20
in control logic, with 2 more proved equivalent.

Three mutants survive, and each is listed here with its reason.

==================================================  ==============================================================
Mutant                                              Reason
==================================================  ==============================================================
``chilaw_dn_front.sv:270``, ``~assembly_busy``      The handler waits four cycles before it trusts the empty
stuck at 1 in ``front_empty``                       flags, and the buffer reports empty only with no frame open.
                                                    No port scenario found shows it; none was proved equivalent.
``chilaw_sram_256x64.sv:25``, clamp memory 2        Extra reads only. No output depends on a read that nobody
``func_ce`` stuck at 1                              asked for.
``chilaw_dn_fragment.sv:587``, ``rst`` stuck at 0   Needs a reset while the fragmenter holds the front, with a
in ``rst | flush``                                  packet in the first cycle after reset. The reset runs have no
                                                    such scenario yet.
==================================================  ==============================================================
