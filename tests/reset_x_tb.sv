// Four-state check that no control output of any level is unknown once its reset has acted.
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
  integer core_checks = 0;
  integer ring_checks = 0;
  logic core_armed = 1'b0;
  logic ring_armed = 1'b0;

  zrop dut (.*);

  always #0.588 clk_core = ~clk_core;
  always #2.0 clk_ring = ~clk_ring;

  // CONTROL OUTPUTS
  // Every output of a level that starts, accepts, ends or counts a transfer,
  // and every scan output. Data, index and key outputs are qualified by one of
  // these and may stay unknown.
  wire [20:0] top_core = {hit3_ready, hit2_ready, hit1_ready, hit0_ready, readout_valid, scan_out};
  wire        top_ring = ring_out_valid;

  wire [35:0] ingress = {dut.u_ingress.hit_ready,          // 4
                         dut.u_ingress.port_ended,         // 4
                         dut.u_ingress.drain_start,        // 1
                         dut.u_ingress.bank_valid,         // 4
                         dut.u_ingress.bank_drain,         // 4, a flag of the beat, taken as control
                         dut.u_ingress.event_accepted,     // 4
                         dut.u_ingress.event_stale,        // 4
                         dut.u_ingress.event_reserved,     // 4
                         dut.u_ingress.event_merged,       // 4
                         dut.u_ingress.scan_out};          // 3

  wire [6:0]  bank0 = {dut.u_bank0.hit_ready, dut.u_bank0.drain_done, dut.u_bank0.read_data_valid,
                       dut.u_bank0.event_queued, dut.u_bank0.event_merged, dut.u_bank0.scan_out};
  wire [6:0]  bank1 = {dut.u_bank1.hit_ready, dut.u_bank1.drain_done, dut.u_bank1.read_data_valid,
                       dut.u_bank1.event_queued, dut.u_bank1.event_merged, dut.u_bank1.scan_out};
  wire [6:0]  bank2 = {dut.u_bank2.hit_ready, dut.u_bank2.drain_done, dut.u_bank2.read_data_valid,
                       dut.u_bank2.event_queued, dut.u_bank2.event_merged, dut.u_bank2.scan_out};
  wire [6:0]  bank3 = {dut.u_bank3.hit_ready, dut.u_bank3.drain_done, dut.u_bank3.read_data_valid,
                       dut.u_bank3.event_queued, dut.u_bank3.event_merged, dut.u_bank3.scan_out};

  `define CHECK_KNOWN(name, value) \
    if (^(value) === 1'bx) begin \
      errors = errors + 1; \
      if (errors <= 20) $display("unknown %s %b at %0.3f ns", name, value, $realtime); \
    end

  // CORE DOMAIN
  // Checked at every falling edge from the first release of the core reset on,
  // through the later core reset and the ring reset.
  always @(negedge clk_core) begin
    if (core_armed) begin
      core_checks = core_checks + 1;
      `CHECK_KNOWN("zrop core outputs", top_core)
      `CHECK_KNOWN("zrop_ingress outputs", ingress)
      `CHECK_KNOWN("zrop_bank u_bank0 outputs", bank0)
      `CHECK_KNOWN("zrop_bank u_bank1 outputs", bank1)
      `CHECK_KNOWN("zrop_bank u_bank2 outputs", bank2)
      `CHECK_KNOWN("zrop_bank u_bank3 outputs", bank3)
    end
  end

  // RING DOMAIN
  always @(negedge clk_ring) begin
    if (ring_armed) begin
      ring_checks = ring_checks + 1;
      `CHECK_KNOWN("zrop ring_out_valid", top_ring)
    end
  end

`ifdef RESET_X_BAD
  // Bank 2's input buffer never sees its reset, so its ready must be caught.
  initial force dut.u_bank2.u_issue.u_input.rst_n = 1'b1;
`endif

  // RESET SEQUENCE
  // Both resets are held and released, then the core reset is asserted alone
  // for a few cycles, then the ring reset alone.
  initial begin
    #20.3;
    rst_core_n = 1'b1;
    core_armed = 1'b1;
    #9.1;
    rst_ring_n = 1'b1;
    ring_armed = 1'b1;
    #60;
    if ({hit3_ready, hit2_ready, hit1_ready, hit0_ready} !== 4'hf) begin
      errors = errors + 1;
      $display("hit ports not open after reset: %b", {hit3_ready, hit2_ready, hit1_ready, hit0_ready});
    end
    rst_core_n = 1'b0;
    #5.2;
    rst_core_n = 1'b1;
    #40;
    rst_ring_n = 1'b0;
    #12.1;
    rst_ring_n = 1'b1;
    #60;
    if ({hit3_ready, hit2_ready, hit1_ready, hit0_ready} !== 4'hf) begin
      errors = errors + 1;
      $display("hit ports not open after the second core reset: %b", {hit3_ready, hit2_ready, hit1_ready, hit0_ready});
    end
    if (errors == 0 && core_checks > 100 && ring_checks > 30) begin
      $display("RESET-X PASS after %0d core and %0d ring cycles", core_checks, ring_checks);
    end else begin
      $display("RESET-X FAIL with %0d unknown or wrong outputs in %0d core and %0d ring cycles", errors, core_checks,
               ring_checks);
    end
    $finish;
  end

endmodule
