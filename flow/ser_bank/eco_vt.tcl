# Bank ECO: threshold swap on the routed database
# Setup that the detailed route leaves short is repaired by giving cells on
# the worst path the library's LVT flavour of the same cell. The flavours of
# an ASAP7 cell have the same size and the same pin shapes (checked below for
# each swap), so every wire stays valid and nothing is placed or routed
# again. OpenROAD's repair_timing -sequence vt_swap stopped with a
# segmentation fault in the global router's callback on this database, so
# the swap is done here, one worst path at a time.
source flow/common/util.tcl
source flow/common/reports.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
set ::clock_tree_built 1
load_stage $build/9_route.odb $::env(SDC_FILE)
# The parasitics that the route stage extracted from this same database
foreach corner {slow fast} {
  read_spef -corner $corner $reports/route.spef
}
set db [ord::get_db]
set block [ord::get_db_block]
set margin [expr {[info exists ::env(ECO_VT_MARGIN_PS)] ? $::env(ECO_VT_MARGIN_PS) : 5.0}]

# Pin shapes of a master, as a sorted list of pin name, layer and box
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

report_stage_timing $reports/vt.rpt "before the threshold swap, extracted"
set swaps {}
set refused 0
set slack 0.0
for {set iteration 0} {$iteration < 60} {incr iteration} {
  set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -corner slow] 0]
  set slack [expr {[$path_end slack] * 1e12}]
  if {$slack >= $margin} {
    break
  }
  set swapped 0
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    # RVT only: LVT is the flavour taken, and SLVT is faster still
    if {![regexp {^(.*)_ASAP7_75t_R$} [$master getName] -> cell]} continue
    # registers, clock gates and the clock tree keep their cells
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $cell] || [on_clock_net $inst]} continue
    set faster [$db findMaster ${cell}_ASAP7_75t_L]
    if {$faster eq "NULL"} continue
    if {[$faster getWidth] != [$master getWidth] || [$faster getHeight] != [$master getHeight]
        || [pin_shapes $faster] ne [pin_shapes $master]} {
      incr refused
      continue
    }
    lappend swaps [list [$inst getName] [$master getName] [$faster getName]]
    $inst swapMaster $faster
    incr swapped
  }
  if {$swapped == 0} {
    break
  }
}

set handle [open $reports/vt.rpt a]
puts $handle [format "threshold swap: %d cells to LVT in %d iterations, worst setup %.1f ps against a margin of %.1f ps; %d refused for other pin shapes" \
  [llength $swaps] $iteration $slack $margin $refused]
foreach swap $swaps {
  puts $handle "  [join $swap { }]"
}
close $handle
report_stage_timing $reports/vt.rpt "after the threshold swap, extracted" append
write_stage 9_vt
