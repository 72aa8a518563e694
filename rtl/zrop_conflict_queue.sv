// Conflict queue of a bank: hits whose sample is in flight wait here, merged by min.
module zrop_conflict_queue
  import zrop_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // IN-FLIGHT STAGES
  input  logic [3:0]                        flight_hit,         // issue, fetch, data and write stages
  input  logic [3:0][INDEX_BITS-1:0]        flight_index,

  // INCOMING HIT
  input  logic                              incoming_valid,
  input  logic [3:0]                        incoming_flight,    // incoming sample matches each stage
  input  logic [INDEX_BITS-1:0]             incoming_index,
  input  logic [KEY_BITS-1:0]               incoming_key,
  output logic                              incoming_match,     // an entry holds the same sample
  output logic                              incoming_match_issue, // and it issues in this cycle
  input  logic                              allocate,
  input  logic                              merge,

  // ISSUE
  output logic                              issue_valid,
  output logic [INDEX_BITS-1:0]             issue_index,
  output logic [KEY_BITS-1:0]               issue_key,
  output logic                              full,
  output logic                              empty
);

  logic [QUEUE_ENTRIES-1:0]                 entry_valid;
  logic [QUEUE_ENTRIES-1:0][INDEX_BITS-1:0] entry_index;
  logic [QUEUE_ENTRIES-1:0][KEY_BITS-1:0]   entry_key;
  logic [QUEUE_ENTRIES-1:0]                 ready;

  // MATCH
  logic [QUEUE_ENTRIES-1:0] match;
  logic [QUEUE_ENTRIES-1:0] nearer;

  always_comb begin
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      match[i] = incoming_valid & entry_valid[i] & (entry_index[i] == incoming_index);
      nearer[i] = incoming_key < entry_key[i];
    end
  end

  assign incoming_match = |match;
  assign incoming_match_issue = |(match & ready);
  assign full = &entry_valid;
  assign empty = ~|entry_valid;

  // ISSUE
  // At most one entry is ready at a time (see READY BITS), so the ready bits
  // select the issuing entry directly.
  always_comb begin
    issue_index = '0;
    issue_key = '0;
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      issue_index = issue_index | ({INDEX_BITS{ready[i]}} & entry_index[i]);
      issue_key = issue_key | ({KEY_BITS{ready[i]}} & entry_key[i]);
    end
  end

  // SLOT FOR A NEW ENTRY
  // A full queue can take a hit only into the slot of the entry that issues.
  logic [QUEUE_ENTRIES-1:0] free_slot;
  logic [QUEUE_ENTRIES-1:0] slot;
  logic                     lower_free;

  always_comb begin
    lower_free = 1'b0;
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      free_slot[i] = ~entry_valid[i] & ~lower_free;
      lower_free = lower_free | ~entry_valid[i];
    end
  end

  assign slot = full ? ready : free_slot;

  // CLOCK GATE
  // The queue changes only while it holds an entry or an incoming hit meets an
  // in-flight sample. The gate is open during reset so that the flags clear.
  logic queue_clk;
  logic gate_enable;

  assign gate_enable = ~rst_n | ~empty | (incoming_valid & |incoming_flight);

  zrop_clock_gate u_gate (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // ENTRIES
  logic [QUEUE_ENTRIES-1:0] load;
  logic [QUEUE_ENTRIES-1:0] lower;

  assign load = {QUEUE_ENTRIES{allocate}} & slot;
  assign lower = {QUEUE_ENTRIES{merge}} & match & nearer;

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= load | (entry_valid & ~ready);
    end
  end

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      if (load[i]) begin
        entry_index[i] <= incoming_index;
      end
      if (load[i] || lower[i]) begin
        entry_key[i] <= incoming_key;
      end
    end
  end

  // READY BITS
  // An entry is ready once its sample has left the four in-flight stages. Only
  // the write stage retires on an edge, which frees one sample, and a ready
  // entry issues at once, so at most one entry is ever ready and no age order
  // is needed to pick the oldest.
  //
  // Readiness is registered a cycle ahead to keep the index compares off the
  // issue decision. In the next cycle the stages hold the present issue, fetch
  // and data stages plus the new issue, which can match only an entry loaded
  // now with the sample of the entry that issues.
  logic [QUEUE_ENTRIES-1:0] ready_next;
  logic [QUEUE_ENTRIES-1:0] stays_blocked;

  always_comb begin
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      stays_blocked[i] = 1'b0;
      for (int s = 0; s < 3; s++) begin
        stays_blocked[i] = stays_blocked[i] | (flight_hit[s] & (flight_index[s] == entry_index[i]));
      end
      if (load[i]) begin
        ready_next[i] = ~|incoming_flight[2:0] & ~incoming_match_issue;
      end else begin
        ready_next[i] = entry_valid[i] & ~ready[i] & ~stays_blocked[i];
      end
    end
  end

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      ready <= '0;
      issue_valid <= 1'b0;
    end else begin
      ready <= ready_next;
      issue_valid <= |ready_next;
    end
  end

  // CHECKS
  logic checking;

  // The state is unknown until the reset has acted, so the checks wait for it.
  zrop_check_start u_check_start (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .checking (checking)
  );

  logic [3:0]                    occupancy;
  logic [QUEUE_ENTRIES-1:0]      blocked;

  always_comb begin
    occupancy = '0;
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      occupancy = occupancy + {3'b000, entry_valid[i]};
      blocked[i] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        blocked[i] = blocked[i] | (flight_hit[s] & (flight_index[s] == entry_index[i]));
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (checking) begin
      assert (ready == (entry_valid & ~blocked));
      assert (issue_valid == |ready);
      assert ((ready & (ready - 1'b1)) == '0);
      assert (!(allocate && full && !issue_valid));
      assert (!(allocate && merge));
      assert (occupancy <= 4'd5);
      for (int i = 0; i < QUEUE_ENTRIES; i++) begin
        for (int j = i + 1; j < QUEUE_ENTRIES; j++) begin
          assert (!(entry_valid[i] && entry_valid[j] && entry_index[i] == entry_index[j]));
        end
      end
    end
  end

endmodule
