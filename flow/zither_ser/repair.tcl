# zither_ser timing repair on the routed database
#
# The detailed route leaves misses that the global route's estimates did not
# show. REPAIR_STEP=report passes the routed database (REPAIR_INPUT) on as
# 8_repair.odb and reports it on its extracted parasitics. REPAIR_STEP=repair
# reads the routed database with its extracted parasitics, buffers the
# ring_clk root wire, resizes weak clock gates, splits clock leaves whose
# routed slew is over REPAIR_LEAF_SLEW_PS (clock_leaves.tcl), pads early taps
# (REPAIR_BALANCE), repairs slew, capacitance and hold with the scan controls
# free (setup in the functional mode) and legalizes the new cells. With
# REPAIR_INCREMENTAL=1 only the touched nets lose their wires and get new
# guides, and 8_repair_grt.odb goes to the detailed router. Otherwise every
# signal wire is removed (with REPAIR_KEEP_CLOCK_WIRES=1 not those of unchanged
# clock nets) and 8_repair_placed.odb is routed again from the start
# (flow/zither_ser.mk).

source $::env(TOP_FLOW)/load.tcl
source $::env(TOP_FLOW)/clock_units.tcl
read_db $::env(REPAIR_INPUT)
set_placement_padding -global -left 1 -right 1
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M6
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M6-M7
set reports $build/reports
set block [ord::get_db_block]
set report $reports/repair_$::env(REPAIR_STEP).rpt
file delete $report

