// Two-port 128x64 SRAM of a bank, with the enables held low in scan mode.
module zrop_sram_2p128x64
  import zrop_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     scan_mode,

  // READ PORT
  input  logic                     read_enable,
  input  logic [SRAM_ROW_BITS-1:0] read_row,
  output logic [KEY_BITS-1:0]      read_data,

  // WRITE PORT
  input  logic                     write_enable,
  input  logic [SRAM_ROW_BITS-1:0] write_row,
  input  logic [KEY_BITS-1:0]      write_data
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk_core),
    .ren_in    (read_enable & ~scan_mode),
    .raddr_in  (read_row),
    .rdata_out (read_data),
    .wclk      (clk_core),
    .wen_in    (write_enable & ~scan_mode),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  ({KEY_BITS{1'b1}})
  );

endmodule
