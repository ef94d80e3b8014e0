# ==============================================================================
# flow_guards.tcl  Planted faults for the flow's own stop checks
# ==============================================================================

# GUARD selects the fault, and each must end in "FLOW FAIL" with exit 1

source flow/common.tcl

set guard $::env(GUARD)
switch -- $guard {
  unmatched {
    lappend ::env(FUNC_SDC) tests/cases/unmatched.sdc
    load_stage scan
  }
  unconstrained {
    load_stage scan
    unset_output_delay -clock clk [get_ports tm_ready]
    check_constrained
  }
  unbudgeted {
    load_stage scan
    unset_input_delay -clock clk [get_ports tm_valid]
    check_constrained
  }
  macro {
    load_stage scan
    set inst [[ord::get_db_block] findInst u_session_ram_2.u_macro]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    check_macros
  }
  supply {
    load_stage pdn
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
    check_supplies
  }
  default {
    error "unknown guard $guard"
  }
}
puts "GUARD $guard: no stop"
exit 0
