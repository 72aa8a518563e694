// Reset synchronizer: asserts asynchronously, releases on the second clock edge.
module zrop_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic release_stage1;
  logic release_stage2;

  // Both flops are non-scan with an asynchronous clear. They are the only such flops in the design.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      release_stage1 <= 1'b0;
      release_stage2 <= 1'b0;
    end else begin
      release_stage1 <= 1'b1;
      release_stage2 <= release_stage1;
    end
  end

  // Scan drives the reset straight from the pin.
  assign rst_sync_n = scan_mode ? rst_async_n : release_stage2;

endmodule
