// ============================================================================
// lane_ingress_fifo.sv : LLR ingress FIFO, clk_dem to clk_core
// ============================================================================
module lane_ingress_fifo
  import harq_pkg::*;
#(
  parameter int HEAD_DEPTH = 8
) (
  input  logic                     clk_dem,
  input  logic                     clk_core,
  input  logic                     rst_dem_n,
  input  logic                     rst_core_n,
  input  logic                     scan_en,
  input  logic                     enable,

  input  logic                     llr_valid,
  output logic                     llr_ready,
  input  logic [INGRESS_WIDTH-1:0] llr_data,

  output logic                     head_valid,
  output logic [INGRESS_WIDTH-1:0] head_data,
  input  logic                     head_pop,
  output logic                     load_valid,
  output logic [15:0]              load_tag,
  input  logic                     load_hold,
  output logic                     dem_flush
);

  localparam int DEPTH     = 16;
  localparam int PTR_WIDTH = 5;

  function automatic logic [PTR_WIDTH-1:0] to_gray(input logic [PTR_WIDTH-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_WIDTH-1:0] from_gray(input logic [PTR_WIDTH-1:0] value);
    logic [PTR_WIDTH-1:0] result;
    result[PTR_WIDTH-1] = value[PTR_WIDTH-1];
    for (int i = PTR_WIDTH - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Reset handshake
  // --------------------------------------------------------------------------
  // Either reset clears the clk_dem side at once. The clk_core side goes on
  // running through a demapper reset, so it takes that side's reset through
  // a two-stage synchronizer and flushes at a clk_core edge. That reset lasts
  // at least a clk_dem cycle, so a short pulse on rst_dem_n is never missed.
  // A core reset reaches the read side one edge late, through the
  // synchronizer's own reset.
  //
  // The write pointer returns to zero at the first clk_dem edge of the reset,
  // so its synchronized copy can be wrong for a cycle. A word loaded on it
  // reaches the head no earlier than the flush reaches the page control and
  // is never admitted.
  logic both_reset_n;
  logic write_rst_n;
  logic dem_running;
  logic read_rst_n;

  assign both_reset_n = rst_dem_n & rst_core_n;

  reset_sync #(.STAGES(2)) u_write_reset_sync (
    .clk        (clk_dem),
    .rst_n      (both_reset_n),
    .rst_sync_n (write_rst_n)
  );

  sync_2ff #(.WIDTH(1)) u_dem_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (write_rst_n),
    .q     (dem_running)
  );

  assign read_rst_n = dem_running;
  assign dem_flush  = ~dem_running;

  // --------------------------------------------------------------------------
  // Write side (clk_dem)
  // --------------------------------------------------------------------------
  logic [PTR_WIDTH-1:0] write_ptr;
  logic [PTR_WIDTH-1:0] write_ptr_next;
  logic [PTR_WIDTH-1:0] write_gray;
  logic [PTR_WIDTH-1:0] read_gray;
  logic [PTR_WIDTH-1:0] read_gray_dem;
  logic [PTR_WIDTH-1:0] read_ptr_dem;
  logic [PTR_WIDTH-1:0] fill_after;
  logic                 enable_dem;
  logic                 ready_q;
  logic                 push;

  sync_2ff #(.WIDTH(1)) u_enable_sync (
    .clk   (clk_dem),
    .rst_n (write_rst_n),
    .d     (enable),
    .q     (enable_dem)
  );

  sync_2ff #(.WIDTH(PTR_WIDTH)) u_read_ptr_sync (
    .clk   (clk_dem),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_dem)
  );

  assign read_ptr_dem   = from_gray(read_gray_dem);
  assign llr_ready      = ready_q & write_rst_n;
  assign push           = llr_valid & llr_ready;
  assign write_ptr_next = write_ptr + PTR_WIDTH'(push);
  assign fill_after     = write_ptr_next - read_ptr_dem;

  // Ready is computed from the synchronized read pointer of this cycle, which
  // can only lag the true one, so the full test errs on the safe side.
  always_ff @(posedge clk_dem) begin
    if (!write_rst_n) begin
      write_ptr  <= '0;
      write_gray <= '0;
      ready_q    <= 1'b0;
    end else begin
      write_ptr  <= write_ptr_next;
      write_gray <= to_gray(write_ptr_next);
      ready_q    <= enable_dem & ~fill_after[PTR_WIDTH-1];
    end
  end

  // --------------------------------------------------------------------------
  // Storage, one clock gate per entry
  // --------------------------------------------------------------------------
  logic [DEPTH-1:0][INGRESS_WIDTH-1:0] storage;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                     entry_clk;
    logic [INGRESS_WIDTH-1:0] entry_data;

    clock_gate u_entry_gate (
      .clk         (clk_dem),
      .enable      (push && (write_ptr[3:0] == 4'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= llr_data;
    end

    assign storage[entry] = entry_data;
  end

  // --------------------------------------------------------------------------
  // Read side (clk_core)
  // --------------------------------------------------------------------------
  // Words move on into a short head queue on clk_core as soon as they are
  // visible, so a wait at admission frees crossing entries at once and the
  // write side sees the space through its synchronizer sooner.
  localparam int HEAD_BITS = (HEAD_DEPTH > 1) ? $clog2(HEAD_DEPTH) : 1;

  logic [PTR_WIDTH-1:0]                   read_ptr;
  logic [PTR_WIDTH-1:0]                   read_ptr_next;
  logic [PTR_WIDTH-1:0]                   write_gray_core;
  logic [PTR_WIDTH-1:0]                   write_ptr_core;
  logic                                   load_head;
  logic                                   take_head;
  logic [HEAD_BITS:0]                     head_count;
  logic [HEAD_BITS:0]                     head_count_next;
  logic [HEAD_BITS-1:0]                   head_read;
  logic [HEAD_BITS-1:0]                   head_write;
  logic [HEAD_DEPTH-1:0][INGRESS_WIDTH-1:0] head_entry;

  function automatic logic [HEAD_BITS-1:0] head_step(input logic [HEAD_BITS-1:0] index);
    return (index == HEAD_BITS'(HEAD_DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  sync_2ff #(.WIDTH(PTR_WIDTH)) u_write_ptr_sync (
    .clk   (clk_core),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  assign write_ptr_core  = from_gray(write_gray_core);
  assign load_head       = (read_ptr != write_ptr_core) && (head_count != (HEAD_BITS+1)'(HEAD_DEPTH)) && !load_hold;
  assign take_head       = head_pop && head_valid;
  assign read_ptr_next   = read_ptr + PTR_WIDTH'(load_head);
  assign head_count_next = head_count + (HEAD_BITS+1)'(load_head) - (HEAD_BITS+1)'(take_head);

  always_ff @(posedge clk_core) begin
    if (!read_rst_n) begin
      read_ptr   <= '0;
      read_gray  <= '0;
      head_count <= '0;
      head_valid <= 1'b0;
      head_read  <= '0;
      head_write <= '0;
    end else begin
      read_ptr   <= read_ptr_next;
      read_gray  <= to_gray(read_ptr_next);
      head_count <= head_count_next;
      head_valid <= (head_count_next != '0);
      if (take_head) begin
        head_read <= head_step(head_read);
      end
      if (load_head) begin
        head_write <= head_step(head_write);
      end
    end
  end

  for (genvar entry = 0; entry < HEAD_DEPTH; entry++) begin : g_head
    logic                     head_clk;
    logic [INGRESS_WIDTH-1:0] head_word;

    clock_gate u_head_gate (
      .clk         (clk_core),
      .enable      (load_head && (head_write == HEAD_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_word <= storage[read_ptr[3:0]];
    end

    assign head_entry[entry] = head_word;
  end

  assign head_data = head_entry[head_read];

  // Tag of each word as it enters the head queue
  assign load_valid = load_head;
  assign load_tag   = storage[read_ptr[3:0]][79:64];

endmodule
