-- Bank lookup pipeline

const
  SETS: 1;
  WAYS: 2;
  LINES: 3;
  ENTRIES: 2;
  REPLAY: 2;
  WB_LINES: 2;
  CMD_LINES: 4;
  OUTSTANDING: 2;
  VALUES: 2;
  RANK_MAX: 1;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  line_t: scalarset(LINES);
  entry_t: 0..ENTRIES-1;
  wb_t: 0..WB_LINES-1;
  value_t: 0..VALUES-1;
  rank_t: 0..RANK_MAX;
  ticket_t: 0..OUTSTANDING-1;
  kind_t: enum { READ, WRITE, FLUSH, FILL };
  phase_t: enum { RESERVED, WAITING, FILLING };
  wb_state_t: enum { FREE, HELD, FULL };

  way_entry_t: record
    valid: boolean;
    line: line_t;
    dirty: boolean;
    bad: boolean;
  end;
  tag_row_t: array [way_t] of way_entry_t;
  rank_row_t: array [way_t] of rank_t;

  request_t: record
    kind: kind_t;
    line: line_t;
    data: value_t;
    ticket: ticket_t;
    expect: value_t;
  end;

  stage_t: record
    valid: boolean;
    op: request_t;
    entry: entry_t;
    wb: wb_t;
    tags: tag_row_t;
    ranks: rank_row_t;
    hit: boolean;
    way: way_t;
    writes_tag: boolean;
    new_ranks: rank_row_t;
  end;

var
  -- arrays
  tags: array [set_t] of tag_row_t;
  ranks: array [set_t] of rank_row_t;
  data: array [set_t] of array [way_t] of value_t;

  -- pipeline B1 to B6
  stage: array [1..6] of stage_t;

  -- bank tables
  input: record
    valid: boolean;
    op: request_t;
  end;
  replay: array [0..REPLAY-1] of request_t;
  replay_count: 0..REPLAY;
  miss: array [entry_t] of record
    phase: phase_t;
    valid: boolean;
    line: line_t;
    ticket: ticket_t;
    expect: value_t;
    data: value_t;
  end;
  fill_buffer: record
    valid: boolean;
    entry: entry_t;
  end;
  writeback: array [wb_t] of record
    state: wb_state_t;
    line: line_t;
    data: value_t;
  end;
  cmd_reserved: 0..CMD_LINES;
  cmd_queued: 0..CMD_LINES;
  cmd_beat: 0..1;
  parity_armed: boolean;
  parity_injected: 0..1;
  parity_removed: 0..2;

  -- memory and reference
  memory: array [line_t] of value_t;
  latest: array [line_t] of value_t;
  accepted: array [line_t] of ticket_t;
  finished: array [line_t] of ticket_t;
  outstanding: 0..OUTSTANDING;
  reference_ranks: array [set_t] of rank_row_t;

-- Every line maps to set 0
function set_of(l: line_t): set_t;
begin
  return 0;
end;

function writes_tag_row(k: kind_t): boolean;
begin
  return k != READ;
end;

function ranks_after(row: rank_row_t; w: way_t): rank_row_t;
var result: rank_row_t;
begin
  for v: way_t do
    if v = w then
      result[v] := 0;
    elsif row[v] < RANK_MAX then
      result[v] := row[v] + 1;
    else
      result[v] := RANK_MAX;
    end;
  end;
  return result;
end;

-- Lowest bad way, then lowest invalid way, then highest rank
function victim(row: tag_row_t; r: rank_row_t): way_t;
var best: way_t;
begin
  for w: way_t do
    if row[w].bad then return w; end;
  end;
  for w: way_t do
    if !row[w].valid then return w; end;
  end;
  best := 0;
  for w: way_t do
    if r[w] > r[best] then best := w; end;
  end;
  return best;
end;

function hit_way(row: tag_row_t; l: line_t): 0..WAYS;
begin
  for w: way_t do
    if row[w].valid & !row[w].bad & row[w].line = l then
      return w;
    end;
  end;
  return WAYS;
