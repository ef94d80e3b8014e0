# ==============================================================================
# pdn.tcl  Power grid from M1 rails to the M9 mesh
# ==============================================================================

source flow/common.tcl

load_stage scan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------
source flow/pdn_grid.tcl
define_block_grid
pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report_dir/power_grid_$net.rpt} message]} {
    fail "$net: $message"
  }
}
check_supplies

write_stage pdn
