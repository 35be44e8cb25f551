// Pairing partition
module spr_pair
  import spr_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               ring_clk,
  input  logic                               ring_rst_n,
  input  logic                               lane_group,
  input  logic [LANES*LANE_W-1:0]            lane_axial,
  input  logic [STEREO_MAX*STEREO_W-1:0]     stereo,
  input  logic [LANES*WORD_W-1:0]            window,
  output logic [AXIAL_MAX*PAIR_POINT_W-1:0]  point,
  input  logic                               cfg_load,
  input  logic                               count_clear,
  input  logic                               ring_in,
  output logic                               ring_out,
  input  logic                               ring_shift,
  input  logic                               ring_load,
  input  logic                               ring_capture,
  input  logic                               scan_en,
  input  logic [PAIR_CHAINS-1:0]             scan_in,
  output logic [PAIR_CHAINS-1:0]             scan_out
);

  localparam int PAIR_COUNT = STEREO_MAX * (STEREO_MAX - 1) / 2;

  // Chains are stitched in the flow
  assign scan_out = '0;

  // Configuration and status
  logic                 enable;
  logic [NARROW_W-1:0]  narrow_max;
  logic [COUNT_W-1:0]   snapshot;
  logic                 held_enable;
  logic [NARROW_W-1:0]  held_narrow_max;
  logic                 round2_fresh;
  logic [AXIAL_MAX-1:0] unpaired;

  spr_pair_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in         (ring_in),
    .ring_shift      (ring_shift),
    .ring_load       (ring_load),
    .ring_capture    (ring_capture),
    .snapshot        (snapshot),
    .ring_out        (ring_out),
    .held_enable     (held_enable),
    .held_narrow_max (held_narrow_max)
  );

  spr_pair_status u_status (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_load        (cfg_load),
    .count_clear     (count_clear),
    .held_enable     (held_enable),
    .held_narrow_max (held_narrow_max),
    .round2_fresh    (round2_fresh),
    .unpaired        (unpaired),
    .enable          (enable),
    .narrow_max      (narrow_max),
    .snapshot        (snapshot)
  );

  // Track the lane group through the stages
  logic group_input;
  logic group_window;
  logic group_near;
  logic group_score;
  logic group_rank;
  logic round1_fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_input <= 1'b0;
      group_window <= 1'b0;
      group_near <= 1'b0;
      group_score <= 1'b0;
      group_rank <= 1'b0;
      round1_fresh <= 1'b0;
      round2_fresh <= 1'b0;
    end else begin
      group_input <= lane_group;
      group_window <= group_input;
      group_near <= group_window;
      group_score <= group_near;
      group_rank <= group_score;
      round1_fresh <= group_rank;
      round2_fresh <= round1_fresh;
    end
  end

  // Register the lanes, empty while the partition is disabled
  logic [LANES-1:0]              lane_valid;
  logic [LANES-1:0][WIDTH_W-1:0] lane_width;
  logic [LANES-1:0][POS_W-1:0]   lane_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        lane_valid[k] <= lane_axial[LANE_W*k+LANE_W-1] & enable;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      lane_width[k] <= lane_axial[LANE_W*k+POS_W +: WIDTH_W];
      lane_position[k] <= lane_axial[LANE_W*k +: POS_W];
    end
  end

  // Register the stereo list in group-0 cycles
  logic                                    stereo_clk;
  logic                                    stereo_load;
  logic [STEREO_MAX-1:0]                   stereo_valid;
  logic [STEREO_MAX-1:0][SLOT_INDEX_W-1:0] stereo_slot;
  logic [STEREO_MAX-1:0][POS_W-1:0]        stereo_position;

  // The enable comes straight from the router's group register at the top
  assign stereo_load = !lane_group;

  spr_clock_gate u_stereo_gate (
    .clk     (clk),
    .enable  (stereo_load),
    .scan_en (scan_en),
    .gclk    (stereo_clk)
  );

  // Keep the reset flops of this bank on the free-running clock
  // A gated bank sees no edge while its enable is held low in reset, so a simulation that starts
  // with the reset already low would never clear these flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stereo_valid <= '0;
    end else if (stereo_load) begin
      for (int s = 0; s < STEREO_MAX; s++) begin
        stereo_valid[s] <= stereo[STEREO_W*s+STEREO_W-1];
      end
    end
  end

  always_ff @(posedge stereo_clk) begin
    for (int s = 0; s < STEREO_MAX; s++) begin
      stereo_slot[s] <= stereo[STEREO_W*s+POS_W +: SLOT_INDEX_W];
      stereo_position[s] <= stereo[STEREO_W*s +: POS_W];
    end
  end

  // Keep a second copy for the selection of both groups
  logic                                    held_clk;
  logic                                    held_load;
  logic [STEREO_MAX-1:0]                   held_valid;
  logic [STEREO_MAX-1:0][SLOT_INDEX_W-1:0] held_slot;

  assign held_load = !group_input;

  spr_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (held_load),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  // Keep the reset flops on the free-running clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else if (held_load) begin
      held_valid <= stereo_valid;
    end
  end

  always_ff @(posedge held_clk) begin
    held_slot <= stereo_slot;
  end

  // Order the stereo list once for the searches of all lanes
  // Pairs are numbered as in the search, lower index first.
  logic [PAIR_COUNT-1:0] stereo_higher;
  logic [PAIR_COUNT-1:0] stereo_level;

  for (genvar s = 0; s < STEREO_MAX; s++) begin : g_lower
    for (genvar t = s + 1; t < STEREO_MAX; t++) begin : g_upper
      localparam int PAIR = s * (2 * STEREO_MAX - s - 1) / 2 + t - s - 1;

      assign stereo_higher[PAIR] = stereo_position[s] > stereo_position[t];
      assign stereo_level[PAIR] = stereo_position[s] == stereo_position[t];
    end
  end

  // Search, score and rank each lane
  logic [LANES-1:0]                                  ranked_valid;
  logic [LANES-1:0][POS_W-1:0]                       ranked_position;
  logic [LANES-1:0][NEAREST-1:0]                     ranked_ok;
  logic [LANES-1:0][NEAREST-1:0][SCORE_W-1:0]        ranked_score;
  logic [LANES-1:0][NEAREST-1:0][OFFSET_W-1:0]       ranked_offset;
  logic [LANES-1:0][NEAREST-1:0][SLOT_INDEX_W-1:0]   ranked_slot;
  logic [LANES-1:0][NEAREST-1:0][STEREO_INDEX_W-1:0] ranked_index;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [NEAREST-1:0]                     candidate_valid;
    logic [NEAREST-1:0][STEREO_INDEX_W-1:0] candidate_index;
    logic [NEAREST-1:0][SLOT_INDEX_W-1:0]   candidate_slot;
    logic [NEAREST-1:0]                     candidate_near;
    logic [NEAREST-1:0][OFFSET_W-1:0]       candidate_offset;
    logic                                   axial_valid;
    logic [POS_W-1:0]                       axial_position;
    logic [NEAREST-1:0]                     score_ok;
    logic [NEAREST-1:0][SCORE_W-1:0]        score;
    logic [NEAREST-1:0][OFFSET_W-1:0]       offset;
    logic [NEAREST-1:0][SLOT_INDEX_W-1:0]   slot;
    logic [NEAREST-1:0][STEREO_INDEX_W-1:0] index;

    spr_pair_nearest u_nearest (
      .clk                (clk),
      .rst_n              (rst_n),
      .axial_position     (lane_position[k]),
      .stereo_valid       (stereo_valid),
      .stereo_position    (stereo_position),
      .pair_higher        (stereo_higher),
      .pair_level         (stereo_level),
      .held_valid         (held_valid),
      .held_slot          (held_slot),
      .candidate_valid    (candidate_valid),
      .candidate_index    (candidate_index),
      .candidate_slot     (candidate_slot),
      .candidate_near     (candidate_near),
      .candidate_offset   (candidate_offset)
    );

    spr_pair_score u_score (
      .clk                (clk),
      .rst_n              (rst_n),
      .lane_valid         (lane_valid[k]),
      .lane_width         (lane_width[k]),
      .lane_position      (lane_position[k]),
      .window             (window[WORD_W*k +: WORD_W]),
      .narrow_max         (narrow_max),
      .candidate_valid    (candidate_valid),
      .candidate_index    (candidate_index),
      .candidate_slot     (candidate_slot),
      .candidate_near     (candidate_near),
      .candidate_offset   (candidate_offset),
      .axial_valid        (axial_valid),
      .axial_position     (axial_position),
      .score_ok           (score_ok),
      .score              (score),
      .offset             (offset),
      .slot               (slot),
      .index              (index)
    );

    spr_pair_rank u_rank (
      .clk             (clk),
      .rst_n           (rst_n),
      .axial_valid     (axial_valid),
      .axial_position  (axial_position),
      .score_ok        (score_ok),
      .score           (score),
      .offset          (offset),
      .slot            (slot),
      .index           (index),
      .ranked_valid    (ranked_valid[k]),
      .ranked_position (ranked_position[k]),
      .ranked_ok       (ranked_ok[k]),
      .ranked_score    (ranked_score[k]),
      .ranked_offset   (ranked_offset[k]),
      .ranked_slot     (ranked_slot[k]),
      .ranked_index    (ranked_index[k])
    );
  end

  // Resolve the claims of all six axial clusters
  logic [AXIAL_MAX-1:0]                     point_valid;
  logic [AXIAL_MAX-1:0][POS_W-1:0]          point_position;
  logic [AXIAL_MAX-1:0][OFFSET_W-1:0]       point_offset;
  logic [AXIAL_MAX-1:0][SCORE_W-1:0]        point_score;
  logic [AXIAL_MAX-1:0][SLOT_INDEX_W-1:0]   point_slot;

  spr_pair_resolver u_resolver (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .group_rank      (group_rank),
    .round1_fresh    (round1_fresh),
    .ranked_valid    (ranked_valid),
    .ranked_position (ranked_position),
    .ranked_ok       (ranked_ok),
    .ranked_score    (ranked_score),
    .ranked_offset   (ranked_offset),
    .ranked_slot     (ranked_slot),
    .ranked_index    (ranked_index),
    .point_valid     (point_valid),
    .point_position  (point_position),
    .point_offset    (point_offset),
    .point_score     (point_score),
    .point_slot      (point_slot),
    .unpaired        (unpaired)
  );

  // Sort and register the points
  spr_pair_sort u_sort (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .round2_fresh   (round2_fresh),
    .point_valid    (point_valid),
    .point_position (point_position),
    .point_offset   (point_offset),
    .point_score    (point_score),
    .point_slot     (point_slot),
    .point          (point)
  );

endmodule
