-- Intake merge protocol as built, one message or one unit's step at a time

const
  -- make model runs the model again at the pass size given beside a constant. A read can pass another only while a
  -- page is in flight and two more slots are free, which needs a third slot. Lines marked for one size are left
  -- out at the other.
  SLOTS: 2;  -- 3 at the pass size
  LINES: 2;
  PAGES: 3;  -- 1 at the pass size
  READS: 3;  -- 4 at the pass size
  ENTRIES: 2;
  QUEUE: 2;
  REPLIES: 2;
  FRAMES: 2;
  EVENTS: 3;

type
  slot_t: 0..SLOTS-1;
  line_t: 0..LINES-1;
  page_t: scalarset(PAGES);
  tag_t: scalarset(READS);
  gen_t: 0..1;
  owed_t: 0..READS;

  outcome_t: enum { Pending, Good, Bad };

  data_t: record
    page: page_t;
    gen: gen_t;
    err: boolean;
  end;

  -- host and checker
  read_state_t: enum { ReadIdle, ReadQueued, ReadPending, ReadAnswered };
  read_t: record
    state: read_state_t;
    page: page_t;
    line: line_t;
    retry: boolean;
    slot: slot_t;
    gen: gen_t;
    counted: boolean;
    page_held: boolean;
  end;

  -- intake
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

  head_state_t: enum { HeadEmpty, HeadReading, HeadLoaded };
  head_reg_t: record
    state: head_state_t;
    slot: slot_t;
    word: tag_t;
  end;

  entry_t: record
    tag: tag_t;
    slot: slot_t;
    line: line_t;
  end;

  reissue_t: record
    valid: boolean;
    tag: tag_t;
    slot: slot_t;
    line: line_t;
  end;

  reply_t: record
    tag: tag_t;
    err: boolean;
    retry: boolean;
    owed: boolean;
    slot: slot_t;
  end;

  -- merged-line read on a slice's hit port, one outstanding per slice
  hit_state_t: enum { HitIdle, HitSent, HitReturned };
  hit_t: record
    state: hit_state_t;
    slot: slot_t;
    tag: tag_t;
  end;

  -- slice: pages in allocation order, and where its line of the first one has got to
  phase_t: enum { LineIdle, LineDraining };
  slice_t: record
    pending: array[0..SLOTS-1] of slot_t;
    pending_count: 0..SLOTS;
    phase: phase_t;
  end;

  -- collector buffers of one slice
  line_buffer_t: record
    valid: boolean;
    slot: slot_t;
    data: data_t;
    write_pending: boolean;
    response_pending: boolean;
  end;

  merged_buffer_t: record
    valid: boolean;
    slot: slot_t;
    data: data_t;
  end;

  response_t: record
    valid: boolean;
    tag: tag_t;
    data: data_t;
    err: boolean;
    retry: boolean;
    owed: boolean;
    slot: slot_t;
  end;

  frame_write_t: record
    valid: boolean;
    slot: slot_t;
    page: page_t;
    data: data_t;
    last: boolean;
  end;

  -- slot that a passed read's page matched, guarded against allocation
  passed_t: record
    valid: boolean;
    slot: slot_t;
  end;

  -- collector to intake, one cycle late in the design
  event_kind_t: enum { MergedTaken, ResponseTaken, PageWritten };
  event_t: record
    kind: event_kind_t;
    slice: line_t;
    slot: slot_t;
  end;

var
  -- host and checker
  reads: array[tag_t] of read_t;
  outcome: array[slot_t] of array[gen_t] of array[line_t] of outcome_t;

  -- intake
  queue: array[0..QUEUE-1] of tag_t;
  queue_count: 0..QUEUE;
  passed: passed_t;
  slot: array[slot_t] of slot_reg_t;
  retired_order: array[0..SLOTS-1] of slot_t;
  retired_count: 0..SLOTS;
  completed: array[slot_t] of array[line_t] of boolean;
  marked: array[slot_t] of array[line_t] of boolean;
  head_table: array[slot_t] of array[line_t] of tag_t;
  draining: array[line_t] of boolean;
  draining_slot: array[line_t] of slot_t;
  head: array[line_t] of head_reg_t;
  fifo: array[0..ENTRIES-1] of entry_t;
  fifo_count: 0..ENTRIES;
  reissue: reissue_t;
  hit: array[line_t] of hit_t;
  reply: array[0..REPLIES-1] of reply_t;
  reply_count: 0..REPLIES;
  frames: 0..FRAMES;

  -- slices and windows
  slice: array[line_t] of slice_t;
  window: array[slot_t] of array[line_t] of data_t;

  -- collector, output ports and expander
  line_buffer: array[line_t] of line_buffer_t;
  merged_buffer: array[line_t] of merged_buffer_t;
  hrsp: response_t;
  fw: frame_write_t;
  written_lines: array[slot_t] of 0..LINES;
  events: array[0..EVENTS-1] of event_t;
  event_count: 0..EVENTS;

