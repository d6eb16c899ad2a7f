-- Intake pipeline, one rule per clock cycle

const
  SLOTS: 2;
  LINES: 2;
  PAGES: 3;
  READS: 3;
  ENTRIES: 2;
  FRAMES: 2;
  QUEUE: 2;
  DRAIN_MAX: 3;

type
  slot_t: 0..SLOTS-1;
  line_t: 0..LINES-1;
  page_t: scalarset(PAGES);
  tag_t: 0..READS-1;
  tags_t: 0..READS;
  gen_t: 0..1;
  entry_t: 0..ENTRIES-1;
  pointer_t: 0..ENTRIES;
  owed_t: 0..READS;
  frames_t: 0..FRAMES;
  age_t: 0..DRAIN_MAX;
  queue_count_t: 0..QUEUE;

  outcome_t: enum { Pending, Good, Bad };

  data_t: record
    page: page_t;
    gen: gen_t;
    err: boolean;
  end;

  -- host and checker
  read_state_t: enum { ReadIdle, ReadLookup, ReadPending, ReadAnswered };
  read_t: record
    state: read_state_t;
    page: page_t;
    line: line_t;
    retry: boolean;
    slot: slot_t;
    gen: gen_t;
    counted: boolean;
  end;

  -- port registers
  response_t: record
    valid: boolean;
    tag: tag_t;
    data: data_t;
    retry: boolean;
    owed: boolean;
    slot: slot_t;
  end;

  frame_write_t: record
    valid: boolean;
    slot: slot_t;
    line: line_t;
    last: boolean;
    data: data_t;
  end;

  -- slot registers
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
    lines_written: 0..LINES;
  end;

  -- line state flops
  line_state_t: record
    decoded: boolean;
    failed: boolean;
    waiting: boolean;
  end;

  -- pending-miss table: head word per line, entries for later reads
  list_word_t: record
    tag: tag_t;
    next: pointer_t;
  end;

  entry_reg_t: record
    used: boolean;
    tag: tag_t;
    next: pointer_t;
  end;

  -- head of the draining line, one per slice
  head_reg_t: record
    valid: boolean;
    tag: tag_t;
    next: pointer_t;
  end;

  walker_t: record
    valid: boolean;
    slot: slot_t;
    line: line_t;
    first_valid: boolean;
    first_tag: tag_t;
    pointer: pointer_t;
  end;

  answer_kind_t: enum { AnswerMerged, AnswerRetry, AnswerFail };
  answer_t: record
    kind: answer_kind_t;
    tag: tag_t;
    slot: slot_t;
    line: line_t;
    owed: boolean;
  end;

  -- slice side
  slice_phase_t: enum { SliceIdle, SliceDrain };
  slice_t: record
    phase: slice_phase_t;
    slot: slot_t;
    age: age_t;
    pending: array[slot_t] of slot_t;
    pending_count: 0..SLOTS;
  end;

  hit_t: record
    valid: boolean;
    slot: slot_t;
    tag: tag_t;
  end;

var
  -- host and checker
  reads: array[tag_t] of read_t;
  next_tag: tags_t;
  request_valid: boolean;
  request_page: page_t;
  request_line: line_t;
  outcome: array[slot_t] of array[gen_t] of array[line_t] of outcome_t;

  -- ports
  hreq_ready: boolean;
  in_valid: boolean;
  in_tag: tag_t;
  hrsp: response_t;
  fw: frame_write_t;

  -- intake tables
  slot: array[slot_t] of slot_reg_t;
  last_retired: slot_t;
  frames: frames_t;
  line: array[slot_t] of array[line_t] of line_state_t;
  head: array[slot_t] of array[line_t] of list_word_t;
  entry: array[entry_t] of entry_reg_t;
  draining: array[line_t] of head_reg_t;
  walker: walker_t;
  answers: array[0..QUEUE-1] of answer_t;
  answer_count: queue_count_t;

  -- slices, line l of a page is decoded by slice l
  slice: array[line_t] of slice_t;
  hit: array[line_t] of hit_t;
  window: array[slot_t] of array[line_t] of data_t;

-- helpers

function free_entry(): pointer_t;
begin
  for e: entry_t do
    if !entry[e].used then
      return e;
    end;
  end;
  return ENTRIES;
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if !entry[e].used then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slot[s].state != SlotBusy then
      n := n + 1;
    end;
  end;
  return n;
