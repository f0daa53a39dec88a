# Bank functional ECO on a copy of the routed base partition, to its global route
# The netlist edits come from eco/netlist_patch.py. New cells go into free
# sites while every other cell stays where it is, new registers take existing
# clock leaves and join the scan chains, and only the nets that the edits
# touch lose their wires and get new global routes (eco_route.tcl routes them).
source flow/common/util.tcl
source flow/common/reports.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
file delete $reports/eco.rpt
set ::clock_tree_built 1
load_stage $::env(ECO_BASE)/9_route.odb $::env(SDC_FILE)

if {![grt::have_routes]} {
  error "eco: the base database has no global routes"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Base cells and wires
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach layer {M2 M3 M4 M5} adjustment $::env(LAYER_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# ECO_FULL_GRT=1 routes every net again globally after the edits. The
# incremental global route (0) routed the new nets around the kept routes of
# the base, which fill the channels by the count macros: a 19 um two-pin net
# of the new cones got a guide down to y = 63 um and back, 16.4 fF routed,
# and setup went from +10.9 ps on placement estimates to -479.5 ps extracted
# (run e8).
set full_grt [expr {[info exists ::env(ECO_FULL_GRT)] && $::env(ECO_FULL_GRT)}]
if {!$full_grt} {
  global_route -start_incremental
}

# Netlist edits
set touched {}
set added {}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_remove {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}

proc eco_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "eco: net $name exists"
  }
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master} {
  global added
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  lappend added [odb::dbInst_create [ord::get_db_block] $cell $name]
}

proc eco_connect {name pin net_name} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $name/$pin"
  }
  touch [$iterm getNet]
  $iterm disconnect
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
}

proc eco_port {name net_name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  touch [$bterm getNet]
  $bterm disconnect
  set net [find_net $net_name]
  $bterm connect $net
  touch $net
}

set registers {}
proc eco_register {name clock} {
  global registers
  dict set registers $name $clock
}

source $build/patch.tcl
global_connect

# Input ports reach the new cells through a buffer, as the base's do: a new
# cell's pin on a net driven by an input port moves to the output of a base
# buffer that the port drives (run se10: 12 ring_in_data ports met new logic
# directly, sign-off's port_buffers item). Where the port drives no base
# buffer, the stage adds one of its own (eco_port_buf_*): in run e11 the
# repair had removed the base hold buffers of ring_in_data[0], [3] and [4],
# and their new pins met the port (se11). The port buffers are dont_touch
# during the repairs, so that no repair removes them again; buffer_port_pins
# runs once more after the last repair and reports any pin that it finds.
set port_buffers {}
proc port_nets {} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      lappend nets $net
    }
  }
  return $nets
}

proc buffer_port_pins {label} {
  global before port_buffers reports
  set block [ord::get_db_block]
  set moves 0
  set made {}
  foreach net [port_nets] {
    set pins {}
    set buffer ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master] && ([dict exists $before [$inst getName]]
          || [string match eco_port_buf_* [$inst getName]])} {
        if {$buffer eq "" || [string match BUF* $master]} {
          set buffer $inst
        }
      } elseif {![dict exists $before [$inst getName]] && [$iterm isInputSignal]} {
        lappend pins $iterm
      }
    }
    if {![llength $pins]} continue
    if {$buffer eq ""} {
      # A buffer of the stage's own, at the middle of the pins that it takes
      set name eco_port_buf_[llength $port_buffers]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
      set x 0
      set y 0
      foreach iterm $pins {
        lassign [inst_center [$iterm getInst]] px py
        incr x $px
        incr y $py
      }
      $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set output [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm Y] connect $output
      touch $output
      lappend made [$net getName]
    }
    set output [[$buffer findITerm Y] getNet]
    touch $net
    touch $output
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $output
      incr moves
    }
    if {[lsearch -exact $port_buffers $buffer] < 0} {
      lappend port_buffers $buffer
    }
  }
  set handle [open $reports/eco.rpt a]
  puts $handle "eco: $label: $moves new pins moved from an input port's net behind a buffer; buffers added for ports without one: [llength $made] $made"
  close $handle
}

proc port_buffers_dont_touch {value} {
  global port_buffers
  foreach inst $port_buffers {
    $inst setDoNotTouch $value
  }
}

