# ==============================================================================
# report_route.tcl  Cells, slack and router markers of the routed design
# ==============================================================================

source flow/common.tcl

load_built_stage routed

# Parasitics from the routed guides, as the ECO stage reads them
set report_stage route
set report_parasitics {estimate_parasitics -global_routing}
source flow/report_place.tcl

# Markers left by the router's last iteration
set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
  set handle [open $report_dir/route_drc.rpt]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $handle
}
puts "router_markers $markers"
