# ==============================================================================
# eco.tcl  Timing repair on the routed database
# ==============================================================================

source flow/common.tcl
set_thread_count $::env(ROUTE_THREADS)

load_built_stage routed
set_dont_use $::env(PLACE_DONT_USE)
source $::env(PLATFORM_DIR)/fastroute.tcl

# The wires of the routed guides give the estimate. Extracted parasitics are
# left to the final stage, because extraction drops the router's patches.
estimate_parasitics -global_routing
set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]
puts [format "Before the ECO: worst setup %.1f ps, worst hold %.1f ps" $setup_before $hold_before]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# A database that meets both checks is only filled. Otherwise the repair
# touches only the nets whose pins changed, which are routed again.
if {$setup_before < 0 || $hold_before < 0} {
  global_route -start_incremental
  repair_design_with_test_pins
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  repair_hold_with_shift 10
  detailed_placement
  global_route -end_incremental
  detailed_route \
    -output_drc $report_dir/eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
}

# ------------------------------------------------------------------------------
# Row fill
# ------------------------------------------------------------------------------

# Every row gap is filled so that wells and rails run unbroken between taps
filler_placement $::env(FILL_CELLS)
global_connect

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}
check_supplies
check_macros

estimate_parasitics -global_routing
puts [format "After the ECO: worst setup %.1f ps, worst hold %.1f ps" [worst_slack -max] [worst_slack -min]]
write_stage eco
