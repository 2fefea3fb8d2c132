// Tile testbench
module kva_tile_tb;

  // pin timing of the tile
  localparam int CHAIN_LATENCY = 5;
  localparam int QK_LATENCY = 8;
  localparam int FRAME_CYCLES = 8;
  localparam int HEADS = 4;
  localparam int LANES = 8;
  localparam int QUIET_FROM = 2;
  localparam int QUIET_UNTIL = 4;

  // bench limits
  localparam int MAX_TOKENS = 512;
  localparam int MAX_RELOADS = 64;
  localparam int RELOAD_GAP = 16;
  localparam int RESET_CYCLES = 8;
  localparam int RESUME_WORDS = 4;
  localparam int MAX_CYCLES = 8192;
  localparam int MAX_ERRORS_SHOWN = 20;

  // expectation kinds
  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_PROBE = 1;
  localparam int EXPECT_SCORE = 2;
  localparam int EXPECT_PASS = 3;
  localparam int EXPECT_DRAIN = 4;
  localparam int EXPECT_CLEARED = 5;
  localparam int EXPECT_IGNORE = 6;
  localparam int EXPECT_RESUMED = 7;

  typedef struct packed {
    logic         reset;
    logic         key_select;
    logic         key_query;
    logic [1:0]   key_head;
    logic [127:0] key_data;
    logic         value_select;
    logic [127:0] value_data;
    logic [63:0]  value_prob;
    logic [19:0]  value_shift;
    logic         start;
    logic         start_qk;
    logic         start_pv;
    logic         drain_select;
    logic [1:0]   drain_head;
    logic         chain_valid;
    logic         chain_drain;
    logic         chain_sat;
    logic [31:0]  chain_data;
  } tile_inputs_t;

  typedef struct packed {
    logic        valid;
    logic        drain;
    logic        sat;
    logic [31:0] data;
  } east_word_t;

  // pins
  logic         clk;
  logic         rst_n;
  logic         spine_key_select;
  logic         spine_key_query;
  logic [1:0]   spine_key_head;
  logic [127:0] spine_key_data;
  logic         spine_value_select;
  logic [127:0] spine_value_data;
  logic [63:0]  spine_value_prob;
  logic [19:0]  spine_value_shift;
  logic         spine_start;
  logic         spine_start_qk;
  logic         spine_start_pv;
  logic         spine_drain_select;
  logic [1:0]   spine_drain_head;
  logic         chain_in_valid;
  logic         chain_in_drain;
  logic         chain_in_sat;
  logic [31:0]  chain_in_data;
  logic         chain_out_valid;
  logic         chain_out_drain;
  logic         chain_out_sat;
  logic [31:0]  chain_out_data;
  logic         scan_en;
  logic [2:0]   scan_in;
  logic [2:0]   scan_out;

  kva_tile dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .spine_key_select   (spine_key_select),
    .spine_key_query    (spine_key_query),
    .spine_key_head     (spine_key_head),
    .spine_key_data     (spine_key_data),
    .spine_value_select (spine_value_select),
    .spine_value_data   (spine_value_data),
    .spine_value_prob   (spine_value_prob),
    .spine_value_shift  (spine_value_shift),
    .spine_start        (spine_start),
    .spine_start_qk     (spine_start_qk),
    .spine_start_pv     (spine_start_pv),
    .spine_drain_select (spine_drain_select),
    .spine_drain_head   (spine_drain_head),
    .chain_in_valid     (chain_in_valid),
    .chain_in_drain     (chain_in_drain),
    .chain_in_sat       (chain_in_sat),
    .chain_in_data      (chain_in_data),
    .chain_out_valid    (chain_out_valid),
    .chain_out_drain    (chain_out_drain),
    .chain_out_sat      (chain_out_sat),
    .chain_out_data     (chain_out_data),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // case data
  logic [127:0] query [0:HEADS-1];
  logic [467:0] tokens [0:MAX_TOKENS-1];
  logic [127:0] scores [0:MAX_TOKENS-1];
  logic [35:0]  drain_words [0:HEADS*LANES-1];
  logic [147:0] reloads [0:MAX_RELOADS-1];
  logic [31:0]  sizes [0:3];

  // schedule, one entry per cycle
  tile_inputs_t inputs [0:MAX_CYCLES-1];
  east_word_t   expected [0:MAX_CYCLES-1];
  int           expect_kind [0:MAX_CYCLES-1];
  int           expect_index [0:MAX_CYCLES-1];
  int           expect_head [0:MAX_CYCLES-1];
  int           expect_channel [0:MAX_CYCLES-1];
  logic         quiet [0:MAX_CYCLES-1];

  // run state
  string        case_name;
  int           seed;
  int           token_count;
  int           reload_count;
  int           replay_start;
  int           replay_end;
  int           abort_cycle;
  int           abort_head;
  int           cleared_start;
  int           last_cycle;
  int           reset_end;
  int           probe_cycle;
  int           latency;
  int           error_count;
  int           score_errors;
  int           drain_errors;
  int           cleared_errors;
  int           quiet_errors;
  int           quiet_start;
  real          period_ns;
  real          high_ns;
  real          low_ns;
  logic [31:0]  random_state;

  // Step the bench's own generator so that runs repeat in every simulator.
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  task automatic next_random(output logic [31:0] value);
    random_state = xorshift(random_state);
    value = random_state;
  endtask

  task automatic random_wide(output logic [127:0] value);
    for (int part = 0; part < 4; part++) begin
      random_state = xorshift(random_state);
      value[32*part +: 32] = random_state;
    end
  endtask

  // Report one failed check, showing only the first few in full.
  task automatic report_error(input string message);
    error_count = error_count + 1;
    if (error_count <= MAX_ERRORS_SHOWN) begin
      $display("tile: ERROR %s", message);
    end
  endtask

  function automatic string describe(input int cycle);
    case (expect_kind[cycle])
      EXPECT_PROBE: return $sformatf("probe word %0d", expect_index[cycle]);
      EXPECT_SCORE: return $sformatf("score of token %0d head %0d", expect_index[cycle], expect_head[cycle]);
      EXPECT_PASS: return $sformatf("passed drain word of head %0d channel %0d", expect_head[cycle], expect_channel[cycle]);
      EXPECT_DRAIN: return $sformatf("drain word of head %0d channel %0d", expect_head[cycle], expect_channel[cycle]);
      EXPECT_CLEARED: return $sformatf("cleared drain word of head %0d channel %0d (pass %0d)", expect_head[cycle],
                                       expect_channel[cycle], expect_index[cycle]);
      EXPECT_RESUMED: return $sformatf("word %0d sent after the reset", expect_index[cycle]);
      default: return "no word";
    endcase
  endfunction

  // Place one word on the west pin and expect it on the east pin.
  task automatic expect_east(input int cycle, input int kind, input int index, input int head, input int channel,
                             input logic drain, input logic sat, input logic [31:0] data);
    expected[cycle].valid = 1'b1;
    expected[cycle].drain = drain;
    expected[cycle].sat = sat;
    expected[cycle].data = data;
    expect_kind[cycle] = kind;
    expect_index[cycle] = index;
    expect_head[cycle] = head;
    expect_channel[cycle] = channel;
  endtask

  task automatic west_word(input int cycle, input logic drain, input logic sat, input logic [31:0] data);
    inputs[cycle].chain_valid = 1'b1;
    inputs[cycle].chain_drain = drain;
    inputs[cycle].chain_sat = sat;
    inputs[cycle].chain_data = data;
  endtask

  // Drain one head after eight drain words passed from the west.
  task automatic schedule_drain(input int select_cycle, input int head, input int pass, input logic cleared);
    for (int channel = 0; channel < LANES; channel++) begin
      logic [31:0] data;
      logic sat;
      next_random(data);
      sat = (channel % 3 == head % 3);
      west_word(select_cycle - LANES + channel, 1'b1, sat, data);
      expect_east(select_cycle - LANES + channel + CHAIN_LATENCY, EXPECT_PASS, pass, head, channel, 1'b1, sat, data);
    end
    inputs[select_cycle].drain_select = 1'b1;
    inputs[select_cycle].drain_head = head;
    for (int channel = 0; channel < LANES; channel++) begin
      logic [35:0] word;
      word = drain_words[LANES*head + channel];
      if (cleared) begin
        expect_east(select_cycle + CHAIN_LATENCY + channel, EXPECT_CLEARED, pass, head, channel, 1'b1, 1'b0, 32'h0);
      end else begin
        expect_east(select_cycle + CHAIN_LATENCY + channel, EXPECT_DRAIN, pass, head, channel, 1'b1, word[32],
                    word[31:0]);
      end
    end
  endtask

  // Hold the reset with tagged drain words on the west pin across it.
  task automatic schedule_reset(input int first, input int cycles);
    int release_cycle;
    logic sat;
    release_cycle = first + cycles;

    // send words that the reset must discard, reusing the noise as data
    for (int cycle = first; cycle < release_cycle; cycle++) begin
      inputs[cycle].reset = 1'b1;
      west_word(cycle, 1'b1, 1'b1, inputs[cycle].chain_data);
    end

    // send words from the release on, which must pass
    for (int offset = 0; offset < RESUME_WORDS; offset++) begin
      sat = (offset != 1);
      west_word(release_cycle + offset, 1'b1, sat, inputs[release_cycle + offset].chain_data);
      expect_east(release_cycle + offset + CHAIN_LATENCY, EXPECT_RESUMED, offset, 0, 0, 1'b1, sat,
                  inputs[release_cycle + offset].chain_data);
    end

    // mark the cycles in which the east tags must read 0
    for (int cycle = first + QUIET_FROM; cycle <= release_cycle + QUIET_UNTIL; cycle++) begin
      quiet[cycle] = 1'b1;
    end
  endtask

  // Place a value slice somewhere in the value window of a frame.
  task automatic value_slice(input int frame_start, input int token);
    logic [467:0] row;
    logic [31:0] draw;
    int cycle;
    row = tokens[token];
    next_random(draw);
    cycle = frame_start + (draw % 4);
    inputs[cycle].value_select = 1'b1;
    inputs[cycle].value_data = row[339:212];
    inputs[cycle].value_prob = row[211:148];
    inputs[cycle].value_shift = row[147:128];
  endtask

  // Build the whole pin schedule before the run.
  task automatic build_schedule();
    int cycle;
    int frame;
    int frame_count;
    int frame_start;
    int lag;
    int drain_start;
    int loads;
    int order [HEADS];
    int flags [HEADS];
    logic [467:0] row;
    logic [127:0] wide;
    logic [31:0] draw;

    // fill idle pins with noise, including the tags of empty west words
    for (cycle = 0; cycle < MAX_CYCLES; cycle++) begin
      inputs[cycle] = '0;
      random_wide(wide);
      inputs[cycle].key_data = wide;
      random_wide(wide);
      inputs[cycle].value_data = wide;
      random_wide(wide);
      inputs[cycle].value_prob = wide[63:0];
      inputs[cycle].value_shift = wide[83:64];
      inputs[cycle].key_head = wide[85:84];
      inputs[cycle].drain_head = wide[87:86];
      inputs[cycle].chain_drain = wide[88];
      inputs[cycle].chain_sat = wide[89];
      inputs[cycle].chain_data = wide[127:96];
      expected[cycle] = '0;
      quiet[cycle] = 1'b0;
      expect_kind[cycle] = (cycle < 4) ? EXPECT_IGNORE : EXPECT_NONE;
      expect_index[cycle] = 0;
      expect_head[cycle] = 0;
      expect_channel[cycle] = 0;
    end

    // reset the tile at power-up
    schedule_reset(0, reset_end);

    // load the four query heads
    for (int head = 0; head < HEADS; head++) begin
      cycle = reset_end + 6 + head;
      inputs[cycle].key_select = 1'b1;
      inputs[cycle].key_query = 1'b1;
      inputs[cycle].key_head = head;
      inputs[cycle].key_data = query[head];
    end

    // send two drain words through the idle tile to measure the chain
    probe_cycle = reset_end + 14;
    west_word(probe_cycle, 1'b1, 1'b1, 32'h5AC3_96E1);
    expect_east(probe_cycle + CHAIN_LATENCY, EXPECT_PROBE, 0, 0, 0, 1'b1, 1'b1, 32'h5AC3_96E1);
    west_word(probe_cycle + 1, 1'b1, 1'b0, 32'h0123_4567);
    expect_east(probe_cycle + 1 + CHAIN_LATENCY, EXPECT_PROBE, 1, 0, 0, 1'b1, 1'b0, 32'h0123_4567);

    // frames: the key half of token f and the value half of token f - lag
    lag = 1 + (seed % 3);
    frame_count = token_count + lag;
    $display("tile: %0d frames, value waves %0d frames behind key waves", frame_count, lag);
    frame_start = probe_cycle + 24;
    for (frame = 0; frame < frame_count; frame++) begin

      // count the query reloads that go before this key half
      loads = 0;
      for (int index = 0; index < reload_count; index++) begin
        if (frame < token_count && reloads[index][147:132] == frame) begin
          loads = loads + 1;
        end
      end
      if (loads > 3) begin
        report_error($sformatf("token %0d has %0d query reloads, the key window holds 3 after its key select", frame,
                               loads));
      end

      // Wait for the previous query-key half to leave the east pin, because a query
      // load is allowed only while no query-key half is in progress.
      if (loads > 0) begin
        frame_start = frame_start + RELOAD_GAP;
      end
      inputs[frame_start].start = 1'b1;
      inputs[frame_start].start_qk = (frame < token_count);
      inputs[frame_start].start_pv = (frame >= lag);

      // key slice somewhere in the key window, first in the window before reloads
      if (frame < token_count) begin
        row = tokens[frame];
        next_random(draw);
        cycle = (loads > 0) ? frame_start - 4 : frame_start - 4 + (draw % 4);
        inputs[cycle].key_select = 1'b1;
        inputs[cycle].key_query = 1'b0;
        inputs[cycle].key_data = row[467:340];
        for (int head = 0; head < HEADS; head++) begin
          logic sat;
          sat = ((frame + head) % 5 == 3);
          west_word(frame_start + QK_LATENCY + head, 1'b0, sat, row[32*head +: 32]);
          expect_east(frame_start + QK_LATENCY + CHAIN_LATENCY + head, EXPECT_SCORE, frame, head, 0, 1'b0, sat,
                      scores[frame][32*head +: 32]);
        end
      end

      // reload query heads between the key select and the start
      cycle = frame_start - 3;
      for (int index = 0; index < reload_count; index++) begin
        if (frame < token_count && reloads[index][147:132] == frame) begin
          inputs[cycle].key_select = 1'b1;
          inputs[cycle].key_query = 1'b1;
          inputs[cycle].key_head = reloads[index][129:128];
          inputs[cycle].key_data = reloads[index][127:0];
          cycle = cycle + 1;
        end
      end

      // value slice somewhere in the value window
      if (frame >= lag) begin
        value_slice(frame_start, frame - lag);
      end

      // leave an occasional gap between frames
      frame_start = frame_start + FRAME_CYCLES;
      next_random(draw);
      if (draw % 8 == 0) begin
        frame_start = frame_start + 1 + (draw[9:8]);
      end
    end

    // drain every head twice
    drain_start = frame_start + 40;
    for (int pass = 0; pass < 2; pass++) begin
      for (int head = 0; head < HEADS; head++) begin
        schedule_drain(drain_start, head, pass, pass == 1);
        drain_start = drain_start + 2 * LANES;
      end
      drain_start = drain_start + 24;
    end

    // replay every value wave in frames without a query-key half
    replay_start = drain_start;
    frame_start = replay_start;
    for (int token = 0; token < token_count; token++) begin
      inputs[frame_start].start = 1'b1;
      inputs[frame_start].start_qk = 1'b0;
      inputs[frame_start].start_pv = 1'b1;
      value_slice(frame_start, token);
      frame_start = frame_start + FRAME_CYCLES;
    end
    replay_end = frame_start;

    // order heads by saturated words, fewest first
    for (int head = 0; head < HEADS; head++) begin
      order[head] = head;
      flags[head] = 0;
      for (int channel = 0; channel < LANES; channel++) begin
        flags[head] = flags[head] + int'(drain_words[LANES*head + channel][32]);
      end
    end
    for (int first = 0; first < HEADS; first++) begin
      for (int second = first + 1; second < HEADS; second++) begin
        if (flags[order[second]] < flags[order[first]]) begin
          int held;
          held = order[first];
          order[first] = order[second];
          order[second] = held;
        end
      end
    end

    // drain two heads, then reset in the middle of the third head's drain
    drain_start = replay_end + 24;
    for (int rank = 0; rank < 3; rank++) begin
      schedule_drain(drain_start, order[rank], 2, 1'b0);
      if (rank < 2) begin
        drain_start = drain_start + 2 * LANES;
      end
    end
    abort_head = order[2];
    abort_cycle = drain_start + 7;
    schedule_reset(abort_cycle, RESET_CYCLES);

    // Skip the first cycle of the internal reset, in which the east register still
    // shows the word it took before. The rest of the drain must not appear.
    expect_kind[abort_cycle + 1] = EXPECT_IGNORE;
    expected[abort_cycle + 1] = '0;
    for (cycle = abort_cycle + 2; cycle < drain_start + CHAIN_LATENCY + LANES; cycle++) begin
      expected[cycle] = '0;
      expect_kind[cycle] = EXPECT_NONE;
    end

    // drain every head after the reset and find them cleared
    cleared_start = abort_cycle + RESET_CYCLES + 16;
    drain_start = cleared_start;
    for (int head = 0; head < HEADS; head++) begin
      schedule_drain(drain_start, head, 3, 1'b1);
      drain_start = drain_start + 2 * LANES;
    end
    last_cycle = drain_start + 24;
  endtask

  // Drive the pins of one cycle.
  task automatic drive(input int cycle);
    tile_inputs_t pins;
    pins = inputs[cycle];
    rst_n = !pins.reset;
    spine_key_select = pins.key_select;
    spine_key_query = pins.key_query;
    spine_key_head = pins.key_head;
    spine_key_data = pins.key_data;
    spine_value_select = pins.value_select;
    spine_value_data = pins.value_data;
    spine_value_prob = pins.value_prob;
    spine_value_shift = pins.value_shift;
    spine_start = pins.start;
    spine_start_qk = pins.start_qk;
    spine_start_pv = pins.start_pv;
    spine_drain_select = pins.drain_select;
    spine_drain_head = pins.drain_head;
    chain_in_valid = pins.chain_valid;
    chain_in_drain = pins.chain_drain;
    chain_in_sat = pins.chain_sat;
    chain_in_data = pins.chain_data;
  endtask

  // Compare the east pin of one cycle with the schedule.
  task automatic check_east(input int cycle);
    east_word_t want;
    string where;
    want = expected[cycle];
    if (expect_kind[cycle] == EXPECT_IGNORE) begin
      return;
    end
    if (!want.valid) begin
      if (chain_out_valid) begin
        report_error($sformatf("cycle %0d: east valid with no word expected%s (data %08h drain %0d sat %0d)",
                               cycle, (inputs[cycle].reset ? " during reset" : ""), chain_out_data, chain_out_drain,
                               chain_out_sat));
      end
    end else if (!chain_out_valid || chain_out_drain !== want.drain || chain_out_sat !== want.sat ||
                 chain_out_data !== want.data) begin
      where = describe(cycle);
      report_error($sformatf("cycle %0d: %s: expected valid 1 drain %0d sat %0d data %08h, got valid %0d drain %0d sat %0d data %08h",
                             cycle, where, want.drain, want.sat, want.data, chain_out_valid, chain_out_drain,
                             chain_out_sat, chain_out_data));
      case (expect_kind[cycle])
        EXPECT_SCORE: score_errors = score_errors + 1;
        EXPECT_DRAIN: drain_errors = drain_errors + 1;
        EXPECT_CLEARED: cleared_errors = cleared_errors + 1;
        default: ;
      endcase
    end
  endtask

  // Check that the east tags read 0 while the reset clears the chain.
  task automatic check_quiet(input int cycle);
    if (chain_out_valid !== 1'b0 || chain_out_drain !== 1'b0 || chain_out_sat !== 1'b0) begin
      quiet_errors = quiet_errors + 1;
      report_error($sformatf("cycle %0d: east valid %0d drain %0d sat %0d around a reset, all must be 0", cycle,
                             chain_out_valid, chain_out_drain, chain_out_sat));
    end
  endtask

  // Derive both clock phases from the period.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.937;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    clk = 1'b0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Stop a run that never ends.
  initial begin
    repeat (MAX_CYCLES + 64) @(posedge clk);
    $display("tile: ERROR watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Run the case.
  initial begin
    string folder;
    error_count = 0;
    score_errors = 0;
    drain_errors = 0;
    cleared_errors = 0;
    quiet_errors = 0;
    quiet_start = 0;
    latency = -1;
    scan_en = 1'b0;
    scan_in = 3'b000;
    inputs[0] = '0;
    inputs[0].reset = 1'b1;
    drive(0);

    // read the case
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "tile_basic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ seed;
    folder = {"tests/cases/", case_name, "/"};
    sizes[0] = 0;
    $readmemh({folder, "query.hex"}, query);
    $readmemh({folder, "tokens.hex"}, tokens);
    $readmemh({folder, "scores.hex"}, scores);
    $readmemh({folder, "drain.hex"}, drain_words);
    sizes[1] = 0;
    $readmemh({folder, "sizes.hex"}, sizes);
    token_count = sizes[0];
    reload_count = sizes[1];
    if (reload_count > MAX_RELOADS) begin
      $display("tile: ERROR case %s has %0d query reloads (%0d allowed)", case_name, reload_count, MAX_RELOADS);
      $display("BENCH FAIL");
      $finish;
    end
    if (reload_count > 0) begin
      $readmemh({folder, "reload.hex"}, reloads);
    end
    $display("tile: case %s, %0d tokens, %0d query reloads, seed %0d, period %0.3f ns", case_name, token_count,
             reload_count, seed, period_ns);
    if (token_count < 1 || token_count > MAX_TOKENS) begin
      $display("tile: ERROR case %s has %0d tokens (1 to %0d allowed)", case_name, token_count, MAX_TOKENS);
      $display("BENCH FAIL");
      $finish;
    end
    reset_end = 10;
    build_schedule();
    $display("tile: schedule of %0d cycles built", last_cycle);
    if (last_cycle > MAX_CYCLES) begin
      $display("tile: ERROR schedule needs %0d cycles (%0d allowed)", last_cycle, MAX_CYCLES);
      $display("BENCH FAIL");
      $finish;
    end

    // step through the schedule, driving and checking in the low phase
    for (int cycle = 0; cycle < last_cycle; cycle++) begin
      @(negedge clk);
      drive(cycle);
      check_east(cycle);
      if (quiet[cycle]) begin
        check_quiet(cycle);
      end

      // measure the chain on the first probe word
      if (latency < 0 && cycle >= probe_cycle && chain_out_valid && chain_out_drain &&
          chain_out_data == 32'h5AC3_96E1) begin
        latency = cycle - probe_cycle;
        $display("tile: probe word crossed the tile in %0d cycles", latency);
      end

      // report progress
      if (quiet[cycle] && (cycle == 0 || !quiet[cycle - 1])) begin
        quiet_start = cycle;
      end
      if (quiet[cycle] && !quiet[cycle + 1]) begin
        $display("tile: east tags checked at 0 from cycle %0d to %0d around a reset, %0d wrong cycles so far",
                 quiet_start, cycle, quiet_errors);
      end
      if (cycle == reset_end + 10) begin
        $display("tile: query heads loaded");
      end
      if (cycle == probe_cycle + 24) begin
        if (latency < 0) begin
          report_error("no probe word reached the east pin, chain latency not measured");
        end else begin
          $display("FIGURE chain_latency_cycles %0d", latency);
        end
        if (latency >= 0 && latency != CHAIN_LATENCY) begin
          report_error($sformatf("chain latency %0d cycles, the tile must take exactly %0d", latency, CHAIN_LATENCY));
        end
      end
      if (cycle > probe_cycle && expect_kind[cycle] == EXPECT_SCORE && expect_head[cycle] == HEADS - 1 &&
          (expect_index[cycle] % 10 == 9 || expect_index[cycle] == token_count - 1)) begin
        $display("tile: scores of %0d tokens checked at cycle %0d, %0d wrong words", expect_index[cycle] + 1, cycle,
                 score_errors);
      end
      if (expect_kind[cycle] == EXPECT_DRAIN && expect_index[cycle] == 0 && expect_head[cycle] == HEADS - 1 &&
          expect_channel[cycle] == LANES - 1) begin
        $display("tile: first drain checked at cycle %0d, %0d wrong words", cycle, drain_errors);
      end
      if (expect_kind[cycle] == EXPECT_CLEARED && expect_index[cycle] == 1 && expect_head[cycle] == HEADS - 1 &&
          expect_channel[cycle] == LANES - 1) begin
        $display("tile: second drain checked at cycle %0d, %0d words not cleared", cycle, cleared_errors);
      end
      if (cycle == replay_start) begin
        $display("tile: replaying %0d value waves without query-key halves", token_count);
      end
      if (cycle == abort_cycle) begin
        $display("tile: reset at cycle %0d in the drain of head %0d, after two replayed heads (%0d wrong words)", cycle,
                 abort_head, drain_errors);
      end
      if (cycle == cleared_start + 3 * 2 * LANES + CHAIN_LATENCY + LANES) begin
        $display("tile: drain after reset checked at cycle %0d, %0d words not cleared", cycle, cleared_errors);
      end
    end

    // give the verdict
    if (error_count == 0) begin
      $display("tile: case %s passed in %0d cycles", case_name, last_cycle);
      $display("BENCH PASS");
    end else begin
      $display("tile: case %s failed with %0d errors", case_name, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
