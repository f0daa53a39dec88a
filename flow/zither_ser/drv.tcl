# zither_ser design-rule repair on the routed database
#
# After the threshold swap (vt.tcl) the first route still breaks design
# rules that a faster flavour of the same cell cannot mend:
# - ring_clk's root wire: the last buffer of the wire from the pin drives
#   the tree's root buffer (clkbuf_0_ring_clk) over 530 um from the L's
#   vertical arm, 0.647 ns of slew at the slow corner in rel_top4. The wire
#   gets a BUFx16f every 120 um along a path inside the L (clock_wire.tcl,
#   the procedure of r13's repair stage).
# - clock-pin slew: with the root wire buffered (run r14d) the ring bridge's
#   clock pins still read 435 ps at the typical corner, since leaf buffers
#   drive sinks up to 143 ps of wire away and an ICGx1 drives the bridge's
#   tree. With DRV_GATE_SLEW_PS and DRV_LEAF_SLEW_PS set, weak clock gates
#   take ICGx3 and long clock leaves are split by their routed slew
#   (clock_leaves.tcl), as in r13's repair stage. Run r14e did so; hold at
#   the slow corner then fell by 63 ps, so both are off by default.
# - signal slew and capacitance: nets whose driver is too weak for the wire,
#   mostly scan hops from SDFHx1 registers, get buffers or larger drivers
#   (repair_design, scan controls free, 10% margins).
# Only the cells that these edits add or resize move: every other cell is
# LOCKED while the new cells are legalized. The nets with a pin on a new,
# resized or moved cell, and the nets at the first route's router markers,
# get new guides from a whole global route; every other net gets back the
# guides that its first route was made in. The detailed router (droute.tcl)
# then routes every net again in those guides (DRV_KEEP_WIRES=0, the
# default), since with the other wires kept it did not converge (below).
# Hold repair is left out: its three tries on r13 are recorded in
# runs/zither_ser_route.rst.
#
# DRV_STEP=edit reads 8_vt.odb with the parasitics of its route
# (repair.spef, whose wires the swap kept) and writes 8_drv_grt.odb.
# DRV_STEP=report reads the routed result (DRV_INPUT) with parasitics
# extracted in a session of their own (repair_extract.tcl), reports it and
# writes 8_drv.odb. With TOP_DRV=0 make copies 8_vt.odb to 8_drv.odb instead.

source $::env(TOP_FLOW)/load.tcl
source $::env(TOP_FLOW)/clock_units.tcl
source $::env(TOP_FLOW)/clock_wire.tcl
set reports $build/reports
set report $reports/drv.rpt
set step $::env(DRV_STEP)

proc report_line {label} {
  global report
  set scan_controls [get_ports {scan_en scan_mode}]
  set handle [open $report a]
  set_case_analysis 0 $scan_controls
  set setup [sta::worst_slack -max -corner slow]
  set tns [sta::total_negative_slack -max -corner slow]
  set hold [sta::worst_slack -min -corner fast]
  set slow_hold [sta::worst_slack -min -corner slow]
  set hold_count [sta::endpoint_violation_count min]
  unset_case_analysis $scan_controls
  set shift_hold [sta::worst_slack -min -corner fast]
  set shift_slow_hold [sta::worst_slack -min -corner slow]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set_case_analysis 0 $scan_controls
  set ring_slew [get_property [get_pins clkbuf_0_ring_clk/A] slew_max]
  puts $handle [format "%s: setup %.1f ps, TNS %.1f ps (slow); hold %.1f ps (fast, %d endpoints), %.1f ps (slow); with scan free %.1f ps (fast), %.1f ps (slow); slew %d pins, capacitance %d pins (scan free); clkbuf_0_ring_clk/A slew %.1f ps" \
    $label $setup $tns $hold $hold_count $slow_hold $shift_hold $shift_slow_hold $slew $cap $ring_slew]
  close $handle
}

