// Candidate ranking
module spr_pair_rank
  import spr_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   axial_valid,
  input  logic [POS_W-1:0]                       axial_position,
  input  logic [NEAREST-1:0]                     score_ok,
  input  logic [NEAREST-1:0][SCORE_W-1:0]        score,
  input  logic [NEAREST-1:0][OFFSET_W-1:0]       offset,
  input  logic [NEAREST-1:0][SLOT_INDEX_W-1:0]   slot,
  input  logic [NEAREST-1:0][STEREO_INDEX_W-1:0] index,
  output logic                                   ranked_valid,
  output logic [POS_W-1:0]                       ranked_position,
  output logic [NEAREST-1:0]                     ranked_ok,
  output logic [NEAREST-1:0][SCORE_W-1:0]        ranked_score,
  output logic [NEAREST-1:0][OFFSET_W-1:0]       ranked_offset,
  output logic [NEAREST-1:0][SLOT_INDEX_W-1:0]   ranked_slot,
  output logic [NEAREST-1:0][STEREO_INDEX_W-1:0] ranked_index
);

  localparam int KEY_W = 1 + SCORE_W + STEREO_INDEX_W;
  localparam int RANK_W = $clog2(NEAREST);

  // Count the set bits of a row
  function automatic logic [RANK_W-1:0] count_ones(logic [NEAREST-1:0] bits);
    logic [RANK_W-1:0] total;
    total = '0;
    for (int i = 0; i < NEAREST; i++) begin
      total = total + RANK_W'(bits[i]);
    end
    return total;
  endfunction

  // Build the keys, outside candidates last
  logic [NEAREST-1:0][KEY_W-1:0] key;

  for (genvar c = 0; c < NEAREST; c++) begin : g_key
    assign key[c] = {~score_ok[c], score[c], index[c]};
  end

  // Compare every pair
  logic [NEAREST-1:0][NEAREST-1:0] ahead;

  for (genvar c = 0; c < NEAREST; c++) begin : g_row
    for (genvar d = 0; d < NEAREST; d++) begin : g_column
      if (d < c) begin : g_below
        assign ahead[c][d] = key[d] < key[c];
      end else if (d > c) begin : g_above
        assign ahead[c][d] = !ahead[d][c];
      end else begin : g_self
        assign ahead[c][d] = 1'b0;
      end
    end
  end

  // Count the candidates ahead of each one
  logic [NEAREST-1:0][RANK_W-1:0] place;

  for (genvar c = 0; c < NEAREST; c++) begin : g_place
    assign place[c] = count_ones(ahead[c]);
  end

  // Place the candidates in rank order
  logic [NEAREST-1:0]                     ok_next;
  logic [NEAREST-1:0][SCORE_W-1:0]        score_next;
  logic [NEAREST-1:0][OFFSET_W-1:0]       offset_next;
  logic [NEAREST-1:0][SLOT_INDEX_W-1:0]   slot_next;
  logic [NEAREST-1:0][STEREO_INDEX_W-1:0] index_next;

  always_comb begin
    for (int r = 0; r < NEAREST; r++) begin
      ok_next[r] = 1'b0;
      score_next[r] = '0;
      offset_next[r] = '0;
      slot_next[r] = '0;
      index_next[r] = '0;
      for (int c = 0; c < NEAREST; c++) begin
        if (place[c] == RANK_W'(r)) begin
          ok_next[r] = ok_next[r] | score_ok[c];
          score_next[r] = score_next[r] | score[c];
          offset_next[r] = offset_next[r] | offset[c];
          slot_next[r] = slot_next[r] | slot[c];
          index_next[r] = index_next[r] | index[c];
        end
      end
    end
  end

  // Register the ranked list
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ranked_valid <= 1'b0;
      ranked_ok <= '0;
    end else begin
      ranked_valid <= axial_valid;
      ranked_ok <= ok_next;
    end
  end

  always_ff @(posedge clk) begin
    ranked_position <= axial_position;
    ranked_score <= score_next;
    ranked_offset <= offset_next;
    ranked_slot <= slot_next;
    ranked_index <= index_next;
  end

endmodule
