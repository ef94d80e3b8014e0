# ==============================================================================
# global_route.tcl  Global routing and timing at the routed estimate
# ==============================================================================

source flow/common.tcl

load_built_stage cts
set_dont_use $::env(PLACE_DONT_USE)
source $::env(PLATFORM_DIR)/fastroute.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Signals on M2 to M7, the clock on M4 to M7. M8 and M9 carry only the grid.
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $report_dir/grt_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Timing repair on the routed estimate
# ------------------------------------------------------------------------------
global_route -start_incremental
repair_design_with_test_pins $::env(DESIGN_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_setup.rpt
estimate_parasitics -global_routing

# Hold repair on the routed estimate ran over 20 minutes without finishing its
# first pass, inside the incremental router and outside it. It runs on the
# placement estimate, as in the clock tree stage, and the whole design is
# routed again afterwards.
estimate_parasitics -placement
repair_hold_with_shift 40
detailed_placement
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $report_dir/grt_congestion_final.rpt
estimate_parasitics -global_routing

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

write_stage grt
set report_stage grt
set report_parasitics {estimate_parasitics -global_routing}
source flow/report_place.tcl
