# ==============================================================================
# eco.tcl  Timing repair on extracted parasitics of the routed database
# ==============================================================================

# This session loads no database. It extracts and times each database in
# sessions of their own, and runs each repair round (flow/eco_repair.tcl) and
# each detailed route (flow/eco_route.tcl) in a session of its own, so that
# the router starts from the written database alone and the repair session's
# timing data are not held while it runs. Row fill and the checks follow in a
# last session (flow/eco_finish.tcl), which writes eco.odb.

source flow/common.tcl

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

# A session's output goes to its log and to this stage's log. A session that
# ends with an error stops the stage, unless the caller catches it.
proc run_session {log script settings} {
  exec env {*}$settings openroad -no_init -no_splash -threads $::env(THREADS) -exit $script \
    |& tee $log >@ stdout
}

# Parasitics come from a session of its own (flow/extract.tcl), because
# extraction drops the router's patches from the database it reads
proc extract {odb spef} {
  exec env EXTRACT_DB=$odb EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -threads 1 -exit flow/extract.tcl >& $spef.log
}

# Each mode is timed in a session of its own, as sign-off does, and the three
# run side by side on two threads each
proc mode_figures {odb spef} {
  set sessions {}
  foreach mode {func shift mbist} {
    lappend sessions [open "|env ECO_MODE=$mode ECO_DB=$odb ECO_SPEF=$spef THREADS=2 \
      openroad -no_init -no_splash -threads 2 -exit flow/eco_modes.tcl 2>@1"]
  }
  set figures {}
  foreach session $sessions mode {func shift mbist} {
    set text [read $session]
    set log [open $::build_dir/logs/11_eco_$mode.log w]
    puts $log $text
    close $log
    if {[catch {close $session} message]} {
      fail "mode report of $mode: $message"
    }
    foreach line [split $text \n] {
      if {[regexp {^ECO MODE\s+(\S+)\s+(\S+)\s+setup\s+(\S+)\s+hold\s+(\S+)\s+slew_over\s+(\d+)\s+worst_slew\s+(\S+)\s+at\s+(\S+)\s+\(limit\s+(\S+)\)} \
             $line -> mode corner setup hold slews worst_slew pin limit]} {
        dict set figures $mode $corner [list $setup $hold $slews $worst_slew $limit $pin]
      }
    }
  }
  if {[dict size $figures] != 3} {
    fail "mode report: figures of [dict size $figures] modes"
  }
  dict for {mode corners} $figures {
    if {[dict size $corners] != 3} {
      fail "mode report of $mode: figures of [dict size $corners] corners"
    }
  }
  return $figures
}

proc print_figures {title figures} {
  puts $title
  puts [format "  %-6s %-3s %9s %9s %9s %10s %6s  %s" mode corner setup_ps hold_ps slew_over worst_slew limit pin]
  dict for {mode corners} $figures {
    dict for {corner values} $corners {
      lassign $values setup hold slews worst_slew limit pin
      puts [format "  %-6s %-3s %9.1f %9.1f %9d %10.1f %6.1f  %s" $mode $corner $setup $hold $slews $worst_slew $limit $pin]
    }
  }
}

# The worst of every mode and corner: setup, hold and slew misses
proc worst_figures {figures} {
  set setup 1e9
  set hold 1e9
  set slews 0
  dict for {mode corners} $figures {
    dict for {corner values} $corners {
      set setup [expr {min($setup, [lindex $values 0])}]
      set hold  [expr {min($hold, [lindex $values 1])}]
      set slews [expr {$slews + [lindex $values 2]}]
    }
  }
  return [list $setup $hold $slews]
}

proc mode_misses {figures} {
  set misses {}
  dict for {mode corners} $figures {
    dict for {corner values} $corners {
      lassign $values setup hold slews
      if {$setup < 0 || ($hold < 0 && $::env(ECO_HOLD)) || $slews > 0} {
        lappend misses $mode
        break
      }
    }
  }
  return $misses
}

# ------------------------------------------------------------------------------
# Detailed route of a round
# ------------------------------------------------------------------------------

