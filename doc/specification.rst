==========================================
Chilaw-MTU specification
==========================================

1 Design
========

Chilaw-MTU is the PPPoE session MTU adaptation engine of one 400GbE subscriber port in a broadband network
gateway ASIC. The chip carries twelve instances, one per port, and each instance serves 4,096 sessions. The block
``chilaw_mtu`` is one flat ASAP7 block at 1.2 GHz with 16 SRAM macros, signed off as a single level. It was
planned at about 51,600 standard cells, and its frozen netlist has 118,585 (section 10).

The downstream path takes packets from the traffic manager, looks up the session entry, inserts the PPPoE and PPP
header, fragments oversized IPv4 packets and writes the frames into an elastic buffer ahead of the MAC. The
upstream path takes frames from the MAC, strips the PPPoE header, realigns the packet, clamps the MSS option of
TCP SYNs and passes the frames to the classifier. Configuration packets arrive in band on the downstream input
and are answered on the upstream output. Each direction moves one 64-byte word per cycle. A 65-byte packet takes
two cycles, which gives 600 packets per microsecond in each direction.

Ports, bus rules, tags, commands and reset behaviour are given in the Chilaw-MTU interface specification, and the
signals between units in the Chilaw-MTU unit boundaries. The block is built to the targets below.

====================  ==========================================================================================
Item                  Target
====================  ==========================================================================================
Clock ``clk``         833 ps in ``func`` and ``mbist``, 10 ns in ``shift``
Setup                 SS, 0.63 V, 100 C, with 5% OCV and 25 ps uncertainty
Hold                  SS and FF, with 8 ps uncertainty
Throughput            At least 588 packets per microsecond of 65-byte packets in each direction
Upstream latency      At most 16 cycles from the word that completes the TCP header to the first word out
Memory BIST           March C- on all 16 macros, from start to done within 6,000 cycles
Scan                  16 chains whose lengths are within 10% of each other
Static IR drop        2% on each rail
Vt mix                SLVT at most 28% of cells
Outline               Rectangle of 1.3 to 1, long edges north and south, 52% starting utilization
Layers                Signals on M1 to M7, power on M8 and M9
====================  ==========================================================================================

2 Function
==========

2.1 Downstream
--------------

The first word of a data packet carries the session index, which addresses the session table. The entry gives the
PPPoE session ID, the MRU and the flags. The Ethertype is classified in the first word, and only IPv4 and IPv6
are encapsulated, because their length is known there. A packet within its MRU is encapsulated with eight bytes
inserted behind the source address. An IPv4 packet above the MRU whose DF is clear, whose header has no options
and whose entry allows it is cut into fragments of ``F = floor((MRU - 20) / 8) * 8`` payload bytes, each with its
own header and recomputed checksum. Every other packet leaves unchanged with a nonzero ``mtx_tag``. The rules and
tags are those of section 5 of the interface specification.

2.2 Upstream
------------

PPPoE session frames that carry IPv4 or IPv6 are decapsulated. The eight bytes behind the Ethernet header are
removed, the Ethertype is restored and the rest of the frame moves up by eight bytes. The clamp table is read
with bits 11:0 of the PPPoE session ID. For a TCP SYN the option scanner finds the MSS option, which is lowered
to the clamp value with an incremental update of the TCP checksum. Only IPv4 frames with fragment offset 0 and
IPv6 frames with next header 6 are scanned, because a later fragment carries no TCP header. Other frames pass
unchanged with their own ``cls_tag``. The upstream path is never stalled. The rules are those of section 6 of the
interface specification.

2.3 Configuration handler
-------------------------

A configuration packet is a sequence of 8-byte commands that read or write a session or clamp entry, start memory
BIST or read status. The handler runs the commands strictly one after another. Every table write is a read, merge
and write of one 64-bit word, which holds two session entries or four clamp entries, because the macros have no
write mask. The handler holds the downstream front stages from its first command until its last write has reached
the macro, and a data packet that follows therefore sees every write. Clamp table accesses take cycles with no
upstream lookup, which comes at most every other cycle at line rate. Each command gets an 8-byte response through
a one-word buffer, inserted on ``cls_*`` in an output cycle outside any frame. The commands and responses are
given in section 7 of the interface specification.

3 Clocks, resets and modes
==========================

3.1 Clock and modes
-------------------

There is one clock, ``clk``, which enters at the west edge, and one clock domain. The clock is named ``clk`` in
every mode. The modes are listed below.

