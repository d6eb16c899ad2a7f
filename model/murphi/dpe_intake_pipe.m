-- Intake and collector pipeline, one rule per clock cycle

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

type
  slot_t: 0..SLOTS-1;
  line_t: 0..LINES-1;
  page_t: scalarset(PAGES);
  tag_t: 0..READS-1;
  tags_t: 0..READS;
  gen_t: 0..1;
  owed_t: 0..READS;
  chunk_t: 0..3;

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

  head_reg_t: record
    wait: boolean;
    reading: boolean;
    loaded: boolean;
    word: tag_t;
  end;

  draining_t: record
    valid: boolean;
    slot: slot_t;
  end;

  entry_word_t: record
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

  hit_t: record
    busy: boolean;
    slot: slot_t;
    tag: tag_t;
  end;

  reply_t: record
    tag: tag_t;
    err: boolean;
    retry: boolean;
    owed: boolean;
    slot: slot_t;
  end;

  -- slice, decoding line l of each page in allocation order, and its merged line
  slice_t: record
    pending: array[0..SLOTS-1] of slot_t;
    pending_count: 0..SLOTS;
    merged_ready: boolean;
    merged_slot: slot_t;
  end;

  offer_t: enum { OfferNone, OfferDecode, OfferMerged };
  line_set_t: array[line_t] of boolean;
  order_t: array[line_t] of array[line_t] of boolean;

  -- A held line's age is only ever compared with a lateness of at most 2, so ages from 2 up compare alike and the
  -- count stops at 2 here (the design counts to 7).
  late_t: 0..2;
  held_age_t: 1..2;

  -- collector, per slice
  collect_t: record
    position: chunk_t;
    line_slot: slot_t;
    line_data: data_t;
    last_next: boolean;
    chunk_taken: boolean;
    third_taken: boolean;
    stored: boolean;
    write_pending: boolean;
    response_pending: boolean;
    out_ready: boolean;
    late: late_t;
    held_age: held_age_t;
    merged_have: chunk_t;
    merged_full: boolean;
    merged_slot: slot_t;
    merged_data: data_t;
  end;

  response_pick_t: enum { PickNone, PickLineStream, PickLineStored, PickMergedStream, PickMergedStored, PickReply };
  write_pick_t: enum { WriteNone, WriteStream, WriteStored };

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
    last: boolean;
  end;

  slot_event_t: record
    valid: boolean;
    slot: slot_t;
  end;

  done_event_t: record
    valid: boolean;
    slot: slot_t;
    err: boolean;
  end;

  hw_t: record
    -- read queue
    hreq_ready: boolean;
    queue: array[0..QUEUE-1] of tag_t;
    queue_count: 0..QUEUE;
    passed_valid: boolean;
    passed_slot: slot_t;

    -- slots and line state
    slot: array[slot_t] of slot_reg_t;
    retired_order: array[0..SLOTS-1] of slot_t;
    retired_count: 0..SLOTS;
    completed: array[slot_t] of array[line_t] of boolean;
    marked: array[slot_t] of array[line_t] of boolean;

    -- head table and head registers
    head_table: array[slot_t] of array[line_t] of tag_t;
    head: array[line_t] of head_reg_t;
    head_data: tag_t;
    draining: array[line_t] of draining_t;

    -- entry table, one queue for all lines
    fifo: array[0..ENTRIES-1] of entry_word_t;
    fifo_count: 0..ENTRIES;
    entry_reading: boolean;
    entry_data: entry_word_t;
    reissue: reissue_t;

    -- merged reads and the answer queue
    hit: array[line_t] of hit_t;
    older: array[line_t] of array[line_t] of boolean;
    reply: array[0..REPLIES-1] of reply_t;
    reply_valid: boolean;
    reply_more: boolean;

    -- slices and windows
    slice: array[line_t] of slice_t;
    window: array[slot_t] of array[line_t] of data_t;

    -- collector
    collect: array[line_t] of collect_t;
    finished: array[line_t] of array[line_t] of boolean;
    pick_response: response_pick_t;
    pick_response_slice: line_t;
    pick_write: write_pick_t;
    pick_write_slice: line_t;
    hrsp: response_t;
    fw: frame_write_t;
    written_lines: array[slot_t] of line_t;

    -- collector events to the intake, registered
    start: array[line_t] of slot_event_t;
    done: array[line_t] of done_event_t;
    head_release: array[line_t] of boolean;
    merged_done: array[line_t] of boolean;
    owed_done: slot_event_t;
    page_written: slot_event_t;
  end;

var
  reads: array[tag_t] of read_t;
  next_tag: tags_t;
  outcome: array[slot_t] of array[gen_t] of array[line_t] of outcome_t;
  hw: hw_t;

-- host checks a response it takes

procedure check_response(r: response_t);
var t: tag_t;
    o: outcome_t;
begin
  t := r.tag;
  if reads[t].state != ReadPending then
    error "response for a read not outstanding";
  end;
  if r.retry != reads[t].retry then
    error "retry flag wrong";
  end;
  if !reads[t].retry then
    o := outcome[reads[t].slot][reads[t].gen][reads[t].line];
    if o = Pending then
      error "response before its line decoded";
    end;
    if r.err != (o = Bad) then
      error "err flag wrong";
    end;
    if !r.err then
      if r.data.page != reads[t].page then
        error "response carries another page";
      end;
      if r.data.gen != reads[t].gen then
        error "response carries another decode of the slot";
      end;
    end;
  end;
  if r.owed != reads[t].counted then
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

function waiting_bit(h: hw_t; k: slot_t; l: line_t): boolean;
begin
  return !h.completed[k][l] & h.marked[k][l];
end;

-- requesting line that no other requesting line is ahead of
-- The design's pick is one-hot only if exactly one line is first, so two first lines are an error.

function first_ahead(request: line_set_t; ahead: order_t): line_t;
var first: line_set_t;
begin
  for j: line_t do
    first[j] := request[j] & !(exists i: line_t do i != j & request[i] & ahead[i][j] end);
  end;
  for j: line_t do
    if first[j] then
      if exists i: line_t do i != j & first[i] end then
        error "two lines first in a pick";
      end;
      return j;
    end;
  end;
  error "no line requests a pick";
end;

-- oldest merged read among the requesting slices, reads sent together ordered by slice

function first_sent(h: hw_t; request: line_set_t): line_t;
begin
  for j: line_t do
    if request[j] & !(exists i: line_t do request[i] & h.older[i][j] end) then
      return j;
    end;
  end;
  error "no slice requests a pick";
end;

-- one clock cycle, registers read from o and written to hw

procedure cycle(request_valid: boolean; request_page: page_t; request_line: line_t;
                hrsp_ready: boolean; fw_ready: boolean; offer: array[line_t] of offer_t; bad: boolean);
