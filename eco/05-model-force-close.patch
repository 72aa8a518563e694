diff --git a/model/zrop_ref.py b/model/zrop_ref.py
index ebe28f2..e743a1a 100644
--- a/model/zrop_ref.py
+++ b/model/zrop_ref.py
@@ -65,7 +65,11 @@ RING_READ_STALLS = 0x36      # a read of READOUT_STALLS, compared with the stall
 RING_CLEAR_STALLS = 0x37     # a write to READOUT_STALLS as RING_WRITE, after which the bench counts from 0
 CORE_RESET = 0x40            # first: cycles held, second: segment dropped, payload: readout beats before
 RING_RESET = 0x41            # first: delay, second: other value, payload: see ring_reset_payload
-CORE_RESET_RING_WRITE = 0x42 # first: delay, second: cycles held, payload: [39:32] address, [31:0] data
+CORE_RESET_RING_WRITE = 0x42 # first: delay, second: cycles held, payload: [63:48] value read back after it,
+                             # [39:32] address, [31:0] data
+EARLY_RING_WRITE = 0x43      # a write at ring edge first after rst_core_n falls, second: core edges held, payload:
+                             # [71:64] address, [63:48] value read back, [47:32] fall after a ring edge in ps,
+                             # [31:0] data
 FINISH = 0xFF
 
 FLAG_ERROR = 0x01            # ring response carries the error flag
@@ -107,6 +111,7 @@ class ZropModel:
 
     def reset(self):
         self.tag = 0
+        self.tile_number = 0
         self.ended = [False] * PORTS
         self.keys = {}
         self.counters = {address: 0 for address in COUNTERS}
@@ -139,8 +144,8 @@ class ZropModel:
     def closed(self):
         return all(self.ended)
 
-    def force_close(self, tag):
-        if tag == self.tag and not self.closed():
+    def force_close(self, number):
+        if number == self.tile_number and not self.closed():
             self.ended = [True] * PORTS
             return True
         return False
@@ -161,6 +166,7 @@ class ZropModel:
         self.keys = {}
         self.ended = [False] * PORTS
         self.tag = (self.tag + 1) & 3
+        self.tile_number = (self.tile_number + 1) & 0xFFFFFFFF
         self.counters[REG_TILES] = (self.counters[REG_TILES] + 1) & 0xFFFFFFFF
         return beats
 
@@ -175,7 +181,7 @@ class ZropModel:
         if address == REG_TILE_TAG:
             return False, self.tag
         if address == REG_FORCE_CLOSE:
-            return False, 0
+            return False, self.tile_number
         if address in EXACT_COUNTERS:
             return False, self.counters[address]
         if address in STATISTICS or address in (REG_STATUS, REG_READOUT_STALLS):
@@ -188,7 +194,7 @@ class ZropModel:
             self.tag = data & 3
             return False, False
         if address == REG_FORCE_CLOSE:
-            return False, self.force_close(data & 3)
+            return False, self.force_close(data & 0xFFFFFFFF)
         if address in COUNTERS:
             self.counters[address] = 0
             if address in STATISTICS:
@@ -306,6 +312,7 @@ class Script:
         for address in STATISTICS:
             self.ring_read_between(address, 0, self.model.bounds[address])
         self.ring_read(REG_READOUT_STALLS)
+        self.ring_read(REG_FORCE_CLOSE)
 
     def finish(self):
         self.emit(FINISH)
@@ -560,6 +567,7 @@ def run_core_reset():
     script.ring_read(REG_DROPPED_TAG)
     script.ring_read(REG_DROPPED_OPCODE)
     script.ring_read(REG_READOUT_STALLS, 0)
+    script.ring_read(REG_FORCE_CLOSE)
     script.ring_read(REG_STATUS, 0)
     script.wait_sent()
     script.tile()
@@ -604,14 +612,20 @@ def run_core_reset():
         script.wait_sent()
         script.tile()
 
-    # realign the tag from the ring, then send hits with the new tag
+    # Realign the tag from the ring, then send hits with the new tag. The tile number stays as it was, so
+    # FORCE_CLOSE with the tag's value leaves port 3 open and only the number closes it.
     script.ring_write(REG_TILE_TAG, 3)
     script.ring_read(REG_TILE_TAG)
+    script.ring_read(REG_FORCE_CLOSE)
     streams = random_streams(rng, 3, 80, idle=0.2)
     for port in range(PORTS):
         streams[port][:0] = [(hit_word(random_key(rng), rng.randrange(SAMPLES), 1), 0) for _ in range(3)]
