// Status snapshot registers
module spr_snapshot
  import spr_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   cfg_load,
  input  logic [STATUS_BITS-2:0] status,
  output logic [STATUS_BITS-2:0] snapshot
);

  logic snapshot_clk;

  spr_clock_gate u_gate (
    .clk     (clk),
    .enable  (cfg_load),
    .scan_en (scan_en),
    .gclk    (snapshot_clk)
  );

  // Take the counters before this cycle's results are added
  // No reset, because the ring domain may be sampling the snapshot when the main reset falls.
  always_ff @(posedge snapshot_clk) begin
    snapshot <= status;
  end

endmodule
