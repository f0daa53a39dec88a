# zither_ser detailed route on M2 to M7

source $::env(TOP_FLOW)/load.tcl
# DROUTE_INPUT, DROUTE_OUTPUT and DROUTE_STEM serve the ECO stage's route
set input [expr {[info exists ::env(DROUTE_INPUT)] ? $::env(DROUTE_INPUT) : "$build/8_grt.odb"}]
set output [expr {[info exists ::env(DROUTE_OUTPUT)] ? $::env(DROUTE_OUTPUT) : "$build/8_route.odb"}]
set stem [expr {[info exists ::env(DROUTE_STEM)] ? $::env(DROUTE_STEM) : "route"}]
read_db $input
set reports $build/reports
set_routing_layers -signal M2-M7 -clock M6-M7

# The global route's guides are saved with the database.
detailed_route -output_drc $reports/${stem}_drc.rpt -save_guide_updates -verbose 1

set violations 0
if {[file exists $reports/${stem}_drc.rpt]} {
  set handle [open $reports/${stem}_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
set handle [open $reports/${stem}_timing.rpt a]
puts $handle "detailed route: $violations router DRC violations"
close $handle

write_db $output
