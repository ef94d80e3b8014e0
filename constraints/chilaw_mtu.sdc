# ==============================================================================
# chilaw_mtu.sdc  Budgets, drivers and derates shared by every mode
# ==============================================================================

# Read after the mode file, which creates clk and sets the mode pins. Times are
# in ps and capacitances in fF, the units of the ASAP7 libraries.

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Slew at the register clock pins once the tree is built
set_max_transition 60 -clock_path [get_clocks clk]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ------------------------------------------------------------------------------
# Drivers and loads of every port
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

# ------------------------------------------------------------------------------
# Port budgets against the mean clock arrival at the registers
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Traffic manager, north edge
set tm_inputs  [get_ports {tm_valid tm_sop tm_eop tm_empty* tm_data* tm_session* tm_config}]
set tm_outputs [get_ports tm_ready]
set_input_delay  {*}$outside -max 540 $tm_inputs
set_input_delay  {*}$outside -min 0   $tm_inputs
set_output_delay {*}$outside -max 540 $tm_outputs
set_output_delay {*}$outside -min 0   $tm_outputs

# MAC transmit, south edge
set mtx_inputs  [get_ports mtx_ready]
set mtx_outputs [get_ports {mtx_valid mtx_sop mtx_eop mtx_empty* mtx_data* mtx_tag*}]
set_input_delay  {*}$outside -max 375 $mtx_inputs
set_input_delay  {*}$outside -min 0   $mtx_inputs
set_output_delay {*}$outside -max 375 $mtx_outputs
set_output_delay {*}$outside -min 0   $mtx_outputs

# MAC receive, south edge
set mrx_inputs  [get_ports {mrx_valid mrx_sop mrx_eop mrx_empty* mrx_data*}]
set mrx_outputs [get_ports mrx_ready]
set_input_delay  {*}$outside -max 375 $mrx_inputs
set_input_delay  {*}$outside -min 0   $mrx_inputs
set_output_delay {*}$outside -max 375 $mrx_outputs
set_output_delay {*}$outside -min 0   $mrx_outputs

# Classifier, north edge
set cls_inputs  [get_ports cls_ready]
set cls_outputs [get_ports {cls_valid cls_sop cls_eop cls_empty* cls_data* cls_tag*}]
set_input_delay  {*}$outside -max 335 $cls_inputs
set_input_delay  {*}$outside -min 0   $cls_inputs
set_output_delay {*}$outside -max 335 $cls_outputs
set_output_delay {*}$outside -min 0   $cls_outputs

# Test pins, west edge
set test_inputs  [get_ports {test_mode test_scan_en test_scan_in* test_bist_start}]
set test_outputs [get_ports {test_scan_out* test_bist_done test_bist_fail}]
set_input_delay  {*}$outside -max 415 $test_inputs
set_input_delay  {*}$outside -min 0   $test_inputs
set_output_delay {*}$outside -max 415 $test_outputs
set_output_delay {*}$outside -min 0   $test_outputs

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------
# rst_n is asynchronous to clk and feeds only the first stage of the reset
# synchronizer, which resolves a late or metastable sample. Its delay to that
# stage is bounded to half a period instead of being timed against a budget.
set_max_delay 416 -ignore_clock_latency -from [get_ports rst_n]
# No hold relation exists between an asynchronous pin and clk.
set_false_path -hold -from [get_ports rst_n]
