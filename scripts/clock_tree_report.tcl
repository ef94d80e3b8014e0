# ==============================================================================
# clock_tree_report.tcl  Clock tree slew, insertion delay and skew
# ==============================================================================

# Usage: openroad -exit scripts/clock_tree_report.tcl, with the flow settings
# of flow/config.mk in the environment. Run so, it starts one session for each
# mode and corner and writes the summary. CHECK_DB names the database (default
# BUILD_DIR/final.odb) and CHECK_SPEF its parasitics (default the final SPEF
# for the final database, none for any other). Without parasitics the check
# fails unless CLOCK_TREE_ESTIMATE is 1, which estimates them from placement.
# CLOCK_TREE_REPORTS moves the reports (default BUILD_DIR/reports). A row
# 'clock_tree.slew reason' in signoff/pending lets pins over the slew limit
# stand as PENDING. A row that matches no miss is a miss of its own.
# CHECK_PENDING names another list (/dev/null for the planted faults).

set build_dir  $::env(BUILD_DIR)
set design     $::env(DESIGN)
set report_dir [expr {[info exists ::env(CLOCK_TREE_REPORTS)] ? $::env(CLOCK_TREE_REPORTS) : "$build_dir/reports"}]
file mkdir $report_dir

set modes   {func shift mbist}
set corners {slow fast}

# Slew limit of every pin of the tree, from set_max_transition -clock_path
set slew_limit 60.0

# The capture group: every register on a clock leaf net that clocks the
# register behind a tm_* input pin. The flow leaves those leaves and the
# branches above them as the tree builder made them (specification, Clock
# tree), so they are clocked ahead of the rest on purpose, and their arrival
# is reported apart.
set capture_group "the clock leaves of the tm_* input registers"

set pending {}
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^clock_tree\.(\S+)\s+\S} $line -> item]} {
      lappend pending $item
    }
  }
  close $handle
}

# ==============================================================================
# Sessions for every mode and corner
# ==============================================================================
if {![info exists ::env(CLOCK_TREE_MODE)]} {
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  set failures {}
  set failed 0
  set pended 0
  set results {}
  foreach mode $modes {
    foreach corner $corners {
      set stem $report_dir/clock_tree_${mode}_$corner
      file delete -force $stem.txt $stem.log
      set ::env(CLOCK_TREE_MODE)   $mode
      set ::env(CLOCK_TREE_CORNER) $corner
      set status [catch {exec openroad -no_init -no_splash -threads $threads -exit [info script] \
        > $stem.log 2>@1} message]
      set result ""
      set verdict ""
      set handle [open $stem.log]
      foreach line [split [read $handle] "\n"] {
        if {[string match "FAIL *" $line]} {
          lappend failures "$mode $corner: [string range $line 5 end]"
        } elseif {[string match "RESULT *" $line]} {
          set result [lrange $line 1 end]
        } elseif {[string match "CLOCK TREE $mode $corner *" $line]} {
          set verdict [lrange $line 4 end]
        }
      }
      close $handle
      if {$result eq "" || $verdict eq ""} {
        lappend failures "$mode $corner: the session ended early ([lindex [split $message \n] 0]), see $stem.log"
        set verdict "FAIL: no result"
      } elseif {$status && [lindex $verdict 0] in {PASS PENDING:}} {
        lappend failures "$mode $corner: the session passed but ended with an error, see $stem.log"
        set verdict "FAIL: error"
      }
      if {$result ne ""} {
        lappend results $result
      }
      if {[lindex $verdict 0] ni {PASS PENDING:}} {
        incr failed
      } elseif {[lindex $verdict 0] eq "PENDING:"} {
        incr pended [lindex $verdict 1]
      }
      puts [format "%-6s %-5s %s" $mode $corner $verdict]
      flush stdout
    }
  }
  unset ::env(CLOCK_TREE_MODE) ::env(CLOCK_TREE_CORNER)
  foreach item $pending {
    if {$item ne "slew"} {
      lappend failures "pending row clock_tree.$item names no item of this check"
    } elseif {!$pended} {
      lappend failures "pending row clock_tree.$item matches no miss"
    }
  }

  # Summary
  set handle [open $report_dir/clock_tree_summary.txt w]
  set columns {mode corner pins worst_slew_ps over_limit no_slew latency_min_ps latency_mean_ps
    latency_max_ps skew_ps rest_skew_ps capture_skew_ps port_skew_ps macro_offset_ps parasitics}
  set format "%-6s %-6s %6s %14s %11s %8s %15s %16s %15s %8s %13s %16s %13s %16s %s"
  puts $handle [format $format {*}$columns]
  foreach result $results {
    set row {}
    foreach column $columns {
      lappend row [expr {[dict exists $result $column] ? [dict get $result $column] : "-"}]
    }
    puts $handle [format $format {*}$row]
  }
  puts $handle ""
  puts $handle "Slew limit $slew_limit ps at every pin of the tree. Latency is the late rising arrival at the"
  puts $handle "register clock pins. Skew is its spread over all registers and over the port registers. The"
  puts $handle "capture group is every register on $capture_group, clocked early on purpose;"
  puts $handle "rest skew is the spread over every other register. The macro offset is the largest distance of a macro clock"
  puts $handle "pin from the registers' mean latency."
  foreach line $failures {
    puts $handle "FAIL $line"
  }
  if {$pended} {
    puts $handle "PENDING $pended misses under signoff/pending, listed in the session reports"
  }
  close $handle
  puts [exec cat $report_dir/clock_tree_summary.txt]

  if {$failed || [llength $failures] || [llength $results] != [llength $modes] * [llength $corners]} {
    puts "CLOCK TREE FAIL: $failed of [expr {[llength $modes] * [llength $corners]}] sessions"
    exit 1
  }
  puts [expr {$pended ? "CLOCK TREE PASS with $pended pending misses" : "CLOCK TREE PASS"}]
  exit 0
}

