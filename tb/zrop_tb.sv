`timescale 1ns/1ps

module zrop_tb;

  // SCRIPT OPERATIONS
  localparam logic [7:0] BEAT = 8'h01;
  localparam logic [7:0] SEGMENT_END = 8'h02;
  localparam logic [7:0] PLAY = 8'h10;
  localparam logic [7:0] WAIT_SENT = 8'h11;
  localparam logic [7:0] WAIT_CORE = 8'h12;
  localparam logic [7:0] WAIT_RING = 8'h13;
  localparam logic [7:0] READY_PERCENT = 8'h14;
  localparam logic [7:0] THROUGHPUT = 8'h15;
  localparam logic [7:0] FAIRNESS = 8'h16;
  localparam logic [7:0] EXPECT_SAMPLE = 8'h20;
  localparam logic [7:0] CHECK_TILE = 8'h21;
  localparam logic [7:0] RING_READ = 8'h30;
  localparam logic [7:0] RING_WRITE = 8'h31;
  localparam logic [7:0] RING_READ_BETWEEN = 8'h32;
  localparam logic [7:0] RING_PASS = 8'h33;
  localparam logic [7:0] RING_BUSY = 8'h34;
  localparam logic [7:0] RING_SECOND = 8'h35;
  localparam logic [7:0] CORE_RESET = 8'h40;
  localparam logic [7:0] RING_RESET = 8'h41;
  localparam logic [7:0] CORE_RESET_RING_WRITE = 8'h42;
  localparam logic [7:0] FINISH = 8'hFF;

  // SIZES AND LIMITS
  localparam int SCRIPT_WORDS = 131072;
  localparam int PORT_WORDS = 32768;
  localparam int TILE_BEATS = 1024;
  localparam int NO_SEGMENT = 16'hFFFF;
  localparam logic [3:0] NODE = 4'h9;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [31:0] ID_VALUE = 32'h5A52_0001;
  localparam int OPEN_EDGE = 8;                // first edge of a core release that transfers a beat
  localparam int RING_BACK_EDGE = 4;           // first edge of a ring release that takes a beat
  localparam int QUIET_CYCLES = 8;             // ack held low after a core reset
  localparam int ACK_TO_ANSWER = 4;            // two synchronizer flops, the capture and the output register
  localparam int RING_PROBES = 10;
  localparam int RESPONSE_CYCLES = 24;         // request taken to response, on an idle ring
  localparam int SENT_TIMEOUT = 20000;
  localparam int TILE_TIMEOUT = 30000;
  localparam int RING_TIMEOUT = 400;

  // CLOCKS AND RESETS
  real core_period = 1.176;
  real ring_period = 4.0;
  real ring_phase = 0.613;                     // keeps the two clocks from lining up
  bit configured = 1'b0;
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;

  // Both resets fall before the first clock edge, so they act at that edge as after any other fall.
  initial begin
    #(0.3);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
  end

  initial begin
    wait (configured);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    wait (configured);
    #(ring_phase);
    forever begin
      #(ring_period / 2.0);
      clk_ring = ~clk_ring;
    end
  end

  // DESIGN
  logic [3:0] hit_valid = 4'b0;
  logic [79:0] hit_data [4] = '{default: 80'b0};
  wire hit0_ready;
  wire hit1_ready;
  wire hit2_ready;
  wire hit3_ready;
  wire [3:0] hit_ready = {hit3_ready, hit2_ready, hit1_ready, hit0_ready};
  logic readout_ready = 1'b0;
  wire readout_valid;
  wire [255:0] readout_data;
  logic ring_in_valid = 1'b0;
  logic [46:0] ring_in_data = 47'b0;
  wire ring_out_valid;
  wire [46:0] ring_out_data;
  wire [15:0] scan_out;

  zrop dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .hit0_valid     (hit_valid[0]),
    .hit0_ready     (hit0_ready),
    .hit0_data      (hit_data[0]),
    .hit1_valid     (hit_valid[1]),
    .hit1_ready     (hit1_ready),
    .hit1_data      (hit_data[1]),
    .hit2_valid     (hit_valid[2]),
    .hit2_ready     (hit2_ready),
    .hit2_data      (hit_data[2]),
    .hit3_valid     (hit_valid[3]),
    .hit3_ready     (hit3_ready),
    .hit3_data      (hit_data[3]),
    .readout_valid  (readout_valid),
    .readout_ready  (readout_ready),
    .readout_data   (readout_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (NODE),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'b0),
    .scan_out       (scan_out)
  );

  // ERRORS
  int errors = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic fatal(string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL %s: %0d errors, stopped at %0.3f ns", test_name, errors, $realtime);
    $finish;
    wait (1'b0);
  endtask

  // RANDOM NUMBERS
  // The bench draws from a generator of its own, so a run repeats exactly for its +seed.
  int unsigned random_state = 32'h2545_F491;
  int jitter_percent = 0;

  function automatic int unsigned draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int draw_below(int limit);
    return int'(draw() % limit);
  endfunction

  // SCRIPT
  logic [127:0] script_words [SCRIPT_WORDS];
  logic [127:0] commands [SCRIPT_WORDS];
  logic [127:0] port_words [4][PORT_WORDS];
  int command_count = 0;
  int port_count [4] = '{default: 0};

  function automatic logic [7:0] operation_of(logic [127:0] word);
    return word[127:120];
  endfunction

  function automatic logic [5:0] flags_of(logic [127:0] word);
    return word[119:114];
  endfunction

  function automatic int first_of(logic [127:0] word);
    return int'(word[111:96]);
  endfunction

  function automatic int second_of(logic [127:0] word);
    return int'(word[95:80]);
  endfunction

  task automatic load_script(string path);
    bit finished = 1'b0;
    foreach (script_words[i])
      script_words[i] = 128'b0;
    $readmemh(path, script_words);
    for (int i = 0; i < SCRIPT_WORDS && !finished; i++) begin
      logic [7:0] operation = operation_of(script_words[i]);
      int port = int'(script_words[i][113:112]);
      if (operation == BEAT || operation == SEGMENT_END) begin
        if (port_count[port] == PORT_WORDS)
          fatal($sformatf("%s holds more than %0d beats for port %0d", path, PORT_WORDS, port));
        port_words[port][port_count[port]] = script_words[i];
        port_count[port]++;
      end else begin
        commands[command_count] = script_words[i];
        command_count++;
        finished = operation == FINISH;
      end
    end
    if (!finished)
      fatal($sformatf("cannot read a complete case from %s", path));
  endtask

  // CORE SIDE STATE
  int core_cycle = 0;
  event core_step;
  bit core_low_seen = 1'b0;                    // rst_core_n was low at the previous edge
  bit core_judged = 1'b0;                      // the power-up reset has acted
  bit awaiting_open = 1'b0;
  int open_edges = 0;
  realtime open_time = 0.0;                    // edge 7 of the last core release
  int flush_segment = NO_SEGMENT;
  int released = 0;
  int segments_done [4] = '{default: 0};
  int pointer [4] = '{default: 0};
  bit [3:0] valid_state = 4'b0;
  logic [79:0] data_state [4] = '{default: 80'b0};
  bit [3:0] ends_state = 4'b0;
  bit [3:0] gap_loaded = 4'b0;
  int gap_left [4] = '{default: 0};
  logic [1:0] last_tag [4] = '{default: 2'b0};
  bit [3:0] closed = 4'b0;
  bit force_pending = 1'b0;
  longint transfers = 0;
  longint port_transfers [4] = '{default: 0};
  int ready_percent = 100;

  // READOUT STATE
  logic [63:0] expected [4096];
  logic [255:0] received [2][TILE_BEATS];
  real received_time [2][TILE_BEATS];
  int readout_count = 0;
  int tiles_read = 0;
  int tiles_checked = 0;
  bit stall_pending = 1'b0;
  logic [255:0] stall_data = 256'b0;

  initial begin
    foreach (expected[i])
      expected[i] = '1;
  end

  function automatic void flush_ports();
    for (int p = 0; p < 4; p++) begin
      if (flush_segment != NO_SEGMENT && segments_done[p] == flush_segment && segments_done[p] < released) begin
        valid_state[p] = 1'b0;
        gap_loaded[p] = 1'b0;
        while (operation_of(port_words[p][pointer[p]]) != SEGMENT_END)
          pointer[p]++;
      end
    end
    flush_segment = NO_SEGMENT;
  endfunction

  function automatic void fetch_beats();
    for (int p = 0; p < 4; p++) begin
      if (!valid_state[p]) begin
        while (segments_done[p] < released && operation_of(port_words[p][pointer[p]]) == SEGMENT_END) begin
          segments_done[p]++;
          pointer[p]++;
        end
        if (segments_done[p] < released) begin
          logic [127:0] word = port_words[p][pointer[p]];
          if (!gap_loaded[p]) begin
            gap_left[p] = first_of(word);
            if (jitter_percent > 0 && draw_below(100) < jitter_percent)
              gap_left[p] += 1 + draw_below(3);
            gap_loaded[p] = 1'b1;
          end
          if (gap_left[p] == 0) begin
            valid_state[p] = 1'b1;
            data_state[p] = word[79:0];
            ends_state[p] = flags_of(word)[2];
          end else begin
            gap_left[p]--;
          end
        end
      end
    end
  endfunction

  // CORE EDGE
  // Outputs are sampled at the edge and inputs change a fifth of a period later, so the bench also holds
  // with a netlist that has no delays.
  always @(posedge clk_core) begin
    logic [3:0] ready_now;
    logic out_valid;
    logic [255:0] out_data;
    logic out_ready;
    bit held;
    bit effect;
    int buffer;
    core_cycle++;
    ready_now = hit_ready;
    out_valid = readout_valid;
    out_data = readout_data;
    out_ready = readout_ready;
    held = core_low_seen;
    effect = !rst_core_n && !core_low_seen;

    // outputs stay low through a core reset
    if (held) begin
      if (ready_now != 4'b0)
        fail($sformatf("hit ready %b during core reset (cycle %0d)", ready_now, core_cycle));
      if (out_valid)
        fail($sformatf("readout_valid high during core reset (cycle %0d)", core_cycle));
    end

    // Edge 1 is the first at which the pin is sampled high. The ports stay closed through edge 7 and all
    // four are open at edge 8.
    if (rst_core_n && held) begin
      awaiting_open = 1'b1;
      open_edges = 0;
    end
    if (rst_core_n && awaiting_open) begin
      open_edges++;
      if (open_edges < OPEN_EDGE) begin
        if (ready_now != 4'b0)
          fail($sformatf("hit ready %b at edge %0d of the core release, before edge %0d", ready_now, open_edges,
                         OPEN_EDGE));
        if (out_valid)
          fail($sformatf("readout_valid high at edge %0d of the core release", open_edges));
        if (open_edges == OPEN_EDGE - 1)
          open_time = $realtime;
      end else begin
        if (ready_now != 4'hF)
          fail($sformatf("hit ready %b at edge %0d of the core release, expected all four open", ready_now,
                         open_edges));
        awaiting_open = 1'b0;
      end
    end

    // hit ports
    for (int p = 0; p < 4; p++) begin
      if (closed[p] && ready_now[p] && !held && core_judged)
        fail($sformatf("hit%0d_ready high after the port ended, before the readout finished", p));
      if (valid_state[p] && ready_now[p]) begin
        transfers++;
        port_transfers[p]++;
        last_tag[p] = data_state[p][77:76];
        if (ends_state[p] && !effect && !held)
          closed[p] = 1'b1;
        valid_state[p] = 1'b0;
        gap_loaded[p] = 1'b0;
        pointer[p]++;
      end
    end

    // readout
    if (out_valid && !held && core_judged && closed != 4'hF && !force_pending)
      fail($sformatf("readout_valid high while ports %b have not ended", ~closed));
    if (stall_pending && !held && !effect && core_judged && (!out_valid || out_data != stall_data))
      fail("readout beat dropped or changed while readout_ready was low");
    stall_pending = out_valid && !out_ready && !held;
    stall_data = out_data;
    if (out_valid && out_ready && !held && !effect) begin
      buffer = tiles_read % 2;
      received[buffer][readout_count] = out_data;
      received_time[buffer][readout_count] = $realtime;
      readout_count++;
      if (readout_count == TILE_BEATS) begin
        readout_count = 0;
        tiles_read++;
        closed = 4'b0;
        force_pending = 1'b0;
      end
    end

    // reset takes effect
    if (!rst_core_n) begin
      if (effect) begin
        closed = 4'b0;
        force_pending = 1'b0;
        readout_count = 0;
        stall_pending = 1'b0;
        awaiting_open = 1'b0;
        flush_ports();
      end
      core_low_seen = 1'b1;
      core_judged = 1'b1;
    end else begin
      core_low_seen = 1'b0;
    end

    fetch_beats();
    -> core_step;

    #(core_period * 0.2);
    for (int p = 0; p < 4; p++) begin
      hit_valid[p] = valid_state[p];
      hit_data[p] = valid_state[p] ? data_state[p] : {2'b00, last_tag[p], 12'h000, 64'h0};
    end
    readout_ready = draw_below(100) < ready_percent;
  end

  // Every output comes from a register, so none may move between clock edges.
  always @(posedge clk_core) begin
    logic [3:0] ready_early;
    logic valid_early;
    logic [255:0] data_early;
    logic pin_early;
    #(core_period * 0.05);
    ready_early = hit_ready;
    valid_early = readout_valid;
    data_early = readout_data;
    pin_early = rst_core_n;
    #(core_period * 0.85);
    if (pin_early && rst_core_n && core_cycle > 2)
      if (hit_ready != ready_early || readout_valid != valid_early || (valid_early && readout_data != data_early))
        fail("a core output changed between clock edges");
  end

  // RING SIDE STATE
  typedef struct {
    int due;
    logic [46:0] beat;
    bit optional;
    int label;
  } pass_t;

  typedef struct {
    bit write;
    logic [7:0] address;
    int taken;
  } request_t;

  typedef struct {
    logic [46:0] beat;
    int cycle;
  } response_t;

  int ring_cycle = 0;
  realtime ring_time [64];                     // recent ring edges, by ring cycle modulo 64
  event ring_step;
  bit ring_low_seen = 1'b0;
  bit ring_judged = 1'b0;
  pass_t passing [$];
  request_t outstanding [$];
  response_t responses [$];
  bit emerged [int];

  function automatic logic [46:0] ring_beat(bit response, bit write, bit error, logic [3:0] node,
                                            logic [7:0] address, logic [31:0] data);
    return {response, write, error, node, address, data};
  endfunction

  // RING EDGE
  always @(posedge clk_ring) begin
    logic out_valid;
    logic [46:0] out_data;
    bit held;
    bit consumed;
    int match;
    pass_t keep [$];
    ring_cycle++;
    ring_time[ring_cycle % 64] = $realtime;
    keep.delete();
    out_valid = ring_out_valid;
    out_data = ring_out_data;
    held = ring_low_seen;
    consumed = 1'b0;

    if (held && out_valid)
      fail($sformatf("ring_out_valid high during ring reset (ring cycle %0d)", ring_cycle));

    // beats passing through
    foreach (passing[i]) begin
      if (passing[i].due == ring_cycle) begin
        if (out_valid && out_data == passing[i].beat) begin
          consumed = 1'b1;
          emerged[passing[i].label] = 1'b1;
        end else if (!passing[i].optional) begin
          fail($sformatf("beat %h did not leave the node at ring cycle %0d (seen valid %b, %h)",
                         passing[i].beat, ring_cycle, out_valid, out_data));
        end
      end else if (passing[i].due > ring_cycle) begin
        keep.push_back(passing[i]);
      end
    end
    passing = keep;

    // responses of this node
    if (out_valid && !consumed && !held && ring_judged) begin
      if (out_data[46] && out_data[43:40] == NODE) begin
        match = -1;
        foreach (outstanding[i])
          if (match < 0 && outstanding[i].write == out_data[45] && outstanding[i].address == out_data[39:32])
            match = i;
        if (match < 0) begin
          fail($sformatf("response %h at ring cycle %0d answers no request", out_data, ring_cycle));
        end else begin
          responses.push_back('{beat: out_data, cycle: ring_cycle});
          outstanding.delete(match);
        end
      end else begin
        fail($sformatf("unexpected beat %h on ring_out at ring cycle %0d", out_data, ring_cycle));
      end
    end

    // reset takes effect
    if (!rst_ring_n) begin
      if (!ring_low_seen) begin
        outstanding.delete();
        responses.delete();
      end
      ring_low_seen = 1'b1;
      ring_judged = 1'b1;
    end else begin
      ring_low_seen = 1'b0;
    end
    -> ring_step;
  end

  always @(posedge clk_ring) begin
    logic valid_early;
    logic [46:0] data_early;
    logic pin_early;
    #(ring_period * 0.05);
    valid_early = ring_out_valid;
    data_early = ring_out_data;
    pin_early = rst_ring_n;
    #(ring_period * 0.85);
    if (pin_early && rst_ring_n && ring_cycle > 2)
      if (ring_out_valid != valid_early || (valid_early && ring_out_data != data_early))
        fail("a ring output changed between clock edges");
  end

  // RING DRIVER
  // An idle ring carries the shape of a write to TILE_TAG, so a node that ignores ring_in_valid shows.
  task automatic ring_drive(bit valid, logic [46:0] beat, bit optional, int label, output int taken);
    @(ring_step);
    #(ring_period * 0.2);
    ring_in_valid = valid;
    ring_in_data = valid ? beat : ring_beat(1'b0, 1'b1, 1'b0, NODE, 8'h02, 32'h3);
    taken = ring_cycle + 1;
    if (valid) begin
      if (!beat[46] && beat[43:40] == NODE)
        outstanding.push_back('{write: beat[45], address: beat[39:32], taken: taken});
      else
        passing.push_back('{due: taken + 1, beat: beat, optional: optional || !rst_ring_n, label: label});
    end
  endtask

  task automatic ring_idle();
    int unused;
    ring_drive(1'b0, 47'b0, 1'b0, 0, unused);
  endtask

  task automatic ring_send(bit write, logic [7:0] address, logic [31:0] data, output int taken);
    ring_drive(1'b1, ring_beat(1'b0, write, 1'b0, NODE, address, data), 1'b0, 0, taken);
  endtask

  task automatic wait_response(bit write, logic [7:0] address, output logic [46:0] beat, output int cycle);
    int limit = ring_cycle + RING_TIMEOUT;
    int found = -1;
    while (found < 0) begin
      foreach (responses[i])
        if (found < 0 && responses[i].beat[45] == write && responses[i].beat[39:32] == address)
          found = i;
      if (found < 0) begin
        if (ring_cycle > limit)
          fatal($sformatf("no ring response to the %s of register %h within %0d ring cycles",
                          write ? "write" : "read", address, RING_TIMEOUT));
        @(ring_step);
      end
    end
    beat = responses[found].beat;
    cycle = responses[found].cycle;
    responses.delete(found);
  endtask

  function automatic void check_response(logic [46:0] beat, bit write, logic [7:0] address, bit error,
                                         logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] data = beat[31:0];
    if (!beat[46] || beat[43:40] != NODE || beat[45] != write || beat[39:32] != address)
      fail($sformatf("%s: response %h does not match the request", what, beat));
    if (beat[44] != error)
      fail($sformatf("%s: error flag %b, expected %b", what, beat[44], error));
    else if (error && data != 32'b0)
      fail($sformatf("%s: error response carries data %h", what, data));
    else if (!error && ((data ^ value) & mask) != 32'b0)
      fail($sformatf("%s: data %h, expected %h (mask %h)", what, data, value, mask));
  endfunction

  task automatic ring_access(bit write, logic [7:0] address, logic [31:0] data, output logic [46:0] beat,
                             output int taken, output int cycle);
    ring_send(write, address, data, taken);
    ring_idle();
    wait_response(write, address, beat, cycle);
    if (cycle - taken > RESPONSE_CYCLES)
      fail($sformatf("request taken at ring cycle %0d on an idle ring answered at %0d, later than %0d cycles",
                     taken, cycle, RESPONSE_CYCLES));
  endtask

  // HIT AND READOUT STEPS
  task automatic wait_sent();
    int limit = core_cycle + SENT_TIMEOUT;
    bit done = 1'b0;
    while (!done) begin
      done = 1'b1;
      for (int p = 0; p < 4; p++)
        if (segments_done[p] < released)
          done = 1'b0;
      if (!done) begin
        if (core_cycle > limit)
          fatal($sformatf("hit ports still have beats to send after %0d cycles (ready %b, valid %b)",
                          SENT_TIMEOUT, hit_ready, valid_state));
        @(core_step);
      end
    end
  endtask

  function automatic int compare_beats(int buffer, int count);
    int wrong = 0;
    for (int k = 0; k < count; k++) begin
      logic [255:0] want = {expected[4 * k + 3], expected[4 * k + 2], expected[4 * k + 1], expected[4 * k]};
      if (received[buffer][k] != want) begin
        wrong++;
        for (int s = 0; s < 4; s++)
          if (received[buffer][k][64 * s +: 64] != want[64 * s +: 64] && wrong <= 6)
            fail($sformatf("tile %0d beat %0d (x %0d, y %0d) sample %0d at %0.3f ns: expected %h, seen %h",
                           tiles_checked, k, k % 32, k / 32, s, received_time[buffer][k],
                           want[64 * s +: 64], received[buffer][k][64 * s +: 64]));
      end
    end
    if (wrong > 6)
      fail($sformatf("tile %0d: %0d of %0d beats differ from the reference", tiles_checked, wrong, count));
    return wrong;
  endfunction

  task automatic check_tile();
    int limit = core_cycle + TILE_TIMEOUT;
    int unused;
    while (tiles_read <= tiles_checked) begin
      if (core_cycle > limit)
        fatal($sformatf("tile %0d: %0d of %0d readout beats after %0d cycles (ports ended %b)",
                        tiles_checked, readout_count, TILE_BEATS, TILE_TIMEOUT, closed));
      @(core_step);
    end
    unused = compare_beats(tiles_checked % 2, TILE_BEATS);
    tiles_checked++;
    foreach (expected[i])
      expected[i] = '1;
  endtask

  // A later measurement, after traffic that filled the window, prints a note instead of the figure.
  task automatic throughput(int warmup, int window, bit later, int least);
    longint start;
    longint accepted;
    int limit = core_cycle + SENT_TIMEOUT;
    while (transfers == 0) begin
      if (core_cycle > limit)
        fatal("no hit accepted for the throughput window");
      @(core_step);
    end
    repeat (warmup) @(core_step);
    start = transfers;
    repeat (window) @(core_step);
    accepted = (transfers - start) * 1000 / window;
    if (later)
      $display("NOTE %0d hits a thousand cycles in a later window", accepted);
    else
      $display("FIGURE hits_per_kcycle %0d", accepted);
    if (accepted < least)
      fail($sformatf("%0d hits a thousand cycles in %0d steady cycles, expected at least %0d", accepted, window,
                     least));
  endtask

  // Ports that share one bank each take at least half of an even share of its hits.
  task automatic fairness(int warmup, int window, logic [3:0] ports);
    longint start [4];
    longint total = 0;
    int count = 0;
    int limit = core_cycle + SENT_TIMEOUT;
    while (transfers == 0) begin
      if (core_cycle > limit)
        fatal("no hit accepted for the fairness window");
      @(core_step);
    end
    repeat (warmup) @(core_step);
    start = port_transfers;
    repeat (window) @(core_step);
    for (int p = 0; p < 4; p++) begin
      if (ports[p]) begin
        total += port_transfers[p] - start[p];
        count++;
      end
    end
    for (int p = 0; p < 4; p++)
      if (ports[p] && (port_transfers[p] - start[p]) * 2 * count < total)
        fail($sformatf("port %0d took %0d of the %0d hits that ports %b sent to one bank in %0d cycles", p,
                       port_transfers[p] - start[p], total, ports, window));
    $display("NOTE ports %b shared one bank: %0d, %0d, %0d and %0d hits in %0d cycles", ports,
             port_transfers[0] - start[0], port_transfers[1] - start[1], port_transfers[2] - start[2],
             port_transfers[3] - start[3], window);
  endtask

  // RESET STEPS
  // Waits for edge 7 of the core release that was just made.
  task automatic wait_open(realtime release_time);
    int limit = core_cycle + 4 * OPEN_EDGE;
    while (open_time <= release_time) begin
      if (core_cycle > limit)
        fatal("the bench saw no edge 7 after the core release");
      @(core_step);
    end
  endtask

  // The node refuses requests until 3 ring cycles after the ports open. Ring edge 1 here is the first after
  // the ports open, so a request at edge 2 is refused at once and one at edge 4 is executed.
  task automatic ring_after_release();
    logic [46:0] beat;
    int refused;
    int taken;
    int cycle;
    do
      @(ring_step);
    while ($realtime <= open_time);
    #(ring_period * 0.2);
    ring_in_valid = 1'b1;
    ring_in_data = ring_beat(1'b0, 1'b0, 1'b0, NODE, REG_ID, 32'b0);
    refused = ring_cycle + 1;
    outstanding.push_back('{write: 1'b0, address: REG_ID, taken: refused});
    ring_idle();
    ring_send(1'b0, REG_ID, 32'b0, taken);
    ring_idle();
    if (taken != refused + 2)
      fatal("ring request after the core release placed in the wrong cycle");
    wait_response(1'b0, REG_ID, beat, cycle);
    check_response(beat, 1'b0, REG_ID, 1'b1, 32'b0, '1, "read of ID one ring cycle after the ports opened");
    if (cycle != refused + 1)
      fail($sformatf("request one ring cycle after the ports opened answered at ring cycle %0d, not at once", cycle));
    wait_response(1'b0, REG_ID, beat, cycle);
    check_response(beat, 1'b0, REG_ID, 1'b0, ID_VALUE, '1, "read of ID three ring cycles after the ports opened");
  endtask

  task automatic core_reset(bit in_readout, bit ring_during, bit ring_after, int hold, int discard, int beats);
    logic [46:0] beat;
    int taken;
    int cycle;
    int start;
    realtime release_time;
    if (in_readout) begin
      int limit = core_cycle + TILE_TIMEOUT;
      int unused;
      while (readout_count < beats) begin
        if (core_cycle > limit)
          fatal($sformatf("readout reached beat %0d of the %0d wanted before the core reset", readout_count, beats));
        @(core_step);
      end
      unused = compare_beats(tiles_read % 2, readout_count);
    end
    @(core_step);
    #(core_period * 0.5);
    flush_segment = discard;
    rst_core_n = 1'b0;
    start = core_cycle;

    // the ring node refuses requests while the core is in reset
    if (ring_during) begin
      repeat (6) @(ring_step);
      ring_access(1'b0, REG_ID, 32'b0, beat, taken, cycle);
      check_response(beat, 1'b0, REG_ID, 1'b1, 32'b0, 32'hFFFF_FFFF, "read of ID during core reset");
      if (cycle != taken + 1)
        fail($sformatf("request during core reset taken at ring cycle %0d, answered at %0d, not at once",
                       taken, cycle));
      ring_pass(12, 30);
    end

    while (core_cycle < start + hold)
      @(core_step);
    #(core_period * 0.5);
    rst_core_n = 1'b1;
    release_time = $realtime;
    foreach (expected[i])
      expected[i] = '1;
    tiles_checked = tiles_read;
    wait_open(release_time);
    if (ring_after)
      ring_after_release();
    repeat (4) @(core_step);
  endtask

  task automatic core_reset_ring_write(int delay, int hold, logic [7:0] address, logic [31:0] data);
    logic [46:0] beat;
    int taken;
    int cycle;
    realtime release_time;
    ring_send(1'b1, address, data, taken);
    ring_idle();
    repeat (delay) @(core_step);
    #(core_period * 0.5);
    rst_core_n = 1'b0;
    repeat (hold) @(core_step);
    #(core_period * 0.5);
    rst_core_n = 1'b1;
    release_time = $realtime;
    wait_response(1'b1, address, beat, cycle);
    if (beat[44])
      check_response(beat, 1'b1, address, 1'b1, 32'b0, '1, "write in flight across a core reset");
    else
      check_response(beat, 1'b1, address, 1'b0, data, '1, "write in flight across a core reset");
    foreach (expected[i])
      expected[i] = '1;
    tiles_checked = tiles_read;
    wait_open(release_time);

    // An error answer comes from the core's first look after the reset, and the core holds ack low for
    // QUIET_CYCLES after edge 7 of the release. The answer is therefore seen no earlier than ACK_TO_ANSWER
    // ring edges after the first ring edge past that time.
    if (beat[44]) begin
      realtime earliest = open_time + QUIET_CYCLES * core_period;
      int first = cycle;
      while (cycle - first < 2 * ACK_TO_ANSWER && ring_time[(first - 1) % 64] > earliest)
        first--;
      if (cycle < first + ACK_TO_ANSWER)
        fail($sformatf("error answer to a write held across a core reset at ring cycle %0d, before ack could rise",
                       cycle));
    end
    repeat (20) @(ring_step);
  endtask

  task automatic ring_reset(bit measure, bit in_flight, int delay, int hold, logic [7:0] address,
                            logic [31:0] data, logic [7:0] check, logic [31:0] value, logic [31:0] other);
    logic [46:0] beat;
    int taken;
    int cycle;
    int first;
    int release_cycle;
    if (in_flight) begin
      ring_send(1'b1, address, data, taken);
      ring_idle();
    end
    repeat (delay) @(ring_step);
    #(ring_period * 0.5);
    rst_ring_n = 1'b0;
    foreach (passing[i])
      passing[i].optional = 1'b1;
    repeat (hold) @(ring_step);
    #(ring_period * 0.5);
    rst_ring_n = 1'b1;
    release_cycle = ring_cycle;

    // Edge 1 is the first at which the pin is sampled high. A passing beat at every edge shows that those of
    // edges 1 to 3 are dropped and every later one leaves a cycle after it arrived.
    if (measure) begin
      emerged.delete();
      for (int k = 1; k <= RING_PROBES; k++) begin
        logic [46:0] probe = ring_beat(1'b1, k[0], 1'b0, NODE ^ 4'h5, 8'(k), draw());
        if (k == 1) begin
          ring_in_valid = 1'b1;
          ring_in_data = probe;
          passing.push_back('{due: ring_cycle + 2, beat: probe, optional: 1'b1, label: k});
        end else begin
          ring_drive(1'b1, probe, 1'b1, k, taken);
        end
      end
      ring_idle();
      repeat (3) @(ring_step);
      for (int k = 1; k <= RING_PROBES; k++) begin
        if (k < RING_BACK_EDGE && emerged.exists(k))
          fail($sformatf("ring node passed the beat of edge %0d after its reset, before edge %0d", k,
                         RING_BACK_EDGE));
        if (k >= RING_BACK_EDGE && !emerged.exists(k))
          fail($sformatf("ring node dropped the passing beat of edge %0d after its reset", k));
      end
      return;
    end

    // A request for this node at edge 3 is dropped without an answer, and the one at edge 4 is answered.
    repeat (2) @(ring_step);
    #(ring_period * 0.2);
    ring_in_valid = 1'b1;
    ring_in_data = ring_beat(1'b0, 1'b0, 1'b0, NODE, REG_STATUS, 32'b0);
    ring_send(1'b0, check, 32'b0, taken);
    if (taken != release_cycle + RING_BACK_EDGE)
      fatal("ring reset request placed in the wrong cycle");
    ring_idle();
    wait_response(1'b0, check, beat, cycle);
    check_response(beat, 1'b0, check, 1'b0, beat[31:0], '1, "first request after a ring reset");
    if (beat[31:0] != value && beat[31:0] != other)
      fail($sformatf("first read after a ring reset returns %h, expected %h or %h", beat[31:0], value, other));
    first = int'(beat[31:0]);
    ring_access(1'b0, check, 32'b0, beat, taken, cycle);
    check_response(beat, 1'b0, check, 1'b0, 32'(first), '1, "second read after a ring reset");
  endtask

  // RING STEPS
  function automatic logic [46:0] passing_beat();
    logic [3:0] node;
    int kind = draw_below(3);
    node = 4'(draw_below(16));
    if (kind == 0 && node == NODE)
      node = NODE ^ 4'h3;
    if (kind == 1)
      node = NODE;
    return ring_beat(kind != 0, 1'(draw()), 1'(draw()), node, 8'(draw()), draw());
  endfunction

  task automatic ring_pass(int count, int idle);
    int taken;
    for (int i = 0; i < count; i++) begin
      if (draw_below(100) < idle)
        ring_idle();
      else
        ring_drive(1'b1, passing_beat(), 1'b0, 0, taken);
    end
    ring_idle();
    repeat (3) @(ring_step);
  endtask

  task automatic ring_busy(int count, logic [7:0] address, logic [31:0] value);
    logic [46:0] beat;
    int taken;
    int cycle;
    int unused;
    ring_send(1'b0, address, 32'b0, taken);
    for (int i = 0; i < count; i++)
      ring_drive(1'b1, passing_beat(), 1'b0, 0, unused);
    ring_idle();
    wait_response(1'b0, address, beat, cycle);
    check_response(beat, 1'b0, address, 1'b0, value, '1, "read behind passing beats");
    // The slot that the request frees is the only free one before the passing beats end.
    if (cycle != taken + 1 && cycle != taken + count + 2)
      fail($sformatf("request taken at ring cycle %0d behind %0d passing beats answered at %0d, not in a free cycle",
                     taken, count, cycle));
  endtask

  task automatic ring_second(logic [7:0] address, logic [31:0] value, logic [7:0] other, bit write);
    logic [46:0] beat;
    int taken;
    int second_taken;
    int cycle;
    ring_send(1'b0, address, 32'b0, taken);
    ring_send(write, other, 32'hA5A5_A5A5, second_taken);
    ring_idle();
    wait_response(write, other, beat, cycle);
    check_response(beat, write, other, 1'b1, 32'b0, '1, "second request while one is held");
    if (cycle != second_taken + 1)
      fail($sformatf("second request taken at ring cycle %0d answered at %0d, not at once", second_taken, cycle));
    wait_response(1'b0, address, beat, cycle);
    check_response(beat, 1'b0, address, 1'b0, value, '1, "request held while a second one arrived");
  endtask

  // COMMANDS
  task automatic run_command(logic [127:0] word);
    logic [7:0] operation = operation_of(word);
    logic [5:0] flags = flags_of(word);
    logic [79:0] payload = word[79:0];
    logic [7:0] address = payload[71:64];
    logic [46:0] beat;
    int taken;
    int cycle;
    case (operation)
      PLAY:
        released++;
      WAIT_SENT:
        wait_sent();
      WAIT_CORE:
        repeat (first_of(word)) @(core_step);
      WAIT_RING:
        repeat (first_of(word)) @(ring_step);
      READY_PERCENT:
        ready_percent = first_of(word);
      THROUGHPUT:
        throughput(first_of(word), second_of(word), flags[0], int'(payload[15:0]));
      FAIRNESS:
        fairness(first_of(word), second_of(word), payload[3:0]);
      EXPECT_SAMPLE:
        expected[first_of(word) % 4096] = payload[63:0];
      CHECK_TILE:
        check_tile();
      RING_READ: begin
        ring_access(1'b0, address, 32'b0, beat, taken, cycle);
        check_response(beat, 1'b0, address, flags[0], payload[31:0], payload[63:32],
                       $sformatf("read of register %h", address));
      end
      RING_WRITE: begin
        if (flags[1])
          force_pending = 1'b1;
        ring_access(1'b1, address, payload[31:0], beat, taken, cycle);
        check_response(beat, 1'b1, address, flags[0], payload[31:0], '1,
                       $sformatf("write of register %h", address));
        if (flags[1])
          closed = 4'hF;
      end
      RING_READ_BETWEEN: begin
        ring_access(1'b0, address, 32'b0, beat, taken, cycle);
        check_response(beat, 1'b0, address, 1'b0, beat[31:0], '1, $sformatf("read of register %h", address));
        if (beat[31:0] > payload[31:0])
          fail($sformatf("register %h reads %0d, more than the %0d hits it can count", address, beat[31:0],
                         payload[31:0]));
        if (beat[31:0] < payload[63:32])
          fail($sformatf("register %h reads %0d, fewer than the %0d events that the case makes certain", address,
                         beat[31:0], payload[63:32]));
      end
      RING_PASS:
        ring_pass(first_of(word), second_of(word));
      RING_BUSY:
        ring_busy(first_of(word), address, payload[31:0]);
      RING_SECOND:
        ring_second(address, payload[31:0], 8'(first_of(word)), second_of(word) != 0);
      CORE_RESET:
        core_reset(flags[0], flags[1], flags[2], first_of(word), second_of(word), int'(payload[31:0]));
      RING_RESET:
        ring_reset(flags[0], flags[1], first_of(word), int'(payload[71:64]), payload[39:32], payload[31:0],
                   payload[47:40], 32'(payload[63:48]), 32'(second_of(word)));
      CORE_RESET_RING_WRITE:
        core_reset_ring_write(first_of(word), second_of(word), payload[39:32], payload[31:0]);
      default:
        fatal($sformatf("unknown script operation %h", operation));
    endcase
  endtask

  task automatic finish_run();
    repeat (400) @(core_step);
    if (readout_count != 0 || tiles_read != tiles_checked)
      fail($sformatf("%0d readout beats of a tile the reference never closed", readout_count + 1024 * (tiles_read - tiles_checked)));
    if (outstanding.size() != 0)
      fail($sformatf("%0d ring requests never answered", outstanding.size()));
    for (int p = 0; p < 4; p++)
      if (segments_done[p] != released || valid_state[p])
        fail($sformatf("port %0d did not send its whole stream", p));
    $display("NOTE %0d tiles checked, %0d beats accepted on the hit ports, %0d core cycles, %0d ring cycles",
             tiles_checked, transfers, core_cycle, ring_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
    wait (1'b0);
  endtask

  // WATCHDOG
  initial begin
    real limit_us = 150.0;
    wait (configured);
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fatal($sformatf("watchdog: the run did not finish in %0.1f us", limit_us));
  end

  // MAIN
  initial begin
    string folder = "tests/cases";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", folder));
    void'($value$plusargs("period_ns=%f", core_period));
    if ($value$plusargs("seed=%d", random_state))
      random_state = random_state * 32'h9E37_79B9 + 32'h7F4A_7C15;
    void'($value$plusargs("jitter=%d", jitter_percent));
    load_script($sformatf("%s/%s.hex", folder, test_name));
    configured = 1'b1;
    $display("NOTE run %s: %0d commands, clk_core %0.3f ns, clk_ring %0.3f ns, jitter %0d%%", test_name,
             command_count, core_period, ring_period, jitter_percent);

    // power-up reset of both domains
    repeat (16) @(core_step);
    #(core_period * 0.5);
    rst_core_n = 1'b1;
    repeat (4) @(ring_step);
    #(ring_period * 0.5);
    rst_ring_n = 1'b1;
    wait_open(0.0);
    repeat (4) @(core_step);
    repeat (20) @(ring_step);

    for (int i = 0; i < command_count - 1; i++)
      run_command(commands[i]);
    finish_run();
  end

endmodule
