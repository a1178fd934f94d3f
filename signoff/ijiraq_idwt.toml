include = "signoff/ijiraq_idwt.limits.toml"
design = "design.json"
patience = 4

[vars]
flow = "build/flow"
engine_views = "build/flow/idwt_engine/views"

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
lef = "$engine_views/idwt_engine.lef"
gds = "$flow/idwt_engine/final.gds"
lib = { slow = "$engine_views/idwt_engine_SS.lib", typical = "$engine_views/idwt_engine_TT.lib", fast = "$engine_views/idwt_engine_FF.lib" }

# Egress merge runs
# The bench holds twelve runs at most, so these three runs of the same
# bench stand here: an egress reset with nothing in flight, one while engine
# 0 has ended its stripe of window 0, and an engine two stripes ahead.
[[extra_bench]]
top = "ijiraq_idwt_tb"
files = ["tb/ijiraq_idwt_tb.sv"]
plusargs = [
  "+test=egress_idle +case=tests/cases/egress_idle +reset_cycles=16",
  "+test=egress_ahead +case=tests/cases/egress_ahead +reset_cycles=8 +reset_left=4",
  "+test=tlast_skew +case=tests/cases/tlast_skew +seed=10 +stall=rare +ready_pct=40 +stall_max=600 +skew_stall=3000 +skew_left=128 +skew_goal=2",
]

# Scan
# Placement swaps every register for a scan flop and stitches the top's
# four chains and the engines' sixteen between scan_in and scan_out, which
# the RTL ties low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted at placement"

# Clock-domain crossings
# The test mode bypasses every reset synchronizer and reset crossing, so the
# tester drives the resets straight from the ports.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "egress_rst_n"]
reason = "test_mode bypasses the reset synchronizers and crossings, and the tester drives both resets directly"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "egress_rst_n"]
reason = "reset ports, asserted asynchronously and released through idwt_reset_sync in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray", "u_fifo.read_pointer[3]"]
reason = "Gray-coded FIFO pointers, one bit changes per clock of the source, through idwt_sync2; synthesis merges the read pointer's top Gray bit with the equal binary bit read_pointer[3]"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_state.local_rst_n", "u_fifo_egress_state.local_rst_n"]
reason = "FIFO reset into the other domain, a registered reset state through idwt_reset_cross, both edges synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.slot*data"]
reason = "FIFO entries, read on the egress side only behind the synchronized write pointer, and written only where the synchronized read pointer shows room"

# Power and IR drop at the slow corner, where the specification sets its
# targets, over the workload's measured interval (core cycles 26,400 to
# 66,589 at 0.943 ns). Each engine copy draws its own run's power.
[power]
corner = "SS"
from_ns = 25000
to_ns = 62500