-- helpers

function waiting(k: slot_t; l: line_t): boolean;
begin
  return !completed[k][l] & marked[k][l];
end;

function free_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for k: slot_t do
    if slot[k].state = SlotNew then
      n := n + 1;
    end;
  end;
  return n + retired_count;
end;

-- every read still to be looked up, and the one offered now, may need a slot, a frame and an entry
function hreq_ready(): boolean;
var need: 0..QUEUE+1;
begin
  need := queue_count + 1;
  return queue_count < QUEUE & free_slots() >= need & frames >= need & ENTRIES - fifo_count >= need;
end;

-- slot that a miss allocates: a never-used slot first, the lowest, else the one retired longest ago
function allocate_index(): slot_t;
begin
  for k: slot_t do
    if slot[k].state = SlotNew then
      return k;
    end;
  end;
  return retired_order[0];
end;

-- the read cannot be looked up now and waits, or is passed
function blocked(t: tag_t): boolean;
var p: page_t;
    l: line_t;
begin
  p := reads[t].page;
  l := reads[t].line;
  for k: slot_t do
    if slot[k].state = SlotBusy & slot[k].page = p then
      if completed[k][l] & marked[k][l] then
        return reply_count = REPLIES;
      elsif completed[k][l] then
        return hit[l].state != HitIdle;
      else
        return false;
      end;
    end;
  end;
  for k: slot_t do
    if slot[k].state = SlotRetired & slot[k].page = p then
      return reply_count = REPLIES;
    end;
  end;

  -- after a pass, a miss may not take the slot that the passed read's page matched
  return passed.valid & free_slots() > 0 & allocate_index() = passed.slot;
end;

procedure push_event(kind: event_kind_t; s: line_t; k: slot_t);
begin
  assert event_count < EVENTS "event queue overflow";
  events[event_count].kind := kind;
  if kind = MergedTaken then
    events[event_count].slice := s;
  else
    events[event_count].slot := k;
  end;
  event_count := event_count + 1;
end;

procedure push_reply(t: tag_t; err: boolean; retry: boolean; owed: boolean; k: slot_t);
begin
  assert reply_count < REPLIES "answer queue overflow";
  reply[reply_count].tag := t;
  reply[reply_count].err := err;
  reply[reply_count].retry := retry;
  reply[reply_count].owed := owed;
  if owed then
    reply[reply_count].slot := k;
  end;
  reply_count := reply_count + 1;
end;

procedure push_entry(t: tag_t; k: slot_t; l: line_t);
begin
  assert fifo_count < ENTRIES "read waits for an entry";
  fifo[fifo_count].tag := t;
  fifo[fifo_count].slot := k;
  fifo[fifo_count].line := l;
  fifo_count := fifo_count + 1;
end;

procedure send_hit(s: line_t; k: slot_t; t: tag_t);
begin
  assert hit[s].state = HitIdle "merged read over a merged read";
  hit[s].state := HitSent;
  hit[s].slot := k;
  hit[s].tag := t;
end;

procedure retire_if_done(k: slot_t);
begin
  if slot[k].written & slot[k].owed = 0 then
    for l: line_t do
      if waiting(k, l) then
        error "retire with a waiting read";
      end;
      if !completed[k][l] then
        error "retire before the page decoded";
      end;
    end;
    slot[k].state := SlotRetired;
    undefine slot[k].fault_tag;
    undefine slot[k].fault_line;
    undefine slot[k].owed;
    undefine slot[k].written;
    slot[k].fault_waiting := false;
    undefine completed[k];
    undefine marked[k];
    undefine head_table[k];
    retired_order[retired_count] := k;
    retired_count := retired_count + 1;
  end;
end;

function reads_counted(k: slot_t): owed_t;
var n: owed_t;
begin
  n := 0;
  for t: tag_t do
    if reads[t].counted & reads[t].slot = k then
      n := n + 1;
    end;
  end;
  return n;
