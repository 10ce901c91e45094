// Cuero-RDO rate collector and set operation sequencer
module rdo_collect
  import rdo_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_pin_n,
  input  logic                         test_mode,

  // Commit port
  input  logic                         commit_valid,
  output logic                         commit_ready,
  input  logic [15:0]                  commit_cmd,
  output logic                         command_valid,
  output logic [15:0]                  command,
  input  logic                         command_taken,

  // Candidate order
  input  logic                         order_push,
  input  logic [2:0]                   order_lane,
  input  logic [TAG_BITS-1:0]          order_tag,
  output logic                         order_free,

  // Lane rates
  input  logic [LANES-1:0]             lrate_valid,
  input  logic [LANES*2-1:0]           lrate_engine,
  input  logic [LANES*RATE_BITS-1:0]   lrate_rate,
  output logic [LANES-1:0]             lrate_credit,

  // Rate port
  output logic                         rate_valid,
  input  logic                         rate_ready,
  output logic [63:0]                  rate_data,

  // Set operations
  input  logic                         op_push,
  input  logic [1:0]                   op_slot,
  input  logic                         op_init,
  input  logic [1:0]                   op_target,
  input  logic [1:0]                   op_src_set,
  input  logic [1:0]                   op_page,
  input  logic                         op_all_pages,
  input  logic [4:0]                   op_engine,
  input  logic [1:0]                   op_round,
  input  logic [CTX_BITS-1:0]          op_word,
  output logic [OPS-1:0]               slot_freed,

  // Lane status and source data, combined across lanes
  input  logic [OPS-1:0]               status_armed,
  input  logic [OPS-1:0]               status_clear,
  input  logic                         cs_valid,
  input  logic [ROW_BITS-1:0]          cs_data,

  // Store commands
  output logic                         cw_valid,
  output logic [1:0]                   cw_kind,
  output logic [1:0]                   cw_set,
  output logic [4:0]                   cw_row,
  output logic [1:0]                   cw_slot,
  output logic [ROW_BITS-1:0]          cw_data,
  output logic [LANES-1:0]             cr_valid,
  output logic [1:0]                   cr_engine,
  output logic [7:0]                   cr_addr,

  // Counters
  output logic [31:0]                  rates_count,
  output logic [31:0]                  commits_count
);

  localparam int ORDER_INDEX = $clog2(ORDER_DEPTH);
  localparam int LANE_DEPTH = 4;
  localparam int LANE_WORD = 2 + RATE_BITS;
  localparam int ORDER_WORD = 3 + TAG_BITS;

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_COPY_READ = 2'd1;
  localparam logic [1:0] KIND_COPY_WRITE = 2'd2;
  localparam logic [1:0] KIND_RETIRE = 2'd3;

  // Register the reset pin inside the unit
  // This register resets the whole collector, so the reset does not cross
  // the die from the top's own register of the pin, which sits with the
  // lanes. commit_ready is ANDed with it after its own register, so that it
  // falls at the first edge that samples rst_n low.
  logic rst_pin_q;

  always_ff @(posedge clk) begin
    rst_pin_q <= rst_pin_n;
  end

  // Commit port
  // The command register is cleared from commit_ready, so that the
  // dispatcher's command_taken, which crosses the die, meets no logic but the
  // reset in front of commit_ready.
  logic command_valid_q;
  logic commit_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_pin_q) begin
      command_valid_q <= 1'b0;
    end else if (commit_ready_q) begin
      command_valid_q <= 1'b0;
    end else if (commit_valid && !command_valid_q) begin
      command_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_pin_q) begin
      commit_ready_q <= 1'b0;
    end else begin
      commit_ready_q <= command_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_valid && !command_valid_q && !commit_ready_q) begin
      command <= commit_cmd;
    end
  end

  assign command_valid = command_valid_q;
  assign commit_ready = commit_ready_q & rst_pin_q;

  // Copies of the dispatcher's outputs
  // These take the dispatcher's registers with no logic in front, not even a
  // reset, because the wire from the west strip needs the whole cycle. They
  // follow the dispatcher's reset one cycle later.
  logic                  order_push_near;
  logic [2:0]            order_lane_near;
  logic [TAG_BITS-1:0]   order_tag_near;
  logic                  op_push_near;
  logic [1:0]            op_slot_near;
  logic                  op_init_near;
  logic [1:0]            op_target_near;
  logic [1:0]            op_src_set_near;
  logic [1:0]            op_page_near;
  logic                  op_all_pages_near;
  logic [4:0]            op_engine_near;
  logic [1:0]            op_round_near;
  logic [CTX_BITS-1:0]   op_word_near;

  always_ff @(posedge clk) begin
    order_push_near <= order_push;
    order_lane_near <= order_lane;
    order_tag_near <= order_tag;
    op_push_near <= op_push;
    op_slot_near <= op_slot;
    op_init_near <= op_init;
    op_target_near <= op_target;
    op_src_set_near <= op_src_set;
    op_page_near <= op_page;
    op_all_pages_near <= op_all_pages;
    op_engine_near <= op_engine;
    op_round_near <= op_round;
    op_word_near <= op_word;
  end

  // Candidate order queue
  logic [ORDER_WORD-1:0]  order_mem [ORDER_DEPTH];
  logic [ORDER_INDEX-1:0] order_write;
  logic [ORDER_INDEX-1:0] order_read;
  logic [ORDER_INDEX:0]   order_count;
  logic                   head_valid;
  logic [2:0]             head_lane;
  logic [TAG_BITS-1:0]    head_tag;
  logic                   merge;
  logic                   head_load;
  logic                   head_from_mem;
  logic                   head_bypass;
  logic                   order_store;

  always_comb begin
    head_load = ~head_valid | merge;
    head_from_mem = head_load & (order_count != '0);
    head_bypass = head_load & (order_count == '0) & order_push_near;
    order_store = order_push_near & ~head_bypass;
  end

  always_ff @(posedge clk) begin
    if (!rst_pin_q) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (order_store) begin
        order_write <= order_write + ORDER_INDEX'(1);
      end
      if (head_from_mem) begin
        order_read <= order_read + ORDER_INDEX'(1);
      end
      order_count <= order_count + (ORDER_INDEX+1)'(order_store) - (ORDER_INDEX+1)'(head_from_mem);
      if (head_load) begin
        head_valid <= head_from_mem | head_bypass;
      end
    end
  end

  // Every push writes the entry at the write pointer, also one that goes
  // straight to the head, so that no gate enable waits for the merge. That
  // entry is free, because the queue is empty then.
  for (genvar i = 0; i < ORDER_DEPTH; i++) begin : g_order
    logic                  gated_clk;
    logic [ORDER_WORD-1:0] entry;

    rdo_clock_gate u_gate (
      .clk         (clk),
      .enable      (order_push_near && order_write == ORDER_INDEX'(i)),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry <= {order_lane_near, order_tag_near};
    end

    assign order_mem[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (head_from_mem) begin
      {head_lane, head_tag} <= order_mem[order_read];
    end else if (head_bypass) begin
      head_lane <= order_lane_near;
      head_tag <= order_tag_near;
    end
  end

  // Lane rate queues; the input registers take the lane outputs unchanged
  // because the lanes sit up to 560 um away.
  logic [LANES-1:0]     input_valid;
  logic [LANE_WORD-1:0] input_word [LANES];
  logic [LANE_WORD-1:0] lane_mem [LANES][LANE_DEPTH];
  logic [1:0]           lane_write [LANES];
  logic [1:0]           lane_read [LANES];
  logic [2:0]           lane_count [LANES];
  logic [LANES-1:0]     lane_available;
  logic [LANE_WORD-1:0] lane_word [LANES];
  logic [LANES-1:0]     lane_pop;
  logic [LANES-1:0]     lane_store;
  logic [LANES-1:0]     lrate_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_pin_q) begin
      input_valid <= '0;
    end else begin
      input_valid <= lrate_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      input_word[l] <= {lrate_engine[2*l +: 2], lrate_rate[RATE_BITS*l +: RATE_BITS]};
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_available[l] = (lane_count[l] != 3'd0) | input_valid[l];
      lane_word[l] = (lane_count[l] != 3'd0) ? lane_mem[l][lane_read[l]] : input_word[l];
      lane_pop[l] = merge & (head_lane == 3'(l));
      lane_store[l] = input_valid[l] & ~(lane_pop[l] & (lane_count[l] == 3'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_pin_q) begin
      for (int l = 0; l < LANES; l++) begin
        lane_write[l] <= '0;
        lane_read[l] <= '0;
        lane_count[l] <= '0;
      end
      lrate_credit_q <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_store[l]) begin
          lane_write[l] <= lane_write[l] + 2'd1;
        end
        if (lane_pop[l] && lane_count[l] != 3'd0) begin
          lane_read[l] <= lane_read[l] + 2'd1;
        end
        lane_count[l] <= lane_count[l] + 3'(lane_store[l]) - 3'(lane_pop[l] & (lane_count[l] != 3'd0));
      end
      lrate_credit_q <= lane_pop;
    end
  end

  // Every rate writes the entry at the write pointer, also one that is
  // merged at once, so that no gate enable waits for the merge
  for (genvar l = 0; l < LANES; l++) begin : g_lane_queue
    for (genvar j = 0; j < LANE_DEPTH; j++) begin : g_entry
      logic                 gated_clk;
      logic [LANE_WORD-1:0] entry;

      rdo_clock_gate u_gate (
        .clk         (clk),
        .enable      (input_valid[l] && lane_write[l] == 2'(j)),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        entry <= input_word[l];
      end

      assign lane_mem[l][j] = entry;
    end
  end

  assign lrate_credit = lrate_credit_q;

  // Merge and rate output
  logic                 rate_valid_q;
  logic [63:0]          rate_data_q;
  logic                 spare_valid;
  logic [63:0]          spare_data;
  logic [63:0]          merged;
  logic                 rate_take;
  logic                 rate_take_q;
  logic                 order_free_q;

  always_comb begin
    merge = head_valid & lane_available[head_lane] & ~spare_valid;
    merged = {head_tag, head_lane, lane_word[head_lane]};
    rate_take = rate_valid_q & rate_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_pin_q) begin
      rate_valid_q <= 1'b0;
      spare_valid <= 1'b0;
      rate_take_q <= 1'b0;
      order_free_q <= 1'b0;
    end else begin
      if (!rate_valid_q || rate_take) begin
        rate_valid_q <= spare_valid | merge;
        spare_valid <= 1'b0;
      end else if (merge) begin
        spare_valid <= 1'b1;
      end
      rate_take_q <= rate_take;
      order_free_q <= merge;
    end
  end

  always_ff @(posedge clk) begin
    if (!rate_valid_q || rate_take) begin
      rate_data_q <= spare_valid ? spare_data : merged;
    end
    if (merge) begin
      spare_data <= merged;
    end
  end

  assign rate_valid = rate_valid_q;
  assign rate_data = rate_data_q;
  assign order_free = order_free_q;

  always_ff @(posedge clk) begin
    if (!rst_pin_q) begin
      rates_count <= '0;
    end else if (rate_take_q) begin
      rates_count <= rates_count + 32'd1;
    end
  end

  // Set operation queue
  logic [1:0]          queue_slot [OPS];
  logic [OPS-1:0]      queue_init;
  logic [1:0]          queue_target [OPS];
  logic [1:0]          queue_src_set [OPS];
  logic [1:0]          queue_page [OPS];
  logic [OPS-1:0]      queue_all_pages;
  logic [4:0]          queue_engine [OPS];
  logic [1:0]          queue_round [OPS];
  logic [1:0]          queue_write;
  logic [1:0]          queue_read;
  logic [2:0]          queue_count;
  logic                queue_pop;

  always_ff @(posedge clk) begin
    if (!rst_pin_q) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (op_push_near) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(op_push_near) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (op_push_near) begin
      queue_slot[queue_write] <= op_slot_near;
      queue_init[queue_write] <= op_init_near;
      queue_target[queue_write] <= op_target_near;
      queue_src_set[queue_write] <= op_src_set_near;
      queue_page[queue_write] <= op_page_near;
      queue_all_pages[queue_write] <= op_all_pages_near;
      queue_engine[queue_write] <= op_engine_near;
      queue_round[queue_write] <= op_round_near;
    end
  end

  logic [1:0] slot;
  logic       is_init;
  logic [1:0] target;
  logic [1:0] src_set;
  logic [1:0] page;
  logic       all_pages;
  logic [4:0] winner;
  logic [1:0] round;

  assign slot = queue_slot[queue_read];
  assign is_init = queue_init[queue_read];
  assign target = queue_target[queue_read];
  assign src_set = queue_src_set[queue_read];
  assign page = queue_page[queue_read];
  assign all_pages = queue_all_pages[queue_read];
  assign winner = queue_engine[queue_read];
  assign round = queue_round[queue_read];

  // Lane status, source data
  logic [OPS-1:0]      armed_q;
  logic [OPS-1:0]      clear_q;
  logic [OPS-1:0]      stale;
  logic [OPS-1:0]      slot_freed_q;
  logic                source_valid_q;
  logic [ROW_BITS-1:0] source_data_q;

  always_ff @(posedge clk) begin
    if (!rst_pin_q) begin
      armed_q <= '0;
      clear_q <= '0;
      source_valid_q <= 1'b0;
    end else begin
      armed_q <= status_armed;
      clear_q <= status_clear;
      source_valid_q <= cs_valid;
    end
  end

  always_ff @(posedge clk) begin
    source_data_q <= cs_data;
  end

  // Sequencer
  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_COPY = 3'd1;
  localparam logic [2:0] STATE_READ = 3'd2;
  localparam logic [2:0] STATE_FILL = 3'd3;
  localparam logic [2:0] STATE_WRITE = 3'd4;
  localparam logic [2:0] STATE_RETIRE = 3'd5;

  logic [2:0]          state;
  logic [5:0]          step;
  logic [3:0]          filled;
  logic [ROW_BITS-1:0] page_buffer [8];
  logic                start;
  logic [4:0]          copy_index;
  logic [4:0]          copy_row;
  logic                step_last;

  always_comb begin
    start = (state == STATE_IDLE) & (queue_count != 3'd0) & ~stale[slot] & armed_q[slot] & clear_q[slot];
    copy_index = {step[5:2], step[0]};
    copy_row = copy_index + ((copy_index >= {page, 3'd0}) ? 5'd8 : 5'd0);
    case (state)
      STATE_COPY: step_last = step == 6'd47;
      STATE_READ: step_last = step == 6'd7;
      STATE_WRITE: step_last = is_init ? (step == 6'd31) : (step == 6'd7);
      default: step_last = 1'b0;
    endcase
    queue_pop = state == STATE_RETIRE;
  end

  always_ff @(posedge clk) begin
    if (!rst_pin_q) begin
      state <= STATE_IDLE;
      step <= '0;
      filled <= '0;
      stale <= '0;
      slot_freed_q <= '0;
    end else begin
      slot_freed_q <= stale & ~armed_q;
      for (int s = 0; s < OPS; s++) begin
        if (!armed_q[s]) begin
          stale[s] <= 1'b0;
        end
      end
      if (source_valid_q) begin
        filled <= filled + 4'd1;
      end
      case (state)
        STATE_IDLE: begin
          step <= '0;
          filled <= '0;
          if (start) begin
            if (is_init) begin
              state <= STATE_WRITE;
            end else if (all_pages) begin
              state <= STATE_COPY;
            end else begin
              state <= STATE_READ;
            end
          end
        end
        STATE_COPY: begin
          step <= step + 6'd1;
          if (step_last) begin
            step <= '0;
            state <= STATE_READ;
          end
        end
        STATE_READ: begin
          step <= step + 6'd1;
          if (step_last) begin
            step <= '0;
            state <= STATE_FILL;
          end
        end
        STATE_FILL: begin
          if (filled == 4'd8) begin
            state <= STATE_WRITE;
          end
        end
        STATE_WRITE: begin
          step <= step + 6'd1;
          if (step_last) begin
            step <= '0;
            state <= STATE_RETIRE;
          end
        end
        default: begin
          stale[slot] <= 1'b1;
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_page
    logic                gated_clk;
    logic [ROW_BITS-1:0] row;

    rdo_clock_gate u_gate (
      .clk         (clk),
      .enable      (source_valid_q && filled == 4'(i)),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      row <= source_data_q;
    end

    assign page_buffer[i] = row;
  end

  // Store command registers
  logic               cw_valid_q;
  logic [LANES-1:0]   cr_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_pin_q) begin
      cw_valid_q <= 1'b0;
      cr_valid_q <= '0;
      commits_count <= '0;
    end else begin
      cw_valid_q <= (state == STATE_COPY) | (state == STATE_WRITE) | (state == STATE_RETIRE);
      cr_valid_q <= (state == STATE_READ) ? (LANES'(1) << winner[4:2]) : '0;
      if (state == STATE_RETIRE) begin
        commits_count <= commits_count + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      STATE_COPY: begin
        cw_kind <= step[1] ? KIND_COPY_WRITE : KIND_COPY_READ;
        cw_set <= step[1] ? target : src_set;
        cw_row <= copy_row;
      end
      STATE_WRITE: begin
        cw_kind <= KIND_WRITE;
        cw_set <= target;
        cw_row <= is_init ? step[4:0] : {page, step[2:0]};
        cw_data <= is_init ? {4{op_word_near}} : page_buffer[step[2:0]];
      end
      STATE_RETIRE: begin
        cw_kind <= KIND_RETIRE;
        cw_slot <= slot;
      end
      default: begin
      end
    endcase
    if (state == STATE_READ) begin
      cr_engine <= winner[1:0];
      cr_addr <= {1'b1, round, page, step[2:0]};
    end
  end

  assign cw_valid = cw_valid_q;
  assign cr_valid = cr_valid_q;
  assign slot_freed = slot_freed_q;

endmodule
