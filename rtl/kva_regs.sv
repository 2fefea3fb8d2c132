// Control and status registers
module kva_regs (
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        cfg_enable,
  output logic [15:0] cfg_token_limit,
  input  logic        event_bad_header,
  input  logic        event_saturated,
  input  logic        event_framing,
  input  logic        event_dropped,
  input  logic        event_message_done,
  input  logic        status_busy
);

  localparam logic [31:0] IDENTIFIER = 32'h4B564131;
  localparam logic [1:0]  RESPONSE_OKAY = 2'b00;
  localparam logic [1:0]  RESPONSE_SLVERR = 2'b10;

  localparam logic [11:0] OFFSET_ID = 12'h000;
  localparam logic [11:0] OFFSET_CONTROL = 12'h004;
  localparam logic [11:0] OFFSET_TOKEN_LIMIT = 12'h008;
  localparam logic [11:0] OFFSET_STATUS = 12'h00C;
  localparam logic [11:0] OFFSET_ERROR = 12'h010;
  localparam logic [11:0] OFFSET_DROPPED = 12'h014;
  localparam logic [11:0] OFFSET_MESSAGES = 12'h018;

  // Hold core events for two clk cycles
  // The axi_clk edge falls on every second clk edge, so adding both stages at
  // each axi_clk edge counts every event exactly once.
  logic [4:0] event_recent;
  logic [4:0] event_older;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_recent <= 5'd0;
      event_older <= 5'd0;
    end else begin
      event_recent <= {event_message_done, event_dropped, event_framing, event_saturated, event_bad_header};
      event_older <= event_recent;
    end
  end

  // Write channel
  // Ready rises for one cycle once address and data are both valid, so both
  // are accepted together and no combinational path runs from valid to ready.
  logic write_accept;
  logic write_fire;
  logic write_mapped;

  assign s_axi_awready = write_accept;
  assign s_axi_wready = write_accept;
  assign write_fire = write_accept && s_axi_awvalid && s_axi_wvalid;
  // Map only the listed offsets
  // An address that is not word aligned is unmapped.
  assign write_mapped = (s_axi_awaddr[1:0] == 2'b00) && (s_axi_awaddr <= OFFSET_MESSAGES);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_accept <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESPONSE_OKAY;
    end else begin
      write_accept <= !write_accept && s_axi_awvalid && s_axi_wvalid && !s_axi_bvalid;
      if (write_fire) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= write_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // Decode register writes
  logic control_write;
  logic token_limit_write;
  logic error_write;
  logic dropped_write;
  logic messages_write;

  assign control_write = write_fire && (s_axi_awaddr == OFFSET_CONTROL);
  assign token_limit_write = write_fire && (s_axi_awaddr == OFFSET_TOKEN_LIMIT);
  assign error_write = write_fire && (s_axi_awaddr == OFFSET_ERROR);
  assign dropped_write = write_fire && (s_axi_awaddr == OFFSET_DROPPED) && (s_axi_wstrb != 4'd0);
  assign messages_write = write_fire && (s_axi_awaddr == OFFSET_MESSAGES) && (s_axi_wstrb != 4'd0);

  // Configuration registers
  logic        control_enable;
  logic [15:0] token_limit;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      control_enable <= 1'b1;
      token_limit <= 16'hFFFF;
    end else begin
      if (control_write && s_axi_wstrb[0]) begin
        control_enable <= s_axi_wdata[0];
      end
      if (token_limit_write && s_axi_wstrb[0]) begin
        token_limit[7:0] <= s_axi_wdata[7:0];
      end
      if (token_limit_write && s_axi_wstrb[1]) begin
        token_limit[15:8] <= s_axi_wdata[15:8];
      end
    end
  end

  assign cfg_enable = control_enable;
  assign cfg_token_limit = token_limit;

  // Error flags
  // A flag raised in the same cycle as its clear stays set.
  logic [2:0] error_flags;
  logic [2:0] error_raise;
  logic [2:0] error_clear;

  assign error_raise = event_recent[2:0] | event_older[2:0];
  assign error_clear = (error_write && s_axi_wstrb[0]) ? s_axi_wdata[2:0] : 3'd0;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      error_flags <= 3'd0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_raise;
    end
  end

  // Event counters
  // A clearing write drops the old count but keeps the events of its own cycle.
  logic [31:0] dropped_count;
  logic [31:0] message_count;
  logic [1:0]  dropped_events;
  logic [1:0]  message_events;
  logic [32:0] dropped_sum;

  assign dropped_events = {1'b0, event_recent[3]} + {1'b0, event_older[3]};
  assign message_events = {1'b0, event_recent[4]} + {1'b0, event_older[4]};
  assign dropped_sum = {1'b0, dropped_write ? 32'd0 : dropped_count} + {31'd0, dropped_events};

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      dropped_count <= 32'd0;
      message_count <= 32'd0;
    end else begin
      dropped_count <= dropped_sum[32] ? 32'hFFFFFFFF : dropped_sum[31:0];
      message_count <= (messages_write ? 32'd0 : message_count) + {30'd0, message_events};
    end
  end

  // Read channel
  logic        read_accept;
  logic        read_fire;
  logic [31:0] read_value;
  logic        read_mapped;

  assign s_axi_arready = read_accept;
  assign read_fire = read_accept && s_axi_arvalid;

  // Select the read value
  // Values are taken before this edge's writes, so a read and a write of one
  // register in the same cycle return the old value.
  always_comb begin
    read_value = 32'd0;
    read_mapped = 1'b1;
    case (s_axi_araddr)
      OFFSET_ID: read_value = IDENTIFIER;
      OFFSET_CONTROL: read_value = {31'd0, control_enable};
      OFFSET_TOKEN_LIMIT: read_value = {16'd0, token_limit};
      OFFSET_STATUS: read_value = {31'd0, status_busy};
      OFFSET_ERROR: read_value = {29'd0, error_flags};
      OFFSET_DROPPED: read_value = dropped_count;
      OFFSET_MESSAGES: read_value = message_count;
      default: read_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      read_accept <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESPONSE_OKAY;
      s_axi_rdata <= 32'd0;
    end else begin
      read_accept <= !read_accept && s_axi_arvalid && !s_axi_rvalid;
      if (read_fire) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= read_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
        s_axi_rdata <= read_value;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

endmodule
