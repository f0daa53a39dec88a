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
# - late taps (DRV_TAP_TRIM_PS): a tap whose registers arrive well after
#   the mean of clk's registers loses pads from its chain (below).
# - hold (DRV_HOLD_MARGIN_PS): register inputs under the hold margins get
#   chains of hold cells sized here (below), not by repair_timing; r13's
#   three tries with repair_timing are recorded in runs/zither_ser_route.rst.
# Only the cells that these edits add or resize move: every other cell is
# LOCKED while the new cells are legalized. The nets with a pin on a new,
# resized or moved cell, and the nets at the first route's router markers,
# get new guides from a whole global route; every other net gets back the
# guides that its first route was made in. The detailed router (droute.tcl)
# then routes every net again in those guides (DRV_KEEP_WIRES=0, the
# default), since with the other wires kept it did not converge (below).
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

# Input ports' hold budgets against each corner's own reference pin
# (hold_budget.tcl)
source $::env(TOP_FLOW)/hold_budget.tcl

# Hold need (ps) of each register input under the margin at a corner, of
# every clock or of the one named; a path from an input port is read
# against the corner's own reference pin (shifts: clock -> ps).
# Known weakness: the search's -slack_max is in the SDC's unit (ps) and is
# given here in seconds, so only the inputs under 0 ps are found, and they
# get chains sized to the margin; inputs between 0 and the margin get none
# (found in the swap stage, runs/zither_ser_route.rst). The release builds
# r14i and r14k were made so; the swap stage after this one mends what it
# leaves, and correcting the limit changes this stage's edits and route.
proc hold_needs {corner margin {clock ""} {shifts {}} {block_margin -1}} {
  global block_hold_pins
  set needs {}
  foreach path [sta::find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max [expr {($margin + 400.0) * 1e-12}]] {
    set pin [$path pin]
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set target [get_name [$path target_clk]]
    if {$clock ne "" && $target ne $clock} continue
    set slack [expr {[$path slack] * 1e12}]
    if {[[get_property $path startpoint] is_top_level_port] && [dict exists $shifts $target]} {
      set slack [expr {$slack - [dict get $shifts $target]}]
    }
    if {$slack < $margin} {
      dict set needs [get_full_name $pin] [expr {$margin - $slack}]
    }
  }
  # The search above returns no partition pins (their checks come from the
  # timing view), so those named like block_hold_pins are read one by one.
  if {$block_margin >= 0} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach pin [get_pins -quiet [$inst getName]/$block_hold_pins] {
        if {[get_property $pin direction] ne "input"} continue
        set paths [sta::find_timing_paths -to $pin -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} continue
        set path [lindex $paths 0]
        set target [get_name [$path target_clk]]
        if {$clock ne "" && $target ne $clock} continue
        set slack [expr {[$path slack] * 1e12}]
        if {$slack < $block_margin} {
          dict set needs [get_full_name $pin] [expr {$block_margin - $slack}]
        }
      }
    }
  }
  return $needs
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
# The parasitics come before the SDC, whose input delays count from the
# register clock pin nearest the mean arrival as timed when it is read
# (below, input ports' hold budgets).
foreach corner {slow fast} {
  read_spef -corner $corner $build/repair.spef
}
read_constraints $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M6
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M6-M7
report_line "before, on the first route's extracted parasitics"

