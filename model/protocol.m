-- sizes
const
  LANES: 2;
  TAGS: 2;
  ENTRIES: 2;
  WAITERS: 4;
  GRANT_DEPTH: 2;
  FIFO_DEPTH: 2;

type
  lane_t: 0..LANES-1;
  tag_t: scalarset(TAGS);
  entry_t: scalarset(ENTRIES);
  waiter_t: scalarset(WAITERS);
  slot_t: 0..ENTRIES-1;
  id_t: enum {X, Y, Z};
  set_t: 0..1;
  ver_t: 0..1;
  kind_t: enum {NEW, REISSUE, REPLAY};

  tag_state_t: enum {T_IDLE, T_PORT, T_ISSUED, T_REJECTED, T_WAITER, T_DONE};
  entry_state_t: enum {E_FREE, E_REQUESTED, E_TAKEN};
  waiter_state_t: enum {W_FREE, W_WAIT, W_PENDING, W_FLIGHT, W_MISSED};
  decoder_state_t: enum {D_IDLE, D_WRITE};
  inval_state_t: enum {I_NONE, I_DRAIN};

  lookup_rec: record
    state: tag_state_t;
    id: id_t;
    recorded: boolean;
  end;

  result_msg: record
    kind: kind_t;
    tag: tag_t;
    waiter: waiter_t;
    id: id_t;
    hit: boolean;
    ver: ver_t;
  end;

  miss_msg: record
    kind: kind_t;
    tag: tag_t;
    id: id_t;
  end;

  set_rec: record
    valid: boolean;
    id: id_t;
    ver: ver_t;
  end;

  entry_rec: record
    state: entry_state_t;
    id: id_t;
  end;

  waiter_rec: record
    state: waiter_state_t;
    lane: lane_t;
    tag: tag_t;
    id: id_t;
    entry: entry_t;
  end;

  fill_rec: record
    id: id_t;
    ver: ver_t;
  end;

var
  -- lanes
  lookup: array [lane_t] of array [tag_t] of lookup_rec;
  elder: array [lane_t] of tag_t;
  reject_first: array [lane_t] of tag_t;

  -- bank and its channels
  bank: array [set_t] of set_rec;

  -- miss queue
  fifo: array [lane_t] of array [0..FIFO_DEPTH-1] of miss_msg;
  fifo_n: array [lane_t] of 0..FIFO_DEPTH;
  entry: array [entry_t] of entry_rec;
  order: array [slot_t] of entry_t;
  order_n: 0..ENTRIES;
  waiter: array [waiter_t] of waiter_rec;
  reserved: boolean;
  named_go: boolean;
  reserved_lane: lane_t;
  reserved_tag: tag_t;

  -- fill path
  request_q: array [slot_t] of id_t;
  request_n: 0..ENTRIES;
  response_full: boolean;
  response: fill_rec;
  decoder: decoder_state_t;
  decoder_fill: fill_rec;
  decoder_entry: entry_t;
  grant_q: array [0..GRANT_DEPTH-1] of entry_t;
  grant_n: 0..GRANT_DEPTH;

  -- memory and control
  memory_ver: array [id_t] of ver_t;
  committed_ver: array [id_t] of ver_t;
  enable_phase: 0..3;
  inval: inval_state_t;

function set_of(id: id_t): set_t;
begin
  if id = Z then
    return 1;
  end;
  return 0;
end;

function enabled(): boolean;
begin
  return enable_phase = 1 | enable_phase = 3;
end;

-- lane 0 asks for X or Y, lane 1 for X or Z
function allowed(l: lane_t; id: id_t): boolean;
begin
  return id = X | l = 0 & id = Y | l = 1 & id = Z;
end;

function active(l: lane_t; t: tag_t): boolean;
begin
  return lookup[l][t].state != T_IDLE & lookup[l][t].state != T_DONE;
end;

