# ==============================================================================
# write_netlist.tcl  Gate-level netlist of a stage database for simulation
# ==============================================================================

# CHECK_DB names the database (default BUILD_DIR/final.odb) and NETLIST_OUT
# the Verilog file (default build/dft/DESIGN.v).

set db_file      [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(BUILD_DIR)/final.odb"}]
set netlist_file [expr {[info exists ::env(NETLIST_OUT)] ? $::env(NETLIST_OUT) : "build/dft/$::env(DESIGN).v"}]

if {![file exists $db_file]} {
  puts "FAIL database $db_file is missing"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]

# Physical-only cells
# Taps, fill, decap and antenna diodes drive no signal and have no simulation
# model. They are removed from this session's copy only.
set removed 0
foreach inst [$block getInsts] {
  set drives 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] in {OUTPUT INOUT}} {
      set drives 1
      break
    }
  }
  if {!$drives} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

file mkdir [file dirname $netlist_file]
write_verilog $netlist_file
puts "Netlist: $netlist_file from $db_file, [llength [$block getInsts]] cells, $removed physical-only cells left out"
