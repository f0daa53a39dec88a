# zither_ser timing ECO on the routed database: hold, slew and capacitance
# repaired on extracted parasitics, the touched nets routed again
#
# The detailed route leaves misses that the global route's estimates did not
# show. This stage reads the routed database, extracts it, repairs slew,
# capacitance and hold with the scan controls free (setup only if it is
# missed), legalizes the new cells, and routes again only the nets whose pins
# were added, resized or moved: their wires are destroyed and the global and
# detailed routers take them incrementally. ECO_ROUNDS rounds at most; a
# round that finds nothing to repair ends the stage. With ECO_ROUNDS=0 the
# stage extracts, reports and passes the database on.

source $::env(TOP_FLOW)/load.tcl
read_db $build/8_route.odb
set_placement_padding -global -left 1 -right 1
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M6
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M6-M7
set reports $build/reports
set block [ord::get_db_block]
set report $reports/eco.rpt
file delete $report

define_process_corner -ext_model_index 0 X
proc extract_now {} {
  global build platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/eco.spef
  }
}

proc write_eco_line {label} {
  global report
  set handle [open $report a]
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  set setup [sta::worst_slack -max -corner slow]
  set hold [sta::worst_slack -min -corner fast]
  set hold_count [sta::endpoint_violation_count min]
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set shift_hold [sta::worst_slack -min -corner fast]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  puts $handle [format "%s: setup %.1f ps (slow), hold %.1f ps (fast, %d endpoints), hold with scan free %.1f ps, slew %d pins, capacitance %d pins" \
    $label $setup $hold $hold_count $shift_hold $slew $cap]
  close $handle
  list $setup $shift_hold $slew $cap
}

# instance name -> master and location
proc snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc legalize {} {
  if {[catch {detailed_placement -max_displacement 50} message]} {
    puts "legalization within 50 um failed ($message), again within 200 um"
    detailed_placement -max_displacement 200
  }
}

# Extraction drops the router's patches from the database (s9 found 14,297
# M2 minimum-area markers and 5 wires missing from the GDS after a database
# written from an extracted session). So the database is written before any
# extraction, and rounds, which would extract between routes, are refused
# until they run extraction in a session of its own.
set rounds $::env(ECO_ROUNDS)
if {$rounds > 0} {
  error "ECO_ROUNDS=$rounds: rounds would extract in the session whose database is written, which drops the router's patches"
}
write_db $build/8_eco.odb
set routed 0
for {set round 1} {$round <= $rounds} {incr round} {
  extract_now
  lassign [write_eco_line "round $round, before"] setup hold slew cap
  if {$setup >= 0 && $hold >= 0 && $slew == 0 && $cap == 0} {
    break
  }
  set before [snapshot]

  # All repairs read the extracted parasitics of the nets they do not touch.
  # Nets that they change are estimated on the incremental global route.
  global_route -start_incremental
  unset_case_analysis [get_ports {scan_en scan_mode}]
  if {$slew > 0 || $cap > 0} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  if {[sta::worst_slack -max -corner slow] < 0} {
    repair_timing -setup -setup_margin 0 -max_passes 5 -skip_gate_cloning
  }
  unset_case_analysis [get_ports {scan_en scan_mode}]
  if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 10} message]} {
    puts "hold repair stopped: $message"
  }
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  legalize

  # Nets whose pins were added, resized or moved lose their wires.
  set touched {}
  set added 0
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] eq $now} {
      continue
    } else {
      incr changed
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  set removed 0
  dict for {name inst} $before {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $reports/eco_congestion_$round.rpt
  set handle [open $report a]
  puts $handle "round $round: $added cells added, $changed resized or moved, $removed removed,\
    [dict size $touched] nets routed again"
  close $handle
  detailed_route -output_drc $reports/eco_drc_$round.rpt -verbose 1
  set routed $round
}
if {$round > $rounds} {
  extract_now
  write_eco_line "after $rounds rounds"
}

set handle [open $report a]
if {$routed} {
  set drc $reports/eco_drc_$routed.rpt
  set violations 0
  if {[file exists $drc]} {
    set drc_handle [open $drc]
    set violations [regexp -all -line {^violation type} [read $drc_handle]]
    close $drc_handle
  }
  puts $handle "router DRC violations after round $routed: $violations"
} else {
  puts $handle "no round routed; the routed database is kept as it is"
}
close $handle