function lane_busy(l: lane_t): boolean;
begin
  return exists t: tag_t do active(l, t) end;
end;

-- lane request order: rejected lookups in the order of their rejections, then the oldest new lookup
function candidate(l: lane_t; state: tag_state_t): tag_t;
var pick: tag_t;
begin
  if !isundefined(elder[l]) & lookup[l][elder[l]].state = state then
    return elder[l];
  end;
  for t: tag_t do
    if lookup[l][t].state = state then
      pick := t;
    end;
  end;
  return pick;
end;

function has_candidate(l: lane_t; state: tag_state_t): boolean;
begin
  return exists t: tag_t do lookup[l][t].state = state end;
end;

function open_entry(id: id_t): boolean;
begin
  return exists e: entry_t do entry[e].state != E_FREE & entry[e].id = id end;
end;

function open_entry_of(id: id_t): entry_t;
begin
  for e: entry_t do
    if entry[e].state != E_FREE & entry[e].id = id then
      return e;
    end;
  end;
  error "no open entry";
end;

function free_entry(): boolean;
begin
  return exists e: entry_t do entry[e].state = E_FREE end;
end;

function free_entry_of(): entry_t;
begin
  for e: entry_t do
    if entry[e].state = E_FREE then
      return e;
    end;
  end;
  error "no free entry";
end;

function free_waiter(): boolean;
begin
  return exists w: waiter_t do waiter[w].state = W_FREE end;
end;

function free_waiter_of(): waiter_t;
begin
  for w: waiter_t do
    if waiter[w].state = W_FREE then
      return w;
    end;
  end;
  error "no free waiter";
end;

-- a second free entry or waiter slot, beyond the one kept for the named lookup
function spare_entry(): boolean;
begin
  return exists d: entry_t do exists e: entry_t do
    d != e & entry[d].state = E_FREE & entry[e].state = E_FREE end end;
end;

function spare_waiter(): boolean;
begin
  return exists v: waiter_t do exists w: waiter_t do
    v != w & waiter[v].state = W_FREE & waiter[w].state = W_FREE end end;
end;

function named(l: lane_t; t: tag_t; kind: kind_t): boolean;
begin
  return reserved & reserved_lane = l & reserved_tag = t & kind = REISSUE;
end;

-- the named reissue waits at the head of its fifo
function named_head(l: lane_t): boolean;
begin
  return fifo_n[l] > 0 & named(l, fifo[l][0].tag, fifo[l][0].kind);
end;

function named_waiting(): boolean;
begin
  return exists l: lane_t do named_head(l) end;
end;

-- the named reissue anywhere in its fifo, which starts the guard
function named_queued(): boolean;
begin
  return exists l: lane_t do exists i: 0..FIFO_DEPTH-1 do
    i < fifo_n[l] & named(l, fifo[l][i].tag, fifo[l][i].kind) end end;
end;

function replay_missed(): boolean;
begin
  return exists w: waiter_t do waiter[w].state = W_MISSED end;
end;

-- a replay-missed waiter that can merge or allocate now
function missed_ready(w: waiter_t): boolean;
begin
  return waiter[w].state = W_MISSED & (open_entry(waiter[w].id) | free_entry());
end;

function write_hold(): boolean;
begin
  if decoder != D_WRITE then
    return false;
  end;
  return exists w: waiter_t do
    waiter[w].state = W_PENDING
    & set_of(waiter[w].id) = set_of(decoder_fill.id)
  end;
end;

function mq_empty(): boolean;
begin
  return (forall e: entry_t do entry[e].state = E_FREE end)
    & (forall w: waiter_t do waiter[w].state = W_FREE end)
    & (forall l: lane_t do fifo_n[l] = 0 end)
    & grant_n = 0 & decoder = D_IDLE & !response_full & request_n = 0;
end;

function everything_idle(): boolean;
begin
  return mq_empty() & (forall l: lane_t do !lane_busy(l) end);
