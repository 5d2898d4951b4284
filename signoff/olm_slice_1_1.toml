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

# Release 1.0's final layout. The ECO removes the gates that its new cones leave
# without a load (the swept cells of the ECO stage's cell report). The timing
# repair sized up five cells on the paths that the new cones load, a register of
# port 0's read pointer among them, and legalization moved each by at most 0.54 um.
[frozen]
start = "build/flow/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "cells swept from the replaced reply-word and protocol-event cones, and five cells that the timing repair sized up and legalization moved"
except = [
  # sized up and moved by the timing repair
  '_44643_', '_44649_', 'g_port\[0\].u_port.read_pointer$_SDFFE_PP0P_', 'rebuffer1191', 'rebuffer4083',
  # swept from the old cones
  '_39638_', '_64934_', '_64936_', '_64937_', '_64941_', '_64942_', '_64947_', '_64949_',
  '_64950_', '_64951_', '_64953_', '_64954_', '_64955_', '_64956_', '_64957_', '_64960_',
  '_64961_', '_64962_', '_64963_', '_64964_', '_64966_', '_64968_', '_64969_', '_64970_',
  '_64971_', '_64972_', '_64973_', '_64974_', '_64975_', '_64977_', '_64978_', '_64979_',
  '_64982_', '_64984_', '_64986_', '_64987_', '_64988_', '_64989_', '_64990_', '_64991_',
  '_64992_', '_64994_', '_64995_', '_64996_', '_64998_', '_64999_', '_65000_', '_65001_',
  '_65003_', '_65005_', '_65006_', '_65007_', '_65008_', '_65009_', '_65010_', '_65012_',
  '_65014_', '_65015_', '_65017_', '_65018_', '_65019_', '_65020_', '_65021_', '_65022_',
  '_65026_', '_65027_', '_65030_', '_65031_', '_65032_', '_65033_', '_65034_', '_65036_',
  '_65038_', '_65039_', '_65040_', '_65041_', '_65042_', '_65044_', '_65046_', '_65047_',
  '_65048_', '_65049_', '_65052_', '_65053_', '_65056_', '_65057_', '_65058_', '_65059_',
  '_65061_', '_65062_', '_65064_', '_65065_', '_65066_', '_65067_', '_65070_', '_65071_',
  '_65073_', '_65074_', '_65075_', '_65076_', '_65077_', '_65079_', '_65082_', '_65083_',
  '_65084_', '_65085_', '_65086_', '_65088_', '_65089_', '_65090_', '_65092_', '_65093_',
  '_65094_', '_65095_', '_65097_', '_65098_', '_65099_', '_65100_', '_65101_', '_65102_',
  '_65103_', '_65104_', '_65105_', '_65108_', '_65111_', '_65112_', '_65113_', '_65114_',
  '_65115_', '_65116_', '_65117_', '_65140_', '_65141_', '_65142_', '_65143_', '_65144_',
  '_65439_', 'rebuffer2226', 'rebuffer2229', 'rebuffer3175', 'rebuffer3176', 'rebuffer4084', 'rebuffer5597', 'remap6475',
  'remap6670', 'remap6671', 'remap6672', 'remap6673', 'remap6674', 'remap6675', 'remap6676', 'remap6677',
  'remap7075', 'remap7076', 'remap7248', 'remap7249', 'remap7250', 'remap7391', 'remap7392', 'remap7393',
  'remap7394', 'remap7395', 'remap7396', 'remap7397', 'remap7435', 'remap7436', 'remap7437', 'remap7438',
  'remap7477', 'remap7478', 'remap7479', 'remap7480', 'remap7481', 'remap7482', 'remap7483', 'remap7484',
]

# ECO size, at most twice the estimate of the patch (Liger-OLM release 1.1, section Size)
[[goal]]
figure = "cells_added"
max = 590

[[goal]]
figure = "cells_removed"
max = 372

[[goal]]
figure = "nets_rerouted"
max = 1290
