# ==============================================================================
# eco_finish.tcl  Row fill, checks and port net names after the ECO
# ==============================================================================

# Run by flow/eco.tcl in a session of its own on the database of the last
# ECO round (or the routed database when no round ran); writes eco.odb.

source flow/common.tcl

read_db $::env(ECO_IN_DB)

# Every row gap is filled so that wells and rails run unbroken between taps
filler_placement $::env(FILL_CELLS)
global_connect

if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}
check_supplies
check_macros

name_port_nets

write_stage eco
