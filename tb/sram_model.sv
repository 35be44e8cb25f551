// Window memory behavioural model

`timescale 1ns / 1ps

// Pin reports for the testbench
// Every model instance reports its selects at each rising edge, so that a testbench can check them
// without reaching into the design. Reports are kept only once a testbench sets enabled.
package sram_pins;

  bit    enabled = 0;
  string names [$];
  int    edge_number [$];
  bit    edge_port [$];
  bit    edge_selected [$];
  bit    edge_written [$];

  function automatic int attach(string name);
    names.push_back(name);
    return names.size() - 1;
  endfunction

  function automatic void report(int number, bit port, bit selected, bit written);
    if (enabled) begin
      edge_number.push_back(number);
      edge_port.push_back(port);
      edge_selected.push_back(selected);
      edge_written.push_back(written);
    end
  endfunction

endpackage

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout         vccd1,
  inout         vssd1,
`endif
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);

  import sram_pins::*;

  // Output hold after the rising edge and read delay after the falling edge, in ns
  localparam real HOLD = 1.0;
  localparam real DELAY = 3.0;

  logic [31:0] mem [512];

  logic        csb0_q;
  logic        web0_q;
  logic [3:0]  wmask0_q;
  logic [8:0]  addr0_q;
  logic [31:0] din0_q;
  logic        csb1_q;
  logic [8:0]  addr1_q;
  logic [31:0] dout0_r;
  logic [31:0] dout1_r;
  logic [31:0] read0;
  logic [31:0] read1;
  int          number;

  assign dout0 = dout0_r;
  assign dout1 = dout1_r;

  // Sample port 0 at the rising edge
  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
  end

  // Sample port 1 at the rising edge
  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
  end

  // Report the selects to the testbench
  // An unknown select counts as active.
  initial begin
    number = attach($sformatf("%m"));
  end

  always @(posedge clk0) begin
    report(number, 0, csb0 !== 1'b1, web0 !== 1'b1);
  end

  always @(posedge clk1) begin
    report(number, 1, csb1 !== 1'b1, 1'b0);
  end

  // Drop the read data shortly after each rising edge
  always @(posedge clk0) begin
    dout0_r <= #(HOLD) {$urandom};
  end

  always @(posedge clk1) begin
    dout1_r <= #(HOLD) {$urandom};
  end

  // Read and write at the falling edge
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      for (int b = 0; b < 4; b++) begin
        if (wmask0_q[b]) begin
          mem[addr0_q][8 * b +: 8] <= din0_q[8 * b +: 8];
        end
      end
    end
    if (!csb0_q && web0_q) begin
      read0 = mem[addr0_q];
      dout0_r <= #(DELAY) read0;
    end
  end

  // A read of the word that port 0 writes in the same cycle gives no defined data
  always @(negedge clk1) begin
    if (!csb1_q) begin
      read1 = mem[addr1_q];
      if (!csb0_q && !web0_q && addr0_q == addr1_q) begin
        read1 = read1 ^ $urandom;
      end
      dout1_r <= #(DELAY) read1;
    end
  end

endmodule
