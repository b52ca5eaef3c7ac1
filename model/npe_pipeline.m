-- Walk start and dedup pipeline

const
  NODES: 3;
  KEYS: 3;
  WALKS: 3;
  BLOCKS: 3;
  PLACES: 4;
  FRONTIER: 5;
  RUNS: 1;
  ENTRIES: 2;
  SLOTS: 3;
  WAYS: 2;
  ATTACH: 1;
  PIN_MAX: 2;
  QUEUE: 2;
  DESCRIPTORS: 3;
  MAX_DEPTH: 2;
  MAX_CHILDREN: 2;

type
  node_t: 0..NODES-1;
  key_t: 0..KEYS-1;
  walk_t: 0..WALKS-1;
  block_t: 0..BLOCKS-1;
  place_t: 0..PLACES-1;
  count_t: 0..PLACES;
  depth_t: 0..MAX_DEPTH;
  entry_t: 0..ENTRIES-1;
  way_t: 0..WAYS-1;
  frontier_index_t: 0..FRONTIER-1;
  frontier_count_t: 0..FRONTIER;
  run_index_t: 0..RUNS-1;
  run_count_t: 0..RUNS;
  run_length_t: 1..MAX_CHILDREN;
  slot_index_t: 0..SLOTS-1;
  slot_count_t: 0..SLOTS;
  queue_index_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  pin_t: 0..PIN_MAX;
  attach_t: 0..ATTACH;
  sent_t: 0..DESCRIPTORS;

  read_t: enum { READ_WAIT, READ_HEADER, READ_DONE };
  copy_t: enum { COPY_IDLE, COPY_OWNER, COPY_WAITER };
  fsm_t: enum { FSM_IDLE, END_READ, END_WRITE, END_OWNER, END_ATTACHED,
                START_READ, START_DECIDE, START_INVALIDATE, START_PUSH };

  frontier_entry_t: record
    walk: walk_t;
    depth: depth_t;
    node: node_t;
  end;

  -- a root, or the children of one header, which leave in push order
  run_r: record
    walk: walk_t;
    depth: depth_t;
    count: run_length_t;
    nodes: array [0..MAX_CHILDREN-1] of node_t;
  end;

  request_t: record
    valid: boolean;
    walk: walk_t;
    place: place_t;
    depth: depth_t;
    node: node_t;
  end;

  header_t: record
    valid: boolean;
    walk: walk_t;
    depth: depth_t;
    node: node_t;
  end;

  entry_r: record
    valid: boolean;
    closed: boolean;
    node: node_t;
    read: read_t;
    owner_walk: walk_t;
    owner_place: place_t;
    owner_depth: depth_t;
    owner_decoded: boolean;
    owner_copied: boolean;
    waiter: boolean;
    waiter_walk: walk_t;
    waiter_place: place_t;
    waiter_depth: depth_t;
    waiter_decoded: boolean;
    waiter_copied: boolean;
  end;

  walk_r: record
    active: boolean;
    key: key_t;
    block: block_t;
    pushed: count_t;
    popped: count_t;
    next_decode: count_t;
    decoded: count_t;
    drained: count_t;
    attached: attach_t;
  end;

  copy_r: record
    walk: walk_t;
    place: place_t;
    node: node_t;
  end;

  way_r: record
    valid: boolean;
    key: key_t;
    block: block_t;
  end;

  pointer_r: record
    valid: boolean;
    way: way_t;
  end;

  engine_r: record
    queue: array [queue_index_t] of key_t;
    queue_count: queue_count_t;

    fsm: fsm_t;
    fsm_walk: walk_t;
    walks: array [walk_t] of walk_r;
    attach_count: attach_t;
    ring: block_t;
    pins: array [block_t] of pin_t;
    ways: array [way_t] of way_r;
    reverse: array [block_t] of pointer_r;
    victim: way_t;

    frontier: array [frontier_index_t] of frontier_entry_t;
    frontier_count: frontier_count_t;
    runs: array [run_index_t] of run_r;
    run_count: run_count_t;
    head: header_t;
    pop_seen: boolean;
    request: request_t;
    header: header_t;

    entries: array [entry_t] of entry_r;
    slots: slot_count_t;
    burst: boolean;
    burst_entry: entry_t;
    beat0: node_t;
    beat1: node_t;
    copy: copy_t;
    copy_entry: entry_t;

    staged: array [slot_index_t] of copy_r;
    staged_count: slot_count_t;
  end;

  sm_r: record
    sent: sent_t;
    waiting: array [key_t] of sent_t;
    held: array [block_t] of pin_t;
    data: array [block_t] of array [place_t] of node_t;
  end;

