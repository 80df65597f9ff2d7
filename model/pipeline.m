-- sizes
const
  LANES: 2;
  TAGS: 2;
  BANKS: 2;
  ENTRIES: 2;
  WAITERS: 3;
  FIFO_DEPTH: 2;
  REJECT_LIMIT: 2;
  STALL_LIMIT: 10;
  NAMED_LIMIT: 24;

type
  lane_t: 0..LANES-1;
  tag_t: 0..TAGS-1;
  bank_t: 0..BANKS-1;
  entry_t: 0..ENTRIES-1;
  slot_t: 0..ENTRIES-1;
  waiter_t: 0..WAITERS-1;
  id_t: enum {X, Y, Z};
  kind_t: enum {NEW, REISSUE, REPLAY};
  choice_t: 0..2;
  position_t: 0..LANES*TAGS-1;
  reject_count_t: 0..REJECT_LIMIT;

  lookup_state_t: enum {T_IDLE, T_PORT, T_ISSUED, T_REJECTED, T_WAITER};
  op_t: enum {OP_READ, OP_WRITE};
  entry_state_t: enum {E_FREE, E_REQUESTED, E_TAKEN};
  waiter_state_t: enum {W_FREE, W_WAIT, W_PENDING, W_FLIGHT, W_MISSED};
  decoder_state_t: enum {D_IDLE, D_BUSY, D_WRITE};

  lookup_rec: record
    state: lookup_state_t;
    id: id_t;
    recorded: boolean;
    named_cycles: 0..NAMED_LIMIT-1;
  end;

  stage_rec: record
    valid: boolean;
    op: op_t;
    lane: lane_t;
    kind: kind_t;
    tag: tag_t;
    waiter: waiter_t;
    id: id_t;
    data: id_t;
    hit: boolean;
    ok: boolean;
  end;

  result_rec: record
    valid: boolean;
    kind: kind_t;
    tag: tag_t;
    waiter: waiter_t;
    id: id_t;
    hit: boolean;
    ok: boolean;
  end;

  row_rec: record
    valid: boolean;
    id: id_t;
    data0: id_t;
    data1: id_t;
  end;

  miss_rec: record
    kind: kind_t;
    tag: tag_t;
    id: id_t;
  end;

  answer_rec: record
    valid: boolean;
    accept: boolean;
    tag: tag_t;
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

  candidate_rec: record
    valid: boolean;
    waiter: waiter_t;
  end;

  picked_rec: record
    valid: boolean;
    missed: boolean;
    named: boolean;
    waiter: waiter_t;
    lane: lane_t;
    kind: kind_t;
    tag: tag_t;
    id: id_t;
  end;

  reject_rec: record
    valid: boolean;
    tag: tag_t;
  end;

  lookup_table: array [lane_t] of array [tag_t] of lookup_rec;
  waiter_table: array [waiter_t] of waiter_rec;
  entry_table: array [entry_t] of entry_rec;

var
  -- lanes
  lookup: lookup_table;
  elder: array [lane_t] of tag_t;
  reject_first: array [lane_t] of tag_t;

  -- scheduler and banks
  turn: array [bank_t] of lane_t;
  stage1: array [bank_t] of stage_rec;
  stage2: array [bank_t] of stage_rec;
  stage3: array [bank_t] of stage_rec;
  row: array [bank_t] of row_rec;
  result: array [lane_t] of result_rec;

  -- miss queue
  fifo: array [lane_t] of array [0..FIFO_DEPTH-1] of miss_rec;
  fifo_n: array [lane_t] of 0..FIFO_DEPTH;
  process_turn: lane_t;
  picked: picked_rec;
  late_reject: array [lane_t] of reject_rec;
  answer: array [lane_t] of answer_rec;
  entry: entry_table;
  order: array [slot_t] of entry_t;
  order_n: 0..ENTRIES;
  waiter: waiter_table;
  reserved: boolean;
  reserved_lane: lane_t;
  reserved_tag: tag_t;
  reserve_next: position_t;
  named_rejects: reject_count_t;
  named_waiting: boolean;
  named_go: boolean;
  replay: array [lane_t] of candidate_rec;
  hold: boolean;
  hold_checked: boolean;

  -- fill path
  request_q: array [slot_t] of id_t;
  request_n: 0..ENTRIES;
  decoder: decoder_state_t;
  decoder_id: id_t;
  decoder_data: id_t;
  decoder_entry: entry_t;

  -- drain check
  draining: boolean;
  stall: 0..STALL_LIMIT;

