==========================================
Chilaw-MTU interface specification
==========================================

1 Overview
==========

``chilaw_mtu`` adapts the traffic of one 400GbE subscriber port to PPPoE sessions. Downstream packets from
the traffic manager (``tm_*``) are encapsulated, fragmented where needed, and sent to the MAC (``mtx_*``).
Upstream frames from the MAC (``mrx_*``) are decapsulated, their TCP MSS option is clamped, and they are
passed to the classifier (``cls_*``). Configuration packets arrive on ``tm_*`` and are answered on ``cls_*``.
Every port but ``rst_n`` is synchronous to the rising edge of ``clk`` (833 ps). This document gives everything that is
visible at the ports, and is the reference for the testbench and the reference model.

2 Ports
=======

The ports are listed below by interface.

============================  ====  ======  =====================================================
Port                          Dir   Width   Meaning
============================  ====  ======  =====================================================
``clk``                       in    1       Core clock, 1.2 GHz
``rst_n``                     in    1       Asynchronous reset, active low (section 8)
``tm_valid``                  in    1       Downstream word valid
``tm_ready``                  out   1       Downstream word accepted (registered)
``tm_sop``                    in    1       First word of a packet
``tm_eop``                    in    1       Last word of a packet
``tm_empty``                  in    6       Unused bytes of the last word, 0 on other words
``tm_data``                   in    512     Packet bytes, byte 0 in bits 511:504
``tm_session``                in    12      Session index, valid with ``tm_sop``
``tm_config``                 in    1       Configuration packet, valid with ``tm_sop``
``mtx_valid``                 out   1       Transmit word valid
``mtx_ready``                 in    1       Transmit word accepted by the MAC
``mtx_sop``                   out   1       First word of a frame
``mtx_eop``                   out   1       Last word of a frame
``mtx_empty``                 out   6       Unused bytes of the last word
``mtx_data``                  out   512     Frame bytes
``mtx_tag``                   out   3       Transmit tag (section 5.4), same on every word
``mrx_valid``                 in    1       Receive word valid
``mrx_ready``                 out   1       Low only around reset (section 8)
``mrx_sop``                   in    1       First word of a frame
``mrx_eop``                   in    1       Last word of a frame
``mrx_empty``                 in    6       Unused bytes of the last word
``mrx_data``                  in    512     Frame bytes
``cls_valid``                 out   1       Classifier word valid
``cls_ready``                 in    1       Held high by the classifier
``cls_sop``                   out   1       First word of a frame
``cls_eop``                   out   1       Last word of a frame
``cls_empty``                 out   6       Unused bytes of the last word
``cls_data``                  out   512     Frame bytes
``cls_tag``                   out   3       Classifier tag (section 6.5), same on every word
``test_mode``                 in    1       Test mode: 0 in functional operation
``test_scan_en``              in    1       Scan shift enable
``test_scan_in``              in    16      Scan chain inputs
``test_scan_out``             out   16      Scan chain outputs
``test_bist_start``           in    1       Memory BIST start on a rising edge
``test_bist_done``            out   1       Memory BIST finished
``test_bist_fail``            out   1       Memory BIST found a fault
============================  ====  ======  =====================================================

3 Bus rules
===========

Every bus moves one 64-byte word per cycle. A word is transferred on a rising edge of ``clk`` at which
valid and ready are both high. Byte 0 of a packet is bits 511:504 of its first word, and byte ``i`` of a
word is bits ``511-8i`` down to ``504-8i``. A packet starts at byte 0 of a word with ``sop`` set, and its
last word carries ``eop`` and ``empty``, the number of unused bytes at the end of that word (0 to 63).
``sop`` and ``eop`` may be set on one word. ``empty`` is 0 on every word without ``eop``. Frames carry no
FCS and no VLAN tag. Unused bytes of a last word are don't-care on inputs, and are driven as 0 on outputs.

A sender may insert idle cycles (valid low) between and inside packets. A sender holds its word, sideband
and data stable while valid is high and ready is low. ``tm_ready`` and ``mtx_valid`` are driven from
registers. From the fourth rising edge of reset on, the valid, ready, ``sop`` and ``eop`` outputs of the
block are never unknown, whether or not a word is offered, and ``cls_sop`` and ``cls_eop`` are low in idle
cycles. Data, ``empty`` and tag outputs are defined only while their valid is high.

The MAC receive side does not wait for ``mrx_ready``. The classifier must hold ``cls_ready`` high. A
``cls_*`` word presented while ``cls_ready`` is low is lost and counted in the upstream drop counter
(section 7.4).

