# =============================================================================
# harq_lane.toml : sign-off configuration of the lane partition
# =============================================================================
include = "signoff/harq_lane.limits.toml"
design  = "designs/harq_lane.json"

[files]
synth = "build/harq_lane/synth.v"
def   = "build/harq_lane/6_final.def"
gds   = "build/harq_lane/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/harq_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/harq_lane.shift.sdc"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# The top keeps 45% and 40% of clk_dem at its LLR ports and 50% of clk_core at
# its decoder ports; the lane's share adds the top's wire from each pin. The
# internal ports split each register-to-register path half and half.
[[timing.port]]
name       = ["llr_valid", "llr_data*", "llr_ready"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name       = ["dec_*"]
input_pct  = [0.0, 55.0]
output_pct = [0.0, 55.0]

[[timing.port]]
name       = ["rst_core_n"]
input_pct  = [0.0, 25.0]

[[timing.port]]
name       = ["pg_*", "pb_*", "cfg_*"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["*"]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0
