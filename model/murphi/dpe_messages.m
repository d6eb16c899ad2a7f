-- Intake merge protocol, one message at a time

const
  SLOTS: 2;
  LINES: 2;
  PAGES: 3;
  READS: 3;
  ENTRIES: 2;
  FRAMES: 2;
  EVENT_DEPTH: 2;
  SLICE_DEPTH: 1;

type
  slot_t: 0..SLOTS-1;
  line_t: 0..LINES-1;
  page_t: scalarset(PAGES);
  tag_t: 0..READS-1;
  gen_t: 0..1;
  entry_t: 0..ENTRIES-1;
  pointer_t: 0..ENTRIES;
  owed_t: 0..READS;
  frames_t: 0..FRAMES;
  tags_t: 0..READS;

  outcome_t: enum { Pending, Good, Bad };

  data_t: record
    page: page_t;
    gen: gen_t;
    err: boolean;
  end;

  -- host side
  read_state_t: enum { ReadIdle, ReadSent, ReadQueued, ReadAnswered };
  read_t: record
    state: read_state_t;
    page: page_t;
    line: line_t;
    retry: boolean;
    slot: slot_t;
    gen: gen_t;
    counted: boolean;
  end;

  response_t: record
    tag: tag_t;
    data: data_t;
    retry: boolean;
    owed: boolean;
    slot: slot_t;
  end;

  -- intake tables
  slot_state_t: enum { SlotNew, SlotBusy, SlotRetired };
  slot_reg_t: record
    state: slot_state_t;
    page: page_t;
    gen: gen_t;
    fault_tag: tag_t;
    fault_line: line_t;
    fault_waiting: boolean;
    owed: owed_t;
    written: boolean;
  end;

  line_state_t: record
    decoded: boolean;
    failed: boolean;
    waiting: boolean;
    head: pointer_t;
  end;

  entry_reg_t: record
    used: boolean;
    tag: tag_t;
    next: pointer_t;
  end;

  reissue_t: record
    entry: entry_t;
    slot: slot_t;
    line: line_t;
  end;

  -- collector to intake
  event_kind_t: enum { LineComplete, FrameDone, ResponseTaken };
  event_t: record
    kind: event_kind_t;
    slot: slot_t;
    line: line_t;
    data: data_t;
    tag: tag_t;
  end;

  -- slice to collector
  slice_kind_t: enum { DecodedLine, MergedLine };
  slice_message_t: record
    kind: slice_kind_t;
    slot: slot_t;
    line: line_t;
    tag: tag_t;
    data: data_t;
  end;

  hit_t: record
    valid: boolean;
    slot: slot_t;
    line: line_t;
    tag: tag_t;
  end;

  frame_write_t: record
    valid: boolean;
    slot: slot_t;
    line: line_t;
    page: page_t;
    data: data_t;
  end;

  decode_t: record
    active: boolean;
    page: page_t;
    gen: gen_t;
    done: array[line_t] of boolean;
  end;

var
  -- host
  reads: array[tag_t] of read_t;
  next_tag: tags_t;
  request_valid: boolean;
  request_tag: tag_t;
  responses: array[tags_t] of response_t;
  response_count: tags_t;

  -- intake
  slot: array[slot_t] of slot_reg_t;
  last_retired: slot_t;
  line: array[slot_t] of array[line_t] of line_state_t;
  entry: array[entry_t] of entry_reg_t;
  reissue: array[entry_t] of reissue_t;
  reissue_count: pointer_t;
  frames: frames_t;

  -- slice
  decode: array[slot_t] of decode_t;
  window: array[slot_t] of array[line_t] of data_t;
  hit: hit_t;
  slice_out: array[0..SLICE_DEPTH-1] of slice_message_t;
  slice_count: 0..SLICE_DEPTH;

  -- collector
  events: array[0..EVENT_DEPTH-1] of event_t;
  event_count: 0..EVENT_DEPTH;
  frame_write: frame_write_t;
  lines_written: array[slot_t] of 0..LINES;

  -- decode outcome per slot and generation, for the checker
  outcome: array[slot_t] of array[gen_t] of array[line_t] of outcome_t;

-- queues

procedure push_event(kind: event_kind_t; s: slot_t; l: line_t; d: data_t);
begin
  assert event_count < EVENT_DEPTH "event queue overflow";
  events[event_count].kind := kind;
  events[event_count].slot := s;
  if kind = LineComplete then
    events[event_count].line := l;
    events[event_count].data := d;
  end;
  event_count := event_count + 1;
