-- L2 link messages

const
  WAYS: 2;
  LINES: 3;
  QUEUE_DEPTH: 2;
  MISS_BUFFERS: 2;
  CREDITS: 2;

  -- One core reset per run, so that a state stuck without it is reported as a deadlock
  RESETS: 1;

  -- Set false to release the core reset without waiting for L2 to drain.
  RESET_WAITS_FOR_DRAIN: true;

type
  way_t: 0..WAYS-1;
  line_t: 0..LINES-1;
  beat_t: 0..1;
  id_t: 0..MISS_BUFFERS-1;
  count_t: 0..QUEUE_DEPTH;
  credit_t: 0..CREDITS;
  owed_t: 0..2*CREDITS;

  tag_entry_t: record
    valid: boolean;
    line: line_t;
  end;

  request_t: record
    valid: boolean;
    line: line_t;
    way: way_t;
    age: count_t;
  end;

  miss_buffer_t: record
    valid: boolean;
    line: line_t;
    way: way_t;
    written: array [beat_t] of boolean;
  end;

  l2_entry_t: record
    busy: boolean;
    line: line_t;
    sent: array [beat_t] of boolean;
  end;

var
  in_reset: boolean;
  lookup: request_t;
  tags: array [way_t] of tag_entry_t;
  data: array [way_t] of array [beat_t] of line_t;
  queue: array [0..QUEUE_DEPTH-1] of request_t;
  queue_count: count_t;
  miss_buffer: array [id_t] of miss_buffer_t;
  credits: credit_t;
  l2: array [id_t] of l2_entry_t;
  l2_owed_credits: owed_t;
  resets_left: 0..RESETS;

-- Table queries

function present(line: line_t): boolean;
begin
  return exists w: way_t do tags[w].valid & tags[w].line = line end;
end;

function hit_way(line: line_t): way_t;
begin
  for w: way_t do
    if tags[w].valid & tags[w].line = line then
      return w;
    end;
  end;
  error "hit_way called on a miss";
end;

function pinned(way: way_t): boolean;
begin
  return exists q: 0..QUEUE_DEPTH-1 do q < queue_count & queue[q].way = way end;
end;

function pending(way: way_t): boolean;
begin
  return exists i: id_t do miss_buffer[i].valid & miss_buffer[i].way = way end;
end;

function free_buffer_exists(): boolean;
begin
  return exists i: id_t do !miss_buffer[i].valid end;
end;

function lowest_free_buffer(): id_t;
begin
  for i: id_t do
    if !miss_buffer[i].valid then
      return i;
    end;
  end;
  error "no free miss buffer";
end;

-- Clear idle slots

procedure clear_miss_buffer(id: id_t);
begin
  miss_buffer[id].valid := false;
  undefine miss_buffer[id].line;
  undefine miss_buffer[id].way;
  for b: beat_t do
    miss_buffer[id].written[b] := false;
  end;
end;

procedure clear_lookup();
begin
  lookup.valid := false;
  undefine lookup.line;
  undefine lookup.way;
  undefine lookup.age;
end;

procedure clear_block();
begin
  clear_lookup();
  for w: way_t do
    tags[w].valid := false;
    undefine tags[w].line;
    for b: beat_t do
      undefine data[w][b];
    end;
  end;
  for q: 0..QUEUE_DEPTH-1 do
    queue[q].valid := false;
    undefine queue[q].line;
    undefine queue[q].way;
    undefine queue[q].age;
  end;
  queue_count := 0;
  for i: id_t do
    clear_miss_buffer(i);
  end;
end;

-- Allocate and send

-- Allocation writes the tag, takes the lowest free miss buffer and sends the request in one step.
-- The cycle between allocation and send belongs to the tag pipeline model.
procedure allocate(line: line_t; way: way_t);
var id: id_t;
begin
  assert !present(line) "double allocation: line already present";
  assert !(exists i: id_t do miss_buffer[i].valid & miss_buffer[i].line = line end)
    "double allocation: line already pending";
  assert !pending(way) "victim is pending";
  assert !pinned(way) "victim is pinned";
  assert credits > 0 "request sent without a credit";

  id := lowest_free_buffer();
  miss_buffer[id].valid := true;
  miss_buffer[id].line := line;
  miss_buffer[id].way := way;
  tags[way].valid := true;
  tags[way].line := line;
  credits := credits - 1;

  assert !l2[id].busy "L2 receives a request for a busy miss buffer id";
  l2[id].busy := true;
  l2[id].line := line;
  assert l2_owed_credits < 2*CREDITS "L2 owes too many credits";
  l2_owed_credits := l2_owed_credits + 1;
end;

procedure enqueue(line: line_t; way: way_t; age: count_t);
begin
  assert queue_count < QUEUE_DEPTH "queue overflow";
  queue[queue_count].valid := true;
  queue[queue_count].line := line;
  queue[queue_count].way := way;
  queue[queue_count].age := age;
  queue_count := queue_count + 1;
end;

