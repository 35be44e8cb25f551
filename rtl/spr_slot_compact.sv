// Slot compaction by list place
module spr_slot_compact
  import spr_pkg::*;
#(
  parameter int ENTRIES = AXIAL_MAX,
  parameter int DATA_W = 12
) (
  input  logic [CYCLE_SLOTS-1:0]        member,
  input  logic [ENTRIES:0]              base,
  input  logic [CYCLE_SLOTS*DATA_W-1:0] slot_data,
  output logic [ENTRIES-1:0]            entry_valid,
  output logic [ENTRIES*DATA_W-1:0]     entry_data
);

  localparam int STAGES = $clog2(CYCLE_SLOTS);
  localparam int GROUPS = CYCLE_SLOTS / 4;

  // Count gaps ahead of each slot in groups of four
  logic [1:0]        inner_gap [CYCLE_SLOTS];
  logic [2:0]        group_gap [GROUPS];
  logic [STAGES-1:0] group_base [GROUPS];
  logic [STAGES-1:0] gap [CYCLE_SLOTS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign inner_gap[4*g] = 2'd0;
    assign inner_gap[4*g+1] = 2'(!member[4*g]);
    assign inner_gap[4*g+2] = 2'(!member[4*g]) + 2'(!member[4*g+1]);
    assign inner_gap[4*g+3] = 2'(!member[4*g]) + 2'(!member[4*g+1]) + 2'(!member[4*g+2]);
    assign group_gap[g] = 3'(inner_gap[4*g+3]) + 3'(!member[4*g+3]);
  end

  assign group_base[0] = '0;
  assign group_base[1] = STAGES'(group_gap[0]);
  assign group_base[2] = STAGES'(group_gap[0]) + STAGES'(group_gap[1]);
  assign group_base[3] = group_base[2] + STAGES'(group_gap[2]);

  for (genvar i = 0; i < CYCLE_SLOTS; i++) begin : g_gap
    assign gap[i] = group_base[i/4] + STAGES'(inner_gap[i]);
  end

  // Close the gaps, one bit of each count per stage
  // Lower bits go first, so members keep their order and never meet at one
  // position; an empty position carries zero data.
  logic              stage_valid [STAGES+1][CYCLE_SLOTS];
  logic [DATA_W-1:0] stage_data  [STAGES+1][CYCLE_SLOTS];
  logic [STAGES-1:0] stage_gap   [STAGES+1][CYCLE_SLOTS];

  for (genvar i = 0; i < CYCLE_SLOTS; i++) begin : g_input
    assign stage_valid[0][i] = member[i];
    assign stage_data[0][i] = {DATA_W{member[i]}} & slot_data[DATA_W*i +: DATA_W];
    assign stage_gap[0][i] = gap[i];
  end

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    for (genvar p = 0; p < CYCLE_SLOTS; p++) begin : g_position
      logic stay;
      logic move;

      assign stay = stage_valid[s][p] && !stage_gap[s][p][s];
      if (p + 2**s < CYCLE_SLOTS) begin : g_move
        assign move = stage_valid[s][p+2**s] && stage_gap[s][p+2**s][s];
      end else begin : g_edge
        assign move = 1'b0;
      end

      assign stage_valid[s+1][p] = stay || move;
      assign stage_data[s+1][p] = ({DATA_W{stay}} & stage_data[s][p])
                                  | ({DATA_W{move}} & stage_data[s][(p+2**s) % CYCLE_SLOTS]);
      assign stage_gap[s+1][p] = ({STAGES{stay}} & stage_gap[s][p])
                                 | ({STAGES{move}} & stage_gap[s][(p+2**s) % CYCLE_SLOTS]);
    end
  end

  // Place the compacted members after the base
  // The base's top bit marks a full list and places nothing.
  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    always_comb begin
      entry_valid[k] = 1'b0;
      entry_data[DATA_W*k +: DATA_W] = '0;
      for (int j = 0; j <= k; j++) begin
        entry_valid[k] = entry_valid[k] | (base[j] & stage_valid[STAGES][k-j]);
        entry_data[DATA_W*k +: DATA_W] = entry_data[DATA_W*k +: DATA_W]
                                         | ({DATA_W{base[j]}} & stage_data[STAGES][k-j]);
      end
    end
  end

endmodule