end;

function owed_in_flight(k: slot_t): owed_t;
var n: owed_t;
begin
  n := 0;
  for i: 0..EVENTS-1 do
    if i < event_count & events[i].kind = ResponseTaken & events[i].slot = k then
      n := n + 1;
    end;
  end;
  return n;
end;

function owed_somewhere(t: tag_t): boolean;
begin
  return reads[t].state = ReadPending & reads[t].counted;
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
    undefine reads[t].page_held;
  end;
  for k: slot_t do
    for g: gen_t do
      for l: line_t do
        outcome[k][g][l] := Pending;
      end;
    end;
  end;

  undefine queue;
  queue_count := 0;
  passed.valid := false;
  undefine passed.slot;
  for k: slot_t do
    slot[k].state := SlotNew;
    undefine slot[k].page;
    undefine slot[k].gen;
    undefine slot[k].fault_tag;
    undefine slot[k].fault_line;
    slot[k].fault_waiting := false;
    undefine slot[k].owed;
    undefine slot[k].written;
    written_lines[k] := 0;
  end;
  undefine retired_order;
  retired_count := 0;
  undefine completed;
  undefine marked;
  undefine head_table;
  for s: line_t do
    draining[s] := false;
    undefine draining_slot[s];
    head[s].state := HeadEmpty;
    undefine head[s].slot;
    undefine head[s].word;
    hit[s].state := HitIdle;
    undefine hit[s].slot;
    undefine hit[s].tag;
    undefine slice[s].pending;
    slice[s].pending_count := 0;
    slice[s].phase := LineIdle;
    line_buffer[s].valid := false;
    undefine line_buffer[s].slot;
    undefine line_buffer[s].data;
    undefine line_buffer[s].write_pending;
    undefine line_buffer[s].response_pending;
    merged_buffer[s].valid := false;
    undefine merged_buffer[s].slot;
    undefine merged_buffer[s].data;
  end;
  undefine fifo;
  fifo_count := 0;
  reissue.valid := false;
  undefine reissue.tag;
  undefine reissue.slot;
  undefine reissue.line;
  undefine reply;
  reply_count := 0;
  frames := FRAMES;
  undefine window;

  hrsp.valid := false;
  undefine hrsp.tag;
  undefine hrsp.data;
  undefine hrsp.err;
  undefine hrsp.retry;
  undefine hrsp.owed;
  undefine hrsp.slot;
  fw.valid := false;
  undefine fw.slot;
  undefine fw.page;
  undefine fw.data;
  undefine fw.last;
  undefine events;
  event_count := 0;
end;

-- host offers a read, taken while hreq_ready is high

ruleset t: tag_t; p: page_t; l: line_t do
  rule "host read"
    reads[t].state = ReadIdle & hreq_ready()
  ==>
  begin
    reads[t].state := ReadQueued;
    reads[t].page := p;
    reads[t].line := l;
    reads[t].page_held := exists k: slot_t do slot[k].state = SlotBusy & slot[k].page = p end;
    queue[queue_count] := t;
    queue_count := queue_count + 1;
  end;
end;

-- software pushes a frame

rule "frame push"
  frames < FRAMES
==>
begin
  frames := frames + 1;
end;

-- intake looks up the read at the head of its queue

rule "lookup"
  queue_count > 0 & !blocked(queue[0])
==>
var t: tag_t;
    p: page_t;
    l: line_t;
    k: slot_t;
    busy: boolean;
    retired: boolean;
    g: gen_t;