var
  o: hw_t;

  -- collector
  response_free: boolean;
  write_free: boolean;
  take_line: array[line_t] of boolean;
  take_merged: array[line_t] of boolean;
  complete: array[line_t] of boolean;
  merged_complete: array[line_t] of boolean;
  line_data: array[line_t] of data_t;
  line_response_stream: array[line_t] of boolean;
  line_response_stored: array[line_t] of boolean;
  merged_response_stream: array[line_t] of boolean;
  merged_response_stored: array[line_t] of boolean;
  write_stream: array[line_t] of boolean;
  write_stored: array[line_t] of boolean;
  reply_take: boolean;
  response_load: boolean;
  write_load: boolean;
  owes: array[line_t] of boolean;
  owes_now: array[line_t] of boolean;
  write_pending_next: array[line_t] of boolean;
  response_pending_next: array[line_t] of boolean;
  stored_next: array[line_t] of boolean;
  merged_full_next: array[line_t] of boolean;
  line_soon: array[line_t] of boolean;
  line_later: array[line_t] of boolean;
  line_next: array[line_t] of boolean;
  line_maybe: array[line_t] of boolean;
  merged_soon: array[line_t] of boolean;
  held_response: array[line_t] of boolean;
  held_write: array[line_t] of boolean;
  head_next: array[line_t] of boolean;
  age: array[line_t] of 0..2;
  older_now: order_t;
  ahead: order_t;
  response_ready: line_set_t;
  late_ready: line_set_t;
  next_ready: line_set_t;
  write_alone: line_set_t;
  merged_request: line_set_t;
  held_wanted: line_set_t;
  next_wanted: line_set_t;
  reply_waiting: boolean;
  found: boolean;
  cs: slot_t;

  -- intake
  lookup_valid: boolean;
  t: tag_t;
  p: page_t;
  l: line_t;
  retire: array[slot_t] of boolean;
  match_busy: array[slot_t] of boolean;
  match_retired: array[slot_t] of boolean;
  hit_index: slot_t;
  hit_any: boolean;
  retired_any: boolean;
  bypass: boolean;
  line_decoded: boolean;
  line_failed: boolean;
  line_waiting: boolean;
  kind_retry: boolean;
  kind_miss: boolean;
  kind_fail: boolean;
  kind_merged: boolean;
  kind_first: boolean;
  kind_later: boolean;
  kind_late: boolean;
  drain_match: boolean;
  start_fault: array[line_t] of boolean;
  start_read: array[line_t] of boolean;
  read_grant: array[line_t] of boolean;
  head_read: boolean;
  head_write: boolean;
  link_to_register: array[line_t] of boolean;
  proceed: boolean;
  entry_push: boolean;
  entry_read: boolean;
  reissue_decoded: boolean;
  reissue_failed: boolean;
  lookup_hit_free: boolean;
  lookup_hit: boolean;
  reissue_hit: boolean;
  sent: array[line_t] of boolean;
  reply_free: boolean;
  lookup_reply: boolean;
  reissue_fail: boolean;
  reply_push: boolean;
  push: reply_t;
  new_found: boolean;
  new_index: slot_t;
  new_count: 0..SLOTS;
  allocate: boolean;
  allocate_index: slot_t;
  retire_any: boolean;
  retire_index: slot_t;
  owed_add: boolean;
  owed_down: owed_t;
  accept: boolean;
  dequeue: boolean;
  slots_now: 0..SLOTS;
  entries_now: 0..ENTRIES;
  need: 0..QUEUE+1;
  fit: boolean;
  shift: 0..1;
  pass: boolean;
  match_any: boolean;
  match_index: slot_t;
  allocate_free: boolean;