end;

function allocation_choice(): slot_t;
var found: boolean;
    choice: slot_t;
begin
  found := false;
  for s: slot_t do
    if !found & slot[s].state = SlotNew then
      found := true;
      choice := s;
    end;
  end;
  for s: slot_t do
    if !found & slot[s].state = SlotRetired & !(s = last_retired) then
      found := true;
      choice := s;
    end;
  end;
  for s: slot_t do
    if !found & slot[s].state = SlotRetired then
      found := true;
      choice := s;
    end;
  end;
  assert found "allocation with no slot free";
  return choice;
end;

procedure push_answer(kind: answer_kind_t; t: tag_t; s: slot_t; l: line_t; owed: boolean);
begin
  assert answer_count < QUEUE "answer queue overflow";
  answers[answer_count].kind := kind;
  answers[answer_count].tag := t;
  if kind != AnswerRetry then
    answers[answer_count].slot := s;
    answers[answer_count].line := l;
  end;
  answers[answer_count].owed := owed;
  answer_count := answer_count + 1;
end;

procedure pop_answer();
begin
  for i: 0..QUEUE-1 do
    if i + 1 < QUEUE then
      answers[i] := answers[i+1];
    end;
  end;
  undefine answers[QUEUE-1];
  answer_count := answer_count - 1;
end;

procedure load_response(t: tag_t; d: data_t; retry: boolean; owed: boolean; s: slot_t);
begin
  assert !hrsp.valid "response register overwritten";
  hrsp.valid := true;
  hrsp.tag := t;
  hrsp.retry := retry;
  hrsp.owed := owed;
  if !retry then
    hrsp.data := d;
  end;
  if owed then
    hrsp.slot := s;
  end;
end;

procedure clear_response();
begin
  hrsp.valid := false;
  undefine hrsp.tag;
  undefine hrsp.data;
  undefine hrsp.retry;
  undefine hrsp.owed;
  undefine hrsp.slot;
end;

procedure free_list_entry(e: entry_t);
begin
  entry[e].used := false;
  undefine entry[e].tag;
  undefine entry[e].next;
end;

-- host checks a response it takes

procedure check_response();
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
  if !reads[t].retry then
    o := outcome[reads[t].slot][reads[t].gen][reads[t].line];
    if o = Pending then
      error "response before its line decoded";
    end;
    if hrsp.data.err != (o = Bad) then
      error "err flag wrong";
    end;
    if !hrsp.data.err then
      if hrsp.data.page != reads[t].page then
        error "response carries another page";
      end;
      if hrsp.data.gen != reads[t].gen then
        error "response carries another decode of the slot";
      end;
    end;
  end;
  if hrsp.owed != reads[t].counted then
    error "owed flag of the response does not match the read";
  end;
  reads[t].state := ReadAnswered;
  reads[t].counted := false;
  undefine reads[t].page;
  undefine reads[t].line;
  undefine reads[t].retry;
  undefine reads[t].slot;
  undefine reads[t].gen;
end;

-- one clock cycle

procedure cycle(hrsp_ready: boolean; fw_ready: boolean; go: array[line_t] of boolean;
                merged_slice: 0..LINES; bad: boolean);
var
  response_free: boolean;
  owed_down: array[slot_t] of boolean;
  owed_up: array[slot_t] of boolean;
  retire: array[slot_t] of boolean;
  complete: boolean;
  complete_slice: line_t;
  complete_slot: slot_t;
  first_chunk: array[line_t] of boolean;
  old_slot: array[slot_t] of slot_reg_t;
  old_line: array[slot_t] of array[line_t] of line_state_t;
  old_head: array[slot_t] of array[line_t] of list_word_t;
  old_draining: array[line_t] of head_reg_t;
  old_slice: array[line_t] of slice_t;
  old_hit: array[line_t] of hit_t;
  old_walker: walker_t;
  old_answers: array[0..QUEUE-1] of answer_t;
  old_answer_count: queue_count_t;
  old_in_valid: boolean;
  old_ready: boolean;
  old_frames: frames_t;
  d: data_t;
  s: slot_t;
  l: line_t;
  t: tag_t;
  e: pointer_t;
  p: page_t;
  matched: boolean;
  need: 0..2;
  popped: boolean;
  direct: boolean;
  can_complete: boolean;
