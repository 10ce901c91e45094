// Four-state check after reset
`timescale 1ns/1ps

module four_state_tb;

  localparam int RESET_CYCLES = 8;
  localparam int ARESET_CYCLES = 2;
  localparam int BEFORE_CYCLES = 4;

  int check_cycles = 400;
  int samples = 0;
  int unknowns = 0;
  int cycle = 0;
  bit checking = 1'b0;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;

  logic         coef_valid = 'x;
  logic [191:0] coef_level = 'x;
  logic [31:0]  coef_tag = 'x;
  logic         rate_ready = 'x;
  logic         commit_valid = 'x;
  logic [15:0]  commit_cmd = 'x;
  logic         s_axi_awvalid = 'x;
  logic [11:0]  s_axi_awaddr = 'x;
  logic         s_axi_wvalid = 'x;
  logic [31:0]  s_axi_wdata = 'x;
  logic [3:0]   s_axi_wstrb = 'x;
  logic         s_axi_bready = 'x;
  logic         s_axi_arvalid = 'x;
  logic [11:0]  s_axi_araddr = 'x;
  logic         s_axi_rready = 'x;
  logic         scan_en = 'x;
  logic         test_mode = 'x;
  logic [5:0]   scan_in = 'x;

  wire          coef_ready;
  wire          rate_valid;
  wire [63:0]   rate_data;
  wire          commit_ready;
  wire          s_axi_awready;
  wire          s_axi_wready;
  wire          s_axi_bvalid;
  wire [1:0]    s_axi_bresp;
  wire          s_axi_arready;
  wire          s_axi_rvalid;
  wire [31:0]   s_axi_rdata;
  wire [1:0]    s_axi_rresp;
  wire [5:0]    scan_out;

  cuero_rdo dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .coef_level    (coef_level),
    .coef_tag      (coef_tag),
    .rate_valid    (rate_valid),
    .rate_ready    (rate_ready),
    .rate_data     (rate_data),
    .commit_valid  (commit_valid),
    .commit_ready  (commit_ready),
    .commit_cmd    (commit_cmd),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Drive clk at 1.25 ns and aclk at 2.5 ns with rising edges aligned
  initial begin
    #1;
    forever begin
      clk = 1'b1;
      aclk = 1'b1;
      #0.625 clk = 1'b0;
      #0.625 clk = 1'b1;
      aclk = 1'b0;
      #0.625 clk = 1'b0;
      #0.625;
    end
  end

  string unknown_names[$];
  int unknown_counts[$];

  function automatic string bits(input logic [127:0] value, input int width);
    string text = "";
    for (int bit_index = width - 1; bit_index >= 0; bit_index--)
      text = {text, value[bit_index] === 1'b0 ? "0" : value[bit_index] === 1'b1 ? "1" :
              value[bit_index] === 1'bz ? "z" : "x"};
    return text;
  endfunction

  task automatic report(input string name, input string text);
    int found;
    unknowns++;
    found = -1;
    foreach (unknown_names[index])
      if (unknown_names[index] == name)
        found = index;
    if (found < 0) begin
      $display("four_state: %s is %s at cycle %0d after reset", name, text, cycle);
      unknown_names.push_back(name);
      unknown_counts.push_back(0);
      found = unknown_names.size() - 1;
    end
    unknown_counts[found]++;
  endtask

  task automatic check_bits(input string name, input logic [127:0] value, input int width);
    logic [127:0] mask;
    mask = {128{1'b1}} >> (128 - width);
    samples++;
    if (^(value & mask) === 1'bx)
      report(name, bits(value, width));
  endtask

  // Check one lane's valid and status outputs, and its read data while not valid
  task automatic check_lane(input int index, input logic [3:0] credit, input logic lrate_valid,
                            input logic cs_valid, input logic [127:0] cs_data,
                            input logic [3:0] status_armed, input logic [3:0] status_clear);
    check_bits($sformatf("lane %0d credit", index), credit, 4);
    check_bits($sformatf("lane %0d lrate_valid", index), lrate_valid, 1);
    check_bits($sformatf("lane %0d cs_valid", index), cs_valid, 1);
    check_bits($sformatf("lane %0d status_armed", index), status_armed, 4);
    check_bits($sformatf("lane %0d status_clear", index), status_clear, 4);
    if (cs_valid === 1'b0) begin
      samples++;
      if (cs_data !== '0)
        report($sformatf("lane %0d cs_data while cs_valid is low", index), $sformatf("%h", cs_data));
    end
  endtask

  // Sample every control output in the middle of each clk cycle
  always @(negedge clk) begin
    if (checking) begin
      check_bits("coef_ready", coef_ready, 1);
      check_bits("rate_valid", rate_valid, 1);
      check_bits("commit_ready", commit_ready, 1);
      check_bits("s_axi_awready", s_axi_awready, 1);
      check_bits("s_axi_wready", s_axi_wready, 1);
      check_bits("s_axi_bvalid", s_axi_bvalid, 1);
      check_bits("s_axi_arready", s_axi_arready, 1);
      check_bits("s_axi_rvalid", s_axi_rvalid, 1);
      if (s_axi_bvalid === 1'b1)
        check_bits("s_axi_bresp", s_axi_bresp, 2);
      if (s_axi_rvalid === 1'b1)
        check_bits("s_axi_rresp", s_axi_rresp, 2);
`ifdef FOUR_STATE_RTL
      check_lane(0, dut.g_lane[0].u_lane.credit, dut.g_lane[0].u_lane.lrate_valid,
                 dut.g_lane[0].u_lane.cs_valid, dut.g_lane[0].u_lane.cs_data,
                 dut.g_lane[0].u_lane.status_armed, dut.g_lane[0].u_lane.status_clear);
      check_lane(1, dut.g_lane[1].u_lane.credit, dut.g_lane[1].u_lane.lrate_valid,
                 dut.g_lane[1].u_lane.cs_valid, dut.g_lane[1].u_lane.cs_data,
                 dut.g_lane[1].u_lane.status_armed, dut.g_lane[1].u_lane.status_clear);
      check_lane(2, dut.g_lane[2].u_lane.credit, dut.g_lane[2].u_lane.lrate_valid,
                 dut.g_lane[2].u_lane.cs_valid, dut.g_lane[2].u_lane.cs_data,
                 dut.g_lane[2].u_lane.status_armed, dut.g_lane[2].u_lane.status_clear);
      check_lane(3, dut.g_lane[3].u_lane.credit, dut.g_lane[3].u_lane.lrate_valid,
                 dut.g_lane[3].u_lane.cs_valid, dut.g_lane[3].u_lane.cs_data,
                 dut.g_lane[3].u_lane.status_armed, dut.g_lane[3].u_lane.status_clear);
      check_lane(4, dut.g_lane[4].u_lane.credit, dut.g_lane[4].u_lane.lrate_valid,
                 dut.g_lane[4].u_lane.cs_valid, dut.g_lane[4].u_lane.cs_data,
                 dut.g_lane[4].u_lane.status_armed, dut.g_lane[4].u_lane.status_clear);
      check_lane(5, dut.g_lane[5].u_lane.credit, dut.g_lane[5].u_lane.lrate_valid,
                 dut.g_lane[5].u_lane.cs_valid, dut.g_lane[5].u_lane.cs_data,
                 dut.g_lane[5].u_lane.status_armed, dut.g_lane[5].u_lane.status_clear);
      check_lane(6, dut.g_lane[6].u_lane.credit, dut.g_lane[6].u_lane.lrate_valid,
                 dut.g_lane[6].u_lane.cs_valid, dut.g_lane[6].u_lane.cs_data,
                 dut.g_lane[6].u_lane.status_armed, dut.g_lane[6].u_lane.status_clear);
      check_lane(7, dut.g_lane[7].u_lane.credit, dut.g_lane[7].u_lane.lrate_valid,
                 dut.g_lane[7].u_lane.cs_valid, dut.g_lane[7].u_lane.cs_data,
                 dut.g_lane[7].u_lane.status_armed, dut.g_lane[7].u_lane.status_clear);
