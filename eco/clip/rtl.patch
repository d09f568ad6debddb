diff -ru a/rtl/ring_bridge.sv b/rtl/ring_bridge.sv
--- a/rtl/ring_bridge.sv
+++ b/rtl/ring_bridge.sv
@@ -14,10 +14,10 @@
   output logic               cmd_valid,
   output logic [PAYLOAD-1:0] cmd_payload,
   input  logic [STATUS-1:0]  far_status,
-  output logic [STATUS-1:0]  ring_status
+  output logic [STATUS-1:0]  ring_status,
+  output logic               far_reset_ring_n
 );
 
-  logic               far_reset_ring_n;
   logic               ring_side_rst_n;
   logic               request;
   logic [PAYLOAD-1:0] payload;
diff -ru a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -7,12 +7,15 @@
   output logic [28:0] wave_req_payload,
   input  logic        wave_busy,
   input  logic        wave_dropped,
-  input  logic [3:0]  wave_status,
+  input  logic [4:0]  wave_status,
+  input  logic        wave_reset_n,
   output logic        tone_req_valid,
   output logic [27:0] tone_req_payload,
   input  logic        tone_busy,
   input  logic        tone_dropped,
-  input  logic [4:0]  tone_status
+  input  logic [5:0]  tone_status,
+  input  logic        tone_reset_n,
+  input  logic        scan_mode
 );
 
   localparam logic [2:0] OPCODE_STATUS = 3'd1;
@@ -33,6 +36,12 @@
   logic        wave_dropped_sticky;
   logic        tone_dropped_sticky;
   logic        overrun_sticky;
+  logic        elec_clip_late;
+  logic        elec_clip_seen;
+  logic        tone_clip_late;
+  logic        tone_clip_seen;
+  logic        elec_clipped;
+  logic        tone_clipped;
 
   logic        header;
   logic [2:0]  header_opcode;
@@ -53,6 +62,8 @@
   logic [15:0] status;
   logic [1:0]  wave_op;
   logic [2:0]  tone_op;
+  logic        elec_clip_change;
+  logic        tone_clip_change;
 
   // byte in ring_out, as received
   // expected counts the packet bytes still due before this byte, so 0 means
@@ -148,7 +159,7 @@
   end
 
   // status reply
