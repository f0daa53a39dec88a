# Bank macro columns, keep-outs and taps
source flow/common/util.tcl
source flow/ser_bank/macro_plan.tcl

set build $::env(BUILD_DIR)
load_stage $build/2_floorplan.odb $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set site_width 0.054
set macros [bank_macros]

proc place_column {roles orient left_edge} {
  global macros dbu core_right core_top site_width
  set heights {}
  foreach role $roles {
    lappend heights [expr {double([[[dict get $macros $role] getMaster] getHeight]) / $dbu}]
  }
  foreach role $roles y [column_bottoms $heights $core_top] {
    set inst [dict get $macros $role]
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    if {$left_edge} {
      set x 0.0
    } else {
      set x [expr {$site_width * floor(($core_right - $width) / $site_width + 1e-6)}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  }
}

place_column $west_column $west_orient 1
place_column $east_column $east_orient 0

# Keep-outs
set halo [expr {round($macro_halo * $dbu)}]
dict for {role inst} $macros {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
check_macro_placement

# Rows clear of the keep-outs, and taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Room beside the macro pins
# Hold repair will need about five buffers on each macro input, next to the pin.
# A strip along every pin edge is held to half density for them.
#
# Beside the count RAMs the strip is deeper and takes the ECO as well (about 300
# cells, five flops on existing clock leaves). At 10.8 um it keeps about 300 um2
# of sites free there, against some 100 um2 of hold buffers for the two count
# RAMs and 40 um2 of ECO cells. We use a lower density region rather than a soft
# blockage, so the count pipeline and the scan still sit against the count RAM
# pins and the new cells land among the logic that they join.
set hold_depth 3.24
set eco_depth 10.8
dict for {role inst} $macros {
  set box [$inst getBBox]
  set y1 [expr {double([$box yMin]) / $dbu}]
  set y2 [expr {double([$box yMax]) / $dbu}]
  set depth [expr {[string match count_* $role] ? $eco_depth : $hold_depth}]
  if {$role in $west_column} {
    set x1 [expr {double([$box xMax]) / $dbu + $macro_halo}]
    set x2 [expr {$x1 + $depth}]
  } else {
    set x2 [expr {double([$box xMin]) / $dbu - $macro_halo}]
    set x1 [expr {$x2 - $depth}]
  }
  create_blockage -region [list $x1 $y1 $x2 $y2] -max_density 50
}

set handle [open $build/reports/macros.rpt w]
puts $handle [format "%-14s %-28s %-18s %9s %9s %s" role instance master x y orient]
dict for {role inst} $macros {
  set box [$inst getBBox]
  puts $handle [format "%-14s %-28s %-18s %9.3f %9.3f %s" $role [$inst getName] \
    [[$inst getMaster] getName] [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}
close $handle

write_stage 3_macros
