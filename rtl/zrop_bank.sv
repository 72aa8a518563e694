// One bank: the read-compare-write pipeline over eight SRAMs for one sample of every pixel.
module zrop_bank
  import zrop_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,           // synchronous, from the reset stations

  // HIT CHANNEL FROM S2
  input  logic                  hit_valid,
  output logic                  hit_ready,       // registered
  input  logic                  hit_drain,       // beat is the drain token, not a hit
  input  logic [INDEX_BITS-1:0] hit_index,
  input  logic [KEY_BITS-1:0]   hit_key,

  // TILE CONTROL
  input  logic                  clear,           // one-cycle pulse, clears every valid bit
  output logic                  drain_done,      // one-cycle pulse once the token and all hits ahead of it are written

  // READOUT
  input  logic                  read_valid,      // no backpressure on the return
  input  logic [INDEX_BITS-1:0] read_index,
  output logic                  read_data_valid,
  output logic [KEY_BITS-1:0]   read_data,       // all ones for a sample no hit reached

  // EVENTS
  output logic                  event_queued,    // a hit entered the conflict queue
  output logic                  event_merged,    // a hit merged into a queued entry

  // TEST
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [1:0]            scan_in,
  output logic [1:0]            scan_out
);

  // RESET AND CLEAR PORT REGISTERS
  logic reset_n;
  logic clear_q;

  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= clear;
    end
  end

  // ISSUE STAGE
  logic [2:0]                        stage_hit;
  logic [2:0][INDEX_BITS-1:0]        stage_index;
  logic                              stages_busy;
  logic                              incoming_valid;
  logic [3:0]                        incoming_flight;
  logic [INDEX_BITS-1:0]             incoming_index;
  logic [KEY_BITS-1:0]               incoming_key;
  logic                              incoming_match;
  logic                              incoming_match_issue;
  logic                              allocate;
  logic                              merge;
  logic                              queue_issue;
  logic [INDEX_BITS-1:0]             queue_issue_index;
  logic [KEY_BITS-1:0]               queue_issue_key;
  logic                              queue_full;
  logic                              queue_empty;
  logic                              issue_hit;
  logic                              issue_readout;
  logic [INDEX_BITS-1:0]             issue_index;
  logic [KEY_BITS-1:0]               issue_key;

  zrop_bank_issue u_issue (
    .clk_core             (clk_core),
    .rst_n                (reset_n),
    .hit_valid            (hit_valid),
    .hit_ready            (hit_ready),
    .hit_drain            (hit_drain),
    .hit_index            (hit_index),
    .hit_key              (hit_key),
    .read_valid           (read_valid),
    .read_index           (read_index),
    .stage_hit            (stage_hit),
    .stage_index          (stage_index),
    .stages_busy          (stages_busy),
    .incoming_valid       (incoming_valid),
    .incoming_flight      (incoming_flight),
    .incoming_index       (incoming_index),
    .incoming_key         (incoming_key),
    .incoming_match       (incoming_match),
    .incoming_match_issue (incoming_match_issue),
    .allocate             (allocate),
    .merge                (merge),
    .queue_issue          (queue_issue),
    .queue_issue_index    (queue_issue_index),
    .queue_issue_key      (queue_issue_key),
    .queue_full           (queue_full),
    .queue_empty          (queue_empty),
    .issue_hit            (issue_hit),
    .issue_readout        (issue_readout),
    .issue_index          (issue_index),
    .issue_key            (issue_key),
    .drain_done           (drain_done),
    .event_queued         (event_queued),
    .event_merged         (event_merged)
  );

  // CONFLICT QUEUE
  zrop_conflict_queue u_queue (
    .clk_core             (clk_core),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .flight_hit           ({stage_hit, issue_hit}),
    .flight_index         ({stage_index, issue_index}),
    .incoming_valid       (incoming_valid),
    .incoming_flight      (incoming_flight),
    .incoming_index       (incoming_index),
    .incoming_key         (incoming_key),
    .incoming_match       (incoming_match),
    .incoming_match_issue (incoming_match_issue),
    .allocate             (allocate),
    .merge                (merge),
    .issue_valid          (queue_issue),
    .issue_index          (queue_issue_index),
    .issue_key            (queue_issue_key),
    .full                 (queue_full),
    .empty                (queue_empty)
  );

  // READ, COMPARE AND WRITE
  logic [SRAMS-1:0]                  sram_read_enable;
  logic [SRAM_ROW_BITS-1:0]          sram_read_row;
  logic [SRAMS-1:0][KEY_BITS-1:0]    sram_read_data;
  logic [SRAMS-1:0]                  sram_write_enable;
  logic [SRAM_ROW_BITS-1:0]          sram_write_row;
  logic [KEY_BITS-1:0]               sram_write_data;
  logic [INDEX_BITS-1:0]             valid_read_index;
  logic                              valid_read_bit;
  logic                              valid_write;
  logic [INDEX_BITS-1:0]             valid_write_index;

  zrop_bank_rmw u_rmw (
    .clk_core          (clk_core),
    .rst_n             (reset_n),
    .issue_hit         (issue_hit),
    .issue_readout     (issue_readout),
    .issue_index       (issue_index),
    .issue_key         (issue_key),
    .sram_read_enable  (sram_read_enable),
    .sram_read_row     (sram_read_row),
    .sram_read_data    (sram_read_data),
    .sram_write_enable (sram_write_enable),
    .sram_write_row    (sram_write_row),
    .sram_write_data   (sram_write_data),
    .valid_read_index  (valid_read_index),
    .valid_read_bit    (valid_read_bit),
    .valid_write       (valid_write),
    .valid_write_index (valid_write_index),
    .stage_hit         (stage_hit),
    .stage_index       (stage_index),
    .stages_busy       (stages_busy),
    .read_data_valid   (read_data_valid),
    .read_data         (read_data)
  );

  // VALID BITS
  zrop_valid_array u_valid (
    .clk_core    (clk_core),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .clear       (clear_q),
    .write       (valid_write),
    .write_index (valid_write_index),
    .read_index  (valid_read_index),
    .read_bit    (valid_read_bit)
  );

  // SRAMS
  for (genvar m = 0; m < SRAMS; m++) begin : g_sram
    zrop_sram_2p128x64 u_sram (
      .clk_core     (clk_core),
      .scan_mode    (scan_mode),
      .read_enable  (sram_read_enable[m]),
      .read_row     (sram_read_row),
      .read_data    (sram_read_data[m]),
      .write_enable (sram_write_enable[m]),
      .write_row    (sram_write_row),
      .write_data   (sram_write_data)
    );
  end

  // SCAN
  // Chains are stitched after synthesis, which drives scan_out.
  assign scan_out = '0;

endmodule
