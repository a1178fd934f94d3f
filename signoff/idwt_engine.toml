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

# Memories of the top, which the workload's bench simulates around the engine
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

# Scan
# Placement swaps every register for a scan flop and stitches four chains
# between scan_in and scan_out, which the RTL ties low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted at placement"

# Synthesis ties off two register bits that the RTL loads only with the
# constant 1 and never resets (the loader's first line, bit 2, and the job
# sequencer's first quad count, bit 4).
[[retimed]]
registers = ["set_first_line[2]", "u_loader.u_sequencer.quads[0][4]"]
reason = "every load of these bits is the constant 1 and they have no reset, so synthesis replaces them by tie cells"

# The engine has no reset synchronizer of its own to bypass, so its
# test_mode port, which the interface keeps for every partition, is unread.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the engine's reset comes registered from the top, so test_mode has nothing to bypass in the engine"

# Power and IR drop at the slow corner, where the specification sets its
# targets. The window is the workload's measured interval (core cycles
# 26,400 to 66,589 at 0.943 ns), so that filling and draining do not thin
# out the activity. The engine is fed over its M5 supply pins, as the top
# feeds it.
[power]
corner = "SS"
from_ns = 25000
to_ns = 62500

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
