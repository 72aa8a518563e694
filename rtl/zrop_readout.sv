// Readout sequencer: reads each pixel from all four banks and counts the beats out.
module zrop_readout
  import zrop_pkg::*;
#(
  parameter int DEPTH = 12
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,          // every bank has drained
  input  logic                  pop,            // slice 0 moved an entry to its output register
  input  logic                  transfer,       // a beat left on the readout port
  output logic                  read_valid,
  output logic [INDEX_BITS-1:0] read_index,
  output logic                  done            // beat 1,023 has been transferred
);

  logic                  issuing;
  logic [INDEX_BITS-1:0] next_index;
  logic [4:0]            outstanding;           // reads in flight plus entries in a slice
  logic [INDEX_BITS-1:0] beats;
  logic                  issue;
  logic                  last_beat;

  // A read is issued only with an entry free in every slice, counting the
  // reads still in flight, because the banks' returns cannot be stalled.
  assign issue = issuing & (outstanding < 5'(DEPTH));
  assign last_beat = transfer & (beats == INDEX_BITS'(PIXELS - 1));

  // ISSUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      next_index <= '0;
      outstanding <= '0;
      read_valid <= 1'b0;
    end else begin
      if (start) begin
        issuing <= 1'b1;
      end else if (issue & (next_index == INDEX_BITS'(PIXELS - 1))) begin
        issuing <= 1'b0;
      end
      if (issue) begin
        next_index <= next_index + 1'b1;
      end
      outstanding <= outstanding + 5'(issue) - 5'(pop);
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_index <= next_index;
  end

  // BEATS OUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats <= '0;
      done <= 1'b0;
    end else begin
      if (transfer) begin
        beats <= beats + 1'b1;
      end
      done <= last_beat;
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

  start_when_idle: assert property (@(posedge clk) disable iff (!checking) !start || (!issuing && next_index == '0));
  pop_has_credit: assert property (@(posedge clk) disable iff (!checking) !pop || outstanding != '0);

endmodule
