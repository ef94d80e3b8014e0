==========================================
Chilaw-MTU specification
==========================================

1 Design
========

Chilaw-MTU is the PPPoE session MTU adaptation engine of one 400GbE subscriber port in a broadband network
gateway ASIC. The chip carries twelve instances, one per port, and each instance serves 4,096 sessions. The block
``chilaw_mtu`` is one flat ASAP7 block at 1.2 GHz with 16 SRAM macros, signed off as a single level. It was
planned at about 51,600 standard cells and corrected to 75,000 logic cells after the first synthesis. The
clock-gated netlist of the flow has 88,296 (section 8.1).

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

``test_mode`` reaches no cell, because every clock gate opens on ``test_scan_en``. It selects the constraints
of a mode alone, and traffic and configuration behave in ``mbist`` as in ``func``. Case analysis is set on ports
only. The BIST select register is left free in every mode, because a configuration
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
reset, the gated ones too, because ``rst`` is ORed into the enable of every clock gate of the RTL, and synthesis
gates no register whose reset wins over its enable (section 3.3). Four cycles put ``rst`` on four edges, which
clears every pipeline, skid and handshake. The block has one clock domain, and a reset of that domain resets the
whole block. The edge by edge behaviour at the ports is in section 8 of the interface specification.

``test_mode`` does not bypass the synchronizer, and the internal reset is synchronous in every mode. In ``mbist``
the block runs at 833 ps, and a reset taken straight from the pin would release the flops at no defined edge. In
scan the synchronizer stages are scan flops through which the tester controls ``rst``. The synchronous reset
enters each flop through its data input, which the scan multiplexer passes over during shift.

3.3 Clock gates
---------------

The clock gates of the RTL stand behind a wrapper around the ASAP7 ``ICGx1`` cell, whose test enable is tied to
``test_scan_en``. They stand open in ``shift`` and act on their enables in ``func``, in ``mbist`` and in scan
capture, where the registers behind them must hold. The upstream delay line is gated stage by stage on its valid
bits, the realignment shifter, the clamp decision and the ``cls_data`` register on their loads, and ``rst`` is
ORed into every enable so that reset reaches gated flops while the MAC is idle.

Synthesis adds a gate for every enable that at least 16 flops share, because ASAP7 has no enable flop and the
hold loop of an enable register costs about two cells for each flop. These gates take ``test_scan_en`` as their
test enable as well. The registers listed below keep their hold multiplexers and stay on the ungated
part of the tree.

============================================  ==================================================================
Registers left ungated                        Reason
============================================  ==================================================================
Enable groups of fewer than 16 flops          The tree then has few gated branches
Flops whose reset wins over their enable      A gate would let the reset act only in cycles with the enable set
Registers within four logic levels of a port  Port budgets count from the mean clock arrival, and a gate adds a
                                              stage with a spread of its own
============================================  ==================================================================

The same synthesis keeps the register copies of the RTL (the ``*_copy`` registers and those marked keep) as flops
of their own, because each copy serves one slice or macro of a wide select. Every flop stores its register value,
with an inverter behind its ``QN``, so that the netlist matches the RTL from equal start states and a scan pattern
loads register values. The netlist of the flow is summed up below.

=============================  ==========================  ======
Figure                         Value                       Run
=============================  ==========================  ======
Logic cells                    88,296                      run 15
Flops                          28,167                      run 15
Inverters                      19,432                      run 15
Clock gates                    147, 15 of them RTL gates   run 15
Port registers left ungated    2,123                       run 15
=============================  ==========================  ======

Before the clock tree every gate is replaced by clones, each of which drives at most 16 of its registers within
40 um, and each clone takes the place of a leaf buffer of the tree (section 7.6). The clones are LVT ``ICGx1``,
``ICGx2``, ``ICGx4`` or ``ICGx5`` cells. Cell mapping and repair hold every ``ICG`` cell as don't-use, so only
the steps of the tree choose the size of a clone.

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

The realignment takes the first eight bytes of the next word of a decapsulated frame from the 12 delay line stages
behind the last one. A decapsulated word without ``eop`` that reaches the last stage with none of them valid
waits there, because the stage's clock gate holds it while idle cycles enter, and it moves on into the shifter in
the cycle in which the next word of its frame is in the capture register. The output slot is then free, since
the last stage takes no word during the wait. The frame decision loads when the frame's first word is due in the
first shifter stage, also when that word waits, because the walk result moves in step with the delay line.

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

