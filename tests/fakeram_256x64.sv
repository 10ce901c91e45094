// fakeram_256x64 testbench model
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  initial
    sram_watch::attached = 1'b1;

  // Count every enabled edge for the testbench
  always @(posedge clk)
    if (ce_in)
      sram_watch::enables++;

  // Read the old row and write the new one at the same edge, as the kit's
  // model does once its OR of the old row is taken out
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
