# ==============================================================================
# clock_gates.tcl  Clock gates cloned for each register cluster
# ==============================================================================

# Sourced by flow/cts.tcl for the clock-gated netlist. The tree builder takes
# clock gates for the sinks of a tree of their own, balances that tree against
# the register tree with whole delay buffers and builds two buffer levels below
# each gate. Gated groups then arrived in steps of about 18 ps (376, 396 and
# 412 ps at SS in run 12). Each gate is therefore cut into clones of at most
# one leaf cluster of registers, the clones are kept off the clock while the
# tree is built over every register, and each clone then takes the place of
# the leaf buffer that clocks most of its registers.

# A gate's registers are cut in halves across their longer extent until each
# group holds at most max_count registers within max_span um
proc register_groups {iterms max_count max_span} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set width  [expr {double([lindex $xs end] - [lindex $xs 0]) / $dbu}]
  set height [expr {double([lindex $ys end] - [lindex $ys 0]) / $dbu}]
  if {[llength $points] <= $max_count && $width + $height <= $max_span} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  set low  [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 2}]
  set high [lmap point [lrange $sorted $half end] {lindex $point 2}]
  return [concat [register_groups $low $max_count $max_span] [register_groups $high $max_count $max_span]]
}

# Clone size by register count. A clone stands in for a BUFx8 leaf buffer,
# so its delay must follow that buffer's at both corners: ICGx4 with 16
# registers gives 40 ps at SS and 22 ps at FF against 37 and 22 for the
# BUFx8, and the smaller cells match it at their smaller loads.
proc clone_master {count} {
  set size [expr {$count <= 3 ? 1 : ($count <= 8 ? 2 : 4)}]
  return [[ord::get_db] findMaster ICGx${size}_ASAP7_75t_L]
}

# Each gate is replaced by one clone for each group of its registers, placed
# at the group's centre. The clone's clock pin stays open and its registers
# stay on the root clock net until hang_clock_gates.
proc split_clock_gates {clock_net_name max_count max_span} {
  set block [ord::get_db_block]
  set clock_net [$block findNet $clock_net_name]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set ::clock_gate_clones {}
  foreach gate $gates {
    set name [$gate getName]
    if {[[$gate findITerm CLK] getNet] ne $clock_net} {
      fail "clock gate $name is not on $clock_net_name"
    }
    set enable [[$gate findITerm ENA] getNet]
    set scan_enable [[$gate findITerm SE] getNet]
    set gated_net [[$gate findITerm GCLK] getNet]
    set iterms {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm getInst] eq $gate} continue
      if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        fail "clock gate $name drives [[$iterm getInst] getName], not a register"
      }
      lappend iterms $iterm
    }
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $gated_net
    set index 0
    foreach group [register_groups $iterms $max_count $max_span] {
      set count [llength $group]
      set clone [odb::dbInst_create $block [clone_master $count] ${name}_split$index]
      set net [odb::dbNet_create $block ${name}_split${index}_clk]
      $net setSigType CLOCK
      [$clone findITerm ENA] connect $enable
      [$clone findITerm SE] connect $scan_enable
      [$clone findITerm GCLK] connect $net
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $iterm connect $clock_net
      }
      $clone setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $clone setPlacementStatus PLACED
      lappend ::clock_gate_clones [list $clone $net $group]
      incr index
    }
  }
  return [list [llength $gates] [llength $::clock_gate_clones]]
}

# Once the tree stands, each clone is driven from the input net of the leaf
# buffer that clocks most of its registers and takes its registers over. Leaf
# buffers left without loads are removed, and so are buffers above them that
# drive nothing else.
proc hang_clock_gates {} {
  set block [ord::get_db_block]
  set emptied {}
  foreach entry $::clock_gate_clones {
    lassign $entry clone net group
    set votes [dict create]
    foreach iterm $group {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        fail "register [[$iterm getInst] getName] has no clock driver after the tree"
      }
      dict incr votes [[$driver getInst] getName]
    }
    set leaf ""
    set best 0
    dict for {name count} $votes {
      if {$count > $best} {
        set leaf $name
        set best $count
      }
    }
    set leaf_inst [$block findInst $leaf]
    set input [$leaf_inst findITerm A]
    if {$input eq "NULL"} {
      set input [$leaf_inst findITerm CLK]
    }
    [$clone findITerm CLK] connect [$input getNet]
    foreach iterm $group {
      set old [$iterm getNet]
      $iterm connect $net
      lappend emptied [$old getName]
    }
  }

  # Nets go by name, never by handle. A handle spells the object's address,
  # and the order of removal decides which ids the next new nets take, so
  # sorted handles gave two builds two different clock trees.
  set removed 0
  set names [lsort -unique $emptied]
  while {[llength $names]} {
    set next {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} continue
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
      set above [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      if {$above ne "NULL"} {
        lappend next [$above getName]
      }
    }
    set names [lsort -unique $next]
  }
  return $removed
}

# A clone whose registers see more than the target slew at SS, mostly one
# whose registers lie spread over 40 um, takes the next larger cell
proc size_clock_gates {target rounds} {
  set sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set resized 0
    foreach entry $::clock_gate_clones {
      lassign $entry clone net group
      set worst 0
      foreach iterm $group {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew]} {
          set worst [expr {max($worst, $slew)}]
        }
      }
      set index [lsearch -exact $sizes [[$clone getMaster] getName]]
      if {$worst <= $target || $index < 0 || $index == [llength $sizes] - 1} continue
      $clone swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
      incr resized
    }
    puts "Clock gate sizing round $round: $resized clones resized"
    if {!$resized} {
      break
    }
  }
}
