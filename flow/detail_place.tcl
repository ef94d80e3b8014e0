# ==============================================================================
# detail_place.tcl  Repair, legalization and timing repair at SS
# ==============================================================================

source flow/common.tcl

load_stage scan_chains
set_dont_use $::env(PLACE_DONT_USE)
source $::env(PLATFORM_DIR)/fastroute.tcl

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every port but the clock gets a buffer of its own beside its pin, after the
# chain stitching has joined the scan outputs to their last flops. The net
# between pin and buffer is held, so that repair keeps the buffer at the pin
# and puts any buffer of its own behind it. A held buffer instead stopped hold
# repair on the tm_* inputs (RSZ-3009, run 14 trial).
set block [ord::get_db_block]
set core  [$block getCoreArea]
set input_buffer  [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set output_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {$name eq "clk" || $net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set master [expr {$input ? $input_buffer : $output_buffer}]
  set buffer [odb::dbInst_create $block $master port_buffer_$port_buffers]
  set inner  [odb::dbNet_create $block port_buffer_net_$port_buffers]
  if {$input} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    set pin_net $net
  } else {
    $bterm disconnect
    $bterm connect $inner
    set pin_net $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  $pin_net setDoNotTouch 1
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "Port buffers inserted: $port_buffers"
name_port_nets
global_connect

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement

# test_scan_en is a constant in every mode, so repair would leave every scan
# flop on the pin. It is freed here to get a buffer tree that can switch.
unset_case_analysis [get_ports test_scan_en]
repair_design
set_case_analysis 0 [get_ports test_scan_en]

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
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

write_stage placed
source flow/report_place.tcl
