const
  PORTS: 2;
  LANE_DEPTH: 2;
  STATION_DEPTH: 2;
  IDS: 2;
  CORE_FALL_EDGES: 2;     -- core edges from the pin's fall to core_rst_n low
  CORE_RELEASE_EDGES: 7;  -- core edges from the pin sampled high to core_rst_n high
  RING_RESET_EDGES: 2;    -- ring edges that the node stays in reset after req falls
  READY_HISTORY: 3;       -- ring flops behind the core-ready synchronizer
  QUIET_EDGES: 16;        -- core edges that ack stays low before a stale req is refused

type
  half_t: enum { TILE_HALF, RING_HALF };
  port_t: 0..PORTS-1;
  port_set_t: array [port_t] of boolean;
  id_t: 0..IDS-1;

  item_t: enum { HIT, HIT_LAST, TILE_END };
  tile_t: enum { ACCUMULATE, DRAIN };
  node_t: enum { NODE_IDLE, NODE_HOLD, NODE_REQ };
  side_t: enum { SIDE_FIRST, SIDE_QUIET, SIDE_IDLE, SIDE_CAPTURE, SIDE_ACCESS, SIDE_ACK };
  request_t: enum { FREE, OUTSTANDING, ABANDONED };
  taken_t: enum { NOT_TAKEN, TAKEN_READY, TAKEN_IN_RESET, TAKEN_BEFORE_RESET };
  refusal_t: enum { REFUSAL_OVER, REFUSAL_PENDING, REFUSAL_SAMPLED, REFUSAL_ON };

  lane_t: record
    count: 0..LANE_DEPTH;
    item: array [0..LANE_DEPTH-1] of item_t;
  end;

  -- crossbar output to the bank input, through stations S1 and S2
  beat_t: record
    token: boolean;
    hit: port_set_t;      -- both ports after a merge in the window
  end;

  station_t: record
    count: 0..STATION_DEPTH;
    beat: array [0..STATION_DEPTH-1] of beat_t;
  end;

  response_t: record
    id: id_t;
    failed: boolean;
  end;

var
  half: half_t;
  core_reset: boolean;
  ring_reset: boolean;

  -- HIT PORTS
  port_offset: array [port_t] of -1..1;   -- port's tile count less the block's tag
  port_hit: array [port_t] of boolean;    -- port has sent its hit of the tile

  -- INGRESS
  ended: port_set_t;
  forced: boolean;
  lane: array [port_t] of lane_t;
  passed: port_set_t;                     -- marker has passed E2
  window: port_set_t;                     -- hit waits in the window
  merged: boolean;                        -- both waiting hits share one entry

  -- STATIONS AND BANK
  station: station_t;
  tile: tile_t;
  bank_token: boolean;
  bank_pending: port_set_t;
  bank_written: port_set_t;
  accepted: port_set_t;                   -- checker: hit accepted in this tile

  -- CLOCKS AND RESETS
  core_edges: 0..4;                       -- core edges since the last ring edge
  core_pin_low: boolean;                  -- rst_core_n
  core_fall_edges: 0..CORE_FALL_EDGES;
  core_release_edges: 0..CORE_RELEASE_EDGES;
  ring_reset_edges: 0..RING_RESET_EDGES;

  -- changed at the other clock's last edge, so a synchronizer may take it an edge late
  req_fresh: boolean;
  ack_fresh: boolean;
  core_reset_fresh: boolean;

  -- RING SIDE OF THE CROSSING
  node: node_t;
  node_id: id_t;
  req: boolean;
  req_word: id_t;                         -- request words, loaded when the node takes a request
  ack_sync: array [1..2] of boolean;
  core_reset_sync: array [1..2] of boolean;
  core_reset_history: array [1..READY_HISTORY] of boolean;

  -- CORE SIDE OF THE CROSSING
  req_sync: array [1..2] of boolean;
  req_seen: array [1..2] of id_t;         -- checker: request word when the stage took req high
  ack: boolean;
  side: side_t;
  quiet: 0..QUIET_EDGES-1;
  seen_word: id_t;                        -- checker: request word when req was seen high
  access_word: id_t;                      -- request words captured in the core
  response: response_t;
  response_new: boolean;                  -- checker: written since the last ring edge

  -- RING MASTER AND CHECKER
  next_id: id_t;
  request: array [id_t] of request_t;
  executed: array [id_t] of 0..2;
  taken: array [id_t] of taken_t;         -- checker: when the node took the request
  refusal: refusal_t;                     -- checker: the node's refusal for the last core reset

