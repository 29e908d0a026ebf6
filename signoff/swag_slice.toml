include = "signoff/swag_slice.limits.toml"
design = "designs/swag_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/swag_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swag_slice_shift.sdc"]

[files]
synth = "build/swag_slice/1_synth.v"
def = "build/swag_slice/6_final.def"
gds = "build/swag_slice/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan, clock gates take scan_en on their test enable, and the chains are stitched after global placement"

# Budgets outside the slice, from the top's port flops in its bus strip; the derivation is in the runs record on slice port budgets.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.120]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
