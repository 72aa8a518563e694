-- Reduced to three samples, 2-bit keys, a two-entry conflict queue and at most
-- MAX_HITS hits a tile. The skid buffer, the four in-flight stages (issue, read,
-- data, write register), the valid bits, the clear and the drain token are kept
-- as the RTL has them. Key 3 stands for the all-ones key of an empty sample.

const
  QUEUE_DEPTH: 2;
  KEY_ONES: 3;
  MAX_HITS: 5;
  DRAIN_BOUND: 16;      -- edges from the token's acceptance to drain_done

type
  sample_t: scalarset(3);
  key_t: 0..KEY_ONES;
  slot_t: 0..QUEUE_DEPTH-1;
  phase_t: enum { ACCUMULATING, DRAINING, READING, CLEARING };

  beat_t: record
    valid: boolean;
    drain: boolean;
    sample: sample_t;
    key: key_t;
  end;

  entry_t: record
    valid: boolean;
    sample: sample_t;
    key: key_t;
  end;

  -- issue register (E7) and read stage (E8)
  stage_t: record
    hit: boolean;
    read: boolean;
    sample: sample_t;
    key: key_t;
  end;

  -- read data and valid bit registered (E9)
  data_stage_t: record
    hit: boolean;
    read: boolean;
    sample: sample_t;
    key: key_t;
    data: key_t;
    present: boolean;
  end;

  -- compare result, the SRAM write register (E10)
  write_stage_t: record
    hit: boolean;
    write: boolean;
    read: boolean;
    sample: sample_t;
    key: key_t;
  end;

var
  -- BANK STATE
  skid: array [0..1] of beat_t;
  hit_ready: boolean;
  queue: array [slot_t] of entry_t;
  issue: stage_t;
  read_stage: stage_t;
  read_data: key_t;                                    -- SRAM output after the E8 edge
  data_stage: data_stage_t;
  write_stage: write_stage_t;
  sram: array [sample_t] of key_t;
  present: array [sample_t] of boolean;
  clear_q: boolean;
  read_request: beat_t;
  drain_pending: boolean;
  drain_done: boolean;

  -- ENVIRONMENT AND CHECKER
  phase: phase_t;
  hits: 0..MAX_HITS;
  expected_hit: array [sample_t] of boolean;
  expected_key: array [sample_t] of key_t;
  read_sent: array [sample_t] of boolean;
  read_returned: array [sample_t] of boolean;
  drain_timer: 0..DRAIN_BOUND;

function in_flight(s: sample_t): boolean;
begin
  return (issue.hit & issue.sample = s)
       | (read_stage.hit & read_stage.sample = s)
       | (data_stage.hit & data_stage.sample = s)
       | (write_stage.hit & write_stage.sample = s);
end;

function pipeline_empty(): boolean;
begin
  return !issue.hit & !issue.read & !read_stage.hit & !read_stage.read
       & !data_stage.hit & !data_stage.read & !write_stage.hit & !write_stage.read;
end;

function queue_empty(): boolean;
begin
  return forall i: slot_t do !queue[i].valid endforall;
end;

-- Lowest key of sample s held anywhere in the bank, KEY_ONES + 1 for none.
function lowest_key(s: sample_t): 0..KEY_ONES+1;
var
  k: 0..KEY_ONES+1;
begin
  k := KEY_ONES + 1;
  if present[s] then
    k := sram[s];
  end;
  for i: 0..1 do
    if skid[i].valid & !skid[i].drain then
      if skid[i].sample = s & skid[i].key < k then
        k := skid[i].key;
      end;
    end;
  end;
  for i: slot_t do
    if queue[i].valid then
      if queue[i].sample = s & queue[i].key < k then
        k := queue[i].key;
      end;
    end;
  end;
  if issue.hit then
    if issue.sample = s & issue.key < k then
      k := issue.key;
    end;
  end;
  if read_stage.hit then
    if read_stage.sample = s & read_stage.key < k then
      k := read_stage.key;
    end;
  end;
  if data_stage.hit then
    if data_stage.sample = s & data_stage.key < k then
      k := data_stage.key;
    end;
  end;
  if write_stage.write then
    if write_stage.sample = s & write_stage.key < k then
      k := write_stage.key;
    end;
  end;
  return k;
end;