end;

function free_entry(): 0..ENTRIES;
begin
  for e: entry_t do
    if !miss[e].valid then return e; end;
  end;
  return ENTRIES;
end;

function free_writeback(): 0..WB_LINES;
begin
  for i: wb_t do
    if writeback[i].state = FREE then return i; end;
  end;
  return WB_LINES;
end;

-- Line check at B0
function line_in_flight(l: line_t): boolean;
begin
  for s: 1..4 do
    if stage[s].valid & stage[s].op.line = l then return true; end;
  end;
  for e: entry_t do
    if miss[e].valid & miss[e].line = l then return true; end;
  end;
  for i: wb_t do
    if writeback[i].state = FULL & writeback[i].line = l then return true; end;
  end;
  return false;
end;

function line_in_replay(l: line_t): boolean;
begin
  for i: 0..REPLAY-1 do
    if i < replay_count & replay[i].line = l then return true; end;
  end;
  return false;
end;

-- Issue rules shared by every source
function may_issue(k: kind_t; l: line_t): boolean;
begin
  -- tag port
  if stage[4].valid & stage[4].writes_tag then return false; end;

  -- set interlock
  for s: 1..4 do
    if stage[s].valid & writes_tag_row(stage[s].op.kind)
       & set_of(stage[s].op.line) = set_of(l) then
      return false;
    end;
  end;

  -- resources
  if cmd_reserved + cmd_queued >= CMD_LINES then return false; end;
  if k = READ then
    return free_entry() < ENTRIES;
  end;
  return free_writeback() < WB_LINES;
end;

procedure clear_stage(s: 1..6);
begin
  stage[s].valid := false;
  undefine stage[s].op;
  undefine stage[s].entry;
  undefine stage[s].wb;
  undefine stage[s].tags;
  undefine stage[s].ranks;
  undefine stage[s].hit;
  undefine stage[s].way;
  undefine stage[s].writes_tag;
  undefine stage[s].new_ranks;
end;

procedure clear_entry(e: entry_t);
begin
  miss[e].valid := false;
  undefine miss[e].phase;
  undefine miss[e].line;
  undefine miss[e].ticket;
  undefine miss[e].expect;
  undefine miss[e].data;
end;

procedure release_writeback(i: wb_t);
begin
  writeback[i].state := FREE;
  undefine writeback[i].line;
  undefine writeback[i].data;
end;

-- Check one request taking effect
procedure finish(l: line_t; ticket: ticket_t);
begin
  if ticket != finished[l] then
    error "requests of one line took effect out of acceptance order";
  end;
  finished[l] := (finished[l] + 1) % OUTSTANDING;
  outstanding := outstanding - 1;

  -- Restart the count of an idle line so that it adds no states
  if finished[l] = accepted[l] then
    finished[l] := 0;
    accepted[l] := 0;
  end;
end;

procedure respond_read(l: line_t; ticket: ticket_t; expect: value_t; value: value_t);
begin
  if value != expect then
    error "read returned data other than the last accepted write";
  end;
  finish(l, ticket);
end;

-- Install a line in the victim way of a tag row
procedure install(var row: tag_row_t; s: set_t; w: way_t; l: line_t; dirty: boolean; wb: wb_t; value: value_t);
begin
  if row[w].bad then
    parity_removed := parity_removed + 1;
  elsif row[w].valid & row[w].dirty then
    writeback[wb].state := FULL;
    writeback[wb].line := row[w].line;
    writeback[wb].data := data[s][w];
  end;
  row[w].valid := true;
  row[w].line := l;
  row[w].dirty := dirty;
  row[w].bad := false;

  -- Inject parity only into clean installs, whose data the memory still holds
  if parity_armed & !dirty then
    row[w].bad := true;
    parity_armed := false;
    parity_injected := 1;
  end;
  data[s][w] := value;
end;

