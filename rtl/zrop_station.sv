// One pipeline station on a bank's channel: hit lane, reset, control and events.
module zrop_station
  import zrop_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // RESET PIPELINE
  input  logic                  reset_in_n,
  output logic                  reset_out_n,

  // HIT LANE
  input  logic                  hit_in_valid,
  output logic                  hit_in_ready,       // registered
  input  logic                  hit_in_drain,
  input  logic [INDEX_BITS-1:0] hit_in_index,
  input  logic [KEY_BITS-1:0]   hit_in_key,
  output logic                  hit_out_valid,
  input  logic                  hit_out_ready,
  output logic                  hit_out_drain,
  output logic [INDEX_BITS-1:0] hit_out_index,
  output logic [KEY_BITS-1:0]   hit_out_key,

  // TOWARD THE BANK
  input  logic                  clear_in,
  input  logic                  read_in_valid,
  input  logic [INDEX_BITS-1:0] read_in_index,
  output logic                  clear_out,
  output logic                  read_out_valid,
  output logic [INDEX_BITS-1:0] read_out_index,

  // FROM THE BANK
  input  logic                  drain_done_in,
  input  logic                  queued_in,
  input  logic                  merged_in,
  output logic                  drain_done_out,
  output logic                  queued_out,
  output logic                  merged_out
);

  localparam int LANE_BITS = 1 + INDEX_BITS + KEY_BITS;

  logic [LANE_BITS-1:0] lane_in;
  logic [LANE_BITS-1:0] lane_out;

  // RESET PIPELINE
  // The reset travels without a reset of its own, so it keeps moving while the
  // station's other flops are held.
  always_ff @(posedge clk) begin
    reset_out_n <= reset_in_n;
  end

  // HIT LANE
  assign lane_in = {hit_in_drain, hit_in_index, hit_in_key};

  zrop_skid #(
    .WIDTH (LANE_BITS)
  ) u_lane (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (hit_in_valid),
    .in_ready  (hit_in_ready),
    .in_data   (lane_in),
    .out_valid (hit_out_valid),
    .out_ready (hit_out_ready),
    .out_data  (lane_out)
  );

  assign hit_out_drain = lane_out[LANE_BITS-1];
  assign hit_out_index = lane_out[KEY_BITS +: INDEX_BITS];
  assign hit_out_key = lane_out[KEY_BITS-1:0];

  // CONTROL AND EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_out <= 1'b0;
      read_out_valid <= 1'b0;
      drain_done_out <= 1'b0;
      queued_out <= 1'b0;
      merged_out <= 1'b0;
    end else begin
      clear_out <= clear_in;
      read_out_valid <= read_in_valid;
      drain_done_out <= drain_done_in;
      queued_out <= queued_in;
      merged_out <= merged_in;
    end
  end

  always_ff @(posedge clk) begin
    read_out_index <= read_in_index;
  end

endmodule