proc write_repair_line {label} {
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

proc net_terms_of {net} {
  lsort [lmap iterm [$net getITerms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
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
# (repair_extract.tcl), which writes only a SPEF.
proc extract_apart {db spef} {
  global build
  set log $build/logs/8_repair_extract.log
  file delete $spef
  if {[catch {exec openroad -no_init -no_splash -threads $::env(THREADS) -exit \
      $::env(TOP_FLOW)/repair_extract.tcl >& $log} message]} {
    error "extraction of $db failed ($message), log in $log"
  }
  if {![file exists $spef]} {
    error "extraction of $db wrote no $spef"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

set step $::env(REPAIR_STEP)
if {$step eq "report"} {
  # The routed database as it is, reported on its extracted parasitics
  write_db $build/8_repair.odb
  set ::env(REPAIR_EXTRACT_DB) $build/8_repair.odb
  set ::env(REPAIR_EXTRACT_SPEF) $build/repair.spef
  extract_apart $build/8_repair.odb $build/repair.spef
  write_repair_line "routed, extracted"
  exit
}
if {$step ne "repair"} {
  error "REPAIR_STEP=$step: report or repair"
}

# Repair on the routed database's extracted parasitics
set ::env(REPAIR_EXTRACT_DB) $::env(REPAIR_INPUT)
set ::env(REPAIR_EXTRACT_SPEF) $build/repair_before.spef
extract_apart $::env(REPAIR_INPUT) $build/repair_before.spef
lassign [write_repair_line "before repair"] setup hold slew cap
set before [snapshot]

# REPAIR_INCREMENTAL=1 routes only the nets that the repair touches, and keeps
# every other wire, the clock nets' included. A second full route moved the
# clock arrivals that the repair had been timed on: hold went from +5.0 ps
# after the repair to -50.0 ps routed (r12, try E).
set incremental [expr {[info exists ::env(REPAIR_INCREMENTAL)] && $::env(REPAIR_INCREMENTAL)}]
if {$incremental} {
  set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
  set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUST_M3)
  set_global_routing_layer_adjustment M4-M7 $::env(ROUTE_ADJUST_UPPER)
  set net_terms_before {}
  foreach net [$block getNets] {
    dict set net_terms_before [$net getName] [net_terms_of $net]
  }
  # REPAIR_FULL_GUIDES=1 leaves the incremental global route out: the touched
  # nets lose their wires and every net gets new guides from a whole global
  # route, while the detailed router keeps the wires that are left.
  set full_guides [expr {[info exists ::env(REPAIR_FULL_GUIDES)] && $::env(REPAIR_FULL_GUIDES)}]
  if {!$full_guides} {
    global_route -start_incremental
  }
}

# Clock nets and their pins before the repair (for REPAIR_KEEP_CLOCK_WIRES)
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
source $::env(TOP_FLOW)/clock_wire.tcl

set ring_root [$block findInst clkbuf_0_ring_clk]
if {$ring_root eq "NULL"} {
  error "no clkbuf_0_ring_clk: the ring_clk tree's root has another name"
}
set ring_root_pin [$ring_root findITerm A]
# CLOCK_WIRE_CLEAR_UM: the clearance of the wire's buffers from the trees'
# large clock buffers (clock_wire.tcl); 0 keeps them where the spacing puts them.
set clock_wire_clear [expr {[info exists ::env(CLOCK_WIRE_CLEAR_UM)] ? $::env(CLOCK_WIRE_CLEAR_UM) : 0}]
lassign [buffer_clock_wire [$ring_root_pin getNet] $ring_root_pin 120.0 BUFx16f_ASAP7_75t_L ring_clk_root $clock_wire_clear] \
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
# A leaf with a register clock pin over REPAIR_LEAF_SLEW_PS of slew at the slow
# corner on the routed parasitics is split in two, and each half again while
# its sinks span more than 50 um. 0 splits none.
source $::env(TOP_FLOW)/clock_leaves.tcl
set leaf_slew_limit [expr {[info exists ::env(REPAIR_LEAF_SLEW_PS)] ? $::env(REPAIR_LEAF_SLEW_PS) : 0}]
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

# Taps balanced on the extracted parasitics
# The taps were padded to each other at the tree stage on placement
# estimates, and routed they part by over 100 ps: a port register of the
# intake came 81 ps later at global route than its tree had been built for,
# behind eight pads whose hops were routed on M2 and M3 (trial t1 of r13).
# Every tap of a tree that is early against the tree's 90th percentile is
# padded up to it, and the earlier tree at its root, at the slow corner as
# at the tree stage. Late outliers are left, so that the insertion does not
# grow to meet them. REPAIR_BALANCE=0 leaves the taps as they are.
if {![info exists ::env(REPAIR_BALANCE)] || $::env(REPAIR_BALANCE)} {
  set bank_delay [bank_insertion_delay $::env(BANK_LIB_SLOW)]
  set units {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clk_(gate|tap|port_tap)_\d+$} $name]} {
      dict set units $name [dict create kind leaves buffer $inst offset 0.0]
    } elseif {[regexp {^clk_bank_(\d+)$} $name -> index]} {
      set pin [[$block findInst u_bank$index] findITerm clk]
      dict set units $name [dict create kind bank buffer $inst offset $bank_delay pin $pin]
    }
  }
  set port_registers {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(intake|desc|remap)_} [$bterm getName]]} {
      lappend port_registers {*}[port_flops [$bterm getName]]
    }
  }
  set port_registers [lsort -unique $port_registers]
  write_clock_report $reports/repair_clock_before.rpt $units $port_registers

  proc tree_of {info} {
    expr {[dict get $info kind] eq "bank" ? "bank" : "leaf"}
  }
  proc tree_percentile {means units tree fraction} {
    set values {}
    dict for {unit mean} $means {
      if {[tree_of [dict get $units $unit]] eq $tree} {
        lappend values $mean
      }
    }
    set values [lsort -real $values]
    lindex $values [expr {int(floor($fraction * ([llength $values] - 1)))}]
  }
  set pad_cell BUFx2_ASAP7_75t_$primary_flavor
  set pad_delay 19.0
  set padded 0
  for {set pass 0} {$pass < 2} {incr pass} {
    set means [unit_means $units [register_arrivals slow] slow]
    set targets [dict create leaf [tree_percentile $means $units leaf 0.9] \
      bank [tree_percentile $means $units bank 0.9]]
    set steps {}
    dict for {unit mean} $means {
      set target [dict get $targets [tree_of [dict get $units $unit]]]
      set count [expr {int(floor(($target - $mean) / $pad_delay + 0.5))}]
      if {$count < 1} continue
      pad_input [dict get $units $unit buffer] $pad_cell $count repair_${unit}_pad
      dict set steps $unit [list $mean $count]
      incr padded $count
    }
    set after [unit_means $units [register_arrivals slow] slow]
    set learned {}
    dict for {unit step} $steps {
      lassign $step before_mean count
      lappend learned [expr {([dict get $after $unit] - $before_mean) / $count}]
    }
    if {[llength $learned]} {
      set pad_delay [expr {max(5.0, [mean $learned])}]
    }
    set targets [dict create leaf [tree_percentile $after $units leaf 0.9] \
      bank [tree_percentile $after $units bank 0.9]]
    set gap [expr {[dict get $targets bank] - [dict get $targets leaf]}]
    set count [expr {int(floor(abs($gap) / $pad_delay + 0.5))}]
    set handle [open $report a]
    puts $handle [format "tap balance pass %d: leaf taps to %.1f ps, partition leaves %.1f ps, %d taps padded, pads of %.1f ps, %d root pads" \
      $pass [dict get $targets leaf] [dict get $targets bank] [dict size $steps] $pad_delay $count]
    close $handle
    if {$count >= 1} {
      set root [$block findInst [expr {$gap > 0 ? "clk_leaf_tree" : "clk_bank_tree"}]]
      pad_input $root $pad_cell $count repair_[$root getName]_pad
      incr padded $count
    } elseif {![dict size $steps]} {
      break
    }
  }
  write_clock_report $reports/repair_clock_after.rpt $units $port_registers
  set handle [open $report a]
  puts $handle "tap pads added: $padded"
  close $handle
}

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
# Hold delay cells: the intake's input ports need about 100 ps of hold delay
# each at the slow corner, and BUFx2 gives 32 ps. r13's repair put 930 BUFx2
# on those paths in one 50 x 100 um box of the intake, which already held
# 1,502 from the tree stage, up to 11 on one port; the detailed route
# stalled there at 22,000 markers. With REPAIR_HOLD_DELAY_CELLS=1 the hold
# repair may use the library's hold buffers (HBxp67, kept out of synthesis
# and every other repair by the xp pattern), of which HB4xp67 gives 75 ps at
# the slow corner in 7 sites against BUFx2's 32 ps in 5. The resizer picks
# its hold buffer by delay per area among the buffers that it may use.
set hold_delay_cells [expr {[info exists ::env(REPAIR_HOLD_DELAY_CELLS)] && $::env(REPAIR_HOLD_DELAY_CELLS)}]
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
if {$hold_delay_cells} {
  unset_dont_use $hold_cells
}
# REPAIR_HOLD_REPLACE=1 (with the hold cells allowed) first removes the tree
# stage's BUFx2 hold buffers on input-port paths, so that the hold repair
# puts hold cells there in their place. The third try on r13 added its 518
# HB4xp67 beside 1,502 such BUFx2 in the intake's pin area, which left no
# free site: the legalizer moved them 45 to 55 um away, and setup fell to
# -323.2 ps (s17). One HB4xp67 gives the delay of 2.3 BUFx2 in 7 sites
# against their 11.5.
proc hold_chain_source {inst} {
  set cur $inst
  for {set depth 0} {$depth < 50} {incr depth} {
    set input [$cur findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match hold* [$driver getName]]} {
      return ""
    }
    set cur $driver
  }
  return ""
}
set hold_replace [expr {$hold_delay_cells && [info exists ::env(REPAIR_HOLD_REPLACE)] && $::env(REPAIR_HOLD_REPLACE)}]
set replaced {}
if {$hold_replace} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name] || ![string match BUFx2_* [[$inst getMaster] getName]]
        || [$inst isDoNotTouch]} continue
    if {[hold_chain_source $inst] ne ""} {
      lappend replaced $name
    }
  }
  # remove_buffers takes instance names: with no instance, or with objects
  # (whose names it does not find), it removes every buffer of the design
  # (16,252 in a trial of the design-rule stage on r14d)
  if {[llength $replaced]} {
    remove_buffers {*}$replaced
  }
  set left 0
  foreach name $replaced {
    if {[$block findInst $name] ne "NULL"} {
      incr left
    }
  }
  set handle [open $report a]
  puts $handle "tree-stage BUFx2 hold buffers on input-port paths removed for the hold repair: [expr {[llength $replaced] - $left}] of [llength $replaced]"
  close $handle
  write_repair_line "after removing them"
}
unset_case_analysis [get_ports {scan_en scan_mode}]
if {[catch {repair_timing -hold -hold_margin 5 -setup_margin 25 -max_buffer_percent 40} message]} {
  puts "hold repair stopped: $message"
}
if {$hold_delay_cells} {
  set_dont_use $hold_cells
}
set hold_masters {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]] && ![dict exists $before [$inst getName]]} {
    dict incr hold_masters [[$inst getMaster] getName]
  }
}
set handle [open $report a]
puts $handle "hold delay cells allowed: $hold_delay_cells; hold buffers added by master: $hold_masters"
close $handle
set_case_analysis 0 [get_ports {scan_en scan_mode}]
# REPAIR_LOCK=1 holds every other cell LOCKED while the new cells are
# legalized, and places them again after. It was meant to keep the clock
# buffers and registers where the repair had timed them (in r11 the
# legalization moved 4,509 cells); on r12's routed database it moved only
# 91, but five hold buffers found no site within 50 um and the second global
# route ended with 10,206 overflow and setup at -763.3 ps, against 1,698 and
# +8.8 ps without it (repair trials of run r12, then named ECO). With the wires kept it is
# what keeps the set of nets to route small, and it is on by default.
set locked {}
set lock [expr {![info exists ::env(REPAIR_LOCK)] || $::env(REPAIR_LOCK)}]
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
set intended {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set intended [$inst getName] [$inst getLocation]
  }
}
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# How far the legalizer moved the new cells from where the repair put them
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
set handle [open $report a]
puts $handle [format "new cells moved over 10 um by the legalization: %d of %d, farthest %.1f um" $far [dict size $intended] $farthest]
close $handle
write_repair_line "after repair, on extracted and estimated parasitics"

