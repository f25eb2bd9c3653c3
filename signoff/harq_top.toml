# =============================================================================
# harq_top.toml : sign-off configuration of the top level
# =============================================================================
include  = "signoff/harq_top.limits.toml"
design   = "designs/harq_top.json"
patience = 3

[files]
synth = "build/harq_top/synth.v"
def   = "build/harq_top/final.def"
gds   = "build/harq_top/final.gds"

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
gds  = "build/harq_lane/final.gds"
lib  = { slow = "build/harq_lane/harq_lane_ss.lib", typical = "build/harq_lane/harq_lane_tt.lib", fast = "build/harq_lane/harq_lane_ff.lib" }
report = "build/so_lane_full/report.json"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["axi_arid", "axi_awid", "axi_arlen", "axi_awlen", "axi_arsize", "axi_awsize", "axi_arburst", "axi_awburst", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]", "axi_araddr[8]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[6]", "axi_awaddr[7]", "axi_awaddr[8]"]
reason = "every burst is one page of 32 beats of 16 bytes with ID 0, so the IDs, lengths, sizes and burst types are fixed, and a page's DDR address is a multiple of 512 bytes"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "axi_bid", "axi_rid", "axi_bresp[0]", "axi_rresp[0]", "grant_data[0]", "grant_data[1]", "grant_data[2]", "grant_data[3]", "grant_data[4]", "grant_data[5]", "grant_data[6]", "grant_data[7]", "grant_data[8]", "grant_data[9]", "grant_data[10]", "grant_data[11]", "grant_data[12]", "grant_data[13]", "grant_data[14]", "grant_data[15]", "grant_data[16]", "grant_data[17]", "grant_data[18]", "grant_data[19]"]
reason = "the slave tells a transfer by HTRANS[1] alone, every burst uses ID 0 in order, an error response is told by RESP[1], and grant bits 19 to 0 are reserved"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.bus_request", "u_regs.bus_acknowledge", "u_datapath.u_staging.axi_request_q", "u_datapath.u_staging.axi_ack_q", "u_datapath.u_staging.core_request_q", "u_datapath.u_staging.core_ack_q"]
reason = "request and acknowledge of the register and staging handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_datapath.u_staging.*.write_gray", "u_datapath.u_staging.*.release_gray"]
gated_by = ["u_rst_core.stage", "u_rst_axi.stage", "u_datapath.u_staging.core_flush_q", "u_datapath.u_staging.axi_flush_q",
            "u_datapath.u_staging.u_axi_to_core.held", "u_datapath.u_staging.u_core_to_axi.held",
            "u_datapath.u_axi.aw_pages_q", "u_datapath.u_axi.w_pages_q", "u_datapath.u_axi.w_valid_q",
            "u_datapath.u_axi.writes_out_q", "u_datapath.u_axi.reads_out_q", "u_datapath.u_axi.r_active_q"]
reason   = "Gray pointers of the staging queues, each through a two-stage synchronizer that its own domain's reset and queue flush clear; the flush also takes the other side's reset request from the second stage of its own synchronizer, a signal of the same domain, so that a pointer cleared by the other side's reset is never taken before it; on the clk_axi side the flush clears the queues only once the AXI master has drained, which its write, read and page counters decide"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_rst_core.stage", "u_rst_lane.stage", "u_rst_lane_stage*.q"]
reason = "the raw core reset only clears the core reset synchronizer, and the lanes' one with its last stage registered once for each lane"

[[crossing]]
scheme = "reset"
from   = ["rst_axi_n"]
to     = ["u_rst_axi.stage"]
reason = "the raw AXI reset only clears its reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_fab_n"]
to     = ["u_rst_fab.stage"]
reason = "the raw fabric reset only clears its reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.bus_write", "u_ahb.bus_wdata", "u_ahb.bus_addr", "u_regs.bus_error", "u_regs.bus_rdata"]
reason = "register access fields, held stable while the request or acknowledge that announces them passes its synchronizer, also through a reset of either clock domain, which never clears a field that the other side may still sample"

[[crossing]]
scheme = "qualified"
from   = ["u_datapath.u_staging.*.storage"]
reason = "staging queue words, read only when the synchronized write pointer shows them written"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_lane*.scan_in"]
modes  = ["func"]
reason = "scan data into the lanes' chains, which no flip-flop takes in the functional mode: scan_en is held at 0 there, and the proof of the placed lane against its RTL, which leaves scan_in unread, holds scan_en at 0 too; the constraints time these inputs in the shift mode"

[[crossing]]
scheme = "other"
from   = ["rst_dem_n", "u_rst_lane_stage*.q"]
to     = ["u_lane*.rst_dem_n", "u_lane*.rst_core_n"]
reason = "the lanes take the raw demapper reset and the registered core reset, and synchronize each into their own clock domains"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the top's own chains are stitched by location after placement, and the RTL ties their scan outputs low"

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

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------
[[goal]]
figure = "bench_aligned_llr_low_cycles"   # FIGURE aligned_llr_low_cycles of the aligned_retx run
max    = 0                                # llr_ready never falls while a lane's demapper offers a word
