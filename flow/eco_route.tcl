# ==============================================================================
# eco_route.tcl  Detailed route of the nets that an ECO round changed
# ==============================================================================

# Run by flow/eco.tcl in a session of its own on ECO_IN_DB, written by the
# repair session with the changed nets' wires destroyed and their guides
# routed. ECO_FREE_CELLS names cells whose nets are routed afresh too (after
# a route that stopped in pin access on one of their pins). The router keeps
# its markers between calls in one session: a second call in run 15 started
# from the 1,164 markers of the stopped first and ended on them after 64
# iterations, so every attempt is a session of its own.

source flow/common.tcl
set_thread_count $::env(ROUTE_THREADS)

read_db $::env(ECO_IN_DB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/fastroute.tcl

# One cell name per line, read without list parsing: the names hold escapes
set free {}
foreach name [split $::env(ECO_FREE_CELLS) \n] {
  if {$name ne ""} {
    lappend free $name
  }
}
set destroyed 0
foreach name $free {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "ECO route: cell $name to free is not in the block"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
}
if {[llength $free]} {
  puts "ECO route: wires of $destroyed nets on [llength $free] cells destroyed"
}

# A stop in pin access names its pins only in the log, which flow/eco.tcl reads
if {[catch {
  detailed_route \
    -output_drc $::env(ECO_DRC) \
    -droute_end_iter 64 \
    -verbose 1
} message]} {
  fail "ECO route: $message"
}

# The markers that the route left
set handle [open $::env(ECO_DRC)]
set markers [regexp -all {violation type:} [read $handle]]
close $handle
puts "ECO ROUTE markers $markers"

write_db $::env(ECO_OUT_DB)
