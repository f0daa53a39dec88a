# zither_ser placement: port registers at their pins, the top's logic in the
# hub, the strip and the channels, scan chains and design repair

source $::env(TOP_FLOW)/load.tcl
read_db $build/5_pdn.odb
set ::scan_controls_free 1
read_constraints $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set reports $build/reports
set block [ord::get_db_block]

# The register that a port bit meets first, through buffers and inverters
proc port_flops {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set nets [list [$bterm getNet]]
  set found {}
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [expr {[$bterm getIoType] eq "OUTPUT"}]
        if {$output != [$iterm isOutputSignal]} continue
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] in {D QN}} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach other [$inst getITerms] {
            if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other isOutputSignal] != $output && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Port registers are put just inside the edge at their pins and held there
# while the rest is placed. The placer's own regions cannot be used: with the
# notch it counts the whole die's blocked area into each region and diverges.
# Neighbouring registers step one row further in, four rows deep, so that
# legalization moves them little.
proc seed_port_flops {group ports} {
  global port_flop_pins
  set block [ord::get_db_block]
  set step 0
  set seeded 0
  foreach port $ports {
    set bpin [lindex [[$block findBTerm $port] getBPins] 0]
    set pin [$bpin getBBox]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set depth [expr {[ord::microns_to_dbu 0.54] + ($step % 4 + 1) * [ord::microns_to_dbu 0.27]}]
    foreach flop [port_flops $port] {
      set width [[$flop getMaster] getWidth]
      set height [[$flop getMaster] getHeight]
      if {$layer eq "M4"} {
        set location [list [expr {$x - $depth - $width}] [expr {$y - $height / 2}]]
      } elseif {[$pin yMin] == 0} {
        set location [list [expr {$x - $width / 2}] $depth]
      } else {
        set location [list [expr {$x - $width / 2}] [expr {$y - $depth - $height}]]
      }
      $flop setLocation {*}$location
      $flop setPlacementStatus FIRM
      dict lappend port_flop_pins $group [list $flop $x $y]
      incr seeded
    }
    incr step
  }
  puts "port registers $group: $seeded for [llength $ports] ports"
}

set port_flop_pins {}
seed_port_flops intake [ports_matching intake_*]
seed_port_flops descriptors [ports_matching desc_*]
seed_port_flops remap [concat [ports_matching remap_req_*] [ports_matching remap_free_*] \
  [ports_matching remap_rsp_*]]

# The top's own cells fill a small part of its free area, so the density
# target sets how tightly they gather. Repair and hold buffers later add about
# half as many cells again where the logic already is: from a target of 0.6
# the crossbars reached 78% of the rows in the strip under banks 3 and 4 (run
# x2), where the global route overflowed. The target is 0.45, and every cell
# keeps a site free on either side for its pins' wires.
set density 0.45
set_placement_padding -global -left 1 -right 1

# first placement, for the chain order
global_placement -density $density -skip_io

# Scan chains along the L
# The scan ports are at the short end. Every chain runs out along the L and
# back through the top's flops, and chain 4b+c passes through chain c of bank b
# at its pins, so that no hop crosses the notch or the whole L in one cycle:
# the functional mode times every hop, since the scan flops' SI setup arcs have
# no scan_en condition. No chain ends on a synchronizer's first stage.
# Entering each partition chain straight from its port, as the RTL joins
# them, was tried so that the partitions' scan_in pins keep the synthesised
# nets: the hop from the short end to bank 7 then missed setup by 176.8 ps at
# global route (run r9), so the top's flops stay ahead of the partitions by
# default. TOP_SCAN_PARTITION_FIRST=1 (SCAN_PARTITION_FIRST here) enters them
# from their ports again, with the top's flops after the partition from the
# far end back (scan_chains.tcl): run r15c, in the design-rule stage with a
# repeater every 90 um, met setup on that hop by 118 ps once routed, and
# sign-off's equiv and rtl checks pass with the pins so joined.
source $::env(TOP_FLOW)/outline.tcl
source $::env(TOP_FLOW)/scan_chains.tcl
set bank_master [[ord::get_db] findMaster ser_bank]
set plan [top_plan [ord::dbu_to_microns [$bank_master getWidth]] \
  [ord::dbu_to_microns [$bank_master getHeight]]]
set corner_y_dbu [ord::microns_to_dbu [lindex [dict get $plan corner] 1]]
set die_y_dbu [ord::microns_to_dbu [lindex [dict get $plan die] 1]]

# distance from the short end down the short arm and along the long arm, and
# the position across the arm
proc along_l {x y} {
  global corner_y_dbu die_y_dbu
  if {$y >= $corner_y_dbu} {
    return [list [expr {$die_y_dbu - $y}] $x]
  }
  return [list [expr {$die_y_dbu - $corner_y_dbu + $x}] $y]
}

