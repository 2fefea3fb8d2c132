// Ingress parser
module kva_ingress (
  input  logic         clk,
  input  logic         rst_n,

  // port
  input  logic         ingress_valid,
  input  logic         ingress_first,
  input  logic [127:0] ingress_data,
  output logic         ingress_ready,

  // configuration and flow control
  input  logic         cfg_enable,
  input  logic [15:0]  cfg_token_limit,
  input  logic         header_allowed,
  input  logic         message_room,

  // slots released by the sequencer
  input  logic         key_release,
  input  logic [5:0]   key_release_token,
  input  logic         value_release,
  input  logic [5:0]   value_release_token,

  // accepted beat, one cycle after the transfer
  output logic [127:0] beat_data,

  output logic         query_valid,
  output logic         query_row,
  output logic [2:0]   query_position,
  output logic [1:0]   query_head,

  output logic         bank_write,
  output logic         bank_slot,
  output logic [4:0]   bank_group,

  output logic         page_write,
  output logic         page_value,
  output logic [7:0]   page_address,
  output logic         page_token_last,

  output logic         scale_write,
  output logic         scale_slot,
  output logic [3:0]   scale_pair,
  output logic [1:0]   scale_enable,

  output logic         header_valid,
  output logic [15:0]  header_count,
  output logic         header_slot,

  output logic         message_push,
  output logic         message_zero,

  output logic         event_bad_header,
  output logic         event_framing,
  output logic         event_dropped
);

  // register the configuration
  logic        enable;
  logic [15:0] token_limit;

  always_ff @(posedge clk) begin
    enable <= cfg_enable;
    token_limit <= cfg_token_limit;
  end

  // parser state, which describes the next beat
  typedef enum logic [1:0] {
    EXPECT_HEADER,
    EXPECT_QUERY,
    EXPECT_PAGE
  } mode_t;

  mode_t       mode;
  logic [5:0]  query_index;
  logic        scale_phase;
  logic [4:0]  group_index;
  logic [4:0]  token_index;
  logic [3:0]  beat_index;
  logic        slot;
  logic        malformed;
  logic [11:0] pages_left;
  logic [15:0] tokens_left;
  logic [1:0]  real_history;
  logic        token_real;

  assign token_real = (tokens_left != 16'd0);

  // work out the successor of the next beat
  mode_t       successor_mode;
  logic [5:0]  successor_query_index;
  logic        successor_scale_phase;
  logic [4:0]  successor_group_index;
  logic [4:0]  successor_token_index;
  logic [3:0]  successor_beat_index;
  logic        successor_slot;
  logic [11:0] successor_pages_left;
  logic        token_done;
  logic        page_done;

  assign token_done = (beat_index == 4'd8) || ((beat_index == 4'd7) && !token_index[0]);
  assign page_done = token_done && (token_index == 5'd31);

  always_comb begin
    successor_mode = mode;
    successor_query_index = query_index + 6'd1;
    successor_scale_phase = scale_phase;
    successor_group_index = group_index;
    successor_token_index = token_index;
    successor_beat_index = beat_index;
    successor_slot = slot;
    successor_pages_left = pages_left;
    case (mode)
      EXPECT_HEADER: begin
        successor_mode = EXPECT_QUERY;
        successor_query_index = 6'd0;
      end
      EXPECT_QUERY: begin
        if (query_index == 6'd63) begin
          successor_mode = malformed ? EXPECT_HEADER : EXPECT_PAGE;
          successor_scale_phase = 1'b1;
          successor_group_index = 5'd0;
        end
      end
      default: begin
        if (scale_phase) begin
          successor_group_index = group_index + 5'd1;
          if (group_index == 5'd31) begin
            successor_scale_phase = 1'b0;
            successor_token_index = 5'd0;
            successor_beat_index = 4'd0;
          end
        end else if (page_done) begin
          successor_slot = !slot;
          successor_scale_phase = 1'b1;
          successor_group_index = 5'd0;
          successor_pages_left = pages_left - 12'd1;
          if (pages_left == 12'd0) begin
            successor_mode = EXPECT_HEADER;
          end
        end else if (token_done) begin
          successor_token_index = token_index + 5'd1;
          successor_beat_index = 4'd0;
        end else begin
          successor_beat_index = beat_index + 4'd1;
        end
      end
    endcase
  end

  // slot occupancy
  logic [31:0] key_busy [2];
  logic [31:0] value_busy [2];
  logic        key_busy_any [2];

  assign key_busy_any[0] = |key_busy[0];
  assign key_busy_any[1] = |key_busy[1];

  // Ready is registered, so it is worked out for both the beat that waits and its successor.
  logic hold_ready;
  logic advance_ready;
  logic successor_value_first;
  logic transfer;

  always_comb begin
    case (mode)
      EXPECT_HEADER: hold_ready = enable && header_allowed && message_room;
      EXPECT_QUERY: hold_ready = 1'b1;
      default: begin
        if (scale_phase) begin
          hold_ready = !key_busy_any[slot];
        end else if ((beat_index == 4'd4) && token_real) begin
          hold_ready = !value_busy[slot][token_index];
        end else begin
          hold_ready = 1'b1;
        end
      end
    endcase
  end

  assign successor_value_first = !scale_phase && (beat_index == 4'd3) && token_real;

  always_comb begin
    case (successor_mode)
      EXPECT_HEADER: advance_ready = enable && header_allowed && message_room;
      EXPECT_QUERY: advance_ready = 1'b1;
      default: begin
        if (successor_scale_phase) begin
          advance_ready = !key_busy_any[successor_slot];
        end else if (successor_value_first) begin
          advance_ready = !value_busy[slot][token_index];
        end else begin
          advance_ready = 1'b1;
        end
      end
    endcase
  end

  assign transfer = ingress_valid && ingress_ready;

  // advance the parser
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_ready <= 1'b0;
      mode <= EXPECT_HEADER;
      query_index <= 6'd0;
      scale_phase <= 1'b0;
      group_index <= 5'd0;
      token_index <= 5'd0;
      beat_index <= 4'd0;
      slot <= 1'b0;
      pages_left <= 12'd0;
    end else begin
      if (transfer && (mode == EXPECT_HEADER)) begin
        ingress_ready <= ingress_first || hold_ready;
      end else if (transfer) begin
        ingress_ready <= advance_ready;
      end else begin
        ingress_ready <= hold_ready;
      end
      if (transfer && ((mode != EXPECT_HEADER) || ingress_first)) begin
        mode <= successor_mode;
        query_index <= successor_query_index;
        scale_phase <= successor_scale_phase;
        group_index <= successor_group_index;
        token_index <= successor_token_index;
        beat_index <= successor_beat_index;
        slot <= successor_slot;
        pages_left <= successor_pages_left;
      end
      if (header_valid) begin
        pages_left <= 12'((17'(header_count) + 17'd31) >> 5) - 12'd1;
      end
    end
  end

  // register the accepted beat
  logic       beat_header;
  logic       beat_dropped;
  logic       beat_query;
  logic       beat_scale;
  logic       beat_key;
  logic       beat_value;
  logic       beat_value_scale;
  logic       beat_first;
  logic       beat_real;
  logic [5:0] beat_query_index;
  logic [4:0] beat_group_index;
  logic [4:0] beat_token_index;
  logic [3:0] beat_index_taken;
  logic       beat_slot;

  // The count field has a register of its own, which keeps the header check off the wide fan-out
  // of the beat.
  logic [15:0] beat_count;

  always_ff @(posedge clk) begin
    beat_data <= ingress_data;
    beat_count <= ingress_data[15:0];
    beat_query_index <= query_index;
    beat_group_index <= group_index;
    beat_token_index <= token_index;
    beat_index_taken <= beat_index;
    beat_slot <= slot;
    beat_real <= token_real;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_header <= 1'b0;
      beat_dropped <= 1'b0;
      beat_query <= 1'b0;
      beat_scale <= 1'b0;
      beat_key <= 1'b0;
      beat_value <= 1'b0;
      beat_value_scale <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      beat_header <= transfer && (mode == EXPECT_HEADER) && ingress_first;
      beat_dropped <= transfer && (mode == EXPECT_HEADER) && !ingress_first;
      beat_query <= transfer && (mode == EXPECT_QUERY);
      beat_scale <= transfer && (mode == EXPECT_PAGE) && scale_phase;
      beat_key <= transfer && (mode == EXPECT_PAGE) && !scale_phase && (beat_index < 4'd4);
      beat_value <= transfer && (mode == EXPECT_PAGE) && !scale_phase && (beat_index >= 4'd4) && (beat_index < 4'd8);
      beat_value_scale <= transfer && (mode == EXPECT_PAGE) && !scale_phase && (beat_index == 4'd8);
      beat_first <= transfer && (mode != EXPECT_HEADER) && ingress_first;
    end
  end

  // Judge the header in the beat register and announce it one cycle later, which keeps the count
  // comparison off the wide fan-out of the header event.
  logic header_malformed;

  assign header_malformed = (beat_count == 16'd0) || (beat_count > token_limit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      message_push <= 1'b0;
      event_bad_header <= 1'b0;
    end else begin
      header_valid <= beat_header && !header_malformed;
      message_push <= beat_header;
      event_bad_header <= beat_header && header_malformed;
    end
  end

  always_ff @(posedge clk) begin
    header_count <= beat_count;
    header_slot <= beat_slot;
    message_zero <= header_malformed;
  end

  // Keep the count of real tokens left, so padding beats are taken but never stored.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      malformed <= 1'b0;
      tokens_left <= 16'd0;
      real_history <= 2'b00;
    end else begin
      if (beat_header) begin
        malformed <= header_malformed;
        tokens_left <= beat_count;
      end else if (transfer && (mode == EXPECT_PAGE) && !scale_phase && (beat_index == 4'd7) && token_real) begin
        tokens_left <= tokens_left - 16'd1;
      end
      if (transfer && (mode == EXPECT_PAGE) && !scale_phase && (beat_index == 4'd7)) begin
        real_history <= {real_history[0], token_real};
      end
    end
  end

  // mark slots busy until the sequencer has read them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_busy[0] <= 32'd0;
      key_busy[1] <= 32'd0;
      value_busy[0] <= 32'd0;
      value_busy[1] <= 32'd0;
    end else begin
      for (int index = 0; index < 64; index++) begin
        if (key_release && (key_release_token == 6'(index))) begin
          key_busy[index / 32][index % 32] <= 1'b0;
        end else if (beat_key && beat_real && (beat_index_taken == 4'd0) && ({beat_slot, beat_token_index} == 6'(index))) begin
          key_busy[index / 32][index % 32] <= 1'b1;
        end
        if (value_release && (value_release_token == 6'(index))) begin
          value_busy[index / 32][index % 32] <= 1'b0;
        end else if (beat_value && beat_real && (beat_index_taken == 4'd4) && ({beat_slot, beat_token_index} == 6'(index))) begin
          value_busy[index / 32][index % 32] <= 1'b1;
        end
      end
    end
  end

  // route the beat
  assign query_valid = beat_query && !malformed;
  assign query_row = beat_query_index[3];
  assign query_position = beat_query_index[2:0];
  assign query_head = beat_query_index[5:4];

  assign bank_write = beat_scale;
  assign bank_slot = beat_slot;
  assign bank_group = beat_group_index;

  assign page_write = (beat_key || beat_value) && beat_real;
  assign page_value = beat_value;
  assign page_address = {beat_slot, beat_token_index, beat_index_taken[1:0]};
  assign page_token_last = (beat_index_taken[1:0] == 2'd3);

  assign scale_write = beat_value_scale && (real_history != 2'b00);
  assign scale_slot = beat_slot;
  assign scale_pair = beat_token_index[4:1];
  assign scale_enable = {real_history[0], real_history[1]};

  // report events
  assign event_framing = beat_first;
  assign event_dropped = beat_dropped;

endmodule
