// Compaction against the gather of the RTL freeze
module compact_miter
  import spr_pkg::*;
#(
  parameter int ENTRIES = AXIAL_MAX,
  parameter int DATA_W = 12
) (
  input  logic [CYCLE_SLOTS-1:0]        member,
  input  logic [ENTRIES:0]              base,
  input  logic [CYCLE_SLOTS*DATA_W-1:0] slot_data,
  output logic                          differ
);

  logic [ENTRIES-1:0]        gold_valid;
  logic [ENTRIES*DATA_W-1:0] gold_data;
  logic [ENTRIES-1:0]        new_valid;
  logic [ENTRIES*DATA_W-1:0] new_data;

  spr_slot_gather #(.ENTRIES(ENTRIES), .DATA_W(DATA_W)) gold (
    .member      (member),
    .base        (base),
    .slot_data   (slot_data),
    .entry_valid (gold_valid),
    .entry_data  (gold_data)
  );

  spr_slot_compact #(.ENTRIES(ENTRIES), .DATA_W(DATA_W)) dut (
    .member      (member),
    .base        (base),
    .slot_data   (slot_data),
    .entry_valid (new_valid),
    .entry_data  (new_data)
  );

  assign differ = (gold_valid != new_valid) || (gold_data != new_data);

endmodule
