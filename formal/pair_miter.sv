// Pairing partition mutant miter
module pair_miter
  import spr_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           ring_clk,
  input  logic                           ring_rst_n,
  input  logic                           lane_group,
  input  logic [LANES*LANE_W-1:0]        lane_axial,
  input  logic [STEREO_MAX*STEREO_W-1:0] stereo,
  input  logic [LANES*WORD_W-1:0]        window,
  input  logic                           cfg_load,
  input  logic                           count_clear,
  input  logic                           ring_in,
  input  logic                           ring_shift,
  input  logic                           ring_load,
  input  logic                           ring_capture,
  input  logic                           scan_en,
  input  logic [PAIR_CHAINS-1:0]         scan_in
);

  // Outputs of one partition
  typedef struct packed {
    logic [AXIAL_MAX*PAIR_POINT_W-1:0] point;
    logic                              ring_out;
    logic [PAIR_CHAINS-1:0]            scan_out;
  } pair_ports_t;

  pair_ports_t gold_ports;
  pair_ports_t mutant_ports;

  spr_pair gold (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .lane_group   (lane_group),
    .lane_axial   (lane_axial),
    .stereo       (stereo),
    .window       (window),
    .point        (gold_ports.point),
    .cfg_load     (cfg_load),
    .count_clear  (count_clear),
    .ring_in      (ring_in),
    .ring_out     (gold_ports.ring_out),
    .ring_shift   (ring_shift),
    .ring_load    (ring_load),
    .ring_capture (ring_capture),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (gold_ports.scan_out)
  );

  spr_pair_mutant mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .lane_group   (lane_group),
    .lane_axial   (lane_axial),
    .stereo       (stereo),
    .window       (window),
    .point        (mutant_ports.point),
    .cfg_load     (cfg_load),
    .count_clear  (count_clear),
    .ring_in      (ring_in),
    .ring_out     (mutant_ports.ring_out),
    .ring_shift   (ring_shift),
    .ring_load    (ring_load),
    .ring_capture (ring_capture),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (mutant_ports.scan_out)
  );

  // Start in reset
  // Asynchronous resets act at clock edges in this model, and ring_clk ticks with clk. In spr_top the
  // reset synchronizer holds the main reset over at least one clock edge while test_mode is low.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Compare every output in every cycle
  // Every input of a partition is a free input here, and spr_top reads a partition only through its
  // ports, so equal outputs here give equal ports of spr_top.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assert (gold_ports == mutant_ports);
  end

endmodule