============  =========  =======  ==========================================
Mode          Name       ``clk``  Case analysis
============  =========  =======  ==========================================
Functional    ``func``   833 ps   ``test_mode`` 0, ``test_scan_en`` 0
Scan shift    ``shift``  10 ns    ``test_mode`` 1, ``test_scan_en`` 1
Memory BIST   ``mbist``  833 ps   ``test_mode`` 1, ``test_scan_en`` 0
============  =========  =======  ==========================================

Case analysis is set on ports only. The BIST select register is left free in every mode, because a configuration
command can start BIST in functional operation. Both legs of every test multiplexer are therefore timed in
``func`` and ``mbist``. The macros' chip enable is held low for two cycles before and after each change of the
select.

3.2 Reset
---------

``rst_n`` is asynchronous and active low. It enters a three-stage synchronizer behind a wrapper, and every flop
that needs a reset takes the synchronized reset ``rst`` synchronously, because no ASAP7 scan flop has an
asynchronous reset. The wide data registers take no reset. ``tm_ready``, ``mrx_ready``, ``mtx_valid`` and
``cls_valid`` are forced low from the stage ahead of ``rst``. They fall one cycle before the logic enters reset
and rise one cycle after it has left, and no port accepts or offers a transfer while the logic behind it is in
reset.

``rst_n`` must be held low for at least four cycles of ``clk``. One edge of ``rst`` clears every flop that has a
reset, the gated ones too, because ``rst`` is ORed into every clock gate enable. Four cycles put ``rst`` on four
edges, which clears every pipeline, skid and handshake. The block has one clock domain, and a reset of that
domain resets the whole block. The edge by edge behaviour at the ports is in section 8 of the interface
specification.

``test_mode`` does not bypass the synchronizer, and the internal reset is synchronous in every mode. In ``mbist``
the block runs at 833 ps, and a reset taken straight from the pin would release the flops at no defined edge. In
scan the synchronizer stages are scan flops through which the tester controls ``rst``. The synchronous reset
enters each flop through its data input, which the scan multiplexer passes over during shift.

3.3 Clock gates
---------------

Clock gates stand behind a wrapper around the ASAP7 ``ICGx1`` cell, whose test enable is tied to ``test_mode`` so
that the gates are open in ``shift`` and ``mbist``. The upstream delay line is gated stage by stage on its valid
bits, and ``rst`` is ORed into every enable so that reset reaches gated flops while the MAC is idle.

4 Pipelines
===========

4.1 Downstream
--------------

The downstream stages are listed below. A stage can be added where timing needs one, and the ``tm_ready`` reserve
of section 8.6 then counts it.

==========  ==================================================================================================
Stage       Work
==========  ==================================================================================================
D0          ``tm_*`` capture registers at the pins, two-entry skid behind the registered ``tm_ready``
D1          Ethernet and IP header parse, Ethertype class, session lookup request from a register
D2          Lookup address register in the lookup channel, test multiplexer, macro read
D3          Read data register
D4          Entry select, MRU compare, choice between encapsulation, fragmentation and exception
D5 to D7    Fragmenter and header builder, IPv4 header checksum, realignment shifter in two stages
D8          Elastic buffer write, or the holding register on a bank conflict
==========  ==================================================================================================

The session lookup has a latency of three cycles. The pipeline from the fragmenter to the buffer never stalls.
The fragmenter holds the front stages through one registered advance signal while it emits header words.

4.2 Elastic buffer and transmit side
------------------------------------

The elastic buffer holds 128 words of 512 bits in two single-ported banks, and the pointer's bit 0 selects the
bank. The 11 sideband bits of each word (``sop``, ``eop``, ``empty`` and ``tag``) are kept in a 128 by 11 flop
array on the same pointers and read with the macros' latency of one cycle.

Writes and reads each use consecutive pointers, and each side alternates between the banks. When a read and a
write meet on one bank, the read goes first and the write waits in the holding register. The next read, if there
is one, uses the other bank, and the held word is always written in the following cycle. The next write belongs
to that other bank too and can meet that read. It then takes the holding register that has just been emptied. The
holding register therefore never holds more than one word, and both sides keep one word per cycle. A word becomes
readable only once it is in its macro, and a read never needs the held word. The buffer RTL carries an assertion
that the holding register is never full when a conflict occurs.

