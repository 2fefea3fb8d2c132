// Dequantizer element
module kva_dequant_element (
  input  logic        clk,

  // Product of the normalized code and the scale significand, with the exponent relations of
  // offsets 3 and 4 minus the code shift, one of which applies once the product is normalized.
  input  logic        product_zero,
  input  logic [11:0] product_raw,
  input  logic [1:0]  code_shift,
  input  logic [5:0]  relation_short,
  input  logic [5:0]  relation_long,

  // operand fields
  input  logic        scale_sign,
  input  logic [7:0]  scale_exponent,
  input  logic [15:0] zero,

  output logic [15:0] result
);

  // unpack the zero
  logic       zero_sign;
  logic [7:0] zero_exponent;
  logic       zero_zero;

  assign zero_sign = zero[15];
  assign zero_exponent = zero[14:7];
  assign zero_zero = (zero_exponent == 8'd0);

  // normalize the product to bit 11
  logic [11:0] product_significand;
  logic [2:0]  product_offset;
  logic [11:0] zero_significand;

  assign product_offset = 3'd3 - {1'b0, code_shift} + {2'd0, product_raw[11]};

  always_comb begin
    if (product_zero) begin
      product_significand = 12'd0;
    end else if (product_raw[11]) begin
      product_significand = product_raw;
    end else begin
      product_significand = {product_raw[10:0], 1'b0};
    end
  end

  assign zero_significand = zero_zero ? 12'd0 : {1'b1, zero[6:0], 4'd0};

  // compare the significands for both normalizations
  logic significand_long_larger;
  logic significand_short_larger;

  assign significand_long_larger = (product_raw[11:4] >= {1'b1, zero[6:0]});
  assign significand_short_larger = (product_raw[10:3] >= {1'b1, zero[6:0]});

  // Pick by the product's normalization. Relation k describes a product exponent of scale
  // exponent + k against the zero exponent: above, equal and the distance clamped at 15.
  logic       exponent_above;
  logic       exponent_equal;
  logic [3:0] align_shift;
  logic       significand_larger;

  assign {exponent_above, exponent_equal, align_shift} = product_raw[11] ? relation_long : relation_short;
  assign significand_larger = product_raw[11] ? significand_long_larger : significand_short_larger;

  // order by magnitude
  logic        product_larger;
  logic [11:0] large_significand;
  logic [11:0] small_significand;
  logic [7:0]  large_exponent;
  logic [2:0]  large_offset;

  assign product_larger = zero_zero || (!product_zero && (exponent_above || (exponent_equal && significand_larger)));

  always_comb begin
    if (product_larger) begin
      large_significand = product_significand;
      small_significand = zero_significand;
      large_exponent = scale_exponent;
      large_offset = product_offset;
    end else begin
      large_significand = zero_significand;
      small_significand = product_significand;
      large_exponent = zero_exponent;
      large_offset = 3'd0;
    end
  end

  // Pipeline registers hold the complement of their value, so that the next stage reads the
  // true value from each flop's inverted output without an inverter.
  logic [11:0] stage1_large_inverted;
  logic [11:0] stage1_small_inverted;
  logic [3:0]  stage1_shift_inverted;
  logic [7:0]  stage1_exponent_inverted;
  logic [2:0]  stage1_offset_inverted;
  logic        stage1_sign_inverted;
  logic        stage1_subtract_inverted;

  // register the first stage
  always_ff @(posedge clk) begin
    stage1_large_inverted <= ~large_significand;
    stage1_small_inverted <= ~small_significand;
    stage1_shift_inverted <= ~align_shift;
    stage1_exponent_inverted <= ~large_exponent;
    stage1_offset_inverted <= ~large_offset;
    stage1_sign_inverted <= ~(product_larger ? scale_sign : zero_sign);
    stage1_subtract_inverted <= ~(scale_sign ^ zero_sign);
  end

  // read the first stage
  logic [11:0] stage1_large;
  logic [11:0] stage1_small;
  logic [3:0]  stage1_shift;
  logic [7:0]  stage1_exponent;
  logic [2:0]  stage1_offset;
  logic        stage1_sign;
  logic        stage1_subtract;

  assign stage1_large = ~stage1_large_inverted;
  assign stage1_small = ~stage1_small_inverted;
  assign stage1_shift = ~stage1_shift_inverted;
  assign stage1_exponent = ~stage1_exponent_inverted;
  assign stage1_offset = ~stage1_offset_inverted;
  assign stage1_sign = ~stage1_sign_inverted;
  assign stage1_subtract = ~stage1_subtract_inverted;

  // align the smaller operand
  logic [12:0] small_extended;
  logic [12:0] small_window;
  logic [12:0] lost_mask;
  logic        sticky;

  assign small_extended = {stage1_small, 1'b0};
  assign small_window = small_extended >> stage1_shift;
  assign lost_mask = ~(13'h1fff << stage1_shift);
  assign sticky = |(small_extended & lost_mask);

  // add exactly, with a sticky bit
  logic [14:0] large_operand;
  logic [14:0] small_operand;
  logic [14:0] sum;

  assign large_operand = {1'b0, stage1_large, 2'b00};
  assign small_operand = {1'b0, small_window, sticky};
  assign sum = stage1_subtract ? (large_operand - small_operand) : (large_operand + small_operand);

  // Register the second stage. The product offset joins the exponent here rather than in the
  // first stage, which keeps the adder off the magnitude compare.
  logic [14:0] stage2_sum_inverted;
  logic [8:0]  stage2_exponent_inverted;
  logic        stage2_sign_inverted;

  always_ff @(posedge clk) begin
    stage2_sum_inverted <= ~sum;
    stage2_exponent_inverted <= ~({1'b0, stage1_exponent} + {6'd0, stage1_offset});
    stage2_sign_inverted <= ~stage1_sign;
  end

  // read the second stage
  logic [14:0] stage2_sum;
  logic [8:0]  stage2_exponent;
  logic        stage2_sign;

  assign stage2_sum = ~stage2_sum_inverted;
  assign stage2_exponent = ~stage2_exponent_inverted;
  assign stage2_sign = ~stage2_sign_inverted;

  // count leading zeros
  logic [3:0] leading;

  always_comb begin
    leading = 4'd15;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (stage2_sum[bit_index]) begin
        leading = 4'(14 - bit_index);
      end
    end
  end

  // normalize and round to nearest even
  logic [14:0] normalized;
  logic        round_up;
  logic [7:0]  rounded;
  logic [10:0] result_exponent;
  logic [6:0]  result_fraction;
  logic        result_underflow;
  logic        result_overflow;

  assign normalized = stage2_sum << leading;
  assign round_up = normalized[6] && ((|normalized[5:0]) || normalized[7]);
  assign rounded = {1'b0, normalized[13:7]} + {7'd0, round_up};
  assign result_exponent = {2'b00, stage2_exponent} + 11'd1 + {10'd0, rounded[7]} - {7'd0, leading};
  assign result_fraction = rounded[6:0];
  assign result_underflow = result_exponent[10] || (result_exponent == 11'd0);
  assign result_overflow = !result_exponent[10] && (result_exponent >= 11'd255);

  // flush, saturate and register
  logic [15:0] result_inverted;

  always_ff @(posedge clk) begin
    if (!normalized[14] || result_underflow) begin
      result_inverted <= ~16'h0000;
    end else if (result_overflow) begin
      result_inverted <= ~{stage2_sign, 15'h7f7f};
    end else begin
      result_inverted <= ~{stage2_sign, result_exponent[7:0], result_fraction};
    end
  end

  assign result = ~result_inverted;

endmodule
