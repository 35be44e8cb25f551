// Nearest stereo search
module spr_pair_nearest
  import spr_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic [POS_W-1:0]                             axial_position,
  input  logic [STEREO_MAX-1:0]                        stereo_valid,
  input  logic [STEREO_MAX-1:0][POS_W-1:0]             stereo_position,
  input  logic [STEREO_MAX*(STEREO_MAX-1)/2-1:0]       pair_higher,
  input  logic [STEREO_MAX*(STEREO_MAX-1)/2-1:0]       pair_level,
  input  logic [STEREO_MAX-1:0]                        held_valid,
  input  logic [STEREO_MAX-1:0][SLOT_INDEX_W-1:0]      held_slot,
  output logic [NEAREST-1:0]                           candidate_valid,
  output logic [NEAREST-1:0][STEREO_INDEX_W-1:0]       candidate_index,
  output logic [NEAREST-1:0][SLOT_INDEX_W-1:0]         candidate_slot,
  output logic [NEAREST-1:0]                           candidate_near,
  output logic [NEAREST-1:0][OFFSET_W-1:0]             candidate_offset
);

  localparam int PAIR_COUNT = STEREO_MAX * (STEREO_MAX - 1) / 2;
  localparam int SUM_W = POS_W + 2;
  localparam int LOW_W = OFFSET_W - 1;
  localparam int HIGH_W = POS_W - LOW_W;

  // Number the pairs of stereo clusters
  function automatic int pair_index(int lower, int upper);
    return lower * (2 * STEREO_MAX - lower - 1) / 2 + upper - lower - 1;
  endfunction

  // Add in a balanced tree, since a running sum gives a long carry chain
  function automatic logic [STEREO_INDEX_W-1:0] count_ones(logic [STEREO_MAX-2:0] bits);
    logic [STEREO_MAX-1:0][STEREO_INDEX_W-1:0] partial;
    partial = '0;
    for (int i = 0; i < STEREO_MAX - 1; i++) begin
      partial[i] = STEREO_INDEX_W'(bits[i]);
    end
    for (int span = 1; span < STEREO_MAX; span = span * 2) begin
      for (int i = 0; i + span < STEREO_MAX; i = i + 2 * span) begin
        partial[i] = partial[i] + partial[i+span];
      end
    end
    return partial[0];
  endfunction

  // Measure the offset to every stereo cluster
  logic [STEREO_MAX-1:0]               near;
  logic [STEREO_MAX-1:0][OFFSET_W-1:0] offset;

  for (genvar s = 0; s < STEREO_MAX; s++) begin : g_offset
    logic            borrow;
    logic [HIGH_W:0] high_difference;

    assign offset[s] = stereo_position[s][OFFSET_W-1:0] - axial_position[OFFSET_W-1:0];

    // Keep the offset while it fits in 8 bits, since no window reaches further
    // It fits when the bits above the low seven differ by 0, by 1 after a borrow, or by -1 without one.
    assign borrow = stereo_position[s][LOW_W-1:0] < axial_position[LOW_W-1:0];
    assign high_difference = {1'b0, stereo_position[s][POS_W-1:LOW_W]} - {1'b0, axial_position[POS_W-1:LOW_W]};
    assign near[s] = high_difference == '0 || high_difference == (borrow ? (HIGH_W+1)'(1) : '1);
  end

  // Compare every pair, ties to the lower index
  // |y0 - x| <= |y1 - x| holds exactly when (y0 - y1) * (y0 + y1 - 2x) <= 0. For y0 > y1 that
  // means y0 + y1 - 2x - 1 < 0, and for y0 < y1 it means y0 + y1 - 2x >= 0, so one sign decides.
  logic [PAIR_COUNT-1:0] closer;

  for (genvar s = 0; s < STEREO_MAX; s++) begin : g_lower
    for (genvar t = s + 1; t < STEREO_MAX; t++) begin : g_upper
      logic [SUM_W-1:0] lower_term;
      logic [SUM_W-1:0] upper_term;
      logic [SUM_W-1:0] axial_term;
      logic [SUM_W-1:0] partial_sum;
      logic [SUM_W-2:0] partial_carry;
      logic [SUM_W-1:0] carry_term;
      logic [SUM_W-1:0] low_sum;
      logic             passes;
      logic             higher;
      logic             negative;
      logic             nearer;

      // Reduce y0 + y1 + ~2x to two terms in one carry-save step
      assign lower_term = SUM_W'(stereo_position[s]);
      assign upper_term = SUM_W'(stereo_position[t]);
      assign axial_term = ~{1'b0, axial_position, 1'b0};
      assign partial_sum = lower_term ^ upper_term ^ axial_term;
      assign partial_carry = (lower_term[SUM_W-2:0] & upper_term[SUM_W-2:0])
                           | (lower_term[SUM_W-2:0] & axial_term[SUM_W-2:0])
                           | (upper_term[SUM_W-2:0] & axial_term[SUM_W-2:0]);
      assign carry_term = {partial_carry, 1'b0};

      // Add the two terms with the carry in of 1 that completes -2x, left out when y0 > y1
      // The carry in joins at the top bit, since the order of the pair settles late.
      assign higher = pair_higher[pair_index(s, t)];
      assign low_sum = {1'b0, partial_sum[SUM_W-2:0]} + {1'b0, carry_term[SUM_W-2:0]};
      assign passes = &(partial_sum[SUM_W-2:0] | carry_term[SUM_W-2:0]);
      assign negative = partial_sum[SUM_W-1] ^ carry_term[SUM_W-1] ^ (low_sum[SUM_W-1] | (passes && !higher));
      assign nearer = pair_level[pair_index(s, t)] || negative == higher;

      // An empty entry sorts behind every real one
      assign closer[pair_index(s, t)] = stereo_valid[s] != stereo_valid[t] ? stereo_valid[s] : nearer;
    end
  end

  // Register the comparisons and offsets
  logic [PAIR_COUNT-1:0]               closer_q;
  logic [STEREO_MAX-1:0]               near_q;
  logic [STEREO_MAX-1:0][OFFSET_W-1:0] offset_q;

  always_ff @(posedge clk) begin
    closer_q <= closer;
    near_q <= near;
    offset_q <= offset;
  end

  // Count the entries ahead of each stereo cluster
  logic [STEREO_MAX-1:0][STEREO_MAX-2:0]     ahead;
  logic [STEREO_MAX-1:0][STEREO_INDEX_W-1:0] order;

  for (genvar s = 0; s < STEREO_MAX; s++) begin : g_order
    for (genvar t = 0; t < STEREO_MAX; t++) begin : g_other
      if (t < s) begin : g_before
        assign ahead[s][t] = closer_q[pair_index(t, s)];
      end else if (t > s) begin : g_after
        assign ahead[s][t-1] = !closer_q[pair_index(s, t)];
      end
    end

    assign order[s] = count_ones(ahead[s]);
  end

  // Select the nearest clusters in order of distance
  logic [NEAREST-1:0]                     valid_next;
  logic [NEAREST-1:0][STEREO_INDEX_W-1:0] index_next;
  logic [NEAREST-1:0][SLOT_INDEX_W-1:0]   slot_next;
  logic [NEAREST-1:0]                     near_next;
  logic [NEAREST-1:0][OFFSET_W-1:0]       offset_next;

  always_comb begin
    for (int j = 0; j < NEAREST; j++) begin
      valid_next[j] = 1'b0;
      index_next[j] = '0;
      slot_next[j] = '0;
      near_next[j] = 1'b0;
      offset_next[j] = '0;
      for (int s = 0; s < STEREO_MAX; s++) begin
        if (order[s] == STEREO_INDEX_W'(j)) begin
          valid_next[j] = valid_next[j] | held_valid[s];
          index_next[j] = index_next[j] | STEREO_INDEX_W'(s);
          slot_next[j] = slot_next[j] | held_slot[s];
          near_next[j] = near_next[j] | near_q[s];
          offset_next[j] = offset_next[j] | offset_q[s];
        end
      end
    end
  end

  // Register the candidates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= '0;
    end else begin
      candidate_valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    candidate_index <= index_next;
    candidate_slot <= slot_next;
    candidate_near <= near_next;
    candidate_offset <= offset_next;
  end

endmodule