-- HELPERS

function ready(p: port_t): boolean;
begin
  return half = TILE_HALF & !core_reset & tile = ACCUMULATE & !forced & !ended[p]
       & lane[p].count < LANE_DEPTH;
end;

procedure lane_push(p: port_t; i: item_t);
begin
  lane[p].item[lane[p].count] := i;
  lane[p].count := lane[p].count + 1;
end;

procedure lane_pop(p: port_t);
begin
  for i: 0..LANE_DEPTH-1 do
    if i + 1 < lane[p].count then
      lane[p].item[i] := lane[p].item[i + 1];
    end;
  end;
  lane[p].count := lane[p].count - 1;
  undefine lane[p].item[lane[p].count];
end;

procedure station_push(token: boolean; hit: port_set_t);
begin
  station.beat[station.count].token := token;
  station.beat[station.count].hit := hit;
  station.count := station.count + 1;
end;

procedure station_pop();
begin
  for i: 0..STATION_DEPTH-1 do
    if i + 1 < station.count then
      station.beat[i] := station.beat[i + 1];
    end;
  end;
  station.count := station.count - 1;
  undefine station.beat[station.count];
end;

function ingress_empty(): boolean;
begin
  return forall p: port_t do lane[p].count = 0 & !window[p] endforall;
end;

-- A request stays alive while the core can still act on it.
function alive(i: id_t): boolean;
begin
  return (req & req_word = i)
       | (req_sync[1] & req_seen[1] = i)
       | (req_sync[2] & req_seen[2] = i)
       | (node != NODE_IDLE & node_id = i)
       | (side = SIDE_CAPTURE & seen_word = i)
       | (side = SIDE_ACCESS & access_word = i);
end;

procedure ring_answer(i: id_t; failed: boolean);
begin
  if request[i] != OUTSTANDING then
    error "response to a request that is not outstanding";
  end;
  if !failed then
    assert executed[i] = 1 "good response to a request not executed exactly once";
  end;
  request[i] := FREE;
  executed[i] := 0;
  taken[i] := NOT_TAKEN;
end;

procedure execute(i: id_t);
begin
  if request[i] = FREE then
    error "core executed a request that no master sent";
  end;
  assert executed[i] = 0 "request executed twice";
  executed[i] := executed[i] + 1;
end;

procedure force_close();
begin
  if tile = ACCUMULATE & exists p: port_t do !ended[p] endexists then
    forced := true;
  end;
end;

procedure clear_tile();
begin
  for p: port_t do
    ended[p] := false;
    passed[p] := false;
    window[p] := false;
    bank_pending[p] := false;
    bank_written[p] := false;
    accepted[p] := false;
    lane[p].count := 0;
    for i: 0..LANE_DEPTH-1 do
      undefine lane[p].item[i];
    end;
  end;
  merged := false;
  forced := false;
  tile := ACCUMULATE;
  bank_token := false;
end;

-- The ray-intersection units restart their tile count on the same reset.
procedure clear_core();
begin
  clear_tile();
  station.count := 0;
  undefine station.beat;
  for p: port_t do
    port_offset[p] := 0;
    port_hit[p] := false;
  end;
  ack := false;
  side := SIDE_FIRST;
  undefine quiet;
  undefine seen_word;
  undefine access_word;
end;

procedure power_up(h: half_t);
begin
  half := h;
  core_reset := true;
  ring_reset := h = RING_HALF;
  core_pin_low := true;
  core_fall_edges := CORE_FALL_EDGES;
  core_release_edges := 0;
  ring_reset_edges := 0;
  core_edges := 0;
  req_fresh := false;
  ack_fresh := false;
  core_reset_fresh := false;
  clear_core();
  node := NODE_IDLE;
  undefine node_id;
  req := false;
  undefine req_word;
  for s: 1..2 do
    ack_sync[s] := false;
    core_reset_sync[s] := true;
    req_sync[s] := false;
    undefine req_seen[s];
  end;
  for s: 1..READY_HISTORY do
    core_reset_history[s] := true;
  end;
  undefine response;
  response_new := false;
  next_id := 0;
  for i: id_t do
    request[i] := FREE;
    executed[i] := 0;
    taken[i] := NOT_TAKEN;
  end;
  refusal := REFUSAL_ON;