proc state_of {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_terms_of {net} {
  lsort [lmap iterm [$net getITerms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

if {$step eq "report"} {
  read_db $::env(DRV_INPUT)
  set ::clock_tree_built 1
  read_constraints $::env(TOP_SDC)
  source $platform_dir/setRC.tcl
  # Extraction in a session of its own: a database written from an extracted
  # session loses the router's patches (repair.tcl).
  set ::env(REPAIR_EXTRACT_DB) $::env(DRV_INPUT)
  set ::env(REPAIR_EXTRACT_SPEF) $build/drv.spef
  file delete $build/drv.spef
  set log $build/logs/8_drv_extract.log
  if {[catch {exec openroad -no_init -no_splash -threads $::env(THREADS) -exit \
      $::env(TOP_FLOW)/repair_extract.tcl >& $log} message]} {
    error "extraction of $::env(DRV_INPUT) failed ($message), log in $log"
  }
  if {![file exists $build/drv.spef]} {
    error "extraction of $::env(DRV_INPUT) wrote no $build/drv.spef"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $build/drv.spef
  }
  report_line "routed, extracted"
  unset_case_analysis [get_ports {scan_en scan_mode}]
  report_check_types -max_slew -max_capacitance -violators -corner slow -digits 3 >> $report
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  write_db $build/8_drv.odb
  exit
}
if {$step ne "edit"} {
  error "DRV_STEP=$step: edit or report"
}

file delete $report
read_db $build/8_vt.odb
set block [ord::get_db_block]
set_placement_padding -global -left 1 -right 1
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M6
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M6-M7
foreach corner {slow fast} {
  read_spef -corner $corner $build/repair.spef
}
report_line "before, on the first route's extracted parasitics"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [state_of $inst]
}
set net_terms_before {}
foreach net [$block getNets] {
  dict set net_terms_before [$net getName] [net_terms_of $net]
}

# Clock gates: with DRV_GATE_SLEW_PS over 0, a gate whose output slew is
# over it at the slow corner takes ICGx3, as in the repair stage (150 ps
# there). rel_top5 read 148 ps at the fast corner at the GCLK of
# u_ring_bridge/_1202_ (ICGx1), whose tree feeds the ring bridge's input
# registers. 0 resizes none.
set gate_slew_limit [expr {[info exists ::env(DRV_GATE_SLEW_PS)] ? $::env(DRV_GATE_SLEW_PS) : 0}]
set resized_gates {}
foreach inst [$block getInsts] {
  if {$gate_slew_limit <= 0} break
  set master [[$inst getMaster] getName]
  if {![regexp {^ICGx1_ASAP7_75t_(.+)$} $master -> flavor]} continue
  set name [string map {\\ ""} [$inst getName]]
  set slew [get_property [get_pins $name/GCLK] slew_max]
  if {$slew > $gate_slew_limit} {
    replace_cell [get_cells $name] ICGx3_ASAP7_75t_$flavor
    lappend resized_gates [format "%s (%.0f ps)" $name $slew]
  }
}
set handle [open $report a]
puts $handle "clock gates resized to ICGx3: [llength $resized_gates] [join $resized_gates {, }]"
close $handle

# Long clock leaves (clock_leaves.tcl): a leaf with a register clock pin over
# DRV_LEAF_SLEW_PS of slew at the slow corner on the routed parasitics is
# split in two, and each half again while its sinks span more than 50 um.
# rel_top5 read 435 ps at the typical corner on u_ring_bridge/in_word[13]_reg,
# 143 ps of wire delay from its leaf buffer, which drives 10 sinks and
# 65 fF; 148 clock pins were over the typical corner's 60 ps. 0 splits none.
source $::env(TOP_FLOW)/clock_leaves.tcl
set leaf_slew_limit [expr {[info exists ::env(DRV_LEAF_SLEW_PS)] ? $::env(DRV_LEAF_SLEW_PS) : 0}]
set split_drivers {}
if {$leaf_slew_limit > 0} {
  set leaf_names {}
  foreach driver [leaf_drivers] {
    dict set leaf_names [$driver getName] $driver
  }
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $leaf_slew_limit} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $leaf_names [[$iterm getInst] getName]]} {
        dict set split_drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
}
set leaf_buffers 0
dict for {name driver} $split_drivers {
  incr leaf_buffers [split_leaf $driver 50.0 1]
}
set handle [open $report a]
puts $handle [format "clock leaves over %s ps of slew split: %d, with %d buffers added" \
  $leaf_slew_limit [dict size $split_drivers] $leaf_buffers]
close $handle

# ring_clk's root wire
set ring_root [$block findInst clkbuf_0_ring_clk]
if {$ring_root eq "NULL"} {
  error "no clkbuf_0_ring_clk: the ring_clk tree's root has another name"
}
set ring_root_pin [$ring_root findITerm A]
lassign [buffer_clock_wire [$ring_root_pin getNet] $ring_root_pin 120.0 BUFx16f_ASAP7_75t_L ring_clk_root] \
  ring_length ring_count
set handle [open $report a]
puts $handle [format "ring_clk root wire: %.1f um, %d buffers" $ring_length $ring_count]
close $handle

# Slew and capacitance, with the scan controls free so that the scan hops
# are judged as in the shift mode
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Every unchanged cell is held while the new and resized ones are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [state_of $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set intended {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set intended [$inst getName] [$inst getLocation]
  }
}
if {[catch {detailed_placement -max_displacement 50} message]} {
  puts "legalization within 50 um failed ($message), again within 200 um"
  detailed_placement -max_displacement 200
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set far 0
set farthest 0.0
dict for {name place} $intended {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  lassign [$inst getLocation] x y
  set moved [expr {(abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])) / double([$block getDbUnitsPerMicron])}]
  if {$moved > 10.0} {
    incr far
  }
  set farthest [expr {max($farthest, $moved)}]
}

