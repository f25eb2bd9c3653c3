// ============================================================================
// lane_packer.sv : quantized indices to page-buffer lines
// ============================================================================
module lane_packer
  import harq_pkg::*;
#(
  parameter int QUANTIZERS = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           group_valid,
  input  logic [2:0]                     group_count,
  input  logic [QUANTIZERS-1:0][3:0]     group_indices,
  input  logic                           group_line_end,
  input  logic                           group_page_end,
  input  logic                           group_merge,

  input  logic                           merge_load,
  input  logic [LINE_WIDTH-1:0]          merge_line,
  output logic                           merge_done,

  input  logic [3:0]                     page_frame_valid,
  input  logic [3:0][FRAME_BITS-1:0]     page_frame,

  output logic                           token_return,
  output logic                           page_written,
  output logic [1:0]                     page_written_slot,

  output logic                           pb_wr_valid,
  input  logic                           pb_wr_ready,
  output logic [LINE_ADDR_BITS-1:0]      pb_wr_addr,
  output logic [LINE_WIDTH-1:0]          pb_wr_data
);

  localparam int PAIRS_PER_LINE = LINE_WIDTH / 4;

  // --------------------------------------------------------------------------
  // Line being filled
  // --------------------------------------------------------------------------
  logic [PAIRS_PER_LINE-1:0][3:0] fill;
  logic [PAIRS_PER_LINE-1:0][3:0] filled;
  logic [PAIRS_PER_LINE-1:0][3:0] line_out;
  logic [PAIRS_PER_LINE-1:0][3:0] merge_indices;
  logic [4:0]                     position_q;
  logic [4:0]                     position;
  logic [5:0]                     group_end;
  logic [4:0]                     line_number;
  logic [1:0]                     fill_page;
  logic                           push;

  // With four quantizers every group is one aligned word.
  assign position  = (QUANTIZERS == 4) ? {position_q[4:2], 2'b00} : position_q;
  assign group_end = {1'b0, position} + 6'(group_count);
  assign push      = group_valid && group_line_end;

  always_comb begin
    for (int p = 0; p < PAIRS_PER_LINE; p++) begin
      logic [4:0] offset;
      offset    = 5'(p) - position;
      filled[p] = fill[p];
      for (int j = 0; j < QUANTIZERS; j++) begin
        if ((5'(p) >= position) && (offset == 5'(j)) && (6'(p) < group_end)) begin
          filled[p] = group_indices[j];
        end
      end
      if (6'(p) < group_end) begin
        line_out[p] = filled[p];
      end else begin
        line_out[p] = group_merge ? merge_indices[p] : 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      fill <= filled;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_q  <= '0;
      line_number <= '0;
      fill_page   <= '0;
    end else if (group_valid) begin
      if (group_line_end) begin
        position_q  <= '0;
        line_number <= group_page_end ? 5'd0 : line_number + 5'd1;
        fill_page   <= fill_page + 2'(group_page_end);
      end else begin
        position_q  <= group_end[4:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stored indices for a partial last line
  // --------------------------------------------------------------------------
  logic merge_clk;

  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_load),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_indices <= merge_line;
  end

  assign merge_done = push && group_merge;

  // --------------------------------------------------------------------------
  // Write queue
  // --------------------------------------------------------------------------
  // Entry 0 drives pb_wr. Each entry picks up its page's frame as soon as the
  // page's open response has given one.
  logic [1:0]                     queue_valid;
  logic [1:0][LINE_WIDTH-1:0]     queue_data;
  logic [1:0][4:0]                queue_line;
  logic [1:0][1:0]                queue_page;
  logic [1:0]                     queue_page_end;
  logic [1:0]                     queue_frame_valid;
  logic [1:0][FRAME_BITS-1:0]     queue_frame;
  logic [1:0]                     known_valid;
  logic [1:0][FRAME_BITS-1:0]     known_frame;
  logic                           write_valid;
  logic                           transfer;
  logic                           load_first_new;
  logic                           load_first_shift;
  logic                           load_second_new;
  logic                           first_valid_next;
  logic                           first_frame_valid_next;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      known_valid[e] = queue_frame_valid[e] || page_frame_valid[queue_page[e]];
      known_frame[e] = queue_frame_valid[e] ? queue_frame[e] : page_frame[queue_page[e]];
    end
  end

  assign transfer         = write_valid && pb_wr_ready;
  assign load_first_shift = transfer && queue_valid[1];
  assign load_first_new   = push && ((transfer && !queue_valid[1]) || !queue_valid[0]);
  assign load_second_new  = push && !load_first_new;
  assign first_valid_next = load_first_new || load_first_shift || (queue_valid[0] && !transfer);

  always_comb begin
    if (load_first_shift) begin
      first_frame_valid_next = known_valid[1];
    end else if (load_first_new) begin
      first_frame_valid_next = page_frame_valid[fill_page];
    end else begin
      first_frame_valid_next = known_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid       <= '0;
      queue_frame_valid <= '0;
      write_valid       <= 1'b0;
    end else begin
      queue_valid[0]       <= first_valid_next;
      queue_valid[1]       <= load_second_new || (queue_valid[1] && !transfer);
      queue_frame_valid[0] <= first_frame_valid_next;
      queue_frame_valid[1] <= load_second_new ? page_frame_valid[fill_page] : known_valid[1];
      write_valid          <= first_valid_next && first_frame_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_first_shift) begin
      queue_line[0]     <= queue_line[1];
      queue_page[0]     <= queue_page[1];
      queue_page_end[0] <= queue_page_end[1];
      queue_frame[0]    <= known_frame[1];
    end else if (load_first_new) begin
      queue_line[0]     <= line_number;
      queue_page[0]     <= fill_page;
      queue_page_end[0] <= group_page_end;
      queue_frame[0]    <= page_frame[fill_page];
    end else begin
      queue_frame[0]    <= known_frame[0];
    end

    if (load_second_new) begin
      queue_line[1]     <= line_number;
      queue_page[1]     <= fill_page;
      queue_page_end[1] <= group_page_end;
      queue_frame[1]    <= page_frame[fill_page];
    end else begin
      queue_frame[1]    <= known_frame[1];
    end
  end

  // Line data behind clock gates
  logic first_clk;
  logic second_clk;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (load_first_new || load_first_shift),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (load_second_new),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    queue_data[0] <= load_first_shift ? queue_data[1] : line_out;
  end

  always_ff @(posedge second_clk) begin
    queue_data[1] <= line_out;
  end

  // --------------------------------------------------------------------------
  // Page-buffer write port
  // --------------------------------------------------------------------------
  assign pb_wr_valid       = write_valid & rst_n;
  assign pb_wr_addr        = {queue_frame[0], queue_line[0]};
  assign pb_wr_data        = queue_data[0];
  assign token_return      = transfer;
  assign page_written      = transfer && queue_page_end[0];
  assign page_written_slot = queue_page[0];

endmodule
