# =============================================================================
# harq_top.toml : sign-off configuration of the top level
# =============================================================================
include = "signoff/harq_top.limits.toml"
design  = "designs/harq_top.json"
patience = 3

[files]
synth = "build/harq_top/synth.v"
def   = "build/harq_top/6_final.def"
gds   = "build/harq_top/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/harq_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/harq_top.shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "harq_lane"
lef  = "build/harq_lane/harq_lane.lef"
gds  = "build/harq_lane/6_final.gds"
lib  = { slow = "build/harq_lane/harq_lane_ss.lib", typical = "build/harq_lane/harq_lane_tt.lib", fast = "build/harq_lane/harq_lane_ff.lib" }

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"

# -----------------------------------------------------------------------------
# Port budgets beyond the specification's functional ones
# -----------------------------------------------------------------------------
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["llr*"]
modes      = ["shift"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["grant*", "dec*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = ["axi_*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["ahb_*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 45.0]
