// ============================================================================
// top_tb_llr_driver.sv : demapper model driving one lane's LLR port
// ============================================================================
module top_tb_llr_driver
  import harq_pkg::*;
  import top_tb_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_dem_n,
  output logic        valid,
  input  logic        ready,
  output logic [79:0] data
);

  initial begin
    valid = 1'b0;
    data  = '0;
  end

  always @(posedge clk) begin
    lane_board board;
    board = boards[LANE];

    // transfer
    if (valid && ready) begin
      ingress_word_t item;
      if (!rst_dem_n) begin
        fail($sformatf("lane %0d: llr_ready high while rst_dem_n is asserted", LANE));
      end
      item       = board.to_send.pop_front();
      item.epoch = board.epoch;
      board.sent.push_back(item);
      board.words_in++;
    end
    if (valid && !ready && board.stall_watch) begin
      board.stall_cycles++;
      trace_event($sformatf("lane %0d llr_ready low at word %h", LANE, data[79:64]));
    end

    // next word
    if (valid && !ready && board.to_send.size() > 0 && data == board.to_send[0].data) begin
      valid <= 1'b1;
    end else if (board.to_send.size() > 0
                 && (board.gaps != null ? board.gaps.range(0, 99) : $urandom_range(99)) >= board.idle_percent) begin
      valid <= 1'b1;
      data  <= board.to_send[0].data;
    end else begin
      valid <= 1'b0;
    end
  end

endmodule
