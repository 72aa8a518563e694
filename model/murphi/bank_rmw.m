const
  SAMPLES: 3;
  QUEUE_ENTRIES: 2;
  KEY_ONES: 2;          -- all-ones key, what an empty sample reads as

type
  sample_t: scalarset(SAMPLES);
  key_t: 0..KEY_ONES;
  input_t: enum { IDLE, HIT, TOKEN, TILE_CLEAR };

  entry_t: record
    sample: sample_t;
    key: key_t;
  end;

  -- E6, the bank input port register
  port_t: record
    valid: boolean;
    token: boolean;
    sample: sample_t;
    key: key_t;
  end;

  -- E7 to E10; data and present are the SRAM word and valid bit read for the hit
  stage_t: record
    valid: boolean;
    sample: sample_t;
    key: key_t;
    data: key_t;
    present: boolean;
  end;

var
  -- BANK
  port: port_t;
  queue_count: 0..QUEUE_ENTRIES;
  queue: array [0..QUEUE_ENTRIES-1] of entry_t;   -- oldest first
  issue: stage_t;                                 -- E7
  read: stage_t;                                  -- E8, data is the SRAM output
  compare: stage_t;                               -- E9
  write: stage_t;                                 -- E10, key is the word to write
  sram: array [sample_t] of key_t;
  present: array [sample_t] of boolean;
  token_seen: boolean;

  -- CHECKER
  expected: array [sample_t] of key_t;

-- HELPERS

function in_flight(s: sample_t): boolean;
begin
  return (issue.valid & issue.sample = s)
       | (read.valid & read.sample = s)
       | (compare.valid & compare.sample = s)
       | (write.valid & write.sample = s);
end;

function min_key(a: key_t; b: key_t): key_t;
begin
  if a < b then
    return a;
  end;
  return b;
end;

procedure empty_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.sample;
  undefine s.key;
  undefine s.data;
  undefine s.present;
end;

procedure remove_entry(slot: 0..QUEUE_ENTRIES-1);
begin
  for i: 0..QUEUE_ENTRIES-1 do
    if i >= slot & i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure add_entry(s: sample_t; k: key_t);
begin
  queue[queue_count].sample := s;
  queue[queue_count].key := k;
  queue_count := queue_count + 1;
end;

function lowest_key(s: sample_t): key_t;
var
  k: key_t;
begin
  k := KEY_ONES;
  if present[s] then
    k := sram[s];
  end;
  if port.valid & !port.token & port.sample = s then
    k := min_key(k, port.key);
  end;
  for i: 0..QUEUE_ENTRIES-1 do
    if i < queue_count & queue[i].sample = s then
      k := min_key(k, queue[i].key);
    end;
  end;
  if issue.valid & issue.sample = s then
    k := min_key(k, issue.key);
  end;
  if read.valid & read.sample = s then
    k := min_key(k, read.key);
  end;
  if compare.valid & compare.sample = s then
    k := min_key(k, compare.key);
  end;
  if write.valid & write.sample = s then
    k := min_key(k, write.key);
  end;
  return k;
end;

function bank_empty(): boolean;
begin
  return !port.valid & queue_count = 0 & !issue.valid & !read.valid & !compare.valid & !write.valid;
end;

-- One rising edge of clk_core. Every register takes a value computed from the
-- state before the edge.
procedure edge(input: input_t; in_sample: sample_t; in_key: key_t);
var
  grant: 0..QUEUE_ENTRIES;      -- QUEUE_ENTRIES when no queued entry issues
  granted: entry_t;
  head_hit: boolean;
  merge_slot: 0..QUEUE_ENTRIES;
  leaves: boolean;
  next_issue: stage_t;
  next_read: stage_t;
  next_compare: stage_t;
  next_write: stage_t;
