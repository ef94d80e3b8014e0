# ==============================================================================
# write_scan_chains.tcl  Scan chain definitions traced from a stage database
# ==============================================================================

# Usage: openroad -exit scripts/write_scan_chains.tcl, with the flow settings
# of flow/config.mk in the environment. CHECK_DB names the database (default
# BUILD_DIR/final.odb), FLOP_POLARITY the synthesis report of the flops that
# store the inverse of their register (default BUILD_DIR/reports/flop_polarity.txt)
# and SCAN_CHAINS_OUT the definitions file (default BUILD_DIR/views/DESIGN.scan_chains).

set build_dir   $::env(BUILD_DIR)
set design      $::env(DESIGN)
set db_file     [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final.odb"}]
set output_file [expr {[info exists ::env(SCAN_CHAINS_OUT)] ? $::env(SCAN_CHAINS_OUT) : "$build_dir/views/$design.scan_chains"}]
set polarity_file [expr {[info exists ::env(FLOP_POLARITY)] ? $::env(FLOP_POLARITY) : "$build_dir/reports/flop_polarity.txt"}]

# Full scan in 16 chains, whatever the flow settings ask for
set expected_chains 16

# A stale file must never outlive a failed run
file delete -force $output_file

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Flop polarity from synthesis
# ------------------------------------------------------------------------------

# Without the report no flop's stored value is known, so a missing or
# unreadable report stops the run rather than meaning that none is inverted.
if {![file exists $polarity_file]} {
  stop "flop polarity report $polarity_file is missing"
}
set stored_inverse [dict create]
set handle [open $polarity_file]
set number 0
foreach line [split [read $handle] "\n"] {
  incr number
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^(flops|stored_inverse)\s+(\d+)$} $line -> key value]} {
    set polarity_count($key) $value
  } elseif {[regexp {^inverse (\S+)$} $line -> name]} {
    dict set stored_inverse $name 1
  } else {
    stop "line $number of $polarity_file not understood: $line"
  }
}
close $handle
foreach key {flops stored_inverse} {
  if {![info exists polarity_count($key)]} {
    stop "$polarity_file has no $key line"
  }
}
if {[dict size $stored_inverse] != $polarity_count(stored_inverse)} {
  stop "$polarity_file lists [dict size $stored_inverse] flops and announces $polarity_count(stored_inverse)"
}

# ------------------------------------------------------------------------------
# Libraries and database
# ------------------------------------------------------------------------------
if {![file exists $db_file]} {
  stop "database $db_file is missing"
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach file $::env(SLOW_LIBS) {
  read_liberty $file
}
read_db $db_file
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------------------

# Cell kinds from Liberty: buffer, inverter, or other. Delay cells count as
# buffers, so hold repair on a chain is seen through.
set cell_kinds [dict create]
proc cell_kind {master} {
  set name [$master getName]
  if {![dict exists $::cell_kinds $name]} {
    set kind other
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell ne ""} {
      if {[$cell is_buffer]} {
        set kind buffer
      } elseif {[$cell is_inverter]} {
        set kind inverter
      }
    }
    dict set ::cell_kinds $name $kind
  }
  return [dict get $::cell_kinds $name]
}

# The single driver of a net: {port BTERM}, {pin ITERM}, or an error
proc net_driver {net} {
  set drivers {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [list pin $iterm]
    }
  }
  if {[llength $drivers] != 1} {
    return [list error "[llength $drivers] drivers on net [$net getName]"]
  }
  return [lindex $drivers 0]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Walks back from a net through buffers and inverters to the first other
# driver. Returns {kind object inversions cells}, cells being the buffers and
# inverters passed.
proc trace_back {net} {
  set inversions 0
  set cells 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list error "unconnected pin" $inversions $cells]
    }
    lassign [net_driver $net] kind object
    if {$kind ne "pin"} {
      return [list $kind $object $inversions $cells]
    }
    set inst [$object getInst]
    switch [cell_kind [$inst getMaster]] {
      buffer {}
      inverter {
        incr inversions
      }
      default {
        return [list pin $object $inversions $cells]
      }
    }
    incr cells
    set net [input_net $inst]
  }
  return [list error "more than 64 buffers behind [$net getName]" $inversions $cells]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  foreach pin {SI SE QN CLK} {
    if {[$master findMTerm $pin] eq "NULL"} {
      return 0
    }
  }
  return 1
}

# Netlist names, without the escapes that OpenDB keeps before brackets
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# ------------------------------------------------------------------------------
# Shift-mode controls
# ------------------------------------------------------------------------------

