# ==============================================================================
# check_floorplan.tcl  Floorplan, pin and scan targets on the placed design
# ==============================================================================

# Usage: openroad -exit scripts/check_floorplan.tcl, with the flow settings of
# flow/config.mk in the environment. CHECK_DB names the placed database
# (default BUILD_DIR/placed.odb) and CHECK_START_DB the one before any repair
# (default BUILD_DIR/scan.odb).

set build_dir $::env(BUILD_DIR)
set placed_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/placed.odb"}]
set start_file  [expr {[info exists ::env(CHECK_START_DB)] ? $::env(CHECK_START_DB) : "$build_dir/scan.odb"}]

set misses 0

# Open items: a row 'floorplan.ITEM reason' in signoff/pending lets the miss of
# ITEM stand as PENDING. A row that matches no miss is a miss of its own.
set pending      [dict create]
set pending_seen [list]
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^floorplan\.(\S+)\s+(.+)$} $line -> item reason]} {
      dict set pending $item $reason
    }
  }
  close $handle
}

proc figure {name value format} {
  puts [format "%-34s $format" $name $value]
}

proc check {name passed value {limit ""}} {
  set word [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed && [dict exists $::pending $name]} {
    set word PENDING
    lappend ::pending_seen $name
  }
  puts [format "%-4s %-34s %s%s" $word $name $value [expr {$limit eq "" ? "" : "  (limit $limit)"}]]
  if {$word eq "FAIL"} {
    incr ::misses
  }
}

proc um {value} {
  return [expr {double($value) / 1000}]
}

# ------------------------------------------------------------------------------
# Databases
# ------------------------------------------------------------------------------
foreach file [list $placed_file $start_file] {
  if {![file exists $file]} {
    puts "FAIL database $file is missing"
    exit 1
  }
}
read_db $placed_file
set block [ord::get_db_block]
if {[$block getDbUnitsPerMicron] != 1000} {
  puts "FAIL expected 1000 database units per micron"
  exit 1
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_file
set start_block [[$start_db getChip] getBlock]

set die  [$block getDieArea]
set core [$block getCoreArea]

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
proc utilization {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100 * $used / (double([$core dx]) * [$core dy])}]
}

set aspect [expr {double([$core dx]) / [$core dy]}]
set target [expr {100 * $::env(CORE_UTILIZATION)}]
set start_utilization  [utilization $start_block]
set placed_utilization [utilization $block]
figure core_width_um  [um [$core dx]] %.2f
figure core_height_um [um [$core dy]] %.2f
check core_aspect [expr {abs($aspect - 1.3) <= 0.02}] [format %.3f $aspect] "1.3 +- 0.02, long edges north and south"
check utilization_target [expr {abs($target - 52) < 0.01}] [format %.1f $target] "52"
check start_utilization_pct [expr {abs($start_utilization - 52) <= 1.5}] [format %.2f $start_utilization] "52 +- 1.5"
check placed_utilization_pct [expr {$placed_utilization <= $start_utilization + 5}] \
  [format %.2f $placed_utilization] [format "start + 5 = %.2f" [expr {$start_utilization + 5}]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set halo [expr {int(round($::env(MACRO_HALO) * 1000))}]
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] $inst
  }
}
check macro_count [expr {[dict size $macros] == 16}] [dict size $macros] 16

proc macro {name} {
  if {![dict exists $::macros $name]} {
    check "macro $name" 0 missing
    return ""
  }
  return [dict get $::macros $name]
}

# Expected orientation of each macro
set expected {}
for {set index 0} {$index < 8} {incr index} {
  dict set expected u_session_ram_$index.u_macro [expr {$index < 4 ? "MY" : "R0"}]
}
for {set index 0} {$index < 4} {incr index} {
  dict set expected u_clamp_ram_$index.u_macro R0
  dict set expected u_buffer_ram_$index.u_macro [expr {$index % 2 == 0 ? "MY" : "R0"}]
}
set wrong {}
dict for {name orientation} $expected {
  set inst [macro $name]
  if {$inst ne "" && [$inst getOrient] ne $orientation} {
    lappend wrong "$name=[$inst getOrient]"
  }
}
check macro_orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? $wrong : "R0/MY as planned"}]

