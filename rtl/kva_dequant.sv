// Key and value dequantizer
module kva_dequant (
  input  logic         clk,
  input  logic         scan_en,

  // key-scale bank write
  input  logic         bank_write,
  input  logic         bank_slot,
  input  logic [4:0]   bank_group,
  input  logic [127:0] bank_data,

  // key lane
  input  logic         key_slot,
  input  logic [2:0]   key_position,
  input  logic [31:0]  key_code_row0,
  input  logic [31:0]  key_code_row1,

  // value lane
  input  logic [31:0]  value_code_row0,
  input  logic [31:0]  value_code_row1,
  input  logic [31:0]  value_scale_row0,
  input  logic [31:0]  value_scale_row1,

  // dequantized slices
  output logic [127:0] key_data_row0,
  output logic [127:0] key_data_row1,
  output logic [127:0] value_data_row0,
  output logic [127:0] value_data_row1
);

  // Bank entries are written through one clock gate per four-channel group, so they need no
  // enable multiplexer. Entry 64 x row + 8 x position + n holds {zero, scale} of that channel.
  // The entries hold the complement of the write bus, so that the select reads the true value
  // from each flop's inverted output instead of through an inverter per bit.
  logic [127:0] bank_entries_inverted [2][32];

  for (genvar slot = 0; slot < 2; slot++) begin : gen_bank_slot
    for (genvar group = 0; group < 32; group++) begin : gen_bank_group
      logic         group_enable;
      logic         group_clk;
      logic [127:0] entries_inverted;

      assign group_enable = bank_write && (bank_slot == 1'(slot)) && (bank_group == 5'(group));

      kva_clock_gate u_gate (
        .clk         (clk),
        .enable      (group_enable),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      always_ff @(posedge group_clk) begin
        entries_inverted <= ~bank_data;
      end

      assign bank_entries_inverted[slot][group] = entries_inverted;
    end
  end

  // Decode the bank entry a cycle ahead of the codes, one copy per row and half row, so that
  // each select bit drives 128 bank bits instead of 512.
  logic [15:0] select_copy [2][2];

  always_ff @(posedge clk) begin
    for (int row = 0; row < 2; row++) begin
      for (int half = 0; half < 2; half++) begin
        for (int entry = 0; entry < 16; entry++) begin
          select_copy[row][half][entry] <= ({key_slot, key_position} == 4'(entry));
        end
      end
    end
  end

  // select the slice's scales from its own page's bank
  logic [255:0] key_scales_selected [2];

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      key_scales_selected[row] = '0;
      for (int entry = 0; entry < 16; entry++) begin
        for (int half = 0; half < 2; half++) begin
          key_scales_selected[row][128*half +: 128] = key_scales_selected[row][128*half +: 128] |
            ({128{select_copy[row][half][entry]}} & ~bank_entries_inverted[entry / 8][16 * row + 2 * (entry % 8) + half]);
        end
      end
    end
  end

  // register the inputs
  logic [255:0] input_key_scales [2];
  logic [31:0]  input_key_code [2];
  logic [31:0]  input_value_code [2];
  logic [31:0]  input_value_scale [2];

  always_ff @(posedge clk) begin
    input_key_scales[0] <= key_scales_selected[0];
    input_key_scales[1] <= key_scales_selected[1];
    input_key_code[0] <= key_code_row0;
    input_key_code[1] <= key_code_row1;
    input_value_code[0] <= value_code_row0;
    input_value_code[1] <= value_code_row1;
    input_value_scale[0] <= value_scale_row0;
    input_value_scale[1] <= value_scale_row1;
  end

  // Take the scale exponent minus the zero exponent, clamped to -20..16. Beyond those bounds every
  // product offset of 0..4 gives the same order and a distance of at least 16.
  function automatic logic [5:0] exponent_gap(input logic [7:0] scale_exponent, input logic [7:0] zero_exponent);
    logic [8:0] difference;

    difference = {1'b0, scale_exponent} - {1'b0, zero_exponent};
    if (!difference[8] && (difference > 9'd16)) begin
      exponent_gap = 6'd16;
    end else if (difference[8] && (difference < 9'h1ec)) begin
      exponent_gap = 6'h2c;
    end else begin
      exponent_gap = difference[5:0];
    end
  endfunction

  // Relate a product exponent of scale exponent + offset to the zero exponent: above, equal and
  // the distance clamped at 15.
  function automatic logic [5:0] relate(input logic [5:0] gap, input logic [2:0] offset);
    logic [5:0] difference;
    logic [5:0] distance;

    difference = gap + {3'd0, offset};
    distance = difference[5] ? -difference : difference;
    relate = {!difference[5] && (difference != 6'd0), difference == 6'd0, (distance > 6'd15) ? 4'd15 : distance[3:0]};
  endfunction

  // Shift the code's leading one to bit 3, giving {shift, bits 2..0}. Code 0 gives a product
  // that the element ignores.
  function automatic logic [4:0] normalize_code(input logic [3:0] code);
    if (code[3]) begin
      normalize_code = {2'd0, code[2:0]};
    end else if (code[2]) begin
      normalize_code = {2'd1, code[1:0], 1'b0};
    end else if (code[1]) begin
      normalize_code = {2'd2, code[0], 2'b00};
    end else begin
      normalize_code = {2'd3, 3'b000};
    end
  endfunction

  // Relate the exponents once per value row, whose eight elements share one scale and zero, for
  // each product offset 0..4.
  logic [5:0] value_relation [2][5];

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int offset = 0; offset < 5; offset++) begin
        value_relation[row][offset] = relate(exponent_gap(input_value_scale[row][14:7], input_value_scale[row][30:23]),
                                             3'(offset));
      end
    end
  end

  // dequantize 32 elements a cycle
  logic [127:0] key_result [2];
  logic [127:0] value_result [2];

  for (genvar row = 0; row < 2; row++) begin : gen_row
    for (genvar element = 0; element < 8; element++) begin : gen_element
      logic [3:0]  key_code;
      logic [15:0] key_scale;
      logic [15:0] key_zero;
      logic [1:0]  key_code_shift;
      logic [2:0]  key_code_bits;
      logic [11:0] key_product;
      logic [5:0]  key_gap;
      logic [3:0]  value_code;
      logic [1:0]  value_code_shift;
      logic [2:0]  value_code_bits;
      logic [11:0] value_product;

      // multiply and relate each key element on its own
      assign key_code = input_key_code[row][4*element +: 4];
      assign key_scale = input_key_scales[row][32*element +: 16];
      assign key_zero = input_key_scales[row][32*element + 16 +: 16];
      assign {key_code_shift, key_code_bits} = normalize_code(key_code);
      assign key_product = {1'b1, key_code_bits} * {1'b1, key_scale[6:0]};
      assign key_gap = exponent_gap(key_scale[14:7], key_zero[14:7]);

      kva_dequant_element u_key (
        .clk            (clk),
        .product_zero   ((key_code == 4'd0) || (key_scale[14:7] == 8'd0)),
        .product_raw    (key_product),
        .code_shift     (key_code_shift),
        .relation_short (relate(key_gap, 3'(3 - key_code_shift))),
        .relation_long  (relate(key_gap, 3'(4 - key_code_shift))),
        .scale_sign     (key_scale[15]),
        .scale_exponent (key_scale[14:7]),
        .zero           (key_zero),
        .result         (key_result[row][16*element +: 16])
      );

      // multiply each value element, picking its relations from its row's
      assign value_code = input_value_code[row][4*element +: 4];
      assign {value_code_shift, value_code_bits} = normalize_code(value_code);
      assign value_product = {1'b1, value_code_bits} * {1'b1, input_value_scale[row][6:0]};

      kva_dequant_element u_value (
        .clk            (clk),
        .product_zero   ((value_code == 4'd0) || (input_value_scale[row][14:7] == 8'd0)),
        .product_raw    (value_product),
        .code_shift     (value_code_shift),
        .relation_short (value_relation[row][3 - value_code_shift]),
        .relation_long  (value_relation[row][4 - value_code_shift]),
        .scale_sign     (input_value_scale[row][15]),
        .scale_exponent (input_value_scale[row][14:7]),
        .zero           (input_value_scale[row][31:16]),
        .result         (value_result[row][16*element +: 16])
      );
    end
  end

  assign key_data_row0 = key_result[0];
  assign key_data_row1 = key_result[1];
  assign value_data_row0 = value_result[0];
  assign value_data_row1 = value_result[1];

endmodule
