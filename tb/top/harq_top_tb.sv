// ============================================================================
// harq_top_tb.sv : self-checking testbench of the top level
// ============================================================================
module harq_top_tb;

  // clk_dem's half period needs femtoseconds to stay at 983.04 MHz
  timeunit 1ns;
  timeprecision 1fs;

  import harq_pkg::*;
  import harq_ref_pkg::*;
  import top_tb_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_CTRL          = 16'h0004;
  localparam logic [15:0] REG_DDR_BASE_LO   = 16'h0008;
  localparam logic [15:0] REG_DDR_BASE_HI   = 16'h000C;
  localparam logic [15:0] REG_STATUS        = 16'h0010;
  localparam logic [15:0] REG_TIME          = 16'h0014;
  localparam logic [15:0] REG_LATE_PAGES    = 16'h0018;
  localparam logic [15:0] REG_LOST_PAGES    = 16'h001C;
  localparam logic [15:0] REG_FREE_COMBINES = 16'h0020;
  localparam logic [15:0] REG_SPILLS        = 16'h0024;
  localparam logic [15:0] REG_PREFETCHES    = 16'h0028;
  localparam logic [15:0] REG_REFUSED       = 16'h002C;
  localparam logic [15:0] REG_AXI_ERRORS    = 16'h0030;
  localparam logic [15:0] REG_LOW_WATER     = 16'h0034;
  localparam logic [15:0] REG_BANK_PAGES    = 16'h0040;
  localparam logic [15:0] REG_LANE_WINDOW   = 16'h1000;

  localparam int LANE_CTRL      = 'h00;
  localparam int LANE_WORDS_OUT = 'h03;
  localparam int LANE_DISCARDED = 'h05;
  localparam int LANE_ABORTS    = 'h06;
  localparam int LANE_STALLS    = 'h07;
  localparam int LANE_BANK0     = 'h20;
  localparam int LANE_BANK1     = 'h30;

  localparam logic [31:0] ID_VALUE = 32'h4841_5251;
  localparam logic [39:0] DDR_BASE = 40'h12_3456_0000;

  string test_name;
  int    seed;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real  core_period = 0.941176;
  real  dem_period  = 1.017253;
  real  axi_period  = 1.25;
  real  fab_period  = 2.5;

  logic clk_core = 1'b0;
  logic clk_dem  = 1'b0;
  logic clk_axi  = 1'b0;
  logic clk_fab  = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) begin
      $display("clk_core period %f ns", core_period);
    end
    fork
      forever #(core_period / 2) clk_core = ~clk_core;
      forever #(dem_period / 2) clk_dem = ~clk_dem;
      forever #(axi_period / 2) clk_axi = ~clk_axi;
      forever #(fab_period / 2) clk_fab = ~clk_fab;
    join
  end

  logic rst_core_n = 1'b0;
  logic rst_dem_n  = 1'b0;
  logic rst_axi_n  = 1'b0;
  logic rst_fab_n  = 1'b0;

  // time base in clk_core cycles since rst_core_n was released
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_time <= 0;
    end else begin
      core_time <= core_time + 1;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic [LANES-1:0]       llr_valid;
  logic [LANES-1:0]       llr_ready;
  logic [LANES-1:0][79:0] llr_data;
  logic [LANES-1:0]       dec_valid;
  logic [LANES-1:0]       dec_ready;
  logic [LANES-1:0][71:0] dec_data;

  logic         grant_valid;
  logic         grant_ready;
  logic [63:0]  grant_data_bus;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [3:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  logic [ALL_SCAN_CHAINS-1:0] scan_out;

  harq_top dut (
    .clk_core      (clk_core),
    .clk_dem       (clk_dem),
    .clk_axi       (clk_axi),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_dem_n     (rst_dem_n),
    .rst_axi_n     (rst_axi_n),
    .rst_fab_n     (rst_fab_n),
    .llr0_valid    (llr_valid[0]),
    .llr0_ready    (llr_ready[0]),
    .llr0_data     (llr_data[0]),
    .dec0_valid    (dec_valid[0]),
    .dec0_ready    (dec_ready[0]),
    .dec0_data     (dec_data[0]),
    .llr1_valid    (llr_valid[1]),
    .llr1_ready    (llr_ready[1]),
    .llr1_data     (llr_data[1]),
    .dec1_valid    (dec_valid[1]),
    .dec1_ready    (dec_ready[1]),
    .dec1_data     (dec_data[1]),
    .llr2_valid    (llr_valid[2]),
    .llr2_ready    (llr_ready[2]),
    .llr2_data     (llr_data[2]),
    .dec2_valid    (dec_valid[2]),
    .dec2_ready    (dec_ready[2]),
    .dec2_data     (dec_data[2]),
    .llr3_valid    (llr_valid[3]),
    .llr3_ready    (llr_ready[3]),
    .llr3_data     (llr_data[3]),
    .dec3_valid    (dec_valid[3]),
    .dec3_ready    (dec_ready[3]),
    .dec3_data     (dec_data[3]),
    .llr4_valid    (llr_valid[4]),
    .llr4_ready    (llr_ready[4]),
    .llr4_data     (llr_data[4]),
    .dec4_valid    (dec_valid[4]),
    .dec4_ready    (dec_ready[4]),
    .dec4_data     (dec_data[4]),
    .llr5_valid    (llr_valid[5]),
    .llr5_ready    (llr_ready[5]),
    .llr5_data     (llr_data[5]),
    .dec5_valid    (dec_valid[5]),
    .dec5_ready    (dec_ready[5]),
    .dec5_data     (dec_data[5]),
    .llr6_valid    (llr_valid[6]),
    .llr6_ready    (llr_ready[6]),
    .llr6_data     (llr_data[6]),
    .dec6_valid    (dec_valid[6]),
    .dec6_ready    (dec_ready[6]),
    .dec6_data     (dec_data[6]),
    .llr7_valid    (llr_valid[7]),
    .llr7_ready    (llr_ready[7]),
    .llr7_data     (llr_data[7]),
    .dec7_valid    (dec_valid[7]),
    .dec7_ready    (dec_ready[7]),
    .dec7_data     (dec_data[7]),
    .grant_valid   (grant_valid),
    .grant_ready   (grant_ready),
    .grant_data    (grant_data_bus),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Agents
  // ==========================================================================
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    top_tb_llr_driver #(.LANE(lane)) u_llr (
      .clk       (clk_dem),
      .rst_dem_n (rst_dem_n),
      .valid     (llr_valid[lane]),
      .ready     (llr_ready[lane]),
      .data      (llr_data[lane])
    );

    top_tb_dec_checker #(.LANE(lane)) u_dec (
      .clk   (clk_core),
      .rst_n (rst_core_n),
      .valid (dec_valid[lane]),
      .ready (dec_ready[lane]),
      .data  (dec_data[lane])
    );
  end

  top_tb_grant_driver u_grant (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .valid (grant_valid),
    .ready (grant_ready),
    .data  (grant_data_bus)
  );

  top_tb_axi_memory u_ddr (
    .clk     (clk_axi),
    .rst_n   (rst_axi_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  top_tb_ahb_master u_ahb (
    .clk       (clk_fab),
    .rst_n     (rst_fab_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // ==========================================================================
  // Register access
  // ==========================================================================
  function automatic logic [15:0] lane_reg(int lane, int address);
    return REG_LANE_WINDOW + 16'(lane * 'h100) + 16'(address * 4);
  endfunction

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    u_ahb.read(address, data);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    u_ahb.write(address, data);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] want, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== want) begin
      fail($sformatf("%s reads %h, expected %h", name, data, want));
    end
  endtask

  function automatic logic [15:0] codeword(int bank, int k);
    int grid [4];
    logic [7:0] x;
    logic [7:0] y;
    if (bank == 0) begin
      grid = '{-96, -32, 32, 96};
    end else begin
      grid = '{-110, -50, 10, 70};
    end
    x = 8'(grid[k % 4]);
    y = 8'(grid[k / 4]);
    return {y, x};
  endfunction

  task automatic write_codebook(int lane, int bank);
    for (int k = 0; k < CODEWORDS; k++) begin
      reg_write(lane_reg(lane, (bank ? LANE_BANK1 : LANE_BANK0) + k), {16'd0, codeword(bank, k)});
      boards[lane].books[bank][k] = codeword(bank, k);
    end
  endtask

  task automatic enable_lane(int lane, int bank);
    reg_write(lane_reg(lane, LANE_CTRL), 32'h1 | (bank << 4));
    boards[lane].active_bank = bank;
  endtask

  task automatic wait_init();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[0] && polls < 200);
    if (status[0]) begin
      fail("STATUS.INIT_BUSY stays set");
    end
  endtask

  // Every register at its reset value, read before software writes any.
  task automatic expect_reset_values();
    reg_expect(REG_CTRL, 32'h1, "CTRL at reset");
    reg_expect(REG_DDR_BASE_LO, 32'd0, "DDR_BASE_LO at reset");
    reg_expect(REG_DDR_BASE_HI, 32'd0, "DDR_BASE_HI at reset");
    reg_expect(REG_LOW_WATER, 32'd48, "SPILL_LOW_WATER at reset");
    for (logic [15:0] address = REG_LATE_PAGES; address <= REG_AXI_ERRORS; address += 4) begin
      reg_expect(address, 32'd0, $sformatf("counter %h at reset", address));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      reg_expect(REG_BANK_PAGES + 16'(4 * lane), 32'd0, $sformatf("BANK_PAGES_%0d at reset", lane));
      reg_expect(lane_reg(lane, LANE_CTRL), 32'd0, $sformatf("lane %0d CTRL at reset", lane));
      for (int address = 'h02; address <= 'h07; address++) begin
        reg_expect(lane_reg(lane, address), 32'd0, $sformatf("lane %0d register %h at reset", lane, address));
      end
    end
  endtask

  // Descriptors clear, registers, one codebook and every lane enabled.
  task automatic setup(int low_water);
    wait_init();
    reg_expect(REG_ID, ID_VALUE, "ID");
    expect_reset_values();
    ddr_base = DDR_BASE;
    reg_write(REG_DDR_BASE_LO, DDR_BASE[31:0]);
    reg_write(REG_DDR_BASE_HI, {24'd0, DDR_BASE[39:32]});
    reg_write(REG_LOW_WATER, low_water);
    for (int lane = 0; lane < LANES; lane++) begin
      write_codebook(lane, 0);
      enable_lane(lane, 0);
    end
  endtask

  // ==========================================================================
  // Counters
  // ==========================================================================
  longint words_out_base [LANES];
  int     axi_errors_base;

  task automatic counter(input logic [15:0] address, output int value);
    logic [31:0] data;
    reg_read(address, data);
    value = int'(data);
  endtask

  task automatic free_frames(output int frames);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    frames = int'(status[15:8]);
  endtask

  // TIME counts from the top's release, two edges after rst_core_n's.
  task automatic expect_time();
    longint      earliest;
    logic [31:0] value;
    earliest = core_time;
    reg_read(REG_TIME, value);
    if (longint'(value) < earliest - 8 || longint'(value) > core_time) begin
      fail($sformatf("TIME %0d, bench counted %0d to %0d cycles", value, earliest, core_time));
    end
  endtask

  task automatic report_counters();
    int late;
    int lost;
    int frees;
    int spills;
    int fetches;
    int axi_errors;
    counter(REG_LATE_PAGES, late);
    counter(REG_LOST_PAGES, lost);
    counter(REG_FREE_COMBINES, frees);
    counter(REG_SPILLS, spills);
    counter(REG_PREFETCHES, fetches);
    counter(REG_AXI_ERRORS, axi_errors);
    expect_time();
    note($sformatf("LATE_PAGES %0d LOST_PAGES %0d FREE_COMBINES %0d SPILLS %0d PREFETCHES %0d AXI_ERRORS %0d",
                   late, lost, frees, spills, fetches, axi_errors));
    // An OPEN whose first word a clk_dem reset cut may have been counted.
    if (frees < free_combines + free_combines_maybe
        || frees > free_combines + free_combines_maybe + free_combines_cut) begin
      fail($sformatf("FREE_COMBINES %0d, expected %0d to %0d", frees, free_combines + free_combines_maybe,
                     free_combines + free_combines_maybe + free_combines_cut));
    end
    if (lost < lost_min || lost > lost_max) begin
      fail($sformatf("LOST_PAGES %0d, expected %0d to %0d", lost, lost_min, lost_max));
    end
    if (axi_errors != axi_errors_base + ddr_b_errors + ddr_r_errors) begin
      fail($sformatf("AXI_ERRORS %0d, expected %0d", axi_errors, axi_errors_base + ddr_b_errors + ddr_r_errors));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      int words;
      counter(lane_reg(lane, LANE_WORDS_OUT), words);
      if (words != int'(boards[lane].words_out - words_out_base[lane])) begin
        fail($sformatf("lane %0d WORDS_OUT %0d, decoder saw %0d", lane, words,
                       boards[lane].words_out - words_out_base[lane]));
      end
    end
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================
  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic int deadline_in(longint lead);
    return int'(core_time + lead);
  endfunction

  task automatic grant(int lane, int process_id, int kind, int pages, int deadline);
    grant_item_t item;
    item.data = grant_data(deadline, lane, process_id, kind, pages);
    grant_queue.push_back(item);
  endtask

  task automatic wait_grants();
    while (grant_queue.size() > 0) begin
      @(posedge clk_core);
    end
  endtask

  task automatic transmit(int lane, int process_id, bit combine, int length);
    boards[lane].queue_transmission(process_id, combine, length);
  endtask

  function automatic bit lanes_idle();
    for (int lane = 0; lane < LANES; lane++) begin
      if (boards[lane].to_send.size() > 0 || boards[lane].sent.size() > 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_idle(int limit_cycles, string what);
    int waited;
    waited = 0;
    while (!lanes_idle() && waited < limit_cycles) begin
      @(posedge clk_core);
      waited++;
    end
    if (!lanes_idle()) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (boards[lane].to_send.size() > 0 || boards[lane].sent.size() > 0) begin
          fail($sformatf("%s: lane %0d still has %0d words to send and %0d undecoded", what, lane,
                         boards[lane].to_send.size(), boards[lane].sent.size()));
        end
      end
    end
  endtask

  task automatic wait_lane_idle(int lane, int limit_cycles, string what);
    int waited;
    waited = 0;
    while ((boards[lane].to_send.size() > 0 || boards[lane].sent.size() > 0) && waited < limit_cycles) begin
      @(posedge clk_core);
      waited++;
    end
    if (boards[lane].to_send.size() > 0 || boards[lane].sent.size() > 0) begin
      fail($sformatf("%s: lane %0d still has %0d words to send and %0d undecoded", what, lane,
                     boards[lane].to_send.size(), boards[lane].sent.size()));
    end
  endtask

  function automatic bit ddr_quiet();
    return ddr_writes_open == 0 && ddr_reads_open == 0;
  endfunction

  task automatic wait_ddr_quiet(int limit_cycles);
    int waited;
    waited = 0;
    while (!ddr_quiet() && waited < limit_cycles) begin
      @(posedge clk_core);
      waited++;
    end
  endtask

  // A page is SPILLING from its write address until its write response.
  function automatic bit spilling(int index);
    return ddr_aw_count[index] > ddr_b_count[index];
  endfunction

  // Waits until a DDR channel has seen COUNT bursts of one page.
  task automatic wait_burst(string channel, int index, int count, int limit_cycles, string what);
    int waited;
    int seen;
    waited = 0;
    do begin
      case (channel)
        "aw":    seen = ddr_aw_count[index];
        "b":     seen = ddr_b_count[index];
        "ar":    seen = ddr_ar_count[index];
        default: seen = ddr_r_count[index];
      endcase
      if (seen >= count) begin
        return;
      end
      @(posedge clk_core);
      waited++;
    end while (waited < limit_cycles);
    fail($sformatf("%s: page %0d has %0d %s bursts after %0d cycles, expected %0d", what, index, seen,
                   channel, limit_cycles, count));
  endtask

  task automatic wait_words_in(int lane, longint count, int limit_cycles);
    int waited;
    waited = 0;
    while (boards[lane].words_in < count && waited < limit_cycles) begin
      @(posedge clk_core);
      waited++;
    end
  endtask

  task automatic expect_free_frames(int want, string what);
    int frames;
    free_frames(frames);
    if (frames != want) begin
      fail($sformatf("%s: FREE_FRAMES %0d, expected %0d", what, frames, want));
    end
  endtask

  task automatic set_spill_enable(bit enable);
    logic [31:0] control;
    reg_read(REG_CTRL, control);
    reg_write(REG_CTRL, {control[31:1], enable});
  endtask

  // Every process released: every frame must come back and no page stay stored.
  task automatic release_all_and_check();
    int frames;
    int waited;
    wait_idle(200000, "before the final release");
    for (int lane = 0; lane < LANES; lane++) begin
      for (int process_id = 0; process_id < 16; process_id++) begin
        grant(lane, process_id, GRANT_RELEASE, 4, deadline_in(1000));
      end
    end
    wait_grants();
    wait_ddr_quiet(20000);
    if (!ddr_quiet()) begin
      fail($sformatf("%0d write and %0d read bursts never completed", ddr_writes_open, ddr_reads_open));
    end
    // the last frees follow the last responses by a few cycles
    waited = 0;
    do begin
      free_frames(frames);
      waited++;
    end while (frames != FRAMES && waited < 20);
    if (frames != FRAMES) begin
      fail($sformatf("FREE_FRAMES %0d after releasing every process, expected %0d", frames, FRAMES));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      reg_expect(REG_BANK_PAGES + 16'(4 * lane), 32'd0, $sformatf("BANK_PAGES_%0d after release", lane));
    end
  endtask

  // ==========================================================================
  // Streaming scripts
  // ==========================================================================
  typedef struct {
    int process_id;
    bit combine;
    int length;
    int grant_lead;
    bit release_after;
  } entry_t;

  entry_t script [LANES][$];
  bit     script_go;
  bit     race_stress;
  int     scripts_done;
  longint script_start [LANES][$];
  real    core_per_word;

  task automatic run_script(int lane);
    lane_board board;
    longint    offset;
    int        base;
    board  = boards[lane];
    base   = board.transmissions;
    offset = board.words_in + board.to_send.size();
    script_start[lane].delete();
    for (int e = 0; e < script[lane].size(); e++) begin
      script_start[lane].push_back(offset);
      board.queue_transmission(script[lane][e].process_id, script[lane][e].combine, script[lane][e].length);
      offset += script[lane][e].length;
    end

    fork
      // prefetch grants ahead of each retransmission
      begin
        for (int e = 0; e < script[lane].size(); e++) begin
          if (script[lane][e].grant_lead >= 0) begin
            int     from;
            longint lead;
            from = e - script[lane][e].grant_lead;
            if (from < 0) begin
              from = 0;
            end
            while (board.words_in < script_start[lane][from]) begin
              @(posedge clk_core);
            end
            lead = longint'(real'(script_start[lane][e] - board.words_in) * core_per_word);
            grant(lane, script[lane][e].process_id, GRANT_PREFETCH, 4, deadline_in(lead));
          end
        end
      end
      // release after each successful decode
      begin
        for (int e = 0; e < script[lane].size(); e++) begin
          if (script[lane][e].release_after) begin
            while (board.transmissions < base + e + 1) begin
              @(posedge clk_core);
            end
            grant(lane, script[lane][e].process_id, GRANT_RELEASE, 4, deadline_in(0));
          end
        end
      end
    join
    scripts_done++;
  endtask

  for (genvar lane = 0; lane < LANES; lane++) begin : g_script
    initial begin
      forever begin
        while (!script_go) begin
          @(posedge clk_core);
        end
        if (test_name == "page_races" && race_stress) begin
          stress_lane(lane);
        end else if (test_name == "page_races") begin
          race_lane(lane);
        end else if (test_name == "random") begin
          random_lane(lane);
        end else begin
          run_script(lane);
        end
        while (script_go) begin
          @(posedge clk_core);
        end
      end
    end
  end

  task automatic start_scripts();
    scripts_done = 0;
    script_go    = 1;
  endtask

  task automatic wait_scripts(int limit_cycles);
    int waited;
    waited = 0;
    while (scripts_done < LANES && waited < limit_cycles) begin
      @(posedge clk_core);
      waited++;
    end
    if (scripts_done < LANES) begin
      fail("scripts did not finish");
    end
    script_go = 0;
    cycles(2);
  endtask

  // Block j of a lane uses process j % 8. After the first HOLD + 1 first
  // transmissions, retransmission j alternates with first transmission
  // j + HOLD + 1, so HOLD + 1 blocks are held between their transmissions.
  task automatic make_block_script(int lane, int blocks, int hold, int grant_lead, int min_length,
                                   int max_length);
    int first_length [$];
    script[lane].delete();
    for (int j = 0; j < blocks; j++) begin
      first_length.push_back($urandom_range(max_length, min_length));
    end
    for (int j = 0; j <= hold && j < blocks; j++) begin
      script[lane].push_back('{j % 8, 1'b0, first_length[j], -1, 1'b0});
    end
    for (int j = 0; j < blocks; j++) begin
      script[lane].push_back('{j % 8, 1'b1, $urandom_range(max_length, min_length), grant_lead, 1'b1});
      if (j + hold + 1 < blocks) begin
        script[lane].push_back('{(j + hold + 1) % 8, 1'b0, first_length[j + hold + 1], -1, 1'b0});
      end
    end
  endtask

  // ==========================================================================
  // Reset tasks
  // ==========================================================================
  // Each reset is asserted 0.2 ns ahead of its clock edge, so a port that is
  // not gated asynchronously would still show ready at that edge.
  task automatic assert_core_reset();
    @(posedge clk_core);
    #(core_period - 0.2);
    rst_core_n    = 1'b0;
    core_in_reset = 1;
  endtask

  // The model and the decoder counts follow rst_core_n from its assertion.
  task automatic enter_core_reset();
    assert_core_reset();
    model_core_reset();
    ddr_zero_strobe_ok = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      words_out_base[lane] = boards[lane].words_out;
    end
  endtask

  int grant_ready_low_cycles;
  bit grant_watch;

  task automatic leave_core_reset();
    @(negedge clk_core);
    rst_core_n             = 1'b1;
    core_in_reset          = 0;
    grant_ready_low_cycles = 0;
    grant_watch            = 1;
  endtask

  task automatic check_descriptor_clear();
    if (grant_ready_low_cycles < 256) begin
      fail($sformatf("grant_ready rose %0d cycles after rst_core_n, before the descriptor clear",
                     grant_ready_low_cycles));
    end
  endtask

  task automatic assert_dem_reset();
    @(posedge clk_dem);
    #(dem_period - 0.2);
    rst_dem_n = 1'b0;
  endtask

  task automatic assert_axi_reset();
    @(posedge clk_axi);
    #(axi_period - 0.2);
    rst_axi_n = 1'b0;
  endtask

  always @(posedge clk_core) begin
    if (grant_watch) begin
      if (grant_ready !== 1'b1) begin
        grant_ready_low_cycles++;
      end else begin
        grant_watch = 0;
      end
    end
  end

  // ==========================================================================
  // Runs
  // ==========================================================================
  // --------------------------------------------------------------------------
  // workload: every lane at the ingress peak, inside the DDR bound
  // --------------------------------------------------------------------------
  task automatic run_workload();
    int     hold;
    int     blocks;
    int     first_entry;
    int     last_entry;
    real    slowest;
    int     slowest_lane;
    int     value;
    longint watch_from [LANES];
    longint watch_to [LANES];

    hold   = 5;
    blocks = 20;
    setup(48);
    ddr_read_latency  = 120;
    ddr_write_latency = 60;

    // The steady window runs from the start of one retransmission to the
    // start of another, so both ends carry the latency of a combining open.
    first_entry = 2 * hold + 2;
    last_entry  = 2 * blocks - 4;
    for (int lane = 0; lane < LANES; lane++) begin
      longint offset;
      make_block_script(lane, blocks, hold, 3, 257, 512);
      offset = 0;
      for (int e = 0; e < script[lane].size(); e++) begin
        if (e == first_entry) begin
          watch_from[lane]              = offset;
          boards[lane].mark_at[0]       = offset + 1;
        end
        if (e == last_entry) begin
          watch_to[lane]                = offset;
          boards[lane].mark_at[1]       = offset;
        end
        offset += script[lane][e].length;
      end
    end
    start_scripts();

    // llr_ready must stay high in the steady window
    fork
      begin
        int armed;
        armed = 0;
        while (armed < 2 * LANES) begin
          @(posedge clk_dem);
          armed = 0;
          for (int lane = 0; lane < LANES; lane++) begin
            boards[lane].stall_watch = boards[lane].words_in >= watch_from[lane]
                                       && boards[lane].words_in < watch_to[lane];
            armed += (boards[lane].words_in >= watch_from[lane]) + (boards[lane].words_in >= watch_to[lane]);
          end
        end
      end
    join_none
    if (trace) begin
      fork
        begin
          while (script_go) begin
            int frames;
            free_frames(frames);
            trace_event($sformatf("FREE_FRAMES %0d", frames));
            cycles(300);
          end
        end
      join_none
    end
    wait_scripts(60000);
    wait_idle(20000, "workload");

    slowest      = 1000.0;
    slowest_lane = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      real rate;
      rate = real'(boards[lane].mark_at[1] - boards[lane].mark_at[0]) * WORD_LLRS
             / (boards[lane].mark_time[1] - boards[lane].mark_time[0]);
      note($sformatf("lane %0d: %0d words in %0.1f ns, %0.4f LLR/ns (least squares %0.4f), %0d stalled ingress cycles",
                     lane, boards[lane].mark_at[1] - boards[lane].mark_at[0],
                     boards[lane].mark_time[1] - boards[lane].mark_time[0], rate, fitted_rate(boards[lane]),
                     boards[lane].stall_cycles));
      if (boards[lane].stall_cycles > 0) begin
        fail($sformatf("lane %0d: llr_ready low for %0d cycles in steady state", lane,
                       boards[lane].stall_cycles));
      end
      if (rate < slowest) begin
        slowest      = rate;
        slowest_lane = lane;
      end
    end
    $display("FIGURE llr_gsps %0.4f", slowest);
    if (slowest < 7.86) begin
      fail($sformatf("lane %0d sustains %0.4f LLR/ns, below 7.86", slowest_lane, slowest));
    end

    report_counters();
    counter(REG_LATE_PAGES, value);
    if (value != 0) begin
      fail($sformatf("LATE_PAGES %0d inside the DDR bound", value));
    end
    counter(REG_SPILLS, value);
    if (value == 0) begin
      fail("no page spilled, so the workload does not exercise DDR");
    end
    counter(REG_PREFETCHES, value);
    if (value == 0) begin
      fail("no page prefetched");
    end
    release_all_and_check();
  endtask

  // --------------------------------------------------------------------------
  // beyond: DDR traffic past the bound
  // --------------------------------------------------------------------------
  task automatic run_beyond();
    int value;
    setup(FRAMES);
    ddr_read_latency  = 500;
    ddr_write_latency = 200;
    ddr_read_limit    = 2;
    ddr_write_limit   = 4;
    ddr_ready_gaps    = 20;
    for (int lane = 0; lane < LANES; lane++) begin
      make_block_script(lane, 3, 2, 0, 257, 512);
    end
    start_scripts();
    wait_scripts(150000);
    wait_idle(20000, "beyond");
    report_counters();
    counter(REG_LATE_PAGES, value);
    if (value == 0) begin
      fail("LATE_PAGES stays 0 beyond the DDR bound");
    end
    release_all_and_check();
  endtask

  // --------------------------------------------------------------------------
  // reset_core: rst_core_n alone in mid-traffic
  // --------------------------------------------------------------------------
  task automatic run_reset_core();
    logic [31:0] status;
    logic [31:0] time_base;
    int          waited;
    int          value;

    setup(FRAMES);
    ddr_write_latency = 300;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int process_id = 0; process_id < 3; process_id++) begin
        transmit(lane, process_id, 0, 512);
      end
    end
    waited = 0;
    while (!(boards[0].words_in > 700 && ddr_writes_open > 0) && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (ddr_writes_open == 0) begin
      fail("no spill in flight when rst_core_n asserts");
    end

    // a grant waiting at the moment of assertion
    grant(0, 1, GRANT_PREFETCH, 2, deadline_in(5000));
    enter_core_reset();
    cycles(30);

    // first cycle after the reset: grant and every llr_valid still high
    leave_core_reset();
    reg_read(REG_STATUS, status);
    if (!status[0]) begin
      fail("STATUS.INIT_BUSY clear right after rst_core_n");
    end
    reg_read(REG_TIME, time_base);
    if (time_base > 400) begin
      fail($sformatf("TIME %0d right after rst_core_n", time_base));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < CODEWORDS; k++) begin
        reg_expect(lane_reg(lane, LANE_BANK0 + k), 32'd0,
                   $sformatf("lane %0d codeword %0d after rst_core_n", lane, k));
      end
    end
    setup(FRAMES);
    check_descriptor_clear();

    // pages written before the reset are FREE now
    for (int lane = 0; lane < LANES; lane++) begin
      transmit(lane, 0, 1, 512);
      transmit(lane, 2, 0, 300);
      transmit(lane, 2, 1, 300);
    end
    wait_idle(40000, "after rst_core_n");
    wait_ddr_quiet(20000);
    ddr_zero_strobe_ok = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      counter(lane_reg(lane, LANE_DISCARDED), value);
      if (value == 0) begin
        fail($sformatf("lane %0d discarded no word after rst_core_n", lane));
      end
    end
    report_counters();
    release_all_and_check();
  endtask

  // --------------------------------------------------------------------------
  // reset_axi: rst_axi_n alone, mid-spill and mid-prefetch
  // --------------------------------------------------------------------------
  // Two spills are held at their write responses. Lane 0's page is released
  // and opened again by a new block, and a prefetch grant arrives meanwhile.
  // Lane 1's page stays on chip. The caller then ends both spills.
  task automatic hold_two_spills();
    ddr_hold_b = 1;
    transmit(0, 10, 0, 100);
    transmit(1, 10, 0, 100);
    wait_burst("aw", page_index(0, 10, 0), 1, 3000, "spill before a release");
    wait_burst("aw", page_index(1, 10, 0), 1, 3000, "spill of a closed page");
    grant(0, 10, GRANT_RELEASE, 4, deadline_in(0));
    wait_grants();
    cycles(50);
    transmit(0, 10, 0, 150);
    cycles(100);
    grant(0, 10, GRANT_PREFETCH, 1, deadline_in(2000));
    wait_grants();
    cycles(200);
  endtask

  // The open must have been answered NEW, and lane 1's page must be written
  // again before it can leave the chip.
  task automatic finish_two_spills(string how);
    int index;
    int waited;
    index = page_index(1, 10, 0);
    wait_lane_idle(0, 5000, $sformatf("new block behind a release pending on a spill %s", how));
    waited = 0;
    while (!(ddr_aw_count[index] >= 2 && u_ddr.page_valid[index]) && waited < 5000) begin
      @(posedge clk_core);
      waited++;
    end
    if (!u_ddr.page_valid[index]) begin
      fail($sformatf("page %0d not written again after a spill %s", index, how));
    end
    grant(1, 10, GRANT_PREFETCH, 1, deadline_in(1000));
    transmit(0, 10, 1, 150);
    transmit(1, 10, 1, 150);
    wait_lane_idle(0, 5000, $sformatf("retransmission after a spill %s", how));
    wait_lane_idle(1, 5000, $sformatf("retransmission after a spill %s", how));
  endtask

  task automatic run_reset_axi();
    int waited;

    setup(FRAMES);

    // spills cut while their responses are owed
    hold_two_spills();
    assert_axi_reset();
    ddr_hold_b = 0;
    repeat (10) @(posedge clk_axi);
    @(negedge clk_axi);
    rst_axi_n = 1'b1;
    finish_two_spills("cut by rst_axi_n");
    ddr_write_latency = 150;
    ddr_read_latency  = 300;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int process_id = 0; process_id < 3; process_id++) begin
        transmit(lane, process_id, 0, 512);
      end
    end

    // process 0 in DDR on every lane, then prefetch it
    waited = 0;
    while (waited < 30000) begin
      bit all;
      all = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int page = 0; page < 2; page++) begin
          all &= u_ddr.page_valid[page_index(lane, 0, page)] && !spilling(page_index(lane, 0, page));
        end
      end
      if (all) begin
        break;
      end
      @(posedge clk_core);
      waited++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      grant(lane, 0, GRANT_PREFETCH, 2, deadline_in(20000));
      transmit(lane, 3, 0, 512);
      transmit(lane, 4, 0, 512);
    end

    waited = 0;
    while (!(ddr_reads_open > 0 && ddr_writes_open > 0 && axi_rvalid) && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (!(ddr_reads_open > 0 && ddr_writes_open > 0)) begin
      fail("no spill and prefetch in flight when rst_axi_n asserts");
    end
    note($sformatf("rst_axi_n with %0d writes and %0d reads open", ddr_writes_open, ddr_reads_open));

    // Read and write addresses are held unaccepted, so the reset must drop
    // a valid at the very edge it asserts.
    ddr_read_limit  = 0;
    ddr_write_limit = 0;
    waited = 0;
    while (!(axi_arvalid && axi_awvalid) && waited < 5000) begin
      @(posedge clk_axi);
      waited++;
    end
    if (!(axi_arvalid && axi_awvalid)) begin
      fail("no read and write address waiting when rst_axi_n asserts");
    end
    assert_axi_reset();
    ddr_read_limit  = 8;
    ddr_write_limit = 8;
    repeat (10) @(posedge clk_axi);
    @(negedge clk_axi);
    rst_axi_n = 1'b1;

    // every page must come back
    for (int lane = 0; lane < LANES; lane++) begin
      for (int process_id = 0; process_id < 5; process_id++) begin
        grant(lane, process_id, GRANT_PREFETCH, 2, deadline_in(4000 + 1000 * process_id));
      end
      for (int process_id = 0; process_id < 5; process_id++) begin
        transmit(lane, process_id, 1, 512);
      end
    end
    wait_idle(60000, "after rst_axi_n");
    report_counters();
    release_all_and_check();
  endtask

  // --------------------------------------------------------------------------
  // reset_dem: rst_dem_n alone in mid-transmission
  // --------------------------------------------------------------------------
  task automatic run_reset_dem();
    int     waited;
    int     value;
    longint cut_start [LANES];

    // Spills run on every closed page, so prefetch writes compete with the
    // lanes' last line writes when the reset cuts them.
    setup(FRAMES);
    for (int lane = 0; lane < LANES; lane++) begin
      boards[lane].dec_ready_percent = 60;
    end
    for (int lane = 0; lane < LANES / 2; lane++) begin
      transmit(lane, 0, 0, 512);
      transmit(lane, 1, 0, 512);
      transmit(lane, 0, 1, 512);
    end

    // Lanes 4 to 7 hold two pages of block A, and block B's first
    // transmission is cut in its first page.
    for (int lane = LANES / 2; lane < LANES; lane++) begin
      transmit(lane, 9, 0, 512);
      transmit(lane, 10, 0, 512);
    end
    wait_words_in(0, 1024 + 150, 20000);
    for (int lane = 0; lane < LANES; lane++) begin
      grant(lane, lane < LANES / 2 ? 1 : 10, GRANT_PREFETCH, 2, deadline_in(1500));
    end
    wait_words_in(0, 1024 + 300, 20000);
    for (int lane = LANES / 2; lane < LANES; lane++) begin
      cut_start[lane] = boards[lane].words_in + boards[lane].to_send.size();
      transmit(lane, 9, 0, 700);
    end
    waited = 0;
    while (waited < 20000) begin
      bit all;
      all = 1;
      for (int lane = LANES / 2; lane < LANES; lane++) begin
        all &= boards[lane].words_in >= cut_start[lane] + 40;
      end
      if (all) begin
        break;
      end
      @(posedge clk_core);
      waited++;
    end
    for (int lane = LANES / 2; lane < LANES; lane++) begin
      if (boards[lane].words_in >= cut_start[lane] + WORDS_PER_PAGE) begin
        fail($sformatf("lane %0d: reset at word %0d of block B, past its first page", lane,
                       boards[lane].words_in - cut_start[lane]));
      end
    end

    // the demapper restarts with a retransmission from page 0 word 0
    assert_dem_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      boards[lane].reset_begin(2);
      boards[lane].to_send.delete();
      if (lane < LANES / 2) begin
        transmit(lane, 0, 1, 512);
        transmit(lane, 1, 1, 512);
      end else begin
        transmit(lane, 9, 1, 512);
        transmit(lane, 10, 1, 512);
      end
    end
    repeat (10) @(posedge clk_dem);
    @(negedge clk_dem);
    rst_dem_n = 1'b1;

    wait_idle(30000, "after rst_dem_n");
    for (int lane = 0; lane < LANES; lane++) begin
      if (boards[lane].aborts != 1) begin
        fail($sformatf("lane %0d: %0d abort words after rst_dem_n", lane, boards[lane].aborts));
      end
      counter(lane_reg(lane, LANE_ABORTS), value);
      if (value != 1) begin
        fail($sformatf("lane %0d ABORTS %0d", lane, value));
      end
    end
    report_counters();
    release_all_and_check();
  endtask

  // --------------------------------------------------------------------------
  // reset_fab: rst_fab_n alone, with accesses pending
  // --------------------------------------------------------------------------
  task automatic run_reset_fab();
    logic [31:0] data;
    logic [31:0] time_before;
    logic [31:0] time_after;
    int          status;
    int          waited;

    setup(48);
    for (int lane = 0; lane < LANES; lane++) begin
      make_block_script(lane, 4, 1, 1, 257, 512);
    end
    start_scripts();
    cycles(1500);
    reg_read(REG_TIME, time_before);

    // reset in the data phase of a write
    fork
      begin
        logic [31:0] unused;
        u_ahb.access(1, REG_LOW_WATER, 32'd77, unused, status);
      end
      begin
        waited = 0;
        do begin
          @(posedge clk_fab);
          waited++;
        end while (!(ahb_hsel && ahb_htrans == 2'b10 && ahb_hreadyout) && waited < 100);
        @(negedge clk_fab);
        rst_fab_n = 1'b0;
      end
    join
    note($sformatf("write cut by rst_fab_n ended with status %0d", status));
    repeat (5) @(posedge clk_fab);
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    reg_read(REG_LOW_WATER, data);
    if (data != 48 && data != 77) begin
      fail($sformatf("SPILL_LOW_WATER %0d after a write cut by rst_fab_n", data));
    end

    // a write presented as the reset asserts must not be taken
    fork
      begin
        logic [31:0] unused;
        u_ahb.access(1, REG_LOW_WATER, 32'd99, unused, status);
      end
      begin
        while (!(ahb_hsel && ahb_htrans == 2'b10)) begin
          #(0.1);
        end
        @(posedge clk_fab);
        #(fab_period - 0.2);
        rst_fab_n = 1'b0;
      end
    join
    repeat (5) @(posedge clk_fab);
    #(0.1);
    rst_fab_n = 1'b1;

    // an access in the first cycle after the reset is taken normally
    u_ahb.access(0, REG_LOW_WATER, '0, data, status);
    if (status != 0 || data == 99) begin
      fail($sformatf("SPILL_LOW_WATER read after rst_fab_n gave %0d, status %0d", data, status));
    end
    reg_expect(REG_DDR_BASE_LO, DDR_BASE[31:0], "DDR_BASE_LO after rst_fab_n");
    reg_expect(REG_ID, ID_VALUE, "ID after rst_fab_n");
    reg_read(REG_TIME, time_after);
    if (time_after <= time_before) begin
      fail("TIME restarted on rst_fab_n");
    end
    reg_write(REG_LOW_WATER, 48);

    wait_scripts(60000);
    wait_idle(20000, "reset_fab");
    report_counters();
    release_all_and_check();
  endtask

  // --------------------------------------------------------------------------
  // axi_errors: SLVERR on B keeps the page, on R loses it
  // --------------------------------------------------------------------------
  task automatic run_axi_errors();
    int waited;
    int value;

    setup(FRAMES);

    // spills answered with SLVERR after a release and a reopen
    ddr_inject_b = 2;
    hold_two_spills();
    ddr_hold_b = 0;
    finish_two_spills("answered with SLVERR");
    if (ddr_b_errors != 2) begin
      fail($sformatf("%0d write responses with SLVERR in the directed case, expected 2", ddr_b_errors));
    end
    ddr_b_errors    = 0;
    axi_errors_base = 2;
    ddr_b_error_pages.delete();
    counter(REG_AXI_ERRORS, value);
    if (value != 2) begin
      fail($sformatf("AXI_ERRORS %0d after two SLVERR responses", value));
    end

    ddr_inject_b = 2;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int process_id = 0; process_id < 3; process_id++) begin
        transmit(lane, process_id, 0, 256);
      end
    end

    // every page in DDR, the two refused writes included
    waited = 0;
    while (waited < 40000) begin
      bit all;
      all = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int process_id = 0; process_id < 3; process_id++) begin
          all &= u_ddr.page_valid[page_index(lane, process_id, 0)]
                 && !spilling(page_index(lane, process_id, 0));
        end
      end
      if (all && lanes_idle()) begin
        break;
      end
      @(posedge clk_core);
      waited++;
    end
    if (ddr_b_errors != 2) begin
      fail($sformatf("%0d write responses with SLVERR, expected 2", ddr_b_errors));
    end
    foreach (ddr_b_error_pages[i]) begin
      if (ddr_aw_count[ddr_b_error_pages[i]] < 2 || !u_ddr.page_valid[ddr_b_error_pages[i]]) begin
        fail($sformatf("page %0d not written again after SLVERR", ddr_b_error_pages[i]));
      end
    end

    // one prefetch read fails
    ddr_inject_r = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int process_id = 0; process_id < 3; process_id++) begin
        grant(lane, process_id, GRANT_PREFETCH, 1, deadline_in(3000 + 1000 * process_id));
      end
      for (int process_id = 0; process_id < 3; process_id++) begin
        transmit(lane, process_id, 1, 256);
      end
    end
    wait_idle(40000, "axi_errors");
    if (ddr_r_errors != 1) begin
      fail($sformatf("%0d read bursts with SLVERR, expected 1", ddr_r_errors));
    end
    report_counters();
    counter(REG_AXI_ERRORS, value);
    if (value != 5) begin
      fail($sformatf("AXI_ERRORS %0d, expected 5", value));
    end
    release_all_and_check();
  endtask

  // --------------------------------------------------------------------------
  // page_races: grants, releases and reopens against spills and prefetches
  // --------------------------------------------------------------------------
  int race_hits [4];

  task automatic wait_spilling(int index, int limit_cycles, output bit hit);
    int waited;
    waited = 0;
    while (!spilling(index) && ddr_b_count[index] == 0 && waited < limit_cycles) begin
      @(posedge clk_core);
      waited++;
    end
    hit = spilling(index);
  endtask

  task automatic race_lane(int lane);
    bit hit;
    int waited;

    if (lane >= 4) begin
      // background traffic sharing pairs and the AXI port
      for (int block = 0; block < 3; block++) begin
        transmit(lane, 8 + block, 0, 512);
        transmit(lane, 8 + block, 1, 512);
      end
      wait_lane_idle(lane, 40000, "race background");
      scripts_done++;
      return;
    end

    transmit(lane, 0, 0, 300);
    transmit(lane, 1, 0, 256);
    transmit(lane, 2, 0, 200);
    transmit(lane, 3, 0, 256);

    // grant and short retransmission while the page spills
    wait_spilling(page_index(lane, 0, 0), 20000, hit);
    race_hits[0] += hit;
    grant(lane, 0, GRANT_PREFETCH, 2, deadline_in(2000));
    transmit(lane, 0, 1, 120);
    wait_lane_idle(lane, 20000, "race retransmission");

    // release while spilling, then a new block on the same process
    wait_spilling(page_index(lane, 2, 0), 20000, hit);
    race_hits[1] += hit;
    grant(lane, 2, GRANT_RELEASE, 4, deadline_in(0));
    transmit(lane, 2, 0, 260);
    transmit(lane, 2, 1, 260);

    // release while the page is prefetched
    waited = 0;
    while (!(ddr_b_count[page_index(lane, 3, 0)] > 0 && !spilling(page_index(lane, 3, 0))) && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    // the write response needs some cycles to reach the descriptor
    cycles(200);
    grant(lane, 3, GRANT_PREFETCH, 1, deadline_in(3000));
    waited = 0;
    while (ddr_ar_count[page_index(lane, 3, 0)] == 0 && waited < 5000) begin
      @(posedge clk_core);
      waited++;
    end
    race_hits[2] += ddr_ar_count[page_index(lane, 3, 0)] > ddr_r_count[page_index(lane, 3, 0)];
    grant(lane, 3, GRANT_RELEASE, 4, deadline_in(0));
    transmit(lane, 3, 0, 256);
    transmit(lane, 3, 1, 256);

    // release of a spilling page with nothing after it
    transmit(lane, 4, 0, 256);
    wait_spilling(page_index(lane, 4, 0), 20000, hit);
    race_hits[3] += hit;
    grant(lane, 4, GRANT_RELEASE, 4, deadline_in(0));

    // the page combined in place must have kept its newest data
    wait_lane_idle(lane, 20000, "race");
    grant(lane, 0, GRANT_PREFETCH, 2, deadline_in(3000));
    transmit(lane, 0, 1, 300);
    wait_lane_idle(lane, 30000, "race final retransmission");
    scripts_done++;
  endtask

  // Responses and read data are held at the DDR model, so each page sits
  // in the state that the scenario needs while the lane and grants act.
  task automatic race_directed();
    int index;
    int spills_before;
    int spills_after;
    int frames;

    ddr_write_latency = 40;
    ddr_read_latency  = 40;

    // write response of a cancelled spill after the page was reopened
    index = page_index(0, 5, 0);
    ddr_hold_b = 1;
    transmit(0, 5, 0, 100);
    wait_burst("aw", index, 1, 3000, "spill of a closed page");
    wait_lane_idle(0, 3000, "first block");
    counter(REG_SPILLS, spills_before);
    free_frames(frames);
    transmit(0, 5, 0, 120);
    wait_lane_idle(0, 3000, "new block on a spilling page");
    transmit(0, 5, 1, 60);
    wait_lane_idle(0, 3000, "retransmission while the response is owed");
    cycles(1200);
    if (ddr_aw_count[index] != 1) begin
      fail($sformatf("page %0d spilled again while the write response of its first spill is owed", index));
    end
    set_spill_enable(0);
    ddr_hold_b = 0;
    wait_burst("b", index, 1, 3000, "held write response");
    cycles(100);
    expect_free_frames(frames, "write response after the page was reopened");
    counter(REG_SPILLS, spills_after);
    if (spills_after != spills_before + 1) begin
      fail($sformatf("SPILLS rose by %0d for a write response after a reopen, expected 1",
                     spills_after - spills_before));
    end
    set_spill_enable(1);
    wait_burst("b", index, 2, 3000, "second spill of the reopened page");
    grant(0, 5, GRANT_PREFETCH, 1, deadline_in(1000));
    transmit(0, 5, 1, 200);
    wait_lane_idle(0, 5000, "retransmission after the second spill");

    // opens behind a pending release, and a prefetch grant meanwhile
    ddr_hold_b = 1;
    transmit(0, 6, 0, 100);
    transmit(1, 7, 0, 100);
    transmit(2, 6, 0, 100);
    wait_burst("aw", page_index(0, 6, 0), 1, 3000, "spill before a release");
    wait_burst("aw", page_index(1, 7, 0), 1, 3000, "spill before a release");
    wait_burst("aw", page_index(2, 6, 0), 1, 3000, "spill before a release");
    grant(0, 6, GRANT_RELEASE, 4, deadline_in(0));
    grant(1, 7, GRANT_RELEASE, 4, deadline_in(0));
    wait_grants();
    cycles(50);
    transmit(0, 6, 0, 150);
    transmit(1, 7, 1, 150);
    cycles(200);
    grant(0, 6, GRANT_PREFETCH, 1, deadline_in(2000));
    grant(1, 7, GRANT_PREFETCH, 1, deadline_in(2000));

    // the third page is released with nothing after it
    grant(2, 6, GRANT_RELEASE, 4, deadline_in(0));
    wait_grants();
    cycles(200);
    ddr_hold_b = 0;
    wait_lane_idle(0, 5000, "new block behind a pending release");
    wait_lane_idle(1, 5000, "retransmission behind a pending release");
    transmit(0, 6, 1, 150);
    transmit(1, 7, 1, 150);
    wait_lane_idle(0, 5000, "retransmission of the new block");
    wait_lane_idle(1, 5000, "retransmission of the reopened page");

    // a release and a first transmission against a held prefetch
    transmit(0, 8, 0, 100);
    transmit(1, 8, 0, 100);
    wait_burst("b", page_index(0, 8, 0), 1, 3000, "spill before a prefetch");
    wait_burst("b", page_index(1, 8, 0), 1, 3000, "spill before a prefetch");
    cycles(200);
    ddr_hold_r = 1;
    grant(0, 8, GRANT_PREFETCH, 1, deadline_in(3000));
    grant(1, 8, GRANT_PREFETCH, 1, deadline_in(3000));
    wait_burst("ar", page_index(0, 8, 0), 1, 3000, "held prefetch");
    wait_burst("ar", page_index(1, 8, 0), 1, 3000, "held prefetch");
    grant(0, 8, GRANT_RELEASE, 4, deadline_in(0));
    wait_grants();
    cycles(50);
    transmit(0, 8, 0, 150);
    transmit(1, 8, 0, 150);
    cycles(300);
    ddr_hold_r = 0;
    wait_lane_idle(0, 5000, "new block behind a released prefetch");
    wait_lane_idle(1, 5000, "new block behind a prefetch");
    transmit(0, 8, 1, 150);
    transmit(1, 8, 1, 150);
    wait_lane_idle(0, 5000, "retransmission after a released prefetch");
    wait_lane_idle(1, 5000, "retransmission after a prefetch");

    // Release of a page that lane 0 is still writing slowly. Lane 1 opens a
    // page at once and overtakes it, so a frame freed too early would be
    // written by both lanes. Spills are off to keep the frame on chip.
    set_spill_enable(0);
    boards[0].dec_ready_percent = 30;
    transmit(0, 9, 0, 256);
    wait_words_in(0, boards[0].words_in + 40, 3000);
    grant(0, 9, GRANT_RELEASE, 1, deadline_in(0));
    wait_grants();
    transmit(1, 9, 0, 256);
    wait_lane_idle(0, 5000, "page released while it is written");
    wait_lane_idle(1, 5000, "page opened after a release");
    boards[0].dec_ready_percent = 100;
    transmit(1, 9, 1, 256);
    wait_lane_idle(1, 5000, "retransmission of the page opened after a release");
    set_spill_enable(1);

    // two-line blocks behind held prefetches
    short_blocks_behind_prefetch();
  endtask

  // A first transmission of two lines whose open waits for a held prefetch
  // leaves both lines queued in the lane before the page has a frame. Two
  // processes in a row put the page in an even and an odd page slot of every
  // lane. The page must still be closed behind its last line, so the
  // retransmission finds it and the final release frees every frame.
  task automatic short_blocks_behind_prefetch();
    int writes [LANES][2];
    int reads [LANES][2];

    for (int lane = 0; lane < LANES; lane++) begin
      for (int block = 0; block < 2; block++) begin
        writes[lane][block] = ddr_b_count[page_index(lane, 11 + block, 0)];
        transmit(lane, 11 + block, 0, 40);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int block = 0; block < 2; block++) begin
        wait_burst("b", page_index(lane, 11 + block, 0), writes[lane][block] + 1, 5000,
                   "spill before a held prefetch");
        reads[lane][block] = ddr_ar_count[page_index(lane, 11 + block, 0)];
      end
    end
    cycles(100);

    for (int block = 0; block < 2; block++) begin
      ddr_hold_r = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        grant(lane, 11 + block, GRANT_PREFETCH, 1, deadline_in(3000));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        wait_burst("ar", page_index(lane, 11 + block, 0), reads[lane][block] + 1, 3000, "held prefetch");
        transmit(lane, 11 + block, 0, 12);
      end
      cycles(80);
      ddr_hold_r = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        wait_burst("r", page_index(lane, 11 + block, 0), reads[lane][block] + 1, 3000, "held prefetch");
        wait_lane_idle(lane, 3000, "two-line block behind a held prefetch");
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      transmit(lane, 11, 1, 12);
      transmit(lane, 12, 1, 16);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      wait_lane_idle(lane, 5000, "retransmission of a two-line block");
    end
  endtask

  // Every lane aims releases and grants at the cycles in which it opens its
  // third page and closes its last, while spills and prefetches finish on
  // the same pages. The odd rounds retransmit the released block, so a lost
  // descriptor update shows as a wrong prior.
  function automatic bit lane_grants_queued(int lane);
    foreach (grant_queue[i]) begin
      if (int'(grant_queue[i].data[31:29]) == lane) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic stress_lane(int lane);
    for (int round = 0; round < 6; round++) begin
      int     process_id;
      longint start;
      process_id = 12 + round / 2;
      start      = boards[lane].words_in + boards[lane].to_send.size();
      if (round % 2 == 1) begin
        transmit(lane, process_id, 1, 600);
      end else begin
        transmit(lane, process_id, 0, 600);
        wait_words_in(lane, start + 300 + (lane * 5 + round * 3) % 16, 5000);
        grant(lane, process_id, GRANT_PREFETCH, 4, deadline_in(3000));
        wait_words_in(lane, start + 512, 5000);
        cycles((lane * 3 + round * 7) % 24);
        grant(lane, process_id, GRANT_RELEASE, 1, deadline_in(0));
        wait_words_in(lane, start + 600, 5000);
        cycles((lane * 5 + round * 11) % 48);
        grant(lane, process_id, GRANT_RELEASE, 4, deadline_in(0));
      end
      wait_lane_idle(lane, 10000, "stress round");
      while (lane_grants_queued(lane)) begin
        @(posedge clk_core);
      end
      cycles(20);
    end
    scripts_done++;
  endtask

  task automatic run_page_races();
    int frees_before;
    int frees_after;

    setup(FRAMES);
    for (int lane = 0; lane < LANES; lane++) begin
      boards[lane].dec_ready_percent = 80;
    end
    ddr_write_latency = 400;
    ddr_read_latency  = 200;
    start_scripts();
    wait_scripts(150000);
    note($sformatf("races reached: spill and reopen %0d, release in spill then reuse %0d, release in prefetch %0d, release in spill %0d",
                   race_hits[0], race_hits[1], race_hits[2], race_hits[3]));
    foreach (race_hits[i]) begin
      if (race_hits[i] == 0) begin
        fail($sformatf("race %0d was never reached", i));
      end
    end
    wait_idle(20000, "page_races");
    report_counters();
    release_all_and_check();

    // directed cases with held responses
    for (int lane = 0; lane < LANES; lane++) begin
      boards[lane].dec_ready_percent = 100;
    end
    race_directed();
    report_counters();
    release_all_and_check();

    // releases aimed at opens and closes on every lane
    counter(REG_FREE_COMBINES, frees_before);
    race_stress = 1;
    start_scripts();
    wait_scripts(40000);
    wait_idle(5000, "stress");
    counter(REG_FREE_COMBINES, frees_after);
    if (frees_after - frees_before != 3 * 3 * LANES) begin
      fail($sformatf("FREE_COMBINES rose by %0d in the stress rounds, expected %0d", frees_after - frees_before,
                     3 * 3 * LANES));
    end
    report_counters();
    release_all_and_check();
  endtask

  // --------------------------------------------------------------------------
  // grant_burst: 128 grants, the reserve and deadlines across the wrap
  // --------------------------------------------------------------------------
  task automatic run_grant_burst();
    int          waited;
    int          frames;
    int          deadline [DESCRIPTORS];
    int          rank [DESCRIPTORS];
    longint      now;
    int          spilled [$];
    int          reserve_spills [$];
    int          aw_before;
    logic [31:0] control;
    bit          held [DESCRIPTORS];
    int          held_pages [$];
    int          reads_before;
    int          late;
    int          late_before;
    int          lost;

    // two pages per lane wait in DDR
    setup(FRAMES);
    for (int lane = 0; lane < LANES; lane++) begin
      transmit(lane, 14, 0, 256);
      transmit(lane, 15, 0, 256);
    end
    waited = 0;
    while (waited < 30000) begin
      bit all;
      all = lanes_idle();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int process_id = 14; process_id < 16; process_id++) begin
          all &= u_ddr.page_valid[page_index(lane, process_id, 0)] && !spilling(page_index(lane, process_id, 0));
        end
      end
      if (all) begin
        break;
      end
      @(posedge clk_core);
      waited++;
    end

    // 112 pages on chip leave only the reserve free
    reg_read(REG_CTRL, control);
    reg_write(REG_CTRL, control & ~32'h1);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int process_id = 0; process_id < 14; process_id++) begin
        transmit(lane, process_id, 0, 256);
      end
    end
    wait_idle(40000, "filling the page buffer");
    wait_ddr_quiet(20000);
    cycles(200);
    free_frames(frames);
    if (frames != RESERVED_FRAMES) begin
      fail($sformatf("FREE_FRAMES %0d with 112 pages stored, expected %0d", frames, RESERVED_FRAMES));
    end

    // Four spills start with their write responses held. The grants below
    // cancel them, which leaves the DDR copy marked valid before it is written.
    ddr_hold_b = 1;
    aw_before  = ddr_aw_order.size();
    reg_write(REG_CTRL, control | 32'h1);
    waited = 0;
    while (ddr_aw_order.size() < aw_before + 4 && waited < 5000) begin
      @(posedge clk_core);
      waited++;
    end
    reg_write(REG_CTRL, control & ~32'h1);
    for (int i = aw_before; i < ddr_aw_order.size(); i++) begin
      held[ddr_aw_order[i]] = 1;
      held_pages.push_back(ddr_aw_order[i]);
    end
    if (held_pages.size() != 4) begin
      fail($sformatf("%0d spills in flight with their responses held, expected 4", held_pages.size()));
    end

    // Half the stored pages are overdue with deadlines just below the wrap,
    // the others due later just above it. The pages in DDR are the most urgent.
    now = core_time;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int process_id = 0; process_id < 16; process_id++) begin
        int index;
        index = page_index(lane, process_id, 0);
        if (process_id >= 14) begin
          deadline[index] = int'(32'hFFFF_0000) + lane * 2 + process_id - 14;
        end else if (process_id % 2 == 0) begin
          deadline[index] = int'(32'hFFFF_8000) + (lane * 14 + process_id) * 16;
        end else begin
          rank[index]     = lane * 14 + process_id;
          deadline[index] = int'(now + 200000 + rank[index] * 64);
        end
        if (held[index]) begin
          rank[index]     = 1000 + index;
          deadline[index] = int'(now + 300000 + index);
        end
      end
    end
    aw_before = ddr_aw_order.size();
    for (int process_id = 0; process_id < 16; process_id++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        grant(lane, process_id, GRANT_PREFETCH, 1, deadline[page_index(lane, process_id, 0)]);
      end
    end
    wait_grants();
    reg_write(REG_CTRL, control | 32'h1);

    // While the four responses are owed, every spill slot is taken and the
    // held pages may not be dropped without their write, so no frame can be
    // freed and no prefetch can start.
    reads_before = 0;
    foreach (ddr_ar_count[i]) begin
      reads_before += ddr_ar_count[i];
    end
    cycles(1200);
    expect_free_frames(RESERVED_FRAMES, "reserve with four write responses owed");
    foreach (ddr_ar_count[i]) begin
      reads_before -= ddr_ar_count[i];
    end
    if (reads_before != 0) begin
      fail($sformatf("%0d prefetches started while four write responses were owed", -reads_before));
    end
    ddr_hold_b = 0;
    foreach (held_pages[i]) begin
      wait_burst("b", held_pages[i], 1, 5000, "held write response");
    end

    // Reserve spills come only from a sweep's end, while an urgent page still
    // waits in DDR. A late OPEN fetches its page into a reserved frame at once,
    // so the urgent pages are sent only after the first reserve spill.
    waited = 0;
    while (waited < 40000) begin
      bit found;
      found = 0;
      for (int i = aw_before; i < ddr_aw_order.size(); i++) begin
        int index;
        index = ddr_aw_order[i];
        found |= index[5:2] < 14 && !held[index];
      end
      if (found) begin
        break;
      end
      @(posedge clk_core);
      waited++;
    end

    // the urgent pages come back
    for (int lane = 0; lane < LANES; lane++) begin
      transmit(lane, 14, 1, 256);
      transmit(lane, 15, 1, 256);
    end
    wait_idle(60000, "urgent retransmissions");
    for (int i = aw_before; i < ddr_aw_order.size(); i++) begin
      spilled.push_back(ddr_aw_order[i]);
    end
    foreach (spilled[i]) begin
      int index;
      index = spilled[i];
      if (index[5:2] < 14 && !held[index]) begin
        reserve_spills.push_back(index);
        if (index[2] == 1'b0) begin
          fail($sformatf("reserve spill of page %0d, whose deadline %h is overdue", index, deadline[index]));
        end
      end
    end
    note($sformatf("%0d reserve spills of stored granted pages", reserve_spills.size()));
    if (reserve_spills.size() == 0) begin
      fail("no reserve spill made room for the urgent pages");
    end

    // the spilled pages are those due last
    reserve_spills.sort() with (rank[item]);
    foreach (reserve_spills[i]) begin
      int later;
      later = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int process_id = 1; process_id < 14; process_id += 2) begin
          later += rank[page_index(lane, process_id, 0)] > rank[reserve_spills[i]]
                   && !held[page_index(lane, process_id, 0)];
        end
      end
      if (later >= 2 * reserve_spills.size()) begin
        fail($sformatf("reserve spill of page %0d with %0d stored pages due later", reserve_spills[i], later));
      end
    end

    counter(REG_LATE_PAGES, late_before);
    if (late_before > 2 * LANES) begin
      fail($sformatf("LATE_PAGES %0d after %0d urgent retransmissions", late_before, 2 * LANES));
    end

    // The pages spilled under the reserve wait without a scheduler entry,
    // and the sweep must fetch them again once frames are free.
    for (int lane = 0; lane < LANES; lane++) begin
      grant(lane, 14, GRANT_RELEASE, 4, deadline_in(0));
      grant(lane, 15, GRANT_RELEASE, 4, deadline_in(0));
    end
    wait_grants();
    foreach (reserve_spills[i]) begin
      wait_burst("r", reserve_spills[i], 1, 20000, "granted page spilled under the reserve");
    end

    // every page comes back with its data
    cycles(200);
    counter(REG_LATE_PAGES, late_before);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int process_id = 0; process_id < 14; process_id++) begin
        transmit(lane, process_id, 1, 256);
      end
    end
    wait_idle(100000, "retransmissions after the burst");
    counter(REG_LATE_PAGES, late);
    note($sformatf("%0d late pages among the final retransmissions", late - late_before));
    counter(REG_LOST_PAGES, lost);
    if (lost != 0) begin
      fail($sformatf("LOST_PAGES %0d in the grant burst", lost));
    end
    report_counters();
    release_all_and_check();
  endtask

  // --------------------------------------------------------------------------
  // codebook: refused writes, bank per page, register map
  // --------------------------------------------------------------------------
  task automatic refused_write(logic [15:0] address, logic [31:0] data, string what);
    logic [31:0] unused;
    int          status;
    u_ahb.access(1, address, data, unused, status);
    if (status != 1) begin
      fail($sformatf("%s: write to %h not refused (status %0d)", what, address, status));
    end
  endtask

  function automatic logic [15:0] distinct_codeword(int lane, int k);
    return {8'(8'h40 + 8 * lane), 8'(8'h90 + k)};
  endfunction

  task automatic run_codebook();
    logic [31:0] data;
    logic [31:0] unused;
    int          status;
    int          refused;

    setup(48);

    // register map
    u_ahb.access(0, 16'h0038, '0, data, status);
    if (status != 1) begin
      fail("read of unmapped 0x0038 not refused");
    end
    u_ahb.access(0, 16'h1800, '0, data, status);
    if (status != 1) begin
      fail("read of unmapped 0x1800 not refused");
    end
    refused_write(16'h0FFC, 32'h1, "unmapped");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(lane_reg(2, 'h08), 32'd0, "unused lane register");
    reg_expect(lane_reg(3, LANE_BANK0 + 5), {16'd0, codeword(0, 5)}, "lane 3 codeword 5");
    reg_expect(REG_DDR_BASE_HI, {24'd0, DDR_BASE[39:32]}, "DDR_BASE_HI");

    // each codeword takes only its own write
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < CODEWORDS; k++) begin
        reg_write(lane_reg(lane, LANE_BANK1 + k), {16'd0, distinct_codeword(lane, k)});
        boards[lane].books[1][k] = distinct_codeword(lane, k);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      enable_lane(lane, 0);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < CODEWORDS; k++) begin
        reg_expect(lane_reg(lane, LANE_BANK0 + k), {16'd0, codeword(0, k)},
                   $sformatf("lane %0d bank 0 codeword %0d", lane, k));
        reg_expect(lane_reg(lane, LANE_BANK1 + k), {16'd0, distinct_codeword(lane, k)},
                   $sformatf("lane %0d bank 1 codeword %0d", lane, k));
      end
    end

    // bank 0 in use refuses writes, bank 1 does not
    transmit(0, 0, 0, 300);
    wait_idle(5000, "first block");
    cycles(100);
    reg_expect(REG_BANK_PAGES, 32'd2, "BANK_PAGES_0 with two pages");
    refused_write(lane_reg(0, LANE_BANK0 + 3), 32'h0000_7F7F, "bank 0 in use");
    reg_expect(lane_reg(0, LANE_BANK0 + 3), {16'd0, codeword(0, 3)}, "refused codeword");
    write_codebook(0, 1);
    enable_lane(0, 1);
    transmit(0, 1, 0, 256);
    wait_idle(5000, "bank 1 block");
    cycles(100);
    reg_expect(REG_BANK_PAGES, {16'd1, 16'd2}, "BANK_PAGES_0 with both banks");
    refused_write(lane_reg(0, LANE_BANK1 + 15), 32'h0000_0101, "bank 1 in use");

    // each page keeps its own bank
    grant(0, 0, GRANT_PREFETCH, 2, deadline_in(1000));
    transmit(0, 0, 1, 400);
    transmit(0, 1, 1, 256);
    wait_idle(10000, "retransmissions across banks");
    grant(0, 0, GRANT_RELEASE, 4, deadline_in(0));
    wait_grants();
    cycles(200);
    reg_expect(REG_BANK_PAGES, {16'd1, 16'd0}, "BANK_PAGES_0 after the release");
    reg_write(lane_reg(0, LANE_BANK0 + 3), 32'h0000_1020);
    boards[0].books[0][3] = 16'h1020;
    reg_expect(lane_reg(0, LANE_BANK0 + 3), 32'h0000_1020, "codeword written after the release");
    counter(REG_REFUSED, refused);
    if (refused != 2) begin
      fail($sformatf("REFUSED %0d, expected 2", refused));
    end

    // a new block never combines with an older block's pages
    transmit(1, 3, 0, 1024);
    transmit(1, 3, 0, 512);
    transmit(1, 3, 1, 1024);
    wait_idle(10000, "older block");
    report_counters();
    if (free_combines != 2) begin
      fail($sformatf("model counts %0d FREE combines, expected 2", free_combines));
    end
    release_all_and_check();
  endtask

  // --------------------------------------------------------------------------
  // one_page: one-page transmissions leak no frame
  // --------------------------------------------------------------------------
  task automatic run_one_page();
    int frames;
    int lowest;
    int value;

    // Every closed page is spilled at once, so a spill's reads follow the
    // close of a page whose last line write may still wait for its pair.
    setup(FRAMES);
    for (int lane = 0; lane < LANES; lane++) begin
      boards[lane].idle_percent      = 20;
      boards[lane].dec_ready_percent = 70;
    end
    free_frames(frames);
    if (frames != FRAMES) begin
      fail($sformatf("FREE_FRAMES %0d at start", frames));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      make_block_script(lane, 12, 1, 1, 1, 256);
    end
    start_scripts();
    lowest = FRAMES;
    while (scripts_done < LANES) begin
      free_frames(frames);
      if (frames < lowest) begin
        lowest = frames;
      end
      cycles(200);
    end
    wait_scripts(100);
    note($sformatf("FREE_FRAMES fell to %0d", lowest));
    if (lowest < FRAMES - 3 * LANES) begin
      fail($sformatf("FREE_FRAMES fell to %0d with at most three pages a lane held", lowest));
    end
    report_counters();
    counter(REG_SPILLS, value);
    if (value == 0) begin
      fail("no one-page block was spilled");
    end

    // boundaries hidden behind queued words
    hidden_boundaries();
    release_all_and_check();
  endtask

  // Words queue behind a short block while dec_ready is held low, so the
  // retransmission after it is opened and its two stored lines are read
  // before its first word reaches the head. It ends in a partial line, and a
  // new block follows at once. The decoder then takes a word every second
  // cycle, which leaves the quantizers idle half the time. None of these
  // words waits for the page port, the page-buffer port or the quantizers,
  // so STALL_CYCLES must not move.
  task automatic hidden_boundaries();
    int stalls_before [LANES];
    int stalls;

    set_spill_enable(0);
    for (int lane = 0; lane < LANES; lane++) begin
      boards[lane].idle_percent      = 0;
      boards[lane].dec_ready_percent = 100;
      transmit(lane, 9, 0, 20);
    end
    wait_idle(5000, "block ahead of the hidden boundaries");
    for (int lane = 0; lane < LANES; lane++) begin
      counter(lane_reg(lane, LANE_STALLS), stalls_before[lane]);
      boards[lane].dec_ready_percent = 0;
      transmit(lane, 10, 0, 10);
      transmit(lane, 9, 1, 13);
      transmit(lane, 11, 0, 20);
    end
    cycles(100);
    for (int lane = 0; lane < LANES; lane++) begin
      boards[lane].dec_ready_every = 2;
    end
    wait_idle(5000, "hidden boundaries");
    for (int lane = 0; lane < LANES; lane++) begin
      counter(lane_reg(lane, LANE_STALLS), stalls);
      if (stalls != stalls_before[lane]) begin
        fail($sformatf("lane %0d: STALL_CYCLES rose by %0d with every open and line read done ahead", lane,
                       stalls - stalls_before[lane]));
      end
      boards[lane].dec_ready_every   = 0;
      boards[lane].dec_ready_percent = 100;
    end
    set_spill_enable(1);
  endtask

  // --------------------------------------------------------------------------
  // prefetch_order: many pages staged at once, deadlines against grant order
  // --------------------------------------------------------------------------
  task automatic run_prefetch_order();
    int waited;
    int order [$];
    setup(FRAMES);
    ddr_read_latency  = 40;
    ddr_write_latency = 40;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int process_id = 0; process_id < 4; process_id++) begin
        transmit(lane, process_id, 0, 256);
      end
    end
    waited = 0;
    while (waited < 30000) begin
      bit all;
      all = lanes_idle();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int process_id = 0; process_id < 4; process_id++) begin
          all &= u_ddr.page_valid[page_index(lane, process_id, 0)] && !spilling(page_index(lane, process_id, 0));
        end
      end
      if (all) begin
        break;
      end
      @(posedge clk_core);
      waited++;
    end

    // grants in one order, deadlines in the other, with lanes writing meanwhile
    for (int process_id = 0; process_id < 4; process_id++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        grant(lane, process_id, GRANT_PREFETCH, 1, deadline_in(3000 + (3 - process_id) * 600 + lane * 8));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      transmit(lane, 8, 0, 512);
      for (int process_id = 3; process_id >= 0; process_id--) begin
        transmit(lane, process_id, 1, 256);
      end
    end
    wait_idle(60000, "prefetch_order");
    report_counters();
    release_all_and_check();
  endtask

  // --------------------------------------------------------------------------
  // release_peak: release bursts beside the page opens at the ingress peak
  // --------------------------------------------------------------------------
  // Every block is 512 words on every lane, so the page opens of all lanes
  // meet. Lanes 6 and 7 run one block behind lanes 0 to 5, so while one group
  // opens page 0 of a new block, which releases the older block's pages 1 to
  // 3, the other group opens page 0 of a retransmission and waits for its
  // answer. Release grants of the decoded blocks arrive at the same time, and
  // each lane's first block is one word longer than the one before, so the
  // waiting opens fall at every point of a release burst.
  task automatic run_release_peak();
    int value;

    setup(48);
    ddr_read_latency  = 120;
    ddr_write_latency = 60;
    for (int lane = 0; lane < LANES; lane++) begin
      make_block_script(lane, 6, 4, 3, 512, 512);
      script[lane][0].length += lane;
      if (lane >= 6) begin
        script[lane].push_front('{15, 1'b0, 512, -1, 1'b0});
      end
      boards[lane].stall_watch = 1;
    end
    start_scripts();
    wait_scripts(30000);
    wait_idle(10000, "release_peak");

    for (int lane = 0; lane < LANES; lane++) begin
      boards[lane].stall_watch = 0;
      if (boards[lane].stall_cycles > 0) begin
        fail($sformatf("lane %0d: llr_ready low for %0d cycles at the peak", lane,
                       boards[lane].stall_cycles));
      end
    end
    report_counters();
    counter(REG_LATE_PAGES, value);
    if (value != 0) begin
      fail($sformatf("LATE_PAGES %0d at the peak inside the DDR bound", value));
    end
    release_all_and_check();
  endtask

  // --------------------------------------------------------------------------
  // random: traffic, grants, DDR latencies, registers and resets from +seed
  // --------------------------------------------------------------------------
  // Each lane mixes new blocks and retransmissions of the blocks it holds.
  // A retransmission is granted at least RANDOM_LEAD_MIN cycles ahead of a
  // deadline that its first word never precedes, and only once the block's
  // previous transmission has been decoded, because an OPEN clears grant
  // pending. The traffic therefore stays inside the DDR bound, and a late
  // page is allowed only for grants that a clk_axi reset may have cut.
  localparam int RANDOM_LEAD_MIN  = 1150;
  localparam int RANDOM_LEAD_MAX  = 2000;
  localparam int RANDOM_RESET_MIN = 400;
  localparam int RANDOM_RESET_MAX = 4000;

  typedef struct {
    int process_id;
    bit combine;
    int length;
    int idle_percent;
    int previous;
    int grant_ahead;
    int lead;
    int pages;
    int release_pages;
    bit release_after;
  } random_entry_t;

  random_entry_t random_plan [LANES][$];
  draw_stream    random_draws [LANES];
  longint        random_last_serial [LANES][$];
  int            random_epoch [LANES][$];
  longint        random_granted_at [LANES][$];
  longint        random_opened_at [LANES][$];
  int            random_deadline [LANES][$];
  longint        random_reset_at [LANES];
  bit            random_stop;
  longint        random_cycle;
  int            random_core_resets;
  int            random_grant_resets [LANES][$];
  bit            random_resets_done;
  bit            random_ahb_pause;
  bit            random_watch;
  longint        random_axi_from;
  longint        random_axi_to;
  int            random_low_water;
  bit            random_low_water_unsure;
  logic [15:0]   random_bank1 [LANES][CODEWORDS];
  int            random_aborts_base [LANES];

  // cycles of clk_core that no reset restarts, unlike TIME
  always @(posedge clk_core) begin
    random_cycle <= random_cycle + 1;
  end

  always @(posedge clk_fab) begin
    if (random_watch && !rst_fab_n && ahb_hreadyout === 1'b1) begin
      fail("ahb_hreadyout high while rst_fab_n is asserted");
    end
  end

  // Transmissions of a lane: a new block on an unused process, or a
  // retransmission of a held block, the previous entry's block avoided.
  function automatic void random_make_plan(int lane);
    draw_stream    draws;
    int            entries;
    int            hold;
    int            unused [$];
    int            held [$];
    int            retransmissions [16];
    int            longest [16];
    int            last_entry [16];
    random_entry_t entry;

    draws   = random_draws[lane];
    entries = draws.range(4, 6);
    hold    = draws.range(1, 3);
    for (int process_id = 0; process_id < 16; process_id++) begin
      unused.push_back(process_id);
    end
    random_plan[lane].delete();
    for (int e = 0; e < entries; e++) begin
      int  choices [$];
      bit  retransmit;
      entry = '{0, 0, 0, 0, -1, 0, 0, 0, 4, 0};
      foreach (held[i]) begin
        if (last_entry[held[i]] != e - 1 || held.size() == 1 && unused.size() == 0) begin
          choices.push_back(held[i]);
        end
      end
      retransmit = choices.size() > 0 && (held.size() >= hold || unused.size() == 0 || draws.range(0, 1) == 1);
      entry.length       = draws.range(1, 4 * WORDS_PER_PAGE);
      entry.idle_percent = draws.range(0, 20);
      if (retransmit) begin
        int process_id;
        process_id            = choices[draws.range(0, choices.size() - 1)];
        entry.process_id      = process_id;
        entry.combine         = 1;
        entry.previous        = last_entry[process_id];
        entry.grant_ahead     = draws.range(0, 2);
        entry.lead            = draws.range(RANDOM_LEAD_MIN, RANDOM_LEAD_MAX);
        entry.pages           = draws.range((longest[process_id] + WORDS_PER_PAGE - 1) / WORDS_PER_PAGE, 7);
        retransmissions[process_id]--;
        if (retransmissions[process_id] == 0) begin
          entry.release_after = 1;
          entry.release_pages = draws.range(4, 7);
          foreach (held[i]) begin
            if (held[i] == process_id) begin
              held.delete(i);
              break;
            end
          end
        end
        if (entry.length > longest[process_id]) begin
          longest[process_id] = entry.length;
        end
      end else begin
        int pick;
        pick             = draws.range(0, unused.size() - 1);
        entry.process_id = unused[pick];
        unused.delete(pick);
        retransmissions[entry.process_id] = draws.range(1, 2);
        longest[entry.process_id]         = entry.length;
        held.push_back(entry.process_id);
      end
      last_entry[entry.process_id] = e;
      random_plan[lane].push_back(entry);
    end
  endfunction

  // Every word of an entry decoded, or cut by a reset since it was queued.
  function automatic bit random_done(int lane, int e, bit cut_counts);
    lane_board board;
    longint    last;
    board = boards[lane];
    if (e >= random_last_serial[lane].size()) begin
      return 0;
    end
    if (cut_counts && board.epoch > random_epoch[lane][e]) begin
      return 1;
    end
    last = random_last_serial[lane][e];
    return (board.to_send.size() == 0 || board.to_send[0].serial > last)
           && (board.sent.size() == 0 || board.sent[0].serial > last);
  endfunction

  // The grant goes in at a drawn place behind the one on the bus.
  task automatic random_grant(int lane, int process_id, int kind, int pages, int deadline);
    grant_item_t item;
    int          place;
    item.data = grant_data(deadline, lane, process_id, kind, pages);
    place     = random_draws[lane].range(1, grant_queue.size() > 0 ? grant_queue.size() : 1);
    if (place >= grant_queue.size()) begin
      grant_queue.push_back(item);
    end else begin
      grant_queue.insert(place, item);
    end
  endtask

  function automatic bit random_grant_due(int lane, int j, int now_entry);
    random_entry_t entry;
    if (j >= random_plan[lane].size()) begin
      return 0;
    end
    entry = random_plan[lane][j];
    return entry.combine && random_granted_at[lane][j] < 0 && j - entry.grant_ahead <= now_entry
           && entry.previous < now_entry && random_done(lane, entry.previous, 1);
  endfunction

  task automatic random_issue_grant(int lane, int j);
    random_entry_t entry;
    entry                      = random_plan[lane][j];
    random_deadline[lane][j]   = deadline_in(entry.lead);
    random_granted_at[lane][j] = random_cycle;
    random_grant_resets[lane][j] = random_core_resets;
    random_grant(lane, entry.process_id, GRANT_PREFETCH, entry.pages, random_deadline[lane][j]);
  endtask

  task automatic random_lane(int lane);
    lane_board board;
    int        entries;
    board   = boards[lane];
    entries = random_plan[lane].size();
    random_last_serial[lane].delete();
    random_epoch[lane].delete();
    random_granted_at[lane].delete();
    random_grant_resets[lane].delete();
    random_opened_at[lane].delete();
    random_deadline[lane].delete();
    for (int e = 0; e < entries; e++) begin
      random_granted_at[lane].push_back(-1);
      random_grant_resets[lane].push_back(0);
      random_opened_at[lane].push_back(-1);
      random_deadline[lane].push_back(0);
    end

    fork
      // transmissions, each held back until its grant's deadline
      begin
        for (int e = 0; e < entries; e++) begin
          random_entry_t entry;
          entry = random_plan[lane][e];
          while (1) begin
            for (int j = e; j <= e + 2; j++) begin
              if (random_grant_due(lane, j, e)) begin
                random_issue_grant(lane, j);
              end
            end
            if (!entry.combine || random_granted_at[lane][e] >= 0) begin
              break;
            end
            @(posedge clk_core);
          end
          while (entry.combine && random_grant_resets[lane][e] == random_core_resets
                 && core_time + longint'(real'(board.to_send.size()) * core_per_word) < longint'(random_deadline[lane][e])) begin
            @(posedge clk_core);
          end
          while (board.to_send.size() > 4) begin
            @(posedge clk_core);
          end
          board.idle_percent = entry.idle_percent;
          board.queue_transmission(entry.process_id, entry.combine, entry.length);
          random_last_serial[lane].push_back(board.queued);
          random_epoch[lane].push_back(board.epoch);
          random_opened_at[lane][e] = random_cycle;
        end

        // a reset after the last entry leaves words to be dropped at the next one
        while (board.to_send.size() > 0) begin
          @(posedge clk_core);
        end
        while (!random_resets_done && !random_stop) begin
          @(posedge clk_core);
        end
        if (random_reset_at[lane] >= random_opened_at[lane][entries - 1]) begin
          board.queue_transmission(15, 0, random_draws[lane].range(1, 64));
        end
      end

      // release after the last retransmission is decoded
      begin
        for (int e = 0; e < entries; e++) begin
          if (random_plan[lane][e].release_after) begin
            while (!random_done(lane, e, 0) && !random_stop) begin
              @(posedge clk_core);
            end
            if (!random_stop) begin
              random_grant(lane, random_plan[lane][e].process_id, GRANT_RELEASE,
                           random_plan[lane][e].release_pages, deadline_in(0));
            end
          end
        end
      end
    join
    scripts_done++;
  endtask

  // Register accesses while the traffic runs. Writes go to SPILL_LOW_WATER
  // and to codebook bank 1, which no page uses.
  task automatic random_register_access(draw_stream draws);
    logic [31:0] data;
    int          status;
    int          lane;
    int          k;
    int          value;
    case (draws.range(0, 5))
      0: begin
        u_ahb.access(0, REG_ID, '0, data, status);
        if (status == 0 && data !== ID_VALUE) begin
          fail($sformatf("ID reads %h", data));
        end
      end
      1: begin
        longint earliest;
        earliest = core_time;
        u_ahb.access(0, REG_TIME, '0, data, status);
        if (status == 0 && (longint'(data) < earliest - 8 || longint'(data) > core_time)) begin
          fail($sformatf("TIME %0d, bench counted %0d to %0d cycles", data, earliest, core_time));
        end
      end
      2: begin
        lane = draws.range(0, LANES - 1);
        k    = draws.range(0, CODEWORDS - 1);
        u_ahb.access(0, lane_reg(lane, LANE_BANK0 + k), '0, data, status);
        if (status == 0 && data !== {16'd0, boards[lane].books[0][k]}) begin
          fail($sformatf("lane %0d bank 0 codeword %0d reads %h", lane, k, data));
        end
      end
      3: begin
        lane  = draws.range(0, LANES - 1);
        k     = draws.range(0, CODEWORDS - 1);
        value = draws.range(0, 65535);
        u_ahb.access(1, lane_reg(lane, LANE_BANK1 + k), 32'(value), data, status);
        u_ahb.access(0, lane_reg(lane, LANE_BANK1 + k), '0, data, status);
        if (status == 0) begin
          if (data !== {16'd0, 16'(value)} && data !== {16'd0, random_bank1[lane][k]}) begin
            fail($sformatf("lane %0d bank 1 codeword %0d reads %h after writing %h", lane, k, data, value));
          end
          random_bank1[lane][k] = data[15:0];
        end
      end
      4: begin
        value = draws.range(48, FRAMES);
        u_ahb.access(1, REG_LOW_WATER, 32'(value), data, status);
        random_low_water_unsure |= status != 0 || random_low_water != value;
        random_low_water         = value;
      end
      default: begin
        u_ahb.access(0, REG_LOW_WATER, '0, data, status);
        if (status == 0) begin
          if (!random_low_water_unsure && data != random_low_water) begin
            fail($sformatf("SPILL_LOW_WATER reads %0d, expected %0d", data, random_low_water));
          end
          random_low_water        = data;
          random_low_water_unsure = 0;
        end
      end
    endcase
  endtask

  task automatic random_core_reset(draw_stream draws);
    enter_core_reset();
    random_core_resets++;
    for (int lane = 0; lane < LANES; lane++) begin
      random_aborts_base[lane] = boards[lane].aborts;
      for (int k = 0; k < CODEWORDS; k++) begin
        random_bank1[lane][k] = '0;
      end
    end
    cycles(draws.range(4, 40));
    leave_core_reset();
    // Codebooks of two drawn lanes only, to keep the run short. The other
    // lanes quantize with the all-zero book that the reset leaves.
    wait_init();
    reg_expect(REG_CTRL, 32'h1, "CTRL after rst_core_n");
    reg_expect(REG_DDR_BASE_LO, 32'd0, "DDR_BASE_LO after rst_core_n");
    reg_expect(REG_LOW_WATER, 32'd48, "SPILL_LOW_WATER after rst_core_n");
    reg_write(REG_DDR_BASE_LO, DDR_BASE[31:0]);
    reg_write(REG_DDR_BASE_HI, {24'd0, DDR_BASE[39:32]});
    random_low_water        = draws.range(48, FRAMES);
    random_low_water_unsure = 0;
    reg_write(REG_LOW_WATER, random_low_water);
    for (int i = 0; i < 2; i++) begin
      write_codebook(draws.range(0, LANES - 1), 0);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      enable_lane(lane, 0);
    end
    check_descriptor_clear();
  endtask

  task automatic random_dem_reset(draw_stream draws);
    assert_dem_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      boards[lane].reset_begin(2);
      boards[lane].to_send.delete();
    end
    repeat (draws.range(2, 20)) @(posedge clk_dem);
    @(negedge clk_dem);
    rst_dem_n = 1'b1;
  endtask

  task automatic random_axi_reset(draw_stream draws);
    assert_axi_reset();
    random_axi_from = random_cycle;
    repeat (draws.range(2, 20)) @(posedge clk_axi);
    @(negedge clk_axi);
    rst_axi_n     = 1'b1;
    random_axi_to = random_cycle;
  endtask

  // Asserted while an access is under way where one comes in time, and an
  // access follows in the first cycle after.
  task automatic random_fab_reset(draw_stream draws);
    logic [31:0] data;
    int          status;
    int          waited;
    waited = 0;
    while (!(ahb_hsel && ahb_htrans == 2'b10) && waited < 200) begin
      @(posedge clk_fab);
      waited++;
    end
    repeat (draws.range(0, 1)) @(posedge clk_fab);
    #(fab_period - 0.2);
    rst_fab_n = 1'b0;
    repeat (draws.range(2, 10)) @(posedge clk_fab);
    @(negedge clk_fab);
    rst_fab_n               = 1'b1;
    random_low_water_unsure = 1;
    u_ahb.access(0, REG_ID, '0, data, status);
    if (status != 0 || data !== ID_VALUE) begin
      fail($sformatf("ID read in the first cycle after rst_fab_n gave %h, status %0d", data, status));
    end
  endtask

  task automatic run_random();
    draw_stream  draws;
    int          order [4];
    longint      start;
    longint      times [4];
    int          late;
    int          allowed;
    int          value;

    draws = new(seed, 100);
    for (int lane = 0; lane < LANES; lane++) begin
      random_draws[lane]       = new(seed, lane);
      boards[lane].gaps        = new(seed, 16 + lane);
      random_reset_at[lane]    = -1;
      random_aborts_base[lane] = 0;
      for (int k = 0; k < CODEWORDS; k++) begin
        random_bank1[lane][k] = '0;
      end
    end
    ddr_draws         = new(seed, 200);
    ddr_read_latency  = draws.range(40, 224);
    ddr_read_spread   = draws.range(0, 224 - ddr_read_latency);
    ddr_write_latency = draws.range(40, 72);
    ddr_write_spread  = draws.range(0, 72 - ddr_write_latency);
    random_axi_from   = -1;
    random_axi_to     = -1;
    random_stop       = 0;
    random_resets_done = 0;
    random_ahb_pause  = 0;
    random_low_water  = draws.range(48, FRAMES);
    random_low_water_unsure = 0;
    random_watch      = 1;

    setup(random_low_water);
    for (int lane = 0; lane < LANES; lane++) begin
      random_make_plan(lane);
    end

    // one reset of each domain, in a drawn order at drawn times
    order = '{0, 1, 2, 3};
    for (int i = 3; i > 0; i--) begin
      int j;
      int swap;
      j        = draws.range(0, i);
      swap     = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    for (int i = 0; i < 4; i++) begin
      times[i] = draws.range(RANDOM_RESET_MIN, RANDOM_RESET_MAX);
    end
    times.sort();
    note($sformatf("random seed %0d: read latency %0d to %0d, write latency %0d to %0d clk_axi cycles",
                   seed, ddr_read_latency, ddr_read_latency + ddr_read_spread, ddr_write_latency,
                   ddr_write_latency + ddr_write_spread));
    note($sformatf("resets (0 core, 1 dem, 2 axi, 3 fab) %0d at %0d, %0d at %0d, %0d at %0d, %0d at %0d",
                   order[0], times[0], order[1], times[1], order[2], times[2], order[3], times[3]));

    start = random_cycle;
    start_scripts();
    fork
      begin
        for (int i = 0; i < 4; i++) begin
          while (random_cycle < start + times[i]) begin
            @(posedge clk_core);
          end
          if (order[i] == 0) begin
            random_ahb_pause = 1;
            while (u_ahb.busy) begin
              @(posedge clk_core);
            end
          end
          note($sformatf("random reset %0d at cycle %0d", order[i], random_cycle - start));
          case (order[i])
            0:       random_core_reset(draws);
            1:       random_dem_reset(draws);
            2:       random_axi_reset(draws);
            default: random_fab_reset(draws);
          endcase
          random_ahb_pause = 0;
          if (order[i] < 2) begin
            for (int lane = 0; lane < LANES; lane++) begin
              random_reset_at[lane] = random_cycle;
            end
          end
        end
        random_resets_done = 1;
      end
      begin
        while (scripts_done < LANES) begin
          cycles(draws.range(60, 400));
          while (random_ahb_pause || !rst_fab_n) begin
            @(posedge clk_core);
          end
          if (scripts_done < LANES) begin
            random_register_access(draws);
          end
        end
      end
    join
    wait_scripts(60000);
    wait_idle(20000, "random");
    random_stop = 1;

    // LATE_PAGES may count only pages whose grant a clk_axi reset could cut
    allowed = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int e = 0; e < random_plan[lane].size(); e++) begin
        if (random_plan[lane][e].combine && random_axi_from >= 0 && random_granted_at[lane][e] >= 0
            && random_granted_at[lane][e] <= random_axi_to + RANDOM_LEAD_MIN
            && random_opened_at[lane][e] >= random_axi_from) begin
          allowed += random_plan[lane][e].pages > 4 ? 4 : random_plan[lane][e].pages;
        end
      end
    end
    report_counters();
    counter(REG_LATE_PAGES, late);
    note($sformatf("LATE_PAGES %0d, at most %0d allowed by the clk_axi reset", late, allowed));
    if (late > allowed) begin
      fail($sformatf("LATE_PAGES %0d inside the DDR bound, %0d allowed by the clk_axi reset", late, allowed));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      counter(lane_reg(lane, LANE_ABORTS), value);
      if (value != boards[lane].aborts - random_aborts_base[lane]) begin
        fail($sformatf("lane %0d ABORTS %0d, decoder saw %0d abort words", lane, value,
                       boards[lane].aborts - random_aborts_base[lane]));
      end
    end
    random_watch = 0;
    release_all_and_check();
  endtask

  // --------------------------------------------------------------------------
  // grant_deadlines: the largest grant burst inside the DDR bound
  // --------------------------------------------------------------------------
  // Four grants of four pages each arrive on consecutive cycles for pages
  // waiting in DDR, every deadline at the shortest lead that the bound admits,
  // with the read latency at its bound and four other lanes at the ingress
  // peak. A page is on chip at the latest 44 cycles after its last read beat
  // (the beat crossing and 32 line writes of the lead-time table), and each
  // retransmission starts on its deadline, so LATE_PAGES must not move.
  localparam int LEAD_CYCLES    = 1088;
  localparam int LANDING_CYCLES = 44;

  longint grant_accepted [$];

  always @(posedge clk_core) begin
    if (grant_valid && grant_ready) begin
      grant_accepted.push_back(core_time);
    end
  end

  task automatic run_grant_deadlines();
    int     waited;
    int     deadline [4];
    int     lead;
    int     margin;
    int     worst;
    int     late_before;
    int     late;
    longint now;
    string  margins;

    // sixteen pages in DDR, every frame free
    setup(FRAMES);
    ddr_read_latency  = 224;
    ddr_write_latency = 72;
    for (int lane = 0; lane < 4; lane++) begin
      transmit(lane, 6, 0, 1024);
    end
    waited = 0;
    while (waited < 20000) begin
      bit all;
      all = lanes_idle();
      for (int lane = 0; lane < 4; lane++) begin
        for (int page = 0; page < 4; page++) begin
          all &= ddr_b_count[page_index(lane, 6, page)] > 0 && !spilling(page_index(lane, 6, page));
        end
      end
      if (all) begin
        break;
      end
      @(posedge clk_core);
      waited++;
    end
    cycles(50);
    expect_free_frames(FRAMES, "sixteen pages in DDR");
    reg_write(REG_LOW_WATER, 48);

    // the other lanes write and combine at the peak meanwhile
    for (int lane = 4; lane < LANES; lane++) begin
      transmit(lane, 9, 0, 512);
      transmit(lane, 9, 1, 512);
    end
    wait_words_in(4, 200, 2000);

    // the burst
    counter(REG_LATE_PAGES, late_before);
    grant_accepted.delete();
    now = core_time;
    for (int lane = 0; lane < 4; lane++) begin
      deadline[lane] = int'(now) + LEAD_CYCLES + 3 + lane;
      grant(lane, 6, GRANT_PREFETCH, 4, deadline[lane]);
    end
    wait_grants();
    cycles(2);
    for (int lane = 0; lane < 4; lane++) begin
      lead = deadline[lane] - int'(grant_accepted[lane]);
      if (lead < LEAD_CYCLES || lead > LEAD_CYCLES + 2) begin
        fail($sformatf("grant %0d accepted %0d cycles before its deadline, expected %0d", lane, lead,
                       LEAD_CYCLES));
      end
    end

    // each retransmission starts on its page's deadline
    for (int lane = 0; lane < 4; lane++) begin
      while (core_time < longint'(deadline[lane])) begin
        @(posedge clk_core);
      end
      transmit(lane, 6, 1, 1024);
    end
    wait_idle(20000, "retransmissions on their deadlines");

    worst   = LEAD_CYCLES;
    margins = "";
    for (int lane = 0; lane < 4; lane++) begin
      for (int page = 0; page < 4; page++) begin
        int index;
        index = page_index(lane, 6, page);
        if (ddr_r_count[index] != 1) begin
          fail($sformatf("page %0d read %0d times, expected once", index, ddr_r_count[index]));
        end
        margin  = deadline[lane] - int'(ddr_r_done[index]) - LANDING_CYCLES;
        margins = {margins, $sformatf(" %0d", margin)};
        if (margin < worst) begin
          worst = margin;
        end
      end
    end
    note($sformatf("deadline margins in cycles, lanes 0 to 3, pages 0 to 3:%s", margins));
    note($sformatf("least deadline margin %0d cycles", worst));
    if (worst < 0) begin
      fail($sformatf("a granted page reached the chip %0d cycles after its deadline", -worst));
    end
    counter(REG_LATE_PAGES, late);
    if (late != late_before) begin
      fail($sformatf("LATE_PAGES rose by %0d for retransmissions started on their deadlines",
                     late - late_before));
    end
    report_counters();
    release_all_and_check();
  endtask

  // --------------------------------------------------------------------------
  // hint_reuse: a looked-up frame freed, reused and filled again before the open
  // --------------------------------------------------------------------------
  // Lane 0 looks page 1 up early in a retransmission, and the demapper then
  // pauses while spills are wanted. Should the page be spilled, lane 1
  // writes a short block into the freed frame and releases it, and the page
  // comes back into that lowest free frame, so the open answers the same
  // frame, bank and stored words as the look-up. In the first case a grant
  // fetches the page between the look-up's line reads and the open, in the
  // second the late open fetches it itself. The first case also pauses once
  // page 0 is closed, with spills wanted again, because a close answered
  // after the look-up must not end the hold. The looked-up page must stay on
  // chip until the open, and its lines must combine with its own data.
  int hint_late_opens;

  task automatic hint_reuse_case(int process_id, bit by_grant);
    ingress_word_t held [$];
    int            looked_up;
    int            closed;
    int            writes;
    int            waited;
    bit            spilled;

    looked_up = page_index(0, process_id, 1);
    transmit(0, process_id, 0, 512);
    wait_lane_idle(0, 3000, "first transmission of the looked-up block");
    cycles(40);

    // pause once the look-up of page 1 has gone out
    transmit(0, process_id, 1, 300);
    while (boards[0].to_send.size() > 40) begin
      held.push_front(boards[0].to_send.pop_back());
    end
    wait_lane_idle(0, 2000, "words ahead of the pause");
    cycles(40);

    // spills wanted for two sweeps
    writes = ddr_b_count[looked_up];
    reg_write(REG_LOW_WATER, FRAMES);
    waited = 0;
    while (ddr_b_count[looked_up] == writes && waited < 1000) begin
      @(posedge clk_core);
      waited++;
    end
    reg_write(REG_LOW_WATER, 0);
    cycles(20);
    spilled = ddr_b_count[looked_up] > writes;
    if (spilled) begin
      fail($sformatf("page %0d spilled between its look-up and its open", looked_up));
      expect_free_frames(FRAMES - 1, "looked-up page in DDR");
    end else begin
      expect_free_frames(FRAMES - 2, "looked-up page held on chip");
    end

    // another block written into the lowest free frame, then released
    transmit(1, process_id, 0, 16);
    wait_lane_idle(1, 2000, "block written into the lowest free frame");
    grant(1, process_id, GRANT_RELEASE, 4, deadline_in(0));
    wait_grants();
    cycles(40);

    if (by_grant) begin
      // the rest of page 0 reads the look-up's two lines, then a grant fetches the page
      while (held.size() > 44) begin
        boards[0].to_send.push_back(held.pop_front());
      end
      wait_lane_idle(0, 2000, "page 0 of the retransmission");
      cycles(40);

      // spills wanted again after page 0 closed behind the look-up
      // The looked-up page is watched for two sweeps after page 0's spill,
      // because a sweep passes a page by while the spill command register is
      // still busy with the one before it.
      closed = page_index(0, process_id, 0);
      writes = ddr_aw_count[looked_up];
      reg_write(REG_LOW_WATER, FRAMES);
      wait_burst("aw", closed, ddr_aw_count[closed] + 1, 1000, "spill of the closed page 0");
      waited = 0;
      while (ddr_aw_count[looked_up] == writes && waited < 1100) begin
        @(posedge clk_core);
        waited++;
      end
      reg_write(REG_LOW_WATER, 0);
      cycles(80);
      if (ddr_aw_count[looked_up] > writes) begin
        fail($sformatf("page %0d spilled after the close of page 0, before its open", looked_up));
        spilled = 1;
      end else begin
        expect_free_frames(FRAMES - 1, "closed page 0 in DDR, looked-up page held");
      end
      grant(0, process_id, GRANT_PREFETCH, 2, deadline_in(2000));
      if (spilled) begin
        wait_burst("r", looked_up, ddr_r_count[looked_up] + 1, 4000, "fetch of the looked-up page");
      end
      cycles(80);
    end else begin
      hint_late_opens += spilled;
    end
    while (held.size() > 0) begin
      boards[0].to_send.push_back(held.pop_front());
    end
    wait_lane_idle(0, 4000, "retransmission after the look-up");
  endtask

  // Every lane ends a retransmission two words into its third line and
  // starts the next at once, all in step behind a held decoder. The read of
  // the third line is then dropped while it is still in flight, and the next
  // retransmission's first two line reads follow it, meeting the other
  // lanes' reads on the same pairs. A line slot freed before the dropped
  // read has returned would take that read's data as the second line.
  task automatic dropped_read_case(int first_length);
    for (int lane = 0; lane < LANES; lane++) begin
      boards[lane].idle_percent = 0;
      transmit(lane, 12, 0, 256);
      transmit(lane, 13, 0, 256);
    end
    wait_idle(6000, "blocks ahead of the dropped reads");
    for (int lane = 0; lane < LANES; lane++) begin
      boards[lane].dec_ready_percent = 0;
      transmit(lane, 12, 1, first_length);
      transmit(lane, 13, 1, 24);
    end
    cycles(50);
    for (int lane = 0; lane < LANES; lane++) begin
      boards[lane].dec_ready_percent = 100;
    end
    wait_idle(4000, "retransmissions after the dropped reads");
    for (int lane = 0; lane < LANES; lane++) begin
      grant(lane, 12, GRANT_RELEASE, 1, deadline_in(0));
      grant(lane, 13, GRANT_RELEASE, 1, deadline_in(0));
    end
    wait_grants();
    cycles(20);
  endtask

  task automatic run_hint_reuse();
    int value;
    setup(0);
    ddr_read_latency  = 40;
    ddr_write_latency = 40;
    hint_reuse_case(0, 1);
    grant(0, 0, GRANT_RELEASE, 4, deadline_in(0));
    wait_grants();
    cycles(40);
    hint_reuse_case(1, 0);
    dropped_read_case(18);

    // the page is no longer held once opened
    reg_write(REG_LOW_WATER, FRAMES);
    wait_burst("b", page_index(0, 1, 1), ddr_b_count[page_index(0, 1, 1)] + 1, 2000, "spill after the open");
    counter(REG_LATE_PAGES, value);
    if (value != hint_late_opens) begin
      fail($sformatf("LATE_PAGES %0d, expected %0d", value, hint_late_opens));
    end
    report_counters();
    release_all_and_check();
  endtask

  // --------------------------------------------------------------------------
  // fetch_regrant: a page granted again while it is fetched
  // --------------------------------------------------------------------------
  // Eight pages are fetched at the bound's read latency. The target's read
  // is the last, and its scheduler entry carries a deadline far behind the
  // others. While its read is outstanding a second grant moves its deadline
  // ahead of every other, at the bound's shortest lead, and the scheduler
  // keeps the first one (rule 6). Four lanes write meanwhile. The
  // retransmission opens the page on the new deadline and must find it on
  // chip.
  task automatic run_fetch_regrant();
    int target;
    int waited;
    int due;
    int lead;
    int late_before;
    int late;

    setup(FRAMES);
    ddr_read_latency  = 224;
    ddr_write_latency = 72;
    target = page_index(7, 0, 0);
    for (int lane = 0; lane < LANES; lane++) begin
      transmit(lane, 0, 0, 64);
    end
    waited = 0;
    while (waited < 10000) begin
      bit all;
      all = lanes_idle();
      for (int lane = 0; lane < LANES; lane++) begin
        all &= u_ddr.page_valid[page_index(lane, 0, 0)] && !spilling(page_index(lane, 0, 0));
      end
      if (all) begin
        break;
      end
      @(posedge clk_core);
      waited++;
    end
    cycles(50);
    expect_free_frames(FRAMES, "eight pages in DDR");

    // the target's fetch goes last, with the latest deadline
    for (int lane = 0; lane < LANES - 1; lane++) begin
      grant(lane, 0, GRANT_PREFETCH, 1, deadline_in(LEAD_CYCLES + 400 + lane * 16));
      cycles(4);
    end
    grant(7, 0, GRANT_PREFETCH, 1, deadline_in(100000));
    wait_burst("ar", target, 1, 3000, "fetch of the target page");
    for (int lane = 0; lane < 4; lane++) begin
      transmit(lane, 1, 0, 512);
    end

    // the second grant, at the bound's shortest lead
    counter(REG_LATE_PAGES, late_before);
    due = deadline_in(LEAD_CYCLES + 4);
    grant(7, 0, GRANT_PREFETCH, 1, due);
    wait_grants();
    lead = due - int'(core_time);
    if (ddr_r_count[target] != 0 || lead < LEAD_CYCLES || lead > LEAD_CYCLES + 4) begin
      fail($sformatf("second grant %0d cycles ahead of its deadline with %0d reads done, expected the read outstanding",
                     lead, ddr_r_count[target]));
    end
    while (int'(core_time) - due < -6) begin
      @(posedge clk_core);
    end
    transmit(7, 0, 1, 64);
    wait_lane_idle(7, 3000, "retransmission on the new deadline");
    if (ddr_r_count[target] != 1) begin
      fail($sformatf("target page read %0d times, expected once", ddr_r_count[target]));
    end
    note($sformatf("target's last read beat %0d cycles ahead of its new deadline",
                   due - int'(ddr_r_done[target])));
    counter(REG_LATE_PAGES, late);
    if (late != late_before) begin
      fail($sformatf("LATE_PAGES rose by %0d for the page granted again while fetched", late - late_before));
    end

    // the other pages are combined as well
    for (int lane = 0; lane < LANES - 1; lane++) begin
      transmit(lane, 0, 1, 64);
    end
    wait_idle(5000, "retransmissions of the other pages");
    report_counters();
    release_all_and_check();
  endtask

  // --------------------------------------------------------------------------
  // reserve_recheck: the waiting page leaves before its reserve spill ends
  // --------------------------------------------------------------------------
  // 112 granted pages fill the buffer to the reserve, so a granted page in
  // DDR waits and the sweep's end spills the stored page with the latest
  // deadline. Its write response is held while the waiting page stops
  // waiting: it is opened, released, or granted again behind every stored
  // page. The spilled page must then wait, come back once frames are free,
  // and keep its data, and every frame must return.
  int reserve_spilled [$];

  task automatic reserve_case(int lane, int how);
    int aw_before;
    int waited;
    int victim;
    int waiting_page;
    int frames;
    int others;

    waiting_page = page_index(lane, 15, 0);
    free_frames(frames);
    if (frames != RESERVED_FRAMES) begin
      fail($sformatf("FREE_FRAMES %0d before case %0d, expected %0d", frames, how, RESERVED_FRAMES));
    end
    ddr_hold_b   = 1;
    aw_before    = ddr_aw_order.size();
    grant(lane, 15, GRANT_PREFETCH, 1, deadline_in(4000));
    waited = 0;
    while (ddr_aw_order.size() == aw_before && waited < 5000) begin
      @(posedge clk_core);
      waited++;
    end
    if (ddr_aw_order.size() == aw_before) begin
      fail($sformatf("no reserve spill for the waiting page %0d", waiting_page));
      ddr_hold_b = 0;
      return;
    end
    victim = ddr_aw_order[aw_before];
    reserve_spilled.push_back(victim);
    note($sformatf("reserve spill of page %0d for page %0d, case %0d", victim, waiting_page, how));

    // the waiting page stops waiting with the spill in flight
    case (how)
      0: transmit(lane, 15, 1, 64);
      1: grant(lane, 15, GRANT_RELEASE, 4, deadline_in(0));
      default: grant(lane, 15, GRANT_PREFETCH, 1, deadline_in(900000));
    endcase
    wait_grants();
    cycles(800);
    others = 0;
    for (int i = aw_before + 1; i < ddr_aw_order.size(); i++) begin
      others += ddr_aw_order[i] != waiting_page;
    end
    if (others != 0) begin
      fail($sformatf("%0d more reserve spills after page %0d stopped waiting", others, waiting_page));
    end
    ddr_hold_b = 0;
    wait_burst("b", victim, ddr_b_count[victim] + 1, 3000, "held reserve spill");
    wait_lane_idle(lane, 5000, "open of the waiting page");

    // the spilled page must come back once a frame is free
    wait_burst("r", victim, ddr_r_count[victim] + 1, 8000, "fetch of the reserve-spilled page");
    cycles(100);

    // Back on chip its DDR copy is valid, and a later reserve would drop it
    // without a write, so it is made the earliest stored page.
    grant(victim >> 6, (victim >> 2) & 15, GRANT_PREFETCH, 1, deadline_in(100000));
    wait_grants();
    cycles(20);
  endtask

  task automatic run_reserve_recheck();
    int          waited;
    int          frames;
    int          lost;
    logic [31:0] control;

    // three pages in DDR
    setup(FRAMES);
    ddr_read_latency  = 40;
    ddr_write_latency = 40;
    for (int lane = 0; lane < 3; lane++) begin
      transmit(lane, 15, 0, 64);
    end
    waited = 0;
    while (waited < 10000) begin
      bit all;
      all = lanes_idle();
      for (int lane = 0; lane < 3; lane++) begin
        all &= u_ddr.page_valid[page_index(lane, 15, 0)] && !spilling(page_index(lane, 15, 0));
      end
      if (all) begin
        break;
      end
      @(posedge clk_core);
      waited++;
    end

    // 112 one-line pages, all granted, leave only the reserve free
    reg_read(REG_CTRL, control);
    reg_write(REG_CTRL, control & ~32'h1);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int process_id = 0; process_id < 14; process_id++) begin
        transmit(lane, process_id, 0, 8);
      end
    end
    wait_idle(10000, "filling the page buffer");
    for (int process_id = 0; process_id < 14; process_id++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        grant(lane, process_id, GRANT_PREFETCH, 1, deadline_in(200000 + (process_id * LANES + lane) * 64));
      end
    end
    wait_grants();
    cycles(20);
    free_frames(frames);
    if (frames != RESERVED_FRAMES) begin
      fail($sformatf("FREE_FRAMES %0d with 112 pages stored, expected %0d", frames, RESERVED_FRAMES));
    end
    reg_write(REG_CTRL, control | 32'h1);

    // opened, released, granted again
    for (int how = 0; how < 3; how++) begin
      reserve_case(how, how);
    end

    // every reserve-spilled page and the reopened page keep their data
    foreach (reserve_spilled[i]) begin
      int index;
      index = reserve_spilled[i];
      transmit(index >> 6, (index >> 2) & 15, 1, 8);
    end
    transmit(0, 15, 1, 64);
    wait_idle(8000, "retransmissions after the reserve spills");
    counter(REG_LOST_PAGES, lost);
    if (lost != 0) begin
      fail($sformatf("LOST_PAGES %0d after the reserve spills", lost));
    end
    report_counters();
    release_all_and_check();
  endtask

  // --------------------------------------------------------------------------
  // aligned_retx: eight retransmissions started on one clk_dem edge
  // --------------------------------------------------------------------------
  // Every lane sends the same 768-word blocks. After blocks 0 to 2, round b
  // sends new block b + 3 and directly behind it the retransmission of block
  // b, so the eight retransmissions offer their first word on one clk_dem
  // edge at the peak while the new blocks ahead of them are still being
  // admitted, and their pages 1 and 2 also start on one edge. A round is
  // queued once every lane has at most one word of the previous round left,
  // so a lane that lost cycles to llr_ready is waited for and the next round
  // starts aligned again. Lane L grants the next retransmission's pages at
  // word 96 L - 256 of the current one, so prefetch bursts run through its
  // three page starts, and the block after the last retransmission is
  // granted too. SPILL_LOW_WATER is raised to 64 to keep spills going, and
  // DDR reads take 200 ns so that each burst stays open across a page start,
  // whatever phase the earlier test leaves. The run fails if a page start
  // has no spill or no prefetch burst open, or if the traffic leaves the DDR
  // bound.
  localparam int ALIGNED_LENGTH = 768;
  localparam int ALIGNED_PAGES  = ALIGNED_LENGTH / WORDS_PER_PAGE;
  localparam int ALIGNED_HOLD   = 3;
  localparam int ALIGNED_ROUNDS = 4;
  localparam int ALIGNED_WATER  = 64;
  localparam int ALIGNED_AHEAD  = 256;
  localparam int ALIGNED_STEP   = 96;
  localparam int ALIGNED_WINDOW = 64;

  string  earlier_test;
  bit     aligned_watch;
  int     aligned_now;
  longint dem_edges;
  int     window_round;
  int     window_page;
  longint window_end;

  // per aligned start
  longint offered_edge [ALIGNED_ROUNDS][ALIGNED_PAGES][LANES];
  int     spills_open  [ALIGNED_ROUNDS][ALIGNED_PAGES];
  int     fetches_open [ALIGNED_ROUNDS][ALIGNED_PAGES];
  int     low_cycles   [ALIGNED_ROUNDS][LANES];

  // First words of the retransmissions' pages, DDR bursts open in the first
  // ALIGNED_WINDOW edges of each page, and llr_ready low while valid.
  always @(posedge clk_dem) begin
    if (aligned_watch) begin
      dem_edges++;
      for (int lane = 0; lane < LANES; lane++) begin
        int round;
        int page;
        round = llr_process(llr_data[lane]);
        page  = llr_page(llr_data[lane]);
        if (llr_valid[lane] && llr_combine(llr_data[lane]) && llr_word(llr_data[lane]) == 0
            && round < ALIGNED_ROUNDS && page < ALIGNED_PAGES && offered_edge[round][page][lane] == 0) begin
          offered_edge[round][page][lane] = dem_edges;
          if (page == 0 && round > aligned_now) begin
            aligned_now = round;
          end
          if (spills_open[round][page] < 0) begin
            window_round = round;
            window_page  = page;
            window_end   = dem_edges + ALIGNED_WINDOW;
            spills_open[round][page]  = 0;
            fetches_open[round][page] = 0;
          end
        end
        if (aligned_now >= 0 && llr_valid[lane] && !llr_ready[lane]) begin
          low_cycles[aligned_now][lane]++;
        end
      end
      if (window_round >= 0 && dem_edges < window_end) begin
        if (ddr_writes_open > spills_open[window_round][window_page]) begin
          spills_open[window_round][window_page] = ddr_writes_open;
        end
        if (ddr_reads_open > fetches_open[window_round][window_page]) begin
          fetches_open[window_round][window_page] = ddr_reads_open;
        end
      end
    end
  end

`ifdef LANE_PROBES
  // An OPEN's answer time shows at no port of the top, so this build reads
  // the lanes' page ports, head queues and the line arbiter's read port
  // registers by hierarchical reference, read-only. The port register takes
  // a line read at once and holds it until its bus and pair are granted, so
  // a read's wait is counted there and not at the lane's handshake. Sign-off's build leaves it out, because its bench
  // must not reach inside the design, and a netlist has no head queue count.
  typedef struct packed {
    logic       req_valid;
    logic       req_ready;
    logic [1:0] req_op;
    logic [3:0] req_process;
    logic [1:0] req_page;
    logic       req_combine;
    logic       rsp_valid;
    logic       rd_held;
    logic       rd_grant;
    logic [4:0] rd_line;
    logic [4:0] head_count;
  } lane_probe_t;

  typedef struct {
    pg_op_t op;
    int     process_id;
    int     page;
    bit     combine;
    longint sent;
  } page_request_t;

  lane_probe_t lane_probe [LANES];

`define LANE_PROBE(n) \
  assign lane_probe[n] = {dut.u_lane``n``.pg_req_valid, dut.u_lane``n``.pg_req_ready, \
                          dut.u_lane``n``.pg_req_op, dut.u_lane``n``.pg_req_process, \
                          dut.u_lane``n``.pg_req_page, dut.u_lane``n``.pg_req_combine, \
                          dut.u_lane``n``.pg_rsp_valid, dut.u_datapath.u_line_arb.rd_held[n], \
                          dut.u_datapath.u_line_arb.rd_grant[n], \
                          dut.u_datapath.u_line_arb.rd_addr_q[n][4:0], \
                          dut.u_lane``n``.u_ingress.head_count};
  `LANE_PROBE(0)
  `LANE_PROBE(1)
  `LANE_PROBE(2)
  `LANE_PROBE(3)
  `LANE_PROBE(4)
  `LANE_PROBE(5)
  `LANE_PROBE(6)
  `LANE_PROBE(7)
`undef LANE_PROBE

  localparam int REQUEST_SLOTS = 8;
  localparam int READS_KEPT    = 4;

  page_request_t page_requests [LANES][REQUEST_SLOTS];
  int            request_first [LANES];
  int            request_count [LANES];
  int            open_longest;
  int            read_waiting  [LANES];
  int            answers       [ALIGNED_ROUNDS][ALIGNED_PAGES];
  int            answer_lane   [ALIGNED_ROUNDS][ALIGNED_PAGES][LANES];
  int            answer_cycles [ALIGNED_ROUNDS][ALIGNED_PAGES][LANES];
  int            line_reads    [ALIGNED_ROUNDS][LANES];
  int            read_waits    [ALIGNED_ROUNDS][LANES][READS_KEPT];
  int            read_longest  [ALIGNED_ROUNDS][LANES];
  int            head_peak     [ALIGNED_ROUNDS][LANES];

  // OPEN answers in request order, waits of line 0 reads, head-queue fill
  always @(posedge clk_core) begin
    if (aligned_watch) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_probe_t probe;
        probe = lane_probe[lane];
        if (probe.rsp_valid) begin
          if (request_count[lane] == 0) begin
            fail($sformatf("lane %0d: page response with no request outstanding", lane));
          end else begin
            page_request_t request;
            request              = page_requests[lane][request_first[lane]];
            request_first[lane]  = (request_first[lane] + 1) % REQUEST_SLOTS;
            request_count[lane] -= 1;
            if (request.op == PG_OPEN) begin
              int taken;
              int round;
              int page;
              taken = int'(core_time - request.sent);
              round = request.process_id;
              page  = request.page;
              if (taken > open_longest) begin
                open_longest = taken;
              end
              if (request.combine && round < ALIGNED_ROUNDS && page < ALIGNED_PAGES
                  && answers[round][page] < LANES) begin
                answer_lane[round][page][answers[round][page]]   = lane;
                answer_cycles[round][page][answers[round][page]] = taken;
                answers[round][page]++;
              end
            end
          end
        end
        if (probe.req_valid && probe.req_ready) begin
          if (request_count[lane] == REQUEST_SLOTS) begin
            fail($sformatf("lane %0d: more than %0d page requests outstanding", lane, REQUEST_SLOTS));
          end else begin
            page_requests[lane][(request_first[lane] + request_count[lane]) % REQUEST_SLOTS] =
                '{pg_op_t'(probe.req_op), int'(probe.req_process), int'(probe.req_page), probe.req_combine, core_time};
            request_count[lane] += 1;
          end
        end
        if (aligned_now >= 0) begin
          if (int'(probe.head_count) > head_peak[aligned_now][lane]) begin
            head_peak[aligned_now][lane] = int'(probe.head_count);
          end
          if (probe.rd_held && probe.rd_line == 0) begin
            if (probe.rd_grant) begin
              if (line_reads[aligned_now][lane] < READS_KEPT) begin
                read_waits[aligned_now][lane][line_reads[aligned_now][lane]] = read_waiting[lane];
              end
              if (read_waiting[lane] > read_longest[aligned_now][lane]) begin
                read_longest[aligned_now][lane] = read_waiting[lane];
              end
              line_reads[aligned_now][lane]++;
              read_waiting[lane] = 0;
            end else begin
              read_waiting[lane]++;
            end
          end
        end
      end
    end
  end

  task automatic clear_lane_probes();
    open_longest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      request_first[lane] = 0;
      request_count[lane] = 0;
      read_waiting[lane]  = 0;
    end
    for (int round = 0; round < ALIGNED_ROUNDS; round++) begin
      for (int page = 0; page < ALIGNED_PAGES; page++) begin
        answers[round][page] = 0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        line_reads[round][lane]   = 0;
        read_longest[round][lane] = 0;
        head_peak[round][lane]    = 0;
      end
    end
  endtask

  task automatic print_lane_probes(int round);
    for (int page = 0; page < ALIGNED_PAGES; page++) begin
      string order;
      order = "";
      for (int i = 0; i < answers[round][page]; i++) begin
        order = {order, $sformatf(" %0d:%0d", answer_lane[round][page][i], answer_cycles[round][page][i])};
      end
      note($sformatf("  page %0d OPENs answered, lane:cycles in order:%s", page, order));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      string waits;
      waits = "";
      for (int i = 0; i < line_reads[round][lane] && i < READS_KEPT; i++) begin
        waits = {waits, $sformatf(" %0d", read_waits[round][lane][i])};
      end
      note($sformatf("  lane %0d: llr_ready low %0d, line 0 reads waited%s (longest %0d), head queue up to %0d",
                     lane, low_cycles[round][lane], waits, read_longest[round][lane], head_peak[round][lane]));
    end
  endtask
`endif

  // Block b is process b, so retransmission k is process k.
  task automatic aligned_feed();
    for (int round = 0; round < ALIGNED_ROUNDS; round++) begin
      int waited;
      bit drained;
      waited = 0;
      do begin
        @(negedge clk_dem);
        waited++;
        drained = 1;
        for (int lane = 0; lane < LANES; lane++) begin
          drained &= boards[lane].to_send.size() <= 1;
        end
      end while (!drained && waited < 20000);
      if (!drained) begin
        fail($sformatf("round %0d: the lanes never drained", round));
        return;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        transmit(lane, round + ALIGNED_HOLD, 0, ALIGNED_LENGTH);
        transmit(lane, round, 1, ALIGNED_LENGTH);
      end
    end
  endtask

  // Prefetch grants ahead of each retransmission, releases after it
  task automatic aligned_grants();
    int base [LANES];
    int fetched [LANES];
    int released [LANES];
    int waited;
    bit done;
    for (int lane = 0; lane < LANES; lane++) begin
      base[lane]     = boards[lane].transmissions;
      fetched[lane]  = 0;
      released[lane] = 0;
    end
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
      done = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        longint start;
        start = longint'(ALIGNED_HOLD + 2 * fetched[lane] + 1) * ALIGNED_LENGTH;
        if (fetched[lane] <= ALIGNED_ROUNDS
            && boards[lane].words_in >= start - 2 * ALIGNED_LENGTH - ALIGNED_AHEAD + ALIGNED_STEP * lane) begin
          longint lead;
          lead = longint'(real'(start - boards[lane].words_in) * core_per_word);
          if (lead < LEAD_CYCLES) begin
            fail($sformatf("lane %0d: prefetch grant %0d cycles ahead, under the DDR bound's lead", lane, lead));
          end
          grant(lane, fetched[lane], GRANT_PREFETCH, ALIGNED_PAGES, deadline_in(lead));
          fetched[lane]++;
        end
        if (released[lane] < ALIGNED_ROUNDS
            && boards[lane].transmissions >= base[lane] + ALIGNED_HOLD + 2 * released[lane] + 2) begin
          grant(lane, released[lane], GRANT_RELEASE, 4, deadline_in(0));
          released[lane]++;
        end
        done &= fetched[lane] > ALIGNED_ROUNDS && released[lane] == ALIGNED_ROUNDS;
      end
    end while (!done && waited < 40000);
    if (!done) begin
      fail("grants of the aligned rounds not all sent");
    end
  endtask

  task automatic run_aligned_retx();
    int     value;
    int     fewest_frames;
    int     written;
    int     low_sum;
    bit     fed;
    longint polled_until;

    setup(ALIGNED_WATER);
    ddr_read_latency  = 200;
    ddr_write_latency = 60;
    aligned_now  = -1;
    window_round = -1;
    dem_edges    = 0;
    for (int round = 0; round < ALIGNED_ROUNDS; round++) begin
      for (int page = 0; page < ALIGNED_PAGES; page++) begin
        spills_open[round][page]  = -1;
        fetches_open[round][page] = -1;
        for (int lane = 0; lane < LANES; lane++) begin
          offered_edge[round][page][lane] = 0;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        low_cycles[round][lane] = 0;
      end
    end
`ifdef LANE_PROBES
    clear_lane_probes();
`endif
    for (int lane = 0; lane < LANES; lane++) begin
      boards[lane].stall_watch = 1;
    end
    aligned_watch = 1;

    // first transmissions, then the rounds
    for (int lane = 0; lane < LANES; lane++) begin
      for (int block = 0; block < ALIGNED_HOLD; block++) begin
        transmit(lane, block, 0, ALIGNED_LENGTH);
      end
    end
    fewest_frames = FRAMES;
    fed           = 0;
    polled_until  = core_time + 40000;
    fork
      begin
        aligned_feed();
        fed = 1;
      end
      aligned_grants();
      while (!(fed && lanes_idle()) && core_time < polled_until) begin
        int frames;
        free_frames(frames);
        if (frames < fewest_frames) begin
          fewest_frames = frames;
        end
      end
    join
    wait_idle(10000, "aligned_retx");
    aligned_watch = 0;

    // each aligned start
    for (int round = 0; round < ALIGNED_ROUNDS; round++) begin
      string spread;
      string in_flight;
      spread    = "";
      in_flight = "";
      for (int page = 0; page < ALIGNED_PAGES; page++) begin
        longint first;
        longint last;
        first = offered_edge[round][page][0];
        last  = first;
        for (int lane = 1; lane < LANES; lane++) begin
          first = (offered_edge[round][page][lane] < first) ? offered_edge[round][page][lane] : first;
          last  = (offered_edge[round][page][lane] > last) ? offered_edge[round][page][lane] : last;
        end
        spread    = {spread, $sformatf(" %0d", last - first)};
        in_flight = {in_flight, $sformatf(" %0d/%0d", spills_open[round][page], fetches_open[round][page])};
        if (page == 0 && (first == 0 || last != first)) begin
          fail($sformatf("aligned start %0d: first words offered from edge %0d to %0d", round, first, last));
        end
        if (spills_open[round][page] <= 0 || fetches_open[round][page] <= 0) begin
          fail($sformatf("aligned start %0d page %0d: %0d spills and %0d prefetch bursts in flight", round, page,
                         spills_open[round][page], fetches_open[round][page]));
        end
      end
      note($sformatf("aligned start %0d at clk_dem edge %0d: pages 0 to 2 spread over edges%s, spill/prefetch bursts%s",
                     round, offered_edge[round][0][0], spread, in_flight));
`ifdef LANE_PROBES
      print_lane_probes(round);
`else
      for (int lane = 0; lane < LANES; lane++) begin
        note($sformatf("  lane %0d: llr_ready low %0d", lane, low_cycles[round][lane]));
      end
`endif
    end

    low_sum = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      boards[lane].stall_watch = 0;
      low_sum += boards[lane].stall_cycles;
      note($sformatf("lane %0d: llr_ready low for %0d cycles", lane, boards[lane].stall_cycles));
      if (boards[lane].stall_cycles > 0) begin
        fail($sformatf("lane %0d: llr_ready low for %0d cycles around the aligned starts", lane,
                       boards[lane].stall_cycles));
      end
    end
    // Behind another test the figure takes that test's name, so that every
    // start state has a figure of its own.
    if (earlier_test == "") begin
      $display("FIGURE aligned_llr_low_cycles %0d", low_sum);
    end else begin
      $display("FIGURE aligned_llr_low_cycles_after_%s %0d", earlier_test, low_sum);
    end
`ifdef LANE_PROBES
    $display("FIGURE aligned_open_answer_cycles %0d", open_longest);
`else
    note("OPEN answers not measured: built without LANE_PROBES");
`endif

    // inside the DDR bound
    report_counters();
    counter(REG_LATE_PAGES, value);
    if (value != 0) begin
      fail($sformatf("LATE_PAGES %0d inside the DDR bound", value));
    end
    written = LANES * (ALIGNED_HOLD + 2 * ALIGNED_ROUNDS) * ALIGNED_PAGES;
    counter(REG_SPILLS, value);
    note($sformatf("%0d of %0d written pages spilled, FREE_FRAMES at least %0d", value, written, fewest_frames));
    if (value * 100 > written * 81 || fewest_frames <= RESERVED_FRAMES) begin
      fail("traffic beyond the DDR bound");
    end
    release_all_and_check();
  endtask

  // --------------------------------------------------------------------------
  // retry_sweep: the sweep frees frames while every lane retries its OPEN
  // --------------------------------------------------------------------------
  // With spills off, 120 of the 128 frames are filled with closed pages that
  // no grant holds, 15 a lane. Each lane then starts a 700-word first
  // transmission at the peak. Page 0 takes one of the last eight frames, and
  // page 1's OPEN waits for a frame and is retried with the CLOSE behind it.
  // Once the eight lanes have retried for 3,000 cycles, spills are enabled,
  // and only the sweep can free a frame. The bound is two passes of the
  // sweep over the 512 descriptors at one step in eight cycles, since a
  // retry pauses seven, plus 16 spills on the write channel (680 cycles)
  // and the 444 words left on each lane at the peak (480 cycles).
  localparam int SWEEP_FILL_PAGES = 15;
  localparam int SWEEP_LENGTH     = 700;
  localparam int SWEEP_WAIT       = 3000;
  localparam int SWEEP_BOUND      = 2 * DESCRIPTORS * 8 + 680 + 480;

  // Up to four pages on each process of a lane until PAGES are written.
  task automatic fill_closed_pages(int pages);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int process_id = 0; 4 * process_id < pages; process_id++) begin
        int length;
        length = pages - 4 * process_id >= 4 ? 4 * WORDS_PER_PAGE : (pages - 4 * process_id) * WORDS_PER_PAGE;
        transmit(lane, process_id, 0, length);
      end
    end
  endtask

  // Polls FREE_FRAMES until the lanes are idle or LIMIT cycles have passed,
  // and gives the cycles taken.
  task automatic drain_with_frames(int limit_cycles, output int peak_frames, output int taken);
    longint start;
    start       = core_time;
    peak_frames = 0;
    while (!lanes_idle() && core_time < start + limit_cycles) begin
      int frames;
      free_frames(frames);
      if (frames > peak_frames) begin
        peak_frames = frames;
      end
    end
    taken = int'(core_time - start);
  endtask

  task automatic run_retry_sweep();
    int errors_before;
    int frames;
    int spills;
    int peak_frames;
    int taken;

    setup(48);
    set_spill_enable(0);
    errors_before = errors;

    // closed pages in 120 frames
    fill_closed_pages(SWEEP_FILL_PAGES);
    wait_idle(20000, "retry_sweep fill");
    expect_free_frames(FRAMES - LANES * SWEEP_FILL_PAGES, "retry_sweep fill");

    // eight lanes wait for page 1's frame
    for (int lane = 0; lane < LANES; lane++) begin
      transmit(lane, SWEEP_FILL_PAGES / 4 + 1, 0, SWEEP_LENGTH);
    end
    cycles(SWEEP_WAIT);
    expect_free_frames(0, "retry_sweep before spills");
    for (int lane = 0; lane < LANES; lane++) begin
      if (boards[lane].to_send.size() == 0) begin
        fail($sformatf("lane %0d: every word admitted with no frame free", lane));
      end
    end
    counter(REG_SPILLS, spills);
    if (spills != 0) begin
      fail($sformatf("SPILLS %0d with CTRL.SPILL_EN 0", spills));
    end

    // spills on
    set_spill_enable(1);
    drain_with_frames(SWEEP_BOUND, peak_frames, taken);
    for (int poll = 0; poll < 100 && peak_frames == 0 && lanes_idle(); poll++) begin
      free_frames(frames);
      peak_frames = frames;
    end
    counter(REG_SPILLS, spills);
    $display("FIGURE retry_sweep_spills %0d", spills);
    $display("FIGURE retry_sweep_drain_cycles %0d", taken);
    note($sformatf("spills on: %0d spills, FREE_FRAMES up to %0d, lanes idle after %0d cycles (bound %0d)",
                   spills, peak_frames, taken, SWEEP_BOUND));
    if (spills < 2 * LANES) begin
      fail($sformatf("%0d spills in %0d cycles, the lanes need %0d frames", spills, taken, 2 * LANES));
    end
    if (peak_frames == 0) begin
      fail($sformatf("FREE_FRAMES stays 0 for %0d cycles with spills on", taken));
    end
    wait_idle(0, "retry_sweep");
    if (errors != errors_before) begin
      return;
    end
    report_counters();
    release_all_and_check();
  endtask

  // --------------------------------------------------------------------------
  // retry_flood: twelve new blocks a lane against 128 frames
  // --------------------------------------------------------------------------
  // Every register keeps its reset value apart from the codebooks and the
  // lane enables. Each lane sends twelve 1,024-word first transmissions back
  // to back at the peak, 384 pages for 128 frames, so the lanes retry OPENs
  // for frames and slow to the rate at which spills free them. The DDR read
  // data follows its address within 75 ns, and the write response follows
  // the last beat within 13 ns. At least 384 - 128 pages must spill, at 40 ns
  // each on the write channel (11,000 cycles), against 13,300 cycles of
  // words at the peak. The bound adds the spill time of every page (16,320
  // cycles) and one sweep pass at one step in eight cycles (4,096) to the
  // peak.
  localparam int FLOOD_BLOCKS = 12;
  localparam int FLOOD_BOUND  = 13300 + 16320 + 4096;

  task automatic run_retry_flood();
    int errors_before;
    int spills;
    int peak_frames;
    int taken;

    wait_init();
    reg_expect(REG_ID, ID_VALUE, "ID");
    expect_reset_values();
    ddr_base = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      write_codebook(lane, 0);
      enable_lane(lane, 0);
    end
    ddr_draws         = new(seed, 210);
    ddr_read_latency  = 0;
    ddr_read_spread   = 60;
    ddr_write_latency = 0;
    ddr_write_spread  = 10;
    errors_before     = errors;

    for (int lane = 0; lane < LANES; lane++) begin
      for (int block = 0; block < FLOOD_BLOCKS; block++) begin
        transmit(lane, block, 0, 4 * WORDS_PER_PAGE);
      end
    end
    drain_with_frames(FLOOD_BOUND, peak_frames, taken);
    counter(REG_SPILLS, spills);
    $display("FIGURE retry_flood_spills %0d", spills);
    $display("FIGURE retry_flood_cycles %0d", taken);
    note($sformatf("%0d spills, lanes idle after %0d cycles (bound %0d)", spills, taken, FLOOD_BOUND));
    wait_idle(0, "retry_flood");
    if (errors != errors_before) begin
      return;
    end
    report_counters();
    release_all_and_check();
  endtask

  // --------------------------------------------------------------------------
  // aligned_late: aligned starts with spills and slow DDR behind them
  // --------------------------------------------------------------------------
  // After three four-page first transmissions on every lane, start s sends a
  // 512-word first transmission of process 3 + s and directly behind it a
  // 1,024-word retransmission of process s, queued on all eight lanes in one
  // clk_dem cycle. SPILL_LOW_WATER is 80, so spills run, the DDR read latency
  // is drawn from 50 to 250 ns and the write response latency up to 75 ns.
  // The retransmitted process is granted 2,000 cycles ahead of its first
  // word, so no page is late, and released once it is decoded, which keeps
  // the traffic inside the DDR bound. In every start, llr_ready may be low
  // while page 0 of the retransmission is offered for at most 2 cycles, and
  // on one lane.
  localparam int LATE_STARTS    = 8;
  localparam int LATE_HOLD      = 3;
  localparam int LATE_FIRST     = 512;
  localparam int LATE_RETX      = 1024;
  localparam int LATE_LEAD      = 2000;
  localparam int LATE_LOW_BOUND = 2;

  bit     late_watch;
  longint late_edges;
  longint late_offered  [LATE_STARTS][LANES];
  int     late_start    [LANES];
  bit     late_in_page0 [LANES];
  int     late_low      [LATE_STARTS][LANES];

  // Cycles in which page 0 of a retransmission is offered and refused
  always @(posedge clk_dem) begin
    if (late_watch) begin
      late_edges++;
      for (int lane = 0; lane < LANES; lane++) begin
        bit page0;
        page0 = llr_valid[lane] && llr_combine(llr_data[lane]) && llr_page(llr_data[lane]) == 0;
        if (page0 && !late_in_page0[lane]) begin
          late_start[lane]++;
          if (late_start[lane] < LATE_STARTS) begin
            late_offered[late_start[lane]][lane] = late_edges;
          end
        end
        late_in_page0[lane] = page0;
        if (page0 && !llr_ready[lane] && late_start[lane] >= 0 && late_start[lane] < LATE_STARTS) begin
          late_low[late_start[lane]][lane]++;
        end
      end
    end
  end

  // Each start is queued once every lane has at most one word left.
  task automatic late_feed();
    for (int start = 0; start < LATE_STARTS; start++) begin
      int waited;
      bit drained;
      waited = 0;
      do begin
        @(negedge clk_dem);
        waited++;
        drained = 1;
        for (int lane = 0; lane < LANES; lane++) begin
          drained &= boards[lane].to_send.size() <= 1;
        end
      end while (!drained && waited < 20000);
      if (!drained) begin
        fail($sformatf("start %0d: the lanes never drained", start));
        return;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        transmit(lane, LATE_HOLD + start, 0, LATE_FIRST);
        transmit(lane, start, 1, LATE_RETX);
      end
    end
  endtask

  // Retransmission s starts at word 3 x 1,024 + 1,536 s + 512 of its lane.
  task automatic late_grants();
    int base [LANES];
    int granted [LANES];
    int released [LANES];
    int waited;
    bit done;
    for (int lane = 0; lane < LANES; lane++) begin
      base[lane]     = boards[lane].transmissions;
      granted[lane]  = 0;
      released[lane] = 0;
    end
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
      done = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        longint start;
        start = longint'(LATE_HOLD) * LATE_RETX + longint'(granted[lane]) * (LATE_FIRST + LATE_RETX) + LATE_FIRST;
        if (granted[lane] < LATE_STARTS
            && real'(start - boards[lane].words_in) * core_per_word <= real'(LATE_LEAD)) begin
          grant(lane, granted[lane], GRANT_PREFETCH, 4,
                deadline_in(longint'(real'(start - boards[lane].words_in) * core_per_word)));
          granted[lane]++;
        end
        if (released[lane] < LATE_STARTS
            && boards[lane].transmissions >= base[lane] + LATE_HOLD + 2 * released[lane] + 2) begin
          grant(lane, released[lane], GRANT_RELEASE, 4, deadline_in(0));
          released[lane]++;
        end
        done &= granted[lane] == LATE_STARTS && released[lane] == LATE_STARTS;
      end
    end while (!done && waited < 60000);
    if (!done) begin
      fail("grants of the aligned starts not all sent");
    end
  endtask

  task automatic run_aligned_late();
    int errors_before;
    int worst;
    int value;
    int spills;
    int fetches;

    setup(80);
    ddr_draws         = new(seed, 220);
    ddr_read_latency  = 40;
    ddr_read_spread   = 160;
    ddr_write_latency = 0;
    ddr_write_spread  = 60;
    errors_before     = errors;
    late_edges = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      late_start[lane]    = -1;
      late_in_page0[lane] = 0;
      for (int start = 0; start < LATE_STARTS; start++) begin
        late_low[start][lane]     = 0;
        late_offered[start][lane] = 0;
      end
    end
    late_watch = 1;

    for (int lane = 0; lane < LANES; lane++) begin
      for (int block = 0; block < LATE_HOLD; block++) begin
        transmit(lane, block, 0, LATE_RETX);
      end
    end
    fork
      late_feed();
      late_grants();
    join
    wait_idle(10000, "aligned_late");
    late_watch = 0;

    // each start
    worst = 0;
    for (int start = 0; start < LATE_STARTS; start++) begin
      string lows;
      int    lanes_low;
      lows      = "";
      lanes_low = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        lows = {lows, $sformatf(" %0d", late_low[start][lane])};
        lanes_low += late_low[start][lane] > 0;
        if (late_low[start][lane] > worst) begin
          worst = late_low[start][lane];
        end
        if (late_low[start][lane] > LATE_LOW_BOUND) begin
          fail($sformatf("start %0d lane %0d: llr_ready low %0d cycles on page 0, at most %0d", start, lane,
                         late_low[start][lane], LATE_LOW_BOUND));
        end
      end
      note($sformatf("start %0d at clk_dem edge %0d: llr_ready low on page 0, lanes 0 to 7:%s", start,
                     late_offered[start][0], lows));
      for (int lane = 1; lane < LANES; lane++) begin
        if (late_offered[start][lane] != late_offered[start][0]) begin
          fail($sformatf("start %0d: lane %0d offers page 0 at edge %0d, lane 0 at %0d", start, lane,
                         late_offered[start][lane], late_offered[start][0]));
        end
      end
      if (lanes_low > 1) begin
        fail($sformatf("start %0d: llr_ready low on %0d lanes, at most one", start, lanes_low));
      end
    end
    $display("FIGURE aligned_late_llr_low_cycles %0d", worst);

    counter(REG_SPILLS, spills);
    counter(REG_PREFETCHES, fetches);
    counter(REG_LATE_PAGES, value);
    note($sformatf("LATE_PAGES %0d SPILLS %0d PREFETCHES %0d", value, spills, fetches));
    if (value != 0) begin
      fail($sformatf("LATE_PAGES %0d with every grant %0d cycles ahead", value, LATE_LEAD));
    end
    if (errors != errors_before) begin
      return;
    end
    report_counters();
    release_all_and_check();
  endtask

  // --------------------------------------------------------------------------
  // reset_dem_idle: rst_dem_n between a transmission and a retransmission
  // --------------------------------------------------------------------------
  // Every lane sends a short first transmission of process q followed at once
  // by a retransmission of process p, lane L one clk_dem cycle behind lane
  // L - 1, and rst_dem_n cuts the lanes at points around p's first word. A
  // lane on which q's last word was decoded and no word of p was is idle at
  // the reset, so it owes no abort word and only reports p's page 0 LOST if
  // its OPEN went ahead. The decoder words alone tell the lanes apart.
  localparam int IDLE_ROUNDS      = 7;
  localparam int IDLE_STORED      = 64;
  localparam int IDLE_RETRANSMIT  = 64;
  localparam int IDLE_AFTER       = 16;
  localparam int IDLE_AFTER_ID    = 14;
  localparam int IDLE_CUTS_WANTED = 6;

  bit  idle_watch;
  int  idle_p;
  int  idle_q;
  int  idle_q_words  [LANES];
  bit  idle_q_done   [LANES];
  int  idle_p_words  [LANES];
  int  idle_aborts   [LANES];
  int  idle_abort_id [LANES];

  // decoder words of q and p while a round is armed
  always @(posedge clk_core) begin
    if (idle_watch) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (dec_valid[lane] === 1'b1 && dec_ready[lane] && rst_core_n) begin
          int process_id;
          process_id = int'(dec_data[lane][69:66]);
          if (dec_data[lane][70]) begin
            idle_aborts[lane]++;
            idle_abort_id[lane] = process_id;
          end else if (process_id == idle_q) begin
            idle_q_words[lane]++;
            idle_q_done[lane] |= dec_data[lane][71];
          end else if (process_id == idle_p) begin
            idle_p_words[lane]++;
          end
        end
      end
    end
  end

  task automatic run_reset_dem_idle();
    int     active_rounds [LANES];
    int     lost_base;
    int     lost_now;
    int     value;
    int     cuts;
    longint p_first [LANES];
    real    offset;

    // every lane on the all-zero codebook that the reset leaves
    wait_init();
    reg_write(REG_DDR_BASE_LO, DDR_BASE[31:0]);
    reg_write(REG_DDR_BASE_HI, {24'd0, DDR_BASE[39:32]});
    for (int lane = 0; lane < LANES; lane++) begin
      enable_lane(lane, 0);
      active_rounds[lane] = 0;
    end
    cuts = 0;
    for (int round = 0; round < IDLE_ROUNDS; round++) begin
      int q_length;
      int lost_sum;
      int idle_lanes;
      int active_lanes;
      idle_p   = 2 * round;
      idle_q   = 2 * round + 1;
      q_length = 3 + 6 * round;
      offset   = 4.0 + 2.3 * real'(round);

      // p stored in pages 0 and 1 of every lane
      for (int lane = 0; lane < LANES; lane++) begin
        transmit(lane, idle_p, 0, IDLE_STORED);
      end
      wait_idle(5000, $sformatf("reset_dem_idle round %0d, first transmission of p", round));
      for (int lane = 0; lane < LANES; lane++) begin
        idle_q_words[lane] = 0;
        idle_q_done[lane]  = 0;
        idle_p_words[lane] = 0;
        idle_aborts[lane]  = 0;
      end
      counter(REG_LOST_PAGES, lost_base);
      idle_watch = 1;

      // q then p, each lane one clk_dem cycle behind the one before
      for (int lane = 0; lane < LANES; lane++) begin
        @(posedge clk_dem);
        p_first[lane] = boards[lane].words_in + boards[lane].to_send.size() + q_length;
        transmit(lane, idle_q, 0, q_length);
        transmit(lane, idle_p, 1, IDLE_RETRANSMIT);
      end

      // rst_dem_n two clk_dem cycles long, OFFSET after lane 0 took p's first word
      while (boards[0].words_in <= p_first[0]) begin
        @(posedge clk_dem);
      end
      #(offset);
      rst_dem_n = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        boards[lane].reset_begin(2);
        boards[lane].to_send.delete();
        transmit(lane, IDLE_AFTER_ID, 0, IDLE_AFTER);
      end
      #(2 * dem_period);
      rst_dem_n = 1'b1;
      wait_idle(5000, $sformatf("reset_dem_idle round %0d, after rst_dem_n", round));
      cycles(100);
      idle_watch = 0;

      // p, the transmission after the reset and q, if a word of it was
      // admitted, each hold a page, less those reported LOST
      lost_sum     = 0;
      idle_lanes   = 0;
      active_lanes = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        int    stored;
        int    lost;
        bit    active;
        bit    p_active;
        string where;
        counter(REG_BANK_PAGES + 16'(4 * lane), stored);
        lost      = (idle_q_words[lane] > 0 ? 3 : 2) - (stored & 'h7F);
        lost_sum += lost;
        p_active  = idle_q_done[lane] && idle_p_words[lane] > 0;
        active    = p_active || (idle_q_words[lane] > 0 && !idle_q_done[lane]);
        where     = $sformatf("reset_dem_idle round %0d lane %0d (%0d words of q, last word %s, %0d of p)",
                              round, lane, idle_q_words[lane], idle_q_done[lane] ? "decoded" : "not decoded",
                              idle_p_words[lane]);
        if (active) begin
          active_lanes++;
          active_rounds[lane]++;
          if (idle_aborts[lane] != 1) begin
            fail($sformatf("%s: %0d abort words, expected 1", where, idle_aborts[lane]));
          end else if (idle_abort_id[lane] != (p_active ? idle_p : idle_q)) begin
            fail($sformatf("%s: abort word of process %0d", where, idle_abort_id[lane]));
          end
        end else begin
          // no transmission active: no abort word, p's page 0 LOST at most
          idle_lanes++;
          if (idle_aborts[lane] != 0) begin
            fail($sformatf("%s: abort word of process %0d with no transmission active", where,
                           idle_abort_id[lane]));
          end
          if (lost > 1) begin
            fail($sformatf("%s: %0d pages lost, expected p's page 0 at most", where, lost));
          end
          if (idle_q_done[lane] && lost == 1) begin
            cuts++;
          end
        end
      end
      counter(REG_LOST_PAGES, lost_now);
      if (lost_now - lost_base != lost_sum) begin
        fail($sformatf("reset_dem_idle round %0d: LOST_PAGES rose by %0d, %0d pages left the lanes", round,
                       lost_now - lost_base, lost_sum));
      end
      note($sformatf("reset_dem_idle round %0d: rst_dem_n %.1f ns after lane 0 took p's first word, %0d lanes idle, %0d active, %0d pages lost",
                     round, offset, idle_lanes, active_lanes, lost_sum));

      // every page of the round released
      for (int lane = 0; lane < LANES; lane++) begin
        grant(lane, idle_p, GRANT_RELEASE, 4, deadline_in(0));
        grant(lane, idle_q, GRANT_RELEASE, 4, deadline_in(0));
      end
      wait_grants();
      cycles(100);
    end

    // ABORTS counts the resets that found a transmission active
    for (int lane = 0; lane < LANES; lane++) begin
      counter(lane_reg(lane, LANE_ABORTS), value);
      if (value != active_rounds[lane]) begin
        fail($sformatf("reset_dem_idle lane %0d: ABORTS %0d, %0d resets found a transmission active", lane, value,
                       active_rounds[lane]));
      end
    end

    // The case needs idle lanes whose page 0 of p was opened ahead.
    note($sformatf("reset_dem_idle: %0d idle lanes reported p's page 0 LOST", cuts));
    if (cuts < IDLE_CUTS_WANTED) begin
      fail($sformatf("reset_dem_idle: only %0d resets between q's last word and p's first, expected %0d",
                     cuts, IDLE_CUTS_WANTED));
    end
    release_all_and_check();
  endtask

  // --------------------------------------------------------------------------
  // reg_reset_read: register reads cut by rst_core_n in their data phase
  // --------------------------------------------------------------------------
  // rst_core_n asserts 0 to 21 ns into the data phase of a read, in steps of
  // 1 ns, and is held 3 to 20 clk_core cycles. The read must be answered once,
  // with a value current in some cycle of the access, and only an answer given
  // before the reset may complete while the reset is asserted. Each
  // read follows the last reset at once, so most STATUS reads fall in the
  // descriptor clear.
  localparam int CUT_STEPS = 22;

  typedef enum int {CUT_ID, CUT_LOW_WATER, CUT_UNMAPPED, CUT_STATUS} cut_target_t;

  bit  cut_watch;
  bit  cut_data_phase;
  int  cut_early;
  real cut_reset_ns;

  // An answer that the clk_core side gave before the reset passes the
  // acknowledge's two synchronizer stages and the ready register of the data
  // phase, so it may complete up to four clk_fab edges after the reset
  // asserts, and an ERROR, whose response takes two cycles, up to five
  // (interface 13.3). Any later completion in reset is wrong.
  localparam int CUT_ANSWERED_EDGES = 5;

  // An AHB transfer completes where hreadyout is sampled high in its data phase.
  always @(posedge clk_fab) begin
    if (cut_watch) begin
      if (cut_data_phase && ahb_hreadyout && !rst_core_n
          && $realtime - cut_reset_ns > CUT_ANSWERED_EDGES * fab_period) begin
        cut_early++;
      end
      if (ahb_hreadyout) begin
        cut_data_phase = ahb_hsel && ahb_htrans[1];
      end
    end
  end

  task automatic cut_read(cut_target_t target, int step);
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] written;
    int          status;
    int          hold;
    int          early;
    real         offset;
    string       what;

    written = 32'd48;
    case (target)
      CUT_ID:        address = REG_ID;
      CUT_LOW_WATER: begin
        address = REG_LOW_WATER;
        written = 32'($urandom_range(119, 60));
        reg_write(REG_LOW_WATER, written);
      end
      CUT_UNMAPPED:  address = 16'h0038;
      default:       address = REG_STATUS;
    endcase
    hold   = $urandom_range(20, 3);
    offset = real'(step) + 0.05;
    what   = $sformatf("read of %h cut %.2f ns into its data phase for %0d cycles", address, offset, hold);
    early  = cut_early;
    fork
      u_ahb.access(0, address, '0, data, status);
      begin
        @(posedge clk_fab iff (ahb_hsel && ahb_htrans[1] && ahb_hreadyout));
        #(offset);
        rst_core_n    = 1'b0;
        cut_reset_ns  = $realtime;
        core_in_reset = 1;
        model_core_reset();
        cycles(hold);
        leave_core_reset();
      end
    join

    if (cut_early != early) begin
      fail($sformatf("%s: completed while rst_core_n was asserted, later than an answer given before it", what));
    end
    case (target)
      CUT_ID: begin
        if (status != 0 || data !== ID_VALUE) begin
          fail($sformatf("%s: %h, status %0d, expected %h OKAY", what, data, status, ID_VALUE));
        end
      end
      CUT_LOW_WATER: begin
        if (status != 0 || (data !== written && data !== 32'd48)) begin
          fail($sformatf("%s: %h, status %0d, expected %h or %h OKAY", what, data, status, written, 32'd48));
        end
      end
      CUT_UNMAPPED: begin
        if (status != 1) begin
          fail($sformatf("%s: %h, status %0d, expected ERROR", what, data, status));
        end
      end
      default: begin
        // INIT_BUSY is set from the reset to the end of the descriptor clear
        if (status != 0 || (!data[0] && data !== {16'd0, 8'(FRAMES), 8'd0})) begin
          fail($sformatf("%s: %h, status %0d, expected INIT_BUSY 1 or %h", what, data, status,
                         {16'd0, 8'(FRAMES), 8'd0}));
        end
      end
    endcase

    // a second answer would be taken for this read
    reg_expect(REG_CTRL, 32'h1, $sformatf("CTRL after the %s", what));
  endtask

  task automatic run_reg_reset_read();
    wait_init();
    cut_early      = 0;
    cut_data_phase = 0;
    cut_watch      = 1;
    for (int step = 0; step < CUT_STEPS; step++) begin
      cut_read(CUT_ID, step);
      cut_read(CUT_LOW_WATER, step);
      cut_read(CUT_UNMAPPED, step);
      cut_read(CUT_STATUS, step);
    end
    cut_watch = 0;
    wait_init();
    check_descriptor_clear();
    reg_expect(REG_LOW_WATER, 32'd48, "SPILL_LOW_WATER after the last reset");
    note($sformatf("reg_reset_read: %0d reads cut by rst_core_n", 4 * CUT_STEPS));
  endtask

  // +then takes one test name or several separated by commas
  string then_tests;

  initial begin
    real watchdog_ns;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    make_boards();
    core_per_word = dem_period / core_period;
    $display("harq_top_tb: test %s seed %0d", test_name, seed);

    // power-up reset
    #(20.0);
    rst_fab_n  = 1'b1;
    rst_axi_n  = 1'b1;
    rst_dem_n  = 1'b1;
    rst_core_n = 1'b1;
    core_in_reset = 0;

    run_test();

    // more tests in the same run, each from a reset of every domain
    if ($value$plusargs("then=%s", then_tests)) begin
      then_tests = {then_tests, ","};
      while (then_tests.len() > 1) begin
        int comma;
        comma = 0;
        while (then_tests[comma] != ",") begin
          comma++;
        end
        earlier_test = test_name;
        test_name    = then_tests.substr(0, comma - 1);
        then_tests   = then_tests.substr(comma + 1, then_tests.len() - 1);
        restart();
        $display("harq_top_tb: then test %s", test_name);
        run_test();
      end
    end
    finish_run();
  end

  // Every domain is reset together and the bench's agents and scoreboard
  // return to their power-up state, so that a second test can follow.
  task automatic restart();
    @(negedge clk_core);
    rst_core_n    = 1'b0;
    rst_dem_n     = 1'b0;
    rst_axi_n     = 1'b0;
    rst_fab_n     = 1'b0;
    core_in_reset = 1;
    model_core_reset();
    make_boards();
    grant_queue.delete();

    // DDR model
    ddr_read_latency   = 80;
    ddr_write_latency  = 40;
    ddr_read_limit     = 8;
    ddr_write_limit    = 8;
    ddr_ready_gaps     = 0;
    ddr_inject_b       = 0;
    ddr_inject_r       = 0;
    ddr_hold_b         = 0;
    ddr_hold_r         = 0;
    ddr_zero_strobe_ok = 0;
    ddr_read_spread    = 0;
    ddr_write_spread   = 0;
    ddr_b_error_pages.delete();
    ddr_aw_order.delete();
    for (int i = 0; i < DESCRIPTORS; i++) begin
      ddr_aw_count[i]     = 0;
      ddr_b_count[i]      = 0;
      ddr_ar_count[i]     = 0;
      ddr_r_count[i]      = 0;
      ddr_r_done[i]       = 0;
      u_ddr.page_valid[i] = 0;
    end

    // bench state
    for (int lane = 0; lane < LANES; lane++) begin
      words_out_base[lane] = 0;
    end
    axi_errors_base = 0;
    race_stress     = 0;
    grant_watch     = 0;
    aligned_watch   = 0;
    foreach (race_hits[i]) begin
      race_hits[i] = 0;
    end

    #(20.0);
    rst_fab_n     = 1'b1;
    rst_axi_n     = 1'b1;
    rst_dem_n     = 1'b1;
    rst_core_n    = 1'b1;
    core_in_reset = 0;
  endtask

  task automatic run_test();
    case (test_name)
      "workload":       run_workload();
      "beyond":         run_beyond();
      "reset_core":     run_reset_core();
      "reset_axi":      run_reset_axi();
      "reset_dem":      run_reset_dem();
      "reset_fab":      run_reset_fab();
      "axi_errors":     run_axi_errors();
      "page_races":     run_page_races();
      "grant_burst":    run_grant_burst();
      "codebook":       run_codebook();
      "one_page":       run_one_page();
      "prefetch_order": run_prefetch_order();
      "random":         run_random();
      "hint_reuse":      run_hint_reuse();
      "fetch_regrant":   run_fetch_regrant();
      "reserve_recheck": run_reserve_recheck();
      "grant_deadlines": run_grant_deadlines();
      "release_peak":    run_release_peak();
      "aligned_retx":    run_aligned_retx();
      "reset_dem_idle":  run_reset_dem_idle();
      "reg_reset_read":  run_reg_reset_read();
      "retry_sweep":     run_retry_sweep();
      "retry_flood":     run_retry_flood();
      "aligned_late":    run_aligned_late();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog in simulated time
  initial begin
    real limit;
    if (!$value$plusargs("watchdog_ns=%f", limit)) begin
      limit = 80000.0;
    end
    #(limit);
    fail($sformatf("watchdog expired at %0t", $realtime));
    finish_run();
  end

endmodule