# Halos: no macro within two halos of another, no cell inside a halo
set close {}
set names [dict keys $macros]
foreach first $names {
  set a [[dict get $macros $first] getBBox]
  foreach second $names {
    if {$second <= $first} continue
    set b [[dict get $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] + 2 * $halo && [$b xMin] < [$a xMax] + 2 * $halo &&
        [$a yMin] < [$b yMax] + 2 * $halo && [$b yMin] < [$a yMax] + 2 * $halo} {
      lappend close "$first/$second"
    }
  }
}
check macro_spacing [expr {![llength $close]}] [expr {[llength $close] ? $close : "every pair at least two halos apart"}]

set inside 0
set outside_core {}
foreach name $names {
  set box [[dict get $macros $name] getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax]} {
    lappend outside_core $name
  }
}
check macros_inside_core [expr {![llength $outside_core]}] [expr {[llength $outside_core] ? $outside_core : "all"}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach name $names {
    set m [[dict get $macros $name] getBBox]
    if {[$box xMax] > [$m xMin] - $halo && [$box xMin] < [$m xMax] + $halo &&
        [$box yMax] > [$m yMin] - $halo && [$box yMin] < [$m yMax] + $halo} {
      incr inside
      break
    }
  }
}
check cells_in_halos [expr {$inside == 0}] $inside 0

