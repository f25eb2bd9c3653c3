// ============================================================================
// lane_decompress.sv : indices to prior LLR pairs
// ============================================================================
module lane_decompress
  import harq_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                in_valid,
  input  logic [63:0]                         in_llr,
  input  logic                                in_prior_enable,
  input  logic [15:0]                         in_prior_indices,
  input  logic                                in_bank,
  input  logic [7:0]                          in_tag,
  input  logic                                in_quantize,
  input  logic                                in_line_end,
  input  logic                                in_page_end,
  input  logic                                in_merge,

  input  logic [CODEWORDS*CODEWORD_WIDTH-1:0] bank0,
  input  logic [CODEWORDS*CODEWORD_WIDTH-1:0] bank1,

  output logic                                out_valid,
  output logic [63:0]                         out_llr,
  output logic [63:0]                         out_prior,
  output logic                                out_bank,
  output logic [7:0]                          out_tag,
  output logic                                out_quantize,
  output logic                                out_line_end,
  output logic                                out_page_end,
  output logic                                out_merge
);

  // --------------------------------------------------------------------------
  // Codeword lookup
  // --------------------------------------------------------------------------
  logic [CODEWORDS-1:0][CODEWORD_WIDTH-1:0] codebook;
  logic [63:0]                              prior;

  assign codebook = in_bank ? bank1 : bank0;

  // Codeword {y, x} lands on {llr[2p+1], llr[2p]} of pair p.
  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      prior[16*pair +: 16] = in_prior_enable ? codebook[in_prior_indices[4*pair +: 4]] : 16'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Stage register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_llr      <= in_llr;
      out_prior    <= prior;
      out_bank     <= in_bank;
      out_tag      <= in_tag;
      out_quantize <= in_quantize;
      out_line_end <= in_line_end;
      out_page_end <= in_page_end;
      out_merge    <= in_merge;
    end
  end

endmodule
