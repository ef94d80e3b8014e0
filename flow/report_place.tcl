# ==============================================================================
# report_place.tcl  Cells, utilization and slack of the placed design
# ==============================================================================

# Sourced at the end of a stage, with the design and its constraints loaded.
# The stage may name its reports and its parasitics estimate.
if {![info exists report_stage]} {
  set report_stage place
}
if {![info exists report_parasitics]} {
  set report_parasitics {estimate_parasitics -placement}
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cells and area
# ------------------------------------------------------------------------------
set counts [dict create cells 0 taps 0 macros 0 flops 0 buffers 0 LVT 0 RVT 0 SLVT 0]
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDFH* $name] || [string match DFF* $name]} {
    dict incr counts flops
  }
  if {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
  }
  switch -glob $name {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L  { dict incr counts LVT }
    *_ASAP7_75t_R  { dict incr counts RVT }
  }
}
set core [$block getCoreArea]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area   [expr {$core_width * $core_height}]

# ------------------------------------------------------------------------------
# Timing at the slow corner, hold at the fast one once both are loaded
# ------------------------------------------------------------------------------
{*}$report_parasitics
set wns [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
set violating [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 \
  -endpoint_path_count 1]]

set report [open $report_dir/${report_stage}_summary.txt w]
foreach {label format value} [list \
  cells              %10d   [dict get $counts cells] \
  flops              %10d   [dict get $counts flops] \
  buffers            %10d   [dict get $counts buffers] \
  taps               %10d   [dict get $counts taps] \
  macros             %10d   [dict get $counts macros] \
  cells_lvt          %10d   [dict get $counts LVT] \
  cells_rvt          %10d   [dict get $counts RVT] \
  cells_slvt         %10d   [dict get $counts SLVT] \
  slvt_pct           %10.2f [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}] \
  cell_area_um2      %10.1f $cell_area \
  macro_area_um2     %10.1f $macro_area \
  core_width_um      %10.2f $core_width \
  core_height_um     %10.2f $core_height \
  utilization_pct    %10.2f [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}] \
  wns_ps             %10.1f [expr {min(0, $wns)}] \
  tns_ps             %10.1f $tns \
  worst_slack_ps     %10.1f $wns \
  violating_endpoints %9d  $violating \
  worst_hold_ps      %10.1f $hold] {
  puts $report [format "%-20s $format" $label $value]
}
close $report
puts [exec cat $report_dir/${report_stage}_summary.txt]

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/${report_stage}_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/${report_stage}_hold_paths.txt

# ------------------------------------------------------------------------------
# Worst paths by unit
# ------------------------------------------------------------------------------

# The unit of a pin is its top instance (u_dn_front, u_upstream and so on),
# "top" for a cell outside every unit, or "port" for a pin of the block.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port
  }
  set instance [lindex [split $name /] 0]
  if {[string first . $instance] < 0} {
    return top
  }
  return [lindex [split $instance .] 0]
}

set units [dict create]
# The 5,000 worst endpoints, met or not, grouped by the units at both ends
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
  set start [[[$path_end path] start_path] pin]
  set end [$path_end pin]
  set key "[unit_of $start] -> [unit_of $end]"
  set slack [$path_end slack]
  if {![dict exists $units $key]} {
    dict set units $key [list 0 $slack [get_full_name $start] [get_full_name $end]]
  }
  lassign [dict get $units $key] count worst from to
  dict set units $key [list [expr {$count + 1}] $worst $from $to]
}
set ranked {}
dict for {key value} $units {
  lappend ranked [list $key {*}$value]
}
set report [open $report_dir/${report_stage}_paths_by_unit.txt w]
puts $report [format "%-40s %9s %10s  %s" "from -> to" endpoints "worst_ps" "worst path"]
foreach entry [lsort -real -index 2 $ranked] {
  lassign $entry key count worst from to
  puts $report [format "%-40s %9d %10.1f  %s -> %s" $key $count [sta::time_sta_ui $worst] $from $to]
}
close $report
puts [exec cat $report_dir/${report_stage}_paths_by_unit.txt]
