// Fantail-KVA testbench checks inside the block

// Clock gate checks
// These are bound to the kit's clock gate cell, whose instance and pin names survive in the RTL,
// in a flattened copy and in the netlists. They reach inside the block in every run.
module fantail_kva_gate_check (
  input logic CLK,
  input logic ENA,
  input logic GCLK
);

  // The core reset has cleared the spine and the tiles' pin registers by this many clk edges
  // after rst_n falls, so no value slice may reach a tile from then until the bench's parser
  // has taken a sequence's query after the reset.
  localparam int VALUE_QUIET_EDGES = 8;

  bit value_gate;
  bit value_quiet;

  // find the tiles' value gates by their instance path
  function automatic bit path_has(input string path, input string name);
    for (int index = 0; index + name.len() <= path.len(); index++) begin
      if (path.substr(index, index + name.len() - 1) == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    value_gate = path_has($sformatf("%m"), "u_value_gate");
    value_quiet = 1'b0;
  end

  // check that each gated clock rises with clk
  always @(posedge GCLK) begin
    if (fantail_kva_tb.monitor_on && (fantail_kva_tb.clk !== 1'b1 || $realtime != fantail_kva_tb.clk_rise_time)) begin
      fantail_kva_tb.report_error($sformatf("%m: gated clock rose at %0.3f ns, away from a rising edge of clk",
                                            $realtime));
    end
  end

  // keep the tiles' value registers shut from the reset until pages can follow
  always @(negedge CLK) begin
    if (value_gate) begin
      if (fantail_kva_tb.reset_fall_edges == VALUE_QUIET_EDGES) begin
        value_quiet = 1'b1;
      end else if (!fantail_kva_tb.reset_pending && fantail_kva_tb.parse_state == fantail_kva_tb.IN_PAGES) begin
        value_quiet = 1'b0;
      end
      if (ENA && value_quiet && fantail_kva_tb.monitor_on) begin
        fantail_kva_tb.report_error($sformatf("%m: value slice loaded before any page since the reset"));
      end
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R fantail_kva_gate_check u_gate_check (.CLK(CLK), .ENA(ENA), .GCLK(GCLK));

// The checks below are bound to the RTL's own modules and act only where the hierarchy is kept.

// Start strobes at the tile pins
// Every strobe carries its wave kind, also while the spine is held in reset.
module fantail_kva_start_check (
  input logic       clk,
  input logic       rst_n,
  input logic [7:0] tile_start,
  input logic [7:0] tile_start_qk,
  input logic [7:0] tile_start_pv
);

  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (reset_seen && fantail_kva_tb.monitor_on && ((tile_start & ~(tile_start_qk | tile_start_pv)) != 8'd0)) begin
      fantail_kva_tb.report_error($sformatf("%m: start strobe %08b with neither query-key %08b nor probability-value %08b",
                                            tile_start, tile_start_qk, tile_start_pv));
    end
    if (!rst_n) begin
      reset_seen = 1'b1;
    end
  end

endmodule

bind kva_spine fantail_kva_start_check u_start_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .tile_start    (tile_start),
  .tile_start_qk (tile_start_qk),
  .tile_start_pv (tile_start_pv)
);

// Head credit of the output buffer
// The room shown to the sequencer follows the heads issued less the heads freed, at most two.
module fantail_kva_credit_check (
  input logic clk,
  input logic rst_n,
  input logic head_issue,
  input logic head_free,
  input logic head_room
);

  int held;

  initial begin
    held = -1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      held = 0;
    end else if (held >= 0) begin
      if (fantail_kva_tb.monitor_on && head_room !== (held < 2)) begin
        fantail_kva_tb.report_error($sformatf("%m: head_room %0d with %0d heads held", head_room, held));
      end
      held = held + int'(head_issue) - int'(head_free);
      if (held < 0 || held > 2) begin
        fantail_kva_tb.report_error($sformatf("%m: %0d heads held", held));
        held = -1;
      end
    end
  end

endmodule

bind kva_egress fantail_kva_credit_check u_credit_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .head_issue (head_issue),
  .head_free  (head_free),
  .head_room  (head_room)
);

// Slot occupancy at the ingress
// A busy token stays busy until the sequencer releases it.
module fantail_kva_busy_check (
  input logic        clk,
  input logic        rst_n,
  input logic [31:0] key_busy [2],
  input logic [31:0] value_busy [2],
  input logic        key_release,
  input logic [5:0]  key_release_token,
  input logic        value_release,
  input logic [5:0]  value_release_token
);

  logic [63:0] key_before;
  logic [63:0] value_before;
  logic [63:0] key_freed;
  logic [63:0] value_freed;
  bit          armed;

  initial begin
    armed = 1'b0;
  end

  // Compare each edge's busy bits with the last edge's, which also saw the release.
  always @(posedge clk) begin
    if (armed && fantail_kva_tb.monitor_on) begin
      if ((key_before & ~{key_busy[1], key_busy[0]} & ~key_freed) != 64'd0) begin
        fantail_kva_tb.report_error($sformatf("%m: key slots %016h cleared without a release",
                                              key_before & ~{key_busy[1], key_busy[0]} & ~key_freed));
      end
      if ((value_before & ~{value_busy[1], value_busy[0]} & ~value_freed) != 64'd0) begin
        fantail_kva_tb.report_error($sformatf("%m: value slots %016h cleared without a release",
                                              value_before & ~{value_busy[1], value_busy[0]} & ~value_freed));
      end
    end
    armed = rst_n;
    key_before = {key_busy[1], key_busy[0]};
    value_before = {value_busy[1], value_busy[0]};
    key_freed = key_release ? (64'd1 << key_release_token) : 64'd0;
    value_freed = value_release ? (64'd1 << value_release_token) : 64'd0;
  end

endmodule

bind kva_ingress fantail_kva_busy_check u_busy_check (
  .clk                 (clk),
  .rst_n               (rst_n),
  .key_busy            (key_busy),
  .value_busy          (value_busy),
  .key_release         (key_release),
  .key_release_token   (key_release_token),
  .value_release       (value_release),
  .value_release_token (value_release_token)
);
