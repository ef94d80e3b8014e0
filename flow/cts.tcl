# ==============================================================================
# cts.tcl  Clock tree, macro clock leaves and timing repair
# ==============================================================================

source flow/common.tcl

read_corner_libraries
read_db $build_dir/placed.odb
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PLACE_DONT_USE)
source $::env(PLATFORM_DIR)/fastroute.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder would give the sixteen macros a tree of their own, clocked
# well ahead of the registers. They are taken off the clock net here and hung
# on the register tree once it stands.
set clock_net [[[$block findBTerm clk] getNet] getName]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend macro_clocks $iterm
  $iterm disconnect
}
puts "Macro clock pins taken off $clock_net: [llength $macro_clocks]"

# Clock gates of the gated netlist, off the clock until the tree stands
if {$::env(CLOCK_GATE_SPLIT)} {
  source flow/clock_gates.tcl
  lassign [split_clock_gates $clock_net 16 40] gate_count clone_count
  puts "Clock gates split: $gate_count gates into $clone_count clones"
  detailed_placement
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# and M5, so M5 gives the estimate.
set_wire_rc -clock -layer M5

# The tree builder puts the root of its H-tree at the centre of the sinks,
# which is the core centre here, and takes the west pin to it as a trunk of
# root buffers. Clusters of up to 20 flops within 40 um keep the leaf nets
# short enough for 60 ps of slew at SS. Without repeaters every 40 um, the
# last H-tree level reached the sparse registers beside the session table over
# 70 um of wire, 45 ps later than the rest.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -distance_between_buffers 40 \
  -repair_clock_nets

# Clock gates in place of leaf buffers
if {$::env(CLOCK_GATE_SPLIT)} {
  set removed [hang_clock_gates]
  puts "Clock gates hung on the tree: $clone_count clones, $removed leaf buffers removed"
}

# ------------------------------------------------------------------------------
# Macro clock leaves
# ------------------------------------------------------------------------------

# Leaf buffers of the register tree: clock buffers that drive flop clock pins
proc leaf_buffers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    foreach sink [$net getITerms] {
      if {[string match SDFH* [[[$sink getInst] getMaster] getName]]} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}

# Each macro gets a buffer of its own beside its clock pin, driven from the
# bottom net of the tree (a net that feeds leaf buffers) whose driver lies
# closest to the pin, so that it sees the leaf level's arrival. The net of the
# closest leaf buffer instead stretched nets at the edge of the session columns
# (up to 117 ps of slew at the macro buffers, run 7). The clock pin takes
# 25 fF, which a BUFx4 drives in 83 ps at FF with 43 ps of slew. A BUFx12f puts
# the macro a little ahead of its registers instead.
# Only nets that reach the clock pin through buffers alone qualify: run 7 hung
# a clamp memory on a leaf behind the output stage's clock gate.
proc ungated {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
}

set leaves [leaf_buffers]
set bottom_nets [dict create]
foreach leaf $leaves {
  set net [[$leaf findITerm A] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [ungated $net]} {
    dict set bottom_nets [$net getName] [list $net {*}[lrange [$driver getAvgXY] 1 2]]
  }
}
if {![dict size $bottom_nets]} {
  fail "no ungated net feeds a leaf buffer"
}
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach iterm $macro_clocks {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set parent ""
  set best 0
  dict for {name entry} $bottom_nets {
    lassign $entry net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$parent eq "" || $distance < $best} {
      set parent $net
      set best $distance
    }
  }
  set buffer [odb::dbInst_create $block $macro_buffer clock_macro_buffer_$index]
  set net [odb::dbNet_create $block clock_macro_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # Outside the macro edge that carries the pins; legalization finds the row
  set halo [expr {int($::env(MACRO_HALO) * $dbu)}]
  set box [$inst getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $halo - [$macro_buffer getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "Macro %-40s on %s, from %s, driver at %.1f um" [$inst getName] [$buffer getName] \
    [$parent getName] [expr {double($best) / $dbu}]]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock pin buffer
# ------------------------------------------------------------------------------

# The port's outside driver (a BUFx4 by the port budgets) reached the first
# tree buffer over 89 um, 63.1 ps of slew at the pin (run 7). A BUFx16f beside
# the pin takes that wire.
set clock_port [$block findBTerm clk]
set tree_net [$clock_port getNet]
set pin_net [odb::dbNet_create $block clock_pin_net]
$pin_net setSigType CLOCK
$clock_port disconnect
$clock_port connect $pin_net
set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clock_pin_buffer]
[$pin_buffer findITerm A] connect $pin_net
[$pin_buffer findITerm Y] connect $tree_net
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
$pin_buffer setLocation [expr {[$pin_box xMax] + 2 * $dbu}] [$pin_box yMin]
$pin_buffer setPlacementStatus PLACED
name_port_nets
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Budgets from the built tree
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Clock slew
# ------------------------------------------------------------------------------

# The tree builder leaves long nets where its bottom level reaches sparse
# registers beside the session columns, at the trunk and at clock gate inputs
# (80 pins over 60 ps at SS in run 7). Each such net is split here, with 8 ps
# of room for the routed wires. Clock gate clones are sized up first.
if {$::env(CLOCK_GATE_SPLIT)} {
  size_clock_gates 52 3
  detailed_placement
}
source flow/clock_slew.tcl
repair_clock_slew 52 4
# Leaf trim (CLOCK_LEAF_TRIM, flow/config.mk): on run 20's placement it
# narrowed the estimated spread outside the capture group from 43.3 to 39.6 ps
# at SS (run 21).
if {$::env(CLOCK_LEAF_TRIM)} {
  merge_small_leaves 3 18 40
  global_connect
  detailed_placement
  size_slow_leaves 52 3
}
balance_clock_leaves 3 13
if {$::env(CLOCK_LEAF_TRIM)} {
  speed_late_leaves 8 3
}

# Scan chains by clock leaf
source flow/scan_reorder.tcl
reorder_scan_chains $::env(SCAN_CHAINS) $::env(SCAN_NOT_LAST)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
repair_design_with_test_pins $::env(DESIGN_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement

# The macros want 50 ps of hold on every input. Scan shift paths are repaired
# too: test_scan_en is freed so that the SI legs are timed for hold. Its own
# paths to the SE pins are timed in no mode, since every mode holds it.
repair_hold_with_shift
detailed_placement
mirror_cells
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}
global_connect
check_supplies
check_macros
check_constrained

write_stage cts
set report_stage cts
source flow/report_place.tcl
report_clock_skew > $report_dir/cts_skew.txt
report_clock_skew -hold >> $report_dir/cts_skew.txt
