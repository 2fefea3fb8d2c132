// Tile multiply lane
module kva_tile_lane (
  input  logic        clk,
  input  logic [15:0] operand_a,
  input  logic [15:0] operand_b,
  output logic        product_live,
  output logic        product_sign,
  output logic [8:0]  product_exponent,
  output logic [15:0] product_significand
);

  logic        zero;
  logic [7:0]  significand_a;
  logic [7:0]  significand_b;
  logic [15:0] significand_product;
  logic [8:0]  exponent_sum;
  logic [8:0]  exponent_carry;
  logic        carry;

  // Read exponent 0 as zero
  assign zero = (operand_a[14:7] == 8'd0) || (operand_b[14:7] == 8'd0);

  // Multiply significands
  assign significand_a = {1'b1, operand_a[6:0]};
  assign significand_b = {1'b1, operand_b[6:0]};
  assign significand_product = significand_a * significand_b;

  // Add exponents in parallel
  // Both sums are formed early so that the late product bit only drives a mux.
  assign exponent_sum = {1'b0, operand_a[14:7]} + {1'b0, operand_b[14:7]};
  assign exponent_carry = {1'b0, operand_a[14:7]} + {1'b0, operand_b[14:7]} + 9'd1;
  assign carry = significand_product[15];

  // Register the product
  // The exponent is that of the leading bit (bit 15 or 14 of the significand), so a live
  // product is the normalized significand times 2^(exponent - 269). The significand is
  // left unnormalized to keep the late carry off its path, and a zero product has sign
  // and exponent 0.
  always_ff @(posedge clk) begin
    product_live <= !zero;
    product_sign <= !zero && (operand_a[15] ^ operand_b[15]);
    if (zero) begin
      product_exponent <= '0;
    end else if (carry) begin
      product_exponent <= exponent_carry;
    end else begin
      product_exponent <= exponent_sum;
    end
    product_significand <= significand_product;
  end

endmodule
