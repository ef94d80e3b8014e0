==========================================
Run 1: first synthesis
==========================================

The first synthesis of the whole RTL (Yosys with ``read_slang``, ASAP7 SS libraries, LVT first, ABC speed script)
ran on the RTL as it stood before its first commit, with the 40-byte scan window. The synthesis report gave the
lines below.

::

    cells                      124109
    buffers                      9263
    ties                            2
    cells_without_buffers      114844
    flops                       28204
    clock_gates                    14
    macros                         16

The requirements estimate about 50,000 cells, and the locked ceiling is 100,000 for the planned size (1.5 times
that for the synthesized netlist). The count is 2.5 times the estimate. A count of the flop bits by unit, from
Yosys after ``proc`` on the same RTL, showed the causes.

=========================  ==========  =================================================================
Unit                       Flop bits   Main contents
=========================  ==========  =================================================================
Upstream                   11,697      Delay line (6,264), option scanner (2,427), realignment (1,108)
Downstream front           3,526       Seven 512-bit stages behind the three-cycle lookup
Elastic buffer             5,663       Sideband array, four-word skid, read and output registers
Tables, handler, BIST      1,999
=========================  ==========  =================================================================

The count after ``proc`` leaves out arrays that Yosys still holds as memories, so the elastic buffer figure is
that of its own mapped synthesis.

The plan counted about one cell for each flop. In ASAP7 the only scan flop has an inverted output and no
enable, so each held bit costs a select gate and each flop an inverter.

Decision: within the latency bound (eight walk stages, at most 40 bytes) the window was set to its smallest
accepted size, 24 bytes, which comes nearest the estimate. A synthesis of the upstream unit alone gave 33,761
generic cells at 40 bytes and 28,159 at 24. The count remains far above the estimate. Synthesis-inserted clock
gates on enabled registers and alternating data polarity in the upstream delay line are the next remedies and
were not run.