-  assign status = {4'd0, tone_status[4], overrun_sticky, tone_dropped_sticky, wave_dropped_sticky, tone_status[3:0], wave_status};
+  assign status = {2'd0, tone_clipped, elec_clipped, tone_status[4], overrun_sticky, tone_dropped_sticky, wave_dropped_sticky, tone_status[3:0], wave_status[3:0]};
   assign status_high_next = header & (header_opcode == OPCODE_STATUS);
   assign status_low_next = (expected == 2'd2) & (opcode == OPCODE_STATUS);
 
@@ -197,4 +208,31 @@
     end
   end
 
+  // clip events
+  // The copies of the toggles follow them in every reset. Their extra stage
+  // lets an engine reset reach this side before the toggle change it makes,
+  // so no reset sets a clip bit.
+  always_ff @(posedge clk) begin
+    elec_clip_late <= wave_status[4];
+    elec_clip_seen <= elec_clip_late;
+    tone_clip_late <= tone_status[5];
+    tone_clip_seen <= tone_clip_late;
+  end
+
+  // After shift the copies hold scan bits until the ring clock has run, so a
+  // change is not taken in scan mode.
+  assign elec_clip_change = (elec_clip_late ^ elec_clip_seen) & wave_reset_n & ~scan_mode;
+  assign tone_clip_change = (tone_clip_late ^ tone_clip_seen) & tone_reset_n & ~scan_mode;
+
+  // clip bits clear when the reply loads them, and a change at that edge sets them again
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      elec_clipped <= 1'b0;
+      tone_clipped <= 1'b0;
+    end else begin
+      elec_clipped <= elec_clip_change | (elec_clipped & ~status_high_next);
+      tone_clipped <= tone_clip_change | (tone_clipped & ~status_high_next);
+    end
+  end
+
 endmodule
diff -ru a/rtl/tone_engine.sv b/rtl/tone_engine.sv
--- a/rtl/tone_engine.sv
+++ b/rtl/tone_engine.sv
@@ -13,7 +13,7 @@
   input  logic [2:0]  cmd_op,
   input  logic [8:0]  cmd_addr,
   input  logic [15:0] cmd_data,
-  output logic [4:0]  status
+  output logic [5:0]  status
 );
 
   logic                                 input_stop;
@@ -41,6 +41,11 @@
   logic [TONE_LANES-1:0][16:0]          y_operand;
   logic [TONE_LANES-1:0][16:0]          g_operand;
   logic [TONE_LANES-1:0][ACC_WIDTH-1:0] acc;
+  logic                                 row_clipped;
+  logic                                 beat_clipped;
+  logic                                 frame_end;
+  logic                                 frame_clipped;
+  logic                                 clip_toggle;
 
   tone_in u_in (
     .clk           (clk),
@@ -84,7 +89,7 @@
     .cmd_op         (cmd_op),
     .cmd_addr       (cmd_addr),
     .cmd_data       (cmd_data),
-    .status         (status),
+    .status         (status[4:0]),
     .input_stop     (input_stop),
     .input_idle     (input_idle),
     .sequence_busy  (sequence_busy),
@@ -131,7 +136,8 @@
     .operand_index (operand_index),
     .y_operand     (y_operand),
     .g_operand     (g_operand),
-    .power         (power)
+    .power         (power),
+    .clipped       (row_clipped)
   );
 
   tone_out u_out (
@@ -141,7 +147,29 @@
     .write_z        (write_z),
     .second_pair    (write_index[0]),
     .tone_out_data  (tone_out_data),
-    .tone_out_valid (tone_out_valid)
+    .tone_out_valid (tone_out_valid),
+    .clipped        (beat_clipped)
   );
 
+  // clip event, once for each frame that saturates y, p, g or z
+  assign frame_end = write_z && write_index == 3'd7;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      frame_clipped <= 1'b0;
+      clip_toggle <= 1'b0;
+    end else begin
+      if (frame_end) begin
+        frame_clipped <= 1'b0;
+      end else if (row_clipped || beat_clipped) begin
+        frame_clipped <= 1'b1;
+      end
+      if (frame_end && (frame_clipped || beat_clipped)) begin
+        clip_toggle <= ~clip_toggle;
+      end
+    end
+  end
+
+  assign status[5] = clip_toggle;
+
 endmodule
diff -ru a/rtl/tone_out.sv b/rtl/tone_out.sv
--- a/rtl/tone_out.sv
+++ b/rtl/tone_out.sv
@@ -7,16 +7,23 @@
   input  logic                                 write_z,
   input  logic                                 second_pair,
   output logic [63:0]                          tone_out_data,
-  output logic                                 tone_out_valid
+  output logic                                 tone_out_valid,
+  output logic                                 clipped
 );
 
   logic [TONE_LANES-1:0][15:0] z_value;
   logic [31:0]                 first_pair;
+  logic [TONE_LANES-1:0]       lane_clipped;
 
   // round and saturate at 2^15
   for (genvar lane = 0; lane < TONE_LANES; lane++) begin : g_lane
+    logic saturated;
+
+    assign saturated = (acc[lane][39:30] != {10{acc[lane][30]}});
+    assign lane_clipped[lane] = saturated;
+
     always_comb begin
-      if (acc[lane][39:30] == {10{acc[lane][30]}}) begin
+      if (!saturated) begin
         z_value[lane] = acc[lane][30:15];
       end else begin
         z_value[lane] = acc[lane][39] ? 16'h8000 : 16'h7fff;
@@ -24,6 +31,8 @@
     end
   end
 
+  assign clipped = write_z && lane_clipped != '0;
+
   // a beat leaves when its second pair of tones completes
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ru a/rtl/tone_vec.sv b/rtl/tone_vec.sv
--- a/rtl/tone_vec.sv
+++ b/rtl/tone_vec.sv
@@ -11,13 +11,15 @@
   input  logic [3:0]                         operand_index,
   output logic [TONE_LANES-1:0][16:0]        y_operand,
   output logic [TONE_LANES-1:0][16:0]        g_operand,
-  output logic [15:0]                        power
+  output logic [15:0]                        power,
+  output logic                               clipped
 );
 
   logic [TONE_LANES-1:0][16:0] y_value;
   logic [TONE_LANES-1:0][15:0] p_value;
   logic [TONE_LANES-1:0][16:0] g_value;
   logic [TONE_LANES-1:0][15:0] power_bank;
