-- Slice message protocol

const
  LINES: 3;
  WAYS: 1;
  IDS: 2;
  ENTRIES: 2;
  WB_LINES: 1;
  VALUES: 2;

type
  line_t: scalarset(LINES);
  way_t: 0..WAYS-1;
  id_t: 0..IDS-1;
  entry_t: 0..ENTRIES-1;
  value_t: 0..VALUES-1;
  ticket_t: 0..3;
  op_t: enum { READ, WRITE, FLUSH };

  request_t: record
    id: id_t;
    line: line_t;
    op: op_t;
    data: value_t;
  end;

  response_t: record
    id: id_t;
    data: value_t;
  end;

var
  -- core side
  outstanding: array [id_t] of record
    busy: boolean;
    line: line_t;
    op: op_t;
    expect: value_t;
    ticket: ticket_t;
  end;
  latest: array [line_t] of value_t;
  accepted: array [line_t] of ticket_t;
  answered: array [line_t] of ticket_t;

  -- slice
  pending: array [0..IDS-1] of request_t;
  pending_count: 0..IDS;
  way: array [way_t] of record
    valid: boolean;
    line: line_t;
    dirty: boolean;
    data: value_t;
  end;
  miss: array [entry_t] of record
    valid: boolean;
    line: line_t;
    id: id_t;
    sent: boolean;
  end;
  writeback: array [0..WB_LINES-1] of record
    line: line_t;
    data: value_t;
  end;
  writeback_count: 0..WB_LINES;

  -- channels
  core_rsp: array [0..IDS-1] of response_t;
  core_rsp_count: 0..IDS;
  mem_fill: record
    valid: boolean;
    tag: entry_t;
    data: value_t;
  end;

  -- memory
  memory: array [line_t] of value_t;
  in_flight: array [entry_t] of record
    valid: boolean;
    line: line_t;
    data: value_t;
  end;

function in_writeback(l: line_t): boolean;
begin
  for i: 0..WB_LINES-1 do
    if i < writeback_count & writeback[i].line = l then
      return true;
    end;
  end;
  return false;
end;

function in_miss(l: line_t): boolean;
begin
  for e: entry_t do
    if miss[e].valid & miss[e].line = l then
      return true;
    end;
  end;
  return false;
end;

function hit_way(l: line_t): 0..WAYS;
begin
  for w: way_t do
    if way[w].valid & way[w].line = l then
      return w;
    end;
  end;
  return WAYS;
end;

procedure respond(id: id_t; data: value_t);
begin
  assert core_rsp_count < IDS "response channel overflow";
  core_rsp[core_rsp_count].id := id;
  core_rsp[core_rsp_count].data := data;
  core_rsp_count := core_rsp_count + 1;
end;

procedure push_writeback(l: line_t; data: value_t);
begin
  assert writeback_count < WB_LINES "writeback buffer overflow";
  writeback[writeback_count].line := l;
  writeback[writeback_count].data := data;
  writeback_count := writeback_count + 1;
end;

procedure drop_pending(i: 0..IDS-1);
begin
  for j: 0..IDS-2 do
    if j >= i & j + 1 < pending_count then
      pending[j] := pending[j + 1];
    end;
  end;
  pending_count := pending_count - 1;
  undefine pending[pending_count];
end;

procedure clear_way(w: way_t);
begin
  way[w].valid := false;
  undefine way[w].line;
  undefine way[w].dirty;
  undefine way[w].data;
end;

-- Take a victim for an install, writing back a dirty one
procedure evict(w: way_t);
begin
  if way[w].valid then
    if way[w].dirty then
      push_writeback(way[w].line, way[w].data);
    end;
    clear_way(w);
  end;
end;

function victim_ok(w: way_t): boolean;
begin
  -- An invalid way is always taken first
  for v: way_t do
    if !way[v].valid then
      return v = w;
    end;
  end;
  return !way[w].dirty | writeback_count < WB_LINES;
end;

