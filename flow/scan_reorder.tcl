# ==============================================================================
# scan_reorder.tcl  Scan chains reordered by clock leaf after the tree
# ==============================================================================

# Sourced by flow/cts.tcl once the tree stands, before hold repair. A shift
# path between two flops of one leaf net needs no hold cell, while one that
# crosses leaves needs one wherever the capturing flop is late. Each chain
# keeps its flops and its ends, and within it the flops of one leaf net are
# brought together. Each group takes the place of its first flop on the chain,
# and within the group the nearest flop follows.
#
# Groups ordered by their mean place instead put every group that spans both
# halves of a band (east run and west run) near the turn of the chain: run 17
# then had 265 links over 80 um (from 4), 138 mm of chain wire (from 88 mm)
# and its worst slew, 319.8 ps at SS, at cls_data[403] SI behind a 93 um link.

# The flops of a chain in shift order, from the net at the scan input
proc scan_chain_flops {head_net} {
  set order {}
  set net $head_net
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" &&
          [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        if {$next ne ""} {
          fail "net [$net getName] feeds two scan inputs"
        }
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $order
    }
    lappend order $next
    if {[llength $order] > 100000} {
      fail "scan chain from [$head_net getName] does not end"
    }
    set net [[$next findITerm QN] getNet]
  }
}

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Flop to flop distance along a chain (um)
proc scan_chain_wire {order} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set total 0
  set longest 0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    lassign [$from getLocation] from_x from_y
    lassign [$to getLocation] to_x to_y
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    incr total $length
    set longest [expr {max($longest, $length)}]
  }
  return [list [expr {double($total) / $dbu}] [expr {double($longest) / $dbu}]]
}

proc reorder_scan_chains {chains not_last} {
  set block [ord::get_db_block]
  set crossings_before 0
  set crossings_after  0
  set wire_before 0.0
  set wire_after  0.0
  set longest_before 0.0
  set longest_after  0.0
  for {set chain 0} {$chain < $chains} {incr chain} {
    # Head: the net that feeds the chain's first scan input, behind the port buffer
    set port [[$block findBTerm "test_scan_in\[$chain\]"] getNet]
    set head $port
    foreach iterm [$port getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set head [[$inst findITerm Y] getNet]
      }
    }
    set order [scan_chain_flops $head]
    if {[llength $order] < 2} {
      fail "scan chain $chain has [llength $order] flops"
    }
    set tail_net [[[lindex $order end] findITerm QN] getNet]
    set tail_loads {}
    foreach iterm [$tail_net getITerms] {
      if {[$iterm isInputSignal] && [string match port_buffer* [[$iterm getInst] getName]]} {
        lappend tail_loads $iterm
      }
    }
    if {[llength $tail_loads] != 1} {
      fail "scan chain $chain ends on [llength $tail_loads] port buffers"
    }

    # Leaf groups, each at the place of its first flop on the chain
    set groups [dict create]
    set first [dict create]
    set position 0
    set previous ""
    foreach inst $order {
      set leaf [clock_leaf $inst]
      if {$previous ne "" && $leaf ne $previous} {
        incr crossings_before
      }
      set previous $leaf
      if {![dict exists $groups $leaf]} {
        dict set first $leaf $position
      }
      dict lappend groups $leaf $inst
      incr position
    }
    set keyed {}
    dict for {leaf members} $groups {
      lappend keyed [list [dict get $first $leaf] $members]
    }

    # Within a group, the flop nearest the end of the chain so far comes next
    set new_order {}
    foreach entry [lsort -integer -index 0 $keyed] {
      set members [lindex $entry 1]
      if {![llength $new_order]} {
        set members [lassign $members inst]
        lappend new_order $inst
      }
      while {[llength $members]} {
        lassign [[lindex $new_order end] getLocation] x y
        set nearest 0
        set best ""
        set index 0
        foreach inst $members {
          lassign [$inst getLocation] member_x member_y
          set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
          if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $index
          }
          incr index
        }
        lappend new_order [lindex $members $nearest]
        set members [lreplace $members $nearest $nearest]
      }
    }
    lassign [scan_chain_wire $order] wire longest
    set wire_before [expr {$wire_before + $wire}]
    set longest_before [expr {max($longest_before, $longest)}]
    lassign [scan_chain_wire $new_order] wire longest
    set wire_after [expr {$wire_after + $wire}]
    set longest_after [expr {max($longest_after, $longest)}]

    set last [lindex $new_order end]
    if {[string match $not_last [$last getName]]} {
      set new_order [lreplace $new_order end-1 end $last [lindex $new_order end-1]]
    }

    # Restitch: each scan input from the previous flop, the port buffer from the last
    set net $head
    set previous ""
    foreach inst $new_order {
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $net
      set net [[$inst findITerm QN] getNet]
      set leaf [clock_leaf $inst]
      if {$previous ne "" && $leaf ne $previous} {
        incr crossings_after
      }
      set previous $leaf
    }
    set tail [lindex $tail_loads 0]
    $tail disconnect
    $tail connect $net
    if {[llength [scan_chain_flops $head]] != [llength $order]} {
      fail "scan chain $chain lost flops in the reorder"
    }
  }
  puts "Scan chains reordered by clock leaf: $crossings_before leaf crossings before, $crossings_after after"
  puts [format "Scan chain wire between flops: %.0f um before, %.0f um after; longest link %.1f um before, %.1f um after" \
    $wire_before $wire_after $longest_before $longest_after]
}