+  logic [TONE_LANES-1:0]       lane_clipped;
 
   // lane l keeps tones 2 k + l
   for (genvar lane = 0; lane < TONE_LANES; lane++) begin : g_lane
@@ -25,27 +27,37 @@
     logic [15:0] p [TONES / 2];
     logic [16:0] g [TONES / 2];
 
+    logic y_saturated;
+    logic p_saturated;
+    logic g_saturated;
+
     // round and saturate, y at 2^14 and the others at 2^15
+    assign y_saturated = (acc[lane][39:30] != {10{acc[lane][30]}});
+    assign p_saturated = (acc[lane][39:31] != '0);
+    assign g_saturated = (acc[lane][39:31] != {9{acc[lane][31]}});
+
     always_comb begin
-      if (acc[lane][39:30] == {10{acc[lane][30]}}) begin
+      if (!y_saturated) begin
         y_value[lane] = acc[lane][30:14];
       end else begin
         y_value[lane] = acc[lane][39] ? 17'h10000 : 17'h0ffff;
       end
 
-      if (acc[lane][39:31] == '0) begin
+      if (!p_saturated) begin
         p_value[lane] = acc[lane][30:15];
       end else begin
         p_value[lane] = 16'hffff;
       end
 
-      if (acc[lane][39:31] == {9{acc[lane][31]}}) begin
+      if (!g_saturated) begin
         g_value[lane] = acc[lane][31:15];
       end else begin
         g_value[lane] = acc[lane][39] ? 17'h10000 : 17'h0ffff;
       end
     end
 
+    assign lane_clipped[lane] = (write_y & y_saturated) | (write_p & p_saturated) | (write_g & g_saturated);
+
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         for (int pair = 0; pair < TONES / 2; pair++) begin
@@ -72,5 +84,6 @@
   end
 
   assign power = power_bank[operand_index[0]];
+  assign clipped = lane_clipped != '0;
 
 endmodule
diff -ru a/rtl/wave_engine.sv b/rtl/wave_engine.sv
--- a/rtl/wave_engine.sv
+++ b/rtl/wave_engine.sv
@@ -14,7 +14,7 @@
   input  logic [1:0]  cmd_op,
   input  logic [10:0] cmd_addr,
   input  logic [15:0] cmd_data,
-  output logic [3:0]  status
+  output logic [4:0]  status
 );
 
   logic                            start_ok;
@@ -97,7 +97,7 @@
     .read_addr   (coef_addr),
     .frame_start (frame_done),
     .coefs       (coefs),
-    .status      (status)
+    .status      (status[3:0])
   );
 
   // lanes stop while the engine is idle
@@ -125,7 +125,8 @@
     .sums           (sums),
     .elec_out_data  (elec_out_data),
     .elec_out_beat  (elec_out_beat),
-    .elec_out_valid (elec_out_valid)
+    .elec_out_valid (elec_out_valid),
+    .clip_toggle    (status[4])
   );
 
 endmodule
diff -ru a/rtl/wave_out.sv b/rtl/wave_out.sv
--- a/rtl/wave_out.sv
+++ b/rtl/wave_out.sv
@@ -7,24 +7,33 @@
   input  logic [LANES-1:0][ACC_WIDTH-1:0] sums,
   output logic [63:0]                     elec_out_data,
   output logic [2:0]                      elec_out_beat,
-  output logic                            elec_out_valid
+  output logic                            elec_out_valid,
+  output logic                            clip_toggle
 );
 
   logic [LANES-1:0][15:0] codes;
   logic                   low_beat;
   logic                   high_beat;
   logic [1:0]             pass;
