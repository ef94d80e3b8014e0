# ==============================================================================
# eco_modes.tcl  Slack and slew of one mode on extracted parasitics
# ==============================================================================

source flow/common.tcl

set mode $::env(ECO_MODE)
set spef $::env(ECO_SPEF)

# ------------------------------------------------------------------------------
# Corners, database and parasitics
# ------------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners SS TT FF
foreach {corner files} [list SS $::env(ECO_SLOW_LIBS) TT $::env(ECO_TYPICAL_LIBS) FF $::env(ECO_FAST_LIBS)] {
  foreach file [concat $files $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $file
  }
}
read_db $::env(ECO_DB)
foreach corner {SS TT FF} {
  read_spef -corner $corner $spef
}

# The budgets take the mean clock arrival when the SDC is read, and a load set
# after that is timed wrongly until the parasitics are read again
set ::clock_tree_built 1
foreach file [list constraints/chilaw_mtu_$mode.sdc constraints/chilaw_mtu.sdc] {
  if {[catch {read_sdc $file} message]} {
    fail "$file: $message"
  }
}
set_propagated_clock [all_clocks]
foreach corner {SS TT FF} {
  read_spef -corner $corner $spef
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

# A line of report_check_types reads: pin, limit, slew, slack. The pins over
# the limit are counted, and the pin with the least slack of all gives the
# worst slew, so that a pin just under the limit shows too.
proc slew_figures {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $corner -max_count 1000000 -no_line_splits -digits 1
  set text [sta::redirect_string_end]
  set count 0
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line]} {
      incr count
    }
  }
  sta::redirect_string_begin
  report_check_types -max_slew -scenes $corner -max_count 1 -no_line_splits -digits 1
  set text [sta::redirect_string_end]
  if {![regexp -line {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $text -> pin limit slew slack]} {
    fail "slew report of $corner has no pin line"
  }
  return [list $count $slew $pin $limit]
}

set report [open $report_dir/eco_$mode.txt w]
foreach corner {SS TT FF} {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  lassign [slew_figures $corner] slews worst_slew worst_pin limit
  set line [format "ECO MODE %-6s %-3s setup %8.1f hold %8.1f slew_over %5d worst_slew %6.1f at %s (limit %.1f)" \
    $mode $corner $setup $hold $slews $worst_slew $worst_pin $limit]
  puts $line
  puts $report $line
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/eco_${mode}_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report_dir/eco_${mode}_paths.txt
report_check_types -max_slew -max_capacitance -violators -max_count 50 >> $report_dir/eco_${mode}_paths.txt
close $report