begin
  t := queue[0];
  p := reads[t].page;
  l := reads[t].line;

  busy := false;
  retired := false;
  for i: slot_t do
    if slot[i].state = SlotBusy & slot[i].page = p then
      if busy then
        error "page in two busy slots";
      end;
      busy := true;
      k := i;
    end;
    if slot[i].state = SlotRetired & slot[i].page = p then
      retired := true;
    end;
  end;

  if busy then
    if completed[k][l] & marked[k][l] then
      -- failed line, error answer without a window read
      push_reply(t, true, false, false, k);
    elsif completed[k][l] then
      -- merged hit
      send_hit(l, k, t);
      reads[t].counted := true;
    elsif !marked[k][l] then
      -- first waiting read
      if draining[l] & draining_slot[l] = k then
        if head[l].state != HeadEmpty then
          error "first waiting read finds the head register in use";
        end;
        head[l].state := HeadLoaded;
        head[l].slot := k;
        head[l].word := t;
        marked[k][l] := true;
        cover "first waiting read linked straight into the head register" true;
      else
        head_table[k][l] := t;
        marked[k][l] := true;
      end;
      reads[t].counted := true;
    else
      -- later waiting read
      push_entry(t, k, l);
      reads[t].counted := true;
    end;
    reads[t].retry := false;
    if reads[t].counted then
      reads[t].slot := k;
      reads[t].gen := slot[k].gen;
      slot[k].owed := slot[k].owed + 1;
    end;
  elsif retired then
    push_reply(t, false, true, false, 0);
    reads[t].retry := true;
  else
    -- miss
    if reads[t].page_held then
      error "read of a page held by a slot fetches the page again";
    end;
    assert free_slots() > 0 "read waits for a slot";
    assert frames > 0 "read waits for a frame";
    k := allocate_index();
    if slot[k].state = SlotNew then
      if isundefined(slot[k].gen) then
        g := 0;
      else
        g := 1 - slot[k].gen;
      end;
    else
      -- base size only
      cover "retired slot taken by a new page" true;
      for i: 0..SLOTS-2 do
        if i + 1 < retired_count then
          retired_order[i] := retired_order[i+1];
        else
          undefine retired_order[i];
        end;
      end;
      undefine retired_order[SLOTS-1];
      retired_count := retired_count - 1;
      g := 1 - slot[k].gen;
    end;
    for s: line_t do
      for j: 0..SLOTS-1 do
        if j < slice[s].pending_count & slice[s].pending[j] = k then
          error "page sent into a slot that a slice still holds";
        end;
      end;
    end;
    frames := frames - 1;
    slot[k].state := SlotBusy;
    slot[k].page := p;
    slot[k].gen := g;
    slot[k].fault_tag := t;
    slot[k].fault_line := l;
    slot[k].fault_waiting := true;
    slot[k].owed := 1;
    slot[k].written := false;
    for j: line_t do
      completed[k][j] := false;
      marked[k][j] := (j = l);
      undefine head_table[k][j];
      outcome[k][g][j] := Pending;
      slice[j].pending[slice[j].pending_count] := k;
      slice[j].pending_count := slice[j].pending_count + 1;
    end;
    reads[t].slot := k;
    reads[t].gen := g;
    reads[t].retry := false;
    reads[t].counted := true;
  end;

  reads[t].state := ReadPending;
  undefine reads[t].page_held;
  for i: 0..QUEUE-2 do
    if i + 1 < queue_count then
      queue[i] := queue[i+1];
    else
      undefine queue[i];
    end;
  end;
  undefine queue[QUEUE-1];
  queue_count := queue_count - 1;
  passed.valid := false;
  undefine passed.slot;
end;

-- A read that cannot be looked up swaps places with the read behind it, unless both read one line. The slot that
-- its page matched, busy or retired, is kept for the next lookup, which may not allocate it.

rule "lookup passes"
  queue_count = QUEUE & blocked(queue[0])
  & !(reads[queue[0]].page = reads[queue[1]].page & reads[queue[0]].line = reads[queue[1]].line)
==>
var t: tag_t;
begin
  t := queue[0];
  queue[0] := queue[1];
  queue[1] := t;
  passed.valid := false;
  undefine passed.slot;
  for k: slot_t do
    if slot[k].state != SlotNew & slot[k].page = reads[t].page then
      passed.valid := true;
      passed.slot := k;
      reads[t].page_held := true;
    end;
  end;
  -- pass size only
  cover "lookup passed a waiting read" true;
end;

-- intake moves the oldest entry into the re-issue register

rule "entry read"
  fifo_count > 0 & !reissue.valid
==>
begin
  reissue.valid := true;
  reissue.tag := fifo[0].tag;
  reissue.slot := fifo[0].slot;
  reissue.line := fifo[0].line;
  for i: 0..ENTRIES-2 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i+1];
    else
      undefine fifo[i];
    end;
  end;
  undefine fifo[ENTRIES-1];
  fifo_count := fifo_count - 1;
end;

-- intake re-issues it once its line has completed, holding back the entries behind it until then