4 Session tables
================

4.1 Session entry
-----------------

The session table holds 4,096 entries of 32 bits, addressed by the 12-bit session index.

=======  ==============  =========================================================
Bits     Field           Meaning
=======  ==============  =========================================================
31:16    ``session_id``  PPPoE session ID written into encapsulated frames
15:2     ``mru``         Maximum receive unit in bytes (IP packet length)
1        ``valid``       Entry in use
0        ``frag_en``     IPv4 fragmentation allowed
=======  ==============  =========================================================

4.2 Clamp entry
---------------

The clamp table holds 4,096 entries of 16 bits, addressed by bits 11:0 of the PPPoE session ID of an
upstream frame.

=======  ==============  =========================================================
Bits     Field           Meaning
=======  ==============  =========================================================
15       ``clamp_en``    MSS clamping enabled
14:0     ``mss``         Largest MSS value allowed in a SYN
=======  ==============  =========================================================

Both tables hold unknown values after power-up and all zeros after a memory BIST run. Traffic of a session
must follow a write of its entries.

5 Downstream
============

5.1 Classification
------------------

Every packet with ``tm_config`` low on its first word is a data packet. Its session entry is read with
``tm_session``, and the first word is classified. The first rule that applies in the table below decides
the result. ``L`` is the IP length: the IPv4 total length (bytes 16 and 17), or the IPv6 payload length
(bytes 18 and 19) plus 40. The MRU is that of the entry.

====  ===================================================================  =========================  =========
Rule  Condition                                                            Result                     Tag
====  ===================================================================  =========================  =========
1     Entry ``valid`` is 0                                                 unchanged                  4
2     Ethertype (bytes 12 and 13) is neither 0x0800 nor 0x86DD, or the     unchanged                  3
      packet is shorter than 14 bytes
3     IPv4 with version not 4, IHL below 5, or packet shorter than         unchanged                  5
      34 bytes. IPv6 with version not 6, or packet shorter than 54 bytes
4     ``L`` at most the MRU                                                encapsulated               0
5     IPv6                                                                 unchanged                  2
6     IPv4 with DF set, IHL above 5, ``frag_en`` 0, or MRU below 68        unchanged                  1
7     Any other IPv4 packet                                                fragmented                 0
====  ===================================================================  =========================  =========

A packet shorter than 14 bytes has no Ethertype, whatever its unused bytes hold. A packet shorter than its IP
length, or one whose words do not start with ``sop``, is outside this specification. The engine keeps framing on such input but its content is not specified.

5.2 Encapsulation
-----------------

An encapsulated frame is the input frame with eight bytes inserted after the source address, and the
Ethertype replaced.

=======  ============================================================================
Bytes    Content
=======  ============================================================================
0-11     Destination and source address of the input
12-13    0x8864
14       0x11 (version 1, type 1)
15       0x00 (session data)
16-17    ``session_id`` of the entry
18-19    PPPoE length: IPv4 total length plus 2, or IPv6 payload length plus 42
20-21    PPP protocol: 0x0021 for IPv4, 0x0057 for IPv6
22-      Input bytes from byte 14 to the end of the input frame
=======  ============================================================================

The frame is eight bytes longer than the input, including any bytes that the input carries after its IP
length. A frame shorter than 60 bytes is not padded, because the MAC pads it.

5.3 Fragmentation
-----------------

A fragmented IPv4 packet leaves as a sequence of frames, each encapsulated as in section 5.2 and carrying
a 20-byte IPv4 header and a part of the original payload (the bytes after the original 20-byte header, up
to the total length). Every fragment but the last carries ``F`` = floor((MRU - 20) / 8) * 8 payload bytes
in order, and the last carries the rest. Bytes of the input frame after the total length are dropped.

Each fragment header is the original header with these fields changed:

===================  ===============================================================================
Field                Value
===================  ===============================================================================
Total length         20 plus the fragment's payload length
Flags                DF 0. MF 1 on every fragment but the last, which keeps the original MF
Fragment offset      The original offset plus the fragment's payload position divided by 8
Header checksum      Recomputed over the new header (one's complement of the one's complement sum)
===================  ===============================================================================

Identification, TTL, protocol and the addresses are kept. The PPPoE length of each fragment is its total
length plus 2. Every fragment carries tag 0.

5.4 Transmit tags
-----------------

``mtx_tag`` is the same on every word of a frame.

