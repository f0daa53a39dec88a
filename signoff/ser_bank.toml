include = "signoff/ser_bank.limits.toml"
design = "designs/ser_bank.json"

[files]
synth = "build/ser_bank/1_synth.v"

[[mode]]
name = "func"
sdc = ["constraints/ser_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ser_bank_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched after synthesis"
