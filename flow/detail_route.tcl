# ==============================================================================
# detail_route.tcl  Detailed routing and antenna check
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

# The routed database is written before anything else can stop the stage.
# Row fill follows the ECO stage, which may still move cells.
write_stage routed