Every flop is a scan flop, on one of 16 chains between ``test_scan_in[15:0]`` and ``test_scan_out[15:0]``, which
the RTL declares. After the floorplan the project's own odb script swaps each ``DFFHQNx<n>`` for the ``SDFHx<n>``
of the same threshold voltage and connects its scan enable to ``test_scan_en``, because the tool's scan
replacement crashes on ASAP7. The chains are then built in the two steps below.

===========  ===========================  =======================================================================
Step         Stage                        Work
===========  ===========================  =======================================================================
Stitch       After global placement       The flops are cut into 16 bands of equal count from south to north,
                                          one for each chain. Each chain runs east along the lower half of its
                                          band and back west along the upper half, so that both ends lie near
                                          its ports on the west edge.
Reorder      After the clock tree,        Each chain keeps its flops and its ends. The flops of one clock leaf
             before hold repair           net are brought together within it, because a shift path within one
                                          leaf needs no hold cell. Each group takes the place of its first flop
                                          on the chain, and within a group the nearest flop comes next.
===========  ===========================  =======================================================================

The stitch stops the flow if the chain lengths differ by more than 10%. No chain ends on the first stage of the
reset synchronizer. Every scan port has a port buffer beside its pin (section 7.4). In ``shift``
``test_scan_en`` is 1, so every clock gate is open (section 3.3). Hold repair after the tree
frees ``test_scan_en``, so that the shift paths are repaired with the functional ones.

The scan chain definitions are traced from the final layout and list every flop with its stored polarity, which is
the register value for every flop of the flow's netlist. The chains of the clock-gated netlist are given below.
The hold cells on scan inputs are those of run 22's candidate build A (not a release), classed by ``make hold-classes``
(section 8.1); the scan shift simulation row is from run 20, the build of release 1.2, whose chains hold the same
flops in a new order, from the scan reorder by first and nearest flop (run 18 record).

==============================================  ====================================================  ======
Figure                                          Value                                                 Run
==============================================  ====================================================  ======
Flops                                           28,167                                                run 15
Chain length                                    1,760 to 1,761 flops                                  run 15
One load at 100 MHz                             17.6 us                                               run 15
Clock leaf crossings on the chains              19,680 before the reorder, 2,948 after                run 15
Hold cells on scan inputs after the tree        584 ``HB4xp67`` (482 ``BUFx2`` in run 14, 718 in      run 22
                                                run 20)
Scan shift simulation of the final netlist      Pass, every chain (1,825 shift edges)                 run 20
==============================================  ====================================================  ======

7 Floorplan
===========

7.1 Outline
-----------

The core is a rectangle of 1.3 to 1 with its long edges north and south. Its area is the standard cell area,
counted with the scan flops that replace the synthesized flops, plus the macro area, divided by 0.52. The height
is a whole number of 2.16 um steps (eight rows and 45 M4 tracks), taken on whichever side of the exact height
brings the aspect nearer 1.3. The width is then rounded up to a step of 0.432 um, so the core is never smaller
than the rule asks. The core stands 2.16 um inside the die on every side. The clock-gated netlist of the flow
gives the outline below (run 15).

=========  ==========  ===========  ==========  ======
Outline    Width (um)  Height (um)  Area (um2)  Aspect
=========  ==========  ===========  ==========  ======
Core       276.48      211.68       58,525      1.306
Die        280.80      216.00       60,653      1.300
=========  ==========  ===========  ==========  ======

The netlist has 15,757 um2 of standard cells with the scan flops and 14,651 um2 of macros, so the core starts at
51.96% utilization (run 15).

The frozen netlist without synthesis clock gating (section 10) gave a core of 284.26 um by 220.32 um and a die of
288.58 um by 224.64 um (run 6). That die sets the outline limit of the sign-off goals, 64,826 um2, and the die of
run 15 lies 6.4% below it. Run 14 laid out a clock-gated netlist whose flops could store the inverse of their
register bit, on a core of 270.43 um by 211.68 um. Its height had been rounded up, which gave an aspect of 1.278,
outside the 1.3 +- 0.02 of the floorplan check. The height step is now chosen as above.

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

