# ==============================================================================
# mode_sdc.tcl  Constraints of one mode as the block was signed off
# ==============================================================================

source flow/common.tcl

set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
if {$mode ni {func shift mbist}} {
  fail "VIEW_MODE must be func, shift or mbist, not '$mode'"
}
set views_dir $build_dir/views
set sdc_file  $views_dir/${design}_$mode.sdc
set spef_file $views_dir/$design.spef
file delete -force $sdc_file
foreach file [list $build_dir/final.odb $spef_file] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# ------------------------------------------------------------------------------
# Database and parasitics
# ------------------------------------------------------------------------------

# The run-time copies of the ECO pass the clock through every clock gate, so
# the mean arrival counts every register in shift and mbist too. With the
# kit's views the registers behind a gate whose test enable the mode holds at
# 1 had no clock arrival.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach file [concat $::env(ECO_SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $file
}
read_db $build_dir/final.odb
read_spef $spef_file

# ------------------------------------------------------------------------------
# Mode constraints
# ------------------------------------------------------------------------------

# The port budgets count from the mean clock arrival of the extracted tree,
# which the mode files take from the timer while they are read. The written
# file holds the resolved values, so the chip top needs no script of ours.
set ::clock_tree_built 1
foreach file [list constraints/${design}_$mode.sdc constraints/$design.sdc] {
  if {[catch {read_sdc $file} message]} {
    fail "$file: $message"
  }
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $sdc_file

set handle [open $sdc_file]
set written [read $handle]
close $handle
foreach required {create_clock set_input_delay set_output_delay set_case_analysis} {
  if {![string match "*$required*" $written]} {
    fail "$sdc_file has no $required"
  }
}
puts "Constraints of $mode written to $sdc_file"
