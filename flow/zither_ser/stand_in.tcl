# Stand-in abstract of ser_bank, used until the partition's own views exist
#
# usage: tclsh stand_in.tcl OUT_DIR [WIDTH HEIGHT]
#
# The pins are the partition's, in the order its flow puts them on the south
# edge. Input timing is the partition's own budget (750 ps outside of the
# 1.25 ns cycle), so the top is held to the same split that the partition is
# built to, and results from these views are estimates.

lassign $argv out_dir width height
if {$width eq ""} { set width 110.16 }
if {$height eq ""} { set height 118.8 }
file mkdir $out_dir

# south edge, west to east
set pins {
  ring_in_valid input 1
  ring_in_data input 32
  rec_valid input 2
  rec_bin input 18
  rec_ptr input 22
  rec_close input 1
  rec_credit output 2
  rec_start output 1
  slot_grant input 1
  slot_id input 6
  slot_taken output 1
  lk_valid input 1
  lk_slot input 6
  lk_ptr output 44
  clk input 1
  rst_n input 1
  bank_index input 3
  rw_valid input 1
  rw_slot input 6
  rw_pair input 1
  rw_ptr input 22
  wb_valid output 1
  wb_slot output 6
  wb_ptr output 22
  wb_desc_valid output 1
  wb_desc_slot output 6
  wb_desc_bin output 9
  wb_desc_lane_valid output 32
  wb_desc_key_start output 32
  wb_desc_credit input 1
  scan_en input 1
  scan_in input 4
  scan_out output 4
  ring_out_valid output 1
  ring_out_data output 32
}

set bits {}
foreach {name direction width_bits} $pins {
  for {set i 0} {$i < $width_bits} {incr i} {
    if {$width_bits == 1} {
      lappend bits [list $name $direction $name]
    } else {
      lappend bits [list "$name\[$i\]" $direction $name]
    }
  }
}

# LEF
set track 0.048
set margin 2.016
set usable [expr {$width - 2 * $margin}]
set step [expr {floor($usable / [llength $bits] / $track) * $track}]

set lef [open [file join $out_dir ser_bank.lef] w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO ser_bank"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN ser_bank 0 0 ;"
puts $lef "  SIZE $width BY $height ;"
puts $lef "  SYMMETRY X Y ;"

set x [expr {$margin + 0.012}]
foreach bit $bits {
  lassign $bit pin direction name
  set use [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}]
  puts $lef "  PIN $pin"
  puts $lef "    DIRECTION [string toupper $direction] ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  puts $lef "      LAYER M5 ;"
  puts $lef [format "        RECT %.3f 0.000 %.3f 0.480 ;" [expr {$x - 0.012}] [expr {$x + 0.012}]]
  puts $lef "    END"
  puts $lef "  END $pin"
  set x [expr {$x + $step}]
}

# supply straps on M5, one pair every 10.8 um
foreach {net use offset} {VDD POWER 1.0 VSS GROUND 6.4} {
  puts $lef "  PIN $net"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  puts $lef "      LAYER M5 ;"
  for {set strap $offset} {$strap + 0.12 < $width} {set strap [expr {$strap + 10.8}]} {
    puts $lef [format "        RECT %.3f 1.000 %.3f %.3f ;" $strap [expr {$strap + 0.12}] [expr {$height - 1.0}]]
  }
  puts $lef "    END"
  puts $lef "  END $net"
}

# the pin strip stays open on M5 so that the pins can be reached
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4} {
  puts $lef "    LAYER $layer ;"
  puts $lef [format "      RECT 0.000 0.000 %.3f %.3f ;" $width $height]
}
puts $lef "    LAYER M5 ;"
puts $lef [format "      RECT 0.000 1.000 %.3f %.3f ;" $width $height]
puts $lef "  END"
puts $lef "END ser_bank"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

