// ============================================================================
// top_tb_axi_memory.sv : AXI4 DDR slave model with latency and errors
// ============================================================================
module top_tb_axi_memory
  import harq_pkg::*;
  import harq_ref_pkg::*;
  import top_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,

  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,

  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,

  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,

  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef struct {
    int     index;
    longint line;
    longint due;
    bit     error;
    bit     clean;
  } burst_t;

  // ==========================================================================
  // Storage
  // ==========================================================================
  logic [127:0] lines [longint];
  bit           page_valid [DESCRIPTORS];

  burst_t       write_data [$];
  burst_t       write_resp [$];
  burst_t       read_queue [$];
  int           write_beat;
  int           read_beat;
  longint       cycle;

  initial begin
    awready = 1'b0;
    wready  = 1'b0;
    bvalid  = 1'b0;
    bid     = '0;
    bresp   = RESP_OKAY;
    arready = 1'b0;
    rvalid  = 1'b0;
    rid     = '0;
    rdata   = '0;
    rresp   = RESP_OKAY;
    rlast   = 1'b0;
  end

  function automatic int page_of(logic [39:0] address, string channel);
    longint offset;
    offset = longint'(address) - longint'(ddr_base);
    if (offset < 0 || offset >= DESCRIPTORS * PAGE_BYTES || offset % PAGE_BYTES != 0) begin
      fail($sformatf("AXI %s address %h is not a page of the DDR window", channel, address));
      return 0;
    end
    return int'(offset / PAGE_BYTES);
  endfunction

  function automatic void check_burst(logic [3:0] id, logic [7:0] length, logic [2:0] size,
                                      logic [1:0] burst, string channel);
    if (id != 0 || length != 8'd31 || size != 3'd4 || burst != 2'b01) begin
      fail($sformatf("AXI %s burst id %0d len %0d size %0d type %0d", channel, id, length, size, burst));
    end
  endfunction

  // A request held without its ready must stay unchanged.
  logic         aw_held;
  logic [39:0]  aw_held_addr;
  logic         w_held;
  logic [144:0] w_held_beat;
  logic         ar_held;
  logic [39:0]  ar_held_addr;

  always @(posedge clk) begin
    if (rst_n) begin
      if (aw_held && (awvalid !== 1'b1 || awaddr !== aw_held_addr)) begin
        fail("AXI write address changed or withdrawn before AWREADY");
      end
      if (w_held && (wvalid !== 1'b1 || {wlast, wstrb, wdata} !== w_held_beat)) begin
        fail("AXI write beat changed or withdrawn before WREADY");
      end
      if (ar_held && (arvalid !== 1'b1 || araddr !== ar_held_addr)) begin
        fail("AXI read address changed or withdrawn before ARREADY");
      end
    end
    aw_held      <= rst_n && awvalid === 1'b1 && !awready;
    aw_held_addr <= awaddr;
    w_held       <= rst_n && wvalid === 1'b1 && !wready;
    w_held_beat  <= {wlast, wstrb, wdata};
    ar_held      <= rst_n && arvalid === 1'b1 && !arready;
    ar_held_addr <= araddr;
  end

  function automatic bit gap();
    return $urandom_range(99) < ddr_ready_gaps;
  endfunction

  // ==========================================================================
  // Channels
  // ==========================================================================
  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      // no transfer while the fabric is in reset
      if (rvalid && rready) begin
        fail("axi_rready high while rst_axi_n is asserted");
      end
      if (bvalid && bready) begin
        fail("axi_bready high while rst_axi_n is asserted");
      end
      if (awvalid || wvalid || arvalid) begin
        fail("AXI request valid while rst_axi_n is asserted");
      end
      foreach (write_data[i]) begin
        page_valid[write_data[i].index] = 0;
      end
      write_data.delete();
      write_resp.delete();
      read_queue.delete();
      write_beat      = 0;
      read_beat       = 0;
      ddr_writes_open = 0;
      ddr_reads_open  = 0;
      awready <= 1'b0;
      wready  <= 1'b0;
      bvalid  <= 1'b0;
      arready <= 1'b0;
      rvalid  <= 1'b0;
      rlast   <= 1'b0;
    end else begin

      // write address
      if (awvalid && awready) begin
        burst_t item;
        check_burst(awid, awlen, awsize, awburst, "write");
        item.index = page_of(awaddr, "write");
        item.line  = longint'(awaddr) >> 4;
        item.error = 0;
        item.clean = 1;
        page_valid[item.index] = 0;
        ddr_aw_count[item.index]++;
        ddr_aw_order.push_back(item.index);
        trace_event($sformatf("DDR write address page %0d", item.index));
        write_data.push_back(item);
        ddr_writes_open++;
      end

      // write data
      if (wvalid && wready) begin
        longint line;
        line = write_data[0].line + write_beat;
        if (wstrb == '0) begin
          write_data[0].clean = 0;
          if (!ddr_zero_strobe_ok) begin
            fail("AXI write beat with WSTRB zero outside a clk_core reset");
          end
        end else if (wstrb != '1) begin
          fail($sformatf("AXI write beat with partial WSTRB %h", wstrb));
          write_data[0].clean = 0;
        end else begin
          lines[line] = wdata;
        end
        if (wlast != (write_beat == 31)) begin
          fail($sformatf("AXI WLAST %0d on beat %0d", wlast, write_beat));
        end
        write_beat++;
        if (write_beat == 32) begin
          burst_t item;
          item       = write_data.pop_front();
          item.due   = cycle + ddr_write_latency + (ddr_write_spread > 0 ? ddr_draws.range(0, ddr_write_spread) : 0);
          item.error = ddr_inject_b > 0;
          if (item.error) begin
            ddr_inject_b--;
            note($sformatf("DDR write of page %0d answered with SLVERR", item.index));
          end
          write_resp.push_back(item);
          write_beat = 0;
        end
      end

      // write response
      if (bvalid && bready) begin
        burst_t item;
        item = write_resp.pop_front();
        page_valid[item.index] = item.clean && !item.error;
        ddr_b_count[item.index]++;
        trace_event($sformatf("DDR write response page %0d", item.index));
        ddr_writes_open--;
        if (item.error) begin
          ddr_b_errors++;
          ddr_b_error_pages.push_back(item.index);
        end
      end
      if (!bvalid || bready) begin
        if (write_resp.size() > 0 && write_resp[0].due <= cycle && !ddr_hold_b) begin
          bvalid <= 1'b1;
          bresp  <= write_resp[0].error ? RESP_SLVERR : RESP_OKAY;
        end else begin
          bvalid <= 1'b0;
        end
      end

      // read address
      if (arvalid && arready) begin
        burst_t item;
        check_burst(arid, arlen, arsize, arburst, "read");
        item.index = page_of(araddr, "read");
        item.line  = longint'(araddr) >> 4;
        item.due   = cycle + ddr_read_latency + (ddr_read_spread > 0 ? ddr_draws.range(0, ddr_read_spread) : 0);
        item.error = ddr_inject_r > 0;
        item.clean = 1;
        if (item.error) begin
          ddr_inject_r--;
          note($sformatf("DDR read of page %0d answered with SLVERR", item.index));
        end else if (!page_valid[item.index]) begin
          fail($sformatf("AXI read of page %0d, which holds no complete OKAY write", item.index));
        end
        ddr_ar_count[item.index]++;
        trace_event($sformatf("DDR read address page %0d", item.index));
        read_queue.push_back(item);
        ddr_reads_open++;
      end

      // read data
      if (rvalid && rready) begin
        read_beat++;
        if (read_beat == 32) begin
          burst_t item;
          item = read_queue.pop_front();
          ddr_r_count[item.index]++;
          ddr_r_done[item.index] = core_time;
          trace_event($sformatf("DDR read done page %0d", item.index));
          ddr_reads_open--;
          read_beat = 0;
          if (item.error) begin
            ddr_r_errors++;
            store.lose_page(item.index);
            maybe_lost[item.index] = 0;
            lost_min++;
            lost_max++;
          end
        end
      end
      if (!rvalid || rready) begin
        if (read_queue.size() > 0 && read_queue[0].due <= cycle && !gap() && !(ddr_hold_r && read_beat == 0)) begin
          rvalid <= 1'b1;
          rdata  <= read_queue[0].error ? {4{32'hDEAD_BEEF}} : lines[read_queue[0].line + read_beat];
          rresp  <= read_queue[0].error ? RESP_SLVERR : RESP_OKAY;
          rlast  <= read_beat == 31;
        end else begin
          rvalid <= 1'b0;
          rlast  <= 1'b0;
        end
      end

      // address and data readiness
      awready <= ddr_writes_open < ddr_write_limit && !gap();
      arready <= ddr_reads_open < ddr_read_limit && !gap();
      wready  <= write_data.size() > 0 && !gap();
    end
  end

endmodule
