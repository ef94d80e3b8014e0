# ==============================================================================
# ref_offset.tcl  Offset of the resolved constraints' reference register
# ==============================================================================
#
# The resolved constraint file of a mode (views/DESIGN_MODE.sdc, written at SS
# by flow/mode_sdc.tcl) counts every port budget from one register, the one
# nearest the mean clock arrival at SS. This session reads the final database
# and SPEF at one corner with the mode's own constraint files and prints how far
# that register's clock arrival lies from the mean arrival of the registers at
# that corner, both by the SDC helper's definitions (the mean of early and late
# at each register's active edge). A flat analysis at that corner with the
# resolved file counts the budgets from that much later (positive) or earlier.
#
# Environment: VIEW_MODE (func, shift or mbist), VIEW_CORNER (slow or fast).
# Stops with a message on a missing file, a resolved file without exactly one
# reference register, or a register without a clock arrival.

source flow/common.tcl

set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
if {$mode ni {func shift mbist}} {
  fail "VIEW_MODE must be func, shift or mbist, not '$mode'"
}
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
if {$corner eq "slow"} {
  set libs $::env(ECO_SLOW_LIBS)
} elseif {$corner eq "fast"} {
  set libs $::env(ECO_FAST_LIBS)
} else {
  fail "VIEW_CORNER must be slow or fast, not '$corner'"
}

set views_dir $build_dir/views
set resolved  $views_dir/${design}_$mode.sdc
set spef_file $views_dir/$design.spef
foreach file [list $build_dir/final.odb $spef_file $resolved] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# The reference register that the resolved file names
set handle [open $resolved]
set text [read $handle]
close $handle
set names [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
set references {}
foreach word $names {
  if {[regexp -- {\{([^\}]+)\}} $word -> name]} {
    lappend references $name
  }
}
set references [lsort -unique $references]
if {[llength $references] != 1} {
  fail "$resolved names [llength $references] reference registers, expected one: $references"
}
set reference [lindex $references 0]

# The layout at the corner, with the mode's own constraint files
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach file [concat $libs $::env(MACRO_LIBS)] {
  read_liberty $file
}
read_db $build_dir/final.odb
read_spef $spef_file
set ::clock_tree_built 1
foreach file [list constraints/${design}_$mode.sdc constraints/$design.sdc] {
  if {[catch {read_sdc $file} message]} {
    fail "$file: $message"
  }
}
set_propagated_clock [all_clocks]

set pin [get_pins -quiet $reference]
if {$pin eq ""} {
  fail "$reference is not a pin of the final database"
}
set mean [mean_clock_arrival clk]
set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
if {![dict exists $arrivals clk]} {
  fail "$reference has no rising arrival of clk"
}
set times [dict values [dict get $arrivals clk]]
if {[llength $times] != 1} {
  fail "$reference has [llength $times] corner arrivals, expected one"
}
set arrival [sta::time_sta_ui [lindex $times 0]]
puts [format "REF_OFFSET mode %s corner %s reference %s arrival %.1f ps mean %.1f ps offset %+.1f ps" \
  $mode $corner $reference $arrival $mean [expr {$arrival - $mean}]]
