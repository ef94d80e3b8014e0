# ==============================================================================
# chilaw_mtu_mbist.sdc  Memory BIST mode clock and test pins
# ==============================================================================

# Clock
create_clock -name clk -period 833 [get_ports clk]

# Mode pins
# Memory BIST from the pins: the tester holds test mode.
set_case_analysis 1 [get_ports test_mode]
# Memory BIST runs at speed with functional capture, never in shift.
set_case_analysis 0 [get_ports test_scan_en]
