// Key and value page buffer
module kva_page_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // beat write
  input  logic         write_valid,
  input  logic         write_value,
  input  logic [7:0]   write_address,
  input  logic         write_token_last,
  input  logic [127:0] write_data,

  // key read slot
  input  logic         key_read,
  input  logic [5:0]   key_read_token,
  input  logic [1:0]   key_read_pair,

  // value read slot
  input  logic         value_read,
  input  logic [5:0]   value_read_token,
  input  logic [1:0]   value_read_pair,

  // codes, one cycle after the read
  output logic [31:0]  key_code_row0,
  output logic [31:0]  key_code_row1,
  output logic [31:0]  value_code_row0,
  output logic [31:0]  value_code_row1,

  output logic         key_token_written,
  output logic         value_token_written
);

  // Beats 2 and 3 of a token carry row 1, so their halves are swapped between the SRAMs.
  logic [63:0] word0;
  logic [63:0] word1;

  assign word0 = write_address[1] ? write_data[127:64] : write_data[63:0];
  assign word1 = write_address[1] ? write_data[63:0] : write_data[127:64];

  // store keys in SRAMs 0 and 1
  kva_page_pair u_key_pair (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .write_valid      (write_valid && !write_value),
    .write_address    (write_address),
    .write_token_last (write_token_last),
    .write_word0      (word0),
    .write_word1      (word1),
    .read             (key_read),
    .read_token       (key_read_token),
    .read_pair        (key_read_pair),
    .code_row0        (key_code_row0),
    .code_row1        (key_code_row1),
    .token_written    (key_token_written)
  );

  // store values in SRAMs 2 and 3
  kva_page_pair u_value_pair (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .write_valid      (write_valid && write_value),
    .write_address    (write_address),
    .write_token_last (write_token_last),
    .write_word0      (word0),
    .write_word1      (word1),
    .read             (value_read),
    .read_token       (value_read_token),
    .read_pair        (value_read_pair),
    .code_row0        (value_code_row0),
    .code_row1        (value_code_row1),
    .token_written    (value_token_written)
  );

endmodule
