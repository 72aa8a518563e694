// Uncontended latency from a hit's acceptance at a port to the SRAM write edge in its bank.
`timescale 1ns/1ps

package latency_pkg;
  realtime write_time = 0.0;
  int writes = 0;
endpackage

module latency_monitor (
  input logic wclk,
  input logic wen_in
);
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      latency_pkg::write_time = $realtime;
      latency_pkg::writes = latency_pkg::writes + 1;
    end
  end
endmodule

bind fakeregfile_128x64 latency_monitor u_latency_monitor (.wclk(wclk), .wen_in(wen_in));

module latency_tb;
  import zrop_pkg::*;

  localparam realtime PERIOD = 1.176;
  localparam int LIMIT = 13;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [3:0] valid = '0;
  logic [3:0] ready;
  logic [3:0][79:0] data = '0;
  logic readout_valid;
  logic [255:0] readout_data;
  logic ring_out_valid;
  logic [46:0] ring_out_data;
  logic [15:0] scan_out;
  int limit = LIMIT;
  int worst = 0;
  int failures = 0;

  zrop dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .hit0_valid(valid[0]),
    .hit0_ready(ready[0]),
    .hit0_data(data[0]),
    .hit1_valid(valid[1]),
    .hit1_ready(ready[1]),
    .hit1_data(data[1]),
    .hit2_valid(valid[2]),
    .hit2_ready(ready[2]),
    .hit2_data(data[2]),
    .hit3_valid(valid[3]),
    .hit3_ready(ready[3]),
    .hit3_data(data[3]),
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

  // ONE HIT, ALONE IN THE BLOCK
  task automatic measure(input int port, input int sample, input int pixel);
    realtime accepted;
    int previous;
    int cycles;
    @(negedge clk_core);
    data[port] = {2'd0, 2'd0, pixel[9:0], sample[1:0], 64'h3f80_0000_0000_0001 + pixel};
    valid[port] = 1'b1;
    do @(posedge clk_core); while (ready[port] !== 1'b1);
    accepted = $realtime;
    previous = latency_pkg::writes;
    @(negedge clk_core);
    valid[port] = 1'b0;
    repeat (40) begin
      @(posedge clk_core);
      if (latency_pkg::writes != previous) break;
    end
    if (latency_pkg::writes == previous) begin
      failures++;
      $display("port %0d sample %0d pixel %0d: no SRAM write within 40 cycles", port, sample, pixel);
    end else begin
      cycles = int'((latency_pkg::write_time - accepted) / PERIOD);
      if (cycles > worst) worst = cycles;
      if (cycles > limit) failures++;
      $display("port %0d to bank %0d: written %0d cycles after acceptance", port, sample, cycles);
    end
    repeat (20) @(posedge clk_core);
  endtask

  initial begin
    void'($value$plusargs("limit=%d", limit));
    #20.1;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (30) @(posedge clk_core);
    for (int port = 0; port < 4; port++) begin
      for (int sample = 0; sample < 4; sample++) begin
        measure(port, sample, 16 * port + 4 * sample + 1);
      end
    end
    $display("LATENCY worst %0d cycles, limit %0d", worst, limit);
    if (failures == 0) $display("LATENCY PASS");
    else $display("LATENCY FAIL");
    $finish;
  end

  initial begin
    #5000;
    $display("LATENCY FAIL watchdog");
    $finish;
  end

endmodule
