// Cluster port stage
module spr_port_in
  import spr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [CYCLE_SLOTS*SLOT_W-1:0]     clu_slot,
  input  logic                              clu_first,
  input  logic [MARGIN_W-1:0]               margin,
  output logic                              first_half,
  output logic                              second_half,
  output logic                              first_next,
  output logic [CYCLE_SLOTS*POS_W-1:0]      slot_position,
  output logic [CYCLE_SLOTS*WIDTH_W-1:0]    slot_width,
  output logic [PAIRS*CYCLE_SLOTS-1:0]      slot_axial,
  output logic [PAIRS*CYCLE_SLOTS-1:0]      slot_stereo
);

  logic [PAIRS*CYCLE_SLOTS-1:0] axial_next;
  logic [PAIRS*CYCLE_SLOTS-1:0] stereo_next;

  // Compare from the most significant bit
  function automatic logic below(input logic [MARGIN_W-1:0] a, input logic [MARGIN_W-1:0] b);
    logic above;
    logic equal;
    above = 1'b0;
    equal = 1'b1;
    for (int i = MARGIN_W - 1; i >= 0; i--) begin
      above = above | (equal & a[i] & !b[i]);
      equal = equal & (a[i] == b[i]);
    end
    return !above && !equal;
  endfunction

  // Keep the crossing phase
  assign first_next = clu_first | !first_half;

  // Decode segments and boundary copies
  always_comb begin
    for (int i = 0; i < CYCLE_SLOTS; i++) begin
      logic       valid;
      logic       layer;
      logic [1:0] segment;
      logic [8:0] local_position;
      logic       near_low;
      logic       near_high;

      valid = clu_slot[SLOT_W*i+15];
      layer = clu_slot[SLOT_W*i+14];
      segment = clu_slot[SLOT_W*i+SEGMENT_BIT +: 2];
      local_position = clu_slot[SLOT_W*i +: SEGMENT_BIT];
      near_low = (local_position[8:6] == 3'b000) && below(local_position[5:0], margin);
      near_high = (local_position[8:6] == 3'b111) && below(~local_position[5:0], margin);
      for (int p = 0; p < PAIRS; p++) begin
        axial_next[CYCLE_SLOTS*p+i] = valid && !layer && (segment == p[1:0]);
        stereo_next[CYCLE_SLOTS*p+i] = valid && layer
          && ((segment == p[1:0])
              || (p < PAIRS - 1 && segment == 2'(p + 1) && near_low)
              || (p > 0 && segment == 2'(p - 1) && near_high));
      end
    end
  end

  // Register phase and routing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_half <= 1'b0;
      second_half <= 1'b0;
      slot_axial <= '0;
      slot_stereo <= '0;
    end else begin
      first_half <= first_next;
      second_half <= !first_next;
      slot_axial <= axial_next;
      slot_stereo <= stereo_next;
    end
  end

  // Register slot fields
  always_ff @(posedge clk) begin
    for (int i = 0; i < CYCLE_SLOTS; i++) begin
      slot_position[POS_W*i +: POS_W] <= clu_slot[SLOT_W*i +: POS_W];
      slot_width[WIDTH_W*i +: WIDTH_W] <= clu_slot[SLOT_W*i+POS_W +: WIDTH_W];
    end
  end

endmodule
