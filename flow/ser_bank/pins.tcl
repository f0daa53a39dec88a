# Bank pins, all on the south edge on M5
source flow/common/util.tcl

set build $::env(BUILD_DIR)
load_stage $build/3_macros.odb $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Interfaces, west to east
# The ring enters at the west end and leaves at the east end, as the ring runs
# from bank to bank. The clock sits near the middle.
set groups {
  {ring_in_valid ring_in_data}
  {rst_n bank_index}
  {rec_valid rec_bin rec_ptr rec_close rec_credit rec_start}
  {slot_grant slot_id slot_taken}
  {lk_valid lk_slot lk_ptr}
  {clk}
  {rw_valid rw_slot rw_pair rw_ptr}
  {wb_valid wb_slot wb_ptr}
  {wb_desc_valid wb_desc_slot wb_desc_bin wb_desc_lane_valid wb_desc_key_start wb_desc_credit}
  {scan_en scan_in scan_out}
  {ring_out_valid ring_out_data}
}

proc bit_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

proc port_bits {port} {
  global block
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $port || ([string first "$port\[" $name] == 0 && [regexp {\[\d+\]$} $name])} {
      lappend bits [list $name [bit_index $name]]
    }
  }
  if {![llength $bits]} {
    error "pins: no port $port"
  }
  set names {}
  foreach bit [lsort -integer -index 1 $bits] {
    lappend names [lindex $bit 0]
  }
  return $names
}

set ordered {}
set placed {}
foreach group $groups {
  set names {}
  foreach port $group {
    foreach name [port_bits $port] {
      lappend names $name
      dict set placed $name 1
    }
  }
  lappend ordered $names
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && ![dict exists $placed [$bterm getName]]} {
    error "pins: [$bterm getName] belongs to no interface"
  }
}

# Track budget
# Pins stand two to four M5 tracks apart (0.096 to 0.192 um), with at least 16
# tracks between interfaces. The tracks left over widen those gaps equally.
set track_pitch 0.048
set track_offset 0.012
set min_gap 16
set die_width [expr {double([$die dx]) / $dbu}]
set tracks [expr {int(($die_width - $track_offset) / $track_pitch)}]
set pin_count [llength [join $ordered]]
set gaps [expr {[llength $ordered] + 1}]
set pin_pitch [expr {min(4, ($tracks - $gaps * $min_gap) / $pin_count)}]
if {$pin_pitch < 2} {
  error "pins: $pin_count pins do not fit on $tracks tracks"
}
set gap [expr {($tracks - $pin_pitch * $pin_count) / $gaps}]

set track $gap
foreach names $ordered {
  foreach name $names {
    set x [expr {$track_offset + $track * $track_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x 0.096] \
      -pin_size {0.024 0.192} -force_to_die_boundary -placed_status
    incr track $pin_pitch
  }
  incr track [expr {$gap - $pin_pitch}]
}

set handle [open $build/reports/pins.rpt w]
puts $handle "$pin_count pins, $pin_pitch tracks apart, $gap tracks between interfaces"
foreach names $ordered {
  set first [[$block findBTerm [lindex $names 0]] getBBox]
  set last [[$block findBTerm [lindex $names end]] getBBox]
  puts $handle [format "%-24s %4d pins  x %8.3f to %8.3f um" [lindex $names 0] [llength $names] \
    [expr {double([$first xMin] + [$first xMax]) / 2 / $dbu}] \
    [expr {double([$last xMin] + [$last xMax]) / 2 / $dbu}]]
}
close $handle

write_stage 4_pins
