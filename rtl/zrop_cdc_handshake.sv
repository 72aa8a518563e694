// Core side of the four-phase crossing that carries ring requests into the core.
module zrop_cdc_handshake (
  input  logic        clk,
  input  logic        rst_n,

  // RING SIDE, HELD WHILE REQ OR ACK IS HIGH
  input  logic        req,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,
  output logic        ack,
  output logic        response_error,
  output logic [31:0] response_data,

  // REGISTER ACCESS
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_data,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  localparam int QUIET_CYCLES = 8;

  typedef enum logic [2:0] {
    SIDE_FIRST,
    SIDE_QUIET,
    SIDE_IDLE,
    SIDE_CAPTURE,
    SIDE_ACCESS,
    SIDE_ACK
  } side_state_t;

  side_state_t side_state;
  logic [3:0]  quiet;
  logic        req_sync;

  // The synchronizer has no reset, so it shows a req that stayed high through
  // a core reset as soon as the reset ends.
  zrop_sync2 #(
    .WIDTH (1)
  ) u_req_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .in_async (req),
    .out_sync (req_sync)
  );

  // HANDSHAKE
  // A req found high in the first cycle after a reset was raised before the
  // reset ended, and the core may have executed it already, so it is answered
  // with the error flag and not executed. Ack first stays low for QUIET_CYCLES
  // (9.4 ns, over two ring periods), so that the ring side sees it fall before
  // the response words change.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_state <= SIDE_FIRST;
      quiet <= 4'(QUIET_CYCLES - 1);
      ack <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (side_state)
        SIDE_FIRST: begin
          if (req_sync) begin
            side_state <= SIDE_QUIET;
          end else begin
            side_state <= SIDE_IDLE;
          end
        end
        SIDE_QUIET: begin
          quiet <= quiet - 1'b1;
          if ((quiet == '0) & req_sync) begin
            side_state <= SIDE_ACK;
            ack <= 1'b1;
          end else if (quiet == '0) begin
            side_state <= SIDE_IDLE;
          end
        end
        SIDE_IDLE: begin
          if (req_sync) begin
            side_state <= SIDE_CAPTURE;
          end
        end
        SIDE_CAPTURE: begin
          side_state <= SIDE_ACCESS;
          access_valid <= 1'b1;
        end
        SIDE_ACCESS: begin
          side_state <= SIDE_ACK;
          ack <= 1'b1;
        end
        default: begin
          if (!req_sync) begin
            side_state <= SIDE_IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // REQUEST WORDS
  // The words have been stable since before req rose, so one capture in the
  // core clock is enough.
  always_ff @(posedge clk) begin
    if (side_state == SIDE_CAPTURE) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  // RESPONSE WORDS
  // No reset: a core reset drops ack but must not change the words under a
  // ring-side capture that is already under way.
  always_ff @(posedge clk) begin
    if (side_state == SIDE_ACCESS) begin
      response_error <= access_error;
      response_data <= access_read_data;
    end else if ((side_state == SIDE_QUIET) & (quiet == '0) & req_sync) begin
      response_error <= 1'b1;
      response_data <= '0;
    end
  end

endmodule