Macros keep a 2 um halo. The columns of four start under the north edge of the core, and their macros stand on a
47.52 um pitch, which is the macro height with both halos rounded up to the 2.16 um step. The floorplan script
rounds each position to the row and track grid. The macros stand at the positions below, in die coordinates
(run 15).

=============================  ==================  ==================
Macros                         x (um)              y (um)
=============================  ==================  ==================
Session table, west column     2.16 to 18.88       28.08 to 212.64
Session table, east column     33.26 to 49.98      28.08 to 212.64
Elastic buffer, west column    54.00 to 87.25      19.44 to 118.08
Elastic buffer, east column    119.66 to 152.91    19.44 to 118.08
Clamp table                    261.79 to 278.51    28.08 to 212.64
=============================  ==================  ==================

The lookup channel is 14.38 um wide and the buffer channel 32.41 um. The session and clamp columns take
184.56 um of the 211.68 um core height and leave about 24 um of rows south of their halos. The buffer block is
98.91 um wide and 98.64 um tall, and it keeps 17.28 um clear of the south edge of the core for the ``mtx_*`` and
``mrx_*`` registers. It reaches 12.5 um east of the centre line of the core, under the west end of the ``mrx_*``
pins.

7.3 Channels and placement of logic
-----------------------------------

The lookup channel between the session columns holds the lookup address registers, the read select and the
session comparators. The buffer channel holds the buffer's test multiplexers, comparators and hold cells. Its
holding register, write select and sideband array lie north of the block. The downstream parse, fragmenter and
shifter fill the lane between the session columns and the north pins, above the buffer. The upstream delay line
runs from the ``mrx_*`` registers in the south to the ``cls_*`` registers in the north, and the scanner lies
beside the clamp column. The bus registers are fixed in a band of rows under their pins during global placement
and freed again for legalization and repair. No placement blockage is set, and global route of run 15 left no
overflow.

7.4 Pins
--------

No pin stands over a macro column. The ``tm_*`` and ``mtx_*`` pins run from the halo of the session columns to the
centre line of the core, and the ``cls_*`` and ``mrx_*`` pins from that line to the halo of the clamp column. The
pins of each bus stand at an even pitch in bit order and alternate between M5 and M7, starting on M5 at the west
end. The ranges are given below (floorplan of the release flow).

==============================  =====  =================  =====  ========
Group                           Edge   x (um)             Pins   Layers
==============================  =====  =================  =====  ========
``tm_*``                        north  51.98 to 140.40    535    M5, M7
``cls_*``                       north  140.40 to 259.79   525    M5, M7
``mtx_*``                       south  51.98 to 140.40    525    M5, M7
``mrx_*``                       south  140.40 to 259.79   522    M5, M7
``test_*``, ``clk``, ``rst_n``  west   whole core height  39     M6, M4
==============================  =====  =================  =====  ========

The west pins stand 5.43 um apart over the core height. The two ports of each scan chain stand together, chains 0
to 7 south of the middle and 8 to 15 north of it, and the mode, BIST, clock and reset pins take the middle of the
edge. A west pin takes M6 where a session macro or its halo lies behind the edge and M4 elsewhere. On the
floorplan of the release flow that puts five pins on M4, the four southernmost and ``test_scan_out[11]``, which
falls in the 1.52 um gap between the halos of two session macros.

Every port but ``clk`` has a buffer of its own beside its pin, a ``BUFx2`` on an input and a ``BUFx4`` on an
output, 2,145 in all. The net between the pin and the buffer is held, so repair keeps the buffer at the pin and
puts any buffer of its own behind it. The floorplan check holds every ``tm_*``, ``cls_*``, ``mtx_*`` and
``mrx_*`` register within 15 um of its pin. The floorplan script places pins and macros by query, by port name
and macro group.

7.5 Power grid
--------------

Signals use M1 to M7, and M8 and M9 carry power. The grid is listed below. Each pitch is that of one rail, and
each layer carries one ``VDD`` and one ``VSS`` wire in every pitch.

=====  ==========  ==========  ======================================================================
Layer  Width (um)  Pitch (um)  Role
=====  ==========  ==========  ======================================================================
M1     0.018       0.54        Rails along the cell rows
M2     0.018       0.54        Rails over the M1 rails, joined to them by one V1 cut every 0.54 um
M5     0.12        2.7         Straps over the core and across every macro, down to its M4 pins
                               (5.4 um up to release 1.2)
