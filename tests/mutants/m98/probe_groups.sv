// probe_groups.sv : no quantizer group starts at pair 9 of a line
module probe_groups
  import harq_pkg::*;
(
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
  input  logic                                token_return
);

  localparam int QUANTIZERS = 5;

  logic [2:0]                 pair_pops;
  logic                       group_valid;
  logic [2:0]                 group_count;
  logic [QUANTIZERS-1:0][3:0] group_indices;
  logic                       group_line_end;
  logic                       group_page_end;
  logic                       group_merge;

  lane_quant_array #(.QUANTIZERS(QUANTIZERS)) u_array (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_sums        (in_sums),
    .in_bank        (in_bank),
    .in_line_end    (in_line_end),
    .in_page_end    (in_page_end),
    .in_merge       (in_merge),
    .bank0          (bank0),
    .bank1          (bank1),
    .token_return   (token_return),
    .pair_pops      (pair_pops),
    .group_valid    (group_valid),
    .group_count    (group_count),
    .group_indices  (group_indices),
    .group_line_end (group_line_end),
    .group_page_end (group_page_end),
    .group_merge    (group_merge)
  );

  // the packer's fill position, as lane_packer keeps it
  logic [4:0] position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (group_valid) begin
      position <= group_line_end ? 5'd0 : position + 5'(group_count);
    end
  end

  // reset before the first edge
  logic started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The lane charges a word's four pairs until they leave the queue and
  // admits a word only with 12 or fewer pairs charged, and the packer
  // returns a token only for a line that it took one for. Scan enable
  // would open every clock gate, so it is held at 0.
  always @* begin
    assume (!scan_en);
    if (!started) begin
      assume (!rst_n);
    end
    if (in_valid) begin
      assume (u_array.count <= 5'd12);
    end
    if (token_return) begin
      assume (u_array.tokens < 2'd2);
    end
    assert (!(group_valid && position == 5'd9));
  end

endmodule
