==========================================
Chilaw-MTU design review
==========================================

1 Review of the plan
====================

The plan of the architecture was reviewed against the requirements before design work began. Each finding worked
a concrete case through the plan, and the plan was then fixed. A test below is a run of the top-level testbench,
named by its ``+test`` argument. A run is a flow or sign-off run recorded in runs/. A finding is major where
traffic, test or sign-off fails, and minor otherwise. The findings are restated below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - An entry with MRU 24 gives ``F`` = 0, and the fragmenter emits header-only fragments without end. An MRU
       below 68 also leaves the ``tm_ready`` reserve without bound.
     - major
     - The MRU is at least 68. A write of a valid entry with a smaller MRU is refused, and an entry that holds
       one anyway sends oversized packets to the exception path. The reserve is sized at MRU 68.
     - ``config``, ``fragment``. A valid entry below 68 cannot be written through the ports, and that path has
       no test.
   * - 2
     - The scan ran to the window end, past the TCP options and past the end of the frame. A SYN with 20
       option bytes and no EOL read unused bytes as options, and a SYN with data offset 5 and payload
       ``02 04 FF FF`` had its payload rewritten.
     - major
     - The walk stops at the least of the window, the option bytes given by the data offset and the bytes
       before the end of the frame.
     - ``clamp``
   * - 3
     - BIST started from the pin in mid-packet overwrote the elastic buffer and sent zero words as a good
       frame. BIST started by command waited without end while ``mtx_ready`` was low.
     - major
     - One start sequence holds the input and drains the front. A command start waits at most 256 cycles for
       the buffer to drain, and answers busy otherwise. A pin start discards the buffer and closes an open
       ``mtx_*`` frame with a tag 7 end word.
     - ``bist_pin``, ``bist_command``
   * - 4
     - The internal reset acted one edge after ``rst_n`` was seen, while the registered ``tm_ready`` was still
       high, and logic in reset accepted a transfer.
     - major
     - The four ready and valid outputs are forced low from the synchronizer stage ahead of the internal reset.
       The extra cycle is part of the minimum reset length of four cycles.
     - ``reset``
   * - 5
     - The kit model of ``fakeram_256x64`` ORs each write into the old word. Rewriting MRU 1,492 as 1,480
       stored 1,500, and March C- failed on every such macro. ``rd_out`` is unknown after an idle cycle, and
       a held read register loaded X.
     - major
     - The project's own models of both macros write plainly. Read data is captured only in the cycle after a
       read.
     - ``config``, ``bist_command``, and gate-level simulation of the bench in sign-off
   * - 6
     - Eight byte positions per scan stage cost about 1,040 ps at the slow corner against about 680 ps. With
       the four or five that fit, the latency as counted in the plan reached 18 cycles.
     - major
     - The scan starts in the word that holds the first window byte, with five positions per stage in eight
       stages. Positions per stage follow the slow-corner delay of the first synthesis, and the window drops
       to 32 bytes if only four fit. ``L_UP`` was later raised to 16 (section 2, case 1).
     - Run of the first synthesis. ``upstream``, ``clamp`` and ``workload`` report ``up_latency_cycles``.
   * - 7
     - The session and clamp columns take 184 um of the 188 um core height, and pins over them had no register
       rows within 15 um. The buffer block reached under the ``mrx_*`` pins.
     - major
     - Pins stand only between the columns, the downstream pins west of the core middle and the upstream pins
       east of it. The buffer block stands at least 17 um above the south edge.
     - Floorplan run, and the floorplan check in CI
   * - 8
     - The 24 um buffer channel held flops, multiplexers, comparators and the hold cells of 1,056 macro inputs,
       about 61% full before the clock tree, with 2,084 macro pins on its walls.
     - major
     - The channel is 32 um wide. The holding register, write select and sideband array lie north of the
       block, and the hold cells are in the budget.
     - Placement and global route runs, hold repair cell count
   * - 9
     - With each bump given as a single point, static IR drop read about 2.7%.
     - major
     - Each bump is given as the points of its pad footprint on the M9 straps. The M8 and M9 straps repeat
       every 5.4 um over the whole core, in place of the closer straps over the buffer that the plan had.
     - ``scripts/power_sources.tcl`` writes the pad footprint points from the power grid. The grid of run 13 had
       M8 and M9 straps every 10.8 um and no second pair over the buffer, and its final layout read 2.40% on
       VDD at clamp memory 2 and 2.92% on VSS beside the buffer memories, against 2% (run 13). On the trial
       layout of the clock-gated netlist with the 5.4 um grid, the sign-off IR drop run read 1.43% on VDD and
       1.38% on VSS (run 14), on the final layout of run 15 1.58% and 1.39%, and on the release layout of run 17
       1.59% and 1.40%.
   * - 10
     - A 1,600-byte frame of Ethertype 0x8847 has no IP length in its first word and left as malformed PPPoE.
     - major
     - The Ethertype is classified at parse. Only IPv4 and IPv6 are encapsulated, and other Ethertypes leave
       unchanged with tag 3.
     - ``downstream``
   * - 11
     - The buffer macros hold exactly the 512 data bits, with no room for ``sop``, ``eop``, ``empty`` and
       ``tag``.
     - major
     - A 128 by 11 flop array on the same pointers, read with the macros' latency, north of the block.
     - ``backpressure``
   * - 12
     - The read loop leaves four words outstanding when the registered ``mtx_ready`` falls, one more than a
       two-word skid holds. A word is lost or the rate drops to 0.75 words per cycle.
     - major
     - The skid was sized from the loop at three words beside the output register. A second review of the
       plan corrected this to four (section 2, case 2).
     - ``backpressure``
   * - 13
     - A clamp write of session 5 overwrote sessions 4, 6 and 7, which share its 64-bit word.
     - major
     - Clamp writes are also read, merge and write, each access in a cycle with no upstream lookup, and
       commands run one after another.
     - ``config``, ``clamp``
   * - 14
     - A packet for session 7 right behind a one-word configuration packet that writes session 7 read the old
       entry. Writes to sessions 6 and 7 in one packet raced.
     - major
     - The handler holds the front stages from its first command until its last write has reached the macro.
     - ``config``
   * - 15
     - IPv6 was parsed at IPv4 offsets. An IPv6 packet of 1,500 bytes over MRU 1,492 left untagged, and no
       IPv6 SYN was clamped.
     - major
     - IPv6 length is the payload length plus 40. Upstream, the TCP header of next header 6 starts 40 bytes
       behind the Ethernet header, and extension headers go to the exception path.
     - ``downstream``, ``clamp``
   * - 16
     - Case analysis on the BIST select register left its 1,944 macro pin loads untimed, although a command
       can switch it at speed.
     - minor
     - Case analysis is set on ports only, ``mbist`` runs at 833 ps, and the chip enables are held low around
       each change of the select.
     - Sign-off timing of both multiplexer legs in ``func`` and ``mbist``. The sign-off run on the final layout
       of the frozen netlist (run 13) held only the ports ``test_mode`` (0 in ``func``, 1 in ``mbist``) and
       ``test_scan_en`` by case analysis, so the select register and both legs are timed in both modes at SS,
       TT and FF. The five worst of its 15 setup misses in each mode, the ones it reports, end in the
       configuration result register and the buffer's read sideband, not at a macro pin. Hold at FF missed by
       up to 10.7 ps at write data inputs of buffer memory 2 in both modes. On the trial layout of the
       clock-gated netlist (run 14) the worst setup path (-39.4 ps in ``func`` and ``mbist``) runs from
       ``u_buffer.read_issue_index[1]`` to ``u_buffer.read_macro_sideband[2]``, and the worst hold (-2.1 ps at
       FF) is at a scan input of the sideband array. Both are listed in signoff/pending.
   * - 17
     - Delay line stages gated on valid got no clock during reset while the MAC was idle.
     - minor
     - The internal reset is ORed into every clock gate enable.
     - ``reset``, and the four-state simulation after reset (``make fourstate``). The gated stages came out
       known. The simulation found ``cls_sop`` and ``cls_eop`` unknown for another reason, fixed before RTL
       freeze (run 6).
   * - 18
     - A 25 fF macro clock pin on a shared leaf raised slow-corner slew past 60 ps and cost the port
       registers skew.
     - minor
     - Each macro hangs on a leaf buffer of its own.
     - Clock slew measurement (``make clock-tree``). On the clock tree of run 5 the macro clock pins read 28 ps,
       but 97 other pins of the tree were over 60 ps at SS, among them the parents of the macro leaves (run 5).
       The tree of run 9 splits every clock net over 52 ps and feeds each macro leaf from the ungated net whose
       driver lies closest to the pin. On the routed layout of run 10 (extracted) no pin of the tree is over
       60 ps in any mode or corner (worst 55.2 ps at SS, macro clock pins 27.1 ps). The final layout of run 13
       read the same with its own SPEF (55.2 ps at SS, 42.2 ps at FF, every mode), and sign-off's clocks check
       passed. On the trial layout of the clock-gated netlist (run 14, extracted) the worst pin of the tree read
       57.2 ps at SS with none over 60 ps, and sign-off's clocks check passed. On the final layout of run 15 the
       project's check read 57.5 ps at SS with none over 60 ps, and on the release layout of run 17 54.9 ps.
   * - 19
     - The cell budget left out macro input hold cells, scan shift hold cells and the clock tree.
     - minor
     - About 16,000 cells of layout growth are budgeted after the 52% start.
     - Cell counts after each stage in the run table
   * - 20
     - The window was to be sized by cell count, although the latency bounds it.
     - minor
     - The latency bounds the window first, and the cell count acts only inside that bound.
     - Run of the first synthesis
   * - 21
     - A last fragment can be shorter than 60 bytes.
     - minor
     - None in the engine, because the MAC pads short frames. The interface specification states it.
     - ``fragment`` (50-byte last fragment of a 1,500-byte packet at MRU 1,492)
   * - 22
     - ``fakeram7_64x256`` also has a typical view only.
     - minor
     - Both macros are derated by 10%, and figures that rest on them are marked as estimates.
     - Sign-off constraint check of the derates