var
  size: count_t;
  window: block_t;
  reference: array [key_t] of array [place_t] of node_t;
  reference_depth: array [key_t] of array [place_t] of depth_t;
  reference_length: array [key_t] of count_t;
  e: engine_r;
  sm: sm_r;

-- Node graph: each node points at the other two, so that walks share nodes
-- and a node can take two places in one treelet

function child(n: node_t; i: 0..MAX_CHILDREN-1): node_t;
begin
  return (n + 1 + i) % NODES;
end;

-- Treelet keys: root 0 to depth 2, root 1 to depth 2, root 1 alone

function key_root(k: key_t): node_t;
begin
  if k = 0 then
    return 0;
  endif;
  return 1;
end;

function key_depth(k: key_t): depth_t;
begin
  if k = 2 then
    return 0;
  endif;
  return 2;
end;

-- Walk a treelet breadth-first for its length, or for the node or depth at one place

function bfs(k: key_t; place: count_t; what: 0..2): count_t;
var
  list: array [place_t] of node_t;
  depth: array [place_t] of depth_t;
  length: count_t;
  head: count_t;
begin
  list[0] := key_root(k);
  depth[0] := 0;
  length := 1;
  head := 0;
  while head < length do
    if depth[head] < key_depth(k) then
      for i := 0 to MAX_CHILDREN - 1 do
        if length < size then
          list[length] := child(list[head], i);
          depth[length] := depth[head] + 1;
          length := length + 1;
        endif;
      endfor;
    endif;
    head := head + 1;
  endwhile;
  if what = 0 then
    return length;
  elsif what = 1 then
    return list[place];
  endif;
  return depth[place];
end;

function block_holds(b: block_t; k: key_t): boolean;
begin
  for p: place_t do
    if p < reference_length[k] then
      if isundefined(sm.data[b][p]) then
        return false;
      endif;
      if sm.data[b][p] != reference[k][p] then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function walk_done(w: walk_r): boolean;
begin
  return w.active & w.pushed > 0 & w.decoded = w.pushed & w.drained = w.pushed;
end;

function header_ready(x: entry_r; waiter: boolean; next_owner: count_t; next_waiter: count_t): boolean;
begin
  if !x.valid then
    return false;
  endif;
  if x.read != READ_DONE then
    return false;
  endif;
  if waiter then
    return x.waiter & !x.waiter_decoded & x.waiter_place = next_waiter;
  endif;
  return !x.owner_decoded & x.owner_place = next_owner;
end;

-- A walk reserves its block's places at start and gives one back with each pop

function reservation(w: walk_r): count_t;
begin
  return size - w.popped;
end;

function reserved_sum(x: engine_r): 0..PLACES * WALKS;
var
  sum: 0..PLACES * WALKS;
begin
  sum := 0;
  for w: walk_t do
    if x.walks[w].active then
      sum := sum + reservation(x.walks[w]);
    endif;
  endfor;
  return sum;
end;

function active_walks(x: engine_r): 0..WALKS;
var
  count: 0..WALKS;
begin
  count := 0;
  for w: walk_t do
    if x.walks[w].active then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function unpopped(x: engine_r): 0..PLACES * WALKS;
var
  count: 0..PLACES * WALKS;
begin
  count := 0;
  for w: walk_t do
    if x.walks[w].active then
      count := count + x.walks[w].pushed - x.walks[w].popped;
    endif;
  endfor;
  return count;
end;

-- Entries in the FIFO, the priority queue and the head register

function occupancy(x: engine_r): 0..FRONTIER + RUNS * MAX_CHILDREN + 1;
var
  count: 0..FRONTIER + RUNS * MAX_CHILDREN + 1;
begin
  count := x.frontier_count;
  for r: run_index_t do
    if r < x.run_count then
      count := count + x.runs[r].count;
    endif;
  endfor;
  if x.head.valid then
    count := count + 1;
  endif;
  return count;
end;

procedure clear_entry(var x: entry_r);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_walk(var w: walk_r);
begin
  undefine w;
  w.active := false;
end;

-- Take a completion at the SM and check its block

procedure complete(k: key_t; b: block_t; count: count_t);
begin
  assert sm.waiting[k] > 0 "completion that no descriptor waits for";
  sm.waiting[k] := sm.waiting[k] - 1;
  assert count = reference_length[k] "completion count differs from the treelet";
  assert block_holds(b, k) "completed block does not hold the breadth-first list of its key";
  sm.held[b] := sm.held[b] + 1;
end;

