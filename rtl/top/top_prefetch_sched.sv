// ============================================================================
// top_prefetch_sched.sv : deadline-ordered prefetch entries and issue loop
// ============================================================================
module top_prefetch_sched
  import harq_pkg::*;
(
  input  logic          clk_core,
  input  logic          rst_core_sync_n,
  input  logic          scan_en,
  input  logic          flush_core,

  // fetch commands and reports
  input  logic          fetch_cmd_valid,
  output logic          fetch_cmd_ready,
  input  logic [8:0]    fetch_cmd_index,
  input  logic [6:0]    fetch_cmd_frame,
  input  logic [39:9]   fetch_cmd_addr,
  input  logic [31:0]   fetch_cmd_deadline,
  output logic          fetch_done_valid,
  input  logic          fetch_done_ready,
  output logic [8:0]    fetch_done_index,
  output logic [1:0]    fetch_done_status,
  output logic          fetch_error_pulse,

  // registered lane claims from the line arbiter
  input  logic [7:0]    lane_claims,

  // burst requests and results through the staging
  output logic          burst_request,
  output logic [39:9]   burst_request_addr,
  input  logic [2:0]    burst_request_level,
  input  logic          burst_valid,
  input  logic [1:0]    burst_slot,
  input  logic          burst_error,
  output logic          burst_take,
  output logic          slot_free,
  output logic [1:0]    slot_free_number,

  // staged lines
  output logic          stage_read,
  output logic [6:0]    stage_read_addr,
  input  logic [127:0]  stage_read_data,

  // prefetch write bus
  output logic          wp_valid,
  output logic [11:0]   wp_addr,
  output logic [127:0]  wp_data
);

  localparam int ENTRIES = 16;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_staged;
  logic [ENTRIES-1:0] entry_issued;
  logic [ENTRIES-1:0] entry_done;
  logic [1:0]         entry_status   [ENTRIES];
  logic [1:0]         entry_slot     [ENTRIES];
  logic [6:0]         entry_frame    [ENTRIES];
  logic [4:0]         entry_line     [ENTRIES];
  logic [7:0]         entry_pair     [ENTRIES];
  logic [8:0]         entry_index    [ENTRIES];
  logic [31:0]        entry_deadline [ENTRIES];

  // precede_q[i][j] for i < j is set while entry i goes before entry j
  logic [ENTRIES-1:0] precede_q [ENTRIES];

  function automatic logic goes_before(input int first, input int second);
    if (first < second) begin
      return precede_q[first][second];
    end
    return !precede_q[second][first];
  endfunction

  // --------------------------------------------------------------------------
  // Command register and insertion
  // --------------------------------------------------------------------------
  logic               command_ready_q;
  logic               command_accept;
  logic               insert;
  logic [8:0]         command_index_q;
  logic [6:0]         command_frame_q;
  logic [39:9]        command_addr_q;
  logic [31:0]        command_deadline_q;
  logic [ENTRIES-1:0] allocate;
  logic [3:0]         allocate_id;
  logic [ENTRIES-1:0] earlier;
  logic               entries_left;
  logic               requests_left;

  assign command_accept  = fetch_cmd_valid && command_ready_q;
  assign fetch_cmd_ready = command_ready_q;

  always_ff @(posedge clk_core) begin
    if (command_accept) begin
      command_index_q    <= fetch_cmd_index;
      command_frame_q    <= fetch_cmd_frame;
      command_addr_q     <= fetch_cmd_addr;
      command_deadline_q <= fetch_cmd_deadline;
    end
  end

  always_comb begin
    allocate    = '0;
    allocate_id = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        allocate    = '0;
        allocate[entry] = 1'b1;
        allocate_id = 4'(entry);
      end
    end
    if (!insert) begin
      allocate = '0;
    end
  end

  // Deadlines are compared as signed differences so that the order holds
  // across the wrap of the time base.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      earlier[entry] = entry_valid[entry]
                    && $signed(command_deadline_q - entry_deadline[entry]) < 0;
    end
  end

  assign entries_left  = |(~entry_valid & ~allocate);
  assign requests_left = 4'(burst_request_level) + 4'(burst_request) < 4'd4;

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      insert          <= 1'b0;
      command_ready_q <= 1'b0;
    end else begin
      insert          <= command_accept;
      command_ready_q <= !flush_core && !command_accept && entries_left && requests_left;
    end
  end

  assign burst_request      = insert && !flush_core;
  assign burst_request_addr = command_addr_q;

  always_ff @(posedge clk_core) begin
    for (int row = 0; row < ENTRIES; row++) begin
      for (int column = row + 1; column < ENTRIES; column++) begin
        if (allocate[row]) begin
          precede_q[row][column] <= earlier[column];
        end else if (allocate[column]) begin
          precede_q[row][column] <= !earlier[row];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Burst order
  // --------------------------------------------------------------------------
  // Read bursts complete in request order, so a local queue of entry numbers
  // names the entry of each burst result.
  logic [3:0] order_queue [ENTRIES];
  logic [4:0] order_write_q;
  logic [4:0] order_read_q;
  logic [3:0] burst_entry;

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n || flush_core) begin
      order_write_q <= '0;
      order_read_q  <= '0;
    end else begin
      if (burst_request) begin
        order_write_q <= order_write_q + 5'd1;
      end
      if (burst_take) begin
        order_read_q <= order_read_q + 5'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (burst_request) begin
      order_queue[order_write_q[3:0]] <= allocate_id;
    end
  end

  assign burst_entry = order_queue[order_read_q[3:0]];

  // --------------------------------------------------------------------------
  // Issue loop (one-cycle path)
  // --------------------------------------------------------------------------
  logic [7:0]         issued_pair_q;
  logic [2:0]         starve_q;
  logic               force_issue;
  logic [7:0]         pair_busy;
  logic [ENTRIES-1:0] issue_ready;
  logic [ENTRIES-1:0] select;
  logic [7:0]         selected_pair;
  logic [ENTRIES-1:0] pending;

  // After eight cycles without an issue the lane claims are ignored for a
  // cycle, so that a lane hammering one pair cannot hold prefetches back.
  assign force_issue = &starve_q;
  assign pair_busy   = (lane_claims & ~{8{force_issue}}) | issued_pair_q;
  assign pending     = entry_staged & ~entry_issued;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      issue_ready[entry] = pending[entry] && !(|(entry_pair[entry] & pair_busy));
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      select[entry] = issue_ready[entry];
      for (int other = 0; other < ENTRIES; other++) begin
        if (other != entry && issue_ready[other] && goes_before(other, entry)) begin
          select[entry] = 1'b0;
        end
      end
    end
    selected_pair = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      selected_pair = selected_pair | ({8{select[entry]}} & entry_pair[entry]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      issued_pair_q <= '0;
      starve_q      <= '0;
    end else begin
      issued_pair_q <= selected_pair;
      if (|pending && !(|select)) begin
        starve_q <= starve_q + 3'd1;
      end else begin
        starve_q <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write pipeline: issue, staging read, WP bus register
  // --------------------------------------------------------------------------
  logic         issue_valid_q;
  logic [3:0]   issue_entry_q;
  logic [1:0]   issue_slot_q;
  logic [4:0]   issue_line_q;
  logic [6:0]   issue_frame_q;
  logic         stage_valid_q;
  logic [3:0]   stage_entry_q;
  logic [11:0]  stage_addr_q;
  logic         stage_last_q;
  logic         wp_valid_q;
  logic [3:0]   wp_entry_q;
  logic [11:0]  wp_addr_q;
  logic         wp_last_q;
  logic [127:0] wp_data_q;
  logic         wp_clk;
  logic         wp_finish;
  logic [3:0]   select_id;
  logic [1:0]   select_slot;
  logic [4:0]   select_line;
  logic [6:0]   select_frame;

  always_comb begin
    select_id    = '0;
    select_slot  = '0;
    select_line  = '0;
    select_frame = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (select[entry]) begin
        select_id    = select_id | 4'(entry);
        select_slot  = select_slot | entry_slot[entry];
        select_line  = select_line | entry_line[entry];
        select_frame = select_frame | entry_frame[entry];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      issue_valid_q <= 1'b0;
      stage_valid_q <= 1'b0;
      wp_valid_q    <= 1'b0;
    end else begin
      issue_valid_q <= |select && !flush_core;
      stage_valid_q <= issue_valid_q && !flush_core;
      wp_valid_q    <= stage_valid_q && !flush_core;
    end
  end

  always_ff @(posedge clk_core) begin
    issue_entry_q <= select_id;
    issue_slot_q  <= select_slot;
    issue_line_q  <= select_line;
    issue_frame_q <= select_frame;
    stage_entry_q <= issue_entry_q;
    stage_addr_q  <= {issue_frame_q, issue_line_q};
    stage_last_q  <= &issue_line_q;
    wp_entry_q    <= stage_entry_q;
    wp_addr_q     <= stage_addr_q;
    wp_last_q     <= stage_last_q;
  end

  assign stage_read      = issue_valid_q;
  assign stage_read_addr = {issue_slot_q, issue_line_q};

  clock_gate u_wp_gate (
    .clk         (clk_core),
    .enable      (stage_valid_q),
    .test_enable (scan_en),
    .gated_clk   (wp_clk)
  );

  always_ff @(posedge wp_clk) begin
    wp_data_q <= stage_read_data;
  end

  assign wp_valid  = wp_valid_q;
  assign wp_addr   = wp_addr_q;
  assign wp_data   = wp_data_q;

  // The last line is in its pair command register at the edge after the WP
  // register, and only then may the page be reported.
  assign wp_finish = wp_valid_q && wp_last_q && !flush_core;

  // --------------------------------------------------------------------------
  // Burst results
  // --------------------------------------------------------------------------
  // A result is registered before it reaches the entries. Both a finished
  // page and a failed burst return a slot, and only one slot can be returned
  // per cycle, so a failed burst waits in the register for a free cycle.
  logic       result_valid_q;
  logic [3:0] result_entry_q;
  logic [1:0] result_slot_q;
  logic       result_error_q;
  logic       result_hold;
  logic       result_apply;

  assign result_hold  = result_valid_q && result_error_q && wp_finish;
  assign result_apply = result_valid_q && !flush_core && !result_hold;
  assign burst_take   = burst_valid && !flush_core && !result_hold;

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n || flush_core) begin
      result_valid_q <= 1'b0;
    end else if (!result_hold) begin
      result_valid_q <= burst_take;
    end
  end

  always_ff @(posedge clk_core) begin
    if (burst_take) begin
      result_entry_q <= burst_entry;
      result_slot_q  <= burst_slot;
      result_error_q <= burst_error;
    end
  end

  assign fetch_error_pulse = result_apply && result_error_q;
  assign slot_free         = wp_finish || (result_apply && result_error_q);
  assign slot_free_number  = wp_finish ? entry_slot[wp_entry_q] : result_slot_q;

  // --------------------------------------------------------------------------
  // Reports
  // --------------------------------------------------------------------------
  logic               done_valid_q;
  logic [8:0]         done_index_q;
  logic [1:0]         done_status_q;
  logic [ENTRIES-1:0] report;
  logic [3:0]         report_id;
  logic               report_load;

  always_comb begin
    report    = '0;
    report_id = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (entry_valid[entry] && entry_done[entry]) begin
        report          = '0;
        report[entry]   = 1'b1;
        report_id       = 4'(entry);
      end
    end
  end

  assign report_load = (!done_valid_q || fetch_done_ready) && |report && !flush_core;

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      done_valid_q <= 1'b0;
    end else if (report_load) begin
      done_valid_q <= 1'b1;
    end else if (fetch_done_ready) begin
      done_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (report_load) begin
      done_index_q  <= entry_index[report_id];
      done_status_q <= entry_status[report_id];
    end
  end

  assign fetch_done_valid  = done_valid_q;
  assign fetch_done_index  = done_index_q;
  assign fetch_done_status = done_status_q;

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      entry_valid  <= '0;
      entry_staged <= '0;
      entry_issued <= '0;
      entry_done   <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (allocate[entry]) begin
          entry_valid[entry]  <= 1'b1;
          entry_staged[entry] <= 1'b0;
          entry_issued[entry] <= 1'b0;
          entry_done[entry]   <= flush_core;
        end
        if (result_apply && result_entry_q == 4'(entry)) begin
          entry_staged[entry] <= !result_error_q;
          entry_done[entry]   <= result_error_q;
        end
        if (select[entry] && &entry_line[entry]) begin
          entry_issued[entry] <= 1'b1;
        end
        if (wp_finish && wp_entry_q == 4'(entry)) begin
          entry_done[entry] <= 1'b1;
        end
        if (flush_core && entry_valid[entry] && !entry_done[entry]) begin
          entry_staged[entry] <= 1'b0;
          entry_done[entry]   <= 1'b1;
        end
        if (report_load && report[entry]) begin
          entry_valid[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (allocate[entry]) begin
        entry_status[entry]   <= DONE_ABORT;
        entry_frame[entry]    <= command_frame_q;
        entry_index[entry]    <= command_index_q;
        entry_deadline[entry] <= command_deadline_q;
      end
      if (result_apply && result_entry_q == 4'(entry)) begin
        entry_status[entry] <= result_error_q ? DONE_ERROR : DONE_OK;
        entry_slot[entry]   <= result_slot_q;
        entry_line[entry]   <= '0;
        entry_pair[entry]   <= 8'd1;
      end
      if (select[entry]) begin
        entry_line[entry] <= entry_line[entry] + 5'd1;
        entry_pair[entry] <= {entry_pair[entry][6:0], entry_pair[entry][7]};
      end
      if (flush_core && entry_valid[entry] && !entry_done[entry]) begin
        entry_status[entry] <= DONE_ABORT;
      end
    end
  end

endmodule
