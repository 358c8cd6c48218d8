-- Tellin-CPE request pipeline, cycle by cycle

const
  -- set to true for tellin_cpe_eco, which forwards a held write-back to a double miss
  LATE_CHANGE: false;
  -- the run with the late change leaves the swap out to stay under five minutes
  VICTIM_SWAP: !LATE_CHANGE;
  -- a fetch of another set shares the tracker, the read data register and the fill windows.
  -- It lets an R beat meet a forward, because with one hot way no entry of the modelled set
  -- fetches while an allocation runs.
  FAR_FETCH: LATE_CHANGE;

  HANDLES: 3;
  HOT_WAYS: 1;
  VICTIM_WAYS: 1;
  ENTRIES: 2;
  DESCRIPTORS: 2;
  WB_ENTRIES: LATE_CHANGE ? 3 : 2;
  RESPONSE_DEPTH: 2;
  UPDATES: 2;
  STEAL_THRESHOLD: 1;
  DRAIN_BOUND: 40;
  DRAIN_CHECK: true;

  -- R beat choices beside the tracker entries
  NO_READ: ENTRIES;
  FAR_READ: ENTRIES + 1;

  -- set to false to drop the stage 1 park on the entry of the double miss ahead
  LATE_MATCH: true;
  -- set to false to let an update issue while the update register is full
  UPDATE_WAITS_FOR_REGISTER: true;
  -- set to false to let an update issue behind a port update in stage 1
  UPDATE_WAITS_FOR_STAGE1: true;
  -- set to false to let a hand-off follow the forward read on the shared read port
  FORWARD_HOLDS_HANDOFF: true;
  -- set to false to keep dma_rready high in W5, when the forward enters the read data register
  FORWARD_HOLDS_RREADY: true;
  -- set to false to release the entry at W5, one edge before the forward fill reaches it
  FORWARD_RELEASE_AT_W6: true;

type
  handle_t: scalarset(HANDLES);
  version_t: 0..UPDATES;
  hot_way_t: 0..HOT_WAYS-1;
  victim_way_t: 0..VICTIM_WAYS-1;
  entry_t: 0..ENTRIES-1;
  list_count_t: 0..DESCRIPTORS;
  wb_count_t: 0..WB_ENTRIES;
  slot_t: 0..WB_ENTRIES-1;
  response_count_t: 0..RESPONSE_DEPTH;
  -- 1 when the DMA master takes a hand-off, which it always does without the late change
  ready_t: (LATE_CHANGE ? 0 : 1)..1;

  mark_t: enum { PLAIN, FIRST, SECOND };
  watch_t: enum { IDLE, FIRST_OPEN, BOTH_OPEN, SECOND_OPEN };

  record_t: record
    handle: handle_t;
    version: version_t;
  end;

  tag_t: record
    valid: boolean;
    handle: handle_t;
  end;
  hot_word_t: array [hot_way_t] of tag_t;
  victim_word_t: array [victim_way_t] of tag_t;

  buffer_t: record
    valid: boolean;
    handle: handle_t;
    version: version_t;
    mark: mark_t;
  end;

  stage_kind_t: enum { PORT_LOOKUP, PORT_UPDATE, REPLAY_LOOKUP, REPLAY_MARKER };
  outcome_t: enum { MATCHED, HOT_HIT, VICTIM_HIT, DOUBLE_MISS, REPLAYED };
  stage_t: record
    valid: boolean;
    kind: stage_kind_t;
    handle: handle_t;
    version: version_t;
    mark: mark_t;
    matched: boolean;
    same_handle: boolean;
    entry: entry_t;
    hot_word: hot_word_t;
    victim_word: victim_word_t;
    outcome: outcome_t;
    way: 0..HOT_WAYS+VICTIM_WAYS-1;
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
    list: array [0..DESCRIPTORS-1] of descriptor_t;
    count: list_count_t;
  end;

  read_choice_t: 0..ENTRIES+1;
  far_state_t: enum { FAR_IDLE, FAR_WAITING, FAR_RETURNED, FAR_FILL };

  -- an allocation with a forward stays open from W3 to W6
  window_state_t: enum { NO_WINDOW, WAITING, DRAINING, FORWARD_FIND, FORWARD_READ, FORWARD_LOAD,
                         FORWARD_RELEASE };

