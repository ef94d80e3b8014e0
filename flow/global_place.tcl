# ==============================================================================
# global_place.tcl  Port registers and timing-driven global placement
# ==============================================================================

source flow/common.tcl

load_stage pdn
set_dont_use $::env(PLACE_DONT_USE)
source $::env(PLATFORM_DIR)/fastroute.tcl

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# The register behind a bus pin, through at most a few buffers or inverters
proc port_register {net direction depth} {
  if {$depth > 4} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {($direction eq "in") == [$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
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

# The bus registers stand in a band of rows under their pins, each as close to
# its own pin as the rows allow. They are fixed while the rest is placed
# around them and freed again for legalization and repair.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set site   54
set row    270
set pinned {}
foreach {prefix edge} {tm_ north cls_ north mtx_ south mrx_ south} {
  set entries {}
  foreach bterm [$block getBTerms] {
    if {![string match $prefix* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
    set register [port_register [$bterm getNet] $direction 0]
    if {$register eq "" || $register in $pinned} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend entries [list [expr {([$box xMin] + [$box xMax]) / 2}] $register]
  }
  set free {}
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry x register
    set width [[$register getMaster] getWidth]
    set left [expr {[$core xMin] + (($x - $width / 2 - [$core xMin]) / $site) * $site}]
    set level 0
    while {[llength $free] > $level && [lindex $free $level] > $left} {
      incr level
    }
    if {[llength $free] == $level} {
      lappend free 0
    }
    lset free $level [expr {$left + $width}]
    if {$edge eq "north"} {
      set y [expr {[$core yMax] - ($level + 1) * $row}]
    } else {
      set y [expr {[$core yMin] + $level * $row}]
    }
    $register setLocation $left $y
    $register setPlacementStatus FIRM
    lappend pinned $register
  }
  puts [format "Port registers %-5s %4d in %d rows" $prefix [llength $entries] [llength $free]]
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Routability mode stays off: the trial global route of the placed design
# overflows nowhere, and its inflation rounds cost about ten minutes.
global_placement -timing_driven -density $::env(PLACE_DENSITY)

foreach register $pinned {
  $register setPlacementStatus PLACED
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage global_place
