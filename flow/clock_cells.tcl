# ==============================================================================
# clock_cells.tcl  Instances that drive the clock network
# ==============================================================================

source flow/common.tcl

set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final.odb"}]
set out_file [expr {[info exists ::env(CLOCK_CELLS_OUT)] ? $::env(CLOCK_CELLS_OUT) : "$report_dir/clock_cells.txt"}]
if {![file exists $db_file]} {
  fail "$db_file is missing"
}

read_libraries
read_db $db_file

# ------------------------------------------------------------------------------
# Trace from the clock port
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "the clock port clk is missing or unconnected"
}

# A gate passes the clock only from its clock pin. A cell that is neither
# buffer, inverter nor gate is followed too, unless it is a register reached
# on a data pin, so that a clock mux or gating logic would show up here.
set drivers [dict create]
set counts [dict create buffer 0 inverter 0 gate 0 logic 0 register 0 macro 0 data 0]
set queue [list [$port getNet]]
set seen [dict create [[$port getNet] getName] 1]
set unloaded {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[[$inst getMaster] isBlock]} {
      dict incr counts macro
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      fail "$name on the clock net [$net getName] is unknown to the timer"
    }
    set sta_inst [$pin instance]
    if {[get_property $pin is_register_clock]} {
      dict incr counts register
      continue
    }
    if {[get_property $sta_inst is_clock_gate]} {
      set kind [expr {[get_property [$pin liberty_port] is_clock] ? "gate" : "data"}]
    } elseif {[get_property $sta_inst is_buffer]} {
      set kind buffer
    } elseif {[get_property $sta_inst is_inverter]} {
      set kind inverter
    } else {
      set kind logic
      foreach other [get_pins -of_objects $sta_inst] {
        if {[get_property $other is_register_clock]} {
          set kind data
        }
      }
    }
    if {$kind eq "data"} {
      puts "Clock reaches $name, a data pin"
      dict incr counts data
      continue
    }
    if {[dict exists $drivers [$inst getName]]} continue
    dict set drivers [$inst getName] $kind
    dict incr counts $kind
    set loads 0
    foreach output [$inst getITerms] {
      set next [$output getNet]
      if {![$output isOutputSignal] || $next eq "NULL"} continue
      incr loads [expr {[llength [$next getITerms]] - 1}]
      if {[dict exists $seen [$next getName]]} continue
      dict set seen [$next getName] 1
      lappend queue $next
    }

    # The tree builder's dummy loads drive nothing, but their input pins load
    # the tree and take clock power, so they stay on the list
    if {!$loads} {
      lappend unloaded "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
}

if {![dict get $counts register]} {
  fail "the clock from clk reaches no register"
}

# ------------------------------------------------------------------------------
# Instance list
# ------------------------------------------------------------------------------
file mkdir [file dirname $out_file]
set handle [open $out_file w]
foreach name [lsort [dict keys $drivers]] {
  puts $handle $name
}
close $handle

puts [format "Layout instances %7d" [llength [$block getInsts]]]
puts [format "Clock nets       %7d" [dict size $seen]]
foreach kind {buffer inverter gate logic} {
  puts [format "Clock %-10s %7d" $kind [dict get $counts $kind]]
}
foreach kind {register macro data} {
  puts [format "Sink pins %-6s %7d" $kind [dict get $counts $kind]]
}
puts [format "Clock cells without a load %d" [llength $unloaded]]
foreach name [lrange $unloaded 0 9] {
  puts "  $name"
}
puts "Clock cells: [dict size $drivers] instances in $out_file"