# ==============================================================================
# One mode at one corner
# ==============================================================================
set mode   $::env(CLOCK_TREE_MODE)
set corner $::env(CLOCK_TREE_CORNER)
set failures {}
set pended {}

# The log shows the first 25 misses, the report every one
proc fail {message {item ""}} {
  if {$item ne "" && $item in $::pending} {
    lappend ::pended $message
    if {[llength $::pended] <= 25} {
      puts "PENDING $message"
    }
    return
  }
  lappend ::failures $message
  if {[llength $::failures] <= 25} {
    puts "FAIL $message"
  }
}

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

if {$mode ni $modes || $corner ni $corners} {
  stop "unknown mode or corner $mode $corner"
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
if {[info exists ::env(CHECK_DB)]} {
  set db_file $::env(CHECK_DB)
  set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
} else {
  set db_file $build_dir/final.odb
  set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$build_dir/views/$design.spef"}]
}
set estimate [expr {[info exists ::env(CLOCK_TREE_ESTIMATE)] && $::env(CLOCK_TREE_ESTIMATE) eq "1"}]
set sdc_files [list constraints/${design}_$mode.sdc constraints/$design.sdc]
set lib_files [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
lappend lib_files {*}$::env(MACRO_LIBS)

foreach file [list $db_file {*}$sdc_files {*}$lib_files] {
  if {![file exists $file]} {
    stop "$file is missing"
  }
}
if {$spef_file ne "" && [file exists $spef_file]} {
  if {[file mtime $spef_file] < [file mtime $db_file]} {
    stop "$spef_file is older than $db_file"
  }
  set parasitics spef
} elseif {$estimate} {
  set parasitics estimate
} else {
  stop "no parasitics for $db_file ([expr {$spef_file eq "" ? "no SPEF given" : "$spef_file is missing"}]), and CLOCK_TREE_ESTIMATE is not 1"
}

# ------------------------------------------------------------------------------
# Libraries, database, parasitics and constraints
# ------------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach file $lib_files {
  read_liberty $file
}
read_db $db_file
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  stop "the libraries do not time in ps"
}

# Parasitics go in before the constraints, because the port budgets are
# computed from the clock arrivals while the SDC is read
if {$parasitics eq "spef"} {
  if {[catch {read_spef $spef_file} message]} {
    stop "read_spef $spef_file: $message"
  }
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set ::clock_tree_built 1
foreach file $sdc_files {
  if {[catch {read_sdc $file} message]} {
    stop "read_sdc $file: $message"
  }
}
set clock [get_clocks -quiet clk]
if {![llength $clock]} {
  stop "no clock clk after $sdc_files"
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Tree from the clock port
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  stop "the clock port clk is missing or unconnected"
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc outputs_of {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [list $iterm [$iterm getNet]]
    }
  }
  return $nets
}

