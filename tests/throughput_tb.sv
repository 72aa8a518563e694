// Sustained hit throughput at the four ports, with and without repeated samples.
`timescale 1ns/1ps

module throughput_tb;
  import zrop_pkg::*;

  localparam realtime PERIOD = 1.176;
  localparam int CYCLES = 1000;
  localparam int GROUPS = CYCLES + 1;        // a port sends at most one hit a cycle
  localparam int STREAMS = 96;
  localparam int FREE_DISTANCE = 5;          // closest repeat in a bank's hits that costs nothing
  localparam int INTERFACE_DISTANCE = 17;    // Saltation-ZROP interface, Throughput: none within 16 hits
  localparam int NONE = GROUPS;              // no repeat, or no stall

  typedef enum int {OWN, MIXED} order_t;     // port N to bank N, or a new bank order every cycle
  typedef enum int {FRESH, DRAWN, SPACED, CYCLE} pixels_t;
  typedef enum int {ANY_PORT, OTHER_PORT, SAME_PORT} repeat_port_t;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [3:0] hit_valid = '0;
  logic [3:0] hit_ready;
  logic [3:0][79:0] hit_data = '0;
  logic readout_valid;
  logic [255:0] readout_data;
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
    .readout_ready(1'b1),
    .readout_data(readout_data),
    .ring_in_valid(1'b0),
    .ring_in_data('0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_node_id(4'd1),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk_core = ~clk_core;
  always #2.0 clk_ring = ~clk_ring;

  // STREAM TABLE
  int stream_count = 0;
  string stream_name [STREAMS];
  order_t stream_order [STREAMS];
  pixels_t stream_pixels [STREAMS];
  int stream_span [STREAMS];                 // samples a bank draws from or cycles through
  int stream_first [STREAMS];                // group of the first repeat, 0 for none
  int stream_period [STREAMS];               // groups between repeats, 0 for one repeat
  int stream_distance [STREAMS];             // a repeat copies the bank's sample this many hits before
  int stream_bank [STREAMS];                 // bank that repeats, -1 for every bank
  repeat_port_t stream_repeat_port [STREAMS];
  int unsigned stream_seed [STREAMS];

  task automatic add(string name, order_t order, pixels_t pixels, int span, int first, int period, int distance,
                     int bank, repeat_port_t repeat_port, int unsigned seed);
    if (stream_count == STREAMS) begin
      $display("THROUGHPUT FAIL more than %0d streams", STREAMS);
      $finish;
    end
    stream_name[stream_count] = name;
    stream_order[stream_count] = order;
    stream_pixels[stream_count] = pixels;
    stream_span[stream_count] = span;
    stream_first[stream_count] = first;
    stream_period[stream_count] = period;
    stream_distance[stream_count] = distance;
    stream_bank[stream_count] = bank;
    stream_repeat_port[stream_count] = repeat_port;
    stream_seed[stream_count] = seed;
    stream_count++;
  endtask

  // RANDOM NUMBERS
  // Our own xorshift, so that a seed gives the same stream in every simulator.
  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(int count);
    return int'(random_word() % count);
  endfunction

  // STREAM
  // Group g is the g-th hit of every port, one hit to each bank. Without a
  // stall it is sent in cycle g.
  int bank_pixel [4][GROUPS];
  int group_bank [GROUPS][4];                // bank of each port's hit in a group
  logic [63:0] group_key [GROUPS][4];
  int bank_distance;                         // closest repeat of a sample in its bank's hits
  int port_distance;                         // closest repeat of a sample in one port's hits
  bit banks_apart;                           // the four hits of every group go to four banks

  function automatic bit repeats_at(int s, int group);
    if (stream_first[s] == 0 || group < stream_first[s])
      return 1'b0;
    if (stream_period[s] == 0)
      return group == stream_first[s];
    return (group - stream_first[s]) % stream_period[s] == 0;
  endfunction

  function automatic void shuffle_banks(int group);
    for (int i = 3; i > 0; i--) begin
      int j = pick(i + 1);
      int held = group_bank[group][i];
      group_bank[group][i] = group_bank[group][j];
      group_bank[group][j] = held;
    end
  endfunction

  function automatic int port_of(int group, int bank);
    for (int p = 0; p < 4; p++)
      if (group_bank[group][p] == bank)
        return p;
    return -1;
  endfunction

  task automatic build_stream(int s);
    int order [1024];
    int last [4096];

    random_state = 32'h9e37_79b9 ^ (stream_seed[s] * 32'h0101_0101 + 1);
    repeat (8) void'(random_word());

    // Pixels of each bank in a random order
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 1024; i++)
        order[i] = i;
      for (int i = 1023; i > 0; i--) begin
        int j = pick(i + 1);
        int held = order[i];
        order[i] = order[j];
        order[j] = held;
      end
      for (int g = 0; g < GROUPS; g++) begin
        case (stream_pixels[s])
          DRAWN: bank_pixel[b][g] = order[pick(stream_span[s])];
          CYCLE: bank_pixel[b][g] = order[g % stream_span[s]];
          SPACED: begin
            bit recent;
            do begin
              bank_pixel[b][g] = order[pick(stream_span[s])];
              recent = 1'b0;
              for (int back = 1; back < FREE_DISTANCE && back <= g; back++)
                recent = recent | (bank_pixel[b][g - back] == bank_pixel[b][g]);
            end while (recent);
          end
          default: bank_pixel[b][g] = order[g];
        endcase
      end
    end

    // Bank order and keys
    for (int g = 0; g < GROUPS; g++) begin
      for (int p = 0; p < 4; p++) begin
        group_bank[g][p] = p;
        group_key[g][p] = {random_word(), random_word()};
      end
      if (stream_order[s] == MIXED)
        shuffle_banks(g);
    end

    // Repeats
    // A repeat that must come from another port, or from the same one, redraws
    // its cycle's bank order until it does.
    for (int g = 0; g < GROUPS; g++) begin
      if (repeats_at(s, g)) begin
        for (int b = 0; b < 4; b++) begin
          if (stream_bank[s] < 0 || stream_bank[s] == b) begin
            bank_pixel[b][g] = bank_pixel[b][g - stream_distance[s]];
            if (stream_order[s] == MIXED && stream_repeat_port[s] != ANY_PORT) begin
              while ((port_of(g, b) == port_of(g - stream_distance[s], b)) != (stream_repeat_port[s] == SAME_PORT))
                shuffle_banks(g);
            end
          end
        end
      end
    end

    // Closest repeats and the bank rule
    banks_apart = 1'b1;
    for (int g = 0; g < GROUPS; g++)
      for (int p = 0; p < 4; p++)
        for (int q = p + 1; q < 4; q++)
          if (group_bank[g][p] == group_bank[g][q])
            banks_apart = 1'b0;

    bank_distance = NONE;
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 1024; i++)
        last[i] = -1;
      for (int g = 0; g < GROUPS; g++) begin
        if (last[bank_pixel[b][g]] >= 0 && g - last[bank_pixel[b][g]] < bank_distance)
          bank_distance = g - last[bank_pixel[b][g]];
        last[bank_pixel[b][g]] = g;
      end
    end

    port_distance = NONE;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 4096; i++)
        last[i] = -1;
      for (int g = 0; g < GROUPS; g++) begin
        int sample = 4 * bank_pixel[group_bank[g][p]][g] + group_bank[g][p];
        if (last[sample] >= 0 && g - last[sample] < port_distance)
          port_distance = g - last[sample];
        last[sample] = g;
      end
    end
  endtask

  function automatic logic [79:0] hit_word(int port, int group);
    int bank = group_bank[group][port];
    logic [9:0] pixel = 10'(bank_pixel[bank][group]);
    return {2'd0, 2'd0, pixel, 2'(bank), group_key[group][port]};
  endfunction

  function automatic string number_text(int value);
    return value == NONE ? "none" : $sformatf("%0d", value);
  endfunction

  // RUN ONE STREAM
  int hits;
  int port_stalls;
  int lane_waits;
  int bank_stalls;
  int last_stall;
  int failures = 0;

  task automatic run_stream(int s);
    int sent [4];
    int wait_cycles = 0;

    @(negedge clk_core);
    hit_valid = '0;
    rst_core_n = 1'b0;
    repeat (8) @(negedge clk_core);
    rst_core_n = 1'b1;
    while (hit_ready !== 4'b1111) begin
      if (wait_cycles++ > 100) begin
        $display("THROUGHPUT FAIL %s: the hit ports did not open after the core reset", stream_name[s]);
        $finish;
      end
      @(negedge clk_core);
    end

    // Valid, data and the sampled ready belong to the cycle that ends at the next rising edge
    hits = 0;
    port_stalls = 0;
    lane_waits = 0;
    bank_stalls = 0;
    last_stall = NONE;
    sent = '{default: 0};
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int p = 0; p < 4; p++) begin
        hit_data[p] = hit_word(p, sent[p]);
        hit_valid[p] = 1'b1;
      end
      for (int p = 0; p < 4; p++) begin
        if (hit_ready[p] === 1'b1) begin
          hits++;
          sent[p]++;
        end else begin
          port_stalls++;
          last_stall = cycle;
        end
      end
      // Lane heads and bank inputs are probed inside the RTL, so the bench runs on the RTL only
      for (int lane = 0; lane < 4; lane++)
        if (dut.u_ingress.u_coalescer.head_present[lane] === 1'b1 && dut.u_ingress.head_grant[lane] !== 1'b1)
          lane_waits++;
      for (int b = 0; b < 4; b++)
        if (dut.bank_hit_valid[b] === 1'b1 && dut.bank_hit_ready[b] !== 1'b1)
          bank_stalls++;
      @(negedge clk_core);
    end
    hit_valid = '0;
    repeat (40) @(negedge clk_core);
  endtask

  // STREAMS
  initial begin
    int free_distance = FREE_DISTANCE;
    int inside_count = 0;
    string outside_list = "";
    string failed_list = "";

    // A shorter distance here admits streams that stall, for the bad case
    void'($value$plusargs("distance=%d", free_distance));

    // Four banks a cycle in a new order, with and without repeats
    for (int seed = 1; seed <= 6; seed++)
      add($sformatf("mixed-s%0d", seed), MIXED, FRESH, 0, 0, 0, 0, 0, ANY_PORT, seed);
    for (int seed = 1; seed <= 6; seed++)
      add($sformatf("mixed-every100-s%0d", seed), MIXED, FRESH, 0, 50, 100, 1, 0, ANY_PORT, seed);
    for (int seed = 1; seed <= 8; seed++)
      add($sformatf("mixed-once-s%0d", seed), MIXED, FRESH, 0, 100, 0, 1, 0, ANY_PORT, seed);

    // Port N on bank N, samples drawn from 32 of the bank
    for (int seed = 1; seed <= 4; seed++)
      add($sformatf("own-drawn32-s%0d", seed), OWN, DRAWN, 32, 0, 0, 0, 0, ANY_PORT, seed);

    // Repeat distance with port N on bank N
    add("own-s1", OWN, FRESH, 0, 0, 0, 0, 0, ANY_PORT, 1);
    for (int distance = 1; distance <= 8; distance++)
      add($sformatf("own-every25-d%0d", distance), OWN, FRESH, 0, 25, 25, distance, -1, ANY_PORT, 1);
    add("own-every25-d12", OWN, FRESH, 0, 25, 25, 12, -1, ANY_PORT, 1);
    add("own-every25-d16", OWN, FRESH, 0, 25, 25, 16, -1, ANY_PORT, 1);
    add("own-every25-d17", OWN, FRESH, 0, 25, 25, 17, -1, ANY_PORT, 1);
    for (int distance = 1; distance <= 5; distance++)
      add($sformatf("own-once-d%0d", distance), OWN, FRESH, 0, 100, 0, distance, 0, ANY_PORT, 1);
    for (int span = 1; span <= 6; span++)
      add($sformatf("own-cycle%0d", span), OWN, CYCLE, span, 0, 0, 0, 0, ANY_PORT, 1);
    add("own-spaced6-s1", OWN, SPACED, 6, 0, 0, 0, 0, ANY_PORT, 1);
    for (int seed = 1; seed <= 2; seed++)
      add($sformatf("own-spaced8-s%0d", seed), OWN, SPACED, 8, 0, 0, 0, 0, ANY_PORT, seed);

    // Repeat distance with a new bank order every cycle
    for (int distance = 2; distance <= 8; distance++)
      add($sformatf("mixed-every100-d%0d-s1", distance), MIXED, FRESH, 0, 50, 100, distance, 0, ANY_PORT, 1);
    add("mixed-every100-d16-s1", MIXED, FRESH, 0, 50, 100, 16, 0, ANY_PORT, 1);
    for (int distance = 2; distance <= 5; distance++)
      for (int seed = 1; seed <= 3; seed++)
        add($sformatf("mixed-once-d%0d-s%0d", distance, seed), MIXED, FRESH, 0, 100, 0, distance, 0, ANY_PORT, seed);
    add("mixed-every25-d5-s1", MIXED, FRESH, 0, 25, 25, 5, -1, ANY_PORT, 1);
    for (int span = 1; span <= 6; span++)
      add($sformatf("mixed-cycle%0d-s1", span), MIXED, CYCLE, span, 0, 0, 0, 0, ANY_PORT, 1);
    add("mixed-spaced6-s1", MIXED, SPACED, 6, 0, 0, 0, 0, ANY_PORT, 1);
    for (int seed = 1; seed <= 2; seed++)
      add($sformatf("mixed-spaced8-s%0d", seed), MIXED, SPACED, 8, 0, 0, 0, 0, ANY_PORT, seed);

    // Per port or per bank: a distance-1 repeat from another port, and from the same port
    for (int seed = 1; seed <= 3; seed++) begin
      add($sformatf("mixed-every100-other-s%0d", seed), MIXED, FRESH, 0, 50, 100, 1, 0, OTHER_PORT, seed);
      add($sformatf("mixed-every100-same-s%0d", seed), MIXED, FRESH, 0, 50, 100, 1, 0, SAME_PORT, seed);
    end

    #20.1;
    rst_ring_n = 1'b1;
    for (int s = 0; s < stream_count; s++) begin
      bit within_rule;
      string order;
      string place;
      string figure;

      build_stream(s);
      within_rule = banks_apart && bank_distance >= free_distance;
      order = stream_order[s] == OWN ? "own" : "mixed";
      place = within_rule ? "inside" : "outside";
      if (stream_order[s] == OWN && port_distance >= INTERFACE_DISTANCE)
        place = {place, ", also inside the interface rule"};
      run_stream(s);

      figure = $sformatf("%0d.%03d", hits / CYCLES, hits % CYCLES);
      $display("STREAM %-24s %-5s seed %0d, bank repeat %s, port repeat %s: %s hits a cycle, port stalls %0d, lane waits %0d, bank stalls %0d, last port stall %s, %s",
               stream_name[s], order, stream_seed[s], number_text(bank_distance),
               number_text(port_distance), figure, port_stalls, lane_waits, bank_stalls, number_text(last_stall),
               place);
      if (!within_rule) begin
        outside_list = {outside_list, " ", stream_name[s], " ", figure};
      end else begin
        inside_count++;
        if (hits != 4 * CYCLES || port_stalls != 0 || lane_waits != 0 || bank_stalls != 0) begin
          failures++;
          failed_list = {failed_list, " ", stream_name[s]};
        end
      end
    end

    $display("THROUGHPUT outside the rule (bank repeat under %0d):%s", free_distance, outside_list);
    if (inside_count == 0)
      $display("THROUGHPUT FAIL no stream inside the rule");
    else if (failures == 0)
      $display("THROUGHPUT PASS %0d streams inside the rule at 4.000 hits a cycle without a stall", inside_count);
    else
      $display("THROUGHPUT FAIL %0d of %0d streams inside the rule below 4.000 or stalled:%s", failures,
               inside_count, failed_list);
    $finish;
  end

endmodule