procedure idle_beat(var b: beat_t);
begin
  b.valid := false;
  b.drain := false;
  undefine b.sample;
  undefine b.key;
end;

procedure idle_stage(var s: stage_t);
begin
  s.hit := false;
  s.read := false;
  undefine s.sample;
  undefine s.key;
end;

-- One clock edge. incoming is what the station in front drives on the hit
-- channel, request what the readout sequencer drives on the read channel.
procedure edge(incoming: beat_t; request: beat_t; send_clear: boolean);
var
  head: beat_t;
  head_hit: boolean;
  head_in_flight: boolean;
  ready: array [slot_t] of boolean;
  match: array [slot_t] of boolean;
  match_any: boolean;
  issue_queue: boolean;
  grant: slot_t;
  match_grant: boolean;
  merge: boolean;
  allocate_need: boolean;
  full: boolean;
  first_free: slot_t;
  allocate: boolean;
  slot: slot_t;
  direct: boolean;
  pop: boolean;
  token_pop: boolean;
  drain_fire: boolean;
  count: 0..2;
  new_queue: array [slot_t] of entry_t;
  new_issue: stage_t;
  new_read_data: key_t;
  new_data_stage: data_stage_t;
  new_write_stage: write_stage_t;
  new_skid: array [0..1] of beat_t;
  read_key: key_t;
