// Bank issue stage: input skid buffer, the one-cycle issue decision and the issue register.
module zrop_bank_issue
  import zrop_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              rst_n,

  // HIT CHANNEL
  input  logic                              hit_valid,
  output logic                              hit_ready,
  input  logic                              hit_drain,
  input  logic [INDEX_BITS-1:0]             hit_index,
  input  logic [KEY_BITS-1:0]               hit_key,

  // READOUT REQUEST
  input  logic                              read_valid,
  input  logic [INDEX_BITS-1:0]             read_index,

  // LATER STAGES
  input  logic [2:0]                        stage_hit,          // fetch, data and write stages
  input  logic [2:0][INDEX_BITS-1:0]        stage_index,
  input  logic                              stages_busy,

  // CONFLICT QUEUE
  output logic                              incoming_valid,
  output logic [3:0]                        incoming_flight,    // head sample matches each stage
  output logic [INDEX_BITS-1:0]             incoming_index,
  output logic [KEY_BITS-1:0]               incoming_key,
  input  logic                              incoming_match,
  input  logic                              incoming_match_issue,
  output logic                              allocate,
  output logic                              merge,
  input  logic                              queue_issue,
  input  logic [INDEX_BITS-1:0]             queue_issue_index,
  input  logic [KEY_BITS-1:0]               queue_issue_key,
  input  logic                              queue_full,
  input  logic                              queue_empty,

  // ISSUE REGISTER (E7)
  output logic                              issue_hit,
  output logic                              issue_readout,
  output logic [INDEX_BITS-1:0]             issue_index,
  output logic [KEY_BITS-1:0]               issue_key,

  // STATUS
  output logic                              drain_done,
  output logic                              event_queued,
  output logic                              event_merged
);

  // INPUT SKID BUFFER (E6)
  logic                  head_valid;
  logic                  head_drain;
  logic [INDEX_BITS-1:0] head_index;
  logic [KEY_BITS-1:0]   head_key;
  logic                  pop;

  zrop_skid #(
    .WIDTH (1 + INDEX_BITS + KEY_BITS)
  ) u_input (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .in_valid  (hit_valid),
    .in_ready  (hit_ready),
    .in_data   ({hit_drain, hit_index, hit_key}),
    .out_valid (head_valid),
    .out_ready (pop),
    .out_data  ({head_drain, head_index, head_key})
  );

  // READOUT PORT REGISTER
  logic                  read_valid_q;
  logic [INDEX_BITS-1:0] read_index_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    read_index_q <= read_index;
  end

  // IN-FLIGHT MATCH
  logic       head_hit;
  logic [3:0] flight_hit;
  logic [3:0] flight_match;
  logic       in_flight;

  assign head_hit = head_valid & ~head_drain;
  assign flight_hit = {stage_hit, issue_hit};

  always_comb begin
    flight_match[0] = issue_index == head_index;
    for (int s = 1; s < 4; s++) begin
      flight_match[s] = stage_index[s-1] == head_index;
    end
  end

  assign incoming_valid = head_hit;
  assign incoming_flight = flight_hit & flight_match;
  assign in_flight = |incoming_flight;
  assign incoming_index = head_index;
  assign incoming_key = head_key;

  // ISSUE DECISION
  // A hit to the sample of the entry that issues in this cycle takes a queue
  // slot rather than merging, because that entry leaves with its old key.
  logic allocate_need;
  logic direct;
  logic token_pop;

  assign merge = incoming_match & ~incoming_match_issue;
  assign allocate_need = head_hit & ~merge & (in_flight | incoming_match_issue);
  assign allocate = allocate_need & (~queue_full | queue_issue);
  assign direct = head_hit & ~in_flight & ~incoming_match & ~queue_issue;
  assign token_pop = head_valid & head_drain;
  assign pop = token_pop | merge | allocate | direct;

  // ISSUE REGISTER (E7)
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      issue_hit <= 1'b0;
      issue_readout <= 1'b0;
    end else begin
      issue_hit <= queue_issue | direct;
      issue_readout <= read_valid_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (queue_issue) begin
      issue_index <= queue_issue_index;
    end else if (read_valid_q) begin
      issue_index <= read_index_q;
    end else begin
      issue_index <= head_index;
    end
    issue_key <= queue_issue ? queue_issue_key : head_key;
  end

  // DRAIN
  logic drain_pending;
  logic drain_fire;

  assign drain_fire = drain_pending & ~head_valid & queue_empty & ~issue_hit & ~issue_readout & ~stages_busy;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      drain_pending <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      drain_pending <= (drain_pending & ~drain_fire) | token_pop;
      drain_done <= drain_fire;
    end
  end

  // EVENTS
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      event_queued <= 1'b0;
      event_merged <= 1'b0;
    end else begin
      event_queued <= merge | allocate;
      event_merged <= merge;
    end
  end

  // CHECKS
  logic [3:0][INDEX_BITS-1:0] flight_index;

  assign flight_index = {stage_index, issue_index};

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
      assert (!(read_valid_q && (head_valid || !queue_empty || issue_hit || |stage_hit)));
      assert (!(token_pop && drain_pending));
      for (int i = 0; i < 4; i++) begin
        for (int j = i + 1; j < 4; j++) begin
          assert (!(flight_hit[i] && flight_hit[j] && flight_index[i] == flight_index[j]));
        end
      end
    end
  end

endmodule
