# ==============================================================================
# chilaw_mtu_shift.sdc  Scan shift mode clock and test pins
# ==============================================================================

# Clock
create_clock -name clk -period 10000 [get_ports clk]

# Mode pins
# Scan shift: the tester holds test mode, which opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every flop takes its scan input.
set_case_analysis 1 [get_ports test_scan_en]
