// Window table memory wrapper
module spr_table_ram (
  input  logic        clk,
  input  logic        port0_cs_n,
  input  logic        port0_we_n,
  input  logic [8:0]  port0_addr,
  input  logic [31:0] port0_wdata,
  output logic [31:0] port0_rdata,
  input  logic        port1_cs_n,
  input  logic [8:0]  port1_addr,
  output logic [31:0] port1_rdata
);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (port0_cs_n),
    .web0   (port0_we_n),
    .wmask0 (4'b1111),
    .addr0  (port0_addr),
    .din0   (port0_wdata),
    .dout0  (port0_rdata),
    .clk1   (clk),
    .csb1   (port1_cs_n),
    .addr1  (port1_addr),
    .dout1  (port1_rdata)
  );

endmodule
