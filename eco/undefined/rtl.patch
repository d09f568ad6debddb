--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -42,6 +42,7 @@
   logic        tone_clip_seen;
   logic        elec_clipped;
   logic        tone_clipped;
+  logic        undefined_sticky;
 
   logic        header;
   logic [2:0]  header_opcode;
@@ -54,6 +55,7 @@
   logic        wave_command;
   logic        tone_command;
   logic        clear_errors;
+  logic        undefined_header;
   logic        wave_packet;
   logic        tone_packet;
   logic        refused;
@@ -91,6 +93,10 @@
   assign tone_command = command & (command_code >= COMMAND_TONE_FIRST) & (command_code <= COMMAND_TONE_LAST);
   assign clear_errors = command & (command_code == COMMAND_CLEAR_ERRORS);
 
+  // reserved opcodes and command codes above CLEAR_ERRORS
+  assign undefined_header = header & ((header_opcode == 3'd0) | (header_opcode > OPCODE_COMMAND) |
+                                      ((header_opcode == OPCODE_COMMAND) & (command_code > COMMAND_CLEAR_ERRORS)));
+
   assign wave_packet = wave_write | wave_command | clear_errors;
   assign tone_packet = tone_write | tone_command | clear_errors;
 
@@ -159,7 +165,7 @@
   end
 
   // status reply
-  assign status = {2'd0, tone_clipped, elec_clipped, tone_status[4], overrun_sticky, tone_dropped_sticky, wave_dropped_sticky, tone_status[3:0], wave_status[3:0]};
+  assign status = {1'b0, undefined_sticky, tone_clipped, elec_clipped, tone_status[4], overrun_sticky, tone_dropped_sticky, wave_dropped_sticky, tone_status[3:0], wave_status[3:0]};
   assign status_high_next = header & (header_opcode == OPCODE_STATUS);
   assign status_low_next = (expected == 2'd2) & (opcode == OPCODE_STATUS);
 
@@ -187,6 +193,7 @@
       wave_dropped_sticky <= 1'b0;
       tone_dropped_sticky <= 1'b0;
       overrun_sticky <= 1'b0;
+      undefined_sticky <= 1'b0;
     end else begin
       if (wave_dropped) begin
         wave_dropped_sticky <= 1'b1;
@@ -205,6 +212,12 @@
       end else if (clear_errors) begin
         overrun_sticky <= 1'b0;
       end
+
+      if (undefined_header) begin
+        undefined_sticky <= 1'b1;
+      end else if (clear_errors & ~refused) begin
+        undefined_sticky <= 1'b0;
+      end
     end
   end
 
