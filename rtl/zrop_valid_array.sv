// One valid bit a pixel for a bank, set by each SRAM write and cleared together in one cycle.
module zrop_valid_array
  import zrop_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  clear,
  input  logic                  write,
  input  logic [INDEX_BITS-1:0] write_index,
  input  logic [INDEX_BITS-1:0] read_index,
  output logic                  read_bit
);

  localparam int GROUP_SIZE = 1 << VALID_GROUP_INDEX_BITS;
  localparam int GROUPS = PIXELS / GROUP_SIZE;
  localparam int BIT_BITS = VALID_GROUP_INDEX_BITS;
  localparam int GROUP_BITS = INDEX_BITS - BIT_BITS;

  logic [PIXELS-1:0]         valid_bits;
  logic [GROUP_BITS-1:0]     write_group;
  logic [BIT_BITS-1:0]       write_bit;
  logic                      wipe;

  assign write_group = write_index[INDEX_BITS-1:BIT_BITS];
  assign write_bit = write_index[BIT_BITS-1:0];
  assign wipe = ~rst_n | clear;

  // GROUPS
  // Each group of bits has its own clock gate, opened by a write into the group,
  // by the clear and during reset.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic                        selected;
    logic                        group_clk;
    logic [GROUP_SIZE-1:0] bits;
    logic [GROUP_SIZE-1:0] set;

    assign selected = write & (write_group == GROUP_BITS'(g));

    zrop_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (wipe | selected),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_comb begin
      for (int b = 0; b < GROUP_SIZE; b++) begin
        set[b] = selected & (write_bit == BIT_BITS'(b));
      end
    end

    always_ff @(posedge group_clk) begin
      if (wipe) begin
        bits <= '0;
      end else begin
        bits <= bits | set;
      end
    end

    assign valid_bits[g*GROUP_SIZE +: GROUP_SIZE] = bits;
  end

  // READ
  assign read_bit = valid_bits[read_index];

  // CHECKS
  logic checking;

  // The state is unknown until the reset has acted, so the checks wait for it.
  zrop_check_start u_check_start (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .checking (checking)
  );

  always_ff @(posedge clk_core) begin
    if (checking) begin
      assert (!(clear && write));
    end
  end

endmodule
