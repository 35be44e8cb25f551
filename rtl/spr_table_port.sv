// Window memory ports of one pair
module spr_table_port
  import spr_pkg::*;
#(
  parameter int PAIR = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic                          load_group0,
  input  logic [LANES-1:0]              next_lane_valid,
  input  logic [LANES*TABLE_ADDR_W-1:0] next_lane_address,
  input  logic                          write_b,
  input  logic                          write_a,
  input  logic [PAIRS-1:0]              write_pairs,
  input  logic [TABLE_ADDR_W-1:0]       write_address,
  input  logic [WORD_W-1:0]             write_data,
  input  logic                          data_load,
  output logic                          a_port0_cs_n,
  output logic                          a_port0_we_n,
  output logic [TABLE_ADDR_W-1:0]       a_port0_addr,
  output logic [WORD_W-1:0]             a_port0_wdata,
  input  logic [WORD_W-1:0]             a_port0_rdata,
  output logic                          a_port1_cs_n,
  output logic [TABLE_ADDR_W-1:0]       a_port1_addr,
  input  logic [WORD_W-1:0]             a_port1_rdata,
  output logic                          b_port0_cs_n,
  output logic                          b_port0_we_n,
  output logic [TABLE_ADDR_W-1:0]       b_port0_addr,
  output logic [WORD_W-1:0]             b_port0_wdata,
  input  logic [WORD_W-1:0]             b_port0_rdata,
  output logic                          b_port1_cs_n,
  output logic [TABLE_ADDR_W-1:0]       b_port1_addr,
  input  logic [WORD_W-1:0]             b_port1_rdata,
  output logic [LANES*WORD_W-1:0]       window
);

  logic                    write_this;
  logic [LANES-1:0]        hit_next;
  logic                    a_port0_idle_n;
  logic                    a_port1_idle_n;
  logic                    b_port0_idle_n;
  logic                    b_port1_idle_n;
  logic                    blocked;

  // Schedule the ports of the next load
  assign write_this = write_pairs[PAIR] && (write_b || write_a);

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      hit_next[k] = write_this && next_lane_valid[k]
                    && (next_lane_address[TABLE_ADDR_W*k +: TABLE_ADDR_W] == write_address);
    end
  end

  // Port registers beside the memories
  logic [LANES-1:0] hit_port;
  logic [LANES-1:0] hit_window;
  logic             lane2_from_a_port;
  logic             lane2_from_a_window;

  // Keep the port registers and the pending copy-A write out of reset, so
  // that a write crossing whose copy-B write has been loaded also writes copy
  // A when a main reset falls between its two cycles.
  logic a_write_pending;

  always_ff @(posedge clk) begin
    a_write_pending <= load_group0 && write_b && write_pairs[PAIR];
    a_port1_idle_n <= next_lane_valid[0];
    b_port1_idle_n <= next_lane_valid[1];
    a_port0_idle_n <= load_group0 ? next_lane_valid[2] : a_write_pending;
    b_port0_idle_n <= load_group0 ? (write_b && write_pairs[PAIR]) : next_lane_valid[2];
  end

  always_ff @(posedge clk) begin
    a_port1_addr <= next_lane_address[0 +: TABLE_ADDR_W];
    b_port1_addr <= next_lane_address[TABLE_ADDR_W +: TABLE_ADDR_W];
    a_port0_addr <= load_group0 ? next_lane_address[2*TABLE_ADDR_W +: TABLE_ADDR_W] : write_address;
    b_port0_addr <= load_group0 ? write_address : next_lane_address[2*TABLE_ADDR_W +: TABLE_ADDR_W];
    a_port0_we_n <= load_group0;
    b_port0_we_n <= !load_group0;
  end

  // Keep the memories idle in scan and test. The select registers sit in
  // scan chains, so the block is applied after them.
  assign blocked = scan_en || test_mode;
  assign a_port0_cs_n = !a_port0_idle_n || blocked;
  assign a_port1_cs_n = !a_port1_idle_n || blocked;
  assign b_port0_cs_n = !b_port0_idle_n || blocked;
  assign b_port1_cs_n = !b_port1_idle_n || blocked;

  // Write words, which are also the forwarding words
  logic data_clk;

  spr_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (data_load),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    a_port0_wdata <= write_data;
    b_port0_wdata <= write_data;
  end

  // Hit flags follow the read data by one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_port <= '0;
      hit_window <= '0;
      lane2_from_a_port <= 1'b0;
      lane2_from_a_window <= 1'b0;
    end else begin
      hit_port <= hit_next;
      hit_window <= hit_port;
      lane2_from_a_port <= load_group0;
      lane2_from_a_window <= lane2_from_a_port;
    end
  end

  // Forward the word under write to every read of it in the write crossing
  always_comb begin
    window[0 +: WORD_W] = hit_window[0] ? a_port0_wdata : a_port1_rdata;
    window[WORD_W +: WORD_W] = hit_window[1] ? b_port0_wdata : b_port1_rdata;
    if (lane2_from_a_window) begin
      window[2*WORD_W +: WORD_W] = hit_window[2] ? a_port0_wdata : a_port0_rdata;
    end else begin
      window[2*WORD_W +: WORD_W] = hit_window[2] ? b_port0_wdata : b_port0_rdata;
    end
  end

endmodule
