// Register ring node: passes beats on, takes this node's requests and answers them.
module zrop_ring_node
  import zrop_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0]           node_id,

  // RING
  input  logic                 in_valid,
  input  logic [RING_BITS-1:0] in_data,
  output logic                 out_valid,
  output logic [RING_BITS-1:0] out_data,

  // CROSSING TO THE CORE
  output logic                 req,
  output logic                 request_write,
  output logic [7:0]           request_address,
  output logic [31:0]          request_data,
  input  logic                 ack,
  input  logic                 response_error,
  input  logic [31:0]          response_data,
  input  logic                 core_ready      // core out of reset, from a core flop
);

  typedef enum logic [1:0] {
    NODE_IDLE,
    NODE_HOLD,
    NODE_REQ,
    NODE_RESPOND
  } node_state_t;

  node_state_t         node_state;
  logic                ack_sync;
  logic                core_ready_sync;
  logic                in_request;
  logic                in_mine;
  logic                refuse;
  logic                take;
  logic                answer;
  logic                error_q;
  logic [31:0]         data_q;
  logic [RING_BITS-1:0] refusal;
  logic [RING_BITS-1:0] response;

  // SYNCHRONIZERS
  // Neither has a reset. After a ring reset the ack synchronizer still shows
  // the core's real ack, so the first request waits for an old ack to fall.
  zrop_sync2 #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .in_async (ack),
    .out_sync (ack_sync)
  );

  zrop_sync2 #(
    .WIDTH (1)
  ) u_core_ready_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .in_async (core_ready),
    .out_sync (core_ready_sync)
  );

  // INCOMING BEAT
  assign in_request = in_valid & ~in_data[RING_RESPONSE];
  assign in_mine = in_request & (in_data[RING_NODE_LSB +: 4] == node_id);
  assign refuse = in_mine & ((node_state != NODE_IDLE) | ~core_ready_sync);
  assign take = in_mine & ~refuse;
  assign answer = ~in_valid & (node_state == NODE_RESPOND);

  assign refusal = {1'b1, in_data[RING_WRITE], 1'b1, node_id, in_data[RING_ADDRESS_LSB +: 8], 32'd0};
  assign response = {1'b1, request_write, error_q, node_id, request_address,
                     error_q ? 32'd0 : (request_write ? request_data : data_q)};

  // OUTGOING BEAT
  // A taken request leaves an empty slot, and a refused one leaves its answer
  // in the slot it would have used.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= (in_valid & ~take) | answer;
      if (refuse) begin
        out_data <= refusal;
      end else if (answer) begin
        out_data <= response;
      end else begin
        out_data <= in_data;
      end
    end
  end

  // REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_state <= NODE_IDLE;
      req <= 1'b0;
    end else begin
      case (node_state)
        NODE_IDLE: begin
          if (take) begin
            node_state <= NODE_HOLD;
          end
        end
        // Req rises a ring cycle after the take at the earliest, so after a
        // ring reset the first ack looked at was sampled two ring cycles after
        // req fell, when an ack that the old req raised has ended.
        NODE_HOLD: begin
          if (!ack_sync) begin
            node_state <= NODE_REQ;
            req <= 1'b1;
          end
        end
        NODE_REQ: begin
          if (ack_sync) begin
            node_state <= NODE_RESPOND;
            req <= 1'b0;
          end
        end
        default: begin
          if (answer) begin
            node_state <= NODE_IDLE;
          end
        end
      endcase
    end
  end

  // REQUEST WORDS
  // No reset: the words stay still under a core access that a ring reset does
  // not stop.
  always_ff @(posedge clk) begin
    if (take) begin
      request_write <= in_data[RING_WRITE];
      request_address <= in_data[RING_ADDRESS_LSB +: 8];
      request_data <= in_data[RING_DATA_LSB +: 32];
    end
  end

  // RESPONSE WORDS
  always_ff @(posedge clk) begin
    if ((node_state == NODE_REQ) & ack_sync) begin
      error_q <= response_error;
      data_q <= response_data;
    end
  end

endmodule
