// Engine context store
module rdo_ctx_store (
  input  logic                         clk,
  input  logic                         enable,
  input  logic                         write,
  input  logic [7:0]                   address,
  input  logic [rdo_pkg::ROW_BITS-1:0] write_data,
  output logic [rdo_pkg::ROW_BITS-1:0] read_data
);

  // Contexts 4*row and 4*row+1
  rdo_sram_256x64 u_low (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[63:0]),
    .read_data  (read_data[63:0])
  );

  // Contexts 4*row+2 and 4*row+3
  rdo_sram_256x64 u_high (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[127:64]),
    .read_data  (read_data[127:64])
  );

endmodule
