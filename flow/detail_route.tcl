# ==============================================================================
# detail_route.tcl  Detailed routing, antenna check and row fill
# ==============================================================================

source flow/common.tcl
set_thread_count $::env(ROUTE_THREADS)

load_built_stage grt
source $::env(PLATFORM_DIR)/fastroute.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -droute_end_iter 64 \
  -save_guide_updates \
  -verbose 1

# The ASAP7 technology has no antenna rules, so this reports and repairs nothing.
# It stays in the flow to show that it was run.
check_antennas -report_file $report_dir/route_antennas.rpt

# ------------------------------------------------------------------------------
# Row fill
# ------------------------------------------------------------------------------

# Every row gap is filled so that wells and rails run unbroken between taps
filler_placement $::env(FILL_CELLS)
global_connect
check_supplies

if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

write_stage routed
