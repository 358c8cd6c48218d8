-- Tellin-CPE paging protocol, message level

const
  HANDLES: 3;
  HOT_WAYS: 1;
  VICTIM_WAYS: 1;
  ENTRIES: 2;
  DESCRIPTORS: 2;
  WB_ENTRIES: 3;
  PORT_DEPTH: 1;
  UPDATES: 2;
  QUEUE_DEPTH: 2;

  -- set to true for tellin_cpe_eco, which forwards a held write-back to a double miss
  LATE_CHANGE: false;

  -- set to false to give every write-back its own AXI ID
  SINGLE_AWID: true;
  -- set to false to take the highest matching write-back index without the tail mask
  YOUNGEST_BY_TAIL: true;
  READ_ERRORS: true;

type
  handle_t: scalarset(HANDLES);
  version_t: 0..UPDATES;
  -- two lookups of one handle are watched for order
  mark_t: enum { PLAIN, FIRST, SECOND };
  watch_t: enum { IDLE, FIRST_OPEN, BOTH_OPEN, SECOND_OPEN };
  hot_way_t: 0..HOT_WAYS-1;
  victim_way_t: 0..VICTIM_WAYS-1;
  entry_t: 0..ENTRIES-1;
  queue_count_t: 0..QUEUE_DEPTH;
  list_count_t: 0..DESCRIPTORS;
  wb_count_t: 0..WB_ENTRIES;
  slot_t: 0..WB_ENTRIES-1;

  record_t: record
    handle: handle_t;
    version: version_t;
  end;

  tag_t: record
    valid: boolean;
    handle: handle_t;
  end;

  request_kind_t: enum { LOOKUP, UPDATE };
  request_t: record
    kind: request_kind_t;
    handle: handle_t;
    version: version_t;
    mark: mark_t;
  end;

  descriptor_kind_t: enum { PARKED_LOOKUP, MARKER };
  descriptor_t: record
    kind: descriptor_kind_t;
    expected: version_t;
    mark: mark_t;
  end;

  entry_state_t: enum { FREE, ALLOCATE, WB_WAIT, FETCH, FILL, REPLAY };
  entry_kind_t: enum { KIND_FETCH, KIND_UPDATE };
  entry_rec_t: record
    state: entry_state_t;
    kind: entry_kind_t;
    handle: handle_t;
    way: hot_way_t;
    buffer: record_t;
    record_valid: boolean;
    first_version: version_t;
    read_sent: boolean;
    list: array [0..DESCRIPTORS-1] of descriptor_t;
    count: list_count_t;
  end;

  read_response_t: record
    valid: boolean;
    failed: boolean;
    data: record_t;
  end;

  wb_state_t: enum { QUEUED, WRITTEN, ANSWERED };
  wb_entry_t: record
    state: wb_state_t;
    data: record_t;
  end;

var
  hot_tag: array [hot_way_t] of tag_t;
  victim_tag: array [victim_way_t] of tag_t;
  hot_data: array [hot_way_t] of record_t;
  victim_data: array [victim_way_t] of record_t;
  reference: array [hot_way_t] of boolean;
  hot_dirty: array [hot_way_t] of boolean;
  victim_dirty: array [victim_way_t] of boolean;
  hand: hot_way_t;
  pointer: victim_way_t;

  order: array [0..QUEUE_DEPTH-1] of request_t;
  order_count: queue_count_t;

  tracker: array [entry_t] of entry_rec_t;
  read_response: array [entry_t] of read_response_t;
  update_register_valid: boolean;
  update_register: record_t;

  swap_valid: boolean;
  swap_handle: handle_t;
  swap_way: victim_way_t;

  -- wb[0] is the oldest entry, held in ring slot wb_head
  wb: array [0..WB_ENTRIES-1] of wb_entry_t;
  wb_count: wb_count_t;
  wb_head: slot_t;
  write_responses: wb_count_t;

  host: array [handle_t] of version_t;

  latest: array [handle_t] of version_t;
  updates_left: 0..UPDATES;
  watch: watch_t;
  watch_handle: handle_t;

