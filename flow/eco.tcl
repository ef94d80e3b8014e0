# ==============================================================================
# eco.tcl  Timing repair on extracted parasitics of the routed database
# ==============================================================================

source flow/common.tcl
set_thread_count $::env(ROUTE_THREADS)

# ------------------------------------------------------------------------------
# Corners and database
# ------------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners SS TT FF
foreach {corner files} [list SS $::env(ECO_SLOW_LIBS) TT $::env(ECO_TYPICAL_LIBS) FF $::env(ECO_FAST_LIBS)] {
  foreach file [concat $files $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $file
  }
}
read_db $build_dir/routed.odb
set block [ord::get_db_block]
set_dont_use $::env(PLACE_DONT_USE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source $::env(PLATFORM_DIR)/fastroute.tcl

# ------------------------------------------------------------------------------
# Extraction and mode reports
# ------------------------------------------------------------------------------

# Parasitics come from a session of its own (flow/extract.tcl), because
# extraction drops the router's patches from the database it reads
proc extract {odb spef} {
  exec env EXTRACT_DB=$odb EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -threads 1 -exit flow/extract.tcl >& $spef.log
}

proc read_parasitics {spef} {
  foreach corner {SS TT FF} {
    read_spef -corner $corner $spef
  }
}

# Each mode is timed in a session of its own, as sign-off does, and the three
# run side by side on two threads each
proc mode_figures {odb spef} {
  set sessions {}
  foreach mode {func shift mbist} {
    lappend sessions [open "|env ECO_MODE=$mode ECO_DB=$odb ECO_SPEF=$spef THREADS=2 \
      openroad -no_init -no_splash -threads 2 -exit flow/eco_modes.tcl 2>@1"]
  }
  set figures {}
  foreach session $sessions mode {func shift mbist} {
    set text [read $session]
    set log [open $::build_dir/logs/11_eco_$mode.log w]
    puts $log $text
    close $log
    if {[catch {close $session} message]} {
      fail "mode report of $mode: $message"
    }
    foreach line [split $text \n] {
      if {[regexp {^ECO MODE\s+(\S+)\s+(\S+)\s+setup\s+(\S+)\s+hold\s+(\S+)\s+slew_over\s+(\d+)\s+worst_slew\s+(\S+)} \
             $line -> mode corner setup hold slews worst_slew]} {
        dict set figures $mode $corner [list $setup $hold $slews $worst_slew]
      }
    }
  }
  if {[dict size $figures] != 3} {
    fail "mode report: figures of [dict size $figures] modes"
  }
  return $figures
}

proc print_figures {title figures} {
  puts $title
  puts [format "  %-6s %-3s %9s %9s %9s %10s" mode corner setup_ps hold_ps slew_over worst_slew]
  dict for {mode corners} $figures {
    dict for {corner values} $corners {
      lassign $values setup hold slews worst_slew
      puts [format "  %-6s %-3s %9.1f %9.1f %9d %10.1f" $mode $corner $setup $hold $slews $worst_slew]
    }
  }
}

# The worst of every mode and corner: setup, hold and slew misses
proc worst_figures {figures} {
  set setup 1e9
  set hold 1e9
  set slews 0
  dict for {mode corners} $figures {
    dict for {corner values} $corners {
      set setup [expr {min($setup, [lindex $values 0])}]
      set hold  [expr {min($hold, [lindex $values 1])}]
      set slews [expr {$slews + [lindex $values 2]}]
    }
  }
  return [list $setup $hold $slews]
}

proc mode_misses {figures} {
  set misses {}
  dict for {mode corners} $figures {
    dict for {corner values} $corners {
      lassign $values setup hold slews
      if {$setup < 0 || ($hold < 0 && $::env(ECO_HOLD)) || $slews > 0} {
        lappend misses $mode
        break
      }
    }
  }
  return $misses
}

# A mode other than func is repaired with its own SDC read over the functional
# one, which redefines the clock and sets the mode pins, and read back after
proc read_mode_constraints {mode} {
  foreach file [list constraints/chilaw_mtu_$mode.sdc constraints/chilaw_mtu.sdc] {
    if {[catch {read_sdc $file} message]} {
      fail "$file: $message"
    }
  }
  set_max_fanout 32 [current_design]
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Repair helpers
# ------------------------------------------------------------------------------

# A swap between threshold voltage flavours keeps the cell's metal and pins,
# so a place is compared by the master's name without its flavour
proc instance_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [instance_place $inst]
  }
  return $places
}

