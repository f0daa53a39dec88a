# Bank ECO: detailed routing after the netlist ECO
# ECO_KEEP_WIRES=1: only the nets that the ECO touched are routed, and the
# wires of every other net stay, except those of the base cells that stand
# within two sites of a new cell in its row. The router finds no access to
# some of their pins once a new cell stands beside them (DRT-1231), so their
# nets are routed again as well. That route stopped twice on DRT-1231, and
# its fallback with the clock wires kept stood at 2,253 markers after three
# passes (runs e3 and e4).
# ECO_KEEP_WIRES=0 (make's default): every wire goes, and every net is routed
# again in the guides that it has, which the incremental global route kept for
# the untouched nets. Cells, pins and the clock tree's cells stay as placed.
source flow/common/util.tcl
source flow/common/reports.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
set ::clock_tree_built 1
load_stage $build/9_eco_grt.odb $::env(SDC_FILE)
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

set keep_wires [expr {![info exists ::env(ECO_KEEP_WIRES)] || $::env(ECO_KEEP_WIRES)}]
if {!$keep_wires} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  set handle [open $reports/eco.rpt a]
  puts $handle "eco: wires of every net removed ($cleared), every net routed again in its guides (ECO_KEEP_WIRES=0)"
  close $handle
}

# Base cells, from the netlist compare's dump of the base
set base {}
set handle [open $build/base.tsv r]
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "inst"} {
    dict set base [lindex $fields 1] 1
  }
}
close $handle

# Neighbours of the new cells
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set reach [expr {2 * $site_width}]
set rows {}
foreach inst [$block getInsts] {
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set neighbour_nets {}
set neighbours 0
foreach inst [$block getInsts] {
  if {[dict exists $base [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach other [dict get $rows [$box yMin]] {
    if {![dict exists $base [$other getName]]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} {
      continue
    }
    incr neighbours
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        dict set neighbour_nets [$net getName] $net
      }
    }
  }
}
if {$keep_wires} {
  dict for {name net} $neighbour_nets {
    odb::dbWire_destroy [$net getWire]
  }
  set handle [open $reports/eco.rpt a]
  puts $handle "eco: wires of [dict size $neighbour_nets] more nets removed, on $neighbours base cells beside new ones"
  close $handle
}

# The route ends after ECO_ROUTE_PASSES passes, the antenna rounds' routes
# too. With every net routed again it stood at 25 markers from its fifth to
# its seventh pass (runs e6 and e7), at four to six minutes a pass, and
# sign-off's routing check judges what is left.
set passes [expr {[info exists ::env(ECO_ROUTE_PASSES)] ? $::env(ECO_ROUTE_PASSES) : 64}]

# If the router still stops on a pin without access, every signal wire goes
# and the whole partition is routed again from its guides.
if {[catch {detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -droute_end_iter $passes -verbose 1} message]} {
  puts "eco: detailed routing stopped ($message); every signal net is routed again from its guides"
  set handle [open $reports/eco.rpt a]
  puts $handle "eco: detailed routing stopped ($message), every signal net routed again"
  close $handle
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -droute_end_iter $passes -verbose 1
}

# Antennas, as in the base route
set antenna_rounds 0
while {[check_antennas -report_file $reports/route_antennas.rpt] && $antenna_rounds < 3} {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $passes -verbose 1
  incr antenna_rounds
}

if {![design_is_routed]} {
  error "eco: some nets are not routed"
}

# Router markers do not stop the stage: sign-off's routing check judges the
# layout, and the count is reported here.
set violations [route_violations $reports/route_drc.rpt]
set handle [open $reports/route.rpt w]
puts $handle "router violations: $violations"
close $handle
write_stage 9_route

extract_and_annotate $reports/route.spef
report_stage_timing $reports/route.rpt "after the ECO's detailed routing, extracted" append
