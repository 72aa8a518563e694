// Two-flop synchronizer for a level that crosses into the clock of this instance.
module zrop_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,        // synchronous; tie high for a synchronizer without reset
  input  logic [WIDTH-1:0] in_async,
  output logic [WIDTH-1:0] out_sync
);

  logic [WIDTH-1:0] sync_stage1;         // metastable stage, kept out of scan by its name
  logic [WIDTH-1:0] sync_stage2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_stage1 <= '0;
      sync_stage2 <= '0;
    end else begin
      sync_stage1 <= in_async;
      sync_stage2 <= sync_stage1;
    end
  end

  assign out_sync = sync_stage2;

endmodule