end;

-- The two halves share only the core reset and the FORCE_CLOSE write, so each
-- is explored with the other idle. The tile half takes a force at any time,
-- which covers every time at which the ring can deliver one.
startstate "tile protocol"
begin
  power_up(TILE_HALF);
end;

startstate "ring crossing"
begin
  power_up(RING_HALF);
end;

-- HIT PORTS

-- A beat with a stale tag is transferred and dropped at E0.
ruleset p: port_t do
  rule "port sends a hit"
    ready(p) & !port_hit[p] & port_offset[p] <= 0
  ==>
  begin
    if port_offset[p] = 0 then
      lane_push(p, HIT);
      accepted[p] := true;
    end;
    port_hit[p] := true;
  end;

  rule "port sends its last hit"
    ready(p) & !port_hit[p] & port_offset[p] <= 0
  ==>
  begin
    if port_offset[p] = 0 then
      lane_push(p, HIT_LAST);
      accepted[p] := true;
      ended[p] := true;
    end;
    port_offset[p] := port_offset[p] + 1;
  end;

  rule "port sends an end"
    ready(p) & port_offset[p] <= 0
  ==>
  begin
    if port_offset[p] = 0 then
      lane_push(p, TILE_END);
      ended[p] := true;
    end;
    port_hit[p] := false;
    port_offset[p] := port_offset[p] + 1;
  end;
end;

-- INGRESS

rule "ring writes FORCE_CLOSE"
  half = TILE_HALF & !core_reset
==>
begin
  force_close();
end;

-- Ready has been low since the force, so the marker lands behind every beat
-- that the port transferred.
ruleset p: port_t do
  rule "force close injects a marker"
    !core_reset & forced & tile = ACCUMULATE & !ended[p] & lane[p].count < LANE_DEPTH
  ==>
  begin
    lane_push(p, TILE_END);
    ended[p] := true;
  end;
end;

ruleset p: port_t; merge: boolean do
  rule "lane head passes E2"
    !core_reset & lane[p].count > 0
    & (merge -> (lane[p].item[0] != TILE_END & exists q: port_t do q != p & window[q] endexists))
  ==>
  begin
    if lane[p].item[0] != TILE_END then
      assert !window[p] "port has two hits in the window";
      window[p] := true;
      merged := merge;
    end;
    if lane[p].item[0] != HIT then
      passed[p] := true;
    end;
    lane_pop(p);
  end;
end;

ruleset p: port_t do
  rule "crossbar grants a window entry"
    !core_reset & window[p] & station.count < STATION_DEPTH
  ==>
  var
    hit: port_set_t;
  begin
    for q: port_t do
      hit[q] := q = p | (merged & window[q]);
      if hit[q] then
        window[q] := false;
      end;
    end;
    merged := false;
    station_push(false, hit);
  end;
end;

rule "ingress sends the drain token"
  !core_reset & tile = ACCUMULATE & station.count < STATION_DEPTH
  & (forall p: port_t do passed[p] endforall) & ingress_empty()
==>
var
  hit: port_set_t;
begin
  for p: port_t do
    hit[p] := false;
  end;
  station_push(true, hit);
  tile := DRAIN;
end;

-- BANK

rule "bank takes a beat"
  !core_reset & station.count > 0
==>
begin
  if station.beat[0].token then
    if tile != DRAIN | bank_token then
      error "bank got a drain token it does not expect";
    end;
    bank_token := true;
  else
    if bank_token then
      error "bank got a hit after the drain token";
    end;
    for p: port_t do
      if station.beat[0].hit[p] then
        bank_pending[p] := true;
      end;
    end;
  end;
  station_pop();
end;

ruleset p: port_t do
  rule "bank writes a hit"
    !core_reset & bank_pending[p]
  ==>
  begin
    bank_pending[p] := false;
    bank_written[p] := true;
  end;
end;

-- The clear reaches every bank before any hit of the next tile can, so it is
-- applied in the step that reopens the ports.
rule "readout and clear"
  !core_reset & tile = DRAIN & bank_token & !(exists p: port_t do bank_pending[p] endexists)
==>
begin
  for p: port_t do
    assert bank_written[p] = accepted[p] "readout does not hold exactly the tile's accepted hits";
    if port_offset[p] > -1 then
      port_offset[p] := port_offset[p] - 1;
    end;
  end;
  clear_tile();
