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
  logic [127:0] bank_entries [2][32];

  for (genvar slot = 0; slot < 2; slot++) begin : gen_bank_slot
    for (genvar group = 0; group < 32; group++) begin : gen_bank_group
      logic         group_enable;
      logic         group_clk;
      logic [127:0] entries;

      assign group_enable = bank_write && (bank_slot == 1'(slot)) && (bank_group == 5'(group));

      kva_clock_gate u_gate (
        .clk         (clk),
        .enable      (group_enable),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      always_ff @(posedge group_clk) begin
        entries <= bank_data;
      end

      assign bank_entries[slot][group] = entries;
    end
  end

  // register the inputs
  logic [15:0] input_key_select [2];
  logic [31:0] input_key_code [2];
  logic [31:0] input_value_code [2];
  logic [31:0] input_value_scale [2];

  // Decode the bank entry ahead of the register, one copy a row, to keep the decode and most of
  // the select fan-out off the first element stage.
  always_ff @(posedge clk) begin
    for (int row = 0; row < 2; row++) begin
      for (int entry = 0; entry < 16; entry++) begin
        input_key_select[row][entry] <= ({key_slot, key_position} == 4'(entry));
      end
    end
    input_key_code[0] <= key_code_row0;
    input_key_code[1] <= key_code_row1;
    input_value_code[0] <= value_code_row0;
    input_value_code[1] <= value_code_row1;
    input_value_scale[0] <= value_scale_row0;
    input_value_scale[1] <= value_scale_row1;
  end

  // select the slice's scales from its own page's bank
  logic [255:0] key_scales [2];

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      key_scales[row] = '0;
      for (int entry = 0; entry < 16; entry++) begin
        key_scales[row] = key_scales[row] | ({256{input_key_select[row][entry]}} &
                          {bank_entries[entry / 8][16 * row + 2 * (entry % 8) + 1],
                           bank_entries[entry / 8][16 * row + 2 * (entry % 8)]});
      end
    end
  end

  // dequantize 32 elements a cycle
  logic [127:0] key_result [2];
  logic [127:0] value_result [2];

  for (genvar row = 0; row < 2; row++) begin : gen_row
    for (genvar element = 0; element < 8; element++) begin : gen_element
      kva_dequant_element u_key (
        .clk    (clk),
        .code   (input_key_code[row][4*element +: 4]),
        .scale  (key_scales[row][32*element +: 16]),
        .zero   (key_scales[row][32*element + 16 +: 16]),
        .result (key_result[row][16*element +: 16])
      );

      kva_dequant_element u_value (
        .clk    (clk),
        .code   (input_value_code[row][4*element +: 4]),
        .scale  (input_value_scale[row][15:0]),
        .zero   (input_value_scale[row][31:16]),
        .result (value_result[row][16*element +: 16])
      );
    end
  end

  assign key_data_row0 = key_result[0];
  assign key_data_row1 = key_result[1];
  assign value_data_row0 = value_result[0];
  assign value_data_row1 = value_result[1];

endmodule