end;

procedure pop_event();
begin
  for i: 0..EVENT_DEPTH-2 do
    events[i] := events[i+1];
  end;
  undefine events[EVENT_DEPTH-1];
  event_count := event_count - 1;
end;

procedure push_response(t: tag_t; d: data_t; retry: boolean; owed: boolean; s: slot_t);
begin
  assert response_count < READS "response queue overflow";
  responses[response_count].tag := t;
  responses[response_count].retry := retry;
  responses[response_count].owed := owed;
  if !retry then
    responses[response_count].data := d;
  end;
  if owed then
    responses[response_count].slot := s;
  end;
  reads[t].state := ReadQueued;
  response_count := response_count + 1;
end;

procedure pop_response();
begin
  for i: 0..READS-1 do
    responses[i] := responses[i+1];
  end;
  undefine responses[READS];
  response_count := response_count - 1;
end;

procedure push_slice(kind: slice_kind_t; s: slot_t; l: line_t; t: tag_t; d: data_t);
begin
  assert slice_count < SLICE_DEPTH "slice output overflow";
  slice_out[slice_count].kind := kind;
  slice_out[slice_count].slot := s;
  slice_out[slice_count].line := l;
  if kind = MergedLine then
    slice_out[slice_count].tag := t;
  end;
  slice_out[slice_count].data := d;
  slice_count := slice_count + 1;
end;

procedure pop_slice();
begin
  for i: 0..SLICE_DEPTH-1 do
    if i + 1 < SLICE_DEPTH then
      slice_out[i] := slice_out[i+1];
    end;
  end;
  undefine slice_out[SLICE_DEPTH-1];
  slice_count := slice_count - 1;
end;

-- intake functions

function free_entry(): pointer_t;
begin
  for e: entry_t do
    if !entry[e].used then
      return e;
    end;
  end;
  return ENTRIES;
end;

function free_slot(): slot_t;
var found: boolean;
    choice: slot_t;
begin
  -- never-used first, else the one retired longest ago
  found := false;
  for s: slot_t do
    if !found & slot[s].state = SlotNew then
      found := true;
      choice := s;
    end;
  end;
  if !found then
    for s: slot_t do
      if !found & slot[s].state = SlotRetired & !(s = last_retired) then
        found := true;
        choice := s;
      end;
    end;
  end;
  if !found then
    for s: slot_t do
      if !found & slot[s].state = SlotRetired then
        found := true;
        choice := s;
      end;
    end;
  end;
  assert found "no slot to allocate";
  return choice;
end;

function slot_available(): boolean;
begin
  return exists s: slot_t do slot[s].state != SlotBusy end;
end;

function hreq_ready(): boolean;
begin
  return slot_available() & frames > 0 & free_entry() != ENTRIES;
end;

procedure retire_if_done(s: slot_t);
begin
  if slot[s].written & slot[s].owed = 0 then
    for l: line_t do
      assert !line[s][l].waiting "retire with a waiting read";
      assert line[s][l].head = ENTRIES "retire with a list";
      assert line[s][l].decoded | line[s][l].failed "retire before the page decoded";
    end;
    slot[s].state := SlotRetired;
    undefine slot[s].fault_tag;
    undefine slot[s].fault_line;
    undefine slot[s].owed;
    undefine slot[s].written;
    slot[s].fault_waiting := false;
    for l: line_t do
      undefine line[s][l];
    end;
    last_retired := s;
  end;
end;

procedure move_list_to_reissue(s: slot_t; l: line_t; p: pointer_t);
var q: pointer_t;
begin
  q := p;
  while q != ENTRIES do
    assert reissue_count < ENTRIES "reissue overflow";
    reissue[reissue_count].entry := q;
    reissue[reissue_count].slot := s;
    reissue[reissue_count].line := l;
    reissue_count := reissue_count + 1;
    q := entry[q].next;
  end;
end;

function reads_counted(s: slot_t): owed_t;
var n: owed_t;
begin
  n := 0;
  for t: tag_t do
    if reads[t].counted & reads[t].slot = s then
      n := n + 1;
    end;
  end;
  return n;
end;