-- queries

function port_count(kind: request_kind_t): queue_count_t;
var n: queue_count_t;
begin
  n := 0;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < order_count & order[i].kind = kind then n := n + 1; endif;
  endfor;
  return n;
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if tracker[e].state = FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function used_descriptors(): 0..ENTRIES*DESCRIPTORS;
var n: 0..ENTRIES*DESCRIPTORS;
begin
  n := 0;
  for e: entry_t do
    n := n + tracker[e].count;
  endfor;
  return n;
end;

function pinned(w: hot_way_t): boolean;
begin
  return exists e: entry_t do
    tracker[e].state != FREE & tracker[e].state != ALLOCATE & tracker[e].way = w
  endexists;
end;

function any_unpinned(): boolean;
begin
  return exists w: hot_way_t do !pinned(w) endexists;
end;

function wb_holds(h: handle_t): boolean;
begin
  for i := 0 to WB_ENTRIES - 1 do
    if i < wb_count & wb[i].data.handle = h then return true; endif;
  endfor;
  return false;
end;

-- the record that host memory holds once the held write-backs are written
function host_after_writes(h: handle_t): version_t;
var version: version_t;
begin
  version := host[h];
  for i := 0 to WB_ENTRIES - 1 do
    if i < wb_count & wb[i].data.handle = h then version := wb[i].data.version; endif;
  endfor;
  return version;
end;

function slot_entry(p: slot_t): 0..WB_ENTRIES-1;
begin
  return (p + WB_ENTRIES - wb_head) % WB_ENTRIES;
end;

-- youngest matching entry by ring slot: the highest slot below the tail, else the highest slot
function youngest_slot(h: handle_t): slot_t;
var tail: slot_t;
var below: boolean;
var found: boolean;
var slot: slot_t;
begin
  tail := (wb_head + wb_count) % WB_ENTRIES;
  below := false;
  found := false;
  for p: slot_t do
    if slot_entry(p) < wb_count & wb[slot_entry(p)].data.handle = h then
      if YOUNGEST_BY_TAIL & p < tail then
        slot := p;
        below := true;
      elsif !below then
        slot := p;
      endif;
      found := true;
    endif;
  endfor;
  assert found "forward without a matching write-back";
  return slot;
end;

function resident(h: handle_t): boolean;
begin
  return (exists w: hot_way_t do hot_tag[w].valid & hot_tag[w].handle = h endexists)
    | (exists v: victim_way_t do victim_tag[v].valid & victim_tag[v].handle = h endexists);
end;

-- the youngest write-back of a handle is the one whose response a fetch waits for
function youngest_written_back(h: handle_t): boolean;
var answered: boolean;
begin
  answered := true;
  for i := 0 to WB_ENTRIES - 1 do
    if i < wb_count & wb[i].data.handle = h then
      answered := wb[i].state = ANSWERED;
    endif;
  endfor;
  return answered;
end;

function update_pending(h: handle_t): boolean;
begin
  if update_register_valid & update_register.handle = h then return true; endif;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < order_count & order[i].kind = UPDATE & order[i].handle = h then return true; endif;
  endfor;
  return false;
end;

function live_entry(h: handle_t): boolean;
begin
  return exists e: entry_t do
    tracker[e].state != FREE & tracker[e].handle = h
  endexists;
end;

function replay_waiting(): boolean;
begin
  return exists e: entry_t do
    tracker[e].state = REPLAY & tracker[e].count > 0
  endexists;
end;

function fill_ready(): boolean;
begin
  return exists e: entry_t do tracker[e].state = FILL endexists;
end;

function invalidation_ready(): boolean;
begin
  return exists e: entry_t do
    tracker[e].state = REPLAY & tracker[e].count = 0 & !tracker[e].record_valid
  endexists;
end;

function allocation_ready(): boolean;
begin
  return exists e: entry_t do tracker[e].state = ALLOCATE endexists
    & any_unpinned() & wb_count < WB_ENTRIES;
end;

-- answers

