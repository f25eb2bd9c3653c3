// fakeram_row.sv : 256 x 128 SRAM that keeps one chosen row
// Reads of any other row return a free value, so that a property checked
// only on reads of the chosen row holds for every row.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  (* anyconst *) logic [7:0] chosen_row;
  (* anyseq *)   logic [127:0] other_row;
  logic [127:0] row_data;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        if (addr_in == chosen_row) begin
          row_data <= wd_in;
        end
      end else begin
        rd_out <= (addr_in == chosen_row) ? row_data : other_row;
      end
    end
  end

endmodule
