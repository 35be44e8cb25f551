// Scan shift through every chain
`timescale 1ns/1ps
module scan_shift_tb;
  localparam int EXTRA = 64;
  localparam int LAG_SEARCH = 8;

  // Chain table from the tracer
  `include "scan_shift_chains.svh"

  localparam int MAX_SHIFTS = 4 * MAX_LENGTH + EXTRA;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  int   clock_shifts [2];
  int   clock_total [2];
  bit   sent [CHAINS][MAX_SHIFTS];
  logic received [CHAINS][MAX_SHIFTS];
  int   shifts [CHAINS];
  int   mismatches [CHAINS];
  int   unknowns [CHAINS];
  int   first_mismatch [CHAINS];
  int   compared [CHAINS];
  int   failed_chains = 0;
  int   seed = 1;
  bit   done = 1'b0;

  // Design under test from the tracer
  `include "scan_shift_dut.svh"

  // Run clk at the shift period and ring_clk at its own
  always #20 clk = ~clk;
  always #50 ring_clk = ~ring_clk;

  function automatic int length_of(int k);
    return LENGTHS[k*32 +: 32];
  endfunction

  // Zeros the chain's length, random bits longer than the chain, then ones the chain's length
  // The ones go on for one more chain length to flush, because a constant flush keeps the simulation quiet.
  function automatic int compare_count(int k);
    return 3 * length_of(k) + EXTRA;
  endfunction

  function automatic int total_shifts(int k);
    return compare_count(k) + length_of(k);
  endfunction

  // Fill every chain's input stream
  task automatic make_patterns();
    int length;
    int value;
    for (int k = 0; k < CHAINS; k++) begin
      length = length_of(k);
      for (int n = 0; n < total_shifts(k); n++) begin
        if (n >= length && n < 2 * length + EXTRA) begin
          value = $random(seed);
          sent[k][n] = value[16];
        end else begin
          sent[k][n] = n >= length;
        end
      end
    end
  endtask

  // Compare and shift one clock's chains
  task automatic step(input bit ring);
    int n;
    int index;
    clock_shifts[ring]++;
    for (int k = 0; k < CHAINS; k++) begin
      if (ON_RING[k] != ring || shifts[k] >= total_shifts(k)) continue;
      shifts[k]++;
      n = shifts[k];
      received[k][n - 1] = scan_out[k];
      index = n - length_of(k);
      if (index >= 0 && index < compare_count(k)) begin
        compared[k]++;
        if (scan_out[k] !== sent[k][index]) begin
          if (mismatches[k] == 0) first_mismatch[k] = index;
          mismatches[k]++;
          if (scan_out[k] !== 1'b0 && scan_out[k] !== 1'b1) unknowns[k]++;
        end
      end
      if (n < total_shifts(k)) scan_in[k] = sent[k][n];
    end
  endtask

  always @(negedge clk) if (!done) step(1'b0);
  always @(negedge ring_clk) if (!done) step(1'b1);

  // Report progress
  always @(negedge clk) begin
    if (!done && clock_shifts[0] > 0 && clock_shifts[0] % 256 == 0) begin
      $display("scan_shift: at %0d ns, clk shift %0d of %0d, ring_clk shift %0d of %0d", $time,
               clock_shifts[0], clock_total[0], clock_shifts[1] < clock_total[1] ? clock_shifts[1] : clock_total[1], clock_total[1]);
      $fflush();
    end
  end

  // Find the shift count at which a chain delivers its pattern
  function automatic int delivered_after(int k);
    int good;
    int length;
    length = length_of(k);
    for (int lag = length - LAG_SEARCH; lag <= length + LAG_SEARCH; lag++) begin
      if (lag < 1) continue;
      good = 1;
      for (int index = length; index < compare_count(k) && index + lag <= shifts[k]; index++) begin
        if (received[k][index + lag - 1] !== sent[k][index]) begin
          good = 0;
          break;
        end
      end
      if (good) return lag;
    end
    return -1;
  endfunction

  // Tell whether a chain delivers its pattern inverted
  function automatic bit inverted(int k);
    int length;
    length = length_of(k);
    for (int index = 0; index < compare_count(k); index++) begin
      if (received[k][index + length - 1] !== !sent[k][index]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Report each chain
  task automatic report();
    int lag;
    for (int k = 0; k < CHAINS; k++) begin
      if (compared[k] != compare_count(k)) begin
        $display("scan_shift: chain %0d FAIL, compared %0d of %0d bits", k, compared[k], compare_count(k));
        failed_chains++;
      end else if (mismatches[k] == 0) begin
        $display("scan_shift: chain %0d passes, %0d flops on %0s, %0d bits delivered after %0d shifts",
                 k, length_of(k), ON_RING[k] ? "ring_clk" : "clk", compared[k], length_of(k));
      end else begin
        failed_chains++;
        $display("scan_shift: chain %0d FAIL, %0d of %0d bits wrong, %0d unknown, first at bit %0d (sent %b, received %b)",
                 k, mismatches[k], compared[k], unknowns[k], first_mismatch[k], sent[k][first_mismatch[k]],
                 received[k][first_mismatch[k] + length_of(k) - 1]);
        lag = delivered_after(k);
        if (unknowns[k] == compared[k]) begin
          $display("scan_shift: chain %0d delivers only unknown bits", k);
        end else if (inverted(k)) begin
          $display("scan_shift: chain %0d delivers the pattern inverted", k);
        end else if (lag > 0) begin
          $display("scan_shift: chain %0d delivers the pattern after %0d shifts, the trace found %0d flops",
                   k, lag, length_of(k));
        end
      end
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    $display("scan_shift: %0d chains, longest %0d flops, clk at 40 ns and ring_clk at 100 ns, seed %0d",
             CHAINS, MAX_LENGTH, seed);
    for (int k = 0; k < CHAINS; k++) begin
      shifts[k] = 0;
      mismatches[k] = 0;
      unknowns[k] = 0;
      compared[k] = 0;
      if (total_shifts(k) > clock_total[ON_RING[k]]) clock_total[ON_RING[k]] = total_shifts(k);
    end
    make_patterns();
    for (int k = 0; k < CHAINS; k++) scan_in[k] = sent[k][0];

    // Shift until every chain has delivered its whole stream
    while (!all_done()) @(negedge clk);
    done = 1'b1;
    report();
    if (failed_chains == 0) begin
      $display("scan_shift: PASS, all %0d chains deliver their patterns", CHAINS);
    end else begin
      $display("scan_shift: FAIL, %0d of %0d chains do not deliver their patterns", failed_chains, CHAINS);
    end
    $finish;
  end

  function automatic bit all_done();
    for (int k = 0; k < CHAINS; k++) begin
      if (shifts[k] < total_shifts(k)) return 1'b0;
    end
    return 1'b1;
  endfunction
endmodule
