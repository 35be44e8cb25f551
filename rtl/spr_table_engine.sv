// Table command engine
module spr_table_engine
  import spr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    cfg_load,
  input  logic                    count_clear,
  input  logic [1:0]              held_op,
  input  logic [TABLE_ADDR_W-1:0] held_address,
  input  logic [PAIRS-1:0]        held_pairs,
  input  logic [WORD_W-1:0]       held_data,
  input  logic                    load_group0,
  output logic                    busy,
  output logic                    dropped,
  output logic                    write_b,
  output logic                    write_a,
  output logic [PAIRS-1:0]        write_pairs,
  output logic [TABLE_ADDR_W-1:0] write_address,
  output logic [WORD_W-1:0]       write_data,
  output logic                    data_load
);

  logic command;
  logic start;
  logic fill;
  logic first_done;
  logic last_word;

  // Decode the update
  assign command = (held_op == OP_WRITE) || (held_op == OP_FILL);
  assign start = cfg_load && command && !busy;

  // Write copy B in a group-0 load and copy A in the following group-1 load
  assign write_b = busy && load_group0;
  assign write_a = busy && !load_group0 && first_done;
  assign last_word = !fill || (write_address == TABLE_ADDR_W'(TABLE_WORDS - 1));

  // Command state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      dropped <= 1'b0;
      first_done <= 1'b0;
      data_load <= 1'b0;
    end else begin
      data_load <= start;
      if (start) begin
        busy <= 1'b1;
      end else if (write_a && last_word) begin
        busy <= 1'b0;
      end
      dropped <= (dropped && !count_clear) || (cfg_load && command && busy);
      if (start || write_a) begin
        first_done <= 1'b0;
      end else if (write_b) begin
        first_done <= 1'b1;
      end
    end
  end

  // Step through the words
  always_ff @(posedge clk) begin
    if (start) begin
      write_address <= (held_op == OP_FILL) ? '0 : held_address;
    end else if (write_a && !last_word) begin
      write_address <= write_address + 1'b1;
    end
  end

  // Hold the command fields while it runs
  logic command_clk;

  spr_clock_gate u_command_gate (
    .clk     (clk),
    .enable  (cfg_load),
    .scan_en (scan_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (start) begin
      fill <= (held_op == OP_FILL);
      write_pairs <= held_pairs;
      write_data <= held_data;
    end
  end

endmodule
