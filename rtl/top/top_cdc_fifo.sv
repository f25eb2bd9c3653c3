// ============================================================================
// top_cdc_fifo.sv : Gray-pointer FIFO between two clocks
// ============================================================================
module top_cdc_fifo #(
  parameter int WIDTH     = 8,
  parameter int ADDR_BITS = 2
) (
  input  logic                 write_clk,
  input  logic                 write_clear,
  input  logic                 push,
  input  logic [WIDTH-1:0]     write_data,
  output logic [ADDR_BITS:0]   write_level,
  output logic [ADDR_BITS-1:0] write_index,

  input  logic                 read_clk,
  input  logic                 read_clear,
  input  logic                 pop,
  input  logic                 release_entry,
  output logic                 empty,
  output logic [WIDTH-1:0]     read_data
);

  localparam int DEPTH = 1 << ADDR_BITS;

  function automatic logic [ADDR_BITS:0] gray_to_binary(input logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] binary;
    binary[ADDR_BITS] = gray[ADDR_BITS];
    for (int bit_index = ADDR_BITS - 1; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  logic [WIDTH-1:0]   storage [DEPTH];
  logic [ADDR_BITS:0] write_binary;
  logic [ADDR_BITS:0] write_gray;
  logic [ADDR_BITS:0] write_gray_synced;
  logic [ADDR_BITS:0] read_binary;
  logic [ADDR_BITS:0] release_binary;
  logic [ADDR_BITS:0] release_gray;
  logic [ADDR_BITS:0] release_gray_synced;
  logic [ADDR_BITS:0] write_binary_next;
  logic [ADDR_BITS:0] release_binary_next;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  assign write_binary_next = write_binary + (ADDR_BITS + 1)'(1);

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (push) begin
      storage[write_binary[ADDR_BITS-1:0]] <= write_data;
    end
  end

  sync_2ff #(
    .WIDTH (ADDR_BITS + 1)
  ) u_release_sync (
    .clk   (write_clk),
    .rst_n (!write_clear),
    .d     (release_gray),
    .q     (release_gray_synced)
  );

  assign write_level = write_binary - gray_to_binary(release_gray_synced);
  assign write_index = write_binary[ADDR_BITS-1:0];

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  // The release pointer trails the read pointer where an entry must stay
  // valid after it has been read (staging slots still being sent).
  assign release_binary_next = release_binary + (ADDR_BITS + 1)'(1);

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary    <= '0;
      release_binary <= '0;
      release_gray   <= '0;
    end else begin
      if (pop) begin
        read_binary <= read_binary + (ADDR_BITS + 1)'(1);
      end
      if (release_entry) begin
        release_binary <= release_binary_next;
        release_gray   <= release_binary_next ^ (release_binary_next >> 1);
      end
    end
  end

  sync_2ff #(
    .WIDTH (ADDR_BITS + 1)
  ) u_write_sync (
    .clk   (read_clk),
    .rst_n (!read_clear),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign empty     = read_binary == gray_to_binary(write_gray_synced);
  assign read_data = storage[read_binary[ADDR_BITS-1:0]];

endmodule