# Bump feed points
# Each rail's bumps stand 50 um apart, the ground array offset by 25 um in
# both directions, and each 16 um pad is given as four points on every M9
# strap of its rail under it. Written by scripts/bump_sources.tcl (make
# bump-sources) from the floorplan of a 663.12 x 498.96 um die.
sources.VDD = [
  ["M9", 19.660, 30.980], ["M9", 19.660, 34.980], ["M9", 19.660, 38.980], ["M9", 19.660, 42.980],
  ["M9", 69.660, 30.980], ["M9", 69.660, 34.980], ["M9", 69.660, 38.980], ["M9", 69.660, 42.980],
  ["M9", 119.660, 30.980], ["M9", 119.660, 34.980], ["M9", 119.660, 38.980], ["M9", 119.660, 42.980],
  ["M9", 169.660, 30.980], ["M9", 169.660, 34.980], ["M9", 169.660, 38.980], ["M9", 169.660, 42.980],
  ["M9", 219.660, 30.980], ["M9", 219.660, 34.980], ["M9", 219.660, 38.980], ["M9", 219.660, 42.980],
  ["M9", 269.660, 30.980], ["M9", 269.660, 34.980], ["M9", 269.660, 38.980], ["M9", 269.660, 42.980],
  ["M9", 319.660, 30.980], ["M9", 319.660, 34.980], ["M9", 319.660, 38.980], ["M9", 319.660, 42.980],
  ["M9", 369.660, 30.980], ["M9", 369.660, 34.980], ["M9", 369.660, 38.980], ["M9", 369.660, 42.980],
  ["M9", 419.660, 30.980], ["M9", 419.660, 34.980], ["M9", 419.660, 38.980], ["M9", 419.660, 42.980],
  ["M9", 469.660, 30.980], ["M9", 469.660, 34.980], ["M9", 469.660, 38.980], ["M9", 469.660, 42.980],
  ["M9", 519.660, 30.980], ["M9", 519.660, 34.980], ["M9", 519.660, 38.980], ["M9", 519.660, 42.980],
  ["M9", 569.660, 30.980], ["M9", 569.660, 34.980], ["M9", 569.660, 38.980], ["M9", 569.660, 42.980],
  ["M9", 619.660, 30.980], ["M9", 619.660, 34.980], ["M9", 619.660, 38.980], ["M9", 619.660, 42.980],
  ["M9", 19.660, 80.980], ["M9", 19.660, 84.980], ["M9", 19.660, 88.980], ["M9", 19.660, 92.980],
  ["M9", 69.660, 80.980], ["M9", 69.660, 84.980], ["M9", 69.660, 88.980], ["M9", 69.660, 92.980],
  ["M9", 119.660, 80.980], ["M9", 119.660, 84.980], ["M9", 119.660, 88.980], ["M9", 119.660, 92.980],
  ["M9", 169.660, 80.980], ["M9", 169.660, 84.980], ["M9", 169.660, 88.980], ["M9", 169.660, 92.980],
  ["M9", 219.660, 80.980], ["M9", 219.660, 84.980], ["M9", 219.660, 88.980], ["M9", 219.660, 92.980],
  ["M9", 269.660, 80.980], ["M9", 269.660, 84.980], ["M9", 269.660, 88.980], ["M9", 269.660, 92.980],
  ["M9", 319.660, 80.980], ["M9", 319.660, 84.980], ["M9", 319.660, 88.980], ["M9", 319.660, 92.980],
  ["M9", 369.660, 80.980], ["M9", 369.660, 84.980], ["M9", 369.660, 88.980], ["M9", 369.660, 92.980],
  ["M9", 419.660, 80.980], ["M9", 419.660, 84.980], ["M9", 419.660, 88.980], ["M9", 419.660, 92.980],
  ["M9", 469.660, 80.980], ["M9", 469.660, 84.980], ["M9", 469.660, 88.980], ["M9", 469.660, 92.980],
  ["M9", 519.660, 80.980], ["M9", 519.660, 84.980], ["M9", 519.660, 88.980], ["M9", 519.660, 92.980],
  ["M9", 569.660, 80.980], ["M9", 569.660, 84.980], ["M9", 569.660, 88.980], ["M9", 569.660, 92.980],
  ["M9", 619.660, 80.980], ["M9", 619.660, 84.980], ["M9", 619.660, 88.980], ["M9", 619.660, 92.980],
  ["M9", 19.660, 130.980], ["M9", 19.660, 134.980], ["M9", 19.660, 138.980], ["M9", 19.660, 142.980],
  ["M9", 69.660, 130.980], ["M9", 69.660, 134.980], ["M9", 69.660, 138.980], ["M9", 69.660, 142.980],
  ["M9", 119.660, 130.980], ["M9", 119.660, 134.980], ["M9", 119.660, 138.980], ["M9", 119.660, 142.980],
  ["M9", 169.660, 130.980], ["M9", 169.660, 134.980], ["M9", 169.660, 138.980], ["M9", 169.660, 142.980],
  ["M9", 219.660, 130.980], ["M9", 219.660, 134.980], ["M9", 219.660, 138.980], ["M9", 219.660, 142.980],
  ["M9", 269.660, 130.980], ["M9", 269.660, 134.980], ["M9", 269.660, 138.980], ["M9", 269.660, 142.980],
  ["M9", 319.660, 130.980], ["M9", 319.660, 134.980], ["M9", 319.660, 138.980], ["M9", 319.660, 142.980],
  ["M9", 369.660, 130.980], ["M9", 369.660, 134.980], ["M9", 369.660, 138.980], ["M9", 369.660, 142.980],
  ["M9", 419.660, 130.980], ["M9", 419.660, 134.980], ["M9", 419.660, 138.980], ["M9", 419.660, 142.980],
  ["M9", 469.660, 130.980], ["M9", 469.660, 134.980], ["M9", 469.660, 138.980], ["M9", 469.660, 142.980],
  ["M9", 519.660, 130.980], ["M9", 519.660, 134.980], ["M9", 519.660, 138.980], ["M9", 519.660, 142.980],
  ["M9", 569.660, 130.980], ["M9", 569.660, 134.980], ["M9", 569.660, 138.980], ["M9", 569.660, 142.980],
  ["M9", 619.660, 130.980], ["M9", 619.660, 134.980], ["M9", 619.660, 138.980], ["M9", 619.660, 142.980],
  ["M9", 19.660, 180.980], ["M9", 19.660, 184.980], ["M9", 19.660, 188.980], ["M9", 19.660, 192.980],
  ["M9", 69.660, 180.980], ["M9", 69.660, 184.980], ["M9", 69.660, 188.980], ["M9", 69.660, 192.980],
  ["M9", 119.660, 180.980], ["M9", 119.660, 184.980], ["M9", 119.660, 188.980], ["M9", 119.660, 192.980],
  ["M9", 169.660, 180.980], ["M9", 169.660, 184.980], ["M9", 169.660, 188.980], ["M9", 169.660, 192.980],
  ["M9", 219.660, 180.980], ["M9", 219.660, 184.980], ["M9", 219.660, 188.980], ["M9", 219.660, 192.980],
  ["M9", 269.660, 180.980], ["M9", 269.660, 184.980], ["M9", 269.660, 188.980], ["M9", 269.660, 192.980],
  ["M9", 319.660, 180.980], ["M9", 319.660, 184.980], ["M9", 319.660, 188.980], ["M9", 319.660, 192.980],
  ["M9", 369.660, 180.980], ["M9", 369.660, 184.980], ["M9", 369.660, 188.980], ["M9", 369.660, 192.980],
  ["M9", 419.660, 180.980], ["M9", 419.660, 184.980], ["M9", 419.660, 188.980], ["M9", 419.660, 192.980],
  ["M9", 469.660, 180.980], ["M9", 469.660, 184.980], ["M9", 469.660, 188.980], ["M9", 469.660, 192.980],
  ["M9", 519.660, 180.980], ["M9", 519.660, 184.980], ["M9", 519.660, 188.980], ["M9", 519.660, 192.980],
  ["M9", 569.660, 180.980], ["M9", 569.660, 184.980], ["M9", 569.660, 188.980], ["M9", 569.660, 192.980],
  ["M9", 619.660, 180.980], ["M9", 619.660, 184.980], ["M9", 619.660, 188.980], ["M9", 619.660, 192.980],
  ["M9", 19.660, 230.980], ["M9", 19.660, 234.980], ["M9", 19.660, 238.980], ["M9", 19.660, 242.980],
  ["M9", 69.660, 230.980], ["M9", 69.660, 234.980], ["M9", 69.660, 238.980], ["M9", 69.660, 242.980],
  ["M9", 119.660, 230.980], ["M9", 119.660, 234.980], ["M9", 119.660, 238.980], ["M9", 119.660, 242.980],
  ["M9", 169.660, 230.980], ["M9", 169.660, 234.980], ["M9", 169.660, 238.980], ["M9", 169.660, 242.980],
  ["M9", 219.660, 230.980], ["M9", 219.660, 234.980], ["M9", 219.660, 238.980], ["M9", 219.660, 242.980],
  ["M9", 269.660, 230.980], ["M9", 269.660, 234.980], ["M9", 269.660, 238.980], ["M9", 269.660, 242.980],
  ["M9", 319.660, 230.980], ["M9", 319.660, 234.980], ["M9", 319.660, 238.980], ["M9", 319.660, 242.980],
  ["M9", 369.660, 230.980], ["M9", 369.660, 234.980], ["M9", 369.660, 238.980], ["M9", 369.660, 242.980],
  ["M9", 419.660, 230.980], ["M9", 419.660, 234.980], ["M9", 419.660, 238.980], ["M9", 419.660, 242.980],
  ["M9", 469.660, 230.980], ["M9", 469.660, 234.980], ["M9", 469.660, 238.980], ["M9", 469.660, 242.980],
  ["M9", 519.660, 230.980], ["M9", 519.660, 234.980], ["M9", 519.660, 238.980], ["M9", 519.660, 242.980],
  ["M9", 569.660, 230.980], ["M9", 569.660, 234.980], ["M9", 569.660, 238.980], ["M9", 569.660, 242.980],
  ["M9", 619.660, 230.980], ["M9", 619.660, 234.980], ["M9", 619.660, 238.980], ["M9", 619.660, 242.980],
  ["M9", 19.660, 280.980], ["M9", 19.660, 284.980], ["M9", 19.660, 288.980], ["M9", 19.660, 292.980],
  ["M9", 69.660, 280.980], ["M9", 69.660, 284.980], ["M9", 69.660, 288.980], ["M9", 69.660, 292.980],
  ["M9", 119.660, 280.980], ["M9", 119.660, 284.980], ["M9", 119.660, 288.980], ["M9", 119.660, 292.980],
  ["M9", 169.660, 280.980], ["M9", 169.660, 284.980], ["M9", 169.660, 288.980], ["M9", 169.660, 292.980],
  ["M9", 219.660, 280.980], ["M9", 219.660, 284.980], ["M9", 219.660, 288.980], ["M9", 219.660, 292.980],
  ["M9", 269.660, 280.980], ["M9", 269.660, 284.980], ["M9", 269.660, 288.980], ["M9", 269.660, 292.980],
  ["M9", 319.660, 280.980], ["M9", 319.660, 284.980], ["M9", 319.660, 288.980], ["M9", 319.660, 292.980],
  ["M9", 369.660, 280.980], ["M9", 369.660, 284.980], ["M9", 369.660, 288.980], ["M9", 369.660, 292.980],
  ["M9", 419.660, 280.980], ["M9", 419.660, 284.980], ["M9", 419.660, 288.980], ["M9", 419.660, 292.980],
  ["M9", 469.660, 280.980], ["M9", 469.660, 284.980], ["M9", 469.660, 288.980], ["M9", 469.660, 292.980],
  ["M9", 519.660, 280.980], ["M9", 519.660, 284.980], ["M9", 519.660, 288.980], ["M9", 519.660, 292.980],
  ["M9", 569.660, 280.980], ["M9", 569.660, 284.980], ["M9", 569.660, 288.980], ["M9", 569.660, 292.980],
  ["M9", 619.660, 280.980], ["M9", 619.660, 284.980], ["M9", 619.660, 288.980], ["M9", 619.660, 292.980],
  ["M9", 19.660, 330.980], ["M9", 19.660, 334.980], ["M9", 19.660, 338.980], ["M9", 19.660, 342.980],
  ["M9", 69.660, 330.980], ["M9", 69.660, 334.980], ["M9", 69.660, 338.980], ["M9", 69.660, 342.980],
  ["M9", 119.660, 330.980], ["M9", 119.660, 334.980], ["M9", 119.660, 338.980], ["M9", 119.660, 342.980],
  ["M9", 169.660, 330.980], ["M9", 169.660, 334.980], ["M9", 169.660, 338.980], ["M9", 169.660, 342.980],
  ["M9", 219.660, 330.980], ["M9", 219.660, 334.980], ["M9", 219.660, 338.980], ["M9", 219.660, 342.980],
  ["M9", 269.660, 330.980], ["M9", 269.660, 334.980], ["M9", 269.660, 338.980], ["M9", 269.660, 342.980],
  ["M9", 319.660, 330.980], ["M9", 319.660, 334.980], ["M9", 319.660, 338.980], ["M9", 319.660, 342.980],
  ["M9", 369.660, 330.980], ["M9", 369.660, 334.980], ["M9", 369.660, 338.980], ["M9", 369.660, 342.980],
  ["M9", 419.660, 330.980], ["M9", 419.660, 334.980], ["M9", 419.660, 338.980], ["M9", 419.660, 342.980],
  ["M9", 469.660, 330.980], ["M9", 469.660, 334.980], ["M9", 469.660, 338.980], ["M9", 469.660, 342.980],
  ["M9", 519.660, 330.980], ["M9", 519.660, 334.980], ["M9", 519.660, 338.980], ["M9", 519.660, 342.980],
  ["M9", 569.660, 330.980], ["M9", 569.660, 334.980], ["M9", 569.660, 338.980], ["M9", 569.660, 342.980],
  ["M9", 619.660, 330.980], ["M9", 619.660, 334.980], ["M9", 619.660, 338.980], ["M9", 619.660, 342.980],
  ["M9", 19.660, 380.980], ["M9", 19.660, 384.980], ["M9", 19.660, 388.980], ["M9", 19.660, 392.980],
  ["M9", 69.660, 380.980], ["M9", 69.660, 384.980], ["M9", 69.660, 388.980], ["M9", 69.660, 392.980],
  ["M9", 119.660, 380.980], ["M9", 119.660, 384.980], ["M9", 119.660, 388.980], ["M9", 119.660, 392.980],
  ["M9", 169.660, 380.980], ["M9", 169.660, 384.980], ["M9", 169.660, 388.980], ["M9", 169.660, 392.980],
  ["M9", 219.660, 380.980], ["M9", 219.660, 384.980], ["M9", 219.660, 388.980], ["M9", 219.660, 392.980],
  ["M9", 269.660, 380.980], ["M9", 269.660, 384.980], ["M9", 269.660, 388.980], ["M9", 269.660, 392.980],
  ["M9", 319.660, 380.980], ["M9", 319.660, 384.980], ["M9", 319.660, 388.980], ["M9", 319.660, 392.980],
  ["M9", 369.660, 380.980], ["M9", 369.660, 384.980], ["M9", 369.660, 388.980], ["M9", 369.660, 392.980],
  ["M9", 419.660, 380.980], ["M9", 419.660, 384.980], ["M9", 419.660, 388.980], ["M9", 419.660, 392.980],
  ["M9", 469.660, 380.980], ["M9", 469.660, 384.980], ["M9", 469.660, 388.980], ["M9", 469.660, 392.980],
  ["M9", 519.660, 380.980], ["M9", 519.660, 384.980], ["M9", 519.660, 388.980], ["M9", 519.660, 392.980],
  ["M9", 569.660, 380.980], ["M9", 569.660, 384.980], ["M9", 569.660, 388.980], ["M9", 569.660, 392.980],
  ["M9", 619.660, 380.980], ["M9", 619.660, 384.980], ["M9", 619.660, 388.980], ["M9", 619.660, 392.980],
  ["M9", 19.660, 430.980], ["M9", 19.660, 434.980], ["M9", 19.660, 438.980], ["M9", 19.660, 442.980],
  ["M9", 69.660, 430.980], ["M9", 69.660, 434.980], ["M9", 69.660, 438.980], ["M9", 69.660, 442.980],
  ["M9", 119.660, 430.980], ["M9", 119.660, 434.980], ["M9", 119.660, 438.980], ["M9", 119.660, 442.980],
  ["M9", 169.660, 430.980], ["M9", 169.660, 434.980], ["M9", 169.660, 438.980], ["M9", 169.660, 442.980],
  ["M9", 219.660, 430.980], ["M9", 219.660, 434.980], ["M9", 219.660, 438.980], ["M9", 219.660, 442.980],
  ["M9", 269.660, 430.980], ["M9", 269.660, 434.980], ["M9", 269.660, 438.980], ["M9", 269.660, 442.980],
  ["M9", 319.660, 430.980], ["M9", 319.660, 434.980], ["M9", 319.660, 438.980], ["M9", 319.660, 442.980],
  ["M9", 369.660, 430.980], ["M9", 369.660, 434.980], ["M9", 369.660, 438.980], ["M9", 369.660, 442.980],
  ["M9", 419.660, 430.980], ["M9", 419.660, 434.980], ["M9", 419.660, 438.980], ["M9", 419.660, 442.980],
  ["M9", 469.660, 430.980], ["M9", 469.660, 434.980], ["M9", 469.660, 438.980], ["M9", 469.660, 442.980],
  ["M9", 519.660, 430.980], ["M9", 519.660, 434.980], ["M9", 519.660, 438.980], ["M9", 519.660, 442.980],
  ["M9", 569.660, 430.980], ["M9", 569.660, 434.980], ["M9", 569.660, 438.980], ["M9", 569.660, 442.980],
  ["M9", 619.660, 430.980], ["M9", 619.660, 434.980], ["M9", 619.660, 438.980], ["M9", 619.660, 442.980],
  ["M9", 19.660, 480.980], ["M9", 19.660, 484.980], ["M9", 19.660, 488.980], ["M9", 19.660, 492.980],
  ["M9", 69.660, 480.980], ["M9", 69.660, 484.980], ["M9", 69.660, 488.980], ["M9", 69.660, 492.980],
  ["M9", 119.660, 480.980], ["M9", 119.660, 484.980], ["M9", 119.660, 488.980], ["M9", 119.660, 492.980],
  ["M9", 169.660, 480.980], ["M9", 169.660, 484.980], ["M9", 169.660, 488.980], ["M9", 169.660, 492.980],
  ["M9", 219.660, 480.980], ["M9", 219.660, 484.980], ["M9", 219.660, 488.980], ["M9", 219.660, 492.980],
  ["M9", 269.660, 480.980], ["M9", 269.660, 484.980], ["M9", 269.660, 488.980], ["M9", 269.660, 492.980],
  ["M9", 319.660, 480.980], ["M9", 319.660, 484.980], ["M9", 319.660, 488.980], ["M9", 319.660, 492.980],
  ["M9", 369.660, 480.980], ["M9", 369.660, 484.980], ["M9", 369.660, 488.980], ["M9", 369.660, 492.980],
  ["M9", 419.660, 480.980], ["M9", 419.660, 484.980], ["M9", 419.660, 488.980], ["M9", 419.660, 492.980],
  ["M9", 469.660, 480.980], ["M9", 469.660, 484.980], ["M9", 469.660, 488.980], ["M9", 469.660, 492.980],
  ["M9", 519.660, 480.980], ["M9", 519.660, 484.980], ["M9", 519.660, 488.980], ["M9", 519.660, 492.980],
  ["M9", 569.660, 480.980], ["M9", 569.660, 484.980], ["M9", 569.660, 488.980], ["M9", 569.660, 492.980],
  ["M9", 619.660, 480.980], ["M9", 619.660, 484.980], ["M9", 619.660, 488.980], ["M9", 619.660, 492.980],
]
sources.VSS = [
  ["M9", 44.660, 5.980], ["M9", 44.660, 9.980], ["M9", 44.660, 13.980], ["M9", 44.660, 17.980],
  ["M9", 94.660, 5.980], ["M9", 94.660, 9.980], ["M9", 94.660, 13.980], ["M9", 94.660, 17.980],
  ["M9", 144.660, 5.980], ["M9", 144.660, 9.980], ["M9", 144.660, 13.980], ["M9", 144.660, 17.980],
  ["M9", 194.660, 5.980], ["M9", 194.660, 9.980], ["M9", 194.660, 13.980], ["M9", 194.660, 17.980],
  ["M9", 244.660, 5.980], ["M9", 244.660, 9.980], ["M9", 244.660, 13.980], ["M9", 244.660, 17.980],
  ["M9", 294.660, 5.980], ["M9", 294.660, 9.980], ["M9", 294.660, 13.980], ["M9", 294.660, 17.980],
  ["M9", 344.660, 5.980], ["M9", 344.660, 9.980], ["M9", 344.660, 13.980], ["M9", 344.660, 17.980],
  ["M9", 394.660, 5.980], ["M9", 394.660, 9.980], ["M9", 394.660, 13.980], ["M9", 394.660, 17.980],
  ["M9", 444.660, 5.980], ["M9", 444.660, 9.980], ["M9", 444.660, 13.980], ["M9", 444.660, 17.980],
  ["M9", 494.660, 5.980], ["M9", 494.660, 9.980], ["M9", 494.660, 13.980], ["M9", 494.660, 17.980],
  ["M9", 544.660, 5.980], ["M9", 544.660, 9.980], ["M9", 544.660, 13.980], ["M9", 544.660, 17.980],
  ["M9", 594.660, 5.980], ["M9", 594.660, 9.980], ["M9", 594.660, 13.980], ["M9", 594.660, 17.980],
  ["M9", 644.660, 5.980], ["M9", 644.660, 9.980], ["M9", 644.660, 13.980], ["M9", 644.660, 17.980],
  ["M9", 44.660, 55.980], ["M9", 44.660, 59.980], ["M9", 44.660, 63.980], ["M9", 44.660, 67.980],
  ["M9", 94.660, 55.980], ["M9", 94.660, 59.980], ["M9", 94.660, 63.980], ["M9", 94.660, 67.980],
  ["M9", 144.660, 55.980], ["M9", 144.660, 59.980], ["M9", 144.660, 63.980], ["M9", 144.660, 67.980],
  ["M9", 194.660, 55.980], ["M9", 194.660, 59.980], ["M9", 194.660, 63.980], ["M9", 194.660, 67.980],
  ["M9", 244.660, 55.980], ["M9", 244.660, 59.980], ["M9", 244.660, 63.980], ["M9", 244.660, 67.980],
  ["M9", 294.660, 55.980], ["M9", 294.660, 59.980], ["M9", 294.660, 63.980], ["M9", 294.660, 67.980],
  ["M9", 344.660, 55.980], ["M9", 344.660, 59.980], ["M9", 344.660, 63.980], ["M9", 344.660, 67.980],
  ["M9", 394.660, 55.980], ["M9", 394.660, 59.980], ["M9", 394.660, 63.980], ["M9", 394.660, 67.980],
  ["M9", 444.660, 55.980], ["M9", 444.660, 59.980], ["M9", 444.660, 63.980], ["M9", 444.660, 67.980],
  ["M9", 494.660, 55.980], ["M9", 494.660, 59.980], ["M9", 494.660, 63.980], ["M9", 494.660, 67.980],
  ["M9", 544.660, 55.980], ["M9", 544.660, 59.980], ["M9", 544.660, 63.980], ["M9", 544.660, 67.980],
  ["M9", 594.660, 55.980], ["M9", 594.660, 59.980], ["M9", 594.660, 63.980], ["M9", 594.660, 67.980],
  ["M9", 644.660, 55.980], ["M9", 644.660, 59.980], ["M9", 644.660, 63.980], ["M9", 644.660, 67.980],
  ["M9", 44.660, 105.980], ["M9", 44.660, 109.980], ["M9", 44.660, 113.980], ["M9", 44.660, 117.980],
  ["M9", 94.660, 105.980], ["M9", 94.660, 109.980], ["M9", 94.660, 113.980], ["M9", 94.660, 117.980],
  ["M9", 144.660, 105.980], ["M9", 144.660, 109.980], ["M9", 144.660, 113.980], ["M9", 144.660, 117.980],
  ["M9", 194.660, 105.980], ["M9", 194.660, 109.980], ["M9", 194.660, 113.980], ["M9", 194.660, 117.980],
  ["M9", 244.660, 105.980], ["M9", 244.660, 109.980], ["M9", 244.660, 113.980], ["M9", 244.660, 117.980],
  ["M9", 294.660, 105.980], ["M9", 294.660, 109.980], ["M9", 294.660, 113.980], ["M9", 294.660, 117.980],
  ["M9", 344.660, 105.980], ["M9", 344.660, 109.980], ["M9", 344.660, 113.980], ["M9", 344.660, 117.980],
  ["M9", 394.660, 105.980], ["M9", 394.660, 109.980], ["M9", 394.660, 113.980], ["M9", 394.660, 117.980],
  ["M9", 444.660, 105.980], ["M9", 444.660, 109.980], ["M9", 444.660, 113.980], ["M9", 444.660, 117.980],
  ["M9", 494.660, 105.980], ["M9", 494.660, 109.980], ["M9", 494.660, 113.980], ["M9", 494.660, 117.980],
  ["M9", 544.660, 105.980], ["M9", 544.660, 109.980], ["M9", 544.660, 113.980], ["M9", 544.660, 117.980],
  ["M9", 594.660, 105.980], ["M9", 594.660, 109.980], ["M9", 594.660, 113.980], ["M9", 594.660, 117.980],
  ["M9", 644.660, 105.980], ["M9", 644.660, 109.980], ["M9", 644.660, 113.980], ["M9", 644.660, 117.980],
  ["M9", 44.660, 155.980], ["M9", 44.660, 159.980], ["M9", 44.660, 163.980], ["M9", 44.660, 167.980],
  ["M9", 94.660, 155.980], ["M9", 94.660, 159.980], ["M9", 94.660, 163.980], ["M9", 94.660, 167.980],
  ["M9", 144.660, 155.980], ["M9", 144.660, 159.980], ["M9", 144.660, 163.980], ["M9", 144.660, 167.980],
  ["M9", 194.660, 155.980], ["M9", 194.660, 159.980], ["M9", 194.660, 163.980], ["M9", 194.660, 167.980],
  ["M9", 244.660, 155.980], ["M9", 244.660, 159.980], ["M9", 244.660, 163.980], ["M9", 244.660, 167.980],
  ["M9", 294.660, 155.980], ["M9", 294.660, 159.980], ["M9", 294.660, 163.980], ["M9", 294.660, 167.980],
  ["M9", 344.660, 155.980], ["M9", 344.660, 159.980], ["M9", 344.660, 163.980], ["M9", 344.660, 167.980],
  ["M9", 394.660, 155.980], ["M9", 394.660, 159.980], ["M9", 394.660, 163.980], ["M9", 394.660, 167.980],
  ["M9", 444.660, 155.980], ["M9", 444.660, 159.980], ["M9", 444.660, 163.980], ["M9", 444.660, 167.980],
  ["M9", 494.660, 155.980], ["M9", 494.660, 159.980], ["M9", 494.660, 163.980], ["M9", 494.660, 167.980],
  ["M9", 544.660, 155.980], ["M9", 544.660, 159.980], ["M9", 544.660, 163.980], ["M9", 544.660, 167.980],
  ["M9", 594.660, 155.980], ["M9", 594.660, 159.980], ["M9", 594.660, 163.980], ["M9", 594.660, 167.980],
  ["M9", 644.660, 155.980], ["M9", 644.660, 159.980], ["M9", 644.660, 163.980], ["M9", 644.660, 167.980],
  ["M9", 44.660, 205.980], ["M9", 44.660, 209.980], ["M9", 44.660, 213.980], ["M9", 44.660, 217.980],
  ["M9", 94.660, 205.980], ["M9", 94.660, 209.980], ["M9", 94.660, 213.980], ["M9", 94.660, 217.980],
  ["M9", 144.660, 205.980], ["M9", 144.660, 209.980], ["M9", 144.660, 213.980], ["M9", 144.660, 217.980],
  ["M9", 194.660, 205.980], ["M9", 194.660, 209.980], ["M9", 194.660, 213.980], ["M9", 194.660, 217.980],
  ["M9", 244.660, 205.980], ["M9", 244.660, 209.980], ["M9", 244.660, 213.980], ["M9", 244.660, 217.980],
  ["M9", 294.660, 205.980], ["M9", 294.660, 209.980], ["M9", 294.660, 213.980], ["M9", 294.660, 217.980],
  ["M9", 344.660, 205.980], ["M9", 344.660, 209.980], ["M9", 344.660, 213.980], ["M9", 344.660, 217.980],
  ["M9", 394.660, 205.980], ["M9", 394.660, 209.980], ["M9", 394.660, 213.980], ["M9", 394.660, 217.980],
  ["M9", 444.660, 205.980], ["M9", 444.660, 209.980], ["M9", 444.660, 213.980], ["M9", 444.660, 217.980],
  ["M9", 494.660, 205.980], ["M9", 494.660, 209.980], ["M9", 494.660, 213.980], ["M9", 494.660, 217.980],
  ["M9", 544.660, 205.980], ["M9", 544.660, 209.980], ["M9", 544.660, 213.980], ["M9", 544.660, 217.980],
  ["M9", 594.660, 205.980], ["M9", 594.660, 209.980], ["M9", 594.660, 213.980], ["M9", 594.660, 217.980],
  ["M9", 644.660, 205.980], ["M9", 644.660, 209.980], ["M9", 644.660, 213.980], ["M9", 644.660, 217.980],
  ["M9", 44.660, 255.980], ["M9", 44.660, 259.980], ["M9", 44.660, 263.980], ["M9", 44.660, 267.980],
  ["M9", 94.660, 255.980], ["M9", 94.660, 259.980], ["M9", 94.660, 263.980], ["M9", 94.660, 267.980],
  ["M9", 144.660, 255.980], ["M9", 144.660, 259.980], ["M9", 144.660, 263.980], ["M9", 144.660, 267.980],
  ["M9", 194.660, 255.980], ["M9", 194.660, 259.980], ["M9", 194.660, 263.980], ["M9", 194.660, 267.980],
  ["M9", 244.660, 255.980], ["M9", 244.660, 259.980], ["M9", 244.660, 263.980], ["M9", 244.660, 267.980],
  ["M9", 294.660, 255.980], ["M9", 294.660, 259.980], ["M9", 294.660, 263.980], ["M9", 294.660, 267.980],
  ["M9", 344.660, 255.980], ["M9", 344.660, 259.980], ["M9", 344.660, 263.980], ["M9", 344.660, 267.980],
  ["M9", 394.660, 255.980], ["M9", 394.660, 259.980], ["M9", 394.660, 263.980], ["M9", 394.660, 267.980],
  ["M9", 444.660, 255.980], ["M9", 444.660, 259.980], ["M9", 444.660, 263.980], ["M9", 444.660, 267.980],
  ["M9", 494.660, 255.980], ["M9", 494.660, 259.980], ["M9", 494.660, 263.980], ["M9", 494.660, 267.980],
  ["M9", 544.660, 255.980], ["M9", 544.660, 259.980], ["M9", 544.660, 263.980], ["M9", 544.660, 267.980],
  ["M9", 594.660, 255.980], ["M9", 594.660, 259.980], ["M9", 594.660, 263.980], ["M9", 594.660, 267.980],
  ["M9", 644.660, 255.980], ["M9", 644.660, 259.980], ["M9", 644.660, 263.980], ["M9", 644.660, 267.980],
  ["M9", 44.660, 305.980], ["M9", 44.660, 309.980], ["M9", 44.660, 313.980], ["M9", 44.660, 317.980],
  ["M9", 94.660, 305.980], ["M9", 94.660, 309.980], ["M9", 94.660, 313.980], ["M9", 94.660, 317.980],
  ["M9", 144.660, 305.980], ["M9", 144.660, 309.980], ["M9", 144.660, 313.980], ["M9", 144.660, 317.980],
  ["M9", 194.660, 305.980], ["M9", 194.660, 309.980], ["M9", 194.660, 313.980], ["M9", 194.660, 317.980],
  ["M9", 244.660, 305.980], ["M9", 244.660, 309.980], ["M9", 244.660, 313.980], ["M9", 244.660, 317.980],
  ["M9", 294.660, 305.980], ["M9", 294.660, 309.980], ["M9", 294.660, 313.980], ["M9", 294.660, 317.980],
  ["M9", 344.660, 305.980], ["M9", 344.660, 309.980], ["M9", 344.660, 313.980], ["M9", 344.660, 317.980],
  ["M9", 394.660, 305.980], ["M9", 394.660, 309.980], ["M9", 394.660, 313.980], ["M9", 394.660, 317.980],
  ["M9", 444.660, 305.980], ["M9", 444.660, 309.980], ["M9", 444.660, 313.980], ["M9", 444.660, 317.980],
  ["M9", 494.660, 305.980], ["M9", 494.660, 309.980], ["M9", 494.660, 313.980], ["M9", 494.660, 317.980],
  ["M9", 544.660, 305.980], ["M9", 544.660, 309.980], ["M9", 544.660, 313.980], ["M9", 544.660, 317.980],
  ["M9", 594.660, 305.980], ["M9", 594.660, 309.980], ["M9", 594.660, 313.980], ["M9", 594.660, 317.980],
  ["M9", 644.660, 305.980], ["M9", 644.660, 309.980], ["M9", 644.660, 313.980], ["M9", 644.660, 317.980],
  ["M9", 44.660, 355.980], ["M9", 44.660, 359.980], ["M9", 44.660, 363.980], ["M9", 44.660, 367.980],
  ["M9", 94.660, 355.980], ["M9", 94.660, 359.980], ["M9", 94.660, 363.980], ["M9", 94.660, 367.980],
  ["M9", 144.660, 355.980], ["M9", 144.660, 359.980], ["M9", 144.660, 363.980], ["M9", 144.660, 367.980],
  ["M9", 194.660, 355.980], ["M9", 194.660, 359.980], ["M9", 194.660, 363.980], ["M9", 194.660, 367.980],
  ["M9", 244.660, 355.980], ["M9", 244.660, 359.980], ["M9", 244.660, 363.980], ["M9", 244.660, 367.980],
  ["M9", 294.660, 355.980], ["M9", 294.660, 359.980], ["M9", 294.660, 363.980], ["M9", 294.660, 367.980],
  ["M9", 344.660, 355.980], ["M9", 344.660, 359.980], ["M9", 344.660, 363.980], ["M9", 344.660, 367.980],
  ["M9", 394.660, 355.980], ["M9", 394.660, 359.980], ["M9", 394.660, 363.980], ["M9", 394.660, 367.980],
  ["M9", 444.660, 355.980], ["M9", 444.660, 359.980], ["M9", 444.660, 363.980], ["M9", 444.660, 367.980],
  ["M9", 494.660, 355.980], ["M9", 494.660, 359.980], ["M9", 494.660, 363.980], ["M9", 494.660, 367.980],
  ["M9", 544.660, 355.980], ["M9", 544.660, 359.980], ["M9", 544.660, 363.980], ["M9", 544.660, 367.980],
  ["M9", 594.660, 355.980], ["M9", 594.660, 359.980], ["M9", 594.660, 363.980], ["M9", 594.660, 367.980],
  ["M9", 644.660, 355.980], ["M9", 644.660, 359.980], ["M9", 644.660, 363.980], ["M9", 644.660, 367.980],
  ["M9", 44.660, 405.980], ["M9", 44.660, 409.980], ["M9", 44.660, 413.980], ["M9", 44.660, 417.980],
  ["M9", 94.660, 405.980], ["M9", 94.660, 409.980], ["M9", 94.660, 413.980], ["M9", 94.660, 417.980],
  ["M9", 144.660, 405.980], ["M9", 144.660, 409.980], ["M9", 144.660, 413.980], ["M9", 144.660, 417.980],
  ["M9", 194.660, 405.980], ["M9", 194.660, 409.980], ["M9", 194.660, 413.980], ["M9", 194.660, 417.980],
  ["M9", 244.660, 405.980], ["M9", 244.660, 409.980], ["M9", 244.660, 413.980], ["M9", 244.660, 417.980],
  ["M9", 294.660, 405.980], ["M9", 294.660, 409.980], ["M9", 294.660, 413.980], ["M9", 294.660, 417.980],
  ["M9", 344.660, 405.980], ["M9", 344.660, 409.980], ["M9", 344.660, 413.980], ["M9", 344.660, 417.980],
  ["M9", 394.660, 405.980], ["M9", 394.660, 409.980], ["M9", 394.660, 413.980], ["M9", 394.660, 417.980],
  ["M9", 444.660, 405.980], ["M9", 444.660, 409.980], ["M9", 444.660, 413.980], ["M9", 444.660, 417.980],
  ["M9", 494.660, 405.980], ["M9", 494.660, 409.980], ["M9", 494.660, 413.980], ["M9", 494.660, 417.980],
  ["M9", 544.660, 405.980], ["M9", 544.660, 409.980], ["M9", 544.660, 413.980], ["M9", 544.660, 417.980],
  ["M9", 594.660, 405.980], ["M9", 594.660, 409.980], ["M9", 594.660, 413.980], ["M9", 594.660, 417.980],
  ["M9", 644.660, 405.980], ["M9", 644.660, 409.980], ["M9", 644.660, 413.980], ["M9", 644.660, 417.980],
  ["M9", 44.660, 455.980], ["M9", 44.660, 459.980], ["M9", 44.660, 463.980], ["M9", 44.660, 467.980],
  ["M9", 94.660, 455.980], ["M9", 94.660, 459.980], ["M9", 94.660, 463.980], ["M9", 94.660, 467.980],
  ["M9", 144.660, 455.980], ["M9", 144.660, 459.980], ["M9", 144.660, 463.980], ["M9", 144.660, 467.980],
  ["M9", 194.660, 455.980], ["M9", 194.660, 459.980], ["M9", 194.660, 463.980], ["M9", 194.660, 467.980],
  ["M9", 244.660, 455.980], ["M9", 244.660, 459.980], ["M9", 244.660, 463.980], ["M9", 244.660, 467.980],
  ["M9", 294.660, 455.980], ["M9", 294.660, 459.980], ["M9", 294.660, 463.980], ["M9", 294.660, 467.980],
  ["M9", 344.660, 455.980], ["M9", 344.660, 459.980], ["M9", 344.660, 463.980], ["M9", 344.660, 467.980],
  ["M9", 394.660, 455.980], ["M9", 394.660, 459.980], ["M9", 394.660, 463.980], ["M9", 394.660, 467.980],
  ["M9", 444.660, 455.980], ["M9", 444.660, 459.980], ["M9", 444.660, 463.980], ["M9", 444.660, 467.980],
  ["M9", 494.660, 455.980], ["M9", 494.660, 459.980], ["M9", 494.660, 463.980], ["M9", 494.660, 467.980],
  ["M9", 544.660, 455.980], ["M9", 544.660, 459.980], ["M9", 544.660, 463.980], ["M9", 544.660, 467.980],
  ["M9", 594.660, 455.980], ["M9", 594.660, 459.980], ["M9", 594.660, 463.980], ["M9", 594.660, 467.980],
  ["M9", 644.660, 455.980], ["M9", 644.660, 459.980], ["M9", 644.660, 463.980], ["M9", 644.660, 467.980],
]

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
