# ==============================================================================
# timing_model.tcl  Liberty timing models of one mode and corner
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

# Setup is signed off at SS and hold at SS and FF
set checks [expr {$corner eq "slow" ? {setup hold} : {hold}}]

set views_dir $build_dir/views
set sdc_dir   $build_dir/timing_model/$mode
file mkdir $views_dir $sdc_dir
set model_files {}
foreach check {setup hold} {
  dict set model_files $check $views_dir/${design}_${mode}_${tag}_$check.lib
  file delete -force [dict get $model_files $check]
}

# Where the corner needs no setup model, the model with the latest arrivals
# is only the base of the hold model and stays beside the constraint copies
if {"setup" ni $checks} {
  dict set model_files setup $sdc_dir/${design}_${mode}_${tag}_latest.lib
}
set latest_file [dict get $model_files setup]

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# VIEW_PARASITICS=placement estimates the parasitics, for trials on a database
# that has no SPEF yet. Such a model is no hand-off view.
set db_file    [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$build_dir/final.odb"}]
set spef_file  [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$views_dir/$design.spef"}]
set parasitics [expr {[info exists ::env(VIEW_PARASITICS)] ? $::env(VIEW_PARASITICS) : "spef"}]

if {![file exists $db_file]} {
  fail "database $db_file is missing"
}
if {$parasitics eq "spef"} {
  if {![file exists $spef_file]} {
    fail "parasitics $spef_file are missing"
  }
  if {[file mtime $spef_file] < [file mtime $db_file]} {
    fail "parasitics $spef_file are older than $db_file"
  }
} elseif {$parasitics ne "placement"} {
  fail "VIEW_PARASITICS must be spef or placement, not '$parasitics'"
}

# ------------------------------------------------------------------------------
# Constraints without drivers
# ------------------------------------------------------------------------------

# The models are written from a copy of the mode's constraints without
# set_driving_cell and set_load. write_timing_model would otherwise count the
# clock port's driver into every arc and the 5 fF port loads into the port
# arcs (clock to output up to 9.4 ps late at SS in run 14), and the chip top
# adds its own drivers and loads again.
#
# In shift the case analysis on test_scan_en is left out as well, so that the
# shift models carry the scan enable's setup and hold at every scan flop and
# clock gate, which the chip top times where the enable switches between
# shift and capture. Every other arc of the mode stays as it is.
set source_files [list constraints/${design}_$mode.sdc constraints/$design.sdc]
set sdc_files {}
set dropped 0
set freed 0
foreach source_file $source_files {
  set handle [open $source_file]
  set lines [split [read $handle] "\n"]
  close $handle

  set kept {}
  set command ""
  foreach line $lines {
    append command $line "\n"
    if {![info complete $command] || [regexp {(^|[^\\])(\\\\)*\\$} $line]} continue
    if {[regexp {^\s*(set_driving_cell|set_load)\M} $command]} {
      incr dropped
    } elseif {$mode eq "shift" && [regexp {^\s*set_case_analysis\M.*\mtest_scan_en\M} $command]} {
      incr freed
    } else {
      append kept $command
    }
    set command ""
  }
  append kept $command

  set copy_file $sdc_dir/[file rootname [file tail $source_file]]_$tag.sdc
  set handle [open $copy_file w]
  puts -nonewline $handle $kept
  close $handle
  lappend sdc_files $copy_file
}
if {$mode eq "shift" && $freed != 1} {
  fail "expected one set_case_analysis on test_scan_en in $source_files, found $freed"
}
puts "Constraints: set_driving_cell and set_load left out $dropped times from $source_files"

# ------------------------------------------------------------------------------
# Libraries, database and parasitics
# ------------------------------------------------------------------------------

# The run-time copies of the ECO pass the clock through every clock gate, as
# sign-off times it. With the kit's views OpenSTA passes no edge through a
# gate whose test enable the test modes hold at 1.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set lib_files [expr {$corner eq "slow" ? $::env(ECO_SLOW_LIBS) : $::env(ECO_FAST_LIBS)}]
foreach file [concat $lib_files $::env(MACRO_LIBS)] {
  read_liberty $file
}
read_db $db_file

# Parasitics go in before the constraints, because the port budgets are
# computed from the clock arrivals while the SDC is read
if {$parasitics eq "spef"} {
  if {[catch {read_spef $spef_file} message]} {
    fail "read_spef $spef_file: $message"
  }

  # A SPEF of another database reads with warnings only. Outputs that drive
  # no load (the tree's dummy loads) have no wire to annotate.
  sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found 0 partially unannotated drivers} $annotation]} {
    fail "$spef_file leaves nets unannotated: [string map {"\n" " "} [string trim $annotation]]"
  }
  set unloaded 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set block [ord::get_db_block]
    set driver [$block findITerm $name]
    if {$driver eq "NULL"} {
      set driver [$block findBTerm $name]
    }
    if {$driver eq "NULL"} {
      fail "unparsed line of the annotation report: $line"
    }
    set net [$driver getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      fail "$spef_file leaves the driver $name unannotated"
    }
    incr unloaded
  }
  if {$unloaded != $unannotated} {
    fail "annotation report lists $unloaded of $unannotated unannotated drivers"
  }
  puts "Parasitics: every driver with a load annotated, $unloaded drivers without a load"
} else {
  puts "Parasitics: placement estimate, the model is for trials only"
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set ::clock_tree_built 1
foreach file $sdc_files {
  if {[catch {read_sdc $file} message]} {
    fail "$file: $message"
  }
}
set_propagated_clock [all_clocks]

# A driver or load set in any other form than a plain command would survive the copy
set written_sdc $sdc_dir/written_$tag.sdc
write_sdc -no_timestamp $written_sdc
set handle [open $written_sdc]
set written [read $handle]
close $handle
if {[string match "*set_driving_cell*" $written]} {
  fail "the constraints still set a driving cell, see $written_sdc"
}
if {[string match "*set_load*" $written]} {
  fail "the constraints still set a port load, see $written_sdc"
}

# ------------------------------------------------------------------------------
# Model with the latest arrivals
# ------------------------------------------------------------------------------

# write_timing_model gives each output one clock-to-output arc, from the
# latest arrival. Its setup and hold arcs of the inputs are the largest
# requirement over the registers, which is safe for either check.
set library [file rootname [file tail $latest_file]]
write_timing_model -library_name $library -cell_name $design $latest_file
if {![file exists $latest_file]} {
  fail "write_timing_model wrote no $latest_file"
}
puts "Timing model: $latest_file ($mode mode, $corner corner, latest arrivals)"

# ------------------------------------------------------------------------------
# Earliest and latest arrival at each output
# ------------------------------------------------------------------------------

# Taken as write_timing_model takes them: without derates and without port
# delays, so that only the clk edge launches, over every path at the port
proc output_arrivals {} {
  set found {}
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          set time [sta::time_sta_ui [$path arrival]]
          set key [list [get_full_name $port] $transition $side]
          if {![dict exists $found $key]} {
            dict set found $key $time
          } else {
            dict set found $key [tcl::mathfunc::$side $time [dict get $found $key]]
          }
        }
        $paths finish
      }
    }
  }
  return $found
}

