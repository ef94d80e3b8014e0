==========================================
Chilaw-MTU unit boundaries
==========================================

1 Units
=======

The top level ``chilaw_mtu`` instantiates the units and the 16 memory wrappers below, and holds no logic of
its own beyond wiring. Every unit is clocked by ``clk`` and takes the synchronous, active-high internal
reset ``rst`` from the reset synchronizer.

===================  ========================  ==============================================================
Instance             Module                    Work
===================  ========================  ==============================================================
``u_reset``          ``chilaw_reset_sync``     Three-stage reset synchronizer, ``rst`` and ``port_block``
``u_dn_front``       ``chilaw_dn_front``       ``tm_*`` capture and skid, parse, session lookup, fragmenter,
                                               header builder, IPv4 checksum, downstream shifter
``u_buffer``         ``chilaw_elastic_buffer`` Elastic buffer control, sideband array, ``mtx_*`` output
``u_upstream``       ``chilaw_upstream``       ``mrx_*`` capture, PPPoE check, upstream shifter, delay line,
                                               option scanner, MSS clamp, ``cls_*`` output and response
                                               insertion
``u_config``         ``chilaw_config``         Configuration handler, status counters
``u_tables``         ``chilaw_tables``         Functional ports of the session and clamp tables
``u_mbist``          ``chilaw_mbist``          March C- controller, comparators, fail bits
``u_session_ram_N``  ``chilaw_sram_256x64``    Session table memory N (0 to 7), test multiplexer
``u_clamp_ram_N``    ``chilaw_sram_256x64``    Clamp table memory N (0 to 3), test multiplexer
``u_buffer_ram_N``   ``chilaw_sram_64x256``    Elastic buffer memory N (0 to 3): bank N/2, bits 511:256 for
                                               even N and 255:0 for odd N
===================  ========================  ==============================================================

Each memory wrapper holds the macro (instance ``u_macro``) and one multiplexer on each macro input, between
the functional inputs and the BIST inputs, selected by ``bist_select``. The macro outputs go to both sides
without a multiplexer. Read data is valid in the cycle after a read with ``ce`` high, and only then.

2 Reset
=======

``chilaw_reset_sync`` has stages ``r1``, ``r2`` and ``r3``, each 1 while in reset. ``rst`` is ``r3``.
``port_block`` is ``r2 | r3``. The registers that drive ``tm_ready``, ``mrx_ready``, ``mtx_valid`` and
``cls_valid`` load 0 while ``port_block`` is 1.

3 Signals between units
=======================

3.1 Session lookup (``u_dn_front`` to ``u_tables``)
---------------------------------------------------

===========================  ====  ====  =================================================================
Signal                       From  Bits  Meaning
===========================  ====  ====  =================================================================
``session_lookup_valid``     dn    1     Read the entry of ``session_lookup_index``, driven by a register
``session_lookup_index``     dn    12    Session index, driven by a register
``session_entry``            tab   32    The entry, in the third cycle after the request (latency 3)
===========================  ====  ====  =================================================================

A request in cycle ``c`` is registered by ``u_tables`` at the end of ``c``, read by the macro at the end of
``c + 1``, captured in the read register at the end of ``c + 2``, and the selected half is on
``session_entry`` during ``c + 3``. Lookups have priority over configuration accesses.

3.2 Clamp lookup (``u_upstream`` to ``u_tables``)
-------------------------------------------------

===========================  ====  ====  =================================================================
Signal                       From  Bits  Meaning
===========================  ====  ====  =================================================================
``clamp_lookup_valid``       up    1     Read the entry of ``clamp_lookup_index``, from a register
``clamp_lookup_index``       up    12    Bits 11:0 of the PPPoE session ID, from a register
``clamp_entry``              tab   16    The entry, during ``c + 3`` as for the session lookup
===========================  ====  ====  =================================================================

3.3 Table access (``u_config`` to ``u_tables``)
-----------------------------------------------

===========================  ====  ====  =================================================================
Signal                       From  Bits  Meaning
===========================  ====  ====  =================================================================
``table_request``            cfg   1     Access wanted, held until ``table_grant``
``table_clamp``              cfg   1     1 for the clamp table, 0 for the session table
``table_write``              cfg   1     1 to write, 0 to read
``table_index``              cfg   12    Entry index
``table_write_data``         cfg   32    Entry to write (bits 15:0 for the clamp table)
``table_grant``              tab   1     The access was taken in this cycle
``table_read_valid``         tab   1     Read data valid, three cycles after the grant of a read
``table_read_data``          tab   32    The entry read (bits 15:0 for the clamp table)
``table_write_done``         tab   1     The write has been applied to the macro
===========================  ====  ====  =================================================================

A write is a read, merge and write of the 64-bit memory word, done inside ``u_tables`` in cycles with no
lookup on that table. The grant of a write is given when the whole sequence is done and the word is in the
macro (``table_write_done`` and ``table_grant`` together).