-    script.play(ended_streams(streams, 3, rng))
+    script.play(ended_streams(streams, 3, rng, ports=range(3)))
     script.wait_sent()
+    script.wait_core(40)
+    script.ring_write(REG_FORCE_CLOSE, script.model.tag)
+    script.status(ACCUMULATE)
+    script.ring_write(REG_FORCE_CLOSE, script.model.tile_number)
     script.tile()
     script.counters()
     script.ring_read(REG_TILE_TAG)
@@ -631,7 +645,7 @@ def run_ring_reset():
     script.emit(RING_RESET, flags=FLAG_MEASURE, payload=3 << 64)
     for delay in (0, 1, 2, 3, 5):
         script.emit(RING_RESET, flags=FLAG_IN_FLIGHT, first=delay, second=tag,
-                    payload=ring_reset_payload(REG_FORCE_CLOSE, tag ^ 1, tag))
+                    payload=ring_reset_payload(REG_FORCE_CLOSE, script.model.tile_number ^ 1, tag))
     for delay, hold in ((1, 1), (4, 3)):
         script.emit(RING_RESET, flags=FLAG_IN_FLIGHT, first=delay, second=tag,
                     payload=ring_reset_payload(REG_TILE_TAG, tag, tag, hold))
@@ -647,19 +661,36 @@ def run_ring_reset():
         script.ring_write(REG_TILE_TAG, old)
         script.ring_read(REG_TILE_TAG)
 
-    # the first tile's stall count is kept through the ring resets
+    # the first tile's stall count and the tile number are kept through the ring resets
     script.ring_read(REG_READOUT_STALLS)
+    script.ring_read(REG_FORCE_CLOSE)
 
     # A write in flight across a core reset is never executed after it. The short resets sweep the release
-    # across the cycles in which the ring side has seen the ack and lowers req.
+    # across the cycles in which the ring side has seen the ack and lowers req. The bench reads the register
+    # back after each.
     sweep = [(0, 30), (2, 2), (4, 30), (6, 30), (8, 3), (11, 30), (14, 30), (18, 2), (24, 30), (30, 30)]
     sweep += [(delay, hold) for delay in range(6, 26, 2) for hold in (1, 3)]
     for delay, hold in sweep:
-        script.emit(CORE_RESET_RING_WRITE, first=delay, second=hold, payload=(REG_TILE_TAG << 32) | 2)
         script.model.reset()
-        script.ring_read(REG_TILE_TAG)
+        value = script.model.read(REG_TILE_TAG)[1]
+        script.emit(CORE_RESET_RING_WRITE, first=delay, second=hold,
+                    payload=(value << 48) | (REG_TILE_TAG << 32) | 2)
         script.ring_read(REG_STATUS, 0)
+
+    # A write that reaches the node at ring edge 1, 2 or 3 after rst_core_n falls is refused with the error flag
+    # and leaves TILE_TAG at 0, for resets of one to six core edges that fall at four points of the ring cycle.
+    # The offsets are even picoseconds, because every core edge of the bench falls on an even picosecond and
+    # every ring edge on an odd one, so no fall meets a core edge.
+    for offset in (300, 1250, 2500, 3700):
+        for hold in range(1, 7):
+            for edge in (1, 2, 3):
+                script.model.reset()
+                value = script.model.read(REG_TILE_TAG)[1]
+                script.emit(EARLY_RING_WRITE, first=edge, second=hold,
+                            payload=(REG_TILE_TAG << 64) | (value << 48) | (offset << 32) | 2)
+    script.ring_read(REG_STATUS, 0)
     script.ring_read(REG_READOUT_STALLS, 0)
+    script.ring_read(REG_FORCE_CLOSE)
 
     tag = script.model.tag
     script.play(ended_streams(random_streams(rng, tag, 100, idle=0.3), tag, rng))
@@ -717,9 +748,10 @@ def run_ring():
     script.ring_write(REG_READOUT_STALLS, rng.getrandbits(32))
     script.counters()
 
-    # the tag keeps two bits
+    # the tag keeps two bits, and a write to it leaves the tile number
     script.ring_write(REG_TILE_TAG, 0xFFFFFFF2)
     script.ring_read(REG_TILE_TAG)
+    script.ring_read(REG_FORCE_CLOSE)
     script.ring_write(REG_TILE_TAG, 1)
     script.ring_read(REG_TILE_TAG)
 
@@ -767,7 +799,8 @@ def run_tags():
     script.tile()
     script.counters()
 
