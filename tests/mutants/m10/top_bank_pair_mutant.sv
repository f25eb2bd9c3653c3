// ============================================================================
// top_bank_pair.sv : two page-buffer SRAMs behind one command register
// ============================================================================
module top_bank_pair_mutant (
  input  logic         clk_core,
  input  logic         rst_core_sync_n,
  input  logic         scan_en,

  // command from the line arbiter
  input  logic         cmd_valid,
  input  logic         cmd_write,
  input  logic         cmd_load,
  input  logic [2:0]   cmd_source,
  input  logic [8:0]   cmd_addr,

  // write buses
  input  logic [127:0] wn_data,
  input  logic [127:0] ws_data,
  input  logic [127:0] wp_data,

  output logic [127:0] read_data
);

  logic         valid_q;
  logic         write_q;
  logic         ram_q;
  logic [7:0]   row_q;
  logic [127:0] data_q;
  logic         data_clk;
  logic         read_ram_q;
  logic [127:0] even_data;
  logic [127:0] odd_data;

  // --------------------------------------------------------------------------
  // Pair command register (E2)
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= cmd_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    write_q <= cmd_write;
    ram_q   <= cmd_addr[0];
    row_q   <= cmd_addr[8:1];
  end

  clock_gate u_data_gate (
    .clk         (clk_core),
    .enable      (cmd_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= ({128{cmd_source[0]}} & wn_data)
            | ({128{cmd_source[1]}} & ws_data)
            | ({128{cmd_source[2]}} & wp_data);
  end

  // --------------------------------------------------------------------------
  // SRAMs, line address bit 3 selects
  // --------------------------------------------------------------------------
  mem_sp_256x128 u_ram_even (
    .clk    (clk_core),
    .enable (1'b1 && !ram_q),
    .write  (write_q),
    .addr   (row_q),
    .wdata  (data_q),
    .rdata  (even_data)
  );

  mem_sp_256x128 u_ram_odd (
    .clk    (clk_core),
    .enable (1'b1 && ram_q),
    .write  (write_q),
    .addr   (row_q),
    .wdata  (data_q),
    .rdata  (odd_data)
  );

  // --------------------------------------------------------------------------
  // Pair select
  // --------------------------------------------------------------------------
  // Loaded on every edge, since it only has to hold the SRAM choice for the
  // one cycle in which a read's data crosses to the read bus register.
  always_ff @(posedge clk_core) begin
    read_ram_q <= ram_q;
  end

  assign read_data = read_ram_q ? odd_data : even_data;

endmodule
