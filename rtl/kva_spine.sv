// Spine register chain of one row
module kva_spine (
  input  logic         clk,
  input  logic         rst_n,

  // spine head
  input  logic [127:0] key_data,
  input  logic [7:0]   key_select,
  input  logic         key_query,
  input  logic [1:0]   key_head,
  input  logic [127:0] value_data,
  input  logic [63:0]  value_prob,
  input  logic [19:0]  value_shift,
  input  logic [7:0]   value_select,
  input  logic [7:0]   start,
  input  logic [7:0]   start_qk,
  input  logic [7:0]   start_pv,
  input  logic [7:0]   drain_select,
  input  logic [1:0]   drain_head,

  // tile pins by row position
  output logic [7:0]   tile_key_select,
  output logic [7:0]   tile_key_query,
  output logic [1:0]   tile_key_head [8],
  output logic [127:0] tile_key_data [8],
  output logic [7:0]   tile_value_select,
  output logic [127:0] tile_value_data [8],
  output logic [63:0]  tile_value_prob [8],
  output logic [19:0]  tile_value_shift [8],
  output logic [7:0]   tile_start,
  output logic [7:0]   tile_start_qk,
  output logic [7:0]   tile_start_pv,
  output logic [7:0]   tile_drain_select,
  output logic [1:0]   tile_drain_head [8],

  // west word of position 0
  output logic         west_valid
);

  localparam int HEAD_DEPTH = kva_pkg::SPINE_HEAD_DEPTH;
  localparam int STAGES = HEAD_DEPTH + kva_pkg::TILES_PER_ROW - 1;

  // Every position's selects and strobes ride in the same stages as the data, so position p sees
  // exactly what left the head HEAD_DEPTH + p cycles earlier. Bits of positions already passed
  // have no loads and are removed by synthesis.
  logic [127:0] stage_key_data [STAGES];
  logic         stage_key_query [STAGES];
  logic [1:0]   stage_key_head [STAGES];
  logic [127:0] stage_value_data [STAGES];
  logic [63:0]  stage_value_prob [STAGES];
  logic [19:0]  stage_value_shift [STAGES];
  logic [1:0]   stage_drain_head [STAGES];
  logic [7:0]   stage_key_select [STAGES];
  logic [7:0]   stage_value_select [STAGES];
  logic [7:0]   stage_start [STAGES];
  logic [7:0]   stage_start_qk [STAGES];
  logic [7:0]   stage_start_pv [STAGES];
  logic [7:0]   stage_drain_select [STAGES];

  // Each data stage loads the complement of the one before, so odd stages hold inverted data.
  // The library's flops have an inverted output only, and alternating the stored polarity lets
  // a stage load the previous one without an inverter per bit.
  always_ff @(posedge clk) begin
    stage_key_data[0] <= key_data;
    stage_key_query[0] <= key_query;
    stage_key_head[0] <= key_head;
    stage_value_data[0] <= value_data;
    stage_value_prob[0] <= value_prob;
    stage_value_shift[0] <= value_shift;
    stage_drain_head[0] <= drain_head;
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_key_data[stage] <= ~stage_key_data[stage - 1];
      stage_key_query[stage] <= ~stage_key_query[stage - 1];
      stage_key_head[stage] <= ~stage_key_head[stage - 1];
      stage_value_data[stage] <= ~stage_value_data[stage - 1];
      stage_value_prob[stage] <= ~stage_value_prob[stage - 1];
      stage_value_shift[stage] <= ~stage_value_shift[stage - 1];
      stage_drain_head[stage] <= ~stage_drain_head[stage - 1];
    end
  end

  // shift the controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        stage_key_select[stage] <= 8'd0;
        stage_value_select[stage] <= 8'd0;
        stage_start[stage] <= 8'd0;
        stage_start_qk[stage] <= 8'd0;
        stage_start_pv[stage] <= 8'd0;
        stage_drain_select[stage] <= 8'd0;
      end
    end else begin
      stage_key_select[0] <= key_select;
      stage_value_select[0] <= value_select;
      stage_start[0] <= start;
      stage_start_qk[0] <= start_qk;
      stage_start_pv[0] <= start_pv;
      stage_drain_select[0] <= drain_select;
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_key_select[stage] <= stage_key_select[stage - 1];
        stage_value_select[stage] <= stage_value_select[stage - 1];
        stage_start[stage] <= stage_start[stage - 1];
        stage_start_qk[stage] <= stage_start_qk[stage - 1];
        stage_start_pv[stage] <= stage_start_pv[stage - 1];
        stage_drain_select[stage] <= stage_drain_select[stage - 1];
      end
    end
  end

  // tap each position at its depth, restoring the polarity of odd stages
  for (genvar position = 0; position < 8; position++) begin : gen_tap
    localparam int TAP = HEAD_DEPTH + position - 1;
    localparam logic INVERTED = (TAP % 2) == 1;

    assign tile_key_select[position] = stage_key_select[TAP][position];
    assign tile_value_select[position] = stage_value_select[TAP][position];
    assign tile_start[position] = stage_start[TAP][position];
    assign tile_start_qk[position] = stage_start_qk[TAP][position];
    assign tile_start_pv[position] = stage_start_pv[TAP][position];
    assign tile_drain_select[position] = stage_drain_select[TAP][position];

    if (INVERTED) begin : gen_inverted
      assign tile_key_query[position] = ~stage_key_query[TAP];
      assign tile_key_head[position] = ~stage_key_head[TAP];
      assign tile_key_data[position] = ~stage_key_data[TAP];
      assign tile_value_data[position] = ~stage_value_data[TAP];
      assign tile_value_prob[position] = ~stage_value_prob[TAP];
      assign tile_value_shift[position] = ~stage_value_shift[TAP];
      assign tile_drain_head[position] = ~stage_drain_head[TAP];
    end else begin : gen_true
      assign tile_key_query[position] = stage_key_query[TAP];
      assign tile_key_head[position] = stage_key_head[TAP];
      assign tile_key_data[position] = stage_key_data[TAP];
      assign tile_value_data[position] = stage_value_data[TAP];
      assign tile_value_prob[position] = stage_value_prob[TAP];
      assign tile_value_shift[position] = stage_value_shift[TAP];
      assign tile_drain_head[position] = stage_drain_head[TAP];
    end
  end

  // Position 0 gets a +0.0 partial for each head in pin cycles n + 8 .. n + 11 of a query-key start in n.
  logic [9:0] west_history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_history <= 10'd0;
      west_valid <= 1'b0;
    end else begin
      west_history <= {west_history[8:0], tile_start_qk[0]};
      west_valid <= |west_history[9:6];
    end
  end

  // check slots at the head
  always_ff @(posedge clk) begin
    if (rst_n) begin
      key_slot_collision: assert ((key_select & (key_select - 8'd1)) == 8'd0);
      value_slot_collision: assert ((value_select & (value_select - 8'd1)) == 8'd0);
    end
  end

  // Window checks at the pins: a key slice in the four cycles before its query-key start, a value
  // slice in the four cycles from its probability-value start, and no query load within eight
  // cycles of a query-key start.
  for (genvar position = 0; position < 8; position++) begin : gen_check
    logic [3:0] key_recent;
    logic [7:0] qk_recent;
    logic [3:0] pv_recent;
    logic       key_wave_select;

    assign key_wave_select = tile_key_select[position] && !tile_key_query[position];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        key_recent <= 4'd0;
        qk_recent <= 8'd0;
        pv_recent <= 4'd0;
      end else begin
        key_recent <= {key_recent[2:0], key_wave_select};
        qk_recent <= {qk_recent[6:0], tile_start_qk[position]};
        pv_recent <= tile_value_select[position] ? 4'd0 : {pv_recent[2:0], tile_start_pv[position]};
      end
    end

    // Check only once reset is known high, since an unknown reset takes the branch above too.
    always_ff @(posedge clk) begin
      if (rst_n) begin
        key_window: assert (!tile_start_qk[position] || ((key_recent != 4'd0) && ((key_recent & (key_recent - 4'd1)) == 4'd0)));
        key_orphan: assert (!key_recent[3] || (qk_recent[2:0] != 3'd0) || tile_start_qk[position]);
        value_window: assert (!tile_value_select[position] || tile_start_pv[position] || (pv_recent[2:0] != 3'd0));
        value_missing: assert (!pv_recent[3]);
        query_load: assert (!(tile_key_select[position] && tile_key_query[position]) || (qk_recent == 8'd0));
      end
    end
  end

endmodule
