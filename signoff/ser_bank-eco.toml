include = ["signoff/ser_bank.limits.toml", "signoff/ser_bank.power.toml"]
design = "designs/ser_bank_eco.json"

# The routed base partition that the ECO starts from (-D base_build=... for
# another base build), and the ECO's own folder
[vars]
base_build = "build/ser_bank"
eco_bank = "build/eco/bank"

[files]
synth = "build/eco/synth_eco/1_synth.v"
odb = "$eco_bank/final.odb"
gds = "$eco_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ser_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ser_bank_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/rtl/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched after synthesis, and the ECO's registers join them"

# Ports, pin shapes and order, outline and the clock tree stay as the base
# partition has them, except for the ECO's new registers, which hang on
# existing clock leaves. Placement is not kept: the ECO must remove the 535
# base gates that its new cones leave without a load, and the check counts
# each removal as a change of a start cell. The global-route repair may give
# a base cell on a touched path another width, and the legalizer then moves
# it and a few neighbours; the goal below bounds the cells added or moved.
[frozen]
start = "$base_build/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "u_ring/threshold*_reg",
  "u_scan/current_reg",
  "u_scan/granted*_reg",
  "u_scan/later*_reg",
  "u_scan/list_length*_reg",
  "u_scan/pair_qualify*_reg",
  "u_scan/round_threshold*_reg",
  "u_scan/step*_reg",
  "u_scan/window_before*_reg",
  "u_scatter/place_pos*_reg",
]
reason = "the ECO's 63 new registers, each on an existing leaf of its own clock tree"

# The specification's ECO limit: cells added or moved in the partition
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

# Partition port budgets, as for the base: the top's wire and register take
# 750 ps of each 1.25 ns cycle (the Zither-SER plan, section Port budgets).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
