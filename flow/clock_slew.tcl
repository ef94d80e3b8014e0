# ==============================================================================
# clock_slew.tcl  Splitting of clock nets over the slew target
# ==============================================================================

# Sourced by flow/cts.tcl once the tree is built and its clock propagated. A
# clock net whose loads are buffers or clock gates, and whose slowest load
# reads more than the target at the slow corner, gets a buffer for each half
# of its loads. One load alone gets a repeater. The registers of a net stay
# on it, since a buffer there would move those registers' arrival alone.
# For the same reason every other net at that depth of the tree is split too:
# in run 12 the split nets alone put 1,306 ungated registers 23 ps behind
# the rest.

proc clock_pin_slew {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    return 0
  }
  return $slew
}

proc clock_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [string match SDFH* [$master getName]] ||
                [string match DFF* [$master getName]]}]
}

proc clock_centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $points]
  return [list [expr {round(double($sum_x) / $count)}] [expr {round(double($sum_y) / $count)}]]
}

# Two groups by k-means on the load positions, seeded with the two loads that
# lie farthest apart
proc clock_split_loads {points} {
  set count [llength $points]
  set farthest -1
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] first_x first_y
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $points $j] second_x second_y
      set distance [expr {abs($first_x - $second_x) + abs($first_y - $second_y)}]
      if {$distance > $farthest} {
        set farthest $distance
        set seeds [list $first_x $first_y $second_x $second_y]
      }
    }
  }
  lassign $seeds a_x a_y b_x b_y
  for {set round 0} {$round < 10} {incr round} {
    set group_a {}
    set group_b {}
    foreach point $points {
      lassign $point x y
      if {abs($x - $a_x) + abs($y - $a_y) <= abs($x - $b_x) + abs($y - $b_y)} {
        lappend group_a $point
      } else {
        lappend group_b $point
      }
    }
    if {![llength $group_a] || ![llength $group_b]} {
      break
    }
    lassign [clock_centroid $group_a] a_x a_y
    lassign [clock_centroid $group_b] b_x b_y
  }
  return [list $group_a $group_b]
}

# Depth of every clock net, in cells from the clock port
proc clock_net_depths {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  set depths [dict create $port_net 0]
  set front [list $port_net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set depth [dict get $depths $net]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set output [[$iterm getInst] getFirstOutput]
        if {$output eq "NULL"} continue
        set load_net [$output getNet]
        if {$load_net eq "NULL" || [dict exists $depths $load_net]} continue
        if {[$load_net getSigType] ne "CLOCK"} continue
        dict set depths $load_net [expr {$depth + 1}]
        lappend next $load_net
      }
    }
    set front $next
  }
  return $depths
}