var
  hot_tag: hot_word_t;
  victim_tag: victim_word_t;
  hot_data: array [hot_way_t] of record_t;
  victim_data: array [victim_way_t] of record_t;
  reference: array [hot_way_t] of boolean;
  hot_dirty: array [hot_way_t] of boolean;
  victim_dirty: array [victim_way_t] of boolean;
  hand: hot_way_t;
  pointer: victim_way_t;

  lookup_buffer: buffer_t;
  update_buffer: buffer_t;
  lookup_older: boolean;

  stage1: stage_t;
  stage2: stage_t;
  stage3_lookup: boolean;

  tracker: array [entry_t] of entry_rec_t;
  read_outstanding: array [entry_t] of boolean;
  read_register_valid: boolean;
  read_register_far: boolean;
  read_register_entry: entry_t;
  read_register_data: record_t;
  far: far_state_t;

  update_register_valid: boolean;
  update_register: record_t;

  swap_valid: boolean;
  swap_handle: handle_t;
  swap_way: victim_way_t;

  window: window_state_t;
  window_wait: 0..STEAL_THRESHOLD;

  forward_entry: entry_t;
  forward_way: hot_way_t;
  forward_slot: slot_t;
  forward_data: record_t;
  forward_wait: boolean;

  -- ring slots from wb_head, of which the oldest wb_sent are handed to the DMA master
  wb: array [slot_t] of record_t;
  wb_head: slot_t;
  wb_count: wb_count_t;
  wb_sent: wb_count_t;
  handoff_valid: boolean;
  handoff_data: record_t;

  response_count: response_count_t;

  host: array [handle_t] of version_t;

  latest: array [handle_t] of version_t;
  updates_left: 0..UPDATES;
  watch: watch_t;
  watch_handle: handle_t;

  draining: boolean;
  drain_cycles: 0..DRAIN_BOUND;

-- queries

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if tracker[e].state = FREE then n := n + 1; endif;
  endfor;
  if far != FAR_IDLE then n := n - 1; endif;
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

function is_port(s: stage_t): boolean;
begin
  return s.valid & (s.kind = PORT_LOOKUP | s.kind = PORT_UPDATE);
end;

function is_lookup(s: stage_t): boolean;
begin
  return s.valid & (s.kind = PORT_LOOKUP | s.kind = REPLAY_LOOKUP);
end;

function port_in_flight(): 0..2;
var n: 0..2;
begin
  n := 0;
  if is_port(stage1) then n := n + 1; endif;
  if is_port(stage2) then n := n + 1; endif;
  return n;
end;

function lookups_in_flight(): 0..3;
var n: 0..3;
begin
  n := 0;
  if is_lookup(stage1) then n := n + 1; endif;
  if is_lookup(stage2) then n := n + 1; endif;
  if stage3_lookup then n := n + 1; endif;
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

function wb_slot(i: 0..WB_ENTRIES): slot_t;
begin
  return (wb_head + i) % WB_ENTRIES;
end;

function occupied(p: slot_t): boolean;
begin
  return (p + WB_ENTRIES - wb_head) % WB_ENTRIES < wb_count;
end;

function wb_holds(h: handle_t): boolean;
begin
  for i := 0 to WB_ENTRIES - 1 do
    if i < wb_count & wb[wb_slot(i)].handle = h then return true; endif;
  endfor;
  return false;
end;

-- the record that host memory holds once the held write-backs are written
function host_after_writes(h: handle_t): version_t;
var version: version_t;
begin
  version := host[h];
  for i := 0 to WB_ENTRIES - 1 do
    if i < wb_count & wb[wb_slot(i)].handle = h then version := wb[wb_slot(i)].version; endif;
  endfor;
  return version;
end;

-- youngest matching entry: the highest slot below the tail, else the highest slot
function youngest_slot(h: handle_t): slot_t;
var tail: slot_t;
var below: boolean;
var found: boolean;
var slot: slot_t;
begin
  tail := wb_slot(wb_count);
  below := false;
  found := false;
  for p: slot_t do
    if occupied(p) & wb[p].handle = h then
      if p < tail then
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

function write_outstanding(): boolean;
begin
  if LATE_CHANGE then return wb_sent > 0; endif;
  return wb_count > 0;
end;

function window_open(): boolean;
begin
  return window = DRAINING | window = FORWARD_FIND | window = FORWARD_READ
    | window = FORWARD_LOAD | window = FORWARD_RELEASE;
end;

-- the forward read of W4 is still to come
function forward_read_due(): boolean;
begin
  return window = FORWARD_FIND | window = FORWARD_READ;
end;

-- dma_rready is low in W5, the cycle after the forward read
function read_ready(): boolean;
begin
  return !(LATE_CHANGE & FORWARD_HOLDS_RREADY & window = FORWARD_LOAD);
end;

function resident(h: handle_t): boolean;
begin
  return (exists w: hot_way_t do hot_tag[w].valid & hot_tag[w].handle = h endexists)
    | (exists v: victim_way_t do victim_tag[v].valid & victim_tag[v].handle = h endexists);
end;

function live_entry(h: handle_t): boolean;
begin
  return exists e: entry_t do
    tracker[e].state != FREE & tracker[e].handle = h
  endexists;
end;

function stage_updates(s: stage_t; h: handle_t): boolean;
begin
  return s.valid & (s.kind = PORT_UPDATE | s.kind = REPLAY_MARKER) & s.handle = h;
end;

