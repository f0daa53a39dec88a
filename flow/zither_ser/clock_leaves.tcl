# zither_ser: splitting long clock leaves
#
# The tree builder's H-trees stop at about 15 sinks a leaf whatever their
# spread, and registers that stand in a line along the pins or beside a
# partition column came out on leaves over 200 um long (run r12 at global
# route: 317 clock pins over 60 ps of slew at the slow corner, worst 339 ps
# on u_desc_out's gated registers). A leaf is split along its longer side
# into two leaves of equal count, each driven by a buffer of the leaf's own
# kind at the centre of its sinks and fed from the same net, so that no
# level is added. The builder's dummy loads go with the half in which they
# stand.

proc leaf_location {iterm} {
  set box [$iterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_is_register_clock {iterm} {
  expr {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]}
}

# The builder's dummy loads: cells whose outputs drive nothing
proc leaf_is_dummy_load {iterm} {
  foreach other [[$iterm getInst] getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc leaf_sinks {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc leaf_centre {sinks} {
  set x 0.0
  set y 0.0
  foreach iterm $sinks {
    lassign [leaf_location $iterm] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

# Half the perimeter of the sinks' box, and which side is the longer
proc leaf_span {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [leaf_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  list [expr {$width + $height}] [expr {$width >= $height ? 0 : 1}]
}

# Every clock leaf: a buffer of the builder's (clkbuf_*) whose sinks are all
# register clock pins or dummy loads, with at least four sinks
proc leaf_drivers {} {
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]
        || ![string match BUF* [[$driver getMaster] getName]]} continue
    set sinks [leaf_sinks $net]
    if {[llength $sinks] < 4} continue
    set leaf 1
    foreach iterm $sinks {
      if {![leaf_is_register_clock $iterm] && ![leaf_is_dummy_load $iterm]} {
        set leaf 0
        break
      }
    }
    if {$leaf} {
      lappend drivers $driver
    }
  }
  return $drivers
}

# Splits the leaf of buffer in two, and each half again while its sinks span
# more than limit um and number four or more. Returns the buffers added.
proc split_leaf {buffer limit {force 0}} {
  set block [ord::get_db_block]
  set net [[$buffer findITerm Y] getNet]
  set sinks [leaf_sinks $net]
  if {[llength $sinks] < 4} {
    return 0
  }
  lassign [leaf_span $sinks] span axis
  if {!$force && $span <= $limit} {
    return 0
  }
  set keyed [lsort -real -index 0 [lmap iterm $sinks {list [lindex [leaf_location $iterm] $axis] $iterm}]]
  set half [expr {[llength $keyed] / 2}]
  set first [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lindex $item 1}]
  set second [lmap item [lrange $keyed $half end] {lindex $item 1}]
  set name [string map {/ _ \\ ""} [$buffer getName]]_split
  set index 0
  while {[$block findInst ${name}_$index] ne "NULL"} {
    incr index
  }
  set clone [odb::dbInst_create $block [$buffer getMaster] ${name}_$index]
  lassign [leaf_centre $second] x y
  $clone setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $clone setPlacementStatus PLACED
  [$clone findITerm A] connect [[$buffer findITerm A] getNet]
  set clone_net [odb::dbNet_create $block ${name}_${index}_net]
  $clone_net setSigType CLOCK
  [$clone findITerm Y] connect $clone_net
  foreach iterm $second {
    $iterm disconnect
    $iterm connect $clone_net
  }
  lassign [leaf_centre $first] x y
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  expr {1 + [split_leaf $buffer $limit] + [split_leaf $clone $limit]}
}
