include = "signoff/idwt_engine.limits.toml"
design = "designs/idwt_engine.json"
patience = 2

[files]
synth = "build/flow/idwt_engine/results/1_synth.v"
odb = "build/flow/idwt_engine/final.odb"
gds = "build/flow/idwt_engine/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/idwt_engine.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/idwt_engine.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]
