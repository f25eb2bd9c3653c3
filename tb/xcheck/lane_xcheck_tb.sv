// ============================================================================
// lane_xcheck_tb.sv : harq_lane control outputs known after each reset
// ============================================================================
module lane_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import harq_pkg::*;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  localparam real CORE_HALF_NS  = 0.470588;
  localparam real DEM_HALF_NS   = 0.5086265;
  localparam int  RESET_CYCLES  = 8;
  localparam int  SETTLE_CYCLES = 40;
  localparam int  WATCH_CYCLES  = 200;

  logic clk_core = 1'b0;
  logic clk_dem  = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_dem_n  = 1'b1;

  always #(CORE_HALF_NS) clk_core = !clk_core;
  always #(DEM_HALF_NS)  clk_dem  = !clk_dem;

  logic                        llr_valid     = 1'b0;
  logic                        llr_ready;
  logic [79:0]                 llr_data      = '0;
  logic                        dec_valid;
  logic                        dec_ready     = 1'b1;
  logic [71:0]                 dec_data;
  logic                        pg_req_valid;
  logic                        pg_req_ready  = 1'b1;
  logic [1:0]                  pg_req_op;
  logic [3:0]                  pg_req_process;
  logic [1:0]                  pg_req_page;
  logic                        pg_req_combine;
  logic                        pg_req_bank;
  logic [8:0]                  pg_req_words;
  logic                        pg_req_last;
  logic                        pg_rsp_valid  = 1'b0;
  logic [1:0]                  pg_rsp_status = '0;
  logic [6:0]                  pg_rsp_frame  = '0;
  logic                        pg_rsp_bank   = 1'b0;
  logic [8:0]                  pg_rsp_words  = '0;
  logic                        pb_wr_valid;
  logic                        pb_wr_ready   = 1'b1;
  logic [11:0]                 pb_wr_addr;
  logic [127:0]                pb_wr_data;
  logic                        pb_rd_valid;
  logic                        pb_rd_ready   = 1'b1;
  logic [11:0]                 pb_rd_addr;
  logic                        pb_rsp_valid  = 1'b0;
  logic [127:0]                pb_rsp_data   = '0;
  logic                        cfg_valid     = 1'b0;
  logic                        cfg_write     = 1'b0;
  logic [5:0]                  cfg_addr      = '0;
  logic [31:0]                 cfg_wdata     = '0;
  logic [31:0]                 cfg_rdata;
  logic                        scan_en       = 1'b0;
  logic [LANE_SCAN_CHAINS-1:0] scan_in       = '0;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;

  harq_lane dut (.*);

  // ==========================================================================
  // Page and page-buffer responders
  // ==========================================================================
  // Page requests are answered in the next cycle (NEW for an open) and line
  // reads three cycles after they transfer, so that traffic keeps moving when
  // a reset arrives.
  logic [2:0] read_pipe = '0;

  always @(posedge clk_core) begin
    pg_rsp_valid  <= pg_req_valid === 1'b1 && pg_req_ready;
    pg_rsp_status <= pg_req_op == PG_OPEN ? PG_NEW : pg_req_op == PG_LOOKUP ? PG_MISS : PG_DONE;
    pg_rsp_frame  <= 7'd5;
    pg_rsp_words  <= '0;
    read_pipe     <= {read_pipe[1:0], pb_rd_valid === 1'b1 && pb_rd_ready};
    pb_rsp_valid  <= read_pipe[2];
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(llr_ready))    names = {names, " llr_ready"};
    if ($isunknown(dec_valid))    names = {names, " dec_valid"};
    if ($isunknown(pg_req_valid)) names = {names, " pg_req_valid"};
    if ($isunknown(pb_wr_valid))  names = {names, " pb_wr_valid"};
    if ($isunknown(pb_rd_valid))  names = {names, " pb_rd_valid"};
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

  // The monitor starts a few cycles into the last reset of power-on, once the
  // domain's registers have taken it.
  task automatic pulse_core_reset(bit start_monitor);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES / 2) @(negedge clk_core);
    monitoring |= start_monitor;
    repeat (RESET_CYCLES / 2) @(negedge clk_core);
    rst_core_n = 1'b1;
    word = 0;
    repeat (SETTLE_CYCLES) @(negedge clk_core);
  endtask

  task automatic pulse_dem_reset(bit start_monitor);
    @(negedge clk_dem);
    rst_dem_n = 1'b0;
    repeat (RESET_CYCLES / 2) @(negedge clk_dem);
    monitoring |= start_monitor;
    repeat (RESET_CYCLES / 2) @(negedge clk_dem);
    rst_dem_n = 1'b1;
    word = 0;
    repeat (SETTLE_CYCLES) @(negedge clk_core);
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================
  task automatic enable_lane();
    @(negedge clk_core);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = 6'h00;
    cfg_wdata = 32'h1;
    @(negedge clk_core);
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
  endtask

  // One first transmission, restarted at word 0 after every reset
  logic sending = 1'b0;
  int   word = 0;

  int pages_requested = 0;
  int decoder_words   = 0;

  always @(posedge clk_dem) begin
    if (sending && llr_valid && llr_ready === 1'b1) begin
      word <= word + 1;
    end
  end

  always @(posedge clk_core) begin
    pages_requested += int'(pg_req_valid === 1'b1 && pg_req_ready);
    decoder_words   += int'(dec_valid === 1'b1 && dec_ready);
  end

  always @(negedge clk_dem) begin
    llr_valid <= sending;
    llr_data  <= {1'b0, 1'b0, 4'd3, word[9:8], word[7:0], {8{word[7:0]}}};
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    // each reset alone from an unknown state
    repeat (4) @(negedge clk_core);
    step = "power-on, each reset alone in turn";
    pulse_core_reset(1'b0);
    pulse_dem_reset(1'b1);
    end_step();

    // each reset alone in mid-traffic
    enable_lane();
    sending = 1'b1;
    repeat (120) @(negedge clk_core);
    step = "rst_core_n alone";
    pulse_core_reset(1'b0);
    end_step();

    enable_lane();
    repeat (120) @(negedge clk_core);
    step = "rst_dem_n alone";
    pulse_dem_reset(1'b0);
    end_step();

    $display("XCHECK traffic: %0d words sent, %0d page requests, %0d decoder words", word, pages_requested,
             decoder_words);
    if (failures == 0) begin
      $display("XCHECK PASS harq_lane");
    end else begin
      $display("XCHECK FAIL harq_lane: %0d resets left a control output unknown", failures);
      $error("reset left a control output unknown");
    end
    $finish;
  end

  initial begin
    #200us;
    $display("XCHECK FAIL harq_lane: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