function update_pending(h: handle_t): boolean;
begin
  return (update_register_valid & update_register.handle = h)
    | (update_buffer.valid & update_buffer.handle = h)
    | stage_updates(stage1, h) | stage_updates(stage2, h);
end;

function fill_ready(): boolean;
begin
  return (exists e: entry_t do tracker[e].state = FILL endexists) | far = FAR_FILL;
end;

function allocation_ready(): boolean;
begin
  return (exists e: entry_t do tracker[e].state = ALLOCATE endexists)
    & any_unpinned() & wb_count < WB_ENTRIES;
end;

function window_ready(): boolean;
begin
  return fill_ready() | allocation_ready() | swap_valid;
end;

function replay_entry_waiting(): boolean;
begin
  return exists e: entry_t do tracker[e].state = REPLAY & tracker[e].count > 0 endexists;
end;

function quiet(): boolean;
begin
  return !lookup_buffer.valid & !update_buffer.valid
    & !stage1.valid & !stage2.valid & !stage3_lookup
    & response_count = 0 & !update_register_valid & wb_count = 0 & !swap_valid & far = FAR_IDLE
    & forall e: entry_t do tracker[e].state = FREE endforall;
end;

-- helpers

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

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

procedure park(e: entry_t; kind: descriptor_kind_t; expected: version_t; mark: mark_t);
begin
  if tracker[e].state = FREE then error "park on a free entry"; endif;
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
    if i + 1 < tracker[e].count then
      tracker[e].list[i] := tracker[e].list[i + 1];
    endif;
  endfor;
  tracker[e].count := tracker[e].count - 1;
  undefine tracker[e].list[tracker[e].count];
end;

procedure free_entry(e: entry_t);
begin
  undefine tracker[e];
  tracker[e].state := FREE;
  tracker[e].count := 0;
  read_outstanding[e] := false;
end;

-- the record and the order are checked at the data read, because stage 3 and
-- the response buffer are first in, first out and hold what was read.
procedure answer(s: stage_t; data: record_t);
begin
  assert data.handle = s.handle "lookup answered with another handle's record";
  assert data.version = s.version "lookup answered with a stale record";
  check_order(s.mark);
end;

-- with one hot way the sweep has no choice, so reference bits are not kept
procedure set_reference(w: hot_way_t);
begin
  if HOT_WAYS > 1 then reference[w] := true; endif;
end;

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
    wb[wb_slot(wb_count)] := victim_data[v];
    wb_count := wb_count + 1;
  endif;
end;

-- windows

-- W4 of an allocation into hot way h
procedure write_tiers(e: entry_t; h: hot_way_t);
var v: victim_way_t;
begin
  if hot_tag[h].valid then
    choose_victim_way(v);
    evict(v);
    victim_tag[v] := hot_tag[h];
    victim_data[v] := hot_data[h];
    victim_dirty[v] := hot_dirty[h];
  endif;
  hot_tag[h].valid := true;
  hot_tag[h].handle := tracker[e].handle;
  set_reference(h);
  if tracker[e].kind = KIND_UPDATE then
    hot_data[h] := tracker[e].buffer;
    hot_dirty[h] := true;
  else
    undefine hot_data[h];
    hot_dirty[h] := false;
  endif;
end;

-- release at the end of the window. A fill that reaches the entry at the same edge
-- takes precedence, so an entry already in fill stays there.
procedure release(e: entry_t; h: hot_way_t; wait: boolean);
begin
  tracker[e].way := h;
  if tracker[e].kind = KIND_UPDATE then
    tracker[e].state := REPLAY;
  elsif tracker[e].state = ALLOCATE then
    if wait then
      tracker[e].state := WB_WAIT;
    else
      tracker[e].state := FETCH;
      read_outstanding[e] := true;
    endif;
  endif;
  undefine tracker[e].kind;
  if tracker[e].state != FILL then undefine tracker[e].buffer; endif;
end;

procedure run_window();
var done: boolean;
var h: hot_way_t;
var tag: tag_t;
var data: record_t;
var dirty: boolean;
begin
  done := false;

  -- fill
  for e: entry_t do
    if !done & tracker[e].state = FILL then
      hot_data[tracker[e].way] := tracker[e].buffer;
      hot_dirty[tracker[e].way] := false;
      set_reference(tracker[e].way);
      undefine tracker[e].buffer;
      tracker[e].state := REPLAY;
      done := true;
    endif;
  endfor;

  -- the far entry is the highest, and its replay is left out
  if !done & far = FAR_FILL then
    far := FAR_IDLE;
    done := true;
  endif;

  -- allocation
  for e: entry_t do
    if !done & tracker[e].state = ALLOCATE & any_unpinned() & wb_count < WB_ENTRIES then
      choose_hot_way(h);
      if LATE_CHANGE & tracker[e].kind = KIND_FETCH & wb_holds(tracker[e].handle) then
        -- W2 registers the match and the tail, which stays put until W4, so the
        -- youngest slot found in W3 is taken here
        forward_entry := e;
        forward_way := h;
        forward_slot := youngest_slot(tracker[e].handle);
        window := FORWARD_FIND;
      else
        write_tiers(e, h);
        release(e, h, wb_holds(tracker[e].handle));
      endif;
      done := true;
    endif;
  endfor;

  -- swap
  if !done & swap_valid then
    if victim_tag[swap_way].valid & victim_tag[swap_way].handle = swap_handle & any_unpinned() then
      choose_hot_way(h);
      tag := hot_tag[h];
      data := hot_data[h];
      dirty := hot_dirty[h];
      hot_tag[h] := victim_tag[swap_way];
      hot_data[h] := victim_data[swap_way];
      hot_dirty[h] := victim_dirty[swap_way];
      set_reference(h);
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
  endif;
