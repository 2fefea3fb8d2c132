// Wave and drain sequencer
module kva_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // headers from the ingress
  input  logic         header_valid,
  input  logic [15:0]  header_count,
  input  logic         header_slot,
  output logic         header_allowed,

  // buffer writes, requested by the ingress and completed by the buffers
  input  logic         key_token_request,
  input  logic         value_token_request,
  input  logic [1:0]   scale_word_request,
  input  logic         key_token_written,
  input  logic         value_token_written,
  input  logic         scale_word_written,
  input  logic         bank_write,
  input  logic         bank_slot,

  // slot release to the ingress
  output logic         key_release,
  output logic [5:0]   key_release_token,
  output logic         value_release,
  output logic [5:0]   value_release_token,

  // read slots
  output logic         key_read,
  output logic [5:0]   key_read_token,
  output logic [1:0]   key_read_pair,
  output logic         value_read,
  output logic [5:0]   value_read_token,
  output logic [1:0]   value_read_pair,
  output logic         lane_key_slot,
  output logic [2:0]   lane_key_position,

  // softmax
  output logic         seq_begin,
  output logic [15:0]  seq_count,
  input  logic         prob_valid,
  input  logic [63:0]  prob_data,
  input  logic [19:0]  prob_shift,

  // output buffer
  input  logic         head_room,
  output logic         head_issue,
  input  logic         message_push,
  input  logic         message_done,
  output logic         status_busy,

  // spine head
  output logic [7:0]   head_key_select,
  output logic [7:0]   head_value_select,
  output logic [63:0]  head_prob,
  output logic [19:0]  head_shift,
  output logic [7:0]   head_start,
  output logic [7:0]   head_start_qk,
  output logic [7:0]   head_start_pv,
  output logic [7:0]   head_drain_select,
  output logic [1:0]   head_drain_head
);

  // A header may enter this many cycles after the last key wave is chosen, once that wave's last
  // query-key half has read its query at every position.
  localparam int QUERY_HOLD = 40;

  // The drain starts this many cycles after the last value wave is chosen, once that wave's
  // probability-value halves have updated every position.
  localparam int DRAIN_DELAY = 19;

  // The last drain word has left both chains this many cycles into the period after the last head.
  localparam int DRAIN_TAIL = 44;

  // count the frame phase
  logic [2:0] phase;
  logic       frame_end;

  assign frame_end = (phase == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // key side
  logic        key_active;
  logic [15:0] key_count;
  logic        key_slot;
  logic [15:0] key_issued;
  logic [15:0] keys_written;
  logic [2:0]  keys_owed;

  // value side, one sequence behind the key side while value_lag is set
  logic        value_active;
  logic        value_lag;
  logic        value_done;
  logic [15:0] value_count;
  logic        value_slot;
  logic [15:0] value_issued;
  logic [15:0] values_written;
  logic [15:0] scales_written;
  logic [2:0]  values_owed;
  logic [2:0]  scales_owed;

  // probability queue
  logic [83:0] prob_entry [2];
  logic [1:0]  prob_fill;
  logic        prob_pop;

  // drain
  logic        drain_running;
  logic [5:0]  drain_wait;
  logic [5:0]  drain_cycle;
  logic [2:0]  drain_heads;
  logic        drain_current_valid;
  logic [1:0]  drain_current_head;
  logic        drain_previous_valid;
  logic [1:0]  drain_previous_head;
  logic        drain_finish;

  // choose the next wave
  logic key_go;
  logic value_go;
  logic value_data_ready;

  // While the value side lags, its sequence's waves wait for the writes that were still to come at
  // the next header.
  logic previous_written;

  assign previous_written = (values_owed == 3'd0) && (scales_owed == 3'd0);
  assign value_data_ready = value_lag ? previous_written
                                      : ((value_issued < values_written) && (value_issued < scales_written));
  assign key_go = frame_end && key_active && !value_lag && (key_issued < keys_written);
  assign value_go = frame_end && value_active && !value_done && (prob_fill != 2'd0) && value_data_ready;
  assign prob_pop = value_go;

  // Keep the waves of the last six frames, entry k holding the wave chosen k frames ago.
  logic       wave_key_valid [6];
  logic [5:0] wave_key_token [6];
  logic       wave_value_valid [6];
  logic [5:0] wave_value_token [6];
  logic [83:0] wave_prob [6];
  logic        prob_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < 6; index++) begin
        wave_key_valid[index] <= 1'b0;
        wave_value_valid[index] <= 1'b0;
      end
    end else if (frame_end) begin
      wave_key_valid[0] <= key_go;
      wave_value_valid[0] <= value_go;
      for (int index = 1; index < 6; index++) begin
        wave_key_valid[index] <= wave_key_valid[index - 1];
        wave_value_valid[index] <= wave_value_valid[index - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      wave_key_token[0] <= {key_slot ^ key_issued[5], key_issued[4:0]};
      wave_value_token[0] <= {value_slot ^ value_issued[5], value_issued[4:0]};
      for (int index = 1; index < 6; index++) begin
        wave_key_token[index] <= wave_key_token[index - 1];
        wave_value_token[index] <= wave_value_token[index - 1];
      end
    end
  end

  kva_clock_gate u_prob_gate (
    .clk         (clk),
    .enable      (frame_end),
    .test_enable (scan_en),
    .gated_clk   (prob_clk)
  );

  // Even entries hold the complement, so each entry loads the one before it from its flop's
  // inverted output without an inverter per bit.
  always_ff @(posedge prob_clk) begin
    wave_prob[0] <= ~prob_entry[0];
    for (int index = 1; index < 6; index++) begin
      wave_prob[index] <= ~wave_prob[index - 1];
    end
  end

  // release slots as their last read leaves the history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_release <= 1'b0;
      value_release <= 1'b0;
    end else begin
      key_release <= frame_end && wave_key_valid[3];
      value_release <= frame_end && wave_value_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    key_release_token <= wave_key_token[3];
    value_release_token <= wave_value_token[3];
  end

  // Slots by phase: keys read pair p at phase p and send its odd half at p + 4, values read
  // pair p at p + 4 and send its odd half at p of the next frame.
  logic [1:0] pair;
  logic [2:0] entry;
  logic       key_lane_valid;
  logic [2:0] key_lane_position;
  logic       value_lane_valid;
  logic [2:0] value_lane_position;

  assign pair = phase[1:0];
  assign entry = {1'b0, phase[1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_read <= 1'b0;
      value_read <= 1'b0;
      key_lane_valid <= 1'b0;
      value_lane_valid <= 1'b0;
    end else begin
      key_read <= !phase[2] && wave_key_valid[entry];
      value_read <= phase[2] && wave_value_valid[entry];
      key_lane_valid <= wave_key_valid[entry];
      value_lane_valid <= phase[2] ? wave_value_valid[entry] : wave_value_valid[entry + 3'd1];
    end
  end

  always_ff @(posedge clk) begin
    key_read_token <= wave_key_token[entry];
    key_read_pair <= pair;
    value_read_token <= wave_value_token[entry];
    value_read_pair <= pair;
    key_lane_position <= {pair, phase[2]};
    value_lane_position <= {pair, !phase[2]};
  end

  // The dequantizer decodes the key lane a cycle ahead of the codes, so the lane leaves with the read.
  assign lane_key_slot = key_read_token[5];
  assign lane_key_position = key_lane_position;

  // Check that no key-scale bank is refilled under a key wave of its slot
  // A wave reads its slot's bank from its choice until the cycle after its last lane, which is
  // position 7 in the wave's fourth frame. A bank write takes effect at the end of its cycle, so
  // it must not come while the wave is in entries 0 to 3 or on the lane.
  logic [1:0] key_slot_reading;

  always_comb begin
    key_slot_reading = 2'b00;
    for (int index = 0; index < 4; index++) begin
      if (wave_key_valid[index]) begin
        key_slot_reading[wave_key_token[index][5]] = 1'b1;
      end
    end
    if (key_lane_valid) begin
      key_slot_reading[lane_key_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      key_scale_refill: assert (!(bank_write && key_slot_reading[bank_slot]));
    end
  end

  // Start strobes: even positions at phase 4 and odd positions at phase 0, position p taking
  // the wave chosen p / 2 frames before the one of position 0 or 1.
  logic       start_valid;
  logic       start_odd;
  logic [3:0] start_qk;
  logic [3:0] start_pv;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= (phase == 3'd0) || (phase == 3'd4);
    end
  end

  always_ff @(posedge clk) begin
    start_odd <= !phase[2];
    for (int index = 0; index < 4; index++) begin
      start_qk[index] <= phase[2] ? wave_key_valid[index] : wave_key_valid[index + 1];
      start_pv[index] <= phase[2] ? wave_value_valid[index] : wave_value_valid[index + 1];
    end
  end

  // Delay the slot controls to the spine head, together with the dequantizer latency.
  localparam int HEAD_DELAY = 4;

  logic       delay_key_valid [HEAD_DELAY];
  logic [2:0] delay_key_position [HEAD_DELAY];
  logic       delay_value_valid [HEAD_DELAY];
  logic [2:0] delay_value_position [HEAD_DELAY];
  logic       delay_start_valid [HEAD_DELAY];
  logic       delay_start_odd [HEAD_DELAY];
  logic [3:0] delay_start_qk [HEAD_DELAY];
  logic [3:0] delay_start_pv [HEAD_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < HEAD_DELAY; stage++) begin
        delay_key_valid[stage] <= 1'b0;
        delay_value_valid[stage] <= 1'b0;
        delay_start_valid[stage] <= 1'b0;
      end
    end else begin
      delay_key_valid[0] <= key_lane_valid;
      delay_value_valid[0] <= value_lane_valid;
      delay_start_valid[0] <= start_valid;
      for (int stage = 1; stage < HEAD_DELAY; stage++) begin
        delay_key_valid[stage] <= delay_key_valid[stage - 1];
        delay_value_valid[stage] <= delay_value_valid[stage - 1];
        delay_start_valid[stage] <= delay_start_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_key_position[0] <= key_lane_position;
    delay_value_position[0] <= value_lane_position;
    delay_start_odd[0] <= start_odd;
    delay_start_qk[0] <= start_qk;
    delay_start_pv[0] <= start_pv;
    for (int stage = 1; stage < HEAD_DELAY; stage++) begin
      delay_key_position[stage] <= delay_key_position[stage - 1];
      delay_value_position[stage] <= delay_value_position[stage - 1];
      delay_start_odd[stage] <= delay_start_odd[stage - 1];
      delay_start_qk[stage] <= delay_start_qk[stage - 1];
      delay_start_pv[stage] <= delay_start_pv[stage - 1];
    end
  end

  // decode selects and strobes at the head
  logic [3:0] last_qk;
  logic [3:0] last_pv;
  logic       last_odd;

  assign last_qk = delay_start_qk[HEAD_DELAY - 1];
  assign last_pv = delay_start_pv[HEAD_DELAY - 1];
  assign last_odd = delay_start_odd[HEAD_DELAY - 1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_key_select <= 8'd0;
      head_value_select <= 8'd0;
      head_start <= 8'd0;
      head_start_qk <= 8'd0;
      head_start_pv <= 8'd0;
    end else begin
      for (int position = 0; position < 8; position++) begin
        head_key_select[position] <= delay_key_valid[HEAD_DELAY - 1] && (delay_key_position[HEAD_DELAY - 1] == 3'(position));
        head_value_select[position] <= delay_value_valid[HEAD_DELAY - 1] && (delay_value_position[HEAD_DELAY - 1] == 3'(position));
        if (delay_start_valid[HEAD_DELAY - 1] && (last_odd == position[0])) begin
          head_start[position] <= last_qk[position / 2] || last_pv[position / 2];
          head_start_qk[position] <= last_qk[position / 2];
          head_start_pv[position] <= last_pv[position / 2];
        end else begin
          head_start[position] <= 1'b0;
          head_start_qk[position] <= 1'b0;
          head_start_pv[position] <= 1'b0;
        end
      end
    end
  end

  // Pick the probabilities of the wave whose value slice reaches the head in the next cycle.
  logic [2:0] prob_index;

  always_comb begin
    case (phase)
      3'd0: prob_index = 3'd5;
      3'd1: prob_index = 3'd1;
      3'd2: prob_index = 3'd2;
      3'd3: prob_index = 3'd3;
      3'd4: prob_index = 3'd4;
      3'd5: prob_index = 3'd1;
      3'd6: prob_index = 3'd2;
      default: prob_index = 3'd3;
    endcase
  end

  // Hold the head's probabilities inverted, so that the port is driven from the flops' inverted
  // outputs.
  logic [83:0] head_prob_inverted;

  always_ff @(posedge clk) begin
    head_prob_inverted <= prob_index[0] ? ~wave_prob[prob_index] : wave_prob[prob_index];
  end

  assign {head_shift, head_prob} = ~head_prob_inverted;

  // queue the probabilities
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prob_fill <= 2'd0;
    end else begin
      prob_fill <= prob_fill + {1'b0, prob_valid} - {1'b0, prob_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (prob_pop) begin
      prob_entry[0] <= prob_entry[1];
    end
    if (prob_valid && (prob_fill - {1'b0, prob_pop} == 2'd0)) begin
      prob_entry[0] <= {prob_shift, prob_data};
    end
    if (prob_valid && (prob_fill - {1'b0, prob_pop} == 2'd1)) begin
      prob_entry[1] <= {prob_shift, prob_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      probability_queue_depth: assert (!(prob_valid && !prob_pop && (prob_fill == 2'd2)));
    end
  end

  // Count the writes that the ingress has requested and the buffers have not yet completed. The
  // request of a beat comes two cycles before the header that follows it, and a write completes
  // some cycles after its request, so the writes still to come at a header belong to the sequence
  // before it.
  logic [2:0] keys_pending;
  logic [2:0] values_pending;
  logic [2:0] scales_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keys_pending <= 3'd0;
      values_pending <= 3'd0;
      scales_pending <= 3'd0;
    end else begin
      keys_pending <= keys_pending + {2'd0, key_token_request} - {2'd0, key_token_written};
      values_pending <= values_pending + {2'd0, value_token_request} - {2'd0, value_token_written};
      scales_pending <= scales_pending + {2'd0, scale_word_request[0]} + {2'd0, scale_word_request[1]}
                        - {2'd0, scale_word_written};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      write_count_underflow: assert (!((key_token_written && (keys_pending == 3'd0))
                                       || (value_token_written && (values_pending == 3'd0))
                                       || (scale_word_written && (scales_pending == 3'd0))));
    end
  end

  // At a header, the writes still to come are owed to the sequence before it. The sequence's own
  // count takes only the writes that follow them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keys_owed <= 3'd0;
      values_owed <= 3'd0;
      scales_owed <= 3'd0;
    end else if (header_valid) begin
      keys_owed <= keys_pending - {2'd0, key_token_written};
      values_owed <= values_pending - {2'd0, value_token_written};
      scales_owed <= scales_pending - {2'd0, scale_word_written};
    end else begin
      keys_owed <= keys_owed - {2'd0, key_token_written && (keys_owed != 3'd0)};
      values_owed <= values_owed - {2'd0, value_token_written && (values_owed != 3'd0)};
      scales_owed <= scales_owed - {2'd0, scale_word_written && (scales_owed != 3'd0)};
    end
  end

  // count written tokens of the sequence at the ingress
  always_ff @(posedge clk) begin
    if (!rst_n || header_valid) begin
      keys_written <= 16'd0;
      values_written <= 16'd0;
      scales_written <= 16'd0;
    end else begin
      keys_written <= keys_written + {15'd0, key_token_written && (keys_owed == 3'd0)};
      values_written <= values_written + {15'd0, value_token_written && (values_owed == 3'd0)};
      scales_written <= scales_written + {15'd0, scale_word_written && (scales_owed == 3'd0)};
    end
  end

  // issue key waves and hold the next header
  logic [5:0] query_hold;
  logic       sequence_begin;

  assign header_allowed = !key_active && (query_hold == 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_active <= 1'b0;
      key_issued <= 16'd0;
      query_hold <= 6'd0;
      sequence_begin <= 1'b0;
    end else begin
      sequence_begin <= key_go && (key_issued == 16'd0);
      if (header_valid) begin
        key_active <= 1'b1;
        key_issued <= 16'd0;
      end else if (key_go) begin
        key_issued <= key_issued + 16'd1;
        if (key_issued + 16'd1 == key_count) begin
          key_active <= 1'b0;
        end
      end
      if (key_go) begin
        query_hold <= 6'(QUERY_HOLD);
      end else if (query_hold != 6'd0) begin
        query_hold <= query_hold - 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_valid) begin
      key_count <= header_count;
      key_slot <= header_slot;
    end
  end

  // Carry the sequence start and count to the softmax over two register stages, which the
  // floorplan spreads along the spine channel. The softmax queues the count, and the first score
  // of the sequence reaches it some 60 cycles after this. The stages need no reset of their own,
  // because the core reset lasts longer than they take to fill from sequence_begin, so no reset
  // wire has to cross the die to them.
  logic        begin_travel [2];
  logic [15:0] count_travel [2];

  always_ff @(posedge clk) begin
    begin_travel[0] <= sequence_begin;
    begin_travel[1] <= begin_travel[0];
    count_travel[0] <= key_count;
    count_travel[1] <= count_travel[0];
  end

  assign seq_begin = begin_travel[1];
  assign seq_count = count_travel[1];

  // issue value waves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_active <= 1'b0;
      value_lag <= 1'b0;
      value_done <= 1'b0;
      value_issued <= 16'd0;
    end else if (drain_finish) begin
      value_active <= value_lag || header_valid;
      value_lag <= 1'b0;
      value_done <= 1'b0;
      value_issued <= 16'd0;
    end else if (header_valid && !value_active) begin
      value_active <= 1'b1;
      value_done <= 1'b0;
      value_issued <= 16'd0;
    end else begin
      if (header_valid) begin
        value_lag <= 1'b1;
      end
      if (value_go) begin
        value_issued <= value_issued + 16'd1;
        if (value_issued + 16'd1 == value_count) begin
          value_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_finish && value_lag) begin
      value_count <= key_count;
      value_slot <= key_slot;
    end else if ((drain_finish || !value_active) && header_valid) begin
      value_count <= header_count;
      value_slot <= header_slot;
    end
  end

  // Drain: each head occupies a 64-cycle period, position p's select leaves the head 12 x p
  // cycles into the head's period, and positions 6 and 7 fall into the next period.
  logic drain_start;
  logic period_start;
  logic drain_issue;

  assign drain_start = value_done && !drain_running && (drain_wait == 6'd0);
  assign period_start = drain_running && (drain_cycle == 6'd0);
  assign drain_finish = drain_running && (drain_heads == 3'd4) && !drain_current_valid && drain_previous_valid && (drain_cycle == 6'(DRAIN_TAIL));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_running <= 1'b0;
      drain_wait <= 6'd0;
      drain_cycle <= 6'd0;
      drain_heads <= 3'd0;
      drain_current_valid <= 1'b0;
      drain_previous_valid <= 1'b0;
      drain_issue <= 1'b0;
    end else begin
      drain_issue <= 1'b0;
      if (value_go && (value_issued + 16'd1 == value_count)) begin
        drain_wait <= 6'(DRAIN_DELAY);
      end else if (drain_wait != 6'd0) begin
        drain_wait <= drain_wait - 6'd1;
      end
      if (drain_start) begin
        drain_running <= 1'b1;
        drain_cycle <= 6'd0;
        drain_heads <= 3'd0;
        drain_current_valid <= 1'b0;
        drain_previous_valid <= 1'b0;
      end else if (drain_running) begin
        drain_cycle <= drain_cycle + 6'd1;
        if (period_start) begin
          drain_previous_valid <= drain_current_valid;
          drain_previous_head <= drain_current_head;
          if ((drain_heads != 3'd4) && head_room) begin
            drain_current_valid <= 1'b1;
            drain_current_head <= drain_heads[1:0];
            drain_heads <= drain_heads + 3'd1;
            drain_issue <= 1'b1;
          end else begin
            drain_current_valid <= 1'b0;
          end
        end
        if (drain_finish) begin
          drain_running <= 1'b0;
        end
      end
    end
  end

  // Carry the head credit to the output buffer over two register stages along the spine channel,
  // with no reset, like the sequence start. The next head is chosen 64 cycles later, and the
  // head's first word arrives long after, so the buffer counts the credit in time for both.
  logic issue_travel [2];

  always_ff @(posedge clk) begin
    issue_travel[0] <= drain_issue;
    issue_travel[1] <= issue_travel[0];
  end

  assign head_issue = issue_travel[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_drain_select <= 8'd0;
    end else begin
      for (int position = 0; position < 6; position++) begin
        head_drain_select[position] <= drain_running && drain_current_valid && (drain_cycle == 6'(12 * position + 1));
      end
      head_drain_select[6] <= drain_running && drain_previous_valid && (drain_cycle == 6'd9);
      head_drain_select[7] <= drain_running && drain_previous_valid && (drain_cycle == 6'd21);
    end
  end

  always_ff @(posedge clk) begin
    if ((drain_cycle == 6'd9) || (drain_cycle == 6'd21)) begin
      head_drain_head <= drain_previous_head;
    end else begin
      head_drain_head <= drain_current_head;
    end
  end

  // count messages in flight
  logic [3:0] messages;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      messages <= 4'd0;
    end else begin
      messages <= messages + {3'd0, message_push} - {3'd0, message_done};
    end
  end

  assign status_busy = (messages != 4'd0);

endmodule
