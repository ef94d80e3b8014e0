# ==============================================================================
# hold_classes.tcl  Hold cells of a stage database, classed by cause
# ==============================================================================
#
# Reads a database from the clock tree stage on (HOLD_DB), with both corners,
# propagated clocks and the placement estimate, as the flow's hold repair
# sees it, and writes to HOLD_DIR:
#
#   hold_cells.tsv   each hold cell (repair_timing names them holdN), its
#                    cell (and the flow's hold_macro_N delay cells at the
#                    macro inputs), and the first endpoint behind it: the chain of hold
#                    cells is followed forward until a pin that is not a hold
#                    cell's input
#   hold_paths.txt   the worst FF hold path into each such endpoint, with the
#                    clock paths expanded, for scripts/hold_classes.py
#   registers.tsv    each register and macro clock pin with its latest SS and
#                    earliest FF arrival and the clock cell that drives it
#
# HOLD_SPEF, if set, gives the parasitics of a routed layout instead.
# As in the flow's hold repair, test_scan_en is freed (with its own paths left
# out), so that the scan shift paths are timed. Nothing is written into the
# database. The script stops on a missing database, a database without hold
# cells, or an endpoint it cannot find in the timer.

source flow/common.tcl

foreach name {HOLD_DB HOLD_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "hold_classes: $name is not set"
  }
}
set db_file $::env(HOLD_DB)
set out_dir $::env(HOLD_DIR)
if {![file readable $db_file]} {
  fail "hold_classes: cannot read $db_file"
}
file mkdir $out_dir

read_corner_libraries
read_db $db_file
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
# HOLD_SPEF, if given, replaces the placement estimate (a routed layout)
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  if {![file readable $::env(HOLD_SPEF)]} {
    fail "hold_classes: cannot read $::env(HOLD_SPEF)"
  }
  read_spef $::env(HOLD_SPEF)
} else {
  estimate_parasitics -placement
}

unset_case_analysis [get_ports test_scan_en]
set_false_path -from [get_ports test_scan_en]

set block [ord::get_db_block]

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_hold_cell {inst} {
  return [regexp {^hold(_macro_)?[0-9]+$} [$inst getName]]
}

# ------------------------------------------------------------------------------
# Hold cells and the first endpoint behind each
# ------------------------------------------------------------------------------
set hold_cells {}
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst]} {
    lappend hold_cells $inst
  }
}
if {![llength $hold_cells]} {
  fail "hold_classes: $db_file holds no hold cells (holdN)"
}

# The sinks of a net that are not hold cell inputs, and its output ports
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend sinks $iterm
  }
  return $sinks
}

# Hold cells, buffers and inverters pass the path on; the first other pin,
# in name order at the nearest depth, ends it.
proc is_transparent {inst} {
  return [expr {[is_hold_cell $inst] || [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}]
}

set endpoints [dict create]
set logic_ends [dict create]
set handle [open $out_dir/hold_cells.tsv w]
puts $handle "cell\tmaster\tdepth\tendpoint\tendpoint_master\tendpoint_kind\tlast_cell"
foreach inst $hold_cells {
  set current $inst
  set last $inst
  set depth 0
  set endpoint ""
  while {$endpoint eq ""} {
    set net [[$current findITerm Y] getNet]
    if {$net eq "NULL"} {
      fail "hold_classes: [$current getName] has an unconnected output"
    }
    set through {}
    set others {}
    foreach iterm [net_sinks $net] {
      if {[is_transparent [$iterm getInst]]} {
        lappend through $iterm
      } else {
        lappend others $iterm
      }
    }
    set by_name {apply {{a b} {string compare [iterm_name $a] [iterm_name $b]}}}
    if {[llength $others]} {
      set first [lindex [lsort -command $by_name $others] 0]
      set endpoint [iterm_name $first]
      set sink_master [[$first getInst] getMaster]
      set master [$sink_master getName]
      set pin [[$first getMTerm] getName]
      if {[$sink_master isBlock]} {
        set kind macro
      } elseif {[string match SDFH* $master] && $pin eq "SI"} {
        set kind scan
      } elseif {[string match SDFH* $master] && $pin eq "D"} {
        set kind register
      } elseif {[string match ICG* $master]} {
        set kind gate
      } else {
        set kind logic
      }
    } elseif {[llength [$net getBTerms]]} {
      set endpoint [[lindex [$net getBTerms] 0] getName]
      set master port
      set kind port
    } elseif {[llength $through]} {
      incr depth
      set current [[lindex [lsort -command $by_name $through] 0] getInst]
      if {[is_hold_cell $current]} {
        set last $current
      }
    } else {
      fail "hold_classes: the path from [$inst getName] ends without a sink"
    }
  }
  puts $handle "[$inst getName]\t[[$inst getMaster] getName]\t$depth\t$endpoint\t$master\t$kind\t[$last getName]"
  if {$kind in {logic port}} {
    dict set logic_ends [$last getName] 1
  } else {
    dict set endpoints $endpoint 1
  }
}
close $handle
puts "Hold cells: [llength $hold_cells], endpoints behind them: [dict size $endpoints],\
  chains before logic or ports: [dict size $logic_ends]"

# ------------------------------------------------------------------------------
# Worst FF hold path into each endpoint, and through the last hold cell of each
# chain that ends in logic
# ------------------------------------------------------------------------------
set pins {}
foreach name [dict keys $endpoints] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "hold_classes: the timer has no pin $name"
  }
  lappend pins $pin
}
set paths_file $out_dir/hold_paths.txt
file delete $paths_file
report_checks -path_delay min -corner fast -to $pins -group_path_count [llength $pins] \
  -endpoint_path_count 1 -format full_clock_expanded -digits 2 >> $paths_file
set logic_pins {}
foreach name [dict keys $logic_ends] {
  set pin [sta::find_pin $name/Y]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "hold_classes: the timer has no pin $name/Y"
  }
  report_checks -path_delay min -corner fast -through $pin -format full_clock_expanded -digits 2 >> $paths_file
}
set handle [open $paths_file r]
set reported [regexp -all {Startpoint:} [read $handle]]
close $handle
set wanted [expr {[dict size $endpoints] + [dict size $logic_ends]}]
if {$reported < $wanted} {
  fail "hold_classes: $reported paths reported, $wanted wanted"
}
puts "Paths written: $reported"

# ------------------------------------------------------------------------------
# Register and macro clock arrivals
# ------------------------------------------------------------------------------
set handle [open $out_dir/registers.tsv w]
puts $handle "pin\tmaster\tdriver\tdriver_master\tss_late_ps\tff_early_ps"
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} continue
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set driver_name port
    set driver_master port
  } else {
    set driver_name [[$driver getInst] getName]
    set driver_master [[[$driver getInst] getMaster] getName]
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    fail "hold_classes: no clock arrival at [iterm_name $iterm]"
  }
  puts $handle [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" [iterm_name $iterm] [[[$iterm getInst] getMaster] getName] \
    $driver_name $driver_master $late $early]
}
close $handle
puts "HOLD CLASSES WRITTEN $out_dir"
