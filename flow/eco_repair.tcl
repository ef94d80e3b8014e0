# ==============================================================================
# eco_repair.tcl  One ECO repair round on extracted parasitics
# ==============================================================================

# Run by flow/eco.tcl in a session of its own: reads ECO_IN_DB and the
# parasitics ECO_SPEF extracted from it and repairs the modes in ECO_MISSES.
# ECO_REPAIR_KIND vt swaps threshold voltage flavours only (setup to faster
# flavours, hold to slower ones, slew drivers to the fastest), which moves no
# cell and keeps every wire. ECO_REPAIR_KIND full repairs with buffers and
# sizes, legalizes the new and resized cells, destroys the wires of every net
# that changed and routes those nets globally for the detailed route. Either
# writes ECO_OUT_DB; the last line of its log gives the count of nets to route.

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

proc read_parasitics {spef} {
  foreach corner {SS TT FF} {
    read_spef -corner $corner $spef
  }
}

# Nets that repair changes take the placement estimate, and every other net
# keeps its extracted parasitics, read after it. The routed guides miss pins of
# some nets, on which the resizer stopped (RSZ-0074) with the global routing
# estimate.
# The incremental global route is opened in every round, since the global
# router follows every swap and crashes without it (segmentation fault in
# GlobalRouter::addDirtyNet on the first swap). A flavour round never closes
# it: its end destroys the detailed wires of every net on a changed cell (the
# port nets of two swapped port buffers lost theirs in the first run of this
# round, found by the SPEF check of the timing model).
set kind $::env(ECO_REPAIR_KIND)
source $::env(PLATFORM_DIR)/fastroute.tcl
estimate_parasitics -placement
global_route -start_incremental

# The extraction is read before the constraints as well, so that the port
# budgets count from the register nearest the mean arrival on the routed
# wires, as in the mode reports and sign-off. Read on the placement estimate,
# the constraints took another register, 2.2 ps earlier at FF in the build of
# commit 5925c6f, and the hold passes started from -12.5 ps where the mode
# reports read -10.3 ps.
read_parasitics $::env(ECO_SPEF)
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
# Threshold voltage swaps
# ------------------------------------------------------------------------------

# A swap between the flavours of one cell keeps its footprint, pins and metal
# (they differ only in their implant layers), so it needs no routing, and the
# extracted parasitics stay those of the routed wires.
proc flavour_of {master} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}

proc flavour_variant {master flavour} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$flavour"
}

# Cells and pins are handled as objects: their names hold brackets, which a
# name query would read as patterns
proc inst_master {cell} {
  return [get_property $cell ref_name]
}

proc swap_flavour {cell flavour} {
  replace_cell $cell [flavour_variant [inst_master $cell] $flavour]
}

# Worst setup slack through a pin, over every corner (ps)
proc pin_setup_slack {pin} {
  set slack [get_property $pin slack_max]
  return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
}

proc end_hold_slack {pin} {
  set slack [get_property $pin slack_min]
  return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
}

