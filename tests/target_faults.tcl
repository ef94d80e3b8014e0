# ==============================================================================
# target_faults.tcl  Faulty copies of the final layout
# ==============================================================================

# Writes one copy of the database for each fault that scripts/check_targets.tcl
# must catch. FAULT selects it:
#   signal_on_m8  the net of tm_data[0] gets an M7 wire, a via and M8
#   slvt_heavy    LVT and RVT cells turn SLVT until 30% of cells are SLVT
# FAULT_SOURCE names the database (default BUILD_DIR/final.odb) and FAULT_DIR
# the folder of the copies (default BUILD_DIR/tests).

set build_dir $::env(BUILD_DIR)
set fault $::env(FAULT)
set source_file [expr {[info exists ::env(FAULT_SOURCE)] ? $::env(FAULT_SOURCE) : "$build_dir/final.odb"}]
set fault_dir   [expr {[info exists ::env(FAULT_DIR)] ? $::env(FAULT_DIR) : "$build_dir/tests"}]
read_db $source_file
set db    [ord::get_db]
set block [ord::get_db_block]

switch -- $fault {
  signal_on_m8 {
    set net [[$block findBTerm {tm_data[0]}] getNet]
    set wire [$net getWire]
    set encoder [odb::dbWireEncoder]
    if {$wire eq "NULL"} {
      $encoder begin [odb::dbWire_create $net]
    } else {
      $encoder append $wire
    }
    set core [$block getCoreArea]
    set x [expr {[$core xMin] + 20000}]
    set y [expr {[$core yMax] - 5000}]
    set tech [$db getTech]
    $encoder newPath [$tech findLayer M7] ROUTED
    $encoder addPoint $x $y
    $encoder addPoint $x [expr {$y - 2000}]
    $encoder addTechVia [$tech findVia VIA78]
    $encoder addPoint [expr {$x + 10000}] [expr {$y - 2000}]
    $encoder end
    puts "Net [$net getName] climbs from M7 to a 10 um segment on M8"
  }
  slvt_heavy {
    set cells {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
      if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
      lappend cells $inst
    }
    set slvt 0
    foreach inst $cells {
      if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr slvt
      }
    }
    set goal [expr {int(ceil(0.30 * [llength $cells]))}]
    foreach inst $cells {
      if {$slvt >= $goal} break
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_[LR]$} $name -> base]} continue
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      incr slvt
    }
    puts [format "SLVT cells %d of %d (%.1f%%)" $slvt [llength $cells] [expr {100.0 * $slvt / [llength $cells]}]]
  }
  default {
    error "unknown fault $fault"
  }
}

file mkdir $fault_dir
write_db $fault_dir/$fault.odb
