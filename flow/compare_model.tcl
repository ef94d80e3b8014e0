# ==============================================================================
# compare_model.tcl  Liberty models against the block's timing at its ports
# ==============================================================================

source flow/common.tcl

set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
set corner_tags {slow ss fast ff}
if {![dict exists $corner_tags $corner]} {
  fail "VIEW_CORNER must be slow or fast, not '$corner'"
}
set tag [dict get $corner_tags $corner]

set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
if {$mode ni {func shift mbist}} {
  fail "VIEW_MODE must be func, shift or mbist, not '$mode'"
}

set side [expr {[info exists ::env(COMPARE_SIDE)] ? $::env(COMPARE_SIDE) : ""}]
if {$side ni {block model}} {
  fail "COMPARE_SIDE must be block or model, not '$side'"
}

# The block side measures every figure, a model side those of its own check
set check [expr {[info exists ::env(MODEL_CHECK)] ? $::env(MODEL_CHECK) : ""}]
if {$side eq "block"} {
  set checks {setup hold}
} elseif {$check in {setup hold}} {
  set checks [list $check]
} else {
  fail "MODEL_CHECK must be setup or hold, not '$check'"
}

set compare_dir  $::env(MODEL_COMPARE_DIR)
set figures_file $compare_dir/block_${mode}_$tag.tsv
set wrapper_file $compare_dir/wrapper_${mode}_$tag.v
set table_file   $compare_dir/model_compare_${mode}_${tag}_$check.csv
file mkdir $compare_dir

# ------------------------------------------------------------------------------
# Constraints the model was written from
# ------------------------------------------------------------------------------

# These are the copies without set_driving_cell that timing_model.tcl left
# beside the models, so both sides see ideal input and clock edges
set sdc_files {}
foreach source_file [list constraints/${design}_$mode.sdc constraints/$design.sdc] {
  set copy_file $build_dir/timing_model/$mode/[file rootname [file tail $source_file]]_$tag.sdc
  if {![file exists $copy_file]} {
    fail "constraints copy $copy_file is missing"
  }
  lappend sdc_files $copy_file
}