end;

procedure clear_elder(l: lane_t);
begin
  if !(forall t: tag_t do active(l, t) end) then
    undefine elder[l];
    for t: tag_t do
      if active(l, t) then
        elder[l] := t;
      end;
    end;
  end;
end;

procedure answer_lookup(l: lane_t; t: tag_t; id: id_t; ver: ver_t);
begin
  if lookup[l][t].id != id then
    error "answer carries the record of another ID";
  end;
  if ver < committed_ver[id] then
    error "answer carries a stale record";
  end;
  undefine lookup[l][t];
  lookup[l][t].state := T_DONE;
  clear_elder(l);
end;

-- a rejected lookup stays recorded until it is admitted or hits
function recorded(l: lane_t; t: tag_t): boolean;
begin
  return active(l, t) & lookup[l][t].recorded;
end;

function any_recorded(): boolean;
begin
  return exists l: lane_t do exists t: tag_t do recorded(l, t) end end;
end;

procedure release(l: lane_t; t: tag_t);
begin
  if reserved & reserved_lane = l & reserved_tag = t then
    reserved := false;
    undefine reserved_lane;
    undefine reserved_tag;
  end;
end;

procedure send_answer(l: lane_t; accept: boolean; t: tag_t);
begin
  if lookup[l][t].state != T_ISSUED then
    error "miss answer for a lookup not in flight";
  end;
  if accept then
    lookup[l][t].state := T_WAITER;
    lookup[l][t].recorded := false;
    release(l, t);
  else
    if !(exists u: tag_t do u != t & lookup[l][u].state = T_REJECTED end) then
      reject_first[l] := t;
    end;
    lookup[l][t].state := T_REJECTED;
    lookup[l][t].recorded := true;
  end;
end;

procedure allocate_entry(e: entry_t; id: id_t);
begin
  entry[e].state := E_REQUESTED;
  entry[e].id := id;
  order[order_n] := e;
  order_n := order_n + 1;
  request_q[request_n] := id;
  request_n := request_n + 1;
end;

function bank_read(kind: kind_t; id: id_t): result_msg;
var m: result_msg;
begin
  undefine m;
  m.kind := kind;
  m.id := id;
  m.hit := bank[set_of(id)].valid & bank[set_of(id)].id = id;
  if m.hit then
    m.ver := bank[set_of(id)].ver;
  end;
  return m;
end;

-- bank result reaches the lane and the miss queue
procedure deliver(l: lane_t; m: result_msg);
var w: waiter_t;
begin
  if m.kind = REPLAY then
    w := m.waiter;
    if waiter[w].state != W_FLIGHT | waiter[w].lane != l then
      error "replay result for a waiter without a replay in flight";
    end;
    if m.hit then
      if lookup[l][waiter[w].tag].state != T_WAITER then
        error "replay answer for a tag that is not waiting";
      end;
      answer_lookup(l, waiter[w].tag, m.id, m.ver);
      undefine waiter[w];
      waiter[w].state := W_FREE;
    else
      waiter[w].state := W_MISSED;
      undefine waiter[w].entry;
    end;
  else
    if lookup[l][m.tag].state != T_ISSUED then
      error "bank result for a lookup not in flight";
    end;
    if m.hit then
      release(l, m.tag);
      answer_lookup(l, m.tag, m.id, m.ver);
    elsif reserved & reserved_lane = l & !named(l, m.tag, m.kind) & fifo_n[l] + 1 >= FIFO_DEPTH then
      cover "miss of the named lane rejected to keep the last place" true;
      send_answer(l, false, m.tag);
    elsif fifo_n[l] < FIFO_DEPTH then
      if reserved & reserved_lane = l & !named(l, m.tag, m.kind) then
        cover "miss of the named lane taken into its fifo" true;
      end;
      fifo[l][fifo_n[l]].kind := m.kind;
      fifo[l][fifo_n[l]].tag := m.tag;
      fifo[l][fifo_n[l]].id := m.id;
      fifo_n[l] := fifo_n[l] + 1;
    else
      send_answer(l, false, m.tag);
    end;
  end;