startstate "reset released"
begin
  in_reset := false;
  clear_block();
  credits := CREDITS;
  for i: id_t do
    l2[i].busy := false;
    undefine l2[i].line;
    for b: beat_t do
      l2[i].sent[b] := false;
    end;
  end;
  l2_owed_credits := 0;
  resets_left := RESETS;
end;

-- Texture address unit

ruleset l: line_t do
  rule "request arrives"
    !in_reset & !lookup.valid & queue_count < QUEUE_DEPTH
  ==>
  begin
    lookup.valid := true;
    lookup.line := l;
    lookup.age := queue_count;
  end;
end;

-- Tag lookup

rule "demand hit"
  lookup.valid & present(lookup.line) & queue_count < QUEUE_DEPTH
==>
begin
  enqueue(lookup.line, hit_way(lookup.line), lookup.age);
  clear_lookup();
end;

-- Choose the victim freely among the legal ways, which covers every RRIP outcome.
ruleset w: way_t do
  rule "demand miss"
    lookup.valid & !present(lookup.line) & queue_count < QUEUE_DEPTH
    & !pinned(w) & !pending(w) & free_buffer_exists() & credits > 0
  ==>
  begin
    allocate(lookup.line, w);
    enqueue(lookup.line, w, lookup.age);
    clear_lookup();
  end;
end;

ruleset l: line_t; w: way_t do
  rule "prefetch commits"
    !in_reset & !present(l) & !pinned(w) & !pending(w) & free_buffer_exists() & credits > 0
    & !(lookup.valid & lookup.line = l)
  ==>
  begin
    allocate(l, w);
  end;
end;

-- Queue head

rule "queue head issues"
  queue_count > 0 & !pending(queue[0].way)
==>
begin
  assert queue[0].age = 0 "request leaves out of order";
  assert tags[queue[0].way].valid & tags[queue[0].way].line = queue[0].line
    "pinned way lost its line";
  for b: beat_t do
    assert !isundefined(data[queue[0].way][b]) & data[queue[0].way][b] = queue[0].line
      "returned line is not the line asked for";
  end;

  for q: 0..QUEUE_DEPTH-2 do
    queue[q] := queue[q+1];
    if queue[q].valid then
      queue[q].age := queue[q].age - 1;
    end;
  end;
  queue[QUEUE_DEPTH-1].valid := false;
  undefine queue[QUEUE_DEPTH-1].line;
  undefine queue[QUEUE_DEPTH-1].way;
  undefine queue[QUEUE_DEPTH-1].age;
  queue_count := queue_count - 1;
  if lookup.valid then
    lookup.age := lookup.age - 1;
  end;
end;

-- L2

-- Beats of one line come in either order and interleave with other lines' beats.
ruleset i: id_t; b: beat_t do
  rule "fill beat"
    l2[i].busy & !l2[i].sent[b]
  ==>
  var way: way_t;
  begin
    l2[i].sent[b] := true;

    if !in_reset then
      assert miss_buffer[i].valid "fill for a free miss buffer";
      assert !miss_buffer[i].written[b] "fill beat repeated";
      assert miss_buffer[i].line = l2[i].line "fill for another line";
      way := miss_buffer[i].way;
      data[way][b] := l2[i].line;
      miss_buffer[i].written[b] := true;
      if miss_buffer[i].written[0] & miss_buffer[i].written[1] then
        clear_miss_buffer(i);
      end;
    end;

    if l2[i].sent[0] & l2[i].sent[1] then
      l2[i].busy := false;
      undefine l2[i].line;
      for k: beat_t do
        l2[i].sent[k] := false;
      end;
    end;
  end;
end;

rule "credit returns"
  l2_owed_credits > 0
==>
begin
  l2_owed_credits := l2_owed_credits - 1;
  if !in_reset then
    assert credits < CREDITS "credit count above its reset value";
    credits := credits + 1;
  end;
end;

-- Core reset

rule "core reset asserts"
  !in_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  in_reset := true;
  clear_block();
  undefine credits;
end;

-- The compute unit holds the reset until L2 has returned every fill and credit.
rule "core reset releases"
  in_reset
  & (!RESET_WAITS_FOR_DRAIN
     | (l2_owed_credits = 0 & !(exists i: id_t do l2[i].busy end)))
==>
begin
  in_reset := false;
  credits := CREDITS;
end;

-- Properties

invariant "credits within their reset value"
  in_reset | (credits + l2_owed_credits = CREDITS);

invariant "no two valid ways hold one line"
  forall v: way_t do forall w: way_t do
    (v != w & tags[v].valid & tags[w].valid) -> tags[v].line != tags[w].line
  end end;

invariant "one miss buffer per way"
  forall i: id_t do forall j: id_t do
    (i != j & miss_buffer[i].valid & miss_buffer[j].valid) -> miss_buffer[i].way != miss_buffer[j].way
  end end;

invariant "pending line holds its tag"
  forall i: id_t do
    miss_buffer[i].valid -> (tags[miss_buffer[i].way].valid & tags[miss_buffer[i].way].line = miss_buffer[i].line)
  end;

invariant "miss buffer and L2 agree"
  in_reset | forall i: id_t do miss_buffer[i].valid = l2[i].busy end;
