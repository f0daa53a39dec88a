# Floorplan and scan targets of the placed bank; exits 1 on any miss
source flow/common/platform.tcl
source flow/ser_bank/macro_plan.tcl

# Targets
# Macro roles come from the flow's own query. The west column is mirrored with
# its pins east, the east column is not, and both are listed north to south.
set target_utilization 55
set utilization_margin 2
set min_halo 1.0
set target_west {count_a count_b record_buffer}
set target_east {list_0 list_1 remap_slice}
set target_chains 4

set build build/ser_bank
set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/6_place.odb"}]
set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$build/2_floorplan.odb"}]
foreach file [list $placed_db $floorplan_db] {
  if {![file exists $file]} {
    puts "FAIL input: $file is missing"
    exit 1
  }
}
read_db $placed_db

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {name ok detail} {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Union area of boxes {x1 y1 x2 y2} in dbu, as um2
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set x [lindex $xs $i]
      set y [lindex $ys $j]
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
          set area [expr {$area + double([lindex $xs $i+1] - $x) * ([lindex $ys $j+1] - $y)}]
          break
        }
      }
    }
  }
  expr {$area / $::dbu / $::dbu}
}

set macros [bank_macros]

# Keep-outs
set keepouts {}
set halo_faults {}
dict for {role inst} $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend halo_faults "[$inst getName] has none"
    continue
  }
  set box [$inst getBBox]
  set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  if {[tcl::mathfunc::min {*}$margins] < round($min_halo * $dbu)} {
    lappend halo_faults "[$inst getName] has $margins"
  }
  set keepout [list [expr {max([$box xMin] - [$halo xMin], [$core xMin])}] \
    [expr {max([$box yMin] - [$halo yMin], [$core yMin])}] \
    [expr {min([$box xMax] + [$halo xMax], [$core xMax])}] \
    [expr {min([$box yMax] + [$halo yMax], [$core yMax])}]]
  dict set keepouts $role $keepout
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    lassign $keepout x1 y1 x2 y2
    if {[$row_box xMin] < $x2 && $x1 < [$row_box xMax] && [$row_box yMin] < $y2 && $y1 < [$row_box yMax]} {
      lappend halo_faults "row [$row getName] enters the keep-out of [$inst getName]"
      break
    }
  }
}
result keep-outs [expr {![llength $halo_faults]}] \
  [expr {[llength $halo_faults] ? [join $halo_faults {; }] : "six macros with halos of at least $min_halo um, no rows inside"}]

# Starting utilization: the synthesized cells over the core outside the keep-outs
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set cell_area 0.0
foreach inst [[[$floorplan getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set free_area [expr {$core_area - [union_area [dict values $keepouts]]}]
set utilization [expr {100 * $cell_area / $free_area}]
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
  [format "%.1f%% (%.0f um2 of cells, %.0f um2 free), target %d +-%d" $utilization $cell_area \
    $free_area $target_utilization $utilization_margin]

# Macro columns, flush with the west and east edges
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macro_faults {}
foreach column [list $target_west $target_east] orient {MY R0} side {west east} {
  set above ""
  foreach role $column {
    set inst [dict get $macros $role]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
      lappend macro_faults "$role ([$inst getName]) is [$inst getOrient], not $orient"
    }
    if {$side eq "west" && [$box xMin] != [$core xMin]} {
      lappend macro_faults "$role is [um [expr {[$box xMin] - [$core xMin]}]] um off the west edge"
    }
    if {$side eq "east" && [$core xMax] - [$box xMax] >= $site_width} {
      lappend macro_faults "$role is [um [expr {[$core xMax] - [$box xMax]}]] um off the east edge"
    }
    if {$above ne "" && [$box yMax] > [[[dict get $macros $above] getBBox] yMin]} {
      lappend macro_faults "$role is not below $above"
    }
    set above $role
  }
}
result macros [expr {![llength $macro_faults]}] \
  [expr {[llength $macro_faults] ? [join $macro_faults {; }] : "west [join $target_west {, }] (MY); east [join $target_east {, }] (R0)"}]

# Pins
set pin_faults {}
set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend pin_faults "$name is not placed"
    continue
  }
  foreach box [[lindex $bpins 0] getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer ne "M5"} {
      lappend pin_faults "$name is on $layer"
    }
    if {[$box yMin] != [$die yMin]} {
      lappend pin_faults "$name is off the south edge"
    }
    dict set signal_pins $name [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set ring_in_east -1
set ring_out_west [$die xMax]
set others_west [$die xMax]
set others_east -1
dict for {name x} $signal_pins {
  if {[string match ring_in_* $name]} {
    set ring_in_east [expr {max($ring_in_east, $x)}]
  } elseif {[string match ring_out_* $name]} {
    set ring_out_west [expr {min($ring_out_west, $x)}]
  } else {
    set others_west [expr {min($others_west, $x)}]
    set others_east [expr {max($others_east, $x)}]
  }
}
if {$ring_in_east < 0 || $ring_in_east >= $others_west} {
  lappend pin_faults "ring_in_* is not at the west end"
}
if {$ring_out_west >= [$die xMax] || $ring_out_west <= $others_east} {
  lappend pin_faults "ring_out_* is not at the east end"
}
result pins [expr {![llength $pin_faults]}] [expr {[llength $pin_faults] ? [join [lrange $pin_faults 0 9] {; }] \
  : "[dict size $signal_pins] signal pins on M5 at the south edge, ring_in_* west, ring_out_* east"}]

# Scan chains
# Each chain is followed from its scan_in port through the SI pins, looking
# through buffers and inverters, to a scan_out port.
proc single_stage {inst} {
  set inputs 0
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {$inputs == 1 && [llength $outputs] == 1 && ![[$inst getMaster] isSequential]} {
    return [lindex $outputs 0]
  }
  return ""
}

# Scan inputs and output ports reached from a net
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found port:[$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[set output [single_stage $inst]] ne ""} {
        lappend queue [$output getNet]
      }
    }
  }
  return $found
}

