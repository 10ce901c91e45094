// fakeram_256x64 simulation model
`timescale 1ns/10ps

module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] array [0:255];
  integer row;

  // Start every row unknown
  initial begin
    for (row = 0; row < 256; row = row + 1)
      array[row] = 64'bx;
    rd_out = 64'bx;
  end

  // Read the old row and write the new one at the same edge
  always @(posedge clk) begin
    rd_out <= 64'bx;
    if (ce_in === 1'b1 && ^we_in !== 1'bx && ^addr_in !== 1'bx) begin
      rd_out <= array[addr_in];
      if (we_in)
        array[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      // A write that may have happened spoils the rows that it may have reached.
      if (^addr_in !== 1'bx)
        array[addr_in] <= 64'bx;
      else
        for (row = 0; row < 256; row = row + 1)
          array[row] <= 64'bx;
    end
  end

endmodule