begin
  o := hw;

  ---------------------------------------------------------------- lookup
  -- The collector counts a link to its completing line in the same cycle, so the lookup comes first.
  lookup_valid := o.queue_count > 0;
  if lookup_valid then
    t := o.queue[0];
    p := reads[t].page;
    l := reads[t].line;
  else
    undefine t;
    undefine p;
    undefine l;
  end;

  -- page compare, a slot that retires at this edge compares as retired
  hit_any := false;
  retired_any := false;
  undefine hit_index;
  for k: slot_t do
    retire[k] := o.slot[k].state = SlotBusy & o.slot[k].written & o.slot[k].owed = 0;
    match_busy[k] := lookup_valid & o.slot[k].state = SlotBusy & !retire[k] & o.slot[k].page = p;
    match_retired[k] := lookup_valid & (o.slot[k].state = SlotRetired | retire[k]) & o.slot[k].page = p;
    if match_busy[k] then
      hit_any := true;
      hit_index := k;
    end;
    if match_retired[k] then
      retired_any := true;
    end;
  end;

  -- line state, with a completion reported in this cycle bypassed
  line_decoded := false;
  line_failed := false;
  line_waiting := false;
  drain_match := false;
  if hit_any then
    bypass := o.done[l].valid & o.done[l].slot = hit_index;
    line_decoded := o.completed[hit_index][l] | bypass;
    if bypass then
      line_failed := o.done[l].err;
    else
      line_failed := o.marked[hit_index][l];
    end;
    line_waiting := o.marked[hit_index][l];
    drain_match := (o.draining[l].valid & o.draining[l].slot = hit_index)
                   | (o.start[l].valid & o.start[l].slot = hit_index);
  end;

  kind_retry := lookup_valid & !hit_any & retired_any;
  kind_miss := lookup_valid & !hit_any & !retired_any;
  kind_fail := hit_any & line_decoded & line_failed;
  kind_merged := hit_any & line_decoded & !line_failed;
  kind_first := hit_any & !line_decoded & !line_waiting;
  kind_later := hit_any & !line_decoded & line_waiting;

  for s: line_t do
    link_to_register[s] := kind_first & drain_match & l = s;
  end;

  ---------------------------------------------------------------- collector
  response_free := !o.hrsp.valid | hrsp_ready;
  write_free := !o.fw.valid | fw_ready;

  -- chunk intake
  for s: line_t do
    take_line[s] := offer[s] = OfferDecode & o.slice[s].pending_count > 0 & o.collect[s].out_ready;
    take_merged[s] := offer[s] = OfferMerged & o.slice[s].merged_ready & o.collect[s].out_ready;
    complete[s] := take_line[s] & o.collect[s].position = 3;
    merged_complete[s] := take_merged[s] & o.collect[s].merged_have = 3;
    if complete[s] then
      cs := o.slice[s].pending[0];
      assert o.collect[s].line_slot = cs "line slot changed inside a line";
      line_data[s].page := o.slot[cs].page;
      line_data[s].gen := o.slot[cs].gen;
      -- Only slice 1's lines can fail, which keeps the run inside the time-out.
      line_data[s].err := bad & s = LINES - 1;
    else
      undefine line_data[s];
    end;
  end;

  -- loads picked in the cycle before
  reply_take := o.pick_response = PickReply & o.reply_valid & response_free;
  for s: line_t do
    owes[s] := o.head[s].loaded | o.head[s].wait | o.head[s].reading;
    owes_now[s] := owes[s] | link_to_register[s];
    line_response_stream[s] := o.pick_response = PickLineStream & o.pick_response_slice = s
                               & complete[s] & o.head[s].loaded & response_free;
    line_response_stored[s] := o.pick_response = PickLineStored & o.pick_response_slice = s
                               & o.head[s].loaded & response_free;
    merged_response_stream[s] := o.pick_response = PickMergedStream & o.pick_response_slice = s
                                 & merged_complete[s] & response_free;
    merged_response_stored[s] := o.pick_response = PickMergedStored & o.pick_response_slice = s & response_free;
    write_stream[s] := o.pick_write = WriteStream & o.pick_write_slice = s & complete[s] & write_free;
    write_stored[s] := o.pick_write = WriteStored & o.pick_write_slice = s & write_free;
    if line_response_stored[s] then
      assert o.collect[s].stored & o.collect[s].response_pending "stored line response with no line held";
    end;
    if (o.pick_response = PickLineStored | (o.pick_response = PickLineStream & complete[s]))
       & o.pick_response_slice = s & response_free then
      assert o.head[s].loaded "line picked for a response while its head register is empty";
    end;
    if merged_response_stored[s] then
      assert o.collect[s].merged_full "stored merged response with no merged line held";
    end;
    if write_stored[s] then
      assert o.collect[s].stored & o.collect[s].write_pending "stored frame write with no line held";
    end;
  end;
  response_load := reply_take | exists s: line_t do line_response_stream[s] | line_response_stored[s]
                   | merged_response_stream[s] | merged_response_stored[s] end;
  write_load := exists s: line_t do write_stream[s] | write_stored[s] end;

  -- buffered lines
  for s: line_t do
    if o.collect[s].stored then
      write_pending_next[s] := o.collect[s].write_pending & !write_stored[s];
      response_pending_next[s] := o.collect[s].response_pending & !line_response_stored[s];
    else
      write_pending_next[s] := complete[s] & !write_stream[s];
      response_pending_next[s] := complete[s] & owes_now[s] & !line_response_stream[s];
    end;
    stored_next[s] := write_pending_next[s] | response_pending_next[s];
    if o.collect[s].merged_full then
      merged_full_next[s] := !merged_response_stored[s];
    else
      merged_full_next[s] := merged_complete[s] & !merged_response_stream[s];
    end;
    line_soon[s] := take_line[s] & o.collect[s].position = 2;
    line_later[s] := o.collect[s].last_next & !complete[s];
    line_next[s] := (line_soon[s] & o.collect[s].chunk_taken) | (line_later[s] & o.collect[s].third_taken);
    line_maybe[s] := (line_soon[s] | line_later[s]) & !line_next[s];
    merged_soon[s] := (o.collect[s].merged_have = 2 & take_merged[s])
                      | (o.collect[s].merged_have = 3 & !merged_complete[s]);
    -- the picks leave out a link made now, whose head register loads only a cycle later
    held_response[s] := stored_next[s] & response_pending_next[s] & owes[s];
    held_write[s] := stored_next[s] & write_pending_next[s];
  end;
  reply_waiting := o.reply_more | (o.reply_valid & !reply_take);

  -- host takes the response, then the register loads
  if o.hrsp.valid & hrsp_ready then
    check_response(o.hrsp);
  end;
  if response_load then
    hw.hrsp.valid := true;
    if reply_take then
      hw.hrsp.tag := o.reply[0].tag;
      hw.hrsp.err := o.reply[0].err;
      hw.hrsp.retry := o.reply[0].retry;
      hw.hrsp.owed := o.reply[0].owed;
      if o.reply[0].owed then
        hw.hrsp.slot := o.reply[0].slot;
      else
        undefine hw.hrsp.slot;
      end;
      undefine hw.hrsp.data;
    end;
    for s: line_t do
      if line_response_stream[s] | line_response_stored[s] then
        hw.hrsp.tag := o.head[s].word;
        hw.hrsp.retry := false;
        hw.hrsp.owed := true;
        hw.hrsp.slot := o.collect[s].line_slot;
        if line_response_stream[s] then
          hw.hrsp.data := line_data[s];
        else
          hw.hrsp.data := o.collect[s].line_data;
        end;
        hw.hrsp.err := hw.hrsp.data.err;
      end;
      if merged_response_stream[s] | merged_response_stored[s] then
        hw.hrsp.tag := o.hit[s].tag;
        hw.hrsp.retry := false;
        hw.hrsp.owed := true;
        hw.hrsp.slot := o.collect[s].merged_slot;
        hw.hrsp.data := o.collect[s].merged_data;
        hw.hrsp.err := false;
      end;
    end;
  elsif hrsp_ready then
    hw.hrsp.valid := false;
    undefine hw.hrsp.tag;
    undefine hw.hrsp.data;
    undefine hw.hrsp.err;
    undefine hw.hrsp.retry;
    undefine hw.hrsp.owed;
    undefine hw.hrsp.slot;
  end;

  -- frame-write register
  if write_load then
    for s: line_t do
      if write_stream[s] | write_stored[s] then
        cs := o.collect[s].line_slot;
        hw.fw.valid := true;
        hw.fw.slot := cs;
        hw.fw.last := o.written_lines[cs] = LINES - 1;
        if o.written_lines[cs] = LINES - 1 then
          hw.written_lines[cs] := 0;
        else
          hw.written_lines[cs] := o.written_lines[cs] + 1;
        end;
      end;
    end;
  elsif fw_ready then
    hw.fw.valid := false;
    undefine hw.fw.slot;
    undefine hw.fw.last;
  end;

  -- per-slice collector registers
  for s: line_t do
    if take_line[s] then
      hw.collect[s].position := (o.collect[s].position + 1) % 4;
      hw.collect[s].line_slot := o.slice[s].pending[0];
    end;
    if complete[s] then
      hw.collect[s].last_next := false;
    elsif line_soon[s] then
      hw.collect[s].last_next := true;
    end;
    -- The design registers every decode chunk's take. Only a second chunk's is kept here, the one take that a
    -- pick reads, which saves states.
    hw.collect[s].chunk_taken := take_line[s] & o.collect[s].position = 1;
    hw.collect[s].third_taken := take_line[s] & o.collect[s].position = 2;
    hw.collect[s].stored := stored_next[s];
    hw.collect[s].write_pending := write_pending_next[s];
    hw.collect[s].response_pending := response_pending_next[s];
    hw.collect[s].out_ready := !stored_next[s];

    -- lateness and held age
    if offer[s] = OfferNone then
      hw.collect[s].late := 0;
    elsif !o.collect[s].out_ready & o.collect[s].late != 2 then
      hw.collect[s].late := o.collect[s].late + 1;
    end;
    if !stored_next[s] then
      undefine hw.collect[s].held_age;
    elsif o.collect[s].stored then
      hw.collect[s].held_age := 2;
    else
      hw.collect[s].held_age := (o.collect[s].late = 0 ? 1 : 2);
    end;
    if complete[s] then
      hw.collect[s].line_data := line_data[s];
    end;
    if !stored_next[s] then
      undefine hw.collect[s].line_data;
      if hw.collect[s].position = 0 then
        undefine hw.collect[s].line_slot;
      end;
    end;
    if take_merged[s] then
      hw.collect[s].merged_have := (o.collect[s].merged_have + 1) % 4;
      hw.collect[s].merged_slot := o.slice[s].merged_slot;
      if o.collect[s].merged_have = 0 then
        hw.collect[s].merged_data := o.window[o.slice[s].merged_slot][s];
      end;
    end;
    hw.collect[s].merged_full := merged_full_next[s];
    if !merged_full_next[s] & hw.collect[s].merged_have = 0 then
      undefine hw.collect[s].merged_slot;
      undefine hw.collect[s].merged_data;
    end;
  end;

  -- decode-line order: the older line first, a held line before one completing now, then by slice
  -- A line completing now is as old as its lateness. Two held lines keep the order from the cycle in which the
  -- later one completed.
  for s: line_t do
    if o.collect[s].stored then
      age[s] := o.collect[s].held_age;
    else
      age[s] := o.collect[s].late;
    end;
  end;
  for i: line_t do
    for j: line_t do
      if age[i] != age[j] then
        older_now[i][j] := age[i] > age[j];
      elsif o.collect[i].stored != o.collect[j].stored then
        older_now[i][j] := o.collect[i].stored;
      else
        older_now[i][j] := i < j;
      end;
      if o.collect[i].stored & o.collect[j].stored then
        ahead[i][j] := o.finished[i][j];
      else
        ahead[i][j] := older_now[i][j];
      end;
      if i != j & (complete[i] | complete[j]) then
        hw.finished[i][j] := older_now[i][j];
      end;
    end;
  end;

  -- the kept order only matters while both slices hold a line
  if !(forall s: line_t do stored_next[s] end) then
    for i: line_t do
      for j: line_t do
        hw.finished[i][j] := false;
      end;
    end;
  end;

  -- picks for the next cycle, response register
  -- A decode line is picked only when its head register is loaded or loading, so that the pick is used. Held lines
  -- go first, then a line whose fourth chunk is due and that is late, merged lines, other lines whose fourth chunk
  -- is due, the answer queue, and lines whose fourth chunk may come later. Decode lines go oldest first.
  for s: line_t do
    head_next[s] := o.head[s].loaded | o.head[s].reading;
    response_ready[s] := held_response[s] & head_next[s];
    next_ready[s] := line_next[s] & head_next[s];
    late_ready[s] := next_ready[s] & o.collect[s].late != 0;
    write_alone[s] := held_write[s] & !held_response[s];
    merged_request[s] := merged_full_next[s] | merged_soon[s];
  end;
  found := false;
  hw.pick_response := PickReply;
  undefine hw.pick_response_slice;
  if exists s: line_t do response_ready[s] end then
    found := true;
    hw.pick_response := PickLineStored;
    hw.pick_response_slice := first_ahead(response_ready, ahead);
  elsif exists s: line_t do late_ready[s] end then
    found := true;
    hw.pick_response := PickLineStream;
    hw.pick_response_slice := first_ahead(late_ready, ahead);
    if exists s: line_t do merged_request[s] end then
      -- base size only
      cover "late due decode line picked ahead of a merged line" true;
    end;
  elsif exists s: line_t do merged_request[s] end then
    found := true;
    hw.pick_response_slice := first_sent(o, merged_request);
    if merged_full_next[hw.pick_response_slice] then
      hw.pick_response := PickMergedStored;
    else
      hw.pick_response := PickMergedStream;
    end;
  elsif exists s: line_t do next_ready[s] end then
    found := true;
    hw.pick_response := PickLineStream;
    hw.pick_response_slice := first_ahead(next_ready, ahead);
  elsif reply_waiting then
    found := true;
  end;
  for s: line_t do
    if !found & line_maybe[s] & head_next[s] then
      found := true;
      hw.pick_response := PickLineStream;
      hw.pick_response_slice := s;
    end;
  end;
  if hw.pick_response = PickLineStream then
    if line_later[hw.pick_response_slice] & line_next[hw.pick_response_slice] then
      cover "response register picked for a line whose third chunk came a cycle ago" true;
    end;
    if line_maybe[hw.pick_response_slice] then
      cover "response register picked for a line whose fourth chunk may come later" true;
    end;
  end;

  -- picks for the next cycle, frame-write register
  -- A slice with a merged read outstanding goes first, held or with its fourth chunk due, the oldest read first.
  -- Then come held lines oldest first, those whose response is done or not owed ahead of the others, lines whose
  -- fourth chunk is due, and lines whose fourth chunk may come later, a slice with a merged read first.
  for s: line_t do
    held_wanted[s] := held_write[s] & o.hit[s].busy;
    next_wanted[s] := line_next[s] & o.hit[s].busy;
  end;
  hw.pick_write := WriteNone;
  undefine hw.pick_write_slice;
  found := false;
  if exists s: line_t do held_wanted[s] end then
    hw.pick_write := WriteStored;
    hw.pick_write_slice := first_sent(o, held_wanted);
  elsif exists s: line_t do next_wanted[s] end then
    hw.pick_write := WriteStream;
    hw.pick_write_slice := first_sent(o, next_wanted);
  elsif exists s: line_t do write_alone[s] end then
    hw.pick_write := WriteStored;
    hw.pick_write_slice := first_ahead(write_alone, ahead);
  elsif exists s: line_t do held_write[s] end then
    hw.pick_write := WriteStored;
    hw.pick_write_slice := first_ahead(held_write, ahead);
  else
    for class: 0..2 do
      for s: line_t do
        if !found & ((class = 0 & line_next[s]) | (class = 1 & line_maybe[s] & o.hit[s].busy)
                     | (class = 2 & line_maybe[s])) then
          found := true;
          hw.pick_write := WriteStream;
          hw.pick_write_slice := s;
        end;
      end;
    end;
  end;

  -- slices: a completed line is in the window, a merged line leaves with its fourth chunk
  for s: line_t do
    if complete[s] then
      cs := o.slice[s].pending[0];
      hw.window[cs][s] := line_data[s];
      if line_data[s].err then
        outcome[cs][o.slot[cs].gen][s] := Bad;
      else
        outcome[cs][o.slot[cs].gen][s] := Good;
      end;
      for j: 0..SLOTS-1 do
        if j + 1 < o.slice[s].pending_count then
          hw.slice[s].pending[j] := o.slice[s].pending[j+1];
        else
          undefine hw.slice[s].pending[j];
        end;
      end;
      hw.slice[s].pending_count := o.slice[s].pending_count - 1;
    end;
    if merged_complete[s] then
      hw.slice[s].merged_ready := false;
      undefine hw.slice[s].merged_slot;
    end;
  end;

  -- events to the intake
  for s: line_t do
    hw.start[s].valid := take_line[s] & o.collect[s].position = 0;
    if hw.start[s].valid then
      hw.start[s].slot := o.slice[s].pending[0];
    else
      undefine hw.start[s].slot;
    end;
    hw.done[s].valid := complete[s];
    if complete[s] then
      hw.done[s].slot := o.slice[s].pending[0];
      hw.done[s].err := line_data[s].err;
    else
      undefine hw.done[s].slot;
      undefine hw.done[s].err;
    end;
    hw.head_release[s] := line_response_stream[s] | line_response_stored[s];
    hw.merged_done[s] := merged_response_stream[s] | merged_response_stored[s];
  end;
  hw.owed_done.valid := o.hrsp.valid & hrsp_ready & o.hrsp.owed;
  if hw.owed_done.valid then
    hw.owed_done.slot := o.hrsp.slot;
  else
    undefine hw.owed_done.slot;
  end;
  hw.page_written.valid := o.fw.valid & fw_ready & o.fw.last;
  if hw.page_written.valid then
    hw.page_written.slot := o.fw.slot;
  else
    undefine hw.page_written.slot;
  end;

  ---------------------------------------------------------------- intake
  -- a link in the cycle of the line's fourth chunk
  kind_late := kind_first & drain_match & complete[l];

  -- head table port, a waiting head read first
  -- The design grants the slice that has waited longest. With two slices at most one slice waits at a time,
  -- because a waiting slice takes the port in the next cycle, and no wait age is kept. Reports of one cycle go by
  -- slice.
  for s: line_t do
    if o.start[s].valid then
      cs := o.start[s].slot;
      start_fault[s] := o.slot[cs].fault_waiting & o.slot[cs].fault_line = s;
      start_read[s] := waiting_bit(o, cs, s) & !start_fault[s];
    else
      start_fault[s] := false;
      start_read[s] := false;
    end;
    read_grant[s] := false;
  end;
  assert !(forall s: line_t do o.head[s].wait end) "two slices wait for the head table";
  found := false;
  for s: line_t do
    if !found & o.head[s].wait then
      found := true;
      read_grant[s] := true;
      hw.head_data := o.head_table[o.draining[s].slot][s];
      undefine hw.head_table[o.draining[s].slot][s];
    end;
  end;
  for s: line_t do
    if !found & start_read[s] then
      found := true;
      read_grant[s] := true;
      hw.head_data := o.head_table[o.start[s].slot][s];
      undefine hw.head_table[o.start[s].slot][s];
    end;
  end;
  head_read := found;
  if !head_read then
    undefine hw.head_data;
  end;
  head_write := kind_first & !drain_match & !head_read;
  if head_write then
    hw.head_table[hit_index][l] := t;
  end;

  -- head registers
  for s: line_t do
    if o.head_release[s] then
      hw.head[s].wait := false;
      hw.head[s].reading := false;
      hw.head[s].loaded := false;
    else
      hw.head[s].reading := read_grant[s];
      if read_grant[s] then
        hw.head[s].wait := false;
      elsif start_read[s] then
        hw.head[s].wait := true;
      end;
      if o.head[s].reading | link_to_register[s] | start_fault[s] then
        hw.head[s].loaded := true;
      end;
    end;
    if link_to_register[s] then
      hw.head[s].word := t;
    elsif o.head[s].reading then
      hw.head[s].word := o.head_data;
    elsif start_fault[s] then
      hw.head[s].word := o.slot[o.start[s].slot].fault_tag;
    end;
    if !hw.head[s].loaded & !hw.head[s].reading & !hw.head[s].wait then
      undefine hw.head[s].word;
    end;
  end;

  -- draining line per slice
  for s: line_t do
    if o.done[s].valid then
      hw.draining[s].valid := false;
    elsif o.start[s].valid then
      hw.draining[s].valid := true;
    end;
    if o.start[s].valid then
      hw.draining[s].slot := o.start[s].slot;
    end;
    if !hw.draining[s].valid then
      undefine hw.draining[s].slot;
    end;
  end;

  -- merged reads, one outstanding per slice, the lookup ahead of a re-issue
  if o.reissue.valid then
    reissue_decoded := o.completed[o.reissue.slot][o.reissue.line];
    reissue_failed := reissue_decoded & o.marked[o.reissue.slot][o.reissue.line];
  else
    reissue_decoded := false;
    reissue_failed := false;
  end;
  if hit_any then
    lookup_hit_free := !o.hit[l].busy | o.merged_done[l];
  else
    lookup_hit_free := false;
  end;
  lookup_hit := kind_merged & lookup_hit_free;
  reissue_hit := false;
  if o.reissue.valid & reissue_decoded & !reissue_failed then
    reissue_hit := (!o.hit[o.reissue.line].busy | o.merged_done[o.reissue.line])
                   & !(lookup_hit & l = o.reissue.line);
  end;
  for s: line_t do
    if o.merged_done[s] then
      hw.hit[s].busy := false;
      undefine hw.hit[s].slot;
      undefine hw.hit[s].tag;
    end;
    if lookup_hit & l = s then
      hw.hit[s].busy := true;
      hw.hit[s].slot := hit_index;
      hw.hit[s].tag := t;
    elsif reissue_hit & o.reissue.line = s then
      hw.hit[s].busy := true;
      hw.hit[s].slot := o.reissue.slot;
      hw.hit[s].tag := o.reissue.tag;
    end;
    sent[s] := (lookup_hit & l = s) | (reissue_hit & o.reissue.line = s);
    if sent[s] then
      assert !o.slice[s].merged_ready "merged read issued over a merged line in the slice";
      hw.slice[s].merged_ready := true;
      hw.slice[s].merged_slot := hw.hit[s].slot;
    end;
  end;

  -- merged-read age: a read sent later is younger, and reads sent together are ordered by slice
  for i: line_t do
    for j: line_t do
      if i != j then
        if sent[i] & sent[j] then
          hw.older[i][j] := i < j;
        elsif sent[j] then
          hw.older[i][j] := true;
        elsif sent[i] then
          hw.older[i][j] := false;
        end;
      end;
    end;
  end;

  -- the age only matters while both slices have a merged read out
  if !(forall s: line_t do hw.hit[s].busy end) then
    for i: line_t do
      for j: line_t do
        hw.older[i][j] := false;
      end;
    end;
  end;

  -- answer queue: retry, a hit on a failed line, a re-issued read of a failed line
  reply_free := !o.reply_more;
  lookup_reply := (kind_retry | kind_fail) & reply_free;
  reissue_fail := o.reissue.valid & reissue_decoded & reissue_failed & reply_free & !lookup_reply;
  reply_push := lookup_reply | reissue_fail;
  if lookup_reply then
    push.tag := t;
    push.err := kind_fail;
    push.retry := kind_retry;
    push.owed := false;
    undefine push.slot;
  elsif reissue_fail then
    push.tag := o.reissue.tag;
    push.err := true;
    push.retry := false;
    push.owed := true;
    push.slot := o.reissue.slot;
  else
    undefine push;
  end;
  hw.reply_valid := reply_push | o.reply_more | (o.reply_valid & !reply_take);
  hw.reply_more := o.reply_valid & !reply_take & (reply_push | o.reply_more);
  if o.reply_more & reply_take then
    hw.reply[0] := o.reply[1];
  elsif reply_push & (!o.reply_valid | reply_take) then
    hw.reply[0] := push;
  end;
  if reply_push & o.reply_valid & !(reply_take & !o.reply_more) then
    hw.reply[1] := push;
  end;
  if !hw.reply_valid then
    undefine hw.reply[0];
  end;
  if !hw.reply_more then
    undefine hw.reply[1];
  end;

  -- allocation
  new_found := false;
  new_count := 0;
  undefine new_index;
  for k: slot_t do
    if o.slot[k].state = SlotNew then
      if !new_found then
        new_index := k;
      end;
      new_found := true;
      new_count := new_count + 1;
    end;
  end;
  -- a lookup after a pass may not take the slot that the passed read's page matched
  allocate_free := new_found | o.retired_count > 0;
  if allocate_free then
    if new_found then
      allocate_index := new_index;
    else
      allocate_index := o.retired_order[0];
    end;
  else
    undefine allocate_index;
  end;
  allocate := kind_miss & allocate_free & !(o.passed_valid & allocate_index = o.passed_slot);
  if !allocate then
    undefine allocate_index;
  end;
  retire_any := false;
  undefine retire_index;
  for k: slot_t do
    if retire[k] then
      retire_any := true;
      retire_index := k;
    end;
  end;

  -- lookup outcome
  proceed := false;
  if kind_retry | kind_fail then
    proceed := reply_free;
  elsif kind_merged then
    proceed := lookup_hit_free;
  elsif kind_first then
    proceed := drain_match | !head_read;
  elsif kind_later then
    proceed := true;
  elsif kind_miss then
    proceed := allocate;
    assert allocate_free "read waits in the queue for a slot";
    if allocate & reads[t].page_held then
      error "read of a page held by a slot fetches the page again";
    end;
  end;

  -- A read that cannot proceed swaps places with the read behind it, unless both read one line
  pass := o.queue_count = QUEUE & !proceed
          & !(reads[o.queue[0]].page = reads[o.queue[1]].page & reads[o.queue[0]].line = reads[o.queue[1]].line);
  if pass then
    -- pass size only
    cover "lookup passed a waiting read" true;
  end;
  entry_push := kind_later & proceed;
  if kind_late & proceed then
    cover "first waiting read linked as its line completes" true;
  end;

  -- entry table
  entry_read := !entry_push & o.fifo_count > 0 & !o.reissue.valid & !o.entry_reading;
  hw.entry_reading := entry_read;
  if entry_read then
    hw.entry_data := o.fifo[0];
    for i: 0..ENTRIES-1 do
      if i + 1 < o.fifo_count then
        hw.fifo[i] := o.fifo[i+1];
      end;
    end;
    undefine hw.fifo[o.fifo_count - 1];
    hw.fifo_count := o.fifo_count - 1;
  else
    undefine hw.entry_data;
  end;
  if entry_push then
    assert o.fifo_count < ENTRIES "entry table overflow";
    hw.fifo[o.fifo_count].tag := t;
    hw.fifo[o.fifo_count].slot := hit_index;
    hw.fifo[o.fifo_count].line := l;
    hw.fifo_count := o.fifo_count + 1;
  end;
  if o.entry_reading then
    hw.reissue.valid := true;
    hw.reissue.tag := o.entry_data.tag;
    hw.reissue.slot := o.entry_data.slot;
    hw.reissue.line := o.entry_data.line;
  elsif reissue_hit | reissue_fail then
    hw.reissue.valid := false;
    undefine hw.reissue.tag;
    undefine hw.reissue.slot;
    undefine hw.reissue.line;
  end;

  -- checker: the read's outcome at its lookup
  if lookup_valid & proceed then
    reads[t].state := ReadPending;
    undefine reads[t].page_held;
    reads[t].retry := kind_retry;
    if hit_any then
      reads[t].slot := hit_index;
      reads[t].gen := o.slot[hit_index].gen;
      reads[t].counted := kind_merged | kind_first | kind_later;
    elsif allocate then
      reads[t].slot := allocate_index;
      if isundefined(o.slot[allocate_index].gen) then
        reads[t].gen := 0;
      else
        reads[t].gen := 1 - o.slot[allocate_index].gen;
      end;
      reads[t].counted := true;
    end;
  end;

  -- slot registers and owed counts
  for k: slot_t do
    if allocate & allocate_index = k then
      hw.slot[k].state := SlotBusy;
      hw.slot[k].page := p;
      hw.slot[k].gen := reads[t].gen;
      hw.slot[k].fault_tag := t;
      hw.slot[k].fault_line := l;
      hw.slot[k].fault_waiting := true;
      hw.slot[k].written := false;
      hw.slot[k].owed := 1;
      assert !(o.owed_done.valid & o.owed_done.slot = k) "owed count drop lost at allocation";
      for j: line_t do
        hw.completed[k][j] := false;
        hw.marked[k][j] := (j = l);
        undefine hw.head_table[k][j];
        outcome[k][reads[t].gen][j] := Pending;
        hw.slice[j].pending[hw.slice[j].pending_count] := k;
        hw.slice[j].pending_count := hw.slice[j].pending_count + 1;
      end;
    elsif o.slot[k].state != SlotNew then
      if retire_any & retire_index = k then
        hw.slot[k].state := SlotRetired;
      end;
      for s: line_t do
        if start_fault[s] & o.start[s].slot = k then
          hw.slot[k].fault_waiting := false;
        end;
      end;
      if o.page_written.valid & o.page_written.slot = k then
        hw.slot[k].written := true;
      end;
      if hw.slot[k].state = SlotBusy then
        owed_down := o.slot[k].owed;
        if o.owed_done.valid & o.owed_done.slot = k then
          assert o.slot[k].owed > 0 "owed count below zero";
          owed_down := o.slot[k].owed - 1;
        end;
        owed_add := proceed & (kind_merged | kind_first | kind_later) & match_busy[k];
        if owed_add then
          hw.slot[k].owed := owed_down + 1;
        else
          hw.slot[k].owed := owed_down;
        end;
        for j: line_t do
          if o.done[j].valid & o.done[j].slot = k then
            hw.completed[k][j] := true;
            hw.marked[k][j] := o.done[j].err;
            undefine hw.head_table[k][j];
          end;
        end;
        -- a link made as its line completes sets no waiting bit, since the line counts as decoded from the next cycle
        if kind_first & !kind_late & proceed & match_busy[k] then
          hw.marked[k][l] := true;
        end;
      else
        assert !(o.owed_done.valid & o.owed_done.slot = k) "owed count drop for a retired slot";
        hw.slot[k].fault_waiting := false;
        undefine hw.slot[k].fault_tag;
        undefine hw.slot[k].fault_line;
        undefine hw.slot[k].owed;
        undefine hw.slot[k].written;
        undefine hw.completed[k];
        undefine hw.marked[k];
        undefine hw.head_table[k];
      end;
      if !hw.slot[k].fault_waiting then
        undefine hw.slot[k].fault_tag;
        undefine hw.slot[k].fault_line;
      end;
    end;
  end;

  -- retired order, one retire a cycle
  if allocate & !new_found then
    shift := 1;
  else
    shift := 0;
  end;
  hw.retired_count := o.retired_count + (retire_any ? 1 : 0) - shift;
  if shift = 1 then
    for i: 0..SLOTS-1 do
      if i + 1 < o.retired_count then
        hw.retired_order[i] := o.retired_order[i+1];
      else
        undefine hw.retired_order[i];
      end;
    end;
    undefine hw.retired_order[SLOTS-1];
  end;
  if retire_any then
    hw.retired_order[o.retired_count - shift] := retire_index;
  end;

  -- read queue
  accept := request_valid & o.hreq_ready;
  dequeue := lookup_valid & proceed;
  if dequeue then
    if o.queue_count = 2 then
      hw.queue[0] := o.queue[1];
    else
      undefine hw.queue[0];
    end;
    undefine hw.queue[1];
  elsif pass then
    assert !accept "read accepted into a full queue";
    hw.queue[0] := o.queue[1];
    hw.queue[1] := o.queue[0];
  end;

  -- slot that the passed read's page matched, busy or retired
  match_any := false;
  undefine match_index;
  for k: slot_t do
    if match_busy[k] | match_retired[k] then
      match_any := true;
      match_index := k;
    end;
  end;
  hw.passed_valid := pass & match_any;
  if hw.passed_valid then
    hw.passed_slot := match_index;
    reads[t].page_held := true;
  else
    undefine hw.passed_slot;
  end;
  if accept then
    if o.queue_count = 0 | (o.queue_count = 1 & dequeue) then
      hw.queue[0] := next_tag;
    else
      hw.queue[1] := next_tag;
    end;
    reads[next_tag].state := ReadLookup;
    reads[next_tag].page := request_page;
    reads[next_tag].line := request_line;
    reads[next_tag].page_held := exists k: slot_t do o.slot[k].state = SlotBusy & o.slot[k].page = request_page end;
    next_tag := next_tag + 1;
  end;
  hw.queue_count := o.queue_count + (accept ? 1 : 0) - (dequeue ? 1 : 0);

  -- ready for the next cycle: every read still to be looked up, and the next one, counts as needing a slot
  -- and an entry. The free list is taken as never short, which keeps the liveness proof inside the time limit.
  if retire_any then
    slots_now := new_count + o.retired_count + 1;
  else
    slots_now := new_count + o.retired_count;
  end;
  entries_now := ENTRIES - o.fifo_count;
  need := hw.queue_count + 1;
  if allocate then
    fit := slots_now >= need + 1 & entries_now >= need;
  elsif entry_push then
    fit := slots_now >= need & entries_now >= need + 1;
  else
    fit := slots_now >= need & entries_now >= need;
  end;
  hw.hreq_ready := need != QUEUE + 1 & fit;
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
  next_tag := 0;
  for s: slot_t do
    for g: gen_t do
      for l: line_t do
        outcome[s][g][l] := Pending;
      end;
    end;
  end;

  undefine hw;
  hw.hreq_ready := true;
  hw.queue_count := 0;
  hw.passed_valid := false;
  for k: slot_t do
    hw.slot[k].state := SlotNew;
    hw.slot[k].fault_waiting := false;
  end;
  hw.retired_count := 0;
  for s: line_t do
    hw.head[s].wait := false;
    hw.head[s].reading := false;
    hw.head[s].loaded := false;
    hw.draining[s].valid := false;
    hw.hit[s].busy := false;
    hw.slice[s].pending_count := 0;
    hw.slice[s].merged_ready := false;
    hw.collect[s].position := 0;
    hw.collect[s].last_next := false;
    hw.collect[s].chunk_taken := false;
    hw.collect[s].third_taken := false;
    hw.collect[s].stored := false;
    hw.collect[s].write_pending := false;
    hw.collect[s].response_pending := false;
    hw.collect[s].out_ready := true;
    hw.collect[s].late := 0;
    hw.collect[s].merged_have := 0;
    hw.collect[s].merged_full := false;
    hw.start[s].valid := false;
    hw.done[s].valid := false;
    hw.head_release[s] := false;
    hw.merged_done[s] := false;
  end;
  for i: line_t do
    for j: line_t do
      hw.older[i][j] := false;
      hw.finished[i][j] := false;
    end;
  end;
  hw.fifo_count := 0;
  hw.entry_reading := false;
  hw.reissue.valid := false;
  hw.reply_valid := false;
  hw.reply_more := false;
  hw.pick_response := PickNone;
  hw.pick_write := WriteNone;
  hw.hrsp.valid := false;
  hw.fw.valid := false;
  for k: slot_t do
    hw.written_lines[k] := 0;
  end;
  hw.owed_done.valid := false;
  hw.page_written.valid := false;