begin
  old_slot := slot;
  old_line := line;
  old_head := head;
  old_draining := draining;
  old_slice := slice;
  old_hit := hit;
  old_walker := walker;
  old_answers := answers;
  old_answer_count := answer_count;
  old_in_valid := in_valid;
  old_ready := hreq_ready;
  old_frames := frames;
  for i: slot_t do
    owed_down[i] := false;
    owed_up[i] := false;
    retire[i] := false;
  end;

  -- response port
  if hrsp.valid & hrsp_ready then
    if hrsp.owed then
      owed_down[hrsp.slot] := true;
    end;
    check_response();
    clear_response();
  end;

  -- frame-write port
  if fw.valid & fw_ready then
    s := fw.slot;
    slot[s].lines_written := slot[s].lines_written + 1;
    if fw.last then
      assert slot[s].lines_written = LINES "last frame write early";
      slot[s].written := true;
    end;
    fw.valid := false;
    undefine fw.slot;
    undefine fw.line;
    undefine fw.last;
    undefine fw.data;
  end;

  -- retire from the registered count
  for i: slot_t do
    if old_slot[i].state = SlotBusy & old_slot[i].written & old_slot[i].owed = 0 then
      retire[i] := true;
    end;
  end;

  -- first chunk of a line loads the head register
  for i: line_t do
    first_chunk[i] := false;
    if old_slice[i].phase = SliceIdle & old_slice[i].pending_count > 0 & go[i] then
      first_chunk[i] := true;
      s := old_slice[i].pending[0];
      slice[i].phase := SliceDrain;
      slice[i].slot := s;
      slice[i].age := 1;
      for j: slot_t do
        if j + 1 < old_slice[i].pending_count then
          slice[i].pending[j] := old_slice[i].pending[j+1];
        else
          undefine slice[i].pending[j];
        end;
      end;
      slice[i].pending_count := old_slice[i].pending_count - 1;
      if old_line[s][i].waiting then
        draining[i].valid := true;
        draining[i].tag := old_head[s][i].tag;
        draining[i].next := old_head[s][i].next;
      else
        draining[i].valid := false;
        undefine draining[i].tag;
        undefine draining[i].next;
      end;
    end;
  end;

  -- line complete, at most one a cycle, slice 0 first
  complete := false;
  response_free := !hrsp.valid;
  for i: line_t do
    if !complete & old_slice[i].phase = SliceDrain & (go[i] | old_slice[i].age = DRAIN_MAX) then
      s := old_slice[i].slot;
      direct := (old_slot[s].fault_waiting & old_slot[s].fault_line = i) | old_draining[i].valid;
      can_complete := !fw.valid & (response_free | !direct);
      if (old_slot[s].fault_waiting & old_slot[s].fault_line = i & old_draining[i].valid)
         | (old_draining[i].valid & old_draining[i].next != ENTRIES) then
        can_complete := can_complete & !old_walker.valid;
      end;
      if can_complete then
        complete := true;
        complete_slice := i;
        complete_slot := s;
      end;
    end;
  end;
  for i: line_t do
    if old_slice[i].phase = SliceDrain & !(complete & complete_slice = i) then
      if old_slice[i].age < DRAIN_MAX then
        slice[i].age := old_slice[i].age + 1;
      end;
    end;
  end;

  if complete then
    l := complete_slice;
    s := complete_slot;
    d.page := old_slot[s].page;
    d.gen := old_slot[s].gen;
    d.err := bad;
    window[s][l] := d;
    if bad then
      outcome[s][d.gen][l] := Bad;
      line[s][l].failed := true;
    else
      outcome[s][d.gen][l] := Good;
      line[s][l].decoded := true;
    end;
    line[s][l].waiting := false;
    undefine head[s][l];

    fw.valid := true;
    fw.slot := s;
    fw.line := l;
    fw.data := d;
    fw.last := forall j: line_t do j = l | old_line[s][j].decoded | old_line[s][j].failed end;

    if old_slot[s].fault_waiting & old_slot[s].fault_line = l then
      load_response(old_slot[s].fault_tag, d, false, true, s);
      slot[s].fault_waiting := false;
      undefine slot[s].fault_tag;
      undefine slot[s].fault_line;
      if old_draining[l].valid then
        walker.valid := true;
        walker.slot := s;
        walker.line := l;
        walker.first_valid := true;
        walker.first_tag := old_draining[l].tag;
        walker.pointer := old_draining[l].next;
      end;
    elsif old_draining[l].valid then
      load_response(old_draining[l].tag, d, false, true, s);
      if old_draining[l].next != ENTRIES then
        walker.valid := true;
        walker.slot := s;
        walker.line := l;
        walker.first_valid := false;
        undefine walker.first_tag;
        walker.pointer := old_draining[l].next;
      end;
    end;

    slice[l].phase := SliceIdle;
    undefine slice[l].slot;
    undefine slice[l].age;
    if !first_chunk[l] then
      draining[l].valid := false;
      undefine draining[l].tag;
      undefine draining[l].next;
    end;
  end;

  -- merged line back from a slice
  if merged_slice < LINES then
    l := merged_slice;
    if old_hit[l].valid & !hrsp.valid then
      s := old_hit[l].slot;
      load_response(old_hit[l].tag, window[s][l], false, true, s);
      hit[l].valid := false;
      undefine hit[l].slot;
      undefine hit[l].tag;
    end;
  end;

  -- lookup of the read taken last cycle, line state bypassed from this cycle's completion
  if old_in_valid then
    t := in_tag;
    p := reads[t].page;
    l := reads[t].line;
    reads[t].retry := false;
    matched := false;
    -- a slot that retires at this edge already answers as retired
    for i: slot_t do
      if old_slot[i].state = SlotBusy & !retire[i] & old_slot[i].page = p then
        matched := true;
        s := i;
      end;
    end;
    if matched then
      reads[t].slot := s;
      reads[t].gen := old_slot[s].gen;
      if line[s][l].failed then
        push_answer(AnswerFail, t, s, l, false);
      elsif line[s][l].decoded then
        push_answer(AnswerMerged, t, s, l, true);
        owed_up[s] := true;
        reads[t].counted := true;
      elsif !line[s][l].waiting then
        line[s][l].waiting := true;
        head[s][l].tag := t;
        head[s][l].next := ENTRIES;
        -- a first chunk in this cycle has just loaded the register, so the link goes into it too
        if slice[l].phase = SliceDrain & slice[l].slot = s then
          draining[l].valid := true;
          draining[l].tag := t;
          draining[l].next := ENTRIES;
        end;
        owed_up[s] := true;
        reads[t].counted := true;
      else
        e := free_entry();
        assert e != ENTRIES "link with no list entry free";
        entry[e].used := true;
        entry[e].tag := t;
        entry[e].next := head[s][l].next;
        head[s][l].next := e;
        if slice[l].phase = SliceDrain & slice[l].slot = s then
          draining[l].next := e;
        end;
        owed_up[s] := true;
        reads[t].counted := true;
      end;
    else
      for i: slot_t do
        if (old_slot[i].state = SlotRetired | retire[i]) & old_slot[i].page = p then
          matched := true;
        end;
      end;
      if matched then
        reads[t].retry := true;
        push_answer(AnswerRetry, t, 0, 0, false);
      else
        assert frames > 0 "allocation with no frame";
        s := allocation_choice();
        frames := frames - 1;
        slot[s].state := SlotBusy;
        slot[s].page := p;
        if isundefined(old_slot[s].gen) then
          slot[s].gen := 0;
        else
          slot[s].gen := 1 - old_slot[s].gen;
        end;
        slot[s].fault_tag := t;
        slot[s].fault_line := l;
        slot[s].fault_waiting := true;
        slot[s].owed := 0;
        owed_up[s] := true;
        slot[s].written := false;
        slot[s].lines_written := 0;
        for j: line_t do
          line[s][j].decoded := false;
          line[s][j].failed := false;
          line[s][j].waiting := false;
          outcome[s][slot[s].gen][j] := Pending;
          slice[j].pending[slice[j].pending_count] := s;
          slice[j].pending_count := slice[j].pending_count + 1;
        end;
        reads[t].slot := s;
        reads[t].gen := slot[s].gen;
        reads[t].counted := true;
      end;
    end;
    reads[t].state := ReadPending;
    in_valid := false;
    undefine in_tag;
  end;

  -- head of the answer queue
  popped := false;
  if old_answer_count > 0 then
    switch old_answers[0].kind
    case AnswerMerged:
      l := old_answers[0].line;
      if !old_hit[l].valid then
        hit[l].valid := true;
        hit[l].slot := old_answers[0].slot;
        hit[l].tag := old_answers[0].tag;
        popped := true;
      end;
    case AnswerRetry:
      if !hrsp.valid then
        load_response(old_answers[0].tag, d, true, false, 0);
        popped := true;
      end;
    case AnswerFail:
      if !hrsp.valid then
        d.page := old_slot[old_answers[0].slot].page;
        d.gen := old_slot[old_answers[0].slot].gen;
        d.err := true;
        load_response(old_answers[0].tag, d, false, old_answers[0].owed, old_answers[0].slot);
        popped := true;
      end;
    end;
  end;
  if popped then
    pop_answer();
  end;

  -- walker re-issues the rest of a completed line's list
  if old_walker.valid & answer_count < QUEUE then
    s := old_walker.slot;
    l := old_walker.line;
    if old_walker.first_valid then
      t := old_walker.first_tag;
      walker.first_valid := false;
      undefine walker.first_tag;
    else
      e := old_walker.pointer;
      t := entry[e].tag;
      walker.pointer := entry[e].next;
      free_list_entry(e);
    end;
    if line[s][l].failed then
      push_answer(AnswerFail, t, s, l, true);
    else
      push_answer(AnswerMerged, t, s, l, true);
    end;
    if !walker.first_valid & walker.pointer = ENTRIES then
      walker.valid := false;
      undefine walker.slot;
      undefine walker.line;
      undefine walker.first_tag;
      undefine walker.pointer;
    end;
  end;

  -- host port
  if old_ready & request_valid then
    in_valid := true;
    in_tag := next_tag;
    reads[next_tag].state := ReadLookup;
    reads[next_tag].page := request_page;
    reads[next_tag].line := request_line;
    next_tag := next_tag + 1;
  end;

  -- owed count and retire
  for i: slot_t do
    if owed_up[i] then
      slot[i].owed := slot[i].owed + 1;
    end;
    if owed_down[i] then
      slot[i].owed := slot[i].owed - 1;
    end;
    if retire[i] then
      slot[i].state := SlotRetired;
      undefine slot[i].fault_tag;
      undefine slot[i].fault_line;
      slot[i].fault_waiting := false;
      undefine slot[i].owed;
      undefine slot[i].written;
      undefine slot[i].lines_written;
      for j: line_t do
        undefine line[i][j];
        undefine head[i][j];
      end;
      last_retired := i;
    end;
  end;

  -- free list refill, one frame in the cycle after it runs dry
  if old_frames = 0 then
    frames := frames + 1;
  end;

  -- ready for the next cycle, counting the read now waiting for lookup
  if in_valid then
    need := 2;
  else
    need := 1;
  end;
  hreq_ready := free_slots() >= need & frames >= need & free_entries() >= need
                & QUEUE - answer_count >= need;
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
  undefine request_page;
  undefine request_line;
  for s: slot_t do
    for g: gen_t do
      for l: line_t do
        outcome[s][g][l] := Pending;
      end;
    end;
  end;

  hreq_ready := true;
  in_valid := false;
  undefine in_tag;
  clear_response();
  fw.valid := false;
  undefine fw.slot;
  undefine fw.line;
  undefine fw.last;
  undefine fw.data;

  for s: slot_t do
    slot[s].state := SlotNew;
    undefine slot[s].page;
    undefine slot[s].gen;
    undefine slot[s].fault_tag;
    undefine slot[s].fault_line;
    slot[s].fault_waiting := false;
    undefine slot[s].owed;
    undefine slot[s].written;
    undefine slot[s].lines_written;
  end;
  undefine last_retired;
  frames := FRAMES;
  undefine line;
  undefine head;
  for e: entry_t do
    entry[e].used := false;
    undefine entry[e].tag;
    undefine entry[e].next;
  end;
  for l: line_t do
    draining[l].valid := false;
    undefine draining[l].tag;
    undefine draining[l].next;
    slice[l].phase := SliceIdle;
    undefine slice[l].slot;
    undefine slice[l].age;
    undefine slice[l].pending;
    slice[l].pending_count := 0;
    hit[l].valid := false;
    undefine hit[l].slot;
    undefine hit[l].tag;
  end;
  walker.valid := false;
  undefine walker.slot;
  undefine walker.line;
  walker.first_valid := false;
  undefine walker.first_tag;
  undefine walker.pointer;
  undefine answers;
  answer_count := 0;
  undefine window;
