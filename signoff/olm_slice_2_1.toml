# Liger-OLM release 2.1, the tape-out base with spare cells

include = "signoff/olm_slice_1000.limits.toml"
design = "build/grade/design.json"

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tb/fakeram_256x128.sv"]

# Scan added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement; scan_en holds them in functional mode"

# Reserved request bits
[[allow]]
what = "unread_input"
names = ["req*_data[51]", "req*_data[52]", "req*_data[53]", "req*_data[54]", "req*_data[55]", "req*_data[56]", "req*_data[57]", "req*_data[58]"]
reason = "request word bits 58 to 51 are reserved and ignored by the slice, as the interface specification states"

[[mode]]
name = "func"
sdc = ["build/grade/constraints/olm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/olm_slice_shift.sdc"]

# The grade's netlist, laid out again with the spare groups
[files]
synth = "build/grade/synth/olm_slice.v"
def = "build/spare/flow/results/final.def"
gds = "build/spare/flow/results/final.gds"

# Release 2.0's final layout, whose abstract the tape-out base keeps
[frozen]
start = "build/grade/flow/results/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the tape-out base is release 2.0 laid out again with spare cells, and the chip takes it in the same place"
