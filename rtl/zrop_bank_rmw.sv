// Read, compare and write stages of a bank, from the SRAM read edge to the write register.
module zrop_bank_rmw
  import zrop_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              rst_n,

  // ISSUE REGISTER (E7)
  input  logic                              issue_hit,
  input  logic                              issue_readout,
  input  logic [INDEX_BITS-1:0]             issue_index,
  input  logic [KEY_BITS-1:0]               issue_key,

  // SRAMS
  output logic [SRAMS-1:0]                  sram_read_enable,
  output logic [SRAM_ROW_BITS-1:0]          sram_read_row,
  input  logic [SRAMS-1:0][KEY_BITS-1:0]    sram_read_data,
  output logic [SRAMS-1:0]                  sram_write_enable,
  output logic [SRAM_ROW_BITS-1:0]          sram_write_row,
  output logic [KEY_BITS-1:0]               sram_write_data,

  // VALID BITS
  output logic [INDEX_BITS-1:0]             valid_read_index,
  input  logic                              valid_read_bit,
  output logic                              valid_write,
  output logic [INDEX_BITS-1:0]             valid_write_index,

  // IN-FLIGHT STAGES
  output logic [2:0]                        stage_hit,          // fetch, data and write stages
  output logic [2:0][INDEX_BITS-1:0]        stage_index,
  output logic                              stages_busy,

  // READOUT
  output logic                              read_data_valid,
  output logic [KEY_BITS-1:0]               read_data
);

  localparam int SRAM_BITS = INDEX_BITS - SRAM_ROW_BITS;

  // SRAM READ (E8)
  logic [SRAM_BITS-1:0] issue_sram;

  assign issue_sram = issue_index[INDEX_BITS-1:SRAM_ROW_BITS];
  assign sram_read_row = issue_index[SRAM_ROW_BITS-1:0];

  always_comb begin
    for (int m = 0; m < SRAMS; m++) begin
      sram_read_enable[m] = (issue_hit | issue_readout) & (issue_sram == SRAM_BITS'(m));
    end
  end

  // FETCH STAGE
  logic                  fetch_hit;
  logic                  fetch_readout;
  logic [INDEX_BITS-1:0] fetch_index;
  logic [KEY_BITS-1:0]   fetch_key;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fetch_hit <= 1'b0;
      fetch_readout <= 1'b0;
    end else begin
      fetch_hit <= issue_hit;
      fetch_readout <= issue_readout;
    end
  end

  always_ff @(posedge clk_core) begin
    fetch_index <= issue_index;
    fetch_key <= issue_key;
  end

  // The valid-bit lookup has its own copy of the index, to keep its large select
  // fanout away from the in-flight compares. It loads only for an access, which
  // also keeps synthesis from merging it with fetch_index.
  always_ff @(posedge clk_core) begin
    if (issue_hit || issue_readout) begin
      valid_read_index <= issue_index;
    end
  end

  // DATA STAGE (E9)
  logic                  data_hit;
  logic                  data_readout;
  logic [INDEX_BITS-1:0] data_index;
  logic [KEY_BITS-1:0]   data_key;
  logic [KEY_BITS-1:0]   data_word;
  logic                  data_present;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      data_hit <= 1'b0;
      data_readout <= 1'b0;
    end else begin
      data_hit <= fetch_hit;
      data_readout <= fetch_readout;
    end
  end

  always_ff @(posedge clk_core) begin
    data_index <= fetch_index;
    data_key <= fetch_key;
    data_word <= sram_read_data[fetch_index[INDEX_BITS-1:SRAM_ROW_BITS]];
    data_present <= valid_read_bit;
  end

  // COMPARE AND WRITE REGISTER (E10)
  // For a hit the register keeps the hit's key, which is written only when it
  // is nearer than the stored word or the sample is empty. For a readout read
  // it holds the word returned on read_data.
  logic                  write_hit;
  logic                  write_enable;
  logic                  write_readout;
  logic [INDEX_BITS-1:0] write_index;
  logic [KEY_BITS-1:0]   write_key;
  logic                  nearer;

  assign nearer = data_key < data_word;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_hit <= 1'b0;
      write_enable <= 1'b0;
      write_readout <= 1'b0;
    end else begin
      write_hit <= data_hit;
      write_enable <= data_hit & (~data_present | nearer);
      write_readout <= data_readout;
    end
  end

  always_ff @(posedge clk_core) begin
    write_index <= data_index;
    if (data_readout) begin
      write_key <= data_present ? data_word : '1;
    end else begin
      write_key <= data_key;
    end
  end

  // SRAM WRITE (E11)
  assign sram_write_row = write_index[SRAM_ROW_BITS-1:0];
  assign sram_write_data = write_key;
  assign valid_write = write_enable;
  assign valid_write_index = write_index;

  always_comb begin
    for (int m = 0; m < SRAMS; m++) begin
      sram_write_enable[m] = write_enable & (write_index[INDEX_BITS-1:SRAM_ROW_BITS] == SRAM_BITS'(m));
    end
  end

  // OUTPUTS
  assign stage_hit = {write_hit, data_hit, fetch_hit};
  assign stage_index = {write_index, data_index, fetch_index};
  assign stages_busy = fetch_hit | fetch_readout | data_hit | data_readout | write_hit | write_readout;
  assign read_data_valid = write_readout;
  assign read_data = write_key;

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
      assert (!((issue_hit || issue_readout) && write_enable && issue_index == write_index));
    end
  end

endmodule
