const
  WAYS: 2;
  ENTRIES: 4;
  SLOTS: 2;
  LINES: 3;
  PARTITIONS: 6;
  QUEUE_DEPTH: 1;

type
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;
  entry_count_t: 0..ENTRIES;
  slot_t: 0..SLOTS-1;
  line_t: 0..LINES-1;
  -- LINES stands for no line
  content_t: 0..LINES;
  sequence_t: 0..PARTITIONS-1;
  partition_count_t: 0..PARTITIONS;
  queue_count_t: 0..QUEUE_DEPTH;
  kind_t: enum { LOOKUP, REPLAY, RETRY };

  entry_r: record
    sequence: sequence_t;
    line: line_t;
    way: way_t;
    waiting: boolean;
  end;

  slot_r: record
    busy: boolean;
    way: way_t;
    line: line_t;
  end;

var
  -- tag macro words, and valid, pending and lru flip-flops
  tag: array [way_t] of content_t;
  valid: array [way_t] of boolean;
  pending: array [way_t] of boolean;
  lru: way_t;

  -- descriptor macro
  data: array [way_t] of content_t;

  slot: array [slot_t] of slot_r;

  miss_queue: array [entry_t] of entry_r;
  miss_count: entry_count_t;

  -- tag stage
  tag_valid: boolean;
  tag_kind: kind_t;
  tag_sequence: sequence_t;
  tag_line: line_t;

  -- word written by the last allocation, which the tag stage read stale
  forward_valid: boolean;
  forward_way: way_t;
  forward_stale: content_t;

  -- data stage
  data_valid: boolean;
  data_line: line_t;
  data_way: way_t;
  data_fresh: boolean;
  data_read: content_t;

  -- ram data register, decoder, output queue
  ram_valid: boolean;
  decode1_valid: boolean;
  decode2_valid: boolean;
  queue_count: queue_count_t;

  -- fill port register
  fill_valid: boolean;
  fill_slot: slot_t;

  issued: partition_count_t;
  next_record: partition_count_t;
  delivered: partition_count_t;

function pinned(w: way_t): boolean;
begin
  return exists i: entry_t do
    i < miss_count & !miss_queue[i].waiting & miss_queue[i].way = w
  endexists;
end;

function waiting_queued(): boolean;
begin
  return exists i: entry_t do
    i < miss_count & miss_queue[i].waiting
  endexists;
end;

function free_slot(): boolean;
begin
  return exists s: slot_t do !slot[s].busy endexists;
end;

-- what the tag macro returned to the tag stage
function macro_tag(w: way_t): content_t;
begin
  if forward_valid & forward_way = w then
    return forward_stale;
  endif;
  return tag[w];
end;

function compared_tag(w: way_t): content_t;
begin
  if forward_valid & forward_way = w then return tag[w]; endif;
  return macro_tag(w);
end;

function matches(w: way_t; l: line_t): boolean;
begin
  return valid[w] & compared_tag(w) = l;
end;

function bank_idle(): boolean;
begin
  return !tag_valid & !data_valid & !ram_valid & !decode1_valid & !decode2_valid
    & queue_count = 0 & miss_count = 0 & !fill_valid
    & forall s: slot_t do !slot[s].busy endforall;
end;

procedure pop_head();
begin
  for i: entry_t do
    if i + 1 < miss_count then
      miss_queue[i] := miss_queue[i + 1];
    endif;
  endfor;
  miss_count := miss_count - 1;
  undefine miss_queue[miss_count];
end;

procedure push_entry(q: sequence_t; l: line_t; w: way_t; wait: boolean);
begin
  assert miss_count < ENTRIES "miss queue overflow";
  miss_queue[miss_count].sequence := q;
  miss_queue[miss_count].line := l;
  if wait then
    undefine miss_queue[miss_count].way;
  else
    miss_queue[miss_count].way := w;
  endif;
  miss_queue[miss_count].waiting := wait;
  miss_count := miss_count + 1;
end;

procedure touch(w: way_t);
begin
  lru := 1 - w;
end;

ruleset offer: 0..LINES do
ruleset fill: 0..SLOTS do
ruleset take: boolean do
rule "cycle"
  !take | decode2_valid | queue_count > 0