The read side is a loop of four registers (read address, macro, read data, ``mtx_*`` output register).
``mtx_ready`` drives the hold of the output register directly. A registered copy of ``mtx_ready`` only stops read
decisions, and the skid beside the output register takes the words that are in the loop when ``mtx_ready`` falls
(section 8.7).

4.3 Upstream
------------

Every word passes through the same delay line of ``L_UP`` = 16 cycles, which keeps the order and spacing of the
MAC stream. The stages are listed below, counted from the cycle in which the first word of a frame is in the
capture register. The frame context moves in step with that word, and the scan, compare and patch run beside the
delay line.

==========  ==================================================================================================
Cycle       Work
==========  ==================================================================================================
1           ``mrx_*`` capture, PPPoE and PPP check, tags 2 to 4, TCP candidate, clamp lookup request
2, 3        Second and third header words arrive and are located
4           End of the one idle cycle allowed among the first three words, TCP header aligned, late decision
5           Clamp entry, scan limit, decode of the first byte positions
6 to 13     Option walk, 5 byte positions a stage, next positions decoded in parallel
14          Outcome, MSS compare, checksum update, patch byte selects, realignment shifter stage 1
15          Patch into the ``cls_*`` registers, realignment shifter stage 2, response insertion
16          Word on the ``cls_*`` pins
==========  ==================================================================================================

The window (``OPTION_WINDOW_BYTES`` = 24) lies behind the 20-byte TCP header. The walk is limited by the window,
the option bytes given by the data offset and the end of the frame. Option lengths are decoded for every
position before the walk, and one step is a small compare and select. An option that crosses the window end is
not malformed, and the SYN is clamped if its MSS option was found before it. The MSS field and the checksum can
sit at an odd offset or straddle two words. The walk rules and outcomes are in section 6.3 of the interface
specification.

The clamp works when the first three words of a frame arrive with at most one idle cycle among them. A SYN that
arrives with more idle cycles passes unclamped with tag 0 and pulses the late counter.

5 Memories
==========

5.1 Organisation
----------------

The memories are organised as below. The entry layouts are in section 4 of the interface specification.

==============  ===================  =====  ===========  ==================================================
Memory          Macro                Count  Size         Address
==============  ===================  =====  ===========  ==================================================
Session table   ``fakeram_256x64``   8      4,096 x 32   Index bits 11:9 the macro, 8:1 the word, 0 the half
Clamp table     ``fakeram_256x64``   4      4,096 x 16   ID bits 11:10 the macro, 9:2 the word, 1:0 the quarter
Elastic buffer  ``fakeram7_64x256``  4      128 x 512    Pointer bit 0 the bank, two macros side by side
==============  ===================  =====  ===========  ==================================================

The control plane assigns session IDs whose bits 11:0 equal the session index.

5.2 Macro models
----------------

The kit's ``fakeram_256x64`` model ORs each write into the old word, and the kit has no model for
``fakeram7_64x256``. The project's own models of both macros write plainly. Read data is captured only in the
cycle after a read, because ``rd_out`` is unknown in a cycle that follows one without a read. Both macros have a
typical view only. Their timing is derated by 10%, and every figure that rests on them is an estimate.

5.3 Memory BIST
---------------

One controller runs March C- (10 operations per address) on all 16 macros in parallel. Each macro has its own
comparator beside it and its own fail bit, numbered as in section 7.3 of the interface specification. Each macro
input has exactly one test multiplexer, between a functional register and the macro pin, and the macro outputs
have none. A run is started by a configuration command or by ``test_bist_start``, with the start sequences of
section 7.3 of the interface specification. March C- ends on zeros, and both tables hold zeros after a run.

6 Scan
======

Every flop is a scan flop. After synthesis the project's own odb script swaps the flops for ``SDFHx1`` cells and
stitches 16 chains by placement, between ``test_scan_in[15:0]`` and ``test_scan_out[15:0]``, which the RTL
declares. The chain lengths lie within 10% of each other. About 20,000 flops (estimate) give chains of about
1,250 flops, whose lengths then agree to within about 125 flops. One load takes about 13 us at 100 MHz. No chain
ends on the first stage of the reset synchronizer.

7 Floorplan
===========

7.1 Outline
-----------

The core is a rectangle of 1.3 to 1 with its long edges north and south. Its area is the standard cell area,
counted with the scan flops that replace the synthesized flops, plus the macro area, divided by 0.52. The plan
gave a core of about 252 um by 194 um (section 8.2). The frozen netlist (section 10) fixes the outline below, with
a margin of 2.16 um between core and die on each side.

