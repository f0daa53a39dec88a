# Scan chains of the top, stitched along the L

# Chains that run out along a path and back, for the top's L. Each flop gets a
# distance along the path from the scan ports and a lateral position across
# it, from the procedure named by position (x y in DBU to {distance lateral}).
# The path is cut into bands of band_width um. In each band the flops are
# shared among the chains that reach that far, in proportion to their weights,
# and each chain keeps its own lateral lane, so every hop stays short: a chain
# takes the lower half of its lane on the way out and the upper half on the
# way back. A chain may pass through a partition's chain on the way, given as
# {instance in_pin out_pin}, and then reaches exactly as far as that pin.
# With partition_first at 1, a chain that passes through a partition enters
# it straight from its scan_in port, as the RTL joins them, and then takes
# its share of the top's flops from the far end back to the short end, band
# by band, turning at each band; its port hop is one long net, which the
# later repairs buffer.
# Chains: a list of {scan_in scan_out weight through}.
proc scan_stitch_along {clock chains position band_width avoid_end report {partition_first 0}} {
  set block [ord::get_db_block]
  set band_dbu [ord::microns_to_dbu $band_width]

  # flops of the clock, with their place along the path
  set flops {}
  set reach 0
  foreach inst [$block getInsts] {
    if {![scan_is_flop $inst] || [scan_clock_root [$inst findITerm CLK]] ne $clock} {
      continue
    }
    lassign [$position {*}[scan_center $inst]] distance lateral
    lappend flops [list $inst $distance $lateral]
    set reach [expr {max($reach, $distance)}]
  }
  if {![llength $flops]} {
    error "scan: no flops on clock $clock"
  }

  # how far each chain reaches
  set limits {}
  foreach chain $chains {
    set through [lindex $chain 3]
    if {[llength $through]} {
      lassign $through name in_pin out_pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "scan: no instance $name"
      }
      set box [[$inst findITerm $in_pin] getBBox]
      lassign [$position [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]] distance lateral
      lappend limits $distance
    } else {
      # past the middle of the band that holds the furthest flop
      lappend limits [expr {$reach + $band_dbu}]
    }
  }

  # bands, each shared among the chains that reach it
  set bands {}
  foreach entry $flops {
    dict lappend bands [expr {[lindex $entry 1] / $band_dbu}] $entry
  }
  set outward {}
  set inward {}
  set lanes {}
  foreach band [lsort -integer [dict keys $bands]] {
    set members [lsort -integer -index 2 [dict get $bands $band]]
    set middle [expr {($band + 0.5) * $band_dbu}]
    set sharing {}
    set total_weight 0
    for {set index 0} {$index < [llength $chains]} {incr index} {
      if {[lindex $limits $index] >= $middle} {
        lappend sharing $index
        set total_weight [expr {$total_weight + [lindex $chains $index 2]}]
      }
    }
    if {![llength $sharing]} {
      error "scan: no chain reaches band $band"
    }

    # largest remainder shares
    set count [llength $members]
    set shares {}
    set given 0
    set remainders {}
    foreach index $sharing {
      set exact [expr {double($count) * [lindex $chains $index 2] / $total_weight}]
      dict set shares $index [expr {int($exact)}]
      incr given [expr {int($exact)}]
      lappend remainders [list $index [expr {$exact - int($exact)}]]
    }
    foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$count - $given - 1}]] {
      dict incr shares [lindex $entry 0]
    }

    set start 0
    foreach index $sharing {
      set lane [lrange $members $start [expr {$start + [dict get $shares $index] - 1}]]
      incr start [dict get $shares $index]
      dict lappend lanes $index [lmap entry $lane {lindex $entry 0}]
      set half [expr {([llength $lane] + 1) / 2}]
      foreach entry [lrange $lane 0 [expr {$half - 1}]] {
        dict lappend outward $index [lindex $entry 0]
      }
      foreach entry [lreverse [lrange $lane $half end]] {
        dict lappend inward $index [lindex $entry 0]
      }
    }
  }

  # stitch
  set handle [open $report w]
  puts $handle [format "%-14s %-14s %-24s %6s %8s  %s" in out through flops "hop um" "last flop"]
  set stitched 0
  for {set index 0} {$index < [llength $chains]} {incr index} {
    lassign [lindex $chains $index] input output weight through
    set out_flops [expr {[dict exists $outward $index] ? [dict get $outward $index] : {}}]
    set in_flops [expr {[dict exists $inward $index] ? [lreverse [dict get $inward $index]] : {}}]
    if {$partition_first && [llength $through]} {
      # the partition first, then every flop of the chain from the far band
      # back, across each band's lane in turn
      set out_flops {}
      set in_flops {}
      set turn 0
      foreach lane [lreverse [expr {[dict exists $lanes $index] ? [dict get $lanes $index] : {}}]] {
        set in_flops [concat $in_flops [expr {$turn ? [lreverse $lane] : $lane}]]
        set turn [expr {!$turn}]
      }
    }
    if {![llength $through] && [llength $in_flops] == 0 && [llength $out_flops] == 0} {
      error "scan: chain $input has no flops"
    }

    # no chain ends on a flop that matches avoid_end
    set order [concat $out_flops $in_flops]
    if {[llength $in_flops] || ![llength $through]} {
      set last [expr {[llength $order] - 1}]
      while {$last > 0 && [string match $avoid_end [[lindex $order $last] getName]]} {
        incr last -1
      }
      if {[string match $avoid_end [[lindex $order $last] getName]]} {
        error "scan: every flop of chain $input matches $avoid_end"
      }
      set kept [lindex $order $last]
      set order [concat [lrange $order 0 $last-1] [lrange $order $last+1 end] [list $kept]]
      set out_flops [lrange $order 0 [expr {[llength $out_flops] - 1}]]
      set in_flops [lrange $order [llength $out_flops] end]
    }

    set previous [[$block findBTerm $input] getNet]
    set longest 0
    set last_point [scan_port_center $input]
    foreach inst $out_flops {
      set previous [scan_link $inst $previous]
      set longest [expr {max($longest, [scan_distance $last_point [scan_center $inst]])}]
      set last_point [scan_center $inst]
    }
    set through_name ""
    if {[llength $through]} {
      lassign $through name in_pin out_pin
      set inst [$block findInst $name]
      set pin [$inst findITerm $in_pin]
      set old [$pin getNet]
      $pin disconnect
      $pin connect $previous
      scan_remove_idle_driver $old
      set box [$pin getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      set longest [expr {max($longest, [scan_distance $last_point $point])}]
      set pin [$inst findITerm $out_pin]
      set previous [$pin getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block ${name}_${out_pin}_scan]
        $pin connect $previous
      }
      set box [$pin getBBox]
      set last_point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      set through_name "$name/$in_pin"
    }
    foreach inst $in_flops {
      set previous [scan_link $inst $previous]
      set longest [expr {max($longest, [scan_distance $last_point [scan_center $inst]])}]
      set last_point [scan_center $inst]
    }
    set longest [expr {max($longest, [scan_distance $last_point [scan_port_center $output]])}]

    set port [$block findBTerm $output]
    set tied [$port getNet]
    if {$tied ne $previous} {
      $port disconnect
      $port connect $previous
      scan_remove_idle_driver $tied
    }
    set flop_count [expr {[llength $out_flops] + [llength $in_flops]}]
    set last_name [expr {$flop_count ? [[lindex [concat $out_flops $in_flops] end] getName] : $through_name}]
    puts $handle [format "%-14s %-14s %-24s %6d %8.1f  %s" $input $output $through_name $flop_count \
      [ord::dbu_to_microns $longest] $last_name]
    incr stitched $flop_count
  }
  close $handle
  if {$stitched != [llength $flops]} {
    error "scan: $stitched of [llength $flops] flops on $clock stitched"
  }
  puts "scan: $stitched flops of $clock in [llength $chains] chains along the path"
}

proc scan_link {inst previous} {
  [$inst findITerm SI] connect $previous
  set data_out [$inst findITerm QN]
  set net [$data_out getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $data_out connect $net
  }
  return $net
}

proc scan_port_center {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}
