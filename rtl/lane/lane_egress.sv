// ============================================================================
// lane_egress.sv : decoder output queue
// ============================================================================
module lane_egress
  import harq_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     in_valid,
  input  logic [DECODER_WIDTH-1:0] in_data,

  output logic                     dec_valid,
  input  logic                     dec_ready,
  output logic [DECODER_WIDTH-1:0] dec_data,
  output logic                     pop
);

  // Entry 0 drives the port. The admission credit keeps the queue from
  // overflowing, so there is no full flag.
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][DECODER_WIDTH-1:0] entry;
  logic [COUNT_WIDTH-1:0]              count;
  logic [COUNT_WIDTH-1:0]              count_after_pop;
  logic [COUNT_WIDTH-1:0]              count_next;
  logic                                head_valid;

  assign dec_valid       = head_valid & rst_n;
  assign dec_data        = entry[0];
  assign pop             = dec_valid && dec_ready;
  assign count_after_pop = count - COUNT_WIDTH'(pop);
  assign count_next      = count_after_pop + COUNT_WIDTH'(in_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count      <= '0;
      head_valid <= 1'b0;
    end else begin
      count      <= count_next;
      head_valid <= (count_next != '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (in_valid && (count_after_pop == COUNT_WIDTH'(i))) begin
        entry[i] <= in_data;
      end else if (pop && (i < DEPTH - 1)) begin
        entry[i] <= entry[(i < DEPTH - 1) ? i + 1 : i];
      end
    end
  end

endmodule
