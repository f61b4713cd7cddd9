-- Tag pipeline, cycle by cycle

const
  SETS: 1;
  WAYS: 2;
  LINES: 3;
  SKID_DEPTH: 2;
  QUEUE_DEPTH: 2;
  MISS_BUFFERS: 2;
  CREDITS: 2;
  FILTER_ENTRIES: 1;
  IN_FLIGHT: 8;

  -- Demand fills insert as in a static leader set, prefetches at 3.
  DEMAND_INSERTION: 2;

  -- Workload of one run
  REQUESTS: 3;
  PREFETCHES: 2;

  -- Set false for the earlier forwarding rule, which compares at E3 only with the allocations
  -- decided at the two previous edges and never corrects s1 or a held s2.
  FORWARD_BY_RECORDS: true;

  -- Set false to take the credit when l2_req is sent, a cycle after the allocation.
  CREDIT_AT_ALLOCATION: true;

  -- Set false to let a demand take as victim a way whose prefetch tag write is still to come.
  PREFETCH_WRITE_BLOCKS_VICTIM: true;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  line_t: scalarset(LINES);
  beat_t: 0..1;
  id_t: 0..MISS_BUFFERS-1;
  rrpv_t: 0..3;
  age_t: 0..IN_FLIGHT-1;
  in_flight_t: 0..IN_FLIGHT;
  skid_count_t: 0..SKID_DEPTH;
  queue_count_t: 0..QUEUE_DEPTH;
  credit_t: 0..CREDITS;
  bank_op_t: enum { BANK_IDLE, BANK_READ, BANK_WRITE };

  tag_t: record
    valid: boolean;
    line: line_t;
  end;

  view_t: array [way_t] of tag_t;

  request_t: record
    valid: boolean;
    line: line_t;
    age: age_t;
  end;

  lookup_t: record
    valid: boolean;
    prefetch: boolean;
    line: line_t;
    age: age_t;
    read_ok: boolean;
  end;

  compare_t: record
    valid: boolean;
    prefetch: boolean;
    line: line_t;
    age: age_t;
    view: view_t;
  end;

  allocation_t: record
    valid: boolean;
    set: set_t;
    way: way_t;
    line: line_t;
  end;

  queue_entry_t: record
    valid: boolean;
    set: set_t;
    way: way_t;
    line: line_t;
    age: age_t;
  end;

  -- The issue register and, for a write, the staging register's data
  issue_t: record
    op: bank_op_t;
    set: set_t;
    way: way_t;
    beat: beat_t;
    line: line_t;
    age: age_t;
    id: id_t;
  end;

  fill_t: record
    valid: boolean;
    id: id_t;
    beat: beat_t;
    line: line_t;
  end;

  miss_buffer_t: record
    valid: boolean;
    set: set_t;
    way: way_t;
    line: line_t;
    written: array [beat_t] of boolean;
  end;

  l2_request_t: record
    valid: boolean;
    id: id_t;
    line: line_t;
  end;

  l2_entry_t: record
    busy: boolean;
    line: line_t;
    sent: array [beat_t] of boolean;
  end;

  address_t: record
    valid: boolean;
    line: line_t;
  end;

var
  ready_q: boolean;
  skid: array [0..SKID_DEPTH-1] of request_t;
  skid_count: skid_count_t;
  s0: request_t;
  s1: lookup_t;
  s2: compare_t;
  alloc_q: allocation_t;
  prefetch_write: allocation_t;
  history: array [0..1] of allocation_t;
  candidate: address_t;
  west: address_t;

  tags: array [set_t] of view_t;
  rrpv: array [set_t] of array [way_t] of rrpv_t;
  prefetched: array [set_t] of array [way_t] of boolean;
  filter: array [0..FILTER_ENTRIES-1] of address_t;

  queue: array [0..QUEUE_DEPTH-1] of queue_entry_t;
  queue_count: queue_count_t;
  issue: issue_t;
  data: array [set_t] of array [way_t] of array [beat_t] of line_t;

  fill_in: fill_t;
  miss_buffer: array [id_t] of miss_buffer_t;
  credits: credit_t;
  credit_in: boolean;
  l2_req: l2_request_t;

  l2: array [id_t] of l2_entry_t;
  l2_owed: credit_t;
  in_flight: in_flight_t;
  requests_left: 0..REQUESTS;
  prefetches_left: 0..PREFETCHES;

