# ==============================================================================
# plant_fault.tcl  Reset term cut in a copy of the netlist
# ==============================================================================

# The flop behind FAULT_PORT (default test_bist_done) loses the internal
# reset term of its next-state logic: the gate pin that the reset drives is
# tied to the level of reset released. CHECK_DB names the database and
# FAULT_OUT the faulty copy, written as FAULT_OUT.odb.

set port_name [expr {[info exists ::env(FAULT_PORT)] ? $::env(FAULT_PORT) : "test_bist_done"}]

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach file $::env(SLOW_LIBS) {
  read_liberty $file
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------------------
set cell_kinds [dict create]
proc cell_kind {inst} {
  set name [[$inst getMaster] getName]
  if {![dict exists $::cell_kinds $name]} {
    set kind other
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell ne "" && [$cell is_buffer]} {
      set kind buffer
    } elseif {$cell ne "" && [$cell is_inverter]} {
      set kind inverter
    }
    dict set ::cell_kinds $name $kind
  }
  return [dict get $::cell_kinds $name]
}

proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc is_port {object} {
  return [string match *dbBTerm* $object]
}

# First driver behind buffers and inverters
proc source_of {net} {
  while {$net ne "NULL"} {
    set object [driver $net]
    if {$object eq "NULL" || [is_port $object]} {
      return $object
    }
    set inst [$object getInst]
    if {[cell_kind $inst] eq "other"} {
      return $object
    }
    set net [[lindex [input_iterms $inst] 0] getNet]
  }
  return NULL
}

proc is_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm QN] ne "NULL" && [[$inst getMaster] findMTerm D] ne "NULL"}]
}

# ------------------------------------------------------------------------------
# Internal reset
# ------------------------------------------------------------------------------
# The synchronizer is found from rst_n: three flops in a row, each fed from
# the one before. The nets behind the last one are the internal reset, kept
# with their inversion count from its QN.
set flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    lappend flops $inst
  }
}
set stage [$block findBTerm rst_n]
for {set depth 1} {$depth <= 3} {incr depth} {
  set next {}
  foreach inst $flops {
    set source [source_of [[$inst findITerm D] getNet]]
    if {$source eq $stage || ($source ne "NULL" && ![is_port $source] && [$source getInst] eq $stage)} {
      lappend next $inst
    }
  }
  if {[llength $next] != 1} {
    error "reset synchronizer stage $depth: [llength $next] candidate flops"
  }
  set stage [lindex $next 0]
}
puts "Reset synchronizer output: [$stage getName]"

set reset_nets [dict create]
set pending [list [list [[$stage findITerm QN] getNet] 0]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net parity
  dict set reset_nets [$net getName] $parity
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set kind [cell_kind $inst]
    if {$kind eq "other"} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] [expr {($parity + ($kind eq "inverter")) % 2}]]
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Reset term of the port's flop
# ------------------------------------------------------------------------------
set source [source_of [[$block findBTerm $port_name] getNet]]
set target [$source getInst]
if {![is_flop $target]} {
  error "$port_name is not driven by a flop"
}

set cut ""
set frontier [list [[$target findITerm D] getNet]]
for {set depth 0} {$depth < 4 && $cut eq ""} {incr depth} {
  set next {}
  foreach net $frontier {
    set object [source_of $net]
    if {$object eq "NULL" || [is_port $object]} continue
    set inst [$object getInst]
    if {[is_flop $inst]} continue
    foreach iterm [input_iterms $inst] {
      set input [$iterm getNet]
      if {$input eq "NULL"} continue
      if {[dict exists $reset_nets [$input getName]]} {
        set cut $iterm
        break
      }
      lappend next $input
    }
    if {$cut ne ""} break
  }
  set frontier $next
}
if {$cut eq ""} {
  error "no reset term found in the next-state logic of [$target getName]"
}

# Reset released: the synchronizer's QN is 1
set level [expr {1 ^ [dict get $reset_nets [[$cut getNet] getName]]}]
set master [[ord::get_db] findMaster [expr {$level ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
set tie [odb::dbInst_create $block $master fault_reset_tie]
set net [odb::dbNet_create $block fault_reset_level]
foreach iterm [$tie getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm connect $net
  }
}
set pin "[[$cut getInst] getName]/[[$cut getMTerm] getName]"
$cut disconnect
$cut connect $net
puts "Planted: reset term $pin of [$target getName] ($port_name) tied to $level"

file mkdir [file dirname $::env(FAULT_OUT)]
write_db $::env(FAULT_OUT).odb
