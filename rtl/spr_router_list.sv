// Partition cluster lists
module spr_router_list
  import spr_pkg::*;
#(
  parameter int PAIR = 0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              first_half,
  input  logic                              second_half,
  input  logic                              first_next,
  input  logic [CYCLE_SLOTS*POS_W-1:0]      slot_position,
  input  logic [CYCLE_SLOTS*WIDTH_W-1:0]    slot_width,
  input  logic [CYCLE_SLOTS-1:0]            axial_member,
  input  logic [CYCLE_SLOTS-1:0]            stereo_member,
  input  logic                              count_clear,
  output logic                              lane_group,
  output logic                              lane_piped,
  output logic [LANES*LANE_W-1:0]           lane_axial,
  output logic [STEREO_MAX*STEREO_W-1:0]    stereo,
  output logic                              load_group0,
  output logic [LANES-1:0]                  next_lane_valid,
  output logic [LANES*TABLE_ADDR_W-1:0]     next_lane_address,
  output logic [COUNT_W-1:0]                axial_overflow,
  output logic [COUNT_W-1:0]                stereo_overflow
);

  localparam int LOCAL_W = POS_W - 2;
  localparam int AXIAL_DATA_W = WIDTH_W + LOCAL_W;
  localparam int HALF_COUNT_W = 5;
  localparam int EXCESS_W = 6;

  // Axial entries carry width and local position, stereo entries the slot
  // number and the full position.
  logic [CYCLE_SLOTS*AXIAL_DATA_W-1:0] axial_data;
  always_comb begin
    for (int i = 0; i < CYCLE_SLOTS; i++) begin
      axial_data[AXIAL_DATA_W*i +: AXIAL_DATA_W] =
        {slot_width[WIDTH_W*i +: WIDTH_W], slot_position[POS_W*i +: LOCAL_W]};
    end
  end

  // Count members of each half
  function automatic logic [HALF_COUNT_W-1:0] member_count(input logic [CYCLE_SLOTS-1:0] member);
    logic [HALF_COUNT_W-1:0] count;
    count = '0;
    for (int i = 0; i < CYCLE_SLOTS; i++) begin
      count = count + HALF_COUNT_W'(member[i]);
    end
    return count;
  endfunction

  logic [HALF_COUNT_W-1:0] axial_count_next;
  logic [HALF_COUNT_W-1:0] stereo_count_next;

  assign axial_count_next = member_count(axial_member);
  assign stereo_count_next = member_count(stereo_member);

  // One compaction network serves both halves. The first half starts at
  // place 0, the second half after the entries of the first. The base is
  // registered from the phase of the next cycle, so that no phase select
  // sits in the compaction path.
  localparam int STEREO_DATA_W = SLOT_INDEX_W - 1 + POS_W;

  logic [AXIAL_MAX:0]                      axial_base;
  logic [STEREO_MAX:0]                     stereo_base;
  logic [CYCLE_SLOTS*STEREO_DATA_W-1:0]    stereo_data;
  logic [AXIAL_MAX-1:0]                    entry_axial_valid;
  logic [AXIAL_MAX*AXIAL_DATA_W-1:0]       entry_axial_bits;
  logic [STEREO_MAX-1:0]                   entry_stereo_valid;
  logic [STEREO_MAX*STEREO_DATA_W-1:0]     entry_stereo_bits;

  always_comb begin
    for (int i = 0; i < CYCLE_SLOTS; i++) begin
      stereo_data[STEREO_DATA_W*i +: STEREO_DATA_W] =
        {(SLOT_INDEX_W - 1)'(i), slot_position[POS_W*i +: POS_W]};
    end
  end

  spr_slot_compact #(.ENTRIES(AXIAL_MAX), .DATA_W(AXIAL_DATA_W)) u_axial_compact (
    .member      (axial_member),
    .base        (axial_base),
    .slot_data   (axial_data),
    .entry_valid (entry_axial_valid),
    .entry_data  (entry_axial_bits)
  );

  spr_slot_compact #(.ENTRIES(STEREO_MAX), .DATA_W(STEREO_DATA_W)) u_stereo_compact (
    .member      (stereo_member),
    .base        (stereo_base),
    .slot_data   (stereo_data),
    .entry_valid (entry_stereo_valid),
    .entry_data  (entry_stereo_bits)
  );

  // Split the entries into fields
  logic [AXIAL_DATA_W-1:0]    entry_axial_data [AXIAL_MAX];
  logic [SLOT_INDEX_W-2:0]    entry_stereo_slot [STEREO_MAX];
  logic [POS_W-1:0]           entry_stereo_position [STEREO_MAX];

  always_comb begin
    for (int k = 0; k < AXIAL_MAX; k++) begin
      entry_axial_data[k] = entry_axial_bits[AXIAL_DATA_W*k +: AXIAL_DATA_W];
    end
    for (int k = 0; k < STEREO_MAX; k++) begin
      {entry_stereo_slot[k], entry_stereo_position[k]} =
        entry_stereo_bits[STEREO_DATA_W*k +: STEREO_DATA_W];
    end
  end

  // Stage 2: first half compacted
  logic                       first_clk;
  logic [AXIAL_MAX-1:0]       first_axial_valid;
  logic [AXIAL_DATA_W-1:0]    first_axial_data [AXIAL_MAX];
  logic [STEREO_MAX-1:0]      first_stereo_valid;
  logic [SLOT_INDEX_W-2:0]    first_stereo_slot [STEREO_MAX];
  logic [POS_W-1:0]           first_stereo_position [STEREO_MAX];
  logic [HALF_COUNT_W-1:0]    first_axial_count;
  logic [HALF_COUNT_W-1:0]    first_stereo_count;

  spr_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (first_half),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  // Keep the reset flops of this bank on the free-running clock
  // A gated bank sees no edge while its enable is held low in reset, so a simulation that starts
  // with the reset already low would never clear these flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_axial_valid <= '0;
      first_stereo_valid <= '0;
      first_axial_count <= '0;
      first_stereo_count <= '0;
    end else if (first_half) begin
      first_axial_valid <= entry_axial_valid;
      first_stereo_valid <= entry_stereo_valid;
      first_axial_count <= axial_count_next;
      first_stereo_count <= stereo_count_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axial_base <= (AXIAL_MAX + 1)'(1);
      stereo_base <= (STEREO_MAX + 1)'(1);
    end else if (first_next) begin
      axial_base <= (AXIAL_MAX + 1)'(1);
      stereo_base <= (STEREO_MAX + 1)'(1);
    end else begin
      for (int k = 0; k <= AXIAL_MAX; k++) begin
        axial_base[k] <= (k == AXIAL_MAX) ? (axial_count_next >= HALF_COUNT_W'(k))
                                          : (axial_count_next == HALF_COUNT_W'(k));
      end
      for (int k = 0; k <= STEREO_MAX; k++) begin
        stereo_base[k] <= (k == STEREO_MAX) ? (stereo_count_next >= HALF_COUNT_W'(k))
                                            : (stereo_count_next == HALF_COUNT_W'(k));
      end
    end
  end

  always_ff @(posedge first_clk) begin
    for (int k = 0; k < AXIAL_MAX; k++) begin
      first_axial_data[k] <= entry_axial_data[k];
    end
    for (int k = 0; k < STEREO_MAX; k++) begin
      first_stereo_slot[k] <= entry_stereo_slot[k];
      first_stereo_position[k] <= entry_stereo_position[k];
    end
  end

  // Stage 3: second half appended
  logic                       second_clk;
  logic [AXIAL_MAX-1:0]       list_axial_valid;
  logic [AXIAL_DATA_W-1:0]    list_axial_data [AXIAL_MAX];
  logic [STEREO_MAX-1:0]      list_stereo_valid;
  logic [SLOT_INDEX_W-1:0]    list_stereo_slot [STEREO_MAX];
  logic [POS_W-1:0]           list_stereo_position [STEREO_MAX];
  logic [HALF_COUNT_W-1:0]    second_axial_count;
  logic [HALF_COUNT_W-1:0]    second_stereo_count;

  spr_clock_gate u_second_gate (
    .clk     (clk),
    .enable  (second_half),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  // Keep the reset flops on the free-running clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_axial_valid <= '0;
      list_stereo_valid <= '0;
      second_axial_count <= '0;
      second_stereo_count <= '0;
    end else if (second_half) begin
      list_axial_valid <= first_axial_valid | entry_axial_valid;
      list_stereo_valid <= first_stereo_valid | entry_stereo_valid;
      second_axial_count <= axial_count_next;
      second_stereo_count <= stereo_count_next;
    end
  end

  always_ff @(posedge second_clk) begin
    for (int k = 0; k < AXIAL_MAX; k++) begin
      list_axial_data[k] <= first_axial_valid[k] ? first_axial_data[k] : entry_axial_data[k];
    end
    for (int k = 0; k < STEREO_MAX; k++) begin
      list_stereo_slot[k] <= first_stereo_valid[k] ? {1'b0, first_stereo_slot[k]}
                                                   : {1'b1, entry_stereo_slot[k]};
      list_stereo_position[k] <= first_stereo_valid[k] ? first_stereo_position[k]
                                                       : entry_stereo_position[k];
    end
  end

  // Stereo list straight from the stage 3 register, read in group-0 cycles
  always_comb begin
    for (int k = 0; k < STEREO_MAX; k++) begin
      stereo[STEREO_W*k +: STEREO_W] = {list_stereo_valid[k], list_stereo_slot[k],
                                        list_stereo_position[k]};
    end
  end

  // Stage 4: lanes by group
  // Each list is presented once: group 0 in the cycle after it is loaded,
  // group 1 in the cycle after that. A cycle that follows neither (a first
  // half cut short leaves the list unloaded for one cycle or more) presents
  // group 0 with no valid lane and reads no memory, so that the partitions
  // never see group 1 twice for one list.
  logic                    list_loaded;
  logic [LANES-1:0]        lane_valid;
  logic [AXIAL_DATA_W-1:0] lane_data [LANES];

  assign load_group0 = list_loaded;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      next_lane_valid[j] = list_loaded ? list_axial_valid[j]
                         : lane_piped & list_axial_valid[j+LANES];
      next_lane_address[TABLE_ADDR_W*j +: TABLE_ADDR_W] =
        list_loaded ? list_axial_data[j][LOCAL_W-1:0] : list_axial_data[j+LANES][LOCAL_W-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_loaded <= 1'b0;
      lane_piped <= 1'b0;
      lane_group <= 1'b0;
      lane_valid <= '0;
    end else begin
      list_loaded <= second_half;
      lane_piped <= list_loaded;
      lane_group <= !list_loaded && lane_piped;
      lane_valid <= next_lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      lane_data[j] <= list_loaded ? list_axial_data[j] : list_axial_data[j+LANES];
    end
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_axial[LANE_W*j +: LANE_W] = {lane_valid[j], lane_data[j][AXIAL_DATA_W-1 -: WIDTH_W],
                                        2'(PAIR), lane_data[j][LOCAL_W-1:0]};
    end
  end

  // Count overflow once per crossing, in the cycle after the append
  logic [EXCESS_W-1:0] axial_total;
  logic [EXCESS_W-1:0] stereo_total;
  logic [EXCESS_W-1:0] axial_excess;
  logic [EXCESS_W-1:0] stereo_excess;

  assign axial_total = EXCESS_W'(first_axial_count) + EXCESS_W'(second_axial_count);
  assign stereo_total = EXCESS_W'(first_stereo_count) + EXCESS_W'(second_stereo_count);
  assign axial_excess = (axial_total > EXCESS_W'(AXIAL_MAX)) ? axial_total - EXCESS_W'(AXIAL_MAX) : '0;
  assign stereo_excess = (stereo_total > EXCESS_W'(STEREO_MAX)) ? stereo_total - EXCESS_W'(STEREO_MAX) : '0;

  spr_counter #(.STEP_W(EXCESS_W)) u_axial_overflow (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (count_clear),
    .add   (list_loaded),
    .step  (axial_excess),
    .count (axial_overflow)
  );

  spr_counter #(.STEP_W(EXCESS_W)) u_stereo_overflow (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (count_clear),
    .add   (list_loaded),
    .step  (stereo_excess),
    .count (stereo_overflow)
  );

endmodule