end;

-- clock, with the host offering a read

ruleset p: page_t; l: line_t; hrsp_ready: boolean; fw_ready: boolean; go0: boolean; go1: boolean;
        merged_slice: 0..LINES; bad: boolean do
  rule "cycle with read"
    next_tag < READS & hreq_ready
  ==>
  var go: array[line_t] of boolean;
  begin
    go[0] := go0;
    go[1] := go1;
    request_valid := true;
    request_page := p;
    request_line := l;
    cycle(hrsp_ready, fw_ready, go, merged_slice, bad);
    request_valid := false;
    undefine request_page;
    undefine request_line;
  end;
end;

-- clock, no read taken

ruleset hrsp_ready: boolean; fw_ready: boolean; go0: boolean; go1: boolean;
        merged_slice: 0..LINES; bad: boolean do
  rule "cycle"
    true
  ==>
  var go: array[line_t] of boolean;
  begin
    go[0] := go0;
    go[1] := go1;
    cycle(hrsp_ready, fw_ready, go, merged_slice, bad);
  end;
end;

-- properties

function reachable(e: entry_t): boolean;
var q: pointer_t;
begin
  for s: slot_t do
    if slot[s].state = SlotBusy then
      for l: line_t do
        if line[s][l].waiting then
          q := head[s][l].next;
          while q != ENTRIES do
            if q = e then
              return true;
            end;
            q := entry[q].next;
          end;
        end;
      end;
    end;
  end;
  if walker.valid then
    q := walker.pointer;
    while q != ENTRIES do
      if q = e then
        return true;
      end;
      q := entry[q].next;
    end;
  end;
  return false;
