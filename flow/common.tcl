# ==============================================================================
# common.tcl  Libraries, corner and guards shared by every stage
# ==============================================================================

set_thread_count $::env(THREADS)

set design     $::env(DESIGN)
set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Libraries at the slow corner
# ------------------------------------------------------------------------------
proc read_libraries {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach file $::env(SLOW_LIBS) {
    read_liberty $file
  }
  foreach file $::env(MACRO_LIBS) {
    read_liberty $file
  }
}

# From the clock tree on, hold is repaired at FF while setup stays at SS. The
# macros have a typical view only, which both corners read.
proc read_corner_libraries {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners slow fast
  foreach file $::env(SLOW_LIBS) {
    read_liberty -corner slow $file
  }
  foreach file $::env(FAST_LIBS) {
    read_liberty -corner fast $file
  }
  foreach file $::env(MACRO_LIBS) {
    read_liberty -corner slow $file
    read_liberty -corner fast $file
  }
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach file $::env(CELL_LEFS) {
    read_lef $file
  }
  foreach file $::env(MACRO_LEFS) {
    read_lef $file
  }
}

# ------------------------------------------------------------------------------
# Stage databases
# ------------------------------------------------------------------------------
proc fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

# Repair builds a tree of buffers for any net over 32 loads. Placement repair
# drove up to 131 loads from one buffer, whose routed wire broke the slew limit
# (run 13). The limit is the flow's own and stays out of the mode files.
proc read_constraints {} {
  foreach file $::env(FUNC_SDC) {
    if {[catch {read_sdc $file} message]} {
      fail "$file: $message"
    }
  }
  set_max_fanout 32 [current_design]
}

proc load_stage {stage} {
  read_libraries
  read_db $::build_dir/$stage.odb
  read_constraints
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Until the tree is built, clock pins see the slew that the tree must meet
  set_clock_transition 60 [get_clocks clk]
}

# Stages after the tree: both corners, propagated clock, budgets from the
# mean arrival at the registers
proc load_built_stage {stage} {
  read_corner_libraries
  read_db $::build_dir/$stage.odb
  set ::clock_tree_built 1
  read_constraints
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}

# Mirroring for wire length, cell by cell in order of name. optimize_mirroring
# takes nets of equal length in the order of their addresses in memory, so two
# runs of one database mirrored 39,615 and 39,617 cells. A cell is mirrored
# only where its nets get shorter.
proc net_length {nets} {
  set length 0
  foreach net $nets {
    set box [$net getTermBBox]
    incr length [expr {[$box dx] + [$box dy]}]
  }
  return $length
}

proc mirror_cells {{max_pins 64}} {
  set flipped {R0 MY MY R0 MX R180 R180 MX}
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[$inst isCore] && ![$inst isFixed]} {
      lappend names [$inst getName]
    }
  }
  set mirrored 0
  set saved 0
  foreach name [lsort $names] {
    set inst [$block findInst $name]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net in $nets || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[llength [$net getITerms]] > $max_pins} continue
      lappend nets $net
    }
    if {![llength $nets]} continue
    set before [net_length $nets]
    set orient [$inst getOrient]
    $inst setLocationOrient [dict get $flipped $orient]
    set after [net_length $nets]
    if {$after < $before} {
      incr mirrored
      incr saved [expr {$before - $after}]
    } else {
      $inst setLocationOrient $orient
    }
  }
  puts [format "Mirrored %d cells, wire length %.1f um shorter" $mirrored [expr {$saved / 1000.0}]]
}

# The test pins are constant in every mode, so repair would leave their nets
# unbuffered (test_mode reached 1 ns of slew at the clock gates). They are
# freed for electrical repair. The margin (percent of the slew and capacitance
# limits) covers the step from estimated to extracted wires: run 14 met the
# 320 ps limit on the global route estimate and read up to 434.5 ps on 74 pins
# once extracted.
proc repair_design_with_test_pins {{margin 0}} {
  set pins [get_ports {test_mode test_scan_en}]
  unset_case_analysis $pins
  repair_design -slew_margin $margin -cap_margin $margin
  set_case_analysis 0 $pins
}