-- Clear idle slots

procedure clear_request(var r: request_t);
begin
  r.valid := false;
  undefine r.line;
  undefine r.age;
end;

procedure clear_lookup(var r: lookup_t);
begin
  r.valid := false;
  undefine r.prefetch;
  undefine r.line;
  undefine r.age;
  undefine r.read_ok;
end;

procedure clear_compare(var r: compare_t);
begin
  r.valid := false;
  undefine r.prefetch;
  undefine r.line;
  undefine r.age;
  undefine r.view;
end;

procedure clear_allocation(var r: allocation_t);
begin
  r.valid := false;
  undefine r.set;
  undefine r.way;
  undefine r.line;
end;

procedure clear_queue_entry(var r: queue_entry_t);
begin
  r.valid := false;
  undefine r.set;
  undefine r.way;
  undefine r.line;
  undefine r.age;
end;

procedure clear_issue(var r: issue_t);
begin
  r.op := BANK_IDLE;
  undefine r.set;
  undefine r.way;
  undefine r.beat;
  undefine r.line;
  undefine r.age;
  undefine r.id;
end;

procedure clear_fill(var r: fill_t);
begin
  r.valid := false;
  undefine r.id;
  undefine r.beat;
  undefine r.line;
end;

procedure clear_miss_buffer(var r: miss_buffer_t);
begin
  r.valid := false;
  undefine r.set;
  undefine r.way;
  undefine r.line;
  for b: beat_t do
    r.written[b] := false;
  end;
end;

procedure clear_l2_request(var r: l2_request_t);
begin
  r.valid := false;
  undefine r.id;
  undefine r.line;
end;

procedure clear_l2_entry(var r: l2_entry_t);
begin
  r.busy := false;
  undefine r.line;
  for b: beat_t do
    r.sent[b] := false;
  end;
end;

procedure clear_address(var r: address_t);
begin
  r.valid := false;
  undefine r.line;
end;

-- Table queries

-- Every line maps to the one set, so lines stay symmetric.
function set_of(line: line_t): set_t;
begin
  return 0;
end;

function pinned(set: set_t; way: way_t): boolean;
begin
  return (issue.op = BANK_READ & issue.set = set & issue.way = way)
    | exists q: 0..QUEUE_DEPTH-1 do
        queue[q].valid & queue[q].set = set & queue[q].way = way
      end;
end;

function pending(set: set_t; way: way_t): boolean;
begin
  return exists i: id_t do
    miss_buffer[i].valid & miss_buffer[i].set = set & miss_buffer[i].way = way
  end;
end;

-- A committed prefetch whose fill is complete but whose tag write still waits for a slot
function awaiting_tag_write(set: set_t; way: way_t): boolean;
begin
  return PREFETCH_WRITE_BLOCKS_VICTIM
    & prefetch_write.valid & prefetch_write.set = set & prefetch_write.way = way;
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

function in_filter(line: line_t): boolean;
begin
  return exists f: 0..FILTER_ENTRIES-1 do filter[f].valid & filter[f].line = line end;
end;

-- Apply one allocation record to a lookup's copy of its set
procedure correct(var view: view_t; set: set_t; r: allocation_t);
begin
  if r.valid & r.set = set then
    view[r.way].valid := true;
    view[r.way].line := r.line;
  end;
end;

-- Tag table with the records' writes still to come
function holds(set: set_t; way: way_t; line: line_t): boolean;
var view: view_t;
begin
  view := tags[set];
  correct(view, set, prefetch_write);
  correct(view, set, alloc_q);
  return view[way].valid & view[way].line = line;
end;

function prefetch_in_flight(): boolean;
begin
  return (s1.valid & s1.prefetch) | (s2.valid & s2.prefetch) | prefetch_write.valid;
end;

-- Filter updates