procedure check_order(mark: mark_t);
begin
  switch mark
  case FIRST:
    if watch = BOTH_OPEN then watch := SECOND_OPEN; else watch := IDLE; undefine watch_handle; endif;
  case SECOND:
    if watch = BOTH_OPEN then error "lookups of one handle answered out of order"; endif;
    watch := IDLE;
    undefine watch_handle;
  else
  endswitch;
end;

procedure answer(h: handle_t; expected: version_t; mark: mark_t; data: record_t);
begin
  assert data.handle = h "lookup answered with another handle's record";
  assert data.version = expected "lookup answered with a stale record";
  check_order(mark);
end;

procedure answer_error(h: handle_t; expected: version_t; mark: mark_t; first: version_t);
begin
  assert READ_ERRORS "error answer without a read error";
  assert expected = first "error answer for a lookup behind an update";
  check_order(mark);
end;

procedure park(e: entry_t; kind: descriptor_kind_t; expected: version_t; mark: mark_t);
begin
  assert tracker[e].count < DESCRIPTORS "parked list overflow";
  assert used_descriptors() < DESCRIPTORS "parked queue overflow";
  tracker[e].list[tracker[e].count].kind := kind;
  if kind = PARKED_LOOKUP then
    tracker[e].list[tracker[e].count].expected := expected;
    tracker[e].list[tracker[e].count].mark := mark;
  endif;
  tracker[e].count := tracker[e].count + 1;
end;

procedure pop_descriptor(e: entry_t);
begin
  for i := 0 to DESCRIPTORS - 2 do
    tracker[e].list[i] := tracker[e].list[i + 1];
  endfor;
  undefine tracker[e].list[DESCRIPTORS - 1];
  tracker[e].count := tracker[e].count - 1;
end;

procedure pop_order();
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    order[i] := order[i + 1];
  endfor;
  undefine order[QUEUE_DEPTH - 1];
  order_count := order_count - 1;
end;

procedure free_entry(e: entry_t);
begin
  undefine tracker[e];
  tracker[e].state := FREE;
  tracker[e].count := 0;
  tracker[e].read_sent := false;
  tracker[e].record_valid := false;
end;

-- a host read response or a forward written into the record buffer
procedure fill(e: entry_t; data: record_t);
begin
  tracker[e].buffer := data;
  tracker[e].record_valid := true;
  tracker[e].state := FILL;
end;

-- hot way choice: invalid unpinned way first, then the clock sweep
procedure choose_hot_way(var way: hot_way_t);
var found: boolean;
var w: hot_way_t;
begin
  found := false;
  for i: hot_way_t do
    if !found & !pinned(i) & !hot_tag[i].valid then
      way := i;
      found := true;
    endif;
  endfor;
  if !found then
    w := hand;
    for step := 0 to HOT_WAYS - 1 do
      if !found & !pinned(w) then
        if reference[w] then
          reference[w] := false;
        else
          way := w;
          found := true;
        endif;
      endif;
      w := (w + 1) % HOT_WAYS;
    endfor;
  endif;
  if !found then
    w := hand;
    for step := 0 to HOT_WAYS - 1 do
      if !found & !pinned(w) then
        way := w;
        found := true;
      endif;
      w := (w + 1) % HOT_WAYS;
    endfor;
  endif;
  assert found "no unpinned hot way";
  hand := (way + 1) % HOT_WAYS;
end;

procedure choose_victim_way(var way: victim_way_t);
var found: boolean;
begin
  found := false;
  for i: victim_way_t do
    if !found & !victim_tag[i].valid then
      way := i;
      found := true;
    endif;
  endfor;
  if !found then
    way := pointer;
    pointer := (pointer + 1) % VICTIM_WAYS;
  endif;
end;

procedure evict(v: victim_way_t);
begin
  if victim_tag[v].valid & victim_dirty[v] then
    assert wb_count < WB_ENTRIES "write-back buffer overflow";
    wb[wb_count].state := QUEUED;
    wb[wb_count].data := victim_data[v];
    wb_count := wb_count + 1;
  endif;
