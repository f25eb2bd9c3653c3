// ============================================================================
// top_axi.sv : AXI4 master for page spills and fetches
// ============================================================================
module top_axi_mutant (
  input  logic          clk_axi,
  input  logic          rst_axi_sync_n,
  input  logic          scan_en,

  // reset handshake
  input  logic          flush_axi,
  output logic          drained_axi,

  // spill pages in the staging
  input  logic          spill_page_empty,
  input  logic [39:9]   spill_page_addr,
  output logic          spill_page_pop,
  output logic          spill_page_release,
  output logic          spill_stage_read,
  output logic [6:0]    spill_stage_read_addr,
  input  logic [127:0]  spill_stage_read_data,
  output logic          spill_result_push,
  output logic          spill_result_error,

  // fetch requests and prefetch staging
  input  logic          fetch_request_empty,
  input  logic [39:9]   fetch_request_addr,
  output logic          fetch_request_pop,
  output logic          prefetch_write,
  output logic [6:0]    prefetch_write_addr,
  output logic [127:0]  prefetch_write_data,
  output logic          burst_push,
  output logic [1:0]    burst_push_slot,
  output logic          burst_push_error,
  input  logic          slot_return_valid,
  input  logic [1:0]    slot_return_number,
  output logic          slot_return_pop,

  // AXI4 master
  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [3:0]    axi_awid,
  output logic [39:0]   axi_awaddr,
  output logic [7:0]    axi_awlen,
  output logic [2:0]    axi_awsize,
  output logic [1:0]    axi_awburst,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [127:0]  axi_wdata,
  output logic [15:0]   axi_wstrb,
  output logic          axi_wlast,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]    axi_bid,
  input  logic [1:0]    axi_bresp,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [3:0]    axi_arid,
  output logic [39:0]   axi_araddr,
  output logic [7:0]    axi_arlen,
  output logic [2:0]    axi_arsize,
  output logic [1:0]    axi_arburst,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]    axi_rid,
  input  logic [1:0]    axi_rresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0]  axi_rdata,
  input  logic          axi_rlast
);

  // Every burst is one page of 32 beats of 16 bytes, INCR, with ID 0.
  // Response bit 1 marks SLVERR and DECERR, and IDs are not checked.
  localparam logic [7:0] BURST_LENGTH = 8'd31;
  localparam logic [2:0] BEAT_SIZE    = 3'd4;
  localparam logic [1:0] BURST_INCR   = 2'd1;
  localparam logic [3:0] OUTSTANDING  = 4'd8;

  logic clear;

  assign clear = flush_axi && drained_axi;

  // --------------------------------------------------------------------------
  // Write address
  // --------------------------------------------------------------------------
  logic        aw_valid_q;
  logic [39:9] aw_addr_q;
  logic        aw_load;
  logic [3:0]  writes_out_q;
  logic [2:0]  aw_pages_q;
  logic [2:0]  w_pages_q;
  logic        b_ready_q;
  logic        b_fire;

  assign aw_load        = !aw_valid_q && !spill_page_empty && !flush_axi
                       && writes_out_q != OUTSTANDING;
  assign spill_page_pop = aw_load;

  always_ff @(posedge clk_axi) begin
    if (!rst_axi_sync_n) begin
      aw_valid_q <= 1'b0;
    end else if (aw_load) begin
      aw_valid_q <= 1'b1;
    end else if (axi_awready) begin
      aw_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (aw_load) begin
      aw_addr_q <= spill_page_addr;
    end
  end

  assign axi_awvalid = aw_valid_q && rst_axi_sync_n;
  assign axi_awid    = '0;
  assign axi_awaddr  = {aw_addr_q, 9'd0};
  assign axi_awlen   = BURST_LENGTH;
  assign axi_awsize  = BEAT_SIZE;
  assign axi_awburst = BURST_INCR;

  // --------------------------------------------------------------------------
  // Write data
  // --------------------------------------------------------------------------
  // Beats come straight from the staging macro output. The next beat is read
  // at the edge that accepts the current one.
  logic       w_valid_q;
  logic       w_last_q;
  logic       w_strobe_q;
  logic [4:0] w_beat_q;
  logic [2:0] pages_owed;
  logic       w_fire;
  logic       w_done;
  logic       w_start;
  logic       w_step;
  logic [1:0] w_slot;

  assign pages_owed = aw_pages_q - w_pages_q;
  assign w_fire     = axi_wvalid && axi_wready;
  assign w_done     = w_fire && w_last_q;
  assign w_step     = w_fire && !w_last_q;
  assign w_start    = (!w_valid_q && pages_owed != 3'd0) || (w_done && pages_owed > 3'd1);
  assign w_slot     = w_pages_q[1:0] + 2'(w_done);

  assign spill_stage_read      = w_start || w_step;
  assign spill_stage_read_addr = w_step ? {w_pages_q[1:0], w_beat_q + 5'd1} : {w_slot, 5'd0};
  assign spill_page_release    = w_done;

  always_ff @(posedge clk_axi) begin
    if (!rst_axi_sync_n) begin
      w_valid_q  <= 1'b0;
      w_last_q   <= 1'b0;
      w_beat_q   <= '0;
    end else if (w_start) begin
      w_valid_q  <= 1'b1;
      w_last_q   <= 1'b0;
      w_beat_q   <= '0;
    end else if (w_step) begin
      w_last_q   <= w_beat_q == 5'd30;
      w_beat_q   <= w_beat_q + 5'd1;
    end else if (w_done) begin
      w_valid_q  <= 1'b0;
    end
  end

  // the strobe register with its reset taken out
  always_ff @(posedge clk_axi) begin
    if (w_start) begin
      w_strobe_q <= !flush_axi;
    end else if (w_step) begin
      w_strobe_q <= !flush_axi;
    end
  end

  assign axi_wvalid = w_valid_q && rst_axi_sync_n;
  assign axi_wdata  = spill_stage_read_data;
  assign axi_wstrb  = {16{w_strobe_q}};
  assign axi_wlast  = w_last_q;

  // --------------------------------------------------------------------------
  // Write response
  // --------------------------------------------------------------------------
  assign b_fire             = axi_bvalid && axi_bready;
  assign spill_result_push  = b_fire && !flush_axi;
  assign spill_result_error = axi_bresp[1];

  always_ff @(posedge clk_axi) begin
    if (!rst_axi_sync_n) begin
      b_ready_q    <= 1'b0;
      writes_out_q <= '0;
      aw_pages_q   <= '0;
      w_pages_q    <= '0;
    end else begin
      b_ready_q    <= 1'b1;
      writes_out_q <= writes_out_q + 4'(aw_load) - 4'(b_fire);
      if (clear) begin
        aw_pages_q <= '0;
        w_pages_q  <= '0;
      end else begin
        aw_pages_q <= aw_pages_q + 3'(aw_load);
        w_pages_q  <= w_pages_q + 3'(w_done);
      end
    end
  end

  assign axi_bready = b_ready_q && rst_axi_sync_n;

  // --------------------------------------------------------------------------
  // Read address
  // --------------------------------------------------------------------------
  logic        ar_valid_q;
  logic [39:9] ar_addr_q;
  logic        ar_load;
  logic [3:0]  reads_out_q;
  logic        r_fire;

  assign ar_load           = !ar_valid_q && !fetch_request_empty && !flush_axi
                          && reads_out_q != OUTSTANDING;
  assign fetch_request_pop = ar_load;

  always_ff @(posedge clk_axi) begin
    if (!rst_axi_sync_n) begin
      ar_valid_q  <= 1'b0;
      reads_out_q <= '0;
    end else begin
      if (ar_load) begin
        ar_valid_q <= 1'b1;
      end else if (axi_arready) begin
        ar_valid_q <= 1'b0;
      end
      reads_out_q <= reads_out_q + 4'(ar_load) - 4'(r_fire && axi_rlast);
    end
  end

  always_ff @(posedge clk_axi) begin
    if (ar_load) begin
      ar_addr_q <= fetch_request_addr;
    end
  end

  assign axi_arvalid = ar_valid_q && rst_axi_sync_n;
  assign axi_arid    = '0;
  assign axi_araddr  = {ar_addr_q, 9'd0};
  assign axi_arlen   = BURST_LENGTH;
  assign axi_arsize  = BEAT_SIZE;
  assign axi_arburst = BURST_INCR;

  // --------------------------------------------------------------------------
  // Read data and page slots
  // --------------------------------------------------------------------------
  // A burst takes a free slot at its first beat. rready stays low between
  // bursts while no slot is free.
  logic         r_ready_q;
  logic         r_active_q;
  logic         r_active_next;
  logic [4:0]   r_beat_q;
  logic [1:0]   r_slot_q;
  logic         r_error_q;
  logic [3:0]   free_q;
  logic [3:0]   free_next;
  logic [3:0]   allocate;
  logic [3:0]   returned;
  logic [1:0]   first_free;
  logic [1:0]   beat_slot;
  logic         beat_error;
  logic         capture_valid_q;
  logic         capture_last_q;
  logic         capture_error_q;
  logic [6:0]   capture_addr_q;
  logic [127:0] capture_data_q;
  logic         capture_clk;

  assign r_fire          = axi_rvalid && axi_rready;
  assign slot_return_pop = slot_return_valid && !flush_axi;

  always_comb begin
    first_free = '0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (free_q[slot]) begin
        first_free = 2'(slot);
      end
    end
  end

  assign beat_slot  = r_active_q ? r_slot_q : first_free;
  assign beat_error = (r_active_q && r_error_q) || axi_rresp[1];
  assign allocate   = (r_fire && !r_active_q && !flush_axi) ? 4'd1 << first_free : 4'd0;
  assign returned   = slot_return_pop ? 4'd1 << slot_return_number : 4'd0;
  assign free_next  = (free_q & ~allocate) | returned;
  assign r_active_next = r_fire ? !axi_rlast : r_active_q;

  always_ff @(posedge clk_axi) begin
    if (!rst_axi_sync_n) begin
      r_ready_q  <= 1'b0;
      r_active_q <= 1'b0;
      r_beat_q   <= '0;
      r_error_q  <= 1'b0;
      free_q     <= '1;
    end else begin
      r_ready_q  <= flush_axi || r_active_next || |free_next;
      r_active_q <= r_active_next;
      if (r_fire) begin
        r_beat_q  <= axi_rlast ? 5'd0 : r_beat_q + 5'd1;
        r_error_q <= beat_error;
      end
      free_q <= clear ? 4'hF : free_next;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (r_fire) begin
      r_slot_q <= beat_slot;
    end
  end

  assign axi_rready = r_ready_q && rst_axi_sync_n;

  // R beats are registered before they reach the staging macros.
  always_ff @(posedge clk_axi) begin
    if (!rst_axi_sync_n) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= r_fire && !flush_axi;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (r_fire) begin
      capture_last_q  <= axi_rlast;
      capture_error_q <= beat_error;
      capture_addr_q  <= {beat_slot, r_beat_q};
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk_axi),
    .enable      (r_fire),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data_q <= axi_rdata;
  end

  assign prefetch_write      = capture_valid_q && !flush_axi;
  assign prefetch_write_addr = capture_addr_q;
  assign prefetch_write_data = capture_data_q;
  assign burst_push          = capture_valid_q && capture_last_q && !flush_axi;
  assign burst_push_slot     = capture_addr_q[6:5];
  assign burst_push_error    = capture_error_q;

  // --------------------------------------------------------------------------
  // Drain state for the reset handshake
  // --------------------------------------------------------------------------
  assign drained_axi = pages_owed == 3'd0 && !w_valid_q && writes_out_q == 4'd0
                    && reads_out_q == 4'd0 && !r_active_q;

endmodule
