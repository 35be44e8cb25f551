// Router list mutant miter
module router_list_miter
  import spr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [CYCLE_SLOTS*SLOT_W-1:0] clu_slot,
  input  logic                          clu_first,
  input  logic [MARGIN_W-1:0]           margin,
  input  logic                          count_clear
);

  localparam int PAIR = 2;

  // Port stage shared by both lists
  logic                           first_half;
  logic                           second_half;
  logic                           first_next;
  logic [CYCLE_SLOTS*POS_W-1:0]   slot_position;
  logic [CYCLE_SLOTS*WIDTH_W-1:0] slot_width;
  logic [PAIRS*CYCLE_SLOTS-1:0]   slot_axial;
  logic [PAIRS*CYCLE_SLOTS-1:0]   slot_stereo;

  spr_port_in u_port_in (
    .clk           (clk),
    .rst_n         (rst_n),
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

  // Outputs of one list
  typedef struct packed {
    logic                          lane_group;
    logic                          lane_piped;
    logic [LANES*LANE_W-1:0]       lane_axial;
    logic [STEREO_MAX*STEREO_W-1:0] stereo;
    logic                          load_group0;
    logic [LANES-1:0]              next_lane_valid;
    logic [LANES*TABLE_ADDR_W-1:0] next_lane_address;
    logic [COUNT_W-1:0]            axial_overflow;
    logic [COUNT_W-1:0]            stereo_overflow;
  } list_ports_t;

  list_ports_t gold_ports;
  list_ports_t mutant_ports;

  spr_router_list #(.PAIR(PAIR)) gold (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .first_half        (first_half),
    .second_half       (second_half),
    .first_next        (first_next),
    .slot_position     (slot_position),
    .slot_width        (slot_width),
    .axial_member      (slot_axial[CYCLE_SLOTS*PAIR +: CYCLE_SLOTS]),
    .stereo_member     (slot_stereo[CYCLE_SLOTS*PAIR +: CYCLE_SLOTS]),
    .count_clear       (count_clear),
    .lane_group        (gold_ports.lane_group),
    .lane_piped        (gold_ports.lane_piped),
    .lane_axial        (gold_ports.lane_axial),
    .stereo            (gold_ports.stereo),
    .load_group0       (gold_ports.load_group0),
    .next_lane_valid   (gold_ports.next_lane_valid),
    .next_lane_address (gold_ports.next_lane_address),
    .axial_overflow    (gold_ports.axial_overflow),
    .stereo_overflow   (gold_ports.stereo_overflow)
  );

  spr_router_list_mutant #(.PAIR(PAIR)) mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .first_half        (first_half),
    .second_half       (second_half),
    .first_next        (first_next),
    .slot_position     (slot_position),
    .slot_width        (slot_width),
    .axial_member      (slot_axial[CYCLE_SLOTS*PAIR +: CYCLE_SLOTS]),
    .stereo_member     (slot_stereo[CYCLE_SLOTS*PAIR +: CYCLE_SLOTS]),
    .count_clear       (count_clear),
    .lane_group        (mutant_ports.lane_group),
    .lane_piped        (mutant_ports.lane_piped),
    .lane_axial        (mutant_ports.lane_axial),
    .stereo            (mutant_ports.stereo),
    .load_group0       (mutant_ports.load_group0),
    .next_lane_valid   (mutant_ports.next_lane_valid),
    .next_lane_address (mutant_ports.next_lane_address),
    .axial_overflow    (mutant_ports.axial_overflow),
    .stereo_overflow   (mutant_ports.stereo_overflow)
  );

  // Start in reset
  // Asynchronous resets act at clock edges in this model. In spr_top the reset synchronizer holds the
  // main reset over at least one clock edge while test_mode is low.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Compare every output in every cycle
  // In spr_top the list in g_list[2] is driven by spr_port_in, count_clear, scan_en and the main reset
  // as here (margin and count_clear are free here), and spr_top reads it only through its ports, so
  // equal outputs here give equal ports of spr_top.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assert (gold_ports == mutant_ports);
  end

endmodule
