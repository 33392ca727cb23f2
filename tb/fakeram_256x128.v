// ----------------------------------------------------------------------
// fakeram_256x128.v : simulation model of the reorder buffer RAM
// ----------------------------------------------------------------------

// A write replaces the addressed word and the read returns the word from
// before the edge. An unknown write enable or address makes the whole array
// unknown, and the output is unknown after a cycle without chip enable, so
// that four-state runs show either.
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] memory [0:255];
  integer     row;

  always @(posedge clk) begin
    if (ce_in) begin
      if (^{we_in, addr_in} === 1'bx) begin
        for (row = 0; row < 256; row = row + 1) begin
          memory[row] <= {128{1'bx}};
        end
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
