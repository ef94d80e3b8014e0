# ==============================================================================
# detail_place.tcl  Repair, legalization and timing repair at SS
# ==============================================================================

source flow/common.tcl

load_stage scan_chains
set_dont_use $::env(PLACE_DONT_USE)
source $::env(PLATFORM_DIR)/fastroute.tcl

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement

# test_scan_en is a constant in every mode, so repair would leave every scan
# flop on the pin. It is freed here to get a buffer tree that can switch.
unset_case_analysis [get_ports test_scan_en]
repair_design
set_case_analysis 0 [get_ports test_scan_en]

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}
global_connect
check_supplies
check_macros
check_constrained

write_stage placed
source flow/report_place.tcl
