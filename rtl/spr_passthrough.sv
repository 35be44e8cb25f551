// Raw readout pass-through
module spr_passthrough
  import spr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [RAW_W-1:0] raw_in,
  output logic [RAW_W-1:0] raw_out
);

  logic [RAW_W-1:0] raw_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_stage <= '0;
      raw_out <= '0;
    end else begin
      raw_stage <= raw_in;
      raw_out <= raw_stage;
    end
  end

endmodule
