// Engine context cache
module rdo_ctx_cache (
  input  logic                         clk,
  input  logic                         test_mode,

  // Bin read in E2
  input  logic                         read_bank,
  input  logic [4:0]                   read_index,
  output logic [rdo_pkg::CTX_BITS-1:0] read_word,

  // Bin update in E3
  input  logic                         update_valid,
  input  logic                         update_bank,
  input  logic [4:0]                   update_index,
  input  logic [rdo_pkg::CTX_BITS-1:0] update_word,

  // Prefetch row from the store
  input  logic                         fill_valid,
  input  logic                         fill_bank,
  input  logic [2:0]                   fill_row,
  input  logic [rdo_pkg::ROW_BITS-1:0] fill_data,

  // Write-back row to the store
  input  logic                         drain_bank,
  input  logic [2:0]                   drain_row,
  output logic [rdo_pkg::ROW_BITS-1:0] drain_data
);

  localparam int CTX = rdo_pkg::CTX_BITS;

  logic [1:0][31:0][CTX-1:0] words;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic fill_here;
    logic update_here;

    assign fill_here = fill_valid && fill_bank == 1'(bank);
    assign update_here = update_valid && update_bank == 1'(bank);

    for (genvar index = 0; index < 32; index++) begin : g_word
      logic           enable;
      logic           word_clk;
      logic [CTX-1:0] word;

      assign enable = (update_here && update_index == 5'(index)) || (fill_here && fill_row == 3'(index / 4));

      rdo_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_mode),
        .gated_clk   (word_clk)
      );

      // Take the store row while filling, else the E3 result
      always_ff @(posedge word_clk) begin
        if (fill_here) begin
          word <= fill_data[CTX*(index%4) +: CTX];
        end else begin
          word <= update_word;
        end
      end

      assign words[bank][index] = word;
    end
  end

  assign read_word = words[read_bank][read_index];

  // Gather one row of four contexts
  for (genvar column = 0; column < 4; column++) begin : g_drain
    assign drain_data[CTX*column +: CTX] = words[drain_bank][{drain_row, 2'(column)}];
  end

endmodule