# Liberty, one file a corner. The slow view carries the budget for setup, the
# fast view the clock-to-output of a registered port for hold.
set corners {
  slow 0.63 100 465 465 10
  fast 0.77 25 40 465 5
}
foreach {corner voltage temperature clock_to_out setup hold} $corners {
  set lib [open [file join $out_dir ser_bank_$corner.lib] w]
  puts $lib "library (ser_bank_$corner) {"
  puts $lib "  delay_model : table_lookup;"
  puts $lib "  capacitive_load_unit (1,ff);"
  puts $lib "  time_unit : \"1ps\";"
  puts $lib "  voltage_unit : \"1V\";"
  puts $lib "  current_unit : \"1mA\";"
  puts $lib "  leakage_power_unit : \"1pW\";"
  puts $lib "  pulling_resistance_unit : \"1kohm\";"
  puts $lib "  input_threshold_pct_rise : 50;"
  puts $lib "  input_threshold_pct_fall : 50;"
  puts $lib "  output_threshold_pct_rise : 50;"
  puts $lib "  output_threshold_pct_fall : 50;"
  puts $lib "  slew_lower_threshold_pct_rise : 10;"
  puts $lib "  slew_lower_threshold_pct_fall : 10;"
  puts $lib "  slew_upper_threshold_pct_rise : 90;"
  puts $lib "  slew_upper_threshold_pct_fall : 90;"
  puts $lib "  slew_derate_from_library : 1;"
  puts $lib "  nom_process : 1;"
  puts $lib "  nom_voltage : $voltage;"
  puts $lib "  nom_temperature : $temperature;"
  puts $lib "  default_max_transition : 320;"
  puts $lib "  voltage_map (VDD, $voltage);"
  puts $lib "  voltage_map (VSS, 0);"
  puts $lib "  operating_conditions (PVT_$corner) {"
  puts $lib "    process : 1;"
  puts $lib "    voltage : $voltage;"
  puts $lib "    temperature : $temperature;"
  puts $lib "  }"
  puts $lib "  default_operating_conditions : PVT_$corner;"
  puts $lib "  lu_table_template (load_template) {"
  puts $lib "    variable_1 : total_output_net_capacitance;"
  puts $lib "    index_1 (\"1, 10, 40, 80\");"
  puts $lib "  }"
  foreach {name direction width_bits} $pins {
    if {$width_bits == 1} continue
    puts $lib "  type (bus_$name) {"
    puts $lib "    base_type : array;"
    puts $lib "    data_type : bit;"
    puts $lib "    bit_width : $width_bits;"
    puts $lib "    bit_from : [expr {$width_bits - 1}];"
    puts $lib "    bit_to : 0;"
    puts $lib "    downto : true;"
    puts $lib "  }"
  }
  puts $lib "  cell (ser_bank) {"
  puts $lib "    area : [format %.3f [expr {$width * $height}]];"
  puts $lib "    dont_touch : true;"
  puts $lib "    dont_use : true;"
  puts $lib "    is_macro_cell : true;"
  puts $lib "    pg_pin (VDD) { pg_type : primary_power; voltage_name : VDD; }"
  puts $lib "    pg_pin (VSS) { pg_type : primary_ground; voltage_name : VSS; }"

  foreach {name direction width_bits} $pins {
    set body {}
    if {$name eq "clk"} {
      lappend body "direction : input;" "clock : true;" "capacitance : 4.0;"
    } elseif {$direction eq "input"} {
      lappend body "direction : input;" "capacitance : 1.2;"
      lappend body "timing () { related_pin : \"clk\"; timing_type : setup_rising;\
        rise_constraint (scalar) { values (\"$setup\"); }\
        fall_constraint (scalar) { values (\"$setup\"); } }"
      lappend body "timing () { related_pin : \"clk\"; timing_type : hold_rising;\
        rise_constraint (scalar) { values (\"$hold\"); }\
        fall_constraint (scalar) { values (\"$hold\"); } }"
    } else {
      set values [list]
      set ramps [list]
      foreach load {1 10 40 80} {
        lappend values [format %.1f [expr {$clock_to_out + 1.2 * $load}]]
        lappend ramps [format %.1f [expr {12.0 + 2.5 * $load}]]
      }
      lappend body "direction : output;" "max_capacitance : 80;"
      lappend body "timing () { related_pin : \"clk\"; timing_type : rising_edge; timing_sense : non_unate;\
        cell_rise (load_template) { values (\"[join $values {, }]\"); }\
        cell_fall (load_template) { values (\"[join $values {, }]\"); }\
        rise_transition (load_template) { values (\"[join $ramps {, }]\"); }\
        fall_transition (load_template) { values (\"[join $ramps {, }]\"); } }"
    }
    if {$width_bits == 1} {
      puts $lib "    pin ($name) {"
      foreach line $body { puts $lib "      $line" }
      puts $lib "    }"
    } else {
      puts $lib "    bus ($name) {"
      puts $lib "      bus_type : bus_${name};"
      foreach line $body { puts $lib "      $line" }
      puts $lib "    }"
    }
  }
  puts $lib "  }"
  puts $lib "}"
  close $lib
}