end;

function reads_counted(s: slot_t): owed_t;
var n: owed_t;
begin
  n := 0;
  for t: tag_t do
    if reads[t].counted & !isundefined(reads[t].slot) & reads[t].slot = s then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "no list entry leaks"
  forall e: entry_t do entry[e].used -> reachable(e) end;

invariant "owed count matches the reads"
  forall s: slot_t do
    slot[s].state = SlotBusy -> slot[s].owed = reads_counted(s)
  end;

invariant "no slot reused while a response is owed"
  forall t: tag_t do
    reads[t].counted -> slot[reads[t].slot].state = SlotBusy & slot[reads[t].slot].gen = reads[t].gen
  end;

invariant "head register holds the draining line's list head"
  forall l: line_t do
    slice[l].phase = SliceDrain ->
      (draining[l].valid = line[slice[l].slot][l].waiting
       & (draining[l].valid -> draining[l].tag = head[slice[l].slot][l].tag
                               & draining[l].next = head[slice[l].slot][l].next))
  end;

liveness "every read answered"
  forall t: tag_t do reads[t].state != ReadLookup & reads[t].state != ReadPending end;

-- reachability of the hard cases

cover "second read on one line's list"
  exists e: entry_t do entry[e].used end;

cover "re-issue of waiting reads"
  walker.valid;

cover "waiting read on a line three cycles after its first chunk"
  exists l: line_t do slice[l].phase = SliceDrain & slice[l].age = DRAIN_MAX & draining[l].valid end;

cover "slot reused by a new page"
  exists s: slot_t do !isundefined(slot[s].gen) & slot[s].gen = 1 end;

cover "retry answered"
  hrsp.valid & hrsp.retry;

cover "err answer to a waiting read"
  hrsp.valid & hrsp.owed & !hrsp.retry & hrsp.data.err;

cover "response held while its page is written"
  exists s: slot_t do slot[s].state = SlotBusy & slot[s].written & hrsp.valid & hrsp.owed & hrsp.slot = s end;

cover "merged read in flight while its page is written"
  exists l: line_t do hit[l].valid & slot[hit[l].slot].state = SlotBusy & slot[hit[l].slot].written end;
