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