# Hold repair of the functional and the scan shift paths in one pass. The scan
# enable is freed for it, and its own paths are left out, because every mode
# holds it constant.
#
# The scan input legs are repaired with SCAN_IN_HOLD_MARGIN more margin: their
# earliest input delay is moved that much earlier for the repair alone, and
# put back to the budget of the constraints (0 against the mean clock arrival)
# afterwards. The constraints themselves, and so sign-off, are unchanged.
#
# Hold cells are the delay cells HB4xp67 (about 35 ps at FF, 2.4 times a
# BUFx2 for 1.4 times its area); the platform's bar on *xp* cells is lifted
# for them alone, for this repair. A second pass with plain buffers takes the
# endpoints whose setup slack leaves no room for a delay cell. Of run 20's
# 8,859 hold cells (all BUFx2) at the tree, 4,324 lay on paths into the macro
# inputs, most of them in front of the test multiplexer on both of its
# inputs; each macro input with a hold miss therefore first gets delay cells
# of its own at the pin, which serve every path into it.
proc repair_hold_with_shift {{buffer_percent 40}} {
  set scan_inputs [get_ports test_scan_in*]
  if {[llength $scan_inputs] != 16} {
    fail "repair_hold_with_shift: [llength $scan_inputs] scan input ports, 16 expected"
  }
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -min [expr {-$::env(SCAN_IN_HOLD_MARGIN)}] $scan_inputs
  unset_case_analysis [get_ports test_scan_en]
  set_false_path -from [get_ports test_scan_en]
  set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  if {![llength $delay_cells]} {
    fail "repair_hold_with_shift: no cell matches $::env(HOLD_DELAY_CELLS)"
  }
  delay_macro_inputs $::env(HOLD_MACRO_CELL) $::env(HOLD_SLACK_MARGIN) 3
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $buffer_percent
  set_dont_use $delay_cells
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $buffer_percent
  unset_path_exceptions -from [get_ports test_scan_en]
  set_case_analysis 0 [get_ports test_scan_en]
  set_input_delay {*}$outside -min 0 $scan_inputs
}

# Delay cells at the macro inputs whose FF hold slack is under the margin, one
# a round, placed at the pin. A pin whose setup slack at SS would not keep
# setup_room ps after the cell is left to the repair that follows.
proc delay_macro_inputs {cell_name margin rounds {setup_room 100}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells [get_lib_cells $cell_name]
  if {![llength $cells]} {
    fail "delay_macro_inputs: no cell matches $cell_name"
  }
  set cell [get_property [lindex $cells 0] name]
  # insert_buffer appends a number of its own to each name; the index that
  # comes first counts the delay cells of earlier calls, so that every call
  # gives names of its own
  set index 0
  foreach inst [$block getInsts] {
    if {[string match hold_macro_* [$inst getName]]} {
      incr index
    }
  }
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set targets {}
    set skipped 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {![string is double -strict $hold] || $hold >= $margin} continue
        if {![string is double -strict $setup] || $setup < $setup_room} {
          incr skipped
          continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend targets [list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
    foreach target $targets {
      lassign $target pin x y
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
        -buffer_name hold_macro_$index -net_name hold_macro_net_$index
      incr index
    }
    incr total [llength $targets]
    puts "Macro input delay round $round: [llength $targets] cells, $skipped pins without setup room"
    if {![llength $targets]} {
      break
    }
  }
  if {$total} {
    detailed_placement
    estimate_parasitics -placement
  }
  puts "Macro input delay cells: $total"
}

# A buffer at a port leaves the port on a new net and the old one named after
# the port. A Verilog netlist reads a net of the port's name as the port, which
# shorts the buffer (sign-off saw loops and fighting drivers on 1,053 nets of
# a run 14 database). Each port's net takes the port's name.
proc name_port_nets {} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set other [$block findNet [$bterm getName]]
    if {$net eq "NULL" || $other eq "NULL" || $other eq $net} continue
    $other rename "[$bterm getName]_root_net"
    $net rename [$bterm getName]
  }
}

