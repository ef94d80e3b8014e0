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
# Without a top layer the router builds its grid graphs over M8 and M9 too,
# which carry only the power grid.
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 \
  -save_guide_updates \
  -verbose 1

# The ASAP7 technology has no antenna rules, so this reports and repairs nothing.
# It stays in the flow to show that it was run.
check_antennas -report_file $report_dir/route_antennas.rpt

# The routed database is written before anything else can stop the stage.
# Row fill follows the ECO stage, which may still move cells.
write_stage routed
