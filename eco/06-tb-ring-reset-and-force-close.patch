diff --git a/tb/zrop_tb.sv b/tb/zrop_tb.sv
index 1d1feb1..89460fe 100644
--- a/tb/zrop_tb.sv
+++ b/tb/zrop_tb.sv
@@ -25,6 +25,7 @@ module zrop_tb;
   localparam logic [7:0] CORE_RESET = 8'h40;
   localparam logic [7:0] RING_RESET = 8'h41;
   localparam logic [7:0] CORE_RESET_RING_WRITE = 8'h42;
+  localparam logic [7:0] EARLY_RING_WRITE = 8'h43;
   localparam logic [7:0] FINISH = 8'hFF;
 
   // SIZES AND LIMITS
@@ -38,7 +39,9 @@ module zrop_tb;
   localparam logic [31:0] ID_VALUE = 32'h5A52_0002;
   localparam int OPEN_EDGE = 8;                // first edge of a core release that transfers a beat
   localparam int RING_BACK_EDGE = 4;           // first edge of a ring release that takes a beat
-  localparam int QUIET_CYCLES = 8;             // ack held low after a core reset
+  localparam int RING_REFUSED_EDGES = 5;       // ring edges after the ports open that still refuse at once
+  localparam int RING_OPEN_EDGE = 7;           // ring edge after the ports open that must take a request
+  localparam int QUIET_CYCLES = 16;            // ack held low after a core reset
   localparam int ACK_TO_ANSWER = 4;            // two synchronizer flops, the capture and the output register
   localparam int RING_PROBES = 10;
   localparam int RESPONSE_CYCLES = 24;         // request taken to response, on an idle ring
@@ -541,6 +544,10 @@ module zrop_tb;
   task automatic ring_drive(bit valid, logic [46:0] beat, bit optional, int label, output int taken);
     @(ring_step);
     #(ring_period * 0.2);
