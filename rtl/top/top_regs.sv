// ============================================================================
// top_regs.sv : control registers, counters and lane configuration access
// ============================================================================
module top_regs
  import harq_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_n,

  // register request from the bus side
  input  logic                        bus_request,
  input  logic [15:2]                 bus_addr,
  input  logic                        bus_write,
  input  logic [31:0]                 bus_wdata,
  output logic                        bus_acknowledge,
  output logic [31:0]                 bus_rdata,
  output logic                        bus_error,

  // settings
  output logic                        spill_enable,
  output logic [7:0]                  spill_low_water,
  output logic [39:9]                 ddr_base,

  // status
  input  logic                        init_busy,
  input  logic [7:0]                  free_frames,
  input  logic [31:0]                 time_now,

  // counter events
  input  logic                        event_late,
  input  logic                        event_lost,
  input  logic                        event_free_combine,
  input  logic                        event_spill,
  input  logic                        event_prefetch,
  input  logic                        event_axi_error,
  input  logic                        bank_page_inc,
  input  logic                        bank_page_inc_bank,
  input  logic                        bank_page_dec,
  input  logic                        bank_page_dec_bank,
  input  logic [2:0]                  bank_page_lane,

  // lane configuration buses
  output logic [LANES-1:0]            cfg_valid,
  output logic                        cfg_write,
  output logic [5:0]                  cfg_addr,
  output logic [31:0]                 cfg_wdata,
  input  logic [LANES-1:0][31:0]      cfg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4841_5251;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  logic [31:0] late_pages;
  logic [31:0] lost_pages;
  logic [31:0] free_combines;
  logic [31:0] spills;
  logic [31:0] prefetches;
  logic [31:0] refused;
  logic [31:0] axi_errors;
  logic        refuse;
  logic        refused_event;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      late_pages    <= '0;
      lost_pages    <= '0;
      free_combines <= '0;
      spills        <= '0;
      prefetches    <= '0;
      refused       <= '0;
      axi_errors    <= '0;
      refused_event <= 1'b0;
    end else begin
      refused_event <= refuse;
      late_pages    <= late_pages + 32'(event_late);
      lost_pages    <= lost_pages + 32'(event_lost);
      free_combines <= free_combines + 32'(event_free_combine);
      spills        <= spills + 32'(event_spill);
      prefetches    <= prefetches + 32'(event_prefetch);
      refused       <= refused + 32'(refused_event);
      axi_errors    <= axi_errors + 32'(event_axi_error);
    end
  end

  // ---------------------------------------------------------------------------
  // Stored pages per lane and bank
  // ---------------------------------------------------------------------------
  // A lane holds at most 64 descriptors, so seven bits never wrap.
  logic [LANES-1:0][1:0][6:0] bank_pages;

  always_ff @(posedge clk_core) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (!rst_n) begin
          bank_pages[lane][bank] <= '0;
        end else if (bank_page_lane == 3'(lane)) begin
          bank_pages[lane][bank] <= bank_pages[lane][bank]
                                    + 7'(bank_page_inc && bank_page_inc_bank == bank[0])
                                    - 7'(bank_page_dec && bank_page_dec_bank == bank[0]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request handshake
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    LANE_ISSUE,
    LANE_SAMPLE,
    ANSWER
  } phase_t;

  // The cfg_ bus is registered once on the way to each lane and once on the
  // way back, so read data arrives here three edges after cfg_valid is set.
  localparam logic [1:0] LANE_WAIT = 2'd3;

  phase_t      phase;
  logic [1:0]  lane_wait;
  logic        request_sync;
  logic [15:2] addr;
  logic        write;
  logic [31:0] wdata;
  logic [2:0]  lane;
  logic        lane_window;
  logic        codebook;
  logic        bank_in_use;

  // The request synchronizer keeps running through a core reset, so that an
  // answer already given can finish its handshake. The clk_fab side clears the
  // request on its own reset.
  sync_2ff u_request_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (bus_request),
    .q     (request_sync)
  );

  assign lane_window = addr[15:11] == 5'b00010;
  assign lane        = addr[10:8];
  assign codebook    = addr[7];
  assign bank_in_use = bank_pages[lane][addr[6]] != '0;
  assign refuse      = phase == ACCESS && lane_window && write && codebook && bank_in_use;

  // ---------------------------------------------------------------------------
  // Register read and write
  // ---------------------------------------------------------------------------
  logic [31:0] read_value;
  logic        decode_error;

  always_comb begin
    read_value   = '0;
    decode_error = 1'b0;
    if (addr[15:7] != '0) begin
      decode_error = 1'b1;
    end else if (addr[6]) begin
      // BANK_PAGES of lanes 0 to 7 at 0x40 to 0x5C
      if (addr[5]) begin
        decode_error = 1'b1;
      end else begin
        read_value = {9'd0, bank_pages[addr[4:2]][1], 9'd0, bank_pages[addr[4:2]][0]};
      end
    end else begin
      unique case (addr[5:2])
        4'h0:    read_value = ID_VALUE;
        4'h1:    read_value = {31'd0, spill_enable};
        4'h2:    read_value = {ddr_base[31:9], 9'd0};
        4'h3:    read_value = {24'd0, ddr_base[39:32]};
        4'h4:    read_value = {16'd0, free_frames, 7'd0, init_busy};
        4'h5:    read_value = time_now;
        4'h6:    read_value = late_pages;
        4'h7:    read_value = lost_pages;
        4'h8:    read_value = free_combines;
        4'h9:    read_value = spills;
        4'hA:    read_value = prefetches;
        4'hB:    read_value = refused;
        4'hC:    read_value = axi_errors;
        4'hD:    read_value = {24'd0, spill_low_water};
        default: decode_error = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      spill_enable    <= 1'b1;
      spill_low_water <= 8'd48;
      ddr_base        <= '0;
    end else if (phase == ACCESS && !lane_window && write && !decode_error) begin
      unique case (addr[6:2])
        5'h01:   spill_enable    <= wdata[0];
        5'h02:   ddr_base[31:9]  <= wdata[31:9];
        5'h03:   ddr_base[39:32] <= wdata[7:0];
        5'h0D:   spill_low_water <= wdata[7:0];
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------
  // The request stays high until the acknowledge is seen, so the address and
  // data from the bus side are stable whenever the request is high here.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      phase     <= IDLE;
      lane_wait <= '0;
      addr      <= '0;
      write     <= 1'b0;
      wdata     <= '0;
      cfg_valid <= '0;
      cfg_write <= 1'b0;
      cfg_addr  <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_valid <= '0;
      unique case (phase)
        IDLE: begin
          if (request_sync && !bus_acknowledge) begin
            phase <= ACCESS;
            addr  <= bus_addr;
            write <= bus_write;
            wdata <= bus_wdata;
          end
        end

        ACCESS: begin
          if (lane_window) begin
            if (refuse) begin
              bus_error <= 1'b1;
              bus_rdata <= '0;
              phase     <= ANSWER;
            end else begin
              phase <= LANE_ISSUE;
            end
          end else begin
            bus_error <= decode_error;
            bus_rdata <= write ? 32'd0 : read_value;
            phase     <= ANSWER;
          end
        end

        LANE_ISSUE: begin
          cfg_valid[lane] <= 1'b1;
          cfg_write       <= write;
          cfg_addr        <= addr[7:2];
          cfg_wdata       <= wdata;
          lane_wait       <= LANE_WAIT;
          phase           <= LANE_SAMPLE;
        end

        LANE_SAMPLE: begin
          if (lane_wait == '0) begin
            bus_error <= 1'b0;
            bus_rdata <= write ? 32'd0 : cfg_rdata[lane];
            phase     <= ANSWER;
          end else begin
            lane_wait <= lane_wait - 2'd1;
          end
        end

        ANSWER: begin
          phase <= IDLE;
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Answer handshake
  // ---------------------------------------------------------------------------
  // A raised acknowledge may already be passing the clk_fab synchronizer, so
  // the core reset leaves it and the answer's data and error alone. The
  // acknowledge falls only once the request has fallen.
  always_ff @(posedge clk_core) begin
    bus_acknowledge <= request_sync && (bus_acknowledge || (rst_n && phase == ANSWER));
  end

endmodule