M6     0.288       5.4         Straps
M7     0.544       10.8        Straps
M8     1.6         5.4         Mesh
M9     1.6         5.4         Mesh, and the supply pins of the block
=====  ==========  ==========  ======================================================================

The M8 and M9 straps repeat every 5.4 um over the whole core. Wide M8 and M9 wires need 1.0 um of spacing, so a
5.4 um pitch allows straps of at most 1.7 um. The plan had closer straps over the buffer block alone. The grid of
run 13 had M8 and M9 straps every 10.8 um, and no second pair over the buffer although its script asked for one
(run 14). Its drop reached 2.40% on ``VDD`` at the clamp column and 2.92% on ``VSS`` beside the buffer memories,
where the nearest pads caught one M9 strap each (run 13). The 5.4 um pitch puts two or three straps of each rail
under every pad and halves the mesh resistance. On the layout of run 13 it lowered the drop to 1.53% on ``VDD``
and 1.73% on ``VSS`` (run 14).

From commit 8b82198 the M5 straps of each net repeat every 2.7 um. Release 1.2's worst static drop lay at the
west end of rows beside ``u_buffer_ram_2``, under a cluster of clock buffers, where the nearest M5 straps miss the
rails by 0.14 um and the rails ran 5.1 um to the next pair. With the grid rebuilt on run 20's layout, straps every
2.7 um gave 1.18% on ``VDD`` and 0.84% on ``VSS`` against 1.70% and 1.69% (runs/r21_hold_grid.rst, section 2); the
sign-off run of run 22's candidate build A, a full layout built with them, read 1.18% and 0.85%. That layout is
not a release: its own clock tree check failed (section 7.6).

The M1 and M2 rails meet through one V1 cut every 0.54 um. Up to release 1.1 they met through a cut every 54 nm,
the pitch's default, which made 4.1 million V1 cuts: nine tenths of the V1 shapes that the detailed router loads,
of which every router worker holds a copy until its batch of workers ends. With the sparser cuts the router's
peak fell from 41.3 to 43.1 GB to 32.0 GB, and the static drop rose from 1.59% to 1.70% on ``VDD`` and from 1.40%
to 1.69% on ``VSS`` (run 20).

The block is fed from flip-chip bumps on a 50 um grid for each rail, with the ``VSS`` grid offset by half a
pitch in both directions. Each bump is a 16 um square pad and is given to sign-off as three points on every M9
strap of its rail that runs under the pad. The feed points are written from the grid of the release floorplan.
The macros draw 40 mW (2 mW for each ``fakeram_256x64`` and 4 mW for each ``fakeram7_64x256``). The buffer block
carries 16 mW on about 9,760 um2, about 1.64 W/mm2 against 0.68 W/mm2 for all the macros over the core of
section 7.1. The static drop limit is 2% on each rail. The figures of the gated netlist are given below, from
sign-off's ``ir`` and ``power`` checks on the final layouts of run 24 (the signed-off layout of the repaired RTL)
and of earlier runs. They rest on the assumed macro power and are estimates.

===========================  ==========================================================================================
Figure                       Value
===========================  ==========================================================================================
Static drop, ``VDD``         1.18% (run 24, at ``u_session_ram_0`` in the north-west); 1.70% (run 20); 1.59% in runs 17 and 19
Static drop, ``VSS``         0.87% (run 24, at a clock buffer in the south-west); 1.69% (run 20); 1.40% in runs 17 and 19
Power                        200.0 mW (run 24); 200.8 mW (runs 19 and 20); 202.7 mW in run 17
===========================  ==========================================================================================

7.6 Clock tree
--------------

The clock enters near the middle of the west edge. A ``BUFx16f`` beside the pin drives the wire into the block,
because the outside driver alone gave 63.1 ps of slew at the first tree buffer (run 7). The tree is built for low
skew at the port registers, because port budgets count from the mean arrival. Skew also sets the hold repair of
the whole block, since the upstream delay line and every scan chain are flop-to-flop paths with no logic. The
tree is built in the steps below. Slews and arrivals in these steps are read at SS on the placement estimate.