+    ring_put(valid, beat, optional, label, taken);
+  endtask
+
+  function automatic void ring_put(bit valid, logic [46:0] beat, bit optional, int label, output int taken);
     ring_in_valid = valid;
     ring_in_data = valid ? beat : ring_beat(1'b0, 1'b1, 1'b0, NODE, 8'h02, 32'h3);
     taken = ring_cycle + 1;
@@ -550,7 +557,7 @@ module zrop_tb;
       else
         passing.push_back('{due: taken + 1, beat: beat, optional: optional || !rst_ring_n, label: label});
     end
-  endtask
+  endfunction
 
   task automatic ring_idle();
     int unused;
@@ -717,32 +724,62 @@ module zrop_tb;
     end
   endtask
 
-  // The node refuses requests until 3 ring cycles after the ports open. Ring edge 1 here is the first after
-  // the ports open, so a request at edge 2 is refused at once and one at edge 4 is executed.
-  task automatic ring_after_release();
+  // A read of STATUS goes out at every ring edge from the core release on, and ring edge 1 is the first after
+  // the ports open. Every read up to edge 5 must be refused at once, and a read of ID at edge 7 must be
+  // executed. Edge 6 stays idle, because the synchronizer lets the node take a request there or not. The
+  // cases release the core more than 3 ring cycles after the fall, so the reads before edge 1 are refused at
+  // once too.
+  task automatic ring_after_release(realtime release_time);
     logic [46:0] beat;
-    int refused;
-    int taken;
+    response_t answers [$];
+    int taken [$];
+    int first = 0;                             // ring cycle of edge 1
+    int next = 0;
+    int request;
     int cycle;
-    do
+    while (next < RING_OPEN_EDGE) begin
       @(ring_step);
-    while ($realtime <= open_time);
-    #(ring_period * 0.2);
-    ring_in_valid = 1'b1;
-    ring_in_data = ring_beat(1'b0, 1'b0, 1'b0, NODE, REG_ID, 32'b0);
-    refused = ring_cycle + 1;
-    outstanding.push_back('{write: 1'b0, address: REG_ID, taken: refused});
-    ring_idle();
-    ring_send(1'b0, REG_ID, 32'b0, taken);
+      if (first == 0 && open_time > release_time && $realtime > open_time)
+        first = ring_cycle;
+      #(ring_period * 0.2);
+      next = first == 0 ? 1 : ring_cycle + 2 - first;
+      if (next <= RING_REFUSED_EDGES) begin
+        ring_put(1'b1, ring_beat(1'b0, 1'b0, 1'b0, NODE, REG_STATUS, 32'b0), 1'b0, 0, request);
+        taken.push_back(request);
+      end else if (next == RING_OPEN_EDGE) begin
+        ring_put(1'b1, ring_beat(1'b0, 1'b0, 1'b0, NODE, REG_ID, 32'b0), 1'b0, 0, request);
+      end else begin
+        ring_put(1'b0, 47'b0, 1'b0, 0, cycle);
+      end
+    end
     ring_idle();
-    if (taken != refused + 2)
-      fatal("ring request after the core release placed in the wrong cycle");
-    wait_response(1'b0, REG_ID, beat, cycle);
-    check_response(beat, 1'b0, REG_ID, 1'b1, 32'b0, '1, "read of ID one ring cycle after the ports opened");
-    if (cycle != refused + 1)
-      fail($sformatf("request one ring cycle after the ports opened answered at ring cycle %0d, not at once", cycle));
+
+    // refused reads, matched by the cycle of their answer
+    repeat (taken.size()) begin
+      wait_response(1'b0, REG_STATUS, beat, cycle);
+      answers.push_back('{beat: beat, cycle: cycle});
+    end
+    foreach (taken[i]) begin
+      int position = taken[i] - first + 1;
+      int found = -1;
+      string what = position < 1 ? "read of STATUS during the core release"
+                                 : $sformatf("read of STATUS at ring edge %0d after the ports opened", position);
+      foreach (answers[j])
+        if (answers[j].cycle == taken[i] + 1)
+          found = j;
+      if (found < 0)
+        fail($sformatf("%s, taken at ring cycle %0d: not answered at once", what, taken[i]));
+      else
+        check_response(answers[found].beat, 1'b0, REG_STATUS, 1'b1, 32'b0, '1, what);
+    end
+
+    // the read that must be executed
     wait_response(1'b0, REG_ID, beat, cycle);
-    check_response(beat, 1'b0, REG_ID, 1'b0, ID_VALUE, '1, "read of ID three ring cycles after the ports opened");
+    check_response(beat, 1'b0, REG_ID, 1'b0, ID_VALUE, '1,
+                   $sformatf("read of ID at ring edge %0d after the ports opened", RING_OPEN_EDGE));
+    if (cycle - request > RESPONSE_CYCLES)
+      fail($sformatf("read of ID at ring edge %0d after the ports opened answered %0d ring cycles after it was taken",
+                     RING_OPEN_EDGE, cycle - request));
   endtask
 
   task automatic core_reset(bit in_readout, bit ring_during, bit ring_after, int hold, int discard, int beats);
@@ -786,16 +823,18 @@ module zrop_tb;
     foreach (expected[i])
       expected[i] = '1;
     tiles_checked = tiles_read;
-    wait_open(release_time);
     if (ring_after)
-      ring_after_release();
+      ring_after_release(release_time);
+    wait_open(release_time);
     repeat (4) @(core_step);
   endtask
 
-  task automatic core_reset_ring_write(int delay, int hold, logic [7:0] address, logic [31:0] data);
+  task automatic core_reset_ring_write(int delay, int hold, logic [7:0] address, logic [31:0] data,
+                                      logic [31:0] value);
     logic [46:0] beat;
     int taken;
     int cycle;
+    string answer;
     realtime release_time;
     ring_send(1'b1, address, data, taken);
     ring_idle();
@@ -829,6 +868,64 @@ module zrop_tb;
                        cycle));
     end
     repeat (20) @(ring_step);
+
+    // Either answer leaves the reset value, because a write answered normally ran before the reset acted.
+    if (beat[44])
+      answer = "refused";
+    else
+      answer = "answered normally";
+    read_back(address, value, $sformatf("read of register %h after a write %s across a core reset", address, answer));
+  endtask
+
+  // A write that reaches the node at ring edge 1, 2 or 3 after rst_core_n falls can already be on its way into
+  // the core. It must be answered with the error flag, at the latest once the reset has ended, and the
+  // register must keep its reset value. For edge 1 the write may be driven before the fall, since the node
+  // samples it at the first ring edge after the fall either way.
+  task automatic early_ring_write(int arrival, int hold, int offset_ps, logic [7:0] address, logic [31:0] data,
+                                  logic [31:0] value);
+    logic [46:0] beat;
+    int taken;
+    int cycle;
+    realtime release_time = 0.0;
+    string what = $sformatf("write at ring edge %0d of a core reset held %0d core edges, %0d ps after a ring edge",
+                            arrival, hold, offset_ps);
+    @(ring_step);
+    fork
+      begin
+        #(offset_ps / 1000.0);
+        rst_core_n = 1'b0;
+        repeat (hold) @(core_step);
+        #(core_period * 0.5);
+        rst_core_n = 1'b1;
+        release_time = $realtime;
+      end
+      begin
+        repeat (arrival - 1) @(ring_step);
+        #(ring_period * 0.2);
+        ring_put(1'b1, ring_beat(1'b0, 1'b1, 1'b0, NODE, address, data), 1'b0, 0, taken);
+        ring_idle();
+      end
+    join
+    foreach (expected[i])
+      expected[i] = '1;
+    tiles_checked = tiles_read;
+
+    wait_response(1'b1, address, beat, cycle);
+    check_response(beat, 1'b1, address, 1'b1, 32'b0, '1, what);
+    wait_open(release_time);
+    do
+      @(ring_step);
+    while ($realtime <= open_time);
+    repeat (RING_OPEN_EDGE) @(ring_step);
+    read_back(address, value, $sformatf("read of register %h after a %s", address, what));
+  endtask
+
+  task automatic read_back(logic [7:0] address, logic [31:0] value, string what);
+    logic [46:0] beat;
+    int taken;
+    int cycle;
+    ring_access(1'b0, address, 32'b0, beat, taken, cycle);
+    check_response(beat, 1'b0, address, 1'b0, value, '1, what);
   endtask
 
   task automatic ring_reset(bit measure, bit in_flight, int delay, int hold, logic [7:0] address,
@@ -1049,7 +1146,10 @@ module zrop_tb;
         ring_reset(flags[0], flags[1], first_of(word), int'(payload[71:64]), payload[39:32], payload[31:0],
                    payload[47:40], 32'(payload[63:48]), 32'(second_of(word)));
       CORE_RESET_RING_WRITE:
-        core_reset_ring_write(first_of(word), second_of(word), payload[39:32], payload[31:0]);
+        core_reset_ring_write(first_of(word), second_of(word), payload[39:32], payload[31:0], 32'(payload[63:48]));
+      EARLY_RING_WRITE:
+        early_ring_write(first_of(word), second_of(word), int'(payload[47:32]), address, payload[31:0],
+                         32'(payload[63:48]));
       default:
         fatal($sformatf("unknown script operation %h", operation));
     endcase
