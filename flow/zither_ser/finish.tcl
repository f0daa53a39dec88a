# zither_ser final views: fill, database, DEF, netlist, extracted timing and
# the technology file for the GDS

source $::env(TOP_FLOW)/load.tcl
read_db $build/8_swap.odb
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set reports $build/reports

# Fill
# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires. Every threshold flavour has its own, since a gap
# takes the implant of the cells beside it.
set fill_cells {}
foreach flavor $vt_flavors {
  foreach master {FILLER FILLERxp5} {
    lappend fill_cells ${master}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/final_check_placement.rpt
check_supply_pins

# Nets named as a port
# A port buffer moves the port onto a new net and leaves the old one inside
# under the port's name, which the Verilog netlist would read as the port
# itself: bank 2's chain output then drove scan_out[10] beside its buffer.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename "[$bterm getName]_inner"
    incr renamed
  }
}
puts "nets renamed off port names: $renamed"

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build/9_final.odb
write_def $build/9_final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build/9_final.v
write_verilog -include_pwr_gnd $build/9_final_fill.v

# Extracted timing at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/9_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/9_final.spef
}
set handle [open $reports/final_timing.rpt w]
puts $handle [format "setup WNS %.1f ps TNS %.1f ps (slow)" [sta::worst_slack -max -corner slow] \
  [sta::total_negative_slack -max -corner slow]]
puts $handle [format "hold WNS %.1f ps TNS %.1f ps (fast)" [sta::worst_slack -min -corner fast] \
  [sta::total_negative_slack -min -corner fast]]
close $handle
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $reports/final_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 >> $reports/final_timing.rpt
report_clock_skew -digits 1 >> $reports/final_timing.rpt
report_design_area >> $reports/final_timing.rpt

# Technology file for the GDS
# The platform's file names its LEFs relative to the DEF. This run-time copy
# names them in full, and adds the partition's abstract.
file mkdir $build/gds
set handle [open $platform_dir/KLayout/asap7.lyt]
set technology [read $handle]
close $handle
set lefs ""
foreach lef [concat $tech_lef $cell_lefs $::env(BANK_LEF)] {
  append lefs "<lef-files>[file normalize $lef]</lef-files>\n"
}
regsub {<lef-files>[^<]*</lef-files>\s*} $technology $lefs technology
set handle [open $build/gds/zither_ser.lyt w]
puts -nonewline $handle $technology
close $handle
