// Cuero-RDO testbench
module cuero_rdo_tb;

  localparam int LEVEL_WIDTH = rdo_pkg::LEVELS * rdo_pkg::LEVEL_BITS;
  localparam int PEAK_BINS = 8 * rdo_pkg::ENGINES;

  // Ports
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;
  logic coef_valid = 1'b0;
  logic coef_ready;
  logic [LEVEL_WIDTH-1:0] coef_level = '0;
  logic [31:0] coef_tag = '0;
  logic rate_valid;
  logic rate_ready = 1'b0;
  logic [63:0] rate_data;
  logic commit_valid = 1'b0;
  logic commit_ready;
  logic [15:0] commit_cmd = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [5:0] scan_in = '0;
  logic [5:0] scan_out;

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

  // Run state
  real period_ns = 1.25;
  string test_name = "workload";
  string lines[$];
  int line_number;
  int errors = 0;
  int watchdog = 200000;
  longint edge_count = 0;
  longint aedge_count = 0;
  bit finished = 1'b0;

  // Model cycles of the port transfers, by kind in transfer order
  localparam int KINDS = 7;
  localparam int KIND_COEF = 0;
  localparam int KIND_RATE = 1;
  localparam int KIND_COMMIT = 2;
  localparam int KIND_AW = 3;
  localparam int KIND_B = 4;
  localparam int KIND_AR = 5;
  localparam int KIND_R = 6;
  string kind_name[KINDS] = '{"coef", "rate", "commit", "aw", "b", "ar", "r"};
  longint model_at[longint];
  int model_count[KINDS];
  int transfers_seen[KINDS];
  int transfers_matched = 0;

  // Events that a case line can pin against each other: the transfer kinds, then the reset edges
  localparam int EVENTS = KINDS + 4;
  localparam int EVENT_RST_LOW = KINDS;
  localparam int EVENT_RST_HIGH = KINDS + 1;
  localparam int EVENT_ARST_LOW = KINDS + 2;
  localparam int EVENT_ARST_HIGH = KINDS + 3;
  string event_name[EVENTS] = '{"coef", "rate", "commit", "aw", "b", "ar", "r", "rst_n_low", "rst_n_high",
                                "aresetn_low", "aresetn_high"};
  longint event_at[longint];
  int event_count[EVENTS];
  int pin_event[$];
  int pin_index[$];
  int pin_ref[$];
  int pin_ref_index[$];
  int pin_cycles[$];
  int pin_line[$];

  // Listed misses of this test
  int miss_kind[$];
  int miss_index[$];
  longint miss_model[$];
  longint miss_rtl[$];
  string miss_reason[$];
  bit miss_seen[$];

  // Expected rates
  logic [31:0] expect_tag[$];
  int expect_engine[$];
  int expect_rate[$];
  int expect_bins[$];
  int expect_ref[$];
  int expect_delta[$];
  int expect_epoch[$];
  int expect_round[$];
  int expect_chain[$];
  int apart_first[$];
  int apart_second[$];
  int round_engine[longint];
  longint valid_edge[$];
  longint transfer_edge[$];
  int got_engine[$];
  int epoch = 0;
  int rate_next = 0;
  int epoch_end = 0;
  bit rate_pending = 1'b0;
  logic [63:0] rate_held;
  longint rate_first_edge;

  // Coefficient queue
  int group_gap[$];
  logic [31:0] group_tag[$];
  logic [LEVEL_WIDTH-1:0] group_level[$];
  longint group_edge[$];
  int groups_total = 0;
  int group_head = 0;
  int coef_wait = 0;
  bit coef_loaded = 1'b0;

  // Commit queue
  int commit_gap[$];
  logic [15:0] commit_word[$];
  int commit_winner[$];
  int commit_delta[$];
  longint commit_first_edge = -1;
  longint commit_edge[$];
  int commits_done = 0;
  int commit_wait = 0;
  bit commit_loaded = 1'b0;

  // Rate ready pattern
  int ready_mode = 1;
  int ready_a = 0;
  int ready_b = 0;

  // Resets
  int rst_cycles = 0;
  int arst_cycles = 0;
  int rst_low_run = 0;
  int rst_high_run = 100;
  int arst_low_run = 0;
  int arst_high_run = 100;

  // AXI queue
  string axi_op[$];
  int axi_waddr[$];
  logic [31:0] axi_wdata[$];
  int axi_wstrb[$];
  int axi_wresp[$];
  int axi_raddr[$];
  logic [31:0] axi_rdata[$];
  logic [31:0] axi_rmask[$];
  int axi_rresp[$];
  int axi_done = 0;
  int axi_total = 0;
  int axi_state = 0;
  int axi_polls = 0;
  int axi_wait = 0;
  bit axi_write_open = 1'b0;
  bit axi_read_open = 1'b0;
  longint axi_write_edge;
  longint axi_clk_edge[$];
  longint axi_read_edge;
  longint write_valid_edge = -1;
  longint read_valid_edge = -1;
  bit axi_write_done = 1'b0;
  bit axi_read_done = 1'b0;
  int bready_pct = 100;
  int rready_pct = 100;
  int axi_seed = 1;
  logic [31:0] last_rdata;

  // Random inputs, and no checks before the first reset
  int random_cycles = 0;
  int random_seed = 1;
  bit quiet = 1'b1;

  function automatic int unsigned mix(int unsigned value);
    int unsigned x;
    x = value * 32'h9E3779B1;
    x = x ^ (x >> 15);
    x = x * 32'h85EBCA77;
    x = x ^ (x >> 13);
    return x;
  endfunction

  task automatic fail(string text);
    errors++;
    $display("ERROR cycle %0d line %0d: %s", edge_count, line_number, text);
    if (errors >= 20) begin
      $display("BENCH FAIL %0d errors, stopping", errors);
      $finish;
    end
  endtask

  function automatic int kind_number(string name);
    for (int kind = 0; kind < KINDS; kind++)
      if (kind_name[kind] == name)
        return kind;
    return -1;
  endfunction

  function automatic longint transfer_key(int kind, int index);
    return longint'(kind) * 64'd1000000 + longint'(index);
  endfunction

  function automatic int event_number(string name);
    for (int number = 0; number < EVENTS; number++)
      if (event_name[number] == name)
        return number;
    return -1;
  endfunction

  task automatic note_event(int number, longint cycle);
    event_at[transfer_key(number, event_count[number])] = cycle;
    event_count[number]++;
  endtask

  // Every pinned pair of events came, the given number of cycles apart
  task automatic check_pins();
    longint at;
    longint ref_at;
    for (int pin = 0; pin < pin_event.size(); pin++) begin
      if (!event_at.exists(transfer_key(pin_event[pin], pin_index[pin])) ||
          !event_at.exists(transfer_key(pin_ref[pin], pin_ref_index[pin]))) begin
        errors++;
        $display("ERROR case line %0d: no %s or no %s after the line", pin_line[pin], event_name[pin_event[pin]],
                 event_name[pin_ref[pin]]);
        continue;
      end
      at = event_at[transfer_key(pin_event[pin], pin_index[pin])];
      ref_at = event_at[transfer_key(pin_ref[pin], pin_ref_index[pin])];
      if (at - ref_at != pin_cycles[pin]) begin
        errors++;
        $display("ERROR case line %0d: %s %0d at cycle %0d is %0d cycles after %s %0d at cycle %0d, the case gives %0d",
                 pin_line[pin], event_name[pin_event[pin]], pin_index[pin], at, at - ref_at,
                 event_name[pin_ref[pin]], pin_ref_index[pin], ref_at, pin_cycles[pin]);
      end
    end
    $display("pinned events: %0d pairs", pin_event.size());
  endtask

  // Hold a transfer to the model's cycle, or to a listed miss
  task automatic check_transfer(int kind, longint cycle);
    int index;
    longint expected;
    bit listed;
    index = transfers_seen[kind];
    transfers_seen[kind]++;
    note_event(kind, cycle);
    if (index >= model_count[kind]) begin
      fail($sformatf("%s transfer %0d at cycle %0d, the model has no such transfer", kind_name[kind], index, cycle));
      return;
    end
    expected = model_at[transfer_key(kind, index)];
    if (expected == cycle) begin
      transfers_matched++;
      return;
    end
    listed = 1'b0;
    for (int miss = 0; miss < miss_kind.size(); miss++)
      if (miss_kind[miss] == kind && miss_index[miss] == index && miss_model[miss] == expected &&
          miss_rtl[miss] == cycle) begin
        listed = 1'b1;
        miss_seen[miss] = 1'b1;
        $display("LISTED MISS %s transfer %0d at cycle %0d, the model gives %0d: %s", kind_name[kind], index, cycle,
                 expected, miss_reason[miss]);
      end
    if (!listed)
      fail($sformatf("%s transfer %0d at cycle %0d, the model gives %0d", kind_name[kind], index, cycle, expected));
  endtask

  // Every transfer of the model took place, and every listed miss still occurs
  task automatic check_transfer_totals();
    int listed_total;
    listed_total = 0;
    for (int kind = 0; kind < KINDS; kind++)
      if (transfers_seen[kind] != model_count[kind])
        fail($sformatf("%0d %s transfers, the model gives %0d", transfers_seen[kind], kind_name[kind],
                       model_count[kind]));
    for (int miss = 0; miss < miss_kind.size(); miss++)
      if (!miss_seen[miss])
        fail($sformatf("listed miss of %s transfer %0d (model %0d, RTL %0d) no longer occurs",
                       kind_name[miss_kind[miss]], miss_index[miss], miss_model[miss], miss_rtl[miss]));
      else
        listed_total++;
    $display("cycle check: %0d transfers at the model's cycle, %0d listed misses", transfers_matched, listed_total);
  endtask

  // Clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clk period %0.3f ns, aclk period %0.3f ns", period_ns, 2.0 * period_ns);
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Sample the clk ports
  always @(posedge clk) begin
    edge_count++;

    // Reset windows
    if (!rst_n) begin
      if (rst_low_run == 0)
        note_event(EVENT_RST_LOW, edge_count);
      rst_low_run++;
      rst_high_run = 0;
    end else begin
      if (rst_low_run > 0) begin
        rst_high_run = 0;
        note_event(EVENT_RST_HIGH, edge_count);
      end
      rst_low_run = 0;
      rst_high_run++;
    end
    if ((rst_low_run >= 2 || rst_high_run == 1 || rst_high_run == 2) && coef_ready)
      fail("coef_ready high while the core is in reset");
    if ((rst_low_run >= 2 || rst_high_run == 1) && commit_ready)
      fail("commit_ready high while the core is in reset");
    if ((rst_low_run >= 3 || rst_high_run == 1) && rate_valid)
      fail("rate_valid high while the core is in reset");

    if (quiet)
      rate_pending = 1'b0;
    else
      clk_sample();
  end

  task automatic clk_sample();
    // Coefficient transfer
    if (coef_valid && coef_ready) begin
      group_edge[group_head] = edge_count;
      check_transfer(KIND_COEF, edge_count);
      group_head++;
      void'(group_gap.pop_front());
      void'(group_tag.pop_front());
      void'(group_level.pop_front());
      coef_loaded = 1'b0;
    end

    // Commit transfer
    if (commit_ready && !commit_valid)
      fail("commit_ready high without commit_valid");
    if (commit_valid && commit_first_edge < 0)
      commit_first_edge = edge_count;
    if (commit_valid && commit_ready) begin
      if (commit_delta[0] >= 0 && edge_count - commit_first_edge != commit_delta[0])
        fail($sformatf("commit %0d: commit_ready %0d cycles after commit_valid, expected %0d", commits_done,
                       edge_count - commit_first_edge, commit_delta[0]));
      commit_edge[commits_done] = commit_first_edge;
      check_transfer(KIND_COMMIT, edge_count);
      commits_done++;
      commit_first_edge = -1;
      void'(commit_gap.pop_front());
      void'(commit_word.pop_front());
      void'(commit_winner.pop_front());
      void'(commit_delta.pop_front());
      commit_loaded = 1'b0;
    end

    // Rate words
    if (rst_low_run > 0 || rst_high_run == 1)
      rate_pending = 1'b0;
    if (rate_pending && !rate_valid)
      fail("rate_valid fell before its transfer");
    if (rate_pending && rate_valid && rate_data != rate_held)
      fail($sformatf("rate_data changed while waiting: %h then %h", rate_held, rate_data));
    if (rate_valid && !rate_pending) begin
      rate_first_edge = edge_count;
      rate_held = rate_data;
    end
    rate_pending = rate_valid && !rate_ready;
    if (rate_valid && rate_ready) begin
      check_transfer(KIND_RATE, edge_count);
      take_rate();
    end

    // Flush the drivers at the first low sample of rst_n
    if (rst_low_run == 1) begin
      while (group_tag.size() > 0) begin
        void'(group_gap.pop_front());
        void'(group_tag.pop_front());
        void'(group_level.pop_front());
          group_head++;
      end
      while (commit_word.size() > 0) begin
        void'(commit_gap.pop_front());
        void'(commit_word.pop_front());
        void'(commit_winner.pop_front());
        void'(commit_delta.pop_front());
        commits_done++;
      end
      commit_first_edge = -1;
      coef_loaded = 1'b0;
      commit_loaded = 1'b0;
      rate_pending = 1'b0;
    end
  endtask

  task automatic take_rate();
    int index;
    longint due;
    index = rate_next;
    if (index >= epoch_end) begin
      fail($sformatf("unexpected rate word %h", rate_data));
      return;
    end
    if (rate_data[63:32] != expect_tag[index])
      fail($sformatf("rate %0d: tag %h, expected %h", index, rate_data[63:32], expect_tag[index]));
    if (rate_data[26:0] != expect_rate[index][26:0])
      fail($sformatf("rate %0d (tag %h): rate %0d, expected %0d", index, rate_data[63:32], rate_data[26:0],
                     expect_rate[index]));
    if (expect_engine[index] >= 0 && rate_data[31:27] != expect_engine[index][4:0])
      fail($sformatf("rate %0d (tag %h): engine %0d, expected %0d", index, rate_data[63:32], rate_data[31:27],
                     expect_engine[index]));
    if (int'(rate_data[28:27]) >= rdo_pkg::ENGINES)
      fail($sformatf("rate %0d (tag %h): engine %0d does not exist", index, rate_data[63:32], rate_data[31:27]));
    if (round_engine.exists({expect_round[index], rate_data[31:27]}))
      fail($sformatf("rate %0d (tag %h): engine %0d already holds rate %0d of this round", index, rate_data[63:32],
                     rate_data[31:27], round_engine[{expect_round[index], rate_data[31:27]}]));
    round_engine[{expect_round[index], rate_data[31:27]}] = index;
    valid_edge[index] = rate_first_edge;
    transfer_edge[index] = edge_count;
    got_engine[index] = int'(rate_data[31:27]);
    if (expect_ref[index] >= 0) begin
      // Rates leave one a cycle in order, so a rate of a burst leaves no earlier than the cycle after the one
      // ahead of it.
      due = group_edge[expect_ref[index]] + expect_delta[index];
      if (expect_chain[index] != 0 && index > 0 && valid_edge[index - 1] + 1 > due)
        due = valid_edge[index - 1] + 1;
      if (group_edge[expect_ref[index]] < 0)
        fail($sformatf("rate %0d: reference group %0d never transferred", index, expect_ref[index]));
      else if (rate_first_edge != due)
        fail($sformatf("rate %0d: rate_valid %0d cycles after group %0d, expected %0d", index,
                       rate_first_edge - group_edge[expect_ref[index]], expect_ref[index],
                       due - group_edge[expect_ref[index]]));
    end
    if (expect_ref[index] <= -1000) begin
      if (axi_clk_edge[-1000 - expect_ref[index]] < 0)
        fail($sformatf("rate %0d: reference AXI write %0d never transferred", index, -1000 - expect_ref[index]));
      else if (rate_first_edge - axi_clk_edge[-1000 - expect_ref[index]] != expect_delta[index])
        fail($sformatf("rate %0d: rate_valid %0d cycles after AXI write %0d, expected %0d", index,
                       rate_first_edge - axi_clk_edge[-1000 - expect_ref[index]], -1000 - expect_ref[index],
                       expect_delta[index]));
    end else if (expect_ref[index] <= -2) begin
      if (commit_edge[-2 - expect_ref[index]] < 0)
        fail($sformatf("rate %0d: reference commit %0d never transferred", index, -2 - expect_ref[index]));
      else if (rate_first_edge - commit_edge[-2 - expect_ref[index]] != expect_delta[index])
        fail($sformatf("rate %0d: rate_valid %0d cycles after commit_valid of commit %0d, expected %0d", index,
                       rate_first_edge - commit_edge[-2 - expect_ref[index]], -2 - expect_ref[index],
                       expect_delta[index]));
    end
    rate_next++;
  endtask

  // Scan inputs in functional mode
  // scan_en stays low in every test, so no scan input may reach functional
  // state. The scan inputs take a new random value at every falling edge,
  // and every output is checked against the model as in any test. On the
  // layout netlists this is the assertion behind the functional mode's
  // false path from scan_in (top constraints, functional mode).
  always @(negedge clk)
    if (!scan_en)
      scan_in <= 6'($urandom);

  // Test controls
  // The flow constraints time scan_en and test_mode with a setup multicycle
  // of 8 and a 625 ps input delay. Each change of either port must therefore
  // come at most 625 ps after a rising edge of clk and then hold for 10 ns.
  localparam real CONTROL_WINDOW_NS = 0.625;
  localparam real CONTROL_HOLD_NS = 10.0;
  logic scan_en_next = 1'b0;
  logic test_mode_next = 1'b0;
  realtime clk_rise = -1.0;
  realtime scan_en_change = -1.0e6;
  realtime test_mode_change = -1.0e6;

  always @(posedge clk)
    clk_rise = $realtime;

  task automatic check_control(string port, realtime last_change);
    realtime since_rise;
    since_rise = $realtime - clk_rise;
    if ($realtime - last_change < CONTROL_HOLD_NS)
      fail($sformatf("%s changed %0.3f ns after its last change, sooner than the %0.1f ns of the multicycle", port,
                     $realtime - last_change, CONTROL_HOLD_NS));
    if (clk_rise < 0.0 || since_rise <= 0.0 || since_rise > CONTROL_WINDOW_NS + 0.001)
      fail($sformatf("%s changed %0.3f ns after a rising edge of clk, outside the %0.3f ns input delay", port,
                     since_rise, CONTROL_WINDOW_NS));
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

  // SRAM enables
  // The SRAM model counts each edge at which a macro is enabled. A lane's
  // request registers are reset at the third edge that samples rst_n low,
  // so from the fourth on no macro may be enabled.
  localparam int IDLE_SETTLE = 200;
  localparam int IDLE_WATCH = 64;
  longint unsigned enables_seen = 0;

  always @(negedge clk) begin
    if (rst_low_run >= 4 && sram_watch::enables != enables_seen)
      fail($sformatf("%0d SRAM enables at an edge that the lanes spend in reset",
                     sram_watch::enables - enables_seen));
    enables_seen = sram_watch::enables;
  end

  // Once the block is idle, no macro may be enabled
  task automatic check_idle_stores();
    longint unsigned start_count;
    if (!sram_watch::attached) begin
      fail("no fakeram_256x64 model reports its enables to the testbench");
      return;
    end
    repeat (IDLE_SETTLE) @(posedge clk);
    start_count = sram_watch::enables;
    repeat (IDLE_WATCH) @(posedge clk);
    if (sram_watch::enables != start_count)
      fail($sformatf("%0d SRAM enables in %0d cycles of an idle block", sram_watch::enables - start_count, IDLE_WATCH));
    else
      $display("no SRAM enabled in %0d idle cycles, %0d enabled edges in the run", IDLE_WATCH, sram_watch::enables);
  endtask

  // Drive the clk ports
  always @(negedge clk) begin
    int unsigned draw;

    // Test controls
    scan_en <= scan_en_next;
    test_mode <= test_mode_next;

    // Coefficient port
    if (!coef_loaded && group_tag.size() > 0) begin
      coef_loaded = 1'b1;
      coef_wait = group_gap[0];
    end
    if (coef_loaded && coef_wait == 0) begin
      coef_valid <= 1'b1;
      coef_tag <= group_tag[0];
      coef_level <= group_level[0];
    end else begin
      coef_valid <= 1'b0;
      if (coef_loaded)
        coef_wait--;
    end

    // Commit port
    if (!commit_loaded && commit_word.size() > 0) begin
      commit_loaded = 1'b1;
      commit_wait = commit_gap[0];
    end
    if (commit_loaded && commit_wait == 0 && (commit_winner[0] < 0 || rate_next > commit_winner[0])) begin
      commit_valid <= 1'b1;
      if (commit_winner[0] >= 0)
        commit_cmd <= {commit_word[0][15:13], got_engine[commit_winner[0]][4:0], commit_word[0][7:0]};
      else
        commit_cmd <= commit_word[0];
    end else begin
      commit_valid <= 1'b0;
      if (commit_loaded && commit_wait > 0)
        commit_wait--;
    end

    // Rate ready
    if (quiet)
      rate_ready <= 1'b0;
    else case (ready_mode)
      0: rate_ready <= 1'b0;
      2: rate_ready <= (mix(int'(edge_count) ^ ready_b) % 100) < ready_a;
      3: rate_ready <= (edge_count % (ready_a + ready_b)) < ready_a;
      default: rate_ready <= 1'b1;
    endcase

    // Random inputs
    if (random_cycles > 0) begin
      random_cycles--;
      draw = mix(int'(edge_count) + random_seed);
      coef_valid <= draw[0];
      coef_tag <= mix(draw);
      coef_level <= {6{mix(draw + 1)}};
      commit_valid <= draw[1];
      commit_cmd <= draw[31:16];
      rate_ready <= draw[2];
    end

    // Core reset
    if (rst_cycles > 0) begin
      rst_n <= 1'b0;
      rst_cycles--;
    end else begin
      rst_n <= 1'b1;
    end
  end

  // Sample the AXI ports
  always @(posedge aclk) begin
    aedge_count++;
    if (!aresetn) begin
      if (arst_low_run == 0)
        note_event(EVENT_ARST_LOW, 2 * aedge_count - 1);
      arst_low_run++;
      arst_high_run = 0;
    end else begin
      if (arst_low_run > 0)
        note_event(EVENT_ARST_HIGH, 2 * aedge_count - 1);
      arst_low_run = 0;
      arst_high_run++;
    end
    if (arst_low_run >= 2 || arst_high_run == 1) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail("an AXI ready or response valid is high while aresetn resets the slave");
    end
    if (arst_low_run == 1) begin
      axi_write_open = 1'b0;
      axi_read_open = 1'b0;
      write_valid_edge = -1;
      read_valid_edge = -1;
      axi_state = 0;
      if (axi_op.size() > 0)
        $display("%0d AXI accesses dropped by aresetn at cycle %0d", axi_op.size(), edge_count);
      while (axi_op.size() > 0) begin
        axi_done++;
        pop_axi();
      end
    end else if (aresetn && !quiet) begin
      axi_sample();
    end
  end

  task automatic pop_axi();
    void'(axi_op.pop_front());
    void'(axi_waddr.pop_front());
    void'(axi_wdata.pop_front());
    void'(axi_wstrb.pop_front());
    void'(axi_wresp.pop_front());
    void'(axi_raddr.pop_front());
    void'(axi_rdata.pop_front());
    void'(axi_rmask.pop_front());
    void'(axi_rresp.pop_front());
  endtask

  task automatic axi_sample();
    // Write address and data travel together
    if (s_axi_awvalid && !s_axi_wvalid && s_axi_awready)
      fail("s_axi_awready without s_axi_wvalid");
    if (s_axi_wvalid && !s_axi_awvalid && s_axi_wready)
      fail("s_axi_wready without s_axi_awvalid");
    if (s_axi_awvalid && s_axi_wvalid && s_axi_awready != s_axi_wready)
      fail("s_axi_awready and s_axi_wready differ");
    if (axi_write_open && !s_axi_bvalid && aedge_count == axi_write_edge + 1)
      fail("s_axi_bvalid late");
    if (axi_read_open && !s_axi_rvalid && aedge_count == axi_read_edge + 1)
      fail("s_axi_rvalid late");
    if (!axi_write_open && s_axi_bvalid)
      fail("s_axi_bvalid with no write open");
    if (!axi_read_open && s_axi_rvalid)
      fail("s_axi_rvalid with no read open");
    if (axi_write_open && s_axi_bvalid && aedge_count == axi_write_edge)
      fail("s_axi_bvalid in the cycle of the write");

    // Accept an access in the cycle after its valids are seen
    if (s_axi_awvalid && s_axi_wvalid && write_valid_edge < 0)
      write_valid_edge = aedge_count;
    if (s_axi_arvalid && read_valid_edge < 0)
      read_valid_edge = aedge_count;
    if (s_axi_awvalid && s_axi_wvalid && s_axi_awready && s_axi_wready) begin
      if (aedge_count != write_valid_edge + 1)
        fail($sformatf("AXI write to %h accepted %0d aclk cycles after its valids, expected 1", axi_waddr[0],
                       aedge_count - write_valid_edge));
      write_valid_edge = -1;
      axi_write_open = 1'b1;
      axi_write_edge = aedge_count;
      // aclk rises with clk edges 1, 3, 5 and so on
      axi_clk_edge[axi_done] = 2 * aedge_count - 1;
      check_transfer(KIND_AW, 2 * aedge_count - 1);
    end
    if (s_axi_arvalid && s_axi_arready) begin
      if (aedge_count != read_valid_edge + 1)
        fail($sformatf("AXI read of %h accepted %0d aclk cycles after its valid, expected 1", axi_raddr[0],
                       aedge_count - read_valid_edge));
      read_valid_edge = -1;
      axi_read_open = 1'b1;
      axi_read_edge = aedge_count;
      check_transfer(KIND_AR, 2 * aedge_count - 1);
    end
    if (axi_write_open && s_axi_bvalid && s_axi_bready && axi_write_edge != aedge_count) begin
      axi_write_open = 1'b0;
      axi_write_done = 1'b1;
      check_transfer(KIND_B, 2 * aedge_count - 1);
      if (axi_wresp[0] < 4 && s_axi_bresp != axi_wresp[0][1:0])
        fail($sformatf("AXI write of %h to %h: response %0d, expected %0d", axi_wdata[0], axi_waddr[0],
                       s_axi_bresp, axi_wresp[0]));
    end
    if (axi_read_open && s_axi_rvalid && s_axi_rready && axi_read_edge != aedge_count) begin
      axi_read_open = 1'b0;
      axi_read_done = 1'b1;
      check_transfer(KIND_R, 2 * aedge_count - 1);
      last_rdata = s_axi_rdata;
      if (axi_op[0] == "d")
        $display("read %h: %h, response %0d", axi_raddr[0], s_axi_rdata, s_axi_rresp);
      else if (axi_op[0] != "p") begin
        if (s_axi_rresp != axi_rresp[0][1:0])
          fail($sformatf("AXI read of %h: response %0d, expected %0d", axi_raddr[0], s_axi_rresp, axi_rresp[0]));
        if ((s_axi_rdata & axi_rmask[0]) != (axi_rdata[0] & axi_rmask[0]))
          fail($sformatf("AXI read of %h: data %h, expected %h under mask %h", axi_raddr[0], s_axi_rdata,
                         axi_rdata[0], axi_rmask[0]));
      end
    end
  endtask

  // Drive the AXI ports
  always @(negedge aclk) begin
    int unsigned draw;
    s_axi_bready <= (mix(int'(aedge_count) ^ axi_seed) % 100) < bready_pct;
    s_axi_rready <= (mix(int'(aedge_count) ^ (axi_seed + 7)) % 100) < rready_pct;
    if (arst_cycles > 0) begin
      aresetn <= 1'b0;
      arst_cycles--;
    end else begin
      aresetn <= 1'b1;
    end

    if (random_cycles > 0) begin
      draw = mix(int'(aedge_count) + random_seed + 3);
      s_axi_awvalid <= draw[0];
      s_axi_wvalid <= draw[1];
      s_axi_arvalid <= draw[2];
      s_axi_bready <= draw[3];
      s_axi_rready <= draw[4];
      s_axi_wstrb <= draw[8:5];
      s_axi_awaddr <= {4'd0, draw[14:9], 2'd0};
      s_axi_araddr <= {4'd0, draw[20:15], 2'd0};
      s_axi_wdata <= mix(draw);
    end else if (!aresetn || arst_cycles > 0 || arst_low_run > 0 || quiet) begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_arvalid <= 1'b0;
    end else begin
      axi_step();
    end
  end

  task automatic axi_step();
    bit want_write;
    bit want_read;
    if (axi_state == 0 && axi_op.size() > 0) begin
      axi_state = 1;
      axi_write_done = 1'b0;
      axi_read_done = 1'b0;
      axi_polls = 0;
      axi_wait = 0;
    end
    if (axi_state == 0) begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_arvalid <= 1'b0;
      return;
    end
    want_write = axi_op[0] == "w" || axi_op[0] == "b" || axi_op[0] == "s";
    want_read = axi_op[0] == "r" || axi_op[0] == "b" || axi_op[0] == "p" || axi_op[0] == "d";

    // Finish or repeat the access
    if ((!want_write || axi_write_done) && (!want_read || axi_read_done)) begin
      if (axi_op[0] == "p" && (last_rdata & axi_rmask[0]) != (axi_rdata[0] & axi_rmask[0])) begin
        axi_polls++;
        if (axi_polls > 2000)
          fail($sformatf("AXI poll of %h never read %h under mask %h (last %h)", axi_raddr[0], axi_rdata[0],
                         axi_rmask[0], last_rdata));
        else begin
          axi_read_done = 1'b0;
          axi_wait = 0;
        end
      end
      if (axi_read_done || axi_op[0] != "p") begin
        axi_state = 0;
        axi_done++;
        pop_axi();
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        s_axi_arvalid <= 1'b0;
        return;
      end
    end

    // Address phases
    if (want_write && !axi_write_done && !axi_write_open) begin
      s_axi_awaddr <= axi_waddr[0][11:0];
      s_axi_wdata <= axi_wdata[0];
      s_axi_wstrb <= axi_wstrb[0][3:0];
      if (axi_op[0] == "s" && axi_wait < 3) begin
        s_axi_awvalid <= 1'b1;
        s_axi_wvalid <= 1'b0;
        axi_wait++;
      end else begin
        s_axi_awvalid <= 1'b1;
        s_axi_wvalid <= 1'b1;
      end
    end else begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
    end
    if (want_read && !axi_read_done && !axi_read_open) begin
      s_axi_araddr <= axi_raddr[0][11:0];
      s_axi_arvalid <= 1'b1;
    end else begin
      s_axi_arvalid <= 1'b0;
    end
  endtask

  // Script
  function automatic int wait_met(string kind, int value, longint since);
    case (kind)
      "rates": return rate_next >= value;
      "groups": return group_head >= value;
      "commits": return commits_done >= value;
      "axi": return axi_done >= value;
      "cycles": return edge_count >= since + value;
      "reset": return rst_cycles == 0 && arst_cycles == 0 && rst_n && aresetn && rst_high_run > 1 &&
                      arst_high_run > 1;
      "idle": return group_tag.size() == 0 && commit_word.size() == 0 && rate_next >= value && !rate_valid &&
                     axi_op.size() == 0;
      default: return 1;
    endcase
  endfunction

  task automatic run_line(string line);
    string kind;
    string word;
    string figure;
    string reference;
    int count;
    int a;
    int b;
    int c;
    int d;
    int e;
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    logic [LEVEL_WIDTH-1:0] levels;
    longint since;
    count = $sscanf(line, "%s", kind);
    case (kind)
      "P": $display("phase %s at cycle %0d", line.substr(2, line.len() - 1), edge_count);
      "Q": $display("%s", line.substr(2, line.len() - 1));
      "D": count = $sscanf(line, "%s %d", kind, watchdog);
      "G": begin
        count = $sscanf(line, "%s %d %h %h", kind, a, x, levels);
        group_gap.push_back(a);
        group_tag.push_back(x);
        group_level.push_back(levels);
        groups_total++;
      end
      "C": begin
        c = -1;
        count = $sscanf(line, "%s %d %h %d %d", kind, a, x, b, c);
        commit_gap.push_back(a);
        commit_word.push_back(x[15:0]);
        commit_winner.push_back(b);
        commit_delta.push_back(c);
      end
      "W": begin
        count = $sscanf(line, "%s %s %d", kind, word, a);
        if (!(word inside {"rates", "groups", "commits", "axi", "cycles", "reset", "idle"}))
          fail($sformatf("unknown wait '%s'", word));
        since = edge_count;
        while (!wait_met(word, a, since))
          @(posedge clk) #(period_ns / 4.0);
        if (word == "reset")
          quiet = 1'b0;
      end
      "K": begin
        count = $sscanf(line, "%s %s %d", kind, word, a);
        case (word)
          "groups": b = group_head;
          "rates": b = rate_next;
          "commits": b = commits_done;
          default: b = -1;
        endcase
        if (a != b)
          fail($sformatf("%s count %0d, expected %0d", word, b, a));
      end
      "R": count = $sscanf(line, "%s %d %d %d", kind, ready_mode, ready_a, ready_b);
      "T": begin
        count = $sscanf(line, "%s %d %d", kind, a, b);
        if (count != 3)
          fail($sformatf("cannot read the test control line '%s'", line));
        scan_en_next = a[0];
        test_mode_next = b[0];
      end
      "Y": count = $sscanf(line, "%s %d %d %d", kind, bready_pct, rready_pct, axi_seed);
      "A", "a": begin
        count = $sscanf(line, "%s %s %h %h %h %d %h %h %h %d", kind, word, a, x, b, c, d, y, z, e);
        axi_op.push_back(word);
        axi_waddr.push_back(a);
        axi_wdata.push_back(x);
        axi_wstrb.push_back(b);
        axi_wresp.push_back(c);
        axi_raddr.push_back(d);
        axi_rdata.push_back(y);
        axi_rmask.push_back(z);
        axi_rresp.push_back(e);
        axi_total++;
        if (kind == "A")
          while (axi_done < axi_total)
            @(posedge clk) #(period_ns / 4.0);
      end
      "X": begin
        count = $sscanf(line, "%s %s %d", kind, word, a);
        if (word == "c" || word == "b")
          rst_cycles = a;
        if (word == "a" || word == "b") begin
          count = $sscanf(line, "%s %s %d %d", kind, word, a, b);
          arst_cycles = word == "b" ? b : a;
        end
      end
      "Z": begin
        count = $sscanf(line, "%s %d %d", kind, random_cycles, random_seed);
        quiet = 1'b1;
        while (random_cycles > 0)
          @(posedge clk) #(period_ns / 4.0);
        rst_cycles = 8;
        arst_cycles = 2;
        while (!wait_met("reset", 0, 0))
          @(posedge clk) #(period_ns / 4.0);
        quiet = 1'b0;
      end
      "N": begin
        count = $sscanf(line, "%s %d", kind, a);
        if (a != 0 && rate_next < epoch_end)
          fail($sformatf("%0d rates of the epoch never arrived", epoch_end - rate_next));
        rate_next = epoch_end;
        epoch++;
        while (epoch_end < expect_epoch.size() && expect_epoch[epoch_end] == epoch)
          epoch_end++;
      end
      "F": begin
        count = $sscanf(line, "%s %s %d %d %d", kind, word, a, b, c);
        if (word == "sustained") begin
          count = $sscanf(line, "%s %s %d %d %s", kind, word, a, b, figure);
          figure_sustained(a, b, figure);
        end else if (word == "latency" || word == "oldest")
          figure_latency(a, b, c, word == "latency");
      end
      "V": begin
        count = $sscanf(line, "%s %d %d %d", kind, a, b, c);
        if (group_edge[a] < 0 || axi_clk_edge[b] < 0)
          fail($sformatf("group %0d or AXI write %0d never transferred", a, b));
        else if (group_edge[a] - axi_clk_edge[b] != c)
          fail($sformatf("group %0d transferred %0d cycles after AXI write %0d, expected %0d", a,
                         group_edge[a] - axi_clk_edge[b], b, c));
      end
      "B": begin
        count = $sscanf(line, "%s %s %s %d", kind, word, reference, a);
        b = event_number(word);
        c = event_number(reference);
        if (count != 4 || b < 0 || c < 0)
          fail($sformatf("cannot read the pin line '%s'", line));
        else begin
          pin_event.push_back(b);
          pin_index.push_back(event_count[b]);
          pin_ref.push_back(c);
          pin_ref_index.push_back(event_count[c]);
          pin_cycles.push_back(a);
          pin_line.push_back(line_number + 1);
        end
      end
      "E", "H", "U", "S", "#": ;
      default: fail($sformatf("unknown case line '%s'", line));
    endcase
  endtask

  task automatic figure_sustained(int first, int last, string model_figure);
    longint bin_total;
    longint cycles;
    real percent;
    bin_total = 0;
    for (int index = first + 1; index <= last; index++)
      bin_total += expect_bins[index];
    cycles = transfer_edge[last] - transfer_edge[first];
    if (cycles <= 0) begin
      fail("sustained window is empty");
      return;
    end
    percent = 100.0 * real'(bin_total) / (real'(PEAK_BINS) * real'(cycles));
    $display("sustained window: rates %0d to %0d, %0d context-coded bins in %0d cycles", first, last, bin_total,
             cycles);
    $display("FIGURE sustained_pct %0.1f", percent);
    if ($sformatf("%0.1f", percent) != model_figure)
      fail($sformatf("sustained_pct %0.1f, the model gives %s", percent, model_figure));
  endtask

  task automatic figure_latency(int index, longint last_e3, int model_latency, bit figure);
    $display("rate %0d: last bin in E3 at cycle %0d, rate_valid at cycle %0d, latency %0d", index, last_e3,
             valid_edge[index], valid_edge[index] - last_e3);
    if (valid_edge[index] - last_e3 > 6)
      fail($sformatf("rate %0d: latency %0d is over the limit of 6", index, valid_edge[index] - last_e3));
    if (valid_edge[index] - last_e3 != model_latency)
      fail($sformatf("rate %0d: latency %0d, the model gives %0d", index, valid_edge[index] - last_e3, model_latency));
    if (figure)
      $display("FIGURE rate_latency_cycles %0d", valid_edge[index] - last_e3);
  endtask

  // Load the case file
  task automatic load_case();
    int handle;
    string line;
    string kind;
    int count;
    int engines;
    int e_epoch;
    logic [31:0] tag;
    int engine;
    int rate;
    int bin_total;
    int reference;
    int delta;
    int round_id;
    int chain;
    string path;
    string folder;
    string word;
    int transfer_kind;
    longint cycle;
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    path = {folder, "/", test_name, ".txt"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    e_epoch = 0;
    engines = -1;
    while ($fgets(line, handle) > 0) begin
      if (line.len() > 0 && line[line.len() - 1] == "\n")
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0)
        continue;
      lines.push_back(line);
      count = $sscanf(line, "%s", kind);
      if (kind == "H")
        count = $sscanf(line, "%s %d", kind, engines);
      if (kind == "N")
        e_epoch++;
      if (kind == "E") begin
        chain = 0;
        count = $sscanf(line, "%s %h %d %d %d %d %d %d %d", kind, tag, engine, rate, bin_total, reference, delta,
                        round_id, chain);
        expect_tag.push_back(tag);
        expect_engine.push_back(engine);
        expect_rate.push_back(rate);
        expect_bins.push_back(bin_total);
        expect_ref.push_back(reference);
        expect_delta.push_back(delta);
        expect_epoch.push_back(e_epoch);
        expect_round.push_back(round_id);
        expect_chain.push_back(chain);
        valid_edge.push_back(-1);
        transfer_edge.push_back(-1);
        got_engine.push_back(0);
      end
      if (kind == "G")
        group_edge.push_back(-1);
      if (kind == "C")
        commit_edge.push_back(-1);
      if (kind == "A" || kind == "a")
        axi_clk_edge.push_back(-1);
      if (kind == "S") begin
        count = $sscanf(line, "%s %s %d %d", kind, word, reference, cycle);
        transfer_kind = kind_number(word);
        if (count != 4 || transfer_kind < 0 || reference != model_count[transfer_kind]) begin
          $display("BENCH FAIL %s: cannot read the transfer line '%s'", path, line);
          $finish;
        end
        model_at[transfer_key(transfer_kind, reference)] = cycle;
        model_count[transfer_kind]++;
      end
      if (kind == "U") begin
        count = $sscanf(line, "%s %d %d", kind, reference, delta);
        apart_first.push_back(reference);
        apart_second.push_back(delta);
      end
    end
    $fclose(handle);
    if (engines != rdo_pkg::ENGINES) begin
      $display("BENCH FAIL %s was generated for %0d engines per lane, the build has %0d", path, engines,
               rdo_pkg::ENGINES);
      $finish;
    end
    epoch_end = 0;
    while (epoch_end < expect_epoch.size() && expect_epoch[epoch_end] == 0)
      epoch_end++;
    $display("case %s: %0d lines, %0d expected rates", path, lines.size(), expect_tag.size());
    load_misses({folder, "/cycle_misses.txt"});
  endtask

  // Load the listed misses of this test
  task automatic load_misses(string path);
    int handle;
    int count;
    string line;
    string test;
    string kind;
    int index;
    longint model;
    longint rtl;
    int skip;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("BENCH FAIL cannot open the list of cycle misses %s", path);
      $finish;
    end
    while ($fgets(line, handle) > 0) begin
      if (line.len() > 0 && line[line.len() - 1] == "\n")
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "#")
        continue;
      count = $sscanf(line, "%s %s %d %d %d", test, kind, index, model, rtl);
      if (count != 5 || kind_number(kind) < 0) begin
        $display("BENCH FAIL %s: cannot read the miss '%s'", path, line);
        $finish;
      end
      if (test != test_name)
        continue;
      // The reason is the rest of the line after the five fields
      skip = 0;
      for (int field = 0; field < 5; field++) begin
        while (skip < line.len() && line[skip] == " ")
          skip++;
        while (skip < line.len() && line[skip] != " ")
          skip++;
      end
      while (skip < line.len() && line[skip] == " ")
        skip++;
      if (skip >= line.len()) begin
        $display("BENCH FAIL %s: the miss '%s' gives no reason", path, line);
        $finish;
      end
      miss_kind.push_back(kind_number(kind));
      miss_index.push_back(index);
      miss_model.push_back(model);
      miss_rtl.push_back(rtl);
      miss_reason.push_back(line.substr(skip, line.len() - 1));
      miss_seen.push_back(1'b0);
    end
    $fclose(handle);
    $display("%0d listed cycle misses for %s", miss_kind.size(), test_name);
  endtask

  // Watchdog
  initial begin
    @(posedge clk);
    while (!finished) begin
      @(posedge clk);
      if (edge_count > watchdog) begin
        $display("ERROR watchdog: no verdict after %0d cycles, case line %0d: %s", watchdog, line_number,
                 line_number < lines.size() ? lines[line_number] : "end");
        $display("groups sent %0d of %0d, rates received %0d, commits %0d, AXI accesses %0d", group_head,
                 groups_total, rate_next, commits_done, axi_done);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end
  end

  // Main sequence
  // Script lines run a quarter period after the rising edge, once every sampling block has seen
  // that edge, and the drivers act on them at the next falling edge.
  initial begin
    if ($value$plusargs("test=%s", test_name))
      $display("test %s", test_name);
    load_case();
    @(posedge clk) #(period_ns / 4.0);
    for (line_number = 0; line_number < lines.size(); line_number++)
      run_line(lines[line_number]);
    if (rate_next < epoch_end)
      fail($sformatf("%0d expected rates never arrived", epoch_end - rate_next));
    for (int pair = 0; pair < apart_first.size(); pair++)
      if (transfer_edge[apart_first[pair]] >= 0 && transfer_edge[apart_second[pair]] >= 0 &&
          got_engine[apart_first[pair]] == got_engine[apart_second[pair]])
        fail($sformatf("rates %0d and %0d were open together on engine %0d", apart_first[pair], apart_second[pair],
                       got_engine[apart_first[pair]]));
    finished = 1'b1;
    $display("script done at cycle %0d, %0d rates checked, %0d groups sent", edge_count, rate_next, group_head);
    check_idle_stores();
    repeat (4) @(posedge clk);
    check_transfer_totals();
    check_pins();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