2 Second review of the plan
===========================

A second review of the plan, made after the fixes above, gave the six cases below. The answers are part of the
Chilaw-MTU interface specification and the Chilaw-MTU specification.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - No.
     - Failing case
     - Severity
     - Answer
     - Covered by
   * - 1
     - An idle cycle inside the first words of an upstream frame delays the scan past the fixed latency, and
       the clamp decision misses the first word.
     - major
     - ``L_UP`` is 16, which absorbs one idle cycle within the first three words. A SYN with more idle cycles
       passes unclamped with tag 0 and is counted in the late counter.
     - ``clamp``
   * - 2
     - A registered ``mtx_ready`` cannot hold the output word in time, and the skid was one word short.
     - major
     - ``mtx_ready`` drives the hold of the output register directly within its 433 ps. The registered copy
       only stops reads, and the skid is sized from the read loop at four words or more.
     - ``backpressure``
   * - 3
     - Later IPv4 fragments were scanned as if they began with a TCP header.
     - major
     - Only frames with fragment offset 0 are scanned.
     - ``upstream``
   * - 4
     - A packet cut by reset or by a pin-started BIST leaves a tail without its head.
     - major
     - After reset or a pin BIST, input words are discarded up to the next ``sop``. A pin BIST closes an open
       ``mtx_*`` frame with a tag 7 end word. A new ``sop`` at the MAC or the classifier ends a frame that
       reset left open.
     - ``bist_pin``, ``reset``
   * - 5
     - In ``mbist`` the test mode bypass released an unsynchronized reset at 833 ps.
     - major
     - The synchronizer has no test mode bypass, and the internal reset is synchronous in every mode.
     - ``reset``, and the sign-off check of clock domain crossings
   * - 6
     - With a window below 40 bytes, an option that crosses the window end was malformed, and SYNs with a
       found MSS went to the exception path.
     - minor
     - An option that crosses the window end is not malformed. The SYN is clamped if its MSS option was found.
       The window is 24 bytes, so this case is the one that traffic meets.
     - ``clamp`` (Fast Open cookie across the window end)