===  ===============================================================================
Tag  Meaning
===  ===============================================================================
0    Encapsulated frame or fragment
1    IPv4 larger than the MRU that may not be fragmented, left unchanged
2    IPv6 larger than the MRU, left unchanged
3    Not IPv4 or IPv6, left unchanged
4    Session entry not valid, left unchanged
5    Malformed IP header, left unchanged
7    Closing word of a frame cut by a memory BIST start from the pin (section 7.3)
===  ===============================================================================

5.5 Order and throughput
------------------------

Frames leave in the order in which their packets arrived. The upstream path takes one word in every cycle.
Downstream, with ``mtx_ready`` high, a stream of 65-byte packets, two words each, leaves as 73-byte frames at
one word per cycle, one packet every two cycles (600 packets per microsecond). Encapsulated streams whose
frames gain a word leave at no less than 0.875 words per cycle, and fragmented streams at no less than 0.800,
above the 400GbE rate of their frames. ``tm_ready`` is low while the elastic buffer lacks room for the largest
expansion of the words already accepted, so the buffer never overflows whatever ``mtx_ready`` does.
``tm_ready`` also falls while a response waits (section 7.2).

6 Upstream
==========

6.1 Latency
-----------

Every ``mrx_*`` word that belongs to a frame leaves on ``cls_*`` ``L_UP`` = 16 cycles after it was
accepted, so the order and spacing of the MAC stream are kept. A decapsulated frame is eight bytes shorter
than its input, so each of its output words but the last carries the first eight bytes of the next input
word, and its output can have one word fewer. The slot of the dropped last word carries no word of the
frame (a response may use it).

A decapsulated word without ``eop`` whose next word is accepted 13 or more cycles after it cannot leave
before that word has arrived. It leaves 4 cycles after the next word was accepted, so in general at the later
of 16 cycles after its own acceptance and 4 cycles after that of the next word. The next word and the words
after it keep the latency of 16 cycles. Words that arrive outside a frame (before the first ``sop`` after
reset) are dropped. The upstream input never stalls.

6.2 Classification
------------------

===============================================================================  ==================  ===
Input frame                                                                      Result              Tag
===============================================================================  ==================  ===
Ethertype 0x8864, bytes 14 and 15 equal 0x11 and 0x00, PPP protocol 0x0021       decapsulated        0
or 0x0057, at least 22 bytes long
Ethertype 0x8864, any other header or protocol                                   unchanged           3
Ethertype 0x8863                                                                 unchanged           2
Any other Ethertype                                                              unchanged           4
===============================================================================  ==================  ===

A frame shorter than 14 bytes has no Ethertype and takes the last row of the table, whatever its unused bytes
hold. A decapsulated frame is the input with bytes 12 to 21 replaced by the Ethertype 0x0800 (PPP protocol
0x0021) or 0x86DD (0x0057), so that it is eight bytes shorter. Decapsulated frames that are TCP SYNs are
then checked and clamped as below, and can change to tag 1. While memory BIST runs, decapsulated frames
are neither checked nor clamped and carry tag 5.

6.3 MSS clamp
-------------

Byte positions in this section are those of the decapsulated frame. A decapsulated frame is a candidate
when either of these holds:

* IPv4, protocol 6 (byte 23), fragment offset 0. The TCP header starts at byte ``14 + 4 * IHL``.
* IPv6 with next header 6 (byte 20). The TCP header starts at byte 54.

An IPv6 frame whose next header is 0, 43, 44, 50, 51, 60, 135, 139, 140, 253 or 254 leaves with tag 1.
An IPv4 frame with a nonzero fragment offset, or any other next header or protocol, is not a candidate.

A candidate is a SYN when bit 1 of TCP header byte 13 is set. Other candidates pass with tag 0. A SYN
whose frame ends before byte 20 of its TCP header, or whose data offset (high nibble of byte 12) is below 5,
leaves with tag 1. The options of a SYN are the ``optlen`` = 4 * data offset - 20 bytes after the 20-byte
TCP header, and ``avail`` is the number of them before the end of the frame.

The options are walked from position 0 with the rules below, where ``W`` = 24 is the scan window.

* Kind 0 (end of list) ends the walk. Kind 1 (no operation) takes one byte.
* Every other kind takes the length in its second byte. The option is malformed if its second byte lies
  at or beyond ``min(optlen, avail)``, if its length is below 2, or if it ends beyond ``min(optlen, avail)``.
* An option of kind 2 and length 4 is an MSS option. The first one found is the one that is clamped.
* An option that starts at position ``W`` or later is not examined, and the walk ends there. An option
  that starts before ``W`` is examined whole, even where its length byte or its end lies beyond ``W``.

The outcome of the walk is decided in this order:

1. A malformed option among those examined: tag 1, frame unchanged.
2. An MSS option found: clamped as below, tag 0.
3. The walk stopped at a position of ``W`` or more that is below ``min(optlen, avail)``, so that options
   may lie past the window: tag 1, frame unchanged.
4. Otherwise: tag 0, frame unchanged.

The MSS option is clamped when ``clamp_en`` is 1 and its value is above ``mss``: its value is replaced by
``mss`` and the TCP checksum is updated as ``HC' = ~(~HC + ~m + m')`` in 16-bit one's complement
arithmetic (RFC 1624, equation 3). ``m`` and ``m'`` are the old and new MSS values as they fall in the
16-bit words of the checksum, counted from the start of the TCP header, so both are taken byte-swapped when
the MSS value starts at an odd offset from the TCP header. The MSS value and
the checksum may sit at any byte position, odd ones included, and may straddle two words. The clamp entry is
read once for each frame, when its first word is accepted. A clamp write and a frame of the same session
that meet inside the engine may see the old or the new entry. A frame whose first word is accepted after the
write's response has left on ``cls_*`` sees the new entry.

6.4 Window timing
-----------------

The clamp decision for a frame must be ready before its first word leaves. The engine clamps every frame whose
first three words arrive with at most one idle cycle between them in total, which a MAC delivering 400GbE on
this bus can hold inside a frame. The first word out of such a frame leaves at most 16 cycles after the word
that completes the TCP header, because it leaves 16 cycles after its own acceptance (section 6.1). A SYN frame
that arrives with more idle cycles passes with tag 0, whatever its TCP header and options, and with unchanged
bytes after decapsulation, and is counted in the late counter (section 7.4).

6.5 Classifier tags
-------------------

``cls_tag`` is the same on every word of a frame.

===  ===============================================================================
Tag  Meaning
===  ===============================================================================
0    Decapsulated frame, clamped where needed
1    Decapsulated SYN left unchanged: malformed options, MSS option past the window, IPv6 extension
     header, short TCP header or data offset below 5
2    PPPoE discovery frame, unchanged
3    PPPoE session frame that is not IPv4 or IPv6, unchanged
4    Not a PPPoE frame, unchanged
5    Decapsulated frame that passed while memory BIST ran, not clamped
6    Configuration response (section 7.2)
===  ===============================================================================

7 Configuration
===============

7.1 Commands
------------

A configuration packet is a ``tm_*`` packet with ``tm_config`` set on its first word. Its bytes form 8-byte
commands in order, and bytes after the last whole command are ignored. ``tm_session`` is not used.

=======  ==============  ======================================================
Bytes    Field           Meaning
=======  ==============  ======================================================
0        ``opcode``      Command
1        ``sequence``    Returned in the response
2-3      ``index``       Bits 11:0 address an entry, bits 15:12 are ignored
4-7      ``data``        Value to write, bits 31:0
=======  ==============  ======================================================

The opcodes are listed below.

======  ==================  ===========================================================================
Code    Command             Action
======  ==================  ===========================================================================
0x00    No operation        Nothing, and no response
0x01    Session read        Response data is the session entry
0x02    Session write       Writes ``data`` to the session entry. Refused if ``valid`` is 1 and ``mru``
                            is below 68
0x03    Clamp read          Response data bits 15:0 are the clamp entry, bits 31:16 are 0
0x04    Clamp write         Writes ``data`` bits 15:0 to the clamp entry
0x05    BIST start          Runs memory BIST (section 7.3). Response data bits 15:0 are the fail bits
0x06    Status read         Response data is the status word given by ``index`` (section 7.4)
other   Unknown             Nothing, response status 3
======  ==================  ===========================================================================

7.2 Responses
-------------

Each command but the no-operation gets one response, in command order. A response is an 8-byte frame on
``cls_*`` (one word, ``sop`` and ``eop`` set, ``empty`` 56) with tag 6.

=======  ==============  ======================================================
Bytes    Field           Meaning
=======  ==============  ======================================================
0        ``opcode``      Opcode of the command
1        ``sequence``    Sequence of the command
2        ``status``      0 done, 1 refused, 2 busy, 3 unknown opcode
3        0
4-7      ``data``        Read value, fail bits or 0
=======  ==============  ======================================================

A response is inserted in a cycle in which no upstream frame is open at the output, so it never splits an
upstream frame. It therefore waits for a gap between upstream frames, which a MAC at 400GbE leaves at least
once every few frames on this bus. Responses wait in a one-word buffer, and the downstream input is held while that buffer is
full.