# The router can stop in pin access on a pin that has lost its access points
# beside a new or moved cell (DRT-1231 on two scan enable pins in run 14 and
# one in run 15), on nets whose wires were kept. The route is then run again
# from the repaired database in a new session, with the wires of every net on
# the named pins' cells destroyed too, up to four times; any other stop, a
# fifth, or markers left by the route fail the stage.
proc route_round {round in_db out_db} {
  set drc $::report_dir/eco_drc_$round.rpt
  set free {}
  for {set attempt 1} {1} {incr attempt} {
    set log $::build_dir/logs/11_eco_route_${round}_$attempt.log
    file delete -force $drc
    set settings [list ECO_IN_DB=$in_db ECO_OUT_DB=$out_db ECO_DRC=$drc ECO_FREE_CELLS=[join $free \n]]
    if {![catch {run_session $log flow/eco_route.tcl $settings} message]} {
      break
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {$attempt > 4 || ![llength $pins]} {
      fail "ECO round $round: detailed route stopped (attempt $attempt, log $log)"
    }
    foreach {match pin} $pins {
      set cell [join [lrange [split $pin /] 0 end-1] /]
      if {$cell ni $free} {
        lappend free $cell
      }
    }
    puts "ECO round $round: detailed route stopped on [expr {[llength $pins] / 2}] pins without access\
      points (attempt $attempt); the nets on [llength $free] cells are routed afresh in a new session"
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  if {![regexp {ECO ROUTE markers (\d+)} $text -> markers]} {
    fail "ECO round $round: the route's log gives no marker count"
  }
  if {$markers > 0} {
    fail "ECO round $round: the detailed route left $markers markers ($drc)"
  }
}

# ------------------------------------------------------------------------------
# Parasitics of the routed database
# ------------------------------------------------------------------------------

# Round 1 swaps flavours only (flow/eco_repair.tcl): a cell keeps its place and
# pins, so its nets keep their wires and the parasitics extracted before the
# round still hold after it. Only a later round, with buffers and sizes, needs
# a detailed route.
set db $build_dir/routed.odb
set spef $build_dir/eco_routed.spef
extract $db $spef
set figures_before [mode_figures $db $spef]
print_figures "Before the ECO, extracted:" $figures_before

# ------------------------------------------------------------------------------
# Repair rounds
# ------------------------------------------------------------------------------
set figures $figures_before
set round 0
set ran_route 0
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2}]
while {$round < $rounds} {
  lassign [worst_figures $figures] worst_setup worst_hold slew_misses
  set misses [mode_misses $figures]
  if {![llength $misses]} break
  if {$worst_hold < 0 && !$::env(ECO_HOLD)} {
    puts [format "Hold left unrepaired (ECO_HOLD=0): worst hold %.1f ps" $worst_hold]
  }
  incr round
  puts "ECO round $round: misses in [join $misses {, }]"

  # The first round swaps threshold voltage flavours only, which keeps every
  # wire; a later round repairs with buffers and sizes and routes again
  set kind [expr {$round == 1 ? "vt" : "full"}]
  puts "ECO round $round: [expr {$kind eq "vt" ? "flavour swaps" : "full repair"}]"
  set repaired $build_dir/eco_repaired_$round.odb
  set log $build_dir/logs/11_eco_repair_$round.log
  run_session $log flow/eco_repair.tcl [list ECO_ROUND=$round ECO_MISSES=[join $misses " "] \
    ECO_REPAIR_KIND=$kind ECO_IN_DB=$db ECO_SPEF=$spef ECO_OUT_DB=$repaired]
  set handle [open $log]
  set text [read $handle]
  close $handle
  if {![regexp {ECO REPAIR round \d+ touched (\d+) destroyed (\d+) changed (\d+)} $text -> touched destroyed changed]} {
    fail "ECO round $round: the repair session's log gives no count of changed nets"
  }
  puts "ECO round $round: $touched nets touched, wires of $destroyed destroyed, $changed cells new, moved or resized"

  # A round that only swapped threshold voltage flavours keeps every wire
  if {$touched} {
    set routed $build_dir/eco_round_$round.odb
    set route_start [clock seconds]
    route_round $round $repaired $routed
    puts "ECO round $round: detailed route took [expr {[clock seconds] - $route_start}] s"
    incr ran_route
    set db $routed
    set spef $build_dir/eco_round_$round.spef
    extract $db $spef
  } else {
    set db $repaired
  }
  set figures [mode_figures $db $spef]
  print_figures "After round $round, extracted:" $figures
}

# ------------------------------------------------------------------------------
# Row fill, checks and port net names
# ------------------------------------------------------------------------------

# Row fill and the port net's name leave timing as the last round measured it
run_session $build_dir/logs/11_eco_finish.log flow/eco_finish.tcl [list ECO_IN_DB=$db]

set figures_after $figures
print_figures "Before the ECO, extracted from routed.odb:" $figures_before
print_figures "After the ECO ($round rounds, $ran_route detailed routes), extracted:" $figures_after
lassign [worst_figures $figures_after] worst_setup worst_hold slew_misses
puts [format "After the ECO: worst setup %.1f ps, worst hold %.1f ps, %d slew violations" \
  $worst_setup $worst_hold $slew_misses]
