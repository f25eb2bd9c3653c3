// ============================================================================
// top_tb_grant_driver.sv : scheduler model issuing retransmission grants
// ============================================================================
module top_tb_grant_driver
  import harq_pkg::*;
  import top_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        valid,
  input  logic        ready,
  output logic [63:0] data
);

  initial begin
    valid = 1'b0;
    data  = '0;
  end

  always @(posedge clk) begin
    if (valid && ready) begin
      grant_item_t item;
      if (!rst_n) begin
        fail("grant_ready high while rst_core_n is asserted");
      end
      item = grant_queue.pop_front();
      trace_event($sformatf("grant lane %0d process %0d kind %0d pages %0d deadline %0d at %0d",
                            item.data[31:29], item.data[28:25], item.data[24:23], item.data[22:20],
                            item.data[63:32], core_time));
      apply_grant(item.data);
    end

    if (grant_queue.size() > 0) begin
      valid <= 1'b1;
      data  <= grant_queue[0].data;
    end else begin
      valid <= 1'b0;
    end
  end

endmodule