# Every entry of tree_pins: {kind pin name cell net}. Kinds are port,
# buffer, inverter, gate, logic, register and macro.
set tree_pins [list [list port [sta::get_port_pin [get_ports clk]] clk port [[$port getNet] getName]]]
set fanouts [dict create]
set tree_nets [list [$port getNet]]
set queue [list [$port getNet]]
set seen [dict create [[$port getNet] getName] 1]
set sinks [dict create]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    dict incr fanouts [$net getName]
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [sta_pin $iterm]
    set name   "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$pin eq "NULL" || $pin eq ""} {
      stop "$name on the clock net [$net getName] is unknown to the timer"
    }
    set sta_inst [$pin instance]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[get_property $pin is_register_clock]} {
      set kind register
    } elseif {[get_property $sta_inst is_clock_gate]} {
      set kind gate
    } elseif {[get_property $sta_inst is_buffer]} {
      set kind buffer
    } elseif {[get_property $sta_inst is_inverter]} {
      set kind inverter
    } else {
      set kind logic
      foreach other [get_pins -of_objects $sta_inst] {
        if {[get_property $other is_register_clock]} {
          set kind data
        }
      }
    }
    lappend tree_pins [list $kind $pin $name [$master getName] [$net getName]]
    switch $kind {
      macro -
      register {
        dict set sinks $name [list $kind $pin [$inst getName]]
      }
      data {
        fail "the clock reaches $name, a data pin of a register"
      }
      default {
        foreach entry [outputs_of $inst] {
          lassign $entry output next
          lappend tree_pins [list $kind [sta_pin $output] "[$inst getName]/[[$output getMTerm] getName]" \
            [$master getName] [$next getName]]
          if {![dict exists $seen [$next getName]]} {
            dict set seen [$next getName] 1
            lappend tree_nets $next
            lappend queue $next
          }
        }
      }
    }
  }
}

# Every register and macro clock pin must be a sink of the tree
set registers 0
set off_tree {}
foreach pin [sta::all_registers -clock_pins] {
  incr registers
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && $iterm ne ""} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {![dict exists $sinks $name]} {
    lappend off_tree $name
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [get_property [sta_pin $iterm] is_register_clock] &&
        ![dict exists $sinks "[$inst getName]/[[$iterm getMTerm] getName]"]} {
      lappend off_tree "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set off_tree [lsort -unique $off_tree]
foreach name [lrange $off_tree 0 19] {
  fail "$name is a register clock pin that the tree from clk does not reach"
}
if {[llength $off_tree] > 20} {
  fail "[expr {[llength $off_tree] - 20}] more register clock pins off the tree"
}
if {![dict size $sinks]} {
  stop "the tree from clk reaches no register"
}

# ------------------------------------------------------------------------------
# Parasitics of the tree nets
# ------------------------------------------------------------------------------

# A driver that report_parasitic_annotation lists as unannotated, or partly
# so, is a miss where its net has loads. Lines of any other form stop the
# check, because the listing could not be read. The listing escapes bus
# brackets and get_full_name does not, so both are compared unescaped.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] || [string trim $line] eq ""} continue
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    stop "unread line of report_parasitic_annotation: $line"
  }
  dict set unannotated [string map {\\ {}} $name] 1
}
set bare {}
foreach net $tree_nets {
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [get_full_name [sta_pin $iterm]]
    } else {
      incr loads
    }
  }
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      set driver [$bterm getName]
    }
  }
  if {$loads && [dict exists $unannotated [string map {\\ {}} $driver]]} {
    lappend bare [$net getName]
  }
}
foreach name [lrange $bare 0 19] {
  fail "clock net $name has no parasitics"
}
if {[llength $bare] > 20} {
  fail "[expr {[llength $bare] - 20}] more clock nets without parasitics"
}

# ------------------------------------------------------------------------------
# Slew at every pin
# ------------------------------------------------------------------------------
proc number {value} {
  return [expr {[string is double -strict $value] && $value > -1e20 && $value < 1e20}]
}

set rows {}
set over 0
set no_slew 0
set kinds [dict create]
set crowded [dict create]
foreach entry $tree_pins {
  lassign $entry kind pin name cell net
  set slew [get_property $pin slew_max]
  set clocks [get_property $pin clocks]
  if {![number $slew] || $slew <= 0} {
    fail "$name ($cell) has no slew"
    incr no_slew
    set slew -1
  } elseif {![llength $clocks]} {
    fail "$name ($cell) has a slew but no clock reaches it"
    incr no_slew
  } elseif {$slew > $slew_limit} {
    fail [format "%s (%s) slew %.1f ps over %.0f ps" $name $cell $slew $slew_limit] slew
    incr over
    dict lappend crowded $net $slew
  }
  lappend rows [list $slew $kind $name $cell]
  if {![dict exists $kinds $kind]} {
    dict set kinds $kind {0 0.0}
  }
  lassign [dict get $kinds $kind] count worst
  dict set kinds $kind [list [incr count] [expr {max($worst, $slew)}]]
}
set rows [lsort -real -decreasing -index 0 $rows]

