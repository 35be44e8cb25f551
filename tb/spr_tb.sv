// Procida-SPR top-level testbench

`timescale 1ns / 1ps

module spr_tb;

  localparam int CASE_WORDS = 1 << 16;
  localparam int RING_BITS = 281;
  localparam int HISTORY = 64;
  localparam int EVENTS = 256;
  localparam int MAGIC = 32'h53505231;

  // Script operations
  localparam int OP_CROSS = 1;
  localparam int OP_PRINT = 2;
  localparam int OP_PHASE = 3;
  localparam int OP_MEASURE_BEGIN = 4;
  localparam int OP_MEASURE_END = 5;
  localparam int OP_HALF = 6;
  localparam int OP_RANDOM = 7;
  localparam int OP_SHIFT = 1;
  localparam int OP_UPDATE = 2;
  localparam int OP_END = 15;
  localparam int RESET_END = 255;

  // Router lists and window memories
  localparam int PAIRS = 4;
  localparam int LIST_MAX = 6;
  localparam int MEMORIES = 2 * PAIRS;

  // Ports
  logic          clk;
  logic          rst_n;
  logic [255:0]  clu_slot;
  logic          clu_first;
  logic [119:0]  spt_point;
  logic          spt_first;
  logic [71:0]   raw_in;
  logic [71:0]   raw_out;
  logic          ring_clk;
  logic          ring_rst_n;
  logic          ring_in;
  logic          ring_shift;
  logic          ring_update;
  logic          ring_out;
  logic          scan_en;
  logic          test_mode;
  logic [31:0]   scan_in;
  logic [31:0]   scan_out;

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

  // Case data
  logic [511:0] cases [CASE_WORDS];
  int unsigned  base_clk;
  int unsigned  base_ring;
  int unsigned  base_reset;
  int unsigned  base_slots;
  int unsigned  base_expect;
  int unsigned  base_ring_expect;
  int unsigned  base_vectors;
  int unsigned  base_messages;
  int unsigned  base_events;
  int unsigned  event_count;
  int unsigned  end_cycle;

  string        test;
  real          period;
  bit           started;
  int           errors;
  int           max_errors;
  logic [127:0] possible [EVENTS];

  // Random inputs until the domain's next reset
  bit           main_random;
  bit           ring_random;

  // Reset pulse lengths
  real          main_fell;
  real          ring_fell;
  real          main_shortest;
  real          ring_shortest;
  real          main_longest;
  real          ring_longest;
  int           main_pulses;
  int           ring_pulses;

  // Clock-domain state
  int           cycle;
  int unsigned  clk_ptr;
  bit           clk_done;
  int           run_high;
  bit           prev_first;
  bit           phase_mode;
  int           phase_anchor;
  bit           second_pending;
  logic [255:0] second_half;
  bit           drv_first;
  int           drv_cross;
  logic [71:0]  drv_raw;
  bit           exp_first [HISTORY];
  int           out_cross [HISTORY];
  bit           out_half [HISTORY];
  int           out_stamp [HISTORY];
  logic [71:0]  raw_exp [HISTORY];
  logic [119:0] captured_half;
  int           crossings_checked;

  // Ring-domain state
  int           ring_edges;
  int unsigned  ring_ptr;
  bit           ring_done;
  bit           shifting;
  int           shift_bits;
  int           shift_index;
  int unsigned  shift_record;
  logic [RING_BITS-1:0] shift_vector;
  logic [RING_BITS-1:0] shift_capture;
  bit           shift_update;
  int           shifts_checked;

  // Workload figures
  bit           measuring;
  int           measure_begin;
  int           measure_end;
  int           measure_crossings;
  int           measure_passed;
  int           measure_first_out;
  int           measure_last_out;
  int           latency;
  int           raw_latency;
  logic [71:0]  raw_marker;

  // Router list model, state of the current cycle
  int           drv_axial [PAIRS];
  bit           lists_known;
  bit           half_first;
  bit           half_second;
  int           half_axial [PAIRS];
  int           first_axial [PAIRS];
  int           list_axial [PAIRS];
  bit           list_fresh;
  bit           list_piped;

  // Expected memory selects by cycle, lanes of the cycle's group
  bit           select_known [HISTORY];
  bit           select_group0 [HISTORY];
  logic [2:0]   select_lanes [HISTORY][PAIRS];

  // Memory pins at the last rising edge, copy A then copy B
  int           memory_of [$];
  int           memory_found [MEMORIES] = '{default: 0};
  int           memory_edges [MEMORIES][2];
  bit           memory_select [MEMORIES][2];
  bit           memory_write [MEMORIES];
  bit           copy_b_written [PAIRS];
  bit           copy_b_known;
  int           select_cycles;

  function automatic logic [95:0] entry(int unsigned index);
    return cases[index][95:0];
  endfunction

  function automatic int stamp_of(logic [95:0] value);
    return int'(value[95:72]);
  endfunction

  function automatic int op_of(logic [95:0] value);
    return int'(value[71:64]);
  endfunction

  function automatic string message(int unsigned index);
    logic [511:0] text;
    string        result;
    int           last;
    text = cases[base_messages + index];
    result = "";
    last = 0;
    for (int i = 0; i < 64; i++) begin
      if (text[511 - 8 * i -: 8] != 8'h20) begin
        last = i + 1;
      end
    end
    for (int i = 0; i < last; i++) begin
      result = $sformatf("%s%c", result, text[511 - 8 * i -: 8]);
    end
    return result;
  endfunction

  function automatic string points_text(logic [239:0] value);
    string result;
    logic [19:0] point;
    result = "";
    for (int j = 0; j < 12; j++) begin
      point = value[20 * j +: 20];
      if (point[19]) begin
        result = {result, $sformatf(" %0d:%0d", point[18:8], $signed(point[7:0]))};
      end else if (point != 20'd0) begin
        result = {result, $sformatf(" bad(%05h)", point)};
      end else begin
        result = {result, " -"};
      end
    end
    return result;
  endfunction

  function automatic int axial_count(logic [255:0] slots, int pair);
    int count;
    count = 0;
    for (int k = 0; k < 16; k++) begin
      if (slots[16 * k + 15] && !slots[16 * k + 14] && int'(slots[16 * k + 9 +: 2]) == pair) begin
        count++;
      end
    end
    return count;
  endfunction

  // Find the copy and pair in a memory model's instance name
  // Netlists flatten the wrappers into escaped names such as u_u_table_a0.u_macro, so the name is
  // searched, not matched.
  function automatic int memory_in(string name);
    int memory;
    memory = -1;
    for (int i = 0; i + 7 < name.len(); i++) begin
      if (name.substr(i, i + 5) == "table_" && (name[i + 6] == "a" || name[i + 6] == "b")
          && name[i + 7] >= "0" && name[i + 7] <= "3") begin
        memory = (name[i + 6] == "b" ? PAIRS : 0) + int'(name[i + 7]) - int'("0");
      end
    end
    return memory;
  endfunction

  function automatic string memory_name(int memory);
    return $sformatf("u_table_%s%0d", memory < PAIRS ? "a" : "b", memory % PAIRS);
  endfunction

  task automatic fail(string text);
    errors++;
    $display("BENCH FAIL at %0.1f ns, cycle %0d: %s", $realtime, cycle, text);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // Generate the clocks
  // The cases are timed in clk cycles, so ring_clk stays at eight clk periods.
  task automatic run_clocks();
    fork
      forever begin
        #(period / 2.0) clk = ~clk;
      end
      begin
        #(4.8 * period);
        forever begin
          ring_clk = 1;
          #(4.0 * period);
          ring_clk = 0;
          #(4.0 * period);
        end
      end
    join
  endtask

  // Apply the resets
  task automatic run_resets();
    int unsigned index;
    logic [95:0] value;
    real target;
    index = base_reset;
    forever begin
      value = entry(index);
      if (op_of(value) == RESET_END) begin
        break;
      end
      target = (real'(stamp_of(value)) + 0.65) * period;
      if (target > $realtime) begin
        #(target - $realtime);
      end
      if (op_of(value) == 0) begin
        rst_n = value[32];
      end else begin
        ring_rst_n = value[32];
      end
      index++;
    end
  endtask

  // Stop a run that hangs
  task automatic run_watchdog();
    #((real'(end_cycle) + 4000.0) * period);
    $display("BENCH FAIL: watchdog expired at cycle %0d (clock script %0s, ring script %0s)", cycle,
             clk_done ? "done" : "running", ring_done ? "done" : "running");
    $finish;
  endtask

  // Initialize, load the case file and start
  initial begin
    string path;
    errors = 0;
    max_errors = 12;
    started = 0;
    cycle = -1;
    clk_ptr = 0;
    clk_done = 0;
    run_high = 0;
    prev_first = 0;
    phase_mode = 0;
    phase_anchor = 0;
    second_pending = 0;
    second_half = '0;
    drv_first = 0;
    drv_cross = -1;
    drv_raw = '0;
    captured_half = '0;
    crossings_checked = 0;
    ring_edges = 0;
    ring_ptr = 0;
    ring_done = 0;
    shifting = 0;
    shift_bits = 0;
    shift_index = 0;
    shift_record = 0;
    shift_vector = '0;
    shift_capture = '0;
    shift_update = 0;
    shifts_checked = 0;
    measuring = 0;
    measure_begin = -1;
    measure_end = -1;
    measure_crossings = 0;
    measure_passed = 0;
    measure_first_out = -1;
    measure_last_out = -1;
    latency = -1;
    raw_latency = -1;
    raw_marker = '0;
    lists_known = 0;
    half_first = 0;
    half_second = 0;
    list_fresh = 0;
    list_piped = 0;
    copy_b_known = 0;
    select_cycles = 0;
    sram_pins::enabled = 1;
    for (int p = 0; p < PAIRS; p++) begin
      drv_axial[p] = 0;
      half_axial[p] = 0;
      first_axial[p] = 0;
      list_axial[p] = 0;
      copy_b_written[p] = 0;
    end
    for (int m = 0; m < MEMORIES; m++) begin
      memory_edges[m][0] = 0;
      memory_edges[m][1] = 0;
      memory_select[m][0] = 0;
      memory_select[m][1] = 0;
      memory_write[m] = 0;
    end
    main_random = 0;
    ring_random = 0;
    main_fell = -1.0;
    ring_fell = -1.0;
    main_shortest = 0.0;
    ring_shortest = 0.0;
    main_longest = 0.0;
    ring_longest = 0.0;
    main_pulses = 0;
    ring_pulses = 0;
    for (int i = 0; i < EVENTS; i++) begin
      possible[i] = '1;
    end
    for (int i = 0; i < HISTORY; i++) begin
      exp_first[i] = 0;
      out_cross[i] = -1;
      out_half[i] = 0;
      out_stamp[i] = 0;
      raw_exp[i] = '0;
      select_known[i] = 0;
      select_group0[i] = 0;
      for (int p = 0; p < PAIRS; p++) begin
        select_lanes[i][p] = '0;
      end
    end
    clk = 0;
    ring_clk = 0;
    rst_n = 1;
    ring_rst_n = 1;
    clu_slot = '0;
    clu_first = 0;
    raw_in = '0;
    ring_in = 0;
    ring_shift = 0;
    ring_update = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("max_errors=%d", max_errors)) begin
      max_errors = 12;
    end
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 12.5;
    end
    path = {"tests/cases/", test, ".hex"};
    $readmemh(path, cases);
    if (cases[0][31:0] !== MAGIC) begin
      $display("BENCH FAIL: %s is missing or not a case file", path);
      $finish;
    end
    base_clk = cases[1][31:0];
    base_ring = cases[2][31:0];
    base_reset = cases[3][31:0];
    base_slots = cases[4][31:0];
    base_expect = cases[5][31:0];
    base_ring_expect = cases[6][31:0];
    base_vectors = cases[7][31:0];
    base_messages = cases[8][31:0];
    base_events = cases[9][31:0];
    event_count = cases[10][31:0];
    end_cycle = cases[12][31:0];
    $display("run %s: %0d cycles of %0.3f ns from %s", test, end_cycle, period, path);
    started = 1;
    fork
      run_clocks();
      run_resets();
      run_watchdog();
      run_finish();
    join_none
  end

  // Measure each reset pulse
  always @(negedge rst_n) begin
    main_fell = $realtime;
  end

  always @(posedge rst_n) begin
    if (main_fell >= 0.0) begin
      if (main_pulses == 0 || $realtime - main_fell < main_shortest) begin
        main_shortest = $realtime - main_fell;
      end
      if ($realtime - main_fell > main_longest) begin
        main_longest = $realtime - main_fell;
      end
      main_pulses++;
    end
  end

  always @(negedge ring_rst_n) begin
    ring_fell = $realtime;
  end

  always @(posedge ring_rst_n) begin
    if (ring_fell >= 0.0) begin
      if (ring_pulses == 0 || $realtime - ring_fell < ring_shortest) begin
        ring_shortest = $realtime - ring_fell;
      end
      if ($realtime - ring_fell > ring_longest) begin
        ring_longest = $realtime - ring_fell;
      end
      ring_pulses++;
    end
  end

  // End the random inputs at the domain's reset
  always @(negedge rst_n) begin
    main_random = 0;
  end

  always @(negedge ring_rst_n) begin
    ring_random = 0;
  end

  // Empty the output pipeline on a main reset
  always @(negedge rst_n) begin
    for (int i = 0; i < HISTORY; i++) begin
      exp_first[i] = 0;
      out_cross[i] = -1;
      raw_exp[i] = '0;
    end
    prev_first = 0;
  end

  // Follow the router lists through the edge that ends this cycle
  // The selects of a crossing's lanes 0 to 2 are driven in its cycle 4 (group 0), those of lanes 3 to 5
  // in cycle 5 (group 1). A cycle that follows neither (a first half cut short) drives no read select,
  // and its ports take their group-1 roles.
  // The lists are known from the first edge with rst_n low. The first edges of a run that starts
  // without a reset are not accepted either, but the lists then hold their power-up state.
  task automatic follow_lists(bit accepted, bit first);
    int i;
    i = (cycle + 1) % HISTORY;
    if (!rst_n) begin
      lists_known = 1;
    end
    if (!accepted) begin
      half_first = 0;
      half_second = 0;
      list_fresh = 0;
      list_piped = 0;
      for (int p = 0; p < PAIRS; p++) begin
        half_axial[p] = 0;
        first_axial[p] = 0;
        list_axial[p] = 0;
      end
    end
    select_known[i] = lists_known;
    select_group0[i] = list_fresh;
    for (int p = 0; p < PAIRS; p++) begin
      for (int k = 0; k < 3; k++) begin
        select_lanes[i][p][k] = (list_fresh || list_piped) && (list_fresh ? k : k + 3) < list_axial[p];
      end
    end
    if (accepted) begin
      for (int p = 0; p < PAIRS; p++) begin
        if (half_second) begin
          list_axial[p] = first_axial[p] + half_axial[p] < LIST_MAX ? first_axial[p] + half_axial[p] : LIST_MAX;
        end
        if (half_first) begin
          first_axial[p] = half_axial[p];
        end
        half_axial[p] = drv_axial[p];
      end
      list_piped = list_fresh;
      list_fresh = half_second;
      half_first = first;
      half_second = !first;
    end
  endtask

  // Accept the inputs of the cycle that ends at this edge
  always @(posedge clk) begin
    int i;
    bit first;
    if (rst_n) begin
      run_high = run_high < 3 ? run_high + 1 : 3;
    end else begin
      run_high = 0;
    end
    if (cycle >= 0) begin
      if (run_high >= 3) begin
        first = drv_first || !prev_first;
        prev_first = first;
        follow_lists(1, first);
        if (first) begin
          i = (cycle + 16) % HISTORY;
          exp_first[i] = 1;
          if (drv_cross >= 0) begin
            out_cross[i] = drv_cross;
            out_half[i] = 0;
            out_stamp[i] = cycle;
            out_cross[(cycle + 17) % HISTORY] = drv_cross;
            out_half[(cycle + 17) % HISTORY] = 1;
            out_stamp[(cycle + 17) % HISTORY] = cycle;
          end
        end else if (drv_cross >= 0) begin
          fail("crossing driven in a second half");
        end
        raw_exp[(cycle + 2) % HISTORY] = drv_raw;
      end else begin
        prev_first = 0;
        follow_lists(0, 0);
        raw_exp[(cycle + 2) % HISTORY] = '0;
      end
    end
    cycle = cycle + 1;
  end

  // Compare a finished crossing with its expected alternatives
  task automatic judge_crossing(int unsigned index, int stamp, logic [239:0] seen);
    logic [95:0]  value;
    logic [511:0] alternative;
    int           count;
    int unsigned  first;
    int           event_id;
    logic [127:0] matched;
    logic [127:0] active;
    value = entry(index);
    count = int'(value[30:24]);
    first = value[23:0];
    crossings_checked++;
    if (count == 0) begin
      if (seen != '0) begin
        fail($sformatf("crossing of cycle %0d: expected no points, seen%s", stamp, points_text(seen)));
      end
      return;
    end
    matched = '0;
    event_id = int'(cases[base_expect + first][375:368]);
    for (int k = 0; k < count; k++) begin
      alternative = cases[base_expect + first + k];
      active = alternative[367:240] & possible[event_id];
      if (active != '0 && alternative[239:0] == seen) begin
        matched |= alternative[367:240];
      end
    end
    if (matched == '0) begin
      fail($sformatf("crossing of cycle %0d: seen%s", stamp, points_text(seen)));
      for (int k = 0; k < count; k++) begin
        alternative = cases[base_expect + first + k];
        if ((alternative[367:240] & possible[event_id]) != '0) begin
          $display("    expected%s (event %0d outcomes %032h)", points_text(alternative[239:0]),
                   event_id, alternative[367:240]);
        end
      end
    end else if (event_id != 0) begin
      possible[event_id] &= matched;
    end
    if (measuring || (measure_end >= 0 && stamp < measure_end)) begin
      if (stamp >= measure_begin && matched != '0) begin
        measure_passed++;
        measure_last_out = cycle;
      end
    end
  endtask

  // Check the outputs of one cycle
  task automatic check_outputs();
    int i;
    i = cycle % HISTORY;
    if (spt_first !== exp_first[i]) begin
      fail($sformatf("spt_first is %b, expected %b", spt_first, exp_first[i]));
    end
    if (out_cross[i] >= 0) begin
      if (!out_half[i]) begin
        captured_half = spt_point;
        if (out_stamp[i] == measure_begin && measure_first_out < 0) begin
          measure_first_out = cycle;
        end
      end else begin
        judge_crossing(base_clk + out_cross[i], out_stamp[i], {spt_point, captured_half});
      end
    end else if (spt_point !== '0) begin
      fail($sformatf("unexpected points%s", points_text({120'd0, spt_point})));
    end
    if (raw_out !== raw_exp[i]) begin
      fail($sformatf("raw_out is %018h, expected %018h", raw_out, raw_exp[i]));
    end
    if (scan_out !== '0) begin
      fail($sformatf("scan_out is %08h in functional operation", scan_out));
    end
    if (measure_begin >= 0 && cycle > measure_begin) begin
      if (latency < 0 && !spt_first && spt_point != '0) begin
        latency = cycle - measure_begin;
      end
      if (raw_latency < 0 && raw_out == raw_marker) begin
        raw_latency = cycle - measure_begin;
      end
    end
    exp_first[i] = 0;
    out_cross[i] = -1;
    raw_exp[i] = '0;
  endtask

  // Run the clock-domain script for this cycle
  task automatic run_clk_script(output int cross_index, output logic [255:0] first_half,
                                output bit first_low, output bit half_only, output bit half_first);
    logic [95:0]  value;
    logic [511:0] slots;
    cross_index = -1;
    first_half = '0;
    first_low = 0;
    half_only = 0;
    half_first = 0;
    forever begin
      if (clk_done) begin
        break;
      end
      value = entry(base_clk + clk_ptr);
      if (stamp_of(value) > cycle) begin
        break;
      end
      if (stamp_of(value) < cycle) begin
        fail($sformatf("script record %0d for cycle %0d was missed", clk_ptr, stamp_of(value)));
      end
      case (op_of(value))
        OP_CROSS: begin
          slots = cases[base_slots + value[63:32]];
          cross_index = int'(clk_ptr);
          first_half = slots[255:0];
          second_half = slots[511:256];
          first_low = value[31];
          if (measuring) begin
            measure_crossings++;
          end
        end
        OP_HALF: begin
          slots = cases[base_slots + value[63:32]];
          first_half = slots[255:0];
          half_only = 1;
          half_first = value[0];
        end
        OP_PRINT: begin
          $display("[%0.1f ns] cycle %0d: %s", $realtime, cycle, message(value[63:32]));
        end
        OP_PHASE: begin
          phase_mode = value[32];
          phase_anchor = cycle;
        end
        OP_MEASURE_BEGIN: begin
          measuring = 1;
          measure_begin = cycle;
        end
        OP_MEASURE_END: begin
          measuring = 0;
          measure_end = cycle;
        end
        OP_RANDOM: begin
          main_random = 1;
          $display("[%0.1f ns] cycle %0d: random clusters until the next main reset", $realtime, cycle);
        end
        OP_END: begin
          clk_done = 1;
        end
        default: begin
          fail($sformatf("unknown script operation %0d", op_of(value)));
        end
      endcase
      clk_ptr++;
    end
  endtask

  // Sample the outputs and drive the inputs of each cycle
  always @(negedge clk) begin
    int cross_index;
    logic [255:0] first_half;
    bit first_low;
    bit half_only;
    bit half_first;
    logic [1:0] segments;
    if (started && cycle >= 0) begin
      if (cycle >= 1 && !main_random) begin
        check_outputs();
      end
      run_clk_script(cross_index, first_half, first_low, half_only, half_first);
      drv_cross = -1;
      if (second_pending) begin
        clu_slot = second_half;
        clu_first = 0;
        second_pending = 0;
      end else if (cross_index >= 0) begin
        clu_slot = first_half;
        clu_first = !first_low;
        second_pending = 1;
        drv_cross = cross_index;
      end else if (half_only) begin
        clu_slot = first_half;
        clu_first = half_first;
      end else begin
        clu_slot = '0;
        clu_first = phase_mode && ((cycle - phase_anchor) % 2 == 0);
      end
      raw_in = {$urandom, $urandom, $urandom};

      // Drive random clusters and phase until the main reset
      // Every slot is valid and the segments are masked, so that the lists overflow and the counters move.
      if (main_random) begin
        segments = 2'($urandom);
        for (int k = 0; k < 16; k++) begin
          clu_slot[16 * k +: 16] = 16'($urandom) | 16'h8000;
          clu_slot[16 * k + 9 +: 2] &= segments;
        end
        clu_first = 1'($urandom);
        second_pending = 0;
        drv_cross = -1;
      end
      if (cycle == measure_begin) begin
        raw_marker = raw_in;
      end
      drv_first = clu_first;
      drv_raw = raw_in;
      for (int p = 0; p < PAIRS; p++) begin
        drv_axial[p] = axial_count(clu_slot, p);
      end
    end
  end

  // Take the memory pins at a rising edge
  task automatic note_memory(int memory, int port, bit selected, bit written);
    memory_edges[memory][port]++;
    memory_select[memory][port] = selected;
    if (port == 0) begin
      memory_write[memory] = written;
    end
  endtask

  // Take the pins that the memory models reported since the last falling edge
  task automatic take_pins();
    int memory;
    bit port;
    bit selected;
    bit written;

    // Name the models that have registered
    while (memory_of.size() < sram_pins::names.size()) begin
      memory = memory_in(sram_pins::names[memory_of.size()]);
      memory_of.push_back(memory);
      if (memory >= 0) begin
        memory_found[memory]++;
      end
    end

    // Empty the reports
    while (sram_pins::edge_number.size() > 0) begin
      memory = memory_of[sram_pins::edge_number.pop_front()];
      port = sram_pins::edge_port.pop_front();
      selected = sram_pins::edge_selected.pop_front();
      written = sram_pins::edge_written.pop_front();
      if (memory >= 0) begin
        note_memory(memory, int'(port), selected, written);
      end
    end
  endtask

  task automatic check_lane_select(int memory, int port, int stamp, int group, int lane, bit valid);
    if (memory_select[memory][port] && !valid) begin
      fail($sformatf("chip select of %s port %0d active in cycle %0d (group %0d), but lane %0d of pair %0d is empty",
                     memory_name(memory), port, stamp, group, lane, memory % PAIRS));
    end else if (!memory_select[memory][port] && valid) begin
      fail($sformatf("chip select of %s port %0d inactive in cycle %0d (group %0d), but lane %0d of pair %0d is valid",
                     memory_name(memory), port, stamp, group, lane, memory % PAIRS));
    end
  endtask

  // Check the selects of every memory port in one cycle
  task automatic check_selects(int i, int stamp);
    int pair;
    int group;
    bit written_a;
    group = select_group0[i] ? 0 : 1;
    select_cycles++;
    if (select_cycles == 1) begin
      for (int m = 0; m < MEMORIES; m++) begin
        if (memory_found[m] != 1) begin
          fail($sformatf("%0d instances of %s found for the chip-select check", memory_found[m], memory_name(m)));
        end
      end
    end
    for (int m = 0; m < MEMORIES; m++) begin
      pair = m % PAIRS;
      if (memory_edges[m][0] != 1 || memory_edges[m][1] != 1) begin
        fail($sformatf("%s saw %0d edges at clk0 and %0d at clk1 at the end of cycle %0d", memory_name(m),
                       memory_edges[m][0], memory_edges[m][1], stamp));
        continue;
      end

      // Port 1 reads lane 0 (copy A) or 1 (copy B) of the group
      check_lane_select(m, 1, stamp, group, m / PAIRS + 3 * group, select_lanes[i][pair][m / PAIRS]);

      // Port 0 reads lane 2 of group 0 in copy A and of group 1 in copy B, and writes in the other group
      if ((m < PAIRS) == (group == 0)) begin
        if (memory_select[m][0] && memory_write[m]) begin
          fail($sformatf("%s port 0 written in cycle %0d (group %0d), in which it reads lane %0d", memory_name(m),
                         stamp, group, 2 + 3 * group));
        end else begin
          check_lane_select(m, 0, stamp, group, 2 + 3 * group, select_lanes[i][pair][2]);
        end
      end else if (memory_select[m][0] && !memory_write[m]) begin
        fail($sformatf("chip select of %s port 0 active for a read in cycle %0d (group %0d), when the port only writes",
                       memory_name(m), stamp, group));
      end
    end

    // Write copy A in the cycle after copy B
    for (int p = 0; p < PAIRS; p++) begin
      written_a = memory_select[p][0] && memory_write[p];
      if (copy_b_known && written_a && !copy_b_written[p]) begin
        fail($sformatf("%s written in cycle %0d without a write of %s in the cycle before", memory_name(p), stamp,
                       memory_name(p + PAIRS)));
      end else if (copy_b_known && !written_a && copy_b_written[p]) begin
        fail($sformatf("%s not written in cycle %0d after the write of %s in the cycle before", memory_name(p), stamp,
                       memory_name(p + PAIRS)));
      end
      copy_b_written[p] = memory_select[p + PAIRS][0] && memory_write[p + PAIRS];
    end
    copy_b_known = 1;
  endtask

  // Check the memory selects of the cycle that ended at the last rising edge
  always @(negedge clk) begin
    int i;
    take_pins();
    if (started && cycle >= 1) begin
      i = (cycle - 1) % HISTORY;
      if (select_known[i]) begin
        check_selects(i, cycle - 1);
      end else begin
        copy_b_known = 0;
      end
      for (int m = 0; m < MEMORIES; m++) begin
        memory_edges[m][0] = 0;
        memory_edges[m][1] = 0;
      end
    end
  end

  // Name the ring field of a bit
  function automatic string ring_field(int bit_index, output int msb, output int lsb);
    if (bit_index >= 275) begin msb = 280; lsb = 275; return "margin"; end
    if (bit_index == 274) begin msb = 274; lsb = 274; return "clear"; end
    if (bit_index >= 242) begin msb = 273; lsb = 242; return "data"; end
    if (bit_index >= 233) begin msb = 241; lsb = 233; return "address"; end
    if (bit_index >= 229) begin msb = 232; lsb = 229; return "pairs"; end
    if (bit_index >= 227) begin msb = 228; lsb = 227; return "op"; end
    if (bit_index >= 147) begin
      int p;
      int offset;
      p = (226 - bit_index) / 20;
      offset = 226 - 20 * p - bit_index;
      if (offset == 0) begin msb = 226 - 20 * p; lsb = msb; return $sformatf("enable of pair %0d", p); end
      if (offset <= 3) begin msb = 225 - 20 * p; lsb = 223 - 20 * p; return $sformatf("narrow_max of pair %0d", p); end
      msb = 222 - 20 * p;
      lsb = 207 - 20 * p;
      return $sformatf("unpaired of pair %0d", p);
    end
    if (bit_index >= 83) begin
      lsb = 83 + 16 * ((bit_index - 83) / 16);
      msb = lsb + 15;
      return $sformatf("stereo overflow of pair %0d", (bit_index - 83) / 16);
    end
    if (bit_index >= 19) begin
      lsb = 19 + 16 * ((bit_index - 19) / 16);
      msb = lsb + 15;
      return $sformatf("axial overflow of pair %0d", (bit_index - 19) / 16);
    end
    if (bit_index >= 3) begin msb = 18; lsb = 3; return "boundary duplicates"; end
    msb = bit_index;
    lsb = bit_index;
    if (bit_index == 2) return "dropped";
    if (bit_index == 1) return "busy";
    return "fresh";
  endfunction

  task automatic show_ring_difference(logic [RING_BITS-1:0] seen, logic [RING_BITS-1:0] expected,
                                      logic [RING_BITS-1:0] care);
    logic [RING_BITS-1:0] differ;
    logic [31:0] width_mask;
    int bit_index;
    int msb;
    int lsb;
    string name;
    differ = (seen ^ expected) & care;
    bit_index = RING_BITS - 1;
    while (bit_index >= 0) begin
      name = ring_field(bit_index, msb, lsb);
      width_mask = 32'((64'd1 << (msb - lsb + 1)) - 1);
      if ((32'(differ >> lsb) & width_mask) != 0) begin
        $display("    %s: seen %0d, expected %0d", name, 32'(seen >> lsb) & width_mask,
                 32'(expected >> lsb) & width_mask);
      end
      bit_index = lsb - 1;
    end
  endtask

  // Compare the bits shifted out with the expected ring contents
  task automatic judge_shift();
    logic [95:0]  value;
    logic [511:0] alternative;
    logic [RING_BITS-1:0] expected;
    logic [RING_BITS-1:0] care;
    int           count;
    int unsigned  first;
    int           event_id;
    logic [127:0] matched;
    logic [127:0] mask;
    value = entry(base_ring + shift_record);
    count = int'(value[30:24]);
    first = value[23:0];
    if (count == 0) begin
      return;
    end
    shifts_checked++;
    matched = '0;
    event_id = int'(cases[base_ring_expect + first][167:160]);
    for (int k = 0; k < count; k++) begin
      alternative = cases[base_ring_expect + first + k];
      mask = alternative[159:32];
      expected = cases[base_vectors + alternative[15:0]][RING_BITS-1:0];
      care = cases[base_vectors + alternative[31:16]][RING_BITS-1:0];
      if ((mask & possible[event_id]) != '0 && ((shift_capture ^ expected) & care) == '0) begin
        matched |= mask;
      end
    end
    if (matched == '0) begin
      fail($sformatf("ring contents shifted out from ring cycle %0d differ", stamp_of(value)));
      for (int k = 0; k < count; k++) begin
        alternative = cases[base_ring_expect + first + k];
        if ((alternative[159:32] & possible[event_id]) != '0) begin
          expected = cases[base_vectors + alternative[15:0]][RING_BITS-1:0];
          care = cases[base_vectors + alternative[31:16]][RING_BITS-1:0];
          $display("    against event %0d outcomes %032h:", event_id, alternative[159:32]);
          show_ring_difference(shift_capture, expected, care);
        end
      end
    end else if (event_id != 0) begin
      possible[event_id] &= matched;
    end
  endtask

  // Count ring edges
  always @(posedge ring_clk) begin
    ring_edges = ring_edges + 1;
  end

  // Drive the ring before each ring edge
  always @(negedge ring_clk) begin
    logic [95:0] value;
    int r;
    r = ring_edges;
    if (!ring_rst_n && ring_out !== 1'b0) begin
      fail("ring_out is high during the ring reset");
    end
    if (shifting && shift_index == shift_bits) begin
      judge_shift();
      shifting = 0;
    end
    if (!shifting) begin
      ring_shift = 0;
      ring_update = 0;
      ring_in = 1'($urandom);
      forever begin
        if (ring_done) begin
          break;
        end
        value = entry(base_ring + ring_ptr);
        if (stamp_of(value) > r) begin
          break;
        end
        if (stamp_of(value) < r) begin
          fail($sformatf("ring record %0d for ring cycle %0d was missed", ring_ptr, stamp_of(value)));
        end
        case (op_of(value))
          OP_SHIFT: begin
            shifting = 1;
            shift_record = ring_ptr;
            shift_bits = int'(value[63:48]);
            shift_vector = cases[base_vectors + value[47:32]][RING_BITS-1:0];
            shift_update = value[31];
            shift_index = 0;
            shift_capture = '0;
          end
          OP_UPDATE: begin
            ring_update = 1;
          end
          OP_RANDOM: begin
            ring_random = 1;
            $display("[%0.1f ns] ring cycle %0d: random shifts and updates until the next ring reset", $realtime, r);
          end
          OP_END: begin
            ring_done = 1;
          end
          default: begin
            fail($sformatf("unknown ring operation %0d", op_of(value)));
          end
        endcase
        ring_ptr++;
      end
    end
    if (shifting) begin
      shift_capture[shift_index] = ring_out;
      ring_in = shift_vector[shift_index];
      ring_shift = 1;
      ring_update = shift_update;
      shift_index++;
    end

    // Drive random shifts and updates until the ring reset
    // Three edges in four shift, so that random bits reach the command and enable fields.
    if (ring_random) begin
      ring_in = 1'($urandom);
      ring_shift = ($urandom % 4) != 0;
      ring_update = 1'($urandom);
    end
  end

  // Report and finish once both scripts are done
  task automatic run_finish();
    wait (clk_done && ring_done);
    @(negedge clk);
    $display("checked %0d crossings and %0d ring readouts", crossings_checked, shifts_checked);
    $display("checked the chip selects of %0d memories in %0d cycles", MEMORIES, select_cycles);
    if (select_cycles == 0) begin
      fail("no cycle of memory chip selects was checked");
    end
    $display("resets: rst_n low %0d times for %0.1f to %0.1f ns, ring_rst_n low %0d times for %0.1f to %0.1f ns",
             main_pulses, main_shortest, main_longest, ring_pulses, ring_shortest, ring_longest);
    for (int e = 1; e <= int'(event_count) && e < EVENTS; e++) begin
      logic [31:0] info;
      int left;
      int first;
      info = cases[base_events + e - 1][31:0];
      left = 0;
      first = -1;
      for (int k = 0; k < int'(info[31:24]); k++) begin
        if (possible[e][k]) begin
          left++;
          if (first < 0) begin
            first = k;
          end
        end
      end
      if (left == 1) begin
        $display("  event %0d: %s", e, message(info[23:0] + first));
      end else if (left > 1) begin
        $display("  event %0d: %0d of %0d outcomes open, the first %s", e, left, info[31:24],
                 message(info[23:0] + first));
      end
    end
    if (measure_end >= 0) begin
      if (measure_passed > 0 && measure_first_out >= 0) begin
        $display("FIGURE cycles_per_crossing %0.2f",
                 real'(measure_last_out - measure_first_out + 1) / real'(measure_passed));
      end
      $display("FIGURE latency_cycles %0d", latency);
      $display("FIGURE raw_latency_cycles %0d", raw_latency);
      if (measure_passed != measure_crossings) begin
        fail($sformatf("%0d of %0d workload crossings passed", measure_passed, measure_crossings));
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

endmodule
