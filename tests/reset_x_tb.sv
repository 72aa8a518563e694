// Four-state check that no control output of the top is unknown once each reset has acted.
`timescale 1ns/1ps
module reset_x_tb;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic hit0_valid = 1'b0;
  logic hit1_valid = 1'b0;
  logic hit2_valid = 1'b0;
  logic hit3_valid = 1'b0;
  logic hit0_ready;
  logic hit1_ready;
  logic hit2_ready;
  logic hit3_ready;
  logic [79:0] hit0_data = '0;
  logic [79:0] hit1_data = '0;
  logic [79:0] hit2_data = '0;
  logic [79:0] hit3_data = '0;
  logic readout_valid;
  logic readout_ready = 1'b0;
  logic [255:0] readout_data;
  logic ring_in_valid = 1'b0;
  logic [46:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [46:0] ring_out_data;
  logic [3:0] ring_node_id = 4'd3;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  integer errors = 0;
  integer core_cycles = 0;
  integer ring_cycles = 0;

  zrop dut (.*);

  always #0.588 clk_core = ~clk_core;
  always #2.0 clk_ring = ~clk_ring;

  // CONTROL OUTPUTS, CORE DOMAIN
  always @(negedge clk_core) begin
    if (rst_core_n) begin
      core_cycles = core_cycles + 1;
    end
    if (core_cycles > 0 && ^{hit0_ready, hit1_ready, hit2_ready, hit3_ready, readout_valid} === 1'bx) begin
      errors = errors + 1;
      $display("unknown core control output at %0t: ready %b readout_valid %b", $time,
               {hit3_ready, hit2_ready, hit1_ready, hit0_ready}, readout_valid);
    end
  end

  // CONTROL OUTPUTS, RING DOMAIN
  always @(negedge clk_ring) begin
    if (rst_ring_n) begin
      ring_cycles = ring_cycles + 1;
    end
    if (ring_cycles > 0 && ring_out_valid === 1'bx) begin
      errors = errors + 1;
      $display("unknown ring_out_valid at %0t", $time);
    end
  end

  // RESET SEQUENCE
  // Each reset is held for a few cycles of its own clock, released, and then asserted alone once more.
  initial begin
    #20.3;
    rst_core_n = 1'b1;
    #9.1;
    rst_ring_n = 1'b1;
    #60;
    if ({hit3_ready, hit2_ready, hit1_ready, hit0_ready} !== 4'hf) begin
      errors = errors + 1;
      $display("hit ports not open after reset: %b", {hit3_ready, hit2_ready, hit1_ready, hit0_ready});
    end
    rst_core_n = 1'b0;
    #5.2;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b0;
    #12.1;
    rst_ring_n = 1'b1;
    #60;
    if (errors == 0 && core_cycles > 40 && ring_cycles > 10) begin
      $display("RESET-X PASS after %0d core and %0d ring cycles", core_cycles, ring_cycles);
    end else begin
      $display("RESET-X FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
