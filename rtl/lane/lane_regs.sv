// ============================================================================
// lane_regs.sv : lane control, status and counter registers
// ============================================================================
module lane_regs
  import harq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      cfg_valid,
  input  logic                      cfg_write,
  input  logic [5:0]                cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic [31:0]               cfg_rdata,

  output logic                      enable,
  output logic                      active_bank,

  output logic                      codebook_write,
  output logic [4:0]                codebook_addr,
  output logic [CODEWORD_WIDTH-1:0] codebook_wdata,
  input  logic [CODEWORD_WIDTH-1:0] codebook_rdata,

  input  logic                      dem_reset,
  input  logic                      discarding,

  input  logic                      event_word_in,
  input  logic                      event_word_out,
  input  logic                      event_page_open,
  input  logic                      event_discard,
  input  logic                      event_abort,
  input  logic                      event_stall
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [5:0] ADDR_CTRL            = 6'h00;
  localparam logic [5:0] ADDR_STATUS          = 6'h01;
  localparam logic [5:0] ADDR_WORDS_IN        = 6'h02;
  localparam logic [5:0] ADDR_WORDS_OUT       = 6'h03;
  localparam logic [5:0] ADDR_PAGES_OPENED    = 6'h04;
  localparam logic [5:0] ADDR_WORDS_DISCARDED = 6'h05;
  localparam logic [5:0] ADDR_ABORTS          = 6'h06;
  localparam logic [5:0] ADDR_STALL_CYCLES    = 6'h07;

  logic ctrl_write;

  assign ctrl_write     = cfg_valid && cfg_write && (cfg_addr == ADDR_CTRL);
  assign codebook_write = cfg_valid && cfg_write && cfg_addr[5];
  assign codebook_addr  = cfg_addr[4:0];
  assign codebook_wdata = cfg_wdata[CODEWORD_WIDTH-1:0];

  logic unused_wdata;

  assign unused_wdata = ^cfg_wdata[31:CODEWORD_WIDTH];

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable      <= 1'b0;
      active_bank <= 1'b0;
    end else if (ctrl_write) begin
      enable      <= cfg_wdata[0];
      active_bank <= cfg_wdata[4];
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  logic [31:0] words_in;
  logic [31:0] words_out;
  logic [31:0] pages_opened;
  logic [31:0] words_discarded;
  logic [31:0] aborts;
  logic [31:0] stall_cycles;
  logic [5:0]  event_q;

  // Events are registered before they are counted, to keep the admission
  // and port logic off the counter carry chains.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= {event_stall, event_abort, event_discard, event_page_open, event_word_out, event_word_in};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_in        <= '0;
      words_out       <= '0;
      pages_opened    <= '0;
      words_discarded <= '0;
      aborts          <= '0;
      stall_cycles    <= '0;
    end else begin
      words_in        <= words_in        + 32'(event_q[0]);
      words_out       <= words_out       + 32'(event_q[1]);
      pages_opened    <= pages_opened    + 32'(event_q[2]);
      words_discarded <= words_discarded + 32'(event_q[3]);
      aborts          <= aborts          + 32'(event_q[4]);
      stall_cycles    <= stall_cycles    + 32'(event_q[5]);
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (cfg_addr[5]) begin
      read_value[CODEWORD_WIDTH-1:0] = codebook_rdata;
    end else begin
      case (cfg_addr)
        ADDR_CTRL:            read_value = {27'd0, active_bank, 3'd0, enable};
        ADDR_STATUS:          read_value = {30'd0, discarding, dem_reset};
        ADDR_WORDS_IN:        read_value = words_in;
        ADDR_WORDS_OUT:       read_value = words_out;
        ADDR_PAGES_OPENED:    read_value = pages_opened;
        ADDR_WORDS_DISCARDED: read_value = words_discarded;
        ADDR_ABORTS:          read_value = aborts;
        ADDR_STALL_CYCLES:    read_value = stall_cycles;
        default:              read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (cfg_valid && !cfg_write) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
