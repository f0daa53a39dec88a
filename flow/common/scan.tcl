# Scan flop swap and chain stitching by odb, for the partition and the top

proc scan_master_for {master} {
  global scan_swap
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> base suffix]} {
    return NULL
  }
  if {![dict exists $scan_swap $base]} {
    return NULL
  }
  return [[ord::get_db] findMaster [dict get $scan_swap $base]_$suffix]
}

proc scan_is_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

# Clock gates whose enable logic synthesis folded to a constant high
# OpenSTA passes no clock edge through such a gate, so its registers would go
# untimed. Their loads move to the gate's clock and the gate goes.
proc remove_open_clock_gates {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set enable [[$inst findITerm ENA] getNet]
    set tied ""
    foreach iterm [$enable getITerms] {
      if {[$iterm isOutputSignal]} {
        set tied [[[$iterm getInst] getMaster] getName]
      }
    }
    if {[string match TIELO* $tied]} {
      error "scan: clock gate [$inst getName] is never enabled"
    }
    if {![string match TIEHI* $tied]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    set gated [[$inst findITerm GCLK] getNet]
    foreach iterm [$gated getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $clock
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $gated
    scan_remove_idle_driver $enable
    incr removed
  }
  puts "scan: $removed clock gates with a constant enable removed"
}

# Plain flops become scan flops of the same drive, and every clock gate takes
# the scan enable as its test enable.
proc scan_swap {enable_port} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set gates 0
  remove_open_clock_gates
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set test [$inst findITerm SE]
      set tie [$test getNet]
      $test disconnect
      $test connect $enable
      scan_remove_idle_driver $tie
      incr gates
      continue
    }
    set scan_master [scan_master_for $master]
    if {$scan_master eq "NULL"} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  set remaining [llength [lsearch -all -inline -glob [scan_master_names] DFF*]]
  if {$remaining} {
    error "scan: $remaining flops have no scan form"
  }
  puts "scan: $swapped flops swapped, $gates clock gates on $enable_port"
}

proc scan_master_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend names [[$inst getMaster] getName]
  }
  return $names
}

# A tie cell left without loads goes, and its net with it.
proc scan_remove_idle_driver {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} {
    return
  }
  foreach inst $drivers {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# The port that a clock pin traces back to, through buffers, inverters and clock gates
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Chain order within a stripe of the die: north along its west half and back
# south along its east half, so both ends of a chain lie near the south edge,
# where the scan ports are.
proc scan_order_stripe {flops} {
  set placed {}
  foreach inst $flops {
    lappend placed [list $inst {*}[scan_center $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {([llength $placed] + 1) / 2}]
  set west [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
  set order {}
  foreach entry [concat $west $east] {
    lappend order [lindex $entry 0]
  }
  return $order
}

# Chains: a list of {clock_port scan_in_ports scan_out_ports}. The flops of one
# clock are cut into as many stripes as it has chains, west to east, with equal
# counts. A chain never ends on a flop whose name matches avoid_end, such as a
# synchronizer's first stage, because its output would then leave the block.
proc scan_stitch {chains avoid_end report} {
  set block [ord::get_db_block]
  set by_clock {}
  foreach inst [$block getInsts] {
    if {[scan_is_flop $inst]} {
      dict lappend by_clock [scan_clock_root [$inst findITerm CLK]] $inst
    }
  }
  set handle [open $report w]
  puts $handle [format "%-6s %-14s %-14s %6s  %s" chain in out flops "last flop"]
  set stitched 0
  foreach chain $chains {
    lassign $chain clock inputs outputs
    if {![dict exists $by_clock $clock]} {
      error "scan: no flops on clock $clock"
    }
    set flops [dict get $by_clock $clock]
    dict unset by_clock $clock
    set count [llength $flops]
    set chain_count [llength $inputs]
    set placed {}
    foreach inst $flops {
      lappend placed [list $inst [lindex [scan_center $inst] 0]]
    }
    set placed [lsort -integer -index 1 $placed]
    set start 0
    for {set index 0} {$index < $chain_count} {incr index} {
      set length [expr {$count / $chain_count + ($index < $count % $chain_count)}]
      set stripe {}
      foreach entry [lrange $placed $start [expr {$start + $length - 1}]] {
        lappend stripe [lindex $entry 0]
      }
      incr start $length
      set order [scan_order_stripe $stripe]
      set last [expr {[llength $order] - 1}]
      while {$last > 0 && [string match $avoid_end [[lindex $order $last] getName]]} {
        incr last -1
      }
      if {$last != [llength $order] - 1} {
        set moved [lrange $order $last+1 end]
        set order [concat [lrange $order 0 $last-1] $moved [list [lindex $order $last]]]
      }
      if {[string match $avoid_end [[lindex $order end] getName]]} {
        error "scan: every flop of chain $index matches $avoid_end"
      }
      scan_connect $order [lindex $inputs $index] [lindex $outputs $index]
      puts $handle [format "%-6d %-14s %-14s %6d  %s" $index [lindex $inputs $index] \
        [lindex $outputs $index] [llength $order] [[lindex $order end] getName]]
      incr stitched [llength $order]
    }
  }
  close $handle
  if {[dict size $by_clock]} {
    error "scan: flops on clocks without chains: [dict keys $by_clock]"
  }
  puts "scan: $stitched flops in [llength [join [lmap chain $chains {lindex $chain 1}]]] chains"
}

# SDFH has only QN, so the shifted data inverts at every flop of a chain.
proc scan_connect {order input output} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm $input] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set data_out [$inst findITerm QN]
    set previous [$data_out getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      $data_out connect $previous
    }
  }

  # The RTL ties the chain output low, so the port leaves its tie for the last flop.
  set port [$block findBTerm $output]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  scan_remove_idle_driver $tied
}