ruleset block_size: 2..PLACES; window_blocks: 2..BLOCKS do
startstate "reset"
begin
  undefine e;
  undefine sm;
  size := block_size;
  window := window_blocks - 1;
  for k: key_t do
    reference_length[k] := bfs(k, 0, 0);
    for p: place_t do
      if p < reference_length[k] then
        reference[k][p] := bfs(k, p, 1);
        reference_depth[k][p] := bfs(k, p, 2);
      else
        undefine reference[k][p];
        undefine reference_depth[k][p];
      endif;
    endfor;
  endfor;

  e.queue_count := 0;
  e.fsm := FSM_IDLE;
  for w: walk_t do
    clear_walk(e.walks[w]);
  endfor;
  e.attach_count := 0;
  e.ring := 0;
  for b: block_t do
    e.pins[b] := 0;
    e.reverse[b].valid := false;
  endfor;
  for v: way_t do
    e.ways[v].valid := false;
  endfor;
  e.victim := 0;
  e.frontier_count := 0;
  e.run_count := 0;
  e.head.valid := false;
  e.pop_seen := false;
  e.request.valid := false;
  e.header.valid := false;
  for x: entry_t do
    clear_entry(e.entries[x]);
  endfor;
  e.slots := 0;
  e.burst := false;
  e.copy := COPY_IDLE;
  e.staged_count := 0;

  sm.sent := 0;
  for k: key_t do
    sm.waiting[k] := 0;
  endfor;
  for b: block_t do
    sm.held[b] := 0;
  endfor;
end;
endruleset;

-- One core cycle. The SM may send a descriptor of key `descriptor` (KEYS:
-- none). L2 may return beat 0 of entry `beat`'s read, or beat 1 of the open
-- burst (ENTRIES), or nothing (ENTRIES + 1). Shared memory may take a node
-- (`credit`), and the SM may release block `release` (BLOCKS: none).

ruleset descriptor: 0..KEYS; beat: 0..ENTRIES+1; credit: boolean; release: 0..BLOCKS do
rule "cycle"
  (descriptor = KEYS | (sm.sent < DESCRIPTORS & e.queue_count < QUEUE)) &
  (beat = ENTRIES + 1 |
   (beat = ENTRIES & e.burst) |
   (beat < ENTRIES & !e.burst & e.entries[beat].valid & e.entries[beat].read = READ_WAIT &
    -- beat 0 waits while the beat registers hold a node with a copy still to write
    (e.copy = COPY_IDLE | e.copy = COPY_WAITER |
     (e.copy = COPY_OWNER & !e.entries[e.copy_entry].waiter)))) &
  (release = BLOCKS | sm.held[release] > 0)
==>
var
  now: engine_r;
  k: key_t;
  w: walk_t;
  b: block_t;
  x: entry_t;
  found: boolean;
  accept: boolean;
  match_found: boolean;
  match: entry_t;
  free_found: boolean;
  free_entry: entry_t;
  popped: boolean;
  queue_pop: boolean;
  root_push: boolean;
  take_header: boolean;
  select_found: boolean;
  select_entry: entry_t;
  select_waiter: boolean;
  children: 0..MAX_CHILDREN;
  reserved: 0..PLACES * WALKS + 1;
  pushes: array [0..MAX_CHILDREN-1] of frontier_entry_t;
  push_count: 0..MAX_CHILDREN;
  to_priority: boolean;
  r: run_count_t;
  staged: copy_r;
  stage_write: boolean;
  drained: copy_r;
  drain: boolean;
  slot_taken: 0..1;
  pin: array [block_t] of 0..1;
