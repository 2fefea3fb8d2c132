// Tile frame and drain control
module kva_tile_control
  import kva_pkg::*;
(
  input  logic       clk,
  input  logic       reset,

  // registered spine commands
  input  logic       start,
  input  logic       start_qk,
  input  logic       start_pv,
  input  logic       drain_select,
  input  logic [1:0] drain_head,

  // lanes
  output logic       lane_enable,
  output logic       lane_value,
  output logic [1:0] lane_head,
  output logic       value_wave,

  // drain reads and clear
  output logic       drain_read,
  output logic [1:0] drain_read_head,
  output logic [2:0] drain_read_channel,
  output logic       drain_clear
);

  // Frame phase
  // Phases 0 to 3 read query head 0 to 3 with the key slice, phases 4 to 7 read the
  // value slice with probability 0 to 3. The counter rests at 0 between frames.
  logic       frame_running;
  logic [2:0] frame_phase;
  logic       frame_qk;
  logic       frame_pv;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_running <= 1'b0;
      frame_phase <= '0;
    end else if (start || frame_running) begin
      frame_running <= frame_phase != 3'(FRAME_CYCLES - 1);
      frame_phase <= frame_phase + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_qk <= 1'b0;
      frame_pv <= 1'b0;
    end else if (start) begin
      frame_qk <= start_qk;
      frame_pv <= start_pv;
    end
  end

  // Lane operand selection
  assign lane_head = frame_phase[1:0];
  assign lane_value = frame_phase[2];
  assign value_wave = frame_running && frame_phase[2] && frame_pv;

  always_comb begin
    if (start) begin
      lane_enable = start_qk;
    end else if (frame_phase[2]) begin
      lane_enable = frame_running && frame_pv;
    end else begin
      lane_enable = frame_running && frame_qk;
    end
  end

  // Drain sequence
  // Reads start two cycles after the registered select, so word k leaves the east pin
  // exactly five cycles after the select plus k.
  logic       drain_wait;
  logic [1:0] drain_wait_head;
  logic       draining;
  logic [1:0] draining_head;
  logic [2:0] draining_channel;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_wait <= 1'b0;
      draining <= 1'b0;
      draining_channel <= '0;
    end else begin
      drain_wait <= drain_select;
      if (drain_wait) begin
        draining <= 1'b1;
        draining_channel <= '0;
      end else if (draining) begin
        draining <= draining_channel != 3'd7;
        draining_channel <= draining_channel + 3'd1;
      end
    end
    drain_wait_head <= drain_head;
    if (drain_wait) begin
      draining_head <= drain_wait_head;
    end
  end

  assign drain_read = draining;
  assign drain_read_head = draining_head;
  assign drain_read_channel = draining_channel;
  assign drain_clear = draining && (draining_channel == 3'd7);

endmodule
