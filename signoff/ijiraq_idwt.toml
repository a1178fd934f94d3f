include = "signoff/ijiraq_idwt.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/ijiraq_idwt/results/1_synth.v"
odb = "build/flow/ijiraq_idwt/final.odb"
gds = "build/flow/ijiraq_idwt/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/ijiraq_idwt.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/ijiraq_idwt.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]
