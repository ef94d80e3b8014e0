# ==============================================================================
# eco_repair.tcl  One ECO repair round on extracted parasitics
# ==============================================================================

# Run by flow/eco.tcl in a session of its own: reads ECO_IN_DB and the
# parasitics ECO_SPEF extracted from it, repairs the modes in ECO_MISSES,
# legalizes the new and resized cells, destroys the wires of every net that
# changed, routes those nets globally and writes ECO_OUT_DB for the detailed
# route. The last line of its log gives the count of nets to route.

source flow/common.tcl

set round  $::env(ECO_ROUND)
set misses $::env(ECO_MISSES)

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
read_db $::env(ECO_IN_DB)
set block [ord::get_db_block]
set_dont_use $::env(PLACE_DONT_USE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source $::env(PLATFORM_DIR)/fastroute.tcl

proc read_parasitics {spef} {
  foreach corner {SS TT FF} {
    read_spef -corner $corner $spef
  }
}

# Nets that repair changes take the placement estimate, and every other net
# keeps its extracted parasitics, read after it. The routed guides miss pins of
# some nets, on which the resizer stopped (RSZ-0074) with the global routing
# estimate.
estimate_parasitics -placement
global_route -start_incremental
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_parasitics $::env(ECO_SPEF)
puts [format "Round %d, session on extracted parasitics: worst setup %.1f ps, worst hold %.1f ps" \
  $round [worst_slack -max] [worst_slack -min]]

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
# Repair
# ------------------------------------------------------------------------------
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

# Hold at every corner, scan shift paths included, with the ECO's own margin
# (the scan enable is freed for it as in repair_hold_with_shift)
proc repair_hold_eco {buffer_percent} {
  unset_case_analysis [get_ports test_scan_en]
  set_false_path -from [get_ports test_scan_en]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $buffer_percent
  unset_path_exceptions -from [get_ports test_scan_en]
  set_case_analysis 0 [get_ports test_scan_en]
}
if {$::env(ECO_HOLD)} {
  repair_hold_eco 10
  puts [format "Round %d after hold repair: worst hold %.1f ps" $round [worst_slack -min]]
}

# Test modes that still miss after the functional repair. A repair that the
# incremental global route stops (GRT-0703 in run 14) is reported, and the
# re-extracted figures show what is left.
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
      repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10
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
# moved or resized cell on it, or whose pins changed, is routed afresh.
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
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# A neighbour's clock net keeps its wires: rerouting a leaf net moves the
# arrival at every register on it, which the repair could not see (run 15:
# the round met +5.0 ps of setup and hold on its estimate and read -11.4 ps
# and -2.9 ps once routed and extracted, with 1,216 nets routed afresh). A
# clock pin that loses its access points stops the route, which the next
# attempt then frees.
foreach inst $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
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
global_route -end_incremental
write_db $::env(ECO_OUT_DB)
puts "ECO REPAIR round $round touched [dict size $touched] destroyed $destroyed changed [llength $changed]"