=============  =================================================================================================
Step           Work
=============  =================================================================================================
Macros off     The 16 macro clock pins are taken off the clock net.
Clones         Each clock gate is replaced by clones, one for each group of at most 16 of its registers within
               40 um, placed at the centre of its group. A clone takes ``ICGx1`` for up to 3 registers,
               ``ICGx2`` for up to 8 and ``ICGx4`` above, so that its delay follows that of a ``BUFx8`` leaf
               buffer. The clones stay off the clock, and their registers stay on the root net.
Tree           The tree builder takes the clock from the west pin to a ``BUFx16f`` root at the core centre and
               builds an H-tree over every register, with ``BUFx4`` to ``BUFx12f`` buffers, clusters of up to
               20 registers within 40 um, and repeaters every 40 um.
Clones hung    Each clone is driven from the input net of the leaf buffer that clocks most of its registers and
               takes its registers over. Leaf buffers left without load are removed.
Macro leaves   Each macro gets a ``BUFx12f`` of its own beside its pin edge. It is driven from the ungated net
               above the leaf buffers whose driver lies nearest the pin, so that the macro sees the arrival of
               the leaf level.
Clone size     A clone whose registers see more than 52 ps of slew takes the next larger cell, up to
               ``ICGx5``, in up to three rounds.
Slew splits    A net that drives buffers or clones and whose slowest load sees more than 52 ps is split, and so
               is every other such net at its depth of the tree, so that every path gets the same extra stage.
               The loads of a split net are divided into two groups with a ``BUFx12f`` each, and a single load
               gets a ``BUFx16f`` repeater. This runs for up to four rounds. A net that clocks registers keeps
               them. Where its loads over 52 ps are all buffers or clones, a twin of its driver (the same cell
               on the same input nets) takes those loads and is placed halfway along the wire to them, so that
               they keep their depth in the tree. Otherwise the net stays as built.
Leaf merge     The registers of a leaf net with at most three of them move to the nearest leaf net within
               40 um of the same clock gate's clones (or, for an ungated leaf buffer, of the ungated leaf
               buffers) that drives fewer than 18 and whose own farthest register lies at least as far from its
               cell, and a leaf cell left without load goes, with each buffer above it that then drives nothing.
               Leaves with a ``tm_*`` input register stay as built.
Leaf slew      A leaf cell whose registers see more than 52 ps after the merge takes the next size, up to
               ``BUFx16f`` or ``ICGx5``, in up to three rounds. A leaf cell already at its largest size gets a
               twin on the same input nets, which takes the farther of two groups of its registers.
Leaf balance   A net one level above the leaf buffers and clones whose registers' mean arrival lies more than
               13 ps ahead of the 98th percentile of those means gets a ``BUFx12f`` at its head, in up to three
               rounds. Nets that clock a register of a ``tm_*`` input are left as built, because the hold check
               of those inputs takes the register's clock late against the reference pin's early.
Leaf speed-up  A leaf cell whose registers' mean arrival lies more than 8 ps after the median leaf takes the
               next size, up to ``BUFx16f`` or ``ICGx5``, in up to three rounds.
=============  =================================================================================================

Leaf merge, leaf slew and leaf speed-up are the leaf trim (``CLOCK_LEAF_TRIM``). The reach rule of the merge and
the leaf slew step came after run 22's candidate build A, whose merge put 18 registers on a clone that it did
not size again (61.2 ps extracted) and on a buffer leaf whose merged registers lay 42 um out (64.2 ps extracted,
40.3 ps on the tree stage's estimate); on that build's placement the changed merge moves 121 registers instead of
370. Routed and extracted in a trial, the changed tree spread 44.9 ps outside the capture group at SS (build A:
50.6 ps), and an ``ICGx5`` clone of 16 registers, already at its largest size and over the 52 ps target at the
tree stage, read 61.7 ps at nine pins (runs/r22_release.rst, section 9). On candidate build A of run 21, the
earliest registers of the extracted final layout sat on leaves of one to seven registers, whose light load makes
the leaf cell fast, and the latest on clock gate clones of 16 registers. Two further steps were tried and left
out (run 22): a delay buffer in front of each leaf more than 10 ps early, in the clock tree stage, widened the
estimated spread outside the capture group from 39.6 to 47.3 ps, because one buffer moved a leaf by more than its
lead; the same trim again on the global route's estimate (sizes for late leaves, a delay buffer for leaves more
than 20 ps early) widened that estimate's spread from 42.9 to 48.5 ps, because a larger leaf cell loads the net
that also drives its siblings.

