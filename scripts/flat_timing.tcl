# Flat timing of zither_ser with the partition's own netlist and parasitics
# (sta). One mode and one corner a session, as sign-off reads them.
#
# The sign-off runs of both levels leave their final netlists and extracted
# parasitics in their output folders (layout/final.v, parasitics/SS.spef and FF.spef),
# and this reads those, so the figures rest on the same extraction. Exit
# status 1 on a setup or hold miss, on a net left without parasitics and on
# any input that is missing.

source flow/common/platform.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set bank_out $::env(FLAT_BANK_OUT)
set top_out $::env(FLAT_TOP_OUT)
set report $::env(FLAT_REPORT)

proc need {path} {
  if {![file exists $path]} {
    puts "FLAT TIMING FAIL: missing $path"
    exit 1
  }
  return $path
}

set bank_netlist [need $bank_out/layout/final.v]
set top_netlist [need $top_out/layout/final.v]
# sign-off names its extraction corners SS, TT and FF
set rc_corner [dict get {slow SS typical TT fast FF} $corner]
set bank_spef [need $bank_out/parasitics/$rc_corner.spef]
set top_spef [need $top_out/parasitics/$rc_corner.spef]
set sdc [need constraints/zither_ser_$mode.sdc]

# libraries of the one corner
foreach lib [concat [cell_libs $corner] $macro_libs] {
  read_liberty [need $lib]
}

# both levels, linked flat
read_verilog $bank_netlist
read_verilog $top_netlist
link_design zither_ser

read_spef $top_spef
set banks {}
foreach inst [get_cells -hierarchical -filter "ref_name == ser_bank"] {
  lappend banks [get_full_name $inst]
}
if {[llength $banks] != 8} {
  puts "FLAT TIMING FAIL: [llength $banks] ser_bank instances, 8 expected"
  exit 1
}
foreach bank $banks {
  read_spef -path $bank $bank_spef
}

# constraints as after the clock tree
# Port budgets count from the mean clock arrival of the top's own registers,
# as in sign-off, which reads the partitions as macros. Linked flat, the
# partitions' registers would join that mean (883 against 805 ps at the slow
# corner on run s8), so they are left out of it while the SDC is read.
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  set found [::sta::all_registers_flat {*}$args]
  if {!$::top_registers_only} {
    return $found
  }
  set kept {}
  foreach object $found {
    if {![regexp {^u_bank[0-9]+/} [sta::get_full_name $object]]} {
      lappend kept $object
    }
  }
  return $kept
}
set ::top_registers_only 1
set ::clock_tree_built 1
read_sdc $sdc
set ::top_registers_only 0
set_propagated_clock [all_clocks]

# The macros have a typical view only, so they get 10% as in the partition.
foreach master $macro_masters {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
}

# every net with a load annotated
# The report lists the unannotated drivers, then the partially annotated
# ones. A driver whose output reaches no load (the tree's dummy loads, and
# cells whose output synthesis left unread) has no wire and no parasitics,
# and is not counted. A partially annotated net counts.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
    $annotation -> listed body partial]} {
  puts "FLAT TIMING FAIL: unread annotation report: [string range $annotation 0 200]"
  exit 1
}
set unannotated $partial
set dangling 0
set unannotated_names {}
set names [split [string trim $body]]
set names [lsearch -all -inline -not -exact $names ""]
if {[llength $names] != $listed} {
  puts "FLAT TIMING FAIL: $listed unannotated drivers listed, [llength $names] read"
  exit 1
}
foreach name $names {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    puts "FLAT TIMING FAIL: unannotated driver $name not found"
    exit 1
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads {}
  if {$net ne ""} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  }
  if {[llength $loads]} {
    incr unannotated
    lappend unannotated_names $name
  } else {
    incr dangling
  }
}

# slack
set check [expr {$corner eq "fast" ? "min" : "max"}]
set worst [sta::worst_slack -$check]
set total [sta::total_negative_slack -$check]
set failing [sta::endpoint_violation_count $check]

set handle [open $report w]
puts $handle "flat timing of zither_ser, mode $mode, corner $corner"
puts $handle "netlists $bank_netlist $top_netlist"
puts $handle "parasitics $bank_spef (8 instances) $top_spef"
puts $handle [format "%s worst slack %.1f ps, total %.1f ps" \
  [expr {$check eq "max" ? "setup" : "hold"}] $worst $total]
puts $handle "failing endpoints $failing"
puts $handle "unannotated nets $unannotated (with loads, $partial of them in part), $dangling drivers without a load"
foreach name [lrange $unannotated_names 0 19] {
  puts $handle "  unannotated: $name"
}
close $handle
report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report

if {$unannotated > 0 || $worst < 0} {
  puts [format "FLAT TIMING FAIL: %s %s worst %.1f ps, %d unannotated nets" $mode $corner $worst $unannotated]
  exit 1
}
puts [format "FLAT TIMING PASS: %s %s worst %.1f ps" $mode $corner $worst]
exit 0
