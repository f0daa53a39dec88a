# zither_ser threshold swap on the routed database
#
# The last setup misses and the signal slew over the limit are repaired by
# giving cells a faster threshold flavour of the same cell (RVT to LVT, LVT to
# SLVT). The flavours of an ASAP7 cell have the same size and the same pin
# shapes (checked for each swap), so every wire stays valid and nothing is
# placed or routed again: the stage reads the repair stage's database
# (8_repair.odb) with the parasitics extracted from it (repair.spef) and
# writes 8_vt.odb, which the finish stage fills and extracts.
#
# A faster cell also shortens the paths that hold checks. A cell is swapped
# only where the hold slack at its output, with the scan controls free and at
# both corners, is at least VT_HOLD_GUARD_PS, and a scan register only where
# its own hold checks stay above the guard or do not get worse. Clock gates,
# latches and cells on clock nets keep their cells, so the clock arrivals do
# not move, except by the flavours' clock-pin capacitance (SDFHx1: 0.448 fF
# RVT, 0.462 LVT, 0.476 SLVT at the slow corner).
# Slew: the drivers of the signal pins over their limit at the slow corner.
# Setup: the cells on the paths of the functional mode whose slack at the slow
# corner is under VT_SETUP_MARGIN_PS, which allows for the difference between
# this session's parasitics and sign-off's. VT=0 passes the database on as it
# is. The figures before and after go to reports/vt.rpt.

source $::env(TOP_FLOW)/load.tcl
read_db $build/8_repair.odb
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set reports $build/reports
set report $reports/vt.rpt
file delete $report
foreach corner {slow fast} {
  read_spef -corner $corner $build/repair.spef
}

set db [ord::get_db]
set block [ord::get_db_block]
set enabled [expr {[info exists ::env(VT)] ? $::env(VT) : 1}]
set setup_margin [expr {[info exists ::env(VT_SETUP_MARGIN_PS)] ? $::env(VT_SETUP_MARGIN_PS) : 30.0}]
set hold_guard [expr {[info exists ::env(VT_HOLD_GUARD_PS)] ? $::env(VT_HOLD_GUARD_PS) : 20.0}]
set scan_controls [get_ports {scan_en scan_mode}]

proc report_line {label} {
  global report scan_controls
  set handle [open $report a]
  set_case_analysis 0 $scan_controls
  set setup [sta::worst_slack -max -corner slow]
  set tns [sta::total_negative_slack -max -corner slow]
  set hold [sta::worst_slack -min -corner fast]
  set slow_hold [sta::worst_slack -min -corner slow]
  set hold_count [sta::endpoint_violation_count min]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  unset_case_analysis $scan_controls
  set shift_hold [sta::worst_slack -min -corner fast]
  set shift_slow_hold [sta::worst_slack -min -corner slow]
  puts $handle [format "%s: setup %.1f ps, TNS %.1f ps (slow); hold %.1f ps (fast, %d endpoints), %.1f ps (slow); with scan free %.1f ps (fast), %.1f ps (slow); slew %d pins, capacitance %d pins" \
    $label $setup $tns $hold $hold_count $slow_hold $shift_hold $shift_slow_hold $slew $cap]
  close $handle
}

# Pin shapes of a master, as a sorted list of pin name, layer and box
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# The faster flavour of an instance's master with the same footprint, or ""
# with the reason in ::refusal
proc faster_master {inst} {
  global db
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> cell flavor]} {
    set ::refusal flavour
    return ""
  }
  if {[regexp {^(DFF|ICG|DHL|DLL|TAPCELL|FILLER|DECAP)} $cell]} {
    set ::refusal sequential
    return ""
  }
  # a scan register's own clock pin excepted
  set sequential [regexp {^SDF} $cell]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$sequential && [[$iterm getMTerm] getName] eq "CLK"} continue
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set ::refusal clock
      return ""
    }
  }
  set faster [$db findMaster ${cell}_ASAP7_75t_[dict get {R L L SL} $flavor]]
  if {$faster eq "NULL"} {
    set ::refusal flavour
    return ""
  }
  if {[$faster getWidth] != [$master getWidth] || [$faster getHeight] != [$master getHeight]
      || [pin_shapes $faster] ne [pin_shapes $master]} {
    set ::refusal shapes
    return ""
  }
  return $faster
}