proc instance_place {inst} {
  set footprint [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]
  return [list {*}[$inst getLocation] [$inst getOrient] $footprint]
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc instance_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# ------------------------------------------------------------------------------
# Parasitics of the routed database
# ------------------------------------------------------------------------------
set spef $build_dir/eco_routed.spef
extract $build_dir/routed.odb $spef
set figures_before [mode_figures $build_dir/routed.odb $spef]
print_figures "Before the ECO, extracted:" $figures_before

# Nets that repair changes take the placement estimate, and every other net
# keeps its extracted parasitics, read after it. The routed guides miss pins of
# some nets, on which the resizer stopped (RSZ-0074) with the global routing
# estimate.
estimate_parasitics -placement
global_route -start_incremental
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_parasitics $spef
puts [format "Session on extracted parasitics: worst setup %.1f ps, worst hold %.1f ps" \
  [worst_slack -max] [worst_slack -min]]

# ------------------------------------------------------------------------------
# Incremental detailed route
# ------------------------------------------------------------------------------

# The router can stop in pin access on a pin that has lost its access points
# beside a new or moved cell (DRT-1231 on two scan enable pins in run 14), on
# nets whose wires were kept. The wires of every net on the named pins' cells
# are then destroyed too and the route is run again, up to four times; any
# other stop, or a fifth, fails the stage.
proc route_eco_nets {round} {
  global block report_dir
  for {set attempt 1} {1} {incr attempt} {
    # The error names only its code: the pins are read from the route's log
    set route_log $report_dir/eco_route_${round}_$attempt.log
    if {![catch {
      tee -file $route_log [list detailed_route \
        -output_drc $report_dir/eco_drc_$round.rpt \
        -droute_end_iter 64 \
        -verbose 1]
    } message]} {
      return
    }
    set handle [open $route_log]
    set text [read $handle]
    close $handle
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {$attempt > 4 || ![llength $pins]} {
      fail "ECO round $round: detailed route stopped (attempt $attempt): $message"
    }
    set destroyed 0
    foreach {match pin} $pins {
      set inst_name [join [lrange [split $pin /] 0 end-1] /]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        fail "ECO round $round: DRT-1231 names $pin, whose cell $inst_name is not in the block"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr destroyed
        }
      }
    }
    puts "ECO round $round: detailed route stopped on [expr {[llength $pins] / 2}] pins without access\
      points (attempt $attempt); wires of $destroyed nets on their cells destroyed, routing again"
  }
}

