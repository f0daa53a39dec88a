# Bank netlist, scan flops and outline
source flow/common/util.tcl
source flow/common/scan.tcl
source flow/ser_bank/macro_plan.tcl

set build $::env(BUILD_DIR)
set reports $build/reports

load_views
read_verilog $build/1_synth.v
link_design ser_bank
read_constraints $::env(SDC_FILE)

# Scan flops
# They replace the plain flops before the outline is sized, so the scan netlist's
# area is what the utilization counts.
scan_swap scan_en

# Tie cells, one for each load
set tie_lib [get_name [get_property [lindex [get_lib_cells */$tie_low_cell] 0] library]]
repair_tie_fanout -separation 0.5 $tie_lib/$tie_low_cell/L
set tie_lib [get_name [get_property [lindex [get_lib_cells */$tie_high_cell] 0] library]]
repair_tie_fanout -separation 0.5 $tie_lib/$tie_high_cell/H

# Area to place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# Union area of rectangles {x1 y1 x2 y2}, by a grid of their edges
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
          set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

proc master_size {role} {
  global macros dbu
  set master [[dict get $macros $role] getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Height
# The taller column and its halos, rounded up to the pitch of the top's M6
# straps (5.4 um, a multiple of the 0.27 um row).
set macros [bank_macros]
set column_heights {}
foreach column [list $west_column $east_column] {
  set height 0.0
  foreach role $column {
    set height [expr {$height + [lindex [master_size $role] 1]}]
  }
  lappend column_heights $height
}
set die_height [expr {5.4 * ceil(([tcl::mathfunc::max {*}$column_heights] + 2 * $macro_halo) / 5.4)}]

# Core
# One empty row at the north and south edges keeps the outer rails and their vias
# inside the die.
set core_bottom 0.27
set core_top [expr {$die_height - 0.27}]

# Keep-out of each column, measured from its own edge of the die
set keepout_area 0.0
foreach column [list $west_column $east_column] {
  set heights {}
  foreach role $column {
    lappend heights [lindex [master_size $role] 1]
  }
  set boxes {}
  foreach role $column height $heights bottom [column_bottoms $heights $core_top] {
    set x2 [expr {[lindex [master_size $role] 0] + $macro_halo}]
    set y1 [expr {max($core_bottom, $bottom - $macro_halo)}]
    set y2 [expr {min($core_top, $bottom + $height + $macro_halo)}]
    lappend boxes [list 0.0 $y1 $x2 $y2]
  }
  set keepout_area [expr {$keepout_area + [union_area $boxes]}]
}

# Width
# The outline is frozen at the width that gave 55% of the area outside the
# macros and their halos to the first netlist, 146 steps of 0.432 um, so that the
# edges fall on both the 0.054 um site and the 0.048 um M5 track. A larger
# netlist raises the starting utilization instead of the outline, which the
# specification's outline limit and the top's floorplan assume.
set die_width [expr {146 * 0.432}]
set core_height [expr {$core_top - $core_bottom}]
set free_area [expr {$die_width * $core_height - $keepout_area}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_bottom $die_width $core_top] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

set handle [open $reports/floorplan.rpt w]
puts $handle [format "%-28s %10.1f um2" "cell area" $cell_area]
puts $handle [format "%-28s %10.1f um2" "macros and halos" $keepout_area]
puts $handle [format "%-28s %10.3f x %.3f um" outline $die_width $die_height]
puts $handle [format "%-28s %10.1f um2" "free area" $free_area]
puts $handle [format "%-28s %10.1f %%" "starting utilization" [expr {100 * $cell_area / $free_area}]]
close $handle

write_stage 2_floorplan
