// probe_lane_regs.sv : WORDS_DISCARDED bit 27 against cycles since reset
module probe_lane_regs
  import harq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      cfg_valid,
  input  logic                      cfg_write,
  input  logic [5:0]                cfg_addr,
  input  logic [31:0]               cfg_wdata,
  input  logic [CODEWORD_WIDTH-1:0] codebook_rdata,
  input  logic                      dem_reset,
  input  logic                      discarding,
  input  logic [5:0]                events
);

  logic [31:0]               cfg_rdata;
  logic                      enable;
  logic                      active_bank;
  logic                      codebook_write;
  logic [4:0]                codebook_addr;
  logic [CODEWORD_WIDTH-1:0] codebook_wdata;

  lane_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .enable          (enable),
    .active_bank     (active_bank),
    .codebook_write  (codebook_write),
    .codebook_addr   (codebook_addr),
    .codebook_wdata  (codebook_wdata),
    .codebook_rdata  (codebook_rdata),
    .dem_reset       (dem_reset),
    .discarding      (discarding),
    .event_word_in   (events[0]),
    .event_word_out  (events[1]),
    .event_page_open (events[2]),
    .event_discard   (events[3]),
    .event_abort     (events[4]),
    .event_stall     (events[5])
  );

  // clk cycles since the last reset, held at its top value
  logic [32:0] cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles <= '0;
    end else if (cycles != '1) begin
      cycles <= cycles + 33'd1;
    end
  end

  always @* begin
    assert ({1'b0, u_regs.words_discarded} <= cycles);
    assert (cycles >= 33'(1 << 27) || !u_regs.words_discarded[27]);
  end

endmodule