# Every clock pin must see a rising clk, through buffers, an even count of
# inverters, and clock gates whose test enable is test_scan_en, 1 in shift.
# Results are kept per net, since a gate or a tree leaf serves many flops.
set clock_results [dict create]
proc clock_source {net} {
  set key [$net getName]
  if {[dict exists $::clock_results $key]} {
    return [dict get $::clock_results $key]
  }
  lassign [trace_back $net] kind object inversions
  if {$kind eq "port"} {
    if {[$object getName] ne "clk" || $inversions % 2} {
      set result "[$object getName] with [expr {$inversions % 2 ? "falling" : "rising"}] edge"
    } else {
      set result ok
    }
  } elseif {$kind eq "pin" && [[$object getMTerm] getName] eq "GCLK"} {
    set gate [$object getInst]
    set test_enable [[$gate findITerm SE] getNet]
    set result [enable_source $test_enable test_scan_en]
    if {$result eq "ok"} {
      set result [clock_source [[$gate findITerm CLK] getNet]]
      if {$result eq "ok" && $inversions % 2} {
        set result "an inverted clock behind [$gate getName]"
      }
    } else {
      set result "clock gate [$gate getName] test enable from $result"
    }
  } elseif {$kind eq "pin"} {
    set result [pin_name $object]
  } else {
    set result $object
  }
  dict set ::clock_results $key $result
  return $result
}

# A control pin must follow its port through buffers and an even count of
# inverters, so that it is asserted when the port is 1
set enable_results [dict create]
proc enable_source {net port} {
  if {$net eq "NULL"} {
    return "no net"
  }
  set key "[$net getName] $port"
  if {![dict exists $::enable_results $key]} {
    lassign [trace_back $net] kind object inversions
    if {$kind eq "port" && [$object getName] eq $port && $inversions % 2 == 0} {
      set result ok
    } elseif {$kind eq "port"} {
      set result "[expr {$inversions % 2 ? "inverted " : ""}][$object getName]"
    } elseif {$kind eq "pin"} {
      set result [pin_name $object]
    } else {
      set result $object
    }
    dict set ::enable_results $key $result
  }
  return [dict get $::enable_results $key]
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Each chain is followed back from its scan output, flop by flop through QN
# and SI, until a port is reached. Segment parities are kept so that each
# flop's parity can be summed from the scan input afterwards.
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict set scan_flops [$inst getName] ""
  }
}

set outputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^test_scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend outputs [list $index $bterm]
  }
}
set outputs [lsort -integer -index 0 $outputs]

set errors {}
set chains {}
foreach entry $outputs {
  lassign $entry index bterm
  set out_name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    lappend errors "$out_name is unconnected"
    continue
  }

  set flops {}
  set segments {}
  set broken ""
  lassign [trace_back $net] kind object inversions cells
  set tail_inversions $inversions
  set chain_cells $cells
  while {$broken eq ""} {
    if {$kind eq "port"} {
      break
    }
    if {$kind ne "pin"} {
      set broken $object
      break
    }
    set inst [$object getInst]
    if {![is_scan_flop $inst] || [[$object getMTerm] getName] ne "QN"} {
      set broken "driven by [pin_name $object]"
      break
    }
    set name [$inst getName]
    if {[dict get $scan_flops $name] ne ""} {
      set broken "$name is already on [dict get $scan_flops $name]"
      break
    }
    dict set scan_flops $name $out_name
    if {[llength $flops] == 0} {
      set tail_inversions [expr {$inversions + 1}]
    } else {
      lappend segments [expr {$inversions + 1}]
    }
    lappend flops $inst
    lassign [trace_back [[$inst findITerm SI] getNet]] kind object inversions cells
    incr chain_cells $cells
  }
  if {$broken eq "" && [llength $flops] == 0} {
    set broken "no flop between [$object getName] and $out_name"
  }
  if {$broken ne ""} {
    set where [expr {[llength $flops] ? "[llength $flops] flops back from $out_name" : "at $out_name"}]
    lappend errors "chain $out_name is broken $where: $broken"
    continue
  }
  if {[$object getIoType] ne "INPUT" || ![string match test_scan_in* [$object getName]]} {
    lappend errors "chain $out_name starts at [$object getName], not at a scan input"
    continue
  }

  # Shift order, from scan input to scan output
  set flops [lreverse $flops]
  set segments [concat [list $inversions] [lreverse $segments]]
  set parity 0
  set members {}
  foreach inst $flops segment $segments {
    set parity [expr {($parity + $segment) % 2}]
    set name [plain_name [$inst getName]]
    lappend members [list $name $parity [expr {[dict exists $stored_inverse $name] ? "inverse" : "value"}]]
  }
  set out_parity [expr {($parity + $tail_inversions) % 2}]
  lappend chains [dict create input [$object getName] output $out_name members $members \
    parity $out_parity flops $flops cells $chain_cells]
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
set inputs {}
foreach chain $chains {
  lappend inputs [dict get $chain input]
}
if {[llength [lsort -unique $inputs]] != [llength $inputs]} {
  lappend errors "two chains share a scan input"
}

if {[llength $chains] != $expected_chains} {
  lappend errors "[llength $chains] chains traced, the specification asks for $expected_chains"
}

set lengths {}
foreach chain $chains {
  lappend lengths [llength [dict get $chain members]]
}
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  if {$longest > 1.1 * $shortest} {
    lappend errors "chain lengths $shortest to $longest are more than 10% apart"
  }
}

