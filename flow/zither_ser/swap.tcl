# zither_ser threshold swap on the routed database, after the design-rule
# stage
#
# The design-rule stage (drv.tcl) sizes its hold chains on the first route's
# parasitics and then routes every net again in detail, which moves the last
# few hold paths and signal slews once more: on r14i sign-off read hold
# -12.6 ps at the fast corner (40 endpoints under 0 in the flow's
# extraction, mostly scan hops straight from one register's QN to the next
# one's SI) and 24 slew pins over the limit at the slow corner, while the
# flow's extraction of the routed database (drv.spef) read the worst hold
# path as sign-off does. This stage mends both without touching a wire, by
# threshold flavour alone: the flavours of an ASAP7 cell have the same size
# and pin shapes (checked for each swap), so nothing is placed or routed
# again and the extraction stays valid.
# - Slew: the driver of a signal pin over its limit at the slow corner takes
#   the faster flavour (R to L, L to SL), where the hold slack at its outputs
#   stays over SWAP_HOLD_GUARD_PS at both corners.
# - Hold: a register input whose hold slack (scan controls free, the input
#   ports' delays counted from each corner's own reference pin) is under
#   SWAP_HOLD_MARGIN_PS at the fast corner or SWAP_HOLD_SLOW_MARGIN_PS at the
#   slow one gets the slower flavour (SL to L, L to R) on cells of its worst
#   path: the launching register and the cells between, the one with the
#   most setup slack first, each kept only if the setup slack at its outputs
#   (slow corner) stays over SWAP_SETUP_MARGIN_PS, no pin goes over the
#   slew limit (r14k's first swap brought 9 pins over it) and, for a
#   register, its own hold checks stay over the margin or do not get worse.
#   A partition's input pin counts as a register input, against
#   SWAP_BLOCK_HOLD_MARGIN_PS at both corners: the partition's timing view
#   reads its hold more optimistically than flat timing of both netlists
#   does (u_bank2/rec_ptr[6] on r14k: +8.3 ps in the view, in this stage and
#   in sign-off; -0.7 ps flat at u_bank2/u_intake/in_ptr[6]_reg), and r14k's
#   swap stage, which skipped these pins, slowed the partitions' clock pads
#   into three such flat misses.
# Clock gates, latches and cells on clock nets keep their cells, so the
# clock arrivals do not move. The session reads the routed database
# (8_drv.odb) with its extraction (SWAP_SPEF: drv.spef, or repair.spef where
# the design-rule stage is off), the parasitics before the SDC,
# and writes 8_swap.odb and reports/swap.rpt. SWAP=0 passes the database on.

source $::env(TOP_FLOW)/load.tcl
source $::env(TOP_FLOW)/clock_units.tcl
source $::env(TOP_FLOW)/hold_budget.tcl
read_db $build/8_drv.odb
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SWAP_SPEF)
}
read_constraints $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set reports $build/reports
set report $reports/swap.rpt
file delete $report

set db [ord::get_db]
set block [ord::get_db_block]
set enabled [expr {[info exists ::env(SWAP)] ? $::env(SWAP) : 1}]
set hold_margin [expr {[info exists ::env(SWAP_HOLD_MARGIN_PS)] ? $::env(SWAP_HOLD_MARGIN_PS) : 5.0}]
set hold_slow_margin [expr {[info exists ::env(SWAP_HOLD_SLOW_MARGIN_PS)] ? $::env(SWAP_HOLD_SLOW_MARGIN_PS) : 5.0}]
set setup_margin [expr {[info exists ::env(SWAP_SETUP_MARGIN_PS)] ? $::env(SWAP_SETUP_MARGIN_PS) : 15.0}]
set hold_guard [expr {[info exists ::env(SWAP_HOLD_GUARD_PS)] ? $::env(SWAP_HOLD_GUARD_PS) : 10.0}]
set block_margin [expr {[info exists ::env(SWAP_BLOCK_HOLD_MARGIN_PS)] ? $::env(SWAP_BLOCK_HOLD_MARGIN_PS) : 10.0}]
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
  unset_case_analysis $scan_controls
  set shift_hold [sta::worst_slack -min -corner fast]
  set shift_slow_hold [sta::worst_slack -min -corner slow]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts $handle [format "%s: setup %.1f ps, TNS %.1f ps (slow); hold %.1f ps (fast, %d endpoints), %.1f ps (slow); with scan free hold %.1f ps (fast), %.1f ps (slow); slew %d pins, capacitance %d pins (scan free)" \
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

# The next flavour of an instance's master with the same footprint
# (direction faster: R to L to SL; slower: SL to L to R), or "" with the
# reason in ::refusal
proc next_master {inst direction} {
  global db
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> cell flavor]} {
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
  set steps [expr {$direction eq "faster" ? {R L L SL} : {SL L L R}}]
  if {![dict exists $steps $flavor]} {
    set ::refusal flavour
    return ""
  }
  set next [$db findMaster ${cell}_ASAP7_75t_[dict get $steps $flavor]]
  if {$next eq "NULL"} {
    set ::refusal flavour
    return ""
  }
  if {[$next getWidth] != [$master getWidth] || [$next getHeight] != [$master getHeight]
      || [pin_shapes $next] ne [pin_shapes $master]} {
    set ::refusal shapes
    return ""
  }
  return $next
}

