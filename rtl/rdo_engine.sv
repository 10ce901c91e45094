// Bin engine
module rdo_engine (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // Group from the lane
  input  logic                          push_valid,
  input  logic                          push_first,
  input  logic                          push_last,
  input  logic [1:0]                    push_round,
  input  logic [1:0]                    push_src_set,
  input  logic [1:0]                    push_page,
  input  logic [rdo_pkg::OPS-1:0]       push_hold,
  input  logic [15:0]                   push_significant,
  input  logic [15:0]                   push_greater_one,
  input  logic [15:0]                   push_greater_two,
  input  logic [47:0]                   push_bypass_pairs,
  output logic                          credit,

  // Operation table events
  input  logic                          marker_valid,
  input  logic [1:0]                    marker_slot,
  input  logic [1:0]                    marker_set,
  input  logic [1:0]                    marker_page,
  input  logic                          marker_all_pages,
  input  logic [rdo_pkg::OPS-1:0]       retire,
  output logic [rdo_pkg::OPS-1:0]       waiting,
  output logic [3:0]                    written,

  // Store command from the lane
  input  logic                          command_valid,
  input  logic [1:0]                    command_kind,
  input  logic [7:0]                    command_address,
  input  logic [rdo_pkg::ROW_BITS-1:0]  command_data,
  output logic                          source_valid,
  output logic [rdo_pkg::ROW_BITS-1:0]  source_data,

  // Finished rate queue
  output logic                          rate_valid,
  output logic [rdo_pkg::RATE_BITS-1:0] rate,
  input  logic                          rate_pop
);

  localparam int OPS = rdo_pkg::OPS;
  localparam int CTX = rdo_pkg::CTX_BITS;
  localparam int ROW = rdo_pkg::ROW_BITS;
  localparam int RATE = rdo_pkg::RATE_BITS;
  localparam int PROB = rdo_pkg::PROB_BITS;

  // Store command kinds, equal to cw_kind up to the copy write (1 is a copy read)
  localparam logic [1:0] WRITE = 2'd0;
  localparam logic [1:0] COPY_WRITE = 2'd2;
  localparam logic [1:0] SOURCE_READ = 2'd3;

  typedef struct packed {
    logic        first;
    logic        last;
    logic [1:0]  round;
    logic [1:0]  src_set;
    logic [1:0]  page;
    logic [15:0] significant;
    logic [15:0] greater_one;
    logic [15:0] greater_two;
    logic [47:0] bypass_pairs;
  } group_t;

  // Input buffer
  group_t                push_group;
  group_t [1:0]          entry;
  logic [1:0]            entry_valid;
  logic [1:0]            entry_assigned;
  logic [1:0]            entry_bank;
  logic [1:0][OPS-1:0]   entry_hold;
  logic [1:0][OPS-1:0]   entry_before;
  logic                  write_pointer;
  logic                  read_pointer;

  // Banks of the cache
  logic [1:0]            bank_busy;
  logic [1:0]            bank_owner;
  logic [1:0]            bank_filled;
  logic [1:0]            bank_fetched;
  logic [2:0]            fill_row;
  logic [1:0]            drain_pending;
  logic [2:0]            drain_row;
  logic [1:0][1:0]       bank_src_set;
  logic [1:0][1:0]       bank_page;
  logic [1:0][1:0]       bank_round;
  logic [1:0]            bank_held;
  logic                  assign_turn;
  logic                  fill_turn;
  logic                  drain_turn;
  logic [3:0][2:0]       unwritten;

  // Candidate flow
  logic                  head;
  logic                  head_ready;
  logic                  binarizer_ready;
  logic                  load;
  logic [1:0]            reserved;
  logic                  want_older;
  logic                  want_younger;
  logic                  assign_slot;
  logic                  assign_go;
  logic [1:0]            unfinished;
  logic [1:0]            reads_changed;

  // Store port
  logic                  prefetch_request;
  logic                  drain_request;
  logic                  prefetch_grant;
  logic                  drain_grant;
  logic                  request_valid;
  logic                  request_write;
  logic                  request_prefetch;
  logic                  request_source;
  logic                  request_bank;
  logic [2:0]            request_row;
  logic [7:0]            request_address;
  logic [ROW-1:0]        request_data;
  logic                  read_prefetch;
  logic                  read_source;
  logic                  read_bank;
  logic [2:0]            read_row;
  logic [ROW-1:0]        read_data;
  logic [ROW-1:0]        drain_data;

  // Bin in E3
  logic                  e3_valid;
  logic                  e3_value;
  logic [4:0]            e3_index;
  logic                  e3_bank;
  logic                  e3_group_first;
  logic                  e3_candidate_first;
  logic                  e3_candidate_last;
  logic                  e3_forward;
  logic [CTX-1:0]        e3_word;
  logic [CTX-1:0]        cache_word;
  logic [rdo_pkg::COST_BITS-1:0] price;
  logic [CTX-1:0]        updated;
  logic [CTX-1:0]        result;

  assign push_group = '{
    first:        push_first,
    last:         push_last,
    round:        push_round,
    src_set:      push_src_set,
    page:         push_page,
    significant:  push_significant,
    greater_one:  push_greater_one,
    greater_two:  push_greater_two,
    bypass_pairs: push_bypass_pairs
  };

  // Store group entries
  for (genvar slot = 0; slot < 2; slot++) begin : g_entry
    logic   entry_clk;
    group_t stored;

    rdo_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_valid && write_pointer == 1'(slot)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_group;
    end

    assign entry[slot] = stored;
  end

  // Mark candidates against set operations
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot_state
    assign unfinished[slot] = entry_valid[slot] && entry[slot].first
                           && !(entry_assigned[slot] && bank_fetched[entry_bank[slot]]);
    assign reads_changed[slot] = entry[slot].src_set == marker_set
                              && (marker_all_pages || entry[slot].page == marker_page);
  end

  for (genvar slot = 0; slot < OPS; slot++) begin : g_waiting
    assign waiting[slot] = |(unfinished & {entry_before[1][slot], entry_before[0][slot]});
  end

  // Pick the oldest candidate without a bank
  assign head = read_pointer;
  assign want_older = entry_valid[head] && entry[head].first && !entry_assigned[head];
  assign want_younger = entry_valid[!head] && entry[!head].first && !entry_assigned[!head];
  assign assign_slot = want_older ? head : !head;
  assign assign_go = (want_older || want_younger) && !bank_busy[assign_turn];

  // Start the head group
  assign head_ready = entry_valid[head]
                   && (!entry[head].first
                       || (entry_assigned[head] && bank_filled[entry_bank[head]] && reserved != 2'd2));
  assign load = head_ready && binarizer_ready;
  assign credit = load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_assigned <= '0;
      entry_hold <= '0;
      entry_before <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      reserved <= 2'd0;
    end else begin
      if (push_valid) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer <= !write_pointer;
      end
      if (load) begin
        entry_valid[head] <= 1'b0;
        read_pointer <= !read_pointer;
      end
      if (assign_go) begin
        entry_assigned[assign_slot] <= 1'b1;
        entry_bank[assign_slot] <= assign_turn;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (push_valid && write_pointer == 1'(slot)) begin
          entry_assigned[slot] <= 1'b0;
          entry_hold[slot] <= push_hold & ~retire;
          entry_before[slot] <= '0;
        end else begin
          entry_hold[slot] <= entry_hold[slot] & ~retire;
          for (int op = 0; op < OPS; op++) begin
            if (marker_valid && marker_slot == 2'(op)) begin
              entry_before[slot][op] <= unfinished[slot] && reads_changed[slot];
            end else if (retire[op]) begin
              entry_before[slot][op] <= 1'b0;
            end
          end
        end
      end
      reserved <= reserved + 2'(load && entry[head].first) - 2'(rate_pop);
    end
  end

  // Bank life: assigned, filled, priced, drained
  for (genvar bank = 0; bank < 2; bank++) begin : g_held
    assign bank_held[bank] = |entry_hold[bank_owner[bank]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_busy <= '0;
      bank_fetched <= '0;
      bank_filled <= '0;
      fill_row <= 3'd0;
      drain_row <= 3'd0;
      drain_pending <= '0;
      assign_turn <= 1'b0;
      fill_turn <= 1'b0;
      drain_turn <= 1'b0;
      unwritten <= '0;
    end else begin
      if (assign_go) begin
        bank_busy[assign_turn] <= 1'b1;
        bank_fetched[assign_turn] <= 1'b0;
        bank_filled[assign_turn] <= 1'b0;
        assign_turn <= !assign_turn;
      end
      if (read_prefetch && read_row == 3'd7) begin
        bank_filled[read_bank] <= 1'b1;
      end
      if (prefetch_grant) begin
        fill_row <= fill_row + 3'd1;
        if (fill_row == 3'd7) begin
          bank_fetched[fill_turn] <= 1'b1;
          fill_turn <= !fill_turn;
        end
      end
      if (e3_valid && e3_candidate_last) begin
        drain_pending[e3_bank] <= 1'b1;
      end
      if (drain_grant) begin
        drain_row <= drain_row + 3'd1;
      end
      if (drain_grant && drain_row == 3'd7) begin
        drain_pending[drain_turn] <= 1'b0;
        bank_busy[drain_turn] <= 1'b0;
        drain_turn <= !drain_turn;
      end

      // Count the candidates of each round between push and write-back
      for (int round = 0; round < 4; round++) begin
        unwritten[round] <= unwritten[round]
                          + 3'(push_valid && push_first && push_round == 2'(round))
                          - 3'(drain_grant && drain_row == 3'd7 && bank_round[drain_turn] == 2'(round));
      end
    end
  end

  // Keep a round unwritten until its youngest candidate is written back. An older candidate of a freed
  // round with the same number can still be draining, and its write-back must not release a commit.
  for (genvar round = 0; round < 4; round++) begin : g_written
    assign written[round] = unwritten[round] == 3'd0;
  end

  always_ff @(posedge clk) begin
    if (assign_go) begin
      bank_owner[assign_turn] <= assign_slot;
      bank_src_set[assign_turn] <= entry[assign_slot].src_set;
      bank_page[assign_turn] <= entry[assign_slot].page;
      bank_round[assign_turn] <= entry[assign_slot].round;
    end
  end

  // Arbitrate the store port
  assign prefetch_request = bank_busy[fill_turn] && !bank_fetched[fill_turn] && !bank_held[fill_turn];
  assign drain_request = drain_pending[drain_turn];
  assign drain_grant = !command_valid && drain_request;
  assign prefetch_grant = !command_valid && !drain_request && prefetch_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_prefetch <= 1'b0;
      request_source <= 1'b0;
      read_prefetch <= 1'b0;
      read_source <= 1'b0;
    end else begin
      request_valid <= command_valid || drain_request || prefetch_request;
      request_prefetch <= prefetch_grant;
      request_source <= command_valid && command_kind == SOURCE_READ;
      read_prefetch <= request_prefetch;
      read_source <= request_source;
    end
  end

  always_ff @(posedge clk) begin
    request_bank <= fill_turn;
    request_row <= fill_row;
    read_bank <= request_bank;
    read_row <= request_row;
    if (command_valid) begin
      request_write <= command_kind == WRITE || command_kind == COPY_WRITE;
      request_address <= command_address;
    end else if (drain_request) begin
      request_write <= 1'b1;
      request_address <= {1'b1, bank_round[drain_turn], bank_page[drain_turn], drain_row};
    end else begin
      request_write <= 1'b0;
      request_address <= {1'b0, bank_src_set[fill_turn], bank_page[fill_turn], fill_row};
    end
  end

  // Load the write row. A copy write takes the row that the store is reading out now.
  logic data_enable;
  logic data_clk;

  assign data_enable = command_valid ? (command_kind == WRITE || command_kind == COPY_WRITE) : drain_request;

  rdo_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!command_valid) begin
      request_data <= drain_data;
    end else if (command_kind == COPY_WRITE) begin
      request_data <= read_data;
    end else begin
      request_data <= command_data;
    end
  end

  rdo_ctx_store u_store (
    .clk        (clk),
    .enable     (request_valid),
    .write      (request_write),
    .address    (request_address),
    .write_data (request_data),
    .read_data  (read_data)
  );

  assign source_valid = read_source;
  assign source_data = read_data;

  // E1: binarize
  logic       bin_valid;
  logic       bin_value;
  logic [4:0] bin_index;
  logic       bin_bank;
  logic       bin_group_first;
  logic       bin_candidate_first;
  logic       bin_candidate_last;
  logic [8:0] bypass_bits;

  rdo_binarizer u_binarizer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .load                (load),
    .load_first          (entry[head].first),
    .load_last           (entry[head].last),
    .load_bank           (entry_bank[head]),
    .load_significant    (entry[head].significant),
    .load_greater_one    (entry[head].greater_one),
    .load_greater_two    (entry[head].greater_two),
    .load_bypass_pairs   (entry[head].bypass_pairs),
    .ready               (binarizer_ready),
    .bin_valid           (bin_valid),
    .bin_value           (bin_value),
    .bin_index           (bin_index),
    .bin_bank            (bin_bank),
    .bin_group_first     (bin_group_first),
    .bin_candidate_first (bin_candidate_first),
    .bin_candidate_last  (bin_candidate_last),
    .bypass_bits         (bypass_bits)
  );

  // E2: read the context
  rdo_ctx_cache u_cache (
    .clk          (clk),
    .test_mode    (test_mode),
    .read_bank    (bin_bank),
    .read_index   (bin_index),
    .read_word    (cache_word),
    .update_valid (e3_valid),
    .update_bank  (e3_bank),
    .update_index (e3_index),
    .update_word  (updated),
    .fill_valid   (read_prefetch),
    .fill_bank    (read_bank),
    .fill_row     (read_row),
    .fill_data    (read_data),
    .drain_bank   (drain_turn),
    .drain_row    (drain_row),
    .drain_data   (drain_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e3_valid <= 1'b0;
    end else begin
      e3_valid <= bin_valid;
    end
  end

  // Forward the E3 result when the next bin hits the same context
  always_ff @(posedge clk) begin
    e3_value <= bin_value;
    e3_index <= bin_index;
    e3_bank <= bin_bank;
    e3_group_first <= bin_group_first;
    e3_candidate_first <= bin_candidate_first;
    e3_candidate_last <= bin_candidate_last;
    e3_word <= cache_word;
    e3_forward <= e3_valid && bin_index == e3_index && bin_bank == e3_bank;
  end

  // E3: update and price
  function automatic logic [PROB-1:0] step_window(input logic [PROB-1:0] probability, input logic bin,
                                                  input int shift);
    logic [PROB-1:0] addend;
    logic            carry;

    // Fold (4096 - p) >> s and p - (p >> s) into one adder with a carry in
    addend = (~probability) >> shift;
    if (!bin) begin
      addend = addend | ~({PROB{1'b1}} >> shift);
    end
    carry = bin ? (probability & ~({PROB{1'b1}} << shift)) == '0 : 1'b1;
    return probability + addend + PROB'(carry);
  endfunction

  function automatic logic [CTX-1:0] update_context(input logic [CTX-1:0] word, input logic bin);
    logic [CTX-1:0] next;

    next[31:20] = step_window(word[31:20], bin, rdo_pkg::SHIFT_SHORT);
    if (word[7:0] < 8'(rdo_pkg::COUNT_EARLY)) begin
      next[19:8] = step_window(word[19:8], bin, rdo_pkg::SHIFT_LONG_EARLY);
    end else begin
      next[19:8] = step_window(word[19:8], bin, rdo_pkg::SHIFT_LONG);
    end
    next[7:0] = word[7:0] == 8'hFF ? word[7:0] : word[7:0] + 8'd1;
    return next;
  endfunction

  // Fold the mean, the complement and the clamp: a zero bin indexes the complement of (sum - 1) >> 7
  function automatic logic [5:0] price_slot(input logic [2*PROB-1:0] windows, input logic bin);
    logic [5:0] top;

    top = 6'(({1'b0, windows[2*PROB-1:PROB]} + {1'b0, windows[PROB-1:0]} + (bin ? 13'd1 : 13'h1FFF)) >> 7);
    if (bin) begin
      return top;
    end else if (windows == '0) begin
      return 6'd63;
    end else begin
      return ~top;
    end
  endfunction

  // Work on the read word and the last result side by side, so that the forward select is off the loop
  assign updated = e3_forward ? update_context(result, e3_value) : update_context(e3_word, e3_value);
  assign price = e3_forward ? rdo_pkg::COST[price_slot(result[31:8], e3_value)]
                            : rdo_pkg::COST[price_slot(e3_word[31:8], e3_value)];

  always_ff @(posedge clk) begin
    result <= updated;
  end

  logic                          e4_valid;
  logic                          e4_group_first;
  logic                          e4_candidate_first;
  logic                          e4_candidate_last;
  logic [rdo_pkg::COST_BITS-1:0] e4_price;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e4_valid <= 1'b0;
    end else begin
      e4_valid <= e3_valid;
    end
  end

  always_ff @(posedge clk) begin
    e4_group_first <= e3_group_first;
    e4_candidate_first <= e3_candidate_first;
    e4_candidate_last <= e3_candidate_last;
    e4_price <= price;
  end

  // E4: accumulate
  logic [RATE-1:0] accumulator;
  logic            overflow;
  logic [RATE-1:0] base;
  logic [16:0]     bypass_term;
  logic [RATE:0]   total;
  logic [RATE-1:0] sum;
  logic            saturated;
  logic            accumulator_clk;

  assign base = e4_candidate_first ? '0 : accumulator;
  assign bypass_term = e4_group_first ? {bypass_bits, 8'd0} : '0;
  assign total = {1'b0, base} + (RATE + 1)'(e4_price) + (RATE + 1)'(bypass_term);
  assign sum = total[RATE-1:0];

  // Keep the overflow sticky and saturate at the queue output. Every addend is positive, so this equals
  // saturating after every addition and keeps the clamp off the accumulator loop
  assign saturated = (!e4_candidate_first && overflow) || total[RATE];

  rdo_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (e4_valid),
    .test_enable (test_mode),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator <= sum;
    overflow <= saturated;
  end

  // Finished rate queue
  logic                 rate_push;
  logic                 rate_write_pointer;
  logic                 rate_read_pointer;
  logic [1:0]           rate_count;
  logic [1:0][RATE:0]   rate_entry;

  assign rate_push = e4_valid && e4_candidate_last;

  for (genvar slot = 0; slot < 2; slot++) begin : g_rate
    logic          rate_clk;
    logic [RATE:0] stored;

    rdo_clock_gate u_gate (
      .clk         (clk),
      .enable      (rate_push && rate_write_pointer == 1'(slot)),
      .test_enable (test_mode),
      .gated_clk   (rate_clk)
    );

    always_ff @(posedge rate_clk) begin
      stored <= {saturated, sum};
    end

    assign rate_entry[slot] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_write_pointer <= 1'b0;
      rate_read_pointer <= 1'b0;
      rate_count <= 2'd0;
    end else begin
      if (rate_push) begin
        rate_write_pointer <= !rate_write_pointer;
      end
      if (rate_pop) begin
        rate_read_pointer <= !rate_read_pointer;
      end
      rate_count <= rate_count + 2'(rate_push) - 2'(rate_pop);
    end
  end

  assign rate_valid = rate_count != 2'd0;
  assign rate = rate_entry[rate_read_pointer][RATE] ? '1 : rate_entry[rate_read_pointer][RATE-1:0];

endmodule