# Groups: session columns at the west edge with the lookup channel, clamp
# column at the east edge, elastic buffer above the south edge
proc box_of {name} {
  set inst [macro $name]
  if {$inst eq ""} {
    return {0 0 0 0}
  }
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [box_of u_session_ram_0.u_macro] west_x0 - west_x1
lassign [box_of u_session_ram_4.u_macro] east_x0 - east_x1
set lookup_channel [um [expr {$east_x0 - $west_x1}]]
check session_at_west_edge [expr {$west_x0 == [$core xMin]}] [format %.3f [um [expr {$west_x0 - [$core xMin]}]]] "0 um from the core edge"
check lookup_channel_um [expr {abs($lookup_channel - $::env(SESSION_CHANNEL)) < 0.5}] [format %.2f $lookup_channel] \
  "$::env(SESSION_CHANNEL) +- 0.5"

set clamp_gap {}
foreach index {0 1 2 3} {
  lassign [box_of u_clamp_ram_$index.u_macro] x0 - x1
  lappend clamp_gap [um [expr {[$core xMax] - $x1}]]
}
check clamp_at_east_edge [expr {[tcl::mathfunc::max {*}$clamp_gap] < 0.5}] \
  [format %.3f [tcl::mathfunc::max {*}$clamp_gap]] "under 0.5 um from the core edge"

lassign [box_of u_buffer_ram_0.u_macro] b0_x0 b0_y0 b0_x1 b0_y1
lassign [box_of u_buffer_ram_1.u_macro] b1_x0 b1_y0 b1_x1 b1_y1
lassign [box_of u_buffer_ram_2.u_macro] b2_x0 b2_y0 b2_x1 b2_y1
lassign [box_of u_buffer_ram_3.u_macro] b3_x0 b3_y0 b3_x1 b3_y1
set south_gap [um [expr {min($b2_y0, $b3_y0) - [$core yMin]}]]
set buffer_channel [um [expr {$b1_x0 - $b0_x1}]]
check buffer_south_gap_um [expr {$south_gap >= 17}] [format %.2f $south_gap] "at least 17"
check buffer_channel_um [expr {abs($buffer_channel - $::env(BUFFER_CHANNEL)) < 0.5}] [format %.2f $buffer_channel] \
  "$::env(BUFFER_CHANNEL) +- 0.5"
check buffer_bank_order [expr {$b0_y0 > $b2_y1 && $b1_y0 > $b3_y1 && $b0_x1 < $b1_x0 && $b2_x1 < $b3_x0}] \
  [expr {$b0_y0 > $b2_y1 ? "bank 0 above bank 1" : "bank 0 not above bank 1"}]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Pin ranges on the north and south edges lie between the macro columns
set lane_west [expr {$east_x1 + $halo}]
lassign [box_of u_clamp_ram_0.u_macro] clamp_x0
set lane_east [expr {$clamp_x0 - $halo}]

proc pin_of {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  set box  [lindex [$bpin getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [[$box getTechLayer] getName]]
}

proc edge_of {x y} {
  set die $::die
  if {$y >= [$die yMax] - 500} { return north }
  if {$y <= [$die yMin] + 500} { return south }
  if {$x <= [$die xMin] + 500} { return west }
  if {$x >= [$die xMax] - 500} { return east }
  return inside
}

set rules {
  tm_   north {M5 M7}
  cls_  north {M5 M7}
  mtx_  south {M5 M7}
  mrx_  south {M5 M7}
  test_ west  {M4 M6}
  clk   west  {M4 M6}
  rst_n west  {M4 M6}
}
set groups [dict create]
set bad_side {}
set bad_layer {}
set over_macro {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
    continue
  }
  lassign [pin_of $bterm] x y layer
  set rule ""
  foreach {prefix edge layers} $rules {
    if {[string match $prefix* $name]} {
      set rule [list $prefix $edge $layers]
      break
    }
  }
  if {$rule eq ""} {
    lappend bad_side "$name=unplanned"
    continue
  }
  lassign $rule prefix edge layers
  if {[edge_of $x $y] ne $edge} {
    lappend bad_side "$name=[edge_of $x $y]"
  }
  if {$layer ni $layers} {
    lappend bad_layer "$name=$layer"
  }
  if {$edge eq "west"} {
    set behind_macro 0
    foreach index {0 1 2 3} {
      lassign [box_of u_session_ram_$index.u_macro] - y0 - y1
      if {$y >= $y0 - $halo && $y <= $y1 + $halo} {
        set behind_macro 1
      }
    }
    if {$behind_macro && $layer ne "M6"} {
      lappend bad_layer "$name=$layer over a session macro"
    }
  } elseif {$x < $lane_west || $x > $lane_east} {
    lappend over_macro $name
  }
  dict lappend groups $prefix [list $x $name $layer]
}
check pin_sides [expr {![llength $bad_side]}] [expr {[llength $bad_side] ? [lrange $bad_side 0 9] : "every interface on its edge"}]
check pin_layers [expr {![llength $bad_layer]}] [expr {[llength $bad_layer] ? [lrange $bad_layer 0 9] : "M5/M7 north and south, M4/M6 west"}]
check pins_clear_of_macro_columns [expr {![llength $over_macro]}] [expr {[llength $over_macro] ? [lrange $over_macro 0 9] : "all"}]

# tm_ and mtx_ take the west half of the lane, cls_ and mrx_ the east half
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach {prefix low high} [list tm_ $lane_west $middle mtx_ $lane_west $middle \
    cls_ $middle $lane_east mrx_ $middle $lane_east] {
  set xs {}
  foreach entry [dict get $groups $prefix] {
    lappend xs [lindex $entry 0]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  check "pin_range_$prefix" [expr {$x0 >= $low && $x1 <= $high}] \
    [format "%.1f to %.1f um" [um $x0] [um $x1]] [format "%.1f to %.1f" [um $low] [um $high]]
}

# Bit order and alternating layers along each edge range
foreach prefix {tm_ cls_ mtx_ mrx_} {
  set sorted [lsort -integer -index 0 [dict get $groups $prefix]]
  set previous ""
  set repeats 0
  set disorder {}
  set last [dict create]
  foreach entry $sorted {
    lassign $entry x name layer
    if {$layer eq $previous} {
      incr repeats
    }
    set previous $layer
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      if {[dict exists $last $bus] && $bit != [dict get $last $bus] - 1} {
        lappend disorder $name
      }
      dict set last $bus $bit
    }
  }
  check "pin_order_$prefix" [expr {![llength $disorder]}] \
    [expr {[llength $disorder] ? [lrange $disorder 0 4] : "bits in order"}]
  check "pin_layers_alternate_$prefix" [expr {$repeats == 0}] "$repeats repeats"
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
check routing_layer_settings \
  [expr {$::env(MIN_ROUTING_LAYER) in $signal_layers && $::env(MAX_ROUTING_LAYER) eq "M7"}] \
  "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)" "M1 to M7"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $signal_layers} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check signal_pins_above_m7 [expr {![llength $high_pins]}] [llength $high_pins] 0
set supply_layers [lsort -unique $supply_pins]
check supply_pins_on_m9 [expr {$supply_layers eq "M9"}] [expr {[llength $supply_layers] ? $supply_layers : "none"}] M9
set power_high 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in {M8 M9}} {
        incr power_high
      }
    }
  }
}
check power_mesh_on_m8_m9 [expr {$power_high > 0}] "$power_high shapes"