begin
  now := e;
  for bb: block_t do
    pin[bb] := 0;
  endfor;
  push_count := 0;
  to_priority := false;
  slot_taken := 0;
  stage_write := false;
  drain := false;

  -- Choose the decoder's next header from this cycle's state
  select_found := false;
  for xx: entry_t do
    if !select_found & now.entries[xx].valid then
      if header_ready(now.entries[xx], false, now.walks[now.entries[xx].owner_walk].next_decode, 0) then
        select_found := true;
        select_entry := xx;
        select_waiter := false;
      elsif now.entries[xx].waiter then
        if header_ready(now.entries[xx], true, 0, now.walks[now.entries[xx].waiter_walk].next_decode) then
          select_found := true;
          select_entry := xx;
          select_waiter := true;
        endif;
      endif;
    endif;
  endfor;

  -- Serve walk end and walk start, one residency access at a time
  root_push := false;
  queue_pop := false;
  switch now.fsm
  case FSM_IDLE:
    found := false;
    for ww: walk_t do
      if !found & walk_done(now.walks[ww]) then
        found := true;
        e.fsm_walk := ww;
        e.fsm := END_READ;
      endif;
    endfor;
    if !found & now.queue_count > 0 then
      e.fsm := START_READ;
    endif;

  case END_READ:
    e.fsm := END_WRITE;

  case END_WRITE:
    -- write the entry into an empty way, else into the round-robin victim
    w := now.fsm_walk;
    b := now.walks[w].block;
    found := false;
    for v: way_t do
      if !found & !now.ways[v].valid then
        found := true;
        x := v;
      endif;
    endfor;
    if !found then
      x := now.victim;
      e.reverse[now.ways[x].block].valid := false;
      undefine e.reverse[now.ways[x].block].way;
      e.victim := (now.victim + 1) % WAYS;
      cover "walk end evicts a resident treelet" true;
    endif;
    e.ways[x].valid := true;
    e.ways[x].key := now.walks[w].key;
    e.ways[x].block := b;
    e.reverse[b].valid := true;
    e.reverse[b].way := x;
    e.fsm := END_OWNER;

  case END_OWNER:
    w := now.fsm_walk;
    b := now.walks[w].block;
    complete(now.walks[w].key, b, now.walks[w].pushed);
    pin[b] := 1;
    if now.walks[w].attached > 0 then
      e.fsm := END_ATTACHED;
    else
      clear_walk(e.walks[w]);
      undefine e.fsm_walk;
      e.fsm := FSM_IDLE;
    endif;

  case END_ATTACHED:
    w := now.fsm_walk;
    b := now.walks[w].block;
    complete(now.walks[w].key, b, now.walks[w].pushed);
    pin[b] := 1;
    e.attach_count := now.attach_count - 1;
    if now.walks[w].attached = 1 then
      clear_walk(e.walks[w]);
      undefine e.fsm_walk;
      e.fsm := FSM_IDLE;
    else
      e.walks[w].attached := now.walks[w].attached - 1;
    endif;

  case START_READ:
    e.fsm := START_DECIDE;

  case START_DECIDE:
    -- a start that cannot go on returns to idle, so that walk ends are served
    k := now.queue[0];
    e.fsm := FSM_IDLE;
    accept := false;

    -- attach to an active walk of the same key
    found := false;
    for ww: walk_t do
      if now.walks[ww].active then
        if now.walks[ww].key = k then
          found := true;
          w := ww;
        endif;
      endif;
    endfor;
    if found then
      if now.attach_count < ATTACH then
        e.walks[w].attached := now.walks[w].attached + 1;
        e.attach_count := now.attach_count + 1;
        accept := true;
        cover "descriptor attaches to an active walk" true;
      else
        cover "attach waits for an attach entry" true;
      endif;
    else

      -- complete from the residency table
      for v: way_t do
        if now.ways[v].valid then
          if now.ways[v].key = k then
            found := true;
            b := now.ways[v].block;
          endif;
        endif;
      endfor;
      if found then
        if now.pins[b] < PIN_MAX then
          complete(k, b, reference_length[k]);
          pin[b] := 1;
          accept := true;
          cover "descriptor hits a resident treelet" true;
        else
          cover "hit waits for a pin to be released" true;
        endif;
      else

        -- start a walk with a free slot, frontier room, and a ring block that is neither active nor pinned
        -- The reservation counter takes a pop one cycle late.
        found := false;
        reserved := reserved_sum(now);
        if now.pop_seen then
          reserved := reserved + 1;
        endif;
        for ww: walk_t do
          if !now.walks[ww].active & !found then
            found := true;
            w := ww;
          endif;
        endfor;
        b := now.ring;
        cover "start waits for frontier room with a walk slot free"
          found & reserved + size > FRONTIER;
        cover "start waits only for the pop that the counter has not yet taken"
          found & reserved + size = FRONTIER + 1 & now.pop_seen;
        cover "start fits only because running walks have given back places"
          found & reserved + size <= FRONTIER & (active_walks(now) + 1) * size > FRONTIER;
        cover "start waits for a ring block that an active walk owns"
          exists ww: walk_t do now.walks[ww].active & now.walks[ww].block = b endexists;
        cover "start waits for a pinned ring block"
          now.pins[b] > 0;
        cover "start of a root that is resident with another depth"
          exists v: way_t do now.ways[v].valid & key_root(now.ways[v].key) = key_root(k) endexists;
        if found & reserved + size <= FRONTIER & now.pins[b] = 0 &
           !(exists ww: walk_t do now.walks[ww].active & now.walks[ww].block = b endexists) then
          accept := true;
          e.walks[w].active := true;
          e.walks[w].key := k;
          e.walks[w].block := b;
          e.walks[w].pushed := 0;
          e.walks[w].popped := 0;
          e.walks[w].next_decode := 0;
          e.walks[w].decoded := 0;
          e.walks[w].drained := 0;
          e.walks[w].attached := 0;
          if now.ring = window then
            e.ring := 0;
          else
            e.ring := now.ring + 1;
          endif;
          e.fsm_walk := w;
          if now.reverse[b].valid then
            e.fsm := START_INVALIDATE;
            cover "start removes the residency entry of its block" true;
          else
            e.fsm := START_PUSH;
          endif;
        endif;
      endif;
    endif;

    queue_pop := accept;

  case START_INVALIDATE:
    b := now.walks[now.fsm_walk].block;
    x := now.reverse[b].way;
    e.ways[x].valid := false;
    undefine e.ways[x].key;
    undefine e.ways[x].block;
    e.reverse[b].valid := false;
    undefine e.reverse[b].way;
    e.fsm := START_PUSH;

  case START_PUSH:
    w := now.fsm_walk;
    root_push := true;
    pushes[0].walk := w;
    pushes[0].depth := 0;
    pushes[0].node := key_root(now.walks[w].key);
    push_count := 1;
    to_priority := now.run_count < RUNS;
    cover "root goes to the FIFO while the priority queue is full" now.run_count = RUNS;
    e.walks[w].pushed := 1;
    for p: place_t do
      undefine sm.data[now.walks[w].block][p];
    endfor;
    undefine e.fsm_walk;
    e.fsm := FSM_IDLE;
  endswitch;

  -- Pop the served queue head, then take a new descriptor
  if queue_pop then
    for q: queue_index_t do
      if q + 1 < now.queue_count then
        e.queue[q] := now.queue[q + 1];
      endif;
    endfor;
    e.queue_count := now.queue_count - 1;
    undefine e.queue[e.queue_count];
  endif;
  if descriptor < KEYS then
    e.queue[e.queue_count] := descriptor;
    e.queue_count := e.queue_count + 1;
    sm.sent := sm.sent + 1;
    sm.waiting[descriptor] := sm.waiting[descriptor] + 1;
  endif;

  -- Compare the request with every open entry, then attach a waiter or allocate
  accept := false;
  if now.request.valid then
    match_found := false;
    free_found := false;
    for xx: entry_t do
      if now.entries[xx].valid then
        if !now.entries[xx].closed & now.entries[xx].node = now.request.node then
          assert !match_found "two open tracker entries for one node";
          match_found := true;
          match := xx;
        endif;
      elsif !free_found then
        free_found := true;
        free_entry := xx;
      endif;
    endfor;
    if match_found then
      -- the entry whose owner copy is written while beat 0 of the next node loads takes no waiter
      if !now.entries[match].waiter & now.slots < SLOTS &
         !(now.copy = COPY_OWNER & now.copy_entry = match & beat < ENTRIES) then
        accept := true;
        slot_taken := 1;
        e.entries[match].waiter := true;
        e.entries[match].waiter_walk := now.request.walk;
        e.entries[match].waiter_place := now.request.place;
        e.entries[match].waiter_depth := now.request.depth;
        e.entries[match].waiter_decoded := false;
        e.entries[match].waiter_copied := false;
        cover "walk waits on a node in flight for another walk"
          now.entries[match].owner_walk != now.request.walk;
        cover "walk waits on its own node in flight"
          now.entries[match].owner_walk = now.request.walk;
        cover "waiter attaches after the owner's header was decoded"
          now.entries[match].owner_decoded | (select_found & select_entry = match & !select_waiter);
        cover "waiter attaches in the cycle of the owner copy"
          now.copy = COPY_OWNER & now.copy_entry = match;
      else
        cover "dedup stalls on an entry that already has a waiter" now.entries[match].waiter;
        cover "dedup stalls on the owner copy while beat 0 loads"
          !now.entries[match].waiter & now.copy = COPY_OWNER & now.copy_entry = match;
      endif;
    elsif free_found & now.slots < SLOTS then
      accept := true;
      slot_taken := 1;
      e.entries[free_entry].valid := true;
      e.entries[free_entry].closed := false;
      e.entries[free_entry].node := now.request.node;
      e.entries[free_entry].read := READ_WAIT;
      e.entries[free_entry].owner_walk := now.request.walk;
      e.entries[free_entry].owner_place := now.request.place;
      e.entries[free_entry].owner_depth := now.request.depth;
      e.entries[free_entry].owner_decoded := false;
      e.entries[free_entry].owner_copied := false;
      e.entries[free_entry].waiter := false;
      cover "request allocates a second entry for a node whose first entry is closed"
        exists xx: entry_t do now.entries[xx].valid & now.entries[xx].node = now.request.node endexists;
    else
      cover "dedup stalls with every tracker entry busy" !free_found;
      cover "dedup stalls with every staging slot reserved" now.slots = SLOTS;
    endif;
  endif;

  -- Give the head entry its walk's next place at the pop stage
  popped := false;
  if accept then
    e.request.valid := false;
    undefine e.request.walk;
    undefine e.request.place;
    undefine e.request.depth;
    undefine e.request.node;
  endif;
  if (!now.request.valid | accept) & now.head.valid then
    popped := true;
    w := now.head.walk;
    assert now.head.node = reference[now.walks[w].key][now.walks[w].popped] &
           now.head.depth = reference_depth[now.walks[w].key][now.walks[w].popped]
           "walk leaves the frontier out of breadth-first order";
    e.request.valid := true;
    e.request.walk := w;
    e.request.place := now.walks[w].popped;
    e.request.depth := now.head.depth;
    e.request.node := now.head.node;
    e.walks[w].popped := now.walks[w].popped + 1;
    e.head.valid := false;
    undefine e.head.walk;
    undefine e.head.depth;
    undefine e.head.node;
  endif;
  e.pop_seen := popped;

  -- Load the head register, from the priority queue whenever it holds an entry
  if !now.head.valid | popped then
    if now.run_count > 0 then
      e.head.valid := true;
      e.head.walk := now.runs[0].walk;
      e.head.depth := now.runs[0].depth;
      e.head.node := now.runs[0].nodes[0];
      cover "a run is taken ahead of older entries of other walks in the FIFO"
        exists i: frontier_index_t do i < now.frontier_count & now.frontier[i].walk != now.runs[0].walk endexists;
      if now.runs[0].count > 1 then
        for i := 0 to MAX_CHILDREN - 2 do
          if i + 1 < now.runs[0].count then
            e.runs[0].nodes[i] := now.runs[0].nodes[i + 1];
          endif;
        endfor;
        undefine e.runs[0].nodes[now.runs[0].count - 1];
        e.runs[0].count := now.runs[0].count - 1;
      else
        for r: run_index_t do
          if r + 1 < now.run_count then
            e.runs[r] := now.runs[r + 1];
          endif;
        endfor;
        e.run_count := now.run_count - 1;
        undefine e.runs[e.run_count];
      endif;
    elsif now.frontier_count > 0 then
      e.head.valid := true;
      e.head.walk := now.frontier[0].walk;
      e.head.depth := now.frontier[0].depth;
      e.head.node := now.frontier[0].node;
      for i: frontier_index_t do
        if i + 1 < now.frontier_count then
          e.frontier[i] := now.frontier[i + 1];
        endif;
      endfor;
      e.frontier_count := now.frontier_count - 1;
      undefine e.frontier[e.frontier_count];
    endif;
  endif;

  -- Push the registered header's children, cut to the depth limit and the remaining places
  take_header := !now.header.valid;
  if now.header.valid then
    w := now.header.walk;
    children := 0;
    if now.header.depth < key_depth(now.walks[w].key) then
      children := MAX_CHILDREN;
      if children > size - now.walks[w].pushed then
        children := size - now.walks[w].pushed;
      endif;
    endif;
    -- The reservations leave room for every child, so the decoder never waits on
    -- a full frontier while it holds a tracker entry's header.
    assert occupancy(now) + children <= FRONTIER "decoder waits for frontier room";
    cover "children of several walks fill every reserved entry while every tracker entry is busy"
      children > 0 & occupancy(now) + children = reserved_sum(now) & active_walks(now) > 1 &
      forall xx: entry_t do now.entries[xx].valid endforall;
    cover "children leave one frontier entry free, the fewest that the reservations allow"
      children > 0 & occupancy(now) + children + 1 = FRONTIER;
    cover "children leave two frontier entries free while every tracker entry is busy"
      children > 0 & occupancy(now) + children + 2 = FRONTIER &
      forall xx: entry_t do now.entries[xx].valid endforall;
    cover "children take the last places of their walk's reservation while every tracker entry is busy"
      children > 0 & now.walks[w].pushed + children = size & now.walks[w].popped + 1 < size &
      forall xx: entry_t do now.entries[xx].valid endforall;

    -- a root push from walk start takes the cycle
    if !root_push then
      for i := 0 to MAX_CHILDREN - 1 do
        if i < children then
          pushes[i].walk := w;
          pushes[i].depth := now.header.depth + 1;
          pushes[i].node := child(now.header.node, i);
        endif;
      endfor;
      push_count := children;
      to_priority := now.header.depth = 0 & now.run_count < RUNS;
      cover "children of a root go to the FIFO while the priority queue is full"
        children > 0 & now.header.depth = 0 & now.run_count = RUNS;
      e.walks[w].pushed := now.walks[w].pushed + children;
      e.walks[w].decoded := now.walks[w].decoded + 1;
      e.header.valid := false;
      undefine e.header.walk;
      undefine e.header.depth;
      undefine e.header.node;
      take_header := true;
    endif;
  endif;

  -- Append this cycle's pushes, as one run or to the FIFO
  if push_count > 0 & to_priority then
    cover "a run arrives while the head register holds another walk's entry that stays"
      now.head.valid & !popped & now.head.walk != pushes[0].walk;
    r := e.run_count;
    e.runs[r].walk := pushes[0].walk;
    e.runs[r].depth := pushes[0].depth;
    e.runs[r].count := push_count;
    for i := 0 to MAX_CHILDREN - 1 do
      if i < push_count then
        e.runs[r].nodes[i] := pushes[i].node;
      endif;
    endfor;
    e.run_count := e.run_count + 1;
  else
    for i := 0 to MAX_CHILDREN - 1 do
      if i < push_count then
        assert e.frontier_count < FRONTIER "frontier overflow";
        e.frontier[e.frontier_count] := pushes[i];
        e.frontier_count := e.frontier_count + 1;
      endif;
    endfor;
  endif;
  assert occupancy(e) <= FRONTIER "frontier overflow";

  -- Register the header chosen above, in place order
  if take_header & select_found then
    x := select_entry;
    e.header.valid := true;
    e.header.node := now.entries[x].node;
    if select_waiter then
      w := now.entries[x].waiter_walk;
      e.entries[x].waiter_decoded := true;
      e.header.depth := now.entries[x].waiter_depth;
    else
      w := now.entries[x].owner_walk;
      e.entries[x].owner_decoded := true;
      e.header.depth := now.entries[x].owner_depth;
    endif;
    e.header.walk := w;
    e.walks[w].next_decode := now.walks[w].next_decode + 1;
    cover "a later place returned first and waits for its turn"
      exists xx: entry_t do now.entries[xx].valid & now.entries[xx].read = READ_DONE &
        ((now.entries[xx].owner_walk = w & !now.entries[xx].owner_decoded &
          now.entries[xx].owner_place > now.walks[w].next_decode)) endexists;
  endif;

  -- Write the owner copy, which closes the entry, then the waiter copy
  if now.copy = COPY_OWNER then
    x := now.copy_entry;
    assert now.beat0 = now.beat1 & now.beat0 = now.entries[x].node "staged node is torn or belongs to another read";
    staged.walk := now.entries[x].owner_walk;
    staged.place := now.entries[x].owner_place;
    staged.node := now.beat0;
    stage_write := true;
    e.entries[x].owner_copied := true;
    e.entries[x].closed := true;
    if e.entries[x].waiter then
      e.copy := COPY_WAITER;
    else
      e.copy := COPY_IDLE;
      undefine e.copy_entry;
    endif;
  elsif now.copy = COPY_WAITER then
    x := now.copy_entry;
    assert now.beat0 = now.beat1 & now.beat0 = now.entries[x].node "staged node is torn or belongs to another read";
    staged.walk := now.entries[x].waiter_walk;
    staged.place := now.entries[x].waiter_place;
    staged.node := now.beat0;
    stage_write := true;
    e.entries[x].waiter_copied := true;
    e.copy := COPY_IDLE;
    undefine e.copy_entry;
  endif;

  -- Load a return beat into its entry and the beat registers
  if beat < ENTRIES then
    e.entries[beat].read := READ_HEADER;
    e.beat0 := now.entries[beat].node;
    e.burst := true;
    e.burst_entry := beat;
  elsif beat = ENTRIES then
    x := now.burst_entry;
    assert e.copy = COPY_IDLE "beat 1 loads while a copy of the last node is pending";
    e.entries[x].read := READ_DONE;
    e.beat1 := now.entries[x].node;
    e.burst := false;
    undefine e.burst_entry;
    e.copy := COPY_OWNER;
    e.copy_entry := x;
  endif;

  -- Free an entry that is closed, decoded and copied for every walk on it
  for xx: entry_t do
    if now.entries[xx].valid then
      if now.entries[xx].closed & now.entries[xx].owner_decoded & now.entries[xx].owner_copied &
         (!now.entries[xx].waiter | (now.entries[xx].waiter_decoded & now.entries[xx].waiter_copied)) then
        clear_entry(e.entries[xx]);
      endif;
    endif;
  endfor;

  -- Drain the oldest staged copy into its walk's block
  if credit & now.staged_count > 0 then
    drain := true;
    drained := now.staged[0];
    assert now.walks[drained.walk].active "copy drains for a walk that has ended";
    b := now.walks[drained.walk].block;
    assert now.pins[b] = 0 & sm.held[b] = 0 "node drained into a block that an SM holds";
    assert isundefined(sm.data[b][drained.place]) "place of a block written twice";
    sm.data[b][drained.place] := drained.node;
    e.walks[drained.walk].drained := now.walks[drained.walk].drained + 1;
    for i: slot_index_t do
      if i + 1 < now.staged_count then
        e.staged[i] := now.staged[i + 1];
      endif;
    endfor;
    e.staged_count := now.staged_count - 1;
    undefine e.staged[e.staged_count];
  endif;
  if stage_write then
    e.staged[e.staged_count] := staged;
    e.staged_count := e.staged_count + 1;
  endif;
  if drain then
    e.slots := now.slots + slot_taken - 1;
  else
    e.slots := now.slots + slot_taken;
  endif;

  -- Count this cycle's pins and release
  if release < BLOCKS then
    sm.held[release] := sm.held[release] - 1;
  endif;
  for bb: block_t do
    if release = bb then
      e.pins[bb] := now.pins[bb] + pin[bb] - 1;
    else
      e.pins[bb] := now.pins[bb] + pin[bb];
    endif;
  endfor;
