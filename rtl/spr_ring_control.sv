// Ring update crossings
module spr_ring_control (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_n_pin,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_rst_n_pin,
  input  logic ring_update,
  input  logic ring_shift,
  input  logic held_clear,
  output logic ring_load,
  output logic ring_capture,
  output logic cfg_load,
  output logic count_clear
);

  // Ring side
  logic main_running;
  logic request;
  logic armed;
  logic acknowledge;
  logic acknowledge_seen;

  spr_sync #(.STAGES(2)) u_main_reset_sync (
    .clk (ring_clk),
    .d   (rst_n_pin),
    .q   (main_running)
  );

  spr_sync #(.STAGES(2)) u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // Accept an update only while both domains run
  assign ring_load = ring_update && !ring_shift && ring_rst_n && main_running;

  // Take the snapshot only four or more ring cycles after the previous update,
  // because the acknowledge of an older update can equal the request again
  logic [1:0] spacing;

  assign ring_capture = armed && (acknowledge_seen == request) && (spacing == 2'd3);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      armed <= 1'b0;
      spacing <= 2'd0;
    end else if (!main_running) begin
      armed <= 1'b0;
      if (spacing != 2'd3) begin
        spacing <= spacing + 2'd1;
      end
    end else if (ring_load) begin
      request <= !request;
      armed <= 1'b1;
      spacing <= 2'd0;
    end else if (spacing != 2'd3) begin
      spacing <= spacing + 2'd1;
    end
  end

  // Main side
  logic ring_running;
  logic request_seen;
  logic request_last;
  logic action;

  spr_sync #(.STAGES(2)) u_ring_reset_sync (
    .clk (clk),
    .d   (ring_rst_n_pin),
    .q   (ring_running)
  );

  // One stage more than the reset copy, so that a toggle change caused by a
  // ring reset never arrives before the reset itself
  spr_sync #(.STAGES(3)) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // Follow the toggle in every cycle, so that a change seen in reset is spent
  always_ff @(posedge clk) begin
    request_last <= request_seen;
  end

  assign action = (request_seen != request_last) && ring_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_load <= 1'b0;
      count_clear <= 1'b0;
    end else begin
      cfg_load <= action;
      count_clear <= action && held_clear;
    end
  end

  // Keep the acknowledge out of reset, like the snapshot it qualifies
  always_ff @(posedge clk) begin
    if (cfg_load) begin
      acknowledge <= request_last;
    end
  end

endmodule