Commands run one after another. A write has reached its table before the next command runs, and before any
downstream packet that follows the configuration packet on ``tm_*`` reads the session table, so that packet
sees every write of the configuration packet. Packets ahead of it read the entries as they were before it. Writes to two entries that share a memory word, in one packet
or in two, never lose an update.

7.3 Memory BIST
---------------

Memory BIST runs March C- on all 16 memories and ends within 6,000 cycles. It is started by a BIST start
command, or by a rising edge of ``test_bist_start`` (sampled low, then high) while no run is in progress. A
rising edge of ``test_bist_start`` starts a run in ``func`` and in ``mbist``.

============  ====================================================================================
Start         Sequence
============  ====================================================================================
Command       ``tm_ready`` stays low. The packets ahead of the command leave the engine. Counting the
              clock edge that accepts the command's word on ``tm_*`` as edge 0, BIST runs if the MAC
              takes the last word ahead of the command at edge 258 or earlier, and the response carries
              the fail bits when the run ends. Otherwise the command ends with status 2 (busy) and BIST
              does not run.
Pin           ``tm_ready`` goes low. The downstream words inside the engine are discarded. A ``mtx_*``
              frame that was open is closed with one word with ``eop`` set, ``empty`` 0, data 0 and
              tag 7. BIST then runs without waiting for the MAC: a word that waits on ``mtx_*`` and
              the closing word stay in the output registers and leave when the MAC takes them, during
              the run or after it. After the run, downstream input words are discarded up to the
              next ``sop``.
============  ====================================================================================

While BIST runs, ``tm_ready`` is low, and decapsulated upstream frames whose first word arrives between the
start and the rise of ``test_bist_done`` pass with tag 5. For a command start, the window opens when
``test_bist_done`` falls after the drain. Frames during the drain, and around a command answered busy, are
handled as usual. A frame that starts within 8 cycles of either end may carry tag 5 or be handled as usual.
``test_bist_done`` is 0 from reset or from a start until the run ends, then 1 until the next start. ``test_bist_fail`` is valid while
``test_bist_done`` is 1, and is the OR of the 16 fail bits. Fail bit ``i`` belongs to memory ``i``:
session table memories 0 to 7 (index bits 11:9), clamp table memories 8 to 11 (session ID bits 11:10), and
elastic buffer memories 12 to 15. After a run both tables hold zeros. A second start while a run is in
progress is ignored. A start first sampled high at the edge after which ``test_bist_done`` is 1, or later,
starts a run, and one first sampled high before that edge is ignored.

7.4 Status words
----------------

======  ========================================================================================================
Index   Status word
======  ========================================================================================================
0       Upstream drop counter: ``cls_*`` words lost while ``cls_ready`` was low, 32-bit counter, wrapping
1       Late counter: SYN frames passed unclamped because of idle cycles (section 6.4), 32-bit counter, wrapping
2       Bit 16 BIST done, bits 15:0 fail bits of the last run
other   0
======  ========================================================================================================

The counters are cleared by reset.

8 Reset
=======

``rst_n`` is asynchronous and active low, and passes a three-stage synchronizer. It must be held low for
at least 4 cycles of ``clk``. The reset clears the whole engine: packets inside it are lost, counters are
cleared, ``test_bist_done`` and ``test_bist_fail`` go to 0, and a BIST run in progress stops. The table
contents are kept but may be partly written by a stopped BIST run.

Counting edges of ``clk`` from the first one at which ``rst_n`` is sampled low as edge 1, ``tm_ready``,
``mrx_ready``, ``mtx_valid`` and ``cls_valid`` are low after edge 3 at the latest, and the engine logic is
held in reset from edge 4. Counting from the first edge at which ``rst_n`` is sampled high as edge 1, the
last edge at which the logic is reset is edge 3, and ``tm_ready`` and ``mrx_ready`` rise after edge 4, so the first transfer
can be at edge 5. No port accepts or offers a transfer while the logic behind it is in reset.

After reset, words on ``tm_*`` and ``mrx_*`` are discarded up to the next ``sop``. A ``mtx_*`` or
``cls_*`` frame that the reset cut stays open at the port. The MAC and the classifier take a new ``sop``
as the end of an open frame, which they then drop.

``test_scan_en`` holds the clock gates open for scan shift. ``test_mode`` does not bypass the reset synchronizer,
so the internal reset is synchronous to ``clk`` in every mode. Traffic and configuration behave in the ``mbist``
mode (``test_mode`` 1, ``test_scan_en`` 0) as in ``func``.
