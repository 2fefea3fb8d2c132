// Tile query-key sum
module kva_tile_sum
  import kva_pkg::*;
(
  input  logic                                 clk,
  input  logic [TILE_CHANNELS-1:0]             product_live,
  input  logic [TILE_CHANNELS-1:0]             product_sign,
  input  logic [TILE_CHANNELS-1:0][8:0]        product_exponent,
  input  logic [TILE_CHANNELS-1:0][15:0]       product_significand,
  output logic [31:0]                          sum
);

  localparam int TERM_BITS = 48;
  localparam int TOTAL_BITS = 52;

  // Pick the larger exponent
  function automatic logic [8:0] larger(input logic [8:0] left, input logic [8:0] right);
    return (left > right) ? left : right;
  endfunction

  // Add three vectors without carry propagation
  function automatic logic [2*TOTAL_BITS-1:0] compress(
    input logic [TOTAL_BITS-1:0] first,
    input logic [TOTAL_BITS-1:0] second,
    input logic [TOTAL_BITS-1:0] third
  );
    logic [TOTAL_BITS-1:0] partial;
    logic [TOTAL_BITS-2:0] carry;
    partial = first ^ second ^ third;
    carry = (first[TOTAL_BITS-2:0] & second[TOTAL_BITS-2:0])
          | (first[TOTAL_BITS-2:0] & third[TOTAL_BITS-2:0])
          | (second[TOTAL_BITS-2:0] & third[TOTAL_BITS-2:0]);
    return {carry, 1'b0, partial};
  endfunction

  // Largest exponent
  logic [3:0][8:0]                      exponent_pair;
  logic [1:0][8:0]                      exponent_quad;
  logic [8:0]                           exponent_top;
  logic [8:0]                           largest_exponent;
  logic [TILE_CHANNELS-1:0]             held_live;
  logic [TILE_CHANNELS-1:0]             held_sign;
  logic [TILE_CHANNELS-1:0][8:0]        held_exponent;
  logic [TILE_CHANNELS-1:0][14:0]       held_fraction;

  for (genvar index = 0; index < 4; index++) begin : g_pair
    assign exponent_pair[index] = larger(product_exponent[2*index], product_exponent[2*index+1]);
  end

  assign exponent_quad[0] = larger(exponent_pair[0], exponent_pair[1]);
  assign exponent_quad[1] = larger(exponent_pair[2], exponent_pair[3]);
  assign exponent_top = larger(exponent_quad[0], exponent_quad[1]);

  always_ff @(posedge clk) begin
    largest_exponent <= exponent_top;
    held_live <= product_live;
    held_sign <= product_sign;
    held_exponent <= product_exponent;
  end

  // Normalize the significands
  // A zero product keeps the significand of its operands. Its exponent 0 shifts it out
  // of the window unless every product lies below 2^-206, and such a sum flushes to +0.
  for (genvar lane = 0; lane < TILE_CHANNELS; lane++) begin : g_hold
    always_ff @(posedge clk) begin
      if (product_significand[lane][15]) begin
        held_fraction[lane] <= product_significand[lane][14:0];
      end else begin
        held_fraction[lane] <= {product_significand[lane][13:0], 1'b0};
      end
    end
  end

  // Alignment
  // A product is truncated to a multiple of 2^(x_max - 47), so bit 47 of a term
  // carries the leading bit of the largest product. Negative terms are stored as
  // one's complement here, which keeps the sign fan-out out of the adder stage.
  logic [TILE_CHANNELS-1:0][TERM_BITS-1:0] term_bits;
  logic [TILE_CHANNELS-1:0]                term_sign;
  logic [8:0]                              term_scale;

  for (genvar lane = 0; lane < TILE_CHANNELS; lane++) begin : g_align
    logic [8:0]           distance;
    logic [TERM_BITS-1:0] placed;
    logic [TERM_BITS-1:0] shifted;

    assign distance = largest_exponent - held_exponent[lane];
    assign placed = {held_live[lane], held_fraction[lane], 32'd0};
    assign shifted = placed >> distance[5:0];

    always_ff @(posedge clk) begin
      term_bits[lane] <= ((distance[8:6] == 3'd0) ? shifted : '0) ^ {TERM_BITS{held_sign[lane]}};
      term_sign[lane] <= held_sign[lane];
    end
  end

  always_ff @(posedge clk) begin
    term_scale <= largest_exponent;
  end

  // Exact signed sum
  // The count of negative terms completes their two's complement.
  logic [TILE_CHANNELS-1:0][TOTAL_BITS-1:0] term;
  logic [TOTAL_BITS-1:0]                    sign_count;
  logic [TOTAL_BITS-1:0]                    level1 [6];
  logic [TOTAL_BITS-1:0]                    level2 [4];
  logic [TOTAL_BITS-1:0]                    level3 [3];
  logic [TOTAL_BITS-1:0]                    level4 [2];
  logic [TOTAL_BITS-1:0]                    total;
  logic [8:0]                               total_scale;

  always_comb begin
    sign_count = '0;
    for (int lane = 0; lane < TILE_CHANNELS; lane++) begin
      term[lane] = {{4{term_sign[lane]}}, term_bits[lane]};
      sign_count = sign_count + TOTAL_BITS'(term_sign[lane]);
    end
  end

  // Reduce nine operands to two
  assign {level1[1], level1[0]} = compress(term[0], term[1], term[2]);
  assign {level1[3], level1[2]} = compress(term[3], term[4], term[5]);
  assign {level1[5], level1[4]} = compress(term[6], term[7], sign_count);
  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];
  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);

  always_ff @(posedge clk) begin
    total <= level4[0] + level4[1];
    total_scale <= term_scale;
  end

  // Magnitude and leading zeros
  // Zeros are counted on the one's complement, in parallel with the increment. The
  // count is one too large only when the magnitude is a power of two, which the
  // normalize step catches as a carry into bit 51. The marker bit below the word
  // keeps that rule for a magnitude of 1.
  logic [50:0] complement;
  logic [50:0] magnitude_next;
  logic [5:0]  zeros_next;
  logic [50:0] magnitude;
  logic [5:0]  magnitude_zeros;
  logic        magnitude_sign;
  logic [8:0]  magnitude_scale;

  assign complement = total[50:0] ^ {51{total[TOTAL_BITS-1]}};
  assign magnitude_next = complement + 51'(total[TOTAL_BITS-1]);

  kva_tile_leading_zeros #(
    .LEVELS (6)
  ) u_zeros (
    .value ({complement, 1'b1, 12'd0}),
    .count (zeros_next)
  );

  always_ff @(posedge clk) begin
    magnitude <= magnitude_next;
    magnitude_zeros <= zeros_next;
    magnitude_sign <= total[TOTAL_BITS-1];
    magnitude_scale <= total_scale;
  end

  // Normalize
  // The leading bit of the magnitude has weight 2^(x_max - 301 + 50 - zeros), so the
  // biased FP32 exponent is x_max - 124 - zeros.
  logic [51:0]        normalized;
  logic               overflow;
  logic [22:0]        normal_fraction;
  logic               normal_guard;
  logic               normal_sticky;
  logic signed [10:0] normal_exponent;
  logic               normal_sign;
  logic               normal_zero;

  assign normalized = {1'b0, magnitude} << magnitude_zeros;
  assign overflow = normalized[51];

  always_ff @(posedge clk) begin
    normal_fraction <= overflow ? '0 : normalized[49:27];
    normal_guard <= !overflow && normalized[26];
    normal_sticky <= !overflow && (|normalized[25:0]);
    normal_exponent <= 11'(magnitude_scale) - 11'sd124 - 11'(magnitude_zeros) + 11'(overflow);
    normal_sign <= magnitude_sign;
    normal_zero <= !(overflow || normalized[50]);
  end

  // Round once to FP32
  logic               round_up;
  logic [23:0]        rounded;
  logic signed [10:0] final_exponent;

  assign round_up = normal_guard && (normal_sticky || normal_fraction[0]);
  assign rounded = {1'b0, normal_fraction} + 24'(round_up);
  assign final_exponent = normal_exponent + 11'(rounded[23]);

  // Flush and saturate
  always_ff @(posedge clk) begin
    if (normal_zero || final_exponent < 11'sd1) begin
      sum <= 32'd0;
    end else if (final_exponent > 11'sd254) begin
      sum <= {normal_sign, 31'h7F7F_FFFF};
    end else begin
      sum <= {normal_sign, final_exponent[7:0], rounded[22:0]};
    end
  end

endmodule