end;

-- lookup accepted at the port
ruleset l: lane_t; t: tag_t; id: id_t do
  rule "lookup"
    enabled() & inval = I_NONE & lookup[l][t].state = T_IDLE & allowed(l, id)
  ==>
  begin
    if !lane_busy(l) then
      elder[l] := t;
    end;
    lookup[l][t].state := T_PORT;
    lookup[l][t].id := id;
    lookup[l][t].recorded := false;
  end;
end;

-- scheduler: fill write first, then replays, then lanes
rule "write grant"
  decoder = D_WRITE & !write_hold() & grant_n < GRANT_DEPTH
==>
var s: set_t;
begin
  s := set_of(decoder_fill.id);
  bank[s].valid := true;
  bank[s].id := entry[decoder_entry].id;
  bank[s].ver := decoder_fill.ver;
  grant_q[grant_n] := decoder_entry;
  grant_n := grant_n + 1;
  decoder := D_IDLE;
  undefine decoder_fill;
  undefine decoder_entry;
end;

ruleset w: waiter_t do
  rule "replay grant"
    (decoder != D_WRITE | write_hold() | grant_n = GRANT_DEPTH)
    & waiter[w].state = W_PENDING
    & lookup[waiter[w].lane][waiter[w].tag].state = T_WAITER
  ==>
  var m: result_msg;
  begin
    waiter[w].state := W_FLIGHT;
    m := bank_read(REPLAY, waiter[w].id);
    m.waiter := w;
    deliver(waiter[w].lane, m);
  end;
end;

ruleset l: lane_t do
  rule "lane grant"
    (decoder != D_WRITE | write_hold() | grant_n = GRANT_DEPTH)
    & !(exists w: waiter_t do waiter[w].state = W_PENDING end)
    & (has_candidate(l, T_REJECTED) | has_candidate(l, T_PORT))
  ==>
  var t: tag_t;
  var kind: kind_t;
  var m: result_msg;
  begin
    if has_candidate(l, T_REJECTED) then
      t := reject_first[l];
      kind := REISSUE;
      undefine reject_first[l];
      for u: tag_t do
        if u != t & lookup[l][u].state = T_REJECTED then
          reject_first[l] := u;
        end;
      end;
    else
      t := candidate(l, T_PORT);
      kind := NEW;
    end;
    lookup[l][t].state := T_ISSUED;
    m := bank_read(kind, lookup[l][t].id);
    m.tag := t;
    deliver(l, m);
  end;
end;

-- miss queue: replay-missed waiters first
ruleset w: waiter_t do
  rule "replay miss"
    missed_ready(w) & !named_go
  ==>
  var e: entry_t;
  begin
    if open_entry(waiter[w].id) then
      e := open_entry_of(waiter[w].id);
    else
      e := free_entry_of();
      allocate_entry(e, waiter[w].id);
    end;
    waiter[w].state := W_WAIT;
    waiter[w].entry := e;
  end;
end;

