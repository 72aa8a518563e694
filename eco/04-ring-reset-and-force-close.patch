diff -ruN a/rtl/zrop.sv b/rtl/zrop.sv
--- a/rtl/zrop.sv	2026-12-24 22:40:52.191149370 +0000
+++ b/rtl/zrop.sv	2026-12-24 22:40:58.339567313 +0000
@@ -352,7 +352,8 @@
   logic                             tag_write;
   logic [TAG_BITS-1:0]              tag_data;
   logic                             force_write;
-  logic [TAG_BITS-1:0]              force_tag;
+  logic [31:0]                      force_number;
+  logic [31:0]                      tile_number;
   tile_state_t                      tile_state;
   logic [BANKS-1:0]                 banks_drained;
   logic                             tile_done;
@@ -372,7 +373,8 @@
     .tag_write     (tag_write),
     .tag_data      (tag_data),
     .force_write   (force_write),
-    .force_tag     (force_tag),
+    .force_number  (force_number),
+    .tile_number   (tile_number),
     .state         (tile_state),
     .banks_drained (banks_drained),
     .tile_done     (tile_done)
@@ -446,7 +448,8 @@
     .tag_write           (tag_write),
     .tag_data            (tag_data),
     .force_write         (force_write),
-    .force_tag           (force_tag),
+    .force_number        (force_number),
+    .tile_number         (tile_number),
     .event_accepted      (event_accepted),
     .event_stale         (event_stale),
     .event_reserved      (event_reserved),
diff -ruN a/rtl/zrop_cdc_handshake.sv b/rtl/zrop_cdc_handshake.sv
--- a/rtl/zrop_cdc_handshake.sv	2026-12-24 22:40:52.190073186 +0000
+++ b/rtl/zrop_cdc_handshake.sv	2026-12-24 22:41:05.019703339 +0000
@@ -21,7 +21,7 @@
   input  logic        access_error
 );
 
-  localparam int QUIET_CYCLES = 8;
+  localparam int QUIET_CYCLES = 16;
 
   typedef enum logic [2:0] {
     SIDE_FIRST,
@@ -48,11 +48,13 @@
   );
 
   // HANDSHAKE
-  // A req found high in the first cycle after a reset was raised before the
-  // reset ended, and the core may have executed it already, so it is answered
-  // with the error flag and not executed. Ack first stays low for QUIET_CYCLES
-  // (9.4 ns, over two ring periods), so that the ring side sees it fall before
-  // the response words change.
+  // After every reset the side waits QUIET_CYCLES (18.8 ns). A req high at the
+  // end of that time was raised for a request that the ring node took before it
+  // saw the reset, or before the reset ended, and the core may have executed it
+  // already, so it is answered with the error flag and not executed. The wait
+  // ends before a request taken after the reset can raise req, because the node
+  // takes requests only once the core has been ready for five ring cycles, and
+  // the ring side sees ack low before the response words change.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       side_state <= SIDE_FIRST;
@@ -63,11 +65,7 @@
       access_valid <= 1'b0;
       case (side_state)
         SIDE_FIRST: begin
-          if (req_sync) begin
-            side_state <= SIDE_QUIET;
-          end else begin
-            side_state <= SIDE_IDLE;
-          end
+          side_state <= SIDE_QUIET;
         end
         SIDE_QUIET: begin
           quiet <= quiet - 1'b1;
diff -ruN a/rtl/zrop_regs.sv b/rtl/zrop_regs.sv
--- a/rtl/zrop_regs.sv	2026-12-24 22:40:52.191312045 +0000
+++ b/rtl/zrop_regs.sv	2026-12-24 22:40:58.338613378 +0000
@@ -16,13 +16,14 @@
 
   // TILE CONTROL
   input  logic [TAG_BITS-1:0] tile_tag,
+  input  logic [31:0]         tile_number,
   input  tile_state_t         tile_state,
   input  logic [PORTS-1:0]    ports_ended,
   input  logic [BANKS-1:0]    banks_drained,
   output logic                tag_write,
   output logic [TAG_BITS-1:0] tag_data,
   output logic                force_write,
-  output logic [TAG_BITS-1:0] force_tag,
+  output logic [31:0]         force_number,
 
   // EVENTS
   input  logic [PORTS-1:0]    event_accepted,