end;

-- RESETS

-- The tile half has no clock, so its core reset acts at once.
rule "core reset asserted"
  half = TILE_HALF & !core_reset
==>
begin
  core_reset := true;
  clear_core();
end;

rule "core reset released"
  half = TILE_HALF & core_reset
==>
begin
  core_reset := false;
end;

-- The pin must stay low for a core edge. After a pulse that has already put a
-- low into the pipe, core_rst_n falls at the next core edge whatever the pin does.
rule "core reset pin falls"
  half = RING_HALF & !core_pin_low
==>
begin
  core_pin_low := true;
  if core_fall_edges = CORE_FALL_EDGES then
    core_fall_edges := 0;
  end;
  core_release_edges := 0;
  refusal := REFUSAL_PENDING;
  for i: id_t do
    if taken[i] = TAKEN_READY then
      taken[i] := TAKEN_BEFORE_RESET;
    end;
  end;
end;

rule "core reset pin rises"
  half = RING_HALF & core_pin_low & core_fall_edges > 0
==>
begin
  core_pin_low := false;
end;

rule "ring reset asserted"
  half = RING_HALF & !ring_reset
==>
begin
  ring_reset := true;
  ring_reset_edges := 0;
  if node != NODE_IDLE then
    request[node_id] := ABANDONED;
  end;
  node := NODE_IDLE;
  undefine node_id;
  req := false;
end;

rule "ring reset released"
  ring_reset & ring_reset_edges = RING_RESET_EDGES
==>
begin
  ring_reset := false;
  undefine ring_reset_edges;
end;

-- RING MASTER

rule "master forgets an abandoned request"
  exists i: id_t do request[i] = ABANDONED & !alive(i) endexists
==>
begin
  for i: id_t do
    if request[i] = ABANDONED & !alive(i) then
      request[i] := FREE;
      executed[i] := 0;
      taken[i] := NOT_TAKEN;
    end;
  end;
end;

-- CLOCK EDGES

-- Three or four core edges fall between two ring edges (1.176 ns against 4.0 ns).
-- arrive: a request for this node comes in with the edge
-- ack_late, ready_late: a synchronizer's first flop keeps its old value
ruleset arrive: boolean; ack_late: boolean; ready_late: boolean do
  rule "ring edge"
    half = RING_HALF & core_edges >= 3
    & (arrive -> (request[next_id] = FREE & !ring_reset))
    & (ack_late -> ack_fresh) & (ready_late -> core_reset_fresh)
  ==>
  var
    ack_high: boolean;
    core_in_reset: boolean;
    req_before: boolean;
  begin
    core_edges := 0;
    req_before := req;
    ack_high := ack_sync[2];
    core_in_reset := core_reset_sync[2] | exists s: 1..READY_HISTORY do core_reset_history[s] endexists;

    -- The refusal for a core reset starts once a sample taken after the pin fell
    -- reaches the second flop, and ends at the first edge at which the node
    -- would take a request again.
    if refusal = REFUSAL_ON & !core_in_reset then
      refusal := REFUSAL_OVER;
    elsif refusal = REFUSAL_SAMPLED then
      refusal := REFUSAL_ON;
    elsif refusal = REFUSAL_PENDING & !ready_late & core_reset then
      refusal := REFUSAL_SAMPLED;
    end;

    -- synchronizers and history, no reset
    for s := READY_HISTORY to 2 by -1 do
      core_reset_history[s] := core_reset_history[s - 1];
    end;
    core_reset_history[1] := core_reset_sync[2];
    ack_sync[2] := ack_sync[1];
    if !ack_late then
      ack_sync[1] := ack;
    end;
    core_reset_sync[2] := core_reset_sync[1];
    if !ready_late then
      core_reset_sync[1] := core_reset;
    end;
    ack_fresh := false;
    core_reset_fresh := false;

    if ring_reset then
      if ring_reset_edges < RING_RESET_EDGES then
        ring_reset_edges := ring_reset_edges + 1;
      end;
    else
      switch node
      case NODE_HOLD:
        if !ack_high then
          req := true;
          node := NODE_REQ;
        end;
      case NODE_REQ:
        if ack_high then
          assert !response_new "response word changed less than a ring period before capture";
          assert response.failed | response.id = node_id "response carries another request's result";
          ring_answer(node_id, response.failed);
          req := false;
          node := NODE_IDLE;
          undefine node_id;
        end;
      else
      end;

      if arrive then
        request[next_id] := OUTSTANDING;
        if node != NODE_IDLE | core_in_reset then
          ring_answer(next_id, true);
        else
          node := NODE_HOLD;
          node_id := next_id;
          req_word := next_id;
          if refusal = REFUSAL_OVER then
            taken[next_id] := TAKEN_READY;
          else
            taken[next_id] := TAKEN_IN_RESET;
          end;
        end;
        next_id := (next_id + 1) % IDS;
      end;
    end;
    response_new := false;
    req_fresh := req != req_before;
  end;
