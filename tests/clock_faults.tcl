# ==============================================================================
# clock_faults.tcl  Faulty copies of the clock tree
# ==============================================================================

# Writes one copy of the database for each fault that
# scripts/clock_tree_report.tcl must catch. FAULT selects it:
#   weak_leaf     the leaf buffer with the most flops becomes a BUFx2 in RVT
#   crowded_leaf  that leaf also takes the flops of its three nearest leaves
#   open_clock    one flop clock pin is taken off the tree
#   bare_net      the parasitics of that leaf's net leave a copy of the SPEF
# FAULT_SOURCE names the database (default BUILD_DIR/final.odb), FAULT_SPEF
# its parasitics (default BUILD_DIR/views/DESIGN.spef) and FAULT_DIR the
# folder of the copies (default BUILD_DIR/tests). The last line names the miss
# that the check must report.

set build_dir $::env(BUILD_DIR)
set fault $::env(FAULT)
set source_file [expr {[info exists ::env(FAULT_SOURCE)] ? $::env(FAULT_SOURCE) : "$build_dir/final.odb"}]
set fault_dir   [expr {[info exists ::env(FAULT_DIR)] ? $::env(FAULT_DIR) : "$build_dir/tests"}]
read_db $source_file
set block [ord::get_db_block]

# Leaf buffers: clock buffers whose output drives flop clock pins
proc flop_clocks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set count [llength [flop_clocks $net]]
  if {$count} {
    lappend leaves [list $count $inst]
  }
}
if {![llength $leaves]} {
  error "no leaf buffers of the clock tree in $source_file"
}
set leaves [lsort -integer -decreasing -index 0 $leaves]
lassign [lindex $leaves 0] count leaf
set leaf_net [[$leaf findITerm Y] getNet]
puts "Leaf [$leaf getName] ([[$leaf getMaster] getName]) drives $count flops on [$leaf_net getName]"

switch -- $fault {
  weak_leaf {
    set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    $leaf swapMaster $weak
    puts "Leaf [$leaf getName] is now [$weak getName]"
    set miss "[$leaf getName]/Y ([$weak getName]) slew"
  }
  crowded_leaf {
    lassign [$leaf getLocation] leaf_x leaf_y
    set near {}
    foreach entry [lrange $leaves 1 end] {
      set other [lindex $entry 1]
      lassign [$other getLocation] x y
      lappend near [list [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] $other]
    }
    set moved 0
    foreach entry [lrange [lsort -integer -index 0 $near] 0 2] {
      set other [lindex $entry 1]
      foreach iterm [flop_clocks [[$other findITerm Y] getNet]] {
        $iterm disconnect
        $iterm connect $leaf_net
        incr moved
      }
    }
    puts "Leaf [$leaf getName] takes $moved more flops, [expr {$count + $moved}] in all"
    set miss "[$leaf getName]/Y ("
  }
  open_clock {
    set iterm [lindex [flop_clocks $leaf_net] 0]
    puts "Clock pin [[$iterm getInst] getName]/CLK taken off [$leaf_net getName]"
    set miss "[[$iterm getInst] getName]/CLK is a register clock pin that the tree from clk does not reach"
    $iterm disconnect
  }
  bare_net {
    set miss "clock net [$leaf_net getName] has no parasitics"
  }
  default {
    error "unknown fault $fault"
  }
}

file mkdir $fault_dir
file delete -force $fault_dir/$fault.spef
write_db $fault_dir/$fault.odb

# The SPEF copy is written after the database, which must not be newer
if {$fault eq "bare_net"} {
  set spef_file [expr {[info exists ::env(FAULT_SPEF)] ? $::env(FAULT_SPEF) : "$build_dir/views/$::env(DESIGN).spef"}]
  set input  [open $spef_file]
  set output [open $fault_dir/$fault.spef w]
  set names [list [$leaf_net getName] [string map {\\ {}} [$leaf_net getName]]]
  set skip 0
  set removed 0
  while {[gets $input line] >= 0} {
    # A name map gives the net an index, which the D_NET line then uses
    if {[regexp {^(\*\d+) (\S+)$} $line -> index name] && $name in $names} {
      lappend names $index
    }
    if {[string match {[*]D_NET *} $line] && [lindex [split $line] 1] in $names} {
      set skip 1
      incr removed
    }
    if {!$skip} {
      puts $output $line
    } elseif {[string match {[*]END*} $line]} {
      set skip 0
    }
  }
  close $input
  close $output
  if {!$removed} {
    error "no *D_NET [$leaf_net getName] in $spef_file"
  }
  puts "Parasitics of [$leaf_net getName] left out of $fault_dir/$fault.spef"
}
puts "Expected miss: $miss"