startstate
begin
  for t: tag_t do
    reads[t].state := ReadIdle;
    undefine reads[t].page;
    undefine reads[t].line;
    undefine reads[t].retry;
    undefine reads[t].slot;
    undefine reads[t].gen;
    reads[t].counted := false;
  end;
  next_tag := 0;
  request_valid := false;
  undefine request_tag;
  undefine responses;
  response_count := 0;

  for s: slot_t do
    slot[s].state := SlotNew;
    undefine slot[s].page;
    undefine slot[s].gen;
    undefine slot[s].fault_tag;
    undefine slot[s].fault_line;
    slot[s].fault_waiting := false;
    undefine slot[s].owed;
    undefine slot[s].written;
    undefine line[s];
    decode[s].active := false;
    undefine decode[s].page;
    undefine decode[s].gen;
    undefine decode[s].done;
    undefine window[s];
    lines_written[s] := 0;
    for g: gen_t do
      for l: line_t do
        outcome[s][g][l] := Pending;
      end;
    end;
  end;
  undefine last_retired;
  for e: entry_t do
    entry[e].used := false;
    undefine entry[e].tag;
    undefine entry[e].next;
  end;
  undefine reissue;
  reissue_count := 0;
  frames := FRAMES;

  hit.valid := false;
  undefine hit.slot;
  undefine hit.line;
  undefine hit.tag;
  undefine slice_out;
  slice_count := 0;
  undefine events;
  event_count := 0;
  frame_write.valid := false;
  undefine frame_write.slot;
  undefine frame_write.line;
  undefine frame_write.page;
  undefine frame_write.data;
end;

-- host issues a read

ruleset p: page_t; l: line_t do
  rule "host read"
    next_tag < READS & !request_valid
  ==>
  begin
    reads[next_tag].state := ReadSent;
    reads[next_tag].page := p;
    reads[next_tag].line := l;
    request_valid := true;
    request_tag := next_tag;
    next_tag := next_tag + 1;
  end;
end;

-- control refills the free list

rule "frame refill"
  frames < FRAMES
==>
begin
  frames := frames + 1;
end;

-- intake takes a read and compares it

rule "intake read"
  request_valid & hreq_ready() & !hit.valid
==>
var t: tag_t;
    p: page_t;
    l: line_t;
    matched: boolean;
    s: slot_t;
    e: pointer_t;
    d: data_t;
begin
  t := request_tag;
  p := reads[t].page;
  l := reads[t].line;
  request_valid := false;
  undefine request_tag;
  reads[t].retry := false;

  matched := false;
  for i: slot_t do
    if slot[i].state = SlotBusy & slot[i].page = p then
      assert !matched "page in two busy slots";
      matched := true;
      s := i;
    end;
  end;

  if matched then
    -- hit on a page in flight
    reads[t].slot := s;
    reads[t].gen := slot[s].gen;
    if line[s][l].failed then
      d.page := p;
      d.gen := slot[s].gen;
      d.err := true;
      push_response(t, d, false, false, s);
    elsif line[s][l].decoded then
      slot[s].owed := slot[s].owed + 1;
      reads[t].counted := true;
      hit.valid := true;
      hit.slot := s;
      hit.line := l;
      hit.tag := t;
    else
      e := free_entry();
      entry[e].used := true;
      entry[e].tag := t;
      entry[e].next := line[s][l].head;
      line[s][l].head := e;
      line[s][l].waiting := true;
      slot[s].owed := slot[s].owed + 1;
      reads[t].counted := true;
    end;
  else
    for i: slot_t do
      if slot[i].state = SlotRetired & slot[i].page = p then
        matched := true;
      end;
    end;
    if matched then
      -- retired page
      reads[t].retry := true;
      push_response(t, d, true, false, 0);
    else
      -- miss
      s := free_slot();
      frames := frames - 1;
      slot[s].state := SlotBusy;
      slot[s].page := p;
      if isundefined(slot[s].gen) then
        slot[s].gen := 0;
      else
        slot[s].gen := 1 - slot[s].gen;
      end;
      slot[s].fault_tag := t;
      slot[s].fault_line := l;
      slot[s].fault_waiting := true;
      slot[s].owed := 1;
      reads[t].counted := true;
      slot[s].written := false;
      for i: line_t do
        line[s][i].decoded := false;
        line[s][i].failed := false;
        line[s][i].waiting := false;
        line[s][i].head := ENTRIES;
        outcome[s][slot[s].gen][i] := Pending;
      end;
      reads[t].slot := s;
      reads[t].gen := slot[s].gen;
      assert !decode[s].active "slice still decoding a reused slot";
      decode[s].active := true;
      decode[s].page := p;
      decode[s].gen := slot[s].gen;
      for i: line_t do
        decode[s].done[i] := false;
      end;
    end;
  end;
