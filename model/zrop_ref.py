#!/usr/bin/env python3
import argparse
import random
import struct
import sys
from pathlib import Path

# HIT WORD
OP_HIT = 0
OP_HIT_LAST = 1
OP_END = 2
OP_RESERVED = 3
PORTS = 4
BANKS = 4
PIXELS = 1024
SAMPLES = 4096
KEY_MASK = (1 << 64) - 1
EMPTY = KEY_MASK

# REGISTER MAP
REG_ID = 0x00
REG_STATUS = 0x01
REG_TILE_TAG = 0x02
REG_FORCE_CLOSE = 0x03
REG_HITS_PORT = 0x10
REG_DROPPED_TAG = 0x14
REG_DROPPED_OPCODE = 0x15
REG_WINDOW_MERGES = 0x16
REG_QUEUED_BANK = 0x18
REG_QUEUE_MERGES = 0x1C
REG_TILES = 0x1D
ID_VALUE = 0x5A520001
EXACT_COUNTERS = [REG_HITS_PORT + n for n in range(PORTS)] + [REG_DROPPED_TAG, REG_DROPPED_OPCODE, REG_TILES]
STATISTICS = [REG_WINDOW_MERGES, REG_QUEUE_MERGES] + [REG_QUEUED_BANK + b for b in range(4)]
COUNTERS = EXACT_COUNTERS + STATISTICS
UNMAPPED = [0x04, 0x0F, 0x17, 0x1E, 0x1F, 0x20, 0x80, 0xFF]

# TILE STATES
ACCUMULATE = 0
READOUT = 2

# SCRIPT RECORDS
# A record is 128 bits: [127:120] operation, [119:114] flags, [113:112] port, [111:96] first argument,
# [95:80] second argument, [79:0] payload. Beats go to their port's queue, everything else runs in order.
BEAT = 0x01                  # first: idle cycles before valid, payload: hit word
SEGMENT_END = 0x02           # last beat of a port's segment
PLAY = 0x10                  # releases the next segment of every port
WAIT_SENT = 0x11             # waits until every released beat is transferred
WAIT_CORE = 0x12             # first: clk_core cycles
WAIT_RING = 0x13             # first: clk_ring cycles
READY_PERCENT = 0x14         # first: chance of readout_ready in each cycle
THROUGHPUT = 0x15            # first: warm-up cycles, second: window, payload: least hits a thousand cycles;
                             # prints the figure unless later
FAIRNESS = 0x16              # first: warm-up cycles, second: window, payload: ports that share a bank
EXPECT_SAMPLE = 0x20         # first: sample {y, x, s}, payload: key
CHECK_TILE = 0x21            # compares the next 1,024 readout beats with the expected samples
RING_READ = 0x30             # payload: [71:64] address, [63:32] mask, [31:0] value
RING_WRITE = 0x31            # payload: [71:64] address, [31:0] data
RING_READ_BETWEEN = 0x32     # payload: [71:64] address, [63:32] least, [31:0] most
RING_PASS = 0x33             # first: beats for other nodes, second: idle percent
RING_BUSY = 0x34             # a read behind first passing beats; payload as RING_READ without mask
RING_SECOND = 0x35           # a read (payload) with a second request (first: address, second: write) behind it
CORE_RESET = 0x40            # first: cycles held, second: segment dropped, payload: readout beats before
RING_RESET = 0x41            # first: delay, second: other value, payload: see ring_reset_payload
CORE_RESET_RING_WRITE = 0x42 # first: delay, second: cycles held, payload: [39:32] address, [31:0] data
FINISH = 0xFF

FLAG_ERROR = 0x01            # ring response carries the error flag
FLAG_CLOSES = 0x02           # FORCE_CLOSE write takes effect
FLAG_ENDS_PORT = 0x04        # beat ends its port
FLAG_IN_READOUT = 0x01       # core reset part-way through a readout
FLAG_RING_DURING = 0x02      # ring request while the core is in reset
FLAG_RING_AFTER = 0x04       # ring requests on either side of the end of the refusal window
FLAG_MEASURE = 0x01          # ring reset that checks the edge at which the node works again
FLAG_LATER = 0x01            # throughput measured again after other traffic
FLAG_IN_FLIGHT = 0x02        # ring reset with a write in flight
NO_SEGMENT = 0xFFFF


def key_of(distance, primitive):
    bits = struct.unpack(">I", struct.pack(">f", distance))[0]
    return (bits << 32) | (primitive & 0xFFFFFFFF)


def hit_word(key, sample, tag, opcode=OP_HIT):
    return (opcode << 78) | ((tag & 3) << 76) | ((sample & 0xFFF) << 64) | (key & KEY_MASK)


def sample_of(pixel, s):
    return (pixel << 2) | s


def bank_of(sample):
    return sample & 3


# REFERENCE MODEL

