# What-if timing of the top's late taps on a finished sign-off run of zither_ser
#
# Reads the run's layout, parasitics and Liberty for one corner and mode, sets
# the delay of the first N pads of the named taps to zero (set_assigned_delay,
# their wires kept), sources the mode's SDC (whose port budgets follow the
# mean clock arrival) and prints: the port registers' furthest distance from
# the mean of clk's registers, setup and hold WNS/TNS, each tap's mean
# register arrival against that mean, and the hold violators by unit and pin.
# It judges a change to the taps before a route is paid for; the figures are
# an estimate (the pads' wires stay), not a sign-off result.
#
#   REL=build/signoff/rel_top5 C=SS PADS="clk_gate_30:4 clk_gate_31:2" \
#     openroad -no_init -no_splash -exit scripts/tap_trial.tcl
#
# REL: the sign-off run's --out folder; C: SS, TT or FF; MODE: func (default)
# or shift; PADS: TAP:COUNT pairs, empty for the run as it is.
foreach name {REL C} {
  if {![info exists ::env($name)]} {
    error "tap_trial: $name is not set"
  }
}
set rel $::env(REL)
set corner $::env(C)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set pad_specs [expr {[info exists ::env(PADS)] ? $::env(PADS) : ""}]
set sta_script $rel/timing/$mode/$corner/sta.tcl
foreach file [list $sta_script $rel/layout/final.odb $rel/parasitics/$corner.spef $rel/timing/func/SS/audit.tsv] {
  if {![file exists $file]} {
    error "tap_trial: $file is missing"
  }
}
set handle [open $sta_script]
set text [read $handle]
close $handle
if {![regexp {set ::so::libs (\[list [^\n]*\])} $text -> lib_expr]
    || ![regexp {set ::so::here "([^"]*)/timing/} $text -> run_folder]
    || ![regexp {set ::so::sdc \[list "([^"]*)"} $text -> sdc]} {
  error "tap_trial: $sta_script has no libraries, folder or SDC line"
}
# The run may have been moved since: its own paths are mapped to REL.
set libs [eval [string range $lib_expr 1 end-1]]
suppress_message STA 1212
foreach lib $libs {
  read_liberty [string map [list $run_folder $rel] $lib]
}
read_db $rel/layout/final.odb
set spef $rel/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1

set port_pins {}
foreach line [split [exec grep ^port_register $rel/timing/func/SS/audit.tsv] \n] {
  dict set port_pins [lindex [split $line \t] 1] 1
}
if {![dict size $port_pins]} {
  error "tap_trial: no port registers in the run's audit"
}

set zeroed 0
foreach spec $pad_specs {
  lassign [split $spec :] tap count
  set pads [lsort -dictionary [lmap cell [get_cells -quiet ${tap}_pad_*] {get_name $cell}]]
  if {[llength $pads] < $count} {
    error "tap_trial: $tap has [llength $pads] pads, $count asked"
  }
  foreach pad [lrange $pads 0 [expr {$count - 1}]] {
    set_assigned_delay -cell -from $pad/A -to $pad/Y 0.0
    incr zeroed
  }
}
puts "pads zeroed: $zeroed"
source $sdc

source [file dirname [info script]]/../flow/zither_ser/clock_units.tcl
set all [::clock_arrival::latencies [::clock_arrival::macros]]
set arrivals {}
dict for {pin corners} [dict get $all clk] {
  dict set arrivals [string map {\\ ""} [sta::get_full_name $pin]] [expr {[lindex [dict values $corners] 0] * 1e12}]
}
set all_mean [mean [dict values $arrivals]]
set furthest 0.0
set furthest_pin ""
set over 0
set counted 0
dict for {pin arrival} $arrivals {
  if {![dict exists $port_pins $pin]} continue
  incr counted
  set distance [expr {abs($arrival - $all_mean)}]
  if {$distance > 62.5} {
    incr over
  }
  if {$distance > $furthest} {
    set furthest $distance
    set furthest_pin $pin
  }
}
puts [format "port registers %d, mean of clk's registers %.1f ps, furthest %.1f ps (%s), %d over 62.5 ps" \
  $counted $all_mean $furthest $furthest_pin $over]
puts [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]

set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![regexp {^clk_(gate|tap|port_tap)_\d+$} $name]} continue
  set values {}
  foreach leaf [clock_leaves [[$inst findITerm Y] getNet]] {
    if {[dict exists $arrivals $leaf]} {
      lappend values [dict get $arrivals $leaf]
    }
  }
  if {![llength $values]} continue
  lappend rows [list $name [llength $values] [llength [get_cells -quiet ${name}_pad_*]] \
    [format %.1f [expr {[mean $values] - $all_mean}]] [format %.1f [expr {[tcl::mathfunc::max {*}$values] - $all_mean}]]]
}
puts "tap, registers, pads, mean and latest register against the mean (ps):"
foreach row [lsort -real -decreasing -index 3 $rows] {
  puts "  $row"
}
set violators 0
set kinds {}
foreach path [sta::find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set parts [split [get_full_name [$path pin]] /]
  dict incr kinds [lindex $parts 0]/[lindex $parts end]
  incr violators
}
puts "hold violators $violators: $kinds"
