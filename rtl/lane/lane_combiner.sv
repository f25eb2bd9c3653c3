// ============================================================================
// lane_combiner.sv : saturating sum of new and prior LLRs
// ============================================================================
module lane_combiner
  import harq_pkg::*;
(
  input  logic [63:0] llr,
  input  logic [63:0] prior,
  output logic [63:0] sum
);

  always_comb begin
    for (int i = 0; i < WORD_LLRS; i++) begin
      logic signed [8:0] total;
      total = $signed({llr[8*i+7], llr[8*i +: 8]}) + $signed({prior[8*i+7], prior[8*i +: 8]});
      if (total > 9'sd127) begin
        sum[8*i +: 8] = 8'h7F;
      end else if (total < -9'sd128) begin
        sum[8*i +: 8] = 8'h80;
      end else begin
        sum[8*i +: 8] = total[7:0];
      end
    end
  end

endmodule
