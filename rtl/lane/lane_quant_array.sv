// ============================================================================
// lane_quant_array.sv : pair queue and quantizer array
// ============================================================================
module lane_quant_array
  import harq_pkg::*;
#(
  parameter int QUANTIZERS = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                in_valid,
  input  logic [63:0]                         in_sums,
  input  logic                                in_bank,
  input  logic                                in_line_end,
  input  logic                                in_page_end,
  input  logic                                in_merge,

  input  logic [CODEWORDS*CODEWORD_WIDTH-1:0] bank0,
  input  logic [CODEWORDS*CODEWORD_WIDTH-1:0] bank1,

  input  logic                                token_return,
  output logic [2:0]                          pair_pops,

  output logic                                group_valid,
  output logic [2:0]                          group_count,
  output logic [QUANTIZERS-1:0][3:0]          group_indices,
  output logic                                group_line_end,
  output logic                                group_page_end,
  output logic                                group_merge
);

  localparam int DEPTH         = 16;
  localparam int LATENCY       = 4;
  localparam int WRITE_BUFFERS = 2;

  // --------------------------------------------------------------------------
  // Pair queue
  // --------------------------------------------------------------------------
  // A word is written as four pairs at a word-aligned slot. Only the fourth
  // pair of a word carries the line and page flags.
  logic [DEPTH-1:0][15:0] pair_sums;
  logic [DEPTH-1:0]       pair_bank;
  logic [DEPTH-1:0]       pair_line_end;
  logic [DEPTH-1:0]       pair_page_end;
  logic [DEPTH-1:0]       pair_merge;
  logic [1:0]             write_word;
  logic [3:0]             read_ptr;
  logic [4:0]             count;

  for (genvar word = 0; word < DEPTH / 4; word++) begin : g_word
    logic             word_clk;
    logic [3:0][15:0] word_sums;
    logic [3:0]       word_bank;
    logic             word_line_end;
    logic             word_page_end;
    logic             word_merge;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (in_valid && (write_word == 2'(word))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_sums     <= in_sums;
      word_bank     <= {4{in_bank}};
      word_line_end <= in_line_end;
      word_page_end <= in_page_end;
      word_merge    <= in_merge;
    end

    assign pair_sums[4*word +: 4]     = word_sums;
    assign pair_bank[4*word +: 4]     = word_bank;
    assign pair_line_end[4*word +: 4] = {word_line_end, 3'b000};
    assign pair_page_end[4*word +: 4] = {word_page_end, 3'b000};
    assign pair_merge[4*word +: 4]    = {word_merge, 3'b000};
  end

  // --------------------------------------------------------------------------
  // Group selection
  // --------------------------------------------------------------------------
  // A group never passes a line end, so every group belongs to one line and
  // one codebook bank. With four quantizers every group is one aligned word.
  logic [3:0]                  read_base;
  logic [QUANTIZERS-1:0][3:0]  slot;
  logic [2:0]                  issue_count;
  logic                        issue_line_end;
  logic                        issue_page_end;
  logic                        issue_merge;
  logic [1:0]                  tokens;

  assign read_base = (QUANTIZERS == 4) ? {read_ptr[3:2], 2'b00} : read_ptr;

  always_comb begin
    logic stop;
    stop           = 1'b0;
    issue_count    = '0;
    issue_line_end = 1'b0;
    issue_page_end = 1'b0;
    issue_merge    = 1'b0;
    for (int j = 0; j < QUANTIZERS; j++) begin
      slot[j] = read_base + 4'(j);
      if (!stop) begin
        if (5'(j) < count) begin
          if (pair_line_end[slot[j]]) begin
            if (tokens != 2'd0) begin
              issue_count    = 3'(j + 1);
              issue_line_end = 1'b1;
              issue_page_end = pair_page_end[slot[j]];
              issue_merge    = pair_merge[slot[j]];
            end else begin
              issue_count = '0;
            end
            stop = 1'b1;
          end else begin
            issue_count = 3'(j + 1);
          end
        end else begin
          stop = 1'b1;
        end
      end
    end
  end

  assign pair_pops = issue_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_word <= '0;
      read_ptr   <= '0;
      count      <= '0;
      tokens     <= 2'(WRITE_BUFFERS);
    end else begin
      write_word <= write_word + 2'(in_valid);
      read_ptr   <= read_base + 4'(issue_count);
      count      <= count - 5'(issue_count) + (in_valid ? 5'd4 : 5'd0);
      tokens     <= tokens + 2'(token_return) - 2'(issue_line_end);
    end
  end

  // --------------------------------------------------------------------------
  // Group register
  // --------------------------------------------------------------------------
  logic                        stage_valid;
  logic [2:0]                  stage_count;
  logic [QUANTIZERS-1:0][15:0] stage_sums;
  logic                        stage_line_end;
  logic                        stage_page_end;
  logic                        stage_merge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= (issue_count != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_count != '0) begin
      stage_count    <= issue_count;
      stage_line_end <= issue_line_end;
      stage_page_end <= issue_page_end;
      stage_merge    <= issue_merge;
      for (int j = 0; j < QUANTIZERS; j++) begin
        stage_sums[j] <= pair_sums[slot[j]];
      end
    end
  end

  // The group's bank is selected into a register beside the group, so that
  // the quantizers start from flops rather than from a wide bank select.
  logic [CODEWORDS*CODEWORD_WIDTH-1:0] codewords;
  logic                                codewords_clk;

  clock_gate u_codewords_gate (
    .clk         (clk),
    .enable      (issue_count != '0),
    .test_enable (scan_en),
    .gated_clk   (codewords_clk)
  );

  always_ff @(posedge codewords_clk) begin
    codewords <= pair_bank[slot[0]] ? bank1 : bank0;
  end

  // --------------------------------------------------------------------------
  // Quantizers
  // --------------------------------------------------------------------------
  for (genvar j = 0; j < QUANTIZERS; j++) begin : g_quantizer
    lane_quantizer u_quantizer (
      .clk       (clk),
      .llr_a     (stage_sums[j][7:0]),
      .llr_b     (stage_sums[j][15:8]),
      .codewords (codewords),
      .index     (group_indices[j])
    );
  end

  // --------------------------------------------------------------------------
  // Group flags alongside the quantizers
  // --------------------------------------------------------------------------
  logic [LATENCY-1:0]      delay_valid;
  logic [LATENCY-1:0][2:0] delay_count;
  logic [LATENCY-1:0]      delay_line_end;
  logic [LATENCY-1:0]      delay_page_end;
  logic [LATENCY-1:0]      delay_merge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[LATENCY-2:0], stage_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_count    <= {delay_count[LATENCY-2:0], stage_count};
    delay_line_end <= {delay_line_end[LATENCY-2:0], stage_line_end & stage_valid};
    delay_page_end <= {delay_page_end[LATENCY-2:0], stage_page_end};
    delay_merge    <= {delay_merge[LATENCY-2:0], stage_merge};
  end

  assign group_valid    = delay_valid[LATENCY-1];
  assign group_count    = delay_count[LATENCY-1];
  assign group_line_end = delay_line_end[LATENCY-1];
  assign group_page_end = delay_page_end[LATENCY-1];
  assign group_merge    = delay_merge[LATENCY-1];

endmodule
