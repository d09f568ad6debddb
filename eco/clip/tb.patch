--- a/tb/xpc_tb.sv
+++ b/tb/xpc_tb.sv
@@ -11,6 +11,7 @@
   localparam real TONE_CLEAR_WAIT = 800.0;
   localparam real SELECT_WINDOW = 250.0;
   localparam real RELEASE_MARGIN = 600.0;
+  localparam real CLIP_SHOWN = 8.0 * RING_PERIOD;
   localparam real NEVER = 1.0e15;
 
   localparam int WAVE_LATENCY_LIMIT = 268;
@@ -22,6 +23,12 @@
   localparam int PACKETS = 4096;
   localparam int EPOCHS = 256;
 
+  // clip sweep, in ring cycles
+  localparam int SWEEP_FIRST = -10;
+  localparam int SWEEP_CYCLES = 22;
+  localparam int SWEEP_LEAD = 72;
+  localparam int READ_SPACING = 12;
+
   // engines a packet goes to
   localparam int WAVE = 1;
   localparam int TONE = 2;
@@ -106,6 +113,13 @@
   int electrodes = 32;
   int tones = 16;
   int taps = 8;
+  int last_clip_bit = 13;
+  int clip_sets = 2;
+  int sweep_points = 44;
+  int sweep_cycles = SWEEP_CYCLES;
+  int sweep_reads = 3;
+  int train_length = 24;
+  int stream_length = 6;
 
   // run settings
   string test_name = "workload";
@@ -274,6 +288,7 @@
   logic [15:0] hist [0:7][0:31];
   int          hist_count = 0;
   logic [15:0] calc_codes [0:31];
+  logic [3:0]  calc_clip = '0;
 
   bit          sel_pending = 1'b0;
   int          switched_by_frame = 0;
@@ -287,8 +302,10 @@
   bit          epoch_switched [0:EPOCHS-1];
   realtime     epoch_deadline [0:EPOCHS-1];
 
+  // calc_clip has one bit for each pass of eight electrodes
   task automatic elec_compute(input int page, input bit valid);
     longint total;
+    calc_clip = '0;
     for (int electrode = 0; electrode < electrodes; electrode++) begin
       total = 0;
       if (valid) begin
@@ -304,7 +321,9 @@
           end
         end
       end
-      calc_codes[electrode] = sat16(round_shift(total, 15));
+      total = round_shift(total, 15);
+      calc_codes[electrode] = sat16(total);
+      if (total > 32767 || total < -32768) calc_clip[electrode / 8] = 1'b1;
     end
   endtask
 
@@ -313,12 +332,15 @@
   logic [15:0] tone_mem [0:1][0:15][0:15];
   bit          tone_known [0:1];
   logic [15:0] tone_codes [0:15];
+  logic [3:0]  tone_points = '0;
 
+  // tone_points has one bit for each saturation point: y, p, g and z from bit 0
   task automatic tone_compute(input logic [15:0] amplitudes [0:15], input bit valid);
     longint y [0:15];
     longint p [0:15];
     longint total;
     longint gain;
+    tone_points = '0;
     if (valid && (!tone_known[0] || !tone_known[1])) begin
       fail("bench: tone memory of unknown contents is in use");
     end
@@ -329,8 +351,12 @@
           total += sx(tone_mem[0][row][col]) * sx(amplitudes[col]);
         end
       end
-      y[row] = sat17(round_shift(total, 14));
-      p[row] = satu16(round_shift(y[row] * y[row], 15));
+      total = round_shift(total, 14);
+      y[row] = sat17(total);
+      if (y[row] != total) tone_points[0] = 1'b1;
+      total = round_shift(y[row] * y[row], 15);
+      p[row] = satu16(total);
+      if (p[row] != total) tone_points[1] = 1'b1;
     end
     for (int row = 0; row < tones; row++) begin
       total = 0;
@@ -339,8 +365,12 @@
           total += sx(tone_mem[1][row][col]) * p[col];
         end
       end
-      gain = sat17(32768 + round_shift(total, 15));
-      tone_codes[row] = sat16(round_shift(y[row] * gain, 15));
+      total = 32768 + round_shift(total, 15);
+      gain = sat17(total);
+      if (gain != total) tone_points[2] = 1'b1;
+      total = round_shift(y[row] * gain, 15);
+      tone_codes[row] = sat16(total);
+      if (total > 32767 || total < -32768) tone_points[3] = 1'b1;
     end
   endtask
 
@@ -377,6 +407,8 @@
   realtime tone_check_from = 0.0;
 
   task automatic model_wave_reset();
+    clip_reset_asked[12] = 1'b1;
+    -> clip_reset_seen;
     if (elec_clearing) page_known[1 - s_elec_page] = 1'b0;
     elec_clearing = 1'b0;
     s_elec_valid = 1'b0;
@@ -387,6 +419,9 @@
   endtask
 
   task automatic model_tone_reset();
+    clip_reset_asked[13] = 1'b1;
+    clip_tone_valid = s_tone_valid;
+    -> clip_reset_seen;
     if (tone_clearing) tone_known[tone_clear_memory] = 1'b0;
     tone_clearing = 1'b0;
     s_tone_valid = 1'b0;
@@ -402,11 +437,19 @@
     s_wave_dropped = 1'b0;
     s_tone_dropped = 1'b0;
     s_ring_overrun = 1'b0;
+    clip_reset_asked[14] = 1'b1;
+    -> clip_reset_seen;
   endtask
 
   // Pins fall together and rise together after exactly RESET_LENGTH.
   task automatic reset_pins(input bit wave, input bit tone, input bit ring);
     avoid_edges();
+    reset_fall(wave, tone, ring);
+    #(RESET_LENGTH);
+    reset_rise(wave, tone, ring);
+  endtask
+
+  task automatic reset_fall(input bit wave, input bit tone, input bit ring);
     if (wave) begin
       rst_wave_n = 1'b0;
       wave_fall = wave_edge;
@@ -427,7 +470,9 @@
       ring_rise = -1;
       model_ring_reset();
     end
-    #(RESET_LENGTH);
+  endtask
+
+  task automatic reset_rise(input bit wave, input bit tone, input bit ring);
     if (wave) begin
       rst_wave_n = 1'b1;
       wave_rise = wave_edge;
@@ -451,6 +496,10 @@
   logic [31:0] case_tone_in [0:1023];
   logic [31:0] case_tone_out [0:1023];
 
+  logic [31:0] case_elec_flags [0:1023];
+  logic [31:0] case_tone_flags [0:1023];
+  bit          case_flags = 1'b0;
+
   task automatic read_case(input string name);
     $readmemh({"tests/cases/", name, "_elec_coef.hex"}, case_elec_coef);
     $readmemh({"tests/cases/", name, "_elec_in.hex"}, case_elec_in);
@@ -458,6 +507,16 @@
     $readmemh({"tests/cases/", name, "_tone_coef.hex"}, case_tone_coef);
     $readmemh({"tests/cases/", name, "_tone_in.hex"}, case_tone_in);
     $readmemh({"tests/cases/", name, "_tone_out.hex"}, case_tone_out);
+    case_flags = 1'b0;
+  endtask
+
+  // clip cases also give the clipping passes of each electrode frame and the saturation
+  // points of each tone frame
+  task automatic read_clip_case(input string name);
+    read_case(name);
+    $readmemh({"tests/cases/", name, "_elec_flags.hex"}, case_elec_flags);
+    $readmemh({"tests/cases/", name, "_tone_flags.hex"}, case_tone_flags);
+    case_flags = 1'b1;
   endtask
 
   // ports that the scan test drives itself
@@ -536,6 +595,8 @@
   int          wave_epoch_at [0:QUEUE-1];
   logic [15:0] wave_exp_a [0:QUEUE-1][0:31];
   logic [15:0] wave_exp_b [0:QUEUE-1][0:31];
+  logic [3:0]  wave_clip_a [0:QUEUE-1];
+  logic [3:0]  wave_clip_b [0:QUEUE-1];
   bit          wave_match_a = 1'b1;
   bit          wave_match_b = 1'b1;
   bit          wave_reported = 1'b0;
@@ -575,6 +636,8 @@
     wave_tag_at[slot] = wave_frame_tag;
     elec_compute(s_elec_page, s_elec_valid);
     for (int electrode = 0; electrode < electrodes; electrode++) wave_exp_a[slot][electrode] = calc_codes[electrode];
+    wave_clip_a[slot] = calc_clip;
+    wave_clip_b[slot] = '0;
 
     // A frame that starts before the selection can reach the engine keeps the old page.
     wave_has_b[slot] = sel_pending && accept_time > sel_time - 2.0 * wave_period;
