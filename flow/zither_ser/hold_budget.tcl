# zither_ser: input ports' hold budgets, read as sign-off reads them
# (sourced by drv.tcl and swap.tcl)
#
# The SDC counts an input's delay from the
# register clock pin that at_mean_arrival picks: the one nearest the mean
# arrival at every corner loaded. Sign-off loads one corner at a time and
# picks the pin nearest that corner's mean; this session loads two and picks
# one pin for both. For ring_clk, whose registers arrive in two groups, the
# two picks differ by 288 ps at the fast corner on r14d (in_word[19]_reg at
# 661.6 ps here, out_word[30]_reg at 373.6 ps in rel_top5), so the ring
# bridge's inputs met hold here by 198 ps and missed it by 89.7 ps in
# sign-off. The SDC had also been read before the parasitics, so that it
# picked on timing without wires. Hold needs of paths from input ports are
# read against the corner's own pick.
proc reference_pick {clock {corner ""}} {
  lassign [::clock_arrival::measure $clock] name pins means
  set best ""
  set best_off 1e30
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0.0
    dict for {at time} [dict get $rising $name] {
      if {$corner ne "" && $at ne $corner} continue
      set off [expr {max($off, abs($time - [dict get $means $at]))}]
    }
    if {$off < $best_off} {
      set best_off $off
      set best $pin
    }
  }
  if {$best eq ""} {
    error "no register clock pin of $clock to count input delays from"
  }
  return $best
}
proc early_arrival {pin clock corner} {
  set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise min]
  set key [list $clock $corner rise]
  if {![dict exists $found $key]} {
    error "no early $clock arrival at [get_full_name $pin] at the $corner corner"
  }
  return [dict get $found $key]
}
# The shift (ps) of a corner's own pick against this session's
proc reference_shift {clock corner session_pin} {
  set own [reference_pick $clock $corner]
  expr {([early_arrival $session_pin $clock $corner] - [early_arrival $own $clock $corner]) * 1e12}
}