# ------------------------------------------------------------------------------
# Threshold voltage mix
# ------------------------------------------------------------------------------
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
figure cells $cells %d
check slvt_pct [expr {$slvt_share <= 28}] [format %.2f $slvt_share] "28"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set plain 0
set scan_flops [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^(DFF|SDFL)} $master]} {
    incr plain
  }
}
check flops_without_scan [expr {$plain == 0}] $plain 0

# Follow each chain from its scan input through SI and QN to its scan output
proc next_flop {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [$iterm getInst]
    } elseif {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set out [[[$iterm getInst] findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[next_flop $out]
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set out [[[$iterm getInst] findITerm Y] getNet]
      if {$out ne "NULL" && [reaches_port $out $port]} {
        return 1
      }
    }
  }
  return 0
}

set lengths {}
set broken {}
set bad_end {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set input [$block findBTerm "test_scan_in\[$chain\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    lappend broken "$chain: no scan input"
    continue
  }
  set next [next_flop [$input getNet]]
  set length 0
  set last ""
  while {[llength $next] == 1} {
    set flop [lindex $next 0]
    if {![dict exists $scan_flops [$flop getName]] || [dict get $scan_flops [$flop getName]]} {
      lappend broken "$chain: [$flop getName] repeated"
      break
    }
    dict set scan_flops [$flop getName] 1
    incr length
    set last $flop
    set next [next_flop [[$flop findITerm QN] getNet]]
  }
  if {[llength $next] > 1} {
    lappend broken "$chain: forks after [expr {$last eq "" ? "input" : [$last getName]}]"
  }
  if {$last eq "" || ![reaches_port [[$last findITerm QN] getNet] "test_scan_out\[$chain\]"]} {
    lappend broken "$chain: does not end on test_scan_out\[$chain\]"
  } elseif {[string match $::env(SCAN_NOT_LAST) [$last getName]]} {
    lappend bad_end "$chain: [$last getName]"
  }
  lappend lengths $length
}
set unchained 0
dict for {name used} $scan_flops {
  if {!$used} {
    incr unchained
  }
}
check scan_chains [expr {[llength $lengths] == $::env(SCAN_CHAINS) && $::env(SCAN_CHAINS) == 16 && ![llength $broken]}] \
  "[llength $lengths] traced[expr {[llength $broken] ? ", [lrange $broken 0 4]" : ""}]" 16
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  check scan_length_spread [expr {$shortest > 0 && $longest <= 1.1 * $shortest}] "$shortest to $longest" "within 10%"
}
check flops_off_chains [expr {$unchained == 0}] $unchained 0
check chain_end_on_synchronizer [expr {![llength $bad_end]}] [expr {[llength $bad_end] ? $bad_end : "none"}]

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Distance from each bus pin to the register behind it, through buffers
proc register_of {net direction depth} {
  if {$depth > 4} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$direction eq "in" && [$iterm isOutputSignal]} continue
    if {$direction eq "out" && ![$iterm isOutputSignal]} continue
    if {[string match SDFH* $master] || [string match DFF* $master]} {
      return $inst
    }
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set pin [expr {$direction eq "in" ? "Y" : "A"}]
      set next [[$inst findITerm $pin] getNet]
      if {$next ne "NULL"} {
        set found [register_of $next $direction [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

foreach prefix {tm_ cls_ mtx_ mrx_} {
  set distances {}
  set missing 0
  foreach bterm [$block getBTerms] {
    if {![string match $prefix* [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
    set register [register_of $net $direction 0]
    if {$register eq ""} {
      incr missing
      continue
    }
    lassign [pin_of $bterm] x y
    set box [$register getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    lappend distances [um $distance]
  }
  set distances [lsort -real $distances]
  set count [llength $distances]
  if {!$count} {
    check "port_register_distance_$prefix" 0 "no port registers found"
    continue
  }
  set median [lindex $distances [expr {$count / 2}]]
  set longest [lindex $distances end]
  figure "port_registers_${prefix}found" "$count of [expr {$count + $missing}]" %s
  figure "port_register_median_${prefix}um" $median %.1f
  check "port_register_max_${prefix}um" [expr {$longest <= 15}] [format %.1f $longest] "15"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
foreach item [dict keys $pending] {
  if {$item ni $pending_seen} {
    puts "FAIL pending row floorplan.$item matches no miss"
    incr misses
  }
}

if {$misses} {
  puts "CHECK FLOORPLAN FAIL: $misses misses"
  exit 1
}
puts "CHECK FLOORPLAN PASS"
exit 0
