// Core-domain registers and event counters reached over the register ring.
module zrop_regs
  import zrop_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // ACCESS FROM THE CROSSING
  input  logic                access_valid,
  input  logic                access_write,
  input  logic [7:0]          access_address,
  input  logic [31:0]         access_data,
  output logic [31:0]         access_read_data,
  output logic                access_error,

  // TILE CONTROL
  input  logic [TAG_BITS-1:0] tile_tag,
  input  tile_state_t         tile_state,
  input  logic [PORTS-1:0]    ports_ended,
  input  logic [BANKS-1:0]    banks_drained,
  output logic                tag_write,
  output logic [TAG_BITS-1:0] tag_data,
  output logic                force_write,
  output logic [TAG_BITS-1:0] force_tag,

  // EVENTS
  input  logic [PORTS-1:0]    event_accepted,
  input  logic [PORTS-1:0]    event_stale,
  input  logic [PORTS-1:0]    event_reserved,
  input  logic [PORTS-1:0]    event_window_merged,
  input  logic [BANKS-1:0]    event_queued,
  input  logic [BANKS-1:0]    event_queue_merged,
  input  logic                event_tile
);

  localparam int COUNTERS = 13;

  // Counter numbers
  localparam int HITS_PORT0 = 0;          // to 3
  localparam int DROPPED_TAG = 4;
  localparam int DROPPED_OPCODE = 5;
  localparam int WINDOW_MERGES = 6;
  localparam int QUEUED_BANK0 = 7;        // to 10
  localparam int QUEUE_MERGES = 11;
  localparam int TILES = 12;

  logic [PORTS-1:0]                accepted_q;
  logic [PORTS-1:0]                stale_q;
  logic [PORTS-1:0]                reserved_q;
  logic [PORTS-1:0]                window_merged_q;
  logic [BANKS-1:0]                queued_q;
  logic [BANKS-1:0]                queue_merged_q;
  logic                            tile_q;
  logic [COUNTERS-1:0][2:0]        increment;
  logic [COUNTERS-1:0]             counter_hit;
  logic [COUNTERS-1:0]             counter_clear;
  logic [COUNTERS-1:0]             counter_enable;
  logic [COUNTERS-1:0]             counter_clk;
  logic [COUNTERS-1:0][31:0]       count;
  logic                            counter_address;
  logic [31:0]                     counter_value;
  logic [31:0]                     status;

  // EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_q <= '0;
      stale_q <= '0;
      reserved_q <= '0;
      window_merged_q <= '0;
      queued_q <= '0;
      queue_merged_q <= '0;
      tile_q <= 1'b0;
    end else begin
      accepted_q <= event_accepted;
      stale_q <= event_stale;
      reserved_q <= event_reserved;
      window_merged_q <= event_window_merged;
      queued_q <= event_queued;
      queue_merged_q <= event_queue_merged;
      tile_q <= event_tile;
    end
  end

  // INCREMENTS
  always_comb begin
    logic [2:0] stale_sum;
    logic [2:0] reserved_sum;
    logic [2:0] window_sum;
    logic [2:0] queue_sum;

    stale_sum = '0;
    reserved_sum = '0;
    window_sum = '0;
    queue_sum = '0;
    for (int port = 0; port < PORTS; port++) begin
      stale_sum = stale_sum + 3'(stale_q[port]);
      reserved_sum = reserved_sum + 3'(reserved_q[port]);
      window_sum = window_sum + 3'(window_merged_q[port]);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      queue_sum = queue_sum + 3'(queue_merged_q[bank]);
    end

    for (int port = 0; port < PORTS; port++) begin
      increment[HITS_PORT0 + port] = {2'b00, accepted_q[port]};
    end
    increment[DROPPED_TAG] = stale_sum;
    increment[DROPPED_OPCODE] = reserved_sum;
    increment[WINDOW_MERGES] = window_sum;
    for (int bank = 0; bank < BANKS; bank++) begin
      increment[QUEUED_BANK0 + bank] = {2'b00, queued_q[bank]};
    end
    increment[QUEUE_MERGES] = queue_sum;
    increment[TILES] = {2'b00, tile_q};
  end

  // ADDRESS DECODE
  always_comb begin
    counter_hit = '0;
    counter_address = 1'b1;
    case (access_address)
      REG_HITS_PORT0:          counter_hit[HITS_PORT0] = 1'b1;
      REG_HITS_PORT0 + 8'd1:   counter_hit[HITS_PORT0 + 1] = 1'b1;
      REG_HITS_PORT0 + 8'd2:   counter_hit[HITS_PORT0 + 2] = 1'b1;
      REG_HITS_PORT0 + 8'd3:   counter_hit[HITS_PORT0 + 3] = 1'b1;
      REG_DROPPED_TAG:         counter_hit[DROPPED_TAG] = 1'b1;
      REG_DROPPED_OPCODE:      counter_hit[DROPPED_OPCODE] = 1'b1;
      REG_WINDOW_MERGES:       counter_hit[WINDOW_MERGES] = 1'b1;
      REG_QUEUED_BANK0:        counter_hit[QUEUED_BANK0] = 1'b1;
      REG_QUEUED_BANK0 + 8'd1: counter_hit[QUEUED_BANK0 + 1] = 1'b1;
      REG_QUEUED_BANK0 + 8'd2: counter_hit[QUEUED_BANK0 + 2] = 1'b1;
      REG_QUEUED_BANK0 + 8'd3: counter_hit[QUEUED_BANK0 + 3] = 1'b1;
      REG_QUEUE_MERGES:        counter_hit[QUEUE_MERGES] = 1'b1;
      REG_TILES:               counter_hit[TILES] = 1'b1;
      default:                 counter_address = 1'b0;
    endcase
  end

  assign counter_clear = counter_hit & {COUNTERS{access_valid & access_write}};

  // COUNTERS
  // Each counter is clocked only in a cycle that changes it. A clear wins over
  // an event in the same cycle.
  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
    assign counter_enable[counter] = ~rst_n | counter_clear[counter] | (increment[counter] != '0);

    zrop_clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_enable[counter]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk[counter])
    );

    logic [31:0] value;

    always_ff @(posedge counter_clk[counter]) begin
      if (!rst_n | counter_clear[counter]) begin
        value <= '0;
      end else begin
        value <= value + 32'(increment[counter]);
      end
    end

    assign count[counter] = value;
  end

  // READ
  always_comb begin
    counter_value = '0;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (counter_hit[counter]) begin
        counter_value = count[counter];
      end
    end
  end

  assign status = {20'd0, banks_drained, ports_ended, tile_state, tile_tag};

  always_comb begin
    access_read_data = '0;
    access_error = 1'b0;
    case (access_address)
      REG_ID: begin
        access_read_data = ZROP_ID;
        access_error = access_write;
      end
      REG_STATUS: begin
        access_read_data = status;
        access_error = access_write;
      end
      REG_TILE_TAG: begin
        access_read_data = {30'd0, tile_tag};
      end
      REG_FORCE_CLOSE: begin
        access_read_data = '0;
      end
      default: begin
        access_read_data = counter_value;
        access_error = ~counter_address;
      end
    endcase
  end

  // TILE CONTROL WRITES
  assign tag_write = access_valid & access_write & (access_address == REG_TILE_TAG);
  assign tag_data = access_data[TAG_BITS-1:0];
  assign force_write = access_valid & access_write & (access_address == REG_FORCE_CLOSE);
  assign force_tag = access_data[TAG_BITS-1:0];

endmodule
