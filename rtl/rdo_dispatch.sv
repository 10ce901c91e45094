// Cuero-RDO group dispatcher
module rdo_dispatch
  import rdo_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_pin_n,
  input  logic                         test_mode,

  // Coefficient port
  input  logic                         coef_valid,
  output logic                         coef_ready,
  input  logic [LEVELS*LEVEL_BITS-1:0] coef_level,
  input  logic [TAG_BITS-1:0]          coef_tag,
  input  logic                         enable,

  // Engine credits by engine number {lane, local}
  input  logic [LANES*4-1:0]           engine_credit,

  // Group broadcast
  output logic [LANES-1:0]             grp_valid,
  output logic                         grp_op,
  output logic [1:0]                   grp_engine,
  output logic                         grp_first,
  output logic                         grp_last,
  output logic [1:0]                   grp_round,
  output logic [1:0]                   grp_src_set,
  output logic [1:0]                   grp_page,
  output logic [LEVELS*LEVEL_BITS-1:0] grp_level,

  // Candidate order
  output logic                         order_push,
  output logic [2:0]                   order_lane,
  output logic [TAG_BITS-1:0]          order_tag,
  input  logic                         order_free,

  // Commit commands
  input  logic                         command_valid,
  // Bits 1:0 of a command are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                  command,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                         command_taken,

  // Set operations
  output logic                         op_push,
  output logic [1:0]                   op_slot,
  output logic                         op_init,
  output logic [1:0]                   op_target,
  output logic [1:0]                   op_src_set,
  output logic [1:0]                   op_page,
  output logic                         op_all_pages,
  output logic [4:0]                   op_engine,
  output logic [1:0]                   op_round,
  output logic [CTX_BITS-1:0]          op_word,
  input  logic [OPS-1:0]               slot_freed,

  // Init handshake
  input  logic                         init_request,
  input  logic [1:0]                   init_set,
  input  logic [CTX_BITS-1:0]          init_word,
  output logic                         init_ack,
  output logic                         init_busy,

  // Status and rounds
  input  logic [7:0]                   status_clear,
  output logic [7:0]                   status,
  output logic [3:0]                   rounds_undecided,
  output logic [1:0]                   rounds_current,
  output logic [2:0]                   rounds_ops
);

  localparam int IDS = LANES * 4;
  localparam int ENGINES_TOTAL = LANES * ENGINES;
  localparam int GROUP_BITS = LEVELS * LEVEL_BITS;
  localparam int STREAMS = 32;
  localparam int ROUNDS = 4;
  localparam int COUNT_BITS = $clog2(IDS + 1);
  localparam int ORDER_BITS = $clog2(ORDER_DEPTH + 1);
  localparam logic [COUNT_BITS-1:0] ENGINE_LIMIT = COUNT_BITS'(ENGINES_TOTAL);
  localparam logic [ORDER_BITS-1:0] ORDER_LIMIT = ORDER_BITS'(ORDER_DEPTH);

  localparam int ROUND_ORDER = 0;
  localparam int STREAM_ORDER = 1;
  localparam int ROUND_FULL = 2;
  localparam int STREAM_FULL = 3;
  localparam int COMMIT_ENGINE = 4;
  localparam int COMMIT_ROUND = 5;
  localparam int COMMIT_RESULT = 6;
  localparam int SET_HAZARD = 7;

  // Bits above the lowest set bit
  function automatic logic [IDS-1:0] above_lowest(input logic [IDS-1:0] bits);
    logic [IDS-1:0] from_lowest;
    from_lowest = bits;
    for (int span = 1; span < IDS; span = span * 2) begin
      from_lowest = from_lowest | (from_lowest << span);
    end
    above_lowest = from_lowest << 1;
  endfunction

  // Index of a one-hot vector
  function automatic logic [4:0] encode(input logic [IDS-1:0] onehot);
    encode = '0;
    for (int i = 0; i < IDS; i++) begin
      if (onehot[i]) begin
        encode = encode | 5'(i);
      end
    end
  endfunction

  logic [IDS-1:0] engine_exists;

  for (genvar e = 0; e < IDS; e++) begin : g_exists
    assign engine_exists[e] = (e % 4) < ENGINES;
  end

  // Copies of the collector's outputs
  // These take the collector's registers with no logic in front, not even a
  // reset, because the wire from the east strip needs the whole cycle. They
  // follow the collector's reset one cycle later.
  logic           command_valid_near;
  logic [15:2]    command_near;
  logic           order_free_near;
  logic [OPS-1:0] slot_freed_near;

  always_ff @(posedge clk) begin
    command_valid_near <= command_valid;
    command_near <= command[15:2];
    order_free_near <= order_free;
    slot_freed_near <= slot_freed;
  end

  // Skid buffer; tags move toward the head, levels stay where they were written
  logic [1:0]            skid_valid;
  logic [TAG_BITS-1:0]   skid_tag [2];
  logic [GROUP_BITS-1:0] skid_level [2];
  logic                  level_write;
  logic                  level_read;
  logic                  coef_ready_q;
  logic                  coef_push;
  logic                  skid_pop;
  logic [1:0]            skid_kept;
  logic                  load_head_from_tail;
  logic                  load_head_from_port;
  logic                  load_tail_from_port;

  // Register the reset pin inside the unit
  // This register resets the whole dispatcher, so the reset does not cross
  // the die from the top's own register of the pin, which sits with the
  // lanes. coef_ready is ANDed with it after its own register, so that it
  // falls at the first edge that samples rst_n low.
  logic rst_pin_q;

  always_ff @(posedge clk) begin
    rst_pin_q <= rst_pin_n;
  end

  assign coef_ready = coef_ready_q & rst_pin_q;
  assign coef_push = coef_valid & coef_ready;

  always_comb begin
    skid_kept = skid_pop ? {1'b0, skid_valid[1]} : skid_valid;
    load_head_from_tail = skid_pop & skid_valid[1];
    load_head_from_port = coef_push & ~skid_kept[0];
    load_tail_from_port = coef_push & skid_kept[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_pin_q) begin
      skid_valid <= '0;
      level_write <= 1'b0;
      level_read <= 1'b0;
    end else begin
      skid_valid <= skid_kept | {load_tail_from_port, load_head_from_port};
      level_write <= level_write ^ coef_push;
      level_read <= level_read ^ skid_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_pin_q) begin
      coef_ready_q <= 1'b0;
    end else begin
      coef_ready_q <= enable & ~(skid_kept[0] & (skid_kept[1] | coef_push));
    end
  end

  always_ff @(posedge clk) begin
    if (load_head_from_tail) begin
      skid_tag[0] <= skid_tag[1];
    end else if (load_head_from_port) begin
      skid_tag[0] <= coef_tag;
    end
    if (load_tail_from_port) begin
      skid_tag[1] <= coef_tag;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic                  gated_clk;
    logic [GROUP_BITS-1:0] level;

    rdo_clock_gate u_gate (
      .clk         (clk),
      .enable      (coef_push && level_write == 1'(i)),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      level <= coef_level;
    end

    assign skid_level[i] = level;
  end

  // Head fields
  logic       head_valid;
  logic       head_first;
  logic       head_last;
  logic [4:0] head_stream;
  logic [1:0] head_src_set;
  logic [1:0] head_page;
  logic [1:0] head_round;

  assign head_valid = skid_valid[0];
  assign head_first = skid_tag[0][31];
  assign head_last = skid_tag[0][30];
  assign head_stream = skid_tag[0][29:25];
  assign head_src_set = skid_tag[0][24:23];
  assign head_page = skid_tag[0][22:21];
  assign head_round = skid_tag[0][20:19];

  // Tables
  logic [STREAMS-1:0]    stream_open;
  logic [4:0]            stream_engine [STREAMS];
  logic [1:0]            stream_round [STREAMS];
  logic [IDS-1:0]        engine_open;
  logic [1:0]            engine_round [IDS];
  logic [1:0]            engine_credits [IDS];
  logic [IDS-1:0]        engine_holds [ROUNDS];
  logic [3:0]            first_fields [ROUNDS][IDS];
  logic [IDS-1:0]        credit_q;
  logic [IDS-1:0]        has_credit;
  logic [ROUNDS-1:0]     round_live;
  logic [ROUNDS-1:0]     round_decided;
  logic [1:0]            round_current;
  logic                  round_started;
  logic [COUNT_BITS-1:0] round_candidates [ROUNDS];
  logic [3:0]            round_sources [ROUNDS];
  logic [COUNT_BITS-1:0] open_streams;
  logic [ROUNDS-1:0]     round_full;
  logic                  streams_full;
  logic [IDS-1:0]        rr_mask;
  logic [ORDER_BITS-1:0] order_credits;
  logic                  order_room;
  logic                  any_open;

  // Operation table
  logic [OPS-1:0]        op_valid;
  logic [OPS-1:0]        op_is_init;
  logic [1:0]            op_rounds [OPS];
  logic [1:0]            op_alloc;

  // Init state
  logic                  init_ack_q;
  logic                  init_busy_q;
  logic                  init_pending;
  logic [1:0]            init_set_q;
  logic [CTX_BITS-1:0]   init_word_q;
  logic                  init_take;

  assign init_ack = init_ack_q;
  assign init_busy = init_busy_q;
  assign init_take = init_request & ~init_ack_q & ~init_busy_q;

  // Stream lookup of the next head, one cycle ahead of its decision
  // A head that continues the stream of the group dispatched in the same
  // cycle takes that group's engine from the registers below, so that the
  // engine choice never feeds the table read.
  logic           dispatch;
  logic           first_dispatch;
  logic [IDS-1:0] target_onehot;
  logic [4:0]     target_engine;
  logic [4:0]     tail_stream;
  logic [4:0]     port_stream;
  logic           follows_tail;
  logic           follows_port;
  logic           follows;
  logic [4:0]     lookup_engine;
  logic [4:0]     sent_engine;
  logic [IDS-1:0] sent_onehot;
  logic           stream_open_head;
  logic [1:0]     stream_round_head;
  logic [4:0]     stream_engine_head;
  logic [IDS-1:0] stream_onehot;

  assign tail_stream = skid_tag[1][29:25];
  assign port_stream = coef_tag[29:25];
  assign follows_tail = dispatch & (tail_stream == head_stream);
  assign follows_port = dispatch & (port_stream == head_stream);

  always_ff @(posedge clk) begin
    if (load_head_from_tail) begin
      stream_open_head <= follows_tail ? ~head_last : stream_open[tail_stream];
      stream_round_head <= follows_tail ? head_round : stream_round[tail_stream];
      lookup_engine <= stream_engine[tail_stream];
      follows <= follows_tail;
    end else if (load_head_from_port) begin
      stream_open_head <= follows_port ? ~head_last : stream_open[port_stream];
      stream_round_head <= follows_port ? head_round : stream_round[port_stream];
      lookup_engine <= stream_engine[port_stream];
      follows <= follows_port;
    end
    if (dispatch) begin
      sent_engine <= target_engine;
      sent_onehot <= target_onehot;
    end
  end

  always_comb begin
    stream_engine_head = follows ? sent_engine : lookup_engine;
    stream_onehot = follows ? sent_onehot : IDS'(1) << lookup_engine;
  end

  // Engine choice
  logic [IDS-1:0] credit_available;
  logic [IDS-1:0] credit_kept;
  logic [IDS-1:0] credit_spent;
  logic [IDS-1:0] eligible;
  logic [IDS-1:0] eligible_upper;
  logic [IDS-1:0] above_upper;
  logic [IDS-1:0] above_all;
  logic           use_upper;
  logic [IDS-1:0] pick_onehot;
  logic [IDS-1:0] pick_above;

  always_comb begin
    for (int e = 0; e < IDS; e++) begin
      credit_kept[e] = (engine_credits[e] != 2'd0) | credit_q[e];
      credit_spent[e] = (engine_credits[e] == 2'd2) | ((engine_credits[e] == 2'd1) & credit_q[e]);
    end
    credit_available = has_credit | credit_q;
    eligible = engine_exists & ~engine_open & credit_available & ~engine_holds[head_round];
    eligible_upper = eligible & rr_mask;
    above_upper = above_lowest(eligible_upper);
    above_all = above_lowest(eligible);
    use_upper = eligible_upper != '0;
    pick_onehot = use_upper ? (eligible_upper & ~above_upper) : (eligible & ~above_all);
    pick_above = use_upper ? above_upper : above_all;
    target_onehot = head_first ? pick_onehot : stream_onehot;
    target_engine = head_first ? encode(pick_onehot) : stream_engine_head;
  end

  // Round and stream checks
  logic is_current;
  logic is_next;
  logic joinable;
  logic round_error;
  logic fifth_wait;
  logic round_start;
  logic stream_error;
  logic full_error;
  logic streams_error;
  logic engine_ready;
  logic breach;

  always_comb begin
    is_current = round_started & (head_round == round_current);
    is_next = round_started & (head_round == round_current + 2'd1);
    joinable = round_live[head_round] & ~round_decided[head_round];
    if (head_first) begin
      round_error = round_started & ~(is_current & joinable) & ~(is_next & ~any_open);
      fifth_wait = is_next & round_live[head_round];
      round_start = ~round_started | (is_next & ~round_live[head_round]);
      stream_error = stream_open_head;
      full_error = ~round_start & round_full[head_round];
      streams_error = streams_full;
      engine_ready = eligible != '0;
    end else begin
      round_error = ~is_current | (stream_open_head & (stream_round_head != head_round));
      fifth_wait = 1'b0;
      round_start = 1'b0;
      stream_error = ~stream_open_head;
      full_error = 1'b0;
      streams_error = 1'b0;
      engine_ready = (stream_onehot & credit_available) != '0;
    end
    breach = head_valid & (round_error | (~fifth_wait & (stream_error | full_error | streams_error)));
  end

  // Commit command checks
  // A command is taken as soon as it is seen, a commit once the next table
  // entry is free. The checks only decide what the taken command does, so
  // they stay off the dispatch decision.
  logic       command_live;
  logic [2:0] command_hold;
  logic       command_commit;
  logic [1:0] command_round;
  logic [4:0] command_engine;
  logic [1:0] command_target;
  logic [1:0] command_src_set;
  logic [1:0] command_page;
  logic       engine_missing;
  logic       round_closed;
  logic       no_result;
  logic       first_differs;
  logic       unfinished;
  logic       result_error;
  logic       hazard;
  logic       init_hazard;
  logic       op_free;
  logic       command_take;
  logic       commit_marker;
  logic       release_take;
  logic       init_marker;
  logic       marker;
  logic       marker_slot;
  logic [3:0] undecided;
  logic [3:0] hazard_rounds;
  logic [3:0] init_hazard_rounds;

  assign command_commit = command_near[15];
  assign command_round = command_near[14:13];
  assign command_engine = command_near[12:8];
  assign command_target = command_near[7:6];
  assign command_src_set = command_near[5:4];
  assign command_page = command_near[3:2];

  // The copy stays high for three cycles after a take, until the
  // collector's commit_ready has cleared its command register.
  always_comb begin
    command_live = command_valid_near & (command_hold == '0);
    op_free = ~op_valid[op_alloc];
    command_take = command_live & (~command_commit | op_free);
    init_marker = init_pending & op_free & ~command_take;
    marker_slot = command_take | init_marker;
  end

  always_comb begin
    engine_missing = ~engine_exists[command_engine];
    round_closed = ~round_live[command_round] | round_decided[command_round];
    no_result = ~engine_holds[command_round][command_engine];
    first_differs = first_fields[command_round][command_engine] != {command_src_set, command_page};
    unfinished = engine_open[command_engine] & (engine_round[command_engine] == command_round);
    result_error = no_result | first_differs | unfinished;
    undecided = round_live & ~round_decided;
    for (int r = 0; r < ROUNDS; r++) begin
      hazard_rounds[r] = undecided[r] & (command_round != 2'(r)) & round_sources[r][command_target];
      init_hazard_rounds[r] = undecided[r] & round_sources[r][init_set_q];
    end
    hazard = (command_target != command_src_set) & (hazard_rounds != '0);
    init_hazard = init_hazard_rounds != '0;
    commit_marker = command_take & command_commit & ~engine_missing & ~round_closed & ~result_error;
    release_take = command_take & ~command_commit & ~round_closed;
    marker = commit_marker | init_marker;
  end

  // Dispatch decision
  logic order_ok;

  always_comb begin
    order_ok = ~head_last | order_room;
    dispatch = head_valid & ~breach & ~fifth_wait & engine_ready & order_ok & ~marker_slot;
    first_dispatch = dispatch & head_first;
    skid_pop = dispatch | breach;
  end

  // Status flags
  logic [7:0] status_set;
  logic [7:0] status_clear_q;
  logic [7:0] status_q;

  always_comb begin
    status_set = '0;
    if (breach) begin
      if (round_error) begin
        status_set[ROUND_ORDER] = 1'b1;
      end else if (stream_error) begin
        status_set[STREAM_ORDER] = 1'b1;
      end else if (full_error) begin
        status_set[ROUND_FULL] = 1'b1;
      end else begin
        status_set[STREAM_FULL] = 1'b1;
      end
    end
    if (command_take) begin
      if (command_commit & engine_missing) begin
        status_set[COMMIT_ENGINE] = 1'b1;
      end else if (round_closed) begin
        status_set[COMMIT_ROUND] = 1'b1;
      end else if (command_commit & result_error) begin
        status_set[COMMIT_RESULT] = 1'b1;
      end
    end
    if ((commit_marker & hazard) | (init_marker & init_hazard)) begin
      status_set[SET_HAZARD] = 1'b1;
    end
  end

  // Clear a flag only in the first clk cycle of the strobe, so that a flag
  // raised in its second cycle stays set.
  always_ff @(posedge clk) begin
    if (!rst_pin_q) begin
      status_clear_q <= '0;
      status_q <= '0;
    end else begin
      status_clear_q <= status_clear;
      status_q <= (status_q & ~(status_clear & ~status_clear_q)) | status_set;
    end
  end

  assign status = status_q;

  // Entries and rounds freed this cycle
  // An entry is freed only once every lane has dropped it after its retire,
  // so a marker that reuses it never meets the old entry in a lane.
  logic [OPS-1:0] op_done;
  logic [3:0]     round_free;
  logic           init_done;

  always_comb begin
    op_done = slot_freed_near & op_valid;
    init_done = (op_done & op_is_init) != '0;
    round_free = '0;
    if (release_take) begin
      round_free[command_round] = 1'b1;
    end
    for (int s = 0; s < OPS; s++) begin
      if (op_done[s] && !op_is_init[s]) begin
        round_free[op_rounds[s]] = 1'b1;
      end
    end
  end

  // Engine and stream tables
  always_ff @(posedge clk) begin
    if (!rst_pin_q) begin
      credit_q <= '0;
      has_credit <= engine_exists;
      for (int e = 0; e < IDS; e++) begin
        engine_credits[e] <= engine_exists[e] ? 2'd2 : 2'd0;
      end
      engine_open <= '0;
      stream_open <= '0;
      open_streams <= '0;
      any_open <= 1'b0;
      streams_full <= 1'b0;
      rr_mask <= '1;
      order_credits <= ORDER_LIMIT;
      order_room <= 1'b1;
    end else begin
      credit_q <= engine_credit & engine_exists;
      has_credit <= (dispatch ? target_onehot : '0) & credit_spent | ~(dispatch ? target_onehot : '0) & credit_kept;
      for (int e = 0; e < IDS; e++) begin
        engine_credits[e] <= engine_credits[e] - {1'b0, dispatch & target_onehot[e]} + {1'b0, credit_q[e]};
      end
      order_credits <= order_credits - ORDER_BITS'(dispatch & head_last) + ORDER_BITS'(order_free_near);

      // Keep the tests of the counters as registers, so the decision reads no counter
      order_room <= (order_credits > ORDER_BITS'(1)) | order_free_near |
                    ((order_credits != '0) & ~(dispatch & head_last));
      any_open <= (dispatch & head_first & ~head_last) | (open_streams > COUNT_BITS'(1)) |
                  ((open_streams != '0) & ~(dispatch & ~head_first & head_last));
      if (first_dispatch) begin
        rr_mask <= pick_above;
      end
      if (dispatch) begin
        if (head_first) begin
          stream_open[head_stream] <= ~head_last;
          engine_open <= engine_open | (head_last ? '0 : target_onehot);
          open_streams <= open_streams + COUNT_BITS'(!head_last);
          if (!head_last) begin
            streams_full <= open_streams >= ENGINE_LIMIT - COUNT_BITS'(1);
          end
        end else if (head_last) begin
          stream_open[head_stream] <= 1'b0;
          engine_open <= engine_open & ~target_onehot;
          open_streams <= open_streams - COUNT_BITS'(1);
          streams_full <= open_streams > ENGINE_LIMIT;
        end
      end
    end
  end

  // Write the stream's engine and round, and the engine's round and first
  // fields, for every first group at the head, dispatched or not, to keep
  // them off the decision. An entry that is read later is never overwritten,
  // because its stream is open, or its engine is open or holds that round
  // and so is never picked. The stream test needs a valid head, because an
  // empty skid buffer leaves the last head's tag and lookup in place.
  always_ff @(posedge clk) begin
    if (head_valid && head_first && !stream_open_head) begin
      stream_engine[head_stream] <= target_engine;
      stream_round[head_stream] <= head_round;
    end
    for (int e = 0; e < IDS; e++) begin
      if (head_first && pick_onehot[e]) begin
        engine_round[e] <= head_round;
        first_fields[head_round][e] <= {head_src_set, head_page};
      end
    end
  end

  // Round state
  always_ff @(posedge clk) begin
    if (!rst_pin_q) begin
      round_live <= '0;
      round_decided <= '0;
      round_current <= '0;
      round_started <= 1'b0;
      round_full <= '0;
      for (int r = 0; r < ROUNDS; r++) begin
        engine_holds[r] <= '0;
        round_candidates[r] <= '0;
        round_sources[r] <= '0;
      end
    end else begin
      for (int r = 0; r < ROUNDS; r++) begin
        if (round_free[r]) begin
          round_live[r] <= 1'b0;
          round_decided[r] <= 1'b0;
          engine_holds[r] <= '0;
        end else if (first_dispatch && head_round == 2'(r)) begin
          engine_holds[r] <= engine_holds[r] | target_onehot;
        end
        if (first_dispatch && head_round == 2'(r)) begin
          if (round_start) begin
            round_live[r] <= 1'b1;
            round_candidates[r] <= COUNT_BITS'(1);
            round_full[r] <= ENGINE_LIMIT <= COUNT_BITS'(1);
            round_sources[r] <= 4'b0001 << head_src_set;
          end else begin
            round_candidates[r] <= round_candidates[r] + COUNT_BITS'(1);
            round_full[r] <= round_candidates[r] >= ENGINE_LIMIT - COUNT_BITS'(1);
            round_sources[r] <= round_sources[r] | (4'b0001 << head_src_set);
          end
        end
        if (commit_marker && command_round == 2'(r)) begin
          round_decided[r] <= 1'b1;
        end
      end
      if (first_dispatch && round_start) begin
        round_current <= head_round;
        round_started <= 1'b1;
      end
    end
  end

  // Operation table and init handshake
  always_ff @(posedge clk) begin
    if (!rst_pin_q) begin
      op_valid <= '0;
      op_alloc <= '0;
      init_ack_q <= 1'b0;
      init_busy_q <= 1'b0;
      init_pending <= 1'b0;
      command_hold <= '0;
    end else begin
      command_hold <= {command_hold[1:0], command_take};
      op_valid <= (op_valid & ~op_done) | (marker ? OPS'(1) << op_alloc : '0);
      if (marker) begin
        op_alloc <= op_alloc + 2'd1;
      end
      if (init_take) begin
        init_ack_q <= 1'b1;
      end else if (!init_request) begin
        init_ack_q <= 1'b0;
      end
      if (init_take) begin
        init_busy_q <= 1'b1;
      end else if (init_done) begin
        init_busy_q <= 1'b0;
      end
      if (init_take) begin
        init_pending <= 1'b1;
      end else if (init_marker) begin
        init_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (marker) begin
      op_is_init[op_alloc] <= init_marker;
      op_rounds[op_alloc] <= command_round;
    end
    if (init_take) begin
      init_set_q <= init_set;
      init_word_q <= init_word;
    end
  end

  assign command_taken = command_hold[0];
  assign op_word = init_word_q;

  // Broadcast register
  logic [LANES-1:0] grp_valid_q;
  logic [14:0]      marker_fields;

  always_comb begin
    if (init_marker) begin
      marker_fields = {2'd0, 5'd0, 1'b1, 2'd0, init_set_q, 1'b1, op_alloc};
    end else begin
      marker_fields = {command_round, command_engine, command_target != command_src_set,
                       command_page, command_target, 1'b0, op_alloc};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_pin_q) begin
      grp_valid_q <= '0;
    end else if (marker) begin
      grp_valid_q <= '1;
    end else if (dispatch) begin
      grp_valid_q <= LANES'(1) << target_engine[4:2];
    end else begin
      grp_valid_q <= '0;
    end
  end

  // The fields load every cycle, so that only grp_valid waits for the decision
  always_ff @(posedge clk) begin
    grp_op <= marker_slot;
    grp_engine <= marker_slot ? 2'd0 : target_engine[1:0];
    grp_first <= ~marker_slot & head_first;
    grp_last <= ~marker_slot & head_last;
    grp_round <= marker_slot ? 2'd0 : head_round;
    grp_src_set <= marker_slot ? 2'd0 : head_src_set;
    grp_page <= marker_slot ? 2'd0 : head_page;
    grp_level <= marker_slot ? {{(GROUP_BITS-15){1'b0}}, marker_fields} : skid_level[level_read];
  end

  assign grp_valid = grp_valid_q;

  // Order queue and operation pushes
  always_ff @(posedge clk) begin
    if (!rst_pin_q) begin
      order_push <= 1'b0;
      op_push <= 1'b0;
    end else begin
      order_push <= dispatch & head_last;
      op_push <= marker;
    end
  end

  always_ff @(posedge clk) begin
    order_lane <= target_engine[4:2];
    order_tag <= skid_tag[0];
    if (marker_slot) begin
      op_slot <= op_alloc;
      op_init <= init_marker;
      op_target <= init_marker ? init_set_q : command_target;
      op_src_set <= command_src_set;
      op_page <= init_marker ? 2'd0 : command_page;
      op_all_pages <= init_marker | (command_target != command_src_set);
      op_engine <= command_engine;
      op_round <= command_round;
    end
  end

  // Register view
  always_ff @(posedge clk) begin
    if (!rst_pin_q) begin
      rounds_undecided <= '0;
      rounds_current <= '0;
      rounds_ops <= '0;
    end else begin
      rounds_undecided <= round_live;
      rounds_current <= round_current;
      rounds_ops <= 3'(op_valid[0]) + 3'(op_valid[1]) + 3'(op_valid[2]) + 3'(op_valid[3]);
    end
  end

endmodule
