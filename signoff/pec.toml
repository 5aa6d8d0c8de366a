include = "signoff/pec.limits.toml"
design = "design.json"

[files]
synth = "build/synth/pec.v"
def = "build/flow/results/asap7/pec/base/6_final.def"
gds = "build/flow/results/asap7/pec/base/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[mode]]
name = "func"
sdc = ["constraints/pec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pec_shift.sdc"]