startstate
begin
  for i: id_t do
    outstanding[i].busy := false;
    undefine outstanding[i].line;
    undefine outstanding[i].op;
    undefine outstanding[i].expect;
    undefine outstanding[i].ticket;
  end;
  for l: line_t do
    latest[l] := 0;
    accepted[l] := 0;
    answered[l] := 0;
    memory[l] := 0;
  end;
  undefine pending;
  pending_count := 0;
  for w: way_t do
    clear_way(w);
  end;
  for e: entry_t do
    miss[e].valid := false;
    undefine miss[e].line;
    undefine miss[e].id;
    undefine miss[e].sent;
    in_flight[e].valid := false;
    undefine in_flight[e].line;
    undefine in_flight[e].data;
  end;
  undefine writeback;
  writeback_count := 0;
  undefine core_rsp;
  core_rsp_count := 0;
  mem_fill.valid := false;
  undefine mem_fill.tag;
  undefine mem_fill.data;
end;

-- Core sends a request
-- The lowest free ID is used, so that ID choice adds no states.
ruleset l: line_t; op: op_t; v: value_t do
  rule "core_req"
    pending_count < IDS
    & exists i: id_t do !outstanding[i].busy endexists
    & (op = WRITE | v = 0)
  ==>
  var id: id_t;
  begin
    for i: id_t do
      if !outstanding[IDS - 1 - i].busy then
        id := IDS - 1 - i;
      end;
    end;
    if op = WRITE then
      latest[l] := v;
    end;
    outstanding[id].busy := true;
    outstanding[id].line := l;
    outstanding[id].op := op;
    outstanding[id].ticket := accepted[l];
    if op = READ then
      outstanding[id].expect := latest[l];
    end;
    accepted[l] := (accepted[l] + 1) % 4;
    pending[pending_count].id := id;
    pending[pending_count].line := l;
    pending[pending_count].op := op;
    pending[pending_count].data := v;
    pending_count := pending_count + 1;
  end;
end;

function free_entry(): 0..ENTRIES;
begin
  for e: entry_t do
    if !miss[e].valid then
      return e;
    end;
  end;
  return ENTRIES;
end;

-- A request waits while an older request of its line waits, while its line
-- has a miss outstanding, and while its line sits in the writeback buffer.
function may_start(i: 0..IDS-1; w: way_t): boolean;
var h: 0..WAYS;
begin
  if i >= pending_count then return false; end;
  for j: 0..IDS-1 do
    if j < i & pending[j].line = pending[i].line then return false; end;
  end;
  if in_miss(pending[i].line) | in_writeback(pending[i].line) then
    return false;
  end;
  h := hit_way(pending[i].line);
  if h < WAYS then
    return w = 0 & (pending[i].op != FLUSH | !way[h].dirty | writeback_count < WB_LINES);
  end;
  switch pending[i].op
  case READ:
    return w = 0 & free_entry() < ENTRIES;
  case WRITE:
    return victim_ok(w);
  else
    return w = 0;
  end;
end;

-- Slice carries out a request
ruleset i: 0..IDS-1; w: way_t do
  rule "slice_request"
    may_start(i, w)
  ==>
  var r: request_t;
      h: 0..WAYS;
      e: entry_t;
  begin
    r := pending[i];
    h := hit_way(r.line);

    if h < WAYS then
      switch r.op
      case READ:
        respond(r.id, way[h].data);
      case WRITE:
        way[h].data := r.data;
        way[h].dirty := true;
        respond(r.id, 0);
      case FLUSH:
        evict(h);
        respond(r.id, 0);
      end;
    else
      switch r.op
      case READ:
        e := free_entry();
        miss[e].valid := true;
        miss[e].line := r.line;
        miss[e].id := r.id;
        miss[e].sent := false;
      case WRITE:
        evict(w);
        way[w].valid := true;
        way[w].line := r.line;
        way[w].dirty := true;
        way[w].data := r.data;
        respond(r.id, 0);
      case FLUSH:
        respond(r.id, 0);
      end;
    end;
    drop_pending(i);
  end;
end;

-- Memory accepts a miss request
ruleset e: entry_t do
  rule "mem_req"
    miss[e].valid & !miss[e].sent & !in_flight[e].valid
  ==>
  begin
    miss[e].sent := true;
    in_flight[e].valid := true;
    in_flight[e].line := miss[e].line;
    in_flight[e].data := memory[miss[e].line];
  end;
