// Page buffer SRAM pair
module kva_page_pair (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // beat write, halves already placed per SRAM
  input  logic         write_valid,
  input  logic [7:0]   write_address,
  input  logic         write_token_last,
  input  logic [63:0]  write_word0,
  input  logic [63:0]  write_word1,

  // read slot
  input  logic         read,
  input  logic [5:0]   read_token,
  input  logic [1:0]   read_pair,

  // codes of the lane's position, one cycle after the read
  output logic [31:0]  code_row0,
  output logic [31:0]  code_row1,

  output logic         token_written
);

  localparam int DEPTH = 4;

  // Buffer entries hold the complement of the beat, so that the SRAM multiplexer reads the true
  // value from each flop's inverted output without an inverter per bit.
  logic [63:0] entry_word0_inverted [DEPTH];
  logic [63:0] entry_word1_inverted [DEPTH];
  logic [7:0]  entry_address [DEPTH];
  logic        entry_last [DEPTH];
  logic [1:0]  push_index;
  logic [1:0]  pop_index;
  logic [2:0]  count;
  logic        push;
  logic        pop;
  logic        bypass;
  logic        write_now;

  // Reads own the pair in their cycle. A waiting entry goes first, otherwise the new beat
  // goes straight to the SRAMs.
  assign pop = !read && (count != 3'd0);
  assign bypass = !read && (count == 3'd0) && write_valid;
  assign push = write_valid && !bypass;
  assign write_now = pop || bypass;

  for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [63:0] word0_inverted;
    logic [63:0] word1_inverted;
    logic [7:0]  address;
    logic        last;

    assign entry_enable = push && (push_index == 2'(index));

    kva_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word0_inverted <= ~write_word0;
      word1_inverted <= ~write_word1;
      address <= write_address;
      last <= write_token_last;
    end

    assign entry_word0_inverted[index] = word0_inverted;
    assign entry_word1_inverted[index] = word1_inverted;
    assign entry_address[index] = address;
    assign entry_last[index] = last;
  end

  // move the buffer pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_index <= 2'd0;
      pop_index <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        push_index <= push_index + 2'd1;
      end
      if (pop) begin
        pop_index <= pop_index + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  // check buffer depth
  always_ff @(posedge clk) begin
    if (rst_n) begin
      write_buffer_depth: assert (!(push && !pop && (count == 3'(DEPTH))));
    end
  end

  // drive the SRAMs
  logic [7:0]  write_target;
  logic [63:0] write_data0;
  logic [63:0] write_data1;
  logic [7:0]  read_address0;
  logic [7:0]  read_address1;
  logic [63:0] read_data0;
  logic [63:0] read_data1;

  assign write_target = bypass ? write_address : entry_address[pop_index];
  assign write_data0 = bypass ? write_word0 : ~entry_word0_inverted[pop_index];
  assign write_data1 = bypass ? write_word1 : ~entry_word1_inverted[pop_index];

  // Row 0 of pair j lives in SRAM j % 2 and row 1 in the other one, so both rows read in one cycle.
  assign read_address0 = {read_token, read_pair[0], read_pair[1]};
  assign read_address1 = {read_token, !read_pair[0], read_pair[1]};

  kva_sram_256x64 u_sram0 (
    .clk        (clk),
    .enable     (read || write_now),
    .write      (!read),
    .address    (read ? read_address0 : write_target),
    .write_data (write_data0),
    .read_data  (read_data0)
  );

  kva_sram_256x64 u_sram1 (
    .clk        (clk),
    .enable     (read || write_now),
    .write      (!read),
    .address    (read ? read_address1 : write_target),
    .write_data (write_data1),
    .read_data  (read_data1)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_written <= 1'b0;
    end else begin
      token_written <= write_now && (bypass ? write_token_last : entry_last[pop_index]);
    end
  end

  // select the lane's words
  logic        fresh;
  logic        row_swap;
  logic [63:0] row_word0;
  logic [63:0] row_word1;
  logic [63:0] odd_delay [4];

  always_ff @(posedge clk) begin
    fresh <= read;
    row_swap <= read_pair[0];
  end

  assign row_word0 = row_swap ? read_data1 : read_data0;
  assign row_word1 = row_swap ? read_data0 : read_data1;

  // Hold the odd position's half for the four cycles until its slot. Stages 0 and 2 hold the
  // complement, so each stage loads the previous one from its flop's inverted output.
  always_ff @(posedge clk) begin
    odd_delay[0] <= ~{row_word1[63:32], row_word0[63:32]};
    odd_delay[1] <= ~odd_delay[0];
    odd_delay[2] <= ~odd_delay[1];
    odd_delay[3] <= ~odd_delay[2];
  end

  assign code_row0 = fresh ? row_word0[31:0] : odd_delay[3][31:0];
  assign code_row1 = fresh ? row_word1[31:0] : odd_delay[3][63:32];

endmodule