end;

-- one clock edge

-- in a drain the ports stop and the host and the receiver answer at once, so
-- every accepted request must be answered within DRAIN_BOUND cycles. A drain
-- starts only with no watched lookup, because the marks change no control and
-- the same state with plain marks drains alike.
rule "drain"
  DRAIN_CHECK & !draining & watch = IDLE & !quiet()
==>
begin
  draining := true;
  drain_cycles := 0;
end;

-- the write response frees the oldest write-back
procedure free_write_back();
begin
  host[wb[wb_head].handle] := wb[wb_head].version;
  if LATE_CHANGE then
    -- a freed slot keeps its record until the tail reaches it, so a forward
    -- read still to come finds it
    if !(forward_read_due() & forward_slot = wb_head) then
      undefine wb[wb_head];
    endif;
    wb_head := (wb_head + 1) % WB_ENTRIES;
    wb_sent := wb_sent - 1;
    wb_count := wb_count - 1;
  else
    for i := 0 to WB_ENTRIES - 2 do
      if i + 1 < wb_count then wb[i] := wb[i + 1]; endif;
    endfor;
    wb_count := wb_count - 1;
    undefine wb[wb_count];
  endif;
end;

function first_read(): read_choice_t;
begin
  if !read_ready() then return NO_READ; endif;
  for e: entry_t do
    if read_outstanding[e] then return e; endif;
  endfor;
  if far = FAR_WAITING then return FAR_READ; endif;
  return NO_READ;
end;

procedure clock(lookup_valid: boolean; var lookup_handle: handle_t; lookup_mark: mark_t;
                update_valid: boolean; var update_handle: handle_t;
                read_choice: read_choice_t; write_done: boolean; response_ready: boolean;
                handoff_ready: ready_t; far_start: boolean);