==>
var
  fill_write: boolean;
  fill_way: way_t;
  fill_line: line_t;
  advance: boolean;
  consumed: boolean;
  data_advance: boolean;
  data_ready: boolean;
  tag_advance: boolean;
  first: entry_count_t;
  issue_kind: kind_t;
  issue: boolean;
  issue_sequence: sequence_t;
  issue_line: line_t;
  old_tag: array [way_t] of content_t;
  hit: boolean;
  joined: boolean;
  hit_way: way_t;
  to_data: boolean;
  candidate_found: boolean;
  candidate: way_t;
  allocated: boolean;
  claimed: boolean;
begin
  -- fill at this edge
  fill_write := fill_valid & slot[fill_slot].busy;
  if fill_write then
    fill_way := slot[fill_slot].way;
    fill_line := slot[fill_slot].line;
    assert pending[fill_way] "fill to a way that is not pending";
  endif;

  -- stalls
  advance := !(decode2_valid & queue_count = QUEUE_DEPTH);
  data_advance := data_valid & data_fresh & advance;
  data_ready := !data_valid | data_advance;
  tag_advance := tag_valid & data_ready;

  -- issue, from the state before the edge
  issue := false;
  if !tag_valid | tag_advance then
    if tag_valid & tag_kind = REPLAY then first := 1; else first := 0; endif;
    if first < miss_count & !(tag_valid & tag_kind = RETRY) then
      if miss_queue[first].waiting then
        issue := true;
        issue_kind := RETRY;
      elsif !pending[miss_queue[first].way] then
        issue := true;
        issue_kind := REPLAY;
      endif;
      if issue then
        issue_sequence := miss_queue[first].sequence;
        issue_line := miss_queue[first].line;
      endif;
    endif;
    if !issue & offer < LINES & issued < PARTITIONS
      & !waiting_queued()
      & miss_count + (tag_valid & tag_kind = LOOKUP ? 1 : 0) < ENTRIES then
      issue := true;
      issue_kind := LOOKUP;
      issue_sequence := issued;
      issue_line := offer;
      issued := issued + 1;
    endif;
  endif;

  for w: way_t do
    old_tag[w] := tag[w];
  endfor;

  -- tag compare
  to_data := false;
  allocated := false;
  if tag_advance then
    hit := false;
    joined := false;
    for w: way_t do
      if matches(w, tag_line) then
        hit_way := w;
        if pending[w] then joined := true; else hit := true; endif;
      endif;
    endfor;

    if tag_kind = REPLAY then
      assert hit "replay missed";
    endif;

    if hit & (tag_kind != LOOKUP | miss_count = 0) then
      assert tag_sequence = next_record "record out of order";
      next_record := next_record + 1;
      to_data := true;
      touch(hit_way);
      if tag_kind != LOOKUP then
        pop_head();
      endif;
    elsif hit | joined then
      touch(hit_way);
      if tag_kind = LOOKUP then
        push_entry(tag_sequence, tag_line, hit_way, false);
      else
        miss_queue[0].way := hit_way;
        miss_queue[0].waiting := false;
      endif;
    else
      candidate_found := false;
      for w: way_t do
        if !candidate_found & !pinned(w) & !valid[w] then
          candidate_found := true;
          candidate := w;
        endif;
      endfor;
      if !candidate_found & !pinned(lru) then
        candidate_found := true;
        candidate := lru;
      endif;
      if !candidate_found & !pinned(1 - lru) then
        candidate_found := true;
        candidate := 1 - lru;
      endif;
      if candidate_found & free_slot() then
        allocated := true;
        tag[candidate] := tag_line;
        valid[candidate] := true;
        pending[candidate] := true;
        touch(candidate);
        claimed := false;
        for s: slot_t do
          if !claimed & !slot[s].busy then
            claimed := true;
            slot[s].busy := true;
            slot[s].way := candidate;
            slot[s].line := tag_line;
          endif;
        endfor;
        if tag_kind = LOOKUP then
          push_entry(tag_sequence, tag_line, candidate, false);
        else
          miss_queue[0].way := candidate;
          miss_queue[0].waiting := false;
        endif;
      elsif tag_kind = LOOKUP then
        push_entry(tag_sequence, tag_line, 0, true);
      endif;
    endif;
  endif;

  -- data stage and the descriptor port
  if data_advance then
    assert data_read = data_line "data stage read another line";
  endif;
  if to_data then
    data_valid := true;
    data_line := tag_line;
    data_way := hit_way;
  elsif data_advance then
    data_valid := false;
  endif;
  if data_valid then
    data_fresh := !fill_write;
    if fill_write then
      undefine data_read;
    else
      data_read := data[data_way];
    endif;
  else
    undefine data_line;
    undefine data_way;
    undefine data_fresh;
    undefine data_read;
  endif;

  -- fill writes
  if fill_write then
    data[fill_way] := fill_line;
    pending[fill_way] := false;
    slot[fill_slot].busy := false;
    undefine slot[fill_slot].way;
    undefine slot[fill_slot].line;
  endif;
  if fill < SLOTS then
    fill_valid := true;
    fill_slot := fill;
  else
    fill_valid := false;
    undefine fill_slot;
  endif;

  -- tag stage, read again while it holds
  if issue then
    tag_valid := true;
    tag_kind := issue_kind;
    tag_sequence := issue_sequence;
    tag_line := issue_line;
  elsif tag_advance then
    tag_valid := false;
    undefine tag_kind;
    undefine tag_sequence;
    undefine tag_line;
  endif;
  if allocated & tag_valid then
    forward_valid := true;
    forward_way := candidate;
    forward_stale := old_tag[candidate];
  else
    forward_valid := false;
    undefine forward_way;
    undefine forward_stale;
  endif;

  -- output side
  consumed := false;
  if take then
    delivered := delivered + 1;
    if queue_count > 0 then
      queue_count := queue_count - 1;
    else
      consumed := true;
    endif;
  endif;
  if advance then
    if decode2_valid & !consumed then
      assert queue_count < QUEUE_DEPTH "output queue overflow";
      queue_count := queue_count + 1;
    endif;
    decode2_valid := decode1_valid;
    decode1_valid := ram_valid;
    ram_valid := data_advance;
  endif;
