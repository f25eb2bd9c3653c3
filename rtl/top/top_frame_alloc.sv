// ============================================================================
// top_frame_alloc.sv : free bitmap and count of page-buffer frames
// ============================================================================
module top_frame_alloc
  import harq_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  take,
  input  logic                  release_valid,
  input  logic [FRAME_BITS-1:0] release_frame,
  output logic                  alloc_valid,
  output logic [FRAME_BITS-1:0] alloc_frame,
  output logic                  above_reserve,
  output logic [7:0]            free_frames
);

  logic [FRAMES-1:0]     free_map;
  logic [FRAMES-1:0]     free_map_next;
  logic [FRAME_BITS-1:0] first_free;
  logic                  any_free;

  // ---------------------------------------------------------------------------
  // Bitmap update
  // ---------------------------------------------------------------------------
  always_comb begin
    free_map_next = free_map;
    if (take) begin
      free_map_next[alloc_frame] = 1'b0;
    end
    if (release_valid) begin
      free_map_next[release_frame] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Lowest free frame
  // ---------------------------------------------------------------------------
  always_comb begin
    first_free = '0;
    for (int frame = FRAMES - 1; frame >= 0; frame--) begin
      if (free_map[frame]) begin
        first_free = FRAME_BITS'(frame);
      end
    end
  end

  assign any_free = |free_map;

  // The candidate is found from the bitmap of the previous cycle, so it can
  // still name the frame taken in that cycle. It is held invalid for the
  // cycle after every take, which limits allocation to one every two cycles.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      free_map      <= '1;
      free_frames   <= 8'(FRAMES);
      alloc_valid   <= 1'b0;
      alloc_frame   <= '0;
      above_reserve <= 1'b1;
    end else begin
      free_map      <= free_map_next;
      free_frames   <= free_frames + 8'(release_valid) - 8'(take);
      alloc_valid   <= any_free && !take;
      alloc_frame   <= first_free;
      above_reserve <= free_frames > 8'(RESERVED_FRAMES);
    end
  end

endmodule
