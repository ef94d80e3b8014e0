==========================================
Chilaw-MTU memory BIST sequence
==========================================

1 Design
========

``chilaw_mtu`` holds 16 SRAM macros: eight ``fakeram_256x64`` for the session table, four ``fakeram_256x64``
for the clamp table and four ``fakeram7_64x256`` for the elastic buffer. One memory BIST controller runs March
C- (10 operations per address) on all 16 macros in parallel at the core clock of 833 ps. Each macro has its own
comparator and its own sticky fail bit, so a run reports which macros failed. A run is started either from the
test pins or by a configuration command on ``tm_*``, and both starts use the same controller and the same
result. A run leaves both tables at zero, so they must be written again before traffic.

The sequences below were run in the testbench exactly as written (section 8). Edges are rising edges of
``clk``. In each sequence, edge 1 is the edge at which the start is first sampled, and "after edge n" means in
the cycle that edge n begins.

2 Signals
=========

The signals used by the sequences are listed below.

=======================  ====  ==========================================================================
Signal                   Dir   Use
=======================  ====  ==========================================================================
``test_mode``            in    1 selects the ``mbist`` mode for a start from the pins, 0 in operation
``test_scan_en``         in    Held at 0 throughout
``test_bist_start``      in    A run starts on a rising edge (sampled low, then high)
``test_bist_done``       out   0 from reset or from a start until the run ends, then 1 until the next start
``test_bist_fail``       out   OR of the 16 fail bits, valid while ``test_bist_done`` is 1
``tm_*``                 in    Configuration packets (``tm_config`` set on the first word)
``tm_ready``             out   Low while a start is taken and while the run lasts
``cls_*``                out   Responses, one word each, with ``cls_tag`` 6
=======================  ====  ==========================================================================

3 Start from the test pins
==========================

3.1 Sequence
------------

A run is started from the pins as follows.

1. Hold ``rst_n`` high and ``test_scan_en`` at 0, and set ``test_mode`` to 1 at least one cycle before the
   start. The block is then in the ``mbist`` mode, at 833 ps.
2. Drive ``test_bist_start`` low for at least one cycle, then high for one cycle, then low again. The pin
   must be low again before ``test_bist_done`` rises (section 3.3).
3. Wait for ``test_bist_done`` to rise. Sample it from edge 3 on, because a ``test_bist_done`` left at 1 by an
   earlier run falls only after edge 2. Give up after 6,000 cycles.
4. Read ``test_bist_fail`` while ``test_bist_done`` is 1. A 0 means that all 16 macros passed. The fail bits of
   each macro can be read with a status read (section 5).
5. Set ``test_mode`` to 0, write both tables again, and start traffic with a packet that begins with ``sop``.

The downstream words that were inside the engine at the start are discarded. A ``mtx_*`` frame that was open is
closed with one word that has ``eop`` set, ``empty`` 0, data 0 and ``mtx_tag`` 7. The run does not wait for the
MAC. A word that waits on ``mtx_*`` at the start, and the closing word behind it, leave when the MAC takes them,
also after ``test_bist_done`` has risen. Downstream input words after
the run are discarded up to the next ``sop``. Upstream frames keep flowing while the run lasts,
and decapsulated ones leave unclamped with ``cls_tag`` 5.

3.2 Waveform
------------

The pin levels of a start on an idle port are given below, counted from the edge at which ``test_bist_start``
is first sampled high.

=====================  ===================  ======================================================
Signal                 Edges                Level
=====================  ===================  ======================================================
``test_mode``          before edge 0        1
``test_bist_start``    edge 0               0 (sampled)
``test_bist_start``    edge 1               1 (sampled), the start
``test_bist_start``    edge 2 on            0 (sampled)
``test_bist_done``     after edge 2         0 (already 0 if no run ended since reset)
``tm_ready``           after edge 3         0
``test_bist_done``     after edge 2,583     1, and ``test_bist_fail`` valid
``tm_ready``           after edge 2,584     1
=====================  ===================  ======================================================

3.3 Start pin held high
-----------------------

A run starts on a rising edge of ``test_bist_start`` only, so a pin held high starts one run. The pin reads as
high through reset, so a pin that is high when reset ends starts nothing until it has been seen low. A pin
held high for 8,000 cycles gave one run in the testbench (``+test=bist_pin_held``, also at the end of the
``bist_pin`` run). Before the RTL change that made the start edge-triggered, the same case gave three runs.

4 Start by configuration packet
===============================

4.1 Command
-----------

The start command is one 8-byte command in a configuration packet. A packet that holds only this command is
one ``tm_*`` word with ``tm_sop``, ``tm_eop`` and ``tm_config`` set and ``tm_empty`` 56. Byte 0 is bits 511:504
of the word. The bytes of the command are listed below.

=====  ===========  ======================================================================
Byte   Value        Meaning
=====  ===========  ======================================================================
0      0x05         Opcode, BIST start
1      any          Sequence number, returned in the response
2-3    0x0000       Index, not used by this command
4-7    0x00000000   Data, not used by this command
=====  ===========  ======================================================================

4.2 Sequence
------------

A run is started by packet as follows.

1. Keep ``test_mode`` at 0. The command may follow traffic on ``tm_*``.
2. Send the configuration packet of section 4.1.
3. ``tm_ready`` falls and stays low until the run ends. The packets ahead of the command leave the engine.
   If the MAC has not accepted them all within 256 cycles of the command, the command ends with a busy
   response and no run takes place.
4. Otherwise the run takes place, and the response (section 4.3) is sent when it ends.
   ``test_bist_done`` and ``test_bist_fail`` show the result on the pins as well.
5. Write both tables again before traffic.

