// Ring head segment
module spr_ring_head
  import spr_pkg::*;
(
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 ring_in,
  input  logic                 ring_shift,
  input  logic                 ring_load,
  output logic                 ring_out,
  output logic [HEAD_BITS-1:0] held
);

  logic [HEAD_BITS-1:0] shift_bits;

  // Shift toward the partitions
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shift_bits <= '0;
    end else if (ring_shift) begin
      shift_bits <= {ring_in, shift_bits[HEAD_BITS-1:1]};
    end
  end

  assign ring_out = shift_bits[0];

  // Hold the configuration without reset, since the main domain may be
  // sampling it when a ring reset arrives
  always_ff @(posedge ring_clk) begin
    if (ring_load) begin
      held <= shift_bits;
    end
  end

endmodule
