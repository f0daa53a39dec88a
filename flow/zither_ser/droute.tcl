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
# On a database whose wires were kept the router can stop with DRT-1231, a
# pin left without an access point by the wires around it. That pin's net
# then loses its wires too, and the route is started again.
set log $build/logs/8_${stem}.log
# DROUTE_PASSES ends the route after that many passes (the router's own
# default of 64 otherwise). r13's first route spent 40 of its passes at
# 10 markers.
set passes {}
if {[info exists ::env(DROUTE_PASSES)] && $::env(DROUTE_PASSES) > 0} {
  set passes [list -droute_end_iter $::env(DROUTE_PASSES)]
}
# DROUTE_REPORT_STEP writes the markers after every that many passes
# (reports/<stem>_drc-<pass>.rpt), so that a slow route can be read while it
# runs; the route itself is the same.
if {[info exists ::env(DROUTE_REPORT_STEP)] && $::env(DROUTE_REPORT_STEP) > 0} {
  lappend passes -drc_report_iter_step $::env(DROUTE_REPORT_STEP)
}
set cleared {}
for {set attempt 0} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $reports/${stem}_drc.rpt -save_guide_updates -verbose 1 {*}$passes} message]} {
    break
  }
  set pins {}
  if {[file exists $log]} {
    set handle [open $log]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
    close $handle
  }
  set new 0
  foreach {line pin} $pins {
    if {$pin in $cleared} continue
    lappend cleared $pin
    set iterm [[ord::get_db_block] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} continue
    odb::dbWire_destroy [[$iterm getNet] getWire]
    incr new
  }
  if {!$new || $attempt >= 40} {
    error "detailed route stopped: $message"
  }
  puts "detailed route again without the wires of [llength $cleared] nets at pins without access"
}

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
