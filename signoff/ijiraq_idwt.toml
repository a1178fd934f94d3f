include = "signoff/ijiraq_idwt.limits.toml"
design = "design.json"
patience = 4

[vars]
flow = "build/flow"

[files]
synth = "$flow/ijiraq_idwt/1_synth.v"
odb = "$flow/ijiraq_idwt/final.odb"
gds = "$flow/ijiraq_idwt/final.gds"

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

[[macro]]
name = "idwt_engine"
lef = "$flow/idwt_engine/abstract/idwt_engine.lef"
lib = { slow = "$flow/idwt_engine/abstract/idwt_engine_SS.lib", typical = "$flow/idwt_engine/abstract/idwt_engine_TT.lib", fast = "$flow/idwt_engine/abstract/idwt_engine_FF.lib" }

# Shift-mode budgets, and the ports that the locked entries leave out
[[timing.port]]
name = "s*_axis_*"
modes = ["shift"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