begin
  -- ISSUE DECISION
  grant := QUEUE_ENTRIES;
  for i: 0..QUEUE_ENTRIES-1 do
    if grant = QUEUE_ENTRIES & i < queue_count then
      if !in_flight(queue[i].sample) then
        grant := i;
      end;
    end;
  end;
  if grant < QUEUE_ENTRIES then
    granted := queue[grant];
  end;

  head_hit := port.valid & !port.token;
  merge_slot := QUEUE_ENTRIES;
  if head_hit then
    for i: 0..QUEUE_ENTRIES-1 do
      if i < queue_count & i != grant then
        if queue[i].sample = port.sample then
          merge_slot := i;
        end;
      end;
    end;
  end;

  empty_stage(next_issue);
  leaves := port.valid & port.token;
  if grant < QUEUE_ENTRIES then
    next_issue.valid := true;
    next_issue.sample := granted.sample;
    next_issue.key := granted.key;
    remove_entry(grant);
    if merge_slot > grant & merge_slot < QUEUE_ENTRIES then
      merge_slot := merge_slot - 1;
    end;
  end;

  -- The issuing entry's sample counts as in flight, so a hit to that sample
  -- takes the slot it frees and does not merge into it. A hit without conflict
  -- also waits here when a queued entry takes the issue slot.
  if head_hit then
    if merge_slot < QUEUE_ENTRIES then
      queue[merge_slot].key := min_key(queue[merge_slot].key, port.key);
      leaves := true;
    elsif grant < QUEUE_ENTRIES | in_flight(port.sample) then
      if queue_count < QUEUE_ENTRIES then
        add_entry(port.sample, port.key);
        leaves := true;
      end;
    else
      next_issue.valid := true;
      next_issue.sample := port.sample;
      next_issue.key := port.key;
      leaves := true;
    end;
  end;

  -- SRAM READ EDGE (E8)
  next_read := issue;
  if issue.valid then
    assert !(write.valid & write.sample = issue.sample) "SRAM row read on the edge that writes it";
    if present[issue.sample] then
      next_read.data := sram[issue.sample];
    end;
  end;

  -- DATA AND VALID BIT REGISTERED (E9)
  next_compare := read;
  if read.valid then
    next_compare.present := present[read.sample];
    if !present[read.sample] then
      undefine next_compare.data;
    end;
  end;

  -- KEY COMPARED, WRITE REGISTERED (E10)
  next_write := compare;
  if compare.valid then
    if compare.present then
      next_write.key := min_key(compare.key, compare.data);
    end;
    undefine next_write.data;
    undefine next_write.present;
  end;

  -- SRAM WRITE EDGE (E11) AND ONE-CYCLE TILE_CLEAR
  if write.valid then
    sram[write.sample] := write.key;
    present[write.sample] := true;
  end;
  if input = TILE_CLEAR then
    for s: sample_t do
      present[s] := false;
      undefine sram[s];
      expected[s] := KEY_ONES;
    end;
    token_seen := false;
  end;

  issue := next_issue;
  read := next_read;
  compare := next_compare;
  write := next_write;

  -- E6
  if port.valid & port.token then
    token_seen := true;
  end;
  if leaves then
    port.valid := false;
    undefine port.token;
    undefine port.sample;
    undefine port.key;
  end;
  if (input = HIT | input = TOKEN) & !port.valid then
    port.valid := true;
    port.token := input = TOKEN;
    if input = HIT then
      port.sample := in_sample;
      port.key := in_key;
      expected[in_sample] := min_key(expected[in_sample], in_key);
    end;
  end;
end;

startstate "reset"
begin
  port.valid := false;
  undefine port.token;
  undefine port.sample;
  undefine port.key;
  queue_count := 0;
  undefine queue;
  empty_stage(issue);
  empty_stage(read);
  empty_stage(compare);
  empty_stage(write);
  for s: sample_t do
    undefine sram[s];
    present[s] := false;
    expected[s] := KEY_ONES;
  end;
  token_seen := false;
end;

-- CLOCK EDGES

-- A beat offered while E6 stays full is not taken, and the station holds it.
ruleset s: sample_t; k: 0..KEY_ONES-1 do
  rule "edge with a hit"
    !token_seen & !(port.valid & port.token)
  ==>
  begin
    edge(HIT, s, k);
  end;
end;

rule "edge with the drain token"
  !token_seen & !(port.valid & port.token)
==>
var
  s: sample_t;
begin
  undefine s;
  edge(TOKEN, s, 0);
end;

-- The tile controller clears only a drained bank.
rule "edge with the clear"
  token_seen & bank_empty()
==>
var
  s: sample_t;
begin
  undefine s;
  edge(TILE_CLEAR, s, 0);
end;

rule "idle edge"
  true
==>
var
  s: sample_t;
begin
  undefine s;
  edge(IDLE, s, 0);
end;

-- PROPERTIES

invariant "one write in flight a sample"
  forall s: sample_t do
    ((issue.valid & issue.sample = s) ? 1 : 0)
    + ((read.valid & read.sample = s) ? 1 : 0)
    + ((compare.valid & compare.sample = s) ? 1 : 0)
    + ((write.valid & write.sample = s) ? 1 : 0) <= 1
  endforall;

invariant "one queue entry a sample"
  forall i: 0..QUEUE_ENTRIES-1 do forall j: 0..QUEUE_ENTRIES-1 do
    (i < j & j < queue_count) -> queue[i].sample != queue[j].sample
  endforall endforall;

-- Every accepted key is either written or still on its way, so no hit is lost.
invariant "each sample keeps the minimum key"
  forall s: sample_t do
    expected[s] = lowest_key(s)
  endforall;

invariant "a drained bank holds the minimum key"
  (token_seen & bank_empty()) ->
    forall s: sample_t do
      expected[s] = (present[s] ? sram[s] : KEY_ONES)
    endforall;

liveness "the bank drains"
  bank_empty();