# Hold by swapping cells of a short path to the slowest flavour (R), the
# launching register first, each swap kept only when the setup slack through
# the cell stays above the setup margin and the endpoint's hold gains.
# A path whose cells are all tried is left out of later passes by its
# endpoint and startpoint, not by its endpoint alone: once its register was
# swapped, u_session_ram_4.u_macro/ce_in in run 17 was held at 0.7 ps by a
# second path (from its BIST register), which the later passes never tried.
proc repair_hold_vt {margin} {
  set setup_floor [worst_slack -max]
  set swaps 0
  set reverted 0
  set skipped [dict create]
  for {set pass 1} {$pass <= 6} {incr pass} {
    set path_ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 \
      -endpoint_path_count 1]
    if {![llength $path_ends]} break
    # A swap leaves the path ends stale (reading one after a swap crashed the
    # session), so every path is read before the first swap
    set paths {}
    foreach path_end $path_ends {
      set end_pin [get_property $path_end endpoint]
      set end_name [get_full_name $end_pin]
      set key [list $end_name [get_full_name [get_property $path_end startpoint]]]
      if {[dict exists $skipped $key]} continue
      set candidates {}
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] != 1} continue
        set master [inst_master $cell]
        if {[flavour_of $master] ni {L SL} || [string match ICG* $master]} continue
        lappend candidates [list $cell $pin]
      }
      lappend paths [list $end_pin $key $candidates]
    }
    unset path_ends
    set progress 0
    foreach path $paths {
      lassign $path end_pin key candidates
      set fixed 0
      foreach candidate $candidates {
        lassign $candidate cell out_pin
        set before_hold [end_hold_slack $end_pin]
        if {$before_hold >= $margin} {
          set fixed 1
          break
        }
        set master [inst_master $cell]
        swap_flavour $cell R
        if {[pin_setup_slack $out_pin] < $::env(ECO_VT_SETUP_MARGIN) || [end_hold_slack $end_pin] <= $before_hold} {
          replace_cell $cell $master
          incr reverted
          continue
        }
        incr swaps
        set progress 1
      }
      # The capturing register's own flavour sets its hold time: each other
      # flavour is tried, kept only when the endpoint gains, its setup keeps
      # the margin and the worst hold of the design does not drop
      if {!$fixed && [end_hold_slack $end_pin] < $margin} {
        set cell [get_cells -quiet -of_objects $end_pin]
        if {[llength $cell] == 1 && [flavour_of [inst_master $cell]] ne ""} {
          set master [inst_master $cell]
          foreach flavour {R L SL} {
            if {$flavour eq [flavour_of $master]} continue
            set before_hold [end_hold_slack $end_pin]
            set before_worst [worst_slack -min]
            set current [inst_master $cell]
            swap_flavour $cell $flavour
            if {[end_hold_slack $end_pin] <= $before_hold || \
                [pin_setup_slack $end_pin] < $::env(ECO_VT_SETUP_MARGIN) || \
                [worst_slack -max] < min($::env(ECO_VT_SETUP_MARGIN), $setup_floor) || \
                [worst_slack -min] < min($before_worst, $margin)} {
              replace_cell $cell $current
              incr reverted
            } else {
              incr swaps
              set progress 1
            }
          }
        }
      }
      # Last, the cell that drives the capturing register's clock pin is tried
      # at the fastest flavour, which clocks the register earlier; kept under
      # the same conditions, since it moves every register on that net
      if {!$fixed && [end_hold_slack $end_pin] < $margin} {
        set cell [get_cells -quiet -of_objects $end_pin]
        set clock_pins [expr {[llength $cell] == 1 ? [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"] : {}}]
        set clock_net [expr {[llength $clock_pins] == 1 ? [get_nets -quiet -of_objects $clock_pins] : {}}]
        if {[llength $clock_net] == 1} {
          foreach driver [get_pins -quiet -of_objects $clock_net -filter "direction == output"] {
            set clock_cell [get_cells -quiet -of_objects $driver]
            if {[llength $clock_cell] != 1} continue
            set current [inst_master $clock_cell]
            if {[flavour_of $current] ni {L R}} continue
            set before_hold [end_hold_slack $end_pin]
            set before_worst [worst_slack -min]
            swap_flavour $clock_cell SL
            if {[end_hold_slack $end_pin] <= $before_hold || \
                [worst_slack -max] < min($::env(ECO_VT_SETUP_MARGIN), $setup_floor) || \
                [worst_slack -min] < min($before_worst, $margin)} {
              replace_cell $clock_cell $current
              incr reverted
            } else {
              puts "Hold swaps: clock driver [get_full_name $clock_cell] to SL for [get_full_name $end_pin]"
              incr swaps
              set progress 1
            }
          }
        }
      }
      if {!$fixed && [end_hold_slack $end_pin] < $margin} {
        dict set skipped $key 1
      }
    }
    puts [format "Hold swaps, pass %d: %d cells swapped, %d tried and undone, worst hold %.1f ps" \
      $pass $swaps $reverted [worst_slack -min]]
    if {!$progress} break
  }
  # What is left, for the record
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 10 -endpoint_path_count 1] {
    set cells {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -quiet -of_objects $pin]
      lappend cells [expr {[llength $cell] == 1 ? [inst_master $cell] : [get_full_name $pin]}]
    }
    puts [format "Hold left: %.1f ps at %s through %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end endpoint]] [join $cells {, }]]
  }
  return $swaps
}

