// ============================================================================
// top_tb_ahb_master.sv : AHB-Lite master for register accesses
// ============================================================================
module top_tb_ahb_master
  import top_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  bit busy;

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hwdata = '0;
  end

  // Status is 0 for OKAY, 1 for ERROR and 2 when rst_fab_n cut the access.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int status);
    bit error_seen;
    while (busy) begin
      @(posedge clk);
    end
    busy = 1;

    // address phase
    @(negedge clk);
    hsel   = 1'b1;
    haddr  = address;
    htrans = TRANS_NONSEQ;
    hwrite = write;
    hsize  = 3'd2;
    status = 0;
    do begin
      @(posedge clk);
      if (!rst_n) begin
        status = 2;
      end
    end while (status == 0 && !hreadyout);

    // data phase
    if (status == 0) begin
      @(negedge clk);
      hsel       = 1'b0;
      htrans     = TRANS_IDLE;
      hwdata     = wdata;
      error_seen = 0;
      forever begin
        @(posedge clk);
        if (!rst_n) begin
          status = 2;
          break;
        end
        if (hresp && !hreadyout) begin
          error_seen = 1;
        end
        if (hreadyout) begin
          rdata = hrdata;
          if (hresp) begin
            status = 1;
            if (!error_seen) begin
              fail($sformatf("AHB ERROR at %h without its first cycle", address));
            end
          end
          break;
        end
      end
    end

    // the fabric drops a transfer cut by its reset
    if (status == 2) begin
      hsel   = 1'b0;
      htrans = TRANS_IDLE;
    end
    busy = 0;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    int status;
    access(0, address, '0, data, status);
    if (status != 0) begin
      fail($sformatf("AHB read of %h gave status %0d", address, status));
    end
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int          status;
    access(1, address, data, unused, status);
    if (status != 0) begin
      fail($sformatf("AHB write of %h to %h gave status %0d", data, address, status));
    end
  endtask

endmodule