# Placement of the new cells
# Each new cell starts at the mean place of the placed cells on its nets, in
# rounds, so that cells which only meet other new cells follow their cone.
proc neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend result [$other getInst]
      }
    }
  }
  return $result
}

set placed {}
foreach inst $added {
  set links($inst) [neighbours $inst]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set x 0
    set y 0
    set count 0
    foreach other $links($inst) {
      if {[$other getPlacementStatus] eq "NONE" && ![dict exists $placed $other]} {
        continue
      }
      set box [$other getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    if {$count} {
      dict set placed $inst [list [expr {$x / $count}] [expr {$y / $count}]]
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    }
  }
}
set core [$block getCoreArea]
foreach inst $added {
  if {![dict exists $placed $inst]} {
    $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
  }
  $inst setPlacementStatus PLACED
}

# Only the new cells move: every other cell is held LOCKED while the
# legalizer runs and set back to PLACED after it.
# ECO_PADDING sites are kept free on each side of every new cell. Without
# them the new cells filled the 10 x 10 um bin at x 30, y 90 um to 95% of
# its area with 222 of them (the base's fullest bin holds 87%), and the
# detailed route from a full global route stood at 484 markers after six
# passes (run e9).
# A base cell that the global-route repair gave another width
# (ECO_BASE_RESIZE=1) is not held, so that the legalizer can make room for it.
proc same_footprint {inst} {
  global before
  set original [[ord::get_db] findMaster [lindex [dict get $before [$inst getName]] 0]]
  expr {[[$inst getMaster] getWidth] == [$original getWidth]}
}

proc legalize_new {} {
  global before
  set locked {}
  set new {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]] && [same_footprint $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {![dict exists $before [$inst getName]]} {
      lappend new [string map {"\[" "\\\[" "\]" "\\\]"} [$inst getName]]
    }
  }
  set padding [expr {[info exists ::env(ECO_PADDING)] ? $::env(ECO_PADDING) : 0}]
  if {$padding > 0 && [llength $new]} {
    set_placement_padding -instances [get_cells $new] -left $padding -right $padding
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

buffer_port_pins "after the patch"
legalize_new
check_placement -verbose -report_file_name $reports/eco_check_placement.rpt

# Clocks of the new registers
# Each new register takes the nearest leaf of its own tree (the free clock,
# or the tree below its clock gate), so no clock buffer or gate is added.
# The free clock's leaves have only about 20 places left under the tree
# builder's 16 sinks, so a leaf may take two more, and a leaf that is already
# full counts 10 um farther away.
set leaf_limit 18
set leaf_full 16
set full_penalty [expr {10 * $dbu}]

proc tree_leaves {root_net} {
  set leaves {}
  set frontier [list $root_net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        incr sinks
      } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_center {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set clock_report [open $reports/eco_clock.rpt w]
dict for {name clock} $registers {
  set inst [find_inst $name]
  if {$clock eq "clk"} {
    set root [[$block findBTerm clk] getNet]
  } else {
    set root [[[find_inst $clock] findITerm GCLK] getNet]
  }
  set best ""
  foreach leaf [tree_leaves $root] {
    set fanout [expr {[llength [$leaf getITerms]] - 1}]
    if {$fanout >= $leaf_limit} {
      continue
    }
    set gap [distance [net_center $leaf] [inst_center $inst]]
    set score [expr {$gap + ($fanout >= $leaf_full ? $full_penalty : 0)}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $leaf $gap]
    }
  }
  if {$best eq ""} {
    error "eco: no clock leaf with room for $name on $clock"
  }
  set leaf [lindex $best 1]
  [$inst findITerm CLK] connect $leaf
  touch $leaf
  puts $clock_report [format "%s on %s (%.1f um away, %d sinks)" $name [$leaf getName] \
    [expr {double([lindex $best 2]) / $dbu}] [expr {[llength [$leaf getITerms]] - 1}]]
}
close $clock_report

# Scan chains
# A new register goes into the chain right after the nearest chain register
# of the same clock that does not end a chain. SDFH has only QN, so the
# chain's inversion count changes, which the scan trace follows.
set scan_report [open $reports/eco_scan.rpt w]
dict for {name clock} $registers {
  set inst [find_inst $name]
  set best ""
  foreach other [$block getInsts] {
    if {$other eq $inst || ![string match SDF* [[$other getMaster] getName]]} {
      continue
    }
    if {[dict exists $registers [$other getName]]} {
      continue
    }
    set output [[$other findITerm QN] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]]} {
      continue
    }
    set next {}
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next $iterm
      }
    }
    if {[llength $next] != 1} {
      continue
    }
    set gap [distance [inst_center $other] [inst_center $inst]]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $other [lindex $next 0]]
    }
  }
  if {$best eq ""} {
    error "eco: no chain register near $name"
  }
  lassign $best gap previous next_si
  set link [[$previous findITerm QN] getNet]
  [$inst findITerm SI] connect $link
  set enable [[$previous findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  touch $enable
  $next_si disconnect
  $next_si connect [[$inst findITerm QN] getNet]
  touch $link
  touch [[$inst findITerm QN] getNet]
  puts $scan_report [format "%s after %s, before %s (%.1f um)" $name [$previous getName] \
    [[$next_si getInst] getName] [expr {double($gap) / $dbu}]]
}
close $scan_report

# Repair of the touched logic
# Every net that the edits left alone and every base cell away from the
# touched nets is dont_touch, so the repair sizes new cells and buffers the
# touched nets, such as a base signal that the new cones load. A base cell on
# a touched net must stay free, because the resizer cannot buffer in front of
# a dont_touch load. A threshold swap of such a cell keeps its footprint and
# stays, and any other size it gets is taken back, so no base cell moves.
# Parasitics are placement estimates.
# frozen_objects: the base cells with no pin on a touched net and the
# untouched signal nets, as the touched set stands when it is called
proc frozen_objects {} {
  global block before touched
  set objects {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      continue
    }
    set free 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $touched [$net getName]]} {
        set free 1
        break
      }
    }
    if {!$free} {
      lappend objects $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]} {
      lappend objects $net
    }
  }
  return $objects
}
set frozen [frozen_objects]
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_cells $net
    foreach iterm [$net getITerms] {
      lappend clock_cells [$iterm getInst]
    }
  }
}
foreach object $frozen {
  $object setDoNotTouch 1
}
estimate_parasitics -placement
report_stage_timing $reports/eco_timing.rpt "after the netlist edits, placement estimates"

