// Source data merge of one lane column

module rdo_source_merge #(
  parameter int WIDTH = 128
) (
  input  logic [WIDTH-1:0] south,
  input  logic [WIDTH-1:0] north,
  input  logic [WIDTH-1:0] west,
  output logic [WIDTH-1:0] merged
);

  assign merged = south | north | west;

endmodule
