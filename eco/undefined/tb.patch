--- a/tb/xpc_tb.sv
+++ b/tb/xpc_tb.sv
@@ -37,6 +37,7 @@
   localparam int STATUS_GAP = 1;
   localparam int NO_GAP = 2;
   localparam int SELECT = 4;
+  localparam int REFUSED = 8;
 
   // frame tags
   localparam int PLAIN = -1;
@@ -388,6 +389,7 @@
   bit s_tone_dropped = 1'b0;
   bit s_ring_overrun = 1'b0;
   bit s_tone_hold = 1'b0;
+  bit s_ring_undefined = 1'b0;
   bit elec_clearing = 1'b0;
   bit tone_clearing = 1'b0;
   int tone_clear_memory = 0;
@@ -396,7 +398,7 @@
   realtime status_time = 0.0;
 
   function automatic logic [15:0] status_model();
-    return {4'd0, s_tone_hold, s_ring_overrun, s_tone_dropped, s_wave_dropped,
+    return {1'b0, s_ring_undefined, 2'd0, s_tone_hold, s_ring_overrun, s_tone_dropped, s_wave_dropped,
             s_tone_error, s_tone_busy, s_tone_held, s_tone_valid,
             s_elec_error, s_elec_busy, s_elec_page[0], s_elec_valid};
   endfunction
@@ -437,6 +439,7 @@
     s_wave_dropped = 1'b0;
     s_tone_dropped = 1'b0;
     s_ring_overrun = 1'b0;
+    s_ring_undefined = 1'b0;
     clip_reset_asked[14] = 1'b1;
     -> clip_reset_seen;
   endtask
@@ -1231,6 +1234,7 @@
   longint     tx_last_end [0:2] = '{-100, -100, -100};
   bit         ring_idle_random = 1'b0;
   logic [7:0] ring_seen = '0;
+  bit         ring_refused_at [0:7];
 
   function automatic bit ring_may_start(input longint sample_edge);
     if (tx_at[0] > 0 && sample_edge < tx_at[0]) return 1'b0;
@@ -1271,6 +1275,7 @@
     forever begin
       @(ring_drive);
       sample_edge = ring_edge + 1;
+      ring_refused_at[int'(sample_edge % 8)] = 1'b0;
       if (tx_remaining > 0) begin
         ring_in = tx_bytes.pop_front();
         tx_remaining--;
@@ -1291,6 +1296,7 @@
           fail($sformatf("bench: ring packet sent at edge %0d instead of %0d", sample_edge, at));
         end
         if ((flags & SELECT) != 0) select_hook(page, $realtime - DRIVE_DELAY + RING_PERIOD);
+        if ((flags & REFUSED) != 0) ring_refused_at[int'(sample_edge % 8)] = 1'b1;
         tx_sent++;
         tx_remaining = length - 1;
         tx_current_mask = mask;
@@ -1345,6 +1351,11 @@
   bit         reply_logging = 1'b0;
   longint     reply_log_header [$];
   logic [15:0] reply_log_value [$];
+  bit         reply_undefined = 1'b0;
+
+  function automatic bit undefined_header(input logic [7:0] header);
+    return header[6:4] == 3'd0 || header[6:4] > 3'd4 || (header[6:4] == 3'd4 && header[3:0] > 4'(CLEAR_ERRORS));
+  endfunction
 
   task automatic ring_check(input longint sample_edge);
     int state;
@@ -1376,7 +1387,11 @@
           reply_value = {reply_high, ring_out};
           reply_header = ring_header_at[source];
           reply_count++;
-          if (reply_high[7:6] !== 2'd0) fail($sformatf("status bits 15 and 14 are %b", reply_high[7:6]));
+          if (reply_high[7] !== 1'b0) fail("status bit 15 is 1");
+          if (reply_high[6] !== reply_undefined) begin
+            fail($sformatf("RING_UNDEFINED %b in the reply to the read at ring edge %0d, expected %b",
+                           reply_high[6], reply_header, reply_undefined));
+          end
           clip_judge(12, reply_high[4], ring_edge_time(reply_header));
           clip_judge(13, reply_high[5], ring_edge_time(reply_header));
           if (reply_logging) begin
@@ -1409,6 +1424,9 @@
         endcase
         decode_status = (ring_in[6:4] == 3'd1);
         decode_header = sample_edge;
+        if (decode_status) reply_undefined = s_ring_undefined;
+        if (undefined_header(ring_in)) s_ring_undefined = 1'b1;
+        if (ring_in == (8'hC0 | 8'(CLEAR_ERRORS)) && !ring_refused_at[slot]) s_ring_undefined = 1'b0;
       end
     end
   endtask
@@ -1591,10 +1609,11 @@
   endtask
 
   // A clear ends at a time the bench knows only roughly, so its busy bit is not judged
-  // once it may have ended. The ring monitor judges the clip bits of every reply.
+  // once it may have ended. The ring monitor judges the clip bits and RING_UNDEFINED of
+  // every reply.
   task automatic status_compare(input string label, input logic [15:0] value, input logic [15:0] ignore);
     logic [15:0] expected;
-    ignore |= 16'h3000;
+    ignore |= 16'h7000;
     if (elec_clearing && status_time > tx_header_time[elec_clear_id % PACKETS] + 1500.0) ignore |= 16'h0004;
     if (tone_clearing && status_time > tx_header_time[tone_clear_id % PACKETS] + 420.0) ignore |= 16'h0040;
     expected = status_model();
@@ -1871,6 +1890,187 @@
     elec_wait_selected({label, ", selection"});
   endtask
 
+  // undefined headers
+
+  // index 0 to 63: opcodes 0, 5, 6 and 7 with every low nibble, 64 to 70: commands 0x9 to 0xF
+  function automatic logic [7:0] undefined_code(input int index);
+    if (index >= 64) return 8'hC9 + 8'(index - 64);
+    return 8'h80 | 8'(((index < 16) ? 0 : 4 + index / 16) << 4) | 8'(index % 16);
+  endfunction
+
+  function automatic logic [7:0] random_undefined();
+    return undefined_code($urandom_range(0, 70));
+  endfunction
+
+  task automatic undefined_send(input logic [7:0] header, input int flags = 0, input longint at = 0);
+    int id;
+    ring_send(1, header, 8'h00, 8'h00, 8'h00, 0, flags, at, 0, id);
+  endtask
+
+  task automatic undefined_check(input string label, input bit expected);
+    logic [15:0] value;
+    status_read(value);
+    status_compare(label, value, 16'h0000);
+    if (value[14] !== expected) fail($sformatf("%s: RING_UNDEFINED %b, expected %b", label, value[14], expected));
+  endtask
+
+  task automatic clear_errors_refused(input int flags);
+    int id;
+    ring_send(1, 8'hC0 | 8'(CLEAR_ERRORS), 8'h00, 8'h00, 8'h00, WAVE | TONE, flags | REFUSED, 0, 0, id);
+    s_ring_overrun = 1'b1;
+  endtask
+
+  task automatic undefined_sweep();
+    logic [7:0] header;
+    clear_errors();
+    undefined_check("cleared before the sweep", 1'b0);
+    for (int index = 0; index < 71; index++) begin
+      header = undefined_code(index);
+      undefined_send(header);
+      undefined_check($sformatf("header %02h", header), 1'b1);
+      undefined_check($sformatf("second read after header %02h", header), 1'b1);
+      clear_errors();
+      undefined_check($sformatf("CLEAR_ERRORS after header %02h", header), 1'b0);
+    end
+  endtask
+
+  // Packet bytes with bit 7 set look like headers: 0xA5, 0xC8 and 0xFC would be an
+  // electrode write, CLEAR_ERRORS and opcode 7, and 0xC9 an undefined command.
+  task automatic undefined_defined_packets();
+    int id;
+    int clear_id;
+    elec_write(coef_address(22, 4, 5), 16'hC8FC, 1'b1);
+    elec_write(coef_address(31, 7, 7), 16'hD0B1, 1'b1);
+    undefined_check("electrode writes with bit 7 set in every byte", 1'b0);
+    ring_send(3, 8'h9F, 8'hFC, 8'hE0, 8'h00, 0, STATUS_GAP, 0, 0, id);
+    undefined_check("status read 0x9F 0xFC 0xE0", 1'b0);
+
+    elec_clear(1'b1, clear_id);
+    elec_clear_wait(clear_id, "ELEC_CLEAR");
+    undefined_check("after ELEC_CLEAR", 1'b0);
+    for (int page = 0; page < 2; page++) begin
+      elec_select(page, 1'b1, 0, id);
+      elec_wait_selected($sformatf("ELEC_SELECT_%0d", page));
+      undefined_check($sformatf("after ELEC_SELECT_%0d", page), 1'b0);
+    end
+    tone_hold();
+    tone_wait_held("TONE_HOLD");
+    undefined_check("after TONE_HOLD", 1'b0);
+    tone_write(0, 12, 9, 16'hC8E0, 1'b1);
+    undefined_check("tone write with bit 7 set in every byte", 1'b0);
+    for (int memory = 0; memory < 2; memory++) begin
+      tone_clear(memory, $sformatf("TONE_CLEAR %0d", memory));
+      undefined_check($sformatf("after TONE_CLEAR %0d", memory), 1'b0);
+    end
+    tone_command(TONE_LOAD_DONE, 1'b1, id);
+    undefined_check("after TONE_LOAD_DONE", 1'b0);
+    tone_release();
+    undefined_check("after TONE_RELEASE", 1'b0);
+    clear_errors();
+    undefined_check("after CLEAR_ERRORS", 1'b0);
+  endtask
+
+  // Either handshake busy refuses CLEAR_ERRORS whole.
+  task automatic undefined_refused_clear();
+    undefined_send(8'hE7);
+    elec_write(coef_address(9, 3, 0), 16'h0123, 1'b1);
+    clear_errors_refused(NO_GAP);
+    undefined_check("CLEAR_ERRORS right after an electrode write", 1'b1);
+    tone_write(0, 1, 2, 16'h0456, 1'b0);
+    clear_errors_refused(NO_GAP);
+    undefined_check("CLEAR_ERRORS right after a tone write", 1'b1);
+    clear_errors();
+    undefined_check("CLEAR_ERRORS performed after two refused", 1'b0);
+  endtask
+
+  // The reset pin stays low for RESET_LENGTH, exactly four ring periods, so with the fall
+  // between edges at - 5 + late and at - 4 + late the node runs from edge at + 2 + late.
+  task automatic undefined_cut_write(input int late);
+    longint at;
+    int id;
+    at = ring_edge + 10;
+    ring_send(4, 8'hA0, 8'hA5, 8'hFC, 8'h18, WAVE, 0, at, 0, id);
+    wait_until(ring_edge_time(at - 4 + late) - real'($urandom_range(10, 30)));
+    reset_pins(1'b0, 1'b0, 1'b1);
+    if (ring_rise != at - 1 + late) begin
+      fail($sformatf("bench: ring reset rose after edge %0d, not %0d", ring_rise, at - 1 + late));
+    end
+    undefined_check($sformatf("ring reset ending on %02h of the cut write A0 A5 FC 18", late ? 8'h18 : 8'hFC),
+                    late == 0);
+    clear_errors();
+    undefined_check("CLEAR_ERRORS after the cut write", 1'b0);
+  endtask
+
+  task automatic undefined_ring_reset();
+    int id;
+    logic [7:0] header;
+    repeat (2) begin
+      header = random_undefined();
+      undefined_send(header);
+      undefined_check($sformatf("header %02h before the ring reset", header), 1'b1);
+      wait_ns(real'($urandom_range(100, 2000)));
+      reset_pins(1'b0, 1'b0, 1'b1);
+      ring_send(3, 8'h90, 8'h00, 8'h00, 8'h00, 0, NO_GAP, ring_rise + 3, 0, id);
+      ring_wait_sent(id);
+      wait_ring(4);
+      if (reply_header != tx_header_edge[id % PACKETS]) begin
+        fail("no reply to a status read at the first edge after the ring reset");
+      end else if (reply_value[14] !== 1'b0) begin
+        fail("RING_UNDEFINED kept by the ring reset");
+      end
+
+      wait_ns(real'($urandom_range(100, 2000)));
+      reset_pins(1'b0, 1'b0, 1'b1);
+      header = random_undefined();
+      undefined_send(header, NO_GAP, ring_rise + 3);
+      undefined_check($sformatf("header %02h at the first edge after the ring reset", header), 1'b1);
+      clear_errors();
+      undefined_check("CLEAR_ERRORS after the ring reset", 1'b0);
+    end
+    undefined_cut_write(0);
+    undefined_cut_write(1);
+  endtask
+
+  // an engine reset alone neither clears nor sets the bit
+  task automatic undefined_engine_reset(input bit wave);
+    string name;
+    logic [7:0] header;
+    name = wave ? "electrode" : "tone";
+    header = random_undefined();
+    undefined_send(header);
+    undefined_check($sformatf("header %02h before the %s reset", header, name), 1'b1);
+    wait_ns(real'($urandom_range(100, 1500)));
+    reset_pins(wave, !wave, 1'b0);
+    wait_ns(2000.0);
+    undefined_check($sformatf("after the %s reset", name), 1'b1);
+    clear_errors();
+    undefined_check($sformatf("CLEAR_ERRORS after the %s reset", name), 1'b0);
+    wait_ns(real'($urandom_range(100, 1500)));
+    reset_pins(wave, !wave, 1'b0);
+    wait_ns(2000.0);
+    undefined_check($sformatf("second %s reset", name), 1'b0);
+  endtask
+
+  // While either engine domain is in reset every CLEAR_ERRORS is refused.
+  task automatic undefined_held_reset(input bit wave, input logic [7:0] header);
+    string name;
+    name = wave ? "electrode" : "tone";
+    avoid_edges();
+    reset_fall(wave, !wave, 1'b0);
+    wait_ns(RESET_LENGTH + 4.0 * RING_PERIOD);
+    undefined_send(header);
+    undefined_check($sformatf("header %02h with the %s domain in reset", header, name), 1'b1);
+    repeat (2) begin
+      clear_errors_refused(0);
+      undefined_check($sformatf("CLEAR_ERRORS with the %s domain in reset", name), 1'b1);
+    end
+    avoid_edges();
+    reset_rise(wave, !wave, 1'b0);
+    wait_ns(2000.0);
+    clear_errors();
+    undefined_check($sformatf("CLEAR_ERRORS after the %s reset ends", name), 1'b0);
+  endtask
+
   // start
 
   task automatic power_up();
@@ -2267,6 +2467,12 @@
       wait_ns(real'($urandom_range(3000, 6000)));
     end
 
+    undefined_engine_reset(1'b1);
+    undefined_held_reset(1'b1, random_undefined());
+    elec_select(1, 1'b1, 0, id);
+    elec_wait_selected("reselection after the electrode resets with RING_UNDEFINED");
+    wait_ns(3000.0);
+
     // a reset while a selection waits for the frame boundary
     begin
       longint accepted;
@@ -2310,6 +2516,14 @@
       wait_ns(real'($urandom_range(3000, 6000)));
     end
 
+    undefined_engine_reset(1'b0);
+    undefined_held_reset(1'b0, 8'hD0);
+    tone_hold();
+    tone_wait_held("hold after the tone resets with RING_UNDEFINED");
+    tone_command(TONE_LOAD_DONE, 1'b1, id);
+    tone_release();
+    wait_ns(3000.0);
+
     prepare_tone_sweep();
     for (int point = 0; point < electrodes; point++) sweep_dropped[point] = 0;
     tone_transfer_sweep(1'b1, 0, 12);
@@ -2347,7 +2561,9 @@
       wait_ns(real'($urandom_range(2000, 5000)));
     end
 
-    // the cut write must not have reached the shadow page
+    undefined_ring_reset();
+
+    // the cut writes must not have reached the shadow page
     elec_select(1 - s_elec_page, 1'b1, 0, id);
     elec_wait_selected("selection of the page that the cut write aimed at");
     wait_ns(4000.0);
@@ -2370,6 +2586,8 @@
     power_up();
     repeat (3) begin
       random_traffic(24, 20);
+      undefined_send(random_undefined());
+      undefined_check("before all resets", 1'b1);
       reset_pins(1'b1, 1'b1, 1'b1);
       ring_send(3, 8'h90, 8'h00, 8'h00, 8'h00, 0, NO_GAP, ring_rise + 3, 0, id);
       ring_wait_sent(id);
@@ -2455,6 +2673,8 @@
       endcase
     end
     status_check("after reserved opcodes");
+    clear_errors();
+    undefined_check("CLEAR_ERRORS after reserved opcodes", 1'b0);
 
     // headers with must-be-zero bits set
     begin
@@ -2474,7 +2694,7 @@
       ring_send(4, 8'hB1 | 8'h0a, 8'h66, 8'h02, 8'h00, TONE, 0, 0, 0, id);
       tone_mem[1][6][6] = 16'h0200;
     end
-    status_check("after odd headers");
+    undefined_check("after odd headers", 1'b0);
     tone_release();
 
     // packets too close together
@@ -2493,7 +2713,7 @@
     ring_send(1, 8'hC0 | 8'(TONE_RELEASE), 8'h00, 8'h00, 8'h00, TONE, NO_GAP, 0, 0, id);
     tone_wait_held("release right after a hold");
     clear_errors();
-    ring_send(1, 8'hC0 | 8'(CLEAR_ERRORS), 8'h00, 8'h00, 8'h00, WAVE | TONE, NO_GAP, 0, 0, id);
+    ring_send(1, 8'hC0 | 8'(CLEAR_ERRORS), 8'h00, 8'h00, 8'h00, WAVE | TONE, NO_GAP | REFUSED, 0, 0, id);
     s_ring_overrun = 1'b1;
     status_check("clear errors twice");
     clear_errors();
@@ -2509,6 +2729,12 @@
     tone_push_random(3);
     wave_drain("end");
     tone_drain("end");
+
+    ring_idle_random = 1'b1;
+    undefined_sweep();
+    undefined_defined_packets();
+    undefined_refused_clear();
+    ring_idle_random = 1'b0;
     status_check("end");
   endtask
 
