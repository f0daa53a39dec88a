# zither_ser functional mode (ps, fF)

# clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test mode and scan enable are held off in functional mode. The flow sets
# scan_controls_free to leave both free, so that shift paths also get hold
# repair and their nets get slew and capacitance repair (a net under case
# analysis is left unbuffered: scan_mode had a 1.33 ns slew in run s8).
if {![info exists ::scan_controls_free] || !$::scan_controls_free} {
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# intake
set intake_in [get_ports {intake_valid intake_lane_valid* intake_key* intake_ptr* intake_last}]
set_input_delay {*}$core -max 560 $intake_in
set_input_delay {*}$core -min 0 $intake_in
set_output_delay {*}$core -max 560 [get_ports intake_ready]
set_output_delay {*}$core -min 0 [get_ports intake_ready]

# descriptors
set desc_out [get_ports {desc_valid desc_slot* desc_lane_valid* desc_key* desc_key_start*}]
set_output_delay {*}$core -max 625 $desc_out
set_output_delay {*}$core -min 0 $desc_out
set_input_delay {*}$core -max 625 [get_ports desc_ready]
set_input_delay {*}$core -min 0 [get_ports desc_ready]

# remap lookups and frees
set remap_in [get_ports {remap_req_valid remap_req_slot* remap_free_valid remap_free_slot*}]
set remap_out [get_ports {remap_rsp_valid remap_rsp_ptr*}]
set_input_delay {*}$core -max 680 $remap_in
set_input_delay {*}$core -min 0 $remap_in
set_output_delay {*}$core -max 680 $remap_out
set_output_delay {*}$core -min 0 $remap_out

# ring
set ring_in [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Scan ports carry no traffic in this mode. Their paths stay timed, with
# 100 ps taken outside, rather than being cut: the chains reach from the short
# end to bank 7 at the far end of the long arm. Chain 36 is on ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 100 [get_ports [concat $core_scan_in scan_en scan_mode]]
set_input_delay {*}$core -min 0 [get_ports [concat $core_scan_in scan_en scan_mode]]
set_output_delay {*}$core -max 100 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 100 [get_ports {scan_in[36]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$ring -max 100 [get_ports {scan_out[36]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[36]}]

# The resets are asynchronous and reach only the first stages of their
# synchronizers. Bound the wire to one core cycle and drop the hold check,
# because the synchronizer takes care of metastability.
# They count from the clock edge itself, not from the registers' mean arrival,
# because the bound below leaves clock latency out.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clk and ring_clk are asynchronous. Every crossing goes through a two-flop
# synchronizer or is data held stable by the request and acknowledge
# handshake, so we bound the wire to one core cycle and drop the hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
