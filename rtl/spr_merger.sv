// Boundary settlement and point merger
module spr_merger
  import spr_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic                                    lane_piped,
  input  logic                                    first_half,
  input  logic [PAIRS*AXIAL_MAX*PAIR_POINT_W-1:0] pair_point,
  input  logic                                    count_clear,
  output logic [CYCLE_POINTS*POINT_W-1:0]         spt_point,
  output logic                                    spt_first,
  output logic [COUNT_W-1:0]                      duplicates
);

  localparam int POINTS = PAIRS * AXIAL_MAX;
  localparam int LOCAL_W = POS_W - 2;
  localparam int DATA_W = LOCAL_W + OFFSET_W;
  localparam int RANK_W = 5;
  localparam int DUPLICATE_W = 5;
  localparam int BOUNDARY_POINTS = POINTS - AXIAL_MAX;

  // Point fields
  logic             point_valid [POINTS];
  logic [DATA_W-1:0] point_data [POINTS];
  logic [SCORE_W-1:0] point_score [POINTS];
  logic [SLOT_INDEX_W-1:0] point_slot [POINTS];

  always_comb begin
    for (int x = 0; x < POINTS; x++) begin
      point_valid[x] = pair_point[PAIR_POINT_W*x + PAIR_POINT_W - 1];
      point_data[x] = pair_point[PAIR_POINT_W*x + SCORE_W + SLOT_INDEX_W +: DATA_W];
      point_score[x] = pair_point[PAIR_POINT_W*x + SLOT_INDEX_W +: SCORE_W];
      point_slot[x] = pair_point[PAIR_POINT_W*x +: SLOT_INDEX_W];
    end
  end

  // Track the crossing phase from the lanes to the output
  // A crossing enters the lanes only with its second half, and the router
  // marks the cycle of its group 0 with lane_piped, so this line marks the
  // crossings that went through the pipeline.
  logic [15:5] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[14:5], lane_piped};
    end
  end

  // Track every first half from the port stage to spt_first
  // A first half that the next cycle's clu_first cuts short never enters
  // the lanes, but still gets spt_first 16 cycles after it was taken.
  logic [15:2] first_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_line <= '0;
    end else begin
      first_line <= {first_line[14:2], first_half};
    end
  end

  // Compare from the most significant bit
  function automatic logic not_above(input logic [SCORE_W-1:0] a, input logic [SCORE_W-1:0] b);
    logic above;
    logic equal;
    above = 1'b0;
    equal = 1'b1;
    for (int i = SCORE_W - 1; i >= 0; i--) begin
      above = above | (equal & a[i] & !b[i]);
      equal = equal & (a[i] == b[i]);
    end
    return !above;
  endfunction

  // Compare scores across partitions. A point is ahead of a point of a
  // higher partition when its score is lower or equal.
  logic ahead_next [POINTS][POINTS];

  always_comb begin
    for (int x = 0; x < POINTS; x++) begin
      for (int y = 0; y < POINTS; y++) begin
        ahead_next[x][y] = 1'b0;
        if (x / AXIAL_MAX < y / AXIAL_MAX) begin
          ahead_next[x][y] = not_above(point_score[x], point_score[y]);
        end
      end
    end
  end

  // Settle stereo clusters won in both neighbouring partitions
  logic [POINTS-1:0] drop;
  logic [BOUNDARY_POINTS-1:0] matched;

  always_comb begin
    drop = '0;
    matched = '0;
    for (int b = 0; b < PAIRS - 1; b++) begin
      for (int i = 0; i < AXIAL_MAX; i++) begin
        for (int j = 0; j < AXIAL_MAX; j++) begin
          logic same;
          logic lower_stays;
          same = point_valid[b*AXIAL_MAX+i] && point_valid[(b+1)*AXIAL_MAX+j]
                 && (point_slot[b*AXIAL_MAX+i] == point_slot[(b+1)*AXIAL_MAX+j]);
          lower_stays = ahead_next[b*AXIAL_MAX+i][(b+1)*AXIAL_MAX+j];
          matched[b*AXIAL_MAX+i] = matched[b*AXIAL_MAX+i] | same;
          drop[b*AXIAL_MAX+i] = drop[b*AXIAL_MAX+i] | (same & !lower_stays);
          drop[(b+1)*AXIAL_MAX+j] = drop[(b+1)*AXIAL_MAX+j] | (same & lower_stays);
        end
      end
    end
  end

  // Stage 14: settled points
  logic                    settle_clk;
  logic [POINTS-1:0]       kept_valid;
  logic [DATA_W-1:0]       kept_data [POINTS];
  logic                    kept_ahead [POINTS][POINTS];
  logic [BOUNDARY_POINTS-1:0] kept_matched;

  spr_clock_gate u_settle_gate (
    .clk     (clk),
    .enable  (phase[13]),
    .scan_en (scan_en),
    .gclk    (settle_clk)
  );

  // Keep the reset flops of this bank on the free-running clock
  // A gated bank sees no edge while its enable is held low in reset, so a simulation that starts
  // with the reset already low would never clear these flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_valid <= '0;
      kept_matched <= '0;
    end else if (phase[13]) begin
      for (int x = 0; x < POINTS; x++) begin
        kept_valid[x] <= point_valid[x] && !drop[x];
      end
      kept_matched <= matched;
    end
  end

  always_ff @(posedge settle_clk) begin
    for (int x = 0; x < POINTS; x++) begin
      kept_data[x] <= point_data[x];
      for (int y = 0; y < POINTS; y++) begin
        if (x / AXIAL_MAX < y / AXIAL_MAX) begin
          kept_ahead[x][y] <= ahead_next[x][y];
        end
      end
    end
  end

  // Count the kept points ahead of each point, by partition
  function automatic logic [2:0] count_six(input logic [AXIAL_MAX-1:0] bits);
    logic [1:0] low;
    logic [1:0] high;
    low = 2'(bits[0]) + 2'(bits[1]) + 2'(bits[2]);
    high = 2'(bits[3]) + 2'(bits[4]) + 2'(bits[5]);
    return 3'(low) + 3'(high);
  endfunction

  logic [RANK_W-1:0] rank [POINTS];

  for (genvar x = 0; x < POINTS; x++) begin : g_rank
    logic [2:0] count [PAIRS];

    always_comb begin
      for (int q = 0; q < PAIRS; q++) begin
        logic [AXIAL_MAX-1:0] ahead;
        for (int j = 0; j < AXIAL_MAX; j++) begin
          if (q < x / AXIAL_MAX) begin
            ahead[j] = kept_valid[q*AXIAL_MAX+j] && kept_ahead[q*AXIAL_MAX+j][x];
          end else if (q > x / AXIAL_MAX) begin
            ahead[j] = kept_valid[q*AXIAL_MAX+j] && !kept_ahead[x][q*AXIAL_MAX+j];
          end else begin
            ahead[j] = kept_valid[q*AXIAL_MAX+j] && (j < x % AXIAL_MAX);
          end
        end
        count[q] = count_six(ahead);
      end
    end

    assign rank[x] = (RANK_W'(count[0]) + RANK_W'(count[1])) + (RANK_W'(count[2]) + RANK_W'(count[3]));
  end

  // Stage 15: ranks of the best twelve
  localparam int PLACE_W = 4;

  logic                 rank_clk;
  logic [POINTS-1:0]    placed_valid;
  logic [PLACE_W-1:0]   placed_rank [POINTS];
  logic [DATA_W-1:0]    placed_data [POINTS];

  spr_clock_gate u_rank_gate (
    .clk     (clk),
    .enable  (phase[14]),
    .scan_en (scan_en),
    .gclk    (rank_clk)
  );

  // Keep the reset flops on the free-running clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      placed_valid <= '0;
    end else if (phase[14]) begin
      for (int x = 0; x < POINTS; x++) begin
        placed_valid[x] <= kept_valid[x] && (rank[x] < RANK_W'(CROSSING_POINTS));
      end
    end
  end

  always_ff @(posedge rank_clk) begin
    for (int x = 0; x < POINTS; x++) begin
      placed_rank[x] <= rank[x][PLACE_W-1:0];
      placed_data[x] <= kept_data[x];
    end
  end

  // Stages 16 and 17: one half of the ranks in each cycle. The segment
  // bits of a point are its partition number. Points leave only in the two
  // output cycles of a crossing that went through the pipeline.
  logic second_out;
  logic points_out;

  assign points_out = phase[15] | second_out;

  logic [POINT_W-1:0] choice [CYCLE_POINTS];

  for (genvar j = 0; j < CYCLE_POINTS; j++) begin : g_choice
    always_comb begin
      logic              found;
      logic [1:0]        pair;
      logic [DATA_W-1:0] data;
      found = 1'b0;
      pair = '0;
      data = '0;
      for (int x = 0; x < POINTS; x++) begin
        logic pick;
        pick = placed_valid[x]
               && (placed_rank[x] == (phase[15] ? PLACE_W'(j) : PLACE_W'(j + CYCLE_POINTS)));
        found = found | pick;
        pair = pair | ({2{pick}} & 2'(x / AXIAL_MAX));
        data = data | ({DATA_W{pick}} & placed_data[x]);
      end
      choice[j] = {found, pair, data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spt_point <= '0;
      spt_first <= 1'b0;
      second_out <= 1'b0;
    end else begin
      for (int j = 0; j < CYCLE_POINTS; j++) begin
        spt_point[POINT_W*j +: POINT_W] <= points_out ? choice[j] : '0;
      end
      spt_first <= first_line[15];
      second_out <= phase[15];
    end
  end

  // Count dropped points, one for each matched pair
  logic [DUPLICATE_W-1:0] duplicate_step;
  logic [DUPLICATE_W-1:0] matched_count;

  always_comb begin
    matched_count = '0;
    for (int x = 0; x < BOUNDARY_POINTS; x++) begin
      matched_count = matched_count + DUPLICATE_W'(kept_matched[x]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      duplicate_step <= '0;
    end else begin
      duplicate_step <= matched_count;
    end
  end

  spr_counter #(.STEP_W(DUPLICATE_W)) u_duplicates (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (count_clear),
    .add   (phase[15]),
    .step  (duplicate_step),
    .count (duplicates)
  );

endmodule