function bank_of(id: id_t): bank_t;
begin
  if id = Z then
    return 1;
  end;
  return 0;
end;

-- lane 0 has two in-flight slots, lane 1 one
function usable(l: lane_t; t: tag_t): boolean;
begin
  return l = 0 | t = 0;
end;

function active(l: lane_t; t: tag_t): boolean;
begin
  return lookup[l][t].state != T_IDLE;
end;

function has_state(l: lane_t; s: lookup_state_t): boolean;
begin
  return exists t: tag_t do lookup[l][t].state = s end;
end;

-- oldest new lookup of the lane
function pick(l: lane_t; s: lookup_state_t): tag_t;
var found: tag_t;
begin
  if !isundefined(elder[l]) & lookup[l][elder[l]].state = s then
    return elder[l];
  end;
  for t: tag_t do
    if lookup[l][t].state = s then
      found := t;
    end;
  end;
  return found;
end;

function open_entry(table: entry_table; id: id_t): boolean;
begin
  return exists e: entry_t do table[e].state != E_FREE & table[e].id = id end;
end;

function open_entry_of(table: entry_table; id: id_t): entry_t;
begin
  for e: entry_t do
    if table[e].state != E_FREE & table[e].id = id then
      return e;
    end;
  end;
  error "no open entry";
end;

function free_entry(table: entry_table): boolean;
begin
  return exists e: entry_t do table[e].state = E_FREE end;
end;

function free_entry_of(table: entry_table): entry_t;
begin
  for e: entry_t do
    if table[e].state = E_FREE then
      return e;
    end;
  end;
  error "no free entry";
end;

function free_waiter_of(table: waiter_table): waiter_t;
begin
  for w: waiter_t do
    if table[w].state = W_FREE then
      return w;
    end;
  end;
  error "no free waiter";
end;

function pipeline_empty(): boolean;
begin
  return forall b: bank_t do !stage1[b].valid & !stage2[b].valid & !stage3[b].valid end
    & !picked.valid
    & forall l: lane_t do !result[l].valid & !answer[l].valid & !late_reject[l].valid & fifo_n[l] = 0 end;
end;

function everything_idle(): boolean;
begin
  return pipeline_empty()
    & (forall l: lane_t do forall t: tag_t do lookup[l][t].state = T_IDLE end end)
    & (forall w: waiter_t do waiter[w].state = W_FREE end)
    & (forall e: entry_t do entry[e].state = E_FREE end)
    & decoder = D_IDLE;
end;

procedure answer_lookup(l: lane_t; t: tag_t; id: id_t; ok: boolean);
begin
  if draining then
    stall := 0;
  end;
  if lookup[l][t].id != id | !ok then
    error "answer carries the record of another ID";
  end;
  undefine lookup[l][t];
  lookup[l][t].state := T_IDLE;
end;

-- a rejected lookup stays recorded until it is admitted or hits
function recorded(l: lane_t; t: tag_t): boolean;
begin
  return !isundefined(lookup[l][t].recorded);
end;

-- the reservation names one recorded lookup, by a pointer rotating over lanes and slots
procedure reserve();
var position: position_t;
begin
  if !reserved then
    for step: position_t do
      position := (reserve_next + step) % (LANES * TAGS);
      if !reserved & recorded(position / TAGS, position % TAGS) then
        reserved := true;
        reserved_lane := position / TAGS;
        reserved_tag := position % TAGS;
        reserve_next := (position + 1) % (LANES * TAGS);
        named_rejects := 0;
      end;
    end;
  end;
end;