end;

-- host ports

ruleset h: handle_t do
  ruleset mark: mark_t do
    rule "accept lookup"
      port_count(LOOKUP) < PORT_DEPTH
      & (mark = PLAIN | (mark = FIRST & watch = IDLE) | (mark = SECOND & watch = FIRST_OPEN & watch_handle = h))
    ==>
    begin
      order[order_count].kind := LOOKUP;
      order[order_count].handle := h;
      order[order_count].version := latest[h];
      order[order_count].mark := mark;
      order_count := order_count + 1;
      if mark = FIRST then
        watch := FIRST_OPEN;
        watch_handle := h;
      elsif mark = SECOND then
        watch := BOTH_OPEN;
      endif;
    endrule;
  endruleset;

  rule "accept update"
    port_count(UPDATE) < PORT_DEPTH & updates_left > 0
  ==>
  begin
    updates_left := updates_left - 1;
    latest[h] := latest[h] + 1;
    order[order_count].kind := UPDATE;
    order[order_count].handle := h;
    order[order_count].version := latest[h];
    undefine order[order_count].mark;
    order_count := order_count + 1;
  endrule;
endruleset;

-- pipeline: one request at a time in acceptance order, replays first

rule "issue"
  order_count > 0
  & !replay_waiting()
  & free_entries() > 0
  & used_descriptors() < DESCRIPTORS
  & (order[0].kind = LOOKUP | !update_register_valid)
==>
var request: request_t;
var matched: boolean;
var done: boolean;
var e: entry_t;
var data: record_t;
begin
  request := order[0];
  pop_order();
  matched := false;
  done := false;

  for i: entry_t do
    if !matched & tracker[i].state != FREE & tracker[i].handle = request.handle then
      matched := true;
      e := i;
    endif;
  endfor;

  if matched then
    if request.kind = LOOKUP then
      park(e, PARKED_LOOKUP, request.version, request.mark);
    else
      update_register_valid := true;
      update_register.handle := request.handle;
      update_register.version := request.version;
      park(e, MARKER, 0, PLAIN);
    endif;
    done := true;
  endif;

  for w: hot_way_t do
    if !done & hot_tag[w].valid & hot_tag[w].handle = request.handle then
      if request.kind = LOOKUP then
        answer(request.handle, request.version, request.mark, hot_data[w]);
      else
        hot_data[w].handle := request.handle;
        hot_data[w].version := request.version;
        hot_dirty[w] := true;
      endif;
      reference[w] := true;
      done := true;
    endif;
  endfor;

  for v: victim_way_t do
    if !done & victim_tag[v].valid & victim_tag[v].handle = request.handle then
      if request.kind = LOOKUP then
        answer(request.handle, request.version, request.mark, victim_data[v]);
        if !swap_valid then
          swap_valid := true;
          swap_handle := request.handle;
          swap_way := v;
        endif;
      else
        victim_data[v].handle := request.handle;
        victim_data[v].version := request.version;
        victim_dirty[v] := true;
      endif;
      done := true;
    endif;
  endfor;

  if !done then
    matched := false;
    for i: entry_t do
      if !matched & tracker[i].state = FREE then
        matched := true;
        e := i;
      endif;
    endfor;
    assert matched "double miss without a free entry";
    tracker[e].state := ALLOCATE;
    tracker[e].handle := request.handle;
    tracker[e].read_sent := false;
    tracker[e].record_valid := false;
    if request.kind = LOOKUP then
      tracker[e].kind := KIND_FETCH;
      tracker[e].first_version := request.version;
      park(e, PARKED_LOOKUP, request.version, request.mark);
    else
      tracker[e].kind := KIND_UPDATE;
      tracker[e].buffer.handle := request.handle;
      tracker[e].buffer.version := request.version;
      tracker[e].record_valid := true;
    endif;
  endif;
endrule;

-- replay