end;
endruleset;

function pending_copies(): 0..2 * ENTRIES;
var
  count: 0..2 * ENTRIES;
begin
  count := 0;
  for x: entry_t do
    if e.entries[x].valid then
      if !e.entries[x].owner_copied then
        count := count + 1;
      endif;
      if e.entries[x].waiter then
        if !e.entries[x].waiter_copied then
          count := count + 1;
        endif;
      endif;
    endif;
  endfor;
  return count;
end;

-- Ownership

invariant "one active walk per block"
  forall w1: walk_t do forall w2: walk_t do
    (w1 != w2 & e.walks[w1].active & e.walks[w2].active) -> e.walks[w1].block != e.walks[w2].block
  endforall endforall;

invariant "a walk's block holds no pin until its completions"
  forall w: walk_t do
    (e.walks[w].active & !(e.fsm = END_ATTACHED & e.fsm_walk = w)) -> e.pins[e.walks[w].block] = 0
  endforall;

invariant "pins count the completions that SMs hold"
  forall b: block_t do e.pins[b] = sm.held[b] endforall;

-- A waiter's walk can end while the owner still waits for its own place.
invariant "tracker entries with a copy or header to come belong to active walks"
  forall x: entry_t do
    e.entries[x].valid ->
      ((!(e.entries[x].owner_decoded & e.entries[x].owner_copied) ->
          e.walks[e.entries[x].owner_walk].active) &
       (e.entries[x].waiter ->
          (!(e.entries[x].waiter_decoded & e.entries[x].waiter_copied) ->
             e.walks[e.entries[x].waiter_walk].active)))
  endforall;