var issue: stage_t;
var next2: stage_t;
var next3_lookup: boolean;
var take_lookup: boolean;
var head: buffer_t;
var room: boolean;
var replay_found: boolean;
var replay_entry: entry_t;
var allocated: boolean;
var allocate_entry: entry_t;
var e: entry_t;
var window_cycle: boolean;
var window_wanted: boolean;
var port_waiting: boolean;
var issued_lookup: boolean;
var issued_update: boolean;
var retire_ok: boolean;
var handoff_taken: boolean;
var handoff_next: boolean;
var read_data: record_t;
begin
  clear_stage(issue);
  clear_stage(next2);
  next3_lookup := false;
  issued_lookup := false;
  issued_update := false;
  window_cycle := window = DRAINING & !stage1.valid & !stage2.valid & !stage3_lookup;
  window_wanted := window_ready();
  port_waiting := lookup_buffer.valid | update_buffer.valid;
  room := RESPONSE_DEPTH - response_count > lookups_in_flight();

  -- write-back read port: the forward read in W4, else the send pointer
  if LATE_CHANGE then
    handoff_taken := handoff_valid & handoff_ready = 1;
    if handoff_taken then
      assert handoff_data.handle = wb[wb_slot(wb_sent)].handle
        & handoff_data.version = wb[wb_slot(wb_sent)].version
        "write-back handed off with another entry's record";
    endif;
    handoff_next := false;
    if window = FORWARD_READ then
      forward_data := wb[forward_slot];
      read_data := forward_data;
      if !occupied(forward_slot) then undefine wb[forward_slot]; endif;
      handoff_next := !FORWARD_HOLDS_HANDOFF & wb_sent < wb_count & !handoff_taken;
    elsif wb_sent < wb_count then
      read_data := wb[wb_slot(wb_sent)];
      handoff_next := !handoff_taken;
    endif;
    if handoff_taken then wb_sent := wb_sent + 1; endif;
    handoff_valid := handoff_next;
    if handoff_next then handoff_data := read_data; else undefine handoff_data; endif;
  endif;

  -- entry that a double miss in stage 2 takes at this edge
  allocated := false;
  if stage2.valid & stage2.outcome = DOUBLE_MISS then
    for i: entry_t do
      if !allocated & tracker[i].state = FREE then
        allocated := true;
        allocate_entry := i;
      endif;
    endfor;
    assert allocated "double miss without a free entry";
  endif;

  -- issue: replay first, then the older port request
  replay_found := false;
  if !window_open() then
    for i: entry_t do
      if !replay_found & tracker[i].state = REPLAY & tracker[i].count > 0
         & (tracker[i].list[0].kind = MARKER | room) then
        replay_found := true;
        replay_entry := i;
      endif;
    endfor;
  endif;

  if replay_found then
    issue.valid := true;
    issue.handle := tracker[replay_entry].handle;
    issue.entry := replay_entry;
    issue.way := tracker[replay_entry].way;
    issue.matched := false;
    issue.same_handle := false;
    if tracker[replay_entry].list[0].kind = MARKER then
      issue.kind := REPLAY_MARKER;
    else
      issue.kind := REPLAY_LOOKUP;
      issue.version := tracker[replay_entry].list[0].expected;
      issue.mark := tracker[replay_entry].list[0].mark;
    endif;
    pop_descriptor(replay_entry);
  elsif port_waiting
        & !window_open() & !(window = WAITING & window_wait >= STEAL_THRESHOLD) then
    take_lookup := lookup_buffer.valid & (!update_buffer.valid | lookup_older);
    if take_lookup then head := lookup_buffer; else head := update_buffer; endif;
    if free_entries() > port_in_flight()
       & DESCRIPTORS - used_descriptors() > port_in_flight()
       & (take_lookup | !UPDATE_WAITS_FOR_REGISTER | !update_register_valid)
       & (take_lookup | !UPDATE_WAITS_FOR_STAGE1 | !(is_port(stage1) & stage1.kind = PORT_UPDATE))
       & (!take_lookup | room) then
      issue.valid := true;
      issue.handle := head.handle;
      issue.version := head.version;
      if take_lookup then
        issue.kind := PORT_LOOKUP;
        issue.mark := head.mark;
        issued_lookup := true;
      else
        issue.kind := PORT_UPDATE;
        issued_update := true;
      endif;

      -- match against live entries and the double miss in stage 2
      issue.matched := false;
      for i: entry_t do
        if !issue.matched & tracker[i].state != FREE & tracker[i].handle = head.handle then
          issue.matched := true;
          issue.entry := i;
        endif;
      endfor;
      if !issue.matched & allocated & stage2.handle = head.handle then
        issue.matched := true;
        issue.entry := allocate_entry;
      endif;

      -- same handle as the port request in stage 1, resolved at edge 2
      issue.same_handle := LATE_MATCH & !issue.matched
        & is_port(stage1) & stage1.handle = head.handle;

      if issue.matched & issue.kind = PORT_UPDATE then
        if update_register_valid then error "update register overrun"; endif;
        update_register_valid := true;
        update_register.handle := head.handle;
        update_register.version := head.version;
      endif;
      if !issue.matched then
        issue.hot_word := hot_tag;
        issue.victim_word := victim_tag;
      endif;
    endif;
  endif;

  -- edge 3: data access and park for stage 2
  if stage2.valid then
    switch stage2.outcome
    case MATCHED:
      if stage2.kind = PORT_LOOKUP then
        park(stage2.entry, PARKED_LOOKUP, stage2.version, stage2.mark);
      else
        park(stage2.entry, MARKER, 0, PLAIN);
      endif;
    case HOT_HIT:
      if stage2.kind = PORT_LOOKUP then
        answer(stage2, hot_data[stage2.way]);
        next3_lookup := true;
      else
        hot_data[stage2.way].handle := stage2.handle;
        hot_data[stage2.way].version := stage2.version;
        hot_dirty[stage2.way] := true;
      endif;
      set_reference(stage2.way);
    case VICTIM_HIT:
      if stage2.kind = PORT_LOOKUP then
        answer(stage2, victim_data[stage2.way - HOT_WAYS]);
        next3_lookup := true;
        if VICTIM_SWAP & !swap_valid then
          swap_valid := true;
          swap_handle := stage2.handle;
          swap_way := stage2.way - HOT_WAYS;
        endif;
      else
        victim_data[stage2.way - HOT_WAYS].handle := stage2.handle;
        victim_data[stage2.way - HOT_WAYS].version := stage2.version;
        victim_dirty[stage2.way - HOT_WAYS] := true;
      endif;
    case DOUBLE_MISS:
      e := allocate_entry;
      tracker[e].state := ALLOCATE;
      tracker[e].handle := stage2.handle;
      tracker[e].count := 0;
      if stage2.kind = PORT_LOOKUP then
        tracker[e].kind := KIND_FETCH;
        park(e, PARKED_LOOKUP, stage2.version, stage2.mark);
      else
        tracker[e].kind := KIND_UPDATE;
        tracker[e].buffer.handle := stage2.handle;
        tracker[e].buffer.version := stage2.version;
      endif;
    case REPLAYED:
      if stage2.kind = REPLAY_LOOKUP then
        answer(stage2, hot_data[stage2.way]);
        next3_lookup := true;
      else
        if !update_register_valid | update_register.handle != stage2.handle then
          error "marker replayed without its update";
        endif;
        hot_data[stage2.way] := update_register;
        hot_dirty[stage2.way] := true;
        update_register_valid := false;
        undefine update_register;
      endif;
    endswitch;
  endif;

  -- edge 2: compare the tag words read at edge 1
  if stage1.valid then
    next2 := stage1;
    if stage1.kind = REPLAY_LOOKUP | stage1.kind = REPLAY_MARKER then
      next2.outcome := REPLAYED;
    elsif stage1.matched then
      next2.outcome := MATCHED;
    elsif stage1.same_handle & stage2.valid & stage2.outcome = DOUBLE_MISS then
      -- the tag words were read before the miss ahead took its entry
      next2.outcome := MATCHED;
      next2.matched := true;
      next2.entry := allocate_entry;
      if stage1.kind = PORT_UPDATE then
        if update_register_valid then error "update register overrun"; endif;
        update_register_valid := true;
        update_register.handle := stage1.handle;
        update_register.version := stage1.version;
      endif;
    else
      next2.outcome := DOUBLE_MISS;
      for w: hot_way_t do
        if stage1.hot_word[w].valid & stage1.hot_word[w].handle = stage1.handle then
          next2.outcome := HOT_HIT;
          next2.way := w;
        endif;
      endfor;
      for v: victim_way_t do
        if next2.outcome = DOUBLE_MISS
           & stage1.victim_word[v].valid & stage1.victim_word[v].handle = stage1.handle then
          next2.outcome := VICTIM_HIT;
          next2.way := HOT_WAYS + v;
        endif;
      endfor;
    endif;
    undefine next2.same_handle;
    undefine next2.hot_word;
    undefine next2.victim_word;
    if next2.outcome != MATCHED & next2.outcome != REPLAYED then undefine next2.entry; endif;
  endif;

  -- edge 4 and the response handshake
  if response_ready then
    response_count := response_count - 1;
  endif;
  if stage3_lookup then
    assert response_count < RESPONSE_DEPTH "response buffer overflow";
    response_count := response_count + 1;
  endif;

  -- retire entries whose lists are empty
  for i: entry_t do
    retire_ok := tracker[i].state = REPLAY & tracker[i].count = 0
      & !(replay_found & replay_entry = i)
      & !(issue.valid & issue.matched & issue.entry = i)
      & !(stage1.valid & stage1.matched & stage1.entry = i)
      & !(next2.valid & next2.outcome = MATCHED & next2.entry = i)
      & !(stage2.valid & stage2.outcome = MATCHED & stage2.entry = i);
    if retire_ok then free_entry(i); endif;
  endfor;

  -- write-back wait ends
  for i: entry_t do
    if tracker[i].state = WB_WAIT & !wb_holds(tracker[i].handle) then
      tracker[i].state := FETCH;
      read_outstanding[i] := true;
    endif;
  endfor;

  -- read data lands in the record buffer one cycle after R, and a forward at W6
  if read_register_valid & read_register_far then
    if far != FAR_RETURNED then error "read response for an entry that is not fetching"; endif;
    far := FAR_FILL;
    read_register_valid := false;
    read_register_far := false;
  elsif read_register_valid then
    if tracker[read_register_entry].state != FETCH
       & !(window = FORWARD_RELEASE & read_register_entry = forward_entry
           & tracker[read_register_entry].state = ALLOCATE) then
      error "read response for an entry that is not fetching";
    endif;
    tracker[read_register_entry].buffer := read_register_data;
    tracker[read_register_entry].state := FILL;
    read_register_valid := false;
    undefine read_register_entry;
    undefine read_register_data;
  endif;
  if read_choice < ENTRIES then
    read_outstanding[read_choice] := false;
    read_register_valid := true;
    read_register_entry := read_choice;
    read_register_data.handle := tracker[read_choice].handle;
    read_register_data.version := host[tracker[read_choice].handle];
  elsif read_choice = FAR_READ then
    far := FAR_RETURNED;
    read_register_valid := true;
    read_register_far := true;
  endif;
  if window = FORWARD_LOAD then
    if read_choice != NO_READ then error "R beat and forward meet in the read data register"; endif;
    read_register_valid := true;
    read_register_entry := forward_entry;
    read_register_data := forward_data;
    undefine forward_data;
  endif;

  if write_done & !LATE_CHANGE then
    free_write_back();
  endif;

  -- migration window
  if window_cycle then
    run_window();
    if window = DRAINING then
      window := NO_WINDOW;
      window_wait := 0;
    endif;
  elsif window = FORWARD_FIND then
    window := FORWARD_READ;
  elsif window = FORWARD_READ then
    write_tiers(forward_entry, forward_way);
    undefine forward_slot;
    window := FORWARD_LOAD;
  elsif window = FORWARD_LOAD & !FORWARD_RELEASE_AT_W6 then
    release(forward_entry, forward_way, wb_holds(tracker[forward_entry].handle));
    undefine forward_entry;
    undefine forward_way;
    window := NO_WINDOW;
    window_wait := 0;
  elsif window = FORWARD_LOAD then
    forward_wait := wb_holds(tracker[forward_entry].handle);
    window := FORWARD_RELEASE;
  elsif window = FORWARD_RELEASE then
    release(forward_entry, forward_way, forward_wait);
    undefine forward_entry;
    undefine forward_way;
    undefine forward_wait;
    window := NO_WINDOW;
    window_wait := 0;
  elsif window = NO_WINDOW & window_wanted then
    if port_waiting then window := WAITING; else window := DRAINING; endif;
    window_wait := 0;
  elsif window = WAITING then
    if window_wait + 1 >= STEAL_THRESHOLD | !port_waiting then
      window := DRAINING;
      window_wait := 0;
    else
      window_wait := window_wait + 1;
    endif;
  endif;

  -- the W2 match still sees an entry in the cycle of its write response
  if write_done & LATE_CHANGE then
    free_write_back();
  endif;

  -- advance the stages
  stage3_lookup := next3_lookup;
  stage2 := next2;
  stage1 := issue;

  -- port buffers. A buffer is refilled at the edge at which its request issues,
  -- as the two-entry buffer of the block allows, so one port can issue back to back.
  if issued_lookup then
    undefine lookup_buffer;
    lookup_buffer.valid := false;
  endif;
  if issued_update then
    undefine update_buffer;
    update_buffer.valid := false;
  endif;
  if lookup_valid then
    assume !lookup_buffer.valid "lookup buffer full";
    lookup_buffer.valid := true;
    lookup_buffer.handle := lookup_handle;
    lookup_buffer.version := latest[lookup_handle];
    lookup_buffer.mark := lookup_mark;
    if lookup_mark = FIRST then
      watch := FIRST_OPEN;
      watch_handle := lookup_handle;
    elsif lookup_mark = SECOND then
      -- the first one may have been read at this very edge
      if watch = FIRST_OPEN then
        watch := BOTH_OPEN;
      else
        lookup_buffer.mark := PLAIN;
      endif;
    endif;
  endif;
  if update_valid then
    assume !update_buffer.valid "update buffer full";
    updates_left := updates_left - 1;
    latest[update_handle] := latest[update_handle] + 1;
    update_buffer.valid := true;
    update_buffer.handle := update_handle;
    update_buffer.version := latest[update_handle];
  endif;

  -- acceptance order, lookup first in the same cycle
  if lookup_buffer.valid & update_buffer.valid then
    if lookup_valid & !update_valid then
      lookup_older := false;
    elsif update_valid then
      lookup_older := true;
    endif;
  else
    lookup_older := false;
  endif;

  -- the far entry is taken after this edge's allocation and issue, with room left for the
  -- port requests in stages 1 and 2, and stands for a fetch issued before the window
  if far_start then
    assume free_entries() > port_in_flight() "no entry for the far fetch";
    far := FAR_WAITING;
  endif;

  -- drain progress
  if draining then
    if quiet() then
      draining := false;
      undefine drain_cycles;
    elsif drain_cycles < DRAIN_BOUND then
      drain_cycles := drain_cycles + 1;
    endif;
  endif;