ruleset e: entry_t do
  rule "replay"
    tracker[e].state = REPLAY & tracker[e].count > 0
  ==>
  var head: descriptor_t;
  begin
    head := tracker[e].list[0];
    pop_descriptor(e);
    switch head.kind
    case PARKED_LOOKUP:
      if tracker[e].record_valid then
        answer(tracker[e].handle, head.expected, head.mark, hot_data[tracker[e].way]);
      else
        answer_error(tracker[e].handle, head.expected, head.mark, tracker[e].first_version);
      endif;
    case MARKER:
      if !update_register_valid | update_register.handle != tracker[e].handle then
        error "marker replayed without its update";
      endif;
      hot_data[tracker[e].way] := update_register;
      hot_dirty[tracker[e].way] := true;
      update_register_valid := false;
      undefine update_register;
      tracker[e].record_valid := true;
    endswitch;
  endrule;

  rule "retire"
    tracker[e].state = REPLAY & tracker[e].count = 0 & tracker[e].record_valid
  ==>
  begin
    free_entry(e);
  endrule;
endruleset;

-- migration windows, one at a time: fill, invalidation, allocation, swap

ruleset e: entry_t do
  rule "fill window"
    tracker[e].state = FILL
  ==>
  begin
    hot_data[tracker[e].way] := tracker[e].buffer;
    hot_dirty[tracker[e].way] := false;
    reference[tracker[e].way] := true;
    tracker[e].state := REPLAY;
  endrule;

  rule "invalidation window"
    !fill_ready()
    & tracker[e].state = REPLAY & tracker[e].count = 0 & !tracker[e].record_valid
  ==>
  begin
    hot_tag[tracker[e].way].valid := false;
    undefine hot_tag[tracker[e].way].handle;
    undefine hot_data[tracker[e].way];
    hot_dirty[tracker[e].way] := false;
    reference[tracker[e].way] := false;
    free_entry(e);
  endrule;

  rule "allocation window"
    !fill_ready() & !invalidation_ready()
    & tracker[e].state = ALLOCATE & any_unpinned() & wb_count < WB_ENTRIES
  ==>
  var h: hot_way_t;
  var v: victim_way_t;
  var forward: boolean;
  var data: record_t;
  begin
    -- match at W2, forward read at W4 from the youngest matching entry
    forward := LATE_CHANGE & tracker[e].kind = KIND_FETCH & wb_holds(tracker[e].handle);
    if forward then
      data := wb[slot_entry(youngest_slot(tracker[e].handle))].data;
    endif;

    choose_hot_way(h);
    if hot_tag[h].valid then
      choose_victim_way(v);
      evict(v);
      victim_tag[v] := hot_tag[h];
      victim_data[v] := hot_data[h];
      victim_dirty[v] := hot_dirty[h];
    endif;
    hot_tag[h].valid := true;
    hot_tag[h].handle := tracker[e].handle;
    reference[h] := true;
    tracker[e].way := h;
    if tracker[e].kind = KIND_UPDATE then
      hot_data[h] := tracker[e].buffer;
      hot_dirty[h] := true;
      tracker[e].state := REPLAY;
      undefine tracker[e].buffer;
    else
      undefine hot_data[h];
      hot_dirty[h] := false;
      undefine tracker[e].buffer;
      if forward then
        -- the record reaches the tracker through the read data register with the release
        fill(e, data);
      elsif !youngest_written_back(tracker[e].handle) then
        tracker[e].state := WB_WAIT;
      else
        tracker[e].state := FETCH;
      endif;
    endif;
  endrule;
endruleset;

rule "swap window"
  swap_valid & !fill_ready() & !invalidation_ready() & !allocation_ready()
==>
var h: hot_way_t;
var tag: tag_t;
var data: record_t;
var dirty: boolean;
begin
  if victim_tag[swap_way].valid & victim_tag[swap_way].handle = swap_handle & any_unpinned() then
    choose_hot_way(h);
    tag := hot_tag[h];
    data := hot_data[h];
    dirty := hot_dirty[h];
    hot_tag[h] := victim_tag[swap_way];
    hot_data[h] := victim_data[swap_way];
    hot_dirty[h] := victim_dirty[swap_way];
    reference[h] := true;
    victim_tag[swap_way] := tag;
    victim_dirty[swap_way] := dirty;
    if tag.valid then
      victim_data[swap_way] := data;
    else
      undefine victim_tag[swap_way].handle;
      undefine victim_data[swap_way];
      victim_dirty[swap_way] := false;
    endif;
  endif;
  swap_valid := false;
  undefine swap_handle;
  undefine swap_way;
