// ============================================================================
// top_read_bcast.sv : read buses and response broadcast to lanes
// ============================================================================
module top_read_bcast (
  input  logic                clk_core,
  input  logic                rst_core_sync_n,
  input  logic                scan_en,

  // read bus tags at the pair command edge (E2), index 0 north and 1 south
  input  logic [1:0]          read_valid,
  input  logic [1:0]          read_spill,
  input  logic [1:0][1:0]     read_lane,
  input  logic [1:0][2:0]     read_pair,

  input  logic [7:0][127:0]   pair_read_data,

  // lane responses (E4)
  output logic [7:0]          pb_rsp_valid,
  output logic [127:0]        pb_rsp_data_north,
  output logic [127:0]        pb_rsp_data_south,

  // spill lines toward the staging
  output logic                spill_line_valid,
  output logic [127:0]        spill_line_data
);

  logic [1:0]      valid_e2;
  logic [1:0]      spill_e2;
  logic [1:0][1:0] lane_e2;
  logic [1:0][2:0] pair_e2;
  logic [1:0]      valid_e3;
  logic [1:0]      spill_e3;
  logic [1:0][1:0] lane_e3;
  logic [1:0][7:0] pair_e3;
  logic [7:0]      rsp_valid_q;
  logic [1:0]      spill_q;

  // --------------------------------------------------------------------------
  // Tag pipeline through the SRAM cycle
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      valid_e2 <= '0;
      valid_e3 <= '0;
    end else begin
      valid_e2 <= read_valid;
      valid_e3 <= valid_e2;
    end
  end

  always_ff @(posedge clk_core) begin
    spill_e2 <= read_spill;
    lane_e2  <= read_lane;
    pair_e2  <= read_pair;
    spill_e3 <= spill_e2;
    lane_e3  <= lane_e2;
    for (int bus = 0; bus < 2; bus++) begin
      pair_e3[bus] <= 8'd1 << pair_e2[bus];
    end
  end

  // --------------------------------------------------------------------------
  // Read bus registers at the spine's centre (E4)
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      rsp_valid_q <= '0;
      spill_q     <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        rsp_valid_q[lane] <= valid_e3[lane / 4] && !spill_e3[lane / 4]
                          && lane_e3[lane / 4] == 2'(lane % 4);
      end
      spill_q <= valid_e3 & spill_e3;
    end
  end

  for (genvar bus = 0; bus < 2; bus++) begin : g_bus
    logic         bus_clk;
    logic [127:0] bus_data;
    logic [127:0] bus_q;

    always_comb begin
      bus_data = '0;
      for (int pair = 0; pair < 8; pair++) begin
        bus_data = bus_data | ({128{pair_e3[bus][pair]}} & pair_read_data[pair]);
      end
    end

    clock_gate u_bus_gate (
      .clk         (clk_core),
      .enable      (valid_e3[bus]),
      .test_enable (scan_en),
      .gated_clk   (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
      bus_q <= bus_data;
    end

    if (bus == 0) begin : g_north
      assign pb_rsp_data_north = bus_q;
    end else begin : g_south
      assign pb_rsp_data_south = bus_q;
    end
  end

  assign pb_rsp_valid     = rsp_valid_q & {8{rst_core_sync_n}};
  assign spill_line_valid = |spill_q;
  assign spill_line_data  = spill_q[1] ? pb_rsp_data_south : pb_rsp_data_north;

endmodule