set cells_before [llength [$block getInsts]]
port_buffers_dont_touch 1
repair_design
repair_timing -setup -setup_margin 10 -skip_gate_cloning
if {[catch {repair_timing -hold -hold_margin 5 -setup_margin 5} message]} {
  puts "eco: hold repair stopped: $message"
}
set repair_cells [expr {[llength [$block getInsts]] - $cells_before}]

set restored 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  set master [$inst getMaster]
  set original [[ord::get_db] findMaster [lindex [dict get $before $name] 0]]
  if {$master eq $original} {
    continue
  }
  if {[$master getWidth] == [$original getWidth]} {
    incr swapped
  } else {
    $inst swapMaster $original
    incr restored
  }
}
puts "eco: repair added $repair_cells cells, swapped the threshold flavour of $swapped base cells and gave $restored back their size"

foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
legalize_new
foreach object $frozen {
  $object setDoNotTouch 0
}
port_buffers_dont_touch 0
report_stage_timing $reports/eco_timing.rpt "after repair, placement estimates" append

# Incremental routing
# Only the touched nets lose their wires. global_route -end_incremental
# routes them from the guides of the rest.
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
if {$full_grt} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $reports/eco_congestion.rpt
} else {
  global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file $reports/eco_congestion.rpt
}

# Nets that the sweep left without any pin go. The global router holds on to
# them until its incremental round ends, and crashes if they go earlier.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