=========  ==============  ==============  ===========
Outline    Width (um)      Height (um)     Area (um2)
=========  ==============  ==============  ===========
Core       284.26          220.32          62,627
Die        288.58          224.64          64,827
=========  ==============  ==============  ===========

The frozen netlist has 17,909 um2 of standard cells with the scan flops and 14,651 um2 of macros, so the core
starts at 51.99% utilization.

7.2 Macro placement
-------------------

The macros follow the data flow. The downstream lane takes the west part of the die and the upstream lane the
east part, and both run north to south. Macros use only R0 and MY, which keep their pins on a vertical edge. The
placement is given below.

==============  ============================================================  ================================
Group           Place                                                         Orientation
==============  ============================================================  ================================
Session table   Two columns of four at the west edge, 14 um channel between   West MY, east R0, pins inward
Elastic buffer  2 by 2 block south in the downstream lane, at least 17 um     West MY, east R0, pins inward
                above the south edge, bank 0 north of bank 1, bits 511:256
                in the west column, 32 um channel between the columns
Clamp table     One column of four at the east edge                           R0, pins west
==============  ============================================================  ================================

Macros keep a 2 um halo. The session and clamp columns take 184 um of the 194 um core height with their halos.
The buffer block is about 98.5 um wide and 97.6 um tall. It reaches about 24 um east of the downstream pins,
under the west end of the ``mrx_*`` pins, and it keeps 17 um clear of the south edge for their registers.

7.3 Channels and placement of logic
-----------------------------------

The lookup channel between the session columns holds the lookup address registers, the read select and the
session comparators. The buffer channel holds the buffer's test multiplexers, comparators and hold cells. Its
holding register, write select and sideband array lie north of the block. The downstream parse, fragmenter and
shifter fill the lane between the session columns and the north pins, above the buffer. The upstream delay line
runs from the ``mrx_*`` registers in the south to the ``cls_*`` registers in the north, and the scanner lies
beside the clamp column. Soft blockages keep logic out of the channel mouths where global route shows overflow.

7.4 Pins
--------

No pin stands over a macro column. The downstream pins run from the halo of the session columns to the middle of
the core, and the upstream pins from there to the halo of the clamp column. The pins of each bus are placed in
bit order, alternating between M5 and M7. The pin ranges for the estimated core are given below.

==============================  =====  ==============  =====  ========
Group                           Edge   x (um)          Pins   Layers
==============================  =====  ==============  =====  ========
``tm_*``                        north  50 to 126       535    M5, M7
``cls_*``                       north  126 to 234      525    M5, M7
``mtx_*``                       south  50 to 126       525    M5, M7
``mrx_*``                       south  126 to 234      522    M5, M7
``test_*``, ``clk``, ``rst_n``  west   whole edge      39     M6, M4
==============================  =====  ==============  =====  ========

The session columns block M4 over almost the whole west edge. The west pins use M6 there, and M4 only where no
macro stands. The ``tm_*``, ``cls_*``, ``mtx_*`` and ``mrx_*`` registers sit within about 15 um of their pins.
The floorplan script places pins and macros by query, by port name and macro group.

7.5 Power grid
--------------

The grid has M1 and M2 rails, M5 straps that also cross every macro and reach its M4 pins, M6 straps, short M7
links, and an M8 and M9 mesh. It is fed at the chip's bumps, 50 um apart for each rail. Each bump is given to
sign-off as the points of its pad footprint on the M9 straps. The macros draw 40 mW (2 mW for each
``fakeram_256x64`` and 4 mW for each ``fakeram7_64x256``). The buffer block carries 16 mW on about 9,600 um2,
about 1.67 W/mm2 against 0.82 W/mm2 for the macros over the whole core. The M8 and M9 straps are closer over the
block.

7.6 Clock tree
--------------

The clock enters at the west edge, and a trunk takes it to a root buffer at the core centre. The tree is built
for low skew at the pin registers, because port budgets count from the mean arrival. The macros' clock pins,
25 fF each, are hung on the register tree after it is built, each on a leaf buffer of its own. Clock wires are
estimated on M5. Slew is at most 60 ps at every pin of the tree (buffers, gates and clock pins) at every corner
and mode, and the project's own script measures it on the final layout.

8 Budgets
=========

The figures below are planned or derived. Measured figures are in the README and runs/.

8.1 Cells
---------

The planned size of each unit after synthesis is given below. The delay line has 16 stages for ``L_UP`` = 16, and
the transmit skid holds four words (section 8.7).

