include = "signoff/olm_slice.limits.toml"
design = "build/eco/src/design.json"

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
sdc = ["constraints/olm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/olm_slice_shift.sdc"]

[files]
synth = "build/eco/synth/olm_slice.v"
def = "build/eco/flow/results/final.def"
gds = "build/eco/flow/results/final.gds"

# Release 1.0's final layout
[frozen]
start = "build/flow/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ECO size, at most twice the patch's estimate (eco/README.rst, section Size)
[[goal]]
figure = "cells_added"
max = 590

[[goal]]
figure = "cells_removed"
max = 372

[[goal]]
figure = "nets_rerouted"
max = 1290
