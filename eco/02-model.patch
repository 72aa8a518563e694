diff --git a/model/zrop_ref.py b/model/zrop_ref.py
index 72fd593..ebe28f2 100644
--- a/model/zrop_ref.py
+++ b/model/zrop_ref.py
@@ -29,11 +29,12 @@ REG_WINDOW_MERGES = 0x16
 REG_QUEUED_BANK = 0x18
 REG_QUEUE_MERGES = 0x1C
 REG_TILES = 0x1D
-ID_VALUE = 0x5A520001
+REG_READOUT_STALLS = 0x1E
+ID_VALUE = 0x5A520002
 EXACT_COUNTERS = [REG_HITS_PORT + n for n in range(PORTS)] + [REG_DROPPED_TAG, REG_DROPPED_OPCODE, REG_TILES]
 STATISTICS = [REG_WINDOW_MERGES, REG_QUEUE_MERGES] + [REG_QUEUED_BANK + b for b in range(4)]
 COUNTERS = EXACT_COUNTERS + STATISTICS
-UNMAPPED = [0x04, 0x0F, 0x17, 0x1E, 0x1F, 0x20, 0x80, 0xFF]
+UNMAPPED = [0x04, 0x0F, 0x17, 0x1F, 0x20, 0x80, 0xFF]
 
 # TILE STATES
 ACCUMULATE = 0
@@ -60,6 +61,8 @@ RING_READ_BETWEEN = 0x32     # payload: [71:64] address, [63:32] least, [31:0] m
 RING_PASS = 0x33             # first: beats for other nodes, second: idle percent
 RING_BUSY = 0x34             # a read behind first passing beats; payload as RING_READ without mask
 RING_SECOND = 0x35           # a read (payload) with a second request (first: address, second: write) behind it
+RING_READ_STALLS = 0x36      # a read of READOUT_STALLS, compared with the stalled edges that the bench counted
+RING_CLEAR_STALLS = 0x37     # a write to READOUT_STALLS as RING_WRITE, after which the bench counts from 0
 CORE_RESET = 0x40            # first: cycles held, second: segment dropped, payload: readout beats before
 RING_RESET = 0x41            # first: delay, second: other value, payload: see ring_reset_payload
 CORE_RESET_RING_WRITE = 0x42 # first: delay, second: cycles held, payload: [39:32] address, [31:0] data
@@ -166,7 +169,7 @@ class ZropModel:
         return self.tag | (state << 2) | (ended << 4)
 
     def read(self, address):
-        """Returns (error, value); value is None for a statistic."""
+        """Returns (error, value); value is None for a statistic or for the stall count, which the bench keeps."""
         if address == REG_ID:
             return False, ID_VALUE
         if address == REG_TILE_TAG:
@@ -175,7 +178,7 @@ class ZropModel:
             return False, 0
         if address in EXACT_COUNTERS:
             return False, self.counters[address]
-        if address in STATISTICS or address == REG_STATUS:
+        if address in STATISTICS or address in (REG_STATUS, REG_READOUT_STALLS):
             return False, None
         return True, 0
 
@@ -191,6 +194,8 @@ class ZropModel:
             if address in STATISTICS:
                 self.bounds[address] = 0
             return False, False
+        if address == REG_READOUT_STALLS:
+            return False, False
         return True, False
 
 
@@ -269,6 +274,9 @@ class Script:
     # register ring
 
     def ring_read(self, address, value=None, mask=0xFFFFFFFF, error=None):
+        if address == REG_READOUT_STALLS and value is None and error is None:
+            self.emit(RING_READ_STALLS, payload=address << 64)
+            return
         model_error, model_value = self.model.read(address)
         if error is None:
             error = model_error
@@ -285,7 +293,8 @@ class Script:
     def ring_write(self, address, data):
         error, closes = self.model.write(address, data)
         flags = (FLAG_ERROR if error else 0) | (FLAG_CLOSES if closes else 0)
-        self.emit(RING_WRITE, flags=flags, payload=(address << 64) | (data & 0xFFFFFFFF))
+        operation = RING_CLEAR_STALLS if address == REG_READOUT_STALLS else RING_WRITE
+        self.emit(operation, flags=flags, payload=(address << 64) | (data & 0xFFFFFFFF))
 
     def status(self, state, drained=0, check_drained=True):
         mask = 0xFFFFFFFF if check_drained else 0xFFFFF0FF
@@ -296,6 +305,7 @@ class Script:
             self.ring_read(address)
         for address in STATISTICS:
             self.ring_read_between(address, 0, self.model.bounds[address])
+        self.ring_read(REG_READOUT_STALLS)
 
     def finish(self):
         self.emit(FINISH)
@@ -443,6 +453,11 @@ def run_backpressure():
     script.wait_sent()
     script.tile()
 
