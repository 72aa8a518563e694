// Coalescer window: hits to one sample merge by minimum while they wait for their bank.
module zrop_coalescer
  import zrop_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // LANES FROM THE SKID BUFFERS
  input  logic [PORTS-1:0]                   lane_valid,
  output logic [PORTS-1:0]                   lane_ready,
  input  logic [PORTS-1:0][INDEX_BITS+1:0]   lane_sample,
  input  logic [PORTS-1:0][KEY_BITS-1:0]     lane_key,

  // LANE HEADS
  output logic [PORTS-1:0]                   head_valid,
  output logic [PORTS-1:0][1:0]              head_bank,
  output logic [PORTS-1:0][INDEX_BITS-1:0]   head_index,
  output logic [PORTS-1:0][KEY_BITS-1:0]     head_key,
  input  logic [PORTS-1:0]                   head_grant,
  input  logic [BANKS-1:0]                   channel_ready,  // the bank's output register can take a beat

  // STATUS
  output logic                               empty,          // nothing in E1 or the window
  output logic [PORTS-1:0]                   merged          // the lane's hit merged at E2 this cycle
);

  localparam int ENTRIES = COALESCE_ENTRIES;
  localparam int SLOT_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int SAMPLE_BITS = INDEX_BITS + 2;
  localparam int QUEUE_DEPTH = ENTRIES - 1;      // slots of a lane behind its head
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  function automatic logic [ENTRIES-1:0] below(int slot);
    return (ENTRIES'(1) << slot) - 1'b1;
  endfunction

  function automatic logic [ENTRIES-1:0] above(int slot);
    return ~((ENTRIES'(1) << slot) | below(slot));
  endfunction

  // Unsigned less-than as a balanced tree, since the subtractor form maps to a
  // carry chain that is too slow for the merge resolve.
  function automatic logic key_less(logic [KEY_BITS-1:0] a, logic [KEY_BITS-1:0] b);
    logic [KEY_BITS-1:0] less;
    logic [KEY_BITS-1:0] same;

    less = ~a & b;
    same = ~(a ^ b);
    for (int span = 1; span < KEY_BITS; span = span * 2) begin
      for (int bit_index = 0; bit_index + span < KEY_BITS; bit_index = bit_index + 2 * span) begin
        less[bit_index] = less[bit_index + span] | (same[bit_index + span] & less[bit_index]);
        same[bit_index] = same[bit_index + span] & same[bit_index];
      end
    end
    return less[0];
  endfunction

  // WINDOW
  logic [ENTRIES-1:0]                          slot_valid;
  logic [SAMPLE_BITS-1:0]                      slot_sample [ENTRIES];
  logic [KEY_BITS-1:0]                         slot_key [ENTRIES];
  logic [COUNT_BITS-1:0]                       free_count;              // free slots less the merges of the last cycle

  // AGE ORDER: A HEAD REGISTER AND A QUEUE OF LATER SLOTS A LANE
  logic [PORTS-1:0]                            head_present;
  logic [PORTS-1:0]                            head_blocked;            // the head slot may still take a merged key
  logic [ENTRIES-1:0]                          head_slot [PORTS];
  logic [QUEUE_DEPTH-1:0][SLOT_BITS-1:0]       order_slot [PORTS];
  logic [QUEUE_DEPTH-1:0][1:0]                 order_bank [PORTS];
  logic [QUEUE_BITS-1:0]                       order_head [PORTS];
  logic [QUEUE_BITS-1:0]                       order_tail [PORTS];

  // E1 REGISTERS
  logic [PORTS-1:0]                            e1_valid;
  logic [SAMPLE_BITS-1:0]                      e1_sample [PORTS];
  logic [KEY_BITS-1:0]                         e1_key [PORTS];
  logic [ENTRIES-1:0]                          e1_slot [PORTS];         // one window slot of the same sample
  logic [PORTS-1:0]                            e1_lane [PORTS];         // one hit of the same sample that was in E1
  logic [ENTRIES-1:0]                          e1_lane_merge [PORTS];   // slot that hit merges into, if it merges
  logic [ENTRIES-1:0]                          e1_lane_fill [PORTS];    // slot that hit takes otherwise

  // HITS THAT ENTERED AT THE LAST EDGE
  logic [PORTS-1:0]                            wrote;
  logic [PORTS-1:0]                            pend_valid;              // merged
  logic [ENTRIES-1:0]                          pend_slot [PORTS];       // slot merged into, zero otherwise
  logic [KEY_BITS-1:0]                         pend_key [PORTS];

  // MERGES COMPARED IN THE LAST CYCLE
  logic [ENTRIES-1:0]                          nearer;                  // a merged key below the slot key is being written
  logic [ENTRIES-1:0]                          resolve_slot [PORTS];
  logic [KEY_BITS-1:0]                         resolve_key [PORTS];

  // STAGE LOGIC
  logic                                        advance;
  logic [PORTS-1:0]                            enter;
  logic [ENTRIES-1:0]                          window_match [PORTS];
  logic [ENTRIES-1:0]                          window_pick [PORTS];
  logic [PORTS-1:0]                            lane_match [PORTS];
  logic [PORTS-1:0]                            lane_pick [PORTS];
  logic [ENTRIES-1:0]                          lane_merge [PORTS];
  logic [ENTRIES-1:0]                          lane_fill [PORTS];
  logic [ENTRIES-1:0]                          candidate [PORTS];
  logic [SLOT_BITS-1:0]                        candidate_number [PORTS];
  logic [ENTRIES-1:0]                          leaving;
  logic [ENTRIES-1:0]                          may_leave;
  logic [ENTRIES-1:0]                          pending;
  logic [KEY_BITS-1:0]                         offer_key [ENTRIES];
  logic [ENTRIES-1:0]                          resolving;
  logic [KEY_BITS-1:0]                         resolve_data [ENTRIES];
  logic [KEY_BITS-1:0]                         current_key [ENTRIES];
  logic [PORTS-1:0]                            replace;
  logic [PORTS-1:0]                            queued;
  logic [QUEUE_BITS-1:0]                       head_next [PORTS];
  logic [QUEUE_BITS-1:0]                       tail_next [PORTS];
  logic [PORTS-1:0]                            push;
  logic [PORTS-1:0]                            pop;
  logic [ENTRIES-1:0]                          targeted;
  logic [ENTRIES-1:0]                          queue_front [PORTS];
  logic [ENTRIES-1:0]                          target [PORTS];
  logic [SAMPLE_BITS-1:0]                      target_sample [PORTS];
  logic [PORTS-1:0]                            target_live;
  logic [PORTS-1:0]                            target_shared;
  logic [PORTS-1:0]                            merge;
  logic [PORTS-1:0]                            allocate;
  logic [ENTRIES-1:0]                          fill_select [PORTS];
  logic [ENTRIES-1:0]                          fill;
  logic [ENTRIES-1:0]                          allocated;
  logic [SAMPLE_BITS-1:0]                      fill_sample [ENTRIES];
  logic [KEY_BITS-1:0]                         write_key [ENTRIES];
  logic [COUNT_BITS-1:0]                       free_next;

  // CHECK LOGIC
  logic [2*PORTS-1:0]                          writers [ENTRIES];
  logic [31:0]                                 ordered;
  logic [PORTS-1:0]                            sample_kept;
  logic [PORTS-1:0]                            pending_valid;

  // ADVANCE INTO THE WINDOW
  // Every E1 hit is given a free slot whether it merges or not, and the lanes
  // move together once four slots are free, so no lane can starve another.
  assign advance = free_count >= COUNT_BITS'(PORTS);
  assign enter = e1_valid & {PORTS{advance}};
  assign lane_ready = ~e1_valid | {PORTS{advance}};

  // E1 COMPARE
  always_comb begin
    for (int lane = 0; lane < PORTS; lane++) begin
      logic lane_seen;

      for (int slot = 0; slot < ENTRIES; slot++) begin
        window_match[lane][slot] = slot_valid[slot] & (slot_sample[slot] == lane_sample[lane]);
      end
      for (int slot = 0; slot < ENTRIES; slot++) begin
        window_pick[lane][slot] = window_match[lane][slot] & ~|(window_match[lane] & below(slot));
      end

      lane_seen = 1'b0;
      for (int other = 0; other < PORTS; other++) begin
        lane_match[lane][other] = e1_valid[other] & (e1_sample[other] == lane_sample[lane]);
        lane_pick[lane][other] = lane_match[lane][other] & ~lane_seen;
        lane_seen = lane_seen | lane_match[lane][other];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= '0;
    end else begin
      for (int lane = 0; lane < PORTS; lane++) begin
        if (lane_ready[lane]) begin
          e1_valid[lane] <= lane_valid[lane];
        end
      end
    end
  end

  // Both slots that the matched E1 hit may write are registered with the
  // match, which leaves E2 a two-way choice.
  always_comb begin
    for (int lane = 0; lane < PORTS; lane++) begin
      lane_merge[lane] = '0;
      lane_fill[lane] = '0;
      for (int other = 0; other < PORTS; other++) begin
        lane_merge[lane] = lane_merge[lane] | (target[other] & {ENTRIES{lane_pick[lane][other]}});
        lane_fill[lane] = lane_fill[lane] | (candidate[other] & {ENTRIES{lane_pick[lane][other]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < PORTS; lane++) begin
      if (lane_ready[lane]) begin
        e1_sample[lane] <= lane_sample[lane];
        e1_key[lane] <= lane_key[lane];
        e1_slot[lane] <= window_pick[lane];
        e1_lane[lane] <= lane_pick[lane];
        e1_lane_merge[lane] <= lane_merge[lane];
        e1_lane_fill[lane] <= lane_fill[lane];
      end
    end
  end

  // FREE SLOT CANDIDATES
  // Lanes 0 and 2 take the two lowest free slots and lanes 1 and 3 the two
  // highest, so the four candidates differ whenever four slots are free.
  always_comb begin
    logic [ENTRIES-1:0] free;
    logic [ENTRIES-1:0] low_rest;
    logic [ENTRIES-1:0] high_rest;

    free = ~slot_valid;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      candidate[0][slot] = free[slot] & ~|(free & below(slot));
      candidate[1][slot] = free[slot] & ~|(free & above(slot));
    end
    low_rest = free & ~candidate[0];
    high_rest = free & ~candidate[1];
    for (int slot = 0; slot < ENTRIES; slot++) begin
      candidate[2][slot] = low_rest[slot] & ~|(low_rest & below(slot));
      candidate[3][slot] = high_rest[slot] & ~|(high_rest & above(slot));
    end
  end

  always_comb begin
    for (int lane = 0; lane < PORTS; lane++) begin
      candidate_number[lane] = '0;
      for (int slot = 0; slot < ENTRIES; slot++) begin
        candidate_number[lane] = candidate_number[lane] | (SLOT_BITS'(slot) & {SLOT_BITS{candidate[lane][slot]}});
      end
    end
  end

  // LANE HEADS
  always_comb begin
    leaving = '0;
    may_leave = '0;
    pending = '0;
    resolving = '0;
    for (int lane = 0; lane < PORTS; lane++) begin
      pending = pending | pend_slot[lane];
      resolving = resolving | resolve_slot[lane];
    end
    for (int lane = 0; lane < PORTS; lane++) begin
      head_valid[lane] = head_present[lane] & ~head_blocked[lane];
      head_index[lane] = '0;
      head_key[lane] = '0;
      for (int slot = 0; slot < ENTRIES; slot++) begin
        head_index[lane] = head_index[lane] | (slot_sample[slot][SAMPLE_BITS-1:2] & {INDEX_BITS{head_slot[lane][slot]}});
        head_key[lane] = head_key[lane] | (slot_key[slot] & {KEY_BITS{head_slot[lane][slot]}});
      end
      leaving = leaving | (head_slot[lane] & {ENTRIES{head_grant[lane]}});
      may_leave = may_leave | (head_slot[lane] & {ENTRIES{head_present[lane] & channel_ready[head_bank[lane]]}});
    end
  end

  // E2 MERGE
  // A hit merges into the slot written by the E1 hit it matched, else into the
  // slot it matched in the window. Either may be stale by now, so the slot must
  // still be valid, must not be a head that its bank could take this cycle,
  // and must not be the target of a lower lane. Otherwise the hit takes a slot
  // of its own, which is safe because the minimum does not depend on order.
  // A slot that is still valid holds the same sample: slots are only
  // allocated when every E1 hit enters, so none is refilled between a hit's
  // compare and its merge. The assertion merge_same_sample checks this.
  always_comb begin
    for (int lane = 0; lane < PORTS; lane++) begin
      logic from_lane;
      logic lane_merged;

      from_lane = |(e1_lane[lane] & wrote);
      lane_merged = |(e1_lane[lane] & pend_valid);
      if (!from_lane) begin
        target[lane] = e1_slot[lane];
      end else if (lane_merged) begin
        target[lane] = e1_lane_merge[lane];
      end else begin
        target[lane] = e1_lane_fill[lane];
      end

      target_sample[lane] = '0;
      for (int slot = 0; slot < ENTRIES; slot++) begin
        target_sample[lane] = target_sample[lane] | (slot_sample[slot] & {SAMPLE_BITS{target[lane][slot]}});
      end
      target_live[lane] = |(target[lane] & slot_valid & ~may_leave);

      target_shared[lane] = 1'b0;
      for (int other = 0; other < PORTS; other++) begin
        if (other < lane) begin
          target_shared[lane] = target_shared[lane] | (e1_valid[other] & (|(target[lane] & target[other])));
        end
      end

      merge[lane] = enter[lane] & target_live[lane] & ~target_shared[lane];
      allocate[lane] = enter[lane] & ~merge[lane];
    end
  end

  assign merged = merge;

  // MERGE RESOLVE
  // A merged key is compared with its slot one cycle after the decision, by a
  // compare beside each slot, and written in the cycle after that. This keeps
  // the 64-bit compare off both the arbiter path and the wide write enables.
  // The compare takes the key being written in the same cycle, so merges into
  // one slot may follow each other in every cycle. The slot is kept from
  // leaving until the last write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= '0;
      for (int lane = 0; lane < PORTS; lane++) begin
        pend_slot[lane] <= '0;
        resolve_slot[lane] <= '0;
      end
    end else begin
      pend_valid <= merge;
      for (int lane = 0; lane < PORTS; lane++) begin
        pend_slot[lane] <= target[lane] & {ENTRIES{merge[lane]}};
        resolve_slot[lane] <= pend_slot[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < PORTS; lane++) begin
      pend_key[lane] <= e1_key[lane];
      resolve_key[lane] <= pend_key[lane];
    end
  end

  always_comb begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      offer_key[slot] = '0;
      resolve_data[slot] = '0;
      for (int lane = 0; lane < PORTS; lane++) begin
        offer_key[slot] = offer_key[slot] | (pend_key[lane] & {KEY_BITS{pend_slot[lane][slot]}});
        resolve_data[slot] = resolve_data[slot] | (resolve_key[lane] & {KEY_BITS{resolve_slot[lane][slot]}});
      end
      current_key[slot] = nearer[slot] ? resolve_data[slot] : slot_key[slot];
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      nearer[slot] <= pending[slot] & key_less(offer_key[slot], current_key[slot]);
    end
  end

  // WINDOW WRITE
  // A slot candidate is filled with the entering hit even when the hit merges,
  // which keeps the wide enables off the merge decision. The slot only becomes
  // valid on an allocation.
  always_comb begin
    fill = '0;
    allocated = '0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      fill_sample[slot] = '0;
      write_key[slot] = '0;
      for (int lane = 0; lane < PORTS; lane++) begin
        fill_select[lane][slot] = enter[lane] & candidate[lane][slot];
        fill[slot] = fill[slot] | fill_select[lane][slot];
        allocated[slot] = allocated[slot] | (allocate[lane] & candidate[lane][slot]);
        fill_sample[slot] = fill_sample[slot] | (e1_sample[lane] & {SAMPLE_BITS{fill_select[lane][slot]}});
        write_key[slot] = write_key[slot] | (e1_key[lane] & {KEY_BITS{fill_select[lane][slot]}});
      end
      if (!fill[slot]) begin
        write_key[slot] = resolve_data[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~leaving) | allocated;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      if (fill[slot]) begin
        slot_sample[slot] <= fill_sample[slot];
      end
      if (fill[slot] | nearer[slot]) begin
        slot_key[slot] <= write_key[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wrote <= '0;
    end else begin
      wrote <= enter;
    end
  end

  // FREE COUNT
  // Each entering hit is counted as an allocation, and a hit that merged hands
  // its slot back one cycle later. The count therefore never exceeds the free
  // slots. The grants arrive late in the cycle and are added last.
  always_comb begin
    logic [COUNT_BITS-1:0] early;
    logic [COUNT_BITS-1:0] granted;

    early = free_count;
    granted = '0;
    for (int lane = 0; lane < PORTS; lane++) begin
      early = early + COUNT_BITS'(pend_valid[lane]) - COUNT_BITS'(enter[lane]);
      granted = granted + COUNT_BITS'(head_grant[lane]);
    end
    free_next = early + granted;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= COUNT_BITS'(ENTRIES);
    end else begin
      free_count <= free_next;
    end
  end

  // AGE ORDER
  // The head is held in its own register so that the arbiters start from a
  // flop. A new head comes from the queue, else from this cycle's allocation.
  // The queue tail is written on every entering hit. A lane never holds all
  // slots while a hit enters, so the tail is never a live entry.
  always_comb begin
    targeted = '0;
    for (int lane = 0; lane < PORTS; lane++) begin
      targeted = targeted | (target[lane] & ~may_leave & {ENTRIES{enter[lane]}}) | pend_slot[lane];
    end
    for (int lane = 0; lane < PORTS; lane++) begin
      for (int slot = 0; slot < ENTRIES; slot++) begin
        queue_front[lane][slot] = order_slot[lane][order_head[lane]] == SLOT_BITS'(slot);
      end
    end
    for (int lane = 0; lane < PORTS; lane++) begin
      replace[lane] = ~head_present[lane] | head_grant[lane];
      queued[lane] = order_head[lane] != order_tail[lane];
      pop[lane] = head_grant[lane] & queued[lane];
      push[lane] = allocate[lane] & ~(replace[lane] & ~queued[lane]);
      head_next[lane] = (order_head[lane] == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : order_head[lane] + 1'b1;
      tail_next[lane] = (order_tail[lane] == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : order_tail[lane] + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_present <= '0;
    end else begin
      for (int lane = 0; lane < PORTS; lane++) begin
        if (replace[lane]) begin
          head_present[lane] <= queued[lane] | allocate[lane];
        end
      end
    end
  end

  // A head is held back for a cycle whenever an entering hit named its slot
  // and could merge into it, and again while a merge into it is being
  // compared. Using the names rather than the merge decision keeps this off
  // the merge path. A held head whose bank can take a beat refuses new merges,
  // so it leaves two cycles later even while its sample keeps arriving. A new
  // head taken from a candidate is a free slot, which no merge can name.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_blocked <= '0;
    end else begin
      for (int lane = 0; lane < PORTS; lane++) begin
        if (replace[lane]) begin
          head_blocked[lane] <= queued[lane] & |(queue_front[lane] & targeted);
        end else begin
          head_blocked[lane] <= |(head_slot[lane] & targeted);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < PORTS; lane++) begin
      if (replace[lane]) begin
        if (queued[lane]) begin
          head_slot[lane] <= queue_front[lane];
          head_bank[lane] <= order_bank[lane][order_head[lane]];
        end else begin
          head_slot[lane] <= candidate[lane];
          head_bank[lane] <= e1_sample[lane][1:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < PORTS; lane++) begin
      if (enter[lane]) begin
        order_slot[lane][order_tail[lane]] <= candidate_number[lane];
        order_bank[lane][order_tail[lane]] <= e1_sample[lane][1:0];
      end
    end
  end

  // The queue never fills, because a lane holds at most ENTRIES - 4 slots
  // while a hit enters, so equal pointers mean an empty queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < PORTS; lane++) begin
        order_head[lane] <= '0;
        order_tail[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < PORTS; lane++) begin
        if (pop[lane]) begin
          order_head[lane] <= head_next[lane];
        end
        if (push[lane]) begin
          order_tail[lane] <= tail_next[lane];
        end
      end
    end
  end

  assign empty = ~|e1_valid & ~|slot_valid;

  // CHECKS
  logic checking;

  // The state is unknown until the reset has acted, so the checks wait for it.
  zrop_check_start u_check_start (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking)
  );

  for (genvar lane = 0; lane < PORTS; lane++) begin : g_check_lane
    merge_one_slot: assert property (@(posedge clk) disable iff (!checking) !e1_valid[lane] || (target[lane] & (target[lane] - 1'b1)) == '0);
    allocate_free: assert property (@(posedge clk) disable iff (!checking) !allocate[lane] || $countones(candidate[lane] & ~slot_valid) == 1);
    grant_head: assert property (@(posedge clk) disable iff (!checking) !head_grant[lane] || head_valid[lane]);
    merge_same_sample: assert property (@(posedge clk) disable iff (!checking) sample_kept[lane]);
    pending_live: assert property (@(posedge clk) disable iff (!checking) pending_valid[lane]);
    pending_held: assert property (@(posedge clk) disable iff (!checking) (leaving & (pending | resolving)) == '0);
  end

  always_comb begin
    for (int lane = 0; lane < PORTS; lane++) begin
      sample_kept[lane] = ~merge[lane] | (target_sample[lane] == e1_sample[lane]);
      pending_valid[lane] = ~pend_valid[lane] | (|(pend_slot[lane] & slot_valid));
    end
    ordered = '0;
    for (int lane = 0; lane < PORTS; lane++) begin
      ordered = ordered + 32'(head_present[lane]) + (32'(order_tail[lane]) + QUEUE_DEPTH - 32'(order_head[lane])) % QUEUE_DEPTH;
    end
    for (int slot = 0; slot < ENTRIES; slot++) begin
      for (int lane = 0; lane < PORTS; lane++) begin
        writers[slot][lane] = fill_select[lane][slot];
        writers[slot][PORTS+lane] = resolve_slot[lane][slot];
      end
    end
  end

  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_check_slot
    one_writer: assert property (@(posedge clk) disable iff (!checking) (writers[slot] & (writers[slot] - 1'b1)) == '0);
  end

  fill_free: assert property (@(posedge clk) disable iff (!checking) (fill & (pending | resolving)) == '0);
  leave_expected: assert property (@(posedge clk) disable iff (!checking) (leaving & ~may_leave) == '0);
  window_count: assert property (@(posedge clk) disable iff (!checking) 32'(free_count) + $countones(pend_valid) + $countones(slot_valid) == ENTRIES);
  order_total: assert property (@(posedge clk) disable iff (!checking) ordered == $countones(slot_valid));

endmodule
