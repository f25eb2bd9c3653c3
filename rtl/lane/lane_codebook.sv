// ============================================================================
// lane_codebook.sv : two banks of sixteen codewords
// ============================================================================
module lane_codebook
  import harq_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic                                    write,
  input  logic [4:0]                              write_addr,
  input  logic [CODEWORD_WIDTH-1:0]               write_data,
  input  logic [4:0]                              read_addr,
  output logic [CODEWORD_WIDTH-1:0]               read_data,

  output logic [CODEWORDS*CODEWORD_WIDTH-1:0]     bank0,
  output logic [CODEWORDS*CODEWORD_WIDTH-1:0]     bank1
);

  logic [2*CODEWORDS-1:0][CODEWORD_WIDTH-1:0] codeword;

  // One gate per codeword. The gate is held open during reset so that the
  // synchronous clear reaches the gated flops.
  for (genvar word = 0; word < 2 * CODEWORDS; word++) begin : g_word
    logic                      word_clk;
    logic [CODEWORD_WIDTH-1:0] word_data;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (!rst_n || (write && (write_addr == 5'(word)))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n) begin
        word_data <= '0;
      end else begin
        word_data <= write_data;
      end
    end

    assign codeword[word] = word_data;
  end

  assign read_data = codeword[read_addr];
  assign bank0     = codeword[CODEWORDS-1:0];
  assign bank1     = codeword[2*CODEWORDS-1:CODEWORDS];

endmodule
