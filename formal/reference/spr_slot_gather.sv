// Slot gather of the RTL freeze
module spr_slot_gather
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

  logic [ENTRIES*CYCLE_SLOTS-1:0] select;

  spr_slot_select #(.ENTRIES(ENTRIES)) u_select (
    .member (member),
    .base   (base),
    .select (select)
  );

  // Gather the selected slots
  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    always_comb begin
      entry_valid[k] = |select[CYCLE_SLOTS*k +: CYCLE_SLOTS];
      entry_data[DATA_W*k +: DATA_W] = '0;
      for (int i = 0; i < CYCLE_SLOTS; i++) begin
        entry_data[DATA_W*k +: DATA_W] = entry_data[DATA_W*k +: DATA_W]
                                         | ({DATA_W{select[CYCLE_SLOTS*k+i]}}
                                            & slot_data[DATA_W*i +: DATA_W]);
      end
    end
  end

endmodule
