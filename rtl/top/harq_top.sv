// ============================================================================
// harq_top.sv : Tyree-HARQ top level with eight lanes
// ============================================================================
module harq_top
  import harq_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         clk_dem,
  input  logic                         clk_axi,
  input  logic                         clk_fab,
  input  logic                         rst_core_n,
  input  logic                         rst_dem_n,
  input  logic                         rst_axi_n,
  input  logic                         rst_fab_n,

  // lane 0
  input  logic                         llr0_valid,
  output logic                         llr0_ready,
  input  logic [INGRESS_WIDTH-1:0]     llr0_data,
  output logic                         dec0_valid,
  input  logic                         dec0_ready,
  output logic [DECODER_WIDTH-1:0]     dec0_data,

  // lane 1
  input  logic                         llr1_valid,
  output logic                         llr1_ready,
  input  logic [INGRESS_WIDTH-1:0]     llr1_data,
  output logic                         dec1_valid,
  input  logic                         dec1_ready,
  output logic [DECODER_WIDTH-1:0]     dec1_data,

  // lane 2
  input  logic                         llr2_valid,
  output logic                         llr2_ready,
  input  logic [INGRESS_WIDTH-1:0]     llr2_data,
  output logic                         dec2_valid,
  input  logic                         dec2_ready,
  output logic [DECODER_WIDTH-1:0]     dec2_data,

  // lane 3
  input  logic                         llr3_valid,
  output logic                         llr3_ready,
  input  logic [INGRESS_WIDTH-1:0]     llr3_data,
  output logic                         dec3_valid,
  input  logic                         dec3_ready,
  output logic [DECODER_WIDTH-1:0]     dec3_data,

  // lane 4
  input  logic                         llr4_valid,
  output logic                         llr4_ready,
  input  logic [INGRESS_WIDTH-1:0]     llr4_data,
  output logic                         dec4_valid,
  input  logic                         dec4_ready,
  output logic [DECODER_WIDTH-1:0]     dec4_data,

  // lane 5
  input  logic                         llr5_valid,
  output logic                         llr5_ready,
  input  logic [INGRESS_WIDTH-1:0]     llr5_data,
  output logic                         dec5_valid,
  input  logic                         dec5_ready,
  output logic [DECODER_WIDTH-1:0]     dec5_data,

  // lane 6
  input  logic                         llr6_valid,
  output logic                         llr6_ready,
  input  logic [INGRESS_WIDTH-1:0]     llr6_data,
  output logic                         dec6_valid,
  input  logic                         dec6_ready,
  output logic [DECODER_WIDTH-1:0]     dec6_data,

  // lane 7
  input  logic                         llr7_valid,
  output logic                         llr7_ready,
  input  logic [INGRESS_WIDTH-1:0]     llr7_data,
  output logic                         dec7_valid,
  input  logic                         dec7_ready,
  output logic [DECODER_WIDTH-1:0]     dec7_data,

  // grants
  input  logic                         grant_valid,
  output logic                         grant_ready,
  input  logic [63:0]                  grant_data,

  // AXI4 master
  output logic                         axi_awvalid,
  input  logic                         axi_awready,
  output logic [AXI_ID_WIDTH-1:0]      axi_awid,
  output logic [AXI_ADDR_WIDTH-1:0]    axi_awaddr,
  output logic [7:0]                   axi_awlen,
  output logic [2:0]                   axi_awsize,
  output logic [1:0]                   axi_awburst,
  output logic                         axi_wvalid,
  input  logic                         axi_wready,
  output logic [AXI_DATA_WIDTH-1:0]    axi_wdata,
  output logic [AXI_DATA_WIDTH/8-1:0]  axi_wstrb,
  output logic                         axi_wlast,
  input  logic                         axi_bvalid,
  output logic                         axi_bready,
  input  logic [AXI_ID_WIDTH-1:0]      axi_bid,
  input  logic [1:0]                   axi_bresp,
  output logic                         axi_arvalid,
  input  logic                         axi_arready,
  output logic [AXI_ID_WIDTH-1:0]      axi_arid,
  output logic [AXI_ADDR_WIDTH-1:0]    axi_araddr,
  output logic [7:0]                   axi_arlen,
  output logic [2:0]                   axi_arsize,
  output logic [1:0]                   axi_arburst,
  input  logic                         axi_rvalid,
  output logic                         axi_rready,
  input  logic [AXI_ID_WIDTH-1:0]      axi_rid,
  input  logic [AXI_DATA_WIDTH-1:0]    axi_rdata,
  input  logic [1:0]                   axi_rresp,
  input  logic                         axi_rlast,

  // AHB-Lite slave
  input  logic                         ahb_hsel,
  input  logic [15:0]                  ahb_haddr,
  input  logic [1:0]                   ahb_htrans,
  input  logic                         ahb_hwrite,
  input  logic [2:0]                   ahb_hsize,
  input  logic [31:0]                  ahb_hwdata,
  input  logic                         ahb_hready,
  output logic                         ahb_hreadyout,
  output logic [31:0]                  ahb_hrdata,
  output logic                         ahb_hresp,

  // scan
  input  logic                         scan_en,
  // the inputs of the top's own chains are connected when they are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ALL_SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ALL_SCAN_CHAINS-1:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------
  logic             rst_core_sync_n;
  logic             rst_lane_n;
  logic [LANES-1:0] rst_lane_stage_n;
  logic             rst_axi_sync_n;
  logic             rst_fab_sync_n;

  reset_sync #(.STAGES(2)) u_rst_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .rst_sync_n (rst_core_sync_n)
  );

  reset_sync #(.STAGES(2)) u_rst_lane (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .rst_sync_n (rst_lane_n)
  );

  reset_sync #(.STAGES(2)) u_rst_axi (
    .clk        (clk_axi),
    .rst_n      (rst_axi_n),
    .rst_sync_n (rst_axi_sync_n)
  );

  reset_sync #(.STAGES(2)) u_rst_fab (
    .clk        (clk_fab),
    .rst_n      (rst_fab_n),
    .rst_sync_n (rst_fab_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Lane reset distribution
  // ---------------------------------------------------------------------------
  // Each lane takes rst_core_n from its own register, placed beside it, so the
  // wire from the centre gets a whole cycle. With the two-stage synchronizer
  // every lane still leaves reset one cycle after the top.
  reset_stage u_rst_lane_stage0 (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rst_lane_n),
    .q     (rst_lane_stage_n[0])
  );

  reset_stage u_rst_lane_stage1 (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rst_lane_n),
    .q     (rst_lane_stage_n[1])
  );

  reset_stage u_rst_lane_stage2 (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rst_lane_n),
    .q     (rst_lane_stage_n[2])
  );

  reset_stage u_rst_lane_stage3 (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rst_lane_n),
    .q     (rst_lane_stage_n[3])
  );

  reset_stage u_rst_lane_stage4 (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rst_lane_n),
    .q     (rst_lane_stage_n[4])
  );

  reset_stage u_rst_lane_stage5 (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rst_lane_n),
    .q     (rst_lane_stage_n[5])
  );

  reset_stage u_rst_lane_stage6 (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rst_lane_n),
    .q     (rst_lane_stage_n[6])
  );

  reset_stage u_rst_lane_stage7 (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rst_lane_n),
    .q     (rst_lane_stage_n[7])
  );

  // ---------------------------------------------------------------------------
  // Lane buses
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]                      pg_req_valid;
  logic [LANES-1:0]                      pg_req_ready;
  logic [LANES-1:0][1:0]                 pg_req_op;
  logic [LANES-1:0][3:0]                 pg_req_process;
  logic [LANES-1:0][1:0]                 pg_req_page;
  logic [LANES-1:0]                      pg_req_combine;
  logic [LANES-1:0]                      pg_req_bank;
  logic [LANES-1:0][WORD_COUNT_BITS-1:0] pg_req_words;
  logic [LANES-1:0]                      pg_req_last;
  logic [LANES-1:0]                      pg_rsp_valid;
  logic [1:0]                            pg_rsp_status;
  logic [FRAME_BITS-1:0]                 pg_rsp_frame;
  logic                                  pg_rsp_bank;
  logic [WORD_COUNT_BITS-1:0]            pg_rsp_words;
  logic [LANES-1:0]                      lane_opened;

  logic [LANES-1:0]                      pb_wr_valid;
  logic [LANES-1:0]                      pb_wr_ready;
  logic [LANES-1:0][LINE_ADDR_BITS-1:0]  pb_wr_addr;
  logic [LANES-1:0][LINE_WIDTH-1:0]      pb_wr_data;
  logic [LANES-1:0]                      pb_rd_valid;
  logic [LANES-1:0]                      pb_rd_ready;
  logic [LANES-1:0][LINE_ADDR_BITS-1:0]  pb_rd_addr;
  logic [LANES-1:0]                      pb_rsp_valid;
  logic [LINE_WIDTH-1:0]                 pb_rsp_data_north;
  logic [LINE_WIDTH-1:0]                 pb_rsp_data_south;
  logic [LANES-1:0]                      lane_wr_pending;

  logic [LANES-1:0]                      cfg_valid;
  logic                                  cfg_write;
  logic [5:0]                            cfg_addr;
  logic [31:0]                           cfg_wdata;
  logic [LANES-1:0]                      cfg_valid_stage;
  logic [LANES-1:0]                      cfg_write_stage;
  logic [LANES-1:0][5:0]                 cfg_addr_stage;
  logic [LANES-1:0][31:0]                cfg_wdata_stage;
  logic [LANES-1:0][31:0]                cfg_rdata_stage;
  logic [LANES-1:0][31:0]                lane_cfg_rdata;

  // ---------------------------------------------------------------------------
  // Lane configuration stages
  // ---------------------------------------------------------------------------
  // Every lane has its own register each way, so layout can place it beside
  // the lane and give the wire from the central registers a whole cycle.
  always_ff @(posedge clk_core) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_core_sync_n) begin
        cfg_valid_stage[lane] <= 1'b0;
        cfg_write_stage[lane] <= 1'b0;
        cfg_addr_stage[lane]  <= '0;
        cfg_wdata_stage[lane] <= '0;
        cfg_rdata_stage[lane] <= '0;
      end else begin
        cfg_valid_stage[lane] <= cfg_valid[lane];
        cfg_write_stage[lane] <= cfg_write;
        cfg_addr_stage[lane]  <= cfg_addr;
        cfg_wdata_stage[lane] <= cfg_wdata;
        cfg_rdata_stage[lane] <= lane_cfg_rdata[lane];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  harq_lane u_lane0 (
    .clk_core       (clk_core),
    .clk_dem        (clk_dem),
    .rst_core_n     (rst_lane_stage_n[0]),
    .rst_dem_n      (rst_dem_n),
    .llr_valid      (llr0_valid),
    .llr_ready      (llr0_ready),
    .llr_data       (llr0_data),
    .dec_valid      (dec0_valid),
    .dec_ready      (dec0_ready),
    .dec_data       (dec0_data),
    .pg_req_valid   (pg_req_valid[0]),
    .pg_req_ready   (pg_req_ready[0]),
    .pg_req_op      (pg_req_op[0]),
    .pg_req_process (pg_req_process[0]),
    .pg_req_page    (pg_req_page[0]),
    .pg_req_combine (pg_req_combine[0]),
    .pg_req_bank    (pg_req_bank[0]),
    .pg_req_words   (pg_req_words[0]),
    .pg_req_last    (pg_req_last[0]),
    .pg_rsp_valid   (pg_rsp_valid[0]),
    .pg_rsp_status  (pg_rsp_status),
    .pg_rsp_frame   (pg_rsp_frame),
    .pg_rsp_bank    (pg_rsp_bank),
    .pg_rsp_words   (pg_rsp_words),
    .pb_wr_valid    (pb_wr_valid[0]),
    .pb_wr_ready    (pb_wr_ready[0]),
    .pb_wr_addr     (pb_wr_addr[0]),
    .pb_wr_data     (pb_wr_data[0]),
    .pb_rd_valid    (pb_rd_valid[0]),
    .pb_rd_ready    (pb_rd_ready[0]),
    .pb_rd_addr     (pb_rd_addr[0]),
    .pb_rsp_valid   (pb_rsp_valid[0]),
    .pb_rsp_data    (pb_rsp_data_north),
    .cfg_valid      (cfg_valid_stage[0]),
    .cfg_write      (cfg_write_stage[0]),
    .cfg_addr       (cfg_addr_stage[0]),
    .cfg_wdata      (cfg_wdata_stage[0]),
    .cfg_rdata      (lane_cfg_rdata[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  harq_lane u_lane1 (
    .clk_core       (clk_core),
    .clk_dem        (clk_dem),
    .rst_core_n     (rst_lane_stage_n[1]),
    .rst_dem_n      (rst_dem_n),
    .llr_valid      (llr1_valid),
    .llr_ready      (llr1_ready),
    .llr_data       (llr1_data),
    .dec_valid      (dec1_valid),
    .dec_ready      (dec1_ready),
    .dec_data       (dec1_data),
    .pg_req_valid   (pg_req_valid[1]),
    .pg_req_ready   (pg_req_ready[1]),
    .pg_req_op      (pg_req_op[1]),
    .pg_req_process (pg_req_process[1]),
    .pg_req_page    (pg_req_page[1]),
    .pg_req_combine (pg_req_combine[1]),
    .pg_req_bank    (pg_req_bank[1]),
    .pg_req_words   (pg_req_words[1]),
    .pg_req_last    (pg_req_last[1]),
    .pg_rsp_valid   (pg_rsp_valid[1]),
    .pg_rsp_status  (pg_rsp_status),
    .pg_rsp_frame   (pg_rsp_frame),
    .pg_rsp_bank    (pg_rsp_bank),
    .pg_rsp_words   (pg_rsp_words),
    .pb_wr_valid    (pb_wr_valid[1]),
    .pb_wr_ready    (pb_wr_ready[1]),
    .pb_wr_addr     (pb_wr_addr[1]),
    .pb_wr_data     (pb_wr_data[1]),
    .pb_rd_valid    (pb_rd_valid[1]),
    .pb_rd_ready    (pb_rd_ready[1]),
    .pb_rd_addr     (pb_rd_addr[1]),
    .pb_rsp_valid   (pb_rsp_valid[1]),
    .pb_rsp_data    (pb_rsp_data_north),
    .cfg_valid      (cfg_valid_stage[1]),
    .cfg_write      (cfg_write_stage[1]),
    .cfg_addr       (cfg_addr_stage[1]),
    .cfg_wdata      (cfg_wdata_stage[1]),
    .cfg_rdata      (lane_cfg_rdata[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  harq_lane u_lane2 (
    .clk_core       (clk_core),
    .clk_dem        (clk_dem),
    .rst_core_n     (rst_lane_stage_n[2]),
    .rst_dem_n      (rst_dem_n),
    .llr_valid      (llr2_valid),
    .llr_ready      (llr2_ready),
    .llr_data       (llr2_data),
    .dec_valid      (dec2_valid),
    .dec_ready      (dec2_ready),
    .dec_data       (dec2_data),
    .pg_req_valid   (pg_req_valid[2]),
    .pg_req_ready   (pg_req_ready[2]),
    .pg_req_op      (pg_req_op[2]),
    .pg_req_process (pg_req_process[2]),
    .pg_req_page    (pg_req_page[2]),
    .pg_req_combine (pg_req_combine[2]),
    .pg_req_bank    (pg_req_bank[2]),
    .pg_req_words   (pg_req_words[2]),
    .pg_req_last    (pg_req_last[2]),
    .pg_rsp_valid   (pg_rsp_valid[2]),
    .pg_rsp_status  (pg_rsp_status),
    .pg_rsp_frame   (pg_rsp_frame),
    .pg_rsp_bank    (pg_rsp_bank),
    .pg_rsp_words   (pg_rsp_words),
    .pb_wr_valid    (pb_wr_valid[2]),
    .pb_wr_ready    (pb_wr_ready[2]),
    .pb_wr_addr     (pb_wr_addr[2]),
    .pb_wr_data     (pb_wr_data[2]),
    .pb_rd_valid    (pb_rd_valid[2]),
    .pb_rd_ready    (pb_rd_ready[2]),
    .pb_rd_addr     (pb_rd_addr[2]),
    .pb_rsp_valid   (pb_rsp_valid[2]),
    .pb_rsp_data    (pb_rsp_data_north),
    .cfg_valid      (cfg_valid_stage[2]),
    .cfg_write      (cfg_write_stage[2]),
    .cfg_addr       (cfg_addr_stage[2]),
    .cfg_wdata      (cfg_wdata_stage[2]),
    .cfg_rdata      (lane_cfg_rdata[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  harq_lane u_lane3 (
    .clk_core       (clk_core),
    .clk_dem        (clk_dem),
    .rst_core_n     (rst_lane_stage_n[3]),
    .rst_dem_n      (rst_dem_n),
    .llr_valid      (llr3_valid),
    .llr_ready      (llr3_ready),
    .llr_data       (llr3_data),
    .dec_valid      (dec3_valid),
    .dec_ready      (dec3_ready),
    .dec_data       (dec3_data),
    .pg_req_valid   (pg_req_valid[3]),
    .pg_req_ready   (pg_req_ready[3]),
    .pg_req_op      (pg_req_op[3]),
    .pg_req_process (pg_req_process[3]),
    .pg_req_page    (pg_req_page[3]),
    .pg_req_combine (pg_req_combine[3]),
    .pg_req_bank    (pg_req_bank[3]),
    .pg_req_words   (pg_req_words[3]),
    .pg_req_last    (pg_req_last[3]),
    .pg_rsp_valid   (pg_rsp_valid[3]),
    .pg_rsp_status  (pg_rsp_status),
    .pg_rsp_frame   (pg_rsp_frame),
    .pg_rsp_bank    (pg_rsp_bank),
    .pg_rsp_words   (pg_rsp_words),
    .pb_wr_valid    (pb_wr_valid[3]),
    .pb_wr_ready    (pb_wr_ready[3]),
    .pb_wr_addr     (pb_wr_addr[3]),
    .pb_wr_data     (pb_wr_data[3]),
    .pb_rd_valid    (pb_rd_valid[3]),
    .pb_rd_ready    (pb_rd_ready[3]),
    .pb_rd_addr     (pb_rd_addr[3]),
    .pb_rsp_valid   (pb_rsp_valid[3]),
    .pb_rsp_data    (pb_rsp_data_north),
    .cfg_valid      (cfg_valid_stage[3]),
    .cfg_write      (cfg_write_stage[3]),
    .cfg_addr       (cfg_addr_stage[3]),
    .cfg_wdata      (cfg_wdata_stage[3]),
    .cfg_rdata      (lane_cfg_rdata[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  harq_lane u_lane4 (
    .clk_core       (clk_core),
    .clk_dem        (clk_dem),
    .rst_core_n     (rst_lane_stage_n[4]),
    .rst_dem_n      (rst_dem_n),
    .llr_valid      (llr4_valid),
    .llr_ready      (llr4_ready),
    .llr_data       (llr4_data),
    .dec_valid      (dec4_valid),
    .dec_ready      (dec4_ready),
    .dec_data       (dec4_data),
    .pg_req_valid   (pg_req_valid[4]),
    .pg_req_ready   (pg_req_ready[4]),
    .pg_req_op      (pg_req_op[4]),
    .pg_req_process (pg_req_process[4]),
    .pg_req_page    (pg_req_page[4]),
    .pg_req_combine (pg_req_combine[4]),
    .pg_req_bank    (pg_req_bank[4]),
    .pg_req_words   (pg_req_words[4]),
    .pg_req_last    (pg_req_last[4]),
    .pg_rsp_valid   (pg_rsp_valid[4]),
    .pg_rsp_status  (pg_rsp_status),
    .pg_rsp_frame   (pg_rsp_frame),
    .pg_rsp_bank    (pg_rsp_bank),
    .pg_rsp_words   (pg_rsp_words),
    .pb_wr_valid    (pb_wr_valid[4]),
    .pb_wr_ready    (pb_wr_ready[4]),
    .pb_wr_addr     (pb_wr_addr[4]),
    .pb_wr_data     (pb_wr_data[4]),
    .pb_rd_valid    (pb_rd_valid[4]),
    .pb_rd_ready    (pb_rd_ready[4]),
    .pb_rd_addr     (pb_rd_addr[4]),
    .pb_rsp_valid   (pb_rsp_valid[4]),
    .pb_rsp_data    (pb_rsp_data_south),
    .cfg_valid      (cfg_valid_stage[4]),
    .cfg_write      (cfg_write_stage[4]),
    .cfg_addr       (cfg_addr_stage[4]),
    .cfg_wdata      (cfg_wdata_stage[4]),
    .cfg_rdata      (lane_cfg_rdata[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[4*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  harq_lane u_lane5 (
    .clk_core       (clk_core),
    .clk_dem        (clk_dem),
    .rst_core_n     (rst_lane_stage_n[5]),
    .rst_dem_n      (rst_dem_n),
    .llr_valid      (llr5_valid),
    .llr_ready      (llr5_ready),
    .llr_data       (llr5_data),
    .dec_valid      (dec5_valid),
    .dec_ready      (dec5_ready),
    .dec_data       (dec5_data),
    .pg_req_valid   (pg_req_valid[5]),
    .pg_req_ready   (pg_req_ready[5]),
    .pg_req_op      (pg_req_op[5]),
    .pg_req_process (pg_req_process[5]),
    .pg_req_page    (pg_req_page[5]),
    .pg_req_combine (pg_req_combine[5]),
    .pg_req_bank    (pg_req_bank[5]),
    .pg_req_words   (pg_req_words[5]),
    .pg_req_last    (pg_req_last[5]),
    .pg_rsp_valid   (pg_rsp_valid[5]),
    .pg_rsp_status  (pg_rsp_status),
    .pg_rsp_frame   (pg_rsp_frame),
    .pg_rsp_bank    (pg_rsp_bank),
    .pg_rsp_words   (pg_rsp_words),
    .pb_wr_valid    (pb_wr_valid[5]),
    .pb_wr_ready    (pb_wr_ready[5]),
    .pb_wr_addr     (pb_wr_addr[5]),
    .pb_wr_data     (pb_wr_data[5]),
    .pb_rd_valid    (pb_rd_valid[5]),
    .pb_rd_ready    (pb_rd_ready[5]),
    .pb_rd_addr     (pb_rd_addr[5]),
    .pb_rsp_valid   (pb_rsp_valid[5]),
    .pb_rsp_data    (pb_rsp_data_south),
    .cfg_valid      (cfg_valid_stage[5]),
    .cfg_write      (cfg_write_stage[5]),
    .cfg_addr       (cfg_addr_stage[5]),
    .cfg_wdata      (cfg_wdata_stage[5]),
    .cfg_rdata      (lane_cfg_rdata[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[5*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  harq_lane u_lane6 (
    .clk_core       (clk_core),
    .clk_dem        (clk_dem),
    .rst_core_n     (rst_lane_stage_n[6]),
    .rst_dem_n      (rst_dem_n),
    .llr_valid      (llr6_valid),
    .llr_ready      (llr6_ready),
    .llr_data       (llr6_data),
    .dec_valid      (dec6_valid),
    .dec_ready      (dec6_ready),
    .dec_data       (dec6_data),
    .pg_req_valid   (pg_req_valid[6]),
    .pg_req_ready   (pg_req_ready[6]),
    .pg_req_op      (pg_req_op[6]),
    .pg_req_process (pg_req_process[6]),
    .pg_req_page    (pg_req_page[6]),
    .pg_req_combine (pg_req_combine[6]),
    .pg_req_bank    (pg_req_bank[6]),
    .pg_req_words   (pg_req_words[6]),
    .pg_req_last    (pg_req_last[6]),
    .pg_rsp_valid   (pg_rsp_valid[6]),
    .pg_rsp_status  (pg_rsp_status),
    .pg_rsp_frame   (pg_rsp_frame),
    .pg_rsp_bank    (pg_rsp_bank),
    .pg_rsp_words   (pg_rsp_words),
    .pb_wr_valid    (pb_wr_valid[6]),
    .pb_wr_ready    (pb_wr_ready[6]),
    .pb_wr_addr     (pb_wr_addr[6]),
    .pb_wr_data     (pb_wr_data[6]),
    .pb_rd_valid    (pb_rd_valid[6]),
    .pb_rd_ready    (pb_rd_ready[6]),
    .pb_rd_addr     (pb_rd_addr[6]),
    .pb_rsp_valid   (pb_rsp_valid[6]),
    .pb_rsp_data    (pb_rsp_data_south),
    .cfg_valid      (cfg_valid_stage[6]),
    .cfg_write      (cfg_write_stage[6]),
    .cfg_addr       (cfg_addr_stage[6]),
    .cfg_wdata      (cfg_wdata_stage[6]),
    .cfg_rdata      (lane_cfg_rdata[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[6*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[6*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  harq_lane u_lane7 (
    .clk_core       (clk_core),
    .clk_dem        (clk_dem),
    .rst_core_n     (rst_lane_stage_n[7]),
    .rst_dem_n      (rst_dem_n),
    .llr_valid      (llr7_valid),
    .llr_ready      (llr7_ready),
    .llr_data       (llr7_data),
    .dec_valid      (dec7_valid),
    .dec_ready      (dec7_ready),
    .dec_data       (dec7_data),
    .pg_req_valid   (pg_req_valid[7]),
    .pg_req_ready   (pg_req_ready[7]),
    .pg_req_op      (pg_req_op[7]),
    .pg_req_process (pg_req_process[7]),
    .pg_req_page    (pg_req_page[7]),
    .pg_req_combine (pg_req_combine[7]),
    .pg_req_bank    (pg_req_bank[7]),
    .pg_req_words   (pg_req_words[7]),
    .pg_req_last    (pg_req_last[7]),
    .pg_rsp_valid   (pg_rsp_valid[7]),
    .pg_rsp_status  (pg_rsp_status),
    .pg_rsp_frame   (pg_rsp_frame),
    .pg_rsp_bank    (pg_rsp_bank),
    .pg_rsp_words   (pg_rsp_words),
    .pb_wr_valid    (pb_wr_valid[7]),
    .pb_wr_ready    (pb_wr_ready[7]),
    .pb_wr_addr     (pb_wr_addr[7]),
    .pb_wr_data     (pb_wr_data[7]),
    .pb_rd_valid    (pb_rd_valid[7]),
    .pb_rd_ready    (pb_rd_ready[7]),
    .pb_rd_addr     (pb_rd_addr[7]),
    .pb_rsp_valid   (pb_rsp_valid[7]),
    .pb_rsp_data    (pb_rsp_data_south),
    .cfg_valid      (cfg_valid_stage[7]),
    .cfg_write      (cfg_write_stage[7]),
    .cfg_addr       (cfg_addr_stage[7]),
    .cfg_wdata      (cfg_wdata_stage[7]),
    .cfg_rdata      (lane_cfg_rdata[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[7*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  // the top's chains are stitched in layout
  assign scan_out[ALL_SCAN_CHAINS-1 -: TOP_SCAN_CHAINS] = '0;
  // ---------------------------------------------------------------------------
  // Control signals
  // ---------------------------------------------------------------------------
  logic                       init_busy;
  logic [31:0]                time_now;

  logic                       grant_op_valid;
  logic                       grant_op_ready;
  logic [DESC_INDEX_BITS-1:0] grant_op_index;
  logic                       grant_op_release;
  logic [31:0]                grant_op_deadline;

  logic                       spill_report_valid;
  logic                       spill_report_ready;
  logic [DESC_INDEX_BITS-1:0] spill_report_index;
  logic [1:0]                 spill_report_status;
  logic                       fetch_report_valid;
  logic                       fetch_report_ready;
  logic [DESC_INDEX_BITS-1:0] fetch_report_index;
  logic [1:0]                 fetch_report_status;
  logic                       scan_valid;
  logic                       scan_ready;
  logic [DESC_INDEX_BITS-1:0] scan_index;
  logic                       start_valid;
  logic                       start_ready;
  logic [DESC_INDEX_BITS-1:0] start_index;
  logic                       start_reserve;
  logic                       spill_wanted;
  logic                       spill_slot;
  logic                       fetch_slot;

  logic                       alloc_valid;
  logic [FRAME_BITS-1:0]      alloc_frame;
  logic                       above_reserve;
  logic                       alloc_take;
  logic                       frame_release;
  logic [FRAME_BITS-1:0]      frame_release_index;
  logic [7:0]                 free_frames;

  logic                       spill_start;
  logic                       fetch_start;
  logic [DESC_INDEX_BITS-1:0] command_index;
  logic [FRAME_BITS-1:0]      command_frame;
  logic [31:0]                command_deadline;

  logic                       scan_result_valid;
  logic [DESC_INDEX_BITS-1:0] scan_result_index;
  logic                       scan_result_waiting;
  logic                       scan_result_victim;
  logic [31:0]                scan_result_deadline;
  logic                       waiting_created;
  logic                       start_again;
  logic [DESC_INDEX_BITS-1:0] start_again_index;

  logic                       event_late;
  logic                       event_lost;
  logic                       event_free_combine;
  logic                       event_spill;
  logic                       event_prefetch;
  logic                       axi_error_event;
  logic                       bank_page_inc;
  logic                       bank_page_inc_bank;
  logic                       bank_page_dec;
  logic                       bank_page_dec_bank;
  logic [2:0]                 bank_page_lane;

  logic                       spill_enable;
  logic [7:0]                 spill_low_water;
  logic [39:9]                ddr_base;

  logic                       spill_cmd_valid;
  logic                       spill_cmd_ready;
  logic [DESC_INDEX_BITS-1:0] spill_cmd_index;
  logic [FRAME_BITS-1:0]      spill_cmd_frame;
  logic [AXI_ADDR_WIDTH-1:0]  spill_cmd_addr;
  logic                       spill_done_valid;
  logic                       spill_done_ready;
  logic [DESC_INDEX_BITS-1:0] spill_done_index;
  logic [1:0]                 spill_done_status;
  logic                       fetch_cmd_valid;
  logic                       fetch_cmd_ready;
  logic [DESC_INDEX_BITS-1:0] fetch_cmd_index;
  logic [FRAME_BITS-1:0]      fetch_cmd_frame;
  logic [AXI_ADDR_WIDTH-1:0]  fetch_cmd_addr;
  logic [31:0]                fetch_cmd_deadline;
  logic                       fetch_done_valid;
  logic                       fetch_done_ready;
  logic [DESC_INDEX_BITS-1:0] fetch_done_index;
  logic [1:0]                 fetch_done_status;

  logic                       bus_request;
  logic [15:2]                bus_addr;
  logic                       bus_write;
  logic [31:0]                bus_wdata;
  logic                       bus_acknowledge;
  logic [31:0]                bus_rdata;
  logic                       bus_error;

  // ---------------------------------------------------------------------------
  // Descriptors
  // ---------------------------------------------------------------------------
  top_desc_table u_desc_table (
    .clk_core             (clk_core),
    .rst_n                (rst_core_sync_n),
    .init_busy            (init_busy),
    .time_now             (time_now),
    .pg_req_valid         (pg_req_valid),
    .pg_req_ready         (pg_req_ready),
    .pg_req_op            (pg_req_op),
    .pg_req_process       (pg_req_process),
    .pg_req_page          (pg_req_page),
    .pg_req_combine       (pg_req_combine),
    .pg_req_bank          (pg_req_bank),
    .pg_req_words         (pg_req_words),
    .pg_req_last          (pg_req_last),
    .pg_rsp_valid         (pg_rsp_valid),
    .pg_rsp_status        (pg_rsp_status),
    .pg_rsp_frame         (pg_rsp_frame),
    .pg_rsp_bank          (pg_rsp_bank),
    .pg_rsp_words         (pg_rsp_words),
    .lane_opened          (lane_opened),
    .lane_wr_pending      (lane_wr_pending),
    .grant_op_valid       (grant_op_valid),
    .grant_op_ready       (grant_op_ready),
    .grant_op_index       (grant_op_index),
    .grant_op_release     (grant_op_release),
    .grant_op_deadline    (grant_op_deadline),
    .spill_report_valid   (spill_report_valid),
    .spill_report_ready   (spill_report_ready),
    .spill_report_index   (spill_report_index),
    .spill_report_status  (spill_report_status),
    .fetch_report_valid   (fetch_report_valid),
    .fetch_report_ready   (fetch_report_ready),
    .fetch_report_index   (fetch_report_index),
    .fetch_report_status  (fetch_report_status),
    .scan_valid           (scan_valid),
    .scan_ready           (scan_ready),
    .scan_index           (scan_index),
    .start_valid          (start_valid),
    .start_ready          (start_ready),
    .start_index          (start_index),
    .start_reserve        (start_reserve),
    .spill_wanted         (spill_wanted),
    .spill_slot           (spill_slot),
    .fetch_slot           (fetch_slot),
    .alloc_valid          (alloc_valid),
    .alloc_frame          (alloc_frame),
    .above_reserve        (above_reserve),
    .alloc_take           (alloc_take),
    .frame_release        (frame_release),
    .frame_release_index  (frame_release_index),
    .spill_start          (spill_start),
    .fetch_start          (fetch_start),
    .command_index        (command_index),
    .command_frame        (command_frame),
    .command_deadline     (command_deadline),
    .scan_result_valid    (scan_result_valid),
    .scan_result_index    (scan_result_index),
    .scan_result_waiting  (scan_result_waiting),
    .scan_result_victim   (scan_result_victim),
    .scan_result_deadline (scan_result_deadline),
    .waiting_created      (waiting_created),
    .start_again          (start_again),
    .start_again_index    (start_again_index),
    .event_late           (event_late),
    .event_lost           (event_lost),
    .event_free_combine   (event_free_combine),
    .event_spill          (event_spill),
    .event_prefetch       (event_prefetch),
    .bank_page_inc        (bank_page_inc),
    .bank_page_inc_bank   (bank_page_inc_bank),
    .bank_page_dec        (bank_page_dec),
    .bank_page_dec_bank   (bank_page_dec_bank),
    .bank_page_lane       (bank_page_lane)
  );

  top_frame_alloc u_frame_alloc (
    .clk_core      (clk_core),
    .rst_n         (rst_core_sync_n),
    .take          (alloc_take),
    .release_valid (frame_release),
    .release_frame (frame_release_index),
    .alloc_valid   (alloc_valid),
    .alloc_frame   (alloc_frame),
    .above_reserve (above_reserve),
    .free_frames   (free_frames)
  );

  // ---------------------------------------------------------------------------
  // Grants, spills and prefetch starts
  // ---------------------------------------------------------------------------
  top_grant u_grant (
    .clk_core    (clk_core),
    .rst_n       (rst_core_sync_n),
    .init_busy   (init_busy),
    .time_now    (time_now),
    .grant_valid (grant_valid),
    .grant_ready (grant_ready),
    .grant_data  (grant_data),
    .op_valid    (grant_op_valid),
    .op_ready    (grant_op_ready),
    .op_index    (grant_op_index),
    .op_release  (grant_op_release),
    .op_deadline (grant_op_deadline)
  );

  top_spill u_spill (
    .clk_core             (clk_core),
    .rst_n                (rst_core_sync_n),
    .spill_enable         (spill_enable),
    .spill_low_water      (spill_low_water),
    .ddr_base             (ddr_base),
    .free_frames          (free_frames),
    .above_reserve        (above_reserve),
    .spill_report_valid   (spill_report_valid),
    .spill_report_ready   (spill_report_ready),
    .spill_report_index   (spill_report_index),
    .spill_report_status  (spill_report_status),
    .fetch_report_valid   (fetch_report_valid),
    .fetch_report_ready   (fetch_report_ready),
    .fetch_report_index   (fetch_report_index),
    .fetch_report_status  (fetch_report_status),
    .scan_valid           (scan_valid),
    .scan_ready           (scan_ready),
    .scan_index           (scan_index),
    .start_valid          (start_valid),
    .start_ready          (start_ready),
    .start_index          (start_index),
    .start_reserve        (start_reserve),
    .spill_wanted         (spill_wanted),
    .spill_slot           (spill_slot),
    .fetch_slot           (fetch_slot),
    .spill_start          (spill_start),
    .fetch_start          (fetch_start),
    .command_index        (command_index),
    .command_frame        (command_frame),
    .command_deadline     (command_deadline),
    .scan_result_valid    (scan_result_valid),
    .scan_result_index    (scan_result_index),
    .scan_result_waiting  (scan_result_waiting),
    .scan_result_victim   (scan_result_victim),
    .scan_result_deadline (scan_result_deadline),
    .waiting_created      (waiting_created),
    .start_again          (start_again),
    .start_again_index    (start_again_index),
    .spill_cmd_valid      (spill_cmd_valid),
    .spill_cmd_ready      (spill_cmd_ready),
    .spill_cmd_index      (spill_cmd_index),
    .spill_cmd_frame      (spill_cmd_frame),
    .spill_cmd_addr       (spill_cmd_addr),
    .spill_done_valid     (spill_done_valid),
    .spill_done_ready     (spill_done_ready),
    .spill_done_index     (spill_done_index),
    .spill_done_status    (spill_done_status),
    .fetch_cmd_valid      (fetch_cmd_valid),
    .fetch_cmd_ready      (fetch_cmd_ready),
    .fetch_cmd_index      (fetch_cmd_index),
    .fetch_cmd_frame      (fetch_cmd_frame),
    .fetch_cmd_addr       (fetch_cmd_addr),
    .fetch_cmd_deadline   (fetch_cmd_deadline),
    .fetch_done_valid     (fetch_done_valid),
    .fetch_done_ready     (fetch_done_ready),
    .fetch_done_index     (fetch_done_index),
    .fetch_done_status    (fetch_done_status)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  top_ahb u_ahb (
    .clk_fab         (clk_fab),
    .rst_n           (rst_fab_sync_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .bus_request     (bus_request),
    .bus_addr        (bus_addr),
    .bus_write       (bus_write),
    .bus_wdata       (bus_wdata),
    .bus_acknowledge (bus_acknowledge),
    .bus_rdata       (bus_rdata),
    .bus_error       (bus_error)
  );

  top_regs u_regs (
    .clk_core           (clk_core),
    .rst_n              (rst_core_sync_n),
    .bus_request        (bus_request),
    .bus_addr           (bus_addr),
    .bus_write          (bus_write),
    .bus_wdata          (bus_wdata),
    .bus_acknowledge    (bus_acknowledge),
    .bus_rdata          (bus_rdata),
    .bus_error          (bus_error),
    .spill_enable       (spill_enable),
    .spill_low_water    (spill_low_water),
    .ddr_base           (ddr_base),
    .init_busy          (init_busy),
    .free_frames        (free_frames),
    .time_now           (time_now),
    .event_late         (event_late),
    .event_lost         (event_lost),
    .event_free_combine (event_free_combine),
    .event_spill        (event_spill),
    .event_prefetch     (event_prefetch),
    .event_axi_error    (axi_error_event),
    .bank_page_inc      (bank_page_inc),
    .bank_page_inc_bank (bank_page_inc_bank),
    .bank_page_dec      (bank_page_dec),
    .bank_page_dec_bank (bank_page_dec_bank),
    .bank_page_lane     (bank_page_lane),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rdata          (cfg_rdata_stage)
  );

  // ---------------------------------------------------------------------------
  // Page buffer, staging and AXI master
  // ---------------------------------------------------------------------------
  top_datapath u_datapath (
    .clk_core           (clk_core),
    .clk_axi            (clk_axi),
    .rst_core_sync_n    (rst_core_sync_n),
    .rst_axi_sync_n     (rst_axi_sync_n),
    .scan_en            (scan_en),
    .pb_wr_valid        (pb_wr_valid),
    .pb_wr_ready        (pb_wr_ready),
    .pb_wr_addr         (pb_wr_addr),
    .pb_wr_data         (pb_wr_data),
    .pb_rd_valid        (pb_rd_valid),
    .pb_rd_ready        (pb_rd_ready),
    .pb_rd_addr         (pb_rd_addr),
    .pb_rsp_valid       (pb_rsp_valid),
    .pb_rsp_data_north  (pb_rsp_data_north),
    .pb_rsp_data_south  (pb_rsp_data_south),
    .lane_wr_pending    (lane_wr_pending),
    .lane_opened        (lane_opened),
    .spill_cmd_valid    (spill_cmd_valid),
    .spill_cmd_ready    (spill_cmd_ready),
    .spill_cmd_index    (spill_cmd_index),
    .spill_cmd_frame    (spill_cmd_frame),
    .spill_cmd_addr     (spill_cmd_addr),
    .spill_done_valid   (spill_done_valid),
    .spill_done_ready   (spill_done_ready),
    .spill_done_index   (spill_done_index),
    .spill_done_status  (spill_done_status),
    .fetch_cmd_valid    (fetch_cmd_valid),
    .fetch_cmd_ready    (fetch_cmd_ready),
    .fetch_cmd_index    (fetch_cmd_index),
    .fetch_cmd_frame    (fetch_cmd_frame),
    .fetch_cmd_addr     (fetch_cmd_addr),
    .fetch_cmd_deadline (fetch_cmd_deadline),
    .fetch_done_valid   (fetch_done_valid),
    .fetch_done_ready   (fetch_done_ready),
    .fetch_done_index   (fetch_done_index),
    .fetch_done_status  (fetch_done_status),
    .axi_error_event    (axi_error_event),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awid           (axi_awid),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_awsize         (axi_awsize),
    .axi_awburst        (axi_awburst),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wlast          (axi_wlast),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bid            (axi_bid),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_arid           (axi_arid),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_arsize         (axi_arsize),
    .axi_arburst        (axi_arburst),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rid            (axi_rid),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast)
  );

endmodule
