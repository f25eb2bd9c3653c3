// ============================================================================
// top_xcheck_tb.sv : harq_top control outputs known after each reset
// ============================================================================
module top_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import harq_pkg::*;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  localparam real CORE_HALF_NS  = 0.470588;
  localparam real DEM_HALF_NS   = 0.5086265;
  localparam real AXI_HALF_NS   = 0.625;
  localparam real FAB_HALF_NS   = 1.25;
  localparam int  RESET_CYCLES  = 8;

  // The descriptor clear after a core reset takes 256 cycles.
  localparam int  SETTLE_CYCLES = 400;
  localparam int  WATCH_CYCLES  = 300;

  logic clk_core = 1'b0;
  logic clk_dem  = 1'b0;
  logic clk_axi  = 1'b0;
  logic clk_fab  = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_dem_n  = 1'b1;
  logic rst_axi_n  = 1'b1;
  logic rst_fab_n  = 1'b1;

  always #(CORE_HALF_NS) clk_core = !clk_core;
  always #(DEM_HALF_NS)  clk_dem  = !clk_dem;
  always #(AXI_HALF_NS)  clk_axi  = !clk_axi;
  always #(FAB_HALF_NS)  clk_fab  = !clk_fab;

  logic [7:0]                          llr_valid = '0;
  logic [7:0]                          llr_ready;
  logic [7:0][INGRESS_WIDTH-1:0]       llr_data  = '0;
  logic [7:0]                          dec_valid;
  logic [7:0]                          dec_ready = '1;
  logic [7:0][DECODER_WIDTH-1:0]       dec_data;

  logic                                grant_valid = 1'b0;
  logic                                grant_ready;
  logic [63:0]                         grant_data  = '0;

  logic                                axi_awvalid;
  logic                                axi_awready = 1'b1;
  logic [AXI_ID_WIDTH-1:0]             axi_awid;
  logic [AXI_ADDR_WIDTH-1:0]           axi_awaddr;
  logic [7:0]                          axi_awlen;
  logic [2:0]                          axi_awsize;
  logic [1:0]                          axi_awburst;
  logic                                axi_wvalid;
  logic                                axi_wready  = 1'b1;
  logic [AXI_DATA_WIDTH-1:0]           axi_wdata;
  logic [AXI_DATA_WIDTH/8-1:0]         axi_wstrb;
  logic                                axi_wlast;
  logic                                axi_bvalid  = 1'b0;
  logic                                axi_bready;
  logic [AXI_ID_WIDTH-1:0]             axi_bid     = '0;
  logic [1:0]                          axi_bresp   = '0;
  logic                                axi_arvalid;
  logic                                axi_arready = 1'b1;
  logic [AXI_ID_WIDTH-1:0]             axi_arid;
  logic [AXI_ADDR_WIDTH-1:0]           axi_araddr;
  logic [7:0]                          axi_arlen;
  logic [2:0]                          axi_arsize;
  logic [1:0]                          axi_arburst;
  logic                                axi_rvalid  = 1'b0;
  logic                                axi_rready;
  logic [AXI_ID_WIDTH-1:0]             axi_rid     = '0;
  logic [AXI_DATA_WIDTH-1:0]           axi_rdata   = '0;
  logic [1:0]                          axi_rresp   = '0;
  logic                                axi_rlast   = 1'b0;

  logic                                ahb_hsel   = 1'b0;
  logic [15:0]                         ahb_haddr  = '0;
  logic [1:0]                          ahb_htrans = '0;
  logic                                ahb_hwrite = 1'b0;
  logic [2:0]                          ahb_hsize  = 3'd2;
  logic [31:0]                         ahb_hwdata = '0;
  logic                                ahb_hready = 1'b1;
  logic                                ahb_hreadyout;
  logic [31:0]                         ahb_hrdata;
  logic                                ahb_hresp;

  logic                                sending       = 1'b0;
  int                                  word [LANES]  = '{default: 0};
  int                                  words_sent    = 0;
  int                                  decoder_words = 0;

  logic                                scan_en = 1'b0;
  logic [ALL_SCAN_CHAINS-1:0]          scan_in = '0;
  logic [ALL_SCAN_CHAINS-1:0]          scan_out;

  harq_top dut (
    .clk_core, .clk_dem, .clk_axi, .clk_fab,
    .rst_core_n, .rst_dem_n, .rst_axi_n, .rst_fab_n,
    .llr0_valid (llr_valid[0]), .llr0_ready (llr_ready[0]), .llr0_data (llr_data[0]),
    .dec0_valid (dec_valid[0]), .dec0_ready (dec_ready[0]), .dec0_data (dec_data[0]),
    .llr1_valid (llr_valid[1]), .llr1_ready (llr_ready[1]), .llr1_data (llr_data[1]),
    .dec1_valid (dec_valid[1]), .dec1_ready (dec_ready[1]), .dec1_data (dec_data[1]),
    .llr2_valid (llr_valid[2]), .llr2_ready (llr_ready[2]), .llr2_data (llr_data[2]),
    .dec2_valid (dec_valid[2]), .dec2_ready (dec_ready[2]), .dec2_data (dec_data[2]),
    .llr3_valid (llr_valid[3]), .llr3_ready (llr_ready[3]), .llr3_data (llr_data[3]),
    .dec3_valid (dec_valid[3]), .dec3_ready (dec_ready[3]), .dec3_data (dec_data[3]),
    .llr4_valid (llr_valid[4]), .llr4_ready (llr_ready[4]), .llr4_data (llr_data[4]),
    .dec4_valid (dec_valid[4]), .dec4_ready (dec_ready[4]), .dec4_data (dec_data[4]),
    .llr5_valid (llr_valid[5]), .llr5_ready (llr_ready[5]), .llr5_data (llr_data[5]),
    .dec5_valid (dec_valid[5]), .dec5_ready (dec_ready[5]), .dec5_data (dec_data[5]),
    .llr6_valid (llr_valid[6]), .llr6_ready (llr_ready[6]), .llr6_data (llr_data[6]),
    .dec6_valid (dec_valid[6]), .dec6_ready (dec_ready[6]), .dec6_data (dec_data[6]),
    .llr7_valid (llr_valid[7]), .llr7_ready (llr_ready[7]), .llr7_data (llr_data[7]),
    .dec7_valid (dec_valid[7]), .dec7_ready (dec_ready[7]), .dec7_data (dec_data[7]),
    .grant_valid, .grant_ready, .grant_data,
    .axi_awvalid, .axi_awready, .axi_awid, .axi_awaddr, .axi_awlen, .axi_awsize, .axi_awburst,
    .axi_wvalid, .axi_wready, .axi_wdata, .axi_wstrb, .axi_wlast,
    .axi_bvalid, .axi_bready, .axi_bid, .axi_bresp,
    .axi_arvalid, .axi_arready, .axi_arid, .axi_araddr, .axi_arlen, .axi_arsize, .axi_arburst,
    .axi_rvalid, .axi_rready, .axi_rid, .axi_rdata, .axi_rresp, .axi_rlast,
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hwdata, .ahb_hready,
    .ahb_hreadyout, .ahb_hrdata, .ahb_hresp,
    .scan_en, .scan_in, .scan_out
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  function automatic string unknown_outputs();
    string names = "";
    for (int lane = 0; lane < LANES; lane++) begin
      if ($isunknown(llr_ready[lane])) names = {names, $sformatf(" llr%0d_ready", lane)};
      if ($isunknown(dec_valid[lane])) names = {names, $sformatf(" dec%0d_valid", lane)};
    end
    if ($isunknown(grant_ready))   names = {names, " grant_ready"};
    if ($isunknown(axi_awvalid))   names = {names, " axi_awvalid"};
    if ($isunknown(axi_wvalid))    names = {names, " axi_wvalid"};
    if ($isunknown(axi_bready))    names = {names, " axi_bready"};
    if ($isunknown(axi_arvalid))   names = {names, " axi_arvalid"};
    if ($isunknown(axi_rready))    names = {names, " axi_rready"};
    if ($isunknown(ahb_hreadyout)) names = {names, " ahb_hreadyout"};
    if ($isunknown(ahb_hresp))     names = {names, " ahb_hresp"};
    return names;
  endfunction

  // Checking starts once every domain has seen its reset and goes on through
  // later resets. Only the first unknown output of each step is reported.
  string step = "";
  bit    monitoring = 1'b0;
  bit    reported [string];
  int    failures = 0;

  always @(negedge clk_core) begin
    string names;
    if (monitoring) begin
      names = unknown_outputs();
      if (names != "" && !reported.exists(step)) begin
        $display("XCHECK unknown in %s at %0.1f ns:%s", step, $realtime, names);
        reported[step] = 1'b1;
        failures++;
      end
    end
  end

  task automatic end_step();
    repeat (WATCH_CYCLES) @(negedge clk_core);
    if (!reported.exists(step)) begin
      $display("XCHECK known in %s", step);
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // The monitor starts a few cycles into the last reset of power-on, once the
  // domain's registers have taken it.
  task automatic pulse_reset(string name, bit start_monitor = 1'b0);
    case (name)
      "rst_core_n": begin
        @(negedge clk_core);
        rst_core_n = 1'b0;
        repeat (RESET_CYCLES / 2) @(negedge clk_core);
        monitoring |= start_monitor;
        repeat (RESET_CYCLES / 2) @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      "rst_dem_n": begin
        @(negedge clk_dem);
        rst_dem_n = 1'b0;
        repeat (RESET_CYCLES / 2) @(negedge clk_dem);
        monitoring |= start_monitor;
        repeat (RESET_CYCLES / 2) @(negedge clk_dem);
        rst_dem_n = 1'b1;
      end
      "rst_axi_n": begin
        @(negedge clk_axi);
        rst_axi_n = 1'b0;
        repeat (RESET_CYCLES / 2) @(negedge clk_axi);
        monitoring |= start_monitor;
        repeat (RESET_CYCLES / 2) @(negedge clk_axi);
        rst_axi_n = 1'b1;
      end
      default: begin
        @(negedge clk_fab);
        rst_fab_n = 1'b0;
        repeat (RESET_CYCLES / 2) @(negedge clk_fab);
        monitoring |= start_monitor;
        repeat (RESET_CYCLES / 2) @(negedge clk_fab);
        rst_fab_n = 1'b1;
      end
    endcase
    word = '{default: 0};
    repeat (SETTLE_CYCLES) @(negedge clk_core);
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================
  // One AHB-Lite write, address phase then data phase.
  task automatic ahb_write(logic [15:0] address, logic [31:0] data);
    @(negedge clk_fab);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr  = address;
    do @(posedge clk_fab); while (ahb_hreadyout !== 1'b1);
    @(negedge clk_fab);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    do @(posedge clk_fab); while (ahb_hreadyout !== 1'b1);
  endtask

  task automatic enable_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      ahb_write(16'h1000 + 16'(lane) * 16'h100, 32'h1);
    end
  endtask

  // One first transmission per lane, restarted at word 0 after every reset
  always @(posedge clk_dem) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (sending && llr_valid[lane] && llr_ready[lane] === 1'b1) begin
        word[lane] <= word[lane] + 1;
        words_sent += 1;
      end
    end
  end

  always @(negedge clk_dem) begin
    for (int lane = 0; lane < LANES; lane++) begin
      llr_valid[lane] <= sending;
      llr_data[lane]  <= {1'b0, 1'b0, 4'd3, 2'(word[lane] >> 8), 8'(word[lane]), {8{8'(word[lane])}}};
    end
  end

  always @(posedge clk_core) begin
    for (int lane = 0; lane < LANES; lane++) begin
      decoder_words += int'(dec_valid[lane] === 1'b1 && dec_ready[lane]);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  string resets [3] = '{"rst_dem_n", "rst_axi_n", "rst_fab_n"};

  initial begin
    // each reset alone from an unknown state
    repeat (4) @(negedge clk_core);
    step = "power-on, each reset alone in turn";
    pulse_reset("rst_core_n");
    pulse_reset("rst_dem_n");
    pulse_reset("rst_axi_n");
    pulse_reset("rst_fab_n", 1'b1);
    end_step();

    // each reset alone in mid-traffic
    enable_lanes();
    sending = 1'b1;
    repeat (200) @(negedge clk_core);
    step = "rst_core_n alone";
    pulse_reset("rst_core_n");
    end_step();

    enable_lanes();
    foreach (resets[index]) begin
      repeat (200) @(negedge clk_core);
      step = {resets[index], " alone"};
      pulse_reset(resets[index]);
      end_step();
    end

    $display("XCHECK traffic: %0d words sent, %0d decoder words", words_sent, decoder_words);
    if (failures == 0) begin
      $display("XCHECK PASS harq_top");
    end else begin
      $display("XCHECK FAIL harq_top: %0d resets left a control output unknown", failures);
      $error("reset left a control output unknown");
    end
    $finish;
  end

  initial begin
    #500us;
    $display("XCHECK FAIL harq_top: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