3.4 Configuration stream (``u_dn_front`` to ``u_config``)
---------------------------------------------------------

``u_dn_front`` forwards the words of a configuration packet, in order, instead of parsing them.

===========================  ====  ====  =================================================================
Signal                       From  Bits  Meaning
===========================  ====  ====  =================================================================
``config_valid``             dn    1     A configuration word is offered
``config_ready``             cfg   1     The word is taken in this cycle
``config_sop``               dn    1     First word of the packet
``config_eop``               dn    1     Last word of the packet
``config_empty``             dn    6     Unused bytes of the last word
``config_data``              dn    512   Command bytes
``config_done``              cfg   1     One-cycle pulse: every command of the packet has finished
===========================  ====  ====  =================================================================

After it has forwarded the last word of a configuration packet, ``u_dn_front`` starts no packet until
``config_done``. ``config_done`` follows the last write's ``table_write_done``. ``u_config`` raises
``config_done`` only after the response of the last command has entered the response buffer.

3.5 Responses (``u_config`` to ``u_upstream``)
----------------------------------------------

===========================  ====  ====  =================================================================
Signal                       From  Bits  Meaning
===========================  ====  ====  =================================================================
``response_valid``           cfg   1     A response waits in the one-word buffer
``response_data``            cfg   64    Response bytes 0 to 7, byte 0 in bits 63:56
``response_taken``           up    1     The response is on ``cls_*`` in this cycle's output register load
===========================  ====  ====  =================================================================

3.6 Elastic buffer write (``u_dn_front`` to ``u_buffer``)
---------------------------------------------------------

The write stream never stalls.

===========================  ====  ====  =================================================================
Signal                       From  Bits  Meaning
===========================  ====  ====  =================================================================
``buffer_write_valid``       dn    1     A word is written
``buffer_write_sop``         dn    1     First word of a frame
``buffer_write_eop``         dn    1     Last word of a frame
``buffer_write_empty``       dn    6     Unused bytes of the last word
``buffer_write_tag``         dn    3     Transmit tag
``buffer_write_data``        dn    512   Frame bytes
``buffer_free``              buf   8     Free words in the buffer (0 to 128), registered, never above the
                                         true count
===========================  ====  ====  =================================================================

3.7 Memory BIST and hold
------------------------

===========================  ====  ====  =================================================================
Signal                       From  Bits  Meaning
===========================  ====  ====  =================================================================
``bist_hold``                cfg   1     ``u_dn_front`` accepts no new ``tm_*`` word (``tm_ready`` low)
``bist_flush``               cfg   1     One-cycle pulse: ``u_dn_front`` drops every word it holds and
                                         then discards input up to the next ``sop``. ``u_buffer`` drops
                                         its words and closes an open ``mtx_*`` frame (tag 7)
``front_empty``              dn    1     No word inside ``u_dn_front`` (registered)
``buffer_empty``             buf   1     No word in the buffer or its output, and no ``mtx_*`` frame open
``bist_active``              cfg   1     BIST owns the memories. ``u_buffer`` makes no memory access.
                                         ``u_upstream`` tags decapsulated frames 5 and does not clamp
``bist_select``              mbist 16    Memory wrapper N takes the BIST inputs (one register each)
``bist_start``               cfg   1     One-cycle pulse: run March C-
``bist_done``                mbist 1     One-cycle pulse: the run ended
``bist_fail``                mbist 16    Fail bits of the last run, valid from ``bist_done``
===========================  ====  ====  =================================================================

``u_config`` owns the start sequence of section 7.3 of the interface specification, for both starts.
``test_bist_start``, ``test_bist_done`` and ``test_bist_fail`` are handled by ``u_config``. ``bist_select``
changes only while ``ce`` is held low at every macro by ``u_mbist``, two cycles before and after the change.

3.8 Counters (``u_upstream`` to ``u_config``)
---------------------------------------------

===========================  ====  ====  =================================================================
Signal                       From  Bits  Meaning
===========================  ====  ====  =================================================================
``drop_pulse``               up    1     A ``cls_*`` word was presented while ``cls_ready`` was low
``late_pulse``               up    1     A SYN frame passed unclamped because of idle cycles
===========================  ====  ====  =================================================================

4 Memory wrappers
=================

===========================  ====  ======================  ========================================================
Port                         Dir   Width (256x64, 64x256)  Meaning
===========================  ====  ======================  ========================================================
``clk``                      in    1                       Clock
``bist_select``              in    1                       Take the BIST inputs
``func_ce``, ``bist_ce``     in    1                       Chip enable
``func_we``, ``bist_we``     in    1                       Write enable
``func_addr``, ``bist_addr`` in    8, 6                    Word address
``func_wd``, ``bist_wd``     in    64, 256                 Write data
``rd``                       out   64, 256                 Read data, valid in the cycle after a read
===========================  ====  ======================  ========================================================

The functional inputs of a wrapper are driven from registers in ``u_tables`` or ``u_buffer``, and the BIST
inputs from registers in ``u_mbist``.
