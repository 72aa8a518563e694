// Shifts a random pattern through every scan chain of a level's netlist and checks its arrival.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int WIDTH = `SCAN_WIDTH;
  localparam int PATTERN = 256;      // checked bits a chain
  localparam int CYCLES = `SCAN_LONGEST + PATTERN + 1;
  localparam real PERIOD_NS = 10.0;  // shift clock, 100 MHz

  // CHAIN TABLE
  int chains;
  int port [WIDTH];
  int length [WIDTH];
  int inverts [WIDTH];
  int longest;

  // STIMULUS AND RESPONSE
  logic clk;
  logic [WIDTH-1:0] scan_in;
  logic [WIDTH-1:0] scan_out;
  logic [WIDTH-1:0] sent [CYCLES];  // by shift, then scan port
  logic [WIDTH-1:0] seen [CYCLES];

  scan_shift_dut dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  task automatic read_table;
    string path;
    int file;
    int fields;
    int bit_index;
    int stages;
    int polarity;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN-SHIFT FAIL no +chains= table given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN-SHIFT FAIL cannot open %s", path);
      $finish;
    end
    chains = 0;
    longest = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d\n", bit_index, stages, polarity);
      if (fields == 3) begin
        port[chains] = bit_index;
        length[chains] = stages;
        inverts[chains] = polarity;
        if (stages > longest)
          longest = stages;
        chains++;
      end else if (fields != -1) begin
        $display("SCAN-SHIFT FAIL unparsed line in %s", path);
        $finish;
      end
    end
    $fclose(file);
    if (chains == 0) begin
      $display("SCAN-SHIFT FAIL %s lists no chain", path);
      $finish;
    end
  endtask

  // The delay, in shifts, after which the output repeats the input in either polarity,
  // or -1 if it never does.
  function automatic int arrival(int chain, int cycles);
    int bit_index;
    bit same;
    bit inverse;
    bit_index = port[chain];
    for (int delay = 0; delay + PATTERN <= cycles; delay++) begin
      same = 1;
      inverse = 1;
      for (int step = 0; step < PATTERN; step++) begin
        if (seen[delay + step][bit_index] !== sent[step][bit_index])
          same = 0;
        if (seen[delay + step][bit_index] !== ~sent[step][bit_index])
          inverse = 0;
      end
      if (same || inverse)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    int cycles;
    int failed;
    int wrong;
    int first_wrong;
    int found;
    logic expected;

    read_table();
    cycles = CYCLES;
    if (longest != `SCAN_LONGEST) begin
      $display("SCAN-SHIFT FAIL the table's longest chain has %0d flops, the build %0d", longest, `SCAN_LONGEST);
      $finish;
    end
    for (int step = 0; step < cycles; step++)
      for (int bit_index = 0; bit_index < WIDTH; bit_index++)
        sent[step][bit_index] = 1'($urandom);

    // SHIFT
    // Inputs change and outputs are sampled while the clock is low, so sample n holds what
    // left the chain after n rising edges.
    clk = 0;
    scan_in = '0;
    for (int step = 0; step < cycles; step++) begin
      #(PERIOD_NS / 4);
      seen[step] = scan_out;
      scan_in = sent[step];
      #(PERIOD_NS / 4);
      clk = 1;
      #(PERIOD_NS / 2);
      clk = 0;
    end

    // CHECK
    failed = 0;
    for (int chain = 0; chain < chains; chain++) begin
      wrong = 0;
      first_wrong = -1;
      for (int step = 0; step < PATTERN; step++) begin
        expected = sent[step][port[chain]] ^ 1'(inverts[chain]);
        if (seen[length[chain] + step][port[chain]] !== expected) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = step;
        end
      end
      if (wrong == 0 && inverts[chain] != 0) begin
        $display("PASS  scan_in[%0d] -> scan_out[%0d]  %0d flops, the pattern comes out inverted after %0d shifts",
                 port[chain], port[chain], length[chain], length[chain]);
      end else if (wrong == 0) begin
        $display("PASS  scan_in[%0d] -> scan_out[%0d]  %0d flops, the pattern comes out after %0d shifts",
                 port[chain], port[chain], length[chain], length[chain]);
      end else begin
        failed++;
        found = arrival(chain, cycles);
        if (found < 0)
          $display("FAIL  scan_in[%0d] -> scan_out[%0d]  %0d flops, %0d of %0d bits wrong from bit %0d, the pattern never comes out",
                   port[chain], port[chain], length[chain], wrong, PATTERN, first_wrong);
        else
          $display("FAIL  scan_in[%0d] -> scan_out[%0d]  %0d flops, %0d of %0d bits wrong, the pattern comes out after %0d shifts",
                   port[chain], port[chain], length[chain], wrong, PATTERN, found);
      end
    end
    if (failed == 0)
      $display("SCAN-SHIFT PASS %0d chains", chains);
    else
      $display("SCAN-SHIFT FAIL %0d of %0d chains", failed, chains);
    $finish;
  end

endmodule
