include = "signoff/dpm_scorer.limits.toml"
design = "design.json"

[files]
synth = "build/synth/dpm_scorer.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