begin
  -- ISSUE DECISION
  head := skid[0];
  head_hit := head.valid & !head.drain;
  head_in_flight := head_hit & in_flight(head.sample);

  issue_queue := false;
  match_any := false;
  full := true;
  undefine grant;
  undefine first_free;
  for i: slot_t do
    ready[i] := queue[i].valid & !in_flight(queue[i].sample);
    match[i] := head_hit & queue[i].valid & queue[i].sample = head.sample;
    if match[i] then
      match_any := true;
    end;
    if !queue[i].valid then
      full := false;
      if isundefined(first_free) then
        first_free := i;
      end;
    end;
  end;

  -- The entry that issues. At most one entry is ever ready, because the single
  -- stage that retires on an edge unblocks at most one sample and a ready entry
  -- issues at once, so the oldest-first rule never has to choose.
  for i: slot_t do
    if ready[i] then
      assert !issue_queue "two ready entries";
      issue_queue := true;
      grant := i;
    end;
  end;

  match_grant := issue_queue & match[grant];
  merge := match_any & !match_grant;
  allocate_need := head_hit & !merge & (head_in_flight | match_grant);
  allocate := allocate_need & (!full | issue_queue);
  direct := head_hit & !head_in_flight & !match_any & !issue_queue;
  pop := head.valid & (head.drain | merge | allocate | direct);
  token_pop := head.valid & head.drain;

  assert !(read_request.valid & (head_hit | !queue_empty())) "readout read while hits are in the bank";

  cover merge "hit merged into a queued entry";
  cover head_hit & match_grant "hit to the sample of the issuing entry";
  cover allocate & full "hit takes the slot of the issuing entry in a full queue";
  cover token_pop & !queue_empty() "drain token behind queued hits";

  -- CONFLICT QUEUE
  new_queue := queue;

  if issue_queue then
    new_queue[grant].valid := false;
    undefine new_queue[grant].sample;
    undefine new_queue[grant].key;
  end;

  if allocate then
    if full then
      slot := grant;
    else
      slot := first_free;
    end;
    assert !new_queue[slot].valid "queue overflow";
    new_queue[slot].valid := true;
    new_queue[slot].sample := head.sample;
    new_queue[slot].key := head.key;
  end;

  if merge then
    for i: slot_t do
      if match[i] then
        if head.key < queue[i].key then
          new_queue[i].key := head.key;
        end;
      end;
    end;
  end;

  -- ISSUE REGISTER (E7)
  idle_stage(new_issue);
  if issue_queue then
    new_issue.hit := true;
    new_issue.sample := queue[grant].sample;
    new_issue.key := queue[grant].key;
  elsif direct then
    new_issue.hit := true;
    new_issue.sample := head.sample;
    new_issue.key := head.key;
  elsif read_request.valid then
    new_issue.read := true;
    new_issue.sample := read_request.sample;
  end;

  -- SRAM READ EDGE (E8)
  undefine new_read_data;
  if issue.hit | issue.read then
    assert !(write_stage.write & write_stage.sample = issue.sample) "SRAM read of the row written on the same edge";
    if !isundefined(sram[issue.sample]) then
      new_read_data := sram[issue.sample];
    end;
  end;

  -- DATA AND VALID BIT (E9)
  new_data_stage.hit := read_stage.hit;
  new_data_stage.read := read_stage.read;
  undefine new_data_stage.sample;
  undefine new_data_stage.key;
  undefine new_data_stage.present;
  undefine new_data_stage.data;
  if read_stage.hit | read_stage.read then
    new_data_stage.sample := read_stage.sample;
    if read_stage.hit then
      new_data_stage.key := read_stage.key;
    end;
    new_data_stage.present := present[read_stage.sample];
    if present[read_stage.sample] then
      new_data_stage.data := read_data;
    end;
  end;

  -- COMPARE AND WRITE REGISTER (E10)
  new_write_stage.hit := data_stage.hit;
  new_write_stage.read := data_stage.read;
  new_write_stage.write := false;
  undefine new_write_stage.sample;
  undefine new_write_stage.key;
  if data_stage.hit then
    new_write_stage.sample := data_stage.sample;
    if !data_stage.present then
      new_write_stage.write := true;
      new_write_stage.key := data_stage.key;
    elsif data_stage.key < data_stage.data then
      new_write_stage.write := true;
      new_write_stage.key := data_stage.key;
    end;
  elsif data_stage.read then
    new_write_stage.sample := data_stage.sample;
    if data_stage.present then
      new_write_stage.key := data_stage.data;
    else
      new_write_stage.key := KEY_ONES;
    end;
  end;

  -- DRAIN
  drain_fire := drain_pending & !skid[0].valid & queue_empty() & pipeline_empty();

  -- SKID BUFFER (E6)
  assert !incoming.valid | hit_ready "beat sent while hit_ready is low";
  cover incoming.valid & clear_q "hit accepted as the clear takes effect";
  cover !hit_ready "hit_ready low";
  count := 0;
  for i: 0..1 do
    if skid[i].valid then
      count := count + 1;
    end;
  end;
  assert !(incoming.valid & count = 2 & !pop) "skid buffer overflow";
  new_skid := skid;
  if pop then
    new_skid[0] := skid[1];
    idle_beat(new_skid[1]);
    count := count - 1;
  end;
  if incoming.valid then
    if new_skid[0].valid then
      new_skid[1] := incoming;
    else
      new_skid[0] := incoming;
    end;
    count := count + 1;
  end;

  -- OUTPUT CHECKS
  if write_stage.read then
    cover !expected_hit[write_stage.sample] "readout of an empty sample";
    if expected_hit[write_stage.sample] then
      read_key := expected_key[write_stage.sample];
    else
      read_key := KEY_ONES;
    end;
    assert write_stage.key = read_key "readout returns a wrong key";
    read_returned[write_stage.sample] := true;
  end;

  if drain_done then
    for s: sample_t do
      assert present[s] = expected_hit[s] "valid bit wrong at drain_done";
      if expected_hit[s] then
        assert sram[s] = expected_key[s] "key wrong at drain_done";
      end;
    end;
  end;

  -- SRAM WRITE EDGE (E11) AND VALID BITS
  assert !(clear_q & write_stage.write) "clear during a write";
  if write_stage.write then
    sram[write_stage.sample] := write_stage.key;
    present[write_stage.sample] := true;
  end;
  if clear_q then
    for s: sample_t do
      present[s] := false;
      undefine sram[s];
      expected_hit[s] := false;
      undefine expected_key[s];
    end;
  end;

  -- REGISTERS
  queue := new_queue;
  read_stage := issue;
  issue := new_issue;
  if isundefined(new_read_data) then
    undefine read_data;
  else
    read_data := new_read_data;
  end;
  data_stage := new_data_stage;
  write_stage := new_write_stage;
  skid := new_skid;
  hit_ready := count <= 1;
  read_request := request;
  clear_q := send_clear;
  drain_pending := (drain_pending & !drain_fire) | token_pop;
  drain_done := drain_fire;

  -- EXPECTED KEYS
  if incoming.valid & !incoming.drain then
    hits := hits + 1;
    if expected_hit[incoming.sample] then
      if incoming.key < expected_key[incoming.sample] then
        expected_key[incoming.sample] := incoming.key;
      end;
    else
      expected_hit[incoming.sample] := true;
      expected_key[incoming.sample] := incoming.key;
    end;
  end;

  -- TILE PHASE
  if phase = ACCUMULATING then
    if incoming.valid & incoming.drain then
      phase := DRAINING;
      drain_timer := 0;
    end;
  elsif phase = DRAINING then
    assert drain_timer < DRAIN_BOUND "drain did not finish";
    drain_timer := drain_timer + 1;
    if drain_fire then
      phase := READING;
      undefine drain_timer;
      for s: sample_t do
        read_sent[s] := false;
        read_returned[s] := false;
      end;
    end;
  elsif phase = READING then
    if request.valid then
      read_sent[request.sample] := true;
    end;
    if forall s: sample_t do read_returned[s] endforall then
      phase := CLEARING;
      undefine read_sent;
      undefine read_returned;
    end;
  else
    phase := ACCUMULATING;
    hits := 0;
  end;