# A bank chain holds 972 flops, so the top's four own chains take the larger
# share of the top's flops in every band to even out the chain lengths.
set core_chains {}
for {set bank 0} {$bank < 8} {incr bank} {
  for {set chain 0} {$chain < 4} {incr chain} {
    set index [expr {4 * $bank + $chain}]
    lappend core_chains [list "scan_in\[$index\]" "scan_out\[$index\]" 1 \
      [list u_bank$bank "scan_in\[$chain\]" "scan_out\[$chain\]"]]
  }
}
for {set index 32} {$index < 36} {incr index} {
  lappend core_chains [list "scan_in\[$index\]" "scan_out\[$index\]" 8 {}]
}
set partition_first [expr {[info exists ::env(SCAN_PARTITION_FIRST)] && $::env(SCAN_PARTITION_FIRST) eq "1"}]
scan_stitch_along clk $core_chains along_l 20 *stage1* $reports/scan_chains.rpt $partition_first
scan_stitch_along ring_clk {{scan_in[36] scan_out[36] 1 {}}} along_l 20 *stage1* \
  $reports/scan_chains_ring.rpt

# every scan flop on a chain
foreach inst [$block getInsts] {
  if {[scan_is_flop $inst] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan: [$inst getName] is on no chain"
  }
}

# A buffer at every port, so that repair can drive the long nets between the
# short end's scan pins and the far partitions, and sign-off finds a cell at
# each port
buffer_ports

# final placement, driven by timing
global_placement -density $density -skip_io -timing_driven

# port registers back to the legalizer
dict for {group entries} $port_flop_pins {
  foreach entry $entries {
    [lindex $entry 0] setPlacementStatus PLACED
  }
}

# Slew, capacitance, fanout and long wires. Wires that cut across the notch
# get their buffers there, where no row is, so legalization may move a cell
# up to about 200 um back into the L. A second pass mends the wires that
# those moves left too long.
# The margins allow for routed wires being longer than the placement
# estimate: QN outputs of scan flops into long top nets came out at up to
# 0.51 ns of slew at the slow corner once routed (run s8).
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement -max_displacement 200
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement -max_displacement 200

# Setup repair in the functional mode. scan_en and scan_mode were left free
# for the placer and repair_design, and are held low from here on, since
# shift runs at 10 ns.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_timing -setup
detailed_placement -max_displacement 200
global_connect
check_placement -verbose -report_file_name $reports/check_placement.rpt

# checks
require_constrained $reports/check_setup.rpt
check_macro_placement
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/power_grid_$net.rpt
}

# setup at the slow corner with placement parasitics
estimate_parasitics -placement
set handle [open $reports/place_timing.rpt w]
puts $handle [format "setup WNS %.1f ps" [sta::worst_slack -max -corner slow]]
puts $handle [format "setup TNS %.1f ps" [sta::total_negative_slack -max -corner slow]]
close $handle
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $reports/place_timing.rpt
report_design_area >> $reports/place_timing.rpt

# cells by unit and threshold flavour
set counts {}
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$inst getName]
  if {[string match TAPCELL* [$master getName]]} {
    set unit "taps and end caps"
  } elseif {[string first / $name] > 0} {
    set unit [lindex [split $name /] 0]
  } else {
    set unit top
  }
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor
  dict incr counts $unit,$flavor
  if {$unit ne "taps and end caps"} {
    dict incr counts logic,$flavor
  }
  if {$unit ni $units} {
    lappend units $unit
  }
}
set handle [open $reports/place_cells.rpt w]
puts $handle [format "%-20s %8s %8s %8s %8s %7s" unit LVT RVT SLVT total SLVT%]
foreach unit [concat [lsort $units] logic] {
  set row {}
  foreach flavor {L R SL} {
    lappend row [expr {[dict exists $counts $unit,$flavor] ? [dict get $counts $unit,$flavor] : 0}]
  }
  set total [tcl::mathop::+ {*}$row]
  puts $handle [format "%-20s %8d %8d %8d %8d %6.1f%%" $unit {*}$row $total \
    [expr {100.0 * [lindex $row 2] / max($total, 1)}]]
}
close $handle

# port registers against their pins
set handle [open $reports/place_ports.rpt w]
puts $handle [format "%-12s %9s %18s %18s" group registers "mean to pin um" "furthest um"]
dict for {group entries} $port_flop_pins {
  set total 0.0
  set furthest 0.0
  foreach entry $entries {
    lassign $entry flop x y
    set box [$flop getBBox]
    set distance [ord::dbu_to_microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) \
      + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
    set total [expr {$total + $distance}]
    set furthest [expr {max($furthest, $distance)}]
  }
  puts $handle [format "%-12s %9d %18.1f %18.1f" $group [llength $entries] \
    [expr {$total / [llength $entries]}] $furthest]
}
close $handle

write_db $build/6_place.odb