procedure filter_insert(line: line_t);
var g: 0..FILTER_ENTRIES-1;
begin
  assert !in_filter(line) "evicted line already in the filter";
  for f: 0..FILTER_ENTRIES-1 do
    g := FILTER_ENTRIES-1-f;
    if g > 0 then
      filter[g] := filter[g-1];
    end;
  end;
  filter[0].valid := true;
  filter[0].line := line;
end;

procedure filter_remove(line: line_t);
var found: boolean;
begin
  found := false;
  for f: 0..FILTER_ENTRIES-1 do
    if filter[f].valid & filter[f].line = line then
      found := true;
    end;
    if found then
      if f < FILTER_ENTRIES-1 then
        filter[f] := filter[f+1];
      else
        clear_address(filter[f]);
      end;
    end;
  end;
end;

procedure filter_touch(line: line_t);
begin
  filter_remove(line);
  filter_insert(line);
end;

startstate "sweep done"
begin
  ready_q := true;
  for k: 0..SKID_DEPTH-1 do
    clear_request(skid[k]);
  end;
  skid_count := 0;
  clear_request(s0);
  clear_lookup(s1);
  clear_compare(s2);
  clear_allocation(alloc_q);
  clear_allocation(prefetch_write);
  for h: 0..1 do
    clear_allocation(history[h]);
  end;
  clear_address(candidate);
  clear_address(west);
  for s: set_t do
    for w: way_t do
      tags[s][w].valid := false;
      undefine tags[s][w].line;
      rrpv[s][w] := 3;
      prefetched[s][w] := false;
      for b: beat_t do
        undefine data[s][w][b];
      end;
    end;
  end;
  for f: 0..FILTER_ENTRIES-1 do
    clear_address(filter[f]);
  end;
  for q: 0..QUEUE_DEPTH-1 do
    clear_queue_entry(queue[q]);
  end;
  queue_count := 0;
  clear_issue(issue);
  clear_fill(fill_in);
  for i: id_t do
    clear_miss_buffer(miss_buffer[i]);
    clear_l2_entry(l2[i]);
  end;
  credits := CREDITS;
  credit_in := false;
  clear_l2_request(l2_req);
  l2_owed := 0;
  in_flight := 0;
  requests_left := REQUESTS;
  prefetches_left := PREFETCHES;
end;

-- Stride table

-- A candidate that appears between two edges is the same as one pushed at the next edge.
ruleset line: line_t do
  rule "candidate pushed"
    !candidate.valid & prefetches_left > 0
  ==>
  begin
    prefetches_left := prefetches_left - 1;
    candidate.valid := true;
    candidate.line := line;
  end;
end;

-- Texture address unit

ruleset line: line_t do
  rule "request presented"
    !west.valid & ready_q & requests_left > 0
  ==>
  begin
    requests_left := requests_left - 1;
    west.valid := true;
    west.line := line;
  end;
end;

-- One clock edge. The parameters are the L2 inputs seen in the cycle before it, a fill beat and
-- a credit pulse.
ruleset fill: 0..2*MISS_BUFFERS; credit_pulse: boolean do
rule "clock edge"
  (fill = 2*MISS_BUFFERS | (l2[fill / 2].busy & !l2[fill / 2].sent[fill % 2]))
  & (!credit_pulse | l2_owed > 0)
==>
var
  view: view_t;
  s1_view: view_t;
  set: set_t;
  hit_count: 0..WAYS;
  hit_way: way_t;
  victim: way_t;
  victim_found: boolean;
  best: rrpv_t;
  age_by: rrpv_t;
  banks_free: boolean;
  s2_leaves: boolean;
  bypass: boolean;
  enqueue: boolean;
  allocate: boolean;
  commit: boolean;
  return_candidate: boolean;
  drop_filtered: boolean;
  new_allocation: allocation_t;
  id: id_t;
  head_issues: boolean;
  head: queue_entry_t;
  s1_moves: boolean;
  s1_held: boolean;
  grant_alloc: boolean;
  grant_reread: boolean;
  grant_s0: boolean;
  grant_prefetch_write: boolean;
  grant_refresh: boolean;
  grant_prefetch_entry: boolean;
  accept: boolean;
  new_request: request_t;
  next_s0: request_t;
  next_s1: lookup_t;
  next_issue: issue_t;
  output: boolean;
  credit_taken: boolean;
