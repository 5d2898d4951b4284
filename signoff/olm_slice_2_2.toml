# Liger-OLM release 2.2, the REVISION register as a metal-only fix on the tape-out base

include = "signoff/olm_slice_1000.limits.toml"
design = "build/metal/design.json"

[[macro]]
name = "fakeram_256x128"
model = ["build/metal/src/tb/fakeram_256x128.sv"]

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

# The 2.2 sources synthesized at 1000 ps are the reference of the fixed layout
[files]
synth = "build/metal/synth/olm_slice.v"
def = "build/metal/flow/results/final.def"
gds = "build/metal/flow/results/final.gds"

# Release 2.1's final layout: a fix in M1 to M5 and V1 to V4 alone, from its spare cells
[frozen]
start = "build/spare/flow/results/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "release 2.2 rewires spare cells of the tape-out base in the lower metal layers, and every mask from V5 and M6 up is kept"

# ECO size: no cell added, removed, resized or moved, and at most 40 nets rerouted.
# A goal is never raised: 40 is twice the 20 nets of the second proved gate list,
# and the third list, with 21, keeps it (Liger-OLM release 2.2, section Gate list).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40
