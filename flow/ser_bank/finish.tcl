# Bank fill, final database and its hand-off files
source flow/common/util.tcl
source flow/common/reports.tcl
source flow/common/scan.tcl
source flow/common/clock.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
set ::clock_tree_built 1
# FINISH_DB names another routed database (the ECO's threshold swap)
load_stage [expr {[info exists ::env(FINISH_DB)] ? $::env(FINISH_DB) : "$build/9_route.odb"}] $::env(SDC_FILE)

# Fill
# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires. Every threshold flavour has its own, since a gap
# takes the implant of the cells beside it.
set fillers {}
foreach flavor $vt_flavors {
  foreach master {FILLER FILLERxp5} {
    lappend fillers ${master}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $reports/final_check_placement.rpt
check_supply_pins

# Database, DEF and netlists
# The plain netlist leaves out taps and fill, which have no function, and the
# other keeps every cell with its supplies, for LVS and the top's flat runs.
write_stage final
write_def $build/final.def
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_*] $build/final.v
write_verilog -include_pwr_gnd $build/final_fill.v

# Parasitics and the final figures
extract_and_annotate $build/final.spef
report_stage_timing $reports/final.rpt "final, extracted"
set handle [open $reports/final.rpt a]
puts $handle [format "router violations: %d" [route_violations $reports/route_drc.rpt]]
close $handle
report_clock_tree $reports/final_clock.rpt clk {u_scan u_count}

save_image -resolution 0.15 $build/final.png