# A buffer on net for a group of its loads, on the line from the driver to the
# group's centroid, where the wire ahead of the buffer equals the wire behind it
proc clock_group_buffer {net driver_x driver_y group master buffer_name net_name} {
  set block [ord::get_db_block]
  lassign [clock_centroid $group] group_x group_y
  set reach [expr {abs($group_x - $driver_x) + abs($group_y - $driver_y)}]
  set spread 0
  foreach point $group {
    lassign $point x y
    set spread [expr {max($spread, abs($x - $group_x) + abs($y - $group_y))}]
  }
  set fraction [expr {$reach > 0 ? min(1.0, double($reach + $spread) / (2.0 * $reach)) : 1.0}]
  set buffer [odb::dbInst_create $block $master $buffer_name]
  set group_net [odb::dbNet_create $block $net_name]
  $group_net setSigType CLOCK
  foreach point $group {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $group_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $group_net
  $buffer setLocation [expr {round($driver_x + $fraction * ($group_x - $driver_x))}] \
    [expr {round($driver_y + $fraction * ($group_y - $driver_y))}]
  $buffer setPlacementStatus PLACED
}

proc repair_clock_slew {target rounds} {
  set block [ord::get_db_block]
  set group_master    [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set repeater_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set index 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set splits {}
    set depths [clock_net_depths]
    set split_depths {}
    set candidates {}
    set mixed {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver ""
      set loads {}
      set worst 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
          continue
        }
        set worst [expr {max($worst, [clock_pin_slew $iterm])}]
        lappend loads $iterm
      }
      if {$driver eq "" || ![llength $loads]} continue
      set registers 0
      foreach iterm $loads {
        if {[clock_register [$iterm getInst]]} {
          incr registers
        }
      }
      if {$registers} {
        if {$worst <= $target} continue
        set slow {}
        set slow_registers 0
        foreach iterm $loads {
          if {[clock_pin_slew $iterm] > $target} {
            lappend slow $iterm
            if {[clock_register [$iterm getInst]]} {
              incr slow_registers
            }
          }
        }
        if {$slow_registers} {
          puts [format "Clock slew: %s drives %d registers, %.1f ps, left as built" [$net getName] $registers $worst]
        } else {
          lappend mixed [list $net $driver $slow $worst $registers]
        }
        continue
      }
      if {![dict exists $depths $net]} continue
      set depth [dict get $depths $net]
      lappend candidates [list $net $driver $loads $worst $depth]
      if {$worst > $target} {
        lappend split_depths $depth
      }
    }
    foreach candidate $candidates {
      if {[lindex $candidate 4] in $split_depths} {
        lappend splits [lrange $candidate 0 3]
      }
    }
    if {[llength $split_depths]} {
      puts "Clock slew round $round: depths split [lsort -unique -integer $split_depths]"
    }
    puts "Clock slew round $round: [llength $splits] nets split, [llength $mixed] with registers relieved"
    if {![llength $splits] && ![llength $mixed]} {
      return
    }

    # A net that clocks registers and whose slow loads are all gates or
    # buffers keeps its registers, and a twin of its driver, on the same
    # input nets, takes the slow loads. The twin stands on the line from the
    # driver to their centroid, where the wire ahead of it equals the wire
    # behind it. A buffer in series there would make every register below
    # those loads later: in a trial on run 23's placement it put the cls_data
    # registers 80 ps behind the median leaf. Run 23's tree hung six ICGx5
    # clones and a leaf buffer 37 um from the driver of a net that also
    # clocked one register, where they read 81 ps on the placement estimate
    # and up to 74 ps extracted.
    foreach entry $mixed {
      lassign $entry net driver slow worst registers
      set inst [$driver getInst]
      set name [$inst getName]
      set twin_index 0
      while {[$block findInst ${name}_twin$twin_index] ne "NULL"} {
        incr twin_index
      }
      set twin [odb::dbInst_create $block [$inst getMaster] ${name}_twin$twin_index]
      set twin_net [odb::dbNet_create $block ${name}_twin${twin_index}_clk]
      $twin_net setSigType CLOCK
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
      [$twin getFirstOutput] connect $twin_net
      set group {}
      foreach iterm $slow {
        lassign [$iterm getAvgXY] found x y
        lappend group [list $x $y]
        $iterm disconnect
        $iterm connect $twin_net
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      lassign [clock_centroid $group] group_x group_y
      set reach [expr {abs($group_x - $driver_x) + abs($group_y - $driver_y)}]
      set spread 0
      foreach point $group {
        lassign $point x y
        set spread [expr {max($spread, abs($x - $group_x) + abs($y - $group_y))}]
      }
      set fraction [expr {$reach > 0 ? min(1.0, double($reach + $spread) / (2.0 * $reach)) : 1.0}]
      $twin setLocation [expr {round($driver_x + $fraction * ($group_x - $driver_x))}] \
        [expr {round($driver_y + $fraction * ($group_y - $driver_y))}]
      $twin setPlacementStatus PLACED
      puts [format "  %s: %d registers kept, %d slow loads at %.1f ps moved to a twin of %s" \
        [$net getName] $registers [llength $slow] $worst [[$inst getMaster] getName]]
    }
    foreach split $splits {
      lassign $split net driver loads worst
      lassign [$driver getAvgXY] found driver_x driver_y
      set points {}
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $x $y $iterm]
      }
      if {[llength $points] == 1} {
        set groups [list $points]
        set master $repeater_master
      } else {
        set groups [clock_split_loads $points]
        set master $group_master
      }
      set made 0
      foreach group $groups {
        if {![llength $group]} continue
        clock_group_buffer $net $driver_x $driver_y $group $master clock_slew_buffer_$index clock_slew_net_$index
        incr index
        incr made
      }
      puts [format "  %s: %d loads, %.1f ps, %d buffers" [$net getName] [llength $loads] $worst $made]
    }
    global_connect
    detailed_placement
  }
  puts "Clock slew: nets still over $target ps after $rounds rounds"
}