# Hold settings (used below). ring_clk's inputs are judged on this timing,
# before the edits: the root wire's new buffers below get nets without
# wires in this session, which make ring_clk early here and hid the ring
# bridge's input misses (-89.7 ps at the fast corner in rel_top5) in the
# stage's first trial on r14d.
set hold_margin [expr {[info exists ::env(DRV_HOLD_MARGIN_PS)] ? $::env(DRV_HOLD_MARGIN_PS) : -1}]
# Partition inputs named like DRV_BLOCK_HOLD_PINS (scan_in* by default) get
# hold chains up to DRV_BLOCK_HOLD_MARGIN_PS at the fast corner, read on the
# partition's timing view; below 0 (the default) they get none, as other
# partition inputs, which the swap stage takes. The flat timing of r16
# against the partitions' own netlists and parasitics read the hold of the
# paths from the top's last scan registers into u_bank0's scan inputs
# 16 ps worse than the view, and failed them by 5.8 ps (the ECO revision:
# 12.7 ps).
set block_hold_margin [expr {[info exists ::env(DRV_BLOCK_HOLD_MARGIN_PS)] ? $::env(DRV_BLOCK_HOLD_MARGIN_PS) : -1}]
set block_hold_pins [expr {[info exists ::env(DRV_BLOCK_HOLD_PINS)] && $::env(DRV_BLOCK_HOLD_PINS) ne "" ? $::env(DRV_BLOCK_HOLD_PINS) : "scan_in*"}]
set hold_slow_margin [expr {[info exists ::env(DRV_HOLD_SLOW_MARGIN_PS)] ? $::env(DRV_HOLD_SLOW_MARGIN_PS) : 5}]
set hold_setup_margin [expr {[info exists ::env(DRV_HOLD_SETUP_MARGIN_PS)] ? $::env(DRV_HOLD_SETUP_MARGIN_PS) : 20}]
set ring_fast_before {}
set ring_slow_before {}
set session_picks {}
if {$hold_margin >= 0} {
  foreach clock {clk ring_clk} {
    set keys [array names ::clock_arrival::chosen $clock,*]
    if {[llength $keys] != 1} {
      error "the SDC's reference pin for $clock: [llength $keys] found, one expected"
    }
    dict set session_picks $clock $::clock_arrival::chosen([lindex $keys 0])
  }
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set shifts {}
  foreach clock {clk ring_clk} {
    dict set shifts $clock [reference_shift $clock fast [dict get $session_picks $clock]]
  }
  set ring_fast_before [hold_needs fast $hold_margin ring_clk $shifts]
  set shifts {}
  foreach clock {clk ring_clk} {
    dict set shifts $clock [reference_shift $clock slow [dict get $session_picks $clock]]
  }
  set ring_slow_before [hold_needs slow $hold_slow_margin ring_clk $shifts]
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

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
# CLOCK_WIRE_CLEAR_UM: the clearance of the wire's buffers from the trees'
# large clock buffers (clock_wire.tcl); 0 keeps them where the spacing puts them.
set clock_wire_clear [expr {[info exists ::env(CLOCK_WIRE_CLEAR_UM)] ? $::env(CLOCK_WIRE_CLEAR_UM) : 0}]
lassign [buffer_clock_wire [$ring_root_pin getNet] $ring_root_pin 120.0 BUFx16f_ASAP7_75t_L ring_clk_root $clock_wire_clear] \
  ring_length ring_count
set handle [open $report a]
puts $handle [format "ring_clk root wire: %.1f um, %d buffers" $ring_length $ring_count]
close $handle

# Late taps: with DRV_TAP_TRIM_PS over 0, a tap whose registers arrive on
# average more than that after the mean of all of clk's registers (slow
# corner, the first route's extracted parasitics) loses pads from the start
# of its chain, as many as bring its excess nearest to zero, each pad's
# delay read from the same timing. The tree stage sized the pads on the
# placement estimate; in rel_top5 tap clk_gate_30's registers arrived
# 131 ps after the mean, behind 8 pads of 26 to 58 ps routed against the
# 18.7 ps that the tree stage learned, and the same late clock made the
# port registers' spread (149.3 ps) and the worst slow-corner hold paths
# (into its port registers' scan inputs). Setting the delay of its first
# four pads to zero in a scratch timing session on rel_top5's parasitics
# gave a spread of 58.2 ps, hold -51.8 ps (slow) and setup +15.8 ps
# (runs/zither_ser_route.rst). 0 trims none.
set trim_limit [expr {[info exists ::env(DRV_TAP_TRIM_PS)] ? $::env(DRV_TAP_TRIM_PS) : 0}]
# DRV_TAP_TRIM_SKIP: taps that keep their pads however late
set trim_skip [expr {[info exists ::env(DRV_TAP_TRIM_SKIP)] ? $::env(DRV_TAP_TRIM_SKIP) : ""}]
set trimmed {}
set untrimmed {}
if {$trim_limit > 0} {
  set arrivals [register_arrivals slow]
  if {![dict size $arrivals]} {
    error "tap trim: no register arrivals of clk"
  }
  set all_mean [mean [dict values $arrivals]]
  set late_taps {}
  set tap_of_register {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^clk_(gate|tap|port_tap)_\d+$} $name]} continue
    set values {}
    foreach leaf [clock_leaves [[$inst findITerm Y] getNet]] {
      dict set tap_of_register [string range $leaf 0 end-4] $name
      if {[dict exists $arrivals $leaf]} {
        lappend values [dict get $arrivals $leaf]
      }
    }
    if {![llength $values]} continue
    set excess [expr {[mean $values] - $all_mean}]
    if {$excess > $trim_limit && $name ni $trim_skip} {
      lappend late_taps [list $inst $excess [llength $values]]
    }
  }
  # Hold cap (DRV_TAP_TRIM_HOLD=1): a trimmed tap's registers launch earlier
  # by the delay taken off, so every hold path that they launch into a
  # register of another tap loses that much. A tap then loses at most as
  # much as leaves those paths over the hold margins (15 ps fast, 5 ps slow,
  # scan controls free, the first route's extracted parasitics). In r16 the
  # trims sent 136 of the stage's 440 hold cells to u_intake's work_record
  # inputs, 99 of them within 20 um of the notch's inner corner, where the
  # route stood at about 450 markers; with the cap, clk_gate_29, _30 and _31
  # stayed whole and the chains grew to 773 cells, since the trims mend more
  # hold paths than they break. Off by default.
  set trim_hold [expr {[info exists ::env(DRV_TAP_TRIM_HOLD)] && $::env(DRV_TAP_TRIM_HOLD)}]
  set trim_caps {}
  if {$trim_hold && [llength $late_taps]} {
    set late_names [lmap entry $late_taps {[lindex $entry 0] getName}]
    unset_case_analysis [get_ports {scan_en scan_mode}]
    foreach {corner margin} {fast 15.0 slow 5.0} {
      # -slack_max is in the SDC's unit (ps), the slacks read back in seconds
      foreach path [sta::find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
          -endpoint_path_count 4 -slack_max [expr {$margin + 130.0}]] {
        set start [get_property $path startpoint]
        if {[$start is_top_level_port]} continue
        set start_reg [string map {\\ ""} [get_full_name [$start instance]]]
        if {![dict exists $tap_of_register $start_reg]} continue
        set start_tap [dict get $tap_of_register $start_reg]
        if {$start_tap ni $late_names} continue
        set end [$path pin]
        if {[$end is_top_level_port]} continue
        set end_reg [string map {\\ ""} [get_full_name [$end instance]]]
        if {[dict exists $tap_of_register $end_reg] && [dict get $tap_of_register $end_reg] eq $start_tap} continue
        set room [expr {[$path slack] * 1e12 - $margin}]
        if {![dict exists $trim_caps $start_tap] || $room < [dict get $trim_caps $start_tap]} {
          dict set trim_caps $start_tap $room
        }
      }
    }
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    # the arrivals below are read from the timing graph: search it again
    # after the case change (else they come back empty)
    sta::worst_slack -max -corner slow
  }
  foreach entry $late_taps {
    lassign $entry tap excess count
    set tap_name [$tap getName]
    set cap [expr {[dict exists $trim_caps $tap_name] ? [dict get $trim_caps $tap_name] : 1e9}]
    # The chain of pads from the tree to the tap, nearest the tree first
    set chain {}
    set current $tap
    while 1 {
      set driver [net_driver [[$current findITerm A] getNet]]
      if {$driver eq "" || ![string match ${tap_name}_pad_* [$driver getName]]} break
      set chain [linsert $chain 0 $driver]
      set current $driver
    }
    if {![llength $chain]} continue
    set previous [pin_arrival [[lindex $chain 0] getName]/A slow]
    set removed_delay 0.0
    set best_count 0
    set best_error [expr {abs($excess)}]
    set delays {}
    foreach pad $chain {
      set at [pin_arrival [$pad getName]/Y slow]
      lappend delays [expr {$at - $previous}]
      set removed_delay [expr {$removed_delay + $at - $previous}]
      set previous $at
      if {$removed_delay > $cap} break
      if {abs($excess - $removed_delay) < $best_error} {
        set best_error [expr {abs($excess - $removed_delay)}]
        set best_count [llength $delays]
      }
    }
    if {!$best_count} {
      lappend untrimmed [format "%s (%.1f ps late, hold cap %.1f ps)" $tap_name $excess $cap]
      continue
    }
    set first [lindex $chain 0]
    set tree_net [[$first findITerm A] getNet]
    set next_pin [expr {$best_count < [llength $chain] ? [[lindex $chain $best_count] findITerm A] : [$tap findITerm A]}]
    $next_pin disconnect
    $next_pin connect $tree_net
    set taken 0.0
    foreach pad [lrange $chain 0 [expr {$best_count - 1}]] delay [lrange $delays 0 [expr {$best_count - 1}]] {
      set out_net [[$pad findITerm Y] getNet]
      odb::dbInst_destroy $pad
      if {$out_net ne "NULL" && [llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
        odb::dbNet_destroy $out_net
      }
      set taken [expr {$taken + $delay}]
    }
    lappend trimmed [format "%s (%d registers, %.1f ps late, %d of %d pads off, %.1f ps%s)" \
      $tap_name $count $excess $best_count [llength $chain] $taken \
      [expr {$cap < 1e9 ? [format ", hold cap %.1f ps" $cap] : ""}]]
  }
}
set handle [open $report a]
puts $handle [format "taps over %s ps late trimmed: %d %s" $trim_limit [llength $trimmed] [join $trimmed {, }]]
puts $handle "late taps left whole by their hold cap: [llength $untrimmed] [join $untrimmed {, }]"
close $handle
if {[llength $trimmed]} {
  report_line "after the tap trim (removed pads' wires not counted)"
}

