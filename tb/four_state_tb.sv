// Four-state reset check
`timescale 1ns/1ps
module four_state_tb;
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [255:0] clu_slot = '0;
  logic         clu_first = 1'b0;
  logic [71:0]  raw_in = '0;
  logic         ring_in = 1'b0;
  logic         ring_shift = 1'b0;
  logic         ring_update = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [119:0] spt_point;
  logic         spt_first;
  logic [71:0]  raw_out;
  logic         ring_out;
  logic [31:0]  scan_out;
  int           errors = 0;
  bit           skip_reset;

  spr_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .clu_slot    (clu_slot),
    .clu_first   (clu_first),
    .spt_point   (spt_point),
    .spt_first   (spt_first),
    .raw_in      (raw_in),
    .raw_out     (raw_out),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_out    (ring_out),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #6.25 clk = ~clk;
  always #50 ring_clk = ~ring_clk;

  // Check every output for unknown bits
  task automatic check_outputs(input string when);
    if (^spt_point === 1'bx || ^spt_first === 1'bx || ^raw_out === 1'bx || ^ring_out === 1'bx || ^scan_out === 1'bx) begin
      $display("four_state: unknown output %s: spt_point %h spt_first %b raw_out %h ring_out %b scan_out %h",
               when, spt_point, spt_first, raw_out, ring_out, scan_out);
      errors++;
    end
  endtask

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset) begin
      $display("four_state: resets held high from the start");
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end else begin
      $display("four_state: resets low for 400 ns");
    end

    // Hold both resets for four ring cycles
    #400;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Check the outputs in every cycle while the clusters stay empty
    for (int cycle = 1; cycle <= 40; cycle++) begin
      @(negedge clk);
      clu_first = ~clu_first;
      check_outputs($sformatf("in cycle %0d after reset", cycle));
    end
    if (errors == 0) begin
      $display("four_state: PASS, no output unknown in 40 cycles after reset");
    end else begin
      $display("four_state: FAIL, %0d cycles with unknown outputs", errors);
    end
    $finish;
  end
endmodule
