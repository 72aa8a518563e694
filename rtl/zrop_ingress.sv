// Ingress partition: skid buffers, coalescer window and the 4x4 crossbar to the banks.
module zrop_ingress
  import zrop_pkg::*;
(
  input  logic                             clk_core,
  input  logic                             rst_n,          // synchronous, from the reset stations

  // HIT PORTS
  input  logic [PORTS-1:0]                 hit_valid,
  output logic [PORTS-1:0]                 hit_ready,      // registered; the top gates it with reset
  input  logic [PORTS-1:0][HIT_BITS-1:0]   hit_data,

  // TILE CONTROL
  input  logic [TAG_BITS-1:0]              tile_tag,
  input  logic                             tile_open,      // one-cycle pulse, opens every port for the next tile
  input  logic                             force_close,    // one-cycle pulse, closes the ports that have not ended
  output logic [PORTS-1:0]                 port_ended,     // port has ended the current tile
  output logic                             drain_start,    // one-cycle pulse as the drain tokens leave

  // BANK CHANNELS
  output logic [BANKS-1:0]                 bank_valid,
  input  logic [BANKS-1:0]                 bank_ready,
  output logic [BANKS-1:0]                 bank_drain,
  output logic [BANKS-1:0][INDEX_BITS-1:0] bank_index,
  output logic [BANKS-1:0][KEY_BITS-1:0]   bank_key,

  // EVENTS
  output logic [PORTS-1:0]                 event_accepted, // hit taken with the current tag
  output logic [PORTS-1:0]                 event_stale,    // hit or end dropped for its tag
  output logic [PORTS-1:0]                 event_reserved, // reserved opcode dropped
  output logic [PORTS-1:0]                 event_merged,   // hit merged into a window entry

  // TEST
  input  logic                             scan_en,
  input  logic                             scan_mode,
  input  logic [2:0]                       scan_in,
  output logic [2:0]                       scan_out
);

  localparam int LANE_BITS = INDEX_BITS + 2 + KEY_BITS;

  logic [TAG_BITS-1:0]                tag;
  logic                               open_pulse;
  logic                               close_pulse;
  logic                               drained;          // drain tokens sent for this tile
  logic [1:0]                         opcode [PORTS];
  logic [PORTS-1:0]                   current;          // tag of the current tile
  logic [PORTS-1:0]                   taken;
  logic [PORTS-1:0]                   carries_hit;
  logic [PORTS-1:0]                   carries_end;
  logic [PORTS-1:0]                   reserved;
  logic [PORTS-1:0]                   skid_ready;
  logic [PORTS-1:0]                   lane_valid;
  logic [PORTS-1:0]                   lane_ready;
  logic [PORTS-1:0][LANE_BITS-1:0]    lane_data;
  logic [PORTS-1:0][INDEX_BITS+1:0]   lane_sample;
  logic [PORTS-1:0][KEY_BITS-1:0]     lane_key;
  logic [PORTS-1:0]                   head_valid;
  logic [PORTS-1:0][1:0]              head_bank;
  logic [PORTS-1:0][INDEX_BITS-1:0]   head_index;
  logic [PORTS-1:0][KEY_BITS-1:0]     head_key;
  logic [PORTS-1:0]                   head_grant;
  logic [BANKS-1:0]                   channel_ready;
  logic                               window_empty;
  logic [PORTS-1:0]                   merged;
  logic                               drain;
  logic                               drain_ready;

  // TILE CONTROL INPUTS
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tag <= '0;
      open_pulse <= 1'b0;
      close_pulse <= 1'b0;
    end else begin
      tag <= tile_tag;
      open_pulse <= tile_open;
      close_pulse <= force_close;
    end
  end

  // HIT DECODE
  // Beats are classified as they are taken. Dropped beats and ends without a
  // hit never enter the skid buffers.
  for (genvar port = 0; port < PORTS; port++) begin : g_decode
    assign opcode[port] = hit_data[port][HIT_OPCODE_LSB +: 2];
    assign current[port] = hit_data[port][HIT_TAG_LSB +: TAG_BITS] == tag;
    assign reserved[port] = opcode[port] == OP_RESERVED;
    assign carries_hit[port] = current[port] & ((opcode[port] == OP_HIT) | (opcode[port] == OP_HIT_LAST));
    assign carries_end[port] = current[port] & ((opcode[port] == OP_HIT_LAST) | (opcode[port] == OP_END));
  end

  assign hit_ready = skid_ready & ~port_ended;
  assign taken = hit_valid & hit_ready;

  // PORT STATE
  // An ended port needs no marker in its lane. Its ready stays low, so once its
  // skid buffer and E1 stage are empty every hit it sent has passed E2.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      port_ended <= '0;
    end else if (open_pulse) begin
      port_ended <= '0;
    end else begin
      port_ended <= port_ended | (taken & carries_end) | {PORTS{close_pulse}};
    end
  end

  // E0 SKID BUFFERS
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    zrop_skid #(
      .WIDTH (LANE_BITS)
    ) u_skid (
      .clk       (clk_core),
      .rst_n     (rst_n),
      .in_valid  (hit_valid[port] & ~port_ended[port] & carries_hit[port]),
      .in_ready  (skid_ready[port]),
      .in_data   (hit_data[port][LANE_BITS-1:0]),
      .out_valid (lane_valid[port]),
      .out_ready (lane_ready[port]),
      .out_data  (lane_data[port])
    );

    assign lane_sample[port] = lane_data[port][HIT_SAMPLE_LSB +: INDEX_BITS + 2];
    assign lane_key[port] = lane_data[port][HIT_KEY_LSB +: KEY_BITS];
  end

  // E1 AND E2 WINDOW
  zrop_coalescer u_coalescer (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .lane_valid    (lane_valid),
    .lane_ready    (lane_ready),
    .lane_sample   (lane_sample),
    .lane_key      (lane_key),
    .head_valid    (head_valid),
    .head_bank     (head_bank),
    .head_index    (head_index),
    .head_key      (head_key),
    .head_grant    (head_grant),
    .channel_ready (channel_ready),
    .empty         (window_empty),
    .merged        (merged)
  );

  // E3 CROSSBAR
  zrop_xbar u_xbar (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .head_valid    (head_valid),
    .head_bank     (head_bank),
    .head_index    (head_index),
    .head_key      (head_key),
    .head_grant    (head_grant),
    .channel_ready (channel_ready),
    .drain         (drain),
    .drain_ready   (drain_ready),
    .bank_valid    (bank_valid),
    .bank_ready    (bank_ready),
    .bank_drain    (bank_drain),
    .bank_index    (bank_index),
    .bank_key      (bank_key)
  );

  // DRAIN
  assign drain = (&port_ended) & ~(|lane_valid) & window_empty & drain_ready & ~drained;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      drained <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      drained <= ~open_pulse & (drained | drain);
      drain_start <= drain;
    end
  end

  // EVENTS
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      event_accepted <= '0;
      event_stale <= '0;
      event_reserved <= '0;
      event_merged <= '0;
    end else begin
      event_accepted <= taken & carries_hit;
      event_stale <= taken & ~reserved & ~current;
      event_reserved <= taken & reserved;
      event_merged <= merged;
    end
  end

  // SCAN
  // Chains are stitched into the netlist, so the output is tied here.
  assign scan_out = '0;

endmodule
