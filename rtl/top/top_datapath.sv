// ============================================================================
// top_datapath.sv : page buffer, line movers, staging and AXI master
// ============================================================================
module top_datapath (
  input  logic                clk_core,
  input  logic                clk_axi,
  input  logic                rst_core_sync_n,
  input  logic                rst_axi_sync_n,
  input  logic                scan_en,

  // lanes' page-buffer ports
  input  logic [7:0]          pb_wr_valid,
  output logic [7:0]          pb_wr_ready,
  input  logic [7:0][11:0]    pb_wr_addr,
  input  logic [7:0][127:0]   pb_wr_data,
  input  logic [7:0]          pb_rd_valid,
  output logic [7:0]          pb_rd_ready,
  input  logic [7:0][11:0]    pb_rd_addr,
  output logic [7:0]          pb_rsp_valid,
  output logic [127:0]        pb_rsp_data_north,
  output logic [127:0]        pb_rsp_data_south,
  output logic [7:0]          lane_wr_pending,
  input  logic [7:0]          lane_opened,

  // spill commands
  input  logic                spill_cmd_valid,
  output logic                spill_cmd_ready,
  input  logic [8:0]          spill_cmd_index,
  input  logic [6:0]          spill_cmd_frame,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]         spill_cmd_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                spill_done_valid,
  input  logic                spill_done_ready,
  output logic [8:0]          spill_done_index,
  output logic [1:0]          spill_done_status,

  // prefetch commands
  input  logic                fetch_cmd_valid,
  output logic                fetch_cmd_ready,
  input  logic [8:0]          fetch_cmd_index,
  input  logic [6:0]          fetch_cmd_frame,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]         fetch_cmd_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]         fetch_cmd_deadline,
  output logic                fetch_done_valid,
  input  logic                fetch_done_ready,
  output logic [8:0]          fetch_done_index,
  output logic [1:0]          fetch_done_status,
  output logic                axi_error_event,

  // AXI4 master (clk_axi)
  output logic                axi_awvalid,
  input  logic                axi_awready,
  output logic [3:0]          axi_awid,
  output logic [39:0]         axi_awaddr,
  output logic [7:0]          axi_awlen,
  output logic [2:0]          axi_awsize,
  output logic [1:0]          axi_awburst,
  output logic                axi_wvalid,
  input  logic                axi_wready,
  output logic [127:0]        axi_wdata,
  output logic [15:0]         axi_wstrb,
  output logic                axi_wlast,
  input  logic                axi_bvalid,
  output logic                axi_bready,
  input  logic [3:0]          axi_bid,
  input  logic [1:0]          axi_bresp,
  output logic                axi_arvalid,
  input  logic                axi_arready,
  output logic [3:0]          axi_arid,
  output logic [39:0]         axi_araddr,
  output logic [7:0]          axi_arlen,
  output logic [2:0]          axi_arsize,
  output logic [1:0]          axi_arburst,
  input  logic                axi_rvalid,
  output logic                axi_rready,
  input  logic [3:0]          axi_rid,
  input  logic [127:0]        axi_rdata,
  input  logic [1:0]          axi_rresp,
  input  logic                axi_rlast
);

  // Page addresses are 512-byte aligned, so address bits 8:0 are not carried.

  // --------------------------------------------------------------------------
  // Line arbiter
  // --------------------------------------------------------------------------
  logic [7:0]        lane_claims;
  logic              spill_read_valid;
  logic [11:0]       spill_read_addr;
  logic              spill_read_grant;
  logic              wp_valid;
  logic [11:0]       wp_addr;
  logic [127:0]      wp_data;
  logic [7:0]        pair_valid;
  logic [7:0]        pair_write;
  logic [7:0]        pair_load;
  logic [7:0][2:0]   pair_source;
  logic [7:0][8:0]   pair_addr;
  logic [127:0]      wn_data;
  logic [127:0]      ws_data;
  logic [1:0]        read_valid;
  logic [1:0]        read_spill;
  logic [1:0][1:0]   read_lane;
  logic [1:0][2:0]   read_pair;

  top_line_arb u_line_arb (
    .clk_core         (clk_core),
    .rst_core_sync_n  (rst_core_sync_n),
    .scan_en          (scan_en),
    .pb_wr_valid      (pb_wr_valid),
    .pb_wr_ready      (pb_wr_ready),
    .pb_wr_addr       (pb_wr_addr),
    .pb_wr_data       (pb_wr_data),
    .pb_rd_valid      (pb_rd_valid),
    .pb_rd_ready      (pb_rd_ready),
    .pb_rd_addr       (pb_rd_addr),
    .lane_wr_pending  (lane_wr_pending),
    .lane_opened      (lane_opened),
    .lane_claims      (lane_claims),
    .spill_read_valid (spill_read_valid),
    .spill_read_addr  (spill_read_addr),
    .spill_read_grant (spill_read_grant),
    .wp_valid         (wp_valid),
    .wp_addr          (wp_addr),
    .pair_valid       (pair_valid),
    .pair_write       (pair_write),
    .pair_load        (pair_load),
    .pair_source      (pair_source),
    .pair_addr        (pair_addr),
    .wn_data          (wn_data),
    .ws_data          (ws_data),
    .read_valid       (read_valid),
    .read_spill       (read_spill),
    .read_lane        (read_lane),
    .read_pair        (read_pair)
  );

  // --------------------------------------------------------------------------
  // Bank pairs
  // --------------------------------------------------------------------------
  logic [7:0][127:0] pair_read_data;

  for (genvar pair = 0; pair < 8; pair++) begin : g_pair
    top_bank_pair u_bank_pair (
      .clk_core        (clk_core),
      .rst_core_sync_n (rst_core_sync_n),
      .scan_en         (scan_en),
      .cmd_valid       (pair_valid[pair]),
      .cmd_write       (pair_write[pair]),
      .cmd_load        (pair_load[pair]),
      .cmd_source      (pair_source[pair]),
      .cmd_addr        (pair_addr[pair]),
      .wn_data         (wn_data),
      .ws_data         (ws_data),
      .wp_data         (wp_data),
      .read_data       (pair_read_data[pair])
    );
  end

  // --------------------------------------------------------------------------
  // Read buses
  // --------------------------------------------------------------------------
  logic         spill_line_valid;
  logic [127:0] spill_line_data;

  top_read_bcast u_read_bcast (
    .clk_core          (clk_core),
    .rst_core_sync_n   (rst_core_sync_n),
    .scan_en           (scan_en),
    .read_valid        (read_valid),
    .read_spill        (read_spill),
    .read_lane         (read_lane),
    .read_pair         (read_pair),
    .pair_read_data    (pair_read_data),
    .pb_rsp_valid      (pb_rsp_valid),
    .pb_rsp_data_north (pb_rsp_data_north),
    .pb_rsp_data_south (pb_rsp_data_south),
    .spill_line_valid  (spill_line_valid),
    .spill_line_data   (spill_line_data)
  );

  // --------------------------------------------------------------------------
  // Prefetch scheduler
  // --------------------------------------------------------------------------
  logic         flush_core;
  logic         fetch_error_pulse;
  logic         burst_request;
  logic [39:9]  burst_request_addr;
  logic [2:0]   burst_request_level;
  logic         burst_valid;
  logic [1:0]   burst_slot;
  logic         burst_error;
  logic         burst_take;
  logic         slot_free;
  logic [1:0]   slot_free_number;
  logic         stage_read;
  logic [6:0]   stage_read_addr;
  logic [127:0] stage_read_data;

  top_prefetch_sched u_prefetch_sched (
    .clk_core            (clk_core),
    .rst_core_sync_n     (rst_core_sync_n),
    .scan_en             (scan_en),
    .flush_core          (flush_core),
    .fetch_cmd_valid     (fetch_cmd_valid),
    .fetch_cmd_ready     (fetch_cmd_ready),
    .fetch_cmd_index     (fetch_cmd_index),
    .fetch_cmd_frame     (fetch_cmd_frame),
    .fetch_cmd_addr      (fetch_cmd_addr[39:9]),
    .fetch_cmd_deadline  (fetch_cmd_deadline),
    .fetch_done_valid    (fetch_done_valid),
    .fetch_done_ready    (fetch_done_ready),
    .fetch_done_index    (fetch_done_index),
    .fetch_done_status   (fetch_done_status),
    .fetch_error_pulse   (fetch_error_pulse),
    .lane_claims         (lane_claims),
    .burst_request       (burst_request),
    .burst_request_addr  (burst_request_addr),
    .burst_request_level (burst_request_level),
    .burst_valid         (burst_valid),
    .burst_slot          (burst_slot),
    .burst_error         (burst_error),
    .burst_take          (burst_take),
    .slot_free           (slot_free),
    .slot_free_number    (slot_free_number),
    .stage_read          (stage_read),
    .stage_read_addr     (stage_read_addr),
    .stage_read_data     (stage_read_data),
    .wp_valid            (wp_valid),
    .wp_addr             (wp_addr),
    .wp_data             (wp_data)
  );

  // --------------------------------------------------------------------------
  // Staging and clock crossings
  // --------------------------------------------------------------------------
  logic         flush_axi;
  logic         drained_axi;
  logic         spill_page_empty;
  logic [39:9]  spill_page_addr;
  logic         spill_page_pop;
  logic         spill_page_release;
  logic         spill_stage_read;
  logic [6:0]   spill_stage_read_addr;
  logic [127:0] spill_stage_read_data;
  logic         spill_result_push;
  logic         spill_result_error;
  logic         fetch_request_empty;
  logic [39:9]  fetch_request_addr;
  logic         fetch_request_pop;
  logic         prefetch_write;
  logic [6:0]   prefetch_write_addr;
  logic [127:0] prefetch_write_data;
  logic         burst_push;
  logic [1:0]   burst_push_slot;
  logic         burst_push_error;
  logic         slot_return_valid;
  logic [1:0]   slot_return_number;
  logic         slot_return_pop;

  top_staging u_staging (
    .clk_core              (clk_core),
    .clk_axi               (clk_axi),
    .rst_core_sync_n       (rst_core_sync_n),
    .rst_axi_sync_n        (rst_axi_sync_n),
    .spill_cmd_valid       (spill_cmd_valid),
    .spill_cmd_ready       (spill_cmd_ready),
    .spill_cmd_index       (spill_cmd_index),
    .spill_cmd_frame       (spill_cmd_frame),
    .spill_cmd_addr        (spill_cmd_addr[39:9]),
    .spill_done_valid      (spill_done_valid),
    .spill_done_ready      (spill_done_ready),
    .spill_done_index      (spill_done_index),
    .spill_done_status     (spill_done_status),
    .spill_read_valid      (spill_read_valid),
    .spill_read_addr       (spill_read_addr),
    .spill_read_grant      (spill_read_grant),
    .spill_line_valid      (spill_line_valid),
    .spill_line_data       (spill_line_data),
    .burst_request         (burst_request),
    .burst_request_addr    (burst_request_addr),
    .burst_request_level   (burst_request_level),
    .burst_valid           (burst_valid),
    .burst_slot            (burst_slot),
    .burst_error           (burst_error),
    .burst_take            (burst_take),
    .slot_free             (slot_free),
    .slot_free_number      (slot_free_number),
    .stage_read            (stage_read),
    .stage_read_addr       (stage_read_addr),
    .stage_read_data       (stage_read_data),
    .fetch_error_pulse     (fetch_error_pulse),
    .axi_error_event       (axi_error_event),
    .flush_core            (flush_core),
    .flush_axi             (flush_axi),
    .drained_axi           (drained_axi),
    .spill_page_empty      (spill_page_empty),
    .spill_page_addr       (spill_page_addr),
    .spill_page_pop        (spill_page_pop),
    .spill_page_release    (spill_page_release),
    .spill_stage_read      (spill_stage_read),
    .spill_stage_read_addr (spill_stage_read_addr),
    .spill_stage_read_data (spill_stage_read_data),
    .spill_result_push     (spill_result_push),
    .spill_result_error    (spill_result_error),
    .fetch_request_empty   (fetch_request_empty),
    .fetch_request_addr    (fetch_request_addr),
    .fetch_request_pop     (fetch_request_pop),
    .prefetch_write        (prefetch_write),
    .prefetch_write_addr   (prefetch_write_addr),
    .prefetch_write_data   (prefetch_write_data),
    .burst_push            (burst_push),
    .burst_push_slot       (burst_push_slot),
    .burst_push_error      (burst_push_error),
    .slot_return_valid     (slot_return_valid),
    .slot_return_number    (slot_return_number),
    .slot_return_pop       (slot_return_pop)
  );

  // --------------------------------------------------------------------------
  // AXI master
  // --------------------------------------------------------------------------
  top_axi u_axi (
    .clk_axi               (clk_axi),
    .rst_axi_sync_n        (rst_axi_sync_n),
    .scan_en               (scan_en),
    .flush_axi             (flush_axi),
    .drained_axi           (drained_axi),
    .spill_page_empty      (spill_page_empty),
    .spill_page_addr       (spill_page_addr),
    .spill_page_pop        (spill_page_pop),
    .spill_page_release    (spill_page_release),
    .spill_stage_read      (spill_stage_read),
    .spill_stage_read_addr (spill_stage_read_addr),
    .spill_stage_read_data (spill_stage_read_data),
    .spill_result_push     (spill_result_push),
    .spill_result_error    (spill_result_error),
    .fetch_request_empty   (fetch_request_empty),
    .fetch_request_addr    (fetch_request_addr),
    .fetch_request_pop     (fetch_request_pop),
    .prefetch_write        (prefetch_write),
    .prefetch_write_addr   (prefetch_write_addr),
    .prefetch_write_data   (prefetch_write_data),
    .burst_push            (burst_push),
    .burst_push_slot       (burst_push_slot),
    .burst_push_error      (burst_push_error),
    .slot_return_valid     (slot_return_valid),
    .slot_return_number    (slot_return_number),
    .slot_return_pop       (slot_return_pop),
    .axi_awvalid           (axi_awvalid),
    .axi_awready           (axi_awready),
    .axi_awid              (axi_awid),
    .axi_awaddr            (axi_awaddr),
    .axi_awlen             (axi_awlen),
    .axi_awsize            (axi_awsize),
    .axi_awburst           (axi_awburst),
    .axi_wvalid            (axi_wvalid),
    .axi_wready            (axi_wready),
    .axi_wdata             (axi_wdata),
    .axi_wstrb             (axi_wstrb),
    .axi_wlast             (axi_wlast),
    .axi_bvalid            (axi_bvalid),
    .axi_bready            (axi_bready),
    .axi_bid               (axi_bid),
    .axi_bresp             (axi_bresp),
    .axi_arvalid           (axi_arvalid),
    .axi_arready           (axi_arready),
    .axi_arid              (axi_arid),
    .axi_araddr            (axi_araddr),
    .axi_arlen             (axi_arlen),
    .axi_arsize            (axi_arsize),
    .axi_arburst           (axi_arburst),
    .axi_rvalid            (axi_rvalid),
    .axi_rready            (axi_rready),
    .axi_rid               (axi_rid),
    .axi_rdata             (axi_rdata),
    .axi_rresp             (axi_rresp),
    .axi_rlast             (axi_rlast)
  );

endmodule
