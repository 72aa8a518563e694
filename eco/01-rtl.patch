diff --git a/rtl/zrop.sv b/rtl/zrop.sv
index 0343077..e4c1391 100644
--- a/rtl/zrop.sv
+++ b/rtl/zrop.sv
@@ -453,7 +453,8 @@ module zrop
     .event_window_merged (event_window_merged),
     .event_queued        (event_queued),
     .event_queue_merged  (event_queue_merged),
-    .event_tile          (tile_done)
+    .event_tile          (tile_done),
+    .event_readout_stall (readout_valid & ~readout_ready)
   );
 
   // RING NODE
diff --git a/rtl/zrop_pkg.sv b/rtl/zrop_pkg.sv
index a98ba2c..75208a3 100644
--- a/rtl/zrop_pkg.sv
+++ b/rtl/zrop_pkg.sv
@@ -46,7 +46,8 @@ package zrop_pkg;
   parameter logic [7:0] REG_QUEUED_BANK0 = 8'h18;  // 0x18 to 0x1b, one a bank
   parameter logic [7:0] REG_QUEUE_MERGES = 8'h1c;
   parameter logic [7:0] REG_TILES = 8'h1d;
-  parameter logic [31:0] ZROP_ID = 32'h5a52_0001;
+  parameter logic [7:0] REG_READOUT_STALLS = 8'h1e;
+  parameter logic [31:0] ZROP_ID = 32'h5a52_0002;
 
   // TILE STATES
   typedef enum logic [1:0] {
diff --git a/rtl/zrop_regs.sv b/rtl/zrop_regs.sv
index e098fdb..fd57914 100644
--- a/rtl/zrop_regs.sv
+++ b/rtl/zrop_regs.sv
@@ -31,10 +31,11 @@ module zrop_regs
   input  logic [PORTS-1:0]    event_window_merged,
   input  logic [BANKS-1:0]    event_queued,
   input  logic [BANKS-1:0]    event_queue_merged,
-  input  logic                event_tile
+  input  logic                event_tile,
+  input  logic                event_readout_stall
 );
 
-  localparam int COUNTERS = 13;
+  localparam int COUNTERS = 14;
 
   // Counter numbers
   localparam int HITS_PORT0 = 0;          // to 3
@@ -44,6 +45,7 @@ module zrop_regs
   localparam int QUEUED_BANK0 = 7;        // to 10
   localparam int QUEUE_MERGES = 11;
   localparam int TILES = 12;
+  localparam int READOUT_STALLS = 13;
 
   logic [PORTS-1:0]                accepted_q;
   logic [PORTS-1:0]                stale_q;
@@ -52,6 +54,7 @@ module zrop_regs
   logic [BANKS-1:0]                queued_q;
   logic [BANKS-1:0]                queue_merged_q;
   logic                            tile_q;
+  logic                            readout_stall_q;
   logic [COUNTERS-1:0][2:0]        increment;
   logic [COUNTERS-1:0]             counter_hit;
   logic [COUNTERS-1:0]             counter_clear;
@@ -72,6 +75,7 @@ module zrop_regs
       queued_q <= '0;
       queue_merged_q <= '0;
       tile_q <= 1'b0;
+      readout_stall_q <= 1'b0;
     end else begin
       accepted_q <= event_accepted;
       stale_q <= event_stale;
@@ -80,6 +84,7 @@ module zrop_regs
       queued_q <= event_queued;
       queue_merged_q <= event_queue_merged;
       tile_q <= event_tile;
+      readout_stall_q <= event_readout_stall;
     end
   end
 
@@ -114,6 +119,7 @@ module zrop_regs
     end
     increment[QUEUE_MERGES] = queue_sum;
     increment[TILES] = {2'b00, tile_q};
+    increment[READOUT_STALLS] = {2'b00, readout_stall_q};
   end
 
   // ADDRESS DECODE
@@ -134,6 +140,7 @@ module zrop_regs
       REG_QUEUED_BANK0 + 8'd3: counter_hit[QUEUED_BANK0 + 3] = 1'b1;
       REG_QUEUE_MERGES:        counter_hit[QUEUE_MERGES] = 1'b1;
       REG_TILES:               counter_hit[TILES] = 1'b1;
+      REG_READOUT_STALLS:      counter_hit[READOUT_STALLS] = 1'b1;
       default:                 counter_address = 1'b0;
     endcase
   end
