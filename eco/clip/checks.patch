--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -70,6 +70,25 @@
     end
   end
 
+  // The clip bits reach ring_out only in a status reply, so each read below carries the status
+  // register, bits 12 and 13 among them, through the four-state check.
+  logic [7:0] reply [4];
+
+  task automatic status_read;
+    @(posedge clk_ring);
+    #0.5 ring_in = 8'h90;
+    for (int i = 0; i < 4; i++) begin
+      @(posedge clk_ring);
+      #0.5 ring_in = 8'h00;
+      reply[i] = ring_out;
+    end
+    $display("XCHECK status read at %0.0f ns: ring_out %h %h %h %h", $realtime, reply[0], reply[1], reply[2], reply[3]);
+    if (reply[0] !== 8'h90) begin
+      $display("XCHECK FAIL: status read header not forwarded");
+      errors = errors + 1;
+    end
+  endtask
+
   initial begin
     // minimum reset length with every clock running
     #160.0;
@@ -78,6 +97,7 @@
     rst_ring_n = 1'b1;
     #130.0;
     judging = 1'b1;
+    status_read();
 
     // idle, then a frame on each input with valid held, then idle
     #2000.0;
@@ -89,6 +109,7 @@
     elec_in_valid = 1'b0;
     tone_in_valid = 1'b0;
     #6000.0;
+    status_read();
 
     if (errors == 0) begin
       $display("XCHECK PASS: control and data outputs known for %0.0f ns after reset", $realtime - 290.0);
