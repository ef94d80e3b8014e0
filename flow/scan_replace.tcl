# ==============================================================================
# scan_replace.tcl  Swap every flop for its scan twin
# ==============================================================================

source flow/common.tcl

load_stage floorplan

set block [ord::get_db_block]
set db    [ord::get_db]

# scan_replace crashes on ASAP7, so each DFFHQNx<n> is rebuilt by hand as
# SDFHx<n> of the same threshold flavour, under the same name and nets. The
# scan input loops back to the flop's own output until the chains are
# stitched after global placement, and the enable goes to test_scan_en.
set enable [[$block findBTerm test_scan_en] getNet]
if {$enable eq "NULL"} {
  fail "test_scan_en has no net"
}

set swapped 0
set left    0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} [$master getName]]} {
      puts "Not a scan flop: [$inst getName] ([$master getName])"
      incr left
    }
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    fail "no SDFHx${size}_ASAP7_75t_$vt for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_scan_loop"]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan findITerm SE] connect $enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}

if {$left} {
  fail "$left flops have no scan twin"
}
puts "Scan flops: $swapped swapped"

set report [open $report_dir/scan_replace.txt w]
puts $report [format "%-22s %8d" scan_flops $swapped]
close $report

check_constrained
write_stage scan