The capture group: the registers on the clock leaf nets of the registers behind the ``tm_*`` input pins are
clocked ahead of the rest on purpose, because those leaves and the branches above them keep the arrival that the
tree builder gives them (the leaf balance above, and section 8.3). The project's clock tree report measures their
spread and that of every other register apart (``capture_skew_ps`` and ``rest_skew_ps``); the aim of 35 ps at SS
on the extracted final layout applies to the rest.

The clones are kept off the clock while the tree is built, because the tree builder took clock gates for the sinks
of a tree of their own, and the gated registers then arrived in steps of about 18 ps (run 12). The 52 ps target
leaves 8 ps for the routed wires under the limit of 60 ps at every pin of the tree (buffers, gates, macro and
register clock pins), at every corner and mode. Clock wires are estimated on M5, because the tree is routed on M4
and M5. The scan chains are then reordered by clock leaf (section 6), and slew, setup and hold are repaired, hold
at FF with 5 ps beyond the uncertainty. The project's own script measures the slew at every pin of the tree, the
insertion delay and the skew on the final layout in every mode and corner.

The plan aims at about 30 ps of skew at SS on extracted wires. The tree of the clock-gated netlist gave the
figures below, on extracted wires from the clock tree report of run 20 (the build of release 1.2, the same
figures as run 19's), and on the placement estimate from runs 14 and 15.
The range over all registers is above that aim. Clock balance leaves the branches of the ``tm_*`` capture
registers ahead of the mean (run 18 record), which widens it by construction; how much each register group adds
was not traced. The arrival of
gated against ungated registers was not reported apart.

=========================================  ===============================  ==================  ======
Figure                                     Value                            Wires               Run
=========================================  ===============================  ==================  ======
Mean register arrival, SS                  416.6 ps                         Placement estimate  run 14
Mean register arrival, SS                  392.5 ps                         Extracted           run 20
Spread, 1st to 99th percentile, SS         22.2 ps                          Placement estimate  run 14
Hold cells added at the tree               9,070                            Placement estimate  run 15
Register latency, SS                       357.5 to 419.6 ps (62.1 ps)      Extracted           run 20
Register latency, FF                       225.7 to 266.6 ps (40.8 ps)      Extracted           run 20
Spread at the port registers, SS           54.9 ps                          Extracted           run 20
Worst slew at a pin of the tree, SS        56.9 ps, no pin over 60 ps       Extracted           run 20
Register latency, SS                       352.6 to 414.1 ps (61.6 ps)      Extracted           run 22 (A)
Spread outside the capture group, SS       50.6 ps (capture group 16.7 ps)  Extracted           run 22 (A)
Register spread, FF                        41.5 ps (rest 36.6 ps)           Extracted           run 22 (A)
Worst slew at a pin of the tree, SS        64.2 ps, 20 pins over 60 ps      Extracted           run 22 (A)
Hold cells added at the tree               3,902                            Placement estimate  run 22 (A)
Mean register arrival, SS                  391.9 ps                         Extracted           run 24
Register latency, SS                       358.1 to 422.7 ps (64.6 ps)      Extracted           run 24
Spread outside the capture group, SS       60.6 ps (capture group 18.7 ps)  Extracted           run 24
Register latency, FF                       226.5 to 265.9 ps (39.4 ps)      Extracted           run 24
Spread at the port registers, SS           51.9 ps                          Extracted           run 24
Worst slew at a pin of the tree, SS        55.7 ps, no pin over 60 ps       Extracted           run 24
=========================================  ===============================  ==================  ======

Run 22 (A) is a candidate build of commit 95ec61d, not a release: its own clock tree check failed on the clock
slew above. Run 24 is the signed-off layout of the repaired RTL and tree (commit 558dc18), not a release.

8 Budgets
=========

The figures below are planned or derived, and each figure of the design as built names the run or floorplan that
gave it.

8.1 Cells
---------

The planned size of each unit after synthesis is given below. ``OPTION_WINDOW_BYTES``, from 24 to 40, is the
sizing parameter. The upstream latency bounds it first (section 8.5), and within that bound it was set against
the requirements' estimate of 50,000 cells. The delay line has 16 stages for ``L_UP`` = 16, and the transmit skid
holds four words (section 8.7).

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

The first synthesis came out far above the table, and the window was set to 24 bytes, its smallest value, which
comes nearest that estimate. A SYN whose MSS option starts past 24 option bytes goes to the exception path. The
table assumed about one cell for each flop, but the design has about 28,000 flops, ASAP7 has no enable flop, and
its scan flop has only an inverted output. The frozen RTL gave 110,210 logic cells without synthesis clock gating
and 73,488 with it (run 11). The planned size was therefore corrected to 75,000 logic cells after synthesis, with
synthesis clock gating, and the ceiling in the sign-off limits is twice that figure. The table above is kept as
the first estimate by unit.

The netlist of the flow has 88,296 logic cells (run 15), 18% above the corrected size and well inside the
ceiling of 150,000. The steps from the trial netlist of run 11 are given below. Logic cells are counted without
buffers and ties.

==================================================================  ===========  ======
Netlist                                                             Logic cells  Run
==================================================================  ===========  ======
Clock gating, register copies merged                                73,488       run 11
Copies kept, port registers ungated, either flop polarity           74,919       run 14
Every flop stores its register value                                88,296       run 15
==================================================================  ===========  ======

A flop that stores the inverse of its register bit needs no inverter behind its ``QN``, and the choice saved
13,377 cells. The final netlist of that choice did not match the RTL from equal start states in sign-off's rtl
check, so every flop now stores its register value (run 14).

Layout adds cells that synthesis does not count. The plan budgeted about 16,000 cells and 1,100 um2 for them. The
1,944 macro inputs need 50 ps of hold at every corner and could take up to five delay cells each (up to 9,700),
scan shift hold repair was taken at about one cell for every four flops (about 5,000), and the clock tree at about
1,200 buffers. Run 15 grew from 94,062 synthesized cells to 108,776 after the clock tree, about 14,700 cells,
with 9,070 hold cells at the tree. The hold cells of release 1.2 (run 20, 8,859 at the tree, all ``BUFx2``) are
classed below by the first endpoint behind them (``make hold-classes``, runs/r21_hold_grid.rst, section 1), beside
run 14 and the plan, beside the delay-cell repair of commit 8b82198 (run 21, build A, not a release), and beside
run 22's candidate build A (not a release), which adds the leaf trim of section 7.6 (runs/r22_release.rst,
section 6).

