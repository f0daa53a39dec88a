# Bank placement, scan chains and design repair
source flow/common/util.tcl
source flow/common/scan.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
load_stage $build/5_pdn.odb $::env(SDC_FILE)
set_dont_use $dont_use_cells

# Placement density
# The strips held at half density beside the macros take about 600 um2 from the
# placer, so the rest of the free area starts near 70% full.
set density 0.75

# First placement, for the chain order only, so it may stop early
global_placement -density $density -overflow 0.3

# Scan chains
scan_stitch {
  {clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}}
} *stage1* $reports/scan_chains.rpt

# Port buffers, then the final placement, driven by timing
buffer_ports
global_placement -density $density -timing_driven -skip_initial_place

# The detailed placer takes every placement blockage as a hard one, so the half
# density strips beside the macros shape the global placement only. The sites
# that they kept free stay free through legalization.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Slew, capacitance and fanout
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose -report_file_name $reports/check_placement.rpt

# Checks
# Buffers from repair join the supplies by the rules that the grid stage stored.
global_connect
require_constrained $reports/check_setup.rpt
check_macro_placement
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/power_grid_$net.rpt
}

# Setup at the slow corner with placement parasitics
estimate_parasitics -placement
set handle [open $reports/place_timing.rpt w]
puts $handle [format "setup WNS %.1f ps" [sta::worst_slack -max -corner slow]]
puts $handle [format "setup TNS %.1f ps" [sta::total_negative_slack -max -corner slow]]
puts $handle ""
puts $handle [format "%7s  %-44s %s" slack startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack -corner slow] {
  puts $handle [format "%7.1f  %-44s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Cells by threshold flavour after repair
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavor]} {
    dict incr counts $flavor
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts $handle ""
foreach flavor $vt_flavors {
  puts $handle [format "%-6s %7d cells %5.1f%%" [dict get $vt_files $flavor] [dict get $counts $flavor] \
    [expr {100.0 * [dict get $counts $flavor] / $total}]]
}
puts $handle ""
close $handle
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $reports/place_timing.rpt
report_design_area >> $reports/place_timing.rpt

# Layout picture
save_image -resolution 0.1 $build/6_place.png

write_stage 6_place
