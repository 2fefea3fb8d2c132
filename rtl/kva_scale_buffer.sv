// Value-scale buffer
module kva_scale_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // value-scale beat, words for the two tokens of a pair
  input  logic         write_valid,
  input  logic         write_slot,
  input  logic [3:0]   write_pair,
  input  logic [1:0]   write_enable,
  input  logic [127:0] write_data,

  // read slot
  input  logic         read,
  input  logic [5:0]   read_token,

  // scale and zero of each row's group, one cycle after the read
  output logic [31:0]  scale_row0,
  output logic [31:0]  scale_row1,

  output logic         word_written
);

  // hold the beat
  logic [127:0] held_data;
  logic [1:0]   held_pending;
  logic [4:0]   held_pair;
  logic         held_clk;
  logic         write_word;
  logic         word_index;

  kva_clock_gate u_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= write_data;
    held_pair <= {write_slot, write_pair};
  end

  // Words wait for a cycle in which the value lane does not read.
  assign write_word = !read && (held_pending != 2'b00);
  assign word_index = !held_pending[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_pending <= 2'b00;
      word_written <= 1'b0;
    end else begin
      if (write_valid) begin
        held_pending <= write_enable;
      end else if (write_word) begin
        held_pending[word_index] <= 1'b0;
      end
      word_written <= write_word;
    end
  end

  // check that a beat never overtakes the previous one
  always_ff @(posedge clk) begin
    if (rst_n) begin
      scale_beat_overrun: assert (!(write_valid && (held_pending != 2'b00)));
    end
  end

  // drive the SRAM
  logic [7:0]  address;
  logic [63:0] read_data;

  assign address = read ? {2'b00, read_token} : {2'b00, held_pair, word_index};

  kva_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (read || write_word),
    .write      (!read),
    .address    (address),
    .write_data (word_index ? held_data[127:64] : held_data[63:0]),
    .read_data  (read_data)
  );

  // select each row's group
  logic        fresh;
  logic [63:0] odd_delay [4];

  always_ff @(posedge clk) begin
    fresh <= read;
  end

  // Hold the token's scales for the four cycles until the odd position's slot. Stages 0 and 2
  // hold the complement, so each stage loads the previous one from its flop's inverted output.
  always_ff @(posedge clk) begin
    odd_delay[0] <= ~read_data;
    odd_delay[1] <= ~odd_delay[0];
    odd_delay[2] <= ~odd_delay[1];
    odd_delay[3] <= ~odd_delay[2];
  end

  assign scale_row0 = fresh ? read_data[31:0] : odd_delay[3][31:0];
  assign scale_row1 = fresh ? read_data[63:32] : odd_delay[3][63:32];

endmodule