# ------------------------------------------------------------------------------
# Leaf level balance
# ------------------------------------------------------------------------------

# The tree builder leaves its branches unbalanced where they run around the
# macros: after the split gates, nets one level above the leaf buffers and
# clock gates differed by 43 ps (1st to 99th percentile) in their registers'
# mean arrival at SS, against 14 ps among the registers under one such net.
# Each of these nets that lies more than half a buffer delay ahead of the
# target gets a buffer at its head, once a round.
proc clock_register_arrivals {net} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isClocked]} continue
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set arrival [get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}

# Registers that capture a traffic manager input from its port buffer, and
# after the hold repair through its hold cells
proc port_capture_walk {net depth registers} {
  if {$depth > 4} {
    return $registers
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      dict set registers [$inst getName] 1
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        set registers [port_capture_walk $next [expr {$depth + 1}] $registers]
      }
    }
  }
  return $registers
}

proc port_capture_registers {pattern} {
  set registers [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![string match $pattern [$bterm getName]]} continue
    if {[$bterm getNet] eq "NULL"} continue
    set registers [port_capture_walk [$bterm getNet] 0 $registers]
  }
  return $registers
}

# The traffic manager inputs are held between hold at FF and setup at SS,
# and their budgets count from the mean arrival at the registers, which the
# check takes early while it takes the capturing register late, without any
# reconvergence credit. In run 17 that cost 31.0 ps at FF (2.1 ps of it true
# skew, the rest derate and early and late slews on the shared trunk), and
# each input took three or four hold buffers. Their branches therefore keep
# the arrival that the tree gives them and get no balance buffer.
proc balance_clock_leaves {rounds threshold} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set index 0
  set early_registers [port_capture_registers tm_*]
  if {![dict size $early_registers]} {
    fail "no register captures a traffic manager input from its port buffer"
  }
  puts "Clock balance: [dict size $early_registers] traffic manager input registers keep the tree's arrival"
  set kept 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set means {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set arrivals {}
      set early 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set output [[$iterm getInst] getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        if {[[$output getNet] getSigType] ne "CLOCK"} continue
        lappend arrivals {*}[clock_register_arrivals [$output getNet]]
        foreach sink [[$output getNet] getITerms] {
          if {[dict exists $early_registers [[$sink getInst] getName]]} {
            set early 1
          }
        }
      }
      if {![llength $arrivals]} continue
      if {$early} {
        incr kept
        continue
      }
      set sum 0.0
      foreach arrival $arrivals {
        set sum [expr {$sum + $arrival}]
      }
      lappend means [list $net $driver [expr {$sum / [llength $arrivals]}]]
    }
    set sorted [lsort -real -index 2 $means]
    set target [lindex $sorted [expr {int(0.98 * ([llength $sorted] - 1))}] 2]
    set added 0
    foreach entry $means {
      lassign $entry net driver mean
      if {$target - $mean <= $threshold} continue
      set head [odb::dbNet_create $block clock_balance_net_$index]
      $head setSigType CLOCK
      set buffer [odb::dbInst_create $block $master clock_balance_buffer_$index]
      incr index
      $driver disconnect
      $driver connect $head
      [$buffer findITerm A] connect $head
      [$buffer findITerm Y] connect $net
      lassign [$driver getAvgXY] found x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr added
    }
    puts [format "Clock balance round %d: %d nets, target %.1f ps, %d buffers, %d nets with traffic manager input registers left as built" \
      $round [llength $means] $target $added $kept]
    set kept 0
    if {!$added} {
      break
    }
    global_connect
    detailed_placement
  }
}

# ------------------------------------------------------------------------------
# Leaf trim
# ------------------------------------------------------------------------------

# On run 20's final layout the registers outside the traffic manager capture
# group spread over 52.9 ps at SS (366.7 to 419.6 ps) while the registers of
# one leaf net lay within 1.2 ps of each other on average: the spread is
# between leaf nets. The earliest leaves drove one to seven registers, whose
# light load makes the leaf cell fast; the latest were clock gate clones of
# 16 registers, 25 ps behind the mean. The registers of a leaf with few of
# them are moved to the nearest leaf net of the same gate (or, for a leaf
# buffer, of any ungated leaf buffer), and late leaf cells are sized up.

