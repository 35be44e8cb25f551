// Partition ring segment
module spr_pair_ring
  import spr_pkg::*;
(
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic                ring_in,
  input  logic                ring_shift,
  input  logic                ring_load,
  input  logic                ring_capture,
  input  logic [COUNT_W-1:0]  snapshot,
  output logic                ring_out,
  output logic                held_enable,
  output logic [NARROW_W-1:0] held_narrow_max
);

  // Shift, or load the status field on an accepted update
  logic [PAIR_RING_BITS-1:0] shift_bits;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shift_bits <= '0;
    end else if (ring_shift) begin
      shift_bits <= {ring_in, shift_bits[PAIR_RING_BITS-1:1]};
    end else if (ring_load) begin
      shift_bits[COUNT_W-1:0] <= ring_capture ? snapshot : '0;
    end
  end

  assign ring_out = shift_bits[0];

  // Hold the configuration without reset, since the main domain may be sampling it
  always_ff @(posedge ring_clk) begin
    if (ring_load) begin
      held_enable <= shift_bits[PAIR_RING_BITS-1];
      held_narrow_max <= shift_bits[PAIR_RING_BITS-2 -: NARROW_W];
    end
  end

endmodule