# ------------------------------------------------------------------------------
# Insertion delay at the sinks
# ------------------------------------------------------------------------------
proc arrivals {} {
  set found [dict create]
  dict for {name sink} $::sinks {
    set arrival [get_property [lindex $sink 1] arrival_max_rise]
    if {[number $arrival]} {
      dict set found $name $arrival
    }
  }
  return $found
}
set latency [arrivals]

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
# as test_scan_en holds it in shift. The gate is then transparent, and
# its CLK to GCLK delay is the same as with the enable free, so for the
# arrivals only the SE pin of each such gate is set to 0.
set held {}
foreach entry $tree_pins {
  lassign $entry kind pin name
  if {$kind ne "gate" || [get_property $pin direction] ne "output"} continue
  if {![number [get_property $pin arrival_max_rise]]} {
    set enable [sta::find_pin "[get_full_name [$pin instance]]/SE"]
    if {$enable ne "NULL" && $enable ne ""} {
      lappend held $enable
    }
  }
}
set gates_held [llength $held]
if {$gates_held} {
  set_case_analysis 0 $held
  dict for {name arrival} [arrivals] {
    if {![dict exists $latency $name]} {
      dict set latency $name $arrival
    }
  }
  unset_case_analysis $held
}

set missing 0
dict for {name sink} $sinks {
  if {![dict exists $latency $name]} {
    incr missing
    if {$missing <= 20} {
      fail "$name has no clock arrival"
    }
  }
}
if {$missing > 20} {
  fail "[expr {$missing - 20}] more sinks without a clock arrival"
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# The register behind a bus pin, through at most four buffers or inverters
proc port_register {net direction depth} {
  if {$depth > 4} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {($direction eq "in") == [$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
      return $inst
    }
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set next [[$inst findITerm [expr {$direction eq "in" ? "Y" : "A"}]] getNet]
      if {$next ne "NULL"} {
        set found [port_register $next $direction [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

set port_registers [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^(tm|cls|mtx|mrx)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
  set register [port_register [$bterm getNet] $direction 0]
  if {$register ne ""} {
    dict set port_registers [$register getName] 1
  }
}
if {![dict size $port_registers]} {
  fail "no port registers found behind the bus pins"
}

# Clock leaf nets of the registers behind the tm_* input pins
set capture_leaves [dict create]
foreach bterm [$block getBTerms] {
  if {![string match tm_* [$bterm getName]] || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  set register [port_register [$bterm getNet] in 0]
  if {$register eq ""} continue
  set clock_pin [$register findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    dict set capture_leaves [[$clock_pin getNet] getName] 1
  }
}
proc on_capture_leaf {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return 0
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    return 0
  }
  return [dict exists $::capture_leaves [[$clock_pin getNet] getName]]
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
proc spread {values} {
  if {![llength $values]} {
    return {- - - - 0}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}] [llength $values]]
}

set all_latency {}
set port_latency {}
set macro_latency {}
set capture_latency {}
set rest_latency {}
dict for {name arrival} $latency {
  lassign [dict get $sinks $name] kind pin inst
  if {$kind eq "macro"} {
    lappend macro_latency $arrival
    continue
  }
  lappend all_latency $arrival
  if {[on_capture_leaf $inst]} {
    lappend capture_latency $arrival
  } else {
    lappend rest_latency $arrival
  }
  if {[dict exists $port_registers $inst]} {
    lappend port_latency $arrival
  }
}
lassign [spread $all_latency] low mean high skew count
lassign [spread $port_latency] port_low port_mean port_high port_skew port_count
lassign [spread $macro_latency] macro_low macro_mean macro_high macro_skew macro_count
lassign [spread $capture_latency] capture_low capture_mean capture_high capture_skew capture_count
lassign [spread $rest_latency] rest_low rest_mean rest_high rest_skew rest_count
if {!$capture_count} {
  fail "no register under $capture_group, the capture group measured apart"
}
set macro_offset -
if {$macro_count && $count} {
  set macro_offset [expr {max(abs($macro_low - $mean), abs($macro_high - $mean))}]
}
set worst [lindex $rows 0 0]

proc ps {value} {
  return [expr {[number $value] ? [format %.1f $value] : "-"}]
}

set figures [list \
  mode                  $mode \
  corner                $corner \
  database              $db_file \
  parasitics            [expr {$parasitics eq "spef" ? "SPEF $spef_file" : "estimated from placement"}] \
  slew_limit_ps         [ps $slew_limit] \
  tree_pins             [llength $tree_pins] \
  tree_nets             [llength $tree_nets] \
  register_clock_pins   $registers \
  worst_slew_ps         [ps $worst] \
  pins_over_limit       $over \
  pins_without_slew     $no_slew \
  gates_with_se_held    $gates_held \
  registers             $count \
  latency_min_ps        [ps $low] \
  latency_mean_ps       [ps $mean] \
  latency_max_ps        [ps $high] \
  skew_ps               [ps $skew] \
  capture_registers     $capture_count \
  capture_latency_min_ps [ps $capture_low] \
  capture_latency_mean_ps [ps $capture_mean] \
  capture_latency_max_ps [ps $capture_high] \
  capture_skew_ps       [ps $capture_skew] \
  rest_registers        $rest_count \
  rest_latency_min_ps   [ps $rest_low] \
  rest_latency_max_ps   [ps $rest_high] \
  rest_skew_ps          [ps $rest_skew] \
  port_registers        $port_count \
  port_latency_min_ps   [ps $port_low] \
  port_latency_mean_ps  [ps $port_mean] \
  port_latency_max_ps   [ps $port_high] \
  port_skew_ps          [ps $port_skew] \
  macros                $macro_count \
  macro_latency_min_ps  [ps $macro_low] \
  macro_latency_max_ps  [ps $macro_high] \
  macro_offset_ps       [ps $macro_offset] \
  macro_mean_offset_ps  [ps [expr {$macro_count && $count ? $macro_mean - $mean : "-"}]]]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set report [open $report_dir/clock_tree_${mode}_$corner.txt w]
foreach {name value} $figures {
  puts $report [format "%-22s %s" $name $value]
}
puts $report ""
puts $report "Misses"
foreach message $failures {
  puts $report "FAIL $message"
}
foreach message $pended {
  puts $report "PENDING $message"
}
if {![llength $failures] && ![llength $pended]} {
  puts $report "none"
}
puts $report ""
puts $report "Nets with pins over the limit, worst first"
puts $report [format "%10s %6s %6s  %s" worst_ps loads over net]
set ranked {}
dict for {net slews} $crowded {
  lappend ranked [list [tcl::mathfunc::max {*}$slews] [llength $slews] $net]
}
foreach entry [lsort -real -decreasing -index 0 $ranked] {
  lassign $entry worst_net count net
  set fanout [expr {[dict exists $fanouts $net] ? [dict get $fanouts $net] : 0}]
  puts $report [format "%10s %6d %6d  %s" [ps $worst_net] $fanout $count $net]
}
puts $report ""
puts $report "Pins by kind"
puts $report [format "%-10s %8s %14s" kind pins worst_slew_ps]
dict for {kind entry} $kinds {
  puts $report [format "%-10s %8d %14s" $kind [lindex $entry 0] [ps [lindex $entry 1]]]
}
puts $report ""
puts $report "Every pin of the tree, worst slew first"
puts $report [format "%10s %-9s %-28s %s" slew_ps kind cell pin]
foreach row $rows {
  lassign $row slew kind name cell
  puts $report [format "%10s %-9s %-28s %s" [ps $slew] $kind $cell $name]
}
close $report

foreach {name value} $figures {
  puts [format "%-22s %s" $name $value]
}
puts "Worst pins:"
foreach row [lrange $rows 0 4] {
  lassign $row slew kind name cell
  puts [format "  %8s ps  %-9s %-28s %s" [ps $slew] $kind $cell $name]
}
puts [list RESULT mode $mode corner $corner pins [llength $tree_pins] worst_slew_ps [ps $worst] \
  over_limit $over no_slew $no_slew latency_min_ps [ps $low] latency_mean_ps [ps $mean] \
  latency_max_ps [ps $high] skew_ps [ps $skew] rest_skew_ps [ps $rest_skew] \
  capture_skew_ps [ps $capture_skew] port_skew_ps [ps $port_skew] macro_offset_ps [ps $macro_offset] parasitics $parasitics]

if {[llength $failures] > 25} {
  puts "FAIL [expr {[llength $failures] - 25}] more misses, listed in $report_dir/clock_tree_${mode}_$corner.txt"
}
if {[llength $pended] > 25} {
  puts "PENDING [expr {[llength $pended] - 25}] more misses, listed in $report_dir/clock_tree_${mode}_$corner.txt"
}
if {[llength $failures]} {
  puts "CLOCK TREE $mode $corner FAIL: [llength $failures] misses"
  exit 1
}
if {[llength $pended]} {
  puts "CLOCK TREE $mode $corner PENDING: [llength $pended] misses"
  exit 0
}
puts "CLOCK TREE $mode $corner PASS"
exit 0
