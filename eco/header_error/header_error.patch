diff --git a/rtl/fantail_kva.sv b/rtl/fantail_kva.sv
index b98870f..c7abb2a 100644
--- a/rtl/fantail_kva.sv
+++ b/rtl/fantail_kva.sv
@@ -104,6 +104,7 @@ module fantail_kva (
   logic        cfg_enable;
   logic [15:0] cfg_token_limit;
   logic        event_bad_header;
+  logic [15:0] header_count;
   logic        event_saturated;
   logic        event_framing;
   logic        event_dropped;
@@ -140,6 +141,7 @@ module fantail_kva (
     .cfg_enable         (cfg_enable),
     .cfg_token_limit    (cfg_token_limit),
     .event_bad_header   (event_bad_header),
+    .event_length       (header_count),
     .event_saturated    (event_saturated),
     .event_framing      (event_framing),
     .event_dropped      (event_dropped),
@@ -179,7 +181,6 @@ module fantail_kva (
   logic [3:0]   scale_pair;
   logic [1:0]   scale_enable;
   logic         header_valid;
-  logic [15:0]  header_count;
   logic         header_slot;
   logic         message_push;
   logic         message_zero;
diff --git a/rtl/kva_regs.sv b/rtl/kva_regs.sv
index 8554616..c6746e8 100644
--- a/rtl/kva_regs.sv
+++ b/rtl/kva_regs.sv
@@ -28,6 +28,7 @@ module kva_regs (
   output logic        cfg_enable,
   output logic [15:0] cfg_token_limit,
   input  logic        event_bad_header,
+  input  logic [15:0]  event_length,
   input  logic        event_saturated,
   input  logic        event_framing,
   input  logic        event_dropped,
@@ -46,6 +47,7 @@ module kva_regs (
   localparam logic [11:0] OFFSET_ERROR = 12'h010;
   localparam logic [11:0] OFFSET_DROPPED = 12'h014;
   localparam logic [11:0] OFFSET_MESSAGES = 12'h018;
+  localparam logic [11:0] OFFSET_BAD_LENGTH = 12'h01C;
 
   // Hold core events for two clk cycles
   // The axi_clk edge falls on every second clk edge, so adding both stages at
@@ -63,6 +65,17 @@ module kva_regs (
     end
   end
 
+  // Hold the length of the last malformed header for its count edge
+  // Malformed headers come at least 65 clk cycles apart, so the value is steady while either event
+  // stage holds its event.
+  logic [15:0] length_held;
+
+  always_ff @(posedge clk) begin
+    if (event_bad_header) begin
+      length_held <= event_length;
+    end
+  end
+
   // Write channel
   // Ready rises for one cycle once address and data are both valid, so both
   // are accepted together and no combinational path runs from valid to ready.
@@ -75,7 +88,7 @@ module kva_regs (
   assign write_fire = write_accept && s_axi_awvalid && s_axi_wvalid;
   // Map only the listed offsets
   // An address that is not word aligned is unmapped.
-  assign write_mapped = (s_axi_awaddr[1:0] == 2'b00) && (s_axi_awaddr <= OFFSET_MESSAGES);
+  assign write_mapped = (s_axi_awaddr[1:0] == 2'b00) && (s_axi_awaddr <= OFFSET_BAD_LENGTH);
 
   always_ff @(posedge axi_clk) begin
     if (!axi_rst_n) begin
@@ -131,22 +144,37 @@ module kva_regs (
   assign cfg_token_limit = token_limit;
 
   // Error flags
-  // A flag raised in the same cycle as its clear stays set.
-  logic [2:0] error_flags;
-  logic [2:0] error_raise;
-  logic [2:0] error_clear;
-
-  assign error_raise = event_recent[2:0] | event_older[2:0];
-  assign error_clear = (error_write && s_axi_wstrb[0]) ? s_axi_wdata[2:0] : 3'd0;
+  // A flag raised in the same cycle as its clear stays set. A malformed header with a nonzero
+  // length was over the limit.
+  logic [3:0] error_flags;
+  logic [3:0] error_raise;
+  logic [3:0] error_clear;
+  logic       length_over;
+
+  assign length_over = (length_held != 16'd0);
+  assign error_raise[2:0] = event_recent[2:0] | event_older[2:0];
+  assign error_raise[3] = error_raise[0] && length_over;
+  assign error_clear = (error_write && s_axi_wstrb[0]) ? s_axi_wdata[3:0] : 4'd0;
 
   always_ff @(posedge axi_clk) begin
     if (!axi_rst_n) begin
-      error_flags <= 3'd0;
+      error_flags <= 4'd0;
     end else begin
       error_flags <= (error_flags & ~error_clear) | error_raise;
     end
   end
 
+  // Length of the last malformed header
+  logic [15:0] bad_length;
+
+  always_ff @(posedge axi_clk) begin
+    if (!axi_rst_n) begin
+      bad_length <= 16'd0;
+    end else if (error_raise[0]) begin
+      bad_length <= length_held;
+    end
+  end
+
   // Event counters
   // A clearing write drops the old count but keeps the events of its own cycle.
   logic [31:0] dropped_count;
@@ -189,9 +217,10 @@ module kva_regs (
       OFFSET_CONTROL: read_value = {31'd0, control_enable};
       OFFSET_TOKEN_LIMIT: read_value = {16'd0, token_limit};
       OFFSET_STATUS: read_value = {31'd0, status_busy};
-      OFFSET_ERROR: read_value = {29'd0, error_flags};
+      OFFSET_ERROR: read_value = {28'd0, error_flags};
       OFFSET_DROPPED: read_value = dropped_count;
       OFFSET_MESSAGES: read_value = message_count;
+      OFFSET_BAD_LENGTH: read_value = {16'd0, bad_length};
       default: read_mapped = 1'b0;
     endcase
   end