# Leaf nets: clock nets that drive register clock pins, with their driver
proc clock_leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|ICG)} $master]} continue
    set registers {}
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend registers $iterm
      } else {
        incr others
      }
    }
    if {![llength $registers] || $others} continue
    lappend leaves [list $net $inst $registers]
  }
  return $leaves
}

# The group a leaf may share registers with: the clones of one clock gate, or
# the ungated leaf buffers
proc clock_leaf_group {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return "gate:[regsub {split[0-9]+$} [$inst getName] {}]"
  }
  if {[ungated [[$inst findITerm A] getNet]]} {
    return ungated
  }
  return ""
}

proc merge_small_leaves {max_registers max_load max_distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set early_registers [port_capture_registers tm_*]
  set leaves [clock_leaf_nets]
  # Leaves by group, with their load, skipping those with capture registers
  set load [dict create]
  set by_group [dict create]
  set reaches [dict create]
  foreach leaf $leaves {
    lassign $leaf net inst registers
    set kept 0
    foreach iterm $registers {
      if {[dict exists $early_registers [[$iterm getInst] getName]]} {
        set kept 1
      }
    }
    if {$kept} continue
    set group [clock_leaf_group $inst]
    if {$group eq ""} continue
    dict set load [$net getName] [llength $registers]
    dict lappend by_group $group [list [$net getName] [$inst getName]]
    # The leaf's reach: its farthest register from the leaf cell's output. A
    # leaf takes no register beyond it, since a longer leaf wire costs slew
    # that the placement estimate does not show (run 22: a leaf of 18
    # registers over 42 x 24 um read 40 ps at the tree and 64 ps extracted).
    lassign [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getAvgXY] \
      found dx dy
    set reach 0
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found rx ry
      set reach [expr {max($reach, abs($rx - $dx) + abs($ry - $dy))}]
    }
    dict set reaches [$net getName] $reach
  }
  set moved 0
  set removed 0
  foreach leaf $leaves {
    lassign $leaf net inst registers
    if {[llength $registers] > $max_registers || ![dict exists $load [$net getName]]} continue
    set group [clock_leaf_group $inst]
    set left [llength $registers]
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found x y
      set best ""
      set best_distance 0
      foreach entry [dict get $by_group $group] {
        lassign $entry other_name other_inst_name
        # Leaves of few registers take none, and may be gone
        if {$other_name eq [$net getName] || [dict get $load $other_name] <= $max_registers} continue
        if {[dict get $load $other_name] >= $max_load} continue
        set other [$block findNet $other_name]
        set other_inst [$block findInst $other_inst_name]
        lassign [[$other_inst findITerm [expr {[string match ICG* [[$other_inst getMaster] getName]] ? "GCLK" : "Y"}]] getAvgXY] \
          found ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance > $max_distance * $dbu || $distance > [dict get $reaches $other_name]} continue
        if {$best eq "" || $distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best eq ""} continue
      $iterm disconnect
      $iterm connect $best
      dict incr load [$best getName]
      dict incr load [$net getName] -1
      incr left -1
      incr moved
    }
    # A leaf cell left without registers goes, and so does each buffer above
    # it that then drives nothing
    if {!$left} {
      set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
      set parent [$input getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      while {$parent ne "NULL"} {
        set sinks 0
        foreach other [$parent getITerms] {
          if {[$other isInputSignal]} {
            incr sinks
          }
        }
        if {$sinks} break
        set driver [$parent getFirstOutput]
        if {$driver eq "NULL"} break
        set up [$driver getInst]
        if {![string match BUF* [[$up getMaster] getName]]} break
        set next [[$up findITerm A] getNet]
        odb::dbInst_destroy $up
        odb::dbNet_destroy $parent
        incr removed
        set parent $next
      }
    }
  }
  puts "Leaf merge: $moved registers moved from leaves of at most $max_registers, $removed clock cells removed"
}