procedure release(l: lane_t; t: tag_t);
begin
  if reserved & reserved_lane = l & reserved_tag = t then
    reserved := false;
    undefine reserved_lane;
    undefine reserved_tag;
    undefine named_rejects;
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

-- a named lookup may be rejected once as it is named and once at a full fifo, never for want of an entry
procedure reject(l: lane_t; t: tag_t);
begin
  lookup[l][t].recorded := true;
  if reserved & reserved_lane = l & reserved_tag = t then
    if named_rejects = REJECT_LIMIT then
      error "named lookup rejected too often";
    end;
    named_rejects := named_rejects + 1;
  end;
end;

function free_count(table: waiter_table): 0..WAITERS;
var n: 0..WAITERS;
begin
  n := 0;
  for w: waiter_t do
    if table[w].state = W_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_entries(table: entry_table): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if table[e].state = E_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

-- the named reissue waiting at the head of its fifo
function named_head(l: lane_t; is_reserved: boolean; named_lane: lane_t; named_tag: tag_t): boolean;
begin
  return is_reserved & fifo_n[l] > 0 & named_lane = l
    & fifo[l][0].kind = REISSUE & fifo[l][0].tag = named_tag;
end;

-- the named reissue behind another miss
function named_behind(l: lane_t; is_reserved: boolean; named_lane: lane_t; named_tag: tag_t): boolean;
begin
  return is_reserved & fifo_n[l] > 1 & named_lane = l
    & fifo[l][1].kind = REISSUE & fifo[l][1].tag = named_tag;
end;

ruleset choice0: choice_t; choice1: choice_t; respond: boolean do
rule "cycle"
  (choice0 = 0 | exists t: tag_t do lookup[0][t].state = T_IDLE end)
  & (choice1 = 0 | lookup[1][0].state = T_IDLE)
  & (!respond | request_n > 0 & decoder = D_IDLE)
  & (!draining | choice0 = 0 & choice1 = 0 & respond = (request_n > 0 & decoder = D_IDLE))
==>
var
  old_lookup: lookup_table;
  old_waiter: waiter_table;
  old_entry: entry_table;
  old_replay: array [lane_t] of candidate_rec;
  old_answer: array [lane_t] of answer_rec;
  old_result: array [lane_t] of result_rec;
  old_reserved: boolean;
  old_reserved_lane: lane_t;
  old_reserved_tag: tag_t;
  old_decoder: decoder_state_t;

  ask: array [lane_t] of boolean;
  ask_tag: array [lane_t] of tag_t;
  ask_kind: array [lane_t] of kind_t;
  replay_grant: array [lane_t] of boolean;
  lane_grant: array [lane_t] of boolean;
  write_grant: boolean;
  grant_entry: entry_t;
  new_stage1: array [bank_t] of stage_rec;
  next3: stage_rec;
  done: boolean;
  l: lane_t;
  w: waiter_t;
  e: entry_t;

  arriving: array [lane_t] of boolean;
  arrival: array [lane_t] of miss_rec;
  new_answer: array [lane_t] of answer_rec;
  missed: boolean;
  head_found: boolean;
  head_lane: lane_t;
  head_from_fifo: boolean;
  head: miss_rec;
  v: waiter_t;
  merge: boolean;
  admitted: boolean;
  choice: choice_t;
  id: id_t;
  progress: boolean;
  waiting: boolean;
  queued: boolean;
  go: boolean;
  limited: boolean;
  reused: boolean;
  reused_waiter: waiter_t;
