// Dequantizer element
module kva_dequant_element (
  input  logic        clk,
  input  logic [3:0]  code,
  input  logic [15:0] scale,
  input  logic [15:0] zero,
  output logic [15:0] result
);

  // unpack the operands
  logic       scale_sign;
  logic [7:0] scale_exponent;
  logic       zero_sign;
  logic [7:0] zero_exponent;
  logic       product_zero;
  logic       zero_zero;

  assign scale_sign = scale[15];
  assign scale_exponent = scale[14:7];
  assign zero_sign = zero[15];
  assign zero_exponent = zero[14:7];
  assign product_zero = (code == 4'd0) || (scale_exponent == 8'd0);
  assign zero_zero = (zero_exponent == 8'd0);

  // normalize the code
  logic [1:0] code_shift;
  logic [3:0] code_normalized;

  always_comb begin
    if (code[3]) begin
      code_shift = 2'd0;
    end else if (code[2]) begin
      code_shift = 2'd1;
    end else if (code[1]) begin
      code_shift = 2'd2;
    end else begin
      code_shift = 2'd3;
    end
  end

  assign code_normalized = code << code_shift;

  // multiply exactly, normalizing to bit 11
  logic [11:0] product_raw;
  logic [11:0] product_significand;
  logic [8:0]  product_exponent;
  logic [11:0] zero_significand;
  logic [8:0]  zero_exponent_wide;

  assign product_raw = code_normalized * {1'b1, scale[6:0]};

  always_comb begin
    if (product_zero) begin
      product_significand = 12'd0;
      product_exponent = 9'd0;
    end else if (product_raw[11]) begin
      product_significand = product_raw;
      product_exponent = {1'b0, scale_exponent} + 9'd4 - {7'd0, code_shift};
    end else begin
      product_significand = {product_raw[10:0], 1'b0};
      product_exponent = {1'b0, scale_exponent} + 9'd3 - {7'd0, code_shift};
    end
  end

  always_comb begin
    if (zero_zero) begin
      zero_significand = 12'd0;
      zero_exponent_wide = 9'd0;
    end else begin
      zero_significand = {1'b1, zero[6:0], 4'd0};
      zero_exponent_wide = {1'b0, zero_exponent};
    end
  end

  // order by magnitude
  logic        product_larger;
  logic [11:0] large_significand;
  logic [11:0] small_significand;
  logic [8:0]  large_exponent;
  logic [8:0]  exponent_difference;
  logic [3:0]  align_shift;

  assign product_larger = {product_exponent, product_significand} >= {zero_exponent_wide, zero_significand};

  always_comb begin
    if (product_larger) begin
      large_significand = product_significand;
      small_significand = zero_significand;
      large_exponent = product_exponent;
      exponent_difference = product_exponent - zero_exponent_wide;
    end else begin
      large_significand = zero_significand;
      small_significand = product_significand;
      large_exponent = zero_exponent_wide;
      exponent_difference = zero_exponent_wide - product_exponent;
    end
  end

  // Clamp the shift at 15, because a smaller operand shifted by 14 or more only reaches the sticky bit.
  assign align_shift = (exponent_difference > 9'd15) ? 4'd15 : exponent_difference[3:0];

  // register the first stage
  logic [11:0] stage1_large;
  logic [11:0] stage1_small;
  logic [3:0]  stage1_shift;
  logic [8:0]  stage1_exponent;
  logic        stage1_sign;
  logic        stage1_subtract;

  always_ff @(posedge clk) begin
    stage1_large <= large_significand;
    stage1_small <= small_significand;
    stage1_shift <= align_shift;
    stage1_exponent <= large_exponent;
    stage1_sign <= product_larger ? scale_sign : zero_sign;
    stage1_subtract <= scale_sign ^ zero_sign;
  end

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

  // register the second stage
  logic [14:0] stage2_sum;
  logic [8:0]  stage2_exponent;
  logic        stage2_sign;

  always_ff @(posedge clk) begin
    stage2_sum <= sum;
    stage2_exponent <= stage1_exponent;
    stage2_sign <= stage1_sign;
  end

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
  always_ff @(posedge clk) begin
    if (!normalized[14] || result_underflow) begin
      result <= 16'h0000;
    end else if (result_overflow) begin
      result <= {stage2_sign, 15'h7f7f};
    end else begin
      result <= {stage2_sign, result_exponent[7:0], result_fraction};
    end
  end

endmodule