# A leaf cell at its largest size that is still over the target gets a twin
# of the same cell on the same input nets, which takes the farther of two
# k-means groups of its registers. Each cell is placed at its group's centre.
proc split_slow_leaf {net inst registers} {
  set block [ord::get_db_block]
  set points {}
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  lassign [clock_split_loads $points] kept moved
  if {![llength $kept] || ![llength $moved]} {
    return 0
  }
  set name [$inst getName]
  set index 0
  while {[$block findInst ${name}_twin$index] ne "NULL"} {
    incr index
  }
  set twin [odb::dbInst_create $block [$inst getMaster] ${name}_twin$index]
  set twin_net [odb::dbNet_create $block ${name}_twin${index}_clk]
  $twin_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  }
  [$twin getFirstOutput] connect $twin_net
  foreach point $moved {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $twin_net
  }
  lassign [clock_centroid $kept] x y
  $inst setLocation $x $y
  lassign [clock_centroid $moved] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  return 1
}

# Leaf cells one size up, a round at a time, while a register of theirs sees
# more than the target at SS on the placement estimate. The clone sizing and
# the slew splits run before the leaf merge, which adds registers to leaves:
# in run 22 a merged clone of 18 registers read 59.8 ps at the tree and 61.2 ps
# extracted, and in a trial of the merge that keeps each leaf within its reach
# an ICGx5 clone of 16 registers read 53.3 ps at the tree and 61.7 ps extracted.
proc size_slow_leaves {target rounds} {
  set sizes {
    {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set resized 0
    set split 0
    foreach leaf [clock_leaf_nets] {
      lassign $leaf net inst registers
      set worst 0
      foreach iterm $registers {
        set worst [expr {max($worst, [clock_pin_slew $iterm])}]
      }
      if {$worst <= $target} continue
      set name [[$inst getMaster] getName]
      set done 0
      foreach list $sizes {
        set index [lsearch -exact $list $name]
        if {$index >= 0 && $index < [llength $list] - 1} {
          $inst swapMaster [[ord::get_db] findMaster [lindex $list [expr {$index + 1}]]]
          incr resized
          set done 1
          break
        }
      }
      if {!$done && [split_slow_leaf $net $inst $registers]} {
        incr split
        puts [format "Leaf slew: %s (%s, %d registers) %.1f ps at its largest size, split in two" \
          [$net getName] $name [llength $registers] $worst]
      } elseif {!$done} {
        puts [format "Leaf slew: %s (%s) %.1f ps at its largest size" [$net getName] $name $worst]
      }
    }
    puts [format "Leaf slew round %d: %d leaf cells sized up, %d split" $round $resized $split]
    if {!$resized && !$split} {
      break
    }
    global_connect
    detailed_placement
  }
}

# Late leaf cells one size up, a round at a time, while their registers' mean
# arrival at SS lies more than tolerance ps after the median leaf
proc speed_late_leaves {tolerance rounds} {
  set sizes {
    {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
  }
  set early_registers [port_capture_registers tm_*]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set means {}
    foreach leaf [clock_leaf_nets] {
      lassign $leaf net inst registers
      set kept 0
      foreach iterm $registers {
        if {[dict exists $early_registers [[$iterm getInst] getName]]} {
          set kept 1
        }
      }
      if {$kept} continue
      set arrivals [clock_register_arrivals $net]
      if {![llength $arrivals]} continue
      set sum 0.0
      foreach arrival $arrivals {
        set sum [expr {$sum + $arrival}]
      }
      lappend means [list $inst [expr {$sum / [llength $arrivals]}]]
    }
    set sorted [lsort -real -index 1 $means]
    set median [lindex $sorted [expr {[llength $sorted] / 2}] 1]
    set resized 0
    foreach entry $means {
      lassign $entry inst mean
      if {$mean - $median <= $tolerance} continue
      set name [[$inst getMaster] getName]
      foreach list $sizes {
        set index [lsearch -exact $list $name]
        if {$index >= 0 && $index < [llength $list] - 1} {
          $inst swapMaster [[ord::get_db] findMaster [lindex $list [expr {$index + 1}]]]
          incr resized
          break
        }
      }
    }
    puts [format "Leaf speed-up round %d: median %.1f ps, %d leaf cells sized up" $round $median $resized]
    if {!$resized} {
      break
    }
    detailed_placement
  }
}