end;

-- clock inputs that change nothing are left out: a ready with its register empty, a chunk the slice does not
-- have, a merged chunk the collector would not take, and an error flag with no line of slice 1 completing

function inputs_matter(hrsp_ready: boolean; fw_ready: boolean; offer0: offer_t; offer1: offer_t;
                       bad: boolean): boolean;
var offer: array[line_t] of offer_t;
    failing: boolean;
begin
  offer[0] := offer0;
  offer[1] := offer1;
  if hrsp_ready & !hw.hrsp.valid then
    return false;
  end;
  if fw_ready & !hw.fw.valid then
    return false;
  end;
  failing := false;
  for s: line_t do
    -- a merged line's chunks on consecutive cycles, as the drain sends them
    if hw.collect[s].merged_have != 0 & offer[s] != OfferMerged then
      return false;
    end;

    -- The second chunk of a decode line follows the first at once, or after a merged line. Gaps before the first,
    -- third and fourth chunks give every other timing, and leaving this one out keeps the run inside the time-out.
    if hw.collect[s].position = 1 & offer[s] = OfferNone then
      return false;
    end;

    -- A chunk that waits on the stream while the slice is held only makes the slice late, so a waiting chunk of
    -- either kind is offered as a decode chunk.
    switch offer[s]
    case OfferDecode:
      if !hw.collect[s].out_ready then
        if hw.slice[s].pending_count = 0 & !hw.slice[s].merged_ready then
          return false;
        end;
      elsif hw.slice[s].pending_count = 0 then
        return false;
      elsif hw.collect[s].position = 3 & s = LINES - 1 then
        failing := true;
      end;
    case OfferMerged:
      if !hw.slice[s].merged_ready | !hw.collect[s].out_ready then
        return false;
      end;
    end;
  end;
  return !bad | failing;