========================================================  ======
Unit                                                      Cells
========================================================  ======
Downstream capture, skid, parse and session lookup        4,000
Fragmenter, header builder and IPv4 header checksum       6,000
Downstream realignment shifter                            5,000
Elastic buffer control, transmit skid and ``mtx_*``       4,500
Elastic buffer sideband array, 128 x 11                   2,800
Upstream capture, PPPoE check and realignment shifter     5,500
Upstream delay line, 16 stages                            8,300
TCP option scanner, 24 bytes in 5 stages                  3,500
MSS clamp, TCP checksum update and patch                  2,500
Classifier output and response insertion                  1,500
Configuration handler                                     2,500
Memory BIST, comparators and test multiplexers            4,500
Reset, clock gates and counters                           1,000
Total                                                     51,600
========================================================  ======

Layout adds cells that synthesis does not count. Each of the 1,944 macro inputs can take up to five delay cells
(up to 9,700), because the macros need 50 ps of hold at every corner. Scan shift hold repair adds about one cell
for every four flops (about 5,000), and the clock tree about 1,200 buffers. Together they add about 16,000 cells
and 1,100 um2.

8.2 Area
--------

The macro area is given below.

=====================  ================  =====  ==========
Macro                  Size (um)         Count  Area (um2)
=====================  ================  =====  ==========
``fakeram_256x64``     16.72 x 42.00     12     8,427
``fakeram7_64x256``    33.25 x 46.80     4      6,224
Total                                    16     14,651
=====================  ================  =====  ==========

At about 0.18 um2 a cell the synthesized logic takes about 9,400 um2. The scan swap from ``DFFHQNx1`` (0.29 um2)
to ``SDFHx1`` (0.36 um2) adds about 1,460 um2 at 20,000 flops. The core is then (9,400 + 1,460 + 14,651) / 0.52,
about 49,060 um2. Layout growth adds 1,100 um2, which raises utilization from 52% to about 54%. The standard
cells then fill about 35% of the area outside the macros, and the downstream lane north of the buffer is the
densest part (section 9).

8.3 Interface timing
--------------------

The port budgets leave the time below inside the block, which is 833 ps less 25 ps of setup uncertainty and the
outside budget.

==================================  =======  ======
Interface                           Outside  Inside
==================================  =======  ======
``tm_*`` inputs and ``tm_ready``    540 ps   268 ps
``mtx_*``, ``mrx_*``                375 ps   433 ps
``cls_*``                           335 ps   473 ps
``test_*``                          415 ps   393 ps
==================================  =======  ======

Every port path has only a buffer between the pin and its register, except ``mtx_ready``, which drives the hold
of the 524 bits of the ``mtx_*`` output register through a buffer tree within its 433 ps.

8.4 Pin density
---------------

The north edge carries 1,060 pins in 184 um. M5 has a 48 nm pitch and M7 64 nm, and the pins of each bus
alternate between them. The ``tm_*`` pins take 7.0 pins per um. Their 268 M5 pins fit on every fifth track
(64 um) and their 267 M7 pins on every fourth track (68 um), both inside the 76 um range. The ``cls_*`` pins take
4.9 pins per um, and fit on every eighth M5 track and every sixth M7 track in 108 um. The south edge has the same
figures for ``mtx_*`` and ``mrx_*``.

8.5 Upstream latency
--------------------

``L_UP`` is counted from the cycle in which a word is on the ``mrx_*`` pins to the cycle in which it is on the
``cls_*`` pins. It bounds the latency from the word that completes the TCP header, because that word is never
ahead of the first. One step of the scan costs about 130 ps at the slow corner, and a stage has about 680 ps
after clock to output, setup, uncertainty and OCV, so five byte positions fit in a stage. ``L_UP`` is made up as
below.

============================================================  ======
Step                                                          Cycles
============================================================  ======
Capture                                                       1
Second and third header words                                 2
One idle cycle allowed within the first three words           1
Alignment of the TCP header and window                        1
Decode of the first positions, clamp entry                    1
Walk stages, at most 8 (N = ceil(window / 5))                 8
Compare, checksum update and patch selects                    1
Patch and output register                                     1
Total                                                         16
============================================================  ======

The realignment takes no cycle of its own, because the shifter sits in cycles 14 and 15 and takes the first
eight bytes of the next word from the delay line. ``L_UP`` = 8 + N meets the limit of 16 with eight walk stages,
which bounds the window at 40 bytes. Within that bound the window was set to 24 bytes at the first synthesis,
because the design then stood far above the estimate of 50,000 cells and the smallest window comes nearest it.

