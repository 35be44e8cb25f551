// Saturating event counter
module spr_counter
  import spr_pkg::*;
#(
  parameter int STEP_W = 5
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               add,
  input  logic [STEP_W-1:0]  step,
  output logic [COUNT_W-1:0] count
);

  logic [COUNT_W:0] sum;

  assign sum = {1'b0, count} + (COUNT_W + 1)'(step);

  // Add and stop at the top, or clear after a snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else if (add) begin
      count <= sum[COUNT_W] ? '1 : sum[COUNT_W-1:0];
    end
  end

endmodule
