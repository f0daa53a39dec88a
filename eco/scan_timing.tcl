# Worst register-to-register setup paths into the scan unit of a synthesized ser_bank,
# slow corner, ideal clock, no wires
source flow/common/platform.tcl

foreach lib [concat [cell_libs slow] $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design ser_bank
read_sdc $::env(SDC_FILE)

set launch [all_registers -clock_pins]
set scan_inputs [get_pins u_scan/*/D]
report_checks -path_delay max -from $launch -to $scan_inputs -group_path_count 5 -format end
report_checks -path_delay max -from $launch -to $scan_inputs -fields {fanout}

# Logic depth of the worst path: cells between the launching and the capturing flop
set path_end [lindex [find_timing_paths -from $launch -to $scan_inputs -path_delay max] 0]
set stages 0
set buffers 0
foreach pin [[$path_end path] pins] {
  if {[get_property $pin direction] ne "output"} {
    continue
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match DFF* $cell]} {
    continue
  }
  incr stages
  if {[string match BUF* $cell]} {
    incr buffers
  }
}
puts [format "worst path into u_scan: slack %s ps, %d cell stages, %d of them buffers" \
  [sta::format_time [$path_end slack] 1] $stages $buffers]
