// Group binarizer
module rdo_binarizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Group from the input buffer
  input  logic        load,
  input  logic        load_first,
  input  logic        load_last,
  input  logic        load_bank,
  input  logic [15:0] load_significant,
  input  logic [15:0] load_greater_one,
  input  logic [15:0] load_greater_two,
  input  logic [47:0] load_bypass_pairs,
  output logic        ready,

  // Bin leaving E1
  output logic        bin_valid,
  output logic        bin_value,
  output logic [4:0]  bin_index,
  output logic        bin_bank,
  output logic        bin_group_first,
  output logic        bin_candidate_first,
  output logic        bin_candidate_last,

  // Bypass bits of the current group, valid from its first bin in E2 until the next load
  output logic [8:0]  bypass_bits
);

  typedef enum logic [1:0] {
    SIGNIFICANCE,
    GREATER_ONE,
    GREATER_TWO
  } phase_t;

  logic        active;
  logic        group_first;
  logic        candidate_first;
  logic        candidate_last;
  logic        bank;
  phase_t      phase;
  logic [3:0]  position;
  logic        previous_significant;
  logic [1:0]  count_one;
  logic [1:0]  count_two;
  logic [15:0] significant;
  logic [15:0] greater_one;
  logic [15:0] greater_two;
  logic [47:0] bypass_pairs;

  logic [8:0]  bypass_total;
  logic        value;
  logic [4:0]  index;
  logic        advance;
  logic        group_end;

  // Select the bin at the current position
  always_comb begin
    case (phase)
      SIGNIFICANCE: begin
        value = significant[position];
        index = {1'b0, previous_significant, position[3:1]};
      end
      GREATER_ONE: begin
        value = greater_one[position];
        index = {2'b10, position[3], count_one};
      end
      default: begin
        value = greater_two[position];
        index = {2'b11, position[3], count_two};
      end
    endcase
  end

  assign advance = phase == GREATER_TWO || !value;
  assign group_end = active && advance && position == 4'd15;
  assign ready = !active || group_end;

  // Group flags
  logic flags_clk;

  rdo_clock_gate u_flags_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    significant <= load_significant;
    greater_one <= load_greater_one;
    greater_two <= load_greater_two;
    bypass_pairs <= load_bypass_pairs;
  end

  // Sum the bypass pairs in the cycle after the load. E4 needs the count three cycles later.
  always_comb begin
    bypass_total = '0;
    for (int pair = 0; pair < 8; pair++) begin
      bypass_total = bypass_total + 9'(bypass_pairs[6*pair +: 6]);
    end
  end

  always_ff @(posedge clk) begin
    bypass_bits <= bypass_total;
  end

  // Walk the group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (load) begin
      active <= 1'b1;
    end else if (group_end) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      phase <= SIGNIFICANCE;
      position <= 4'd0;
      previous_significant <= 1'b0;
      count_one <= 2'd0;
      count_two <= 2'd0;
      group_first <= 1'b1;
      candidate_first <= load_first;
      candidate_last <= load_last;
      if (load_first) begin
        bank <= load_bank;
      end
    end else if (active) begin
      group_first <= 1'b0;
      candidate_first <= 1'b0;
      if (advance) begin
        phase <= SIGNIFICANCE;
        position <= position + 4'd1;
        previous_significant <= phase != SIGNIFICANCE;
      end else if (phase == SIGNIFICANCE) begin
        phase <= GREATER_ONE;
      end else begin
        phase <= GREATER_TWO;
      end
      if (phase == GREATER_ONE && value && count_one != 2'd3) begin
        count_one <= count_one + 2'd1;
      end
      if (phase == GREATER_TWO && value && count_two != 2'd3) begin
        count_two <= count_two + 2'd1;
      end
    end
  end

  // Register the bin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    bin_value <= value;
    bin_index <= index;
    bin_bank <= bank;
    bin_group_first <= group_first;
    bin_candidate_first <= candidate_first;
    bin_candidate_last <= candidate_last && group_end;
  end

endmodule
