// Round-robin arbiter that starts its search just above the last grant.
module zrop_rr_arbiter #(
  parameter int REQUESTERS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [REQUESTERS-1:0] request,
  input  logic                  enable,        // the granted beat is taken this cycle
  output logic [REQUESTERS-1:0] grant
);

  logic [REQUESTERS-1:0] above;               // requesters after the last grant
  logic [REQUESTERS-1:0] upper;
  logic [REQUESTERS-1:0] upper_pick;
  logic [REQUESTERS-1:0] any_pick;

  // LOWEST REQUEST, FIRST ABOVE THE LAST GRANT
  always_comb begin
    logic upper_seen;
    logic any_seen;

    upper = request & above;
    upper_seen = 1'b0;
    any_seen = 1'b0;
    for (int i = 0; i < REQUESTERS; i++) begin
      upper_pick[i] = upper[i] & ~upper_seen;
      any_pick[i] = request[i] & ~any_seen;
      upper_seen = upper_seen | upper[i];
      any_seen = any_seen | request[i];
    end
  end

  assign grant = enable ? (|upper ? upper_pick : any_pick) : '0;

  // POINTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '1;
    end else if (|grant) begin
      above <= ~(grant | (grant - 1'b1));
    end
  end

  // CHECKS
  logic checking;

  // The state is unknown until the reset has acted, so the checks wait for it.
  zrop_check_start u_check_start (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking)
  );

  grant_one: assert property (@(posedge clk) disable iff (!checking) (grant & (grant - 1'b1)) == '0);
  grant_requested: assert property (@(posedge clk) disable iff (!checking) (grant & ~request) == '0);

endmodule
