# =============================================================================
# harq_lane.toml : sign-off configuration of the lane partition
# =============================================================================
include = "signoff/harq_lane.limits.toml"
design  = "designs/harq_lane.json"

[files]
synth = "build/harq_lane/synth.v"
def   = "build/harq_lane/final.def"
gds   = "build/harq_lane/final.gds"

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
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after placement, and the RTL ties the scan outputs low"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no lane register is wider than 16 bits, so the upper half of the configuration write data is never read"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.read_gray", "u_ingress.write_gray", "u_regs.enable"]
reason = "the ingress FIFO's Gray pointers, and the lane enable that the clk_dem side reads, each pass a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_ingress.u_write_reset_sync.stage"]
reason = "a core reset also resets the FIFO's clk_dem side through that side's own reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_dem_n"]
to     = ["u_ingress.u_write_reset_sync.stage"]
reason = "the raw demapper reset clears only the reset synchronizer of the ingress FIFO's clk_dem side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.u_write_reset_sync.stage"]
to     = ["u_ingress.u_dem_reset_sync.meta"]
reason = "the clk_core side takes the demapper reset from the clk_dem side's reset synchronizer through a two-stage synchronizer, so the page control sees it at a clk_core edge"

[[crossing]]
scheme = "qualified"
from   = ["u_ingress.g_entry[*].entry_data"]
reason = "FIFO words are taken on clk_core, into the head queue and the page control's start tags, only when the synchronized write pointer shows them written and stable"

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# The top keeps 45% and 40% of clk_dem at its LLR ports and 50% of clk_core at
# its decoder ports. The lane's share adds the top's wire from each pin, and
# the internal ports split each register-to-register path half and half.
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
