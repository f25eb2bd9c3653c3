// ============================================================================
// top_ahb.sv : AHB-Lite slave and register request handshake
// ============================================================================
module top_ahb
  import harq_pkg::*;
(
  input  logic        clk_fab,
  input  logic        rst_n,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  // htrans bit 0 only tells SEQ from NONSEQ, which this slave treats alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // register request to the clk_core side
  output logic        bus_request,
  output logic [15:2] bus_addr,
  output logic        bus_write,
  output logic [31:0] bus_wdata,
  input  logic        bus_acknowledge,
  input  logic [31:0] bus_rdata,
  input  logic        bus_error
);

  // After this side alone was reset, an access that the clk_core side took
  // before the reset may still be finishing there. New requests wait this
  // many cycles and then for the acknowledge to be low, so that a late
  // acknowledge is never taken for the next access.
  localparam int GUARD_CYCLES = 15;

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    WAIT_FREE,
    REQUEST,
    ERROR_CYCLE
  } phase_t;

  phase_t     phase;
  logic       acknowledge_sync;
  logic [3:0] guard;
  logic       ready_q;
  logic       start;
  logic       aligned;

  sync_2ff u_acknowledge_sync (
    .clk   (clk_fab),
    .rst_n (rst_n),
    .d     (bus_acknowledge),
    .q     (acknowledge_sync)
  );

  assign ahb_hreadyout = ready_q & rst_n;
  assign start         = ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hreadyout;
  assign aligned       = ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00;

  // ---------------------------------------------------------------------------
  // Reset guard
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_fab) begin
    if (!rst_n) begin
      guard <= 4'(GUARD_CYCLES);
    end else if (guard != '0) begin
      guard <= guard - 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Access fields
  // ---------------------------------------------------------------------------
  // No reset here. The clk_fab reset drops a high request at once, while the
  // clk_core side can still sample these fields for two of its cycles.
  always_ff @(posedge clk_fab) begin
    if (phase == IDLE && start && aligned) begin
      bus_addr  <= ahb_haddr[15:2];
      bus_write <= ahb_hwrite;
    end
    if (phase == DATA) begin
      bus_wdata <= ahb_hwdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Transfer sequence
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_fab) begin
    if (!rst_n) begin
      phase       <= IDLE;
      ready_q     <= 1'b1;
      ahb_hresp   <= 1'b0;
      ahb_hrdata  <= '0;
      bus_request <= 1'b0;
    end else begin
      unique case (phase)
        IDLE: begin
          ahb_hresp <= 1'b0;
          if (start) begin
            ready_q <= 1'b0;
            if (aligned) begin
              phase <= DATA;
            end else begin
              ahb_hresp <= 1'b1;
              phase     <= ERROR_CYCLE;
            end
          end
        end

        // first cycle of the data phase
        DATA: begin
          if (guard == '0 && !acknowledge_sync) begin
            bus_request <= 1'b1;
            phase       <= REQUEST;
          end else begin
            phase <= WAIT_FREE;
          end
        end

        WAIT_FREE: begin
          if (guard == '0 && !acknowledge_sync) begin
            bus_request <= 1'b1;
            phase       <= REQUEST;
          end
        end

        REQUEST: begin
          if (acknowledge_sync) begin
            bus_request <= 1'b0;
            ahb_hrdata  <= bus_rdata;
            if (bus_error) begin
              ahb_hresp <= 1'b1;
              phase     <= ERROR_CYCLE;
            end else begin
              ready_q <= 1'b1;
              phase   <= IDLE;
            end
          end
        end

        // first error cycle, IDLE drives the second
        ERROR_CYCLE: begin
          ready_q <= 1'b1;
          phase   <= IDLE;
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

endmodule
