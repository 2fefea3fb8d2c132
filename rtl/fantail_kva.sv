// Fantail-KVA top level
module fantail_kva (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  // ingress
  input  logic         ingress_valid,
  output logic         ingress_ready,
  input  logic         ingress_first,
  input  logic [127:0] ingress_data,

  // egress
  output logic         egress_valid,
  input  logic         egress_ready,
  output logic [255:0] egress_data,
  output logic         egress_first,
  output logic         egress_last,

  // AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [63:0]  scan_in,
  output logic [63:0]  scan_out
);


  import kva_pkg::*;

  // synchronize the resets
  logic clk_reset_sync;
  logic axi_reset_sync;

  kva_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (clk_reset_sync)
  );

  kva_reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (axi_reset_sync)
  );

  // Pipeline the reset to the tiles, and hold the top in reset until it has reached them, so a
  // one-cycle pulse on rst_n resets the whole block.
  logic [RESET_PIPE_STAGES-1:0] reset_pipe;
  logic                         core_rst_n;
  logic                         west_rst_n;
  logic                         spine_rst_n;
  logic                         east_rst_n;
  logic                         tile_rst_n;

  always_ff @(posedge clk) begin
    if (!clk_reset_sync) begin
      reset_pipe <= '0;
    end else begin
      reset_pipe <= {reset_pipe[RESET_PIPE_STAGES-2:0], 1'b1};
    end
  end

  // Register the core reset, so its wide fan-out hangs off plain flops. The root takes every
  // pipeline stage but the last, because the leaves below add one edge and must release at the
  // same edge as the tiles' internal reset.
  always_ff @(posedge clk) begin
    core_rst_n <= clk_reset_sync && (&reset_pipe[RESET_PIPE_STAGES-2:0]);
  end

  // Give each region its own leaf of the core reset, so no flop drives a reset across the die.
  // Each stream port is gated by the leaf that resets the logic behind it, so the port is closed
  // in exactly the cycles in which that logic is held in reset.
  always_ff @(posedge clk) begin
    west_rst_n <= core_rst_n;
    spine_rst_n <= core_rst_n;
    east_rst_n <= core_rst_n;
  end

  assign tile_rst_n = reset_pipe[RESET_PIPE_STAGES-1];

  // register block
  logic        cfg_enable;
  logic [15:0] cfg_token_limit;
  logic        event_bad_header;
  logic        event_saturated;
  logic        event_framing;
  logic        event_dropped;
  logic        message_done;
  logic        status_busy;
  logic        axi_awready;
  logic        axi_wready;
  logic        axi_bvalid;
  logic        axi_arready;
  logic        axi_rvalid;

  kva_regs u_regs (
    .axi_clk            (axi_clk),
    .axi_rst_n          (axi_reset_sync),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .clk                (clk),
    .rst_n              (west_rst_n),
    .cfg_enable         (cfg_enable),
    .cfg_token_limit    (cfg_token_limit),
    .event_bad_header   (event_bad_header),
    .event_saturated    (event_saturated),
    .event_framing      (event_framing),
    .event_dropped      (event_dropped),
    .event_message_done (message_done),
    .status_busy        (status_busy)
  );

  // Close the handshake outputs with the register block's own reset
  assign s_axi_awready = axi_awready && axi_reset_sync;
  assign s_axi_wready = axi_wready && axi_reset_sync;
  assign s_axi_bvalid = axi_bvalid && axi_reset_sync;
  assign s_axi_arready = axi_arready && axi_reset_sync;
  assign s_axi_rvalid = axi_rvalid && axi_reset_sync;

  // ingress
  logic         ingress_ready_core;
  logic         header_allowed;
  logic         message_room;
  logic         key_release;
  logic [5:0]   key_release_token;
  logic         value_release;
  logic [5:0]   value_release_token;
  logic [127:0] beat_data;
  logic         query_valid;
  logic         query_row;
  logic [2:0]   query_position;
  logic [1:0]   query_head;
  logic         bank_write;
  logic         bank_slot;
  logic [4:0]   bank_group;
  logic         page_write;
  logic         page_value;
  logic [7:0]   page_address;
  logic         page_token_last;
  logic         scale_write;
  logic         scale_slot;
  logic [3:0]   scale_pair;
  logic [1:0]   scale_enable;
  logic         header_valid;
  logic [15:0]  header_count;
  logic         header_slot;
  logic         message_push;
  logic         message_zero;

  // Carry the message pushes to the egress and the output buffer's room back to the ingress over
  // two register stages each, which the floorplan spreads along the spine channel. The room seen
  // by the ingress is thus four cycles old, which is harmless because headers are at least 65
  // beats apart. The stages have no reset, because the ingress clears its push in reset, the
  // buffer shows room throughout the core reset, and that reset outlasts them.
  logic push_travel [2];
  logic zero_travel [2];
  logic room_travel [2];

  always_ff @(posedge clk) begin
    push_travel[0] <= message_push;
    push_travel[1] <= push_travel[0];
    zero_travel[0] <= message_zero;
    zero_travel[1] <= zero_travel[0];
    room_travel[0] <= message_room;
    room_travel[1] <= room_travel[0];
  end

  kva_ingress u_ingress (
    .clk                 (clk),
    .rst_n               (west_rst_n),
    .ingress_valid       (ingress_valid && west_rst_n),
    .ingress_first       (ingress_first),
    .ingress_data        (ingress_data),
    .ingress_ready       (ingress_ready_core),
    .cfg_enable          (cfg_enable),
    .cfg_token_limit     (cfg_token_limit),
    .header_allowed      (header_allowed),
    .message_room        (room_travel[1]),
    .key_release         (key_release),
    .key_release_token   (key_release_token),
    .value_release       (value_release),
    .value_release_token (value_release_token),
    .beat_data           (beat_data),
    .query_valid         (query_valid),
    .query_row           (query_row),
    .query_position      (query_position),
    .query_head          (query_head),
    .bank_write          (bank_write),
    .bank_slot           (bank_slot),
    .bank_group          (bank_group),
    .page_write          (page_write),
    .page_value          (page_value),
    .page_address        (page_address),
    .page_token_last     (page_token_last),
    .scale_write         (scale_write),
    .scale_slot          (scale_slot),
    .scale_pair          (scale_pair),
    .scale_enable        (scale_enable),
    .header_valid        (header_valid),
    .header_count        (header_count),
    .header_slot         (header_slot),
    .message_push        (message_push),
    .message_zero        (message_zero),
    .event_bad_header    (event_bad_header),
    .event_framing       (event_framing),
    .event_dropped       (event_dropped)
  );

  assign ingress_ready = ingress_ready_core && west_rst_n;

  // buffer the pages and value scales
  logic        key_read;
  logic [5:0]  key_read_token;
  logic [1:0]  key_read_pair;
  logic        value_read;
  logic [5:0]  value_read_token;
  logic [1:0]  value_read_pair;
  logic        lane_key_slot;
  logic [2:0]  lane_key_position;
  logic        key_token_written;
  logic        value_token_written;
  logic        scale_word_written;
  logic [31:0] key_code_row0;
  logic [31:0] key_code_row1;
  logic [31:0] value_code_row0;
  logic [31:0] value_code_row1;
  logic [31:0] value_scale_row0;
  logic [31:0] value_scale_row1;

  kva_page_buffer u_page_buffer (
    .clk                 (clk),
    .rst_n               (west_rst_n),
    .scan_en             (scan_en),
    .write_valid         (page_write),
    .write_value         (page_value),
    .write_address       (page_address),
    .write_token_last    (page_token_last),
    .write_data          (beat_data),
    .key_read            (key_read),
    .key_read_token      (key_read_token),
    .key_read_pair       (key_read_pair),
    .value_read          (value_read),
    .value_read_token    (value_read_token),
    .value_read_pair     (value_read_pair),
    .key_code_row0       (key_code_row0),
    .key_code_row1       (key_code_row1),
    .value_code_row0     (value_code_row0),
    .value_code_row1     (value_code_row1),
    .key_token_written   (key_token_written),
    .value_token_written (value_token_written)
  );

  kva_scale_buffer u_scale_buffer (
    .clk          (clk),
    .rst_n        (west_rst_n),
    .scan_en      (scan_en),
    .write_valid  (scale_write),
    .write_slot   (scale_slot),
    .write_pair   (scale_pair),
    .write_enable (scale_enable),
    .write_data   (beat_data),
    .read         (value_read),
    .read_token   (value_read_token),
    .scale_row0   (value_scale_row0),
    .scale_row1   (value_scale_row1),
    .word_written (scale_word_written)
  );

  // dequantize
  logic [127:0] key_data_row [2];
  logic [127:0] value_data_row [2];

  kva_dequant u_dequant (
    .clk              (clk),
    .scan_en          (scan_en),
    .bank_write       (bank_write),
    .bank_slot        (bank_slot),
    .bank_group       (bank_group),
    .bank_data        (beat_data),
    .key_slot         (lane_key_slot),
    .key_position     (lane_key_position),
    .key_code_row0    (key_code_row0),
    .key_code_row1    (key_code_row1),
    .value_code_row0  (value_code_row0),
    .value_code_row1  (value_code_row1),
    .value_scale_row0 (value_scale_row0),
    .value_scale_row1 (value_scale_row1),
    .key_data_row0    (key_data_row[0]),
    .key_data_row1    (key_data_row[1]),
    .value_data_row0  (value_data_row[0]),
    .value_data_row1  (value_data_row[1])
  );

  // sequence the waves and drains
  logic        seq_begin;
  logic [15:0] seq_count;
  logic        prob_valid;
  logic [63:0] prob_data;
  logic [19:0] prob_shift;
  logic        head_room;
  logic        head_issue;
  logic [7:0]  head_key_select;
  logic [7:0]  head_value_select;
  logic [63:0] head_prob;
  logic [19:0] head_shift;
  logic [7:0]  head_start;
  logic [7:0]  head_start_qk;
  logic [7:0]  head_start_pv;
  logic [7:0]  head_drain_select;
  logic [1:0]  head_drain_head;

  // Carry the output buffer's head credit west over two register stages along the spine channel,
  // like the message room, so the sequencer sees it two cycles late. This is safe because heads are
  // chosen on a 64-cycle grid and the credit falls only through the sequencer's own issues, which
  // reach the buffer's count four cycles after the choice and come back two cycles later. A stale
  // credit can only miss a head freed in the last two cycles, which holds the next head back by one
  // period. The stages have no reset, because the buffer shows room throughout the core reset and
  // that reset outlasts them.
  logic credit_travel [2];

  always_ff @(posedge clk) begin
    credit_travel[0] <= head_room;
    credit_travel[1] <= credit_travel[0];
  end

  kva_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (west_rst_n),
    .scan_en             (scan_en),
    .header_valid        (header_valid),
    .header_count        (header_count),
    .header_slot         (header_slot),
    .header_allowed      (header_allowed),
    .key_token_request   (page_write && !page_value && page_token_last),
    .value_token_request (page_write && page_value && page_token_last),
    .scale_word_request  ({2{scale_write}} & scale_enable),
    .key_token_written   (key_token_written),
    .value_token_written (value_token_written),
    .scale_word_written  (scale_word_written),
    .bank_write          (bank_write),
    .bank_slot           (bank_slot),
    .key_release         (key_release),
    .key_release_token   (key_release_token),
    .value_release       (value_release),
    .value_release_token (value_release_token),
    .key_read            (key_read),
    .key_read_token      (key_read_token),
    .key_read_pair       (key_read_pair),
    .value_read          (value_read),
    .value_read_token    (value_read_token),
    .value_read_pair     (value_read_pair),
    .lane_key_slot       (lane_key_slot),
    .lane_key_position   (lane_key_position),
    .seq_begin           (seq_begin),
    .seq_count           (seq_count),
    .prob_valid          (prob_valid),
    .prob_data           (prob_data),
    .prob_shift          (prob_shift),
    .head_room           (credit_travel[1]),
    .head_issue          (head_issue),
    .message_push        (message_push),
    .message_done        (message_done),
    .status_busy         (status_busy),
    .head_key_select     (head_key_select),
    .head_value_select   (head_value_select),
    .head_prob           (head_prob),
    .head_shift          (head_shift),
    .head_start          (head_start),
    .head_start_qk       (head_start_qk),
    .head_start_pv       (head_start_pv),
    .head_drain_select   (head_drain_select),
    .head_drain_head     (head_drain_head)
  );

  // check that query beats and key waves never share the key slot
  always_ff @(posedge clk) begin
    if (west_rst_n) begin
      query_slot_conflict: assert (!(query_valid && (head_key_select != 8'd0)));
    end
  end

  // drive the spine, one chain a row
  logic         spine_key_select [16];
  logic         spine_key_query [16];
  logic [1:0]   spine_key_head [16];
  logic [127:0] spine_key_data [16];
  logic         spine_value_select [16];
  logic [127:0] spine_value_data [16];
  logic [63:0]  spine_value_prob [16];
  logic [19:0]  spine_value_shift [16];
  logic         spine_start [16];
  logic         spine_start_qk [16];
  logic         spine_start_pv [16];
  logic         spine_drain_select [16];
  logic [1:0]   spine_drain_head [16];
  logic         west_valid [2];

  for (genvar row = 0; row < 2; row++) begin : gen_spine
    logic         row_query;
    logic [127:0] row_key_data;
    logic [7:0]   row_key_select;
    logic [7:0]   tile_key_select;
    logic [7:0]   tile_key_query;
    logic [1:0]   tile_key_head [8];
    logic [127:0] tile_key_data [8];
    logic [7:0]   tile_value_select;
    logic [127:0] tile_value_data [8];
    logic [63:0]  tile_value_prob [8];
    logic [19:0]  tile_value_shift [8];
    logic [7:0]   tile_start;
    logic [7:0]   tile_start_qk;
    logic [7:0]   tile_start_pv;
    logic [7:0]   tile_drain_select;
    logic [1:0]   tile_drain_head [8];

    // merge query beats into the key slot
    assign row_query = query_valid && (query_row == 1'(row));
    assign row_key_data = row_query ? beat_data : key_data_row[row];
    assign row_key_select = row_query ? (8'd1 << query_position) : head_key_select;

    kva_spine u_spine (
      .clk               (clk),
      .rst_n             (spine_rst_n),
      .key_data          (row_key_data),
      .key_select        (row_key_select),
      .key_query         (row_query),
      .key_head          (query_head),
      .value_data        (value_data_row[row]),
      .value_prob        (head_prob),
      .value_shift       (head_shift),
      .value_select      (head_value_select),
      .start             (head_start),
      .start_qk          (head_start_qk),
      .start_pv          (head_start_pv),
      .drain_select      (head_drain_select),
      .drain_head        (head_drain_head),
      .tile_key_select   (tile_key_select),
      .tile_key_query    (tile_key_query),
      .tile_key_head     (tile_key_head),
      .tile_key_data     (tile_key_data),
      .tile_value_select (tile_value_select),
      .tile_value_data   (tile_value_data),
      .tile_value_prob   (tile_value_prob),
      .tile_value_shift  (tile_value_shift),
      .tile_start        (tile_start),
      .tile_start_qk     (tile_start_qk),
      .tile_start_pv     (tile_start_pv),
      .tile_drain_select (tile_drain_select),
      .tile_drain_head   (tile_drain_head),
      .west_valid        (west_valid[row])
    );

    for (genvar position = 0; position < 8; position++) begin : gen_position
      assign spine_key_select[8*row + position] = tile_key_select[position];
      assign spine_key_query[8*row + position] = tile_key_query[position];
      assign spine_key_head[8*row + position] = tile_key_head[position];
      assign spine_key_data[8*row + position] = tile_key_data[position];
      assign spine_value_select[8*row + position] = tile_value_select[position];
      assign spine_value_data[8*row + position] = tile_value_data[position];
      assign spine_value_prob[8*row + position] = tile_value_prob[position];
      assign spine_value_shift[8*row + position] = tile_value_shift[position];
      assign spine_start[8*row + position] = tile_start[position];
      assign spine_start_qk[8*row + position] = tile_start_qk[position];
      assign spine_start_pv[8*row + position] = tile_start_pv[position];
      assign spine_drain_select[8*row + position] = tile_drain_select[position];
      assign spine_drain_head[8*row + position] = tile_drain_head[position];
    end
  end

  // Link the chains. Position 0 of each row takes the +0.0 partials from the spine, every other
  // position its west neighbor's east pins.
  logic        chain_in_valid [16];
  logic        chain_in_drain [16];
  logic        chain_in_sat [16];
  logic [31:0] chain_in_data [16];
  logic        chain_out_valid [16];
  logic        chain_out_drain [16];
  logic        chain_out_sat [16];
  logic [31:0] chain_out_data [16];

  for (genvar tile = 0; tile < 16; tile++) begin : gen_chain
    if (tile % 8 == 0) begin : gen_west_end
      assign chain_in_valid[tile] = west_valid[tile / 8];
      assign chain_in_drain[tile] = 1'b0;
      assign chain_in_sat[tile] = 1'b0;
      assign chain_in_data[tile] = 32'd0;
    end else begin : gen_link
      assign chain_in_valid[tile] = chain_out_valid[tile - 1];
      assign chain_in_drain[tile] = chain_out_drain[tile - 1];
      assign chain_in_sat[tile] = chain_out_sat[tile - 1];
      assign chain_in_data[tile] = chain_out_data[tile - 1];
    end
  end

  // tiles
  kva_tile u_tile_0 (
    .clk                (clk),
    .rst_n              (tile_rst_n),
    .spine_key_select   (spine_key_select[0]),
    .spine_key_query    (spine_key_query[0]),
    .spine_key_head     (spine_key_head[0]),
    .spine_key_data     (spine_key_data[0]),
    .spine_value_select (spine_value_select[0]),
    .spine_value_data   (spine_value_data[0]),
    .spine_value_prob   (spine_value_prob[0]),
    .spine_value_shift  (spine_value_shift[0]),
    .spine_start        (spine_start[0]),
    .spine_start_qk     (spine_start_qk[0]),
    .spine_start_pv     (spine_start_pv[0]),
    .spine_drain_select (spine_drain_select[0]),
    .spine_drain_head   (spine_drain_head[0]),
    .chain_in_valid     (chain_in_valid[0]),
    .chain_in_drain     (chain_in_drain[0]),
    .chain_in_sat       (chain_in_sat[0]),
    .chain_in_data      (chain_in_data[0]),
    .chain_out_valid    (chain_out_valid[0]),
    .chain_out_drain    (chain_out_drain[0]),
    .chain_out_sat      (chain_out_sat[0]),
    .chain_out_data     (chain_out_data[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[2:0]),
    .scan_out           (scan_out[2:0])
  );

  kva_tile u_tile_1 (
    .clk                (clk),
    .rst_n              (tile_rst_n),
    .spine_key_select   (spine_key_select[1]),
    .spine_key_query    (spine_key_query[1]),
    .spine_key_head     (spine_key_head[1]),
    .spine_key_data     (spine_key_data[1]),
    .spine_value_select (spine_value_select[1]),
    .spine_value_data   (spine_value_data[1]),
    .spine_value_prob   (spine_value_prob[1]),
    .spine_value_shift  (spine_value_shift[1]),
    .spine_start        (spine_start[1]),
    .spine_start_qk     (spine_start_qk[1]),
    .spine_start_pv     (spine_start_pv[1]),
    .spine_drain_select (spine_drain_select[1]),
    .spine_drain_head   (spine_drain_head[1]),
    .chain_in_valid     (chain_in_valid[1]),
    .chain_in_drain     (chain_in_drain[1]),
    .chain_in_sat       (chain_in_sat[1]),
    .chain_in_data      (chain_in_data[1]),
    .chain_out_valid    (chain_out_valid[1]),
    .chain_out_drain    (chain_out_drain[1]),
    .chain_out_sat      (chain_out_sat[1]),
    .chain_out_data     (chain_out_data[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[5:3]),
    .scan_out           (scan_out[5:3])
  );

  kva_tile u_tile_2 (
    .clk                (clk),
    .rst_n              (tile_rst_n),
    .spine_key_select   (spine_key_select[2]),
    .spine_key_query    (spine_key_query[2]),
    .spine_key_head     (spine_key_head[2]),
    .spine_key_data     (spine_key_data[2]),
    .spine_value_select (spine_value_select[2]),
    .spine_value_data   (spine_value_data[2]),
    .spine_value_prob   (spine_value_prob[2]),
    .spine_value_shift  (spine_value_shift[2]),
    .spine_start        (spine_start[2]),
    .spine_start_qk     (spine_start_qk[2]),
    .spine_start_pv     (spine_start_pv[2]),
    .spine_drain_select (spine_drain_select[2]),
    .spine_drain_head   (spine_drain_head[2]),
    .chain_in_valid     (chain_in_valid[2]),
    .chain_in_drain     (chain_in_drain[2]),
    .chain_in_sat       (chain_in_sat[2]),
    .chain_in_data      (chain_in_data[2]),
    .chain_out_valid    (chain_out_valid[2]),
    .chain_out_drain    (chain_out_drain[2]),
    .chain_out_sat      (chain_out_sat[2]),
    .chain_out_data     (chain_out_data[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[8:6]),
    .scan_out           (scan_out[8:6])
  );

  kva_tile u_tile_3 (
    .clk                (clk),
    .rst_n              (tile_rst_n),
    .spine_key_select   (spine_key_select[3]),
    .spine_key_query    (spine_key_query[3]),
    .spine_key_head     (spine_key_head[3]),
    .spine_key_data     (spine_key_data[3]),
    .spine_value_select (spine_value_select[3]),
    .spine_value_data   (spine_value_data[3]),
    .spine_value_prob   (spine_value_prob[3]),
    .spine_value_shift  (spine_value_shift[3]),
    .spine_start        (spine_start[3]),
    .spine_start_qk     (spine_start_qk[3]),
    .spine_start_pv     (spine_start_pv[3]),
    .spine_drain_select (spine_drain_select[3]),
    .spine_drain_head   (spine_drain_head[3]),
    .chain_in_valid     (chain_in_valid[3]),
    .chain_in_drain     (chain_in_drain[3]),
    .chain_in_sat       (chain_in_sat[3]),
    .chain_in_data      (chain_in_data[3]),
    .chain_out_valid    (chain_out_valid[3]),
    .chain_out_drain    (chain_out_drain[3]),
    .chain_out_sat      (chain_out_sat[3]),
    .chain_out_data     (chain_out_data[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:9]),
    .scan_out           (scan_out[11:9])
  );

  kva_tile u_tile_4 (
    .clk                (clk),
    .rst_n              (tile_rst_n),
    .spine_key_select   (spine_key_select[4]),
    .spine_key_query    (spine_key_query[4]),
    .spine_key_head     (spine_key_head[4]),
    .spine_key_data     (spine_key_data[4]),
    .spine_value_select (spine_value_select[4]),
    .spine_value_data   (spine_value_data[4]),
    .spine_value_prob   (spine_value_prob[4]),
    .spine_value_shift  (spine_value_shift[4]),
    .spine_start        (spine_start[4]),
    .spine_start_qk     (spine_start_qk[4]),
    .spine_start_pv     (spine_start_pv[4]),
    .spine_drain_select (spine_drain_select[4]),
    .spine_drain_head   (spine_drain_head[4]),
    .chain_in_valid     (chain_in_valid[4]),
    .chain_in_drain     (chain_in_drain[4]),
    .chain_in_sat       (chain_in_sat[4]),
    .chain_in_data      (chain_in_data[4]),
    .chain_out_valid    (chain_out_valid[4]),
    .chain_out_drain    (chain_out_drain[4]),
    .chain_out_sat      (chain_out_sat[4]),
    .chain_out_data     (chain_out_data[4]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[14:12]),
    .scan_out           (scan_out[14:12])
  );

  kva_tile u_tile_5 (
    .clk                (clk),
    .rst_n              (tile_rst_n),
    .spine_key_select   (spine_key_select[5]),
    .spine_key_query    (spine_key_query[5]),
    .spine_key_head     (spine_key_head[5]),
    .spine_key_data     (spine_key_data[5]),
    .spine_value_select (spine_value_select[5]),
    .spine_value_data   (spine_value_data[5]),
    .spine_value_prob   (spine_value_prob[5]),
    .spine_value_shift  (spine_value_shift[5]),
    .spine_start        (spine_start[5]),
    .spine_start_qk     (spine_start_qk[5]),
    .spine_start_pv     (spine_start_pv[5]),
    .spine_drain_select (spine_drain_select[5]),
    .spine_drain_head   (spine_drain_head[5]),
    .chain_in_valid     (chain_in_valid[5]),
    .chain_in_drain     (chain_in_drain[5]),
    .chain_in_sat       (chain_in_sat[5]),
    .chain_in_data      (chain_in_data[5]),
    .chain_out_valid    (chain_out_valid[5]),
    .chain_out_drain    (chain_out_drain[5]),
    .chain_out_sat      (chain_out_sat[5]),
    .chain_out_data     (chain_out_data[5]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[17:15]),
    .scan_out           (scan_out[17:15])
  );

  kva_tile u_tile_6 (
    .clk                (clk),
    .rst_n              (tile_rst_n),
    .spine_key_select   (spine_key_select[6]),
    .spine_key_query    (spine_key_query[6]),
    .spine_key_head     (spine_key_head[6]),
    .spine_key_data     (spine_key_data[6]),
    .spine_value_select (spine_value_select[6]),
    .spine_value_data   (spine_value_data[6]),
    .spine_value_prob   (spine_value_prob[6]),
    .spine_value_shift  (spine_value_shift[6]),
    .spine_start        (spine_start[6]),
    .spine_start_qk     (spine_start_qk[6]),
    .spine_start_pv     (spine_start_pv[6]),
    .spine_drain_select (spine_drain_select[6]),
    .spine_drain_head   (spine_drain_head[6]),
    .chain_in_valid     (chain_in_valid[6]),
    .chain_in_drain     (chain_in_drain[6]),
    .chain_in_sat       (chain_in_sat[6]),
    .chain_in_data      (chain_in_data[6]),
    .chain_out_valid    (chain_out_valid[6]),
    .chain_out_drain    (chain_out_drain[6]),
    .chain_out_sat      (chain_out_sat[6]),
    .chain_out_data     (chain_out_data[6]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[20:18]),
    .scan_out           (scan_out[20:18])
  );

  kva_tile u_tile_7 (
    .clk                (clk),
    .rst_n              (tile_rst_n),
    .spine_key_select   (spine_key_select[7]),
    .spine_key_query    (spine_key_query[7]),
    .spine_key_head     (spine_key_head[7]),
    .spine_key_data     (spine_key_data[7]),
    .spine_value_select (spine_value_select[7]),
    .spine_value_data   (spine_value_data[7]),
    .spine_value_prob   (spine_value_prob[7]),
    .spine_value_shift  (spine_value_shift[7]),
    .spine_start        (spine_start[7]),
    .spine_start_qk     (spine_start_qk[7]),
    .spine_start_pv     (spine_start_pv[7]),
    .spine_drain_select (spine_drain_select[7]),
    .spine_drain_head   (spine_drain_head[7]),
    .chain_in_valid     (chain_in_valid[7]),
    .chain_in_drain     (chain_in_drain[7]),
    .chain_in_sat       (chain_in_sat[7]),
    .chain_in_data      (chain_in_data[7]),
    .chain_out_valid    (chain_out_valid[7]),
    .chain_out_drain    (chain_out_drain[7]),
    .chain_out_sat      (chain_out_sat[7]),
    .chain_out_data     (chain_out_data[7]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[23:21]),
    .scan_out           (scan_out[23:21])
  );

  kva_tile u_tile_8 (
    .clk                (clk),
    .rst_n              (tile_rst_n),
    .spine_key_select   (spine_key_select[8]),
    .spine_key_query    (spine_key_query[8]),
    .spine_key_head     (spine_key_head[8]),
    .spine_key_data     (spine_key_data[8]),
    .spine_value_select (spine_value_select[8]),
    .spine_value_data   (spine_value_data[8]),
    .spine_value_prob   (spine_value_prob[8]),
    .spine_value_shift  (spine_value_shift[8]),
    .spine_start        (spine_start[8]),
    .spine_start_qk     (spine_start_qk[8]),
    .spine_start_pv     (spine_start_pv[8]),
    .spine_drain_select (spine_drain_select[8]),
    .spine_drain_head   (spine_drain_head[8]),
    .chain_in_valid     (chain_in_valid[8]),
    .chain_in_drain     (chain_in_drain[8]),
    .chain_in_sat       (chain_in_sat[8]),
    .chain_in_data      (chain_in_data[8]),
    .chain_out_valid    (chain_out_valid[8]),
    .chain_out_drain    (chain_out_drain[8]),
    .chain_out_sat      (chain_out_sat[8]),
    .chain_out_data     (chain_out_data[8]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[26:24]),
    .scan_out           (scan_out[26:24])
  );

  kva_tile u_tile_9 (
    .clk                (clk),
    .rst_n              (tile_rst_n),
    .spine_key_select   (spine_key_select[9]),
    .spine_key_query    (spine_key_query[9]),
    .spine_key_head     (spine_key_head[9]),
    .spine_key_data     (spine_key_data[9]),
    .spine_value_select (spine_value_select[9]),
    .spine_value_data   (spine_value_data[9]),
    .spine_value_prob   (spine_value_prob[9]),
    .spine_value_shift  (spine_value_shift[9]),
    .spine_start        (spine_start[9]),
    .spine_start_qk     (spine_start_qk[9]),
    .spine_start_pv     (spine_start_pv[9]),
    .spine_drain_select (spine_drain_select[9]),
    .spine_drain_head   (spine_drain_head[9]),
    .chain_in_valid     (chain_in_valid[9]),
    .chain_in_drain     (chain_in_drain[9]),
    .chain_in_sat       (chain_in_sat[9]),
    .chain_in_data      (chain_in_data[9]),
    .chain_out_valid    (chain_out_valid[9]),
    .chain_out_drain    (chain_out_drain[9]),
    .chain_out_sat      (chain_out_sat[9]),
    .chain_out_data     (chain_out_data[9]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[29:27]),
    .scan_out           (scan_out[29:27])
  );

  kva_tile u_tile_10 (
    .clk                (clk),
    .rst_n              (tile_rst_n),
    .spine_key_select   (spine_key_select[10]),
    .spine_key_query    (spine_key_query[10]),
    .spine_key_head     (spine_key_head[10]),
    .spine_key_data     (spine_key_data[10]),
    .spine_value_select (spine_value_select[10]),
    .spine_value_data   (spine_value_data[10]),
    .spine_value_prob   (spine_value_prob[10]),
    .spine_value_shift  (spine_value_shift[10]),
    .spine_start        (spine_start[10]),
    .spine_start_qk     (spine_start_qk[10]),
    .spine_start_pv     (spine_start_pv[10]),
    .spine_drain_select (spine_drain_select[10]),
    .spine_drain_head   (spine_drain_head[10]),
    .chain_in_valid     (chain_in_valid[10]),
    .chain_in_drain     (chain_in_drain[10]),
    .chain_in_sat       (chain_in_sat[10]),
    .chain_in_data      (chain_in_data[10]),
    .chain_out_valid    (chain_out_valid[10]),
    .chain_out_drain    (chain_out_drain[10]),
    .chain_out_sat      (chain_out_sat[10]),
    .chain_out_data     (chain_out_data[10]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[32:30]),
    .scan_out           (scan_out[32:30])
  );

  kva_tile u_tile_11 (
    .clk                (clk),
    .rst_n              (tile_rst_n),
    .spine_key_select   (spine_key_select[11]),
    .spine_key_query    (spine_key_query[11]),
    .spine_key_head     (spine_key_head[11]),
    .spine_key_data     (spine_key_data[11]),
    .spine_value_select (spine_value_select[11]),
    .spine_value_data   (spine_value_data[11]),
    .spine_value_prob   (spine_value_prob[11]),
    .spine_value_shift  (spine_value_shift[11]),
    .spine_start        (spine_start[11]),
    .spine_start_qk     (spine_start_qk[11]),
    .spine_start_pv     (spine_start_pv[11]),
    .spine_drain_select (spine_drain_select[11]),
    .spine_drain_head   (spine_drain_head[11]),
    .chain_in_valid     (chain_in_valid[11]),
    .chain_in_drain     (chain_in_drain[11]),
    .chain_in_sat       (chain_in_sat[11]),
    .chain_in_data      (chain_in_data[11]),
    .chain_out_valid    (chain_out_valid[11]),
    .chain_out_drain    (chain_out_drain[11]),
    .chain_out_sat      (chain_out_sat[11]),
    .chain_out_data     (chain_out_data[11]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[35:33]),
    .scan_out           (scan_out[35:33])
  );

  kva_tile u_tile_12 (
    .clk                (clk),
    .rst_n              (tile_rst_n),
    .spine_key_select   (spine_key_select[12]),
    .spine_key_query    (spine_key_query[12]),
    .spine_key_head     (spine_key_head[12]),
    .spine_key_data     (spine_key_data[12]),
    .spine_value_select (spine_value_select[12]),
    .spine_value_data   (spine_value_data[12]),
    .spine_value_prob   (spine_value_prob[12]),
    .spine_value_shift  (spine_value_shift[12]),
    .spine_start        (spine_start[12]),
    .spine_start_qk     (spine_start_qk[12]),
    .spine_start_pv     (spine_start_pv[12]),
    .spine_drain_select (spine_drain_select[12]),
    .spine_drain_head   (spine_drain_head[12]),
    .chain_in_valid     (chain_in_valid[12]),
    .chain_in_drain     (chain_in_drain[12]),
    .chain_in_sat       (chain_in_sat[12]),
    .chain_in_data      (chain_in_data[12]),
    .chain_out_valid    (chain_out_valid[12]),
    .chain_out_drain    (chain_out_drain[12]),
    .chain_out_sat      (chain_out_sat[12]),
    .chain_out_data     (chain_out_data[12]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[38:36]),
    .scan_out           (scan_out[38:36])
  );

  kva_tile u_tile_13 (
    .clk                (clk),
    .rst_n              (tile_rst_n),
    .spine_key_select   (spine_key_select[13]),
    .spine_key_query    (spine_key_query[13]),
    .spine_key_head     (spine_key_head[13]),
    .spine_key_data     (spine_key_data[13]),
    .spine_value_select (spine_value_select[13]),
    .spine_value_data   (spine_value_data[13]),
    .spine_value_prob   (spine_value_prob[13]),
    .spine_value_shift  (spine_value_shift[13]),
    .spine_start        (spine_start[13]),
    .spine_start_qk     (spine_start_qk[13]),
    .spine_start_pv     (spine_start_pv[13]),
    .spine_drain_select (spine_drain_select[13]),
    .spine_drain_head   (spine_drain_head[13]),
    .chain_in_valid     (chain_in_valid[13]),
    .chain_in_drain     (chain_in_drain[13]),
    .chain_in_sat       (chain_in_sat[13]),
    .chain_in_data      (chain_in_data[13]),
    .chain_out_valid    (chain_out_valid[13]),
    .chain_out_drain    (chain_out_drain[13]),
    .chain_out_sat      (chain_out_sat[13]),
    .chain_out_data     (chain_out_data[13]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[41:39]),
    .scan_out           (scan_out[41:39])
  );

  kva_tile u_tile_14 (
    .clk                (clk),
    .rst_n              (tile_rst_n),
    .spine_key_select   (spine_key_select[14]),
    .spine_key_query    (spine_key_query[14]),
    .spine_key_head     (spine_key_head[14]),
    .spine_key_data     (spine_key_data[14]),
    .spine_value_select (spine_value_select[14]),
    .spine_value_data   (spine_value_data[14]),
    .spine_value_prob   (spine_value_prob[14]),
    .spine_value_shift  (spine_value_shift[14]),
    .spine_start        (spine_start[14]),
    .spine_start_qk     (spine_start_qk[14]),
    .spine_start_pv     (spine_start_pv[14]),
    .spine_drain_select (spine_drain_select[14]),
    .spine_drain_head   (spine_drain_head[14]),
    .chain_in_valid     (chain_in_valid[14]),
    .chain_in_drain     (chain_in_drain[14]),
    .chain_in_sat       (chain_in_sat[14]),
    .chain_in_data      (chain_in_data[14]),
    .chain_out_valid    (chain_out_valid[14]),
    .chain_out_drain    (chain_out_drain[14]),
    .chain_out_sat      (chain_out_sat[14]),
    .chain_out_data     (chain_out_data[14]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[44:42]),
    .scan_out           (scan_out[44:42])
  );

  kva_tile u_tile_15 (
    .clk                (clk),
    .rst_n              (tile_rst_n),
    .spine_key_select   (spine_key_select[15]),
    .spine_key_query    (spine_key_query[15]),
    .spine_key_head     (spine_key_head[15]),
    .spine_key_data     (spine_key_data[15]),
    .spine_value_select (spine_value_select[15]),
    .spine_value_data   (spine_value_data[15]),
    .spine_value_prob   (spine_value_prob[15]),
    .spine_value_shift  (spine_value_shift[15]),
    .spine_start        (spine_start[15]),
    .spine_start_qk     (spine_start_qk[15]),
    .spine_start_pv     (spine_start_pv[15]),
    .spine_drain_select (spine_drain_select[15]),
    .spine_drain_head   (spine_drain_head[15]),
    .chain_in_valid     (chain_in_valid[15]),
    .chain_in_drain     (chain_in_drain[15]),
    .chain_in_sat       (chain_in_sat[15]),
    .chain_in_data      (chain_in_data[15]),
    .chain_out_valid    (chain_out_valid[15]),
    .chain_out_drain    (chain_out_drain[15]),
    .chain_out_sat      (chain_out_sat[15]),
    .chain_out_data     (chain_out_data[15]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[47:45]),
    .scan_out           (scan_out[47:45])
  );

  // tie off the top chains, stitched in layout
  assign scan_out[63:48] = '0;

  // register the row ends
  logic        row_valid [2];
  logic        row_drain [2];
  logic        row_sat [2];
  logic [31:0] row_data [2];

  always_ff @(posedge clk) begin
    if (!east_rst_n) begin
      row_valid[0] <= 1'b0;
      row_valid[1] <= 1'b0;
    end else begin
      row_valid[0] <= chain_out_valid[7];
      row_valid[1] <= chain_out_valid[15];
    end
  end

  always_ff @(posedge clk) begin
    row_drain[0] <= chain_out_drain[7];
    row_drain[1] <= chain_out_drain[15];
    row_sat[0] <= chain_out_sat[7];
    row_sat[1] <= chain_out_sat[15];
    row_data[0] <= chain_out_data[7];
    row_data[1] <= chain_out_data[15];
  end

  // check that the rows stay in lockstep
  always_ff @(posedge clk) begin
    if (east_rst_n) begin
      row_lockstep: assert ((row_valid[0] == row_valid[1]) && (!row_valid[0] || (row_drain[0] == row_drain[1])));
    end
  end

  // softmax
  logic         den_valid;
  logic [95:0]  den_data;

  kva_softmax u_softmax (
    .clk         (clk),
    .rst_n       (east_rst_n),
    .seq_begin   (seq_begin),
    .seq_count   (seq_count),
    .score_valid (row_valid[0] && !row_drain[0]),
    .score_row0  (row_data[0]),
    .score_row1  (row_data[1]),
    .prob_valid  (prob_valid),
    .prob_data   (prob_data),
    .prob_shift  (prob_shift),
    .den_valid   (den_valid),
    .den_data    (den_data)
  );

  // normalizer
  logic        saturated_event;
  logic        word_valid;
  logic [15:0] word_row0;
  logic [15:0] word_row1;

  kva_normalize u_normalize (
    .clk         (clk),
    .rst_n       (east_rst_n),
    .scan_en     (scan_en),
    .den_valid   (den_valid),
    .den_data    (den_data),
    .drain_valid (row_valid[0] && row_drain[0]),
    .drain_row0  (row_data[0]),
    .drain_row1  (row_data[1]),
    .drain_sat   (row_sat[0] || row_sat[1]),
    .word_valid  (word_valid),
    .word_row0   (word_row0),
    .word_row1   (word_row1),
    .saturated   (saturated_event)
  );

  // egress
  logic egress_valid_core;
  logic done_event;

  kva_egress u_egress (
    .clk          (clk),
    .rst_n        (east_rst_n),
    .scan_en      (scan_en),
    .word_valid   (word_valid),
    .word_row0    (word_row0),
    .word_row1    (word_row1),
    .head_room    (head_room),
    .head_issue   (head_issue),
    .message_push (push_travel[1]),
    .message_zero (zero_travel[1]),
    .message_room (message_room),
    .egress_valid (egress_valid_core),
    .egress_first (egress_first),
    .egress_last  (egress_last),
    .egress_ready (egress_ready && east_rst_n),
    .egress_data  (egress_data),
    .message_done (done_event)
  );

  assign egress_valid = egress_valid_core && east_rst_n;

  // Carry the saturation and message events west over a register stage in the middle of the spine
  // channel. Both are pulses that the register block and the message count take one cycle later.
  // The stage has no reset, because its sources are reset and the core reset outlasts it.
  logic saturated_travel;
  logic done_travel;

  always_ff @(posedge clk) begin
    saturated_travel <= saturated_event;
    done_travel <= done_event;
  end

  assign event_saturated = saturated_travel;
  assign message_done = done_travel;

endmodule