===============================================  ===============  ======  ======  ===========  ======
Hold cells                                       Plan             Run 14  Run 20  Run 21 (A)   Run 22
===============================================  ===============  ======  ======  ===========  ======
Macro inputs                                     up to 9,700      576     1,462   1,726        1,723
Scan shift (``SI`` pins)                         about 5,000      482     718     615          584
Upstream delay line                              not budgeted     2,948   2,092   764          752
Register inputs, input port paths included       not budgeted     3,526   1,725   822          808
Through logic                                    not budgeted     1,779   2,862   49           35
Total                                            about 14,700     9,311   8,859   3,976        3,902
===============================================  ===============  ======  ======  ===========  ======

In run 20, 2,786 of the cells in front of logic stood before the test multiplexers of the macro inputs, so the
macros' 50 ps of hold called for 4,324 cells, and 78% of the cells sit on paths whose launch and capture clock
paths part at H-tree levels 0 to 4. From run 21 the flow gives each macro input with a hold miss one ``HB4xp67``
delay cell at its pin and repairs the rest with ``HB4xp67`` cells (one per path). In run 22 the macros still take
the most cells (1,723, now at their pins), 73% sit on paths that part at H-tree levels 0 to 4, and level 1 takes
the most (965, 628 of them on the delay line); the mean skew of each large class lies within 3.4 ps of run 20's,
so the cells fell with the delay cells, not with a tree that parts later.

The rest of the growth is the port buffers (2,145 in run 15), the clock tree with its clones, and the buffers of
electrical and setup repair.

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

The plan took about 0.18 um2 a cell, so that the synthesized logic would take about 9,400 um2, and the scan swap
from ``DFFHQNx1`` (0.29 um2) to ``SDFHx1`` (0.36 um2) about 1,460 um2 more at 20,000 flops. The core was then
(9,400 + 1,460 + 14,651) / 0.52, about 49,060 um2, and layout growth of 1,100 um2 would raise utilization from 52%
to about 54%. The design as built is compared with these figures below.

