// Fantail-KVA top testbench
module fantail_kva_tb;

  // register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_TOKEN_LIMIT = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_ERROR = 12'h010;
  localparam logic [11:0] ADDRESS_DROPPED = 12'h014;
  localparam logic [11:0] ADDRESS_MESSAGES = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h4B56_4131;
  localparam logic [31:0] ERROR_BAD_HEADER = 32'h1;
  localparam logic [31:0] ERROR_SATURATED = 32'h2;
  localparam logic [31:0] ERROR_FRAMING = 32'h4;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // stream format
  localparam int QUERY_BEATS = 64;
  localparam int PAGE_BEATS = 304;
  localparam int PAGE_TOKENS = 32;
  localparam int MESSAGE_BEATS = 32;
  localparam int HEAD_BEATS = 8;
  localparam int FRAME_CYCLES = 8;

  // bounds from the specification
  localparam int TOKEN_CYCLES_BOUND = 950;
  localparam int SWITCH_CYCLES_BOUND = 287;

  // Port timing around a reset. A port may still transfer at the first RESET_CLOSE_EDGES
  // rising edges of its clock after its reset pin falls, while the reset reaches the
  // logic through the clocked synchronizer stages, and is closed from then on until at
  // least RESET_OPEN_EDGES edges after the pin rises. Outputs change only within
  // EDGE_WINDOW_NS after a rising edge of their clock.
  localparam int RESET_CLOSE_EDGES = 5;
  localparam int AXI_RESET_CLOSE_EDGES = 3;
  localparam int RESET_OPEN_EDGES = 4;
  localparam real EDGE_WINDOW_NS = 0.05;
  localparam real RESET_OFFSET_NS = 0.1;

  // bench limits
  localparam int MAX_BEATS = 65536;
  localparam int MAX_OUTPUT_BEATS = 8192;
  localparam int MAX_SEQUENCES = 256;
  localparam int MAX_ERRORS_SHOWN = 20;
  localparam int MAX_CASES = 4;
  localparam int PROGRESS_TIMEOUT = 8000;
  localparam int AXI_TIMEOUT = 200;

  // beat kinds and parser states
  localparam int KIND_DROP = 0;
  localparam int KIND_HEADER = 1;
  localparam int KIND_QUERY = 2;
  localparam int KIND_PAGE = 3;
  localparam int EXPECT_HEADER = 0;
  localparam int IN_QUERY = 1;
  localparam int IN_PAGES = 2;

  // egress ready policies
  localparam int READY_ALWAYS = 0;
  localparam int READY_HELD = 1;
  localparam int READY_RANDOM = 2;

  // pins
  logic         clk;
  logic         rst_n;
  logic         axi_clk;
  logic         axi_rst_n;
  logic         ingress_valid;
  logic         ingress_ready;
  logic         ingress_first;
  logic [127:0] ingress_data;
  logic         egress_valid;
  logic         egress_ready;
  logic [255:0] egress_data;
  logic         egress_first;
  logic         egress_last;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en;
  logic         scan_mode;
  logic [63:0]  scan_in;
  logic [63:0]  scan_out;

  fantail_kva dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .ingress_valid (ingress_valid),
    .ingress_ready (ingress_ready),
    .ingress_first (ingress_first),
    .ingress_data  (ingress_data),
    .egress_valid  (egress_valid),
    .egress_ready  (egress_ready),
    .egress_data   (egress_data),
    .egress_first  (egress_first),
    .egress_last   (egress_last),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // case files
  logic [131:0] file_ingress [0:MAX_BEATS-1];
  logic [259:0] file_egress [0:MAX_OUTPUT_BEATS-1];
  logic [31:0]  sizes [0:3];
  logic [31:0]  file_flags [0:MAX_SEQUENCES-1];
  logic [31:0]  file_delays [0:MAX_BEATS-1];
  int           file_beats;
  int           file_outputs;
  int           file_headers;
  logic [31:0]  file_error;
  longint       file_delay_total;

  // stream as sent, with the expected output in header order
  logic [128:0] stream [0:MAX_BEATS-1];
  logic [256:0] expect_out [0:MAX_OUTPUT_BEATS-1];
  int           stream_length;
  int           expect_length;
  int           stream_delay [0:MAX_BEATS-1];
  int           beat_kind [0:MAX_BEATS-1];
  int           beat_message [0:MAX_BEATS-1];
  int           accept_cycle [0:MAX_BEATS-1];
  int           offer_stalls [0:MAX_BEATS-1];
  int           message_total;
  int           message_count [0:MAX_SEQUENCES-1];
  int           message_header [0:MAX_SEQUENCES-1];
  int           message_first_page [0:MAX_SEQUENCES-1];
  int           message_last_page [0:MAX_SEQUENCES-1];
  int           message_pages [0:MAX_SEQUENCES-1];
  logic [31:0]  message_flags [0:MAX_SEQUENCES-1];
  int           static_drops;
  int           static_framing;

  // stream edits made by the bench
  int           prefix_junk;
  int           prefix_bad_header;
  int           framing_message;
  int           junk_after_message;
  int           junk_between;

  // run settings
  string        case_name;
  string        test_name;
  int           seed;
  real          period_ns;
  real          high_ns;
  real          low_ns;
  int           token_limit;
  logic [31:0]  expected_error;

  // run state
  int           cycle;
  int           axi_edge;
  int           error_count;
  bit           monitor_on;
  bit           finished;
  bit           stall_phase;
  int           cycle_limit;
  int           last_progress_cycle;
  logic [31:0]  ingress_random_state;
  logic [31:0]  egress_random_state;
  logic [31:0]  stream_random_state;

  // ingress driver and parser
  bit           ingress_enable;
  int           ingress_gap_percent;
  int           send_index;
  int           offer_wait;
  bit           ingress_accepted_last;
  int           parse_state;
  int           query_left;
  int           page_left;
  int           page_total;
  int           parse_message;
  int           drops_seen;
  int           framing_seen;
  bit           hold_check;

  // egress checker
  int           egress_policy;
  int           egress_burst;
  int           message_queue [0:MAX_SEQUENCES-1];
  int           queue_head;
  int           queue_tail;
  int           out_beat;
  int           messages_done;
  int           message_done_cycle;
  int           last_message_done;
  int           wrong_beats;
  int           message_wrong [0:MAX_SEQUENCES-1];
  string        first_wrong_word;
  bit           egress_was_stalled;
  logic [255:0] egress_held_data;
  logic         egress_held_first;
  logic         egress_held_last;
  int           first_egress_cycle;
  int           core_resets;
  int           messages_after_reset;

  // receiver, which is never reset and frames messages by egress_first and egress_last
  bit           receiver_open;
  int           receiver_beats;
  int           receiver_messages;
  int           receiver_discarded;

  // reset pins as seen from the ports
  bit           ingress_hold;
  bit           reset_pending;
  int           reset_fall_edges;
  int           reset_rise_edges;
  int           reset_last_transfer;
  int           axi_fall_edges;
  int           axi_rise_edges;

  // output changes against the rising edges of their clock
  realtime      clk_rise_time;
  realtime      axi_rise_time;
  realtime      axi_pin_time;
  int           aligned_changes;
  int           late_changes;

  // AXI monitor
  int           aw_count;
  int           w_count;
  int           b_count;
  int           ar_count;
  int           r_count;
  int           aw_edge;
  int           ar_edge;
  logic [1:0]   b_response;
  logic [31:0]  r_value;
  logic [1:0]   r_response;
  bit           b_was_stalled;
  bit           r_was_stalled;
  logic [1:0]   b_held_response;
  logic [31:0]  r_held_value;
  logic [1:0]   r_held_response;

  // Step a generator of the bench's own so that runs repeat in every simulator.
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [127:0] xorshift_wide(input logic [31:0] state);
    logic [127:0] value;
    logic [31:0] word;
    word = state;
    for (int part = 0; part < 4; part++) begin
      word = xorshift(word);
      value[32*part +: 32] = word;
    end
    return value;
  endfunction

  // Report one failed check, showing only the first few in full.
  task automatic report_error(input string message);
    error_count = error_count + 1;
    if (error_count <= MAX_ERRORS_SHOWN && !finished) begin
      $display("%s: ERROR cycle %0d: %s", test_name, cycle, message);
    end
  endtask

  task automatic finish_run();
    finished = 1'b1;
    if (error_count == 0) begin
      $display("%s: passed at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("%s: failed with %0d errors at cycle %0d", test_name, error_count, cycle);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_DROP: return "dropped beat";
      KIND_HEADER: return "header";
      KIND_QUERY: return "query beat";
      default: return "page beat";
    endcase
  endfunction

  // Stream building

  task automatic add_beat(input logic first, input logic [127:0] data);
    stream[stream_length] = {first, data};
    stream_delay[stream_length] = 0;
    stream_length = stream_length + 1;
  endtask

  task automatic add_junk(input int count);
    logic [127:0] data;
    for (int index = 0; index < count; index++) begin
      data = xorshift_wide(stream_random_state);
      stream_random_state = data[127:96];
      add_beat(1'b0, data);
    end
  endtask

  // Add a count-0 header with its query beats, which yields a message of zeros.
  task automatic add_bad_header();
    logic [127:0] data;
    data = xorshift_wide(stream_random_state);
    stream_random_state = data[127:96];
    add_beat(1'b1, {data[127:32], 16'h5A5A, 16'h0000});
    add_junk(QUERY_BEATS);
    message_flags[expect_length / MESSAGE_BEATS] = ERROR_BAD_HEADER;
    for (int beat = 0; beat < MESSAGE_BEATS; beat++) begin
      expect_out[expect_length] = {beat == MESSAGE_BEATS - 1, 256'h0};
      expect_length = expect_length + 1;
    end
  endtask

  function automatic int sequence_page_beats(input logic [127:0] header, input int limit);
    int count;
    count = header[15:0];
    if (count == 0 || count > limit) begin
      return 0;
    end
    return ((count + PAGE_TOKENS - 1) / PAGE_TOKENS) * PAGE_BEATS;
  endfunction

  // Copy the case into the stream with the bench's own edits.
  task automatic build_stream();
    int state;
    int left;
    int message;
    int real_message;
    int query_beat;
    int placed;
    logic [131:0] line;
    logic first;

    stream_length = 0;
    expect_length = 0;
    add_junk(prefix_junk);
    if (prefix_bad_header != 0) begin
      add_bad_header();
    end
    state = EXPECT_HEADER;
    left = 0;
    message = 0;
    real_message = 0;
    query_beat = 0;
    for (int index = 0; index < file_beats; index++) begin
      line = file_ingress[index];
      first = line[128];
      placed = stream_length;
      if (state == EXPECT_HEADER && first) begin
        message_flags[expect_length / MESSAGE_BEATS] = file_flags[message];
        for (int beat = 0; beat < MESSAGE_BEATS; beat++) begin
          logic [259:0] word;
          word = file_egress[MESSAGE_BEATS * message + beat];
          expect_out[expect_length] = {word[256], word[255:0]};
          expect_length = expect_length + 1;
        end
        message = message + 1;
        real_message = real_message + 1;
        left = sequence_page_beats(line[127:0], token_limit);
        query_beat = 0;
        state = IN_QUERY;
        add_beat(1'b1, line[127:0]);
      end else if (state == IN_QUERY) begin
        if (real_message == framing_message && query_beat == 10) begin
          first = 1'b1;
        end
        add_beat(first, line[127:0]);
        query_beat = query_beat + 1;
        if (query_beat == QUERY_BEATS) begin
          state = (left > 0) ? IN_PAGES : EXPECT_HEADER;
        end
      end else if (state == IN_PAGES) begin
        add_beat(first, line[127:0]);
        left = left - 1;
        if (left == 0) begin
          state = EXPECT_HEADER;
        end
      end else begin
        add_beat(first, line[127:0]);
      end
      stream_delay[placed] = file_delays[index];
      if (state == EXPECT_HEADER && real_message == junk_after_message && junk_between > 0) begin
        add_junk(junk_between);
        junk_between = 0;
      end
    end
  endtask

  // Mark every beat of the stream as the block must read it.
  task automatic parse_stream();
    int state;
    int left;
    int query;
    logic first;
    logic [127:0] data;

    state = EXPECT_HEADER;
    left = 0;
    query = 0;
    message_total = 0;
    static_drops = 0;
    static_framing = 0;
    for (int index = 0; index < stream_length; index++) begin
      first = stream[index][128];
      data = stream[index][127:0];
      beat_message[index] = message_total - 1;
      accept_cycle[index] = -1;
      offer_stalls[index] = 0;
      if (state == EXPECT_HEADER) begin
        if (first) begin
          beat_kind[index] = KIND_HEADER;
          beat_message[index] = message_total;
          message_count[message_total] = data[15:0];
          message_header[message_total] = index;
          left = sequence_page_beats(data, token_limit);
          message_pages[message_total] = left / PAGE_BEATS;
          message_first_page[message_total] = (left > 0) ? index + 1 + QUERY_BEATS : -1;
          message_last_page[message_total] = (left > 0) ? index + QUERY_BEATS + left : -1;
          message_total = message_total + 1;
          query = QUERY_BEATS;
          state = IN_QUERY;
        end else begin
          beat_kind[index] = KIND_DROP;
          static_drops = static_drops + 1;
        end
      end else begin
        if (first) begin
          static_framing = static_framing + 1;
        end
        if (state == IN_QUERY) begin
          beat_kind[index] = KIND_QUERY;
          query = query - 1;
          if (query == 0) begin
            state = (left > 0) ? IN_PAGES : EXPECT_HEADER;
          end
        end else begin
          beat_kind[index] = KIND_PAGE;
          left = left - 1;
          if (left == 0) begin
            state = EXPECT_HEADER;
          end
        end
      end
    end
  endtask

  // Split a case list such as "special+edges" into its folders.
  task automatic split_cases(input string list, output string names [MAX_CASES], output int count);
    int from;
    count = 0;
    from = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == "+") begin
        if (count < MAX_CASES && index > from) begin
          names[count] = list.substr(from, index - 1);
          count = count + 1;
        end
        from = index + 1;
      end
    end
  endtask

  // Read the cases one after another and check that their files agree with each other.
  task automatic load_case();
    string cases [MAX_CASES];
    int case_count;
    string folder;
    int handle;
    string names [0:3];
    int beats;
    int outputs;
    int headers;
    logic [31:0] raised;
    int held;
    int longest;

    names[0] = "ingress.hex";
    names[1] = "egress.hex";
    names[2] = "sizes.hex";
    names[3] = "flags.hex";
    split_cases(case_name, cases, case_count);
    if (case_count == 0) begin
      $display("%s: ERROR no case named in %s", test_name, case_name);
      $display("BENCH FAIL");
      $finish;
    end
    file_beats = 0;
    file_outputs = 0;
    file_headers = 0;
    file_error = 0;
    file_delay_total = 0;
    for (int part = 0; part < case_count; part++) begin
      folder = {"tests/cases/", cases[part], "/"};
      foreach (names[index]) begin
        handle = $fopen({folder, names[index]}, "r");
        if (handle == 0) begin
          $display("%s: ERROR case file %s%s is missing", test_name, folder, names[index]);
          $display("BENCH FAIL");
          $finish;
        end
        $fclose(handle);
      end
      for (int index = 0; index < 4; index++) begin
        sizes[index] = 0;
      end
      $readmemh({folder, "sizes.hex"}, sizes);
      beats = sizes[0];
      outputs = sizes[1];
      headers = sizes[2];
      if (beats < 1 || file_beats + beats > MAX_BEATS - 256 || file_outputs + outputs > MAX_OUTPUT_BEATS - 256 ||
          outputs != MESSAGE_BEATS * headers || file_headers + headers > MAX_SEQUENCES - 8) begin
        $display("%s: ERROR case %s has unusable sizes %0d %0d %0d", test_name, cases[part], beats, outputs, headers);
        $display("BENCH FAIL");
        $finish;
      end
      $readmemh({folder, "ingress.hex"}, file_ingress, file_beats, file_beats + beats - 1);
      $readmemh({folder, "egress.hex"}, file_egress, file_outputs, file_outputs + outputs - 1);
      $readmemh({folder, "flags.hex"}, file_flags, file_headers, file_headers + headers - 1);

      // take the offer delays from delays.hex where the case has one, else offer every beat at once
      for (int index = file_beats; index < file_beats + beats; index++) begin
        file_delays[index] = 0;
      end
      handle = $fopen({folder, "delays.hex"}, "r");
      if (handle != 0) begin
        $fclose(handle);
        file_delays[file_beats + beats - 1] = 32'hFFFF_FFFF;
        $readmemh({folder, "delays.hex"}, file_delays, file_beats, file_beats + beats - 1);
        if (file_delays[file_beats + beats - 1] === 32'hFFFF_FFFF) begin
          $display("%s: ERROR case %s has fewer lines in delays.hex than ingress beats", test_name, cases[part]);
          $display("BENCH FAIL");
          $finish;
        end
        held = 0;
        longest = 0;
        for (int index = file_beats; index < file_beats + beats; index++) begin
          if (file_delays[index] >= PROGRESS_TIMEOUT) begin
            $display("%s: ERROR case %s holds back beat %0d for %0d cycles, beyond the watchdog's %0d", test_name,
                     cases[part], index - file_beats, file_delays[index], PROGRESS_TIMEOUT);
            $display("BENCH FAIL");
            $finish;
          end
          if (file_delays[index] != 0) begin
            held = held + 1;
            file_delay_total = file_delay_total + file_delays[index];
          end
          if (file_delays[index] > longest) begin
            longest = file_delays[index];
          end
        end
        $display("%s: case %s holds back %0d beats, up to %0d cycles", test_name, cases[part], held, longest);
      end

      // the messages' own flags must add up to the case's final flags
      raised = 0;
      for (int message = file_headers; message < file_headers + headers; message++) begin
        raised = raised | file_flags[message];
      end
      if (raised !== sizes[3]) begin
        $display("%s: ERROR case %s raises flags 0x%0h by message but 0x%0h in all", test_name, cases[part], raised,
                 sizes[3]);
        $display("BENCH FAIL");
        $finish;
      end
      $display("%s: case %s read, %0d beats, %0d messages, final error flags 0x%0h", test_name, cases[part], beats,
               headers, sizes[3]);
      file_beats = file_beats + beats;
      file_outputs = file_outputs + outputs;
      file_headers = file_headers + headers;
      file_error = file_error | sizes[3];
    end
  endtask

  // Clocks

  // Raise axi_clk on every second rising edge of clk from one process.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.937;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    clk = 1'b0;
    axi_clk = 1'b0;
    clk_rise_time = 0;
    axi_rise_time = 0;
    axi_pin_time = 0;
    forever begin
      #(low_ns);

      // note the edge time before any process wakes on the edge
      clk_rise_time = $realtime;
      if (!axi_clk) begin
        axi_rise_time = $realtime;
      end
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // Drivers

  // Offer stream beats, each after its case delay, and hold each one until it is taken.
  always @(negedge clk) begin
    if (!ingress_enable || ingress_hold || send_index >= stream_length) begin
      ingress_valid = 1'b0;
    end else if (offer_wait > 0) begin
      ingress_valid = 1'b0;
      offer_wait = offer_wait - 1;
    end else begin
      if (!(ingress_valid && !ingress_accepted_last)) begin
        ingress_random_state = xorshift(ingress_random_state);
        ingress_valid = (ingress_random_state % 100) >= ingress_gap_percent;
      end
      ingress_first = stream[send_index][128];
      ingress_data = stream[send_index][127:0];
    end
  end

  // Drive egress_ready by the run's policy.
  always @(negedge clk) begin
    case (egress_policy)
      READY_ALWAYS: egress_ready = 1'b1;
      READY_HELD: egress_ready = 1'b0;
      default: begin
        egress_random_state = xorshift(egress_random_state);
        if (egress_burst > 0) begin
          egress_ready = 1'b0;
          egress_burst = egress_burst - 1;
        end else if (egress_random_state[31:22] == 10'h0) begin
          egress_ready = 1'b0;
          egress_burst = 50 + egress_random_state[7:0];
        end else begin
          egress_ready = egress_random_state[12];
        end
      end
    endcase
  end

  // Monitors

  // Take one accepted beat through the parser the block must follow.
  task automatic take_beat(input int index);
    logic first;
    logic [127:0] data;
    first = stream[index][128];
    data = stream[index][127:0];
    accept_cycle[index] = cycle;
    if (parse_state == EXPECT_HEADER) begin
      if (first) begin
        if (beat_kind[index] != KIND_HEADER) begin
          report_error($sformatf("bench parser: beat %0d taken as a header out of order", index));
        end
        parse_message = beat_message[index];
        message_queue[queue_tail % MAX_SEQUENCES] = parse_message;
        queue_tail = queue_tail + 1;
        page_total = sequence_page_beats(data, token_limit);
        page_left = page_total;
        query_left = QUERY_BEATS;
        parse_state = IN_QUERY;
      end else begin
        drops_seen = drops_seen + 1;
      end
    end else begin
      if (first) begin
        framing_seen = framing_seen + 1;
      end
      if (parse_state == IN_QUERY) begin
        query_left = query_left - 1;
        if (query_left == 0) begin
          parse_state = (page_left > 0) ? IN_PAGES : EXPECT_HEADER;
        end
      end else begin
        page_left = page_left - 1;
        if (page_left == 0) begin
          parse_state = EXPECT_HEADER;
        end
      end
    end
  endtask

  // Check one output beat against the message at the head of the queue.
  task automatic check_output();
    int message;
    logic [256:0] want;
    logic want_first;
    int head;
    int channel;
    int words;
    string located;
    if (queue_head == queue_tail) begin
      report_error($sformatf("output beat with no message expected: first %0d last %0d data %064h", egress_first,
                             egress_last, egress_data));
      return;
    end
    message = message_queue[queue_head % MAX_SEQUENCES];
    want = expect_out[MESSAGE_BEATS * message + out_beat];
    want_first = (out_beat == 0);
    if (egress_first !== want_first || egress_last !== want[256] || egress_data !== want[255:0]) begin
      wrong_beats = wrong_beats + 1;
      message_wrong[message] = message_wrong[message] + 1;

      // name the first wrong output word of the beat
      head = out_beat / HEAD_BEATS;
      channel = -1;
      words = 0;
      for (int element = 0; element < 16; element++) begin
        if (egress_data[16*element +: 16] !== want[16*element +: 16]) begin
          words = words + 1;
          if (channel < 0) begin
            channel = 16 * (out_beat % HEAD_BEATS) + element;
            located = $sformatf("message %0d head %0d channel %0d: expected 0x%04h, got 0x%04h", message, head,
                                channel, want[16*element +: 16], egress_data[16*element +: 16]);
          end
        end
      end
      if (channel < 0) begin
        located = $sformatf("message %0d beat %0d: egress_first or egress_last wrong", message, out_beat);
      end
      if (first_wrong_word.len() == 0) begin
        first_wrong_word = located;
      end
      report_error($sformatf("%s (%0d wrong words in beat %0d, head %0d); expected first %0d %01h%064h, got first %0d %01h%064h",
                             located, words, out_beat, head, want_first, want[256], want[255:0], egress_first,
                             egress_last, egress_data));
    end
    out_beat = out_beat + 1;
    if (out_beat == MESSAGE_BEATS) begin
      out_beat = 0;
      queue_head = queue_head + 1;
      messages_done = messages_done + 1;
      messages_after_reset = messages_after_reset + 1;
      message_done_cycle = cycle;
      last_message_done = message;
      if (!finished) begin
        $display("%s: message %0d of %0d (%0d tokens) checked at cycle %0d, %0d wrong beats", test_name, message,
                 message_total - 1, message_count[message], cycle, message_wrong[message]);
      end
    end
  endtask

  // Frame one output beat as a receiver that is never reset would.
  task automatic receive_beat();
    if (egress_first) begin
      if (receiver_open) begin
        receiver_discarded = receiver_discarded + 1;
        if (!finished) begin
          $display("%s: receiver discards a message cut off after %0d beats at cycle %0d", test_name, receiver_beats,
                   cycle);
        end
      end
      receiver_open = 1'b1;
      receiver_beats = 0;
    end else if (!receiver_open) begin
      report_error("receiver: output beat without egress_first outside a message");
      return;
    end
    receiver_beats = receiver_beats + 1;
    if (egress_last) begin
      if (receiver_beats != MESSAGE_BEATS) begin
        report_error($sformatf("receiver: egress_last on beat %0d of a message", receiver_beats - 1));
      end
      receiver_open = 1'b0;
      receiver_messages = receiver_messages + 1;
    end else if (receiver_beats >= MESSAGE_BEATS) begin
      report_error($sformatf("receiver: no egress_last after %0d beats", receiver_beats));
      receiver_open = 1'b0;
    end
  endtask

  // Forget what a core reset discards, once it has reached the ports.
  task automatic reset_acts();
    int truncated;
    reset_pending = 1'b0;
    if (send_index == 0 && queue_tail == 0) begin
      return;
    end
    truncated = (queue_head != queue_tail) ? message_queue[queue_head % MAX_SEQUENCES] : -1;
    $display("%s: reset acts after clk edge %0d from rst_n falling (last transfer at edge %0d); message %0d cut at beat %0d, %s",
             test_name, reset_fall_edges, reset_last_transfer, truncated, out_beat, ingress_position());
    queue_head = queue_tail;
    out_beat = 0;
    parse_state = EXPECT_HEADER;
    egress_was_stalled = 1'b0;
    core_resets = core_resets + 1;
    messages_after_reset = 0;
  endtask

  // Follow the reset pins. The count of edges since a pin moved starts at the next edge.
  always @(negedge rst_n) begin
    reset_pending = 1'b1;
    reset_fall_edges = 0;
    reset_rise_edges = -1;
    reset_last_transfer = 0;
  end

  always @(posedge rst_n) begin
    reset_rise_edges = 0;
  end

  always @(negedge axi_rst_n) begin
    axi_fall_edges = 0;
    axi_rise_edges = -1;
  end

  always @(posedge axi_rst_n) begin
    axi_rise_edges = 0;
  end

  // Check that the control outputs move only just after a rising edge of their clock.
  task automatic check_aligned(input string name, input logic value, input realtime edge_time, input string clock);
    realtime since;
    since = $realtime - edge_time;
    if (!monitor_on || finished) begin
      return;
    end
    if (since > EDGE_WINDOW_NS) begin
      late_changes = late_changes + 1;
      report_error($sformatf("%s changed to %0d at %0.3f ns, %0.3f ns after the last rising edge of %s", name, value,
                             $realtime, since, clock));
    end else begin
      aligned_changes = aligned_changes + 1;
    end
  endtask

  // With scan_mode at 1 the AXI reset pin reaches the output gates directly, so the AXI outputs
  // may also move at the moment that the pin does.
  function automatic realtime axi_change_origin();
    if (scan_mode && axi_pin_time > axi_rise_time) begin
      return axi_pin_time;
    end
    return axi_rise_time;
  endfunction

  always @(ingress_ready) check_aligned("ingress_ready", ingress_ready, clk_rise_time, "clk");
  always @(egress_valid) check_aligned("egress_valid", egress_valid, clk_rise_time, "clk");
  always @(egress_first) check_aligned("egress_first", egress_first, clk_rise_time, "clk");
  always @(egress_last) check_aligned("egress_last", egress_last, clk_rise_time, "clk");
  always @(s_axi_awready) check_aligned("s_axi_awready", s_axi_awready, axi_change_origin(), "axi_clk");
  always @(s_axi_wready) check_aligned("s_axi_wready", s_axi_wready, axi_change_origin(), "axi_clk");
  always @(s_axi_bvalid) check_aligned("s_axi_bvalid", s_axi_bvalid, axi_change_origin(), "axi_clk");
  always @(s_axi_arready) check_aligned("s_axi_arready", s_axi_arready, axi_change_origin(), "axi_clk");
  always @(s_axi_rvalid) check_aligned("s_axi_rvalid", s_axi_rvalid, axi_change_origin(), "axi_clk");

  // Sample both streams at each clk edge, before the block updates them.
  always @(posedge clk) begin
    bit closed;
    ingress_accepted_last = 1'b0;
    if (reset_fall_edges >= 0) begin
      reset_fall_edges = reset_fall_edges + 1;
    end
    if (reset_rise_edges >= 0) begin
      reset_rise_edges = reset_rise_edges + 1;
    end
    if (monitor_on && !finished) begin

      // ports closed while the reset holds the logic behind them
      closed = reset_fall_edges > RESET_CLOSE_EDGES && (!rst_n || reset_rise_edges <= RESET_OPEN_EDGES);
      if (closed && ingress_ready !== 1'b0) begin
        report_error($sformatf("ingress_ready %0d at clk edge %0d after rst_n fell (%s)", ingress_ready,
                               reset_fall_edges, rst_n ? "released" : "held"));
      end
      if (closed && egress_valid !== 1'b0) begin
        report_error($sformatf("egress_valid %0d at clk edge %0d after rst_n fell (%s)", egress_valid,
                               reset_fall_edges, rst_n ? "released" : "held"));
      end
      if (hold_check && ingress_ready) begin
        report_error("ingress_ready high with CONTROL.ENABLE = 0 where a header is expected");
      end

      // ingress
      if (ingress_valid && ingress_ready) begin
        if (reset_pending) begin
          reset_last_transfer = reset_fall_edges;
        end
        take_beat(send_index);
        send_index = send_index + 1;
        offer_wait = (send_index < stream_length) ? stream_delay[send_index] : 0;
        ingress_accepted_last = 1'b1;
        last_progress_cycle = cycle;
      end else if (ingress_valid && send_index < stream_length) begin
        offer_stalls[send_index] = offer_stalls[send_index] + 1;
      end

      // egress, where a beat may vanish only once a reset is on its way
      if (egress_was_stalled && !reset_pending) begin
        if (!egress_valid || egress_data !== egress_held_data || egress_first !== egress_held_first ||
            egress_last !== egress_held_last) begin
          report_error($sformatf("egress beat changed while stalled: held %0d %01h%064h, now valid %0d %0d %01h%064h",
                                 egress_held_first, egress_held_last, egress_held_data, egress_valid, egress_first,
                                 egress_last, egress_data));
        end
      end
      if (egress_valid && first_egress_cycle < 0) begin
        first_egress_cycle = cycle;
      end
      if (egress_valid && egress_ready) begin
        if (reset_pending) begin
          reset_last_transfer = reset_fall_edges;
        end
        receive_beat();
        check_output();
        last_progress_cycle = cycle;
      end
      egress_was_stalled = egress_valid && !egress_ready;
      egress_held_data = egress_data;
      egress_held_first = egress_first;
      egress_held_last = egress_last;

      // Treat every transfer up to here as the work of the logic before the reset, since
      // none after the release can come this early.
      if (reset_pending && rst_n && reset_fall_edges >= RESET_CLOSE_EDGES) begin
        reset_acts();
      end
    end
    cycle = cycle + 1;
  end

  // Sample the AXI channels at each axi_clk edge.
  always @(posedge axi_clk) begin
    bit closed;
    if (axi_fall_edges >= 0) begin
      axi_fall_edges = axi_fall_edges + 1;
    end
    if (axi_rise_edges >= 0) begin
      axi_rise_edges = axi_rise_edges + 1;
    end
    if (monitor_on && !finished) begin
      closed = axi_fall_edges > AXI_RESET_CLOSE_EDGES && (!axi_rst_n || axi_rise_edges <= RESET_OPEN_EDGES);
      if (closed && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
                     s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
        report_error($sformatf("AXI ready or valid high at axi_clk edge %0d after axi_rst_n fell (aw %0d w %0d ar %0d b %0d r %0d)",
                               axi_fall_edges, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                               s_axi_rvalid));
      end
      if (s_axi_awvalid && s_axi_wvalid && s_axi_awready !== s_axi_wready) begin
        report_error($sformatf("awready %0d and wready %0d differ with both channels valid", s_axi_awready,
                               s_axi_wready));
      end
      if (b_was_stalled && axi_rst_n && (!s_axi_bvalid || s_axi_bresp !== b_held_response)) begin
        report_error("write response changed while stalled");
      end
      if (r_was_stalled && axi_rst_n && (!s_axi_rvalid || s_axi_rdata !== r_held_value ||
                                         s_axi_rresp !== r_held_response)) begin
        report_error("read response changed while stalled");
      end
      if (s_axi_awvalid && s_axi_awready && axi_rst_n) begin
        aw_count = aw_count + 1;
        aw_edge = axi_edge;
      end
      if (s_axi_wvalid && s_axi_wready && axi_rst_n) begin
        w_count = w_count + 1;
      end
      if (s_axi_bvalid && s_axi_bready && axi_rst_n) begin
        b_count = b_count + 1;
        b_response = s_axi_bresp;
      end
      if (s_axi_arvalid && s_axi_arready && axi_rst_n) begin
        ar_count = ar_count + 1;
        ar_edge = axi_edge;
      end
      if (s_axi_rvalid && s_axi_rready && axi_rst_n) begin
        r_count = r_count + 1;
        r_value = s_axi_rdata;
        r_response = s_axi_rresp;
      end
      b_was_stalled = s_axi_bvalid && !s_axi_bready && axi_rst_n;
      b_held_response = s_axi_bresp;
      r_was_stalled = s_axi_rvalid && !s_axi_rready && axi_rst_n;
      r_held_value = s_axi_rdata;
      r_held_response = s_axi_rresp;
    end
    axi_edge = axi_edge + 1;
  end

  // Stop a run that hangs or runs away.
  always @(negedge clk) begin
    if (monitor_on && !finished) begin
      if (cycle > cycle_limit || (!stall_phase && cycle - last_progress_cycle > PROGRESS_TIMEOUT)) begin
        report_error($sformatf("watchdog: no progress since cycle %0d; beat %0d of %0d offered (%s), %0d of %0d messages done, output beat %0d",
                               last_progress_cycle, send_index, stream_length,
                               send_index < stream_length ? kind_name(beat_kind[send_index]) : "end",
                               messages_done, message_total, out_beat));
        finish_run();
      end
    end
  end

  // AXI master

  task automatic axi_wait_edge();
    @(posedge axi_clk);
    @(negedge clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    int aw_start;
    int w_start;
    int b_start;
    int waited;
    @(negedge clk);
    aw_start = aw_count;
    w_start = w_count;
    b_start = b_count;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    waited = 0;
    while ((s_axi_awvalid || s_axi_wvalid) && waited < AXI_TIMEOUT) begin
      axi_wait_edge();
      if (aw_count != aw_start) begin
        s_axi_awvalid = 1'b0;
      end
      if (w_count != w_start) begin
        s_axi_wvalid = 1'b0;
      end
      waited = waited + 1;
    end
    while (b_count == b_start && waited < AXI_TIMEOUT) begin
      axi_wait_edge();
      waited = waited + 1;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (b_count == b_start) begin
      report_error($sformatf("AXI write to 0x%03h timed out", address));
      response = 2'b11;
    end else begin
      response = b_response;
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int ar_start;
    int r_start;
    int waited;
    @(negedge clk);
    ar_start = ar_count;
    r_start = r_count;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    waited = 0;
    while (ar_count == ar_start && waited < AXI_TIMEOUT) begin
      axi_wait_edge();
      waited = waited + 1;
    end
    s_axi_arvalid = 1'b0;
    while (r_count == r_start && waited < AXI_TIMEOUT) begin
      axi_wait_edge();
      waited = waited + 1;
    end
    if (r_count == r_start) begin
      report_error($sformatf("AXI read of 0x%03h timed out", address));
      data = 32'hDEAD_DEAD;
      response = 2'b11;
    end else begin
      data = r_value;
      response = r_response;
    end
  endtask

  function automatic string register_name(input logic [11:0] address);
    case (address)
      ADDRESS_ID: return "ID";
      ADDRESS_CONTROL: return "CONTROL";
      ADDRESS_TOKEN_LIMIT: return "TOKEN_LIMIT";
      ADDRESS_STATUS: return "STATUS";
      ADDRESS_ERROR: return "ERROR";
      ADDRESS_DROPPED: return "DROPPED";
      ADDRESS_MESSAGES: return "MESSAGES";
      default: return $sformatf("offset 0x%03h", address);
    endcase
  endfunction

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [1:0] response);
    logic [31:0] data;
    logic [1:0] got;
    axi_read(address, data, got);
    if (data !== value || got !== response) begin
      report_error($sformatf("read of %s: expected 0x%08h response %0d, got 0x%08h response %0d",
                             register_name(address), value, response, data, got));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                              input logic [1:0] response);
    logic [1:0] got;
    axi_write(address, value, strobe, got);
    if (got !== response) begin
      report_error($sformatf("write of 0x%08h (strobe %04b) to %s: expected response %0d, got %0d", value, strobe,
                             register_name(address), response, got));
    end
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] got;
    axi_read(address, data, got);
    if (got !== RESPONSE_OKAY) begin
      report_error($sformatf("read of %s: response %0d", register_name(address), got));
    end
  endtask

  // Run steps

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit run_done();
    return send_index >= stream_length && queue_head == queue_tail && out_beat == 0;
  endfunction

  task automatic wait_until_done();
    while (!run_done()) begin
      @(negedge clk);
    end
    wait_cycles(300);
  endtask

  // Read the registers the run leaves behind.
  task automatic check_final_registers(input logic [31:0] error_value);
    $display("%s: reading registers at cycle %0d", test_name, cycle);
    expect_read(ADDRESS_ERROR, error_value, RESPONSE_OKAY);
    expect_read(ADDRESS_DROPPED, drops_seen, RESPONSE_OKAY);
    expect_read(ADDRESS_MESSAGES, messages_done, RESPONSE_OKAY);
    expect_read(ADDRESS_STATUS, 32'h0, RESPONSE_OKAY);
    if (framing_seen != static_framing && core_resets == 0) begin
      report_error($sformatf("bench parser saw %0d framing beats, expected %0d", framing_seen, static_framing));
    end
  endtask

  function automatic logic [31:0] framing_bit();
    return (framing_seen > 0) ? ERROR_FRAMING : 32'h0;
  endfunction

  // Check that every message came out whole when no reset intervened.
  task automatic check_all_messages();
    if (messages_done != message_total) begin
      report_error($sformatf("%0d of %0d messages completed", messages_done, message_total));
    end
    if (drops_seen != static_drops) begin
      report_error($sformatf("bench parser dropped %0d beats, expected %0d", drops_seen, static_drops));
    end
  endtask

  // Wait for a point between clk edges: offset_ns after a rising edge, or a quarter
  // period after a falling edge when offset_ns is negative.
  task automatic wait_clk_phase(input real offset_ns);
    if (offset_ns < 0.0) begin
      @(negedge clk);
      #(period_ns / 4.0);
    end else begin
      @(posedge clk);
      #(offset_ns);
    end
  endtask

  // Pull rst_n low between edges for a number of clk edges. The sender either goes on
  // or withdraws at once, skips to the next header and offers it from the release on.
  task automatic core_reset(input int low_cycles, input bit skip_to_header, input real offset_ns,
                            input string where);
    int beat;
    wait_clk_phase(offset_ns);
    $display("%s: rst_n low at %0.3f ns (cycle %0d) for %0d cycles, %s; beat %0d (%s) offered, message %0d at beat %0d",
             test_name, $realtime, cycle, low_cycles, where, send_index,
             send_index < stream_length ? kind_name(beat_kind[send_index]) : "end",
             (queue_head != queue_tail) ? message_queue[queue_head % MAX_SEQUENCES] : -1, out_beat);
    rst_n = 1'b0;
    if (skip_to_header) begin
      ingress_hold = 1'b1;
      ingress_valid = 1'b0;
      beat = send_index;
      while (beat < stream_length && beat_kind[beat] != KIND_HEADER) begin
        beat = beat + 1;
      end
      $display("%s: sender withdraws and skips to the header at beat %0d", test_name, beat);
      send_index = beat;
    end
    repeat (low_cycles - 1) begin
      if (offset_ns < 0.0) begin
        @(negedge clk);
      end else begin
        @(posedge clk);
      end
    end
    wait_clk_phase(offset_ns);
    rst_n = 1'b1;
    $display("%s: rst_n high at %0.3f ns (cycle %0d), beat %0d (%s) next", test_name, $realtime, cycle, send_index,
             send_index < stream_length ? kind_name(beat_kind[send_index]) : "end");

    // offer the header once no transfer can reach the logic before the reset
    if (skip_to_header) begin
      while (reset_fall_edges < RESET_CLOSE_EDGES) begin
        @(posedge clk);
      end
      ingress_hold = 1'b0;
      $display("%s: header offered from cycle %0d, clk edge %0d after rst_n fell", test_name, cycle,
               reset_fall_edges);
    end
  endtask

  function automatic bit egress_mid_message(input int low, input int high);
    return queue_head != queue_tail && out_beat >= low && out_beat <= high &&
           message_queue[queue_head % MAX_SEQUENCES] >= 1;
  endfunction

  function automatic bit ingress_mid_page(input int offset);
    return parse_state == IN_PAGES && ((page_total - page_left) % PAGE_BEATS) >= offset &&
           ((page_total - page_left) % PAGE_BEATS) < PAGE_BEATS - 20;
  endfunction

  function automatic string ingress_position();
    if (parse_state == IN_PAGES) begin
      return $sformatf("page beat %0d of message %0d", page_total - page_left, parse_message);
    end else if (parse_state == IN_QUERY) begin
      return $sformatf("query beat %0d of message %0d", QUERY_BEATS - query_left, parse_message);
    end
    return "header expected";
  endfunction

  // Wait for a condition on the bench state, failing if the stream runs out first. No
  // point lies within eight beats of the end of a message, so no message can complete
  // while a reset is on its way and lose its count.
  task automatic wait_for_mid_traffic(input int kind, input string label, output bit found);
    bit near_end;
    found = 1'b0;
    while (!found && send_index < stream_length - PAGE_BEATS) begin
      @(negedge clk);
      near_end = queue_head != queue_tail && out_beat > MESSAGE_BEATS - 8;
      case (kind)
        0: found = egress_mid_message(8, 24) && ingress_mid_page(16);
        1: found = ingress_mid_page(150) && messages_after_reset >= 1 && cycle - message_done_cycle > 8 && !near_end;
        2: found = egress_mid_message(1, 4) && cycle - message_done_cycle > 8;
        3: found = egress_mid_message(14, 18) && ingress_mid_page(16);
        default: found = egress_mid_message(10, 20);
      endcase
    end
    if (!found) begin
      report_error($sformatf("case %s too short: no point found for %s", case_name, label));
    end
  endtask

  // Compare the registers that a clk reset must leave alone.
  task automatic check_registers_kept(input logic [31:0] control, input logic [31:0] limit,
                                      input logic [31:0] error_value, input logic [31:0] dropped,
                                      input logic [31:0] messages);
    logic [31:0] value;
    expect_read(ADDRESS_ID, ID_VALUE, RESPONSE_OKAY);
    expect_read(ADDRESS_CONTROL, control, RESPONSE_OKAY);
    expect_read(ADDRESS_TOKEN_LIMIT, limit, RESPONSE_OKAY);
    expect_read(ADDRESS_ERROR, error_value, RESPONSE_OKAY);
    read_value(ADDRESS_DROPPED, value);
    if (value < dropped) begin
      report_error($sformatf("DROPPED fell from %0d to %0d across rst_n", dropped, value));
    end
    read_value(ADDRESS_MESSAGES, value);
    if (value < messages) begin
      report_error($sformatf("MESSAGES fell from %0d to %0d across rst_n", messages, value));
    end
  endtask

  // List the messages that came out wrong, with the first wrong word, whatever the count of errors shown.
  task automatic report_wrong_messages();
    string list;
    int count;
    list = "";
    count = 0;
    for (int message = 0; message < message_total; message++) begin
      if (message_wrong[message] > 0) begin
        list = {list, (count > 0) ? ", " : "", $sformatf("%0d", message)};
        count = count + 1;
      end
    end
    $display("%s: %0d of %0d messages wrong (%0d beats): %s", test_name, count, message_total, wrong_beats, list);
    $display("%s: first wrong word: %s", test_name, first_wrong_word);
    report_error($sformatf("%0d output beats were wrong in %0d messages", wrong_beats, count));
  endtask

  // Tests

  function automatic int count_flagged(input logic [31:0] flag);
    int count;
    count = 0;
    for (int message = 0; message < message_total; message++) begin
      if ((message_flags[message] & flag) != 0) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  task automatic test_stream();
    ingress_enable = 1'b1;
    wait_until_done();
    check_all_messages();
    check_final_registers(expected_error | framing_bit());
  endtask

  // Report the throughput figures of a stream sent without gaps.
  task automatic report_figures();
    longint window_sum;
    int pages;
    int figure;
    int switch_cycles;
    int switch_message;
    window_sum = 0;
    pages = 0;
    switch_cycles = 0;
    switch_message = -1;
    for (int message = 0; message < message_total; message++) begin
      if (message_pages[message] > 0) begin
        window_sum = window_sum + accept_cycle[message_last_page[message]] -
                     accept_cycle[message_first_page[message]] + 1;
        pages = pages + message_pages[message];
        if (message + 1 < message_total && offer_stalls[message_header[message + 1]] > switch_cycles) begin
          switch_cycles = offer_stalls[message_header[message + 1]];
          switch_message = message + 1;
        end
      end
    end
    if (pages == 0) begin
      report_error("no page was sent, figures not measured");
      return;
    end
    figure = (100 * window_sum) / (PAGE_TOKENS * pages);
    $display("%s: %0d page beat cycles over %0d pages; largest switch stall before message %0d", test_name,
             window_sum, pages, switch_message);
    $display("FIGURE token_cycles_x100 %0d", figure);
    $display("FIGURE switch_cycles %0d", switch_cycles);
    if (figure > TOKEN_CYCLES_BOUND) begin
      report_error($sformatf("token_cycles_x100 %0d above the bound %0d", figure, TOKEN_CYCLES_BOUND));
    end
    if (switch_cycles > SWITCH_CYCLES_BOUND) begin
      report_error($sformatf("switch_cycles %0d above the bound %0d", switch_cycles, SWITCH_CYCLES_BOUND));
    end
  endtask

  task automatic test_workload();
    test_stream();
    report_figures();
  endtask

  // Send a stream with held-back beats. Every header offered at once after a page must be taken at
  // the next edge, since the case relies on the switch that follows a late last beat, and the
  // held-back page beats of each position must be taken in every phase of the frame grid.
  task automatic test_late_beats();
    int header;
    int switches;
    int position;
    int held [0:PAGE_BEATS-1];
    bit [FRAME_CYCLES-1:0] phases [0:PAGE_BEATS-1];
    test_stream();

    // switches right behind the last page beat
    switches = 0;
    for (int message = 1; message < message_total; message++) begin
      header = message_header[message];
      if (stream_delay[header] == 0 && beat_kind[header - 1] == KIND_PAGE) begin
        switches = switches + 1;
        if (accept_cycle[header] != accept_cycle[header - 1] + 1) begin
          report_error($sformatf("header of message %0d taken %0d cycles after the last page beat of message %0d, not at the next edge",
                                 message, accept_cycle[header] - accept_cycle[header - 1], message - 1));
        end
      end
    end
    $display("%s: %0d headers offered at once after a page beat, each taken at the next edge unless reported",
             test_name, switches);

    // phases of the held-back page beats
    for (int index = 0; index < PAGE_BEATS; index++) begin
      held[index] = 0;
      phases[index] = '0;
    end
    for (int index = 0; index < stream_length; index++) begin
      if (stream_delay[index] > 0 && beat_kind[index] == KIND_PAGE && accept_cycle[index] >= 0) begin
        position = (index - message_first_page[beat_message[index]]) % PAGE_BEATS;
        held[position] = held[position] + 1;
        phases[position][accept_cycle[index] % FRAME_CYCLES] = 1'b1;
      end
    end
    for (int index = 0; index < PAGE_BEATS; index++) begin
      if (held[index] > 0) begin
        $display("%s: page beat %0d held back %0d times, taken in %0d of %0d frame phases (%b)", test_name, index,
                 held[index], $countones(phases[index]), FRAME_CYCLES, phases[index]);
        if (phases[index] != '1) begin
          report_error($sformatf("held-back page beat %0d missed frame phases (%b)", index, phases[index]));
        end
      end
    end
  endtask

  // Reset the core in mid-page and mid-egress, then again with a header offered at once.
  task automatic test_core_reset();
    bit found;
    logic [31:0] dropped;
    logic [31:0] messages;
    ingress_enable = 1'b1;

    // wait for the malformed header's flag
    while (messages_done < 1) begin
      @(negedge clk);
    end
    expect_read(ADDRESS_ERROR, ERROR_BAD_HEADER, RESPONSE_OKAY);

    // reset with the sender going on
    wait_for_mid_traffic(0, "mid-page and mid-egress reset", found);
    if (found) begin
      read_value(ADDRESS_DROPPED, dropped);
      read_value(ADDRESS_MESSAGES, messages);
      core_reset(3, 1'b0, -1.0, ingress_position());
      check_registers_kept(32'h1, token_limit, ERROR_BAD_HEADER, dropped, messages);
    end

    // reset with the next header offered from the release on
    wait_for_mid_traffic(1, "mid-page reset with a header after it", found);
    if (found) begin
      read_value(ADDRESS_DROPPED, dropped);
      read_value(ADDRESS_MESSAGES, messages);
      core_reset(6, 1'b1, -1.0, ingress_position());
      check_registers_kept(32'h1, token_limit, ERROR_BAD_HEADER, dropped, messages);
    end

    wait_until_done();
    if (messages_after_reset < 1) begin
      report_error("no whole message followed the last reset");
    end
    $display("%s: %0d resets, %0d messages whole after the last, %0d beats dropped", test_name, core_resets,
             messages_after_reset, drops_seen);
    check_final_registers(ERROR_BAD_HEADER | expected_error);
  endtask

  // Pulse rst_n for one cycle with an output message half sent, then again with a header
  // after it. The receiver is never reset and must find the next message by egress_first.
  task automatic test_egress_first();
    bit found;
    logic [31:0] dropped;
    logic [31:0] messages;
    int discarded;
    int cut_message;
    int cut_beats;
    ingress_enable = 1'b1;
    while (messages_done < 1) begin
      @(negedge clk);
    end
    wait_for_mid_traffic(3, "one-cycle reset with a message half sent", found);
    if (found) begin
      read_value(ADDRESS_DROPPED, dropped);
      read_value(ADDRESS_MESSAGES, messages);
      discarded = receiver_discarded;
      core_reset(1, 1'b0, -1.0, ingress_position());
      check_registers_kept(32'h1, token_limit, ERROR_BAD_HEADER, dropped, messages);

      // the next message must start with egress_first and arrive whole
      while (messages_after_reset < 1 && !run_done()) begin
        @(negedge clk);
      end
      cut_beats = receiver_beats;
      if (receiver_discarded != discarded + 1) begin
        report_error($sformatf("receiver discarded %0d messages after the reset, expected the one cut off",
                               receiver_discarded - discarded));
      end
      if (messages_after_reset < 1) begin
        report_error("no message came out after the reset");
      end else if (message_wrong[last_message_done] != 0) begin
        report_error($sformatf("message %0d after the reset had %0d wrong beats", last_message_done,
                               message_wrong[last_message_done]));
      end else begin
        $display("%s: message %0d received whole after the cut message was discarded", test_name,
                 last_message_done);
      end
    end
    wait_for_mid_traffic(1, "one-cycle reset with a header after it", found);
    if (found) begin
      core_reset(1, 1'b1, -1.0, ingress_position());
    end
    wait_until_done();
    if (messages_after_reset < 1) begin
      report_error("no whole message followed the last reset");
    end
    if (receiver_messages != messages_done) begin
      report_error($sformatf("receiver framed %0d whole messages, %0d were checked", receiver_messages,
                             messages_done));
    end
    $display("%s: %0d resets, %0d messages discarded by the receiver, %0d messages whole after the last reset, %0d beats dropped",
             test_name, core_resets, receiver_discarded, messages_after_reset, drops_seen);
    check_final_registers(ERROR_BAD_HEADER | expected_error);
  endtask

  // Pulse axi_rst_n, then rst_n, each falling and rising 100 ps after a rising edge of
  // its clock in mid-traffic, and make an access in the first cycle after each.
  task automatic test_unaligned_reset();
    bit found;
    int messages_before;
    int aw_start;
    int ar_start;
    int b_start;
    int r_start;
    int done_before_read;
    int messages_at_assert;
    int header;
    int released;
    logic [31:0] value;
    messages_before = 0;
    ingress_enable = 1'b1;
    while (messages_done < 1) begin
      @(negedge clk);
    end
    expect_read(ADDRESS_ERROR, ERROR_BAD_HEADER, RESPONSE_OKAY);
    begin
      // leave a write response and a read response outstanding
      @(negedge clk);
      aw_start = aw_count;
      ar_start = ar_count;
      b_start = b_count;
      r_start = r_count;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      s_axi_awaddr = ADDRESS_TOKEN_LIMIT;
      s_axi_wdata = token_limit - 1;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_araddr = ADDRESS_ERROR;
      s_axi_arvalid = 1'b1;
      repeat (8) begin
        axi_wait_edge();
        if (aw_count != aw_start) begin
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
        end
        if (ar_count != ar_start) begin
          s_axi_arvalid = 1'b0;
        end
      end
      if (s_axi_awvalid || s_axi_arvalid || !s_axi_bvalid || !s_axi_rvalid) begin
        report_error($sformatf("transactions not outstanding before axi_rst_n (awvalid %0d arvalid %0d bvalid %0d rvalid %0d)",
                               s_axi_awvalid, s_axi_arvalid, s_axi_bvalid, s_axi_rvalid));
      end
    end

    // pull axi_rst_n low just after an axi_clk edge early in an output message
    wait_for_mid_traffic(2, "axi_rst_n in mid-traffic", found);
    if (found) begin
      @(posedge axi_clk);
      #(RESET_OFFSET_NS);
      $display("%s: axi_rst_n low at %0.3f ns (cycle %0d), output message %0d at beat %0d, responses pending (b %0d r %0d)",
               test_name, $realtime, cycle, message_queue[queue_head % MAX_SEQUENCES], out_beat, s_axi_bvalid,
               s_axi_rvalid);
      axi_rst_n = 1'b0;
      messages_at_assert = messages_done;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      token_limit = 32'hFFFF;
      repeat (4) @(posedge axi_clk);
      #(RESET_OFFSET_NS);
      axi_rst_n = 1'b1;
      messages_before = messages_done;
      if (messages_done != messages_at_assert) begin
        report_error("a message completed during axi_rst_n, so the counts cannot be exact");
      end
      $display("%s: axi_rst_n high at %0.3f ns (cycle %0d)", test_name, $realtime, cycle);

      // offer a read in the first cycle after the reset
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
      b_start = b_count;
      r_start = r_count;
      expect_read(ADDRESS_ID, ID_VALUE, RESPONSE_OKAY);
      if (r_count != r_start + 1) begin
        report_error($sformatf("%0d read responses after axi_rst_n for one read", r_count - r_start));
      end
      if (b_count != b_start) begin
        report_error("a write response from before axi_rst_n came out after it");
      end
      $display("%s: read offered after axi_rst_n answered at axi_clk edge %0d after the release", test_name,
               axi_rise_edges);
      expect_write(ADDRESS_CONTROL, 32'h1, 4'hF, RESPONSE_OKAY);

      // registers are back at reset values
      expect_read(ADDRESS_CONTROL, 32'h1, RESPONSE_OKAY);
      expect_read(ADDRESS_TOKEN_LIMIT, 32'h0000_FFFF, RESPONSE_OKAY);
      expect_read(ADDRESS_ERROR, 32'h0, RESPONSE_OKAY);
      expect_read(ADDRESS_DROPPED, 32'h0, RESPONSE_OKAY);
      done_before_read = messages_done;
      read_value(ADDRESS_MESSAGES, value);
      if (value < done_before_read - messages_before || value > messages_done - messages_before) begin
        report_error($sformatf("MESSAGES %0d after axi_rst_n, expected %0d", value, messages_done - messages_before));
      end
    end

    // pull rst_n low just after a clk edge in mid-page, and offer the next header at once
    wait_for_mid_traffic(1, "rst_n in mid-traffic", found);
    if (found) begin
      core_reset(6, 1'b1, RESET_OFFSET_NS, ingress_position());
      header = send_index;
      released = cycle;
      while (accept_cycle[header] < 0 && cycle < released + 200) begin
        @(negedge clk);
      end
      if (accept_cycle[header] < 0) begin
        report_error($sformatf("header at beat %0d offered after rst_n not taken within 200 cycles", header));
      end else begin
        $display("%s: header offered in the first cycle after rst_n rose taken at cycle %0d, clk edge %0d after the release",
                 test_name, accept_cycle[header], reset_rise_edges - (cycle - 1 - accept_cycle[header]));
      end
    end
    wait_until_done();
    if (messages_after_reset < 1) begin
      report_error("no whole message followed the core reset");
    end
    if (receiver_messages != messages_done) begin
      report_error($sformatf("receiver framed %0d whole messages, %0d were checked", receiver_messages,
                             messages_done));
    end

    // counts restart from the register reset and survive the core reset
    expect_read(ADDRESS_ERROR, expected_error, RESPONSE_OKAY);
    expect_read(ADDRESS_DROPPED, 32'h0, RESPONSE_OKAY);
    expect_read(ADDRESS_MESSAGES, messages_done - messages_before, RESPONSE_OKAY);
    expect_read(ADDRESS_STATUS, 32'h0, RESPONSE_OKAY);
    test_scan_mode_resets();
  endtask

  // Pulse both reset pins with scan_mode at 1 and scan_en at 0, as in a capture cycle, where
  // each pin must act directly, without its synchronizer. The idle ingress must close two clk
  // edges earlier than through the synchronizer, and the AXI outputs must fall at once, with the
  // registers reset at the one axi_clk edge at which axi_rst_n is low.
  task automatic test_scan_mode_resets();
    logic [31:0] dropped;
    logic [31:0] messages;
    logic [31:0] limit;
    int aw_start;
    int ar_start;
    int waited;

    $display("%s: scan_mode = 1 with scan_en = 0 from cycle %0d", test_name, cycle);
    read_value(ADDRESS_DROPPED, dropped);
    read_value(ADDRESS_MESSAGES, messages);
    read_value(ADDRESS_TOKEN_LIMIT, limit);
    @(negedge clk);
    scan_mode = 1'b1;
    wait_cycles(4);
    if (ingress_ready !== 1'b1) begin
      report_error("ingress_ready not high in scan mode with the core idle and ENABLE = 1");
    end

    // rst_n low across four clk edges, with ingress_ready sampled closed at edges 3 and 4
    wait_clk_phase(RESET_OFFSET_NS);
    rst_n = 1'b0;
    $display("%s: rst_n low at %0.3f ns (cycle %0d) in scan mode", test_name, $realtime, cycle);
    for (int edge_index = 1; edge_index <= 3; edge_index++) begin
      @(posedge clk);
      @(negedge clk);
      if (edge_index >= 2 && ingress_ready !== 1'b0) begin
        report_error($sformatf("ingress_ready %0d after clk edge %0d with rst_n low in scan mode, where it must close after edge 2",
                               ingress_ready, edge_index));
      end
    end
    wait_clk_phase(RESET_OFFSET_NS);
    rst_n = 1'b1;
    waited = 0;
    while (ingress_ready !== 1'b1 && waited < 40) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (ingress_ready !== 1'b1) begin
      report_error("ingress_ready not back within 40 cycles of rst_n rising in scan mode");
    end else begin
      $display("%s: ingress_ready high again %0d cycles after rst_n rose in scan mode", test_name, waited);
    end
    check_registers_kept(32'h1, limit, expected_error, dropped, messages);

    // leave a write response and a read response outstanding
    @(negedge clk);
    aw_start = aw_count;
    ar_start = ar_count;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = ADDRESS_TOKEN_LIMIT;
    s_axi_wdata = 32'h0000_0ABC;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = ADDRESS_ID;
    s_axi_arvalid = 1'b1;
    repeat (8) begin
      axi_wait_edge();
      if (aw_count != aw_start) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (ar_count != ar_start) begin
        s_axi_arvalid = 1'b0;
      end
    end
    if (s_axi_awvalid || s_axi_arvalid || s_axi_bvalid !== 1'b1 || s_axi_rvalid !== 1'b1) begin
      report_error($sformatf("responses not outstanding before axi_rst_n in scan mode (awvalid %0d arvalid %0d bvalid %0d rvalid %0d)",
                             s_axi_awvalid, s_axi_arvalid, s_axi_bvalid, s_axi_rvalid));
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;

    // axi_rst_n low across exactly one axi_clk edge
    @(posedge axi_clk);
    #(RESET_OFFSET_NS);
    axi_pin_time = $realtime;
    axi_rst_n = 1'b0;
    #(EDGE_WINDOW_NS);
    $display("%s: axi_rst_n low at %0.3f ns (cycle %0d) in scan mode, responses now b %0d r %0d", test_name,
             axi_pin_time, cycle, s_axi_bvalid, s_axi_rvalid);
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0 || s_axi_arready !== 1'b0 ||
        s_axi_rvalid !== 1'b0) begin
      report_error($sformatf("AXI outputs not low at once after axi_rst_n fell in scan mode (aw %0d w %0d b %0d ar %0d r %0d)",
                             s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
    end
    @(posedge axi_clk);
    #(RESET_OFFSET_NS);
    axi_pin_time = $realtime;
    axi_rst_n = 1'b1;

    // the responses in flight are dropped, and the synchronizer settles before scan_mode returns to 0
    repeat (8) begin
      axi_wait_edge();
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
        report_error($sformatf("response kept across axi_rst_n in scan mode (bvalid %0d rvalid %0d)", s_axi_bvalid,
                               s_axi_rvalid));
      end
    end
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    axi_wait_edge();
    @(negedge clk);
    scan_mode = 1'b0;
    $display("%s: scan_mode = 0 from cycle %0d", test_name, cycle);
    repeat (8) begin
      axi_wait_edge();
    end

    // the registers took their reset values at the one edge
    expect_read(ADDRESS_CONTROL, 32'h1, RESPONSE_OKAY);
    expect_read(ADDRESS_TOKEN_LIMIT, 32'h0000_FFFF, RESPONSE_OKAY);
    expect_read(ADDRESS_ERROR, 32'h0, RESPONSE_OKAY);
    expect_read(ADDRESS_DROPPED, 32'h0, RESPONSE_OKAY);
    expect_read(ADDRESS_MESSAGES, 32'h0, RESPONSE_OKAY);
    expect_read(ADDRESS_STATUS, 32'h0, RESPONSE_OKAY);
  endtask

  // Hold egress_ready low from the first output beat, so that the first sequence's drain
  // waits while the second sequence fills both page slots and its third page waits for the
  // key-scale bank of its slot. Then let go, so that the second sequence's first two pages
  // run back to back and the third page's key scales arrive while the first page's last
  // key slices are still on their way.
  task automatic test_key_scale_refill();
    int blocked;
    int held_from;
    int released;
    int refill;
    int waited;
    egress_policy = READY_HELD;
    stall_phase = 1'b1;
    ingress_enable = 1'b1;
    if (message_total < 2 || message_pages[1] < 3) begin
      report_error($sformatf("case %s has no second sequence of three pages or more", case_name));
      return;
    end
    refill = message_first_page[1] + 2 * PAGE_BEATS;
    while (first_egress_cycle < 0 && cycle < 8000) begin
      @(negedge clk);
    end
    if (first_egress_cycle < 0) begin
      report_error("no output beat offered by cycle 8000");
      first_egress_cycle = cycle;
    end
    held_from = first_egress_cycle;
    blocked = 0;
    while (cycle < held_from + 12000 && !(cycle >= held_from + 4000 && blocked >= 200)) begin
      @(negedge clk);
      blocked = (ingress_valid && !ingress_accepted_last) ? blocked + 1 : 0;
    end
    $display("%s: egress held for %0d cycles from cycle %0d; %0d headers taken; ingress blocked for %0d cycles at beat %0d (%s)",
             test_name, cycle - held_from, held_from, queue_tail, blocked, send_index,
             send_index < stream_length ? kind_name(beat_kind[send_index]) : "end");
    if (blocked < 200) begin
      report_error("the ingress never stalled while the egress was held");
    end
    if (queue_tail < 2) begin
      report_error("the stall did not reach a sequence switch");
    end
    if (send_index != refill) begin
      report_error($sformatf("ingress blocked at beat %0d, not at the first key-scale beat %0d of message 1's third page",
                             send_index, refill));
    end
    if (messages_done != 0 || out_beat != 0) begin
      report_error("output beats were taken while egress_ready was low");
    end

    // let go and follow the third page's key-scale beats
    egress_policy = READY_ALWAYS;
    stall_phase = 1'b0;
    released = cycle;
    last_progress_cycle = cycle;
    $display("%s: egress_ready high from cycle %0d", test_name, released);
    waited = 0;
    while (accept_cycle[refill + 31] < 0 && waited < 4000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (accept_cycle[refill + 31] < 0) begin
      report_error("the third page's key-scale beats were not taken within 4000 cycles of the release");
    end else begin
      $display("%s: third page key-scale beats 0, 14, 15, 30, 31 taken at cycles %0d, %0d, %0d, %0d, %0d (release + %0d to + %0d)",
               test_name, accept_cycle[refill], accept_cycle[refill + 14], accept_cycle[refill + 15],
               accept_cycle[refill + 30], accept_cycle[refill + 31], accept_cycle[refill] - released,
               accept_cycle[refill + 31] - released);
    end
    wait_until_done();
    check_all_messages();
    check_final_registers(expected_error);
  endtask

  task automatic test_bad_header();
    test_stream();

    // clear BAD_HEADER with a one, ignoring zeros and other bits
    expect_write(ADDRESS_ERROR, 32'h0, 4'hF, RESPONSE_OKAY);
    expect_read(ADDRESS_ERROR, expected_error, RESPONSE_OKAY);
    expect_write(ADDRESS_ERROR, ~ERROR_BAD_HEADER, 4'hF, RESPONSE_OKAY);
    expect_read(ADDRESS_ERROR, expected_error & ERROR_BAD_HEADER, RESPONSE_OKAY);
    expect_write(ADDRESS_ERROR, ERROR_BAD_HEADER, 4'hF, RESPONSE_OKAY);
    expect_read(ADDRESS_ERROR, 32'h0, RESPONSE_OKAY);
  endtask

  // Read ERROR.SATURATED after each message and clear it while a later message has yet to
  // set it, so that every message that saturates a word must raise the flag on its own.
  task automatic test_saturation();
    int last_saturated;
    int checked;
    bit pending;
    bit own;
    bit expected;
    logic [31:0] value;
    if ((expected_error & ERROR_SATURATED) == 0) begin
      report_error("the saturation case does not expect ERROR.SATURATED");
    end
    last_saturated = -1;
    for (int message = 0; message < message_total; message++) begin
      if ((message_flags[message] & ERROR_SATURATED) != 0) begin
        last_saturated = message;
      end
    end
    ingress_enable = 1'b1;
    pending = 1'b0;
    for (checked = 0; checked < message_total; checked++) begin
      while (messages_done <= checked) begin
        @(negedge clk);
      end

      // give the last word's event time to reach the register block
      wait_cycles(8);
      read_value(ADDRESS_ERROR, value);
      if (messages_done != checked + 1) begin
        report_error($sformatf("message %0d followed message %0d too closely to tell their flags apart", checked + 1,
                               checked));
      end
      own = (message_flags[checked] & ERROR_SATURATED) != 0;
      expected = pending || own;
      if (value[1] !== expected) begin
        report_error($sformatf("ERROR.SATURATED %0d after message %0d, expected %0d (saturated words in the message: %0d)",
                               value[1], checked, expected, own));
      end
      pending = expected;
      if (pending && checked < last_saturated) begin
        expect_write(ADDRESS_ERROR, ERROR_SATURATED, 4'hF, RESPONSE_OKAY);
        pending = 1'b0;
      end
    end
    $display("%s: ERROR.SATURATED checked after each of %0d messages, %0d of which saturate", test_name,
             message_total, count_flagged(ERROR_SATURATED));
    wait_until_done();
    check_all_messages();
    check_final_registers(expected_error | framing_bit());
    expect_write(ADDRESS_ERROR, ERROR_SATURATED, 4'hF, RESPONSE_OKAY);
    expect_read(ADDRESS_ERROR, expected_error & ~ERROR_SATURATED, RESPONSE_OKAY);
  endtask

  // Exercise every register, then hold a header back with ENABLE = 0.
  task automatic test_registers();
    logic [31:0] value;
    logic [1:0] response;
    int aw_start;
    int ar_start;
    int r_start;
    int b_start;
    int held_header;
    int waited;

    // identity and reset values
    $display("%s: reset values", test_name);
    expect_read(ADDRESS_ID, ID_VALUE, RESPONSE_OKAY);
    expect_read(ADDRESS_CONTROL, 32'h1, RESPONSE_OKAY);
    expect_read(ADDRESS_TOKEN_LIMIT, 32'h0000_FFFF, RESPONSE_OKAY);
    expect_read(ADDRESS_STATUS, 32'h0, RESPONSE_OKAY);
    expect_read(ADDRESS_ERROR, 32'h0, RESPONSE_OKAY);
    expect_read(ADDRESS_DROPPED, 32'h0, RESPONSE_OKAY);
    expect_read(ADDRESS_MESSAGES, 32'h0, RESPONSE_OKAY);

    // unmapped offsets answer SLVERR
    $display("%s: unmapped offsets", test_name);
    expect_read(12'h01C, 32'h0, RESPONSE_SLVERR);
    expect_read(12'h100, 32'h0, RESPONSE_SLVERR);
    expect_read(12'hFFC, 32'h0, RESPONSE_SLVERR);
    expect_write(12'h01C, 32'hFFFF_FFFF, 4'hF, RESPONSE_SLVERR);
    expect_write(12'h808, 32'h0000_0000, 4'hF, RESPONSE_SLVERR);

    // read-only registers ignore writes
    $display("%s: writes to read-only registers", test_name);
    expect_write(ADDRESS_ID, 32'h0, 4'hF, RESPONSE_OKAY);
    expect_write(ADDRESS_STATUS, 32'hFFFF_FFFF, 4'hF, RESPONSE_OKAY);
    expect_read(ADDRESS_ID, ID_VALUE, RESPONSE_OKAY);
    expect_read(ADDRESS_STATUS, 32'h0, RESPONSE_OKAY);
    expect_read(ADDRESS_CONTROL, 32'h1, RESPONSE_OKAY);
    expect_read(ADDRESS_TOKEN_LIMIT, 32'h0000_FFFF, RESPONSE_OKAY);

    // byte strobes on the RW fields
    $display("%s: write strobes", test_name);
    expect_write(ADDRESS_TOKEN_LIMIT, 32'hA5A5_1234, 4'b0001, RESPONSE_OKAY);
    expect_read(ADDRESS_TOKEN_LIMIT, 32'h0000_FF34, RESPONSE_OKAY);
    expect_write(ADDRESS_TOKEN_LIMIT, 32'hA5A5_1200, 4'b0010, RESPONSE_OKAY);
    expect_read(ADDRESS_TOKEN_LIMIT, 32'h0000_1234, RESPONSE_OKAY);
    expect_write(ADDRESS_TOKEN_LIMIT, 32'hFFFF_FFFF, 4'b1100, RESPONSE_OKAY);
    expect_read(ADDRESS_TOKEN_LIMIT, 32'h0000_1234, RESPONSE_OKAY);
    expect_write(ADDRESS_TOKEN_LIMIT, 32'h0000_0000, 4'b0000, RESPONSE_OKAY);
    expect_read(ADDRESS_TOKEN_LIMIT, 32'h0000_1234, RESPONSE_OKAY);
    expect_write(ADDRESS_CONTROL, 32'h0000_0000, 4'b0001, RESPONSE_OKAY);
    expect_read(ADDRESS_CONTROL, 32'h0, RESPONSE_OKAY);
    expect_write(ADDRESS_CONTROL, 32'hFFFF_FF01, 4'b1110, RESPONSE_OKAY);
    expect_read(ADDRESS_CONTROL, 32'h0, RESPONSE_OKAY);
    expect_write(ADDRESS_CONTROL, 32'h0000_0001, 4'b0001, RESPONSE_OKAY);
    expect_read(ADDRESS_CONTROL, 32'h1, RESPONSE_OKAY);

    // a write and a read of one register in the same cycle
    $display("%s: write and read of TOKEN_LIMIT in one cycle", test_name);
    @(negedge clk);
    aw_start = aw_count;
    ar_start = ar_count;
    r_start = r_count;
    b_start = b_count;
    s_axi_awaddr = ADDRESS_TOKEN_LIMIT;
    s_axi_wdata = 32'h0000_0F00;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = ADDRESS_TOKEN_LIMIT;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while ((s_axi_awvalid || s_axi_arvalid || r_count == r_start || b_count == b_start) && waited < AXI_TIMEOUT) begin
      axi_wait_edge();
      if (aw_count != aw_start) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (ar_count != ar_start) begin
        s_axi_arvalid = 1'b0;
      end
      waited = waited + 1;
    end
    if (waited >= AXI_TIMEOUT) begin
      report_error("write and read in one cycle timed out");
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
    end else if (aw_edge == ar_edge) begin
      if (r_value !== 32'h0000_1234) begin
        report_error($sformatf("read accepted with a write in one cycle returned 0x%08h, expected the old 0x00001234",
                               r_value));
      end
    end else begin
      $display("%s: note: the write and the read were accepted at axi_clk edges %0d and %0d", test_name, aw_edge,
               ar_edge);
      if (r_value !== (ar_edge < aw_edge ? 32'h0000_1234 : 32'h0000_0F00)) begin
        report_error($sformatf("read of TOKEN_LIMIT beside a write returned 0x%08h", r_value));
      end
    end
    expect_read(ADDRESS_TOKEN_LIMIT, 32'h0000_0F00, RESPONSE_OKAY);
    token_limit = 32'h0F00;

    // traffic with dropped beats, a malformed header and a framing error
    $display("%s: traffic with dropped beats, a malformed header and a framing error", test_name);
    ingress_enable = 1'b1;
    while (!(parse_message == 3 && ingress_mid_page(50))) begin
      @(negedge clk);
    end
    expect_write(ADDRESS_CONTROL, 32'h0, 4'hF, RESPONSE_OKAY);
    expect_read(ADDRESS_STATUS, 32'h1, RESPONSE_OKAY);

    // ENABLE = 0 holds the next header once the sequence in flight is in
    held_header = message_header[4];
    $display("%s: CONTROL.ENABLE = 0 written at cycle %0d during %s", test_name, cycle, ingress_position());
    while (send_index < held_header) begin
      @(negedge clk);
    end
    hold_check = 1'b1;
    waited = 0;
    while ((waited < 300 || messages_done < 4) && waited < 4000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (messages_done < 4) begin
      report_error("the sequence in flight did not complete with ENABLE = 0");
    end
    expect_read(ADDRESS_STATUS, 32'h0, RESPONSE_OKAY);
    hold_check = 1'b0;
    $display("%s: header held back for %0d cycles", test_name, waited);
    if (send_index != held_header) begin
      report_error($sformatf("header at beat %0d taken with ENABLE = 0", held_header));
    end
    expect_write(ADDRESS_CONTROL, 32'h1, 4'hF, RESPONSE_OKAY);
    waited = 0;
    while (send_index == held_header && waited < 100) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (send_index == held_header) begin
      report_error("header not taken after ENABLE = 1");
    end
    wait_until_done();
    check_all_messages();

    // error flags clear by writing ones
    $display("%s: error flags and counters", test_name);
    expect_read(ADDRESS_ERROR, ERROR_BAD_HEADER | ERROR_FRAMING | expected_error, RESPONSE_OKAY);
    expect_write(ADDRESS_ERROR, ERROR_BAD_HEADER, 4'hF, RESPONSE_OKAY);
    expect_read(ADDRESS_ERROR, ERROR_FRAMING | expected_error, RESPONSE_OKAY);
    expect_write(ADDRESS_ERROR, 32'hFFFF_FFFF, 4'hF, RESPONSE_OKAY);
    expect_read(ADDRESS_ERROR, 32'h0, RESPONSE_OKAY);

    // counters count and clear on any write
    expect_read(ADDRESS_DROPPED, static_drops, RESPONSE_OKAY);
    expect_read(ADDRESS_MESSAGES, message_total, RESPONSE_OKAY);
    expect_write(ADDRESS_DROPPED, 32'h1234_5678, 4'hF, RESPONSE_OKAY);
    expect_write(ADDRESS_MESSAGES, 32'h0000_0000, 4'hF, RESPONSE_OKAY);
    expect_read(ADDRESS_DROPPED, 32'h0, RESPONSE_OKAY);
    expect_read(ADDRESS_MESSAGES, 32'h0, RESPONSE_OKAY);
    expect_read(ADDRESS_CONTROL, 32'h1, RESPONSE_OKAY);
    expect_read(ADDRESS_TOKEN_LIMIT, 32'h0000_0F00, RESPONSE_OKAY);
    expect_read(ADDRESS_STATUS, 32'h0, RESPONSE_OKAY);
  endtask

  // Send with random gaps against random backpressure, polling status on the way.
  task automatic test_random();
    logic [31:0] value;
    logic [31:0] previous;
    ingress_gap_percent = 35;
    egress_policy = READY_RANDOM;
    ingress_enable = 1'b1;
    previous = 0;
    while (!run_done()) begin
      wait_cycles(400);
      read_value(ADDRESS_MESSAGES, value);
      if (value < previous || value > messages_done) begin
        report_error($sformatf("MESSAGES read %0d with %0d messages done (previously %0d)", value, messages_done,
                               previous));
      end
      previous = value;
    end
    wait_cycles(300);
    check_all_messages();
    check_final_registers(expected_error);
  endtask

  // Run

  initial begin
    // quiet pins
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    ingress_valid = 1'b0;
    ingress_first = 1'b0;
    ingress_data = '0;
    egress_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // clear the bench state
    cycle = 0;
    axi_edge = 0;
    error_count = 0;
    monitor_on = 1'b0;
    finished = 1'b0;
    stall_phase = 1'b0;
    ingress_enable = 1'b0;
    ingress_gap_percent = 0;
    send_index = 0;
    offer_wait = 0;
    ingress_accepted_last = 1'b0;
    parse_state = EXPECT_HEADER;
    query_left = 0;
    page_left = 0;
    page_total = 0;
    parse_message = -1;
    drops_seen = 0;
    framing_seen = 0;
    hold_check = 1'b0;
    egress_policy = READY_ALWAYS;
    egress_burst = 0;
    queue_head = 0;
    queue_tail = 0;
    out_beat = 0;
    messages_done = 0;
    message_done_cycle = -1000;
    wrong_beats = 0;
    first_wrong_word = "";
    egress_was_stalled = 1'b0;
    egress_held_data = '0;
    egress_held_first = 1'b0;
    egress_held_last = 1'b0;
    first_egress_cycle = -1;
    core_resets = 0;
    messages_after_reset = 0;
    last_message_done = -1;
    receiver_open = 1'b0;
    receiver_beats = 0;
    receiver_messages = 0;
    receiver_discarded = 0;
    ingress_hold = 1'b0;
    reset_pending = 1'b0;
    reset_fall_edges = -1;
    reset_rise_edges = -1;
    reset_last_transfer = 0;
    axi_fall_edges = -1;
    axi_rise_edges = -1;
    aligned_changes = 0;
    late_changes = 0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    aw_edge = -1;
    ar_edge = -1;
    b_response = '0;
    r_value = '0;
    r_response = '0;
    b_was_stalled = 1'b0;
    r_was_stalled = 1'b0;
    b_held_response = '0;
    r_held_value = '0;
    r_held_response = '0;
    last_progress_cycle = 0;
    for (int message = 0; message < MAX_SEQUENCES; message++) begin
      message_wrong[message] = 0;
      message_count[message] = 0;
    end

    // read the run's settings
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "workload";
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = case_name;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.937;
    end
    ingress_random_state = 32'h2545_F491 ^ seed;
    egress_random_state = 32'h9E37_79B9 ^ (seed << 8);
    stream_random_state = 32'h6C07_8965 ^ (seed << 16);

    // choose the bench's edits of the stream
    token_limit = 32'hFFFF;
    prefix_junk = 0;
    prefix_bad_header = 0;
    framing_message = -1;
    junk_after_message = -1;
    junk_between = 0;
    case (test_name)
      "bad_header": token_limit = 32'h0100;
      "core_reset", "egress_first", "unaligned_reset": begin
        token_limit = 32'h0FFF;
        prefix_junk = 3;
        prefix_bad_header = 1;
      end
      "registers": begin
        token_limit = 32'h0F00;
        prefix_junk = 5;
        prefix_bad_header = 1;
        framing_message = 1;
        junk_after_message = 2;
        junk_between = 2;
      end
      default: ;
    endcase

    load_case();
    build_stream();
    parse_stream();
    offer_wait = stream_delay[0];
    expected_error = file_error;
    cycle_limit = 8 * stream_length + file_delay_total + 30000;
    $display("%s: case %s, %0d beats, %0d messages, %0d dropped beats, seed %0d, period %0.3f ns", test_name,
             case_name, stream_length, message_total, static_drops, seed, period_ns);
    if (message_total * MESSAGE_BEATS != expect_length) begin
      $display("%s: ERROR stream holds %0d headers for %0d expected beats", test_name, message_total, expect_length);
      $display("BENCH FAIL");
      $finish;
    end
    for (int beat = 0; beat < expect_length; beat++) begin
      if (expect_out[beat][256] !== (beat % MESSAGE_BEATS == MESSAGE_BEATS - 1)) begin
        $display("%s: ERROR expected beat %0d has egress_last %0d", test_name, beat, expect_out[beat][256]);
        $display("BENCH FAIL");
        $finish;
      end
    end

    // reset both domains, pulling the pins low between edges
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (3) @(negedge clk);
    monitor_on = 1'b1;
    repeat (9) @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    last_progress_cycle = cycle;
    $display("%s: reset released at cycle %0d", test_name, cycle);

    // set the token limit that the bench's parser assumes
    if (token_limit != 32'hFFFF && test_name != "registers") begin
      expect_write(ADDRESS_TOKEN_LIMIT, token_limit, 4'hF, RESPONSE_OKAY);
      expect_read(ADDRESS_TOKEN_LIMIT, token_limit, RESPONSE_OKAY);
    end

    case (test_name)
      "workload": test_workload();
      "core_reset": test_core_reset();
      "egress_first": test_egress_first();
      "unaligned_reset": test_unaligned_reset();
      "key_scale_refill": test_key_scale_refill();
      "bad_header": test_bad_header();
      "saturation": test_saturation();
      "registers": test_registers();
      "random": test_random();
      "late_beats": test_late_beats();
      "special+edges", "long": test_stream();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    if (wrong_beats > 0) begin
      report_wrong_messages();
    end
    $display("%s: %0d output changes within %0.0f ps of a rising edge of their clock, %0d later", test_name,
             aligned_changes, EDGE_WINDOW_NS * 1000.0, late_changes);
    @(negedge clk);
    finish_run();
  end

endmodule