rule "re-issue"
  reissue.valid & completed[reissue.slot][reissue.line]
  & (marked[reissue.slot][reissue.line] -> reply_count < REPLIES)
  & (!marked[reissue.slot][reissue.line] -> hit[reissue.line].state = HitIdle)
==>
begin
  if slot[reissue.slot].state != SlotBusy then
    error "re-issue for a slot not in flight";
  end;
  if marked[reissue.slot][reissue.line] then
    push_reply(reissue.tag, true, false, true, reissue.slot);
  else
    send_hit(reissue.line, reissue.slot, reissue.tag);
  end;
  reissue.valid := false;
  undefine reissue.tag;
  undefine reissue.slot;
  undefine reissue.line;
end;

-- head table read for a line that started with a waiting read

ruleset s: line_t do
  rule "head table read"
    head[s].state = HeadReading
  ==>
  begin
    if isundefined(head_table[head[s].slot][s]) then
      error "head table read for a line with no waiting read";
    end;
    head[s].state := HeadLoaded;
    head[s].word := head_table[head[s].slot][s];
    undefine head_table[head[s].slot][s];
  end;
end;

-- slice: its line of the oldest page leaves as chunks, of which the collector and the intake see the first and
-- the fourth

ruleset s: line_t do
  rule "first chunk"
    slice[s].pending_count > 0 & slice[s].phase = LineIdle & !line_buffer[s].valid
  ==>
  var k: slot_t;
  begin
    k := slice[s].pending[0];
    if slot[k].state != SlotBusy then
      error "chunk for a slot not in flight";
    end;
    if draining[s] | head[s].state != HeadEmpty then
      error "line start while the last line still drains";
    end;
    slice[s].phase := LineDraining;
    draining[s] := true;
    draining_slot[s] := k;
    if slot[k].fault_waiting & slot[k].fault_line = s then
      head[s].state := HeadLoaded;
      head[s].slot := k;
      head[s].word := slot[k].fault_tag;
      slot[k].fault_waiting := false;
      undefine slot[k].fault_tag;
      undefine slot[k].fault_line;
    elsif waiting(k, s) then
      head[s].state := HeadReading;
      head[s].slot := k;
    end;
  end;

  ruleset bad: boolean do
    rule "fourth chunk"
      slice[s].phase = LineDraining & !line_buffer[s].valid
    ==>
    var k: slot_t;
        d: data_t;
    begin
      k := slice[s].pending[0];
      d.page := slot[k].page;
      d.gen := slot[k].gen;
      d.err := bad;
      window[k][s] := d;
      if bad then
        outcome[k][d.gen][s] := Bad;
      else
        outcome[k][d.gen][s] := Good;
      end;

      -- the collector answers the line's first waiting read from it when the head register has one
      line_buffer[s].valid := true;
      line_buffer[s].slot := k;
      line_buffer[s].data := d;
      line_buffer[s].write_pending := true;
      line_buffer[s].response_pending := head[s].state != HeadEmpty;

      -- the intake completes the line in order with its lookups
      if completed[k][s] then
        error "line completed twice";
      end;
      completed[k][s] := true;
      marked[k][s] := bad;
      draining[s] := false;
      undefine draining_slot[s];

      for j: 0..SLOTS-2 do
        if j + 1 < slice[s].pending_count then
          slice[s].pending[j] := slice[s].pending[j+1];
        else
          undefine slice[s].pending[j];
        end;
      end;
      undefine slice[s].pending[SLOTS-1];
      slice[s].pending_count := slice[s].pending_count - 1;
      slice[s].phase := LineIdle;
    end;
  end;

  -- the slice reads the whole row for a merged read and sends it as one merged line
  rule "merged line"
    hit[s].state = HitSent & !line_buffer[s].valid
  ==>
  begin
    if isundefined(window[hit[s].slot][s].page) then
      error "merged read of a line not in the window";
    end;
    if window[hit[s].slot][s].err then
      error "merged read of an error line";
    end;
    if merged_buffer[s].valid then
      error "merged line over a merged line";
    end;
    merged_buffer[s].valid := true;
    merged_buffer[s].slot := hit[s].slot;
    merged_buffer[s].data := window[hit[s].slot][s];
    hit[s].state := HitReturned;
  end;

  -- collector loads the output registers from a slice's buffers
  rule "line to frame write"
    line_buffer[s].valid & line_buffer[s].write_pending & !fw.valid
  ==>
  var k: slot_t;
  begin
    k := line_buffer[s].slot;
    fw.valid := true;
    fw.slot := k;
    fw.page := slot[k].page;
    fw.data := line_buffer[s].data;
    fw.last := written_lines[k] = LINES - 1;
    if written_lines[k] = LINES - 1 then
      written_lines[k] := 0;
    else
      written_lines[k] := written_lines[k] + 1;
    end;
    line_buffer[s].write_pending := false;
    if !line_buffer[s].response_pending then
      line_buffer[s].valid := false;
      undefine line_buffer[s].slot;
      undefine line_buffer[s].data;
      undefine line_buffer[s].write_pending;
      undefine line_buffer[s].response_pending;
    end;
  end;

  rule "line to response"
    line_buffer[s].valid & line_buffer[s].response_pending & head[s].state = HeadLoaded & !hrsp.valid
  ==>
  begin
    hrsp.valid := true;
    hrsp.tag := head[s].word;
    hrsp.data := line_buffer[s].data;
    hrsp.err := line_buffer[s].data.err;
    hrsp.retry := false;
    hrsp.owed := true;
    hrsp.slot := line_buffer[s].slot;
    head[s].state := HeadEmpty;
    undefine head[s].slot;
    undefine head[s].word;
    line_buffer[s].response_pending := false;
    if !line_buffer[s].write_pending then
      line_buffer[s].valid := false;
      undefine line_buffer[s].slot;
      undefine line_buffer[s].data;
      undefine line_buffer[s].write_pending;
      undefine line_buffer[s].response_pending;
    end;
  end;

  rule "merged to response"
    merged_buffer[s].valid & !hrsp.valid & event_count < EVENTS
  ==>
  begin
    if hit[s].state != HitReturned then
      error "merged line with no merged read";
    end;
    hrsp.valid := true;
    hrsp.tag := hit[s].tag;
    hrsp.data := merged_buffer[s].data;
    hrsp.err := false;
    hrsp.retry := false;
    hrsp.owed := true;
    hrsp.slot := merged_buffer[s].slot;
    merged_buffer[s].valid := false;
    undefine merged_buffer[s].slot;
    undefine merged_buffer[s].data;
    push_event(MergedTaken, s, 0);
  end;