# Where the new cells went: the three 50 x 50 um bins with the most of them
# (r13's first repair put 930 hold buffers in two neighbouring bins)
set bins {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set x0 [expr {int([ord::dbu_to_microns $x] / 50) * 50}]
  set y0 [expr {int([ord::dbu_to_microns $y] / 50) * 50}]
  dict incr bins [format "x %d-%d, y %d-%d um" $x0 [expr {$x0 + 50}] $y0 [expr {$y0 + 50}]]
}
set ranked [lsort -integer -decreasing -stride 2 -index 1 $bins]
set handle [open $report a]
puts $handle "added cells in the fullest 50 x 50 um bins: [join [lmap {key count} [lrange $ranked 0 5] {format "%s: %d" $key $count}] {; }]"
close $handle

# REPAIR_JUDGE=1 stops here, to judge a change of the repair before its route
if {[info exists ::env(REPAIR_JUDGE)] && $::env(REPAIR_JUDGE)} {
  exit
}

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

if {$incremental} {
  # Touched nets: a pin on an added, resized or moved cell, or pins changed
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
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
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  # The untouched nets keep the guides that their wires were routed in: the
  # whole global route below gives every net new guides, and these are put
  # back after it.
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
  # The first route left some overflow, which the maze router of the
  # incremental route would otherwise try to clear for 50 iterations on one
  # thread (over 50 minutes on r12's database).
  # Pad chains are routed as signals, as in the first route (route.tcl).
  set pad_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [string match *_pad_net* [$net getName]]} {
      $net setSigType SIGNAL
      lappend pad_nets $net
    }
  }
  if {$full_guides} {
    set_routing_layers -signal M2-M7 -clock M6-M7
    global_route -allow_congestion -congestion_iterations $::env(ROUTE_ITERATIONS) \
      -congestion_report_file $reports/repair_route_congestion.rpt
  } else {
    global_route -end_incremental -allow_congestion -congestion_iterations $::env(ROUTE_ITERATIONS) \
      -congestion_report_file $reports/repair_route_congestion.rpt
  }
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
  # REPAIR_KEEP_WIRES=0 removes every signal and clock wire after the global
  # route, so that the detailed router routes all nets again, the untouched
  # ones in the guides of their first route. With the wires kept, r13's
  # detailed route stood at about 50,000 markers from its second to its
  # seventh pass (repair stage of r13).
  set keep_wires [expr {![info exists ::env(REPAIR_KEEP_WIRES)] || $::env(REPAIR_KEEP_WIRES)}]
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
  write_repair_line "after the incremental global route (global-route parasitics on every net)"
  set handle [open $report a]
  puts $handle "repair: $added cells added, $changed resized or moved, $removed removed; [dict size $touched] nets touched, wires of $destroyed removed, guides of $restored untouched nets kept from the first route"
  if {$keep_wires} {
    puts $handle "every other wire kept"
  } else {
    puts $handle "wires of $cleared more nets removed: every net is routed again in detail (REPAIR_KEEP_WIRES=0)"
  }
  close $handle
  write_db $build/8_repair_grt.odb
  exit
}

# Every net is routed again from its global route. An incremental global
# route of the changed nets alone did not end in 15 minutes on r8's routed
# database, while the whole global route takes about 9 and the whole
# detailed route about 40 at 8 threads (run r9).
#
# REPAIR_KEEP_CLOCK_WIRES=1 keeps the wires of every clock net whose pins and
# cells the repair left as they were, so that the second route does not move
# the clock arrivals that the hold repair was timed on.
set keep_clock [expr {[info exists ::env(REPAIR_KEEP_CLOCK_WIRES)] && $::env(REPAIR_KEEP_CLOCK_WIRES)}]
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
write_db $build/8_repair_placed.odb