# Worst slack (ps) of a kind (slack_min or slack_max) at the instance's
# outputs or inputs, in the session's current state
proc pins_slack {inst property side} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND CLOCK}} continue
    if {[expr {$side eq "output" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]}]} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} continue
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set swaps {}
array set refused {flavour 0 sequential 0 clock 0 shapes 0 hold 0 setup 0 slew 0}

report_line "before, on the routed database's extraction"
if {!$enabled} {
  set handle [open $report a]
  puts $handle "threshold swap off (SWAP=0): the database is passed on as it is"
  close $handle
  write_db $build/8_swap.odb
  exit
}

# Every check below is read with the scan controls free, so that scan hops
# count as in the shift mode; the report lines read both states.
unset_case_analysis $scan_controls

# Slew: the drivers of the signal pins over their limit at the slow corner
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
array set slew_tried {}
for {set pass 0} {$pass < 3} {incr pass} {
  set swapped 0
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK"} {
      continue
    }
    foreach iterm [$db_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[info exists slew_tried([$inst getName])]} continue
      set faster [next_master $inst faster]
      if {$faster eq ""} {
        incr refused($::refusal)
        set slew_tried([$inst getName]) 1
        continue
      }
      set from [[$inst getMaster] getName]
      $inst swapMaster $faster
      set hold [pins_slack $inst slack_min output]
      if {$hold < $hold_guard} {
        $inst swapMaster [$db findMaster $from]
        incr refused(hold)
        set slew_tried([$inst getName]) 1
        continue
      }
      lappend swaps [list slew [$inst getName] $from [$faster getName]]
      incr swapped
    }
  }
  if {!$swapped} break
}
report_line "after the slew swaps"

# Hold: register inputs under the margins, with each corner's shift of the
# input ports' reference pin (hold_budget.tcl)
set session_picks {}
foreach clock {clk ring_clk} {
  set keys [array names ::clock_arrival::chosen $clock,*]
  if {[llength $keys] != 1} {
    error "the SDC's reference pin for $clock: [llength $keys] found, one expected"
  }
  dict set session_picks $clock $::clock_arrival::chosen([lindex $keys 0])
}
# Each corner's shift (ps) of its own reference pin against this session's.
# A clock buffer's swap below moves the mean arrival, and with it the pin
# that sign-off picks, so the shifts are read again after each one (r14k's
# second swap left -5.7 ps at the slow corner on scan_in[5] with them read
# once).
proc read_shifts {} {
  global session_picks
  set found {}
  foreach corner {fast slow} {
    foreach clock {clk ring_clk} {
      dict set found $corner $clock [reference_shift $clock $corner [dict get $session_picks $clock]]
    }
  }
  return $found
}
set shifts [read_shifts]
set shift_text {}
dict for {corner clocks} $shifts {
  dict for {clock shift} $clocks {
    lappend shift_text [format "%s %s %.1f ps" $clock $corner $shift]
  }
}
set handle [open $report a]
puts $handle "input delays' reference pin, each corner's own against this session's: [join $shift_text {, }]"
close $handle

# The worst hold path (at a corner) to a register input, with its slack
# (ps) corrected for the reference pin where it starts at an input port
proc worst_hold {pin corner} {
  global shifts
  set paths [sta::find_timing_paths -to $pin -path_delay min -corner $corner \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  set slack [expr {[$path slack] * 1e12}]
  set target [get_name [$path target_clk]]
  if {[[get_property $path startpoint] is_top_level_port] && [dict exists $shifts $corner $target]} {
    set slack [expr {$slack - [dict get $shifts $corner $target]}]
  }
  list $path $slack
}

# The hold margin (ps) of a register input or a partition's input pin
proc pin_margin {pin margin} {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    return $::block_margin
  }
  return $margin
}

