// ============================================================================
// lane_quantizer.sv : nearest codeword by L1 distance, four stages
// ============================================================================
module lane_quantizer
  import harq_pkg::*;
(
  input  logic                                clk,
  input  logic [7:0]                          llr_a,
  input  logic [7:0]                          llr_b,
  input  logic [CODEWORDS*CODEWORD_WIDTH-1:0] codewords,
  output logic [3:0]                          index
);

  function automatic logic [7:0] distance(input logic [7:0] value, input logic [7:0] center);
    logic signed [8:0] forward;
    logic [7:0]        backward;
    forward  = $signed({value[7], value}) - $signed({center[7], center});
    backward = center - value;
    return forward[8] ? backward : forward[7:0];
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: per-axis distances
  // --------------------------------------------------------------------------
  logic [CODEWORDS-1:0][7:0] distance_a;
  logic [CODEWORDS-1:0][7:0] distance_b;

  always_ff @(posedge clk) begin
    for (int k = 0; k < CODEWORDS; k++) begin
      distance_a[k] <= distance(llr_a, codewords[16*k +: 8]);
      distance_b[k] <= distance(llr_b, codewords[16*k+8 +: 8]);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: sums and first comparison
  // --------------------------------------------------------------------------
  // Every comparison keeps the lower index unless the higher one is strictly
  // nearer, which gives the lowest index on a tie.
  logic [7:0][8:0] level1_distance;
  logic [7:0]      level1_index;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      logic [8:0] even_sum;
      logic [8:0] odd_sum;
      even_sum = {1'b0, distance_a[2*m]} + {1'b0, distance_b[2*m]};
      odd_sum  = {1'b0, distance_a[2*m+1]} + {1'b0, distance_b[2*m+1]};
      if (odd_sum < even_sum) begin
        level1_distance[m] <= odd_sum;
        level1_index[m]    <= 1'b1;
      end else begin
        level1_distance[m] <= even_sum;
        level1_index[m]    <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: eight to two
  // --------------------------------------------------------------------------
  logic [1:0][8:0] level3_distance;
  logic [1:0][2:0] level3_index;

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      logic [1:0][8:0] level2_distance;
      logic [1:0][1:0] level2_index;
      for (int m = 0; m < 2; m++) begin
        int low;
        low = 4 * half + 2 * m;
        if (level1_distance[low+1] < level1_distance[low]) begin
          level2_distance[m] = level1_distance[low+1];
          level2_index[m]    = {1'b1, level1_index[low+1]};
        end else begin
          level2_distance[m] = level1_distance[low];
          level2_index[m]    = {1'b0, level1_index[low]};
        end
      end
      if (level2_distance[1] < level2_distance[0]) begin
        level3_distance[half] <= level2_distance[1];
        level3_index[half]    <= {1'b1, level2_index[1]};
      end else begin
        level3_distance[half] <= level2_distance[0];
        level3_index[half]    <= {1'b0, level2_index[0]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: final choice
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (level3_distance[1] < level3_distance[0]) begin
      index <= {1'b1, level3_index[1]};
    end else begin
      index <= {1'b0, level3_index[0]};
    end
  end

endmodule
