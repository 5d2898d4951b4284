# Liger-OLM release 3.1, the take-over margin on release 3.0

include = "signoff/olm_slice_1000.limits.toml"
design = "build/takeover/design.json"

[[macro]]
name = "fakeram_256x128"
model = ["build/takeover/src/tb/fakeram_256x128.sv"]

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

# The 3.1 sources synthesized at 1000 ps, laid out with 3.0's settings
[files]
synth = "build/takeover/synth/olm_slice.v"
def = "build/takeover/flow/results/final.def"
gds = "build/takeover/flow/results/final.gds"

# Release 3.0's final layout, whose abstract 3.1 keeps
[frozen]
start = "build/respin/flow/results/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.1 is a new layout of the grade that the chip takes in the same place as release 3.0"

# Power at TT on the bench's workload, with release 3.0's goals: the standard cells
# at most 75% of 2.2's 21.842 mW, the SRAMs at least 2.0 mW below 2.2's 61.398 mW
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 16.38

[[goal]]
figure = "macro_power_mw"
max = 59.39
