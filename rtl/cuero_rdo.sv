// Cuero-RDO top
module cuero_rdo
  import rdo_pkg::*;
(
  input  logic                         clk,
  input  logic                         aclk,
  input  logic                         rst_n,
  input  logic                         aresetn,

  // Coefficients
  input  logic                         coef_valid,
  output logic                         coef_ready,
  input  logic [LEVELS*LEVEL_BITS-1:0] coef_level,
  input  logic [TAG_BITS-1:0]          coef_tag,

  // Rates
  output logic                         rate_valid,
  input  logic                         rate_ready,
  output logic [63:0]                  rate_data,

  // Commits
  input  logic                         commit_valid,
  output logic                         commit_ready,
  input  logic [15:0]                  commit_cmd,

  // AXI4-Lite
  input  logic                         s_axi_awvalid,
  output logic                         s_axi_awready,
  input  logic [11:0]                  s_axi_awaddr,
  input  logic                         s_axi_wvalid,
  output logic                         s_axi_wready,
  input  logic [31:0]                  s_axi_wdata,
  input  logic [3:0]                   s_axi_wstrb,
  output logic                         s_axi_bvalid,
  input  logic                         s_axi_bready,
  output logic [1:0]                   s_axi_bresp,
  input  logic                         s_axi_arvalid,
  output logic                         s_axi_arready,
  input  logic [11:0]                  s_axi_araddr,
  output logic                         s_axi_rvalid,
  input  logic                         s_axi_rready,
  output logic [31:0]                  s_axi_rdata,
  output logic [1:0]                   s_axi_rresp,

  // Test
  input  logic                         scan_en,
  input  logic                         test_mode,
  // Chains 4 and 5 are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]                   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]                   scan_out
);

  localparam int GROUP_BITS = LEVELS * LEVEL_BITS;
  localparam int IDS = LANES * 4;
  localparam int ROWS = 2;
  localparam int COLUMNS = LANES / ROWS;

  // Core reset register
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Dispatcher to lanes
  logic [LANES-1:0]      dispatch_valid;
  logic                  dispatch_op;
  logic [1:0]            dispatch_engine;
  logic                  dispatch_first;
  logic                  dispatch_last;
  logic [1:0]            dispatch_round;
  logic [1:0]            dispatch_src_set;
  logic [1:0]            dispatch_page;
  logic [GROUP_BITS-1:0] dispatch_level;
  logic [IDS-1:0]        engine_credit;

  // Collector to lanes
  logic                  store_valid;
  logic [1:0]            store_kind;
  logic [1:0]            store_set;
  logic [4:0]            store_row;
  logic [1:0]            store_slot;
  logic [ROW_BITS-1:0]   store_data;
  logic [LANES-1:0]      source_valid;
  logic [1:0]            source_engine;
  logic [7:0]            source_addr;
  logic [LANES-1:0]      rate_credit;

  // Lanes to collector
  logic [LANES-1:0]           lane_rate_valid;
  logic [LANES*2-1:0]         lane_rate_engine;
  logic [LANES*RATE_BITS-1:0] lane_rate;
  logic [LANES-1:0]           lane_cs_valid;
  logic [ROW_BITS-1:0]        lane_cs_data [LANES];
  logic [OPS-1:0]             lane_armed [LANES];
  logic [OPS-1:0]             lane_clear [LANES];
  logic                       cs_valid_any;
  logic [ROW_BITS-1:0]        cs_data_any;
  logic [OPS-1:0]             armed_all;
  logic [OPS-1:0]             clear_all;

  // Commands between units
  logic                  order_push;
  logic [2:0]            order_lane;
  logic [TAG_BITS-1:0]   order_tag;
  logic                  order_free;
  logic                  command_valid;
  logic [15:0]           command;
  logic                  command_taken;
  logic                  op_push;
  logic [1:0]            op_slot;
  logic                  op_init;
  logic [1:0]            op_target;
  logic [1:0]            op_src_set;
  logic [1:0]            op_page;
  logic                  op_all_pages;
  logic [4:0]            op_engine;
  logic [1:0]            op_round;
  logic [CTX_BITS-1:0]   op_word;
  logic [OPS-1:0]        slot_freed;

  // Register block crossings
  logic                  enable;
  logic [7:0]            status_clear;
  logic [7:0]            status;
  logic                  init_request;
  logic [1:0]            init_set;
  logic [CTX_BITS-1:0]   init_word;
  logic                  init_ack;
  logic                  init_busy;
  logic [3:0]            rounds_undecided;
  logic [1:0]            rounds_current;
  logic [2:0]            rounds_ops;
  logic [31:0]           rates_count;
  logic [31:0]           commits_count;

  rdo_dispatch u_dispatch (
    .clk              (clk),
    .rst_pin_n        (rst_n),
    .test_mode        (test_mode),
    .coef_valid       (coef_valid),
    .coef_ready       (coef_ready),
    .coef_level       (coef_level),
    .coef_tag         (coef_tag),
    .enable           (enable),
    .engine_credit    (engine_credit),
    .grp_valid        (dispatch_valid),
    .grp_op           (dispatch_op),
    .grp_engine       (dispatch_engine),
    .grp_first        (dispatch_first),
    .grp_last         (dispatch_last),
    .grp_round        (dispatch_round),
    .grp_src_set      (dispatch_src_set),
    .grp_page         (dispatch_page),
    .grp_level        (dispatch_level),
    .order_push       (order_push),
    .order_lane       (order_lane),
    .order_tag        (order_tag),
    .order_free       (order_free),
    .command_valid    (command_valid),
    .command          (command),
    .command_taken    (command_taken),
    .op_push          (op_push),
    .op_slot          (op_slot),
    .op_init          (op_init),
    .op_target        (op_target),
    .op_src_set       (op_src_set),
    .op_page          (op_page),
    .op_all_pages     (op_all_pages),
    .op_engine        (op_engine),
    .op_round         (op_round),
    .op_word          (op_word),
    .slot_freed       (slot_freed),
    .init_request     (init_request),
    .init_set         (init_set),
    .init_word        (init_word),
    .init_ack         (init_ack),
    .init_busy        (init_busy),
    .status_clear     (status_clear),
    .status           (status),
    .rounds_undecided (rounds_undecided),
    .rounds_current   (rounds_current),
    .rounds_ops       (rounds_ops)
  );

  rdo_collect u_collect (
    .clk           (clk),
    .rst_pin_n     (rst_n),
    .test_mode     (test_mode),
    .commit_valid  (commit_valid),
    .commit_ready  (commit_ready),
    .commit_cmd    (commit_cmd),
    .command_valid (command_valid),
    .command       (command),
    .command_taken (command_taken),
    .order_push    (order_push),
    .order_lane    (order_lane),
    .order_tag     (order_tag),
    .order_free    (order_free),
    .lrate_valid   (lane_rate_valid),
    .lrate_engine  (lane_rate_engine),
    .lrate_rate    (lane_rate),
    .lrate_credit  (rate_credit),
    .rate_valid    (rate_valid),
    .rate_ready    (rate_ready),
    .rate_data     (rate_data),
    .op_push       (op_push),
    .op_slot       (op_slot),
    .op_init       (op_init),
    .op_target     (op_target),
    .op_src_set    (op_src_set),
    .op_page       (op_page),
    .op_all_pages  (op_all_pages),
    .op_engine     (op_engine),
    .op_round      (op_round),
    .op_word       (op_word),
    .slot_freed    (slot_freed),
    .status_armed  (armed_all),
    .status_clear  (clear_all),
    .cs_valid      (cs_valid_any),
    .cs_data       (cs_data_any),
    .cw_valid      (store_valid),
    .cw_kind       (store_kind),
    .cw_set        (store_set),
    .cw_row        (store_row),
    .cw_slot       (store_slot),
    .cw_data       (store_data),
    .cr_valid      (source_valid),
    .cr_engine     (source_engine),
    .cr_addr       (source_addr),
    .rates_count   (rates_count),
    .commits_count (commits_count)
  );

  rdo_axi_regs u_axi_regs (
    .aclk             (aclk),
    .aresetn          (aresetn),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .enable           (enable),
    .status_clear     (status_clear),
    .status           (status),
    .init_request     (init_request),
    .init_set         (init_set),
    .init_word        (init_word),
    .init_ack         (init_ack),
    .init_busy        (init_busy),
    .core_rst_n       (rst_q),
    .rounds_undecided (rounds_undecided),
    .rounds_current   (rounds_current),
    .rounds_ops       (rounds_ops),
    .rates_count      (rates_count),
    .commits_count    (commits_count)
  );

  // Broadcast stage, one copy for each row of lanes
  // Each copy is placed in the strip beside its row's group pins, so the
  // broadcast runs along the strips and leaves the spine to the commit bus.
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [COLUMNS-1:0]    valid;
    logic                  op;
    logic [1:0]            engine;
    logic                  first;
    logic                  last;
    logic [1:0]            round;
    logic [1:0]            src_set;
    logic [1:0]            page;
    logic [GROUP_BITS-1:0] level;

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        valid <= '0;
      end else begin
        valid <= dispatch_valid[r*COLUMNS +: COLUMNS];
      end
    end

    logic grp_clk;

    rdo_clock_gate u_grp_gate (
      .clk         (clk),
      .enable      (dispatch_valid != '0),
      .test_enable (test_mode),
      .gated_clk   (grp_clk)
    );

    always_ff @(posedge grp_clk) begin
      op <= dispatch_op;
      engine <= dispatch_engine;
      first <= dispatch_first;
      last <= dispatch_last;
      round <= dispatch_round;
      src_set <= dispatch_src_set;
      page <= dispatch_page;
      level <= dispatch_level;
    end
  end

  // Store command stage
  logic                cw_valid;
  logic [1:0]          cw_kind;
  logic [1:0]          cw_set;
  logic [4:0]          cw_row;
  logic [1:0]          cw_slot;
  logic [ROW_BITS-1:0] cw_data;
  logic [LANES-1:0]    cr_valid;
  logic [1:0]          cr_engine;
  logic [7:0]          cr_addr;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      cw_valid <= 1'b0;
      cr_valid <= '0;
    end else begin
      cw_valid <= store_valid;
      cr_valid <= source_valid;
    end
  end

  logic cw_clk;

  rdo_clock_gate u_cw_gate (
    .clk         (clk),
    .enable      (store_valid),
    .test_enable (test_mode),
    .gated_clk   (cw_clk)
  );

  always_ff @(posedge cw_clk) begin
    cw_kind <= store_kind;
    cw_set <= store_set;
    cw_row <= store_row;
    cw_slot <= store_slot;
    cw_data <= store_data;
  end

  always_ff @(posedge clk) begin
    if (source_valid != '0) begin
      cr_engine <= source_engine;
      cr_addr <= source_addr;
    end
  end

  // Lanes
  logic [3:0] lane_scan [LANES+1];

  assign lane_scan[0] = scan_in[3:0];
  assign scan_out = {2'b00, lane_scan[LANES]};

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [ENGINES-1:0] credit;

    rdo_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_q),
      .grp_valid    (g_row[l / COLUMNS].valid[l % COLUMNS]),
      .grp_op       (g_row[l / COLUMNS].op),
      .grp_engine   (g_row[l / COLUMNS].engine),
      .grp_first    (g_row[l / COLUMNS].first),
      .grp_last     (g_row[l / COLUMNS].last),
      .grp_round    (g_row[l / COLUMNS].round),
      .grp_src_set  (g_row[l / COLUMNS].src_set),
      .grp_page     (g_row[l / COLUMNS].page),
      .grp_level    (g_row[l / COLUMNS].level),
      .credit       (credit),
      .lrate_valid  (lane_rate_valid[l]),
      .lrate_engine (lane_rate_engine[2*l +: 2]),
      .lrate_rate   (lane_rate[RATE_BITS*l +: RATE_BITS]),
      .lrate_credit (rate_credit[l]),
      .cw_valid     (cw_valid),
      .cw_kind      (cw_kind),
      .cw_set       (cw_set),
      .cw_row       (cw_row),
      .cw_slot      (cw_slot),
      .cw_data      (cw_data),
      .cr_valid     (cr_valid[l]),
      .cr_engine    (cr_engine),
      .cr_addr      (cr_addr),
      .cs_valid     (lane_cs_valid[l]),
      .cs_data      (lane_cs_data[l]),
      .status_armed (lane_armed[l]),
      .status_clear (lane_clear[l]),
      .cfg_lane     (3'(l)),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .scan_in      (lane_scan[l]),
      .scan_out     (lane_scan[l+1])
    );

    for (genvar e = 0; e < 4; e++) begin : g_credit
      if (e < ENGINES) begin : g_engine
        assign engine_credit[4*l+e] = credit[e];
      end else begin : g_missing
        assign engine_credit[4*l+e] = 1'b0;
      end
    end
  end

  // Source data merged column by column
  // Each column's merge is a module of its own, placed in the spine between
  // the column's two lanes, and adds their data to the merge of the columns
  // west of it. The spine then carries one 128-bit bus toward the collector
  // and not one for each lane.
  logic [ROW_BITS-1:0] column_cs_data [COLUMNS+1];

  assign column_cs_data[0] = '0;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    rdo_source_merge #(
      .WIDTH (ROW_BITS)
    ) u_merge (
      .south  (lane_cs_data[c]),
      .north  (lane_cs_data[c+COLUMNS]),
      .west   (column_cs_data[c]),
      .merged (column_cs_data[c+1])
    );
  end

  assign cs_data_any = column_cs_data[COLUMNS];

  // Status across lanes
  always_comb begin
    cs_valid_any = |lane_cs_valid;
    armed_all = '1;
    clear_all = '1;
    for (int l = 0; l < LANES; l++) begin
      armed_all = armed_all & lane_armed[l];
      clear_all = clear_all & lane_clear[l];
    end
  end

endmodule
