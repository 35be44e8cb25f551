// Ring status segment
module spr_ring_status
  import spr_pkg::*;
(
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in,
  input  logic                   ring_shift,
  input  logic                   ring_load,
  input  logic                   ring_capture,
  input  logic [STATUS_BITS-2:0] snapshot,
  output logic                   ring_out
);

  logic [STATUS_BITS-1:0] shift_bits;

  // Shift toward the ring output, or load the snapshot with fresh set
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shift_bits <= '0;
    end else if (ring_shift) begin
      shift_bits <= {ring_in, shift_bits[STATUS_BITS-1:1]};
    end else if (ring_load) begin
      shift_bits <= ring_capture ? {snapshot, 1'b1} : '0;
    end
  end

  assign ring_out = shift_bits[0];

endmodule