# Slew and capacitance, with the scan controls free so that the scan hops
# are judged as in the shift mode
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Hold: with DRV_HOLD_MARGIN_PS of 0 or more, every register input whose
# hold slack is under the margin at the fast corner, or under
# DRV_HOLD_SLOW_MARGIN_PS at the slow corner (scan controls free, the first
# route's extracted parasitics), gets a chain of HB4xp67 hold cells in
# front of it, as many as the larger need asks at 36 ps a cell (fast) and
# 73 ps (slow), the Liberty delay at a small load; for ring_clk's inputs the
# need is the larger of those read before and after the edits (above).
# A data input keeps its chain only as far as its setup slack (slow corner, scan_en low) stays over
# DRV_HOLD_SETUP_MARGIN_PS. The flow's extraction read hold 14.4 ps better
# at the fast corner and setup 18.6 ps better than sign-off on r14d (drv.rpt
# against rel_top5), which the margins cover. repair_timing -hold was tried
# first on this session's parasitics: the nets that it cut keep their old
# extracted parasitics and it added 2,944 cells for 331 endpoints and broke
# setup (-74.8 ps), so the chains are sized here instead. A hold cell that
# the legalization below moves more than 10 um from where it was put is
# taken out again: r13's repair broke setup by 323 ps with such cells
# (runs/zither_ser_route.rst). Below 0 (the default) hold is not repaired.
# DRV_CORNER_BLOCK_UM: a box of that size in x and y, up to the notch's
# inner corner and centred on its vertical edge, gets no new cell: its
# register inputs get no hold chain (the swap stage takes them), and the
# legalization below keeps the other new cells out of it. In r16 the stage
# put 109 of its 440 hold cells within 20 um of that corner (136 of them on
# u_intake's work_record inputs, whose hold read +20 ps or more on the first
# route's extraction before the edits), and its route stood at about 450
# markers there from its sixth pass to its tenth; the first route, without
# them, ended with 1 marker. 0 sets none.
set corner_block [expr {[info exists ::env(DRV_CORNER_BLOCK_UM)] ? $::env(DRV_CORNER_BLOCK_UM) : 0}]
set corner_box {}
if {$corner_block > 0} {
  set die [$block getDieArea]
  set points [[$block getDieAreaPolygon] getPoints]
  set notch {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set x [[$points get $i] getX]
    set y [[$points get $i] getY]
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
      lappend notch [list $x $y]
    }
  }
  if {[llength $notch] != 1} {
    error "corner box: [llength $notch] inner corners in the die outline, one expected"
  }
  lassign [lindex $notch 0] corner_x corner_y
  set size [ord::microns_to_dbu $corner_block]
  set corner_box [list [expr {$corner_x - $size}] [expr {$corner_y - $size / 2}] $corner_x [expr {$corner_y + $size / 2}]]
}
proc in_corner_box {inst} {
  global corner_box
  if {![llength $corner_box]} {
    return 0
  }
  lassign [$inst getLocation] x y
  lassign $corner_box x0 y0 x1 y1
  expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

set hold_new {}
set corner_skipped {}
if {$hold_margin >= 0} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set shift_text {}
  foreach corner {fast slow} {
    set shifts {}
    foreach clock {clk ring_clk} {
      dict set shifts $clock [reference_shift $clock $corner [dict get $session_picks $clock]]
      lappend shift_text [format "%s %s %.1f ps" $clock $corner [dict get $shifts $clock]]
    }
    set ${corner}_needs [hold_needs $corner [expr {$corner eq "fast" ? $hold_margin : $hold_slow_margin}] "" $shifts \
      [expr {$corner eq "fast" ? $block_hold_margin : ($block_hold_margin < 0 ? -1 : $hold_slow_margin)}]]
  }
  set handle [open $report a]
  puts $handle "input delays' reference pin, each corner's own against this session's: [join $shift_text {, }]"
  close $handle
  foreach {needs ring_before} [list fast_needs $ring_fast_before slow_needs $ring_slow_before] {
    dict for {name need} $ring_before {
      if {![dict exists [set $needs] $name] || [dict get [set $needs] $name] < $need} {
        dict set $needs $name $need
      }
    }
  }
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  set pins [lsort -unique [concat [dict keys $fast_needs] [dict keys $slow_needs]]]
  set plan {}
  set short_of_setup 0
  foreach name $pins {
    set fast_need [expr {[dict exists $fast_needs $name] ? [dict get $fast_needs $name] : 0.0}]
    set slow_need [expr {[dict exists $slow_needs $name] ? [dict get $slow_needs $name] : 0.0}]
    set count [expr {max(int(ceil($fast_need / 36.0)), int(ceil($slow_need / 73.0)))}]
    set pin [get_pins $name]
    set setup_paths [sta::find_timing_paths -to $pin -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1]
    if {[llength $setup_paths]} {
      set setup [expr {[[lindex $setup_paths 0] slack] * 1e12}]
      set fits [expr {max(0, int(floor(($setup - $hold_setup_margin) / 83.0)))}]
      if {$fits < $count} {
        set count $fits
        incr short_of_setup
      }
    }
    if {$count > 0} {
      dict set plan $name $count
    }
  }
  set hold_index 0
  set block_chains 0
  set block_text {}
  dict for {name count} $plan {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      # at the partition pin itself
      set location [iterm_location [sta::sta_to_db_pin $pin]]
      incr block_chains
      lappend block_text [format "%s %.1f ps, %d" $name \
        [expr {[dict exists $fast_needs $name] ? [dict get $fast_needs $name] : 0.0}] $count]
    } else {
      if {[in_corner_box $inst]} {
        lappend corner_skipped $name
        continue
      }
      lassign [$inst getLocation] x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    for {set i 0} {$i < $count} {incr i} {
      incr hold_index
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $pin -location $location \
        -buffer_name drv_hold_$hold_index -net_name drv_hold_net_$hold_index
      lappend hold_new drv_hold_$hold_index
    }
  }
  set handle [open $report a]
  puts $handle [format "hold chains (margin %s ps fast, %s ps slow, setup kept over %s ps): %d inputs under the margins (%d fast, %d slow; ring_clk's from before the edits: %d fast, %d slow), %d given chains of %d HB4xp67 cells in all, %d held short by their setup slack" \
    $hold_margin $hold_slow_margin $hold_setup_margin [llength $pins] [dict size $fast_needs] [dict size $slow_needs] \
    [dict size $ring_fast_before] [dict size $ring_slow_before] [dict size $plan] [llength $hold_new] $short_of_setup]
  puts $handle [format "partition inputs %s (margin %s ps fast): %d given chains%s" $block_hold_pins $block_hold_margin $block_chains \
    [expr {[llength $block_text] ? " (need, cells): [join $block_text {; }]" : ""}]]
  close $handle
  report_line "after the hold chains (new nets without wires)"
}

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
# DRV_HOLD_PADDING sites on each side of every new hold cell (the global
# padding of 1 otherwise), so that the chains spread over more rows
set hold_padding [expr {[info exists ::env(DRV_HOLD_PADDING)] ? $::env(DRV_HOLD_PADDING) : 1}]
if {$hold_padding != 1} {
  foreach name $hold_new {
    set_placement_padding -instances [get_cells [string map {\\ ""} $name]] -left $hold_padding -right $hold_padding
  }
}
# The corner box (DRV_CORNER_BLOCK_UM, above) is a placement blockage while
# the new cells are legalized.
set corner_blockage ""
if {[llength $corner_box]} {
  set corner_blockage [odb::dbBlockage_create $block {*}$corner_box]
}
if {[catch {detailed_placement -max_displacement 50} message]} {
  puts "legalization within 50 um failed ($message), again within 200 um"
  detailed_placement -max_displacement 200
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {$corner_blockage ne ""} {
  set in_corner 0
  set box [$corner_blockage getBBox]
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [in_corner_box $inst]} {
      incr in_corner
    }
  }
  set handle [open $report a]
  puts $handle "register inputs in the corner box left without a hold chain: [llength $corner_skipped] [lsort $corner_skipped]"
  puts $handle [format "corner blockage %.1f um: (%.3f %.3f) to (%.3f %.3f) um, new cells left in it: %d" $corner_block \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] $in_corner]
  close $handle
  odb::dbBlockage_destroy $corner_blockage
}
# Hold cells moved far from where they were timed are taken out again
set hold_far {}
foreach name $hold_new {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![dict exists $intended $name]} continue
  lassign [$inst getLocation] x y
  set place [dict get $intended $name]
  set moved [expr {(abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])) / double([$block getDbUnitsPerMicron])}]
  if {$moved > 10.0} {
    lappend hold_far $name
  }
}
# remove_buffers takes instance names: with no instance, or with objects
# (whose names it does not find), it removes every buffer of the design
# (16,252 in this stage's first trial)
if {[llength $hold_far]} {
  remove_buffers {*}$hold_far
}
if {$hold_margin >= 0} {
  set handle [open $report a]
  puts $handle "hold cells moved over 10 um by the legalization and taken out again: [llength $hold_far]"
  close $handle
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
# The notch's edge: with DRV_NOTCH_KEEPOUT_UM over 0, a routing obstruction
# of that width on M2 to M7 runs inside the L along the notch's vertical
# edge. odb puts its own obstruction on every layer over the notch, and the
# first routes left wires within spacing of it on that edge (x = 76.896 um:
# 6 of r14i's 7 markers, 3 on M2 and 3 on M4, which the router carried
# unchanged through its last 17 passes); the GDS passes DRC there, since the
# notch's obstruction is not drawn. The markers are the line ends of
# horizontal jogs to the vertical tracks nearest the edge: with the strip on
# M2 to M4 only (run r14j) the router took the M5 tracks there instead and
# left 14 markers on M4 and M6. The strip lies in the 0.54 um between the
# core and the die edge, so no cell, row or rail is under it; the M6 supply
# straps cross it, and the M5 and M7 straps stand clear of it. The notch's
# horizontal edge carries intake pins along its whole length and gets no
# strip.
set keepout [expr {[info exists ::env(DRV_NOTCH_KEEPOUT_UM)] ? $::env(DRV_NOTCH_KEEPOUT_UM) : 0}]
if {$keepout > 0} {
  set die [$block getDieArea]
  set points [[$block getDieAreaPolygon] getPoints]
  set notch {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set x [[$points get $i] getX]
    set y [[$points get $i] getY]
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
      lappend notch [list $x $y]
    }
  }
  if {[llength $notch] != 1} {
    error "notch keep-out: [llength $notch] inner corners in the die outline, one expected"
  }
  lassign [lindex $notch 0] corner_x corner_y
  set width [ord::microns_to_dbu $keepout]
  # Intake lanes 4 to 7 have their M4 pins on this edge above the corner
  # (pins.tcl): on a layer with such pins the strip starts 1 um above the
  # highest of them, on the other layers at the corner. Narrower than the pins'
  # 0.3 um, it leaves their inner half open to the router.
  set tech [ord::get_db_tech]
  set obstructions 0
  set starts {}
  foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    set start $corner_y
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] eq $layer && [$box xMax] > $corner_x - $width && [$box xMin] < $corner_x} {
            set start [expr {max($start, [$box yMax] + [ord::microns_to_dbu 1.0])}]
          }
        }
      }
    }
    set strip [list [expr {$corner_x - $width}] $start $corner_x [$die yMax]]
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lassign $strip x0 y0 x1 y1
          if {[$box getTechLayer] eq $layer && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            error "notch keep-out: pin [$bterm getName] lies in the strip on $name ($strip)"
          }
        }
      }
    }
    odb::dbObstruction_create $block $layer {*}$strip
    incr obstructions
    lappend starts [format "%s from y = %.3f um" $name [ord::dbu_to_microns $start]]
  }
  set handle [open $report a]
  puts $handle [format "notch keep-out: %d obstructions, %.3f um wide, along the vertical edge (inner corner at %.3f, %.3f um): %s" \
    $obstructions $keepout [ord::dbu_to_microns $corner_x] [ord::dbu_to_microns $corner_y] [join $starts {, }]]
  close $handle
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
# DRV_FULL_GUIDES=1 keeps the new global route's guides for every net; 0
# gives the untouched nets back their first route's guides. r16's route
# stood at 456 to 442 markers from its sixth pass to its tenth with 0, 516
# of the 520 after its fourth pass within 20 um of the notch's inner corner;
# run again with 1 it had the same 15,329 violations after its first pass,
# so the guides came out the same, and the cause lay in the edits (the tap
# trim's hold cap, above).
set full_guides [expr {[info exists ::env(DRV_FULL_GUIDES)] && $::env(DRV_FULL_GUIDES)}]
if {$full_guides} {
  set kept_guides {}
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
if {$full_guides} {
  puts $handle "guides of every net from this stage's global route (DRV_FULL_GUIDES=1); wires of $cleared nets removed, so every net is routed again in detail"
} elseif {$keep_wires} {
  puts $handle "guides of $restored untouched nets kept from the first route; every other wire kept"
} else {
  puts $handle "guides of $restored untouched nets kept from the first route; wires of $cleared more nets removed, so every net is routed again in detail"
}
close $handle
write_db $build/8_drv_grt.odb