procedure remove_request(from_replay: boolean);
begin
  if from_replay then
    for i: 0..REPLAY-1 do
      if i + 1 < replay_count then
        replay[i] := replay[i + 1];
      end;
    end;
    replay_count := replay_count - 1;
    undefine replay[replay_count];
  else
    input.valid := false;
    undefine input.op;
  end;
end;

startstate
begin
  for s: set_t do
    for w: way_t do
      tags[s][w].valid := false;
      undefine tags[s][w].line;
      undefine tags[s][w].dirty;
      tags[s][w].bad := false;
      ranks[s][w] := 0;
      reference_ranks[s][w] := 0;
      undefine data[s][w];
    end;
  end;
  for s: 1..6 do
    clear_stage(s);
  end;
  input.valid := false;
  undefine input.op;
  undefine replay;
  replay_count := 0;
  for e: entry_t do
    clear_entry(e);
  end;
  fill_buffer.valid := false;
  undefine fill_buffer.entry;
  for i: wb_t do
    release_writeback(i);
  end;
  cmd_reserved := 0;
  cmd_queued := 0;
  cmd_beat := 0;
  parity_armed := false;
  parity_injected := 0;
  parity_removed := 0;
  for l: line_t do
    memory[l] := 0;
    latest[l] := 0;
    accepted[l] := 0;
    finished[l] := 0;
  end;
  outstanding := 0;
end;

-- Core request into the input buffer
-- Each write stores the other value, so that a read that misses the last
-- write always returns the wrong data.
ruleset k: kind_t; l: line_t do
  rule "core request"
    !input.valid & outstanding < OUTSTANDING & k != FILL
  ==>
  var v: value_t;
  begin
    v := 1 - latest[l];
    input.valid := true;
    input.op.kind := k;
    input.op.line := l;
    input.op.ticket := accepted[l];
    if k = WRITE then
      input.op.data := v;
      latest[l] := v;
    end;
    if k = READ then
      input.op.expect := latest[l];
    end;
    accepted[l] := (accepted[l] + 1) % OUTSTANDING;
    outstanding := outstanding + 1;
  end;
end;

-- Memory returns a fill after any delay
ruleset e: entry_t do
  rule "memory fill"
    miss[e].valid & miss[e].phase = WAITING & !fill_buffer.valid
  ==>
  begin
    miss[e].phase := FILLING;
    fill_buffer.valid := true;
    fill_buffer.entry := e;
  end;
end;

-- Memory accepts a writeback
ruleset i: wb_t do
  rule "memory writeback"
    writeback[i].state = FULL
  ==>
  begin
    memory[writeback[i].line] := writeback[i].data;
    release_writeback(i);
  end;
end;

-- Arm parity injection once
rule "parity arm"
  !parity_armed & parity_injected = 0
==>
begin
  parity_armed := true;
end;

-- One clock edge for every stage
rule "clock"
  true
==>
var issued: stage_t;
    from_replay: boolean;
    to_replay: boolean;
    source: 0..3;
    candidate: request_t;
    s: set_t;
    row: tag_row_t;
    effective: rank_row_t;
    h: 0..WAYS;
    found: boolean;
    e: entry_t;