3 Review of the change to synthesis clock gating
================================================

Synthesis clock gating changed the clock architecture after the RTL freeze, so the change was reviewed like the
plan. The three cases below were found, and their answers are part of the Chilaw-MTU specification.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - No.
     - Failing case
     - Severity
     - Answer
     - Covered by
   * - 23
     - One ``ICGx1`` clone cannot drive 16 register clock pins and about 40 um of wire within the 60 ps slew
       limit at SS, and its delay follows its load, so gated leaves spread by about 80 ps. The flow holds the
       ``ICG`` cells as don't-use, so repair cannot resize a clone.
     - major
     - Each clone is sized by its register count when it is made (``ICGx1`` up to 3 registers, ``ICGx2`` up to
       8, ``ICGx4`` above) and takes the place of the leaf buffer that clocks most of its registers, so that it
       stands in for a leaf buffer with about its delay. A clone whose registers still see more than 52 ps at
       SS takes the next larger cell. Port registers stay ungated.
     - Run 15: the project's clock tree check on the extracted final layout of the clock-gated netlist (slew at
       every pin of the tree, gate outputs included) read 57.5 ps at SS with none over 60 ps, and register
       latencies of 365.5 to 413.6 ps at SS (run 14: 57.2 ps, 381.8 to 427.4 ps); run 17, the release build, read
       54.9 ps and 369.9 to 420.0 ps. The arrival of gated against ungated registers was not reported apart.
   * - 24
     - A counter whose reset wins over its enable would lose its reset if its enable went into a clock gate,
       and would clear only in a cycle with the enable set.
     - wrong as stated
     - The gating pass leaves flops alone whose reset wins over their enable. The drop and late counters are
       clocked straight from ``clk`` in the gated netlist.
     - ``reset``: reset while the counters' enables are low, then a configuration read of both counters,
       also on the gated netlist by sign-off's gate-level simulation.
   * - 25
     - The window rule still named the 50,000-cell estimate after the planned size was corrected to 75,000.
     - minor
     - The window is set against the requirements' estimate, which 24 bytes comes nearest, and the corrected
       size follows from that window. A SYN whose MSS option starts past 24 option bytes takes the exception
       path, as the requirements allow.
     - Run 3 (first synthesis at 24 bytes); no test beyond it.
