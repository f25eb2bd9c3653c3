// ============================================================================
// top_line_arb.sv : line access arbitration onto bank pairs and buses
// ============================================================================
module top_line_arb (
  input  logic                clk_core,
  input  logic                rst_core_sync_n,
  input  logic                scan_en,

  // lanes' page-buffer ports
  input  logic [7:0]          pb_wr_valid,
  output logic [7:0]          pb_wr_ready,
  input  logic [7:0][11:0]    pb_wr_addr,
  input  logic [7:0][127:0]   pb_wr_data,
  input  logic [7:0]          pb_rd_valid,
  output logic [7:0]          pb_rd_ready,
  input  logic [7:0][11:0]    pb_rd_addr,
  output logic [7:0]          lane_wr_pending,
  input  logic [7:0]          lane_opened,
  output logic [7:0]          lane_claims,

  // spill reads
  input  logic                spill_read_valid,
  input  logic [11:0]         spill_read_addr,
  output logic                spill_read_grant,

  // prefetch write, reserved ahead by the issue loop
  input  logic                wp_valid,
  input  logic [11:0]         wp_addr,

  // pair commands (E2 inputs)
  output logic [7:0]          pair_valid,
  output logic [7:0]          pair_write,
  output logic [7:0]          pair_load,
  output logic [7:0][2:0]     pair_source,
  output logic [7:0][8:0]     pair_addr,
  output logic [127:0]        wn_data,
  output logic [127:0]        ws_data,

  // read bus tags, index 0 north and 1 south
  output logic [1:0]          read_valid,
  output logic [1:0]          read_spill,
  output logic [1:0][1:0]     read_lane,
  output logic [1:0][2:0]     read_pair
);

  // Bus order: WN, RN, WS, RS. Even buses write, buses 0 and 1 serve lanes 0..3.
  localparam int BUSES  = 4;
  localparam int BUS_RN = 1;
  localparam int BUS_RS = 3;

  // --------------------------------------------------------------------------
  // Port registers (E1)
  // --------------------------------------------------------------------------
  logic [7:0]         wr_held;
  logic [7:0]         rd_held;
  logic [7:0]         wr_ready_q;
  logic [7:0]         rd_ready_q;
  logic [7:0]         wr_accept;
  logic [7:0]         rd_accept;
  logic [7:0]         wr_grant;
  logic [7:0]         rd_grant;
  logic [7:0]         wr_held_next;
  logic [7:0]         rd_held_next;
  logic [7:0][11:0]   wr_addr_q;
  logic [7:0][127:0]  wr_data_q;
  logic [7:0][11:0]   rd_addr_q;

  assign wr_accept    = pb_wr_valid & wr_ready_q;
  assign rd_accept    = pb_rd_valid & rd_ready_q;
  assign wr_held_next = wr_accept | (wr_held & ~wr_grant);
  assign rd_held_next = rd_accept | (rd_held & ~rd_grant);

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      wr_held    <= '0;
      rd_held    <= '0;
      wr_ready_q <= '0;
      rd_ready_q <= '0;
    end else begin
      wr_held    <= wr_held_next;
      rd_held    <= rd_held_next;
      wr_ready_q <= ~wr_held_next;
      rd_ready_q <= ~rd_held_next;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_port
    logic         write_clk;
    logic [11:0]  write_addr;
    logic [127:0] write_data;
    logic [11:0]  read_addr;

    clock_gate u_write_gate (
      .clk         (clk_core),
      .enable      (wr_accept[lane]),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_addr <= pb_wr_addr[lane];
      write_data <= pb_wr_data[lane];
    end

    always_ff @(posedge clk_core) begin
      if (rd_accept[lane]) begin
        read_addr <= pb_rd_addr[lane];
      end
    end

    assign wr_addr_q[lane] = write_addr;
    assign wr_data_q[lane] = write_data;
    assign rd_addr_q[lane] = read_addr;
  end

  assign pb_wr_ready     = wr_ready_q & {8{rst_core_sync_n}};
  assign pb_rd_ready     = rd_ready_q & {8{rst_core_sync_n}};
  assign lane_wr_pending = wr_held;

  // --------------------------------------------------------------------------
  // Lane claims for the issue loop
  // --------------------------------------------------------------------------
  // A held request that is its bus candidate is taken to leave at this edge.
  // The vector is a hint, so it is built from the candidates rather than the
  // final grants to keep it off the conflict logic.
  logic [7:0] wr_chosen;
  logic [7:0] rd_chosen;
  logic [7:0] claims_next;
  logic [7:0] claims_q;

  always_comb begin
    claims_next = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (wr_accept[lane]) begin
        claims_next[pb_wr_addr[lane][2:0]] = 1'b1;
      end else if (wr_held[lane] && !wr_chosen[lane]) begin
        claims_next[wr_addr_q[lane][2:0]] = 1'b1;
      end
      if (rd_accept[lane]) begin
        claims_next[pb_rd_addr[lane][2:0]] = 1'b1;
      end else if (rd_held[lane] && !rd_chosen[lane]) begin
        claims_next[rd_addr_q[lane][2:0]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      claims_q <= '0;
    end else begin
      claims_q <= claims_next;
    end
  end

  assign lane_claims = claims_q;

  // --------------------------------------------------------------------------
  // Bus candidates, round robin over four lanes
  // --------------------------------------------------------------------------
  logic [7:0]             reserved;
  logic [BUSES-1:0]       candidate_valid;
  logic [BUSES-1:0][1:0]  candidate_lane;
  logic [BUSES-1:0][11:0] candidate_addr;
  logic [BUSES-1:0][2:0]  candidate_pair;
  logic [BUSES-1:0][1:0]  pointer_q;

  always_comb begin
    reserved = '0;
    if (wp_valid) begin
      reserved[wp_addr[2:0]] = 1'b1;
    end
  end

  // A lane's write waits behind its own held read of the same line. The lane
  // never reads a line with a write outstanding, so the read is the older.
  logic [7:0] write_after_read;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      write_after_read[lane] = rd_held[lane] && rd_addr_q[lane] == wr_addr_q[lane];
    end
  end

  // A lane whose OPEN was answered HIT has no data of the page until its
  // next read returns, so that read is marked when it enters the port
  // register and its read bus takes it next (see the pointer below).
  logic [7:0] open_due_q;
  logic [7:0] open_held_q;

  always_ff @(posedge clk_core) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (!rst_core_sync_n) begin
        open_due_q[lane]  <= 1'b0;
        open_held_q[lane] <= 1'b0;
      end else begin
        open_due_q[lane] <= lane_opened[lane] || open_due_q[lane] && !rd_accept[lane];
        if (rd_accept[lane]) begin
          open_held_q[lane] <= open_due_q[lane];
        end else if (rd_grant[lane]) begin
          open_held_q[lane] <= 1'b0;
        end
      end
    end
  end

  logic [BUSES-1:0][1:0] turn_lane;

  always_comb begin
    for (int bus = 0; bus < BUSES; bus++) begin
      candidate_valid[bus] = 1'b0;
      candidate_lane[bus]  = pointer_q[bus];
      candidate_addr[bus]  = '0;
      turn_lane[bus]       = pointer_q[bus];
      for (int step = 3; step >= 0; step--) begin
        logic [1:0]  position;
        logic [2:0]  lane;
        logic        request;
        logic [11:0] addr;
        position = pointer_q[bus] + 2'(step);
        lane     = {bus >= 2, position};
        request  = (bus % 2 == 0) ? wr_held[lane] && !write_after_read[lane] : rd_held[lane];
        addr     = (bus % 2 == 0) ? wr_addr_q[lane] : rd_addr_q[lane];
        if (request) begin
          turn_lane[bus] = position;
        end
        if (request && !reserved[addr[2:0]]) begin
          candidate_valid[bus] = 1'b1;
          candidate_lane[bus]  = position;
          candidate_addr[bus]  = addr;
        end
      end
      candidate_pair[bus] = candidate_addr[bus][2:0];
    end
  end

  // --------------------------------------------------------------------------
  // Pair conflicts, rotating bus priority
  // --------------------------------------------------------------------------
  // A spill read that has waited too long goes first on RN, so that DDR
  // writes keep moving under full lane load. A bus that lost a pair at the
  // last edge ranks above the others, so two buses that want one pair take
  // it in turn rather than by the rotation, which favours one bus for two
  // cycles running.
  logic [1:0]       rotate_q;
  logic [2:0]       spill_wait_q;
  logic             spill_urgent;
  logic [2:0]       spill_pair;
  logic             spill_first;
  logic [BUSES-1:0] live;
  logic [BUSES-1:0] grant;
  logic [BUSES-1:0] lost_q;
  logic [7:0]       aimed;
  logic             spill_north;

  assign spill_urgent = &spill_wait_q;
  assign spill_pair   = spill_read_addr[2:0];
  assign spill_first  = spill_read_valid && spill_urgent && !reserved[spill_pair];

  always_comb begin
    for (int bus = 0; bus < BUSES; bus++) begin
      live[bus] = candidate_valid[bus]
               && !(spill_first && (candidate_pair[bus] == spill_pair || bus == BUS_RN));
    end
    for (int bus = 0; bus < BUSES; bus++) begin
      grant[bus] = live[bus];
      for (int other = 0; other < BUSES; other++) begin
        if (other != bus && live[other] && candidate_pair[other] == candidate_pair[bus]
            && (lost_q[other] && !lost_q[bus]
                || lost_q[other] == lost_q[bus] && (2'(other) - rotate_q) < (2'(bus) - rotate_q))) begin
          grant[bus] = 1'b0;
        end
      end
    end
    aimed = '0;
    for (int bus = 0; bus < BUSES; bus++) begin
      if (candidate_valid[bus]) begin
        aimed[candidate_pair[bus]] = 1'b1;
      end
    end
  end

  // Otherwise a spill read takes a pair that no lane candidate aims at and a
  // read bus without a candidate. Candidates stand in for grants here to keep
  // the spill decision off the conflict logic.
  assign spill_read_grant = spill_first
                         || (spill_read_valid && !reserved[spill_pair] && !aimed[spill_pair]
                             && !(candidate_valid[BUS_RN] && candidate_valid[BUS_RS]));
  assign spill_north      = spill_first || !candidate_valid[BUS_RN];

  // first reads of a page away from the pointer
  logic [BUSES-1:0]      open_move;
  logic [BUSES-1:0][1:0] open_position;

  always_comb begin
    for (int bus = 0; bus < BUSES; bus++) begin
      logic [3:0] opening;
      logic       pointer_done;
      for (int position = 0; position < 4; position++) begin
        logic [2:0] lane;
        lane = {bus >= 2, 2'(position)};
        opening[position] = (open_held_q[lane] || rd_accept[lane] && open_due_q[lane])
                            && 2'(position) != pointer_q[bus];
      end
      pointer_done       = !open_held_q[{bus >= 2, pointer_q[bus]}]
                           || grant[bus] && candidate_lane[bus] == pointer_q[bus];
      open_move[bus]     = opening != '0 && pointer_done;
      open_position[bus] = '0;
      for (int position = 3; position >= 0; position--) begin
        if (opening[position]) begin
          open_position[bus] = 2'(position);
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      rotate_q     <= '0;
      lost_q       <= '0;
      spill_wait_q <= '0;
      pointer_q    <= '0;
    end else begin
      rotate_q <= rotate_q + 2'd1;
      lost_q   <= live & ~grant;
      if (!spill_read_valid || spill_read_grant) begin
        spill_wait_q <= '0;
      end else if (!spill_urgent) begin
        spill_wait_q <= spill_wait_q + 3'd1;
      end
      // A read bus turns to a held first read of a page once the first read
      // under its pointer, if any, is granted. A lane passed over because its
      // pair is reserved keeps its turn.
      for (int bus = 0; bus < BUSES; bus++) begin
        if (bus % 2 == 1 && open_move[bus]) begin
          pointer_q[bus] <= open_position[bus];
        end else if (grant[bus]) begin
          pointer_q[bus] <= (turn_lane[bus] != candidate_lane[bus]) ? turn_lane[bus] : candidate_lane[bus] + 2'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port register release
  // --------------------------------------------------------------------------
  always_comb begin
    wr_grant  = '0;
    rd_grant  = '0;
    wr_chosen = '0;
    rd_chosen = '0;
    for (int bus = 0; bus < BUSES; bus++) begin
      if (candidate_valid[bus] && bus % 2 == 0) begin
        wr_chosen[{bus >= 2, candidate_lane[bus]}] = 1'b1;
      end
      if (candidate_valid[bus] && bus % 2 == 1) begin
        rd_chosen[{bus >= 2, candidate_lane[bus]}] = 1'b1;
      end
      if (grant[bus] && bus % 2 == 0) begin
        wr_grant[{bus >= 2, candidate_lane[bus]}] = 1'b1;
      end
      if (grant[bus] && bus % 2 == 1) begin
        rd_grant[{bus >= 2, candidate_lane[bus]}] = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pair commands
  // --------------------------------------------------------------------------
  always_comb begin
    for (int pair = 0; pair < 8; pair++) begin
      pair_valid[pair]  = 1'b0;
      pair_write[pair]  = 1'b0;
      pair_addr[pair]   = '0;
      if (reserved[pair]) begin
        pair_valid[pair] = 1'b1;
        pair_write[pair] = 1'b1;
        pair_addr[pair]  = wp_addr[11:3];
      end
      for (int bus = 0; bus < BUSES; bus++) begin
        if (grant[bus] && candidate_pair[bus] == 3'(pair)) begin
          pair_valid[pair] = 1'b1;
          pair_addr[pair]  = pair_addr[pair] | candidate_addr[bus][11:3];
          if (bus % 2 == 0) begin
            pair_write[pair] = 1'b1;
          end
        end
      end
      if (spill_read_grant && spill_pair == 3'(pair)) begin
        pair_valid[pair] = 1'b1;
        pair_addr[pair]  = pair_addr[pair] | spill_read_addr[11:3];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write data load and source
  // --------------------------------------------------------------------------
  // The pair data register loads for any write candidate aimed at the pair,
  // granted or not, which keeps the conflict logic off the clock gate enable.
  // Where a write is granted, it is the higher ranked of the two write buses.
  logic [7:0] wn_aims;
  logic [7:0] ws_aims;
  logic       wn_above_ws;

  assign wn_above_ws = lost_q[0] && !lost_q[2] || lost_q[0] == lost_q[2] && (2'd0 - rotate_q) < (2'd2 - rotate_q);

  always_comb begin
    for (int pair = 0; pair < 8; pair++) begin
      wn_aims[pair] = candidate_valid[0] && candidate_pair[0] == 3'(pair);
      ws_aims[pair] = candidate_valid[2] && candidate_pair[2] == 3'(pair);
      pair_load[pair]      = reserved[pair] || wn_aims[pair] || ws_aims[pair];
      pair_source[pair][2] = reserved[pair];
      pair_source[pair][0] = !reserved[pair] && wn_aims[pair] && (!ws_aims[pair] || wn_above_ws);
      pair_source[pair][1] = !reserved[pair] && ws_aims[pair] && (!wn_aims[pair] || !wn_above_ws);
    end
  end

  // --------------------------------------------------------------------------
  // Write buses
  // --------------------------------------------------------------------------
  always_comb begin
    wn_data = '0;
    ws_data = '0;
    for (int position = 0; position < 4; position++) begin
      if (candidate_lane[0] == 2'(position)) begin
        wn_data = wn_data | wr_data_q[position];
      end
      if (candidate_lane[2] == 2'(position)) begin
        ws_data = ws_data | wr_data_q[position + 4];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read bus tags
  // --------------------------------------------------------------------------
  assign read_valid[0] = grant[BUS_RN] || (spill_read_grant && spill_north);
  assign read_spill[0] = spill_read_grant && spill_north;
  assign read_lane[0]  = candidate_lane[BUS_RN];
  assign read_pair[0]  = read_spill[0] ? spill_pair : candidate_pair[BUS_RN];

  assign read_valid[1] = grant[BUS_RS] || (spill_read_grant && !spill_north);
  assign read_spill[1] = spill_read_grant && !spill_north;
  assign read_lane[1]  = candidate_lane[BUS_RS];
  assign read_pair[1]  = read_spill[1] ? spill_pair : candidate_pair[BUS_RS];

endmodule
