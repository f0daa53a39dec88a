# zither_ser partition placement: the eight banks around the L

source $::env(TOP_FLOW)/load.tcl
source $::env(TOP_FLOW)/outline.tcl
read_db $build/2_floorplan.odb

set block [ord::get_db_block]
set bank_master [[ord::get_db] findMaster ser_bank]
set plan [top_plan [ord::dbu_to_microns [$bank_master getWidth]] \
  [ord::dbu_to_microns [$bank_master getHeight]]]

# Every bank stands in R0, so its M5 straps run north and cross the top's
# M6 straps, and its pins face south (the strip or the bank below).
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ser_bank"} continue
  if {![regexp {(\d+)$} [$inst getName] -> index]} {
    error "partition [$inst getName] has no bank number"
  }
  set slot [dict get $plan slots $index]
  place_macro -macro_name [$inst getName] -location $slot -orientation R0 -exact
  $inst setPlacementStatus FIRM
  dict set banks $index $inst
}
if {[dict size $banks] != 8} {
  error "found [dict size $banks] partitions, expected 8"
}

# every partition inside the L and clear of the others
lassign [dict get $plan corner] corner_x corner_y
lassign [dict get $plan die] die_x die_y
set arms [list [list 0 0 $die_x $corner_y] [list 0 0 $corner_x $die_y]]
set boxes {}
dict for {index inst} $banks {
  set box [$inst getBBox]
  set llx [ord::dbu_to_microns [$box xMin]]
  set lly [ord::dbu_to_microns [$box yMin]]
  set urx [ord::dbu_to_microns [$box xMax]]
  set ury [ord::dbu_to_microns [$box yMax]]
  set inside 0
  foreach arm $arms {
    lassign $arm ax0 ay0 ax1 ay1
    if {$llx >= $ax0 && $lly >= $ay0 && $urx <= $ax1 + 1e-6 && $ury <= $ay1 + 1e-6} {
      set inside 1
    }
  }
  if {!$inside} {
    error "u_bank$index at $llx $lly $urx $ury lies outside the L"
  }
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$llx < $ox1 && $ox0 < $urx && $lly < $oy1 && $oy0 < $ury} {
      error "u_bank$index overlaps another partition"
    }
  }
  lappend boxes [list $llx $lly $urx $ury]
}

# rows stop a little short of each partition, then taps and end caps
cut_rows -halo_width_x 1.08 -halo_width_y 1.08
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.08 -halo_width_y 1.08

set report [open $build/reports/partitions.txt w]
dict for {index inst} [lsort -stride 2 -integer -index 0 $banks] {
  set box [$inst getBBox]
  puts $report [format "u_bank%d %s at %.3f %.3f to %.3f %.3f" $index [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $report

write_db $build/3_partitions.odb
