// ============================================================================
// top_staging.sv : spill and prefetch staging between clk_core and clk_axi
// ============================================================================
module top_staging
  import harq_pkg::*;
(
  input  logic          clk_core,
  input  logic          clk_axi,
  input  logic          rst_core_sync_n,
  input  logic          rst_axi_sync_n,

  // spill commands and reports (clk_core)
  input  logic          spill_cmd_valid,
  output logic          spill_cmd_ready,
  input  logic [8:0]    spill_cmd_index,
  input  logic [6:0]    spill_cmd_frame,
  input  logic [39:9]   spill_cmd_addr,
  output logic          spill_done_valid,
  input  logic          spill_done_ready,
  output logic [8:0]    spill_done_index,
  output logic [1:0]    spill_done_status,

  // spill line reads through the line arbiter (clk_core)
  output logic          spill_read_valid,
  output logic [11:0]   spill_read_addr,
  input  logic          spill_read_grant,
  input  logic          spill_line_valid,
  input  logic [127:0]  spill_line_data,

  // prefetch side of the scheduler (clk_core)
  input  logic          burst_request,
  input  logic [39:9]   burst_request_addr,
  output logic [2:0]    burst_request_level,
  output logic          burst_valid,
  output logic [1:0]    burst_slot,
  output logic          burst_error,
  input  logic          burst_take,
  input  logic          slot_free,
  input  logic [1:0]    slot_free_number,
  input  logic          stage_read,
  input  logic [6:0]    stage_read_addr,
  output logic [127:0]  stage_read_data,

  // error events (clk_core)
  input  logic          fetch_error_pulse,
  output logic          axi_error_event,
  output logic          flush_core,

  // AXI master side (clk_axi)
  output logic          flush_axi,
  input  logic          drained_axi,
  output logic          spill_page_empty,
  output logic [39:9]   spill_page_addr,
  input  logic          spill_page_pop,
  input  logic          spill_page_release,
  input  logic          spill_stage_read,
  input  logic [6:0]    spill_stage_read_addr,
  output logic [127:0]  spill_stage_read_data,
  input  logic          spill_result_push,
  input  logic          spill_result_error,
  output logic          fetch_request_empty,
  output logic [39:9]   fetch_request_addr,
  input  logic          fetch_request_pop,
  input  logic          prefetch_write,
  input  logic [6:0]    prefetch_write_addr,
  input  logic [127:0]  prefetch_write_data,
  input  logic          burst_push,
  input  logic [1:0]    burst_push_slot,
  input  logic          burst_push_error,
  output logic          slot_return_valid,
  output logic [1:0]    slot_return_number,
  input  logic          slot_return_pop
);

  // Results and slot returns leave the FIFO fill outputs open.
  /* verilator lint_off PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // Reset handshake
  // --------------------------------------------------------------------------
  // Each side raises a request from its own reset and holds its pointers at
  // zero until the other side has acknowledged and both have let go, so a
  // reset of either clock domain alone flushes every crossing. The AXI side
  // acknowledges only once its owed beats and responses are drained.
  logic       core_request_q;
  logic       core_ack_q;
  logic       core_flush_q;
  logic       axi_request_q;
  logic       axi_ack_q;
  logic       axi_flush_q;
  logic [1:0] axi_seen_by_core;
  logic [1:0] core_seen_by_axi;
  logic       clear_axi;

  sync_2ff #(
    .WIDTH (2)
  ) u_axi_to_core (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     ({axi_request_q, axi_ack_q}),
    .q     (axi_seen_by_core)
  );

  sync_2ff #(
    .WIDTH (2)
  ) u_core_to_axi (
    .clk   (clk_axi),
    .rst_n (rst_axi_sync_n),
    .d     ({core_request_q, core_ack_q}),
    .q     (core_seen_by_axi)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      core_request_q <= 1'b1;
      core_ack_q     <= 1'b0;
      core_flush_q   <= 1'b1;
    end else begin
      if (axi_seen_by_core[0]) begin
        core_request_q <= 1'b0;
      end
      core_ack_q   <= axi_seen_by_core[1];
      core_flush_q <= core_request_q || core_ack_q || |axi_seen_by_core;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (!rst_axi_sync_n) begin
      axi_request_q <= 1'b1;
      axi_ack_q     <= 1'b0;
      axi_flush_q   <= 1'b1;
    end else begin
      if (core_seen_by_axi[0]) begin
        axi_request_q <= 1'b0;
      end
      axi_ack_q   <= core_seen_by_axi[1] && drained_axi;
      axi_flush_q <= axi_request_q || axi_ack_q || |core_seen_by_axi;
    end
  end

  // The synchronized request flushes at once, not a register later, because
  // a pointer cleared by the other side's reset can pass its synchronizer
  // at the same edge as the request.
  assign flush_core = core_flush_q || axi_seen_by_core[1];
  assign flush_axi  = axi_flush_q || core_seen_by_axi[1];
  assign clear_axi  = axi_flush_q && drained_axi;

  // --------------------------------------------------------------------------
  // Spill reader
  // --------------------------------------------------------------------------
  logic        spill_ready_q;
  logic        spill_accept;
  logic        reader_active_q;
  logic [6:0]  reader_frame_q;
  logic [39:9] reader_addr_q;
  logic [5:0]  reader_request_q;
  logic [4:0]  reader_return_q;
  logic        reader_finish;
  logic [2:0]  page_level;
  logic [1:0]  page_slot;
  logic [3:0]  track_write_q;
  logic [3:0]  track_read_q;
  logic [8:0]  track_queue [8];
  logic        track_pop;
  logic [3:0]  track_count_next;
  logic        abort_all_q;

  assign spill_accept  = spill_cmd_valid && spill_ready_q;
  assign reader_finish = reader_active_q && spill_line_valid && &reader_return_q;

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n || flush_core) begin
      reader_active_q  <= 1'b0;
      reader_request_q <= '0;
      reader_return_q  <= '0;
    end else begin
      if (spill_accept) begin
        reader_active_q  <= 1'b1;
        reader_request_q <= '0;
        reader_return_q  <= '0;
      end
      if (spill_read_valid && spill_read_grant) begin
        reader_request_q <= reader_request_q + 6'd1;
      end
      if (reader_active_q && spill_line_valid) begin
        reader_return_q <= reader_return_q + 5'd1;
      end
      if (reader_finish) begin
        reader_active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (spill_accept) begin
      reader_frame_q <= spill_cmd_frame;
      reader_addr_q  <= spill_cmd_addr;
    end
  end

  assign spill_read_valid = reader_active_q && !reader_request_q[5];
  assign spill_read_addr  = {reader_frame_q, reader_request_q[4:0]};

  // The command register accepts a spill only while the reader is idle, a
  // slot is free and the in-flight queue has room.
  assign track_count_next = track_write_q + 4'(spill_accept) - track_read_q - 4'(track_pop);

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      spill_ready_q <= 1'b0;
    end else begin
      spill_ready_q <= !flush_core && !abort_all_q && !spill_accept && !reader_active_q
                    && page_level != 3'd4 && track_count_next < 4'd8;
    end
  end

  assign spill_cmd_ready = spill_ready_q;

  // --------------------------------------------------------------------------
  // Spill staging (two macros, clk_core write, clk_axi read)
  // --------------------------------------------------------------------------
  for (genvar half = 0; half < 2; half++) begin : g_spill_ram
    mem_2clk_128x64 u_ram (
      .write_clk  (clk_core),
      .write      (reader_active_q && spill_line_valid),
      .write_addr ({page_slot, reader_return_q}),
      .wdata      (spill_line_data[half*64 +: 64]),
      .read_clk   (clk_axi),
      .read       (spill_stage_read),
      .read_addr  (spill_stage_read_addr),
      .rdata      (spill_stage_read_data[half*64 +: 64])
    );
  end

  top_cdc_fifo #(
    .WIDTH     (31),
    .ADDR_BITS (2)
  ) u_spill_pages (
    .write_clk     (clk_core),
    .write_clear   (flush_core),
    .push          (reader_finish),
    .write_data    (reader_addr_q),
    .write_level   (page_level),
    .write_index   (page_slot),
    .read_clk      (clk_axi),
    .read_clear    (clear_axi),
    .pop           (spill_page_pop),
    .release_entry (spill_page_release),
    .empty         (spill_page_empty),
    .read_data     (spill_page_addr)
  );

  // --------------------------------------------------------------------------
  // Spill results and reports
  // --------------------------------------------------------------------------
  // Spills finish in command order, so the index of each result is kept here
  // and only the response code crosses back.
  logic       result_empty;
  logic       result_error;
  logic       done_valid_q;
  logic [8:0] done_index_q;
  logic [1:0] done_status_q;
  logic       track_empty;
  logic       done_load;
  logic       spill_error_pulse;

  top_cdc_fifo #(
    .WIDTH     (1),
    .ADDR_BITS (3)
  ) u_spill_results (
    .write_clk     (clk_axi),
    .write_clear   (clear_axi),
    .push          (spill_result_push),
    .write_data    (spill_result_error),
    .write_level   (),
    .write_index   (),
    .read_clk      (clk_core),
    .read_clear    (flush_core),
    .pop           (done_load && !abort_all_q),
    .release_entry (done_load && !abort_all_q),
    .empty         (result_empty),
    .read_data     (result_error)
  );

  assign track_empty = track_write_q == track_read_q;
  assign done_load   = (!done_valid_q || spill_done_ready) && !flush_core && !track_empty
                    && (abort_all_q || !result_empty);
  assign track_pop   = done_load;

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      track_write_q <= '0;
      track_read_q  <= '0;
      abort_all_q   <= 1'b0;
      done_valid_q  <= 1'b0;
    end else begin
      if (spill_accept) begin
        track_write_q <= track_write_q + 4'd1;
      end
      if (track_pop) begin
        track_read_q <= track_read_q + 4'd1;
      end
      if (flush_core) begin
        abort_all_q <= 1'b1;
      end else if (track_empty) begin
        abort_all_q <= 1'b0;
      end
      if (done_load) begin
        done_valid_q <= 1'b1;
      end else if (spill_done_ready) begin
        done_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (spill_accept) begin
      track_queue[track_write_q[2:0]] <= spill_cmd_index;
    end
    if (done_load) begin
      done_index_q  <= track_queue[track_read_q[2:0]];
      done_status_q <= abort_all_q ? DONE_ABORT : (result_error ? DONE_ERROR : DONE_OK);
    end
  end

  assign spill_done_valid  = done_valid_q;
  assign spill_done_index  = done_index_q;
  assign spill_done_status = done_status_q;
  assign spill_error_pulse = done_load && !abort_all_q && result_error;

  // --------------------------------------------------------------------------
  // Error event pulses
  // --------------------------------------------------------------------------
  // A spill and a fetch can fail in the same cycle. The second pulse is then
  // owed and sent in the next cycle.
  logic [1:0] owed_q;
  logic [2:0] events;
  logic       event_q;

  assign events = 3'(owed_q) + 3'(spill_error_pulse) + 3'(fetch_error_pulse);

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      owed_q  <= '0;
      event_q <= 1'b0;
    end else begin
      event_q <= events != 3'd0;
      owed_q  <= (events != 3'd0) ? 2'(events - 3'd1) : 2'd0;
    end
  end

  assign axi_error_event = event_q;

  // --------------------------------------------------------------------------
  // Prefetch staging (two macros, clk_axi write, clk_core read)
  // --------------------------------------------------------------------------
  for (genvar half = 0; half < 2; half++) begin : g_prefetch_ram
    mem_2clk_128x64 u_ram (
      .write_clk  (clk_axi),
      .write      (prefetch_write),
      .write_addr (prefetch_write_addr),
      .wdata      (prefetch_write_data[half*64 +: 64]),
      .read_clk   (clk_core),
      .read       (stage_read),
      .read_addr  (stage_read_addr),
      .rdata      (stage_read_data[half*64 +: 64])
    );
  end

  top_cdc_fifo #(
    .WIDTH     (31),
    .ADDR_BITS (2)
  ) u_fetch_requests (
    .write_clk     (clk_core),
    .write_clear   (flush_core),
    .push          (burst_request),
    .write_data    (burst_request_addr),
    .write_level   (burst_request_level),
    .write_index   (),
    .read_clk      (clk_axi),
    .read_clear    (clear_axi),
    .pop           (fetch_request_pop),
    .release_entry (fetch_request_pop),
    .empty         (fetch_request_empty),
    .read_data     (fetch_request_addr)
  );

  logic burst_empty;

  top_cdc_fifo #(
    .WIDTH     (3),
    .ADDR_BITS (2)
  ) u_burst_results (
    .write_clk     (clk_axi),
    .write_clear   (clear_axi),
    .push          (burst_push),
    .write_data    ({burst_push_error, burst_push_slot}),
    .write_level   (),
    .write_index   (),
    .read_clk      (clk_core),
    .read_clear    (flush_core),
    .pop           (burst_take),
    .release_entry (burst_take),
    .empty         (burst_empty),
    .read_data     ({burst_error, burst_slot})
  );

  assign burst_valid = !burst_empty;

  logic slot_return_empty;

  top_cdc_fifo #(
    .WIDTH     (2),
    .ADDR_BITS (2)
  ) u_slot_returns (
    .write_clk     (clk_core),
    .write_clear   (flush_core),
    .push          (slot_free),
    .write_data    (slot_free_number),
    .write_level   (),
    .write_index   (),
    .read_clk      (clk_axi),
    .read_clear    (clear_axi),
    .pop           (slot_return_pop),
    .release_entry (slot_return_pop),
    .empty         (slot_return_empty),
    .read_data     (slot_return_number)
  );

  assign slot_return_valid = !slot_return_empty;

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
