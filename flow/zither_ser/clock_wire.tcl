# Buffering of a long clock wire along a path inside the L-shaped die,
# shared by the repair stage (repair.tcl) and the design-rule stage (drv.tcl)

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

# Large buffers of the clock trees already placed (masters BUFx12f, BUFx16f
# and BUFx24 that drive a clock net), as {name x y} in um, for the clearance
# below; the wire's own buffers (prefix) are left out.
proc large_clock_buffers {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^BUFx(12f|16f|24)_} [[$inst getMaster] getName]]} continue
    if {[string match "${prefix}_*" [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    lassign [$inst getLocation] x y
    lappend found [list [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  return $found
}

# A buffer goes every spacing um along the path. With clear over 0, a buffer
# that would stand within clear um (in x and in y) of a large clock buffer
# of the trees is slid along the path, in steps of 1 um up to half the
# spacing either way, to the nearest place clear of all of them: two large
# clock buffers side by side share the supply rails' drop (run r16's sign-off
# read its worst VSS drop at clk_leaf_tree_0, 3.8 um from ring_clk_root_0).
# The nearest large clock buffer of each new buffer is written to the
# stage's log.
proc buffer_clock_wire {net load spacing cell prefix {clear 0}} {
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
  set avoid {}
  if {$clear > 0} {
    set avoid [large_clock_buffers $prefix]
  }
  set input $net
  set count 0
  for {set along $spacing} {$along < $length - $spacing / 2.0} {set along [expr {$along + $spacing}]} {
    set place [path_point $along $first $length $x0 $y0 $corner $x1 $y1]
    if {[llength $avoid]} {
      set best ""
      for {set step 0} {$step <= $spacing / 2.0 && $best eq ""} {set step [expr {$step + 1.0}]} {
        foreach shift [list $step [expr {-$step}]] {
          set at [expr {$along + $shift}]
          if {$at <= 0 || $at >= $length} continue
          set try [path_point $at $first $length $x0 $y0 $corner $x1 $y1]
          if {[nearest_clock_buffer $avoid {*}$try] >= $clear} {
            set best $try
            break
          }
        }
      }
      if {$best ne ""} {
        set place $best
      }
      puts [format "%s_%d at (%.2f, %.2f) um: nearest large clock buffer %.1f um away (clearance %.1f um)" \
        $prefix $count {*}$place [nearest_clock_buffer $avoid {*}$place] $clear]
    }
    lassign $place x y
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

# the point at distance along on the path from (x0, y0) by corner to (x1, y1)
proc path_point {along first length x0 y0 corner x1 y1} {
  lassign $corner cx cy
  if {$along <= $first} {
    set fraction [expr {$first > 0 ? $along / $first : 0}]
    return [list [expr {$x0 + ($cx - $x0) * $fraction}] [expr {$y0 + ($cy - $y0) * $fraction}]]
  }
  set fraction [expr {($along - $first) / ($length - $first)}]
  return [list [expr {$cx + ($x1 - $cx) * $fraction}] [expr {$cy + ($y1 - $cy) * $fraction}]]
}

# the larger of the x and y distances (um) to the nearest of the buffers
proc nearest_clock_buffer {avoid x y} {
  set nearest 1e30
  foreach entry $avoid {
    lassign $entry name bx by
    set nearest [expr {min($nearest, max(abs($bx - $x), abs($by - $y)))}]
  }
  return $nearest
}
