// Fantail-KVA tile
module kva_tile #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // spine
  input  logic         spine_key_select,
  input  logic         spine_key_query,
  input  logic [1:0]   spine_key_head,
  input  logic [127:0] spine_key_data,
  input  logic         spine_value_select,
  input  logic [127:0] spine_value_data,
  input  logic [63:0]  spine_value_prob,
  input  logic [19:0]  spine_value_shift,
  input  logic         spine_start,
  input  logic         spine_start_qk,
  input  logic         spine_start_pv,
  input  logic         spine_drain_select,
  input  logic [1:0]   spine_drain_head,

  // chain, west
  input  logic         chain_in_valid,
  input  logic         chain_in_drain,
  input  logic         chain_in_sat,
  input  logic [31:0]  chain_in_data,

  // chain, east
  output logic         chain_out_valid,
  output logic         chain_out_drain,
  output logic         chain_out_sat,
  output logic [31:0]  chain_out_data,

  // scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]   scan_out
);

  import kva_pkg::*;

  // Check build constants
  // The frame timing of the chain rests on one head a cycle, so only eight lanes are
  // built, and the pipeline depths below are counted for the shared latencies.
  if (LANES != TILE_CHANNELS) begin : g_lanes_unsupported
    $error("kva_tile is built for LANES = 8 only");
  end

  if (CHAIN_LATENCY != 5 || QK_LATENCY != 8 || DRAIN_LATENCY != 5 || FRAME_CYCLES != 8)
  begin : g_latency_unsupported
    $error("kva_tile pipeline depths do not match the shared latencies");
  end

  // Spine input registers
  logic         pin_rst_n;
  logic         pin_key_select;
  logic         pin_key_query;
  logic [1:0]   pin_key_head;
  logic [127:0] pin_key_data;
  logic         pin_value_select;
  logic [127:0] pin_value_data;
  logic [63:0]  pin_value_prob;
  logic [19:0]  pin_value_shift;
  logic         pin_start;
  logic         pin_start_qk;
  logic         pin_start_pv;
  logic         pin_drain_select;
  logic [1:0]   pin_drain_head;
  logic         reset;

  always_ff @(posedge clk) begin
    pin_rst_n <= rst_n;
    pin_key_select <= spine_key_select;
    pin_key_query <= spine_key_query;
    pin_key_head <= spine_key_head;
    pin_key_data <= spine_key_data;
    pin_value_select <= spine_value_select;
    pin_value_data <= spine_value_data;
    pin_value_prob <= spine_value_prob;
    pin_value_shift <= spine_value_shift;
    pin_start <= spine_start;
    pin_start_qk <= spine_start_qk;
    pin_start_pv <= spine_start_pv;
    pin_drain_select <= spine_drain_select;
    pin_drain_head <= spine_drain_head;
  end

  assign reset = !pin_rst_n;

  // Key holding register
  logic         key_write;
  logic         key_clock;
  logic [127:0] key_hold;

  assign key_write = pin_key_select && !pin_key_query;

  kva_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (key_write),
    .test_enable (scan_en),
    .gated_clk   (key_clock)
  );

  always_ff @(posedge key_clock) begin
    key_hold <= pin_key_data;
  end

  // Value holding register
  logic         value_clock;
  logic [127:0] value_hold;
  logic [63:0]  prob_hold;
  logic [19:0]  shift_hold;

  kva_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (pin_value_select),
    .test_enable (scan_en),
    .gated_clk   (value_clock)
  );

  always_ff @(posedge value_clock) begin
    value_hold <= pin_value_data;
    prob_hold <= pin_value_prob;
    shift_hold <= pin_value_shift;
  end

  // Frame and drain control
  logic       lane_enable;
  logic       lane_value;
  logic [1:0] lane_head;
  logic       value_wave;
  logic       drain_read;
  logic [1:0] drain_read_head;
  logic [2:0] drain_read_channel;
  logic       drain_clear;

  kva_tile_control u_control (
    .clk                (clk),
    .reset              (reset),
    .start              (pin_start),
    .start_qk           (pin_start_qk),
    .start_pv           (pin_start_pv),
    .drain_select       (pin_drain_select),
    .drain_head         (pin_drain_head),
    .lane_enable        (lane_enable),
    .lane_value         (lane_value),
    .lane_head          (lane_head),
    .value_wave         (value_wave),
    .drain_read         (drain_read),
    .drain_read_head    (drain_read_head),
    .drain_read_channel (drain_read_channel),
    .drain_clear        (drain_clear)
  );

  // Register file
  logic [127:0]                      query_read;
  logic [1:0]                        accumulate_head;
  logic [TILE_CHANNELS*ACC_BITS-1:0] accumulate_read;
  logic [TILE_CHANNELS-1:0]          accumulate_read_flag;
  logic                              accumulate_write;
  logic [1:0]                        accumulate_write_head;
  logic [TILE_CHANNELS*ACC_BITS-1:0] accumulate_result;
  logic [TILE_CHANNELS-1:0]          accumulate_result_flag;
  logic [ACC_BITS-1:0]               drain_word;
  logic                              drain_flag;

  kva_tile_regfile u_regfile (
    .clk            (clk),
    .scan_en        (scan_en),
    .clear          (reset),
    .r0_head        (lane_head),
    .r0_query       (query_read),
    .r1_head        (accumulate_head),
    .r1_accumulator (accumulate_read),
    .r1_flag        (accumulate_read_flag),
    .r2_head        (drain_read_head),
    .r2_channel     (drain_read_channel),
    .r2_accumulator (drain_word),
    .r2_flag        (drain_flag),
    .w0_enable      (pin_key_select && pin_key_query),
    .w0_head        (pin_key_head),
    .w0_query       (pin_key_data),
    .w1_enable      (accumulate_write),
    .w1_head        (accumulate_write_head),
    .w1_accumulator (accumulate_result),
    .w1_flag        (accumulate_result_flag),
    .w2_enable      (drain_clear),
    .w2_head        (drain_read_head)
  );

  // Lane operand registers
  // Query-key phases pair query and key of one channel, probability-value phases pair
  // the head's probability with the channel's value.
  logic                           operand_clock;
  logic [TILE_CHANNELS-1:0][15:0] operand_a;
  logic [TILE_CHANNELS-1:0][15:0] operand_b;
  logic [15:0]                    lane_prob;

  assign lane_prob = prob_hold[16*lane_head +: 16];

  kva_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  for (genvar lane = 0; lane < TILE_CHANNELS; lane++) begin : g_operand
    always_ff @(posedge operand_clock) begin
      if (lane_value) begin
        operand_a[lane] <= lane_prob;
        operand_b[lane] <= value_hold[16*lane +: 16];
      end else begin
        operand_a[lane] <= query_read[16*lane +: 16];
        operand_b[lane] <= key_hold[16*lane +: 16];
      end
    end
  end

  // Value wave tags
  // The head and shift travel with the operands because the value slot can change
  // before the last head is written back.
  logic                  operand_wave;
  logic [1:0]            operand_head;
  logic [SHIFT_BITS-1:0] operand_shift;
  logic                  product_wave;
  logic [1:0]            product_head;
  logic [SHIFT_BITS-1:0] product_shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_wave <= 1'b0;
      product_wave <= 1'b0;
    end else begin
      operand_wave <= value_wave;
      product_wave <= operand_wave;
    end
    operand_head <= lane_head;
    operand_shift <= shift_hold[SHIFT_BITS*lane_head +: SHIFT_BITS];
    product_head <= operand_head;
    product_shift <= operand_shift;
  end

  // Multiply lanes
  logic [TILE_CHANNELS-1:0]       product_live;
  logic [TILE_CHANNELS-1:0]       product_sign;
  logic [TILE_CHANNELS-1:0][8:0]  product_exponent;
  logic [TILE_CHANNELS-1:0][15:0] product_significand;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    kva_tile_lane u_lane (
      .clk                 (clk),
      .operand_a           (operand_a[lane]),
      .operand_b           (operand_b[lane]),
      .product_live        (product_live[lane]),
      .product_sign        (product_sign[lane]),
      .product_exponent    (product_exponent[lane]),
      .product_significand (product_significand[lane])
    );
  end

  // Query-key sum
  logic [31:0] local_sum;

  kva_tile_sum u_sum (
    .clk                 (clk),
    .product_live        (product_live),
    .product_sign        (product_sign),
    .product_exponent    (product_exponent),
    .product_significand (product_significand),
    .sum                 (local_sum)
  );

  // Probability-value accumulate
  kva_tile_accumulate u_accumulate (
    .clk                 (clk),
    .reset               (reset),
    .product_valid       (product_wave),
    .product_head        (product_head),
    .product_shift       (product_shift),
    .product_sign        (product_sign),
    .product_exponent    (product_exponent),
    .product_significand (product_significand),
    .read_head           (accumulate_head),
    .read_accumulator    (accumulate_read),
    .read_flag           (accumulate_read_flag),
    .write_enable        (accumulate_write),
    .write_head          (accumulate_write_head),
    .write_accumulator   (accumulate_result),
    .write_flag          (accumulate_result_flag)
  );

  // Chain adder
  kva_tile_chain u_chain (
    .clk             (clk),
    .reset           (reset),
    .chain_in_valid  (chain_in_valid),
    .chain_in_drain  (chain_in_drain),
    .chain_in_sat    (chain_in_sat),
    .chain_in_data   (chain_in_data),
    .local_sum       (local_sum),
    .drain_read      (drain_read),
    .drain_flag      (drain_flag),
    .drain_word      (drain_word),
    .chain_out_valid (chain_out_valid),
    .chain_out_drain (chain_out_drain),
    .chain_out_sat   (chain_out_sat),
    .chain_out_data  (chain_out_data)
  );

  // Scan outputs
  // The chains are stitched in the layout, so the RTL ties the outputs low.
  assign scan_out = '0;

endmodule