proc write_stage {stage} {
  write_db $::build_dir/$stage.odb
}

# ------------------------------------------------------------------------------
# Guards
# ------------------------------------------------------------------------------

# A query that matches nothing stops the flow. OpenSTA only warns about it, so
# its warning procedure is replaced for "not found" messages.
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    error "STA-$id $message"
  }
  utl::warn STA $id $message
}

# Endpoints without a check, ports without a budget, clocks or loops that time
# nothing. OpenSTA counts a pin that only set_max_delay bounds (rst_n and the
# reset synchronizer behind it) as unconstrained, so such a pin is let pass
# when its worst path is a path-delay check. check_timing misses an output
# whose delay was removed, so every output is also asked for its path.
proc bounded_by_max_delay {name} {
  set pin [get_pins -quiet $name]
  set options [expr {[llength $pin] ? [list -to $pin] : [list -from [get_ports $name]]}]
  foreach path_end [find_timing_paths {*}$options -path_delay max] {
    if {[$path_end is_path_delay]} {
      return 1
    }
  }
  return 0
}

proc check_constrained {} {
  set failures 0
  # no input delay, no output delay, multiple clocks, no clock, unconstrained
  # endpoints, loops, generated clocks
  foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set message [lindex $error 0]
    set names   [lrange $error 1 end]
    if {[regexp {unconstrained endpoint|set_input_delay} $message]} {
      set open {}
      foreach name $names {
        if {![bounded_by_max_delay $name]} {
          lappend open $name
        }
      }
      if {![llength $open]} continue
      set names $open
    }
    puts $message
    foreach name $names {
      puts "  $name"
    }
    incr failures
  }

  set open {}
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "output"} continue
    foreach path_end [find_timing_paths -to $port -unconstrained -path_delay max] {
      if {[$path_end is_unconstrained]} {
        lappend open [get_full_name $port]
      }
    }
  }
  if {[llength $open]} {
    puts "Outputs without a check: [lrange $open 0 9]"
    incr failures
  }

  if {$failures} {
    fail "check_setup found unconstrained or unclocked logic"
  }
  puts "Constraints: every endpoint is constrained"
}

# ------------------------------------------------------------------------------
# Macro legality
# ------------------------------------------------------------------------------

# Every macro is fixed inside the core in R0 or MY, on the row and M4 track
# grid, and keeps its halo clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set halo  [expr {int(round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron]))}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] != 16} {
    fail "expected 16 macros, found [llength $macros]"
  }
  set errors 0
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      puts "MACRO $name is not fixed ([$inst getPlacementStatus])"
      incr errors
    }
    if {[$inst getOrient] ni {R0 MY}} {
      puts "MACRO $name has orientation [$inst getOrient]"
      incr errors
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "MACRO $name lies outside the core"
      incr errors
    }
    if {([$box xMin] - [$core xMin]) % 54 != 0 || ([$box yMin] - [$core yMin]) % 270 != 0 ||
        [$box yMin] % 48 != 0} {
      puts "MACRO $name is off the site, row or M4 track grid"
      incr errors
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set near [$other getBBox]
      if {[$box xMin] < [$near xMax] + 2 * $halo && [$near xMin] < [$box xMax] + 2 * $halo &&
          [$box yMin] < [$near yMax] + 2 * $halo && [$near yMin] < [$box yMax] + 2 * $halo} {
        puts "MACRO $name is inside the halo of [$other getName]"
        incr errors
      }
    }
  }
  if {$errors} {
    fail "$errors illegal macro placements"
  }
  puts "Macros: [llength $macros] fixed, legal"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# Every power and ground pin of every instance is on VDD or VSS
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        if {$open < 20} {
          puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
        incr open
      }
    }
  }
  if {$open} {
    fail "$open supply pins are unconnected"
  }
  puts "Supplies: every supply pin is connected"
}