proc read_copied_constraints {} {
  foreach file $::sdc_files {
    if {[catch {read_sdc $file} message]} {
      fail "$file: $message"
    }
  }
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Measurement
# ------------------------------------------------------------------------------

# Setup and hold of an input against the clk port, as write_timing_model
# counts them: data delay from the port, capture clock latency and the
# register's own check, worst over the registers that the port reaches
proc input_figure {port transition min_max} {
  set worst ""
  foreach path_end [find_timing_paths -${transition}_from $port -path_delay $min_max \
                      -group_path_count 20 -endpoint_path_count 1] {
    if {![$path_end is_check]} continue
    set path   [$path_end path]
    set data   [expr {[$path_end data_arrival_time] - [[$path start_path] arrival]}]
    set clock  [$path_end target_clk_delay]
    set margin [$path_end margin]
    set value  [expr {$min_max eq "max" ? $data - $clock + $margin : $clock - $data + $margin}]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return [expr {$worst eq "" ? "" : [sta::time_sta_ui $worst]}]
}

# Clock to output: arrival at the port from the clk edge, latest for max and
# earliest for min. Paths from input ports are left out.
proc output_figure {port transition min_max} {
  set found ""
  foreach path_end [find_timing_paths -${transition}_to $port -path_delay $min_max \
                      -group_path_count 20 -endpoint_path_count 20] {
    if {![$path_end is_output_delay]} continue
    set start [[[$path_end path] start_path] pin]
    if {[$start is_top_level_port]} continue
    set value [$path_end data_arrival_time]
    if {$found eq "" || ($min_max eq "max" ? $value > $found : $value < $found)} {
      set found $value
    }
  }
  return [expr {$found eq "" ? "" : [sta::time_sta_ui $found]}]
}

# Each quantity with the check that it serves
set quantities {
  input   setup_rise            rise  max  input_figure   setup
  input   setup_fall            fall  max  input_figure   setup
  input   hold_rise             rise  min  input_figure   hold
  input   hold_fall             fall  min  input_figure   hold
  output  clk_to_out_max_rise   rise  max  output_figure  setup
  output  clk_to_out_max_fall   fall  max  output_figure  setup
  output  clk_to_out_min_rise   rise  min  output_figure  hold
  output  clk_to_out_min_fall   fall  min  output_figure  hold
}

# {port direction quantity condition value ...} for the chosen ports, with the
# constraints as read (ocv) and then with every derate removed (nominal), as
# write_timing_model removes them while it writes the model
proc measure {ports} {
  set figures {}
  foreach condition {ocv nominal} {
    if {$condition eq "nominal"} {
      unset_timing_derate
    }
    foreach {name direction} $ports {
      set port [get_ports $name]
      foreach {wanted quantity transition min_max figure served} $::quantities {
        if {$wanted ne $direction || $served ni $::checks} continue
        lappend figures [list $name $direction $quantity $condition [$figure $port $transition $min_max]]
      }
    }
  }
  return $figures
}

if {$side eq "block"} {
  # ----------------------------------------------------------------------------
  # Block: libraries, database and parasitics
  # ----------------------------------------------------------------------------
  set db_file   $build_dir/final.odb
  set spef_file $build_dir/views/$design.spef
  foreach file [list $db_file $spef_file] {
    if {![file exists $file]} {
      fail "$file is missing"
    }
  }
  if {[file mtime $spef_file] < [file mtime $db_file]} {
    fail "parasitics $spef_file are older than $db_file"
  }

  # The libraries that the models were written from
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  set lib_files [expr {$corner eq "slow" ? $::env(ECO_SLOW_LIBS) : $::env(ECO_FAST_LIBS)}]
  foreach file [concat $lib_files $::env(MACRO_LIBS)] {
    read_liberty $file
  }
  read_db $db_file
  if {[catch {read_spef $spef_file} message]} {
    fail "read_spef $spef_file: $message"
  }

  set ::clock_tree_built 1
  read_copied_constraints

  # ----------------------------------------------------------------------------
  # Ports of each interface
  # ----------------------------------------------------------------------------

  # Every port of an interface, but only the lowest, middle and highest bit of
  # a bus wider than 16. Ports held by the mode have no timing and are left out.
  set groups {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base index]} {
      fail "unparsed port name $name"
    }
    set direction [string tolower [$bterm getIoType]]
    dict lappend groups $base [list $name $direction [expr {$index eq "" ? -1 : $index}]]
  }

  set ports {}
  set held {}
  foreach prefix $::env(MODEL_COMPARE_PREFIXES) {
    set found 0
    foreach base [lsort [dict keys $groups ${prefix}*]] {
      set bits [lsort -integer -index 2 [dict get $groups $base]]
      if {[llength $bits] > 16} {
        set bits [lsort -unique [list [lindex $bits 0] [lindex $bits [expr {[llength $bits] / 2}]] \
                                  [lindex $bits end]]]
        set bits [lsort -integer -index 2 $bits]
      }
      foreach bit $bits {
        lassign $bit name direction
        if {[sta::pin_case_logic_value [sta::get_port_pin [get_ports $name]]] ne "X"} {
          lappend held $name
          continue
        }
        lappend ports $name $direction
        incr found
      }
    }
    if {!$found} {
      fail "no port of prefix $prefix to compare"
    }
  }
  puts "Ports: [expr {[llength $ports] / 2}] compared in $mode, held by the mode: $held"

  # ----------------------------------------------------------------------------
  # Block figures and the model's wrapper
  # ----------------------------------------------------------------------------
  set figures [measure $ports]

  set handle [open $figures_file w]
  foreach figure $figures {
    puts $handle [join $figure "\t"]
  }
  close $handle
  puts "Block figures: $figures_file"

  # One instance of the model with every port of the block on a port of the
  # same name and width
  set declarations {}
  set connections {}
  foreach base [lsort [dict keys $groups]] {
    set bits [lsort -integer -index 2 [dict get $groups $base]]
    set direction [lindex $bits 0 1]
    set low [lindex $bits 0 2]
    set high [lindex $bits end 2]
    set range [expr {$low < 0 ? "" : "\[$high:$low\] "}]
    lappend declarations "  $direction $range$base;"
    lappend connections "    .$base\($base\)"
  }
  set handle [open $wrapper_file w]
  puts $handle "module ${design}_model_top ([join [lsort [dict keys $groups]] {, }]);"
  puts $handle [join $declarations "\n"]
  puts $handle "  $design u_block (\n[join $connections ",\n"]\n  );"
  puts $handle "endmodule"
  close $handle
  exit 0
}

