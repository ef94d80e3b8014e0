# ==============================================================================
# floorplan_faults.tcl  Faulty copies of the placed design
# ==============================================================================

# Writes one copy of placed.odb for each fault that scripts/check_floorplan.tcl
# must catch. FAULT selects it: rotated (a session macro turned R180) or
# moved_pin (tm_data[0] taken to the south edge).

set build_dir $::env(BUILD_DIR)
set fault $::env(FAULT)
read_db $build_dir/placed.odb
set block [ord::get_db_block]

switch -- $fault {
  rotated {
    set inst [$block findInst u_session_ram_2.u_macro]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  moved_pin {
    set bpin [lindex [[$block findBTerm {tm_data[0]}] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box getDX]
    set height [$box getDY]
    set x [$box xMin]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x 0 [expr {$x + $width}] $height
  }
  default {
    error "unknown fault $fault"
  }
}

file mkdir $build_dir/tests
write_db $build_dir/tests/$fault.odb