unset_timing_derate
foreach port [all_inputs] {
  unset_input_delay $port
}
sta::worst_slack_cmd min
sta::worst_slack_cmd max
set arrivals [output_arrivals]

# ------------------------------------------------------------------------------
# Model with the earliest arrivals
# ------------------------------------------------------------------------------

# The hold model is the same cell with every clock-to-output delay table moved
# down by the output's latest less earliest arrival. Its load dependence,
# transitions, checks and clock tree paths stay those of the written model,
# so both models of a corner have the same arcs.
set handle [open $latest_file]
set lines [split [read $handle] "\n"]
close $handle

set hold_file [dict get $model_files hold]
set hold_library [file rootname [file tail $hold_file]]
set output ""
set pin ""
set arc_type ""
set table ""
set shifted 0
set largest 0.0
foreach line $lines {
  if {[regexp {^\s*library\s*\(\s*(\S+?)\s*\)\s*\{} $line -> name]} {
    if {$name ne $library} {
      fail "$latest_file names library $name, not $library"
    }
    set line [string map [list $library $hold_library] $line]
  } elseif {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
    set arc_type ""
  } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set arc_type ""
    set table ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> arc_type]} {
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
  } elseif {$arc_type eq "rising_edge" && $table in {cell_rise cell_fall} &&
            [regexp {^(\s*values\(")([^"]+)("\);\s*)$} $line -> head numbers tail]} {
    set transition [expr {$table eq "cell_rise" ? "rise" : "fall"}]
    foreach side {min max} {
      if {![dict exists $arrivals [list $pin $transition $side]]} {
        fail "no $side $transition arrival at $pin for its clock-to-output arc"
      }
    }
    set earliest [dict get $arrivals [list $pin $transition min]]
    set latest   [dict get $arrivals [list $pin $transition max]]
    set shift [expr {$latest - $earliest}]
    if {$shift < 0} {
      fail "earliest $transition arrival at $pin ($earliest ps) is after its latest ($latest ps)"
    }
    set values {}
    foreach value [split $numbers ","] {
      lappend values [format %.5f [expr {[string trim $value] - $shift}]]
    }
    set line "$head[join $values ,]$tail"
    set largest [expr {max($largest, $shift)}]
    incr shifted
    set table ""
  }
  append output $line "\n"
}
if {!$shifted} {
  fail "$latest_file holds no clock-to-output arc"
}
set handle [open $hold_file w]
puts -nonewline $handle [string trimright $output "\n"]
puts $handle ""
close $handle
puts "Timing model: $hold_file ($mode mode, $corner corner, earliest arrivals, $shifted tables\
      moved down by up to [format %.2f $largest] ps)"

foreach check $checks {
  if {![file exists [dict get $model_files $check]]} {
    fail "the $check model [dict get $model_files $check] is missing"
  }
}
