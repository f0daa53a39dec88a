# zither_ser global route on M2 to M7, repair and antennas

source $::env(TOP_FLOW)/load.tcl
# ROUTE_INPUT and ROUTE_STEM let the ECO stage route its repaired database
# again with the same settings (8_eco_placed.odb, reports eco_route_*).
set input [expr {[info exists ::env(ROUTE_INPUT)] ? $::env(ROUTE_INPUT) : "$build/7_cts.odb"}]
set output [expr {[info exists ::env(ROUTE_OUTPUT)] ? $::env(ROUTE_OUTPUT) : "$build/8_grt.odb"}]
read_db $input
set_placement_padding -global -left 1 -right 1
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M6
set_dont_use $dont_use_cells
set reports $build/reports

proc write_slack {file label} {
  set handle [open $file a]
  puts $handle [format "%s: setup WNS %.1f ps TNS %.1f ps (slow), hold WNS %.1f ps TNS %.1f ps (fast)" $label \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
  close $handle
}

# Layers
# Signals use M2 to M7. Clock nets above the leaves stay on M6 and M7, where
# the spine was estimated. The partitions block M1 to M5, so every top net
# that crosses one is on M6 or M7 anyway.
set_routing_layers -signal M2-M7 -clock M6-M7

# Capacity kept back for the detailed router, by layer: most on M2 and M3,
# where the cells' pins and the rails crowd the tracks.
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment M4-M7 $::env(ROUTE_ADJUST_UPPER)

# Pad chains
# The delay buffers that balance the taps stand in chains a few um long.
# As clock nets above the leaves their hops would have to climb to M6 and
# back at every buffer (one such chain stacked 200 via tracks into one
# gcell of 22 in run r5), so the global route takes them as signals and
# their type is restored before the detailed route.
set block [ord::get_db_block]
set pad_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [string match *_pad_net* [$net getName]]} {
    $net setSigType SIGNAL
    lappend pad_nets $net
  }
}
puts "[llength $pad_nets] pad nets routed as signals"

# ROUTE_JUDGE=1 makes a short trial of the global route instead: two extra
# iterations, congestion allowed, the congestion map written, and no detailed
# route. Ideas are judged there before the full route is run.
set judge [expr {[info exists ::env(ROUTE_JUDGE)] && $::env(ROUTE_JUDGE)}]
set stem [expr {$judge ? "route_judge" : ([info exists ::env(ROUTE_STEM)] ? $::env(ROUTE_STEM) : "route")}]
set timing_report $reports/${stem}_timing.rpt
file delete $timing_report
if {$judge} {
  global_route -congestion_iterations 2 -allow_congestion \
    -congestion_report_file $reports/${stem}_congestion.rpt -verbose
} elseif {$::env(ROUTE_ALLOW_CONGESTION)} {
  global_route -congestion_iterations $::env(ROUTE_ITERATIONS) -allow_congestion \
    -congestion_report_file $reports/${stem}_congestion.rpt -verbose
} else {
  global_route -congestion_iterations $::env(ROUTE_ITERATIONS) \
    -congestion_report_file $reports/${stem}_congestion.rpt -verbose
}
foreach net $pad_nets {
  $net setSigType CLOCK
}
estimate_parasitics -global_routing
write_slack $timing_report "global route"

# Repair on global-route parasitics
# The routed clock wires move the tree's arrivals from the estimates that
# hold repair used (hold -48.5 ps at global route against -11.1 ps after the
# tree in run r8), and long nets were longer than estimated (753 slew pins
# over at sign-off in run s8). Slew, capacitance and hold are repaired again
# with the scan controls free, setup only if it is missed. The new cells are
# legalized and the whole global route is run again with the same
# settings: an incremental route of the changed nets spent 29 minutes on one
# thread on r6 and stopped on the congestion that was left (GRT-0232), and
# again over 15 minutes in the same step on r8's routed database. Setup is
# then reported in the functional mode, with scan_en and scan_mode held low.
# ROUTE_REPAIR=0 (the default) leaves this out: on the fourth attempt of run
# r9 the stage took 62 minutes, hold repair stopped at -80 ps with 43
# buffers, and setup ended at -264.6 ps after the second route.
if {$::env(ROUTE_REPAIR)} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  if {[sta::worst_slack -max -corner slow] < 0} {
    repair_timing -setup -setup_margin 0 -max_passes 5 -skip_gate_cloning
  }
  unset_case_analysis [get_ports {scan_en scan_mode}]
  if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 40} message]} {
    puts "hold repair stopped: $message"
  }
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  if {[catch {detailed_placement -max_displacement 50} message]} {
    puts "legalization within 50 um failed ($message), again within 200 um"
    detailed_placement -max_displacement 200
  }
  foreach net $pad_nets {
    $net setSigType SIGNAL
  }
  if {$judge} {
    global_route -congestion_iterations 2 -allow_congestion \
      -congestion_report_file $reports/${stem}_repaired_congestion.rpt
  } elseif {$::env(ROUTE_ALLOW_CONGESTION)} {
    global_route -congestion_iterations $::env(ROUTE_ITERATIONS) -allow_congestion \
      -congestion_report_file $reports/${stem}_repaired_congestion.rpt
  } else {
    global_route -congestion_iterations $::env(ROUTE_ITERATIONS) \
      -congestion_report_file $reports/${stem}_repaired_congestion.rpt
  }
  foreach net $pad_nets {
    $net setSigType CLOCK
  }
  estimate_parasitics -global_routing
  write_slack $timing_report "after repair"
}
write_guides $build/$stem.guide
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 >> $timing_report
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 >> $timing_report
if {$judge} {
  write_db $build/8_route_judge.odb
  exit
}

# Antennas
# ASAP7's technology LEF has no antenna rules, so this finds nothing to
# repair; it stays in the flow for the check.
check_antennas -report_file $reports/route_antenna.rpt

# Gate to the detailed router
# The global route has no overflow when it gets here, unless
# ROUTE_ALLOW_CONGESTION=1 lets it through with what is left.
# Timing must be within ROUTE_SETUP_GATE_PS of met at the slow corner.
set setup_wns [sta::worst_slack -max -corner slow]
if {$setup_wns < -$::env(ROUTE_SETUP_GATE_PS)} {
  error [format "setup WNS %.1f ps at global route is beyond the gate of -%s ps" \
    $setup_wns $::env(ROUTE_SETUP_GATE_PS)]
}

write_db $output
