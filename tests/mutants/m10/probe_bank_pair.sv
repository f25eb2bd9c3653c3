// probe_bank_pair.sv : pair read data with and without the idle reads
module probe_bank_pair (
  input  logic         clk_core,
  input  logic         rst_core_sync_n,
  input  logic         cmd_valid,
  input  logic         cmd_write,
  input  logic         cmd_load,
  input  logic [2:0]   cmd_source,
  input  logic [8:0]   cmd_addr,
  input  logic [127:0] wn_data,
  input  logic [127:0] ws_data,
  input  logic [127:0] wp_data
);

  logic [127:0] read_gold;
  logic [127:0] read_mutant;

  top_bank_pair u_gold (
    .clk_core        (clk_core),
    .rst_core_sync_n (rst_core_sync_n),
    .scan_en         (1'b0),
    .cmd_valid       (cmd_valid),
    .cmd_write       (cmd_write),
    .cmd_load        (cmd_load),
    .cmd_source      (cmd_source),
    .cmd_addr        (cmd_addr),
    .wn_data         (wn_data),
    .ws_data         (ws_data),
    .wp_data         (wp_data),
    .read_data       (read_gold)
  );

  top_bank_pair_mutant u_mutant (
    .clk_core        (clk_core),
    .rst_core_sync_n (rst_core_sync_n),
    .scan_en         (1'b0),
    .cmd_valid       (cmd_valid),
    .cmd_write       (cmd_write),
    .cmd_load        (cmd_load),
    .cmd_source      (cmd_source),
    .cmd_addr        (cmd_addr),
    .wn_data         (wn_data),
    .ws_data         (ws_data),
    .wp_data         (wp_data),
    .read_data       (read_mutant)
  );

  // the same row is kept in all four SRAMs
  always @* begin
    assume (u_gold.u_ram_even.u_ram.chosen_row == u_gold.u_ram_odd.u_ram.chosen_row);
    assume (u_mutant.u_ram_even.u_ram.chosen_row == u_gold.u_ram_odd.u_ram.chosen_row);
    assume (u_mutant.u_ram_odd.u_ram.chosen_row == u_gold.u_ram_odd.u_ram.chosen_row);
  end

  // The arbiter raises a write only with a valid command, and no command
  // meets a reset edge.
  logic started;

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (!rst_core_sync_n);
    end
    if (cmd_write) begin
      assume (cmd_valid);
    end
    if (!rst_core_sync_n) begin
      assume (!cmd_valid);
    end
  end

  // A read bus register takes the pair's data only in the cycle after the
  // pair's command register held a read.
  logic       read_done;
  logic [7:0] read_row;

  always_ff @(posedge clk_core) begin
    read_done <= u_gold.valid_q && !u_gold.write_q;
    read_row  <= u_gold.row_q;
  end

  always @* begin
    if (started && read_done && read_row == u_gold.u_ram_odd.u_ram.chosen_row) begin
      assert (read_gold == read_mutant);
    end
  end

endmodule