endrule;

-- fetch after the write-back of the same handle

ruleset e: entry_t do
  rule "write-back wait ends"
    tracker[e].state = WB_WAIT & youngest_written_back(tracker[e].handle)
  ==>
  begin
    tracker[e].state := FETCH;
  endrule;

  -- host answers reads in any order across IDs
  rule "host read (AR to R)"
    tracker[e].state = FETCH & !tracker[e].read_sent
  ==>
  begin
    tracker[e].read_sent := true;
    read_response[e].valid := true;
    read_response[e].failed := false;
    read_response[e].data.handle := tracker[e].handle;
    read_response[e].data.version := host[tracker[e].handle];
  endrule;

  rule "host read error"
    READ_ERRORS & tracker[e].state = FETCH & !tracker[e].read_sent
  ==>
  begin
    tracker[e].read_sent := true;
    read_response[e].valid := true;
    read_response[e].failed := true;
    undefine read_response[e].data;
  endrule;

  rule "read response (R)"
    read_response[e].valid
  ==>
  begin
    switch tracker[e].state
    case FETCH:
      if read_response[e].failed then
        tracker[e].state := REPLAY;
        tracker[e].record_valid := false;
      else
        fill(e, read_response[e].data);
      endif;
      tracker[e].read_sent := false;
    else
      error "read response for an entry that is not fetching";
    endswitch;
    undefine read_response[e];
    read_response[e].valid := false;
  endrule;
endruleset;

-- write-backs: the host writes in AXI ID order, then answers with B

ruleset i: 0..WB_ENTRIES-1 do
  rule "host write (AW and W)"
    i < wb_count & wb[i].state = QUEUED
    & (!SINGLE_AWID | forall j: 0..WB_ENTRIES-1 do j >= i | wb[j].state = WRITTEN endforall)
  ==>
  begin
    host[wb[i].data.handle] := wb[i].data.version;
    wb[i].state := WRITTEN;
    write_responses := write_responses + 1;
  endrule;

  rule "write response (B)"
    i < wb_count & wb[i].state = WRITTEN & (!SINGLE_AWID | i = 0)
  ==>
  begin
    if write_responses = 0 then error "write response with no write outstanding"; endif;
    write_responses := write_responses - 1;
    wb[i].state := ANSWERED;
    while wb_count > 0 & wb[0].state = ANSWERED do
      for j := 0 to WB_ENTRIES - 2 do
        wb[j] := wb[j + 1];
      endfor;
      undefine wb[WB_ENTRIES - 1];
      wb_count := wb_count - 1;
      if LATE_CHANGE then wb_head := (wb_head + 1) % WB_ENTRIES; endif;
    endwhile;
  endrule;
endruleset;

-- the ring may start at any slot, as after earlier traffic
ruleset p: slot_t do
startstate "reset"
begin
  for w: hot_way_t do
    hot_tag[w].valid := false;
    undefine hot_tag[w].handle;
    undefine hot_data[w];
    reference[w] := false;
    hot_dirty[w] := false;
  endfor;
  for v: victim_way_t do
    victim_tag[v].valid := false;
    undefine victim_tag[v].handle;
    undefine victim_data[v];
    victim_dirty[v] := false;
  endfor;
  hand := 0;
  pointer := 0;
  undefine order;
  order_count := 0;
  for e: entry_t do
    free_entry(e);
    undefine read_response[e];
    read_response[e].valid := false;
  endfor;
  update_register_valid := false;
  undefine update_register;
  swap_valid := false;
  undefine swap_handle;
  undefine swap_way;
  undefine wb;
  wb_count := 0;
  if LATE_CHANGE then wb_head := p; else wb_head := 0; endif;
  write_responses := 0;
  for h: handle_t do
    host[h] := 0;
    latest[h] := 0;
  endfor;
  updates_left := UPDATES;
  watch := IDLE;
  undefine watch_handle;