-    # port 3 never ends, FORCE_CLOSE with the wrong tag first, then the right one
+    # Port 3 never ends. FORCE_CLOSE first names the tile four on, which has the current tag, then the current
+    # tile.
     tag = script.model.tag
     streams = random_streams(rng, tag, 40, idle=0.2)
     ended_streams(streams, tag, rng, ports=range(3))
@@ -776,16 +809,16 @@ def run_tags():
     script.wait_sent()
     script.wait_core(100)
     script.status(ACCUMULATE)
-    script.ring_write(REG_FORCE_CLOSE, (tag + 2) & 3)
+    script.ring_write(REG_FORCE_CLOSE, script.model.tile_number + 4)
     script.status(ACCUMULATE)
     more = [[], [], [], [(hit_word(random_key(rng), rng.randrange(SAMPLES), tag), gap(rng, 0.3)) for _ in range(20)]]
     script.play(more)
     script.wait_sent()
-    script.ring_write(REG_FORCE_CLOSE, tag)
+    script.ring_write(REG_FORCE_CLOSE, script.model.tile_number)
     script.tile()
 
     # a late FORCE_CLOSE for the previous tile, and one after every port has ended
-    script.ring_write(REG_FORCE_CLOSE, (script.model.tag - 1) & 3)
+    script.ring_write(REG_FORCE_CLOSE, script.model.tile_number - 1)
     script.status(ACCUMULATE)
     tag = script.model.tag
     script.ready_percent(0)
@@ -793,14 +826,14 @@ def run_tags():
     script.wait_sent()
     script.wait_core(300)
     script.status(READOUT, drained=0xF)
-    script.ring_write(REG_FORCE_CLOSE, tag)
+    script.ring_write(REG_FORCE_CLOSE, script.model.tile_number)
     script.status(READOUT, drained=0xF)
     script.ready_percent(100)
     script.tile()
 
     # a forced tile without a single hit reads out empty
     script.status(ACCUMULATE)
-    script.ring_write(REG_FORCE_CLOSE, script.model.tag)
+    script.ring_write(REG_FORCE_CLOSE, script.model.tile_number)
     script.tile()
 
     # and the next tile is normal, one port ending without a hit
@@ -810,6 +843,32 @@ def run_tags():
     script.play(ended_streams(streams, tag, rng))
     script.wait_sent()
     script.tile()
+
+    # Software reads the number of a tile that looks stuck, then its units end it after all. Four tiles later
+    # the tag is the same again, and the late FORCE_CLOSE for the old tile must leave the new one accumulating.
+    tag = script.model.tag
+    stuck = script.model.tile_number
+    script.play(random_streams(rng, tag, 20, idle=0.2))
+    script.wait_sent()
+    script.status(ACCUMULATE)
+    script.ring_read(REG_FORCE_CLOSE)
+    script.play(ended_streams([[] for _ in range(PORTS)], tag, rng, separate=True))
+    script.wait_sent()
+    script.tile()
+    for _ in range(3):
+        tag = script.model.tag
+        script.play(ended_streams(random_streams(rng, tag, 20, idle=0.2), tag, rng))
+        script.wait_sent()
+        script.tile()
+    tag = script.model.tag
+    script.play(random_streams(rng, tag, 10, idle=0.2))
+    script.wait_sent()
+    script.wait_core(40)
+    script.ring_write(REG_FORCE_CLOSE, stuck)
+    script.status(ACCUMULATE)
+    script.play(ended_streams(random_streams(rng, tag, 10, idle=0.2), tag, rng))
+    script.wait_sent()
+    script.tile()
     script.counters()
     script.ring_read(REG_TILE_TAG)
     script.finish()
@@ -863,7 +922,7 @@ def run_hazards():
     streams[3] = [(hit_word(random_key(rng), sample_of(rng.randrange(PIXELS), 0), tag), 0) for _ in range(8)]
     script.play(streams)
     script.wait_sent()
-    script.ring_write(REG_FORCE_CLOSE, tag)
+    script.ring_write(REG_FORCE_CLOSE, script.model.tile_number)
     script.tile()
 
     # same-sample bursts while another lane keeps the bank busy
@@ -1268,7 +1327,7 @@ def run_mixed():
         script.emit(RING_PASS, first=40, second=30)
         script.ring_read(REG_TILE_TAG)
         script.ring_read(REG_FORCE_CLOSE)
-        script.ring_write(REG_FORCE_CLOSE, (tag + 1) & 3)
+        script.ring_write(REG_FORCE_CLOSE, script.model.tile_number + 4)
         script.emit(RING_BUSY, first=12, payload=(REG_TILE_TAG << 64) | tag)
         script.ring_write(REG_ID, number)
         script.ring_read(0x40 + number)