set scan_faults {}
set chained {}
set lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend scan_faults "chain $chain splits or stops after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
      break
    }
    set load [lindex $loads 0]
    if {[string match port:* $load]} {
      if {$load ne "port:scan_out\[$chain\]"} {
        lappend scan_faults "chain $chain ends at [string range $load 5 end]"
      }
      break
    }
    if {[dict exists $chained [$load getName]]} {
      lappend scan_faults "[$load getName] is stitched twice"
      break
    }
    dict set chained [$load getName] 1
    incr length
    set last $load
    set net [[$load findITerm QN] getNet]
  }
  lappend lengths $length
  if {$last ne "" && [string match *stage1* [$last getName]]} {
    lappend scan_faults "chain $chain ends on [$last getName], a synchronizer's first stage"
  }
}
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    incr flops
    if {![string match SDF* [$master getName]]} {
      lappend scan_faults "[$inst getName] is no scan flop"
    } elseif {![dict exists $chained [$inst getName]]} {
      lappend scan_faults "[$inst getName] is on no chain"
    }
  }
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend scan_faults "chains are unbalanced ($lengths)"
}
result scan [expr {![llength $scan_faults]}] [expr {[llength $scan_faults] ? [join [lrange $scan_faults 0 9] {; }] \
  : "$target_chains chains of [join $lengths {, }] flops cover all $flops flops, none ends on a first synchronizer stage"}]

# Routing layers
set layer_faults {}
set top_layer [$tech findLayer $max_routing_layer]
set top_level [$top_layer getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top_level} {
  lappend layer_faults "max routing layer is [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [$box getTechLayer]
      } elseif {[$box getTechVia] ne "NULL"} {
        set layer [[$box getTechVia] getTopLayer]
      } else {
        set layer [[$box getBlockVia] getTopLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend layer_faults "[$net getName] has a shape on [$layer getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend layer_faults "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
result layers [expr {![llength $layer_faults]}] [expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 9] {; }] \
  : "routing and supply shapes on M1 to $max_routing_layer, max routing layer $max_routing_layer"}]

# M5 straps across the top's M6 straps (5.4 um pitch, 1.35 um above the lower edge)
set strap_faults {}
set straps 0
set first_crossing [expr {[$die yMin] + round(1.35 * $dbu)}]
set last_crossing [expr {$first_crossing + round(5.4 * $dbu) * int(([$die yMax] - $first_crossing) / round(5.4 * $dbu))}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDX] > [$box getDY]} {
        continue
      }
      incr straps
      if {[$box yMin] > $first_crossing || [$box yMax] < $last_crossing} {
        lappend strap_faults "$name strap at x [um [$box xMin]] spans [um [$box yMin]] to [um [$box yMax]] um"
      }
    }
  }
}
result straps [expr {$straps > 0 && ![llength $strap_faults]}] [expr {[llength $strap_faults] ? [join [lrange $strap_faults 0 9] {; }] \
  : "$straps M5 straps cross every M6 strap of the top from [um $first_crossing] to [um $last_crossing] um"}]

if {$failures} {
  puts "check_floorplan: $failures of 8 checks failed"
  exit 1
}
puts "check_floorplan: all 8 checks passed"