@@ -585,6 +648,7 @@
       wave_force_b[slot] = sel_after >= 2;
       elec_compute(sel_page, 1'b1);
       for (int electrode = 0; electrode < electrodes; electrode++) wave_exp_b[slot][electrode] = calc_codes[electrode];
+      wave_clip_b[slot] = calc_clip;
     end
 
     if (wave_frame_tag >= 0 && !wave_has_b[slot]) begin
@@ -595,6 +659,10 @@
           break;
         end
       end
+      if (case_flags && wave_clip_a[slot] !== case_elec_flags[1 + wave_frame_tag][3:0]) begin
+        fail($sformatf("bench: electrode clip passes %b disagree with the generated case, frame %0d",
+                       wave_clip_a[slot], wave_frame_tag));
+      end
     end
 
     if (wave_gapless && wave_prev_accept >= 0) begin
@@ -729,6 +797,7 @@
             end
           end
         end
+        if (wave_out_beat % 2 == 1) wave_clip_pass(slot, wave_out_beat / 2);
         if (wave_out_beat == 7) begin
           wave_resolve(slot, sample_edge);
           wave_head++;
@@ -819,7 +888,9 @@
   int          tone_tag_at [0:QUEUE-1];
   bit          tone_exempt [0:QUEUE-1];
   logic [15:0] tone_amp [0:QUEUE-1][0:15];
+  bit          tone_clip_if_valid [0:QUEUE-1];
   logic [15:0] tone_expect [0:15];
+  logic [3:0]  tone_expect_points = '0;
   bit          tone_reported = 1'b0;
   int          tone_out_beat = 0;
   logic [63:0] tone_last_data = '0;
@@ -849,6 +920,13 @@
     tone_tag_at[slot] = tone_frame_tag;
     tone_exempt[slot] = exempt;
     for (int tone = 0; tone < tones; tone++) tone_amp[slot][tone] = tone_frame[tone];
+
+    // whether the frame clips if the coefficients are valid, for a reset that cuts it off
+    tone_clip_if_valid[slot] = 1'b1;
+    if (tone_known[0] && tone_known[1]) begin
+      tone_compute(tone_frame, 1'b1);
+      tone_clip_if_valid[slot] = tone_points != '0;
+    end
     if (tone_gapless && tone_prev_accept >= 0 && !exempt) begin
       if (sample_edge - tone_prev_accept > TONE_FRAME_LIMIT) begin
         fail($sformatf("tone frames offered back to back accepted %0d cycles apart",
@@ -925,6 +1003,7 @@
           for (int tone = 0; tone < tones; tone++) amplitudes[tone] = tone_amp[slot][tone];
           tone_compute(amplitudes, s_tone_valid);
           for (int tone = 0; tone < tones; tone++) tone_expect[tone] = tone_codes[tone];
+          tone_expect_points = tone_points;
           tone_reported = 1'b0;
           if (tone_tag_at[slot] >= 0) begin
             for (int tone = 0; tone < tones; tone++) begin
@@ -934,6 +1013,10 @@
                 break;
               end
             end
+            if (case_flags && tone_points !== case_tone_flags[1 + tone_tag_at[slot]][3:0]) begin
+              fail($sformatf("bench: tone saturation points %b disagree with the generated case, frame %0d",
+                             tone_points, tone_tag_at[slot]));
+            end
           end
         end
         for (int index = 0; index < 4; index++) begin
@@ -956,6 +1039,7 @@
             end
             if (latency > TONE_LATENCY_LIMIT) fail($sformatf("tone latency %0d cycles", latency));
           end
+          if (tone_expect_points != '0) clip_event(13, 1'b1);
           if (tone_tag_at[slot] == CAPTURE) tone_captures++;
           tone_frames_out++;
           tone_head++;
@@ -978,6 +1062,157 @@
     end
   end
 
+  // clip events
+
+  // Each pass or frame that clips is kept, by the time of its last output beat, until a
+  // status read shows it. An event that a reset may lose, or that a read may already have
+  // shown, is optional: it can explain a set bit but need not be shown.
+  int      clip_bit [$];
+  realtime clip_time [$];
+  bit      clip_must [$];
+  int      clip_count [12:13] = '{0, 0};
+  int      clip_total [12:13] = '{0, 0};
+  realtime clip_last [12:13] = '{0.0, 0.0};
+  realtime clip_quiet = 0.0;
+
+  function automatic string clip_name(input int status_bit);
+    return (status_bit == 12) ? "ELEC_CLIPPED" : "TONE_CLIPPED";
+  endfunction
+
+  task automatic clip_push(input int status_bit, input realtime when, input bit must);
+    clip_bit.push_back(status_bit);
+    clip_time.push_back(when);
+    clip_must.push_back(must && when >= clip_quiet);
+  endtask
+
+  // clip_count follows the engine's toggle, which its own reset clears
+  task automatic clip_event(input int status_bit, input bit must);
+    clip_last[status_bit] = $realtime + SAMPLE_LEAD;
+    clip_push(status_bit, clip_last[status_bit], must);
+    clip_count[status_bit]++;
+    clip_total[status_bit]++;
+  endtask
+
+  // A clip belongs to this read or a later one. The read must show it when the header came
+  // at least CLIP_SHOWN after it, and may show it when it ended before the reply was loaded.
+  task automatic clip_judge(input int status_bit, input bit shown, input realtime header);
+    int index;
+    int earliest;
+    bit explained;
+    earliest = -1;
+    explained = 1'b0;
+    index = 0;
+    while (index < clip_time.size()) begin
+      if (clip_bit[index] == status_bit && clip_time[index] < header + 2.0 * RING_PERIOD) begin
+        if (header - clip_time[index] > CLIP_SHOWN - 0.001) begin
+          if (clip_must[index] && !shown) begin
+            fail($sformatf("%s lost: clip ended at %0.3f ns, status header at %0.3f ns reads 0",
+                           clip_name(status_bit), clip_time[index], header));
+          end
+          explained = 1'b1;
+          clip_bit.delete(index);
+          clip_time.delete(index);
+          clip_must.delete(index);
+          continue;
+        end
+        if (earliest < 0) earliest = index;
+        else if (shown) clip_must[index] = 1'b0;
+      end
+      index++;
+    end
+    if (!shown) return;
+    if (explained) begin
+      if (earliest >= 0) clip_must[earliest] = 1'b0;
+    end else if (earliest < 0) begin
+      fail($sformatf("%s set with no clip left to show, status header at %0.3f ns", clip_name(status_bit), header));
+    end else begin
+      clip_bit.delete(earliest);
+      clip_time.delete(earliest);
+      clip_must.delete(earliest);
+    end
+  endtask
+
+  // A reset pin has just fallen, in this time step, and the monitors have not yet seen it.
+  // Entry 14 stands for the ring reset.
+  bit   clip_reset_asked [12:14];
+  bit   clip_tone_valid = 1'b0;
+  event clip_reset_seen;
+
+  initial begin : clip_reset_keeper
+    forever begin
+      @(clip_reset_seen);
+      for (int status_bit = 12; status_bit <= last_clip_bit; status_bit++) begin
+        if (clip_reset_asked[status_bit]) clip_engine_reset(status_bit);
+        clip_reset_asked[status_bit] = 1'b0;
+      end
+      if (clip_reset_asked[14]) clip_ring_reset();
+      clip_reset_asked[14] = 1'b0;
+    end
+  end
+
+  // A clip in the last four ring cycles before the reset acts may be lost, and a pass or
+  // frame that clipped but has not left yet may still be shown.
+  task automatic clip_engine_reset(input int status_bit);
+    bit ghost;
+    int slot;
+    for (int index = 0; index < clip_time.size(); index++) begin
+      if (clip_bit[index] == status_bit && clip_time[index] > $realtime - 5.0 * RING_PERIOD) clip_must[index] = 1'b0;
+    end
+    clip_count[status_bit] = 0;
+    ghost = 1'b0;
+    if (status_bit == 12) begin
+      for (longint serial = wave_head; serial < wave_tail; serial++) begin
+        slot = int'(serial % QUEUE);
+        for (int pass = (serial == wave_head) ? wave_out_beat / 2 : 0; pass < 4; pass++) begin
+          if (wave_clip_a[slot][pass] || (wave_has_b[slot] && wave_clip_b[slot][pass])) ghost = 1'b1;
+        end
+      end
+    end else begin
+      for (longint serial = tone_head; serial < tone_tail; serial++) begin
+        slot = int'(serial % QUEUE);
+        if (serial == tone_head && tone_out_beat > 0) begin
+          if (tone_expect_points != '0) ghost = 1'b1;
+        end else if (clip_tone_valid && tone_clip_if_valid[slot]) begin
+          ghost = 1'b1;
+        end
+      end
+    end
+    if (ghost) clip_push(status_bit, $realtime, 1'b0);
+  endtask
+
+  // The ring reset clears both bits and loses clips that reach the node while it lasts.
+  task automatic clip_ring_reset();
+    int index;
+    index = 0;
+    while (index < clip_time.size()) begin
+      if (clip_time[index] < $realtime - CLIP_SHOWN) begin
+        clip_bit.delete(index);
+        clip_time.delete(index);
+        clip_must.delete(index);
+        continue;
+      end
+      clip_must[index] = 1'b0;
+      index++;
+    end
+    clip_quiet = $realtime + RESET_LENGTH + 4.0 * RING_PERIOD;
+  endtask
+
+  // While a selection is pending the frame may use either page, and the codes seen so far
+  // tell which.
+  task automatic wave_clip_pass(input int slot, input int pass);
+    bit clip_a;
+    bit clip_b;
+    clip_a = wave_clip_a[slot][pass];
+    clip_b = wave_clip_b[slot][pass];
+    if (!wave_has_b[slot] || !wave_match_b) begin
+      if (clip_a) clip_event(12, 1'b1);
+    end else if (!wave_match_a) begin
+      if (clip_b) clip_event(12, 1'b1);
+    end else if (clip_a || clip_b) begin
+      clip_event(12, clip_a && clip_b);
+    end
+  endtask
+
   // ring driver
 
   logic [7:0] tx_bytes [$];
@@ -1107,6 +1342,9 @@
   logic [15:0] reply_value = '0;
   longint     reply_header = -1;
   int         reply_count = 0;
+  bit         reply_logging = 1'b0;
+  longint     reply_log_header [$];
+  logic [15:0] reply_log_value [$];
 
   task automatic ring_check(input longint sample_edge);
     int state;
@@ -1138,7 +1376,13 @@
           reply_value = {reply_high, ring_out};
           reply_header = ring_header_at[source];
           reply_count++;
-          if (reply_high[7:4] !== 4'd0) fail($sformatf("status bits 15 to 12 are %h", reply_high[7:4]));
+          if (reply_high[7:6] !== 2'd0) fail($sformatf("status bits 15 and 14 are %b", reply_high[7:6]));
+          clip_judge(12, reply_high[4], ring_edge_time(reply_header));
+          clip_judge(13, reply_high[5], ring_edge_time(reply_header));
+          if (reply_logging) begin
+            reply_log_header.push_back(reply_header);
+            reply_log_value.push_back(reply_value);
+          end
         end
         3: if (ring_out !== 8'h00) fail($sformatf("ring byte taken in reset forwarded as %02h", ring_out));
         default: ;
@@ -1269,6 +1513,19 @@
     tone_push(frame, amplitudes);
   endtask
 
+  // case inputs judged by the bench's model alone, for frames that may meet a reset
+  task automatic wave_push_plain(input int frame);
+    logic [15:0] samples [0:31];
+    for (int electrode = 0; electrode < electrodes; electrode++) samples[electrode] = case_elec_in[1 + 32 * frame + electrode][15:0];
+    wave_push(PLAIN, samples);
+  endtask
+
+  task automatic tone_push_plain(input int frame);
+    logic [15:0] amplitudes [0:15];
+    for (int tone = 0; tone < tones; tone++) amplitudes[tone] = case_tone_in[1 + 16 * frame + tone][15:0];
+    tone_push(PLAIN, amplitudes);
+  endtask
+
   // status
 
   // One process performs every status read, so the read is compiled once. Waits poll
@@ -1327,12 +1584,17 @@
     end
   endtask
 
-  // A clear ends at a time the bench knows only roughly, so its busy bit is not judged
-  // once it may have ended.
   task automatic status_check(input string label, input logic [15:0] ignore = 16'h0000);
     logic [15:0] value;
-    logic [15:0] expected;
     status_read(value);
+    status_compare(label, value, ignore);
+  endtask
+
+  // A clear ends at a time the bench knows only roughly, so its busy bit is not judged
+  // once it may have ended. The ring monitor judges the clip bits of every reply.
+  task automatic status_compare(input string label, input logic [15:0] value, input logic [15:0] ignore);
+    logic [15:0] expected;
+    ignore |= 16'h3000;
     if (elec_clearing && status_time > tx_header_time[elec_clear_id % PACKETS] + 1500.0) ignore |= 16'h0004;
     if (tone_clearing && status_time > tx_header_time[tone_clear_id % PACKETS] + 420.0) ignore |= 16'h0040;
     expected = status_model();
@@ -2079,7 +2341,7 @@
       wait_ring(4);
       if (reply_header != tx_header_edge[id % PACKETS]) begin
         fail("no reply to a status read at the first edge after the ring reset");
-      end else if (reply_value !== status_model()) begin
+      end else if ((reply_value & 16'hcfff) !== status_model()) begin
         fail($sformatf("status %04h after the ring reset, expected %04h", reply_value, status_model()));
       end
       wait_ns(real'($urandom_range(2000, 5000)));
@@ -2338,7 +2600,8 @@
   // Beats 4 to 7 go in on clk_wave, and each output frame is judged against the edges
   // that its domain received.
   task automatic capture_finish(input logic [15:0] samples [0:31], input logic [15:0] elec_expect [0:31],
-                                input logic [15:0] tone_expect_codes [0:15]);
+                                input logic [15:0] tone_expect_codes [0:15], input logic [3:0] elec_clip,
+                                input bit tone_clip);
     longint wave_base;
     longint tone_base;
     wave_base = wave_edge;
@@ -2369,6 +2632,7 @@
                 break;
               end
             end
+            if (out_beat % 2 == 1 && elec_clip[out_beat / 2]) clip_event(12, 1'b1);
             if (out_beat == 7 && sample_edge - last_edge != wave_latency) begin
               fail($sformatf("electrode latency %0d cycles for the scan frame, earlier frames %0d",
                              sample_edge - last_edge, wave_latency));
@@ -2413,6 +2677,7 @@
             end
 
             // the last beat was sampled by the last capture pulse, before any clk_tone edge
+            if (out_beat == 3 && tone_clip) clip_event(13, 1'b1);
             if (out_beat == 3 && sample_edge - tone_base != tone_latency) begin
               fail($sformatf("tone latency %0d cycles for the scan frame, earlier frames %0d",
                              sample_edge - tone_base, tone_latency));
@@ -2434,6 +2699,8 @@
     logic [15:0] amplitudes [0:15];
     logic [15:0] elec_expect [0:31];
     logic [15:0] tone_expect_codes [0:15];
+    logic [3:0]  elec_clip;
+    bit          tone_clip;
 
     // latencies of ordinary frames
     power_up();
@@ -2562,8 +2829,10 @@
     wave_history_push();
     elec_compute(s_elec_page, s_elec_valid);
     elec_expect = calc_codes;
+    elec_clip = calc_clip;
     tone_compute(amplitudes, s_tone_valid);
     tone_expect_codes = tone_codes;
+    tone_clip = tone_points != '0;
 
     // beats 0 to 3 of both frames in captures, with no shift edge
     scan_enter();
@@ -2587,7 +2856,7 @@
     elec_offer(samples, 4);
     tone_in_valid = 1'b0;
     scan_leave();
-    capture_finish(samples, elec_expect, tone_expect_codes);
+    capture_finish(samples, elec_expect, tone_expect_codes, elec_clip, tone_clip);
     ring_paused = 1'b0;
     wait_ring(8);
 
@@ -2617,6 +2886,408 @@
     status_check("end");
   endtask
 
+  // clip bits
+
+  int sweep_hits [12:13][0:SWEEP_CYCLES-1];
+  int sweep_shown [12:13][0:SWEEP_CYCLES-1][0:2];
+
+  // Resets of the clip tests, performed by one process. A pulse lasts RESET_LENGTH.
+  localparam int RESET_PULSE = 0;
+  localparam int RESET_FALL = 1;
+  localparam int RESET_RISE = 2;
+
+  int       reset_requests = 0;
+  int       reset_replies = 0;
+  bit [2:0] reset_pins_asked = '0;
+  int       reset_kind = RESET_PULSE;
+
+  task automatic reset_ask(input bit wave, input bit tone, input bit ring, input int kind);
+    reset_pins_asked = {ring, tone, wave};
+    reset_kind = kind;
+    reset_requests++;
+    while (reset_replies < reset_requests) @(wave_sample);
+  endtask
+
+  initial begin : reset_server
+    wait (started);
+    forever begin
+      while (reset_requests <= reset_replies) @(wave_sample);
+      avoid_edges();
+      if (reset_kind != RESET_RISE) reset_fall(reset_pins_asked[0], reset_pins_asked[1], reset_pins_asked[2]);
+      if (reset_kind == RESET_PULSE) #(RESET_LENGTH);
+      if (reset_kind != RESET_FALL) reset_rise(reset_pins_asked[0], reset_pins_asked[1], reset_pins_asked[2]);
+      reset_replies++;
+    end
+  end
+
+  // No clip is outstanding when this is called, so the clip bits are known exactly. One
+  // process performs these reads, as it does the others.
+  int    clip_requests = 0;
+  int    clip_replies = 0;
+  string clip_label = "";
+  bit    clip_wanted [12:13];
+
+  task automatic clip_expect(input string label, input bit elec, input bit tone);
+    clip_label = label;
+    clip_wanted[12] = elec;
+    clip_wanted[13] = tone;
+    clip_requests++;
+    while (clip_replies < clip_requests) @(ring_sample);
+  endtask
+
+  initial begin : clip_checker
+    logic [15:0] value;
+    wait (started);
+    forever begin
+      while (clip_requests <= clip_replies) @(ring_sample);
+      status_read(value);
+      status_compare(clip_label, value, 16'h0000);
+      if (value[12] !== clip_wanted[12] || value[13] !== clip_wanted[13]) begin
+        fail($sformatf("%s: ELEC_CLIPPED %b and TONE_CLIPPED %b, expected %b and %b", clip_label, value[12],
+                       value[13], clip_wanted[12], clip_wanted[13]));
+      end
+      clip_replies++;
+    end
+  end
+
+  function automatic int elec_case_frame(input logic [3:0] passes);
+    for (int frame = 0; frame < int'(case_elec_in[0]); frame++) begin
+      if (case_elec_flags[1 + frame][3:0] == passes) return frame;
+    end
+    return -1;
+  endfunction
+
+  function automatic int tone_case_frame(input logic [3:0] points);
+    for (int frame = 0; frame < int'(case_tone_in[0]); frame++) begin
+      if (case_tone_flags[1 + frame][3:0] == points) return frame;
+    end
+    return -1;
+  endfunction
+
+  task automatic clip_cases();
+    string names [0:1];
+    int id;
+    int last_pass;
+    int z_only;
+
+    // every frame of both cases alone, each followed by two reads
+    names = '{"clip_gain", "clip"};
+    for (int set = 0; set < clip_sets; set++) begin
+      read_clip_case(names[set]);
+      sets_from_case();
+      load_sets({names[set], " load"});
+      clip_expect({"after the load of ", names[set]}, 1'b0, 1'b0);
+      for (int frame = 0; frame < int'(case_elec_in[0]); frame++) begin
+        wave_push_case(frame);
+        wave_drain("clip frames");
+        wait_ring(9);
+        clip_expect($sformatf("%s electrode frame %0d with clipping passes %b", names[set], frame,
+                              case_elec_flags[1 + frame][3:0]), case_elec_flags[1 + frame][3:0] != '0, 1'b0);
+        clip_expect($sformatf("second read after %s electrode frame %0d", names[set], frame), 1'b0, 1'b0);
+      end
+      for (int frame = 0; frame < int'(case_tone_in[0]); frame++) begin
+        tone_push_case(frame);
+        tone_drain("clip frames");
+        wait_ring(9);
+        clip_expect($sformatf("%s tone frame %0d with saturation points %b", names[set], frame,
+                              case_tone_flags[1 + frame][3:0]), 1'b0, case_tone_flags[1 + frame][3:0] != '0);
+        clip_expect($sformatf("second read after %s tone frame %0d", names[set], frame), 1'b0, 1'b0);
+      end
+    end
+
+    // CLEAR_ERRORS between both clips and the read
+    last_pass = elec_case_frame(4'b1000);
+    z_only = tone_case_frame(4'b1000);
+    if (last_pass < 0 || z_only < 0) begin
+      fail("bench: the clip case lacks a frame that clips only in its last pass or only at z");
+      return;
+    end
+    tone_write(0, 0, 0, 16'h4000, 1'b0);
+    wave_push_case(elec_case_frame(4'b1111));
+    tone_push_case(z_only);
+    wave_drain("clips before CLEAR_ERRORS");
+    tone_drain("clips before CLEAR_ERRORS");
+    wait_ring(9);
+    clear_errors();
+    ring_flush();
+    clip_expect("CLEAR_ERRORS after both clips", 1'b1, 1'b1);
+    clip_expect("second read after CLEAR_ERRORS", 1'b0, 1'b0);
+
+    // the tone domain held in reset while the electrode engine clips
+    reset_ask(1'b0, 1'b1, 1'b0, RESET_FALL);
+    wait_ns(RESET_LENGTH);
+    clip_expect("tone domain in reset", 1'b0, 1'b0);
+    wave_push_case(last_pass);
+    wave_drain("electrode clip with the tone domain in reset");
+    wait_ring(9);
+    clip_expect("electrode clip with the tone domain in reset", 1'b1, 1'b0);
+    clip_expect("second read with the tone domain in reset", 1'b0, 1'b0);
+    reset_ask(1'b0, 1'b1, 1'b0, RESET_RISE);
+    wait_ring(8);
+  endtask
+
+  task automatic wave_launch(input int frame, input longint first_edge);
+    do @(wave_sample); while (wave_edge < first_edge - 2);
+    if (wave_edge != first_edge - 2) fail($sformatf("bench: electrode frame for clk_wave edge %0d launched late", first_edge));
+    wave_push_case(frame);
+  endtask
+
+  task automatic tone_launch(input int frame, input longint first_edge);
+    do @(tone_sample); while (tone_edge < first_edge - 2);
+    if (tone_edge != first_edge - 2) fail($sformatf("bench: tone frame for clk_tone edge %0d launched late", first_edge));
+    tone_push_case(frame);
+  endtask
+
+  task automatic logged_reply(input longint header, output logic [15:0] value);
+    for (int index = 0; index < reply_log_header.size(); index++) begin
+      if (reply_log_header[index] == header) begin
+        value = reply_log_value[index];
+        return;
+      end
+    end
+    fail($sformatf("bench: no reply logged for the status header at ring edge %0d", header));
+    value = 16'h0000;
+  endtask
+
+  // Three reads READ_SPACING ring cycles apart, and one clip of each kind placed at a chosen
+  // point from ten ring cycles before the first read to the second read. Each clip must be
+  // shown by exactly one read, at the latest by the first whose header came CLIP_SHOWN after it.
+  task automatic sweep_point(input int point, input int elec_frame, input int tone_frame_number);
+    longint first_edge;
+    realtime first_read;
+    realtime target [12:13];
+    longint wave_start;
+    longint tone_start;
+    int counts [12:13];
+    logic [15:0] replies [0:2];
+    real offset;
+    int cycle;
+    int shown;
+    int id;
+    ring_flush();
+    first_edge = ring_edge + SWEEP_LEAD;
+    first_read = ring_edge_time(first_edge);
+    target[12] = first_read + (real'(SWEEP_FIRST) + (real'(point) + 0.5) * real'(sweep_cycles) / real'(sweep_points)) * RING_PERIOD;
+    target[13] = first_read + (real'(SWEEP_FIRST) + (real'(sweep_points - 1 - point) + 0.5) * real'(sweep_cycles)
+                 / real'(sweep_points)) * RING_PERIOD;
+    wave_start = longint'($floor((target[12] - real'(7 + wave_latency) * wave_period - wave_origin) / wave_period + 0.5)) + 1;
+    tone_start = longint'($floor((target[13] - real'(3 + tone_latency) * TONE_PERIOD - tone_origin) / TONE_PERIOD + 0.5)) + 1;
+    counts[12] = clip_count[12];
+    counts[13] = clip_count[13];
+    for (int read = 0; read < sweep_reads; read++) begin
+      ring_send(3, 8'h90, 8'h00, 8'h00, 8'h00, 0, NO_GAP, first_edge + READ_SPACING * read, 0, id);
+    end
+    fork
+      wave_launch(elec_frame, wave_start);
+      tone_launch(tone_frame_number, tone_start);
+    join
+    wave_drain("sweep frame");
+    tone_drain("sweep frame");
+    while (ring_edge < first_edge + 2 * READ_SPACING + 4) @(ring_sample);
+    for (int read = 0; read < sweep_reads; read++) logged_reply(first_edge + READ_SPACING * read, replies[read]);
+    reply_log_header.delete();
+    reply_log_value.delete();
+
+    for (int status_bit = 12; status_bit <= last_clip_bit; status_bit++) begin
+      if (clip_count[status_bit] != counts[status_bit] + 1) begin
+        fail($sformatf("bench: sweep point %0d gave %0d clips of %s", point, clip_count[status_bit] - counts[status_bit],
+                       clip_name(status_bit)));
+        continue;
+      end
+      if (clip_last[status_bit] - target[status_bit] > 4.5 || target[status_bit] - clip_last[status_bit] > 4.5) begin
+        fail($sformatf("bench: sweep clip of %s at %0.3f ns, aimed at %0.3f ns", clip_name(status_bit),
+                       clip_last[status_bit], target[status_bit]));
+      end
+      offset = (clip_last[status_bit] - first_read) / RING_PERIOD;
+      cycle = int'($floor(offset)) - SWEEP_FIRST;
+      shown = -1;
+      for (int read = 2; read >= 0; read--) begin
+        if (replies[read][status_bit]) shown = read;
+      end
+      if (cycle >= 0 && cycle < SWEEP_CYCLES) begin
+        sweep_hits[status_bit][cycle]++;
+        if (shown >= 0) sweep_shown[status_bit][cycle][shown]++;
+      end
+      if (int'(replies[0][status_bit]) + int'(replies[1][status_bit]) + int'(replies[2][status_bit]) != 1) begin
+        fail($sformatf("%s: clip %0.2f ring cycles from the first read shown by the three reads as %b%b%b",
+                       clip_name(status_bit), offset, replies[0][status_bit], replies[1][status_bit],
+                       replies[2][status_bit]));
+      end else if (shown > 0 && (real'(READ_SPACING * (shown - 1)) - offset) * RING_PERIOD > CLIP_SHOWN - 0.001) begin
+        fail($sformatf("%s: clip %0.2f ring cycles from the first read shown only by read %0d", clip_name(status_bit),
+                       offset, shown));
+      end
+    end
+  endtask
+
+  task automatic clip_sweep();
+    int elec_frame;
+    int tone_frame_number;
+    string line;
+    read_clip_case("clip");
+    sets_from_case();
+    load_sets("sweep load");
+    elec_frame = elec_case_frame(4'b1000);
+    tone_frame_number = tone_case_frame(4'b1000);
+    if (elec_frame < 0 || tone_frame_number < 0) begin
+      fail("bench: the clip case lacks a frame that clips only in its last pass or only at z");
+      return;
+    end
+
+    // latencies that place the clips
+    if (wave_latency < 0 || tone_latency < 0) begin
+      wave_push_case(elec_case_frame(4'b0000));
+      tone_push_case(tone_case_frame(4'b0000));
+      wave_drain("frame before the sweep");
+      tone_drain("frame before the sweep");
+    end
+
+    for (int cycle = 0; cycle < sweep_cycles; cycle++) begin
+      for (int status_bit = 12; status_bit <= last_clip_bit; status_bit++) begin
+        sweep_hits[status_bit][cycle] = 0;
+        for (int read = 0; read < sweep_reads; read++) sweep_shown[status_bit][cycle][read] = 0;
+      end
+    end
+    reply_logging = 1'b1;
+    for (int point = 0; point < sweep_points; point++) sweep_point(point, elec_frame, tone_frame_number);
+    reply_logging = 1'b0;
+
+    // clips in every ring cycle, from ten before the first read to the second read
+    for (int status_bit = 12; status_bit <= last_clip_bit; status_bit++) begin
+      line = "";
+      for (int cycle = 0; cycle < sweep_cycles; cycle++) begin
+        if (sweep_hits[status_bit][cycle] == 0) begin
+          fail($sformatf("bench: no %s clip in ring cycle %0d of the sweep", clip_name(status_bit), cycle + SWEEP_FIRST));
+        end
+        line = {line, $sformatf(" %0d:%0d%0d%0d", cycle + SWEEP_FIRST, sweep_shown[status_bit][cycle][0],
+                                sweep_shown[status_bit][cycle][1], sweep_shown[status_bit][cycle][2])};
+      end
+      $display("%s sweep, clips by ring cycle from the first read and by the read that showed them:%s",
+               clip_name(status_bit), line);
+    end
+  endtask
+
+  task automatic clip_toggle_high(input int status_bit, input int elec_frame, input int tone_frame_number);
+    do begin
+      if (status_bit == 12) begin
+        wave_push_case(elec_frame);
+        wave_drain("clip that raises the toggle");
+      end else begin
+        tone_push_case(tone_frame_number);
+        tone_drain("clip that raises the toggle");
+      end
+      wait_ring(9);
+      clip_expect($sformatf("%s after one clip", clip_name(status_bit)), status_bit == 12, status_bit == 13);
+      clip_expect("second read after one clip", 1'b0, 1'b0);
+    end while (clip_count[status_bit] % 2 == 0);
+  endtask
+
+  // Status reads run back to back from four ring cycles before the pin falls until about
+  // 60 ring cycles after it rises, and the monitor judges each of them.
+  task automatic engine_reset_with_reads(input bit wave, input bit tone);
+    int id;
+    ring_flush();
+    for (int read = 0; read < train_length; read++) ring_send(3, 8'h90, 8'h00, 8'h00, 8'h00, 0, NO_GAP, 0, 0, id);
+    wait_ring(4);
+    reset_ask(wave, tone, 1'b0, RESET_PULSE);
+    ring_flush();
+    wait_ring(4);
+  endtask
+
+  task automatic clip_resets();
+    int clip_frame;
+    int quiet_frame;
+    int tone_clip_frame;
+    int tone_quiet_frame;
+    int id;
+    read_clip_case("clip");
+    sets_from_case();
+    load_sets("reset load");
+    clip_frame = elec_case_frame(4'b1000);
+    quiet_frame = elec_case_frame(4'b0000);
+    tone_clip_frame = tone_case_frame(4'b1000);
+    tone_quiet_frame = tone_case_frame(4'b0000);
+    if (clip_frame < 0 || quiet_frame < 0 || tone_clip_frame < 0 || tone_quiet_frame < 0) begin
+      fail("bench: the clip case lacks a frame that clips once or a full-scale frame that does not clip");
+      return;
+    end
+
+    // electrode reset in mid-traffic with the toggle at 1
+    clip_toggle_high(12, clip_frame, tone_clip_frame);
+    repeat (stream_length) wave_push_plain(quiet_frame);
+    wait_ns(real'($urandom_range(2500, 6000)));
+    engine_reset_with_reads(1'b1, 1'b0);
+    wave_drain("full-scale frames around the electrode reset");
+    wait_ring(9);
+    clip_expect("after the electrode reset", 1'b0, 1'b0);
+    elec_select(1, 1'b1, 0, id);
+    elec_wait_selected("reselection after the electrode reset");
+    clip_toggle_high(12, clip_frame, tone_clip_frame);
+
+    // tone reset in mid-traffic with the toggle at 1
+    clip_toggle_high(13, clip_frame, tone_clip_frame);
+    repeat (stream_length) tone_push_plain(tone_quiet_frame);
+    wait_ns(real'($urandom_range(2500, 8000)));
+    engine_reset_with_reads(1'b0, 1'b1);
+    tone_drain("full-scale frames around the tone reset");
+    wait_ring(9);
+    clip_expect("after the tone reset", 1'b0, 1'b0);
+    tone_hold();
+    tone_wait_held("hold after the tone reset");
+    tone_command(TONE_LOAD_DONE, 1'b1, id);
+    tone_release();
+    clip_toggle_high(13, clip_frame, tone_clip_frame);
+
+    // the ring reset clears bits that were never read
+    wave_push_case(clip_frame);
+    tone_push_case(tone_clip_frame);
+    wave_drain("clips before the ring reset");
+    tone_drain("clips before the ring reset");
+    wait_ring(9);
+    reset_ask(1'b0, 1'b0, 1'b1, RESET_PULSE);
+    wait_ring(4);
+    clip_expect("after a ring reset that met set clip bits", 1'b0, 1'b0);
+
+    // ring reset in mid-traffic with both toggles at 1, read at the first edge after it
+    clip_toggle_high(12, clip_frame, tone_clip_frame);
+    clip_toggle_high(13, clip_frame, tone_clip_frame);
+    repeat (stream_length) wave_push_plain(quiet_frame);
+    repeat (stream_length) tone_push_plain(tone_quiet_frame);
+    wait_ns(real'($urandom_range(2500, 6000)));
+    reset_ask(1'b0, 1'b0, 1'b1, RESET_PULSE);
+    ring_send(3, 8'h90, 8'h00, 8'h00, 8'h00, 0, NO_GAP, ring_rise + 3, 0, id);
+    for (int read = 0; read < train_length; read++) ring_send(3, 8'h90, 8'h00, 8'h00, 8'h00, 0, NO_GAP, 0, 0, id);
+    ring_flush();
+    wait_ring(4);
+    wave_drain("full-scale frames around the ring reset");
+    tone_drain("full-scale frames around the ring reset");
+    wait_ring(9);
+    clip_expect("after the ring reset with both toggles at 1", 1'b0, 1'b0);
+
+    // both bits still work
+    wave_push_case(clip_frame);
+    tone_push_case(tone_clip_frame);
+    wave_drain("clips after the ring reset");
+    tone_drain("clips after the ring reset");
+    wait_ring(9);
+    clip_expect("clips after the ring reset", 1'b1, 1'b1);
+    clip_expect("second read after the ring reset", 1'b0, 1'b0);
+  endtask
+
+  // The clip tests run in a process of their own, which keeps the compiled run process
+  // small. Each part also runs alone, under its own name.
+  bit clip_go = 1'b0;
+  bit clip_done = 1'b0;
+
+  initial begin : clip_runner
+    wait (clip_go);
+    power_up();
+    if (test_name == "clip" || test_name == "clip_cases") clip_cases();
+    if (test_name == "clip" || test_name == "clip_sweep") clip_sweep();
+    if (test_name == "clip" || test_name == "clip_resets") clip_resets();
+    status_check("end");
+    clip_done = 1'b1;
+  end
+
   // run
 
   initial begin : watchdog
@@ -2654,6 +3325,10 @@
       "backpressure": test_backpressure();
       "ring": test_ring();
       "capture": test_capture();
+      "clip", "clip_cases", "clip_sweep", "clip_resets": begin
+        clip_go = 1'b1;
+        wait (clip_done);
+      end
       default: fail({"unknown test ", test_name});
     endcase
 
@@ -2661,6 +3336,7 @@
              wave_frames_in, wave_frames_out, tone_frames_in, tone_frames_out, wave_latency, tone_latency);
     $display("selections seen in frames %0d, in status %0d; swept writes performed %0d, lost %0d",
              switched_by_frame, switched_by_status, sweep_performed, sweep_lost);
+    $display("clipping passes %0d, clipping tone frames %0d", clip_total[12], clip_total[13]);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL with %0d errors", errors);
     $finish;
