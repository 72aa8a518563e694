// Crossbar from the four lane heads to the four bank channels.
module zrop_xbar
  import zrop_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // LANE HEADS
  input  logic [PORTS-1:0]                 head_valid,
  input  logic [PORTS-1:0][1:0]            head_bank,
  input  logic [PORTS-1:0][INDEX_BITS-1:0] head_index,
  input  logic [PORTS-1:0][KEY_BITS-1:0]   head_key,
  output logic [PORTS-1:0]                 head_grant,
  output logic [BANKS-1:0]                 channel_ready,  // the output register can take a beat

  // DRAIN TOKENS
  input  logic                             drain,          // one token on every bank channel
  output logic                             drain_ready,    // every channel can take a beat

  // BANK CHANNELS
  output logic [BANKS-1:0]                 bank_valid,
  input  logic [BANKS-1:0]                 bank_ready,
  output logic [BANKS-1:0]                 bank_drain,
  output logic [BANKS-1:0][INDEX_BITS-1:0] bank_index,
  output logic [BANKS-1:0][KEY_BITS-1:0]   bank_key
);

  localparam int BEAT_BITS = 1 + INDEX_BITS + KEY_BITS;

  logic [PORTS-1:0]      request [BANKS];
  logic [PORTS-1:0]      grant [BANKS];
  logic [INDEX_BITS-1:0] chosen_index [BANKS];
  logic [KEY_BITS-1:0]   chosen_key [BANKS];

  // REQUESTS
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < PORTS; lane++) begin
        request[bank][lane] = head_valid[lane] & (head_bank[lane] == 2'(bank));
      end
    end
  end

  // LANE GRANTS
  // Kept apart from the head select, because the coalescer's heads follow the grants. In one block
  // the two would wake each other without end in an event-driven simulator.
  always_comb begin
    head_grant = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      head_grant = head_grant | grant[bank];
    end
  end

  // SELECTED HEAD
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      chosen_index[bank] = '0;
      chosen_key[bank] = '0;
      for (int lane = 0; lane < PORTS; lane++) begin
        chosen_index[bank] = chosen_index[bank] | (head_index[lane] & {INDEX_BITS{grant[bank][lane]}});
        chosen_key[bank] = chosen_key[bank] | (head_key[lane] & {KEY_BITS{grant[bank][lane]}});
      end
    end
  end

  assign drain_ready = &channel_ready;

  // ARBITERS AND OUTPUT REGISTERS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    zrop_rr_arbiter #(
      .REQUESTERS (PORTS)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[bank]),
      .enable  (channel_ready[bank]),
      .grant   (grant[bank])
    );

    zrop_skid #(
      .WIDTH (BEAT_BITS)
    ) u_output (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (drain | (|grant[bank])),
      .in_ready  (channel_ready[bank]),
      .in_data   ({drain, chosen_index[bank], chosen_key[bank]}),
      .out_valid (bank_valid[bank]),
      .out_ready (bank_ready[bank]),
      .out_data  ({bank_drain[bank], bank_index[bank], bank_key[bank]})
    );
  end

  // CHECKS
  logic checking;

  // The state is unknown until the reset has acted, so the checks wait for it.
  zrop_check_start u_check_start (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking)
  );

  drain_alone: assert property (@(posedge clk) disable iff (!checking) !drain || (head_grant == '0 && drain_ready));

endmodule
