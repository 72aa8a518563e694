// One 64-bit slice of the readout buffer, placed in front of its bank.
module zrop_readout_slice
  import zrop_pkg::*;
#(
  parameter int DEPTH = 12
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // BANK RETURN
  input  logic                data_valid,     // never stalled: the sequencer holds a free entry for it
  input  logic [KEY_BITS-1:0] data,

  // READOUT PORT
  input  logic                ready,          // readout_ready, already gated with reset
  output logic                out_valid,
  output logic [KEY_BITS-1:0] out_data,
  output logic                pop             // an entry moved to the output register
);

  localparam int POINTER_BITS = 4;       // DEPTH up to 15
  localparam int COUNT_BITS = 4;

  logic [POINTER_BITS-1:0]           write_pointer;
  logic [POINTER_BITS-1:0]           read_pointer;
  logic [COUNT_BITS-1:0]             count;
  logic [DEPTH-1:0]                  entry_write;
  logic [DEPTH-1:0]                  entry_clk;
  logic [DEPTH-1:0][KEY_BITS-1:0]    entry;
  logic                              out_clk;

  // Every slice sees the same returns and the same ready, so all four keep
  // the same count and out_valid, and the one in the hub drives readout_valid.
  assign pop = (count != '0) & (~out_valid | ready);

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      out_valid <= 1'b0;
    end else begin
      if (data_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(data_valid) - COUNT_BITS'(pop);
      if (pop) begin
        out_valid <= 1'b1;
      end else if (ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  // ENTRIES
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    assign entry_write[slot] = data_valid & (write_pointer == POINTER_BITS'(slot));

    zrop_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[slot]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[slot])
    );

    logic [KEY_BITS-1:0] value;

    always_ff @(posedge entry_clk[slot]) begin
      value <= data;
    end

    assign entry[slot] = value;
  end

  // OUTPUT REGISTER
  zrop_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= entry[read_pointer];
  end

  // CHECKS
  logic checking;

  // The state is unknown until the reset has acted, so the checks wait for it.
  zrop_check_start u_check_start (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking)
  );

  no_overflow: assert property (@(posedge clk) disable iff (!checking) !(data_valid && count == COUNT_BITS'(DEPTH) && !pop));

endmodule