The command cannot be polled while the run lasts, because ``tm_ready`` is low. Its response is the read-out.
When a pin start and a command start meet, one run takes place. The command is then answered with the fail
bits of that run, answered busy, or not answered at all when the pin start discards its packet.

The edges of a command start on an idle port are given below, counted from the edge at which the command's
word is accepted on ``tm_*``.

=====================  ===================  ======================================================
Signal                 Edges                Level
=====================  ===================  ======================================================
``tm_ready``           after edge 2         0
``test_bist_done``     after edge 10        0 (already 0 if no run ended since reset)
``test_bist_done``     after edge 2,582     1, and ``test_bist_fail`` valid
``tm_ready``           after edge 2,583     1
``cls_valid``          after edge 2,585     1, the response word
=====================  ===================  ======================================================

4.3 Response
------------

The response is one ``cls_*`` word with ``cls_sop`` and ``cls_eop`` set, ``cls_empty`` 56 and ``cls_tag`` 6,
sent between upstream frames. Its bytes are listed below.

=====  ==========================  ====================================================================
Byte   Value                       Meaning
=====  ==========================  ====================================================================
0      0x05                        Opcode of the command
1      as sent                     Sequence number of the command
2      0x00 or 0x02                0 the run took place, 2 busy (no run)
3      0x00
4-5    0x0000
6-7    fail bits 15:8, 7:0         Fail bit ``i`` set when memory ``i`` failed (section 6), 0 when busy
=====  ==========================  ====================================================================

A run on fault-free macros is answered ``05 ss 00 00 00 00 00 00``, where ``ss`` is the sequence number, and a
busy command ``05 ss 02 00 00 00 00 00``.

5 Read-out by status read
=========================

Status word 2 holds the result of the last run and can be read after either start. It is read with a status
read command, opcode 0x06 and index 2, whose bytes are given below.

=====  ===========  ======================================================================
Byte   Value        Meaning
=====  ===========  ======================================================================
0      0x06         Opcode, status read
1      any          Sequence number
2-3    0x0002       Status word 2
4-7    0x00000000   Not used
=====  ===========  ======================================================================

The response has status 0 and carries the status word in bytes 4 to 7: bit 16 is ``test_bist_done`` and bits
15:0 are the fail bits of the last run. After a run on fault-free macros it reads
``06 ss 00 00 00 01 00 00``. A status read cannot be taken while a run lasts, because ``tm_ready`` is low.
Reset clears the word, ``test_bist_done`` and ``test_bist_fail``.

6 Fail report
=============

Each fail bit names one macro, as listed below. The bit is set when any read of that macro returned a value
other than the one March C- expects, and it stays set until the next start or reset. The report names the macro
only, not the address, the bit or the March element.

========  ===================  ====================  ==================================================
Fail bit  Memory               Instance              Contents
========  ===================  ====================  ==================================================
0 to 7    Session table        ``u_session_ram_i``   Session entries with index bits 11:9 equal to ``i``
8 to 11   Clamp table          ``u_clamp_ram_j``     Clamp entries with ID bits 11:10 equal to ``j = i - 8``
12 to 15  Elastic buffer       ``u_buffer_ram_k``    Bank ``k / 2`` of the buffer, ``k = i - 12``
========  ===================  ====================  ==================================================

``test_bist_fail`` is the OR of the 16 bits.

7 Duration
==========

March C- takes 10 operations per address, so the 256-word macros need 2,560 cycles and the 64-word macros 640,
in parallel. The start, the chip enable held low for two cycles on each side of the two changes of the BIST
select, and the last compare add 22 cycles to a command start and 23 to a pin start. A command start behind
traffic also waits for the drain, for up to 256 cycles. The measured durations are given below, from the start
to the edge after which ``test_bist_done`` is 1.

====================================  ==========  ==================================================
Start                                 Cycles      Bench run and line
====================================  ==========  ==================================================
Pin, idle port                        2,583       ``+test=bist_sequence``, ``FIGURE mbist_cycles 2583``
Command, idle port                    2,582       ``+test=bist_sequence``, ``BIST sequence, command start``
Command behind fragmented packets     2,709       ``+test=bist_command``, ``FIGURE mbist_cycles 2709``
Limit                                 6,000       Requirement
====================================  ==========  ==================================================

The longest command start of the ``bist_command`` run waits for a long fragmented packet to leave, and is the
figure that the sign-off bench check records (``bench_mbist_cycles``). The figures rest on the project's own
macro models and zero-delay simulation.

8 Verification
==============

The ``bist_sequence`` test of the testbench follows sections 3 to 5 as written: a pin start in ``mbist`` mode
with a one-cycle pulse, a poll of ``test_bist_done`` with the 6,000-cycle limit, a status read of word 2
checked byte for byte, then the tables written again and a command start from a hand-built command word, its
response and a second status read checked byte for byte. It also prints the edges of sections 3.2 and 4.2.
The sign-off bench runs it at the end of the ``bist_pin`` run, because the bench is limited to twelve runs, and
it runs alone with ``+test=bist_sequence``. The busy response, starts in mid-packet, pin and command starts
that meet, and upstream frames during a run are covered by the ``bist_command`` and ``bist_pin`` runs.

The following were not verified by the testbench. No bench run sees a failing macro, because the macro models
are fault-free and no port can inject a fault, so the fail bits and ``test_bist_fail`` are seen at 0 only. One
simulation outside the testbench, with a copy of the ``fakeram7_64x256`` model that forced one read bit of
``u_buffer_ram_2``, answered the command start with ``05 ss 00 00 00 00 40 00`` and status word 2 with
``06 ss 00 00 00 01 40 00`` (fail bit 14), with ``test_bist_fail`` at 1.
A pin that is high when reset ends was read from the RTL and not simulated. Gate-level timing of the sequence is covered only by the sign-off timing of
the ``mbist`` mode.
