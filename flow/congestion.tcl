# ==============================================================================
# congestion.tcl  Global-route congestion of the placed design
# ==============================================================================

source flow/common.tcl

load_stage placed
source $::env(PLATFORM_DIR)/fastroute.tcl

# A trial route only: the database is not written back. The clock nets wait
# for the tree and are left out.
global_route -allow_congestion -congestion_iterations 30 -skip_large_fanout_nets 1000 -verbose \
  -congestion_report_file $report_dir/place_congestion.rpt