end;

-- Memory returns a fill
ruleset e: entry_t do
  rule "mem_fill_send"
    in_flight[e].valid & !mem_fill.valid
  ==>
  begin
    mem_fill.valid := true;
    mem_fill.tag := e;
    mem_fill.data := in_flight[e].data;
    in_flight[e].valid := false;
    undefine in_flight[e].line;
    undefine in_flight[e].data;
  end;
end;

-- Slice installs a fill
ruleset w: way_t do
  rule "mem_fill_take"
    mem_fill.valid & victim_ok(w)
  ==>
  var e: entry_t;
  begin
    e := mem_fill.tag;
    if !miss[e].valid | !miss[e].sent then
      error "fill for a miss entry that is not waiting";
    end;
    evict(w);
    way[w].valid := true;
    way[w].line := miss[e].line;
    way[w].dirty := false;
    way[w].data := mem_fill.data;
    respond(miss[e].id, mem_fill.data);
    miss[e].valid := false;
    undefine miss[e].line;
    undefine miss[e].id;
    undefine miss[e].sent;
    mem_fill.valid := false;
    undefine mem_fill.tag;
    undefine mem_fill.data;
  end;
end;

-- Memory accepts a writeback
-- It must not wait for the slice to take a fill.
rule "mem_wb"
  writeback_count > 0
==>
begin
  for e: entry_t do
    if in_flight[e].valid & in_flight[e].line = writeback[0].line then
      error "writeback of a line whose read the memory has already accepted";
    end;
  end;
  memory[writeback[0].line] := writeback[0].data;
  writeback_count := writeback_count - 1;
  for j: 0..WB_LINES-1 do
    if j < writeback_count then
      writeback[j] := writeback[j + 1];
    end;
  end;
  undefine writeback[writeback_count];
end;

-- Core takes a response
rule "core_rsp"
  core_rsp_count > 0
==>
var id: id_t;
    l: line_t;
begin
  id := core_rsp[0].id;
  if !outstanding[id].busy then
    error "response to an ID with no request";
  end;
  l := outstanding[id].line;
  if outstanding[id].ticket != answered[l] then
    error "responses of one line out of acceptance order";
  end;
  if outstanding[id].op = READ & core_rsp[0].data != outstanding[id].expect then
    error "read returned data other than the last accepted write";
  end;
  answered[l] := (answered[l] + 1) % 4;

  -- Restart the count of an idle line so that it adds no states
  if answered[l] = accepted[l] then
    answered[l] := 0;
    accepted[l] := 0;
  end;
  outstanding[id].busy := false;
  undefine outstanding[id].line;
  undefine outstanding[id].op;
  undefine outstanding[id].expect;
  undefine outstanding[id].ticket;
  for j: 0..IDS-2 do
    core_rsp[j] := core_rsp[j + 1];
  end;
  core_rsp_count := core_rsp_count - 1;
  undefine core_rsp[core_rsp_count];
end;

-- Ownership
invariant "one copy of a line in the cache"
  forall v: way_t do forall w: way_t do
    (v != w & way[v].valid & way[w].valid) -> way[v].line != way[w].line
  end end;

invariant "cached line is neither missing nor being written back"
  forall w: way_t do
    way[w].valid -> (!in_miss(way[w].line) & !in_writeback(way[w].line))
  end;

invariant "one writeback per line"
  forall i: 0..WB_LINES-1 do forall j: 0..WB_LINES-1 do
    (i < j & j < writeback_count) -> writeback[i].line != writeback[j].line
  end end;

invariant "one miss entry per line"
  forall d: entry_t do forall e: entry_t do
    (d != e & miss[d].valid & miss[e].valid) -> miss[d].line != miss[e].line
  end end;

-- Data
invariant "clean line matches memory"
  forall w: way_t do
    (way[w].valid & !way[w].dirty) -> way[w].data = memory[way[w].line]
  end;

-- Progress
liveness "every request is answered"
  forall i: id_t do !outstanding[i].busy end;
