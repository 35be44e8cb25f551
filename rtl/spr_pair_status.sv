// Partition configuration and status
module spr_pair_status
  import spr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cfg_load,
  input  logic                 count_clear,
  input  logic                 held_enable,
  input  logic [NARROW_W-1:0]  held_narrow_max,
  input  logic                 round2_fresh,
  input  logic [AXIAL_MAX-1:0] unpaired,
  output logic                 enable,
  output logic [NARROW_W-1:0]  narrow_max,
  output logic [COUNT_W-1:0]   snapshot
);

  localparam int ADD_W = $clog2(AXIAL_MAX + 1);

  // Load the configuration from the ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      narrow_max <= '0;
    end else if (cfg_load) begin
      enable <= held_enable;
      narrow_max <= held_narrow_max;
    end
  end

  // Count the unpaired axial clusters of the crossing
  logic [ADD_W-1:0] increment;

  always_comb begin
    increment = '0;
    for (int a = 0; a < AXIAL_MAX; a++) begin
      increment = increment + ADD_W'(unpaired[a] & round2_fresh);
    end
  end

  // Add with saturation
  logic [COUNT_W-1:0] count;
  logic [COUNT_W:0]   sum;

  assign sum = {1'b0, count} + (COUNT_W + 1)'(increment);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (cfg_load && count_clear) begin
      count <= '0;
    end else if (sum[COUNT_W]) begin
      count <= '1;
    end else begin
      count <= sum[COUNT_W-1:0];
    end
  end

  // Take the snapshot before this cycle's count
  // No reset, because the ring domain may be sampling it when the main reset falls.
  always_ff @(posedge clk) begin
    if (cfg_load) begin
      snapshot <= count;
    end
  end

endmodule