end;

-- core_rst_n falls at the second core edge after the pin and rises at the
-- seventh at which the pin is sampled high. The core logic sees it an edge later.
ruleset req_late: boolean do
  rule "core edge"
    half = RING_HALF & core_edges < 4 & (req_late -> req_fresh)
  ==>
  var
    req_high: boolean;
    req_high_word: id_t;
    in_reset: boolean;
    ack_before: boolean;
  begin
    core_edges := core_edges + 1;
    in_reset := core_reset;
    ack_before := ack;
    req_high := req_sync[2];
    if req_high then
      req_high_word := req_seen[2];
    end;

    -- synchronizer, no reset
    req_sync[2] := req_sync[1];
    if req_sync[1] then
      req_seen[2] := req_seen[1];
    else
      undefine req_seen[2];
    end;
    if !req_late then
      req_sync[1] := req;
      if req then
        req_seen[1] := req_word;
      else
        undefine req_seen[1];
      end;
    end;
    req_fresh := false;

    -- reset synchronizer and pipe
    if core_fall_edges < CORE_FALL_EDGES then
      core_fall_edges := core_fall_edges + 1;
    end;
    if !core_pin_low & core_release_edges < CORE_RELEASE_EDGES then
      core_release_edges := core_release_edges + 1;
    end;
    core_reset := core_release_edges < CORE_RELEASE_EDGES
                & (in_reset | core_fall_edges = CORE_FALL_EDGES);
    core_reset_fresh := core_reset != in_reset;

    -- After every reset ack stays low for QUIET_EDGES, so that the ring side
    -- sees it fall and the req of a request taken around the reset is up. A req
    -- high at the end is refused. An access takes three edges: capture the
    -- words, execute, raise ack.
    if in_reset then
      clear_core();
    else
      switch side
      case SIDE_FIRST:
        side := SIDE_QUIET;
        quiet := QUIET_EDGES - 1;
      case SIDE_QUIET:
        if quiet > 0 then
          quiet := quiet - 1;
        else
          undefine quiet;
          if req_high then
            assert taken[req_word] != TAKEN_READY "request taken with the core ready refused as stale";
            response.id := req_word;
            response.failed := true;
            response_new := true;
            ack := true;
            side := SIDE_ACK;
          else
            side := SIDE_IDLE;
          end;
        end;
      case SIDE_IDLE:
        if req_high then
          seen_word := req_high_word;
          side := SIDE_CAPTURE;
        end;
      case SIDE_CAPTURE:
        assert req_word = seen_word "request word changed under the core's capture";
        access_word := req_word;
        undefine seen_word;
        side := SIDE_ACCESS;
      case SIDE_ACCESS:
        execute(access_word);
        response.id := access_word;
        response.failed := false;
        response_new := true;
        ack := true;
        undefine access_word;
        side := SIDE_ACK;
      case SIDE_ACK:
        if !req_high then
          ack := false;
          side := SIDE_IDLE;
        end;
      end;
    end;
    ack_fresh := ack != ack_before;
  end;
end;

-- PROPERTIES

invariant "hits stay in their tile"
  forall p: port_t do
    (window[p] | bank_pending[p] | bank_written[p]) -> accepted[p]
  endforall;

invariant "a request taken in a core reset is never executed"
  forall i: id_t do
    taken[i] = TAKEN_IN_RESET -> executed[i] = 0
  endforall;

liveness "a tile closes"
  half = RING_HALF | (tile = DRAIN & bank_token);

liveness "the ring node goes idle"
  half = TILE_HALF
  | (node = NODE_IDLE & !req & !ack & forall i: id_t do request[i] = FREE endforall);