+  logic [LANES-1:0]       lane_overflow;
 
   // round, drop 15 fraction bits, saturate
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     logic [25:0] rounded;
     logic [24:0] scaled;
     logic        overflow;
+    logic        round_carry;
 
     assign rounded = sums[lane][39:14] + 26'd1;
     assign scaled = rounded[25:1];
     assign overflow = (scaled[24:15] != {10{scaled[24]}});
 
+    // The clip flag is decided from the sum bits alone, off the rounding adder's carry chain, so its
+    // copy in the frozen layout stays shallow. The rounding carry reaches the code bits only when the
+    // fraction below them is all ones.
+    assign round_carry = (sums[lane][29:14] == '1);
+    assign lane_overflow[lane] = round_carry ? (sums[lane][39:31] != '1) : (sums[lane][39:30] != {10{sums[lane][39]}});
+
     always_ff @(posedge clk) begin
       if (pass_done) begin
         if (overflow) begin
@@ -36,6 +45,15 @@
     end
   end
 
+  // clip event, once for each pass that saturates a code
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clip_toggle <= 1'b0;
+    end else if (pass_done && lane_overflow != '0) begin
+      clip_toggle <= ~clip_toggle;
+    end
+  end
+
   // two beats a pass
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ru a/rtl/xpc.sv b/rtl/xpc.sv
--- a/rtl/xpc.sv
+++ b/rtl/xpc.sv
@@ -38,19 +38,21 @@
   logic [28:0] wave_req_payload;
   logic        wave_busy;
   logic        wave_dropped;
-  logic [3:0]  wave_status_ring;
+  logic [4:0]  wave_status_ring;
+  logic        wave_reset_ring_n;
   logic        wave_cmd_valid;
   logic [28:0] wave_cmd_payload;
-  logic [3:0]  wave_status;
+  logic [4:0]  wave_status;
 
   logic        tone_req_valid;
   logic [27:0] tone_req_payload;
   logic        tone_busy;
   logic        tone_dropped;
-  logic [4:0]  tone_status_ring;
+  logic [5:0]  tone_status_ring;
+  logic        tone_reset_ring_n;
   logic        tone_cmd_valid;
   logic [27:0] tone_cmd_payload;
-  logic [4:0]  tone_status;
+  logic [5:0]  tone_status;
 
   // the chains are stitched in the layout
   assign scan_out = 8'h00;
@@ -121,16 +123,19 @@
     .wave_busy        (wave_busy),
     .wave_dropped     (wave_dropped),
     .wave_status      (wave_status_ring),
+    .wave_reset_n     (wave_reset_ring_n),
     .tone_req_valid   (tone_req_valid),
     .tone_req_payload (tone_req_payload),
     .tone_busy        (tone_busy),
     .tone_dropped     (tone_dropped),
-    .tone_status      (tone_status_ring)
+    .tone_status      (tone_status_ring),
+    .tone_reset_n     (tone_reset_ring_n),
+    .scan_mode        (scan_mode)
   );
 
   ring_bridge #(
     .PAYLOAD (29),
-    .STATUS  (4)
+    .STATUS  (5)
   ) ring_wave_bridge (
     .ring_clk    (ring_clk),
     .ring_rst_n  (ring_rst_n),
@@ -144,12 +149,13 @@
     .cmd_valid   (wave_cmd_valid),
     .cmd_payload (wave_cmd_payload),
     .far_status  (wave_status),
-    .ring_status (wave_status_ring)
+    .ring_status (wave_status_ring),
+    .far_reset_ring_n (wave_reset_ring_n)
   );
 
   ring_bridge #(
     .PAYLOAD (28),
-    .STATUS  (5)
+    .STATUS  (6)
   ) ring_tone_bridge (
     .ring_clk    (ring_clk),
     .ring_rst_n  (ring_rst_n),
@@ -163,7 +169,8 @@
     .cmd_valid   (tone_cmd_valid),
     .cmd_payload (tone_cmd_payload),
     .far_status  (tone_status),
-    .ring_status (tone_status_ring)
+    .ring_status (tone_status_ring),
+    .far_reset_ring_n (tone_reset_ring_n)
   );
 
 endmodule