begin
  -- Correct the s2 copy
  banks_free := !fill_in.valid;
  s2_leaves := false;
  bypass := false;
  enqueue := false;
  allocate := false;
  commit := false;
  return_candidate := false;
  drop_filtered := false;
  clear_allocation(new_allocation);
  if s2.valid then
    set := set_of(s2.line);
    view := s2.view;
    if FORWARD_BY_RECORDS then
      correct(view, set, alloc_q);
      correct(view, set, prefetch_write);
    else
      correct(view, set, history[1]);
      correct(view, set, history[0]);
    end;

    hit_count := 0;
    for w: way_t do
      if view[w].valid & view[w].line = s2.line then
        hit_count := hit_count + 1;
        hit_way := w;
      end;
    end;
    assert hit_count <= 1 "two ways hit";
  end;

  -- Decide the demand at E3
  if s2.valid & !s2.prefetch then
    if hit_count = 1 then
      if queue_count = 0 & !pending(set, hit_way) & banks_free then
        bypass := true;
        s2_leaves := true;
      elsif queue_count < QUEUE_DEPTH then
        enqueue := true;
        s2_leaves := true;
      end;
    else
      victim_found := false;
      for w: way_t do
        if !victim_found & !view[w].valid then
          victim := w;
          victim_found := true;
        end;
      end;
      if victim_found then
        assert !pinned(set, victim) & !pending(set, victim) "invalid way pinned or pending";
      else
        best := 0;
        for w: way_t do
          if !pinned(set, w) & !pending(set, w) & !awaiting_tag_write(set, w)
             & (!victim_found | rrpv[set][w] > best) then
            victim := w;
            best := rrpv[set][w];
            victim_found := true;
          end;
        end;
      end;
      if victim_found & free_buffer_exists() & credits > 0 & queue_count < QUEUE_DEPTH then
        allocate := true;
        enqueue := true;
        s2_leaves := true;
        hit_way := victim;
      end;
    end;
  end;

  -- Decide the prefetch at E3
  if s2.valid & s2.prefetch then
    s2_leaves := true;
    if hit_count = 0 then
      victim_found := false;
      for w: way_t do
        if !victim_found & !view[w].valid & !pending(set, w) then
          victim := w;
          victim_found := true;
        end;
      end;
      if !victim_found then
        best := 0;
        for w: way_t do
          if !pending(set, w) & (!victim_found | rrpv[set][w] > best) then
            victim := w;
            best := rrpv[set][w];
            victim_found := true;
          end;
        end;
      end;
      if victim_found & !pinned(set, victim) then
        if in_filter(s2.line) then
          drop_filtered := true;
        elsif free_buffer_exists() & credits > 0 then
          commit := true;
        else
          return_candidate := true;
        end;
      end;
    end;
  end;

  -- Allocate a miss buffer
  if allocate | commit then
    id := lowest_free_buffer();
    assert !(exists v: way_t do holds(set, v, s2.line) end)
      "double allocation: line already present";
    assert !(exists i: id_t do miss_buffer[i].valid & miss_buffer[i].line = s2.line end)
      "double allocation: line already pending";
    new_allocation.valid := true;
    new_allocation.set := set;
    new_allocation.way := victim;
    new_allocation.line := s2.line;
  end;

  -- Choose the queue head
  head := queue[0];
  head_issues := queue_count > 0 & !pending(head.set, head.way) & banks_free;
  assert !(head_issues & bypass) "bypass with a queue entry";

  -- Arbitrate the tag port
  s1_moves := s1.valid & s1.read_ok & (!s2.valid | s2_leaves);
  s1_held := s1.valid & !s1_moves;
  grant_alloc := alloc_q.valid;
  grant_reread := !grant_alloc & s1.valid & !s1.read_ok;
  grant_s0 := !grant_alloc & !grant_reread & s0.valid & !s1_held;
  grant_prefetch_write := !grant_alloc & !grant_reread & !grant_s0 & prefetch_write.valid;
  grant_refresh := !grant_alloc & !grant_reread & !grant_s0 & !grant_prefetch_write
    & s1_held & s1.read_ok;
  grant_prefetch_entry := !grant_alloc & !grant_reread & !grant_s0 & !grant_prefetch_write
    & !s1_held & candidate.valid & !prefetch_in_flight() & free_buffer_exists() & credits > 0;

  -- Correct the s1 copy
  if s1_moves then
    s1_view := tags[set_of(s1.line)];
    if FORWARD_BY_RECORDS then
      correct(s1_view, set_of(s1.line), alloc_q);
      correct(s1_view, set_of(s1.line), prefetch_write);
    end;
  end;

  -- Move the west input
  accept := west.valid;
  if accept then
    new_request.valid := true;
    new_request.line := west.line;
    new_request.age := in_flight;
    clear_address(west);
  else
    clear_request(new_request);
  end;
  if !s0.valid | grant_s0 then
    if skid_count > 0 then
      next_s0 := skid[0];
      for k: 0..SKID_DEPTH-2 do
        skid[k] := skid[k+1];
      end;
      clear_request(skid[SKID_DEPTH-1]);
      skid_count := skid_count - 1;
      if accept then
        skid[skid_count] := new_request;
        skid_count := skid_count + 1;
      end;
    else
      next_s0 := new_request;
    end;
  else
    next_s0 := s0;
    if accept then
      assert skid_count < SKID_DEPTH "request accepted with the skid buffer full";
      skid[skid_count] := new_request;
      skid_count := skid_count + 1;
    end;
  end;
  ready_q := skid_count <= 1;

  -- Load s1
  if grant_s0 then
    next_s1.valid := true;
    next_s1.prefetch := false;
    next_s1.line := s0.line;
    next_s1.age := s0.age;
    next_s1.read_ok := true;
  elsif grant_prefetch_entry then
    next_s1.valid := true;
    next_s1.prefetch := true;
    next_s1.line := candidate.line;
    undefine next_s1.age;
    next_s1.read_ok := true;
  elsif s1_held then
    next_s1 := s1;
    next_s1.read_ok := grant_reread | grant_refresh;
  else
    clear_lookup(next_s1);
  end;

  -- Write the tag macros
  if grant_alloc then
    tags[alloc_q.set][alloc_q.way].valid := true;
    tags[alloc_q.set][alloc_q.way].line := alloc_q.line;
  end;
  if grant_prefetch_write then
    tags[prefetch_write.set][prefetch_write.way].valid := true;
    tags[prefetch_write.set][prefetch_write.way].line := prefetch_write.line;
    clear_allocation(prefetch_write);
  end;

  -- Update replacement state and the filter
  if s2_leaves & !s2.prefetch & !allocate then
    rrpv[set][hit_way] := 0;
    prefetched[set][hit_way] := false;
  end;
  if allocate then
    age_by := 3 - rrpv[set][victim];
    for w: way_t do
      if !pinned(set, w) & !pending(set, w) & !awaiting_tag_write(set, w) then
        if rrpv[set][w] + age_by > 3 then
          rrpv[set][w] := 3;
        else
          rrpv[set][w] := rrpv[set][w] + age_by;
        end;
      end;
    end;
    rrpv[set][victim] := DEMAND_INSERTION;
    if view[victim].valid & prefetched[set][victim] then
      filter_insert(view[victim].line);
    end;
    prefetched[set][victim] := false;
    filter_remove(s2.line);
  end;
  if commit then
    rrpv[set][victim] := 3;
    if view[victim].valid & prefetched[set][victim] then
      filter_insert(view[victim].line);
    end;
    prefetched[set][victim] := true;
  end;
  if drop_filtered then
    filter_touch(s2.line);
  end;

  -- Move the candidate buffer
  if grant_prefetch_entry then
    clear_address(candidate);
  end;
  -- A returned prefetch takes the head and the youngest candidate is discarded if the buffer is full.
  if return_candidate then
    candidate.valid := true;
    candidate.line := s2.line;
  end;

  -- Read or write the banks
  output := false;
  if issue.op = BANK_READ then
    assert issue.age = 0 "request leaves out of order";
    for b: beat_t do
      assert !isundefined(data[issue.set][issue.way][b])
        & data[issue.set][issue.way][b] = issue.line
        "returned line is not the line asked for";
    end;
    output := true;
  end;
  if issue.op = BANK_WRITE then
    assert miss_buffer[issue.id].valid "bank write for a free miss buffer";
    data[issue.set][issue.way][issue.beat] := issue.line;
    miss_buffer[issue.id].written[issue.beat] := true;
    if miss_buffer[issue.id].written[0] & miss_buffer[issue.id].written[1] then
      clear_miss_buffer(miss_buffer[issue.id]);
    end;
  end;

  -- Load the issue register
  if fill_in.valid then
    next_issue.op := BANK_WRITE;
    next_issue.set := miss_buffer[fill_in.id].set;
    next_issue.way := miss_buffer[fill_in.id].way;
    next_issue.beat := fill_in.beat;
    next_issue.line := fill_in.line;
    undefine next_issue.age;
    next_issue.id := fill_in.id;
  elsif head_issues | bypass then
    next_issue.op := BANK_READ;
    if head_issues then
      next_issue.set := head.set;
      next_issue.way := head.way;
      next_issue.line := head.line;
      next_issue.age := head.age;
    else
      next_issue.set := set;
      next_issue.way := hit_way;
      next_issue.line := s2.line;
      next_issue.age := s2.age;
    end;
    undefine next_issue.beat;
    undefine next_issue.id;
  else
    clear_issue(next_issue);
  end;

  -- Move the queue
  if head_issues then
    for q: 0..QUEUE_DEPTH-2 do
      queue[q] := queue[q+1];
    end;
    clear_queue_entry(queue[QUEUE_DEPTH-1]);
    queue_count := queue_count - 1;
  end;
  if enqueue then
    queue[queue_count].valid := true;
    queue[queue_count].set := set;
    queue[queue_count].way := hit_way;
    queue[queue_count].line := s2.line;
    queue[queue_count].age := s2.age;
    queue_count := queue_count + 1;
  end;

  -- Allocate and send
  if allocate | commit then
    miss_buffer[id].valid := true;
    miss_buffer[id].set := set;
    miss_buffer[id].way := victim;
    miss_buffer[id].line := s2.line;
    for b: beat_t do
      undefine data[set][victim][b];
    end;
  end;
  if l2_req.valid then
    assert !l2[l2_req.id].busy "L2 receives a request for a busy miss buffer id";
    assert l2_owed < CREDITS "L2 receives a request without a credit";
    l2[l2_req.id].busy := true;
    l2[l2_req.id].line := l2_req.line;
    l2_owed := l2_owed + 1;
  end;
  if CREDIT_AT_ALLOCATION then
    credit_taken := allocate | commit;
  else
    credit_taken := l2_req.valid;
  end;
  if credit_in then
    assert credits < CREDITS | credit_taken "credit count above its reset value";
  end;
  if !credit_in & credit_taken then
    assert credits > 0 "credit count below zero";
  end;
  if credit_in & !credit_taken then
    credits := credits + 1;
  elsif !credit_in & credit_taken then
    credits := credits - 1;
  end;
  if allocate | commit then
    l2_req.valid := true;
    l2_req.id := id;
    l2_req.line := s2.line;
  else
    clear_l2_request(l2_req);
  end;

  -- Capture the L2 inputs
  if fill != 2*MISS_BUFFERS then
    assert miss_buffer[fill / 2].valid "fill for a free miss buffer";
    assert miss_buffer[fill / 2].line = l2[fill / 2].line "fill for another line";
    assert !miss_buffer[fill / 2].written[fill % 2] "fill beat repeated";
    fill_in.valid := true;
    fill_in.id := fill / 2;
    fill_in.beat := fill % 2;
    fill_in.line := l2[fill / 2].line;
    l2[fill / 2].sent[fill % 2] := true;
    if l2[fill / 2].sent[0] & l2[fill / 2].sent[1] then
      clear_l2_entry(l2[fill / 2]);
    end;
  else
    clear_fill(fill_in);
  end;
  credit_in := credit_pulse;
  if credit_pulse then
    l2_owed := l2_owed - 1;
  end;

  -- Load the allocation records
  if allocate then
    alloc_q := new_allocation;
  else
    clear_allocation(alloc_q);
  end;
  if commit then
    prefetch_write := new_allocation;
  end;
  history[1] := history[0];
  history[0] := new_allocation;
  if FORWARD_BY_RECORDS then
    clear_allocation(history[0]);
    clear_allocation(history[1]);
  end;

  -- Load s2, or write the corrections back while it holds
  if s1_moves then
    s2.valid := true;
    s2.prefetch := s1.prefetch;
    s2.line := s1.line;
    if s1.prefetch then
      undefine s2.age;
    else
      s2.age := s1.age;
    end;
    s2.view := s1_view;
  elsif s2_leaves then
    clear_compare(s2);
  elsif s2.valid & FORWARD_BY_RECORDS then
    s2.view := view;
  end;
  s1 := next_s1;
  s0 := next_s0;
  issue := next_issue;

  -- Count the request out
  if accept then
    in_flight := in_flight + 1;
  end;
  if output then
    in_flight := in_flight - 1;
    for k: 0..SKID_DEPTH-1 do
      if skid[k].valid then
        skid[k].age := skid[k].age - 1;
      end;
    end;
    if s0.valid then
      s0.age := s0.age - 1;
    end;
    if s1.valid & !s1.prefetch then
      s1.age := s1.age - 1;
    end;
    if s2.valid & !s2.prefetch then
      s2.age := s2.age - 1;
    end;
    for q: 0..QUEUE_DEPTH-1 do
      if queue[q].valid then
        queue[q].age := queue[q].age - 1;
      end;
    end;
    if issue.op = BANK_READ then
      issue.age := issue.age - 1;
    end;
  end;
