include = "signoff/swag_slice.limits.toml"
design = "eco/swag_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/swag_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swag_slice_shift.sdc"]

[files]
synth = "build/eco/swag_slice/1_synth.v"
def = "build/eco/slice/6_final.def"
gds = "build/eco/slice/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[allow]]
what = "constant_output"
names = [
    "result_data[122]", "result_data[123]", "result_data[124]", "result_data[125]", "result_data[126]", "spill_data[73]",
    "spill_data[74]", "spill_data[75]", "spill_data[76]", "spill_data[77]", "spill_data[78]", "spill_data[79]",
    "spill_data[80]", "spill_data[81]", "spill_data[82]", "spill_data[83]", "spill_data[84]", "spill_data[85]",
    "spill_data[86]", "spill_data[87]", "spill_data[88]", "spill_data[89]", "spill_data[90]", "spill_data[91]",
    "spill_data[92]", "spill_data[93]", "spill_data[94]", "spill_data[95]", "spill_data[96]", "spill_data[97]",
    "spill_data[98]", "spill_data[99]", "spill_data[100]", "spill_data[101]", "spill_data[102]", "spill_data[103]",
    "spill_data[104]", "spill_data[105]", "spill_data[106]", "spill_data[107]", "spill_data[108]", "spill_data[109]",
    "spill_data[110]", "spill_data[111]", "spill_data[112]", "spill_data[113]", "spill_data[114]", "spill_data[115]",
    "spill_data[116]", "spill_data[117]", "spill_data[118]", "spill_data[119]", "spill_data[120]", "spill_data[121]",
    "spill_data[122]", "spill_data[123]", "spill_data[124]", "spill_data[125]", "spill_data[126]", "spill_data[127]",
]
reason = "unused bits of the slice's record (122 to 126) and spill record (73 to 127), which are 0 by Interface, section Slice ports"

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

# The ECO starts from the routed base slice. Its clock tree, pins and outline stay, and the tree
# gains only the flops that the ECO adds.
[frozen]
start = "build/swag_slice/6_final.def"
keep = ["clock_tree", "pins", "pin_order", "outline"]
except = [
    "e3_key_state[57]$_DFF_P_", "e3_mask[0]$_DFFE_PP_", "e3_mask[1]$_DFFE_PP_", "e3_mask[2]$_DFFE_PP_",
    "e3_mask[3]$_DFFE_PP_", "e3_mask[4]$_DFFE_PP_", "e3_mask[5]$_DFFE_PP_", "e3_mask[6]$_DFFE_PP_",
    "e3_mask[7]$_DFFE_PP_", "e4_mask[0]$_DFF_P_", "e4_mask[1]$_DFF_P_", "e4_mask[2]$_DFF_P_",
    "e4_mask[3]$_DFF_P_", "e4_mask[4]$_DFF_P_", "e4_mask[5]$_DFF_P_", "e4_mask[6]$_DFF_P_",
    "e4_mask[7]$_DFF_P_", "e4_pane_sticky$_DFF_P_", "e4_record_count_over$_DFF_P_",
    "e4_record_sum_high$_DFF_P_", "e4_record_sum_tops[0]$_DFF_P_", "e4_record_sum_tops[1]$_DFF_P_"
]
reason = "the saturation ECO adds 22 flops (the open pane's flag in E3, the saturated-pane mask in E3 and E4, the sticky sum bit and the record's four fit flops), each a new sink of the base clock tree, and every base register keeps its base clock"

[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300
