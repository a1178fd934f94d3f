include = "signoff/idwt_engine.limits.toml"
design = "designs/idwt_engine.json"
patience = 2

[files]
synth = "build/flow/idwt_engine/1_synth.v"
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

# Port budgets of the partition, from the top's floorplan: the staging
# bus and credit cross the trunk column, the reset comes from a
# synchronizer at the top, the pixel port faces the egress strip
[[timing.port]]
name = "stg_*"
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
against = "mean"

[[timing.port]]
name = "core_rst_n"
input_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
against = "mean"

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
against = "mean"

[[timing.port]]
name = "test_mode"
input_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
against = "mean"

[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
against = "mean"
