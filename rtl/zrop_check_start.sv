// Start of the RTL checks: the reset has held for two clock edges in a row.
module zrop_check_start (
  input  logic clk,
  input  logic rst_n,
  output logic checking
);

  // Both flops start at 0 in simulation, and only the checks read them.
  logic reset_last = 1'b0;
  logic reset_held = 1'b0;

  always_ff @(posedge clk) begin
    reset_last <= ~rst_n;
    if (~rst_n & reset_last) begin
      reset_held <= 1'b1;
    end
  end

  assign checking = reset_held & rst_n;

endmodule
