// Scan shift through every chain
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MAX_CYCLES = 1 << 20;

  int cycles = 0;
  int cycle = 0;
  string pattern_file;
  string result_file;
  int result;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];

`ifdef SCAN_TOP
  cuero_rdo dut (
    .clk       (clk),
    .aclk      (aclk),
    .rst_n     (rst_n),
    .aresetn   (aresetn),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  rdo_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // Shift at 10 ns on both clocks, one bit of every chain a cycle, and
  // record scan_out just before each rising edge
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("result=%s", result_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift: the bench needs +pattern, +result and +cycles");
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    result = $fopen(result_file, "w");
    $display("scan_shift: shifting %0d cycles through %0d chains", cycles, CHAINS);
    for (cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #4.9;
      $fdisplay(result, "%b", scan_out);
      #0.1;
      clk = 1'b1;
      aclk = 1'b1;
      #5;
      clk = 1'b0;
      aclk = 1'b0;
      if (cycle % 5000 == 4999)
        $display("scan_shift: %0d cycles", cycle + 1);
    end
    $fclose(result);
    $display("scan_shift: done");
    $finish;
  end

endmodule