# What changed
set added 0
set changed 0
set masters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    dict incr masters [[$inst getMaster] getName]
  } elseif {[dict get $before $name] ne [state_of $inst]} {
    incr changed
  }
}
set removed 0
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [state_of $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $net_terms_before $name] || [dict get $net_terms_before $name] ne [net_terms_of $net]} {
    dict set touched $name $net
  }
}
# The nets at the first route's router markers (spacing to the obstruction
# over the L's notch) are routed again too, among the kept wires.
set marker_file $reports/route_drc.rpt
if {![file exists $marker_file]} {
  error "no $marker_file: the first route's marker report is missing"
}
set handle [open $marker_file]
set marker_text [read $handle]
close $handle
set marker_nets {}
foreach {line name} [regexp -all -inline -line {net:(\S+)} $marker_text] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} {
    error "marker net $name is not in the database"
  }
  set name [$net getName]
  dict set touched $name $net
  if {$name ni $marker_nets} {
    lappend marker_nets $name
  }
}
set markers [regexp -all -line {^violation type} $marker_text]
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set handle [open $report a]
puts $handle "cells added $added ($masters), resized or moved $changed, removed $removed; cells held in place [llength $locked]"
puts $handle [format "new cells moved over 10 um by the legalization: %d of %d, farthest %.1f um" $far [dict size $intended] $farthest]
puts $handle "nets at the first route's $markers router markers, routed again: [lsort $marker_nets]"
puts $handle "nets touched [dict size $touched], wires removed $destroyed: [lsort [dict keys $touched]]"
close $handle

# Guides: a whole global route for the touched nets; every other net gets
# back the guides that its kept wires were routed in.
set kept_guides {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  if {[llength $guides]} {
    dict set kept_guides [$net getName] $guides
  }
}
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment M4-M7 $::env(ROUTE_ADJUST_UPPER)
# Pad chains are routed as signals, as in the first route (route.tcl)
set pad_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [string match *_pad_net* [$net getName]]} {
    $net setSigType SIGNAL
    lappend pad_nets $net
  }
}
global_route -allow_congestion -congestion_iterations $::env(ROUTE_ITERATIONS) \
  -congestion_report_file $reports/drv_route_congestion.rpt
foreach net $pad_nets {
  $net setSigType CLOCK
}
set restored 0
dict for {name guides} $kept_guides {
  set net [$block findNet $name]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach entry $guides {
    lassign $entry layer via_layer x0 y0 x1 y1 congested jumper term
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
  incr restored
}
# DRV_KEEP_WIRES=0 removes every wire once the guides are set, and the
# detailed router routes every net again, the untouched ones in their first
# route's guides. With the wires kept (DRV_KEEP_WIRES=1) the router's first
# pass left 10,762 markers, as many as a fresh route, and from the fourth
# pass on it stood at about 4,950 (2,442 shorts) until its twentieth
# (run r14d, first try), as r13's repair with its wires kept stood at
# about 50,000.
set keep_wires [expr {[info exists ::env(DRV_KEEP_WIRES)] && $::env(DRV_KEEP_WIRES)}]
set cleared 0
if {!$keep_wires} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
}
estimate_parasitics -global_routing
report_line "after the edits (global-route parasitics on every net)"
set handle [open $report a]
if {$keep_wires} {
  puts $handle "guides of $restored untouched nets kept from the first route; every other wire kept"
} else {
  puts $handle "guides of $restored untouched nets kept from the first route; wires of $cleared more nets removed, so every net is routed again in detail"
}
close $handle
write_db $build/8_drv_grt.odb