+    # With no readout in progress the stall count is exact. A clear then leaves 0 and the next tile counts afresh.
+    script.ring_read(REG_READOUT_STALLS)
+    script.ring_write(REG_READOUT_STALLS, rng.getrandbits(32))
+    script.ring_read(REG_READOUT_STALLS)
+
     # distinct samples of bank 1 from every port fill the window
     tag = script.model.tag
     streams = [[(hit_word(random_key(rng), sample_of(port * 256 + step, 1), tag), 0) for step in range(200)]
@@ -452,6 +467,7 @@ def run_backpressure():
     script.play(streams)
     script.wait_sent()
     script.tile()
+    script.ring_read(REG_READOUT_STALLS)
 
     # two ports share bank 2, the others keep their own banks
     tag = script.model.tag
@@ -467,6 +483,7 @@ def run_backpressure():
     script.fairness(60, 200, 0b0011)
     script.wait_sent()
     script.tile()
+    script.ring_read(REG_READOUT_STALLS)
 
     # Every port streams to its own bank, and in every 33 cycles port p pauses in cycle p and sends one beat to
     # the bank of the port below in cycle p + 1, just after that port's own pause and visit. Round robin serves
@@ -503,7 +520,7 @@ def run_core_reset():
     rng = script.rng
 
     # one full tile, so that the tag and the counters move away from their reset values
-    script.ready_percent(100)
+    script.ready_percent(50)
     tag = script.model.tag
     script.play(ended_streams(random_streams(rng, tag, 60), tag, rng))
     script.wait_sent()
@@ -542,6 +559,7 @@ def run_core_reset():
     script.ring_read(REG_TILES)
     script.ring_read(REG_DROPPED_TAG)
     script.ring_read(REG_DROPPED_OPCODE)
+    script.ring_read(REG_READOUT_STALLS, 0)
     script.ring_read(REG_STATUS, 0)
     script.wait_sent()
     script.tile()
@@ -558,6 +576,7 @@ def run_core_reset():
     script.emit(CORE_RESET, flags=FLAG_IN_READOUT | FLAG_RING_AFTER, first=20, second=NO_SEGMENT, payload=300)
     script.model = fresh
     script.ready_percent(100)
+    script.ring_read(REG_READOUT_STALLS, 0)
     script.wait_sent()
     script.tile()
     script.counters()
@@ -606,7 +625,7 @@ def run_ring_reset():
 
     # ring resets while hits flow, with writes in flight that change nothing either way
     tag = script.model.tag
-    script.ready_percent(100)
+    script.ready_percent(40)
     script.play(ended_streams(random_streams(rng, tag, 500, idle=0.5), tag, rng))
     script.wait_core(40)
     script.emit(RING_RESET, flags=FLAG_MEASURE, payload=3 << 64)
@@ -628,6 +647,9 @@ def run_ring_reset():
         script.ring_write(REG_TILE_TAG, old)
         script.ring_read(REG_TILE_TAG)
 
+    # the first tile's stall count is kept through the ring resets
+    script.ring_read(REG_READOUT_STALLS)
+
     # A write in flight across a core reset is never executed after it. The short resets sweep the release
     # across the cycles in which the ring side has seen the ack and lowers req.
     sweep = [(0, 30), (2, 2), (4, 30), (6, 30), (8, 3), (11, 30), (14, 30), (18, 2), (24, 30), (30, 30)]
@@ -637,6 +659,7 @@ def run_ring_reset():
         script.model.reset()
         script.ring_read(REG_TILE_TAG)
         script.ring_read(REG_STATUS, 0)
+    script.ring_read(REG_READOUT_STALLS, 0)
 
     tag = script.model.tag
     script.play(ended_streams(random_streams(rng, tag, 100, idle=0.3), tag, rng))
@@ -662,7 +685,7 @@ def run_ring():
     for port in range(PORTS):
         streams[port].insert(5, (hit_word(random_key(rng), rng.randrange(SAMPLES), tag + 1), 0))
         streams[port].insert(9, (hit_word(random_key(rng), rng.randrange(SAMPLES), tag, OP_RESERVED), 1))
-    script.ready_percent(100)
+    script.ready_percent(60)
     script.play(ended_streams(streams, tag, rng))
     script.wait_sent()
     script.tile()
@@ -691,6 +714,8 @@ def run_ring():
     script.ring_write(REG_WINDOW_MERGES, 0xFFFFFFFF)
     script.ring_write(REG_QUEUED_BANK + 1, 1)
     script.counters()
+    script.ring_write(REG_READOUT_STALLS, rng.getrandbits(32))
+    script.counters()
 
     # the tag keeps two bits
     script.ring_write(REG_TILE_TAG, 0xFFFFFFF2)
