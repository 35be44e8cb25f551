// Two-round conflict resolver
module spr_pair_resolver
  import spr_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                rst_n,
  input  logic                                                scan_en,
  input  logic                                                group_rank,
  input  logic                                                round1_fresh,
  input  logic [LANES-1:0]                                    ranked_valid,
  input  logic [LANES-1:0][POS_W-1:0]                         ranked_position,
  input  logic [LANES-1:0][NEAREST-1:0]                       ranked_ok,
  input  logic [LANES-1:0][NEAREST-1:0][SCORE_W-1:0]          ranked_score,
  input  logic [LANES-1:0][NEAREST-1:0][OFFSET_W-1:0]         ranked_offset,
  input  logic [LANES-1:0][NEAREST-1:0][SLOT_INDEX_W-1:0]     ranked_slot,
  input  logic [LANES-1:0][NEAREST-1:0][STEREO_INDEX_W-1:0]   ranked_index,
  output logic [AXIAL_MAX-1:0]                                point_valid,
  output logic [AXIAL_MAX-1:0][POS_W-1:0]                     point_position,
  output logic [AXIAL_MAX-1:0][OFFSET_W-1:0]                  point_offset,
  output logic [AXIAL_MAX-1:0][SCORE_W-1:0]                   point_score,
  output logic [AXIAL_MAX-1:0][SLOT_INDEX_W-1:0]              point_slot,
  output logic [AXIAL_MAX-1:0]                                unpaired
);

  // Gate the banks that load once per crossing
  logic early_clk;
  logic first_clk;
  logic second_clk;
  logic early_load;

  assign early_load = !group_rank;

  spr_clock_gate u_early_gate (
    .clk     (clk),
    .enable  (early_load),
    .scan_en (scan_en),
    .gclk    (early_clk)
  );

  spr_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (group_rank),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  spr_clock_gate u_second_gate (
    .clk     (clk),
    .enable  (round1_fresh),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  // Hold the ranked lists of axial 0 to 2
  logic [LANES-1:0]                                  early_valid;
  logic [LANES-1:0][POS_W-1:0]                       early_position;
  logic [LANES-1:0][NEAREST-1:0]                     early_ok;
  logic [LANES-1:0][NEAREST-1:0][SCORE_W-1:0]        early_score;
  logic [LANES-1:0][NEAREST-1:0][OFFSET_W-1:0]       early_offset;
  logic [LANES-1:0][NEAREST-1:0][SLOT_INDEX_W-1:0]   early_slot;
  logic [LANES-1:0][NEAREST-1:0][STEREO_INDEX_W-1:0] early_index;

  // Keep the reset flops of this bank on the free-running clock
  // A gated bank sees no edge while its enable is held low in reset, so a simulation that starts
  // with the reset already low would never clear these flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_valid <= '0;
      early_ok <= '0;
    end else if (early_load) begin
      early_valid <= ranked_valid;
      early_ok <= ranked_ok;
    end
  end

  always_ff @(posedge early_clk) begin
    early_position <= ranked_position;
    early_score <= ranked_score;
    early_offset <= ranked_offset;
    early_slot <= ranked_slot;
    early_index <= ranked_index;
  end

  // Gather the rank-0 claims of all six axial clusters
  logic [AXIAL_MAX-1:0]                     first_claim;
  logic [AXIAL_MAX-1:0][SCORE_W-1:0]        first_score;
  logic [AXIAL_MAX-1:0][STEREO_INDEX_W-1:0] first_index;
  logic [AXIAL_MAX-1:0]                     first_won;

  for (genvar k = 0; k < LANES; k++) begin : g_first
    assign first_claim[k] = early_ok[k][0];
    assign first_score[k] = early_score[k][0];
    assign first_index[k] = early_index[k][0];
    assign first_claim[LANES+k] = ranked_ok[k][0];
    assign first_score[LANES+k] = ranked_score[k][0];
    assign first_index[LANES+k] = ranked_index[k][0];
  end

  // Settle round one
  spr_pair_settle u_first_settle (
    .claim (first_claim),
    .score (first_score),
    .index (first_index),
    .won   (first_won)
  );

  // Collect the stereo clusters won in round one
  logic [STEREO_MAX-1:0] taken_next;

  always_comb begin
    taken_next = '0;
    for (int a = 0; a < AXIAL_MAX; a++) begin
      for (int s = 0; s < STEREO_MAX; s++) begin
        if (first_index[a] == STEREO_INDEX_W'(s)) begin
          taken_next[s] = taken_next[s] | first_won[a];
        end
      end
    end
  end

  // Mark the candidates that round one leaves free
  // Entry 0 is never free, because every rank-0 claim is won by one of its claimants.
  logic [AXIAL_MAX-1:0][NEAREST-1:1] free_next;

  for (genvar a = 0; a < AXIAL_MAX; a++) begin : g_free
    for (genvar j = 1; j < NEAREST; j++) begin : g_entry
      if (a < LANES) begin : g_early
        assign free_next[a][j] = early_ok[a][j] && !taken_next[early_index[a][j]];
      end else begin : g_late
        assign free_next[a][j] = ranked_ok[a-LANES][j] && !taken_next[ranked_index[a-LANES][j]];
      end
    end
  end

  // Register round one with the ranked lists of axial 3 to 5
  logic [AXIAL_MAX-1:0]                              round1_won;
  logic [AXIAL_MAX-1:0][NEAREST-1:1]                 free;
  logic [LANES-1:0]                                  late_valid;
  logic [LANES-1:0][POS_W-1:0]                       late_position;
  logic [LANES-1:0][NEAREST-1:0][SCORE_W-1:0]        late_score;
  logic [LANES-1:0][NEAREST-1:0][OFFSET_W-1:0]       late_offset;
  logic [LANES-1:0][NEAREST-1:0][SLOT_INDEX_W-1:0]   late_slot;
  logic [LANES-1:0][NEAREST-1:0][STEREO_INDEX_W-1:0] late_index;

  // Keep the reset flops on the free-running clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round1_won <= '0;
      late_valid <= '0;
    end else if (group_rank) begin
      round1_won <= first_won;
      late_valid <= ranked_valid;
    end
  end

  always_ff @(posedge first_clk) begin
    free <= free_next;
    late_position <= ranked_position;
    late_score <= ranked_score;
    late_offset <= ranked_offset;
    late_slot <= ranked_slot;
    late_index <= ranked_index;
  end

  // Join both groups for round two
  logic [AXIAL_MAX-1:0]                                  axial_valid;
  logic [AXIAL_MAX-1:0][POS_W-1:0]                       axial_position;
  logic [AXIAL_MAX-1:0][NEAREST-1:0][SCORE_W-1:0]        list_score;
  logic [AXIAL_MAX-1:0][NEAREST-1:0][OFFSET_W-1:0]       list_offset;
  logic [AXIAL_MAX-1:0][NEAREST-1:0][SLOT_INDEX_W-1:0]   list_slot;
  logic [AXIAL_MAX-1:0][NEAREST-1:0][STEREO_INDEX_W-1:0] list_index;

  assign axial_valid = {late_valid, early_valid};
  assign axial_position = {late_position, early_position};
  assign list_score = {late_score, early_score};
  assign list_offset = {late_offset, early_offset};
  assign list_slot = {late_slot, early_slot};
  assign list_index = {late_index, early_index};

  // Let every loser claim its best candidate that round one left free
  logic [AXIAL_MAX-1:0]                     second_claim;
  logic [AXIAL_MAX-1:0][SCORE_W-1:0]        second_score;
  logic [AXIAL_MAX-1:0][STEREO_INDEX_W-1:0] second_index;
  logic [AXIAL_MAX-1:0][OFFSET_W-1:0]       second_offset;
  logic [AXIAL_MAX-1:0][SLOT_INDEX_W-1:0]   second_slot;
  logic [AXIAL_MAX-1:0]                     second_won;

  for (genvar a = 0; a < AXIAL_MAX; a++) begin : g_second
    logic [NEAREST-1:1]        pick;
    logic [SCORE_W-1:0]        pick_score;
    logic [STEREO_INDEX_W-1:0] pick_index;
    logic [OFFSET_W-1:0]       pick_offset;
    logic [SLOT_INDEX_W-1:0]   pick_slot;

    assign pick = free[a] & ~(free[a] - (NEAREST-1)'(1));

    always_comb begin
      pick_score = '0;
      pick_index = '0;
      pick_offset = '0;
      pick_slot = '0;
      for (int j = 1; j < NEAREST; j++) begin
        if (pick[j]) begin
          pick_score = pick_score | list_score[a][j];
          pick_index = pick_index | list_index[a][j];
          pick_offset = pick_offset | list_offset[a][j];
          pick_slot = pick_slot | list_slot[a][j];
        end
      end
    end

    assign second_score[a] = pick_score;
    assign second_index[a] = pick_index;
    assign second_offset[a] = pick_offset;
    assign second_slot[a] = pick_slot;
    assign second_claim[a] = axial_valid[a] && !round1_won[a] && free[a] != '0;
  end

  // Settle round two
  spr_pair_settle u_second_settle (
    .claim (second_claim),
    .score (second_score),
    .index (second_index),
    .won   (second_won)
  );

  // Take the won candidate of each axial cluster
  logic [AXIAL_MAX-1:0][OFFSET_W-1:0]     offset_next;
  logic [AXIAL_MAX-1:0][SCORE_W-1:0]      score_next;
  logic [AXIAL_MAX-1:0][SLOT_INDEX_W-1:0] slot_next;

  for (genvar a = 0; a < AXIAL_MAX; a++) begin : g_won
    assign offset_next[a] = round1_won[a] ? list_offset[a][0] : second_offset[a];
    assign score_next[a] = round1_won[a] ? list_score[a][0] : second_score[a];
    assign slot_next[a] = round1_won[a] ? list_slot[a][0] : second_slot[a];
  end

  // Register the won candidate of each axial cluster
  // Keep the reset flops on the free-running clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= '0;
      unpaired <= '0;
    end else if (round1_fresh) begin
      point_valid <= round1_won | second_won;
      unpaired <= axial_valid & ~round1_won & ~second_won;
    end
  end

  always_ff @(posedge second_clk) begin
    point_position <= axial_position;
    point_offset <= offset_next;
    point_score <= score_next;
    point_slot <= slot_next;
  end

endmodule
