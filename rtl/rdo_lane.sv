// Lane partition
module rdo_lane (
  input  logic                               clk,
  input  logic                               rst_n,

  // Group broadcast
  input  logic                               grp_valid,
  input  logic                               grp_op,
  input  logic [1:0]                         grp_engine,
  input  logic                               grp_first,
  input  logic                               grp_last,
  input  logic [1:0]                         grp_round,
  input  logic [1:0]                         grp_src_set,
  input  logic [1:0]                         grp_page,
  input  logic [rdo_pkg::LEVELS*rdo_pkg::LEVEL_BITS-1:0] grp_level,
  output logic [rdo_pkg::ENGINES-1:0]        credit,

  // Rates
  output logic                               lrate_valid,
  output logic [1:0]                         lrate_engine,
  output logic [rdo_pkg::RATE_BITS-1:0]      lrate_rate,
  input  logic                               lrate_credit,

  // Store commands and source reads
  input  logic                               cw_valid,
  input  logic [1:0]                         cw_kind,
  input  logic [1:0]                         cw_set,
  input  logic [4:0]                         cw_row,
  input  logic [1:0]                         cw_slot,
  input  logic [rdo_pkg::ROW_BITS-1:0]       cw_data,
  input  logic                               cr_valid,
  input  logic [1:0]                         cr_engine,
  input  logic [7:0]                         cr_addr,
  output logic                               cs_valid,
  output logic [rdo_pkg::ROW_BITS-1:0]       cs_data,

  // Operation table status
  output logic [rdo_pkg::OPS-1:0]            status_armed,
  output logic [rdo_pkg::OPS-1:0]            status_clear,
  input  logic [2:0]                         cfg_lane,

  // Scan
  input  logic                               scan_en,
  input  logic                               test_mode,
  input  logic [3:0]                         scan_in,
  output logic [3:0]                         scan_out
);

  localparam int ENGINES = rdo_pkg::ENGINES;
  localparam int OPS = rdo_pkg::OPS;
  localparam int ROW = rdo_pkg::ROW_BITS;
  localparam int RATE = rdo_pkg::RATE_BITS;
  localparam int LEVEL_WORD = rdo_pkg::LEVELS * rdo_pkg::LEVEL_BITS;
  localparam int ORDER = 32;

  // Pin registers
  logic                  reset_n;
  logic                  grp_valid_q;
  logic                  grp_op_q;
  logic [1:0]            grp_engine_q;
  logic                  grp_first_q;
  logic                  grp_last_q;
  logic [1:0]            grp_round_q;
  logic [1:0]            grp_src_set_q;
  logic [1:0]            grp_page_q;
  logic [LEVEL_WORD-1:0] grp_level_q;
  logic                  lrate_credit_q;
  logic                  cw_valid_q;
  logic [1:0]            cw_kind_q;
  logic [1:0]            cw_set_q;
  logic [4:0]            cw_row_q;
  logic [1:0]            cw_slot_q;
  logic [ROW-1:0]        cw_data_q;
  logic                  cr_valid_q;
  logic [1:0]            cr_engine_q;
  logic [7:0]            cr_addr_q;
  logic [2:0]            cfg_lane_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grp_valid_q <= 1'b0;
      lrate_credit_q <= 1'b0;
      cw_valid_q <= 1'b0;
      cr_valid_q <= 1'b0;
    end else begin
      grp_valid_q <= grp_valid;
      lrate_credit_q <= lrate_credit;
      cw_valid_q <= cw_valid;
      cr_valid_q <= cr_valid;
    end
  end

  always_ff @(posedge clk) begin
    grp_op_q <= grp_op;
    grp_engine_q <= grp_engine;
    grp_first_q <= grp_first;
    grp_last_q <= grp_last;
    grp_round_q <= grp_round;
    grp_src_set_q <= grp_src_set;
    grp_page_q <= grp_page;
    grp_level_q <= grp_level;
    cw_kind_q <= cw_kind;
    cw_set_q <= cw_set;
    cw_row_q <= cw_row;
    cw_slot_q <= cw_slot;
    cw_data_q <= cw_data;
    cr_engine_q <= cr_engine;
    cr_addr_q <= cr_addr;
    cfg_lane_q <= cfg_lane;
  end

  // Decode markers and retires
  logic           group;
  logic           marker;
  logic [1:0]     marker_slot;
  logic           marker_init;
  logic [1:0]     marker_set;
  logic [1:0]     marker_page;
  logic           marker_all_pages;
  logic [OPS-1:0] retire;

  assign group = grp_valid_q && !grp_op_q;
  assign marker = grp_valid_q && grp_op_q;
  assign marker_slot = grp_level_q[1:0];
  assign marker_init = grp_level_q[2];
  assign marker_set = grp_level_q[4:3];
  assign marker_page = grp_level_q[6:5];
  assign marker_all_pages = grp_level_q[7] || marker_init;

  for (genvar slot = 0; slot < OPS; slot++) begin : g_retire
    assign retire[slot] = cw_valid_q && cw_kind_q == 2'd3 && cw_slot_q == 2'(slot);
  end

  // Operation table
  typedef struct packed {
    logic       commit;
    logic [1:0] set;
    logic [1:0] page;
    logic       all_pages;
    logic [4:0] winner;
    logic [1:0] round;
  } operation_t;

  logic [OPS-1:0]       op_valid;
  operation_t [OPS-1:0] op;
  logic [OPS-1:0]       hold;

  for (genvar slot = 0; slot < OPS; slot++) begin : g_op
    logic       op_clk;
    operation_t stored;

    rdo_clock_gate u_gate (
      .clk         (clk),
      .enable      (marker && marker_slot == 2'(slot)),
      .test_enable (test_mode),
      .gated_clk   (op_clk)
    );

    always_ff @(posedge op_clk) begin
      stored <= '{
        commit:    !marker_init,
        set:       marker_set,
        page:      marker_page,
        all_pages: marker_all_pages,
        winner:    grp_level_q[12:8],
        round:     grp_level_q[14:13]
      };
    end

    assign op[slot] = stored;

    // Hold a new candidate that reads a row this operation changes
    assign hold[slot] = op_valid[slot] && op[slot].set == grp_src_set_q
                     && (op[slot].all_pages || op[slot].page == grp_page_q);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_valid <= '0;
    end else begin
      for (int slot = 0; slot < OPS; slot++) begin
        if (marker && marker_slot == 2'(slot)) begin
          op_valid[slot] <= 1'b1;
        end else if (retire[slot]) begin
          op_valid[slot] <= 1'b0;
        end
      end
    end
  end

  // Classify the levels: flags and bypass bits
  // Reaching 3 adds the first Exp-Golomb bit and each later step (2**n + 2) adds two more
  localparam int STEPS = 11;
  localparam logic [11:0] STEP_AT [STEPS] = '{
    12'd3, 12'd4, 12'd6, 12'd10, 12'd18, 12'd34, 12'd66, 12'd130, 12'd258, 12'd514, 12'd1026
  };

  logic [15:0]      significant;
  logic [15:0]      greater_one;
  logic [15:0]      greater_two;
  logic [15:0][4:0] bypass_length;
  logic [7:0][5:0]  bypass_pair;

  for (genvar position = 0; position < 16; position++) begin : g_level
    logic [11:0]      level;
    logic [11:0]      ones;
    logic [STEPS-1:0] reach;
    logic [3:0]       steps;

    // Compare |level| with each step without forming it. For a negative level, ones is |level| - 1.
    assign level = grp_level_q[12*position +: 12];
    assign ones = level[11] ? ~level : level;

    for (genvar step = 0; step < STEPS; step++) begin : g_step
      assign reach[step] = level[11] ? ones >= STEP_AT[step] - 12'd1 : ones >= STEP_AT[step];
    end

    always_comb begin
      steps = 4'd0;
      for (int step = 0; step < STEPS; step++) begin
        if (reach[step]) begin
          steps = 4'(step + 1);
        end
      end
    end

    assign significant[position] = level != 12'd0;
    assign greater_one[position] = level[11] ? ones >= 12'd1 : ones >= 12'd2;
    assign greater_two[position] = reach[0];

    // Sign bit plus 2 * floor(log2(|level| - 2)) + 1 Exp-Golomb bits
    assign bypass_length[position] = {steps, significant[position] && !greater_two[position]};
  end

  for (genvar pair = 0; pair < 8; pair++) begin : g_pair
    assign bypass_pair[pair] = 6'(bypass_length[2*pair]) + 6'(bypass_length[2*pair+1]);
  end

  // Engines
  logic                           command_store;
  logic [ENGINES-1:0]             engine_credit;
  logic [ENGINES-1:0][OPS-1:0]    engine_waiting;
  logic [3:0][3:0]                engine_written;
  logic [ENGINES-1:0]             source_valid;
  logic [ENGINES-1:0][ROW-1:0]    source_data;
  logic [3:0]                     rate_valid;
  logic [3:0][RATE-1:0]           rate;
  logic [ENGINES-1:0]             rate_pop;

  assign command_store = cw_valid_q && cw_kind_q != 2'd3;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    rdo_engine u_engine (
      .clk               (clk),
      .rst_n             (reset_n),
      .test_mode         (test_mode),
      .push_valid        (group && grp_engine_q == 2'(engine)),
      .push_first        (grp_first_q),
      .push_last         (grp_last_q),
      .push_round        (grp_round_q),
      .push_src_set      (grp_src_set_q),
      .push_page         (grp_page_q),
      .push_hold         (hold),
      .push_significant  (significant),
      .push_greater_one  (greater_one),
      .push_greater_two  (greater_two),
      .push_bypass_pairs (bypass_pair),
      .credit            (engine_credit[engine]),
      .marker_valid      (marker),
      .marker_slot       (marker_slot),
      .marker_set        (marker_set),
      .marker_page       (marker_page),
      .marker_all_pages  (marker_all_pages),
      .retire            (retire),
      .waiting           (engine_waiting[engine]),
      .written           (engine_written[engine]),
      .command_valid     (command_store || (cr_valid_q && cr_engine_q == 2'(engine))),
      .command_kind      (command_store ? cw_kind_q : 2'd3),
      .command_address   (command_store ? {1'b0, cw_set_q, cw_row_q} : cr_addr_q),
      .command_data      (cw_data_q),
      .source_valid      (source_valid[engine]),
      .source_data       (source_data[engine]),
      .rate_valid        (rate_valid[engine]),
      .rate              (rate[engine]),
      .rate_pop          (rate_pop[engine])
    );
  end

  // Pad the missing engines of a smaller build
  for (genvar engine = ENGINES; engine < 4; engine++) begin : g_absent
    assign engine_written[engine] = '1;
    assign rate_valid[engine] = 1'b0;
    assign rate[engine] = '0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit <= '0;
    end else begin
      credit <= engine_credit;
    end
  end

  // Return the source row, zero when idle so that the top can OR the lanes
  logic [ROW-1:0] source_row;

  always_comb begin
    source_row = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      source_row = source_row | (source_data[engine] & {ROW{source_valid[engine]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cs_valid <= 1'b0;
    end else begin
      cs_valid <= |source_valid;
    end
  end

  always_ff @(posedge clk) begin
    cs_data <= source_row;
  end

  // Lane order queue
  logic [ORDER-1:0][1:0] order_engine;
  logic [4:0]            order_head;
  logic [4:0]            order_tail;
  logic [5:0]            order_count;
  logic [1:0]            head_engine;
  logic                  order_push;
  logic [2:0]            rate_credits;
  logic                  send;

  assign order_push = group && grp_last_q;
  assign head_engine = order_engine[order_head];
  assign send = order_count != 6'd0 && rate_valid[head_engine] && (rate_credits != 3'd0 || lrate_credit_q);

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_engine[order_tail] <= grp_engine_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
      rate_credits <= 3'd4;
    end else begin
      if (order_push) begin
        order_tail <= order_tail + 5'd1;
      end
      if (send) begin
        order_head <= order_head + 5'd1;
      end
      order_count <= order_count + 6'(order_push) - 6'(send);
      rate_credits <= rate_credits + 3'(lrate_credit_q) - 3'(send);
    end
  end

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_pop
    assign rate_pop[engine] = send && head_engine == 2'(engine);
  end

  // Send the oldest rate
  logic rate_clk;

  rdo_clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (test_mode),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lrate_valid <= 1'b0;
    end else begin
      lrate_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      lrate_engine <= head_engine;
    end
  end

  always_ff @(posedge rate_clk) begin
    lrate_rate <= rate[head_engine];
  end

  // Report the operation table
  logic [OPS-1:0] waiting;
  logic [OPS-1:0] winner_written;

  always_comb begin
    waiting = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      waiting = waiting | engine_waiting[engine];
    end
  end

  for (genvar slot = 0; slot < OPS; slot++) begin : g_status
    assign winner_written[slot] = !op[slot].commit || op[slot].winner[4:2] != cfg_lane_q
                               || engine_written[op[slot].winner[1:0]][op[slot].round];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_armed <= '0;
      status_clear <= '0;
    end else begin
      status_armed <= op_valid;
      status_clear <= op_valid & ~waiting & winner_written;
    end
  end

  // Scan is stitched by the flow
  assign scan_out = '0;

endmodule