# Setup on global-route parasitics (ECO_FULL_GRT=1): as the base's global
# route stage does, the logic is repaired again on the new routes, with the
# clock frozen, and the changed nets are routed incrementally. A base cell
# keeps its footprint as above.
if {$full_grt} {
  estimate_parasitics -global_routing
  report_stage_timing $reports/eco_timing.rpt "after global routing, before its repair" append
  # Only the clock nets and the cells on them stay frozen here: the base's
  # own paths were rerouted too and may need buffers or a threshold swap
  # (run se10: setup -23.2 ps on rst_n to u_intake/word_count[8]_reg, a
  # path of base cells only). A base cell still keeps its footprint.
  foreach object $clock_cells {
    if {![catch {$object getName}]} {
      $object setDoNotTouch 1
    }
  }
  # ECO_SETUP_MARGIN_PS: e11's repair worked to 5 ps, ended at -22.8 ps on
  # the global route once the base cells had their widths back, and read
  # -9.9 ps extracted (se11). With ECO_BASE_RESIZE=1 a base cell keeps the
  # size that this repair gives it, and the legalizer moves it and its
  # neighbours as little as it can (such cells count as moved).
  set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN_PS)] ? $::env(ECO_SETUP_MARGIN_PS) : 5}]
  set base_resize [expr {[info exists ::env(ECO_BASE_RESIZE)] && $::env(ECO_BASE_RESIZE)}]
  set cells_before [llength [$block getInsts]]
  port_buffers_dont_touch 1
  global_route -start_incremental
  # Slew and capacitance on the global route, with margins, on the touched
  # nets only (the dont_touch set taken again from the touched nets as they
  # now stand, since a load left dont_touch stops the buffering with
  # RSZ-3006): the repair on
  # placement estimates above left e13's new high-fanout nets in u_scan
  # (eco_cell_3324's input and output) at 0.336 and 0.356 ns routed at the
  # slow corner against 0.32 (se13, 87 pins).
  set drv_margin [expr {[info exists ::env(ECO_DRV_MARGIN)] ? $::env(ECO_DRV_MARGIN) : 20}]
  # The clock's sinks are free here (the clock nets and the cells that drive
  # them stay held): a held register on a touched net, such as a scan-enable
  # net, stops the buffering with RSZ-3006.
  set frozen_grt [frozen_objects]
  foreach object $clock_cells {
    if {![catch {$object getName}]} {
      $object setDoNotTouch 0
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
  foreach object $frozen_grt {
    $object setDoNotTouch 1
  }
  # A net with a held load (a clock gate's enable, say) is held too, and left
  # to the sign-off's slew check, since the buffering would stop on it.
  set held_load_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_load_nets $net
        break
      }
    }
  }
  repair_design -slew_margin $drv_margin -cap_margin $drv_margin
  foreach object [concat $frozen_grt $held_load_nets] {
    $object setDoNotTouch 0
  }
  set handle [open $reports/eco.rpt a]
  puts $handle "eco: the global-route repair_design (margins $drv_margin%) left [llength $held_load_nets] touched nets with a held load alone: [lmap net $held_load_nets {$net getName}]"
  close $handle
  foreach object $clock_cells {
    if {![catch {$object getName}]} {
      $object setDoNotTouch 1
    }
  }
  repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning
  if {[catch {repair_timing -hold -hold_margin 5 -setup_margin $setup_margin} message]} {
    puts "eco: hold repair stopped: $message"
  }
  set resized_base {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    set original [[ord::get_db] findMaster [lindex [dict get $before $name] 0]]
    if {[$inst getMaster] ne $original && [[$inst getMaster] getWidth] != [$original getWidth]} {
      if {$base_resize} {
        lappend resized_base $name
        foreach iterm [$inst getITerms] {
          touch [$iterm getNet]
        }
      } else {
        $inst swapMaster $original
      }
    }
  }
  port_buffers_dont_touch 0
  buffer_port_pins "after the global-route repair"
  legalize_new
  global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file $reports/eco_congestion_repair.rpt
  foreach object $clock_cells {
    if {![catch {$object getName}]} {
      $object setDoNotTouch 0
    }
  }
  set handle [open $reports/eco.rpt a]
  puts $handle "eco: the global-route repair added [expr {[llength [$block getInsts]] - $cells_before}] cells, to a setup margin of $setup_margin ps, and gave [llength $resized_base] base cells another width (ECO_BASE_RESIZE=$base_resize): $resized_base"
  close $handle
}

set moved 0
set removed 0
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr new_cells
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
dict for {name place} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set handle [open $reports/eco.rpt a]
puts $handle "eco: $new_cells cells added, $moved moved or resized, $removed removed"
puts $handle "eco: [dict size $registers] registers added, $repair_cells cells of them added by the repair"
puts $handle "eco: wires of $destroyed nets removed for the new route (ECO_FULL_GRT=$full_grt)"
close $handle
puts [exec cat $reports/eco.rpt]

estimate_parasitics -global_routing
report_stage_timing $reports/eco_timing.rpt "after global routing" append
write_stage 9_eco_grt