end;
end;

-- Properties

-- The macros alone can hold one line in two ways while a prefetch's tag write waits, so the
-- checks apply to the tags as every lookup sees them, with the pending records.
function effective(set: set_t): view_t;
var view: view_t;
begin
  view := tags[set];
  correct(view, set, prefetch_write);
  correct(view, set, alloc_q);
  return view;
end;

function duplicate_free(): boolean;
var view: view_t;
begin
  for s: set_t do
    view := effective(s);
    for v: way_t do
      for w: way_t do
        if v < w & view[v].valid & view[w].valid & view[v].line = view[w].line then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "no two valid ways hold one tag"
  duplicate_free();

invariant "two tag writes pending for one way"
  !(alloc_q.valid & prefetch_write.valid
    & alloc_q.set = prefetch_write.set & alloc_q.way = prefetch_write.way);

invariant "queue entry owns its way"
  forall q: 0..QUEUE_DEPTH-1 do
    queue[q].valid -> holds(queue[q].set, queue[q].way, queue[q].line)
  end;

invariant "pending line owns its way"
  forall i: id_t do
    miss_buffer[i].valid -> holds(miss_buffer[i].set, miss_buffer[i].way, miss_buffer[i].line)
  end;

invariant "one miss buffer per way"
  forall i: id_t do forall j: id_t do
    (i != j & miss_buffer[i].valid & miss_buffer[j].valid)
      -> !(miss_buffer[i].set = miss_buffer[j].set & miss_buffer[i].way = miss_buffer[j].way)
  end end;

invariant "credits conserved"
  credits + l2_owed + (credit_in ? 1 : 0)
    + ((CREDIT_AT_ALLOCATION & l2_req.valid) ? 1 : 0) = CREDITS;

-- A drained pipeline at the end of the workload is where a run ends, so it is no deadlock.
-- Every other state whose edges all lead back to itself is reported as a deadlock.
assume "workload still running"
  !(requests_left = 0 & prefetches_left = 0
    & skid_count = 0 & !s0.valid & !s1.valid & !s2.valid & queue_count = 0 & issue.op = BANK_IDLE
    & !alloc_q.valid & !prefetch_write.valid & !candidate.valid & !west.valid & !fill_in.valid
    & !l2_req.valid & !credit_in & l2_owed = 0
    & forall i: id_t do !miss_buffer[i].valid & !l2[i].busy end);