end;

-- intake re-issues a second or later waiting read as a merged read

rule "intake reissue"
  reissue_count > 0 & !hit.valid
==>
var e: entry_t;
    s: slot_t;
    l: line_t;
    d: data_t;
begin
  e := reissue[0].entry;
  s := reissue[0].slot;
  l := reissue[0].line;
  for i: 0..ENTRIES-2 do
    reissue[i] := reissue[i+1];
  end;
  undefine reissue[ENTRIES-1];
  reissue_count := reissue_count - 1;

  assert slot[s].state = SlotBusy "reissue for a slot not in flight";
  if line[s][l].failed then
    d.page := slot[s].page;
    d.gen := slot[s].gen;
    d.err := true;
    push_response(entry[e].tag, d, false, true, s);
  else
    hit.valid := true;
    hit.slot := s;
    hit.line := l;
    hit.tag := entry[e].tag;
  end;
  entry[e].used := false;
  undefine entry[e].tag;
  undefine entry[e].next;
end;

-- intake takes an event from the collector

rule "intake event"
  event_count > 0
==>
var s: slot_t;
    l: line_t;
    d: data_t;
    first: pointer_t;
begin
  s := events[0].slot;
  switch events[0].kind
  case LineComplete:
    l := events[0].line;
    d := events[0].data;
    if slot[s].state != SlotBusy then
      error "line complete for a slot not in flight";
    end;
    if line[s][l].decoded | line[s][l].failed then
      error "line completed twice";
    end;
    if d.err then
      line[s][l].failed := true;
    else
      line[s][l].decoded := true;
    end;
    first := line[s][l].head;
    line[s][l].waiting := false;
    line[s][l].head := ENTRIES;
    if slot[s].fault_waiting & slot[s].fault_line = l then
      -- faulting read takes the completing line, every waiting read is re-issued
      push_response(slot[s].fault_tag, d, false, true, s);
      slot[s].fault_waiting := false;
      move_list_to_reissue(s, l, first);
    elsif first != ENTRIES then
      push_response(entry[first].tag, d, false, true, s);
      move_list_to_reissue(s, l, entry[first].next);
      entry[first].used := false;
      undefine entry[first].tag;
      undefine entry[first].next;
    end;

  case FrameDone:
    if slot[s].state != SlotBusy then
      error "frame done for a slot not in flight";
    end;
    if slot[s].written then
      error "frame done twice";
    end;
    slot[s].written := true;
    retire_if_done(s);

  case ResponseTaken:
    if slot[s].state != SlotBusy then
      error "response taken for a slot not in flight";
    end;
    if slot[s].owed = 0 then
      error "response taken with none owed";
    end;
    slot[s].owed := slot[s].owed - 1;
    reads[events[0].tag].counted := false;
    undefine reads[events[0].tag].slot;
    undefine reads[events[0].tag].gen;
    retire_if_done(s);
  end;
  pop_event();
end;

-- slice decodes a line

ruleset s: slot_t; l: line_t; bad: boolean do
  rule "slice line"
    decode[s].active & !decode[s].done[l] & slice_count < SLICE_DEPTH
  ==>
  var d: data_t;
  begin
    d.page := decode[s].page;
    d.gen := decode[s].gen;
    d.err := bad;
    window[s][l] := d;
    if bad then
      outcome[s][d.gen][l] := Bad;
    else
      outcome[s][d.gen][l] := Good;
    end;
    decode[s].done[l] := true;
    push_slice(DecodedLine, s, l, 0, d);
    if forall i: line_t do decode[s].done[i] end then
      decode[s].active := false;
      undefine decode[s].page;
      undefine decode[s].gen;
      undefine decode[s].done;
    end;
  end;
end;

-- slice answers a merged-line read from its window

rule "slice merged read"
  hit.valid & slice_count < SLICE_DEPTH