end;

function host_ok(read_choice: read_choice_t; write_done: boolean; response_ready: boolean;
                 handoff_ready: ready_t): boolean;
begin
  return (read_choice = NO_READ
          | (read_choice < ENTRIES & read_outstanding[read_choice] & read_ready())
          | (read_choice = FAR_READ & far = FAR_WAITING & read_ready()))
    & (far != FAR_WAITING | window != FORWARD_RELEASE | read_choice = FAR_READ)
    & (!write_done | write_outstanding())
    & (!response_ready | response_count > 0)
    & (handoff_ready = 1 | handoff_valid)
    & (!draining
       | (read_choice = first_read() & write_done = write_outstanding()
          & response_ready = (response_count > 0) & handoff_ready = 1));
end;

function lookup_ok(h: handle_t; mark: mark_t): boolean;
begin
  return !draining
    & (mark != FIRST | watch = IDLE)
    & (mark != SECOND | (watch = FIRST_OPEN & watch_handle = h));
end;

function update_ok(): boolean;
begin
  return !draining & updates_left > 0;
end;

-- one rule per combination of port inputs, so an idle port is not fired once per handle
ruleset read_choice: read_choice_t; write_done: boolean; response_ready: boolean; handoff_ready: ready_t do
  rule "clock, no request"
    host_ok(read_choice, write_done, response_ready, handoff_ready)
  ==>
  var none: handle_t;
  begin
    clock(false, none, PLAIN, false, none, read_choice, write_done, response_ready, handoff_ready, false);
  endrule;

  ruleset h: handle_t; mark: mark_t do
    rule "clock, lookup"
      host_ok(read_choice, write_done, response_ready, handoff_ready) & lookup_ok(h, mark)
    ==>
    var lookup_handle: handle_t;
    var none: handle_t;
    begin
      lookup_handle := h;
      clock(true, lookup_handle, mark, false, none, read_choice, write_done, response_ready, handoff_ready, false);
    endrule;

    ruleset u: handle_t do
      rule "clock, lookup and update"
        host_ok(read_choice, write_done, response_ready, handoff_ready) & lookup_ok(h, mark) & update_ok()
      ==>
      var lookup_handle: handle_t;
      var update_handle: handle_t;
      begin
        lookup_handle := h;
        update_handle := u;
        clock(true, lookup_handle, mark, true, update_handle, read_choice, write_done, response_ready, handoff_ready, false);
      endrule;
    endruleset;
  endruleset;

  ruleset u: handle_t do
    rule "clock, update"
      host_ok(read_choice, write_done, response_ready, handoff_ready) & update_ok()
    ==>
    var update_handle: handle_t;
    var none: handle_t;
    begin
      update_handle := u;
      clock(false, none, PLAIN, true, update_handle, read_choice, write_done, response_ready, handoff_ready, false);
    endrule;
  endruleset;
endruleset;

-- the far fetch starts in W3 of a forward and its R beat comes in W4 to W6, the cycles in
-- which it can meet the forward in the read data register
ruleset write_done: boolean; response_ready: boolean; handoff_ready: ready_t do
  rule "clock, far fetch starts"
    FAR_FETCH & window = FORWARD_FIND & far = FAR_IDLE & !draining
    & host_ok(NO_READ, write_done, response_ready, handoff_ready)
  ==>
  var none: handle_t;
  begin
    clock(false, none, PLAIN, false, none, NO_READ, write_done, response_ready, handoff_ready, true);
  endrule;
endruleset;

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
  undefine lookup_buffer;
  lookup_buffer.valid := false;
  undefine update_buffer;
  update_buffer.valid := false;
  lookup_older := false;
  clear_stage(stage1);
  clear_stage(stage2);
  stage3_lookup := false;
  for e: entry_t do
    free_entry(e);
  endfor;
  read_register_valid := false;
  read_register_far := false;
  undefine read_register_entry;
  undefine read_register_data;
  far := FAR_IDLE;
  update_register_valid := false;
  undefine update_register;
  swap_valid := false;
  undefine swap_handle;
  undefine swap_way;
  window := NO_WINDOW;
  window_wait := 0;
  undefine forward_entry;
  undefine forward_way;
  undefine forward_slot;
  undefine forward_data;
  undefine forward_wait;
  undefine wb;
  -- the ring starts at its last slot, so the two write-backs of a run wrap past slot 0
  if LATE_CHANGE then wb_head := WB_ENTRIES - 1; else wb_head := 0; endif;
  wb_count := 0;
  wb_sent := 0;
  handoff_valid := false;
  undefine handoff_data;
  response_count := 0;
  for h: handle_t do
    host[h] := 0;
    latest[h] := 0;
  endfor;
  updates_left := UPDATES;
  watch := IDLE;
  undefine watch_handle;
  draining := false;
  undefine drain_cycles;