begin
  -- choose the operation to issue: fill, replay head, input head
  source := 0;
  to_replay := false;
  undefine issued;
  issued.valid := false;
  if fill_buffer.valid then
    candidate.kind := FILL;
    candidate.line := miss[fill_buffer.entry].line;
    if may_issue(FILL, candidate.line) then
      source := 1;
    end;
  end;
  if source = 0 & replay_count > 0 then
    candidate := replay[0];
    if !line_in_flight(candidate.line) & may_issue(candidate.kind, candidate.line) then
      source := 2;
    end;
  end;
  if input.valid then
    if line_in_flight(input.op.line) | line_in_replay(input.op.line)
       | (input.op.kind = READ & free_entry() = ENTRIES) then
      to_replay := replay_count < REPLAY;
    elsif source = 0 & may_issue(input.op.kind, input.op.line) then
      candidate := input.op;
      source := 3;
    end;
  end;

  -- read the tag and rank rows before this edge's write
  if source != 0 then
    if stage[4].valid & stage[4].writes_tag then
      error "tag SRAM read and written in one cycle";
    end;
    s := set_of(candidate.line);
    issued.valid := true;
    issued.op := candidate;
    issued.tags := tags[s];
    issued.ranks := ranks[s];
    if source = 1 then
      issued.op.ticket := miss[fill_buffer.entry].ticket;
      issued.op.expect := miss[fill_buffer.entry].expect;
      issued.op.data := miss[fill_buffer.entry].data;
      issued.entry := fill_buffer.entry;
    end;
  end;

  -- B2 lookup, rank bypass and victim
  if stage[2].valid then
    s := set_of(stage[2].op.line);
    -- The rank row is read at the issue edge, where it misses the write of
    -- the operation then leaving B4, so rows are forwarded from B3 to B6.
    effective := stage[2].ranks;
    found := false;
    for b: 3..6 do
      if !found & stage[b].valid & !isundefined(stage[b].new_ranks[0])
         & set_of(stage[b].op.line) = s then
        -- an install's row is formed in B3 and cannot be forwarded from there
        if b > 3 | stage[b].hit then
          effective := stage[b].new_ranks;
          found := true;
        end;
      end;
    end;
    if effective != reference_ranks[s] then
      error "rank row differs from the sequential reference";
    end;

    h := WAYS;
    if stage[2].op.kind != FILL then
      h := hit_way(stage[2].tags, stage[2].op.line);
    end;
    stage[2].hit := h < WAYS;
    if h < WAYS then
      stage[2].way := h;
    else
      stage[2].way := victim(stage[2].tags, effective);
      if victim(stage[2].tags, effective) != victim(tags[s], reference_ranks[s]) then
        error "victim differs from the sequential reference";
      end;
    end;

    switch stage[2].op.kind
    case READ:
      stage[2].writes_tag := false;
      if h < WAYS then
        stage[2].new_ranks := ranks_after(effective, h);
      end;
    case WRITE, FILL:
      stage[2].writes_tag := true;
      stage[2].new_ranks := ranks_after(effective, stage[2].way);
    case FLUSH:
      stage[2].writes_tag := h < WAYS;
    end;
    if h < WAYS & !isundefined(stage[2].new_ranks[0]) then
      reference_ranks[s] := stage[2].new_ranks;
    end;
    undefine stage[2].ranks;
    undefine stage[2].tags;
  end;

  -- B3 install row reaches the reference
  if stage[3].valid & !stage[3].hit & !isundefined(stage[3].new_ranks[0]) then
    reference_ranks[set_of(stage[3].op.line)] := stage[3].new_ranks;
  end;

  -- data array runs one beat of a queued line
  if cmd_queued > 0 then
    if cmd_beat = 1 then
      cmd_queued := cmd_queued - 1;
    end;
    cmd_beat := 1 - cmd_beat;
  end;

  -- B4 writes
  if stage[4].valid then
    s := set_of(stage[4].op.line);
    row := tags[s];
    switch stage[4].op.kind
    case READ:
      e := stage[4].entry;
      if stage[4].hit then
        respond_read(stage[4].op.line, stage[4].op.ticket, stage[4].op.expect, data[s][stage[4].way]);
        clear_entry(e);
      else
        -- the miss request is accepted at once and reads memory then
        miss[e].phase := WAITING;
        miss[e].ticket := stage[4].op.ticket;
        miss[e].expect := stage[4].op.expect;
        miss[e].data := memory[stage[4].op.line];
        cmd_reserved := cmd_reserved - 1;
      end;
    case WRITE:
      if stage[4].hit then
        row[stage[4].way].dirty := true;
        data[s][stage[4].way] := stage[4].op.data;
      else
        install(row, s, stage[4].way, stage[4].op.line, true, stage[4].wb, stage[4].op.data);
      end;
      finish(stage[4].op.line, stage[4].op.ticket);
    case FLUSH:
      if stage[4].hit then
        if row[stage[4].way].dirty then
          writeback[stage[4].wb].state := FULL;
          writeback[stage[4].wb].line := stage[4].op.line;
          writeback[stage[4].wb].data := data[s][stage[4].way];
        end;
        row[stage[4].way].valid := false;
        undefine row[stage[4].way].line;
        undefine row[stage[4].way].dirty;
        undefine data[s][stage[4].way];
      end;
      finish(stage[4].op.line, stage[4].op.ticket);
    case FILL:
      e := stage[4].entry;
      install(row, s, stage[4].way, stage[4].op.line, false, stage[4].wb, stage[4].op.data);
      respond_read(stage[4].op.line, stage[4].op.ticket, stage[4].op.expect, stage[4].op.data);
      clear_entry(e);
      fill_buffer.valid := false;
      undefine fill_buffer.entry;
    end;
    if stage[4].writes_tag then
      tags[s] := row;
    end;
    if !isundefined(stage[4].new_ranks[0]) then
      ranks[s] := stage[4].new_ranks;
    end;
    if stage[4].op.kind != READ & writeback[stage[4].wb].state = HELD then
      release_writeback(stage[4].wb);
    end;
    if stage[4].op.kind != READ | stage[4].hit then
      cmd_reserved := cmd_reserved - 1;
      cmd_queued := cmd_queued + 1;
    end;
  end;

  -- advance B1 to B6
  stage[6] := stage[5];
  stage[5] := stage[4];
  if stage[5].valid then
    undefine stage[5].entry;
    undefine stage[5].wb;
    undefine stage[5].hit;
    undefine stage[5].way;
    undefine stage[5].writes_tag;
    undefine stage[5].op.kind;
    undefine stage[5].op.data;
    undefine stage[5].op.ticket;
    undefine stage[5].op.expect;
    if isundefined(stage[5].new_ranks[0]) then
      clear_stage(5);
    end;
  end;
  stage[4] := stage[3];
  stage[3] := stage[2];
  stage[2] := stage[1];
  stage[1] := issued;

  -- reserve resources and leave the queues
  if source != 0 then
    cmd_reserved := cmd_reserved + 1;
    if candidate.kind = READ then
      e := free_entry();
      miss[e].valid := true;
      miss[e].phase := RESERVED;
      miss[e].line := candidate.line;
      stage[1].entry := e;
    else
      stage[1].wb := free_writeback();
      writeback[stage[1].wb].state := HELD;
    end;
  end;
  if source = 2 then
    remove_request(true);
  end;
  if source = 3 then
    remove_request(false);
  end;
  if to_replay then
    replay[replay_count] := input.op;
    replay_count := replay_count + 1;
    remove_request(false);
  end;
end;

-- Ownership
invariant "one copy of a line in a set"
  forall s: set_t do forall v: way_t do forall w: way_t do
    (v != w & tags[s][v].valid & !tags[s][v].bad & tags[s][w].valid & !tags[s][w].bad)
      -> tags[s][v].line != tags[s][w].line
  end end end;

invariant "cached line is not in the writeback buffer"
  forall s: set_t do forall w: way_t do forall i: wb_t do
    (tags[s][w].valid & !tags[s][w].bad & writeback[i].state = FULL)
      -> tags[s][w].line != writeback[i].line
  end end end;

-- Data
invariant "clean line matches memory"
  forall s: set_t do forall w: way_t do
    (tags[s][w].valid & !tags[s][w].bad & !tags[s][w].dirty)
      -> data[s][w] = memory[tags[s][w].line]
  end end;

-- Parity accounting
invariant "every parity error is removed once"
  parity_injected = parity_removed
    + (exists s: set_t do exists w: way_t do tags[s][w].bad endexists endexists ? 1 : 0);