end;

startstate "reset"
begin
  idle_beat(skid[0]);
  idle_beat(skid[1]);
  hit_ready := true;
  for i: slot_t do
    queue[i].valid := false;
    undefine queue[i].sample;
    undefine queue[i].key;
  end;
  idle_stage(issue);
  idle_stage(read_stage);
  undefine read_data;
  undefine data_stage;
  data_stage.hit := false;
  data_stage.read := false;
  undefine write_stage;
  write_stage.hit := false;
  write_stage.write := false;
  write_stage.read := false;
  undefine sram;
  for s: sample_t do
    present[s] := false;
    expected_hit[s] := false;
  end;
  undefine expected_key;
  clear_q := false;
  idle_beat(read_request);
  drain_pending := false;
  drain_done := false;
  phase := ACCUMULATING;
  hits := 0;
  undefine read_sent;
  undefine read_returned;
  undefine drain_timer;
end;

-- HITS AND THE DRAIN TOKEN
ruleset s: sample_t; k: key_t do
  rule "hit"
    phase = ACCUMULATING & hit_ready & hits < MAX_HITS
  ==>
  var incoming: beat_t; request: beat_t;
  begin
    incoming.valid := true;
    incoming.drain := false;
    incoming.sample := s;
    incoming.key := k;
    idle_beat(request);
    edge(incoming, request, false);
  end;
end;

rule "drain token"
  phase = ACCUMULATING & hit_ready
==>
var incoming: beat_t; request: beat_t;
begin
  incoming.valid := true;
  incoming.drain := true;
  undefine incoming.sample;
  undefine incoming.key;
  idle_beat(request);
  edge(incoming, request, false);
end;

-- READOUT AND CLEAR
ruleset s: sample_t do
  rule "readout read"
    phase = READING & !read_sent[s]
  ==>
  var incoming: beat_t; request: beat_t;
  begin
    idle_beat(incoming);
    request.valid := true;
    request.drain := false;
    request.sample := s;
    undefine request.key;
    edge(incoming, request, false);
  end;
end;

rule "clear"
  phase = CLEARING
==>
var incoming: beat_t; request: beat_t;
begin
  idle_beat(incoming);
  idle_beat(request);
  edge(incoming, request, true);
end;

rule "idle"
  phase != CLEARING
==>
var incoming: beat_t; request: beat_t;
begin
  idle_beat(incoming);
  idle_beat(request);
  edge(incoming, request, false);
end;

-- PROPERTIES
invariant "one queue entry a sample"
  forall i: slot_t do forall j: slot_t do
    (i != j & queue[i].valid & queue[j].valid) -> queue[i].sample != queue[j].sample
  endforall endforall;

invariant "a sample is issued at most once while in flight"
  (issue.hit -> !((read_stage.hit & read_stage.sample = issue.sample)
                 | (data_stage.hit & data_stage.sample = issue.sample)
                 | (write_stage.hit & write_stage.sample = issue.sample)))
  & (read_stage.hit -> !((data_stage.hit & data_stage.sample = read_stage.sample)
                       | (write_stage.hit & write_stage.sample = read_stage.sample)))
  & (data_stage.hit -> !(write_stage.hit & write_stage.sample = data_stage.sample));

invariant "every accepted hit is held until it is written"
  forall s: sample_t do
    expected_hit[s] ? lowest_key(s) = expected_key[s] : lowest_key(s) = KEY_ONES + 1
  endforall;

liveness "the bank drains"
  phase = READING;
