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
  logic [FRAMES-1:0]     other_map;
  logic [FRAME_BITS-1:0] first_free;
  logic [FRAME_BITS-1:0] first_other;
  logic                  any_free;
  logic                  any_other;
  logic                  reserve_kept;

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
  // Next offer
  // ---------------------------------------------------------------------------
  // Two lowest-free searches run side by side, one on the bitmap and one on
  // the bitmap without the frame on offer. The take picks between them at
  // the end, so it stays off the search and a frame is offered every cycle.
  always_comb begin
    other_map              = free_map;
    other_map[alloc_frame] = 1'b0;
  end

  always_comb begin
    first_free  = '0;
    first_other = '0;
    for (int frame = FRAMES - 1; frame >= 0; frame--) begin
      if (free_map[frame]) begin
        first_free = FRAME_BITS'(frame);
      end
      if (other_map[frame]) begin
        first_other = FRAME_BITS'(frame);
      end
    end
  end

  assign any_free  = |free_map;
  assign any_other = |other_map;

  // reserve flag for the count after this edge
  always_comb begin
    if (take && !release_valid) begin
      reserve_kept = free_frames > 8'(RESERVED_FRAMES + 1);
    end else if (release_valid && !take) begin
      reserve_kept = free_frames >= 8'(RESERVED_FRAMES);
    end else begin
      reserve_kept = free_frames > 8'(RESERVED_FRAMES);
    end
  end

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
      alloc_valid   <= take ? any_other : any_free;
      alloc_frame   <= take ? first_other : first_free;
      above_reserve <= reserve_kept;
    end
  end

endmodule