# Register inputs and partition input pins whose hold slack is under their
# margin at a corner. The search's -slack_max is in the SDC's unit (ps
# here), while a path's slack is in seconds: given in seconds, the limit
# found only the inputs under 0.
proc hold_endpoints {corner margin} {
  set found {}
  foreach path [sta::find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max [sta::time_sta_ui [expr {(max($margin, $::block_margin) + 400.0) * 1e-12}]]] {
    set pin [$path pin]
    if {[$pin is_top_level_port]} continue
    set margin_here [pin_margin $pin $margin]
    set slack [expr {[$path slack] * 1e12}]
    set target [get_name [$path target_clk]]
    if {[[get_property $path startpoint] is_top_level_port] && [dict exists $::shifts $corner $target]} {
      set slack [expr {$slack - [dict get $::shifts $corner $target]}]
    }
    if {$slack < $margin_here} {
      lappend found [get_full_name $pin]
    }
  }
  return $found
}

# Lowest margin shortfall (ps) of a register input over both corners:
# under 0 means under a margin
proc hold_room {name} {
  global hold_margin hold_slow_margin
  set pin [get_pins $name]
  set room 1e9
  foreach corner {fast slow} margin [list $hold_margin $hold_slow_margin] {
    lassign [worst_hold $pin $corner] path slack
    if {$path ne ""} {
      set room [expr {min($room, $slack - [pin_margin $pin $margin])}]
    }
  }
  return $room
}

# The instances of a path between its start and its endpoint's register,
# the launching register included
proc path_cells {path} {
  set end_inst [[$path pin] instance]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [$pin instance]
    if {$inst eq "" || $inst eq "NULL" || [$pin is_top_level_port] || $inst eq $end_inst} continue
    set db_inst [sta::sta_to_db_inst $inst]
    if {[[$db_inst getMaster] isBlock]} continue
    if {$db_inst ni $cells} {
      lappend cells $db_inst
    }
  }
  return $cells
}

array set hold_refused {}
set unmet {}
set slew_count [sta::max_slew_violation_count]
for {set pass 0} {$pass < 3} {incr pass} {
  set endpoints [lsort -unique [concat [hold_endpoints fast $hold_margin] [hold_endpoints slow $hold_slow_margin]]]
  if {!$pass} {
    set handle [open $report a]
    puts $handle [format "hold: %d register inputs under %s ps (fast) or %s ps (slow), or partition input pins under %s ps, scan controls free" \
      [llength $endpoints] $hold_margin $hold_slow_margin $block_margin]
    close $handle
  }
  set swapped 0
  set unmet {}
  foreach name $endpoints {
    set pin [get_pins $name]
    while {[set room [hold_room $name]] < 0} {
      # the worst path at the corner that is short of its margin
      set candidates {}
      foreach corner {fast slow} {
        lassign [worst_hold $pin $corner] path slack
        if {$path eq ""} continue
        foreach inst [path_cells $path] {
          if {[info exists hold_refused([$inst getName])] || $inst in $candidates} continue
          lappend candidates $inst
        }
      }
      # most setup slack first
      set ranked {}
      foreach inst $candidates {
        lappend ranked [list $inst [pins_slack $inst slack_max output]]
      }
      set done 0
      foreach entry [lsort -real -decreasing -index 1 $ranked] {
        lassign $entry inst setup_before
        set slower [next_master $inst slower]
        if {$slower eq ""} {
          incr refused($::refusal)
          set hold_refused([$inst getName]) 1
          continue
        }
        set from [[$inst getMaster] getName]
        set sequential [regexp {^SDF} $from]
        set own_before [expr {$sequential ? [pins_slack $inst slack_min input] : 0}]
        $inst swapMaster $slower
        set setup [pins_slack $inst slack_max output]
        set own_after [expr {$sequential ? [pins_slack $inst slack_min input] : 0}]
        if {$setup < $setup_margin} {
          $inst swapMaster [$db findMaster $from]
          incr refused(setup)
          set hold_refused([$inst getName]) 1
          continue
        }
        if {$sequential && $own_after < $hold_margin && $own_after < $own_before} {
          $inst swapMaster [$db findMaster $from]
          incr refused(hold)
          set hold_refused([$inst getName]) 1
          continue
        }
        # a slower driver must not bring a pin over the slew limit
        set slew_after [sta::max_slew_violation_count]
        if {$slew_after > $slew_count} {
          $inst swapMaster [$db findMaster $from]
          incr refused(slew)
          set hold_refused([$inst getName]) 1
          continue
        }
        lappend swaps [list hold [$inst getName] $from [$slower getName] [format "%s %.1f ps short" $name [expr {-$room}]]]
        incr swapped
        set done 1
        break
      }
      if {!$done} {
        lappend unmet [format "%s (%.1f ps short)" $name [expr {-$room}]]
        break
      }
    }
  }
  if {!$swapped} break
}

