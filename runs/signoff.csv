name,figure,value
ser_bank,bench_batch_cycles,596
ser_bank,bench_twice_batch_cycles,580
ser_bank,cell_area_um2,3016
ser_bank,core_area_um2,7458.89
ser_bank,die_area_um2,7492.95
ser_bank,excepted_endpoints,0
ser_bank,exceptions,0
ser_bank,hold_slack_ns,0.005636
ser_bank,period_ns,1.25
ser_bank,power_mw,47.4615
ser_bank,setup_slack_ns,0.020165
ser_bank,synth_cells,17248
ser_bank,timed_endpoints,25182
ser_bank,wire_length_um,100957