# Setup by swapping cells of a long path to the fastest flavour (SL), each
# swap kept only when the endpoint gains and the hold slack through the cell
# stays at the hold margin or where it was. repair_timing's own flavour move
# could not serve: with the incremental global route open (without it the
# router crashed on the first swap) it reroutes the nets of the cells it
# swaps, which destroyed the wires of 59 nets in a run of commit 2e59eff.
proc repair_setup_vt {margin} {
  set swaps 0
  set reverted 0
  set skipped [dict create]
  for {set pass 1} {$pass <= 8} {incr pass} {
    set path_ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 5000 \
      -endpoint_path_count 1]
    if {![llength $path_ends]} break
    # Every path is read before the first swap, which leaves path ends stale
    set paths {}
    foreach path_end $path_ends {
      set end_pin [get_property $path_end endpoint]
      set end_name [get_full_name $end_pin]
      if {[dict exists $skipped $end_name]} continue
      set candidates {}
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] != 1} continue
        set master [inst_master $cell]
        if {[flavour_of $master] ni {L R} || [string match ICG* $master]} continue
        lappend candidates [list $cell $pin]
      }
      lappend paths [list $end_pin $end_name $candidates]
    }
    unset path_ends
    set progress 0
    foreach path $paths {
      lassign $path end_pin end_name candidates
      foreach candidate $candidates {
        lassign $candidate cell out_pin
        set before [pin_setup_slack $end_pin]
        if {$before >= $margin} break
        set before_hold [end_hold_slack $out_pin]
        set master [inst_master $cell]
        swap_flavour $cell SL
        if {[pin_setup_slack $end_pin] <= $before || \
            [end_hold_slack $out_pin] < min($before_hold, $::env(ECO_VT_HOLD_MARGIN))} {
          replace_cell $cell $master
          incr reverted
          continue
        }
        incr swaps
        set progress 1
      }
      if {[pin_setup_slack $end_pin] < $margin} {
        dict set skipped $end_name 1
      }
    }
    puts [format "Setup swaps, pass %d: %d cells to SL, %d tried and undone, worst setup %.1f ps" \
      $pass $swaps $reverted [worst_slack -max]]
    if {!$progress} break
  }
  return $swaps
}

# Slew by swapping drivers to the fastest flavour (SL). Every data pin over
# the earlier stages' target (DESIGN_SLEW_MARGIN below its limit) is taken,
# so that the round keeps their margin where a swap can reach it. A swap is
# kept only when the pin's slew falls and the worst hold stays at the hold
# margin or where it was. Clock nets are left to the tree's own repair.
proc slew_pins {margin} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_count 100000 -no_line_splits -digits 1
  set text [sta::redirect_string_end]
  set pins [dict create]
  set lines 0
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit slew slack]} continue
    incr lines
    if {$slew > $limit * (1.0 - $margin / 100.0)} {
      dict set pins $pin [list $limit $slew]
    }
  }
  if {!$lines} {
    fail "slew report has no pin line"
  }
  return $pins
}

proc count_over {pins fraction} {
  set count 0
  dict for {name values} $pins {
    lassign $values limit slew
    if {$slew > $fraction * $limit} {
      incr count
    }
  }
  return $count
}

