# ==============================================================================
# layout_image.tcl  Outline, macros, cells and pins for the layout picture
# ==============================================================================

# Writes one box a line (kind, corners in um) for flow/layout_image.py.
# IMAGE_STAGE names the stage database (default placed).

source flow/common.tcl

set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "placed"}]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

proc line {channel kind box} {
  puts $channel [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / 1000.0}] \
    [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}

set channel [open $report_dir/layout_boxes.txt w]
line $channel die [$block getDieArea]
line $channel core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch -glob -- $master {
    fakeram*  { set kind [lindex [split $name _] 1] }
    TAPCELL*  { set kind tap }
    FILLER*   { continue }
    DECAP*    { continue }
    SDFH*     { set kind flop }
    default   { set kind cell }
  }
  if {$kind eq "cell" && [regexp {^(clkbuf|clkload|clock_|delaybuf)} $name]} {
    set kind clock
  }
  line $channel $kind [$inst getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set kind [lindex [split [$bterm getName] _] 0]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      line $channel pin_$kind $box
    }
  }
}
close $channel