# Clock buffers: a register input still under a margin after the swaps
# above (a scan hop straight from one register's QN to the next one's SI, or
# a partition's output straight into a register) has no cell left to slow
# between its registers. The clock buffers that only the launching clock
# passes then take the slower flavour, and those that only the capturing
# clock passes the faster one, one at a time: first the delay pads (cells
# named *_pad_*, one chain to each tap, which the tree stage sized to balance
# the taps), the pad nearest the tap first, then the other buffers. For an
# input port the SDC's reference pin stands for the launching register. A
# swap moves every register below its buffer, so it is kept only if the
# input gains, the functional mode's setup slack (slow corner) stays over the
# setup margin (or over its level before, where that was lower), no pin goes
# over the slew limit, and every other register input under the hold
# margins keeps half of its margin or, where it had less than that, loses
# none. r14k's first swap let a slower pad take 9 ps from an input already
# under the margin (sign-off: -5.1 ps at the slow corner), since only the
# inputs newly under it were judged.

# The cells that drive a clock pin, from the pin back to the clock port
proc clock_chain {inst} {
  set chain {}
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set net [$iterm getNet]
      break
    }
  }
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    lappend chain $driver
    set net "NULL"
    foreach name {A CLK} {
      set input [$driver findITerm $name]
      if {$input ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  return $chain
}

# A clock buffer's next flavour (faster or slower), or ""
proc pad_master {inst direction} {
  global db
  set master [$inst getMaster]
  if {![regexp {^(BUF.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> cell flavor]} {
    return ""
  }
  set steps [expr {$direction eq "faster" ? {R L L SL} : {SL L L R}}]
  if {![dict exists $steps $flavor]} {
    return ""
  }
  set next [$db findMaster ${cell}_ASAP7_75t_[dict get $steps $flavor]]
  if {$next eq "NULL" || [$next getWidth] != [$master getWidth] || [pin_shapes $next] ne [pin_shapes $master]} {
    return ""
  }
  return $next
}

proc functional_setup {} {
  set_case_analysis 0 $::scan_controls
  set setup [sta::worst_slack -max -corner slow]
  unset_case_analysis $::scan_controls
  return $setup
}

set pad_swaps {}
set pad_trials 0
set max_pad_trials [expr {[info exists ::env(SWAP_PAD_TRIALS)] ? $::env(SWAP_PAD_TRIALS) : 8}]
set still_unmet {}
if {[llength $unmet]} {
  set setup_before [functional_setup]
  set setup_floor [expr {min($setup_margin, $setup_before)}]
  # each register input under the margins, with its room (ps)
  proc under_rooms {} {
    global hold_margin hold_slow_margin
    set rooms {}
    foreach name [lsort -unique [concat [hold_endpoints fast $hold_margin] [hold_endpoints slow $hold_slow_margin]]] {
      dict set rooms $name [hold_room $name]
    }
    return $rooms
  }
  set rooms_now [under_rooms]
  set slew_count [sta::max_slew_violation_count]
  foreach entry $unmet {
    set name [lindex $entry 0]
    set pin [get_pins $name]
    set tried 0
    set tried_pads {}
    set chains_refused {}
    while {[set room [hold_room $name]] < 0 && $tried < $max_pad_trials} {
      # the start of the worst path at the corner with the least room (a
      # path object lasts only until the next path search)
      set start ""
      set worst_room 1e9
      foreach corner {fast slow} margin [list $hold_margin $hold_slow_margin] {
        set margin [pin_margin $pin $margin]
        lassign [worst_hold $pin $corner] path slack
        if {$path ne "" && $slack - $margin < $worst_room} {
          set worst_room [expr {$slack - $margin}]
          set start [get_property $path startpoint]
          set start_corner $corner
          set start_clock [get_name [$path target_clk]]
        }
      }
      if {$start eq ""} break
      # An input port's delay counts from the reference pin's clock
      # (hold_budget.tcl), whose cells then stand for the launching clock's
      if {[$start is_top_level_port]} {
        set reference [reference_pick $start_clock $start_corner]
        set launch [clock_chain [sta::sta_to_db_inst [$reference instance]]]
      } else {
        set launch [clock_chain [sta::sta_to_db_inst [$start instance]]]
      }
      set capture [clock_chain [sta::sta_to_db_inst [$pin instance]]]
      set choices {}
      foreach inst $launch {
        if {$inst ni $capture} {
          lappend choices [list $inst slower]
        }
      }
      foreach inst $capture {
        if {$inst ni $launch} {
          lappend choices [list $inst faster]
        }
      }
      # delay pads first, then the other clock buffers
      set ranked {}
      foreach choice $choices {
        lappend ranked [list {*}$choice [expr {[string match *_pad_* [[lindex $choice 0] getName]] ? 0 : 1}]]
      }
      set choices [lsort -integer -index 2 $ranked]
      set kept 0
      foreach choice $choices {
        lassign $choice inst direction
        set chain_key [list $direction [regsub {_pad_\d+$} [$inst getName] ""]]
        if {[$inst getName] in $tried_pads || $chain_key in $chains_refused} continue
        set next [pad_master $inst $direction]
        if {$next eq ""} continue
        lappend tried_pads [$inst getName]
        incr tried
        incr pad_trials
        set from [[$inst getMaster] getName]
        $inst swapMaster $next
        set shifts_before $shifts
        set shifts [read_shifts]
        set gain [expr {[hold_room $name] - $room}]
        set reason ""
        if {$gain < 0.2} {
          set reason "no gain"
        } else {
          # every other input under the margins keeps half its margin, or
          # where it had less than that before, does not lose any
          set rooms_after [under_rooms]
          set worse {}
          dict for {other after} $rooms_after {
            if {$other eq $name} continue
            set limit [expr {-$hold_margin / 2.0}]
            if {[dict exists $rooms_now $other]} {
              set limit [expr {min($limit, [dict get $rooms_now $other] - 0.05)}]
            }
            if {$after < $limit} {
              lappend worse [format "%s %.1f ps short" $other [expr {-$after}]]
            }
          }
          set setup [functional_setup]
          set slew_after [sta::max_slew_violation_count]
          if {[llength $worse]} {
            set reason "[llength $worse] other inputs under the margins lose: [join $worse {, }]"
          } elseif {$setup < $setup_floor} {
            set reason [format "setup %.1f ps" $setup]
          } elseif {$slew_after > $slew_count} {
            set reason "[expr {$slew_after - $slew_count}] more slew pins"
          }
        }
        if {$reason ne ""} {
          $inst swapMaster [$db findMaster $from]
          set shifts $shifts_before
          lappend pad_swaps [list refused [$inst getName] $from [$next getName] $name $reason]
          # the other pads of the same chain move the same registers
          if {$reason ne "no gain" && [string match *_pad_* [$inst getName]]} {
            lappend chains_refused $chain_key
          }
          continue
        }
        lappend pad_swaps [list clock [$inst getName] $from [$next getName] [format "%s %.1f ps gained" $name $gain]]
        set rooms_now $rooms_after
        set kept 1
        break
      }
      if {!$kept} break
    }
    set room [hold_room $name]
    if {$room < 0} {
      lappend still_unmet [format "%s (%.1f ps short)" $name [expr {-$room}]]
    }
  }
  set unmet $still_unmet
}

set counts {}
foreach swap $swaps {
  dict incr counts [lindex $swap 0]
}
set handle [open $report a]
puts $handle "swaps: [llength $swaps] ($counts); refused: [array get refused]"
puts $handle "clock buffer trials: $pad_trials, kept [llength [lsearch -all -index 0 $pad_swaps clock]]"
puts $handle "register inputs left under the hold margins: [llength $unmet] [join $unmet {, }]"
foreach swap [concat $swaps $pad_swaps] {
  puts $handle "  [join $swap { }]"
}
close $handle
report_line "after the swaps"
set_case_analysis 0 $scan_controls
write_db $build/8_swap.odb