@@ -201,7 +202,7 @@
         access_read_data = {30'd0, tile_tag};
       end
       REG_FORCE_CLOSE: begin
-        access_read_data = '0;
+        access_read_data = tile_number;
       end
       default: begin
         access_read_data = counter_value;
@@ -214,6 +215,6 @@
   assign tag_write = access_valid & access_write & (access_address == REG_TILE_TAG);
   assign tag_data = access_data[TAG_BITS-1:0];
   assign force_write = access_valid & access_write & (access_address == REG_FORCE_CLOSE);
-  assign force_tag = access_data[TAG_BITS-1:0];
+  assign force_number = access_data;
 
 endmodule
diff -ruN a/rtl/zrop_ring_node.sv b/rtl/zrop_ring_node.sv
--- a/rtl/zrop_ring_node.sv	2026-12-24 22:40:52.190626993 +0000
+++ b/rtl/zrop_ring_node.sv	2026-12-24 22:41:05.018837429 +0000
@@ -33,6 +33,8 @@
   node_state_t         node_state;
   logic                ack_sync;
   logic                core_ready_sync;
+  logic [2:0]          core_ready_history;
+  logic                core_ready_steady;
   logic                in_request;
   logic                in_mine;
   logic                refuse;
@@ -64,10 +66,21 @@
     .out_sync (core_ready_sync)
   );
 
+  // CORE READY
+  // Requests are taken again only once the core has been ready for three more
+  // ring cycles. A request taken just after a core reset fell, before the
+  // synchronizer showed it, then raises req well before any new one could, and
+  // the core side answers it with the error flag at the end of its quiet time.
+  always_ff @(posedge clk) begin
+    core_ready_history <= {core_ready_history[1:0], core_ready_sync};
+  end
+
+  assign core_ready_steady = core_ready_sync & (&core_ready_history);
+
   // INCOMING BEAT
   assign in_request = in_valid & ~in_data[RING_RESPONSE];
   assign in_mine = in_request & (in_data[RING_NODE_LSB +: 4] == node_id);
-  assign refuse = in_mine & ((node_state != NODE_IDLE) | ~core_ready_sync);
+  assign refuse = in_mine & ((node_state != NODE_IDLE) | ~core_ready_steady);
   assign take = in_mine & ~refuse;
   assign answer = ~in_valid & (node_state == NODE_RESPOND);
 
diff -ruN a/rtl/zrop_tile_ctrl.sv b/rtl/zrop_tile_ctrl.sv
--- a/rtl/zrop_tile_ctrl.sv	2026-12-24 22:40:52.190988770 +0000
+++ b/rtl/zrop_tile_ctrl.sv	2026-12-24 22:40:58.337400758 +0000
@@ -24,7 +24,8 @@
   input  logic                tag_write,
   input  logic [TAG_BITS-1:0] tag_data,
   input  logic                force_write,
-  input  logic [TAG_BITS-1:0] force_tag,
+  input  logic [31:0]         force_number,
+  output logic [31:0]         tile_number,
   output tile_state_t         state,
   output logic [BANKS-1:0]    banks_drained,
   output logic                tile_done
@@ -35,10 +36,10 @@
 
   assign all_ended = &port_ended;
 
-  // A force names its tile by tag, so a late write cannot close the next tile.
-  // In CLEAR the new tag is current but port_ended still shows the old tile,
-  // and the force then follows tile_open to the ingress a cycle or more later.
-  assign force_now = force_write & (force_tag == tile_tag)
+  // A force names its tile by number, since the tag comes round every fourth
+  // tile. In CLEAR the new number is current but port_ended still shows the old
+  // tile, and the force then follows tile_open to the ingress a cycle or more later.
+  assign force_now = force_write & (force_number == tile_number)
                    & ((state == TILE_CLEAR) | ((state == TILE_ACCUMULATE) & ~all_ended));
 
   // SEQUENCE
@@ -88,10 +89,11 @@
     end
   end
 
-  // TAG AND FORCE
+  // TAG, NUMBER AND FORCE
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       tile_tag <= '0;
+      tile_number <= '0;
       force_close <= 1'b0;
     end else begin
       if (tag_write) begin
@@ -99,6 +101,9 @@
       end else if ((state == TILE_READOUT) & readout_done) begin
         tile_tag <= tile_tag + 1'b1;
       end
+      if ((state == TILE_READOUT) & readout_done) begin
+        tile_number <= tile_number + 1'b1;
+      end
       force_close <= force_now;
     end
   end