end;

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

-- tiers are written at W4 and the entry is released at W6 after a forward read
invariant "an entry waiting for allocation holds no slot"
  forall e: entry_t do
    tracker[e].state != ALLOCATE
    | ((window = FORWARD_LOAD | window = FORWARD_RELEASE) & e = forward_entry)
    | (forall w: hot_way_t do !(hot_tag[w].valid & hot_tag[w].handle = tracker[e].handle) endforall
      & forall v: victim_way_t do !(victim_tag[v].valid & victim_tag[v].handle = tracker[e].handle) endforall)
  endforall;

invariant "a pinned slot holds its entry's handle"
  forall e: entry_t do
    tracker[e].state = FREE | tracker[e].state = ALLOCATE
    | (hot_tag[tracker[e].way].valid & hot_tag[tracker[e].way].handle = tracker[e].handle)
  endforall;

-- the tag words that stage 1 read are still the ones in the macros
invariant "no tag read needs merging"
  !stage1.valid | stage1.matched | stage1.kind = REPLAY_LOOKUP | stage1.kind = REPLAY_MARKER
  | (forall w: hot_way_t do
       stage1.hot_word[w].valid = hot_tag[w].valid
       & (!hot_tag[w].valid | stage1.hot_word[w].handle = hot_tag[w].handle)
     endforall
    & forall v: victim_way_t do
       stage1.victim_word[v].valid = victim_tag[v].valid
       & (!victim_tag[v].valid | stage1.victim_word[v].handle = victim_tag[v].handle)
     endforall);

-- progress

invariant "a drain ends within DRAIN_BOUND cycles"
  !draining | drain_cycles < DRAIN_BOUND;

-- data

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
