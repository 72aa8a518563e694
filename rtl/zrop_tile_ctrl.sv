// Tile sequence: accumulate, drain, readout and clear, with the tile tag.
module zrop_tile_ctrl
  import zrop_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // INGRESS
  input  logic [PORTS-1:0]    port_ended,
  input  logic                drain_start,
  output logic [TAG_BITS-1:0] tile_tag,
  output logic                tile_open,
  output logic                force_close,

  // BANKS, THROUGH THE STATIONS
  input  logic [BANKS-1:0]    drain_done,
  output logic                clear,

  // READOUT
  output logic                readout_start,
  input  logic                readout_done,

  // REGISTERS
  input  logic                tag_write,
  input  logic [TAG_BITS-1:0] tag_data,
  input  logic                force_write,
  input  logic [TAG_BITS-1:0] force_tag,
  output tile_state_t         state,
  output logic [BANKS-1:0]    banks_drained,
  output logic                tile_done
);

  logic all_ended;
  logic force_now;

  assign all_ended = &port_ended;

  // A force names its tile by tag, so a late write cannot close the next tile.
  // In CLEAR the new tag is current but port_ended still shows the old tile,
  // and the force then follows tile_open to the ingress a cycle or more later.
  assign force_now = force_write & (force_tag == tile_tag)
                   & ((state == TILE_CLEAR) | ((state == TILE_ACCUMULATE) & ~all_ended));

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= TILE_ACCUMULATE;
      banks_drained <= '0;
      readout_start <= 1'b0;
      clear <= 1'b0;
      tile_open <= 1'b0;
      tile_done <= 1'b0;
    end else begin
      readout_start <= 1'b0;
      clear <= 1'b0;
      tile_open <= 1'b0;
      tile_done <= 1'b0;
      case (state)
        TILE_ACCUMULATE: begin
          banks_drained <= banks_drained | drain_done;
          if (all_ended) begin
            state <= TILE_DRAIN;
          end
        end
        TILE_DRAIN: begin
          banks_drained <= banks_drained | drain_done;
          if (&(banks_drained | drain_done)) begin
            state <= TILE_READOUT;
            readout_start <= 1'b1;
          end
        end
        TILE_READOUT: begin
          if (readout_done) begin
            state <= TILE_CLEAR;
            banks_drained <= '0;
            clear <= 1'b1;
            tile_open <= 1'b1;
            tile_done <= 1'b1;
          end
        end
        default: begin
          // The ingress clears port_ended one or two cycles after tile_open.
          if (~all_ended) begin
            state <= TILE_ACCUMULATE;
          end
        end
      endcase
    end
  end

  // TAG AND FORCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_tag <= '0;
      force_close <= 1'b0;
    end else begin
      if (tag_write) begin
        tile_tag <= tag_data;
      end else if ((state == TILE_READOUT) & readout_done) begin
        tile_tag <= tile_tag + 1'b1;
      end
      force_close <= force_now;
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

  drain_after_ends: assert property (@(posedge clk) disable iff (!checking) !drain_start || all_ended);
  drain_done_once: assert property (@(posedge clk) disable iff (!checking) (drain_done & banks_drained) == '0);
  open_apart_from_force: assert property (@(posedge clk) disable iff (!checking) !(tile_open && force_close));

endmodule
