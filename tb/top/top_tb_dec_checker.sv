// ============================================================================
// top_tb_dec_checker.sv : decoder model checking one lane's output
// ============================================================================
module top_tb_dec_checker
  import harq_pkg::*;
  import top_tb_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  output logic        ready,
  input  logic [71:0] data
);

  initial begin
    ready = 1'b0;
  end

  always @(posedge clk) begin
    lane_board board;
    board = boards[LANE];

    if (rst_n && !core_in_reset && $isunknown(valid)) begin
      fail($sformatf("lane %0d: dec_valid unknown", LANE));
    end
    if (valid === 1'b1 && ready) begin
      if (!rst_n) begin
        fail($sformatf("lane %0d: dec_valid high while rst_core_n is asserted", LANE));
      end
      board.check(data);
    end
    if (board.dec_ready_every > 0) begin
      ready <= (core_time % board.dec_ready_every) == 0;
    end else begin
      ready <= ($urandom_range(99) < board.dec_ready_percent);
    end
  end

endmodule
