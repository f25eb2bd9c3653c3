// ============================================================================
// lane_unpacker.sv : page-buffer response and two line buffers
// ============================================================================
module lane_unpacker
  import harq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  pb_rsp_valid,
  input  logic [LINE_WIDTH-1:0] pb_rsp_data,

  output logic                  line_arrived,
  input  logic                  fill_slot,
  input  logic                  read_slot,
  input  logic                  read_bypass,
  input  logic [2:0]            word_select,
  output logic [15:0]           prior_indices,
  output logic [LINE_WIDTH-1:0] head_line
);

  // --------------------------------------------------------------------------
  // Response register
  // --------------------------------------------------------------------------
  // The response data is sampled on every cycle because the read bus is
  // shared and arrives late; only the valid selects what is kept.
  logic                  response_valid;
  logic [LINE_WIDTH-1:0] response_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= pb_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_data <= pb_rsp_data;
  end

  assign line_arrived = response_valid;

  // --------------------------------------------------------------------------
  // Line buffers
  // --------------------------------------------------------------------------
  logic [1:0][LINE_WIDTH-1:0] line_buffer;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic                  slot_clk;
    logic [LINE_WIDTH-1:0] slot_data;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (response_valid && (fill_slot == 1'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= response_data;
    end

    assign line_buffer[slot] = slot_data;
  end

  // --------------------------------------------------------------------------
  // Word select
  // --------------------------------------------------------------------------
  // The response register stands in for a slot in the cycle it arrives.
  assign head_line     = read_bypass ? response_data : line_buffer[read_slot];
  assign prior_indices = head_line[16*word_select +: 16];

endmodule
