// Stereo claim settlement
module spr_pair_settle
  import spr_pkg::*;
(
  input  logic [AXIAL_MAX-1:0]                     claim,
  input  logic [AXIAL_MAX-1:0][SCORE_W-1:0]        score,
  input  logic [AXIAL_MAX-1:0][STEREO_INDEX_W-1:0] index,
  output logic [AXIAL_MAX-1:0]                     won
);

  // Find the claims that lose to another claim on the same stereo cluster
  logic [AXIAL_MAX-1:0][AXIAL_MAX-1:0] beaten;

  for (genvar a = 0; a < AXIAL_MAX; a++) begin : g_claim
    for (genvar b = 0; b < AXIAL_MAX; b++) begin : g_rival
      if (b < a) begin : g_lower
        assign beaten[a][b] = claim[b] && index[b] == index[a] && score[b] <= score[a];
      end else if (b > a) begin : g_higher
        assign beaten[a][b] = claim[b] && index[b] == index[a] && score[b] < score[a];
      end else begin : g_self
        assign beaten[a][b] = 1'b0;
      end
    end

    assign won[a] = claim[a] && beaten[a] == '0;
  end

endmodule