end;
endruleset;

-- ownership

invariant "a handle is valid in at most one way"
  forall h: handle_t do
    (forall a: hot_way_t do forall b: hot_way_t do
      a = b | !(hot_tag[a].valid & hot_tag[a].handle = h & hot_tag[b].valid & hot_tag[b].handle = h)
    endforall endforall)
    & (forall a: victim_way_t do forall b: victim_way_t do
      a = b | !(victim_tag[a].valid & victim_tag[a].handle = h & victim_tag[b].valid & victim_tag[b].handle = h)
    endforall endforall)
    & !((exists a: hot_way_t do hot_tag[a].valid & hot_tag[a].handle = h endexists)
      & (exists b: victim_way_t do victim_tag[b].valid & victim_tag[b].handle = h endexists))
  endforall;

invariant "at most one live entry per handle"
  forall a: entry_t do forall b: entry_t do
    a = b | tracker[a].state = FREE | tracker[b].state = FREE | tracker[a].handle != tracker[b].handle
  endforall endforall;

invariant "an entry waiting for allocation holds no slot"
  forall e: entry_t do
    tracker[e].state != ALLOCATE
    | (forall w: hot_way_t do !(hot_tag[w].valid & hot_tag[w].handle = tracker[e].handle) endforall
      & forall v: victim_way_t do !(victim_tag[v].valid & victim_tag[v].handle = tracker[e].handle) endforall)
  endforall;

invariant "a pinned slot holds its entry's handle"
  forall e: entry_t do
    tracker[e].state = FREE | tracker[e].state = ALLOCATE
    | (hot_tag[tracker[e].way].valid & hot_tag[tracker[e].way].handle = tracker[e].handle)
  endforall;

-- data: the newest record is in its one place

invariant "a settled slot holds the newest record"
  forall h: handle_t do
    update_pending(h) | live_entry(h)
    | ((forall w: hot_way_t do
         !(hot_tag[w].valid & hot_tag[w].handle = h)
         | (hot_data[w].handle = h & hot_data[w].version = latest[h])
       endforall)
      & (forall v: victim_way_t do
         !(victim_tag[v].valid & victim_tag[v].handle = h)
         | (victim_data[v].handle = h & victim_data[v].version = latest[h])
       endforall))
  endforall;

-- a forwarded copy is clean while its write-back is still held
invariant "a clean slot matches host memory after the held writes"
  forall h: handle_t do
    live_entry(h)
    | ((forall w: hot_way_t do
         !(hot_tag[w].valid & hot_tag[w].handle = h & !hot_dirty[w])
         | ((LATE_CHANGE | !wb_holds(h)) & hot_data[w].version = host_after_writes(h))
       endforall)
      & (forall v: victim_way_t do
         !(victim_tag[v].valid & victim_tag[v].handle = h & !victim_dirty[v])
         | ((LATE_CHANGE | !wb_holds(h)) & victim_data[v].version = host_after_writes(h))
       endforall))
  endforall;

invariant "host memory holds the newest record of an absent handle"
  forall h: handle_t do
    update_pending(h) | live_entry(h) | wb_holds(h) | resident(h)
    | host[h] = latest[h]
  endforall;

invariant "the youngest write-back of an absent handle is its newest record"
  forall h: handle_t do
    update_pending(h) | live_entry(h) | !wb_holds(h) | resident(h)
    | host_after_writes(h) = latest[h]
  endforall;

invariant "no entry waits for a write-back with the late change"
  !LATE_CHANGE | forall e: entry_t do tracker[e].state != WB_WAIT endforall;

-- progress

liveness "every accepted request is answered and every write-back written"
  order_count = 0 & !update_register_valid & wb_count = 0
  & forall e: entry_t do tracker[e].state = FREE endforall;
