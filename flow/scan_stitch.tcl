# ==============================================================================
# scan_stitch.tcl  Stitch scan chains by placement
# ==============================================================================

source flow/common.tcl

load_stage global_place

set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# The flops are cut into bands of equal count from south to north, one band a
# chain. Each chain runs east along the lower half of its band and back west
# along the upper half, so that both ends lie near its ports on the west edge.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [center $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set total [llength $flops]
if {$total < $chains} {
  fail "only $total scan flops for $chains chains"
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]

set orders {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end  [expr {($chain + 1) * $total / $chains}]
  set band [lrange $flops $start [expr {$end - 1}]]
  set half [expr {[llength $band] / 2}]
  set east [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set west [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  set order {}
  foreach entry [concat $east $west] {
    lappend order [lindex $entry 0]
  }

  # No chain may end on the first stage of a synchronizer
  set last [lindex $order end]
  if {[string match $::env(SCAN_NOT_LAST) [$last getName]]} {
    set order [lreplace $order end-1 end $last [lindex $order end-1]]
  }
  lappend orders $order
  set start $end
}

# ------------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------------
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# A scan output that the netlist ties low leaves its tie cell, or the buffer
# behind it, without load. Such cells are removed with their nets.
proc release_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    } elseif {[string match BUF* $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      release_net $input
    }
  }
}

proc release_output {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
  release_net $net
}

set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-6s %7s  %-40s %s" chain length first last]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set previous [port_net "test_scan_in\[$chain\]"]
  foreach inst $order {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  release_output "test_scan_out\[$chain\]"
  [$block findBTerm "test_scan_out\[$chain\]"] connect $previous
  lappend lengths [llength $order]
  puts $report [format "%-6d %7d  %-40s %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts $report [format "%-14s %7d" flops $total]
puts $report [format "%-14s %7d" shortest $shortest]
puts $report [format "%-14s %7d" longest $longest]
close $report
puts [exec cat $report_dir/scan_chains.txt]

# Chain definitions for the tester, in shift order from scan input to output
set definition [open $report_dir/scan_chains.def.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $definition "chain $chain test_scan_in\[$chain\] test_scan_out\[$chain\]"
  foreach inst [lindex $orders $chain] {
    puts $definition "  [$inst getName]"
  }
}
close $definition

if {$longest > 1.1 * $shortest} {
  fail "chain lengths $shortest to $longest differ by more than 10%"
}

check_constrained
write_stage scan_chains