begin
  old_lookup := lookup;
  old_waiter := waiter;
  old_entry := entry;
  old_replay := replay;
  old_answer := answer;
  old_result := result;
  old_reserved := reserved;
  undefine old_reserved_lane;
  undefine old_reserved_tag;
  if reserved then
    old_reserved_lane := reserved_lane;
    old_reserved_tag := reserved_tag;
  end;
  old_decoder := decoder;
  progress := false;
  reused := false;
  undefine reused_waiter;

  -- lane requests, a replay takes the lane slot
  for k: lane_t do
    ask[k] := false;
    undefine ask_tag[k];
    undefine ask_kind[k];
    if !replay[k].valid then
      if has_state(k, T_REJECTED) then
        ask[k] := true;
        ask_tag[k] := reject_first[k];
        ask_kind[k] := REISSUE;
      elsif has_state(k, T_PORT) then
        ask[k] := true;
        ask_tag[k] := pick(k, T_PORT);
        ask_kind[k] := NEW;
      end;
    end;
    replay_grant[k] := false;
    lane_grant[k] := false;
  end;

  -- scheduler: fill write, then replays, then lanes
  write_grant := false;
  undefine grant_entry;
  for b: bank_t do
    undefine new_stage1[b];
    new_stage1[b].valid := false;
    if !stage1[b].valid then
      if decoder = D_WRITE & bank_of(decoder_id) = b & hold_checked & !hold then
        if exists v: waiter_t do
          waiter[v].state = W_PENDING & bank_of(waiter[v].id) = b end then
          error "write granted while a replay of its set is pending";
        end;
        cover "write granted while a replay of its set is in flight"
          exists v: waiter_t do waiter[v].state = W_FLIGHT & bank_of(waiter[v].id) = b end;
        write_grant := true;
        grant_entry := decoder_entry;
        new_stage1[b].valid := true;
        new_stage1[b].op := OP_WRITE;
        new_stage1[b].id := decoder_id;
        new_stage1[b].data := decoder_data;
      else
        done := false;
        for step: 0..LANES-1 do
          l := (turn[b] + step) % LANES;
          if !done & replay[l].valid then
            if bank_of(waiter[replay[l].waiter].id) = b then
              done := true;
              replay_grant[l] := true;
              turn[b] := (l + 1) % LANES;
              new_stage1[b].valid := true;
              new_stage1[b].op := OP_READ;
              new_stage1[b].lane := l;
              new_stage1[b].kind := REPLAY;
              new_stage1[b].waiter := replay[l].waiter;
              new_stage1[b].id := waiter[replay[l].waiter].id;
            end;
          end;
        end;
        for step: 0..LANES-1 do
          l := (turn[b] + step) % LANES;
          if !done & ask[l] then
            if bank_of(lookup[l][ask_tag[l]].id) = b then
              done := true;
              lane_grant[l] := true;
              turn[b] := (l + 1) % LANES;
              new_stage1[b].valid := true;
              new_stage1[b].op := OP_READ;
              new_stage1[b].lane := l;
              new_stage1[b].kind := ask_kind[l];
              new_stage1[b].tag := ask_tag[l];
              new_stage1[b].id := lookup[l][ask_tag[l]].id;
            end;
          end;
        end;
      end;
    end;
  end;
  for k: lane_t do
    if lane_grant[k] then
      lookup[k][ask_tag[k]].state := T_ISSUED;
      if ask_kind[k] = REISSUE then
        undefine reject_first[k];
        for u: tag_t do
          if lookup[k][u].state = T_REJECTED then
            reject_first[k] := u;
          end;
        end;
      end;
    end;
  end;

  -- only lane 1 uses bank 1, so its pointer never matters
  turn[1] := 0;

  -- banks: row 1 in stage 3, row 0 in stage 2
  for k: lane_t do
    undefine result[k];
    result[k].valid := false;
  end;
  for b: bank_t do
    if stage2[b].valid & stage3[b].valid then
      error "bank accessed twice in one cycle";
    end;
    if stage3[b].valid then
      if stage3[b].op = OP_WRITE then
        row[b].data1 := stage3[b].data;
      else
        l := stage3[b].lane;
        if result[l].valid then
          error "two bank results for one lane in a cycle";
        end;
        result[l].valid := true;
        result[l].kind := stage3[b].kind;
        result[l].id := stage3[b].id;
        result[l].hit := stage3[b].hit;
        if stage3[b].kind = REPLAY then
          result[l].waiter := stage3[b].waiter;
        else
          result[l].tag := stage3[b].tag;
        end;
        if stage3[b].hit then
          result[l].ok := stage3[b].ok & row[b].data1 = stage3[b].id;
        end;
      end;
    end;
    next3 := stage2[b];
    if stage2[b].valid then
      if stage2[b].op = OP_WRITE then
        row[b].valid := true;
        row[b].id := stage2[b].id;
        row[b].data0 := stage2[b].data;
      else
        next3.hit := row[b].valid & row[b].id = stage2[b].id;
        if next3.hit then
          next3.ok := row[b].data0 = stage2[b].id;
        end;
      end;
    end;
    stage3[b] := next3;
    stage2[b] := stage1[b];
    stage1[b] := new_stage1[b];
  end;

  -- miss queue answers reach the lanes
  for k: lane_t do
    if old_answer[k].valid then
      if lookup[k][old_answer[k].tag].state != T_ISSUED then
        error "miss answer for a lookup not in flight";
      end;
      if old_answer[k].accept then
        lookup[k][old_answer[k].tag].state := T_WAITER;
      else
        if !(exists u: tag_t do u != old_answer[k].tag & lookup[k][u].state = T_REJECTED end) then
          reject_first[k] := old_answer[k].tag;
        end;
        lookup[k][old_answer[k].tag].state := T_REJECTED;
      end;
    end;
  end;

  -- bank results reach the lanes and the miss queue
  for k: lane_t do
    arriving[k] := false;
    undefine arrival[k];
    undefine new_answer[k];
    new_answer[k].valid := false;
    if old_result[k].valid then
      if old_result[k].kind = REPLAY then
        w := old_result[k].waiter;
        if old_waiter[w].state != W_FLIGHT | old_waiter[w].lane != k then
          error "replay result for a waiter without a replay in flight";
        end;
        if old_result[k].hit then
          if lookup[k][old_waiter[w].tag].state != T_WAITER then
            error "replay answer for a tag that is not waiting";
          end;
          answer_lookup(k, old_waiter[w].tag, old_result[k].id, old_result[k].ok);
          undefine waiter[w];
          waiter[w].state := W_FREE;
        else
          waiter[w].state := W_MISSED;
          undefine waiter[w].entry;
        end;
      else
        if lookup[k][old_result[k].tag].state != T_ISSUED then
          error "bank result for a lookup not in flight";
        end;
        if old_result[k].hit then
          answer_lookup(k, old_result[k].tag, old_result[k].id, old_result[k].ok);
          if old_result[k].kind = REISSUE then
            release(k, old_result[k].tag);
          end;
        else
          arriving[k] := true;
          arrival[k].kind := old_result[k].kind;
          arrival[k].tag := old_result[k].tag;
          arrival[k].id := old_result[k].id;
        end;
      end;
    end;
  end;

  -- fill response taken by the decoder for the oldest requested entry
  if respond & request_n > 0 & decoder = D_IDLE then
    done := false;
    for i: slot_t do
      if !done & i < order_n then
        if old_entry[order[i]].state = E_REQUESTED then
          e := order[i];
          done := true;
        end;
      end;
    end;
    if !done then
      error "fill response with no entry due";
    end;
    if old_entry[e].id != request_q[0] then
      error "fill response taken by the wrong entry";
    end;
    entry[e].state := E_TAKEN;
    progress := true;
    decoder := D_BUSY;
    decoder_id := old_entry[e].id;
    decoder_data := request_q[0];
    decoder_entry := e;
    for i: slot_t do
      if i + 1 < request_n then
        request_q[i] := request_q[i + 1];
      else
        undefine request_q[i];
      end;
    end;
    request_n := request_n - 1;
  elsif decoder = D_BUSY then
    decoder := D_WRITE;
  end;

  -- write grant frees its entry
  if write_grant then
    progress := true;
    if old_entry[grant_entry].state != E_TAKEN | order[0] != grant_entry then
      error "write grant for an entry that is not the oldest decoded one";
    end;
    undefine entry[grant_entry];
    entry[grant_entry].state := E_FREE;
    for i: slot_t do
      if i + 1 < order_n then
        order[i] := order[i + 1];
      else
        undefine order[i];
      end;
    end;
    order_n := order_n - 1;
    decoder := D_IDLE;
    undefine decoder_id;
    undefine decoder_data;
    undefine decoder_entry;
  end;

  -- decision stage: the miss picked in the previous cycle
  if picked.valid then
    if picked.missed then
      v := picked.waiter;
      if open_entry(old_entry, picked.id) | free_entry(old_entry) then
        if open_entry(old_entry, picked.id) then
          e := open_entry_of(old_entry, picked.id);
        else
          e := free_entry_of(old_entry);
          allocate_entry(e, picked.id);
        end;
        waiter[v].state := W_WAIT;
        waiter[v].entry := e;
        progress := true;
      end;
    else
      l := picked.lane;
      merge := open_entry(old_entry, picked.id);
      admitted := (exists u: waiter_t do old_waiter[u].state = W_FREE end)
        & (merge | (free_entry(old_entry) | write_grant)
           & !(exists u: waiter_t do old_waiter[u].state = W_MISSED end));
      if named_waiting & !(old_reserved & old_reserved_lane = l & old_reserved_tag = picked.tag
         & picked.kind = REISSUE) then
        admitted := admitted & free_count(old_waiter) > 1
          & (merge | free_entries(old_entry) > 1 | free_entry(old_entry) & write_grant);
      end;
      if picked.named & !admitted then
        error "named reissue taken with a free entry and waiter slot but rejected";
      end;
      if admitted then
        if merge then
          e := open_entry_of(old_entry, picked.id);
          if old_entry[e].state = E_TAKEN & write_grant & grant_entry = e then
            cover "merge in the cycle of the write grant" true;
          end;
        else
          if row[bank_of(picked.id)].valid & row[bank_of(picked.id)].id = picked.id then
            cover "late miss allocates a second entry" true;
          end;
          if free_entry(old_entry) then
            e := free_entry_of(old_entry);
          else
            cover "entry taken over in its write-grant cycle" true;
            e := grant_entry;
            reused := true;
          end;
          allocate_entry(e, picked.id);
        end;
        w := free_waiter_of(old_waiter);
        if reused then
          reused_waiter := w;
        end;
        waiter[w].state := W_WAIT;
        waiter[w].lane := l;
        waiter[w].tag := picked.tag;
        waiter[w].id := picked.id;
        waiter[w].entry := e;
        new_answer[l].valid := true;
        new_answer[l].accept := true;
        new_answer[l].tag := picked.tag;
        if picked.kind = REISSUE & old_reserved then
          cover "reserved lookup admitted" true;
        end;
        undefine lookup[l][picked.tag].recorded;
        progress := true;
        if picked.kind = REISSUE then
          release(l, picked.tag);
        end;
      else
        new_answer[l].valid := true;
        new_answer[l].accept := false;
        new_answer[l].tag := picked.tag;
        reject(l, picked.tag);
      end;
    end;
  end;

  -- rejects at a full fifo leave with the decisions of the same age
  for k: lane_t do
    if late_reject[k].valid then
      if new_answer[k].valid then
        error "two miss answers for one lane in a cycle";
      end;
      new_answer[k].valid := true;
      new_answer[k].accept := false;
      new_answer[k].tag := late_reject[k].tag;
      reject(k, late_reject[k].tag);
    end;
    undefine late_reject[k];
    late_reject[k].valid := false;
  end;

  -- pick stage: a replay-missed waiter holds the register until it finds an entry, and the named reissue
  -- leaves its fifo head only once a free entry and waiter slot were seen under the guard
  head_found := false;
  undefine head_lane;
  head_from_fifo := false;
  waiting := exists k: lane_t do named_head(k, old_reserved, old_reserved_lane, old_reserved_tag) end;
  queued := exists k: lane_t do named_behind(k, old_reserved, old_reserved_lane, old_reserved_tag) end;
  go := named_go & waiting;
  if picked.valid & picked.missed then
    if waiter[picked.waiter].state != W_MISSED then
      undefine picked;
      picked.valid := false;
    end;
  else
    undefine picked;
    picked.valid := false;
    missed := false;
    for u: waiter_t do
      if !missed & old_waiter[u].state = W_MISSED then
        missed := true;
        picked.valid := true;
        picked.missed := true;
        picked.waiter := u;
        picked.id := old_waiter[u].id;
      end;
    end;
    if !missed then
      for step: 0..LANES-1 do
        l := (process_turn + step) % LANES;
        if !head_found & fifo_n[l] > 0
           & go = named_head(l, old_reserved, old_reserved_lane, old_reserved_tag) then
          head_found := true;
          head_lane := l;
          head := fifo[l][0];
          head_from_fifo := true;
        end;
      end;
    end;
    if head_found then
      process_turn := (head_lane + 1) % LANES;
      picked.valid := true;
      picked.missed := false;
      picked.named := go;
      picked.lane := head_lane;
      picked.kind := head.kind;
      picked.tag := head.tag;
      picked.id := head.id;
    end;
  end;

  -- input fifos. a miss that finds its fifo full is rejected one cycle later, and so is
  -- another miss of the named lookup's lane that would take the last place, which is kept for the named reissue
  for k: lane_t do
    if head_found & head_lane = k & head_from_fifo then
      for i: 0..FIFO_DEPTH-1 do
        if i + 1 < fifo_n[k] then
          fifo[k][i] := fifo[k][i + 1];
        else
          undefine fifo[k][i];
        end;
      end;
      fifo_n[k] := fifo_n[k] - 1;
    end;
    if arriving[k] then
      limited := old_reserved & old_reserved_lane = k
        & !(old_reserved_tag = arrival[k].tag & arrival[k].kind = REISSUE);
      if old_reserved & old_reserved_lane = k & !limited then
        queued := true;
      end;
      if fifo_n[k] < FIFO_DEPTH & !(limited & fifo_n[k] + 1 = FIFO_DEPTH) then
        fifo[k][fifo_n[k]] := arrival[k];
        fifo_n[k] := fifo_n[k] + 1;
      else
        late_reject[k].valid := true;
        late_reject[k].tag := arrival[k].tag;
      end;
    end;
  end;
  answer := new_answer;
  reserve();

  -- guard registers
  named_go := waiting & named_waiting & (free_entry(old_entry) | write_grant)
    & (exists u: waiter_t do old_waiter[u].state = W_FREE end)
    & !(exists u: waiter_t do old_waiter[u].state = W_MISSED end);
  named_waiting := waiting | queued;

  -- waiters of the granted entry, including one merged this cycle, become replay-pending
  if write_grant then
    for v: waiter_t do
      if waiter[v].state = W_WAIT & waiter[v].entry = grant_entry & !(reused & v = reused_waiter) then
        waiter[v].state := W_PENDING;
        undefine waiter[v].entry;
      end;
    end;
  end;

  -- granted replays leave their candidate registers
  for k: lane_t do
    if replay_grant[k] then
      if old_waiter[old_replay[k].waiter].state != W_PENDING then
        error "replay granted for a waiter that is not pending";
      end;
      waiter[old_replay[k].waiter].state := W_FLIGHT;
    end;
    if !old_replay[k].valid | replay_grant[k] then
      undefine replay[k];
      replay[k].valid := false;
      for v: waiter_t do
        if !replay[k].valid & old_waiter[v].state = W_PENDING & old_waiter[v].lane = k
           & !(old_replay[k].valid & old_replay[k].waiter = v) then
          replay[k].valid := true;
          replay[k].waiter := v;
        end;
      end;
    end;
  end;

  -- write hold from the waiter table, one cycle behind
  hold := false;
  hold_checked := false;
  if old_decoder = D_WRITE & !write_grant then
    hold_checked := true;
    hold := exists v: waiter_t do
      old_waiter[v].state = W_PENDING
      & bank_of(old_waiter[v].id) = bank_of(decoder_id) end;
  end;

  -- new lookups at the ports
  for k: lane_t do
    if k = 0 then
      choice := choice0;
    else
      choice := choice1;
    end;
    if choice != 0 & exists t: tag_t do old_lookup[k][t].state = T_IDLE & usable(k, t) end then
      if choice = 1 then
        id := X;
      elsif k = 0 then
        id := Y;
      else
        id := Z;
      end;
      done := false;
      for t: tag_t do
        if !done & old_lookup[k][t].state = T_IDLE & usable(k, t) then
          done := true;
          if !(exists u: tag_t do active(k, u) end) then
            elder[k] := t;
          elsif isundefined(elder[k]) then
            for u: tag_t do
              if u != t & active(k, u) then
                elder[k] := u;
              end;
            end;
          end;
          lookup[k][t].state := T_PORT;
          lookup[k][t].id := id;
        end;
      end;
    end;
    if !(forall t: tag_t do active(k, t) end) then
      undefine elder[k];
    end;
  end;

  -- while draining, something must complete every few cycles
  if draining then
    if progress then
      stall := 0;
    elsif stall = STALL_LIMIT then
      error "no progress while draining";
    else
      stall := stall + 1;
    end;
    if everything_idle() then
      draining := false;
      undefine stall;
    end;
  end;

  -- while draining, a named lookup is answered within NAMED_LIMIT cycles of its name
  for k: lane_t do
    for t: tag_t do
      if !draining | lookup[k][t].state = T_IDLE then
        undefine lookup[k][t].named_cycles;
      elsif !isundefined(lookup[k][t].named_cycles) then
        if lookup[k][t].named_cycles + 1 = NAMED_LIMIT then
          error "named lookup not answered within NAMED_LIMIT cycles while draining";
        end;
        lookup[k][t].named_cycles := lookup[k][t].named_cycles + 1;
      elsif reserved & reserved_lane = k & reserved_tag = t then
        lookup[k][t].named_cycles := 0;
      end;
    end;
  end;
