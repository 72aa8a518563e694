// Ray-traced visibility depth unit: keeps the nearest hit of every sample of one tile.
module zrop
  import zrop_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    clk_ring,
  input  logic                    rst_core_n,
  input  logic                    rst_ring_n,

  // HIT PORTS
  input  logic                    hit0_valid,
  output logic                    hit0_ready,
  input  logic [HIT_BITS-1:0]     hit0_data,
  input  logic                    hit1_valid,
  output logic                    hit1_ready,
  input  logic [HIT_BITS-1:0]     hit1_data,
  input  logic                    hit2_valid,
  output logic                    hit2_ready,
  input  logic [HIT_BITS-1:0]     hit2_data,
  input  logic                    hit3_valid,
  output logic                    hit3_ready,
  input  logic [HIT_BITS-1:0]     hit3_data,

  // READOUT
  output logic                    readout_valid,
  input  logic                    readout_ready,
  output logic [READOUT_BITS-1:0] readout_data,

  // REGISTER RING
  input  logic                    ring_in_valid,
  input  logic [RING_BITS-1:0]    ring_in_data,
  output logic                    ring_out_valid,
  output logic [RING_BITS-1:0]    ring_out_data,
  input  logic [3:0]              ring_node_id,

  // TEST
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [15:0]             scan_in,
  output logic [15:0]             scan_out
);

  localparam int READOUT_DEPTH = 12;

  // CORE RESET
  // The pipe after the synchronizer makes assertion follow the clock too, so
  // the port gates fall on an edge. The top's own logic stays in reset until
  // the pipe has carried the release through S1, S2 and the register inside
  // each partition, so no station holds a beat from before a partition's
  // reset, and the ports open only once every partition is running.
  logic                         core_reset_sync_n;
  logic [3:0]                   core_reset_pipe;     // [0] the plain flop after the synchronizer
  logic                         core_rst_n;          // the top's core logic
  logic                         core_port_open;
  logic                         ingress_reset_s1;
  logic                         ingress_reset_s2;

  zrop_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (core_reset_sync_n)
  );

  always_ff @(posedge clk_core) begin
    core_reset_pipe <= {core_reset_pipe[2:0], core_reset_sync_n};
    core_rst_n <= &core_reset_pipe;
    ingress_reset_s1 <= core_reset_pipe[0];
    ingress_reset_s2 <= ingress_reset_s1;
  end

  assign core_port_open = core_reset_pipe[0] & core_rst_n;

  // RING RESET
  logic                         ring_reset_sync_n;
  logic                         ring_rst_n;

  zrop_reset_sync u_ring_reset_sync (
    .clk         (clk_ring),
    .rst_async_n (rst_ring_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (ring_reset_sync_n)
  );

  always_ff @(posedge clk_ring) begin
    ring_rst_n <= ring_reset_sync_n;
  end

  // INGRESS
  logic [PORTS-1:0]                 ingress_hit_valid;
  logic [PORTS-1:0]                 ingress_hit_ready;
  logic [PORTS-1:0][HIT_BITS-1:0]   ingress_hit_data;
  logic [TAG_BITS-1:0]              tile_tag;
  logic                             tile_open;
  logic                             force_close;
  logic [PORTS-1:0]                 port_ended;
  logic                             drain_start;
  logic [BANKS-1:0]                 xbar_valid;
  logic [BANKS-1:0]                 xbar_ready;
  logic [BANKS-1:0]                 xbar_drain;
  logic [BANKS-1:0][INDEX_BITS-1:0] xbar_index;
  logic [BANKS-1:0][KEY_BITS-1:0]   xbar_key;
  logic [PORTS-1:0]                 event_accepted;
  logic [PORTS-1:0]                 event_stale;
  logic [PORTS-1:0]                 event_reserved;
  logic [PORTS-1:0]                 event_window_merged;

  // Valid is gated with ready, because the ingress leaves reset before the
  // ports open and would otherwise take a beat that was never transferred.
  assign ingress_hit_valid = {hit3_valid, hit2_valid, hit1_valid, hit0_valid} & {PORTS{core_port_open}};
  assign ingress_hit_data = {hit3_data, hit2_data, hit1_data, hit0_data};

  assign hit0_ready = ingress_hit_ready[0] & core_port_open;
  assign hit1_ready = ingress_hit_ready[1] & core_port_open;
  assign hit2_ready = ingress_hit_ready[2] & core_port_open;
  assign hit3_ready = ingress_hit_ready[3] & core_port_open;

  zrop_ingress u_ingress (
    .clk_core       (clk_core),
    .rst_n          (ingress_reset_s2),
    .hit_valid      (ingress_hit_valid),
    .hit_ready      (ingress_hit_ready),
    .hit_data       (ingress_hit_data),
    .tile_tag       (tile_tag),
    .tile_open      (tile_open),
    .force_close    (force_close),
    .port_ended     (port_ended),
    .drain_start    (drain_start),
    .bank_valid     (xbar_valid),
    .bank_ready     (xbar_ready),
    .bank_drain     (xbar_drain),
    .bank_index     (xbar_index),
    .bank_key       (xbar_key),
    .event_accepted (event_accepted),
    .event_stale    (event_stale),
    .event_reserved (event_reserved),
    .event_merged   (event_window_merged),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[10:8]),
    .scan_out       (scan_out[10:8])
  );

  // STATIONS AND READOUT SLICES
  // S1 sits in the hub, S2 in front of its bank, and slice b in front of bank b
  // (slice 0 in the hub).
  logic [BANKS-1:0]                 bank_rst_n;
  logic [BANKS-1:0]                 bank_hit_valid;
  logic [BANKS-1:0]                 bank_hit_ready;
  logic [BANKS-1:0]                 bank_hit_drain;
  logic [BANKS-1:0][INDEX_BITS-1:0] bank_hit_index;
  logic [BANKS-1:0][KEY_BITS-1:0]   bank_hit_key;
  logic [BANKS-1:0]                 bank_clear;
  logic [BANKS-1:0]                 bank_drain_done;
  logic [BANKS-1:0]                 bank_read_valid;
  logic [BANKS-1:0][INDEX_BITS-1:0] bank_read_index;
  logic [BANKS-1:0]                 bank_read_data_valid;
  logic [BANKS-1:0][KEY_BITS-1:0]   bank_read_data;
  logic [BANKS-1:0]                 bank_event_queued;
  logic [BANKS-1:0]                 bank_event_merged;
  logic [BANKS-1:0]                 drain_done;
  logic [BANKS-1:0]                 event_queued;
  logic [BANKS-1:0]                 event_queue_merged;
  logic                             clear;
  logic                             read_valid;
  logic [INDEX_BITS-1:0]            read_index;
  logic                             readout_ready_open;
  logic [BANKS-1:0]                 slice_valid;
  logic [BANKS-1:0]                 slice_pop;

  assign readout_ready_open = readout_ready & core_port_open;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_channel
    logic                  reset_s1_n;
    logic                  s1_valid;
    logic                  s1_ready;
    logic                  s1_drain;
    logic [INDEX_BITS-1:0] s1_index;
    logic [KEY_BITS-1:0]   s1_key;
    logic                  s1_clear;
    logic                  s1_read_valid;
    logic [INDEX_BITS-1:0] s1_read_index;
    logic                  s2_drain_done;
    logic                  s2_queued;
    logic                  s2_merged;

    zrop_station u_s1 (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .reset_in_n     (core_reset_pipe[0]),
      .reset_out_n    (reset_s1_n),
      .hit_in_valid   (xbar_valid[bank]),
      .hit_in_ready   (xbar_ready[bank]),
      .hit_in_drain   (xbar_drain[bank]),
      .hit_in_index   (xbar_index[bank]),
      .hit_in_key     (xbar_key[bank]),
      .hit_out_valid  (s1_valid),
      .hit_out_ready  (s1_ready),
      .hit_out_drain  (s1_drain),
      .hit_out_index  (s1_index),
      .hit_out_key    (s1_key),
      .clear_in       (clear),
      .read_in_valid  (read_valid),
      .read_in_index  (read_index),
      .clear_out      (s1_clear),
      .read_out_valid (s1_read_valid),
      .read_out_index (s1_read_index),
      .drain_done_in  (s2_drain_done),
      .queued_in      (s2_queued),
      .merged_in      (s2_merged),
      .drain_done_out (drain_done[bank]),
      .queued_out     (event_queued[bank]),
      .merged_out     (event_queue_merged[bank])
    );

    zrop_station u_s2 (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .reset_in_n     (reset_s1_n),
      .reset_out_n    (bank_rst_n[bank]),
      .hit_in_valid   (s1_valid),
      .hit_in_ready   (s1_ready),
      .hit_in_drain   (s1_drain),
      .hit_in_index   (s1_index),
      .hit_in_key     (s1_key),
      .hit_out_valid  (bank_hit_valid[bank]),
      .hit_out_ready  (bank_hit_ready[bank]),
      .hit_out_drain  (bank_hit_drain[bank]),
      .hit_out_index  (bank_hit_index[bank]),
      .hit_out_key    (bank_hit_key[bank]),
      .clear_in       (s1_clear),
      .read_in_valid  (s1_read_valid),
      .read_in_index  (s1_read_index),
      .clear_out      (bank_clear[bank]),
      .read_out_valid (bank_read_valid[bank]),
      .read_out_index (bank_read_index[bank]),
      .drain_done_in  (bank_drain_done[bank]),
      .queued_in      (bank_event_queued[bank]),
      .merged_in      (bank_event_merged[bank]),
      .drain_done_out (s2_drain_done),
      .queued_out     (s2_queued),
      .merged_out     (s2_merged)
    );

    zrop_readout_slice #(
      .DEPTH (READOUT_DEPTH)
    ) u_slice (
      .clk        (clk_core),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .data_valid (bank_read_data_valid[bank]),
      .data       (bank_read_data[bank]),
      .ready      (readout_ready_open),
      .out_valid  (slice_valid[bank]),
      .out_data   (readout_data[KEY_BITS*bank +: KEY_BITS]),
      .pop        (slice_pop[bank])
    );
  end

  // BANKS
  zrop_bank u_bank0 (
    .clk_core        (clk_core),
    .rst_n           (bank_rst_n[0]),
    .hit_valid       (bank_hit_valid[0]),
    .hit_ready       (bank_hit_ready[0]),
    .hit_drain       (bank_hit_drain[0]),
    .hit_index       (bank_hit_index[0]),
    .hit_key         (bank_hit_key[0]),
    .clear           (bank_clear[0]),
    .drain_done      (bank_drain_done[0]),
    .read_valid      (bank_read_valid[0]),
    .read_index      (bank_read_index[0]),
    .read_data_valid (bank_read_data_valid[0]),
    .read_data       (bank_read_data[0]),
    .event_queued    (bank_event_queued[0]),
    .event_merged    (bank_event_merged[0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0])
  );

  zrop_bank u_bank1 (
    .clk_core        (clk_core),
    .rst_n           (bank_rst_n[1]),
    .hit_valid       (bank_hit_valid[1]),
    .hit_ready       (bank_hit_ready[1]),
    .hit_drain       (bank_hit_drain[1]),
    .hit_index       (bank_hit_index[1]),
    .hit_key         (bank_hit_key[1]),
    .clear           (bank_clear[1]),
    .drain_done      (bank_drain_done[1]),
    .read_valid      (bank_read_valid[1]),
    .read_index      (bank_read_index[1]),
    .read_data_valid (bank_read_data_valid[1]),
    .read_data       (bank_read_data[1]),
    .event_queued    (bank_event_queued[1]),
    .event_merged    (bank_event_merged[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2])
  );

  zrop_bank u_bank2 (
    .clk_core        (clk_core),
    .rst_n           (bank_rst_n[2]),
    .hit_valid       (bank_hit_valid[2]),
    .hit_ready       (bank_hit_ready[2]),
    .hit_drain       (bank_hit_drain[2]),
    .hit_index       (bank_hit_index[2]),
    .hit_key         (bank_hit_key[2]),
    .clear           (bank_clear[2]),
    .drain_done      (bank_drain_done[2]),
    .read_valid      (bank_read_valid[2]),
    .read_index      (bank_read_index[2]),
    .read_data_valid (bank_read_data_valid[2]),
    .read_data       (bank_read_data[2]),
    .event_queued    (bank_event_queued[2]),
    .event_merged    (bank_event_merged[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4])
  );

  zrop_bank u_bank3 (
    .clk_core        (clk_core),
    .rst_n           (bank_rst_n[3]),
    .hit_valid       (bank_hit_valid[3]),
    .hit_ready       (bank_hit_ready[3]),
    .hit_drain       (bank_hit_drain[3]),
    .hit_index       (bank_hit_index[3]),
    .hit_key         (bank_hit_key[3]),
    .clear           (bank_clear[3]),
    .drain_done      (bank_drain_done[3]),
    .read_valid      (bank_read_valid[3]),
    .read_index      (bank_read_index[3]),
    .read_data_valid (bank_read_data_valid[3]),
    .read_data       (bank_read_data[3]),
    .event_queued    (bank_event_queued[3]),
    .event_merged    (bank_event_merged[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6])
  );

  // TILE CONTROL
  logic                             readout_start;
  logic                             readout_done;
  logic                             tag_write;
  logic [TAG_BITS-1:0]              tag_data;
  logic                             force_write;
  logic [TAG_BITS-1:0]              force_tag;
  tile_state_t                      tile_state;
  logic [BANKS-1:0]                 banks_drained;
  logic                             tile_done;

  zrop_tile_ctrl u_tile_ctrl (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .port_ended    (port_ended),
    .drain_start   (drain_start),
    .tile_tag      (tile_tag),
    .tile_open     (tile_open),
    .force_close   (force_close),
    .drain_done    (drain_done),
    .clear         (clear),
    .readout_start (readout_start),
    .readout_done  (readout_done),
    .tag_write     (tag_write),
    .tag_data      (tag_data),
    .force_write   (force_write),
    .force_tag     (force_tag),
    .state         (tile_state),
    .banks_drained (banks_drained),
    .tile_done     (tile_done)
  );

  // READOUT
  // Every slice takes the same returns and the same ready, so slice 0 in the
  // hub stands for all four.
  assign readout_valid = slice_valid[0] & core_port_open;

  zrop_readout #(
    .DEPTH (READOUT_DEPTH)
  ) u_readout (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .start      (readout_start),
    .pop        (slice_pop[0]),
    .transfer   (readout_valid & readout_ready),
    .read_valid (read_valid),
    .read_index (read_index),
    .done       (readout_done)
  );

  // REGISTERS
  logic                             req;
  logic                             request_write;
  logic [7:0]                       request_address;
  logic [31:0]                      request_data;
  logic                             ack;
  logic                             response_error;
  logic [31:0]                      response_data;
  logic                             access_valid;
  logic                             access_write;
  logic [7:0]                       access_address;
  logic [31:0]                      access_data;
  logic [31:0]                      access_read_data;
  logic                             access_error;

  zrop_cdc_handshake u_cdc (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .req              (req),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .ack              (ack),
    .response_error   (response_error),
    .response_data    (response_data),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_read_data (access_read_data),
    .access_error     (access_error)
  );

  zrop_regs u_regs (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_data         (access_data),
    .access_read_data    (access_read_data),
    .access_error        (access_error),
    .tile_tag            (tile_tag),
    .tile_state          (tile_state),
    .ports_ended         (port_ended),
    .banks_drained       (banks_drained),
    .tag_write           (tag_write),
    .tag_data            (tag_data),
    .force_write         (force_write),
    .force_tag           (force_tag),
    .event_accepted      (event_accepted),
    .event_stale         (event_stale),
    .event_reserved      (event_reserved),
    .event_window_merged (event_window_merged),
    .event_queued        (event_queued),
    .event_queue_merged  (event_queue_merged),
    .event_tile          (tile_done)
  );

  // RING NODE
  logic                             node_out_valid;

  zrop_ring_node u_ring_node (
    .clk             (clk_ring),
    .rst_n           (ring_rst_n),
    .node_id         (ring_node_id),
    .in_valid        (ring_in_valid),
    .in_data         (ring_in_data),
    .out_valid       (node_out_valid),
    .out_data        (ring_out_data),
    .req             (req),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .ack             (ack),
    .response_error  (response_error),
    .response_data   (response_data),
    .core_ready      (core_rst_n)
  );

  assign ring_out_valid = node_out_valid & ring_rst_n;

  // SCAN
  // The top's own chains, four in the core logic and one in the ring node,
  // are stitched into the netlist.
  assign scan_out[15:11] = '0;

  // CHECKS
  logic checking;

  // The state is unknown until the reset has acted, so the checks wait for it.
  zrop_check_start u_check_start (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .checking (checking)
  );

  slices_in_step: assert property (@(posedge clk_core) disable iff (!checking) (slice_valid == '0 || slice_valid == '1) && (slice_pop == '0 || slice_pop == '1));
  returns_in_step: assert property (@(posedge clk_core) disable iff (!checking) bank_read_data_valid == '0 || bank_read_data_valid == '1);

endmodule
