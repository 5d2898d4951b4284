include = "signoff/olm_slice.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/olm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/olm_slice_shift.sdc"]

[files]
synth = "build/synth/olm_slice.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"
