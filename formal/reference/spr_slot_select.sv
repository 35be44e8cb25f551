// Slot selection by list place
module spr_slot_select
  import spr_pkg::*;
#(
  parameter int ENTRIES = AXIAL_MAX
) (
  input  logic [CYCLE_SLOTS-1:0]         member,
  input  logic [ENTRIES:0]               base,
  output logic [ENTRIES*CYCLE_SLOTS-1:0] select
);

  // Places are one-hot over 0 to 16. The base is one-hot too, with its top
  // bit for a full list, which pushes every member past the last entry.
  localparam int PLACES = CYCLE_SLOTS + 1;
  localparam int GROUPS = CYCLE_SLOTS / 4;

  function automatic logic [PLACES-1:0] place_sum(input logic [PLACES-1:0] a,
                                                  input logic [PLACES-1:0] b);
    logic [PLACES-1:0] sum;
    sum = '0;
    for (int k = 0; k < PLACES; k++) begin
      for (int j = 0; j <= k; j++) begin
        sum[k] = sum[k] | (a[j] & b[k-j]);
      end
    end
    return sum;
  endfunction

  logic [PLACES-1:0] start;
  logic [PLACES-1:0] single [CYCLE_SLOTS];
  logic [PLACES-1:0] pair_low [GROUPS];
  logic [PLACES-1:0] inner [CYCLE_SLOTS];
  logic [PLACES-1:0] total [GROUPS];
  logic [PLACES-1:0] group_base [GROUPS];
  logic [PLACES-1:0] place [CYCLE_SLOTS];

  assign start = PLACES'(base);

  // Count members ahead inside each group of four as a tree
  for (genvar i = 0; i < CYCLE_SLOTS; i++) begin : g_single
    assign single[i] = member[i] ? PLACES'(2) : PLACES'(1);
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign pair_low[g] = place_sum(single[4*g], single[4*g+1]);
    assign inner[4*g] = PLACES'(1);
    assign inner[4*g+1] = single[4*g];
    assign inner[4*g+2] = pair_low[g];
    assign inner[4*g+3] = place_sum(pair_low[g], single[4*g+2]);
    assign total[g] = place_sum(pair_low[g], place_sum(single[4*g+2], single[4*g+3]));
  end

  // Add group totals as a tree
  logic [PLACES-1:0] after_first;

  assign after_first = place_sum(start, total[0]);
  assign group_base[0] = start;
  assign group_base[1] = after_first;
  assign group_base[2] = place_sum(after_first, total[1]);
  assign group_base[3] = place_sum(after_first, place_sum(total[1], total[2]));

  // Select each member at its place
  for (genvar i = 0; i < CYCLE_SLOTS; i++) begin : g_slot
    assign place[i] = place_sum(group_base[i/4], inner[i]);
    for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
      assign select[CYCLE_SLOTS*k+i] = member[i] & place[i][k];
    end
  end

endmodule
