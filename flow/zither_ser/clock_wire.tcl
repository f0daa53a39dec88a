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

proc buffer_clock_wire {net load spacing cell prefix} {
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
  set input $net
  set count 0
  for {set along $spacing} {$along < $length - $spacing / 2.0} {set along [expr {$along + $spacing}]} {
    if {$along <= $first} {
      set fraction [expr {$first > 0 ? $along / $first : 0}]
      set x [expr {$x0 + ([lindex $corner 0] - $x0) * $fraction}]
      set y [expr {$y0 + ([lindex $corner 1] - $y0) * $fraction}]
    } else {
      set fraction [expr {($along - $first) / ($length - $first)}]
      set x [expr {[lindex $corner 0] + ($x1 - [lindex $corner 0]) * $fraction}]
      set y [expr {[lindex $corner 1] + ($y1 - [lindex $corner 1]) * $fraction}]
    }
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