8.6 Elastic buffer and tm_ready reserve
---------------------------------------

``tm_ready`` is asserted only while the buffer has room for the largest expansion of every word already accepted.
The buffer therefore never overflows, whatever ``mtx_ready`` does. The largest expansion comes from the smallest
MRU of 68 bytes, whose fragments carry 48 payload bytes in two words. An input word of 64 payload bytes then
becomes at most 8/3 output words. At most ten input words lie ahead of the buffer (capture register, two skid
entries and stages D1 to D7), and the registered free count takes one more as margin. Eleven input words give at
most 30 output words, and rounding at the ends of packets adds at most two. ``tm_ready`` is therefore asserted
only while at least 32 words are free.

The other 96 words absorb pauses of ``mtx_ready``. When ``tm_ready`` rises again the buffer still holds about 96
words, far more than the 12 cycles a new word takes to reach the buffer. The MAC is never starved while the
traffic manager has packets.

8.7 Transmit skid
-----------------

A read decision in cycle ``d`` loads the read address at the end of ``d``, the macro reads at the end of
``d + 1``, the read data register loads at the end of ``d + 2`` and the output register at the end of ``d + 3``.
When ``mtx_ready`` is low in cycle ``t`` the output register holds at once, and the registered copy stops
decisions from ``t + 1``. The words of decisions ``t - 3`` to ``t`` are then in the loop with nowhere to go, and
the skid beside the output register holds at least four words. One word per cycle is kept while ``mtx_ready`` is
high.

8.8 Memory BIST duration
------------------------

March C- takes 10 operations per address. The 256-word macros finish in 2,560 cycles and the 64-word macros in
640. The chip enable held low around the two changes of the select adds 8 cycles, and a command start can add up
to 256 cycles of drain. A run therefore ends within about 2,900 cycles of its start, well inside 6,000.

9 Hazards
=========

The 540 ps budgets leave 268 ps for the first capture and for ``tm_ready``, on an edge with 1,060 pins. The
registers stand in a band under the pins, ``tm_ready`` comes from a flop beside its pin, and the pins of each bus
are spread over half an edge in bit order.

Each realignment shifter fans its shift control out to 512 bits. The shift amount is registered in one copy for
each 64-bit slice, and the shifter is split over two stages.

The session read feeds the MRU compare on paths that also carry BIST multiplexers at the macro pins. The
multiplexers sit on the macro inputs only and are fed from registers, and the read data is registered before the
compare. Timing on these paths rests on the typical-only macro views and is an estimate.

``mtx_ready`` is the one control that drives 524 bits without a register of its own, and its buffer tree has to
fit in 433 ps. The output register and its four-word skid hold about 2,620 flops, about 1,400 um2 with their
multiplexers (estimate). The band of 15 um by 76 um left under the buffer block across the ``mtx_*`` pins holds
about 1,140 um2. The floorplan must either raise the block or place the skid at the south mouth of the buffer
channel.

The downstream logic north of the buffer, about 4,500 um2 with scan (estimate), has about 7,800 um2 of lane. That
is close to twice the density of the upstream lane.

The option scan must fit the fixed latency, and ``L_UP`` equals the limit (section 8.5).

The elastic buffer banks are single ported, and a read and a write meet on one bank whenever the pointers have
the same parity (section 4.2).

A clamp lookup issued just before BIST takes the macros must read its macro before the chip enable is held low.
The upstream path takes the BIST state of a frame in the cycle of its lookup, and the select changes at least
three cycles after that state is set.

A response needs an output cycle outside a frame. A MAC that sends frames back to back for a long time delays the
responses, and the downstream input waits while the response buffer is full.

The macros need 50 ps of hold at every corner, and their hold cells crowd the buffer channel, which is 32 um wide
with 2,084 macro pins on its walls.

10 RTL freeze
=============

The RTL is frozen at commit eb01028. Later RTL changes need a reason from a report, a review or a failing test.
The frozen RTL synthesizes to 118,585 cells (8,374 of them buffers) with 27,865 flops, and gives the outline of
section 7.1. The last change before freeze reset ``cls_sop`` and ``cls_eop`` and held them low in idle cycles,
after the four-state simulation found them unknown after reset. Coverage of lines and branches is part of the
checks run on every landing.