# The pins' names are read from a report, so each is found among the pins of
# the design by its full name, not by a pattern
proc repair_slew_vt {margin} {
  set pins [slew_pins $margin]
  set target [expr {1.0 - $margin / 100.0}]
  puts [format "Slew swaps: %d pins over %.0f%% of their limit, %d over it" \
    [dict size $pins] [expr {100 * $target}] [count_over $pins 1.0]]
  if {![dict size $pins]} {
    return 0
  }
  set by_name [dict create]
  foreach pin [get_pins -hierarchical *] {
    set name [get_full_name $pin]
    if {[dict exists $pins $name]} {
      dict set by_name $name $pin
    }
  }
  set swaps 0
  set tried [dict create]
  dict for {name values} $pins {
    if {![dict exists $by_name $name]} {
      fail "slew swaps: pin $name not found"
    }
    set pin [dict get $by_name $name]
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [sta::is_clock $pin]} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -quiet -of_objects $driver]
      if {[llength $cell] != 1} continue
      set master [inst_master $cell]
      if {[flavour_of $master] ni {L R} || [string match ICG* $master]} continue
      if {[dict exists $tried [get_full_name $cell]]} continue
      dict set tried [get_full_name $cell] 1
      set slew_before [get_property $pin slew_max]
      set hold_before [worst_slack -min]
      swap_flavour $cell SL
      if {[get_property $pin slew_max] >= $slew_before || \
          [worst_slack -min] < min($hold_before, $::env(ECO_VT_HOLD_MARGIN))} {
        replace_cell $cell $master
        continue
      }
      incr swaps
    }
  }
  set left [slew_pins $margin]
  puts [format "Slew swaps: %d of %d drivers to SL; %d pins left over %.0f%% of their limit, %d over it" \
    $swaps [dict size $tried] [dict size $left] [expr {100 * $target}] [count_over $left 1.0]]
  dict for {name values} $left {
    lassign $values limit slew
    puts [format "Slew left: %.1f ps (limit %.1f ps) at %s" $slew $limit $name]
  }
  return $swaps
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
set places_before  [instance_places]
set pins_before    [net_pins]
set masters_before [instance_masters]

proc wired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}
set wired_before [wired_nets]
if {$kind eq "vt"} {
  # Setup, hold and slew by flavour swaps alone (replace_cell, which keeps
  # the wires): no cell moves and no wire changes, so the routed layout stays
  # as it is and the extracted parasitics stay exact. The margins are small
  # for that reason.
  repair_setup_vt $::env(ECO_VT_SETUP_MARGIN)
  puts [format "Round %d after setup swaps: worst setup %.1f ps" $round [worst_slack -max]]
  unset_case_analysis [get_ports test_scan_en]
  set_false_path -from [get_ports test_scan_en]
  repair_hold_vt $::env(ECO_VT_HOLD_MARGIN)
  unset_path_exceptions -from [get_ports test_scan_en]
  set_case_analysis 0 [get_ports test_scan_en]
  puts [format "Round %d after hold swaps: worst hold %.1f ps" $round [worst_slack -min]]
  set pins [get_ports {test_mode test_scan_en}]
  unset_case_analysis $pins
  repair_slew_vt $::env(DESIGN_SLEW_MARGIN)
  set_case_analysis 0 $pins
  foreach mode $misses {
    if {$mode eq "func"} continue
    read_mode_constraints $mode
    if {[worst_slack -max] < $::env(ECO_VT_SETUP_MARGIN)} {
      repair_setup_vt $::env(ECO_VT_SETUP_MARGIN)
    }
    if {[worst_slack -min] < $::env(ECO_VT_HOLD_MARGIN)} {
      repair_hold_vt $::env(ECO_VT_HOLD_MARGIN)
    }
    puts [format "Round %d in %s: worst setup %.1f ps, worst hold %.1f ps" \
      $round $mode [worst_slack -max] [worst_slack -min]]
    read_constraints
    set_propagated_clock [all_clocks]
  }
} else {
  # Slew, capacitance and fanout
  repair_design_with_test_pins $::env(DESIGN_SLEW_MARGIN)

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
if {$kind ne "vt"} {
  detailed_placement
}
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
if {$kind ne "vt"} {
  global_route -end_incremental
} elseif {[wired_nets] != $wired_before} {
  fail "flavour swaps left [wired_nets] nets with wires of $wired_before"
}
write_db $::env(ECO_OUT_DB)
puts "ECO REPAIR round $round touched [dict size $touched] destroyed $destroyed changed [llength $changed]"
