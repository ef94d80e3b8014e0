# ==============================================================================
# timing_model.tcl  Liberty timing model of the block at one corner
# ==============================================================================

source flow/common.tcl

set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
set corner_tags {slow ss fast ff}
if {![dict exists $corner_tags $corner]} {
  fail "VIEW_CORNER must be slow or fast, not '$corner'"
}
set tag [dict get $corner_tags $corner]

set views_dir $build_dir/views
set model_file $views_dir/${design}_$tag.lib
file mkdir $views_dir
file delete -force $model_file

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

# The model is written from a copy of the functional constraints without
# set_driving_cell and set_load. write_timing_model would otherwise count the
# clock port's driver into every arc and the 5 fF port loads into the port
# arcs (clock to output up to 9.4 ps late at SS in run 14), and the chip top
# adds its own drivers and loads again.
set sdc_dir $build_dir/timing_model
file mkdir $sdc_dir
set sdc_files {}
set dropped 0
foreach source_file $::env(FUNC_SDC) {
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
puts "Constraints: set_driving_cell and set_load left out $dropped times from $::env(FUNC_SDC)"

# ------------------------------------------------------------------------------
# Libraries, database and parasitics
# ------------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set lib_files [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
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
# Model
# ------------------------------------------------------------------------------
write_timing_model -library_name ${design}_$tag -cell_name $design $model_file
if {![file exists $model_file]} {
  fail "write_timing_model wrote no $model_file"
}
puts "Timing model: $model_file ($corner corner, $parasitics parasitics)"
