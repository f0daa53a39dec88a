# zither_ser timing ECO on the routed database
#
# The detailed route leaves misses that the global route's estimates did not
# show. ECO_STEP=report passes the routed database (ECO_INPUT) on as
# 8_eco.odb and reports it on its extracted parasitics. ECO_STEP=repair
# reads the routed database with its extracted parasitics, buffers the
# ring_clk root wire, resizes weak clock gates, splits clock leaves whose
# routed slew is over ECO_LEAF_SLEW_PS (clock_leaves.tcl), repairs slew,
# capacitance and hold with the scan controls free (setup in the functional
# mode), legalizes the new cells, removes the signal wires (with
# ECO_KEEP_CLOCK_WIRES=1 not those of unchanged clock nets) and writes
# 8_eco_placed.odb, which the global and detailed routes then take again
# (flow/zither_ser.mk).

source $::env(TOP_FLOW)/load.tcl
read_db $::env(ECO_INPUT)
set_placement_padding -global -left 1 -right 1
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M6
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M6-M7
set reports $build/reports
set block [ord::get_db_block]
set report $reports/eco_$::env(ECO_STEP).rpt
file delete $report

proc write_eco_line {label} {
  global report
  set handle [open $report a]
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  set setup [sta::worst_slack -max -corner slow]
  set hold [sta::worst_slack -min -corner fast]
  set slow_hold [sta::worst_slack -min -corner slow]
  set hold_count [sta::endpoint_violation_count min]
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set shift_hold [sta::worst_slack -min -corner fast]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  puts $handle [format "%s: setup %.1f ps (slow), hold %.1f ps (fast, %d endpoints), %.1f ps (slow), hold with scan free %.1f ps, slew %d pins, capacitance %d pins" \
    $label $setup $hold $hold_count $slow_hold $shift_hold $slew $cap]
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
# written from an extracted session). So no session that writes a database
# extracts: the parasitics come from a session of their own
# (eco_extract.tcl), which writes only a SPEF.
proc extract_apart {db spef} {
  global build
  set log $build/logs/8_eco_extract.log
  file delete $spef
  if {[catch {exec openroad -no_init -no_splash -threads $::env(THREADS) -exit \
      $::env(TOP_FLOW)/eco_extract.tcl >& $log} message]} {
    error "extraction of $db failed ($message), log in $log"
  }
  if {![file exists $spef]} {
    error "extraction of $db wrote no $spef"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

set step $::env(ECO_STEP)
if {$step eq "report"} {
  # The routed database as it is, reported on its extracted parasitics
  write_db $build/8_eco.odb
  set ::env(ECO_EXTRACT_DB) $build/8_eco.odb
  set ::env(ECO_EXTRACT_SPEF) $build/eco.spef
  extract_apart $build/8_eco.odb $build/eco.spef
  write_eco_line "routed, extracted"
  exit
}
if {$step ne "repair"} {
  error "ECO_STEP=$step: report or repair"
}

# Repair on the routed database's extracted parasitics
set ::env(ECO_EXTRACT_DB) $::env(ECO_INPUT)
set ::env(ECO_EXTRACT_SPEF) $build/eco_before.spef
extract_apart $::env(ECO_INPUT) $build/eco_before.spef
lassign [write_eco_line "before repair"] setup hold slew cap
set before [snapshot]

# Clock nets and their pins before the repair (for ECO_KEEP_CLOCK_WIRES)
proc net_terms {net} {
  lsort [lmap iterm [$net getITerms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set clock_terms {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_terms [$net getName] [net_terms $net]
  }
}

# The ring_clk root wire
# The tree builder put ring_clk's root buffer at the centre of its sinks, in
# the horizontal arm, and the last buffer of the wire from the pin drove it
# over 530 um from the vertical arm (0.687 ns of slew at its input in run
# s9). That wire gets a buffer every 120 um along a path inside the L:
# along x first or along y first, whichever corner lies inside the die.
proc inside_die {x y} {
  set polygon [[ord::get_db_block] getDieAreaPolygon]
  set points [$polygon getPoints]
  set count [$points size]
  set in 0
  for {set i 0; set j [expr {$count - 1}]} {$i < $count} {set j $i; incr i} {
    set xi [ord::dbu_to_microns [[$points get $i] getX]]
    set yi [ord::dbu_to_microns [[$points get $i] getY]]
    set xj [ord::dbu_to_microns [[$points get $j] getX]]
    set yj [ord::dbu_to_microns [[$points get $j] getY]]
    if {($yi > $y) != ($yj > $y) && $x < ($xj - $xi) * ($y - $yi) / ($yj - $yi) + $xi} {
      set in [expr {!$in}]
    }
  }
  return $in
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc buffer_clock_wire {net load spacing cell prefix} {
  set block [ord::get_db_block]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} {
    error "clock net [$net getName] has no driving cell"
  }
  lassign [iterm_location $driver] x0 y0
  lassign [iterm_location $load] x1 y1
  if {[inside_die $x1 $y0]} {
    set corner [list $x1 $y0]
  } elseif {[inside_die $x0 $y1]} {
    set corner [list $x0 $y1]
  } else {
    error "no path inside the die from ($x0, $y0) to ($x1, $y1)"
  }
  set first [expr {abs([lindex $corner 0] - $x0) + abs([lindex $corner 1] - $y0)}]
  set length [expr {$first + abs($x1 - [lindex $corner 0]) + abs($y1 - [lindex $corner 1])}]
  set master [[ord::get_db] findMaster $cell]
  set input $net
  set count 0
  for {set along $spacing} {$along < $length - $spacing / 2.0} {set along [expr {$along + $spacing}]} {
    if {$along <= $first} {
      set fraction [expr {$first > 0 ? $along / $first : 0}]
      set x [expr {$x0 + ([lindex $corner 0] - $x0) * $fraction}]
      set y [expr {$y0 + ([lindex $corner 1] - $y0) * $fraction}]
    } else {
      set fraction [expr {($along - $first) / ($length - $first)}]
      set x [expr {[lindex $corner 0] + ($x1 - [lindex $corner 0]) * $fraction}]
      set y [expr {[lindex $corner 1] + ($y1 - [lindex $corner 1]) * $fraction}]
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$count]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set input [odb::dbNet_create $block ${prefix}_${count}_net]
    $input setSigType CLOCK
    [$inst findITerm Y] connect $input
    incr count
  }
  $load disconnect
  $load connect $input
  return [list $length $count]
}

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

# Clock gates
# An ICGx1 drove the 100 um to its tree's root in the ring bridge (353 ps of
# slew at GCLK in run s9). A gate whose output slew is over 150 ps at the
# slow corner takes ICGx3.
set resized_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^ICGx1_ASAP7_75t_(.+)$} $master -> flavor]} continue
  set name [string map {\\ ""} [$inst getName]]
  set slew [get_property [get_pins $name/GCLK] slew_max]
  if {$slew > 150.0} {
    replace_cell [get_cells $name] ICGx3_ASAP7_75t_$flavor
    lappend resized_gates [format "%s (%.0f ps)" $name $slew]
  }
}
set handle [open $report a]
puts $handle "clock gates resized to ICGx3: [llength $resized_gates] [join $resized_gates {, }]"
close $handle

# Long clock leaves (clock_leaves.tcl)
# A leaf with a register clock pin over ECO_LEAF_SLEW_PS of slew at the slow
# corner on the routed parasitics is split in two, and each half again while
# its sinks span more than 50 um. 0 splits none.
source $::env(TOP_FLOW)/clock_leaves.tcl
set leaf_slew_limit [expr {[info exists ::env(ECO_LEAF_SLEW_PS)] ? $::env(ECO_LEAF_SLEW_PS) : 0}]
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

# Slew, capacitance and hold with the scan controls free, setup in the
# functional mode. Setup is repaired to 15 ps if it is less. Hold repair
# keeps 25 ps of setup on every path that it buffers: with a hold margin of
# 15 ps and no setup margin, the first try put 3,983 hold buffers in, up to
# ten of them on one input port's path, and setup fell from +10.3 ps to
# -59.5 ps on the new global route (r10, first try), so the hold margin is
# 5 ps.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
if {[sta::worst_slack -max -corner slow] < 15.0} {
  repair_timing -setup -setup_margin 15 -max_passes 5 -skip_gate_cloning
}
unset_case_analysis [get_ports {scan_en scan_mode}]
if {[catch {repair_timing -hold -hold_margin 5 -setup_margin 25 -max_buffer_percent 40} message]} {
  puts "hold repair stopped: $message"
}
set_case_analysis 0 [get_ports {scan_en scan_mode}]
# ECO_LOCK=1 holds every other cell LOCKED while the new cells are
# legalized, and places them again after. It was meant to keep the clock
# buffers and registers where the repair had timed them (in r11 the
# legalization moved 4,509 cells); on r12's routed database it moved only
# 91, but five hold buffers found no site within 50 um and the second global
# route ended with 10,206 overflow and setup at -763.3 ps, against 1,698 and
# +8.8 ps without it (ECO trials of run r12). The default is 0.
set locked {}
set lock [expr {![info exists ::env(ECO_LOCK)] || $::env(ECO_LOCK)}]
foreach inst [$block getInsts] {
  if {!$lock} break
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set handle [open $report a]
puts $handle "cells held in place during legalization: [llength $locked]"
close $handle
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
write_eco_line "after repair, on extracted and estimated parasitics"

set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne $now} {
    incr changed
  }
}
set removed 0
dict for {name inst} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# Every net is routed again from its global route. An incremental global
# route of the changed nets alone did not end in 15 minutes on r8's routed
# database, while the whole global route takes about 9 and the whole
# detailed route about 40 at 8 threads (run r9).
#
# ECO_KEEP_CLOCK_WIRES=1 keeps the wires of every clock net whose pins and
# cells the repair left as they were, so that the second route does not move
# the clock arrivals that the hold repair was timed on.
set keep_clock [expr {[info exists ::env(ECO_KEEP_CLOCK_WIRES)] && $::env(ECO_KEEP_CLOCK_WIRES)}]
set kept 0
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {$keep_clock && [$net getSigType] eq "CLOCK" && [dict exists $clock_terms [$net getName]]
      && [dict get $clock_terms [$net getName]] eq [net_terms $net]} {
    set same 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {![dict exists $before $name] || [dict get $before $name] ne
          [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        set same 0
        break
      }
    }
    if {$same && [$net getWire] ne "NULL"} {
      incr kept
      continue
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set handle [open $report a]
puts $handle "repair: $added cells added, $changed resized or moved, $removed removed; wires of $destroyed nets removed for the new route, of $kept clock nets kept"
close $handle
write_db $build/8_eco_placed.odb
