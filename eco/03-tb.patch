diff --git a/tb/zrop_tb.sv b/tb/zrop_tb.sv
index 9372cfc..1d1feb1 100644
--- a/tb/zrop_tb.sv
+++ b/tb/zrop_tb.sv
@@ -20,6 +20,8 @@ module zrop_tb;
   localparam logic [7:0] RING_PASS = 8'h33;
   localparam logic [7:0] RING_BUSY = 8'h34;
   localparam logic [7:0] RING_SECOND = 8'h35;
+  localparam logic [7:0] RING_READ_STALLS = 8'h36;
+  localparam logic [7:0] RING_CLEAR_STALLS = 8'h37;
   localparam logic [7:0] CORE_RESET = 8'h40;
   localparam logic [7:0] RING_RESET = 8'h41;
   localparam logic [7:0] CORE_RESET_RING_WRITE = 8'h42;
@@ -33,7 +35,7 @@ module zrop_tb;
   localparam logic [3:0] NODE = 4'h9;
   localparam logic [7:0] REG_ID = 8'h00;
   localparam logic [7:0] REG_STATUS = 8'h01;
-  localparam logic [31:0] ID_VALUE = 32'h5A52_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5A52_0002;
   localparam int OPEN_EDGE = 8;                // first edge of a core release that transfers a beat
   localparam int RING_BACK_EDGE = 4;           // first edge of a ring release that takes a beat
   localparam int QUIET_CYCLES = 8;             // ack held low after a core reset
@@ -239,6 +241,7 @@ module zrop_tb;
   int tiles_checked = 0;
   bit stall_pending = 1'b0;
   logic [255:0] stall_data = 256'b0;
+  int stall_edges = 0;                         // stalled readout edges since the last core reset or clear
 
   initial begin
     foreach (expected[i])
@@ -358,6 +361,8 @@ module zrop_tb;
       fail("readout beat dropped or changed while readout_ready was low");
     stall_pending = out_valid && !out_ready && !held;
     stall_data = out_data;
+    if (out_valid && !out_ready && !held && !effect)
+      stall_edges++;
     if (out_valid && out_ready && !held && !effect) begin
       buffer = tiles_read % 2;
       received[buffer][readout_count] = out_data;
@@ -378,6 +383,7 @@ module zrop_tb;
         force_pending = 1'b0;
         readout_count = 0;
         stall_pending = 1'b0;
+        stall_edges = 0;
         awaiting_open = 1'b0;
         flush_ports();
       end
@@ -947,6 +953,34 @@ module zrop_tb;
     check_response(beat, 1'b0, address, 1'b0, value, '1, "request held while a second one arrived");
   endtask
 
+  // STALL COUNTER
+  // The cases place these accesses where no readout is in progress, so the count at the port is exact. A stall
+  // reaches the counter two core edges after the port shows it, well before a request crosses into the core.
+  task automatic ring_read_stalls(logic [7:0] address);
+    logic [46:0] beat;
+    int taken;
+    int cycle;
+    int counted = stall_edges;
+    ring_access(1'b0, address, 32'b0, beat, taken, cycle);
+    if (stall_edges != counted)
+      fail($sformatf("readout stalled during the read of register %h, so the count cannot be compared", address));
+    check_response(beat, 1'b0, address, 1'b0, 32'(counted), '1,
+                   $sformatf("read of register %h against %0d stalled readout edges", address, counted));
+  endtask
+
+  task automatic ring_clear_stalls(logic [7:0] address, logic [31:0] data, bit error);
+    logic [46:0] beat;
+    int taken;
+    int cycle;
+    int counted = stall_edges;
+    ring_access(1'b1, address, data, beat, taken, cycle);
+    check_response(beat, 1'b1, address, error, data, '1, $sformatf("write of register %h", address));
+    if (stall_edges != counted)
+      fail($sformatf("readout stalled during the clear of register %h, so the count cannot be compared", address));
+    if (!error)
+      stall_edges = 0;
+  endtask
+
   // COMMANDS
   task automatic run_command(logic [127:0] word);
     logic [7:0] operation = operation_of(word);
@@ -1005,6 +1039,10 @@ module zrop_tb;
         ring_busy(first_of(word), address, payload[31:0]);
       RING_SECOND:
         ring_second(address, payload[31:0], 8'(first_of(word)), second_of(word) != 0);
+      RING_READ_STALLS:
+        ring_read_stalls(address);
+      RING_CLEAR_STALLS:
+        ring_clear_stalls(address, payload[31:0], flags[0]);
       CORE_RESET:
         core_reset(flags[0], flags[1], flags[2], first_of(word), second_of(word), int'(payload[31:0]));
       RING_RESET:
