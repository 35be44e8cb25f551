// Reset synchronizer wrapper
module spr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic [1:0] stage;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // bypass in test mode so that the reset port controls the flops directly
  assign rst_n_sync = test_mode ? rst_n : stage[1];

endmodule