# ------------------------------------------------------------------------------
# Repair rounds
# ------------------------------------------------------------------------------
set figures $figures_before
set round 0
set ran_route 0
set measured 1
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2}]
while {$round < $rounds} {
  lassign [worst_figures $figures] worst_setup worst_hold slew_misses
  set misses [mode_misses $figures]
  if {![llength $misses]} break
  if {$worst_hold < 0 && !$::env(ECO_HOLD)} {
    puts [format "Hold left unrepaired (ECO_HOLD=0): worst hold %.1f ps" $worst_hold]
  }
  incr round
  puts "ECO round $round: misses in [join $misses {, }]"

  if {$round > 1} {
    estimate_parasitics -placement
    global_route -start_incremental
    read_parasitics $spef
  }
  set places_before  [instance_places]
  set pins_before    [net_pins]
  set masters_before [instance_masters]

  # Slew, capacitance and fanout
  repair_design_with_test_pins $::env(ECO_SLEW_MARGIN)

  # Setup. Removing a buffer merges two nets, and the incremental global route
  # then looks for a segment at the pin of the removed buffer in guides that
  # the detailed route has changed: it stopped there (GRT-0703) in the mbist
  # repair of run 14 and in the functional repair of run 15.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
  puts [format "Round %d after setup repair: worst setup %.1f ps" $round [worst_slack -max]]

  # Hold at every corner, scan shift paths included
  if {$::env(ECO_HOLD)} {
    repair_hold_with_shift 10
    puts [format "Round %d after hold repair: worst hold %.1f ps" $round [worst_slack -min]]
  }

  # Test modes that still miss after the functional repair. A repair that the
  # incremental global route stops (GRT-0703 in run 14) is reported, and the
  # re-extracted figures below show what is left.
  foreach mode $misses {
    if {$mode eq "func"} continue
    read_mode_constraints $mode
    set mode_setup [worst_slack -max]
    set mode_hold  [worst_slack -min]
    if {$mode_setup >= 0 && ($mode_hold >= 0 || !$::env(ECO_HOLD))} {
      puts [format "Round %d in %s: met after the functional repair (setup %.1f ps, hold %.1f ps)" \
        $round $mode $mode_setup $mode_hold]
    } elseif {[catch {
      repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
      if {$::env(ECO_HOLD)} {
        repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 10
      }
    } message]} {
      puts "Round $round in $mode: repair stopped, $message"
    } else {
      puts [format "Round %d in %s: worst setup %.1f ps, worst hold %.1f ps" \
        $round $mode [worst_slack -max] [worst_slack -min]]
    }
    read_constraints
    set_propagated_clock [all_clocks]
  }

  # Only new and resized cells move in legalization
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # A net keeps its old wires unless they are destroyed: every net with a new,
  # moved or resized cell on it, or whose pins changed, is routed afresh
  # A cell placed against an unchanged one can take the access points of its
  # pins (DRT-1231 on three scan enable pins in run 14), so the nets of the
  # cells that abut a new or moved cell in its row are routed afresh too.
  set touched [dict create]
  set changed {}
  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    set name [$inst getName]
    if {[dict exists $places_before $name] && [dict get $places_before $name] eq [instance_place $inst]} continue
    lappend changed $inst
  }
  set neighbours {}
  foreach inst $changed {
    set box [$inst getBBox]
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry x_min x_max other
      if {$x_max >= [$box xMin] && $x_min <= [$box xMax] && $other ne $inst} {
        lappend neighbours $other
      }
    }
  }
  foreach inst [concat $changed $neighbours] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name [$block findNet $name]
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO round $round: [dict size $touched] nets touched, wires of $destroyed destroyed"
  global_route -end_incremental
  if {![dict size $touched]} break

  set route_start [clock seconds]
  route_eco_nets $round
  incr ran_route
  set measured 0
  puts "ECO round $round: detailed route took [expr {[clock seconds] - $route_start}] s"

  # Parasitics of the new wires, which decide on a second round. After that,
  # the written database is measured below.
  if {$round == $rounds} break
  write_db $build_dir/eco_round.odb
  set spef $build_dir/eco_round_$round.spef
  extract $build_dir/eco_round.odb $spef
  set figures [mode_figures $build_dir/eco_round.odb $spef]
  print_figures "After round $round, extracted:" $figures
  set measured 1
}

# ------------------------------------------------------------------------------
# Row fill
# ------------------------------------------------------------------------------

# Every row gap is filled so that wells and rails run unbroken between taps
filler_placement $::env(FILL_CELLS)
global_connect

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}
check_supplies
check_macros

# ------------------------------------------------------------------------------
# Port net names
# ------------------------------------------------------------------------------
name_port_nets

write_stage eco

# ------------------------------------------------------------------------------
# Figures of the written database
# ------------------------------------------------------------------------------

# Row fill and the port net's name leave timing as the last round measured
# it, so the wires of a round that ended the loop are extracted here
if {$ran_route && !$measured} {
  set spef $build_dir/eco.spef
  extract $build_dir/eco.odb $spef
  set figures [mode_figures $build_dir/eco.odb $spef]
}
set figures_after $figures
print_figures "Before the ECO, extracted from routed.odb:" $figures_before
print_figures "After the ECO ($round rounds, $ran_route detailed routes), extracted from eco.odb:" $figures_after
lassign [worst_figures $figures_after] worst_setup worst_hold slew_misses
puts [format "After the ECO: worst setup %.1f ps, worst hold %.1f ps, %d slew violations" \
  $worst_setup $worst_hold $slew_misses]