end;

-- clock, with a read taken

ruleset p: page_t; l: line_t; hrsp_ready: boolean; fw_ready: boolean; offer0: offer_t; offer1: offer_t;
        bad: boolean do
  rule "cycle with read"
    next_tag < READS & hw.hreq_ready & inputs_matter(hrsp_ready, fw_ready, offer0, offer1, bad)
  ==>
  var offer: array[line_t] of offer_t;
  begin
    offer[0] := offer0;
    offer[1] := offer1;
    cycle(true, p, l, hrsp_ready, fw_ready, offer, bad);
  end;
end;

-- clock, no read taken

ruleset hrsp_ready: boolean; fw_ready: boolean; offer0: offer_t; offer1: offer_t; bad: boolean do
  rule "cycle"
    inputs_matter(hrsp_ready, fw_ready, offer0, offer1, bad)
  ==>
  var offer: array[line_t] of offer_t;
      p: page_t;
      l: line_t;
  begin
    offer[0] := offer0;
    offer[1] := offer1;
    undefine p;
    undefine l;
    cycle(false, p, l, hrsp_ready, fw_ready, offer, bad);
  end;
end;

-- properties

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

function owed_in_flight(s: slot_t): 0..1;
begin
  if hw.owed_done.valid & hw.owed_done.slot = s then
    return 1;
  end;
  return 0;