end;

rule "answer to response"
  reply_count > 0 & !hrsp.valid
==>
begin
  hrsp.valid := true;
  hrsp.tag := reply[0].tag;
  undefine hrsp.data;
  hrsp.err := reply[0].err;
  hrsp.retry := reply[0].retry;
  hrsp.owed := reply[0].owed;
  if reply[0].owed then
    hrsp.slot := reply[0].slot;
  end;
  for i: 0..REPLIES-2 do
    if i + 1 < reply_count then
      reply[i] := reply[i+1];
    else
      undefine reply[i];
    end;
  end;
  undefine reply[REPLIES-1];
  reply_count := reply_count - 1;
end;

-- host takes the response and checks it

rule "host takes response"
  hrsp.valid & event_count < EVENTS
==>
var t: tag_t;
    o: outcome_t;
begin
  t := hrsp.tag;
  if reads[t].state != ReadPending then
    error "response for a read not outstanding";
  end;
  if hrsp.retry != reads[t].retry then
    error "retry flag wrong";
  end;
  if !reads[t].retry & !reads[t].counted then
    -- error answer at the lookup, to a read of a failed line
    if !hrsp.err then
      error "err flag wrong";
    end;
  elsif !reads[t].retry then
    o := outcome[reads[t].slot][reads[t].gen][reads[t].line];
    if o = Pending then
      error "response before its line decoded";
    end;
    if hrsp.err != (o = Bad) then
      error "err flag wrong";
    end;
    if !hrsp.err then
      if hrsp.data.page != reads[t].page then
        error "response carries another page";
      end;
      if hrsp.data.gen != reads[t].gen then
        error "response carries another decode of the slot";
      end;
    end;
  end;
  if hrsp.owed != reads[t].counted then
    error "owed flag does not match the read";
  end;
  if hrsp.owed then
    push_event(ResponseTaken, 0, hrsp.slot);
  end;
  reads[t].state := ReadAnswered;
  reads[t].counted := false;
  undefine reads[t].page;
  undefine reads[t].line;
  undefine reads[t].retry;
  undefine reads[t].slot;
  undefine reads[t].gen;
  hrsp.valid := false;
  undefine hrsp.tag;
  undefine hrsp.data;
  undefine hrsp.err;
  undefine hrsp.retry;
  undefine hrsp.owed;
  undefine hrsp.slot;