# Worst hold slack (ps, the SDC's unit) at the instance's outputs (or its
# inputs), at both corners, with the scan controls free (the session's state
# outside the setup loop)
proc output_hold {inst {side output}} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND CLOCK}} continue
    if {[expr {$side eq "output" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]}]} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set swaps {}
array set refused {flavour 0 sequential 0 clock 0 shapes 0 hold 0}
array set guarded {}

# Swap an instance if it may; returns 1 if swapped
proc try_swap {inst reason} {
  global swaps hold_guard guarded
  set name [$inst getName]
  if {[info exists guarded($name)]} {
    return 0
  }
  set faster [faster_master $inst]
  if {$faster eq ""} {
    incr ::refused($::refusal)
    set guarded($name) 1
    return 0
  }
  set hold [output_hold $inst]
  if {$hold < $hold_guard} {
    incr ::refused(hold)
    set guarded($name) 1
    return 0
  }
  set from [[$inst getMaster] getName]
  # A scan register's own hold checks (D, SI, SE) take the new flavour's
  # hold times: it keeps its old cell where they fall under the guard and
  # below their old slack.
  set sequential [regexp {^SDF} $from]
  if {$sequential} {
    set before [output_hold $inst input]
  }
  $inst swapMaster $faster
  if {$sequential} {
    set after [output_hold $inst input]
    if {$after < $hold_guard && $after < $before} {
      $inst swapMaster [[ord::get_db] findMaster $from]
      incr ::refused(hold)
      set guarded($name) 1
      return 0
    }
  }
  lappend swaps [list $reason $name $from [$faster getName] [format %.1f $hold]]
  return 1
}

report_line "before the threshold swap, extracted"
if {!$enabled} {
  set handle [open $report a]
  puts $handle "threshold swap off (VT=0): the database is passed on as it is"
  close $handle
  write_db $build/8_vt.odb
  exit
}

# Slew: the drivers of the pins over their limit at the slow corner
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner slow
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

for {set pass 0} {$pass < 3} {incr pass} {
  set swapped 0
  foreach name [slew_violators] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        incr swapped [try_swap [$driver getInst] slew]
      }
    }
  }
  if {$swapped == 0} {
    break
  }
}
report_line "after the swap for slew"

# What the slew pins that are left hang on: their drivers' masters
set left {}
foreach name [slew_violators] {
  set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
  set net [$iterm getNet]
  set driver "none"
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [[[$candidate getInst] getMaster] getName]
    }
  }
  if {$driver eq "none" && [llength [$net getBTerms]] > 0} {
    set driver "input port"
  }
  if {[$net getSigType] eq "CLOCK"} {
    set driver "clock net, $driver"
  }
  dict incr left $driver
}
set handle [open $report a]
puts $handle "slew pins left at the slow corner, by the master of their net's driver:"
foreach {driver count} [lsort -stride 2 -index 1 -integer -decreasing $left] {
  puts $handle "  $count $driver"
}
close $handle

# Setup in the functional mode: every path under the margin, worst first
set setup_rounds 0
for {set round 0} {$round < 40} {incr round} {
  set_case_analysis 0 $scan_controls
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 500 \
    -endpoint_path_count 1 -slack_max $setup_margin]
  set candidates {}
  foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      lappend candidates [$iterm getInst]
    }
  }
  unset_case_analysis $scan_controls
  set setup_rounds [expr {$round + 1}]
  set swapped 0
  foreach inst [lsort -unique $candidates] {
    incr swapped [try_swap $inst setup]
  }
  if {[llength $ends] == 0 || $swapped == 0} {
    break
  }
}
report_line "after the swap for setup"

set handle [open $report a]
set counts {}
foreach swap $swaps {
  dict incr counts [lindex $swap 0]
}
set cells [llength [lsort -unique [lmap swap $swaps {lindex $swap 1}]]]
puts $handle [format "threshold swap: %d swaps (%s) on %d cells in %d setup rounds, margin %.1f ps; refused: %d for a hold slack under %.1f ps, %d clock gates or latches, %d on clock nets, %d already SLVT or without a faster flavour, %d for other pin shapes" \
  [llength $swaps] $counts $cells $setup_rounds $setup_margin $refused(hold) $hold_guard \
  $refused(sequential) $refused(clock) $refused(flavour) $refused(shapes)]
puts $handle "reason instance from to hold-slack-before-ps"
foreach swap $swaps {
  puts $handle "  [join $swap { }]"
}
close $handle
write_db $build/8_vt.odb
