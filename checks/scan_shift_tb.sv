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

  // Test controls
  // The flow constraints time scan_en and test_mode with a setup multicycle
  // of 8 at 800 MHz. Each change of either port must come within the port's
  // input delay after a rising edge of clk and then hold for 10 ns.
`ifdef SCAN_TOP
  localparam real CONTROL_WINDOW_NS = 0.625;
`else
  localparam real CONTROL_WINDOW_NS = 0.875;
`endif
  localparam real CONTROL_HOLD_NS = 10.0;
  string controls_file;
  realtime clk_rise = -1.0;
  realtime scan_en_change = -1.0e6;
  realtime test_mode_change = -1.0e6;

  always @(posedge clk)
    clk_rise = $realtime;

  task automatic check_control(string port, realtime last_change);
    realtime since_rise;
    since_rise = $realtime - clk_rise;
    if ($realtime - last_change < CONTROL_HOLD_NS)
      $display("scan_shift: ERROR %s changed %0.3f ns after its last change, sooner than the %0.1f ns of the multicycle",
               port, $realtime - last_change, CONTROL_HOLD_NS);
    if (clk_rise < 0.0 || since_rise <= 0.0 || since_rise > CONTROL_WINDOW_NS + 0.001)
      $display("scan_shift: ERROR %s changed %0.3f ns after a rising edge of clk, outside the %0.3f ns input delay",
               port, since_rise, CONTROL_WINDOW_NS);
  endtask

  // Each block keeps its own time, because Verilator mishandles an inout real.
  always @(scan_en)
    if ($realtime > 0.0) begin
      check_control("scan_en", scan_en_change);
      scan_en_change = $realtime;
    end

  always @(test_mode)
    if ($realtime > 0.0) begin
      check_control("test_mode", test_mode_change);
      test_mode_change = $realtime;
    end

  // Apply the control changes of +controls, each line "<ns> <scan_en> <test_mode>"
  initial begin
    int handle;
    int count;
    string line;
    real at;
    int enable;
    int mode;
    if ($value$plusargs("controls=%s", controls_file)) begin
      handle = $fopen(controls_file, "r");
      if (handle == 0) begin
        $display("scan_shift: ERROR cannot open %s", controls_file);
        $finish;
      end
      while ($fgets(line, handle) > 0) begin
        if (line.len() > 0 && line[line.len() - 1] == "\n")
          line = line.substr(0, line.len() - 2);
        if (line.len() == 0 || line[0] == "#")
          continue;
        count = $sscanf(line, "%f %d %d", at, enable, mode);
        if (count != 3 || at < $realtime) begin
          $display("scan_shift: ERROR cannot apply the control line '%s'", line);
          $finish;
        end
        #(at - $realtime);
        scan_en = enable[0];
        test_mode = mode[0];
      end
      $fclose(handle);
    end
  end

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
