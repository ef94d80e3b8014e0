# ==============================================================================
# grid_trial.tcl  A finished layout with its power grid built anew
# ==============================================================================
#
# For static drop trials of the grid settings (PDN_V1_CUT_PITCH and
# PDN_M5_PITCH, from the environment) on a layout whose cells, and so whose
# power, are known. Reads GRID_TRIAL_IN, removes the supply nets' wires and
# pins, builds the grid of flow/pdn_grid.tcl again and writes GRID_TRIAL_OUT.
# Signal wires are kept as they are, so new straps may cross them: the
# database serves the drop analysis only, never a layout.

source flow/common.tcl

foreach name {GRID_TRIAL_IN GRID_TRIAL_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "grid_trial: $name is not set"
  }
}
if {![file readable $::env(GRID_TRIAL_IN)]} {
  fail "grid_trial: cannot read $::env(GRID_TRIAL_IN)"
}
read_db $::env(GRID_TRIAL_IN)
set block [ord::get_db_block]

set removed 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "grid_trial: no net $name"
  }
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
    incr removed
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
puts "Supply wires removed: $removed"

set_voltage_domain -name CORE -power VDD -ground VSS
source flow/pdn_grid.tcl
define_block_grid
pdngen

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "$net: $message"
  }
}
set cuts 0
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} continue
      if {[[$via getBottomLayer] getName] eq "M1"} {
        set params [$via getViaParams]
        incr cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
      }
    }
  }
}
puts "Grid built: V1 cut pitch $::env(PDN_V1_CUT_PITCH) um, M5 pitch $::env(PDN_M5_PITCH) um, $cuts V1 cuts"
write_db $::env(GRID_TRIAL_OUT)
