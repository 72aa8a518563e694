// Two-entry skid buffer whose input ready comes straight from a flop.
module zrop_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             load;
  logic             spare_next;

  assign take = in_valid & in_ready;
  assign load = ~out_valid | out_ready;
  assign spare_next = ~load & (spare_valid | take);

  // CONTROL
  // Ready stays low through reset and rises on the first edge after it, so no
  // beat is taken while the buffer is being cleared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (load) begin
        out_valid <= spare_valid | take;
      end
      spare_valid <= spare_next;
      in_ready <= ~spare_next;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (in_ready) begin
      spare_data <= in_data;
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

  spare_free_on_take: assert property (@(posedge clk) disable iff (!checking) !take || !spare_valid);

endmodule