end;
end;
end;
end;

rule "invalidate"
  bank_idle() & (valid[0] | valid[1])
==>
begin
  for w: way_t do
    valid[w] := false;
    pending[w] := false;
  endfor;
  lru := 0;
end;

startstate
begin
  for w: way_t do
    tag[w] := LINES;
    valid[w] := false;
    pending[w] := false;
    data[w] := LINES;
  endfor;
  lru := 0;
  for s: slot_t do
    slot[s].busy := false;
    undefine slot[s].way;
    undefine slot[s].line;
  endfor;
  undefine miss_queue;
  miss_count := 0;
  tag_valid := false;
  undefine tag_kind;
  undefine tag_sequence;
  undefine tag_line;
  forward_valid := false;
  undefine forward_way;
  undefine forward_stale;
  data_valid := false;
  undefine data_line;
  undefine data_way;
  undefine data_fresh;
  undefine data_read;
  ram_valid := false;
  decode1_valid := false;
  decode2_valid := false;
  queue_count := 0;
  fill_valid := false;
  undefine fill_slot;
  issued := 0;
  next_record := 0;
  delivered := 0;
end;

invariant "a line is held by one way at most"
  !(valid[0] & valid[1] & tag[0] = tag[1]);

invariant "a pending way is pinned"
  forall w: way_t do pending[w] -> (valid[w] & pinned(w)) endforall;

invariant "a pending way has exactly one slot"
  forall w: way_t do
    pending[w] -> exists s: slot_t do
      slot[s].busy & slot[s].way = w
      & forall r: slot_t do (r != s & slot[r].busy) -> slot[r].way != w endforall
    endexists
  endforall;

invariant "an outstanding slot names a pending way"
  forall s: slot_t do slot[s].busy -> pending[slot[s].way] endforall;

liveness "every record is delivered"
  delivered = PARTITIONS & bank_idle();

cover "the miss queue is full"
  miss_count = ENTRIES;

cover "a partition waits for a way"
  waiting_queued();

cover "a waiting partition repeats its lookup"
  tag_valid & tag_kind = RETRY;

cover "the output queue holds the pipeline"
  decode2_valid & queue_count = QUEUE_DEPTH & data_valid & tag_valid;

cover "a fill takes the descriptor macro from the data stage"
  data_valid & !data_fresh;

cover "a lookup reads a tag written at the same edge"
  tag_valid & forward_valid;
