// Strip-pair rejector top level
module spr_top
  import spr_pkg::*;
(
  // The reset pins also feed the other domain's synchronizers
  /* verilator lint_off SYNCASYNCNET */
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [CYCLE_SLOTS*SLOT_W-1:0]  clu_slot,
  input  logic                           clu_first,
  output logic [CYCLE_POINTS*POINT_W-1:0] spt_point,
  output logic                           spt_first,
  input  logic [RAW_W-1:0]               raw_in,
  output logic [RAW_W-1:0]               raw_out,
  input  logic                           ring_clk,
  input  logic                           ring_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                           ring_in,
  input  logic                           ring_shift,
  input  logic                           ring_update,
  output logic                           ring_out,
  input  logic                           scan_en,
  input  logic                           test_mode,
  // Top chains are stitched in the flow, so scan_in[31:24] is read only there
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_W-1:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_W-1:0]              scan_out
);

  // Chains are stitched in the flow
  assign scan_out = '0;

  // Reset synchronizers
  logic main_rst_n;
  logic ring_sync_rst_n;

  spr_reset_sync u_main_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (main_rst_n)
  );

  spr_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_sync_rst_n)
  );

  // Ring head, crossings and status
  logic [HEAD_BITS-1:0] held;
  logic                 ring_load;
  logic                 ring_capture;
  logic                 cfg_load;
  logic                 count_clear;
  logic                 head_out;
  logic [PAIRS-1:0]     pair_ring_out;
  logic [MARGIN_W-1:0]  held_margin;
  logic                 held_clear;
  logic [WORD_W-1:0]    held_data;
  logic [TABLE_ADDR_W-1:0] held_address;
  logic [PAIRS-1:0]     held_pairs;
  logic [1:0]           held_op;

  assign held_margin = held[53:48];
  assign held_clear = held[47];
  assign held_data = held[46:15];
  assign held_address = held[14:6];
  assign held_pairs = held[5:2];
  assign held_op = held[1:0];

  spr_ring_head u_ring_head (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_sync_rst_n),
    .ring_in    (ring_in),
    .ring_shift (ring_shift),
    .ring_load  (ring_load),
    .ring_out   (head_out),
    .held       (held)
  );

  spr_ring_control u_ring_control (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .rst_n_pin      (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .ring_rst_n_pin (ring_rst_n),
    .ring_update    (ring_update),
    .ring_shift     (ring_shift),
    .held_clear     (held_clear),
    .ring_load      (ring_load),
    .ring_capture   (ring_capture),
    .cfg_load       (cfg_load),
    .count_clear    (count_clear)
  );

  logic [STATUS_BITS-2:0] status;
  logic [STATUS_BITS-2:0] snapshot;

  spr_snapshot u_snapshot (
    .clk      (clk),
    .scan_en  (scan_en),
    .cfg_load (cfg_load),
    .status   (status),
    .snapshot (snapshot)
  );

  spr_ring_status u_ring_status (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_sync_rst_n),
    .ring_in      (pair_ring_out[PAIRS-1]),
    .ring_shift   (ring_shift),
    .ring_load    (ring_load),
    .ring_capture (ring_capture),
    .snapshot     (snapshot),
    .ring_out     (ring_out)
  );

  // Margin register
  logic [MARGIN_W-1:0] margin;

  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      margin <= '0;
    end else if (cfg_load) begin
      margin <= held_margin;
    end
  end

  // Port stage
  logic                           first_half;
  logic                           second_half;
  logic                           first_next;
  logic [CYCLE_SLOTS*POS_W-1:0]   slot_position;
  logic [CYCLE_SLOTS*WIDTH_W-1:0] slot_width;
  logic [PAIRS*CYCLE_SLOTS-1:0]   slot_axial;
  logic [PAIRS*CYCLE_SLOTS-1:0]   slot_stereo;

  spr_port_in u_port_in (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .clu_slot      (clu_slot),
    .clu_first     (clu_first),
    .margin        (margin),
    .first_half    (first_half),
    .second_half   (second_half),
    .first_next    (first_next),
    .slot_position (slot_position),
    .slot_width    (slot_width),
    .slot_axial    (slot_axial),
    .slot_stereo   (slot_stereo)
  );

  // Router lists, one for each pair
  logic [PAIRS-1:0]                  lane_group;
  // Only list 0's marks the crossings for the merger
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PAIRS-1:0]                  lane_piped;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES*LANE_W-1:0]           lane_axial [PAIRS];
  logic [STEREO_MAX*STEREO_W-1:0]    stereo [PAIRS];
  logic [PAIRS-1:0]                  load_group0;
  logic [LANES-1:0]                  next_lane_valid [PAIRS];
  logic [LANES*TABLE_ADDR_W-1:0]     next_lane_address [PAIRS];
  logic [COUNT_W-1:0]                axial_overflow [PAIRS];
  logic [COUNT_W-1:0]                stereo_overflow [PAIRS];

  for (genvar p = 0; p < PAIRS; p++) begin : g_list
    spr_router_list #(.PAIR(p)) u_list (
      .clk               (clk),
      .rst_n             (main_rst_n),
      .scan_en           (scan_en),
      .first_half        (first_half),
      .second_half       (second_half),
      .first_next        (first_next),
      .slot_position     (slot_position),
      .slot_width        (slot_width),
      .axial_member      (slot_axial[CYCLE_SLOTS*p +: CYCLE_SLOTS]),
      .stereo_member     (slot_stereo[CYCLE_SLOTS*p +: CYCLE_SLOTS]),
      .count_clear       (count_clear),
      .lane_group        (lane_group[p]),
      .lane_piped        (lane_piped[p]),
      .lane_axial        (lane_axial[p]),
      .stereo            (stereo[p]),
      .load_group0       (load_group0[p]),
      .next_lane_valid   (next_lane_valid[p]),
      .next_lane_address (next_lane_address[p]),
      .axial_overflow    (axial_overflow[p]),
      .stereo_overflow   (stereo_overflow[p])
    );
  end

  // Table engine
  logic                    busy;
  logic                    dropped;
  logic                    write_b;
  logic                    write_a;
  logic [PAIRS-1:0]        write_pairs;
  logic [TABLE_ADDR_W-1:0] write_address;
  logic [WORD_W-1:0]       write_data;
  logic                    data_load;

  spr_table_engine u_table_engine (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .scan_en       (scan_en),
    .cfg_load      (cfg_load),
    .count_clear   (count_clear),
    .held_op       (held_op),
    .held_address  (held_address),
    .held_pairs    (held_pairs),
    .held_data     (held_data),
    .load_group0   (load_group0[0]),
    .busy          (busy),
    .dropped       (dropped),
    .write_b       (write_b),
    .write_a       (write_a),
    .write_pairs   (write_pairs),
    .write_address (write_address),
    .write_data    (write_data),
    .data_load     (data_load)
  );

  // Table ports and memories
  logic                    a_port0_cs_n [PAIRS];
  logic                    a_port0_we_n [PAIRS];
  logic [TABLE_ADDR_W-1:0] a_port0_addr [PAIRS];
  logic [WORD_W-1:0]       a_port0_wdata [PAIRS];
  logic [WORD_W-1:0]       a_port0_rdata [PAIRS];
  logic                    a_port1_cs_n [PAIRS];
  logic [TABLE_ADDR_W-1:0] a_port1_addr [PAIRS];
  logic [WORD_W-1:0]       a_port1_rdata [PAIRS];
  logic                    b_port0_cs_n [PAIRS];
  logic                    b_port0_we_n [PAIRS];
  logic [TABLE_ADDR_W-1:0] b_port0_addr [PAIRS];
  logic [WORD_W-1:0]       b_port0_wdata [PAIRS];
  logic [WORD_W-1:0]       b_port0_rdata [PAIRS];
  logic                    b_port1_cs_n [PAIRS];
  logic [TABLE_ADDR_W-1:0] b_port1_addr [PAIRS];
  logic [WORD_W-1:0]       b_port1_rdata [PAIRS];
  logic [LANES*WORD_W-1:0] window [PAIRS];

  for (genvar p = 0; p < PAIRS; p++) begin : g_port
    spr_table_port #(.PAIR(p)) u_table_port (
      .clk               (clk),
      .rst_n             (main_rst_n),
      .scan_en           (scan_en),
      .test_mode         (test_mode),
      .load_group0       (load_group0[p]),
      .next_lane_valid   (next_lane_valid[p]),
      .next_lane_address (next_lane_address[p]),
      .write_b           (write_b),
      .write_a           (write_a),
      .write_pairs       (write_pairs),
      .write_address     (write_address),
      .write_data        (write_data),
      .data_load         (data_load),
      .a_port0_cs_n      (a_port0_cs_n[p]),
      .a_port0_we_n      (a_port0_we_n[p]),
      .a_port0_addr      (a_port0_addr[p]),
      .a_port0_wdata     (a_port0_wdata[p]),
      .a_port0_rdata     (a_port0_rdata[p]),
      .a_port1_cs_n      (a_port1_cs_n[p]),
      .a_port1_addr      (a_port1_addr[p]),
      .a_port1_rdata     (a_port1_rdata[p]),
      .b_port0_cs_n      (b_port0_cs_n[p]),
      .b_port0_we_n      (b_port0_we_n[p]),
      .b_port0_addr      (b_port0_addr[p]),
      .b_port0_wdata     (b_port0_wdata[p]),
      .b_port0_rdata     (b_port0_rdata[p]),
      .b_port1_cs_n      (b_port1_cs_n[p]),
      .b_port1_addr      (b_port1_addr[p]),
      .b_port1_rdata     (b_port1_rdata[p]),
      .window            (window[p])
    );
  end

  spr_table_ram u_table_a0 (
    .clk         (clk),
    .port0_cs_n  (a_port0_cs_n[0]),
    .port0_we_n  (a_port0_we_n[0]),
    .port0_addr  (a_port0_addr[0]),
    .port0_wdata (a_port0_wdata[0]),
    .port0_rdata (a_port0_rdata[0]),
    .port1_cs_n  (a_port1_cs_n[0]),
    .port1_addr  (a_port1_addr[0]),
    .port1_rdata (a_port1_rdata[0])
  );

  spr_table_ram u_table_a1 (
    .clk         (clk),
    .port0_cs_n  (a_port0_cs_n[1]),
    .port0_we_n  (a_port0_we_n[1]),
    .port0_addr  (a_port0_addr[1]),
    .port0_wdata (a_port0_wdata[1]),
    .port0_rdata (a_port0_rdata[1]),
    .port1_cs_n  (a_port1_cs_n[1]),
    .port1_addr  (a_port1_addr[1]),
    .port1_rdata (a_port1_rdata[1])
  );

  spr_table_ram u_table_a2 (
    .clk         (clk),
    .port0_cs_n  (a_port0_cs_n[2]),
    .port0_we_n  (a_port0_we_n[2]),
    .port0_addr  (a_port0_addr[2]),
    .port0_wdata (a_port0_wdata[2]),
    .port0_rdata (a_port0_rdata[2]),
    .port1_cs_n  (a_port1_cs_n[2]),
    .port1_addr  (a_port1_addr[2]),
    .port1_rdata (a_port1_rdata[2])
  );

  spr_table_ram u_table_a3 (
    .clk         (clk),
    .port0_cs_n  (a_port0_cs_n[3]),
    .port0_we_n  (a_port0_we_n[3]),
    .port0_addr  (a_port0_addr[3]),
    .port0_wdata (a_port0_wdata[3]),
    .port0_rdata (a_port0_rdata[3]),
    .port1_cs_n  (a_port1_cs_n[3]),
    .port1_addr  (a_port1_addr[3]),
    .port1_rdata (a_port1_rdata[3])
  );

  spr_table_ram u_table_b0 (
    .clk         (clk),
    .port0_cs_n  (b_port0_cs_n[0]),
    .port0_we_n  (b_port0_we_n[0]),
    .port0_addr  (b_port0_addr[0]),
    .port0_wdata (b_port0_wdata[0]),
    .port0_rdata (b_port0_rdata[0]),
    .port1_cs_n  (b_port1_cs_n[0]),
    .port1_addr  (b_port1_addr[0]),
    .port1_rdata (b_port1_rdata[0])
  );

  spr_table_ram u_table_b1 (
    .clk         (clk),
    .port0_cs_n  (b_port0_cs_n[1]),
    .port0_we_n  (b_port0_we_n[1]),
    .port0_addr  (b_port0_addr[1]),
    .port0_wdata (b_port0_wdata[1]),
    .port0_rdata (b_port0_rdata[1]),
    .port1_cs_n  (b_port1_cs_n[1]),
    .port1_addr  (b_port1_addr[1]),
    .port1_rdata (b_port1_rdata[1])
  );

  spr_table_ram u_table_b2 (
    .clk         (clk),
    .port0_cs_n  (b_port0_cs_n[2]),
    .port0_we_n  (b_port0_we_n[2]),
    .port0_addr  (b_port0_addr[2]),
    .port0_wdata (b_port0_wdata[2]),
    .port0_rdata (b_port0_rdata[2]),
    .port1_cs_n  (b_port1_cs_n[2]),
    .port1_addr  (b_port1_addr[2]),
    .port1_rdata (b_port1_rdata[2])
  );

  spr_table_ram u_table_b3 (
    .clk         (clk),
    .port0_cs_n  (b_port0_cs_n[3]),
    .port0_we_n  (b_port0_we_n[3]),
    .port0_addr  (b_port0_addr[3]),
    .port0_wdata (b_port0_wdata[3]),
    .port0_rdata (b_port0_rdata[3]),
    .port1_cs_n  (b_port1_cs_n[3]),
    .port1_addr  (b_port1_addr[3]),
    .port1_rdata (b_port1_rdata[3])
  );

  // Pairing partitions
  logic [AXIAL_MAX*PAIR_POINT_W-1:0] pair_point [PAIRS];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PAIR_CHAINS-1:0]            pair_scan_out [PAIRS];
  /* verilator lint_on UNUSEDSIGNAL */

  spr_pair u_pair0 (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_sync_rst_n),
    .lane_group   (lane_group[0]),
    .lane_axial   (lane_axial[0]),
    .stereo       (stereo[0]),
    .window       (window[0]),
    .point        (pair_point[0]),
    .cfg_load     (cfg_load),
    .count_clear  (count_clear),
    .ring_in      (head_out),
    .ring_out     (pair_ring_out[0]),
    .ring_shift   (ring_shift),
    .ring_load    (ring_load),
    .ring_capture (ring_capture),
    .scan_en      (scan_en),
    .scan_in      (scan_in[PAIR_CHAINS*0 +: PAIR_CHAINS]),
    .scan_out     (pair_scan_out[0])
  );

  spr_pair u_pair1 (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_sync_rst_n),
    .lane_group   (lane_group[1]),
    .lane_axial   (lane_axial[1]),
    .stereo       (stereo[1]),
    .window       (window[1]),
    .point        (pair_point[1]),
    .cfg_load     (cfg_load),
    .count_clear  (count_clear),
    .ring_in      (pair_ring_out[0]),
    .ring_out     (pair_ring_out[1]),
    .ring_shift   (ring_shift),
    .ring_load    (ring_load),
    .ring_capture (ring_capture),
    .scan_en      (scan_en),
    .scan_in      (scan_in[PAIR_CHAINS*1 +: PAIR_CHAINS]),
    .scan_out     (pair_scan_out[1])
  );

  spr_pair u_pair2 (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_sync_rst_n),
    .lane_group   (lane_group[2]),
    .lane_axial   (lane_axial[2]),
    .stereo       (stereo[2]),
    .window       (window[2]),
    .point        (pair_point[2]),
    .cfg_load     (cfg_load),
    .count_clear  (count_clear),
    .ring_in      (pair_ring_out[1]),
    .ring_out     (pair_ring_out[2]),
    .ring_shift   (ring_shift),
    .ring_load    (ring_load),
    .ring_capture (ring_capture),
    .scan_en      (scan_en),
    .scan_in      (scan_in[PAIR_CHAINS*2 +: PAIR_CHAINS]),
    .scan_out     (pair_scan_out[2])
  );

  spr_pair u_pair3 (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_sync_rst_n),
    .lane_group   (lane_group[3]),
    .lane_axial   (lane_axial[3]),
    .stereo       (stereo[3]),
    .window       (window[3]),
    .point        (pair_point[3]),
    .cfg_load     (cfg_load),
    .count_clear  (count_clear),
    .ring_in      (pair_ring_out[2]),
    .ring_out     (pair_ring_out[3]),
    .ring_shift   (ring_shift),
    .ring_load    (ring_load),
    .ring_capture (ring_capture),
    .scan_en      (scan_en),
    .scan_in      (scan_in[PAIR_CHAINS*3 +: PAIR_CHAINS]),
    .scan_out     (pair_scan_out[3])
  );

  // Merger
  logic [COUNT_W-1:0] duplicates;

  spr_merger u_merger (
    .clk         (clk),
    .rst_n       (main_rst_n),
    .scan_en     (scan_en),
    .lane_piped  (lane_piped[0]),
    .first_half  (first_half),
    .pair_point  ({pair_point[3], pair_point[2], pair_point[1], pair_point[0]}),
    .count_clear (count_clear),
    .spt_point   (spt_point),
    .spt_first   (spt_first),
    .duplicates  (duplicates)
  );

  // Status fields in ring order, fresh below them
  assign status = {stereo_overflow[3], stereo_overflow[2], stereo_overflow[1], stereo_overflow[0],
                   axial_overflow[3], axial_overflow[2], axial_overflow[1], axial_overflow[0],
                   duplicates, dropped, busy};

  // Raw readout
  spr_passthrough u_passthrough (
    .clk     (clk),
    .rst_n   (main_rst_n),
    .raw_in  (raw_in),
    .raw_out (raw_out)
  );

endmodule
