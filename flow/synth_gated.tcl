# ==============================================================================
# synth_gated.tcl  Synthesis with clock gating and flop polarity
# ==============================================================================

yosys -import

set output_dir $::env(BUILD_DIR)/synth
set report_dir $::env(BUILD_DIR)/reports
file mkdir $output_dir $report_dir

set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set liberty {}
foreach file $::env(SLOW_LIBS) {
  lappend liberty -liberty $file
}

# ------------------------------------------------------------------------------
# Cells and macros as black boxes
# ------------------------------------------------------------------------------
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(SLOW_LIBS) {*}$::env(MACRO_LIBS)

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
set slang_arguments [list --top $::env(DESIGN) --ignore-assertions]
foreach macro $::env(MACROS) {
  lappend slang_arguments --blackboxed-module $macro
}
read_slang {*}$slang_arguments {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN)

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------
set synth_arguments [list -flatten -top $::env(DESIGN) -noabc -extra-map $::env(LCU_MAP)]
synth {*}$synth_arguments -run :coarse
yosys proc
yosys flatten

# Register copies
# The plan keeps one register copy per slice or macro for wide selects, named
# *_copy or marked keep. The keep attribute holds the wire but not its flop,
# and opt_merge folds equal flops into one, which then drove over 100 loads
# through one repair buffer (run 13). The flops are marked keep before any
# merge, and a kept memory's flops once it is mapped.
proc keep_drivers {wires} {
  setattr -set keep 1 {*}$wires %ci1:+\[Q\] t:\$*dff* %i
}
keep_drivers [list w:*_copy w:* a:keep %i %u]
set kept_memories [split [string trim [tee -q -s result.string select -list m:* a:keep %i]] "\n"]
synth {*}$synth_arguments -run coarse:fine
memory_map
foreach memory $kept_memories {
  if {$memory eq ""} continue
  set name [string map {\[ ? \] ?} [lindex [split $memory /] end]]
  keep_drivers [list "w:$name?\[0-9\]*"]
}
synth {*}$synth_arguments -run fine:
opt -purge

# Flops take the name of the register bit they hold
splitnets
yosys rename -wire t:*DFF*

proc count_cells {selection} {
  set text [string trim [tee -q -s result.string select -list {*}$selection]]
  if {$text eq ""} {
    return 0
  }
  return [llength [split $text "\n"]]
}

# ------------------------------------------------------------------------------
# Clock gating
# ------------------------------------------------------------------------------

# An enable shared by at least 16 flops gets a gate in place of the hold
# multiplexers. Smaller groups, such as the rows of the sideband array, keep
# the multiplexer, so that the tree has few gated branches. A flop whose reset
# wins over its enable is left alone by clockgate.
select -set rtl_gates t:ICGx1_ASAP7_75t_R

# Port budgets count from the mean clock arrival, and sign-off holds the port
# registers within 30 ps of it. A clone adds a gate stage and its own spread,
# so registers within four logic levels of a port, clock pins aside, keep
# their multiplexers and stay on the ungated tree (about 240 of them had a
# gate before).
set top $::env(DESIGN)
select -set port_flops t:__none__
select -set frontier $top/i:* $top/w:clk $top/w:test_mode %u %d
for {set level 0} {$level < 4} {incr level} {
  select -set reached @frontier %co1 @frontier %d
  select -set port_flops @port_flops @reached t:\$_*DFF* %i %u
  select -set frontier @reached t:\$_*DFF* t:ICG* %u %d
  select -set frontier @frontier %co1 @frontier %d
}
select -set frontier $top/o:*
for {set level 0} {$level < 4} {incr level} {
  select -set reached @frontier %ci1 @frontier %d
  select -set port_flops @port_flops @reached t:\$_*DFF* %i %u
  select -set frontier @reached t:\$_*DFF* t:ICG* %u %d
  select -set frontier @frontier %ci1 @frontier %d
}
puts "Port registers left ungated: [count_cells @port_flops]"
dffunmap -ce-only @port_flops
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -min_net_size 16

# The scan enable opens the inferred gates during shift, as it opens the gates
# of the RTL. test_mode would also open them in memory BIST and scan capture,
# where their registers must hold.
yosys cd $::env(DESIGN)
set inferred_gates [split [string trim [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R @rtl_gates %d]] "\n"]
foreach gate $inferred_gates {
  yosys connect -port [lindex [split $gate /] end] SE test_scan_en
}
yosys cd
if {[llength $inferred_gates] == 0} {
  error "clockgate inferred no gate"
}

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------
dfflibmap -liberty $::env(SLOW_DFF_LIB) {*}$dont_use

# Every flop stores its register value, because dfflibmap puts the inverter
# after QN. Flops that stored the inverse to save that inverter kept the
# netlist from matching the RTL in sign-off's rtl check (run 14). The scan
# chain definitions rely on this.
set mapped_flops [count_cells t:DFFHQN*]
select -assert-count $mapped_flops t:DFFHQN* %co1:+\[QN\] w:* %i %co1:+\[A\] t:\$_NOT_ %i
opt
setundef -zero

set constraint_file $output_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraint "set_load 3.898"
close $constraint
abc -script $::env(ABC_SCRIPT) {*}$liberty {*}$dont_use -constr $constraint_file -D $::env(CLOCK_PERIOD)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(MIN_BUFFER)

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------
tee -o $report_dir/synth_check.txt check
check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$liberty -liberty [lindex $::env(MACRO_LIBS) 0] -liberty [lindex $::env(MACRO_LIBS) 1]

set total   [count_cells "$::env(DESIGN)/t:*"]
set buffers [count_cells "$::env(DESIGN)/t:BUF*"]
set ties    [count_cells "$::env(DESIGN)/t:TIE*"]
set flops   [count_cells "$::env(DESIGN)/t:DFF*"]
set gates   [count_cells "$::env(DESIGN)/t:ICG*"]
set macros  [count_cells "$::env(DESIGN)/t:fakeram*"]
set inverters [count_cells "$::env(DESIGN)/t:INV*"]
set report [open $report_dir/synth_cells.txt w]
puts $report [format "%-24s %8d" "cells" [expr {$total - $macros}]]
puts $report [format "%-24s %8d" "buffers" $buffers]
puts $report [format "%-24s %8d" "ties" $ties]
puts $report [format "%-24s %8d" "cells_without_buffers" [expr {$total - $macros - $buffers - $ties}]]
puts $report [format "%-24s %8d" "flops" $flops]
puts $report [format "%-24s %8d" "clock_gates" $gates]
puts $report [format "%-24s %8d" "inverters" $inverters]
puts $report [format "%-24s %8d" "macros" $macros]
close $report

write_verilog -noattr -noexpr -nohex -nodec $output_dir/$::env(DESIGN).v

set report [open $report_dir/flop_polarity.txt w]
puts $report "# Flops that store the inverse of their register bit, written by"
puts $report "# flow/synth_gated.tcl with the netlist. None does: every flop stores its"
puts $report "# register value, and an inverter follows its QN."
puts $report [format "%-16s %8d" flops $flops]
puts $report [format "%-16s %8d" stored_inverse 0]
close $report
