// Window bounds and candidate scores
module spr_pair_score
  import spr_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   lane_valid,
  input  logic [WIDTH_W-1:0]                     lane_width,
  input  logic [POS_W-1:0]                       lane_position,
  input  logic [WORD_W-1:0]                      window,
  input  logic [NARROW_W-1:0]                    narrow_max,
  input  logic [NEAREST-1:0]                     candidate_valid,
  input  logic [NEAREST-1:0][STEREO_INDEX_W-1:0] candidate_index,
  input  logic [NEAREST-1:0][SLOT_INDEX_W-1:0]   candidate_slot,
  input  logic [NEAREST-1:0]                     candidate_near,
  input  logic [NEAREST-1:0][OFFSET_W-1:0]       candidate_offset,
  output logic                                   axial_valid,
  output logic [POS_W-1:0]                       axial_position,
  output logic [NEAREST-1:0]                     score_ok,
  output logic [NEAREST-1:0][SCORE_W-1:0]        score,
  output logic [NEAREST-1:0][OFFSET_W-1:0]       offset,
  output logic [NEAREST-1:0][SLOT_INDEX_W-1:0]   slot,
  output logic [NEAREST-1:0][STEREO_INDEX_W-1:0] index
);

  localparam int SUM_W = BOUND_W + 1;
  localparam int TWICE_W = BOUND_W + 2;

  // Register the window word straight from the memory
  logic [WORD_W-1:0] word;

  always_ff @(posedge clk) begin
    word <= window;
  end

  // Carry the lane beside its window word, with the bound choice made early
  logic             window_valid;
  logic             window_narrow;
  logic [POS_W-1:0] window_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    window_narrow <= lane_width <= narrow_max;
    window_position <= lane_position;
  end

  // Choose the narrow or wide bounds
  logic [BOUND_W-1:0] low_next;
  logic [BOUND_W-1:0] high_next;
  logic [SUM_W-1:0]   sum_next;

  assign low_next = window_narrow ? word[7:0] : word[23:16];
  assign high_next = window_narrow ? word[15:8] : word[31:24];
  assign sum_next = SUM_W'(signed'(low_next)) + SUM_W'(signed'(high_next));

  logic                      bound_valid;
  logic [POS_W-1:0]          bound_position;
  logic signed [BOUND_W-1:0] low;
  logic signed [BOUND_W-1:0] high;
  logic signed [SUM_W-1:0]   sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_valid <= 1'b0;
    end else begin
      bound_valid <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    bound_position <= window_position;
    low <= low_next;
    high <= high_next;
    sum <= sum_next;
  end

  // Test and score every candidate
  logic [NEAREST-1:0]              ok_next;
  logic [NEAREST-1:0][SCORE_W-1:0] score_next;

  for (genvar c = 0; c < NEAREST; c++) begin : g_candidate
    logic signed [OFFSET_W-1:0] distance;
    logic signed [TWICE_W-1:0]  excess;
    logic [SCORE_W-1:0]         shortfall;
    logic                       in_window;

    assign distance = candidate_offset[c];
    assign in_window = candidate_near[c] && distance >= low && distance <= high;
    assign excess = TWICE_W'(signed'({distance, 1'b0})) - TWICE_W'(sum);

    // Only the low byte of the negated difference is needed, since an inside score fits in 8 bits
    assign shortfall = sum[SCORE_W-1:0] - {distance[SCORE_W-2:0], 1'b0};

    assign ok_next[c] = bound_valid & candidate_valid[c] & in_window;
    assign score_next[c] = excess[TWICE_W-1] ? shortfall : excess[SCORE_W-1:0];
  end

  // Register the scores
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axial_valid <= 1'b0;
      score_ok <= '0;
    end else begin
      axial_valid <= bound_valid;
      score_ok <= ok_next;
    end
  end

  always_ff @(posedge clk) begin
    axial_position <= bound_position;
    score <= score_next;
    offset <= candidate_offset;
    slot <= candidate_slot;
    index <= candidate_index;
  end

endmodule