end;
end;

-- no new lookups from here on, and every fill answered at once
rule "drain"
  !draining
==>
begin
  draining := true;
  stall := 0;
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
    answer[l].valid := false;
    result[l].valid := false;
    replay[l].valid := false;
  end;
  for b: bank_t do
    turn[b] := 0;
  end;
  undefine stage1;
  undefine stage2;
  undefine stage3;
  undefine row;
  for b: bank_t do
    stage1[b].valid := false;
    stage2[b].valid := false;
    stage3[b].valid := false;
    row[b].valid := false;
  end;
  undefine result;
  undefine fifo;
  undefine answer;
  undefine replay;
  for l: lane_t do
    answer[l].valid := false;
    result[l].valid := false;
    replay[l].valid := false;
  end;
  process_turn := 0;
  undefine picked;
  picked.valid := false;
  undefine late_reject;
  for l: lane_t do
    late_reject[l].valid := false;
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
  reserve_next := 0;
  undefine named_rejects;
  named_waiting := false;
  named_go := false;
  hold := false;
  hold_checked := false;
  undefine request_q;
  request_n := 0;
  decoder := D_IDLE;
  undefine decoder_id;
  undefine decoder_data;
  undefine decoder_entry;
  draining := false;
  undefine stall;
end;

-- ownership
invariant "every waiting tag owns exactly one waiter"
  forall l: lane_t do forall t: tag_t do
    (lookup[l][t].state = T_WAITER
     | lookup[l][t].state = T_ISSUED & answer[l].valid & answer[l].accept & answer[l].tag = t) =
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

invariant "an open entry has a waiting waiter"
  forall e: entry_t do
    entry[e].state = E_FREE
    | exists w: waiter_t do waiter[w].state = W_WAIT & waiter[w].entry = e end
  end;

invariant "a reservation is held while a rejected lookup waits"
  reserved = exists l: lane_t do exists t: tag_t do recorded(l, t) end end;

invariant "the reservation names a recorded lookup"
  !reserved | recorded(reserved_lane, reserved_tag);

-- the write hold keeps every replay a hit, so the replay-miss path is never taken
invariant "no replay misses"
  forall w: waiter_t do waiter[w].state != W_MISSED end;

invariant "fills keep allocation order"
  forall i: slot_t do forall j: slot_t do
    j >= i | i >= order_n
    | !(entry[order[j]].state = E_REQUESTED & entry[order[i]].state = E_TAKEN)
  end end;
