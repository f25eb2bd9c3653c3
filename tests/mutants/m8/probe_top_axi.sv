module probe_top_axi
(
  input  logic  clk_axi,
  input  logic  rst_axi_sync_n,
  input  logic  scan_en,
  input  logic  flush_axi,
  input  logic  spill_page_empty,
  input  logic [39:9] spill_page_addr,
  input  logic [127:0] spill_stage_read_data,
  input  logic  fetch_request_empty,
  input  logic [39:9] fetch_request_addr,
  input  logic  slot_return_valid,
  input  logic [1:0] slot_return_number,
  input  logic  axi_awready,
  input  logic  axi_wready,
  input  logic  axi_bvalid,
  input  logic [3:0] axi_bid,
  input  logic [1:0] axi_bresp,
  input  logic  axi_arready,
  input  logic  axi_rvalid,
  input  logic [3:0] axi_rid,
  input  logic [1:0] axi_rresp,
  input  logic [127:0] axi_rdata,
  input  logic  axi_rlast
);
  logic  drained_axi_gold;
  logic  drained_axi_mutant;
  logic  spill_page_pop_gold;
  logic  spill_page_pop_mutant;
  logic  spill_page_release_gold;
  logic  spill_page_release_mutant;
  logic  spill_stage_read_gold;
  logic  spill_stage_read_mutant;
  logic [6:0] spill_stage_read_addr_gold;
  logic [6:0] spill_stage_read_addr_mutant;
  logic  spill_result_push_gold;
  logic  spill_result_push_mutant;
  logic  spill_result_error_gold;
  logic  spill_result_error_mutant;
  logic  fetch_request_pop_gold;
  logic  fetch_request_pop_mutant;
  logic  prefetch_write_gold;
  logic  prefetch_write_mutant;
  logic [6:0] prefetch_write_addr_gold;
  logic [6:0] prefetch_write_addr_mutant;
  logic [127:0] prefetch_write_data_gold;
  logic [127:0] prefetch_write_data_mutant;
  logic  burst_push_gold;
  logic  burst_push_mutant;
  logic [1:0] burst_push_slot_gold;
  logic [1:0] burst_push_slot_mutant;
  logic  burst_push_error_gold;
  logic  burst_push_error_mutant;
  logic  slot_return_pop_gold;
  logic  slot_return_pop_mutant;
  logic  axi_awvalid_gold;
  logic  axi_awvalid_mutant;
  logic [3:0] axi_awid_gold;
  logic [3:0] axi_awid_mutant;
  logic [39:0] axi_awaddr_gold;
  logic [39:0] axi_awaddr_mutant;
  logic [7:0] axi_awlen_gold;
  logic [7:0] axi_awlen_mutant;
  logic [2:0] axi_awsize_gold;
  logic [2:0] axi_awsize_mutant;
  logic [1:0] axi_awburst_gold;
  logic [1:0] axi_awburst_mutant;
  logic  axi_wvalid_gold;
  logic  axi_wvalid_mutant;
  logic [127:0] axi_wdata_gold;
  logic [127:0] axi_wdata_mutant;
  logic [15:0] axi_wstrb_gold;
  logic [15:0] axi_wstrb_mutant;
  logic  axi_wlast_gold;
  logic  axi_wlast_mutant;
  logic  axi_bready_gold;
  logic  axi_bready_mutant;
  logic  axi_arvalid_gold;
  logic  axi_arvalid_mutant;
  logic [3:0] axi_arid_gold;
  logic [3:0] axi_arid_mutant;
  logic [39:0] axi_araddr_gold;
  logic [39:0] axi_araddr_mutant;
  logic [7:0] axi_arlen_gold;
  logic [7:0] axi_arlen_mutant;
  logic [2:0] axi_arsize_gold;
  logic [2:0] axi_arsize_mutant;
  logic [1:0] axi_arburst_gold;
  logic [1:0] axi_arburst_mutant;
  logic  axi_rready_gold;
  logic  axi_rready_mutant;
  top_axi u_gold (
    .clk_axi (clk_axi),
    .rst_axi_sync_n (rst_axi_sync_n),
    .scan_en (scan_en),
    .flush_axi (flush_axi),
    .drained_axi (drained_axi_gold),
    .spill_page_empty (spill_page_empty),
    .spill_page_addr (spill_page_addr),
    .spill_page_pop (spill_page_pop_gold),
    .spill_page_release (spill_page_release_gold),
    .spill_stage_read (spill_stage_read_gold),
    .spill_stage_read_addr (spill_stage_read_addr_gold),
    .spill_stage_read_data (spill_stage_read_data),
    .spill_result_push (spill_result_push_gold),
    .spill_result_error (spill_result_error_gold),
    .fetch_request_empty (fetch_request_empty),
    .fetch_request_addr (fetch_request_addr),
    .fetch_request_pop (fetch_request_pop_gold),
    .prefetch_write (prefetch_write_gold),
    .prefetch_write_addr (prefetch_write_addr_gold),
    .prefetch_write_data (prefetch_write_data_gold),
    .burst_push (burst_push_gold),
    .burst_push_slot (burst_push_slot_gold),
    .burst_push_error (burst_push_error_gold),
    .slot_return_valid (slot_return_valid),
    .slot_return_number (slot_return_number),
    .slot_return_pop (slot_return_pop_gold),
    .axi_awvalid (axi_awvalid_gold),
    .axi_awready (axi_awready),
    .axi_awid (axi_awid_gold),
    .axi_awaddr (axi_awaddr_gold),
    .axi_awlen (axi_awlen_gold),
    .axi_awsize (axi_awsize_gold),
    .axi_awburst (axi_awburst_gold),
    .axi_wvalid (axi_wvalid_gold),
    .axi_wready (axi_wready),
    .axi_wdata (axi_wdata_gold),
    .axi_wstrb (axi_wstrb_gold),
    .axi_wlast (axi_wlast_gold),
    .axi_bvalid (axi_bvalid),
    .axi_bready (axi_bready_gold),
    .axi_bid (axi_bid),
    .axi_bresp (axi_bresp),
    .axi_arvalid (axi_arvalid_gold),
    .axi_arready (axi_arready),
    .axi_arid (axi_arid_gold),
    .axi_araddr (axi_araddr_gold),
    .axi_arlen (axi_arlen_gold),
    .axi_arsize (axi_arsize_gold),
    .axi_arburst (axi_arburst_gold),
    .axi_rvalid (axi_rvalid),
    .axi_rready (axi_rready_gold),
    .axi_rid (axi_rid),
    .axi_rresp (axi_rresp),
    .axi_rdata (axi_rdata),
    .axi_rlast (axi_rlast)
  );
  top_axi_mutant u_mutant (
    .clk_axi (clk_axi),
    .rst_axi_sync_n (rst_axi_sync_n),
    .scan_en (scan_en),
    .flush_axi (flush_axi),
    .drained_axi (drained_axi_mutant),
    .spill_page_empty (spill_page_empty),
    .spill_page_addr (spill_page_addr),
    .spill_page_pop (spill_page_pop_mutant),
    .spill_page_release (spill_page_release_mutant),
    .spill_stage_read (spill_stage_read_mutant),
    .spill_stage_read_addr (spill_stage_read_addr_mutant),
    .spill_stage_read_data (spill_stage_read_data),
    .spill_result_push (spill_result_push_mutant),
    .spill_result_error (spill_result_error_mutant),
    .fetch_request_empty (fetch_request_empty),
    .fetch_request_addr (fetch_request_addr),
    .fetch_request_pop (fetch_request_pop_mutant),
    .prefetch_write (prefetch_write_mutant),
    .prefetch_write_addr (prefetch_write_addr_mutant),
    .prefetch_write_data (prefetch_write_data_mutant),
    .burst_push (burst_push_mutant),
    .burst_push_slot (burst_push_slot_mutant),
    .burst_push_error (burst_push_error_mutant),
    .slot_return_valid (slot_return_valid),
    .slot_return_number (slot_return_number),
    .slot_return_pop (slot_return_pop_mutant),
    .axi_awvalid (axi_awvalid_mutant),
    .axi_awready (axi_awready),
    .axi_awid (axi_awid_mutant),
    .axi_awaddr (axi_awaddr_mutant),
    .axi_awlen (axi_awlen_mutant),
    .axi_awsize (axi_awsize_mutant),
    .axi_awburst (axi_awburst_mutant),
    .axi_wvalid (axi_wvalid_mutant),
    .axi_wready (axi_wready),
    .axi_wdata (axi_wdata_mutant),
    .axi_wstrb (axi_wstrb_mutant),
    .axi_wlast (axi_wlast_mutant),
    .axi_bvalid (axi_bvalid),
    .axi_bready (axi_bready_mutant),
    .axi_bid (axi_bid),
    .axi_bresp (axi_bresp),
    .axi_arvalid (axi_arvalid_mutant),
    .axi_arready (axi_arready),
    .axi_arid (axi_arid_mutant),
    .axi_araddr (axi_araddr_mutant),
    .axi_arlen (axi_arlen_mutant),
    .axi_arsize (axi_arsize_mutant),
    .axi_arburst (axi_arburst_mutant),
    .axi_rvalid (axi_rvalid),
    .axi_rready (axi_rready_mutant),
    .axi_rid (axi_rid),
    .axi_rresp (axi_rresp),
    .axi_rdata (axi_rdata),
    .axi_rlast (axi_rlast)
  );
  logic differ;
  assign differ = (drained_axi_gold != drained_axi_mutant)
              || (spill_page_pop_gold != spill_page_pop_mutant)
              || (spill_page_release_gold != spill_page_release_mutant)
              || (spill_stage_read_gold != spill_stage_read_mutant)
              || (spill_stage_read_addr_gold != spill_stage_read_addr_mutant)
              || (spill_result_push_gold != spill_result_push_mutant)
              || (spill_result_error_gold != spill_result_error_mutant)
              || (fetch_request_pop_gold != fetch_request_pop_mutant)
              || (prefetch_write_gold != prefetch_write_mutant)
              || (prefetch_write_addr_gold != prefetch_write_addr_mutant)
              || (prefetch_write_data_gold != prefetch_write_data_mutant)
              || (burst_push_gold != burst_push_mutant)
              || (burst_push_slot_gold != burst_push_slot_mutant)
              || (burst_push_error_gold != burst_push_error_mutant)
              || (slot_return_pop_gold != slot_return_pop_mutant)
              || (axi_awvalid_gold != axi_awvalid_mutant)
              || (axi_awid_gold != axi_awid_mutant)
              || (axi_awaddr_gold != axi_awaddr_mutant)
              || (axi_awlen_gold != axi_awlen_mutant)
              || (axi_awsize_gold != axi_awsize_mutant)
              || (axi_awburst_gold != axi_awburst_mutant)
              || (axi_wvalid_gold != axi_wvalid_mutant)
              || (axi_wdata_gold != axi_wdata_mutant)
              || ((axi_wvalid_gold) && (axi_wstrb_gold != axi_wstrb_mutant))
              || (axi_wlast_gold != axi_wlast_mutant)
              || (axi_bready_gold != axi_bready_mutant)
              || (axi_arvalid_gold != axi_arvalid_mutant)
              || (axi_arid_gold != axi_arid_mutant)
              || (axi_araddr_gold != axi_araddr_mutant)
              || (axi_arlen_gold != axi_arlen_mutant)
              || (axi_arsize_gold != axi_arsize_mutant)
              || (axi_arburst_gold != axi_arburst_mutant)
              || (axi_rready_gold != axi_rready_mutant);
  always @* assert (!differ);
endmodule