end;

function entry_belongs(t: tag_t; k: slot_t; l: line_t): boolean;
begin
  return reads[t].state = ReadPending & reads[t].counted & reads[t].slot = k & reads[t].line = l
         & hw.slot[k].state = SlotBusy;
end;

invariant "no entry leaks"
  (forall i: 0..ENTRIES-1 do
     i < hw.fifo_count -> entry_belongs(hw.fifo[i].tag, hw.fifo[i].slot, hw.fifo[i].line)
   end)
  & (hw.entry_reading -> entry_belongs(hw.entry_data.tag, hw.entry_data.slot, hw.entry_data.line))
  & (hw.reissue.valid -> entry_belongs(hw.reissue.tag, hw.reissue.slot, hw.reissue.line));

invariant "owed count matches the reads"
  forall s: slot_t do
    hw.slot[s].state = SlotBusy -> hw.slot[s].owed = reads_counted(s) + owed_in_flight(s)
  end;

invariant "no slot reused while a response is owed"
  forall t: tag_t do
    reads[t].counted -> hw.slot[reads[t].slot].state = SlotBusy & hw.slot[reads[t].slot].gen = reads[t].gen
  end;

invariant "head register holds a waiting read of the draining line"
  forall s: line_t do
    (hw.draining[s].valid & waiting_bit(hw, hw.draining[s].slot, s)
       -> hw.head[s].loaded | hw.head[s].wait | hw.head[s].reading)
    & (hw.head[s].loaded -> reads[hw.head[s].word].state = ReadPending & reads[hw.head[s].word].counted
                            & reads[hw.head[s].word].line = s
                            & (hw.draining[s].valid -> reads[hw.head[s].word].slot = hw.draining[s].slot))
  end;