invariant "staging slots match the copies pending and staged"
  e.slots = e.staged_count + pending_copies();

-- Frontier reservation

invariant "walks reserve no more than the frontier holds"
  reserved_sum(e) <= FRONTIER;

invariant "the frontier holds exactly the pushed entries not yet popped"
  occupancy(e) = unpopped(e);

invariant "a walk pushes no more than its block's places"
  forall w: walk_t do e.walks[w].active -> e.walks[w].pushed <= size endforall;

-- Residency entries and reverse pointers

invariant "each resident way has the reverse pointer of its block"
  forall v: way_t do
    e.ways[v].valid -> (e.reverse[e.ways[v].block].valid & e.reverse[e.ways[v].block].way = v)
  endforall;

invariant "each reverse pointer names a resident way of its block"
  forall b: block_t do
    e.reverse[b].valid -> (e.ways[e.reverse[b].way].valid & e.ways[e.reverse[b].way].block = b)
  endforall;

invariant "a resident treelet is in its block"
  forall v: way_t do e.ways[v].valid -> block_holds(e.ways[v].block, e.ways[v].key) endforall;

invariant "no key is resident twice"
  forall v1: way_t do forall v2: way_t do
    (v1 != v2 & e.ways[v1].valid & e.ways[v2].valid) -> e.ways[v1].key != e.ways[v2].key
  endforall endforall;

-- Deadlock

liveness "every descriptor completes"
  sm.sent = DESCRIPTORS & forall k: key_t do sm.waiting[k] = 0 endforall;
