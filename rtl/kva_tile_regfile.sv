// Tile register file
module kva_tile_regfile
  import kva_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  scan_en,
  input  logic                                  clear,

  // R0: query of one head
  input  logic [1:0]                            r0_head,
  output logic [TILE_CHANNELS*16-1:0]           r0_query,

  // R1: accumulators of one head
  input  logic [1:0]                            r1_head,
  output logic [TILE_CHANNELS*ACC_BITS-1:0]     r1_accumulator,
  output logic [TILE_CHANNELS-1:0]              r1_flag,

  // R2: one accumulator word
  input  logic [1:0]                            r2_head,
  input  logic [2:0]                            r2_channel,
  output logic [ACC_BITS-1:0]                   r2_accumulator,
  output logic                                  r2_flag,

  // W0: query load
  input  logic                                  w0_enable,
  input  logic [1:0]                            w0_head,
  input  logic [TILE_CHANNELS*16-1:0]           w0_query,

  // W1: accumulator write-back
  input  logic                                  w1_enable,
  input  logic [1:0]                            w1_head,
  input  logic [TILE_CHANNELS*ACC_BITS-1:0]     w1_accumulator,
  input  logic [TILE_CHANNELS-1:0]              w1_flag,

  // W2: clear of one head
  input  logic                                  w2_enable,
  input  logic [1:0]                            w2_head
);

  localparam int QUERY_BITS = TILE_CHANNELS * 16;
  localparam int WORD_BITS = TILE_CHANNELS * ACC_BITS;

  logic [HEADS-1:0][QUERY_BITS-1:0]      query_word;
  logic [HEADS-1:0][WORD_BITS-1:0]       accumulator_word;
  logic [HEADS-1:0][TILE_CHANNELS-1:0]   flag_word;

  // Shared accumulator write data
  // One data word serves every head. A clear (W2 or reset) wins, and a W1 write in the
  // same cycle is dropped; the sequence rules never issue both in one cycle.
  logic                     wipe;
  logic [WORD_BITS-1:0]     accumulator_next;
  logic [TILE_CHANNELS-1:0] flag_next;

  assign wipe = clear || w2_enable;
  assign accumulator_next = wipe ? '0 : w1_accumulator;
  assign flag_next = wipe ? '0 : w1_flag;

  // Storage per head
  for (genvar head = 0; head < HEADS; head++) begin : g_head
    logic                     query_write;
    logic                     accumulator_write;
    logic                     query_clock;
    logic                     accumulator_clock;
    logic [QUERY_BITS-1:0]    query;
    logic [WORD_BITS-1:0]     accumulator;
    logic [TILE_CHANNELS-1:0] flag;

    assign query_write = w0_enable && (w0_head == 2'(head));
    assign accumulator_write = clear
                            || (w2_enable && (w2_head == 2'(head)))
                            || (w1_enable && !w2_enable && (w1_head == 2'(head)));

    kva_clock_gate u_query_gate (
      .clk         (clk),
      .enable      (query_write),
      .test_enable (scan_en),
      .gated_clk   (query_clock)
    );

    kva_clock_gate u_accumulator_gate (
      .clk         (clk),
      .enable      (accumulator_write),
      .test_enable (scan_en),
      .gated_clk   (accumulator_clock)
    );

    always_ff @(posedge query_clock) begin
      query <= w0_query;
    end

    always_ff @(posedge accumulator_clock) begin
      accumulator <= accumulator_next;
      flag <= flag_next;
    end

    assign query_word[head] = query;
    assign accumulator_word[head] = accumulator;
    assign flag_word[head] = flag;
  end

  // Read ports
  assign r0_query = query_word[r0_head];
  assign r1_accumulator = accumulator_word[r1_head];
  assign r1_flag = flag_word[r1_head];
  assign r2_accumulator = accumulator_word[r2_head][ACC_BITS*r2_channel +: ACC_BITS];
  assign r2_flag = flag_word[r2_head][r2_channel];

endmodule