set unchained {}
dict for {name chain} $scan_flops {
  if {$chain eq ""} {
    lappend unchained [plain_name $name]
  }
}
if {[llength $unchained]} {
  lappend errors "[llength $unchained] scan flops on no chain, first [lindex $unchained 0]"
}

# Polarity report against the database
if {[dict size $scan_flops] != $polarity_count(flops)} {
  lappend errors "$polarity_file counts $polarity_count(flops) flops, the database holds [dict size $scan_flops] scan flops"
}
set known [dict create]
foreach name [dict keys $scan_flops] {
  dict set known [plain_name $name] 1
}
set unknown {}
foreach name [dict keys $stored_inverse] {
  if {![dict exists $known $name]} {
    lappend unknown $name
  }
}
if {[llength $unknown]} {
  lappend errors "[llength $unknown] flops of $polarity_file are no scan flops of the database, first [lindex $unknown 0]"
}

# Enable and clock of every chained flop
set wrong_enable 0
set wrong_clock 0
foreach chain $chains {
  foreach inst [dict get $chain flops] {
    set enable [enable_source [[$inst findITerm SE] getNet] test_scan_en]
    if {$enable ne "ok"} {
      if {[incr wrong_enable] == 1} {
        lappend errors "SE of [plain_name [$inst getName]] comes from $enable"
      }
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock ne "ok"} {
      if {[incr wrong_clock] == 1} {
        lappend errors "CLK of [plain_name [$inst getName]] comes from $clock"
      }
    }
  }
}
if {$wrong_enable > 1} {
  lappend errors "$wrong_enable flops in all with a wrong scan enable"
}
if {$wrong_clock > 1} {
  lappend errors "$wrong_clock flops in all with a wrong shift clock"
}

if {[llength $errors]} {
  foreach error $errors {
    puts "FAIL $error"
  }
  exit 1
}

# ------------------------------------------------------------------------------
# Definitions file
# ------------------------------------------------------------------------------
file mkdir [file dirname $output_file]
set handle [open $output_file w]
puts $handle "# $design scan chain definitions"
puts $handle "# Written by scripts/write_scan_chains.tcl from [file tail $db_file]."
puts $handle "#"
puts $handle "# Chains shift on the rising edge of clk with test_mode and test_scan_en at 1."
puts $handle "# Flops are listed in shift order, from the scan input to the scan output,"
puts $handle "# by their names in the netlist. The parity of a flop is the count of"
puts $handle "# inversions, modulo 2, between the scan input port and the flop's SI pin,"
puts $handle "# and that of a chain the count between its scan input and scan output."
puts $handle "# A bit applied at the scan input before edge n is at the scan output after"
puts $handle "# edge n + length - 1, inverted when the chain parity is 1."
puts $handle "#"
puts $handle "# The word after the parity gives what the flop stores: value when it holds"
puts $handle "# its register bit, inverse when it holds the inverse of that bit, which"
puts $handle "# synthesis gives a flop so that its QN carries the register value. Taken from"
puts $handle "# [file tail $polarity_file] of synthesis. A bit shifted in therefore reaches the"
puts $handle "# register as its value at the flop's SI pin, inverted when the flop stores the"
puts $handle "# inverse."
puts $handle ""
puts $handle [format "%-14s %s" design $design]
puts $handle [format "%-14s %d" chains [llength $chains]]
puts $handle [format "%-14s %s" clock "clk rising"]
puts $handle [format "%-14s %s" shift_period "10 ns"]
puts $handle [format "%-14s %s" scan_enable "test_scan_en 1"]
puts $handle [format "%-14s %s" test_mode "test_mode 1"]
puts $handle [format "%-14s %d" stored_inverse $polarity_count(stored_inverse)]
foreach chain $chains {
  set members [dict get $chain members]
  puts $handle ""
  puts $handle [format "chain %s" [regsub {^test_scan_out\[(\d+)\]$} [dict get $chain output] {\1}]]
  puts $handle [format "  %-12s %s" scan_in [dict get $chain input]]
  puts $handle [format "  %-12s %s" scan_out [dict get $chain output]]
  puts $handle [format "  %-12s %d" length [llength $members]]
  puts $handle [format "  %-12s %d" parity [dict get $chain parity]]
  set position 0
  foreach member $members {
    lassign $member name parity stored
    puts $handle [format "  flop %5d %d %-7s %s" $position $parity $stored $name]
    incr position
  }
  puts $handle "end"
}
close $handle

puts [format "%-6s %-18s %-18s %7s %7s %8s" chain scan_in scan_out length parity buffers]
foreach chain $chains {
  puts [format "%-6s %-18s %-18s %7d %7d %8d" \
    [regsub {^test_scan_out\[(\d+)\]$} [dict get $chain output] {\1}] \
    [dict get $chain input] [dict get $chain output] \
    [llength [dict get $chain members]] [dict get $chain parity] [dict get $chain cells]]
}
puts "PASS scan chains: [llength $chains] chains of $shortest to $longest flops,\
[dict size $scan_flops] scan flops, $polarity_count(stored_inverse) storing the inverse, written to $output_file"