`else
      check_lane(0, dut.\g_lane[0].u_lane .credit, dut.\g_lane[0].u_lane .lrate_valid,
                 dut.\g_lane[0].u_lane .cs_valid, dut.\g_lane[0].u_lane .cs_data,
                 dut.\g_lane[0].u_lane .status_armed, dut.\g_lane[0].u_lane .status_clear);
      check_lane(1, dut.\g_lane[1].u_lane .credit, dut.\g_lane[1].u_lane .lrate_valid,
                 dut.\g_lane[1].u_lane .cs_valid, dut.\g_lane[1].u_lane .cs_data,
                 dut.\g_lane[1].u_lane .status_armed, dut.\g_lane[1].u_lane .status_clear);
      check_lane(2, dut.\g_lane[2].u_lane .credit, dut.\g_lane[2].u_lane .lrate_valid,
                 dut.\g_lane[2].u_lane .cs_valid, dut.\g_lane[2].u_lane .cs_data,
                 dut.\g_lane[2].u_lane .status_armed, dut.\g_lane[2].u_lane .status_clear);
      check_lane(3, dut.\g_lane[3].u_lane .credit, dut.\g_lane[3].u_lane .lrate_valid,
                 dut.\g_lane[3].u_lane .cs_valid, dut.\g_lane[3].u_lane .cs_data,
                 dut.\g_lane[3].u_lane .status_armed, dut.\g_lane[3].u_lane .status_clear);
      check_lane(4, dut.\g_lane[4].u_lane .credit, dut.\g_lane[4].u_lane .lrate_valid,
                 dut.\g_lane[4].u_lane .cs_valid, dut.\g_lane[4].u_lane .cs_data,
                 dut.\g_lane[4].u_lane .status_armed, dut.\g_lane[4].u_lane .status_clear);
      check_lane(5, dut.\g_lane[5].u_lane .credit, dut.\g_lane[5].u_lane .lrate_valid,
                 dut.\g_lane[5].u_lane .cs_valid, dut.\g_lane[5].u_lane .cs_data,
                 dut.\g_lane[5].u_lane .status_armed, dut.\g_lane[5].u_lane .status_clear);
      check_lane(6, dut.\g_lane[6].u_lane .credit, dut.\g_lane[6].u_lane .lrate_valid,
                 dut.\g_lane[6].u_lane .cs_valid, dut.\g_lane[6].u_lane .cs_data,
                 dut.\g_lane[6].u_lane .status_armed, dut.\g_lane[6].u_lane .status_clear);
      check_lane(7, dut.\g_lane[7].u_lane .credit, dut.\g_lane[7].u_lane .lrate_valid,
                 dut.\g_lane[7].u_lane .cs_valid, dut.\g_lane[7].u_lane .cs_data,
                 dut.\g_lane[7].u_lane .status_armed, dut.\g_lane[7].u_lane .status_clear);
`endif
      cycle++;
    end
  end

  task automatic go_idle();
    coef_valid = 1'b0;
    coef_level = '0;
    coef_tag = '0;
    rate_ready = 1'b1;
    commit_valid = 1'b0;
    commit_cmd = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  endtask

  // Hold both resets for their minimum lengths, ending at one edge, with
  // every other input unknown until then
  initial begin
    void'($value$plusargs("cycles=%d", check_cycles));
    $display("four_state: inputs unknown, rst_n low for %0d clk cycles, aresetn for %0d aclk cycles",
             RESET_CYCLES, ARESET_CYCLES);
    repeat (BEFORE_CYCLES) @(posedge aclk);
    #0.2 rst_n = 1'b0;
    repeat (RESET_CYCLES - 2 * ARESET_CYCLES) @(posedge clk);
    #0.2 aresetn = 1'b0;
    repeat (2 * ARESET_CYCLES) @(posedge clk);
    #0.2 rst_n = 1'b1;
    aresetn = 1'b1;
    go_idle();
    checking = 1'b1;
    $display("four_state: resets released at %0.2f ns, inputs idle, checking %0d cycles", $realtime, check_cycles);
    wait (cycle == check_cycles);
    foreach (unknown_names[index])
      $display("four_state: %s unknown in %0d of %0d cycles", unknown_names[index], unknown_counts[index],
               check_cycles);
    $display("four_state: %0d samples, %0d unknown", samples, unknowns);
    $finish;
  end

endmodule