end;

-- expander takes the frame write

rule "expander takes frame write"
  fw.valid & event_count < EVENTS
==>
begin
  if fw.data.page != fw.page then
    error "frame write carries another page";
  end;
  if fw.last then
    push_event(PageWritten, 0, fw.slot);
  end;
  fw.valid := false;
  undefine fw.slot;
  undefine fw.page;
  undefine fw.data;
  undefine fw.last;
end;

-- intake takes the oldest collector event

rule "intake event"
  event_count > 0
==>
var k: slot_t;
    s: line_t;
begin
  switch events[0].kind
  case MergedTaken:
    s := events[0].slice;
    if hit[s].state != HitReturned then
      error "merged line taken with no merged read out";
    end;
    hit[s].state := HitIdle;
    undefine hit[s].slot;
    undefine hit[s].tag;
  case ResponseTaken:
    k := events[0].slot;
    if slot[k].state != SlotBusy then
      error "response taken for a slot not in flight";
    end;
    if slot[k].owed = 0 then
      error "response taken with none owed";
    end;
    slot[k].owed := slot[k].owed - 1;
    retire_if_done(k);
  case PageWritten:
    k := events[0].slot;
    if slot[k].state != SlotBusy then
      error "page written for a slot not in flight";
    end;
    if slot[k].written then
      error "page written twice";
    end;
    slot[k].written := true;
    retire_if_done(k);
  end;
  for i: 0..EVENTS-2 do
    if i + 1 < event_count then
      events[i] := events[i+1];
    else
      undefine events[i];
    end;
  end;
  undefine events[EVENTS-1];
  event_count := event_count - 1;
end;

-- properties

function entry_belongs(t: tag_t; k: slot_t; l: line_t): boolean;
begin
  return owed_somewhere(t) & reads[t].slot = k & reads[t].line = l & slot[k].state = SlotBusy;
end;

invariant "no entry leaks"
  (forall i: 0..ENTRIES-1 do
     i < fifo_count -> entry_belongs(fifo[i].tag, fifo[i].slot, fifo[i].line)
   end)
  & (reissue.valid -> entry_belongs(reissue.tag, reissue.slot, reissue.line));

invariant "a page is held by one slot"
  forall i: slot_t do forall j: slot_t do
    i != j & slot[i].state != SlotNew & slot[j].state != SlotNew -> slot[i].page != slot[j].page
  end end;

invariant "owed count matches the reads"
  forall k: slot_t do
    slot[k].state = SlotBusy -> slot[k].owed = reads_counted(k) + owed_in_flight(k)
  end;

invariant "no slot reused while a response is owed"
  forall t: tag_t do
    reads[t].counted -> slot[reads[t].slot].state = SlotBusy & slot[reads[t].slot].gen = reads[t].gen
  end;

invariant "head register holds a waiting read of its line"
  forall s: line_t do
    (draining[s] & waiting(draining_slot[s], s) -> head[s].state != HeadEmpty)
    & (head[s].state = HeadLoaded -> owed_somewhere(head[s].word) & reads[head[s].word].line = s
                                     & (draining[s] -> reads[head[s].word].slot = draining_slot[s]))
  end;

liveness "every read answered"
  forall t: tag_t do reads[t].state != ReadQueued & reads[t].state != ReadPending end;

-- reachability of the hard cases

cover "re-issue waits for its line with an entry behind it"
  fifo_count > 0 & reissue.valid & !completed[reissue.slot][reissue.line];

cover "head register read from the head table"
  exists s: line_t do head[s].state = HeadReading end;

cover "line held for a head register still loading"
  exists s: line_t do line_buffer[s].valid & line_buffer[s].response_pending & head[s].state = HeadReading end;

cover "answer queue full"
  reply_count = REPLIES;

-- base size only
cover "slot reused by a new page"
  exists k: slot_t do !isundefined(slot[k].gen) & slot[k].gen = 1 end;

cover "retry answered"
  hrsp.valid & hrsp.retry;

cover "error answer to a re-issued read"
  exists i: 0..REPLIES-1 do i < reply_count & reply[i].owed end;

cover "merged read in flight while its page is written"
  exists s: line_t do hit[s].state != HitIdle & slot[hit[s].slot].state = SlotBusy & slot[hit[s].slot].written end;