==>
begin
  if isundefined(window[hit.slot][hit.line].page) then
    error "merged read of a line not in the window";
  end;
  if window[hit.slot][hit.line].err then
    error "merged read of an error line";
  end;
  push_slice(MergedLine, hit.slot, hit.line, hit.tag, window[hit.slot][hit.line]);
  hit.valid := false;
  undefine hit.slot;
  undefine hit.line;
  undefine hit.tag;
end;

-- collector takes a slice message

rule "collector slice message"
  slice_count > 0 & event_count < EVENT_DEPTH & !frame_write.valid
==>
begin
  switch slice_out[0].kind
  case DecodedLine:
    push_event(LineComplete, slice_out[0].slot, slice_out[0].line, slice_out[0].data);
    frame_write.valid := true;
    frame_write.slot := slice_out[0].slot;
    frame_write.line := slice_out[0].line;
    frame_write.page := slice_out[0].data.page;
    frame_write.data := slice_out[0].data;
  case MergedLine:
    push_response(slice_out[0].tag, slice_out[0].data, false, true, slice_out[0].slot);
  end;
  pop_slice();
end;

-- expander accepts a frame write

rule "frame write accepted"
  frame_write.valid & event_count < EVENT_DEPTH
==>
var s: slot_t;
begin
  s := frame_write.slot;
  if frame_write.data.page != frame_write.page then
    error "frame write carries another page";
  end;
  lines_written[s] := lines_written[s] + 1;
  if lines_written[s] = LINES then
    lines_written[s] := 0;
    push_event(FrameDone, s, 0, frame_write.data);
  end;
  frame_write.valid := false;
  undefine frame_write.slot;
  undefine frame_write.line;
  undefine frame_write.page;
  undefine frame_write.data;
end;

-- host takes a response

rule "host response"
  response_count > 0 & event_count < EVENT_DEPTH
==>
var t: tag_t;
begin
  t := responses[0].tag;
  if reads[t].state != ReadQueued then
    error "response for a read not outstanding";
  end;
  if responses[0].retry != reads[t].retry then
    error "retry flag wrong";
  end;
  if !reads[t].retry then
    if outcome[reads[t].slot][reads[t].gen][reads[t].line] = Pending then
      error "response before its line decoded";
    end;
    if responses[0].data.err != (outcome[reads[t].slot][reads[t].gen][reads[t].line] = Bad) then
      error "err flag wrong";
    end;
    if !responses[0].data.err then
      if responses[0].data.page != reads[t].page then
        error "response carries another page";
      end;
      if responses[0].data.gen != reads[t].gen then
        error "response carries another decode of the slot";
      end;
    end;
  end;
  if responses[0].owed then
    push_event(ResponseTaken, responses[0].slot, 0, responses[0].data);
    events[event_count-1].tag := t;
  else
    undefine reads[t].slot;
    undefine reads[t].gen;
  end;
  reads[t].state := ReadAnswered;
  undefine reads[t].page;
  undefine reads[t].line;
  undefine reads[t].retry;
  pop_response();
end;

-- properties

invariant "no list entry leaks"
  forall e: entry_t do
    entry[e].used ->
      (exists s: slot_t do exists l: line_t do
         slot[s].state = SlotBusy & line[s][l].waiting
       end end)
      | (exists i: entry_t do i < reissue_count & reissue[i].entry = e end)
  end;

invariant "owed count matches the reads"
  forall s: slot_t do
    slot[s].state = SlotBusy -> slot[s].owed = reads_counted(s)
  end;

invariant "a slot with responses owed stays in flight"
  forall t: tag_t do
    (reads[t].state = ReadSent | reads[t].state = ReadQueued)
    & !isundefined(reads[t].retry) & !reads[t].retry
    & !(exists i: tags_t do i < response_count & responses[i].tag = t & !responses[i].owed end)
    -> slot[reads[t].slot].state = SlotBusy & slot[reads[t].slot].gen = reads[t].gen
  end;

liveness "every read answered"
  forall t: tag_t do reads[t].state != ReadSent & reads[t].state != ReadQueued end;

-- reachability of the hard cases

cover "second read re-issued"
  reissue_count > 0;

cover "slot reused by a new page"
  exists s: slot_t do !isundefined(slot[s].gen) & slot[s].gen = 1 end;

cover "retry queued"
  exists i: tags_t do i < response_count & responses[i].retry end;

cover "merged read in flight while its page is written"
  hit.valid & slot[hit.slot].state = SlotBusy & slot[hit.slot].written;