class ZropModel:
    """One depth unit as seen from its ports, applied beat by beat in acceptance order."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.tag = 0
        self.ended = [False] * PORTS
        self.keys = {}
        self.counters = {address: 0 for address in COUNTERS}
        self.bounds = {address: 0 for address in STATISTICS}

    def beat(self, port, word):
        if self.ended[port]:
            raise ValueError(f"port {port} sends after its end")
        opcode = (word >> 78) & 3
        tag = (word >> 76) & 3
        sample = (word >> 64) & 0xFFF
        key = word & KEY_MASK
        if opcode == OP_RESERVED:
            self.counters[REG_DROPPED_OPCODE] += 1
            return "reserved"
        if tag != self.tag:
            self.counters[REG_DROPPED_TAG] += 1
            return "stale"
        if opcode in (OP_HIT, OP_HIT_LAST):
            self.keys[sample] = min(self.keys.get(sample, EMPTY), key)
            self.counters[REG_HITS_PORT + port] += 1
            self.bounds[REG_WINDOW_MERGES] += 1
            self.bounds[REG_QUEUE_MERGES] += 1
            self.bounds[REG_QUEUED_BANK + bank_of(sample)] += 1
        if opcode in (OP_HIT_LAST, OP_END):
            self.ended[port] = True
            return "end"
        return "hit"

    def closed(self):
        return all(self.ended)

    def force_close(self, tag):
        if tag == self.tag and not self.closed():
            self.ended = [True] * PORTS
            return True
        return False

    def readout(self):
        beats = []
        for pixel in range(PIXELS):
            beat = 0
            for s in range(4):
                beat |= self.keys.get(sample_of(pixel, s), EMPTY) << (64 * s)
            beats.append(beat)
        return beats

    def finish_tile(self):
        if not self.closed():
            raise ValueError("tile read out before every port ended")
        beats = self.readout()
        self.keys = {}
        self.ended = [False] * PORTS
        self.tag = (self.tag + 1) & 3
        self.counters[REG_TILES] = (self.counters[REG_TILES] + 1) & 0xFFFFFFFF
        return beats

    def status(self, state):
        ended = sum(1 << n for n in range(PORTS) if self.ended[n])
        return self.tag | (state << 2) | (ended << 4)

    def read(self, address):
        """Returns (error, value); value is None for a statistic."""
        if address == REG_ID:
            return False, ID_VALUE
        if address == REG_TILE_TAG:
            return False, self.tag
        if address == REG_FORCE_CLOSE:
            return False, 0
        if address in EXACT_COUNTERS:
            return False, self.counters[address]
        if address in STATISTICS or address == REG_STATUS:
            return False, None
        return True, 0

    def write(self, address, data):
        """Returns (error, closed the tile)."""
        if address == REG_TILE_TAG:
            self.tag = data & 3
            return False, False
        if address == REG_FORCE_CLOSE:
            return False, self.force_close(data & 3)
        if address in COUNTERS:
            self.counters[address] = 0
            if address in STATISTICS:
                self.bounds[address] = 0
            return False, False
        return True, False


# SCRIPT WRITER

class Script:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = ZropModel()
        self.records = []
        self.segments = 0

    def emit(self, operation, port=0, flags=0, first=0, second=0, payload=0):
        self.records.append((operation << 120) | ((flags << 2 | port) << 112) | ((first & 0xFFFF) << 96)
                            | ((second & 0xFFFF) << 80) | (payload & ((1 << 80) - 1)))

    # hit ports

    def load(self, streams, model=None):
        """Queues one segment a port; streams[p] is a list of (word, gap).

        The beats are applied to the given model, or to the script's own, in the order the block accepts them.
        """
        model = model or self.model
        for port in range(PORTS):
            for word, spacing in streams[port]:
                flags = FLAG_ENDS_PORT if model.beat(port, word) == "end" else 0
                self.emit(BEAT, port=port, flags=flags, first=spacing, payload=word)
            self.emit(SEGMENT_END, port=port)
        self.segments += 1
        return self.segments - 1

    def play(self, streams, model=None):
        index = self.load(streams, model)
        self.emit(PLAY)
        return index

    def wait_sent(self):
        self.emit(WAIT_SENT)

    def wait_core(self, cycles):
        self.emit(WAIT_CORE, first=cycles)

    def wait_ring(self, cycles):
        self.emit(WAIT_RING, first=cycles)

    def ready_percent(self, percent):
        self.emit(READY_PERCENT, first=percent)

    def throughput(self, warmup, window, later=False, least=4000):
        self.emit(THROUGHPUT, flags=FLAG_LATER if later else 0, first=warmup, second=window, payload=least)

    def fairness(self, warmup, window, ports):
        self.emit(FAIRNESS, first=warmup, second=window, payload=ports)

    # readout

    def take_tile(self):
        """Closes the tile in the model and returns the records that expect its readout."""
        keys = dict(self.model.keys)
        self.model.finish_tile()
        return [(sample, key) for sample, key in sorted(keys.items())]

    def expect(self, entries):
        for sample, key in entries:
            self.emit(EXPECT_SAMPLE, first=sample, payload=key)

    def check_tile(self, entries):
        self.expect(entries)
        self.emit(CHECK_TILE)

    def tile(self):
        self.check_tile(self.take_tile())

    # register ring

    def ring_read(self, address, value=None, mask=0xFFFFFFFF, error=None):
        model_error, model_value = self.model.read(address)
        if error is None:
            error = model_error
        if value is None:
            value = model_value
        if value is None:
            raise ValueError(f"no exact value for register {address:#x}")
        payload = (address << 64) | ((mask & 0xFFFFFFFF) << 32) | (value & 0xFFFFFFFF)
        self.emit(RING_READ, flags=FLAG_ERROR if error else 0, payload=payload)

    def ring_read_between(self, address, least, most):
        self.emit(RING_READ_BETWEEN, payload=(address << 64) | ((least & 0xFFFFFFFF) << 32) | (most & 0xFFFFFFFF))

    def ring_write(self, address, data):
        error, closes = self.model.write(address, data)
        flags = (FLAG_ERROR if error else 0) | (FLAG_CLOSES if closes else 0)
        self.emit(RING_WRITE, flags=flags, payload=(address << 64) | (data & 0xFFFFFFFF))

    def status(self, state, drained=0, check_drained=True):
        mask = 0xFFFFFFFF if check_drained else 0xFFFFF0FF
        self.ring_read(REG_STATUS, self.model.status(state) | (drained << 8), mask)

    def counters(self):
        for address in EXACT_COUNTERS:
            self.ring_read(address)
        for address in STATISTICS:
            self.ring_read_between(address, 0, self.model.bounds[address])

    def finish(self):
        self.emit(FINISH)

    def write_file(self, folder):
        path = Path(folder) / f"{self.name}.hex"
        with open(path, "w") as file:
            file.write(f"// Generated by `make cases` (python3 model/zrop_ref.py tests/cases), run {self.name}\n")
            for record in self.records:
                file.write(f"{record:032x}\n")
        return path


# STIMULUS HELPERS

def random_key(rng):
    roll = rng.random()
    if roll < 0.02:
        return 0
    if roll < 0.04:
        return EMPTY - 1
    return key_of(rng.uniform(0.01, 4096.0), rng.getrandbits(32))


def gap(rng, idle):
    if idle <= 0 or rng.random() >= idle:
        return 0
    return rng.randint(1, 4)


def ended_streams(streams, tag, rng, separate=None, ports=range(PORTS)):
    """Ends the ports, each either on its last hit (opcode 1) or with a separate opcode 2."""
    for port in ports:
        use_separate = separate if separate is not None else rng.random() < 0.5
        stream = streams[port]
        if stream and not use_separate:
            word, spacing = stream[-1]
            stream[-1] = ((word & ~(3 << 78)) | (OP_HIT_LAST << 78), spacing)
        else:
            stream.append((hit_word(rng.getrandbits(64), rng.randrange(SAMPLES), tag, OP_END), gap(rng, 0.3)))
    return streams


def random_streams(rng, tag, beats, pool=None, idle=0.3):
    """Hits to any bank, with repeats within and across ports when a pool is given."""
    streams = [[] for _ in range(PORTS)]
    for port in range(PORTS):
        for _ in range(beats):
            sample = rng.choice(pool) if pool else rng.randrange(SAMPLES)
            streams[port].append((hit_word(random_key(rng), sample, tag), gap(rng, idle)))
    return streams


# RUNS

def sustained_streams(rng, tag, length):
    """Every port sends a hit a cycle to a bank of its own, with no sample repeated within 16 hits."""
    streams = [[] for _ in range(PORTS)]
    for port in range(PORTS):
        for step in range(length):
            pixel = step % PIXELS
            streams[port].append((hit_word(random_key(rng), sample_of(pixel, port), tag), 0))
    return ended_streams(streams, tag, rng, separate=False)


def run_workload():
    script = Script("workload", 1)
    rng = script.rng
    tag = script.model.tag
    script.ready_percent(100)
    script.play(sustained_streams(rng, tag, 1400))
    script.throughput(100, 1000)
    script.wait_sent()
    script.tile()
    script.counters()
    script.finish()
    return script


def run_random():
    script = Script("random", 2)
    rng = script.rng
    shapes = [(220, 0.3, 64), (180, 0.1, None), (260, 0.5, 24)]
    pending = None
    for beats, idle, pool_size in shapes:
        pool = rng.sample(range(SAMPLES), pool_size) if pool_size else None
        streams = ended_streams(random_streams(rng, script.model.tag, beats, pool, idle), script.model.tag, rng)
        script.play(streams)
        entries = script.take_tile()
        if pending is not None:
            script.check_tile(pending)
        pending = entries
    script.check_tile(pending)
    script.status(ACCUMULATE)
    script.counters()
    script.finish()
    return script


def run_ties():
    script = Script("ties", 3)
    rng = script.rng
    tag = script.model.tag
    streams = [[] for _ in range(PORTS)]
    samples = rng.sample(range(SAMPLES), 360)
    for number, sample in enumerate(samples):
        distance = rng.choice([0.0, 1.0, 17.25, rng.uniform(0.1, 100.0)])
        kind = number % 4
        if kind == 0:
            keys = [key_of(distance, rng.getrandbits(32)) for _ in range(rng.randint(2, 6))]
        elif kind == 1:
            same = key_of(distance, rng.getrandbits(32))
            keys = [same] * rng.randint(2, 4)
        elif kind == 2:
            keys = [key_of(distance, 0x80000000), key_of(distance, 0x7FFFFFFF), key_of(distance, 0xFFFFFFFF)]
        else:
            low = key_of(distance, rng.getrandbits(32))
            keys = [low, low, key_of(distance, (low & 0xFFFFFFFF) | 1), key_of(distance, 0)]
        rng.shuffle(keys)
        ports = rng.sample(range(PORTS), min(len(keys), PORTS)) + [rng.randrange(PORTS) for _ in keys[PORTS:]]
        for key, port in zip(keys, ports):
            streams[port].append((hit_word(key, sample, tag), gap(rng, 0.15)))
    ended_streams(streams, tag, rng)
    script.ready_percent(85)
    script.play(streams)
    script.wait_sent()
    script.tile()
    script.counters()
    script.finish()
    return script


def run_backpressure():
    script = Script("backpressure", 4)
    rng = script.rng

    # many hits to three pixels of bank 0
    tag = script.model.tag
    pixels = rng.sample(range(PIXELS), 3)
    streams = [[(hit_word(random_key(rng), sample_of(rng.choice(pixels), 0), tag), 0) for _ in range(240)]
               for _ in range(PORTS)]
    ended_streams(streams, tag, rng)
    script.ready_percent(30)
    script.play(streams)
    script.wait_sent()
    script.tile()

    # distinct samples of bank 1 from every port fill the window
    tag = script.model.tag
    streams = [[(hit_word(random_key(rng), sample_of(port * 256 + step, 1), tag), 0) for step in range(200)]
               for port in range(PORTS)]
    ended_streams(streams, tag, rng)
    script.ready_percent(60)
    script.play(streams)
    script.wait_sent()
    script.tile()

    # two ports share bank 2, the others keep their own banks
    tag = script.model.tag
    streams = [[] for _ in range(PORTS)]
    for port in range(PORTS):
        bank = 2 if port < 2 else port
        for step in range(300):
            pixel = rng.randrange(PIXELS) if port < 2 else step
            streams[port].append((hit_word(random_key(rng), sample_of(pixel, bank), tag), 0))
    ended_streams(streams, tag, rng)
    script.ready_percent(25)
    script.play(streams)
    script.fairness(60, 200, 0b0011)
    script.wait_sent()
    script.tile()

    # Every port streams to its own bank, and in every 33 cycles port p pauses in cycle p and sends one beat to
    # the bank of the port below in cycle p + 1, just after that port's own pause and visit. Round robin serves
    # the visiting beat within a few grants, so the lane behind it never backs up into a full window, and all
    # four ports keep their offered 32 beats in 33 cycles.
    tag = script.model.tag
    streams = [[] for _ in range(PORTS)]
    for port in range(PORTS):
        idle = 0
        for period in range(24):
            for position in range(33):
                if position == port:
                    idle = 1
                    continue
                if position == port + 1:
                    sample = sample_of(512 + period, (port - 1) % BANKS)
                else:
                    sample = sample_of((32 * period + position) % 512, port)
                streams[port].append((hit_word(random_key(rng), sample, tag), idle))
                idle = 0
    ended_streams(streams, tag, rng, separate=False)
    script.ready_percent(100)
    script.play(streams)
    script.throughput(66, 594, later=True, least=3800)
    script.wait_sent()
    script.tile()
    script.counters()
    script.finish()
    return script


def run_core_reset():
    script = Script("core_reset", 5)
    rng = script.rng

    # one full tile, so that the tag and the counters move away from their reset values
    script.ready_percent(100)
    tag = script.model.tag
    script.play(ended_streams(random_streams(rng, tag, 60), tag, rng))
    script.wait_sent()
    script.tile()

    # reset in mid-traffic, valid held high across it
    tag = script.model.tag
    before = [[] for _ in range(PORTS)]
    for port in range(PORTS):
        for step in range(400):
            roll = rng.random()
            if step < 20 and roll < 0.3:
                word = hit_word(random_key(rng), rng.randrange(SAMPLES), tag ^ 2)
            elif step < 20 and roll < 0.5:
                word = hit_word(random_key(rng), rng.randrange(SAMPLES), tag, OP_RESERVED)
            else:
                word = hit_word(random_key(rng), rng.randrange(SAMPLES), tag)
            before[port].append((word, 0))
    discarded = script.play(before)

    # The units restart with the core, so the first beat after the reset is the first of tile 0.
    fresh = ZropModel()
    after = [[] for _ in range(PORTS)]
    for port in range(PORTS):
        for step in range(400):
            sample = sample_of(step * 2 + (port & 1), port if step % 3 else (port + 1) & 3)
            after[port].append((hit_word(random_key(rng), sample, 0), 0 if step < 4 else gap(rng, 0.5)))
    script.play(ended_streams(after, 0, rng, separate=False), fresh)
    script.wait_core(150)
    script.emit(CORE_RESET, flags=FLAG_RING_DURING | FLAG_RING_AFTER, first=40, second=discarded)
    script.model = fresh

    # registers back at reset values while tile 0 accumulates
    script.wait_ring(20)
    script.ring_read(REG_TILE_TAG)
    script.ring_read(REG_TILES)
    script.ring_read(REG_DROPPED_TAG)
    script.ring_read(REG_DROPPED_OPCODE)
    script.ring_read(REG_STATUS, 0)
    script.wait_sent()
    script.tile()
    script.counters()
    script.ring_read(REG_TILE_TAG)

    # reset part-way through a readout, with the next tile's first beats waiting
    tag = script.model.tag
    script.play(ended_streams(random_streams(rng, tag, 120, idle=0.2), tag, rng))
    fresh = ZropModel()
    script.play(ended_streams(random_streams(rng, 0, 90, idle=0.2), 0, rng), fresh)
    script.ready_percent(25)
    script.expect(script.take_tile())
    script.emit(CORE_RESET, flags=FLAG_IN_READOUT | FLAG_RING_AFTER, first=20, second=NO_SEGMENT, payload=300)
    script.model = fresh
    script.ready_percent(100)
    script.wait_sent()
    script.tile()
    script.counters()

    # One-edge resets part-way through a readout, each followed by a tile that leaves empty the pixels that were
    # being read when the reset came. The tile before it writes those pixels, so a valid bit left behind would
    # show an old key instead of all ones.
    for beats in (120, 360, 700):
        tag = script.model.tag
        streams = random_streams(rng, tag, 60, idle=0.1)
        for pixel in range(beats - 8, beats + 24):
            for s in range(4):
                streams[(pixel + s) % PORTS].append((hit_word(random_key(rng), sample_of(pixel, s), tag), 0))
        script.play(ended_streams(streams, tag, rng))
        fresh = ZropModel()
        far = [pixel for pixel in range(PIXELS) if not beats - 48 <= pixel < beats + 64]
        streams = [[(hit_word(random_key(rng), sample_of(rng.choice(far), rng.randrange(4)), 0), gap(rng, 0.2))
                    for _ in range(50)] for _ in range(PORTS)]
        script.play(ended_streams(streams, 0, rng), fresh)
        script.ready_percent(25)
        script.expect(script.take_tile())
        script.emit(CORE_RESET, flags=FLAG_IN_READOUT, first=1, second=NO_SEGMENT, payload=beats)
        script.model = fresh
        script.ready_percent(100)
        script.wait_sent()
        script.tile()

    # realign the tag from the ring, then send hits with the new tag
    script.ring_write(REG_TILE_TAG, 3)
    script.ring_read(REG_TILE_TAG)
    streams = random_streams(rng, 3, 80, idle=0.2)
    for port in range(PORTS):
        streams[port][:0] = [(hit_word(random_key(rng), rng.randrange(SAMPLES), 1), 0) for _ in range(3)]
    script.play(ended_streams(streams, 3, rng))
    script.wait_sent()
    script.tile()
    script.counters()
    script.ring_read(REG_TILE_TAG)
    script.finish()
    return script


def run_ring_reset():
    script = Script("ring_reset", 6)
    rng = script.rng

    # ring resets while hits flow, with writes in flight that change nothing either way
    tag = script.model.tag
    script.ready_percent(100)
    script.play(ended_streams(random_streams(rng, tag, 500, idle=0.5), tag, rng))
    script.wait_core(40)
    script.emit(RING_RESET, flags=FLAG_MEASURE, payload=3 << 64)
    for delay in (0, 1, 2, 3, 5):
        script.emit(RING_RESET, flags=FLAG_IN_FLIGHT, first=delay, second=tag,
                    payload=ring_reset_payload(REG_FORCE_CLOSE, tag ^ 1, tag))
    for delay, hold in ((1, 1), (4, 3)):
        script.emit(RING_RESET, flags=FLAG_IN_FLIGHT, first=delay, second=tag,
                    payload=ring_reset_payload(REG_TILE_TAG, tag, tag, hold))
    script.wait_sent()
    script.tile()
    script.counters()

    # while idle, a tag write in flight may or may not take effect
    for delay, value, hold in ((0, 2, 3), (1, 3, 1), (2, 0, 3), (3, 2, 1), (6, 3, 3)):
        old = script.model.tag
        script.emit(RING_RESET, flags=FLAG_IN_FLIGHT, first=delay, second=value,
                    payload=ring_reset_payload(REG_TILE_TAG, value, old, hold))
        script.ring_write(REG_TILE_TAG, old)
        script.ring_read(REG_TILE_TAG)

    # A write in flight across a core reset is never executed after it. The short resets sweep the release
    # across the cycles in which the ring side has seen the ack and lowers req.
    sweep = [(0, 30), (2, 2), (4, 30), (6, 30), (8, 3), (11, 30), (14, 30), (18, 2), (24, 30), (30, 30)]
    sweep += [(delay, hold) for delay in range(6, 26, 2) for hold in (1, 3)]
    for delay, hold in sweep:
        script.emit(CORE_RESET_RING_WRITE, first=delay, second=hold, payload=(REG_TILE_TAG << 32) | 2)
        script.model.reset()
        script.ring_read(REG_TILE_TAG)
        script.ring_read(REG_STATUS, 0)

    tag = script.model.tag
    script.play(ended_streams(random_streams(rng, tag, 100, idle=0.3), tag, rng))
    script.wait_sent()
    script.tile()
    script.counters()
    script.finish()
    return script


def ring_reset_payload(address, data, value, hold=3):
    """Write in flight, reset held for hold cycles, then a read of TILE_TAG that returns value or the other one."""
    return (hold << 64) | (value << 48) | (REG_TILE_TAG << 40) | (address << 32) | data


def run_ring():
    script = Script("ring", 7)
    rng = script.rng

    # a tile with drops, so that every counter holds a value
    tag = script.model.tag
    streams = random_streams(rng, tag, 70, idle=0.3)
    for port in range(PORTS):
        streams[port].insert(5, (hit_word(random_key(rng), rng.randrange(SAMPLES), tag + 1), 0))
        streams[port].insert(9, (hit_word(random_key(rng), rng.randrange(SAMPLES), tag, OP_RESERVED), 1))
    script.ready_percent(100)
    script.play(ended_streams(streams, tag, rng))
    script.wait_sent()
    script.tile()

    # every register
    script.ring_read(REG_ID)
    script.status(ACCUMULATE)
    script.ring_read(REG_TILE_TAG)
    script.ring_read(REG_FORCE_CLOSE)
    script.counters()

    # errors change nothing
    script.ring_write(REG_ID, 0x12345678)
    script.ring_write(REG_STATUS, 0x00000F0F)
    for address in UNMAPPED:
        script.ring_read(address)
        script.ring_write(address, rng.getrandbits(32))
    script.ring_read(REG_ID)
    script.ring_read(REG_TILE_TAG)
    script.counters()

    # a write clears one counter only
    script.ring_write(REG_HITS_PORT + 2, 0xDEADBEEF)
    script.ring_read(REG_HITS_PORT + 2)
    script.ring_write(REG_DROPPED_TAG, 0)
    script.ring_write(REG_WINDOW_MERGES, 0xFFFFFFFF)
    script.ring_write(REG_QUEUED_BANK + 1, 1)
    script.counters()

    # the tag keeps two bits
    script.ring_write(REG_TILE_TAG, 0xFFFFFFF2)
    script.ring_read(REG_TILE_TAG)
    script.ring_write(REG_TILE_TAG, 1)
    script.ring_read(REG_TILE_TAG)

    # passing beats, a request behind a busy ring, and a second request while one is held
    script.emit(RING_PASS, first=80, second=40)
    script.emit(RING_BUSY, first=24, payload=(REG_TILE_TAG << 64) | script.model.tag)
    script.emit(RING_PASS, first=30, second=0)
    script.emit(RING_SECOND, first=REG_TILE_TAG, second=1, payload=(REG_TILES << 64) | script.model.counters[REG_TILES])
    script.emit(RING_SECOND, first=REG_HITS_PORT, second=0,
                payload=(REG_DROPPED_OPCODE << 64) | script.model.counters[REG_DROPPED_OPCODE])
    script.ring_read(REG_TILE_TAG)

    # the block still works with the tag set from the ring
    tag = script.model.tag
    script.play(ended_streams(random_streams(rng, tag, 60, idle=0.3), tag, rng))
    script.wait_sent()
    script.tile()
    script.counters()
    script.ring_read(REG_TILE_TAG)
    script.finish()
    return script


def run_tags():
    script = Script("tags", 8)
    rng = script.rng
    script.ready_percent(100)

    # stale tags, reserved opcodes and stale ends in the stream
    tag = script.model.tag
    streams = random_streams(rng, tag, 90, idle=0.2)
    for port in range(PORTS):
        odd = [
            hit_word(random_key(rng), rng.randrange(SAMPLES), (tag + 1) & 3),
            hit_word(random_key(rng), rng.randrange(SAMPLES), (tag + 2) & 3),
            hit_word(random_key(rng), rng.randrange(SAMPLES), (tag + 3) & 3, OP_HIT_LAST),
            hit_word(random_key(rng), rng.randrange(SAMPLES), (tag + 1) & 3, OP_END),
            hit_word(0, rng.randrange(SAMPLES), tag, OP_RESERVED),
            hit_word(0, rng.randrange(SAMPLES), (tag + 1) & 3, OP_RESERVED),
        ]
        for word in odd:
            streams[port].insert(rng.randrange(1, len(streams[port])), (word, gap(rng, 0.3)))
    script.play(ended_streams(streams, tag, rng))
    script.wait_sent()
    script.tile()
    script.counters()

    # port 3 never ends, FORCE_CLOSE with the wrong tag first, then the right one
    tag = script.model.tag
    streams = random_streams(rng, tag, 40, idle=0.2)
    ended_streams(streams, tag, rng, ports=range(3))
    streams[3] = streams[3][:30]
    script.play(streams)
    script.wait_sent()
    script.wait_core(100)
    script.status(ACCUMULATE)
    script.ring_write(REG_FORCE_CLOSE, (tag + 2) & 3)
    script.status(ACCUMULATE)
    more = [[], [], [], [(hit_word(random_key(rng), rng.randrange(SAMPLES), tag), gap(rng, 0.3)) for _ in range(20)]]
    script.play(more)
    script.wait_sent()
    script.ring_write(REG_FORCE_CLOSE, tag)
    script.tile()

    # a late FORCE_CLOSE for the previous tile, and one after every port has ended
    script.ring_write(REG_FORCE_CLOSE, (script.model.tag - 1) & 3)
    script.status(ACCUMULATE)
    tag = script.model.tag
    script.ready_percent(0)
    script.play(ended_streams(random_streams(rng, tag, 60, idle=0.2), tag, rng))
    script.wait_sent()
    script.wait_core(300)
    script.status(READOUT, drained=0xF)
    script.ring_write(REG_FORCE_CLOSE, tag)
    script.status(READOUT, drained=0xF)
    script.ready_percent(100)
    script.tile()

    # a forced tile without a single hit reads out empty
    script.status(ACCUMULATE)
    script.ring_write(REG_FORCE_CLOSE, script.model.tag)
    script.tile()

    # and the next tile is normal, one port ending without a hit
    tag = script.model.tag
    streams = random_streams(rng, tag, 50, idle=0.2)
    streams[2] = []
    script.play(ended_streams(streams, tag, rng))
    script.wait_sent()
    script.tile()
    script.counters()
    script.ring_read(REG_TILE_TAG)
    script.finish()
    return script


def timeline_streams(timeline):
    """Turns per-port lists of slots (a word or None) into (word, gap) streams."""
    streams = []
    for slots in timeline:
        stream = []
        idle = 0
        for word in slots:
            if word is None:
                idle += 1
            else:
                stream.append((word, idle))
                idle = 0
        streams.append(stream)
    return streams


def run_hazards():
    script = Script("hazards", 9)
    rng = script.rng
    script.ready_percent(100)

    # last hit and end in one beat after the other ports have ended, to its own bank and then a far one
    for late, bank in ((3, 3), (0, 3)):
        tag = script.model.tag
        streams = random_streams(rng, tag, 30, idle=0.2)
        streams[late] = []
        ended_streams(streams, tag, rng, ports=[port for port in range(PORTS) if port != late])
        script.play(streams)
        script.wait_sent()
        script.wait_core(80)
        burst = [(hit_word(random_key(rng), sample_of(rng.randrange(PIXELS), bank), tag), 0)
                 for _ in range(1 if late == 3 else 6)]
        word, spacing = burst[-1]
        burst[-1] = (word | (OP_HIT_LAST << 78), spacing)
        last = [[] for _ in range(PORTS)]
        last[late] = burst
        script.play(last)
        script.wait_sent()
        script.tile()

    # the same with FORCE_CLOSE right behind the last hit
    tag = script.model.tag
    streams = random_streams(rng, tag, 30, idle=0.2)
    ended_streams(streams, tag, rng)
    streams[3] = [(hit_word(random_key(rng), sample_of(rng.randrange(PIXELS), 0), tag), 0) for _ in range(8)]
    script.play(streams)
    script.wait_sent()
    script.ring_write(REG_FORCE_CLOSE, tag)
    script.tile()

    # same-sample bursts while another lane keeps the bank busy
    tag = script.model.tag
    timeline = [[] for _ in range(PORTS)]
    flood_pixel = [512] * 4
    for group in range(96):
        bank = group % 4
        flood = (bank + 1 + group // 4) % 4
        others = [port for port in range(PORTS) if port != flood]
        sample = sample_of(rng.randrange(512), bank)
        pattern = group % 6
        window = [[None] * 12 for _ in range(PORTS)]
        if pattern in (0, 1):
            keys = [5, 10, 12]
            rng.shuffle(keys)
            if pattern == 1:
                keys = [key << 32 | rng.getrandbits(4) for key in keys]
            spacing = rng.choice([(0, 1, 2), (0, 2, 3), (0, 1, 1), (0, 0, 2)])
            ports = rng.sample(others, 3)
            placed = list(zip(ports, spacing, keys))
        elif pattern == 2:
            keys = sorted((random_key(rng) for _ in range(6)), reverse=True)
            port = rng.choice(others)
            placed = [(port, step, key) for step, key in enumerate(keys)]
        elif pattern == 3:
            keys = sorted((random_key(rng) for _ in range(6)), reverse=True)
            pair = rng.sample(others, 2)
            placed = [(pair[step % 2], step, key) for step, key in enumerate(keys)]
        elif pattern == 4:
            keys = [random_key(rng) for _ in range(5)]
            placed = [(rng.choice(others), step * 2 + rng.randint(0, 1), key) for step, key in enumerate(keys)]
        else:
            keys = sorted((random_key(rng) for _ in range(4)))
            ports = rng.sample(others, 3)
            placed = [(ports[0], 0, keys[3]), (ports[1], 1, keys[2]), (ports[2], 2, keys[1]), (ports[0], 3, keys[0])]
        for port, slot, key in placed:
            while window[port][slot] is not None:
                slot += 1
            window[port][slot] = hit_word(key, sample, tag)
        for slot in range(12):
            if window[flood][slot] is None:
                pixel = flood_pixel[bank]
                flood_pixel[bank] = 512 + (pixel + 1 - 512) % 512
                window[flood][slot] = hit_word(random_key(rng), sample_of(pixel, bank), tag)
        for port in range(PORTS):
            timeline[port].extend(window[port])
    streams = timeline_streams(timeline)
    script.play(ended_streams(streams, tag, rng))
    script.wait_sent()
    script.tile()

    # Window merges on keys that differ in one bit, in both orders. Two ports share each bank, so hits wait in
    # the window, and every sample gets two hits two beats apart on one port, the spacing at which the second
    # nearly always merges. Each slot has a compare of its own, so the tiles give every kind of pair several
    # merges in every slot.
    for _ in range(6):
        tag = script.model.tag
        streams = [[] for _ in range(PORTS)]
        for half in range(2):
            for port in range(PORTS):
                bank = 2 * half + port // 2
                pixels = [pixel for pixel in range(PIXELS) if pixel % 2 == port % 2]
                rng.shuffle(pixels)
                for block in range(0, len(pixels), 2):
                    first, second = random_compare_order(rng), random_compare_order(rng)
                    one, other = sample_of(pixels[block], bank), sample_of(pixels[block + 1], bank)
                    streams[port] += [(hit_word(first[0], one, tag), gap(rng, 0.3)),
                                      (hit_word(second[0], other, tag), 0),
                                      (hit_word(first[1], one, tag), 0),
                                      (hit_word(second[1], other, tag), 0)]
        script.play(ended_streams(streams, tag, rng))
        script.wait_sent()
        script.tile()

    # Pairs one cycle apart on ports 0 and 1, the second hit lower, while ports 2 and 3 crowd bank 0 and fill
    # the low window slots. The first hit of a pair leaves as the second reaches the window.
    tag = script.model.tag
    timeline = [[None] * 1200 for _ in range(PORTS)]
    pixels = [iter(rng.sample(range(PIXELS), 500)) for _ in range(BANKS)]
    for cycle in range(1200):
        for port in (2, 3):
            if rng.random() < 0.55:
                timeline[port][cycle] = hit_word(random_key(rng), sample_of(rng.randrange(PIXELS), 0), tag)
    for cycle in range(0, 1196, 3):
        bank = rng.randint(1, 3)
        sample = sample_of(next(pixels[bank]), bank)
        keys = sorted((random_key(rng) for _ in range(2)), reverse=True)
        ports = rng.choice([(0, 1), (1, 0), (0, 0), (1, 1)])
        timeline[ports[0]][cycle] = hit_word(keys[0], sample, tag)
        timeline[ports[1]][cycle + 1] = hit_word(keys[1], sample, tag)
    script.play(ended_streams(timeline_streams(timeline), tag, rng))
    script.wait_sent()
    script.tile()

    # Two ports crowd one bank while the other two flow freely, so the crowded lanes fill the window from one
    # end and their heads sit in every slot. Each sample gets two hits a few beats apart, the second mostly
    # lower, and the second often meets the first as its lane head is granted.
    for crowded, free, bank, others in (((0, 2), (1, 3), 1, (2, 3)), ((1, 3), (0, 2), 2, (0, 3))):
        tag = script.model.tag
        pixels = iter(rng.sample(range(PIXELS), 820))
        streams = [[] for _ in range(PORTS)]
        for port in crowded:
            stream = [None] * 360
            for position in range(360):
                if stream[position] is None:
                    sample = sample_of(next(pixels), bank)
                    keys = sorted((random_key(rng) for _ in range(2)), reverse=rng.random() < 0.75)
                    stream[position] = hit_word(keys[0], sample, tag)
                    later = position + rng.randint(1, 10)
                    while later < 360 and stream[later] is not None:
                        later += 1
                    if later < 360:
                        stream[later] = hit_word(keys[1], sample, tag)
            streams[port] = [(word, 0) for word in stream]
        for port in free:
            streams[port] = [(hit_word(random_key(rng), sample_of(rng.randrange(PIXELS), others[step % 2]), tag), 0)
                             for step in range(360)]
        script.play(ended_streams(streams, tag, rng))
        script.wait_sent()
        script.tile()

    # Every eight cycles a sample gets a first hit and, one to six cycles later, two more hits one cycle apart,
    # each on any port and each nearer than the one before. The other slots of every port carry distinct
    # samples nine times in ten, so the window stays nearly full, and the slot of the first hit is often granted
    # and refilled just as the later hits reach E2. A merge that followed that stale slot would land on another
    # sample.
    for _ in range(4):
        tag = script.model.tag
        timeline = [[None] * 1220 for _ in range(PORTS)]
        pixels = iter(rng.sample(range(PIXELS), PIXELS))
        for start in range(0, 1200, 8):
            sample = sample_of(next(pixels), rng.randrange(BANKS))
            later = rng.randint(1, 6)
            keys = sorted((random_key(rng) for _ in range(3)), reverse=True)
            for offset, key in zip((0, later, later + 1), keys):
                free = [port for port in range(PORTS) if timeline[port][start + offset] is None]
                timeline[rng.choice(free)][start + offset] = hit_word(key, sample, tag)
        others = iter(rng.sample(range(SAMPLES), SAMPLES))
        for port in range(PORTS):
            for cycle in range(1200):
                if timeline[port][cycle] is None and rng.random() < 0.9:
                    timeline[port][cycle] = hit_word(random_key(rng), next(others), tag)
        script.play(ended_streams(timeline_streams(timeline), tag, rng))
        script.wait_sent()
        script.tile()

    # four hits a cycle still, after all the merges above
    tag = script.model.tag
    script.play(sustained_streams(rng, tag, 700))
    script.throughput(100, 500, later=True)
    script.wait_sent()
    script.tile()
    script.counters()
    script.finish()
    return script


class Schedule:
    """Beats placed on exact cycles of their ports, for hits that must reach a bank a set number of cycles apart.

    With no bank shared in a cycle and the window nearly empty every port stays ready, so the spacing at the
    ports is the spacing at the bank.
    """

    def __init__(self):
        self.slots = [dict() for _ in range(PORTS)]
        self.bank_free = [0] * BANKS

    def place(self, bank, events, quiet):
        """events: (offset, port, word) for one bank; returns the cycle of offset 0."""
        cycle = self.bank_free[bank]
        while any(cycle + offset in self.slots[port] for offset, port, _ in events):
            cycle += 1
        for offset, port, word in events:
            self.slots[port][cycle + offset] = word
        self.bank_free[bank] = cycle + max(offset for offset, _, _ in events) + 1 + quiet
        return cycle

    def streams(self):
        length = max((max(slots) + 1 for slots in self.slots if slots), default=0)
        return timeline_streams([[slots.get(cycle) for cycle in range(length)] for slots in self.slots])


def compare_pair(rng, bit, hard):
    """(smaller, larger) keys that agree above bit and differ at it, with distances kept non-negative.

    A hard pair has ones below the bit in the smaller key and zeros in the larger one, the worst case for a
    compare tree. Otherwise the low bits are random.
    """
    prefix = rng.getrandbits(62 - bit) << (bit + 1)
    if hard:
        return prefix | ((1 << bit) - 1), prefix | (1 << bit)
    return prefix | rng.getrandbits(bit), prefix | (1 << bit) | rng.getrandbits(bit)


def compare_pairs(rng):
    """A hard and a random pair for every bit below the sign."""
    return [compare_pair(rng, bit, hard) for bit in range(63) for hard in (True, False)]


def random_compare_order(rng):
    """A pair of either kind for a random bit, in either order, as (first, second)."""
    smaller, larger = compare_pair(rng, rng.randrange(63), rng.random() < 0.5)
    return (smaller, larger) if rng.random() < 0.5 else (larger, smaller)


def pixel_pool(rng, count):
    return iter(rng.sample(range(PIXELS), count))


def run_bank():
    script = Script("bank", 12)
    rng = script.rng
    script.ready_percent(100)

    # every sample written, so that later sparse tiles find stale words behind their empty valid bits
    tag = script.model.tag
    streams = [[(hit_word(random_key(rng) & ~1, sample_of(pixel, port), tag), 0) for pixel in range(PIXELS)]
               for port in range(PORTS)]
    script.play(ended_streams(streams, tag, rng, separate=False))
    script.wait_sent()
    script.tile()

    # sparse tiles: even columns, then odd ones, then one pixel of every 32, with empty and all-ones keys among
    # the hits and two ports that end without any
    shapes = [lambda pixel: pixel % 2 == 0, lambda pixel: pixel % 2 == 1,
              lambda pixel: pixel % 32 == (pixel // 32) % 32]
    for number, shape in enumerate(shapes):
        tag = script.model.tag
        streams = [[] for _ in range(PORTS)]
        for port in range(PORTS):
            if number == 2 and port in (1, 2):
                continue
            pixels = [pixel for pixel in range(PIXELS) if shape(pixel)]
            rng.shuffle(pixels)
            for pixel in pixels:
                roll = rng.random()
                key = EMPTY if roll < 0.03 else 0 if roll < 0.05 else random_key(rng)
                streams[port].append((hit_word(key, sample_of(pixel, port), tag), gap(rng, 0.2)))
        script.play(ended_streams(streams, tag, rng))
        script.wait_sent()
        script.tile()

    # A tile writes low keys, and the next tile starts on the same samples with higher keys, sent so that they
    # wait at the closed ports and are taken in the first cycle after the clear reopens them.
    tag = script.model.tag
    first = [rng.randrange(PIXELS) for _ in range(PORTS)]
    streams = [[(hit_word(key_of(0.5, port), sample_of(first[port], port), tag), 0)] +
               [(hit_word(random_key(rng), sample_of(rng.randrange(PIXELS), port), tag), 0) for _ in range(40)]
               for port in range(PORTS)]
    script.play(ended_streams(streams, tag, rng, separate=False))
    old = script.take_tile()
    tag = script.model.tag
    streams = [[(hit_word(key_of(900.0, port), sample_of(first[port], port), tag), 0),
                (hit_word(EMPTY, sample_of((first[port] + 1) % PIXELS, port), tag), 0)] +
               [(hit_word(random_key(rng), sample_of(rng.randrange(PIXELS), port), tag), 0) for _ in range(40)]
               for port in range(PORTS)]
    script.play(ended_streams(streams, tag, rng, separate=False))
    script.check_tile(old)
    script.tile()

    # Three hits to one sample reach the bank at k, k + 1 and k + 2 + gap. The second waits in the queue and
    # issues as the first is written, and for one of the gaps the third arrives in that very cycle. Every
    # order of the three keys, from one port and from three, on every bank.
    tag = script.model.tag
    schedule = Schedule()
    pools = [pixel_pool(rng, 300) for _ in range(BANKS)]
    for spacing in range(8):
        for order in ((0, 1, 2), (0, 2, 1), (1, 0, 2), (1, 2, 0), (2, 0, 1), (2, 1, 0), (0, 0, 1), (1, 0, 0)):
            for spread in (False, True):
                for bank in range(BANKS):
                    sample = sample_of(next(pools[bank]), bank)
                    base = random_key(rng) >> 2
                    keys = [base + step * rng.randint(1, 1 << 20) for step in range(3)]
                    ports = [bank, (bank + 1) % PORTS, (bank + 2) % PORTS] if spread else [bank] * 3
                    events = [(offset, port, hit_word(keys[rank], sample, tag))
                              for offset, port, rank in zip((0, 1, 2 + spacing), ports, order)]
                    schedule.place(bank, events, 10)
    script.play(ended_streams(schedule.streams(), tag, rng, separate=True))
    script.wait_sent()
    script.tile()

    # Queue events of one bank at a time. Three hits to one sample reach the bank on consecutive cycles, so the
    # second waits in the queue while the first is in flight and the third merges into it. The counters are
    # statistics, but this timing makes some of the events certain, so they also get a floor.
    tag = script.model.tag
    for bank in range(BANKS):
        script.ring_write(REG_QUEUE_MERGES, 0)
        for other in range(BANKS):
            script.ring_write(REG_QUEUED_BANK + other, 0)
        schedule = Schedule()
        pool = pixel_pool(rng, 12)
        for _ in range(12):
            sample = sample_of(next(pool), bank)
            schedule.place(bank, [(offset, bank, hit_word(random_key(rng), sample, tag)) for offset in range(3)], 10)
        script.play(schedule.streams())
        script.wait_sent()
        script.wait_core(40)
        for other in range(BANKS):
            address = REG_QUEUED_BANK + other
            script.ring_read_between(address, 12 if other == bank else 0, script.model.bounds[address])
        script.ring_read_between(REG_QUEUE_MERGES, 6, script.model.bounds[REG_QUEUE_MERGES])
    script.play(ended_streams([[] for _ in range(PORTS)], tag, rng, separate=True))
    script.wait_sent()
    script.tile()

    # the sequence that fills four queue entries, then queue merges and SRAM compares on keys that differ in
    # one bit, in both orders
    tag = script.model.tag
    schedule = Schedule()
    pools = [pixel_pool(rng, 1000) for _ in range(BANKS)]
    fill = [0, 0, 1, 1, 2, 0, 2, 1, 3, 2, 0, 3]
    for bank in range(BANKS):
        for lowest in range(len(fill)):
            samples = [sample_of(next(pools[bank]), bank) for _ in range(4)]
            keys = [random_key(rng) | (1 << 62) for _ in fill]
            keys[lowest] >>= 2
            events = [(offset, bank, hit_word(key, samples[label], tag))
                      for offset, (label, key) in enumerate(zip(fill, keys))]
            schedule.place(bank, events, 10)
    pairs = compare_pairs(rng)
    for bank in range(BANKS):
        for smaller, larger in pairs:
            for second, third in ((smaller, larger), (larger, smaller)):
                sample = sample_of(next(pools[bank]), bank)
                events = [(0, bank, hit_word(EMPTY >> 1, sample, tag)), (1, bank, hit_word(second, sample, tag)),
                          (2, bank, hit_word(third, sample, tag))]
                schedule.place(bank, events, 4)
        for smaller, larger in pairs[::2]:
            for written, later in ((smaller, larger), (larger, smaller)):
                sample = sample_of(next(pools[bank]), bank)
                events = [(0, bank, hit_word(written, sample, tag)), (6, bank, hit_word(later, sample, tag))]
                schedule.place(bank, events, 0)
    script.play(ended_streams(schedule.streams(), tag, rng, separate=True))
    script.wait_sent()
    script.tile()
    script.counters()

    # Every port sends one hit a cycle to its own bank: a sample, one or two others, the first sample again,
    # whose second hit waits in the queue, then more distinct samples. The queued hit issues ahead of the next
    # fresh one, which stalls the bank for a cycle and fills the spare register of every buffer up the lane.
    # Every key but the repeated ones decides its sample.
    tag = script.model.tag
    streams = [[] for _ in range(PORTS)]
    for port in range(PORTS):
        pixels = iter(rng.sample(range(PIXELS), 1000))
        while len(streams[port]) < 900:
            repeated = sample_of(next(pixels), port)
            words = [hit_word(random_key(rng), sample_of(next(pixels), port), tag) for _ in range(rng.randint(4, 8))]
            words[0] = hit_word(random_key(rng), repeated, tag)
            words.insert(rng.randint(2, 3), hit_word(random_key(rng), repeated, tag))
            streams[port] += [(word, 0) for word in words]
    script.play(ended_streams(streams, tag, rng, separate=False))
    script.wait_sent()
    script.tile()

    # The drain token right behind a queued hit: every port ends in the same cycle on a sample, one or two
    # others and the first sample again, to its own bank. The last hit is the lowest and waits in the queue as
    # the token arrives.
    for between in (1, 2):
        tag = script.model.tag
        streams = random_streams(rng, tag, 30, idle=0.0)
        for port in range(PORTS):
            streams[port] = [((word & ~(3 << 64)) | (port << 64), idle) for word, idle in streams[port]]
            pixels = rng.sample(range(PIXELS), 1 + between)
            keys = sorted((random_key(rng) for _ in range(2)), reverse=True)
            words = [hit_word(keys[0], sample_of(pixels[0], port), tag)]
            words += [hit_word(random_key(rng), sample_of(pixel, port), tag) for pixel in pixels[1:]]
            words += [hit_word(keys[1], sample_of(pixels[0], port), tag)]
            streams[port] += [(word, 0 if step else 6) for step, word in enumerate(words)]
        script.play(ended_streams(streams, tag, rng, separate=False))
        script.wait_sent()
        script.tile()

    # sustained conflicts: all four ports on a few samples of one bank, then on two banks
    for banks, size in (((1,), 5), ((2, 3), 8)):
        tag = script.model.tag
        pool = [sample_of(pixel, rng.choice(banks)) for pixel in rng.sample(range(PIXELS), size)]
        streams = random_streams(rng, tag, 250, pool, idle=0.0)
        script.play(ended_streams(streams, tag, rng))
        script.wait_sent()
        script.tile()
    script.counters()
    script.ring_read(REG_TILE_TAG)
    script.finish()
    return script


def run_mixed():
    script = Script("mixed", 10)
    rng = script.rng
    for number, (beats, idle, percent) in enumerate(((300, 0.4, 70), (250, 0.2, 45), (200, 0.6, 90))):
        tag = script.model.tag
        pool = rng.sample(range(SAMPLES), 200)
        streams = ended_streams(random_streams(rng, tag, beats, pool, idle), tag, rng)
        script.ready_percent(percent)
        script.play(streams)

        # register traffic while the hits flow
        script.ring_read(REG_ID)
        script.emit(RING_PASS, first=40, second=30)
        script.ring_read(REG_TILE_TAG)
        script.ring_read(REG_FORCE_CLOSE)
        script.ring_write(REG_FORCE_CLOSE, (tag + 1) & 3)
        script.emit(RING_BUSY, first=12, payload=(REG_TILE_TAG << 64) | tag)
        script.ring_write(REG_ID, number)
        script.ring_read(0x40 + number)
        script.emit(RING_SECOND, first=REG_TILE_TAG, second=1, payload=(REG_ID << 64) | ID_VALUE)
        script.emit(RING_PASS, first=40, second=60)
        script.ring_read(REG_TILE_TAG)
        script.wait_sent()
        script.tile()
        script.counters()
    script.finish()
    return script


def run_dense():
    script = Script("dense", 11)
    rng = script.rng
    script.ready_percent(80)
    for size in (16, 6, 40):
        tag = script.model.tag
        pool = rng.sample(range(SAMPLES), size)
        streams = ended_streams(random_streams(rng, tag, 260, pool, idle=0.0), tag, rng)
        script.play(streams)
        script.wait_sent()
        script.tile()
    script.counters()
    script.finish()
    return script


RUNS = [run_workload, run_random, run_ties, run_backpressure, run_core_reset, run_ring_reset, run_ring, run_tags,
        run_hazards, run_mixed, run_dense, run_bank]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases of the depth unit.")
    parser.add_argument("folder", help="output folder, normally tests/cases")
    arguments = parser.parse_args()
    Path(arguments.folder).mkdir(parents=True, exist_ok=True)
    for run in RUNS:
        script = run()
        path = script.write_file(arguments.folder)
        print(f"{path}: {len(script.records)} records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
