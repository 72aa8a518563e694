// Reset assertion at the ports: each output moves only at a rising edge of its own clock.
`timescale 1ns/1ps

module reset_edge_tb;
  import zrop_pkg::*;

  localparam realtime CORE_PERIOD = 1.176;
  localparam realtime RING_PERIOD = 4.0;
  localparam realtime RING_PHASE = 0.137;      // keeps ring edges off core edges
  localparam realtime STEP = 0.001;            // sampler step, the simulation precision
  localparam int CLOSE_EDGE = 1;               // first rising edge after the pin falls
  localparam int CORE_OPEN_EDGE = 7;           // hit ready rises at this edge of a core release
  localparam int RING_OPEN_EDGE = 4;           // first ring edge of a release that passes a beat
  localparam logic [3:0] NODE = 4'd1;
  localparam logic [3:0] OTHER_NODE = 4'd2;
  localparam int PRINT_LIMIT = 50;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [3:0] hit_valid = '0;
  logic [3:0] hit_ready;
  logic [3:0][79:0] hit_data = '0;
  logic readout_valid;
  logic readout_ready = 1'b0;
  logic [255:0] readout_data;
  logic ring_in_valid = 1'b0;
  logic [46:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [46:0] ring_out_data;
  logic [15:0] scan_out;

  zrop dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .hit0_valid(hit_valid[0]),
    .hit0_ready(hit_ready[0]),
    .hit0_data(hit_data[0]),
    .hit1_valid(hit_valid[1]),
    .hit1_ready(hit_ready[1]),
    .hit1_data(hit_data[1]),
    .hit2_valid(hit_valid[2]),
    .hit2_ready(hit_ready[2]),
    .hit2_data(hit_data[2]),
    .hit3_valid(hit_valid[3]),
    .hit3_ready(hit_ready[3]),
    .hit3_data(hit_data[3]),
    .readout_valid(readout_valid),
    .readout_ready(readout_ready),
    .readout_data(readout_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_node_id(NODE),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  end

  // FAULTS
  int faults = 0;
  int trials = 0;

  function automatic void fail(string domain, string what);
    faults++;
    if (faults <= PRINT_LIMIT) $display("RESET-EDGE FAIL %s: %s", domain, what);
  endfunction

  function automatic string ns(realtime t);
    return $sformatf("%.3f ns", t);
  endfunction

  function automatic int ps(realtime t);
    return int'(t * 1000.0);
  endfunction

  // EDGE COUNTERS
  int core_edges = 0;
  int ring_edges = 0;
  realtime core_edge_time = 0.0;
  realtime ring_edge_time = 0.0;

  always @(posedge clk_core) begin
    core_edges++;
    core_edge_time = $realtime;
  end

  always @(posedge clk_ring) begin
    ring_edges++;
    ring_edge_time = $realtime;
  end

  // PORT MOVES
  // Each watched output logs its moves as events, with the edge count from the
  // last arming and the time since the last edge of its clock. The sampler
  // below looks at the same outputs on a fixed grid, independently.
  localparam int CORE_WATCHED = 5;             // hit0_ready .. hit3_ready, readout_valid
  logic [CORE_WATCHED-1:0] core_watch;
  string core_names [CORE_WATCHED] = '{"hit0_ready", "hit1_ready", "hit2_ready", "hit3_ready", "readout_valid"};
  int core_base = 0;
  int core_moves [CORE_WATCHED];
  int core_move_edge [CORE_WATCHED];
  realtime core_move_time [CORE_WATCHED];
  realtime core_move_lag [CORE_WATCHED];
  int ring_base = 0;
  int ring_moves = 0;
  int ring_move_edge = 0;
  realtime ring_move_time = 0.0;
  realtime ring_move_lag = 0.0;

  assign core_watch = {readout_valid, hit_ready};

  for (genvar i = 0; i < CORE_WATCHED; i++) begin : g_core_watch
    always @(core_watch[i]) begin
      core_moves[i]++;
      core_move_edge[i] = core_edges - core_base;
      core_move_time[i] = $realtime;
      core_move_lag[i] = $realtime - core_edge_time;
    end
  end

  always @(ring_out_valid) begin
    ring_moves++;
    ring_move_edge = ring_edges - ring_base;
    ring_move_time = $realtime;
    ring_move_lag = $realtime - ring_edge_time;
  end

  function automatic void arm_core();
    core_base = core_edges;
    foreach (core_moves[i]) core_moves[i] = 0;
  endfunction

  function automatic void arm_ring();
    ring_base = ring_edges;
    ring_moves = 0;
  endfunction

  // FINE SAMPLER
  // A move must show in the same sample as a rising edge of its own clock, or
  // in the next one, because the sampler may wake before or after the edge in
  // that time step. A pin change therefore has to stay 3 ps or more from an edge.
  bit sampling = 1'b0;
  longint samples = 0;
  int core_sampled_moves = 0;
  int ring_sampled_moves = 0;

  function automatic string core_moved(logic [3:0] ready_was, logic valid_was, logic [255:0] data_was);
    string names = "";
    for (int port = 0; port < 4; port++)
      if (hit_ready[port] != ready_was[port]) names = {names, $sformatf("hit%0d_ready ", port)};
    if (readout_valid != valid_was) names = {names, "readout_valid "};
    if (readout_data != data_was) names = {names, "readout_data "};
    return names;
  endfunction

  function automatic string ring_moved(logic valid_was, logic [46:0] data_was);
    string names = "";
    if (ring_out_valid != valid_was) names = {names, "ring_out_valid "};
    if (ring_out_data != data_was) names = {names, "ring_out_data "};
    return names;
  endfunction

  initial begin
    logic core_clock_was;
    logic ring_clock_was;
    bit core_rose_before;
    bit ring_rose_before;
    bit core_rose;
    bit ring_rose;
    logic [3:0] ready_was;
    logic valid_was;
    logic [255:0] data_was;
    logic ring_valid_was;
    logic [46:0] ring_data_was;

    wait (sampling);
    core_clock_was = clk_core;
    ring_clock_was = clk_ring;
    core_rose_before = 1'b0;
    ring_rose_before = 1'b0;
    ready_was = hit_ready;
    valid_was = readout_valid;
    data_was = readout_data;
    ring_valid_was = ring_out_valid;
    ring_data_was = ring_out_data;

    forever begin
      #(STEP);
      samples++;
      core_rose = clk_core && !core_clock_was;
      ring_rose = clk_ring && !ring_clock_was;

      if (hit_ready != ready_was || readout_valid != valid_was || readout_data != data_was) begin
        core_sampled_moves++;
        if (!core_rose && !core_rose_before)
          fail("core", $sformatf("%smoved at %s, %0d ps after the clk_core edge at %s", core_moved(ready_was,
               valid_was, data_was), ns($realtime), ps($realtime - core_edge_time), ns(core_edge_time)));
      end

      if (ring_out_valid != ring_valid_was || ring_out_data != ring_data_was) begin
        ring_sampled_moves++;
        if (!ring_rose && !ring_rose_before)
          fail("ring", $sformatf("%smoved at %s, %0d ps after the clk_ring edge at %s", ring_moved(ring_valid_was,
               ring_data_was), ns($realtime), ps($realtime - ring_edge_time), ns(ring_edge_time)));
      end

      core_rose_before = core_rose;
      ring_rose_before = ring_rose;
      core_clock_was = clk_core;
      ring_clock_was = clk_ring;
      ready_was = hit_ready;
      valid_was = readout_valid;
      data_was = readout_data;
      ring_valid_was = ring_out_valid;
      ring_data_was = ring_out_data;
    end
  end

  // RING TRAFFIC
  // A request to another node every ring cycle passes through, so
  // ring_out_valid stays high and ring_out_data changes at every ring edge.
  initial begin
    int beat = 0;
    forever begin
      @(posedge clk_ring);
      #(RING_PERIOD / 4);
      beat++;
      ring_in_valid = 1'b1;
      ring_in_data = {1'b0, 1'b0, 1'b0, OTHER_NODE, 8'h02, 32'(beat)};
    end
  end

  // TILE END ON EVERY PORT
  // Hold readout_ready low, so the first beat of the readout keeps valid high.
  task automatic start_readout();
    int cycles = 0;
    @(negedge clk_core);
    for (int port = 0; port < 4; port++) hit_data[port] = {OP_END, 2'd0, 12'h000, 64'h0};
    hit_valid = 4'hf;
    @(posedge clk_core);
    if (hit_ready !== 4'hf) fail("core", $sformatf("hit ready %b when the tile ends were sent", hit_ready));
    @(negedge clk_core);
    hit_valid = '0;
    while (readout_valid !== 1'b1 && cycles < 400) begin
      @(posedge clk_core);
      cycles++;
    end
    if (readout_valid !== 1'b1) fail("core", "readout_valid did not rise within 400 cycles of the tile ends");
    repeat (3) @(posedge clk_core);
  endtask

  function automatic string offset_name(realtime offset, realtime period);
    if (offset < period / 4) return $sformatf("%0d ps after an edge", ps(offset));
    if (offset > 3 * period / 4) return $sformatf("%0d ps before an edge", ps(period - offset));
    return "mid-period";
  endfunction

  // CORE RESET
  // The pin falls at the given offset after a core edge. Each watched port that
  // is high must fall exactly at the first core edge after that and stay low.
  task automatic core_trial(string state, realtime offset);
    logic [CORE_WATCHED-1:0] open;
    realtime fall_time;
    realtime rise_time;
    realtime close_time = 0.0;
    int faults_before = faults;
    string seen = "";
    string label = $sformatf("core reset %s, %s", state, offset_name(offset, CORE_PERIOD));

    trials++;
    if (state == "readout") start_readout();
    else repeat (4) @(posedge clk_core);
    open = core_watch;
    if (open == '0) fail("core", $sformatf("%s: no watched port was high before the reset", label));

    @(posedge clk_core);
    #(offset);
    arm_core();
    arm_ring();
    fall_time = $realtime;
    rst_core_n = 1'b0;

    // assertion
    repeat (CLOSE_EDGE + 4) @(posedge clk_core);
    #(CORE_PERIOD / 4);
    for (int i = 0; i < CORE_WATCHED; i++) begin
      if (!open[i]) begin
        if (core_moves[i] != 0)
          fail("core", $sformatf("%s: %s moved from low at %s", label, core_names[i], ns(core_move_time[i])));
      end else if (core_moves[i] != 1 || core_watch[i] !== 1'b0) begin
        fail("core", $sformatf("%s: %s moved %0d times after the pin fell at %s and is %b", label, core_names[i],
             core_moves[i], ns(fall_time), core_watch[i]));
      end else if (core_move_edge[i] != CLOSE_EDGE || ps(core_move_lag[i]) != 0) begin
        fail("core", $sformatf("%s: pin fell at %s, %s fell at %s, %0d ps after core edge %0d, expected at edge %0d",
             label, ns(fall_time), core_names[i], ns(core_move_time[i]), ps(core_move_lag[i]), core_move_edge[i],
             CLOSE_EDGE));
      end else begin
        seen = {seen, " ", core_names[i]};
        close_time = core_move_time[i];
      end
    end
    if (ring_moves != 0) fail("ring", $sformatf("%s: ring_out_valid moved under a core reset", label));

    // release
    @(posedge clk_core);
    #(CORE_PERIOD / 2);
    arm_core();
    rise_time = $realtime;
    rst_core_n = 1'b1;
    repeat (CORE_OPEN_EDGE + 3) @(posedge clk_core);
    for (int port = 0; port < 4; port++)
      if (core_moves[port] != 1 || core_move_edge[port] != CORE_OPEN_EDGE || ps(core_move_lag[port]) != 0 ||
          hit_ready[port] !== 1'b1)
        fail("core", $sformatf("%s: after the release at %s hit%0d_ready moved %0d times, last at core edge %0d, %0d ps after it, and is %b",
             label, ns(rise_time), port, core_moves[port], core_move_edge[port], ps(core_move_lag[port]),
             hit_ready[port]));
    if (core_moves[4] != 0 || readout_valid !== 1'b0)
      fail("core", $sformatf("%s: readout_valid moved after the release", label));

    if (faults == faults_before)
      $display("RESET-EDGE PASS %s: pin fell at %s,%s fell at %s (edge %0d, %0d ps later); released at %s, hit ready rose at edge %0d (%s)",
               label, ns(fall_time), seen, ns(close_time), CLOSE_EDGE, ps(close_time - fall_time), ns(rise_time),
               core_move_edge[0], ns(core_move_time[0]));
  endtask

  // RING RESET
  // The core sits in a stalled readout, which a ring reset must not touch.
  task automatic ring_trial(realtime offset);
    realtime fall_time;
    realtime rise_time;
    logic [255:0] data_before;
    int faults_before = faults;
    string label = $sformatf("ring reset, %s", offset_name(offset, RING_PERIOD));
    string seen;

    trials++;
    repeat (3) @(posedge clk_ring);
    if (ring_out_valid !== 1'b1) fail("ring", $sformatf("%s: ring_out_valid low before the reset", label));
    if (readout_valid !== 1'b1) fail("core", $sformatf("%s: readout_valid low before the reset", label));
    data_before = readout_data;

    @(posedge clk_ring);
    #(offset);
    arm_ring();
    arm_core();
    fall_time = $realtime;
    rst_ring_n = 1'b0;

    // assertion
    repeat (CLOSE_EDGE + 2) @(posedge clk_ring);
    #(RING_PERIOD / 4);
    if (ring_moves != 1 || ring_out_valid !== 1'b0)
      fail("ring", $sformatf("%s: ring_out_valid moved %0d times after the pin fell at %s and is %b", label,
           ring_moves, ns(fall_time), ring_out_valid));
    else if (ring_move_edge != CLOSE_EDGE || ps(ring_move_lag) != 0)
      fail("ring", $sformatf("%s: pin fell at %s, ring_out_valid fell at %s, %0d ps after ring edge %0d, expected at edge %0d",
           label, ns(fall_time), ns(ring_move_time), ps(ring_move_lag), ring_move_edge, CLOSE_EDGE));
    else
      seen = $sformatf("ring_out_valid fell at %s (edge %0d, %0d ps later)", ns(ring_move_time), ring_move_edge,
                       ps(ring_move_time - fall_time));

    // release
    @(posedge clk_ring);
    #(RING_PERIOD / 2);
    arm_ring();
    rise_time = $realtime;
    rst_ring_n = 1'b1;
    repeat (RING_OPEN_EDGE + 2) @(posedge clk_ring);
    if (ring_moves != 1 || ring_move_edge != RING_OPEN_EDGE || ps(ring_move_lag) != 0 || ring_out_valid !== 1'b1)
      fail("ring", $sformatf("%s: after the release at %s ring_out_valid moved %0d times, last at ring edge %0d, %0d ps after it, and is %b",
           label, ns(rise_time), ring_moves, ring_move_edge, ps(ring_move_lag), ring_out_valid));

    // core untouched
    for (int i = 0; i < CORE_WATCHED; i++)
      if (core_moves[i] != 0) fail("core", $sformatf("%s: %s moved under a ring reset", label, core_names[i]));
    if (readout_data != data_before) fail("core", $sformatf("%s: readout_data moved under a ring reset", label));

    if (faults == faults_before)
      $display("RESET-EDGE PASS %s: pin fell at %s, %s; released at %s, ring_out_valid rose at edge %0d (%s)", label,
               ns(fall_time), seen, ns(rise_time), ring_move_edge, ns(ring_move_time));
  endtask

  // SEQUENCE
  initial begin
    realtime core_offsets [3];
    realtime ring_offsets [3];
    core_offsets = '{0.005, CORE_PERIOD / 2, CORE_PERIOD - 0.005};
    ring_offsets = '{0.005, RING_PERIOD / 2, RING_PERIOD - 0.005};

    // bring-up
    #10.3;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (20) @(posedge clk_core);
    if (hit_ready !== 4'hf || ring_out_valid !== 1'b1)
      fail("core", $sformatf("after bring-up hit ready %b, ring_out_valid %b", hit_ready, ring_out_valid));
    sampling = 1'b1;

    foreach (core_offsets[k]) begin
      core_trial("accumulate", core_offsets[k]);
      core_trial("readout", core_offsets[k]);
    end

    start_readout();
    foreach (ring_offsets[k]) ring_trial(ring_offsets[k]);

    $display("RESET-EDGE sampler: %0d samples %0d ps apart, core outputs moved in %0d, ring outputs in %0d",
             samples, ps(STEP), core_sampled_moves, ring_sampled_moves);
    if (faults == 0) $display("RESET-EDGE PASS %0d trials", trials);
    else $display("RESET-EDGE FAIL %0d faults in %0d trials", faults, trials);
    $finish;
  end

  initial begin
    #20000;
    $display("RESET-EDGE FAIL watchdog at %s", ns($realtime));
    $finish;
  end

endmodule