ruleset l: lane_t do
  rule "miss"
    fifo_n[l] > 0
    & (named_head(l) & named_go | !named_head(l) & !(exists w: waiter_t do missed_ready(w) end))
  ==>
  var m: miss_msg;
  var merge: boolean;
  var admit: boolean;
  var e: entry_t;
  var w: waiter_t;
  begin
    m := fifo[l][0];
    for i: 0..FIFO_DEPTH-1 do
      if i + 1 < fifo_n[l] then
        fifo[l][i] := fifo[l][i + 1];
      else
        undefine fifo[l][i];
      end;
    end;
    fifo_n[l] := fifo_n[l] - 1;

    merge := open_entry(m.id);
    admit := free_waiter() & (merge | free_entry() & !replay_missed());
    if named_queued() & !named(l, m.tag, m.kind) then
      admit := admit & spare_waiter() & (merge | spare_entry());
    end;

    if named(l, m.tag, m.kind) then
      if !admit & !replay_missed() then
        error "named reissue picked with a free entry and waiter slot but rejected";
      end;
      named_go := false;
    end;

    if admit then
      if merge then
        e := open_entry_of(m.id);
      else
        e := free_entry_of();
        allocate_entry(e, m.id);
      end;
      w := free_waiter_of();
      waiter[w].state := W_WAIT;
      waiter[w].lane := l;
      waiter[w].tag := m.tag;
      waiter[w].id := m.id;
      waiter[w].entry := e;
      if reserved then
        cover "reserved lookup admitted" true;
      end;
      if any_recorded() & !named(l, m.tag, m.kind) then
        cover "miss admitted past a recorded lookup" true;
      end;
      if named_waiting() & !named(l, m.tag, m.kind) then
        cover "miss admitted past the waiting named reissue" true;
      end;
      if named_go & !named(l, m.tag, m.kind) then
        cover "miss admitted between the named reissue's pick and its decision" true;
      end;
      send_answer(l, true, m.tag);
    else
      send_answer(l, false, m.tag);
    end;
  end;
end;

-- the named reissue is picked once a free entry and waiter slot are seen and decided in a later step. other
-- misses may be decided in between, under the guard, while replay-missed waiters wait
rule "named go"
  !named_go & named_waiting() & free_waiter() & free_entry() & !replay_missed()
==>
begin
  named_go := true;
end;

-- memory answers fill requests in order
rule "fill response"
  request_n > 0 & !response_full
==>
begin
  response.id := request_q[0];
  response.ver := memory_ver[request_q[0]];
  for i: 0..ENTRIES-1 do
    if i + 1 < request_n then
      request_q[i] := request_q[i + 1];
    else
      undefine request_q[i];
    end;
  end;
  request_n := request_n - 1;
  response_full := true;
end;

-- decoder takes the response for the oldest requested entry
rule "decode"
  response_full & decoder = D_IDLE
==>
var e: entry_t;
var found: boolean;
begin
  found := false;
  for i: slot_t do
    if !found & i < order_n & entry[order[i]].state = E_REQUESTED then
      e := order[i];
      found := true;
    end;
  end;
  if !found then
    error "fill response with no entry due";
  end;
  if entry[e].id != response.id then
    error "fill response taken by the wrong entry";
  end;
  entry[e].state := E_TAKEN;
  decoder := D_WRITE;
  decoder_fill := response;
  decoder_entry := e;
  undefine response;
  response_full := false;
end;

-- write grant reaches the miss queue
rule "entry freed"
  grant_n > 0
==>
var e: entry_t;
begin
  e := grant_q[0];
  if entry[e].state != E_TAKEN | order[0] != e then
    error "write grant for an entry that is not the oldest decoded one";
  end;
  for w: waiter_t do
    if waiter[w].state = W_WAIT & waiter[w].entry = e then
      waiter[w].state := W_PENDING;
      undefine waiter[w].entry;
    end;
  end;
  undefine entry[e];
  entry[e].state := E_FREE;
  for i: 0..ENTRIES-1 do
    if i + 1 < order_n then
      order[i] := order[i + 1];
    else
      undefine order[i];
    end;
  end;
  order_n := order_n - 1;
  for i: 0..GRANT_DEPTH-1 do
    if i + 1 < grant_n then
      grant_q[i] := grant_q[i + 1];
    else
      undefine grant_q[i];
    end;
  end;
  grant_n := grant_n - 1;
end;

-- the reservation names one recorded lookup, any of them
ruleset l: lane_t; t: tag_t do
  rule "reserve"
    !reserved & recorded(l, t)
  ==>
  begin
    reserved := true;
    reserved_lane := l;
    reserved_tag := t;
  end;
