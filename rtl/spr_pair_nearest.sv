// Nearest stereo search
module spr_pair_nearest
  import spr_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic [POS_W-1:0]                             axial_position,
  input  logic [STEREO_MAX-1:0]                        stereo_valid,
  input  logic [STEREO_MAX-1:0][POS_W-1:0]             stereo_position,
  input  logic [STEREO_MAX-1:0]                        held_valid,
  input  logic [STEREO_MAX-1:0][SLOT_INDEX_W-1:0]      held_slot,
  output logic [NEAREST-1:0]                           candidate_valid,
  output logic [NEAREST-1:0][STEREO_INDEX_W-1:0]       candidate_index,
  output logic [NEAREST-1:0][SLOT_INDEX_W-1:0]         candidate_slot,
  output logic [NEAREST-1:0]                           candidate_near,
  output logic [NEAREST-1:0][OFFSET_W-1:0]             candidate_offset
);

  localparam int PAIR_COUNT = STEREO_MAX * (STEREO_MAX - 1) / 2;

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

  // Measure the distance to every stereo cluster
  logic [STEREO_MAX-1:0][POS_W:0]      distance;
  logic [STEREO_MAX-1:0]               near;
  logic [STEREO_MAX-1:0][OFFSET_W-1:0] offset;

  for (genvar s = 0; s < STEREO_MAX; s++) begin : g_distance
    logic [POS_W:0]   above;
    logic [POS_W-1:0] below;

    assign above = {1'b0, stereo_position[s]} - {1'b0, axial_position};
    assign below = axial_position - stereo_position[s];

    // An empty entry sorts behind every real one
    assign distance[s] = {~stereo_valid[s], above[POS_W] ? below : above[POS_W-1:0]};

    // Keep the offset while it fits in 8 bits, since no window reaches further
    assign near[s] = above[POS_W:OFFSET_W-1] == '0 || above[POS_W:OFFSET_W-1] == '1;
    assign offset[s] = above[OFFSET_W-1:0];
  end

  // Register the distances and offsets
  logic [STEREO_MAX-1:0][POS_W:0]      distance_q;
  logic [STEREO_MAX-1:0]               near_q;
  logic [STEREO_MAX-1:0][OFFSET_W-1:0] offset_q;

  always_ff @(posedge clk) begin
    distance_q <= distance;
    near_q <= near;
    offset_q <= offset;
  end

  // Compare every pair, ties to the lower index
  logic [PAIR_COUNT-1:0] closer;

  for (genvar s = 0; s < STEREO_MAX; s++) begin : g_lower
    for (genvar t = s + 1; t < STEREO_MAX; t++) begin : g_upper
      assign closer[pair_index(s, t)] = distance_q[s] <= distance_q[t];
    end
  end

  // Count the entries ahead of each stereo cluster
  logic [STEREO_MAX-1:0][STEREO_MAX-2:0]     ahead;
  logic [STEREO_MAX-1:0][STEREO_INDEX_W-1:0] order;

  for (genvar s = 0; s < STEREO_MAX; s++) begin : g_order
    for (genvar t = 0; t < STEREO_MAX; t++) begin : g_other
      if (t < s) begin : g_before
        assign ahead[s][t] = closer[pair_index(t, s)];
      end else if (t > s) begin : g_after
        assign ahead[s][t-1] = !closer[pair_index(s, t)];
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
