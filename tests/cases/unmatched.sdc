# ==============================================================================
# unmatched.sdc  Exception on a register that does not exist
# ==============================================================================

# The flow must stop on this line: no cell of that name is in the design.
set_false_path -to [get_pins u_missing_unit.state_reg/D]