================================================  ==============  ==========================  ======
Figure                                            Plan            As built                    Run
================================================  ==============  ==========================  ======
Standard cells after synthesis (um2)              about 9,400     13,704                      run 15
Standard cells with the scan flops (um2)          about 10,860    15,757                      run 15
Core (um2)                                        about 49,060    58,525                      run 15
Starting utilization                              52%             51.96%                      run 15
Standard cells at global route (um2)              n/a             17,908                      run 20
Utilization in layout                             about 54%       52.56% at placement,        run 15
                                                                  56.08% at global route
================================================  ==============  ==========================  ======

The layout figures stand on the core of section 7.1. Their cell areas leave out the taps (about 190 um2), which
the utilization in layout counts. The plan expected the downstream lane north of the buffer to be the densest
part of the core (section 9).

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

The north edge carries 1,060 pins in the 207.8 um between the halos of the macro columns. M5 has a 48 nm pitch
and M7 64 nm, and the pins of each bus alternate between them, so the pins on one layer stand two pin pitches
apart. On the floorplan of the release flow the ``tm_*`` pins take 6.1 pins per um in 88.4 um, and their pins on
one layer stand 0.33 um apart, 6.9 M5 tracks or 5.2 M7 tracks. The ``cls_*`` pins take 4.4 pins per um in
119.4 um, and their pins on one layer stand 0.45 um apart, 9.5 M5 tracks or 7.1 M7 tracks. The south edge has
the same ranges for ``mtx_*`` (525 pins) and ``mrx_*`` (522 pins).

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
words, far more than the 12 cycles a new word takes to reach the buffer. With ``mtx_ready`` high and packets
always waiting on ``tm_*``, the output rates below were measured by the bench test ``+test=throughput`` (run 25),
over its 192 points of packet size (57 to 9,000 bytes) and MRU (68 to 16,379) and 35 more points at MRUs of 68,
108, 112, 196 and 212. Every point lies above the 400GbE frame rate of its own frames, counted with 20 bytes of
preamble and gap.

=====================================================  =================  =====================================
Stream                                                 Words per cycle    Lowest ratio to the 400GbE rate
=====================================================  =================  =====================================
Packets that keep their word count                     1.000              1.116 (65-byte packets, 73-byte frames)
Packets that gain a word at encapsulation              0.875 to 1.000     1.020 (57-byte packets, 65-byte frames)
Fragmented packets                                     0.800 to 1.000     1.052 (129-byte packets at MRU 68 to 112)
=====================================================  =================  =====================================

The lowest rate, 0.800 words per cycle, is reached by fragmented streams. A 129-byte packet at an MRU of 68 to
112 leaves as two frames of four words in all, in five cycles, and a 1,068-byte packet at MRU 196 as six frames of
four words each, in 30 cycles. Streams that are not fragmented leave at 0.875 words per cycle or more, the lowest
being 380-byte packets (six words to seven).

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
Without synthesis clock gating the frozen RTL synthesizes to 118,585 cells (8,374 of them buffers, 110,210 logic
cells) with 27,865 flops (run 6). Its outline set the outline limit of section 7.1. The last change before freeze
reset ``cls_sop`` and ``cls_eop`` and held them low in idle cycles, after the four-state simulation found them
unknown after reset. Coverage of lines and branches is part of the checks run on every landing.

One RTL change followed the freeze. It is given below.

==========  ======================================================================================================
Item        Change
==========  ======================================================================================================
Commit      04286e2
RTL         ``test_bist_start`` starts a run on a rising edge (sampled low, then high) in place of its level. The
            pin reads as high through reset, so a pin held high across reset or past the end of a run starts
            nothing until it has been seen low.
Reason      The interface specification asks for a rising edge (section 7.3), and the bench case
            ``bist_pin_held``, which holds the pin high for 8,000 cycles, gave three runs on the level.
Test        ``bist_pin_held`` gives one run (run 14).
==========  ======================================================================================================

The synthesis of the flow changed after the freeze. Synthesis clock gating is the default (section 3.3), and the
synthesis without it stays available to the flow. The gated synthesis keeps the register copies of the RTL,
leaves the port registers ungated and has every flop store its register value. Its netlist has 88,296 logic cells
and 28,167 flops with 147 clock gates (run 15), and it gives the outline of section 7.1.
