# ==============================================================================
# chilaw_mtu_func.sdc  Functional mode clock and test pins
# ==============================================================================

# Clock
create_clock -name clk -period 833 [get_ports clk]

# Mode pins
# Functional operation: scan and the test clock-gate override are off.
set_case_analysis 0 [get_ports test_mode]
# Functional operation: no scan shift.
set_case_analysis 0 [get_ports test_scan_en]