# ------------------------------------------------------------------------------
# Model: library, wrapper and the same constraints
# ------------------------------------------------------------------------------
set model_file [expr {[info exists ::env(MODEL_COMPARE_LIB)] ? $::env(MODEL_COMPARE_LIB) :
                      "$build_dir/views/${design}_${mode}_${tag}_$check.lib"}]
foreach file [list $model_file $figures_file $wrapper_file] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# The wrapper is linked through the database, which needs the block's abstract
read_lef $::env(TECH_LEF)
read_lef $build_dir/views/$design.lef
if {[catch {read_liberty $model_file} message]} {
  fail "read_liberty $model_file: $message"
}

# The constraints derate the macros by name
foreach file $::env(MACRO_LIBS) {
  read_liberty $file
}
read_verilog $wrapper_file
if {[catch {link_design ${design}_model_top} message]} {
  fail "link of the model wrapper: $message"
}
read_copied_constraints

set block_figures {}
set ports {}
set handle [open $figures_file]
foreach line [split [string trim [read $handle]] "\n"] {
  set fields [split $line "\t"]
  if {[llength $fields] != 5} {
    fail "unparsed line of $figures_file: $line"
  }
  lassign $fields name direction quantity condition value
  dict set block_figures $name $quantity $condition $value
  if {![dict exists $ports $name]} {
    dict set ports $name $direction
  }
}
close $handle
if {![dict size $ports]} {
  fail "$figures_file holds no figures"
}

set model_figures {}
foreach figure [measure $ports] {
  lassign $figure name direction quantity condition value
  dict set model_figures $name $quantity $condition $value
}

# ------------------------------------------------------------------------------
# Table and verdict
# ------------------------------------------------------------------------------

# The verdict is on the nominal figures, which the model is written from. The
# ocv columns only show the figures under the derates of the constraints,
# which reach the model's clock-to-output arcs but none of its checks.
set tolerance $::env(MODEL_TOLERANCE)
set handle [open $table_file w]
puts $handle "port,direction,quantity,block_ps,model_ps,difference_ps,block_ocv_ps,model_ocv_ps"
set rows 0
set misses {}
set worst 0.0
set worst_row ""
dict for {name direction} $ports {
  foreach {wanted quantity transition min_max figure served} $quantities {
    if {$wanted ne $direction || $served ne $check} continue
    set values {}
    foreach condition {nominal ocv} {
      foreach source {block_figures model_figures} {
        set value [dict get [set $source] $name $quantity $condition]
        lappend values [expr {$value eq "" ? "" : [format %.2f $value]}]
      }
    }
    lassign $values block model block_ocv model_ocv
    set difference [expr {$block eq "" || $model eq "" ? "" : [format %.2f [expr {$model - $block}]]}]
    puts $handle [join [list $name $direction $quantity $block $model $difference $block_ocv $model_ocv] ","]
    incr rows

    if {$difference eq ""} {
      lappend misses "FAIL model_missing $name $quantity block '$block' model '$model'"
    } else {
      if {$worst_row eq "" || abs($difference) > abs($worst)} {
        set worst $difference
        set worst_row "$name $quantity"
      }
      if {abs($difference) > $tolerance} {
        lappend misses "FAIL model_difference $name $quantity block $block model $model difference $difference ps"
      }
    }
  }
}
close $handle
puts "Table: $table_file ($rows rows, $mode mode, $corner corner, $check model $model_file)"

foreach miss $misses {
  puts $miss
}
if {[llength $misses]} {
  fail "[llength $misses] of $rows $check figures of $mode missing or more than $tolerance ps off the block at the\
        $corner corner"
}
puts "PASS model_compare $mode $tag $check: $rows figures within $tolerance ps, worst $worst ps at $worst_row"