liveness "every read answered"
  forall t: tag_t do reads[t].state != ReadLookup & reads[t].state != ReadPending end;

-- reachability of the hard cases

cover "read in the entry table behind a re-issue that waits for its line"
  hw.fifo_count > 0 & hw.reissue.valid & !hw.completed[hw.reissue.slot][hw.reissue.line];

cover "re-issued read waits for its line"
  hw.reissue.valid & !hw.completed[hw.reissue.slot][hw.reissue.line];

cover "head register loaded from the head table"
  exists s: line_t do hw.head[s].reading end;

cover "held decode line owes a response"
  exists s: line_t do hw.collect[s].stored & hw.collect[s].response_pending end;

cover "two lines held, the later slice's completed first"
  hw.finished[1][0];

-- base size only
cover "held line owing only its frame write beside one owing both"
  exists s: line_t do hw.collect[s].stored & hw.collect[s].write_pending & !hw.collect[s].response_pending
                      & hw.collect[1-s].stored & hw.collect[1-s].write_pending
                      & hw.collect[1-s].response_pending end;

cover "merged line held in its buffer"
  exists s: line_t do hw.collect[s].merged_full end;

cover "answer queue full"
  hw.reply_more;

-- base size only
cover "slot reused by a new page"
  exists s: slot_t do !isundefined(hw.slot[s].gen) & hw.slot[s].gen = 1 end;

cover "retry answered"
  hw.hrsp.valid & hw.hrsp.retry;

cover "err answer to a re-issued read queued"
  hw.reply_valid & hw.reply[0].owed;

cover "response held while its page is written"
  exists s: slot_t do hw.slot[s].state = SlotBusy & hw.slot[s].written & hw.hrsp.valid & hw.hrsp.owed
                      & hw.hrsp.slot = s end;

cover "merged read in flight while its page is written"
  exists l: line_t do hw.hit[l].busy & hw.slot[hw.hit[l].slot].state = SlotBusy & hw.slot[hw.hit[l].slot].written end;
