include = ["signoff/zither_ser.limits.toml", "signoff/zither_ser.power.toml"]
design = "designs/zither_ser_eco.json"

# the top carries eight partitions and their sign-off runs take longer
patience = 4

# The ECO revision of the partition: its GDS and the views of its routed
# database, and its own sign-off report
[vars]
bank_views = "build/eco/bank/views"
bank_gds = "build/eco/bank/final.gds"
bank_report = "build/signoff/ser_bank-eco/report.json"
# the base top's build folder (-D top_build=... for a run made elsewhere)
top_build = "build/zither_ser"
# the ECO top's folder: the base's final database and its GDS with the ECO
# partition merged in (make eco-top)
eco_top = "build/eco/top"

[files]
synth = "$top_build/1_synth.v"
odb = "$eco_top/9_final.odb"
gds = "$eco_top/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zither_ser_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zither_ser_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# The top's layout is the base revision's. The ECO keeps the partition's
# outline, pins and pin order, so the top is neither placed nor routed again,
# and only the partition's views and GDS change.
[frozen]
start = "$top_build/9_final.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched after synthesis"

# The partition's ECO revision, hardened
[[macro]]
name = "ser_bank"
lef = "$bank_views/ser_bank.lef"
gds = "$bank_gds"
report = "$bank_report"
lib = { slow = "$bank_views/ser_bank_slow.lib", typical = "$bank_views/ser_bank_typical.lib", fast = "$bank_views/ser_bank_fast.lib" }

# Port drivers and loads, and the budgets that the specification's limits
# leave to the implementation: the bank chains' pins in the functional mode
# (they carry no data there) and the functional ports in the shift mode, which
# keep their functional budgets.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "intake_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "remap_*"
modes = ["shift"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Clock-domain crossings, all in the ring bridge and the reset block
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.in_toggle_reg", "u_ring_bridge.out_toggle_reg"]
reason = "request toggles of the ring bridge's handshake, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset.u_sync_ring.stage1_reg"]
reason = "ring reset input, asserted asynchronously and released through its synchronizer on ring_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_sync_core.stage1_reg", "u_reset.u_sync_core_ring.stage1_reg"]
reason = "core reset input, synchronized into clk and into ring_clk so that either reset resets both halves of the bridge"

[[crossing]]
scheme = "reset"
from = ["u_reset.ring_live_reg"]
reason = "the ring side's reset state, synchronized back into clk to hold the core's hop registers in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.out_hold[*]_reg"]
to = ["u_ring_bridge.out_word[*]_reg"]
reason = "outgoing word held on clk from its toggle until ring_clk has taken it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.in_word[*]_reg"]
to = ["u_ring_bridge.capture_word[*]_reg"]
reason = "incoming word held on ring_clk from its toggle until clk has captured it on the synchronized toggle"