end;

-- enable and invalidate-all
rule "enable change"
  enable_phase < 3
==>
begin
  enable_phase := enable_phase + 1;
end;

-- software rewrites the record of X, then asks for invalidate-all
rule "invalidate start"
  memory_ver[X] = 0 & inval = I_NONE
==>
begin
  memory_ver[X] := 1;
  inval := I_DRAIN;
end;

rule "invalidate done"
  inval = I_DRAIN & everything_idle()
==>
begin
  for s: set_t do
    bank[s].valid := false;
    undefine bank[s].id;
    undefine bank[s].ver;
  end;
  for id: id_t do
    committed_ver[id] := memory_ver[id];
  end;
  inval := I_NONE;
end;

startstate
begin
  undefine lookup;
  undefine elder;
  undefine reject_first;
  for l: lane_t do
    for t: tag_t do
      lookup[l][t].state := T_IDLE;
    end;
    fifo_n[l] := 0;
  end;
  undefine fifo;
  undefine bank;
  for s: set_t do
    bank[s].valid := false;
  end;
  undefine entry;
  for e: entry_t do
    entry[e].state := E_FREE;
  end;
  undefine order;
  order_n := 0;
  undefine waiter;
  for w: waiter_t do
    waiter[w].state := W_FREE;
  end;
  reserved := false;
  undefine reserved_lane;
  undefine reserved_tag;
  named_go := false;
  undefine request_q;
  request_n := 0;
  response_full := false;
  undefine response;
  decoder := D_IDLE;
  undefine decoder_fill;
  undefine decoder_entry;
  grant_n := 0;
  undefine grant_q;
  for id: id_t do
    memory_ver[id] := 0;
    committed_ver[id] := 0;
  end;
  enable_phase := 0;
  inval := I_NONE;
end;

-- ownership
invariant "every waiting tag owns exactly one waiter"
  forall l: lane_t do forall t: tag_t do
    (lookup[l][t].state = T_WAITER) =
    (exists w: waiter_t do waiter[w].state != W_FREE & waiter[w].lane = l & waiter[w].tag = t end)
  end end;

invariant "no tag owns two waiters"
  forall v: waiter_t do forall w: waiter_t do
    v = w | waiter[v].state = W_FREE | waiter[w].state = W_FREE
    | waiter[v].lane != waiter[w].lane | waiter[v].tag != waiter[w].tag
  end end;

invariant "a waiter keeps the ID of its lookup"
  forall w: waiter_t do
    waiter[w].state = W_FREE | lookup[waiter[w].lane][waiter[w].tag].id = waiter[w].id
  end;

invariant "one open entry per ID"
  forall d: entry_t do forall e: entry_t do
    d = e | entry[d].state = E_FREE | entry[e].state = E_FREE | entry[d].id != entry[e].id
  end end;

invariant "a waiting waiter belongs to an open entry of its ID"
  forall w: waiter_t do
    waiter[w].state != W_WAIT
    | entry[waiter[w].entry].state != E_FREE & entry[waiter[w].entry].id = waiter[w].id
  end;

invariant "fills keep allocation order"
  forall i: slot_t do forall j: slot_t do
    j >= i | i >= order_n
    | !(entry[order[j]].state = E_REQUESTED & entry[order[i]].state = E_TAKEN)
  end end;

invariant "the reservation names a recorded lookup"
  !reserved | recorded(reserved_lane, reserved_tag);

-- progress
liveness "every lookup is answered"
  everything_idle();

-- cases reached
cover "late miss allocates behind a granted write"
  exists l: lane_t do fifo_n[l] > 0 & bank[set_of(fifo[l][0].id)].valid
    & bank[set_of(fifo[l][0].id)].id = fifo[l][0].id & !open_entry(fifo[l][0].id) end;

cover "replay miss with every entry in use"
  replay_missed() & !free_entry();

