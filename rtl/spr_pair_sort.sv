// Space point sorter
module spr_pair_sort
  import spr_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   round2_fresh,
  input  logic [AXIAL_MAX-1:0]                   point_valid,
  input  logic [AXIAL_MAX-1:0][POS_W-1:0]        point_position,
  input  logic [AXIAL_MAX-1:0][OFFSET_W-1:0]     point_offset,
  input  logic [AXIAL_MAX-1:0][SCORE_W-1:0]      point_score,
  input  logic [AXIAL_MAX-1:0][SLOT_INDEX_W-1:0] point_slot,
  output logic [AXIAL_MAX*PAIR_POINT_W-1:0]      point
);

  localparam int KEY_W = 1 + SCORE_W;
  localparam int PLACE_W = $clog2(AXIAL_MAX);

  // Count the set bits of a row
  function automatic logic [PLACE_W-1:0] count_ones(logic [AXIAL_MAX-1:0] bits);
    logic [PLACE_W-1:0] total;
    total = '0;
    for (int i = 0; i < AXIAL_MAX; i++) begin
      total = total + PLACE_W'(bits[i]);
    end
    return total;
  endfunction

  // Gate the output register, which loads once per crossing
  logic output_clk;

  spr_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (round2_fresh),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  // Build the keys, empty points last
  logic [AXIAL_MAX-1:0][KEY_W-1:0] key;

  for (genvar a = 0; a < AXIAL_MAX; a++) begin : g_key
    assign key[a] = {~point_valid[a], point_score[a]};
  end

  // Compare every pair, ties to the lower axial index
  logic [AXIAL_MAX-1:0][AXIAL_MAX-1:0] ahead;

  for (genvar a = 0; a < AXIAL_MAX; a++) begin : g_row
    for (genvar b = 0; b < AXIAL_MAX; b++) begin : g_column
      if (b < a) begin : g_below
        assign ahead[a][b] = key[b] <= key[a];
      end else if (b > a) begin : g_above
        assign ahead[a][b] = !ahead[b][a];
      end else begin : g_self
        assign ahead[a][b] = 1'b0;
      end
    end
  end

  // Count the points ahead of each one
  logic [AXIAL_MAX-1:0][PLACE_W-1:0] place;

  for (genvar a = 0; a < AXIAL_MAX; a++) begin : g_place
    assign place[a] = count_ones(ahead[a]);
  end

  // Place the points in order, leaving empty points at zero
  logic [AXIAL_MAX-1:0][PAIR_POINT_W-1:0] sorted;

  always_comb begin
    for (int j = 0; j < AXIAL_MAX; j++) begin
      sorted[j] = '0;
      for (int a = 0; a < AXIAL_MAX; a++) begin
        if (point_valid[a] && place[a] == PLACE_W'(j)) begin
          sorted[j] = sorted[j] | {1'b1, point_position[a], point_offset[a], point_score[a], point_slot[a]};
        end
      end
    end
  end

  // Register the valid bits on the free-running clock
  // A gated bank sees no edge while its enable is held low in reset, so a simulation that starts
  // with the reset already low would never clear them.
  logic [AXIAL_MAX-1:0]   sorted_valid;
  logic [AXIAL_MAX-1:0]   point_valid_q;

  for (genvar j = 0; j < AXIAL_MAX; j++) begin : g_sorted_valid
    assign sorted_valid[j] = sorted[j][PAIR_POINT_W-1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid_q <= '0;
    end else if (round2_fresh) begin
      point_valid_q <= sorted_valid;
    end
  end

  // Register the point fields once per crossing
  for (genvar j = 0; j < AXIAL_MAX; j++) begin : g_point
    logic [PAIR_POINT_W-2:0] field_q;

    always_ff @(posedge output_clk) begin
      field_q <= sorted[j][PAIR_POINT_W-2:0];
    end

    assign point[PAIR_POINT_W*j +: PAIR_POINT_W] = {point_valid_q[j], field_q};
  end

endmodule
