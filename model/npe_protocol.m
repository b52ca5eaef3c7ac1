-- Walk protocol messages

const
  NODES: 3;
  KEYS: 3;
  WALKS: 2;
  BLOCKS: 2;
  PLACES: 3;
  ENTRIES: 2;
  REQUEST_FIFO: 2;
  RETURN_FIFO: 2;
  STAGED: 4;
  CREDITS: 1;
  WAYS: 2;
  ATTACH: 1;
  QUEUE: 1;
  DESCRIPTORS: 3;
  MAX_DEPTH: 2;
  MAX_CHILDREN: 2;
  PIN_MAX: 3;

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
  epoch_t: 0..1;
  pin_t: 0..PIN_MAX;
  sent_t: 0..DESCRIPTORS;

  read_t: enum { READ_QUEUED, READ_HEADER, READ_DONE, READ_LOST };
  status_t: enum { STATUS_OK, STATUS_READ_ERROR };

  -- request FIFO, core to fabric
  request_t: record
    id: entry_t;
    node: node_t;
    epoch: epoch_t;
  end;

  -- return FIFO, fabric to core
  beat_t: record
    id: entry_t;
    last: boolean;
    failed: boolean;
    node: node_t;
    epoch: epoch_t;
  end;

  read_r: record
    valid: boolean;
    node: node_t;
    epoch: epoch_t;
  end;

  entry_r: record
    valid: boolean;
    node: node_t;
    read: read_t;
    failed: boolean;
    owner_walk: walk_t;
    owner_place: place_t;
    owner_decoded: boolean;
    waiter: boolean;
    waiter_walk: walk_t;
    waiter_place: place_t;
    waiter_decoded: boolean;
  end;

  walk_r: record
    active: boolean;
    key: key_t;
    block: block_t;
    places: array [place_t] of node_t;
    depths: array [place_t] of depth_t;
    pushed: count_t;
    requested: count_t;
    decoded: count_t;
    finished: count_t;
    failed: boolean;
    attached: 0..ATTACH;
  end;

  copy_r: record
    walk: walk_t;
    place: place_t;
    node: node_t;
    failed: boolean;
  end;

  way_r: record
    valid: boolean;
    key: key_t;
    block: block_t;
  end;

var
  -- SM side
  sent: sent_t;
  waiting: array [key_t] of sent_t;
  held: array [block_t] of pin_t;

  -- shared memory: contents of each block place, and beats not yet consumed
  memory: array [block_t] of array [place_t] of node_t;
  memory_busy: 0..CREDITS;

  -- core domain
  queue: array [0..QUEUE-1] of key_t;
  queue_count: 0..QUEUE;
  walks: array [walk_t] of walk_r;
  attach_count: 0..ATTACH;
  ring: block_t;
  pins: array [block_t] of pin_t;
  ways: array [way_t] of way_r;
  victim: way_t;
  entries: array [entry_t] of entry_r;
  staged: array [0..STAGED-1] of copy_r;
  staged_count: 0..STAGED;
  slots: 0..STAGED;
  credits: 0..CREDITS;
  epoch: epoch_t;

  -- clock-crossing FIFOs
  requests: array [0..REQUEST_FIFO-1] of request_t;
  request_count: 0..REQUEST_FIFO;
  returns: array [0..RETURN_FIFO-1] of beat_t;
  return_count: 0..RETURN_FIFO;

  -- fabric domain: AR register, outstanding bit per ID, flush after a core reset
  pending: read_r;
  pending_id: entry_t;
  outstanding: array [entry_t] of boolean;
  flush: boolean;

  -- L2: one read per ID, the two beats of a read back to back
  l2: array [entry_t] of read_r;
  l2_burst: boolean;
  l2_burst_id: entry_t;

  resets: 0..1;
  read_errors: 0..1;

-- Node graph: each node points at the other two

function child(n: node_t; i: 0..MAX_CHILDREN-1): node_t;
begin
  return (n + 1 + i) % NODES;
end;

-- Treelet keys: root 0 to depth 2, root 1 alone, root 0 alone

function key_root(k: key_t): node_t;
begin
  if k = 1 then
    return 1;
  endif;
  return 0;
end;

function key_depth(k: key_t): depth_t;
begin
  if k = 0 then
    return 2;
  endif;
  return 0;
end;

-- Walk a treelet breadth-first for its length, or for the node at one place

function bfs(k: key_t; place: count_t; want_length: boolean): count_t;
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
        if length < PLACES then
          list[length] := child(list[head], i);
          depth[length] := depth[head] + 1;
          length := length + 1;
        endif;
      endfor;
    endif;
    head := head + 1;
  endwhile;
  if want_length then
    return length;
  endif;
  return list[place];
end;

function block_holds(b: block_t; k: key_t): boolean;
begin
  for p: place_t do
    if p < bfs(k, 0, true) then
      if isundefined(memory[b][p]) then
        return false;
      endif;
      if memory[b][p] != bfs(k, p, false) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

procedure clear_entry(x: entry_t);
begin
  undefine entries[x];
  entries[x].valid := false;
end;

procedure clear_walk(w: walk_t);
begin
  undefine walks[w];
  walks[w].active := false;
end;

-- Free an entry once it is closed and its header has gone to every walk on it

procedure free_if_done(x: entry_t);
begin
  if entries[x].valid then
    if (entries[x].read = READ_DONE | entries[x].read = READ_LOST) &
       entries[x].owner_decoded &
       (!entries[x].waiter | entries[x].waiter_decoded) then
      clear_entry(x);
    endif;
  endif;
end;

-- Take a completion at the SM and check its block

procedure complete(k: key_t; b: block_t; status: status_t);
begin
  assert waiting[k] > 0 "completion that no descriptor waits for";
  waiting[k] := waiting[k] - 1;
  if status = STATUS_OK then
    assert block_holds(b, k) "completed block does not hold the breadth-first list of its key";
    held[b] := held[b] + 1;
    pins[b] := pins[b] + 1;
  endif;
end;

procedure stage(w: walk_t; p: place_t; n: node_t; failed: boolean);
begin
  assert staged_count < STAGED "staging overflow";
  staged[staged_count].walk := w;
  staged[staged_count].place := p;
  staged[staged_count].node := n;
  staged[staged_count].failed := failed;
  staged_count := staged_count + 1;
end;

procedure clear_fifos();
begin
  undefine requests;
  request_count := 0;
  undefine returns;
  return_count := 0;
end;

procedure clear_core();
begin
  undefine queue;
  queue_count := 0;
  for w: walk_t do
    clear_walk(w);
  endfor;
  attach_count := 0;
  ring := 0;
  for b: block_t do
    pins[b] := 0;
  endfor;
  for v: way_t do
    undefine ways[v];
    ways[v].valid := false;
  endfor;
  victim := 0;
  for x: entry_t do
    clear_entry(x);
  endfor;
  undefine staged;
  staged_count := 0;
  slots := 0;
  credits := CREDITS;
end;

procedure clear_fabric();
begin
  undefine pending;
  pending.valid := false;
  undefine pending_id;
  for x: entry_t do
    outstanding[x] := false;
    undefine l2[x];
    l2[x].valid := false;
  endfor;
  flush := false;
  l2_burst := false;
  undefine l2_burst_id;
end;

procedure clear_sm();
begin
  for k: key_t do
    waiting[k] := 0;
  endfor;
  for b: block_t do
    held[b] := 0;
  endfor;
  undefine memory;
  memory_busy := 0;
end;

startstate "power on"
begin
  sent := 0;
  clear_sm();
  clear_core();
  clear_fabric();
  clear_fifos();
  epoch := 0;
  resets := 0;
  read_errors := 0;
end;

-- Send a descriptor from the SM

ruleset k: key_t do
rule "descriptor"
  sent < DESCRIPTORS & queue_count < QUEUE
==>
begin
  queue[queue_count] := k;
  queue_count := queue_count + 1;
  sent := sent + 1;
  waiting[k] := waiting[k] + 1;
end;
endruleset;

-- Release a block that the SM has finished reading

ruleset b: block_t do
rule "release"
  held[b] > 0
==>
begin
  held[b] := held[b] - 1;
  pins[b] := pins[b] - 1;
end;
endruleset;

-- Start the queue head: attach, complete from the residency table, or start a walk

rule "walk start"
  queue_count > 0
==>
var
  k: key_t;
  found: boolean;
  w: walk_t;
  b: block_t;
  served: boolean;
begin
  k := queue[0];
  served := false;

  found := false;
  for ww: walk_t do
    if walks[ww].active then
      if walks[ww].key = k then
        found := true;
        w := ww;
      endif;
    endif;
  endfor;

  if found then
    if attach_count < ATTACH then
      walks[w].attached := walks[w].attached + 1;
      attach_count := attach_count + 1;
      served := true;
      cover "descriptor attaches to an active walk" true;
    endif;
  else
    for v: way_t do
      if ways[v].valid then
        if ways[v].key = k then
          found := true;
          b := ways[v].block;
        endif;
      endif;
    endfor;
    if found then
      complete(k, b, STATUS_OK);
      served := true;
      cover "descriptor hits a resident treelet" true;
    else
      for ww: walk_t do
        if !walks[ww].active then
          found := true;
          w := ww;
        endif;
      endfor;
      b := ring;
      if found & pins[b] = 0 &
         !(exists ww: walk_t do walks[ww].active & walks[ww].block = b endexists) then
        served := true;
        cover "start of a root that is resident with another depth"
          exists v: way_t do ways[v].valid & key_root(ways[v].key) = key_root(k) endexists;
        cover "start reuses a block whose treelet was resident"
          exists v: way_t do ways[v].valid & ways[v].block = b endexists;

        -- remove the residency entry that names the block
        for v: way_t do
          if ways[v].valid then
            if ways[v].block = b then
              undefine ways[v];
              ways[v].valid := false;
            endif;
          endif;
        endfor;

        walks[w].active := true;
        walks[w].key := k;
        walks[w].block := b;
        undefine walks[w].places;
        undefine walks[w].depths;
        walks[w].places[0] := key_root(k);
        walks[w].depths[0] := 0;
        walks[w].pushed := 1;
        walks[w].requested := 0;
        walks[w].decoded := 0;
        walks[w].finished := 0;
        walks[w].failed := false;
        walks[w].attached := 0;
        ring := (ring + 1) % BLOCKS;
        undefine memory[b];
      endif;
    endif;
  endif;

  if served then
    undefine queue[0];
    queue_count := 0;
  endif;
end;

-- Compare a walk's next place with every open entry, then attach a waiter or allocate

ruleset w: walk_t do
rule "dedup"
  walks[w].active & walks[w].requested < walks[w].pushed
==>
var
  n: node_t;
  p: place_t;
  match_found: boolean;
  match: entry_t;
  free_found: boolean;
  free_entry: entry_t;
begin
  p := walks[w].requested;
  n := walks[w].places[p];
  match_found := false;
  free_found := false;
  for x: entry_t do
    if entries[x].valid then
      if entries[x].node = n & (entries[x].read = READ_QUEUED | entries[x].read = READ_HEADER) then
        match_found := true;
        match := x;
      endif;
    else
      free_found := true;
      free_entry := x;
    endif;
  endfor;

  if match_found then
    if !entries[match].waiter & slots < STAGED then
      slots := slots + 1;
      entries[match].waiter := true;
      entries[match].waiter_walk := w;
      entries[match].waiter_place := p;
      entries[match].waiter_decoded := false;
      walks[w].requested := p + 1;
      cover "walk waits on a node in flight for another walk" entries[match].owner_walk != w;
      cover "walk waits on a root in flight for another walk" entries[match].owner_walk != w & p = 0;
    endif;
  elsif free_found & request_count < REQUEST_FIFO & slots < STAGED then
    slots := slots + 1;
    entries[free_entry].valid := true;
    entries[free_entry].node := n;
    entries[free_entry].read := READ_QUEUED;
    entries[free_entry].failed := false;
    entries[free_entry].owner_walk := w;
    entries[free_entry].owner_place := p;
    entries[free_entry].owner_decoded := false;
    entries[free_entry].waiter := false;
    requests[request_count].id := free_entry;
    requests[request_count].node := n;
    requests[request_count].epoch := epoch;
    request_count := request_count + 1;
    walks[w].requested := p + 1;
    cover "an ID is reused while its read from before a core reset is outstanding"
      outstanding[free_entry] & flush;
  endif;
end;
endruleset;

-- Move the request FIFO head into the AR register

rule "fabric takes a request"
  request_count > 0 & !pending.valid & !flush
==>
begin
  pending.valid := true;
  pending.node := requests[0].node;
  pending.epoch := requests[0].epoch;
  pending_id := requests[0].id;
  for i: 0..REQUEST_FIFO-1 do
    if i + 1 < request_count then
      requests[i] := requests[i + 1];
    endif;
  endfor;
  request_count := request_count - 1;
  undefine requests[request_count];
end;

-- Complete the AR handshake

rule "AR"
  pending.valid
==>
begin
  assert !outstanding[pending_id] "AR on an ID whose earlier read is outstanding";
  assert !l2[pending_id].valid "L2 gets a second read on one ID";
  outstanding[pending_id] := true;
  l2[pending_id].valid := true;
  l2[pending_id].node := pending.node;
  l2[pending_id].epoch := pending.epoch;
  undefine pending;
  pending.valid := false;
  undefine pending_id;
end;

-- Return a beat from L2, which the fabric side drops while it flushes

procedure fabric_beat(x: entry_t; last: boolean; failed: boolean);
begin
  assert outstanding[x] "R beat on an ID with no outstanding read";
  if flush then
    cover "stale beat dropped after a core reset" true;
  else
    assert return_count < RETURN_FIFO "return FIFO overflow";
    returns[return_count].id := x;
    returns[return_count].last := last;
    returns[return_count].failed := failed;
    returns[return_count].node := l2[x].node;
    returns[return_count].epoch := l2[x].epoch;
    return_count := return_count + 1;
  endif;
  if last then
    outstanding[x] := false;
    undefine l2[x];
    l2[x].valid := false;
    if flush & !pending.valid & !(exists y: entry_t do outstanding[y] endexists) then
      flush := false;
    endif;
  endif;
end;

ruleset x: entry_t; failed: boolean do
rule "R beat 0"
  l2[x].valid & !l2_burst & (flush | return_count < RETURN_FIFO) & (!failed | read_errors = 0)
==>
begin
  if failed then
    read_errors := 1;
  endif;
  fabric_beat(x, false, failed);
  l2_burst := true;
  l2_burst_id := x;
end;
endruleset;

ruleset failed: boolean do
rule "R beat 1"
  l2_burst & (flush | return_count < RETURN_FIFO) & (!failed | read_errors = 0)
==>
var
  x: entry_t;
begin
  if failed then
    read_errors := 1;
  endif;
  x := l2_burst_id;
  l2_burst := false;
  undefine l2_burst_id;
  fabric_beat(x, true, failed);
end;
endruleset;

-- Take the return FIFO head on the core side

rule "core takes a beat"
  return_count > 0
==>
var
  beat: beat_t;
  x: entry_t;
begin
  beat := returns[0];
  for i: 0..RETURN_FIFO-1 do
    if i + 1 < return_count then
      returns[i] := returns[i + 1];
    endif;
  endfor;
  return_count := return_count - 1;
  undefine returns[return_count];

  x := beat.id;
  assert beat.epoch = epoch "beat of a read from before a core reset reaches the core";
  assert entries[x].valid "beat for a free tracker entry";
  assert beat.node = entries[x].node "beat carries another node";
  if !beat.last then
    assert entries[x].read = READ_QUEUED "beat 0 that the entry does not expect";
    entries[x].read := READ_HEADER;
    entries[x].failed := beat.failed;
  else
    assert entries[x].read = READ_HEADER "beat 1 that the entry does not expect";
    cover "read fails on the second beat" beat.failed & !entries[x].failed;
    assert !(beat.failed & (entries[x].owner_decoded | (entries[x].waiter & entries[x].waiter_decoded)))
      "children of a failed read were pushed";
    entries[x].read := READ_DONE;
    entries[x].failed := entries[x].failed | beat.failed;
    stage(entries[x].owner_walk, entries[x].owner_place, beat.node, entries[x].failed);
    if entries[x].waiter then
      stage(entries[x].waiter_walk, entries[x].waiter_place, beat.node, entries[x].failed);
    endif;
  endif;
  free_if_done(x);
end;

-- Decode the header at the walk's next decode place and push its children

ruleset w: walk_t; x: entry_t do
rule "decode"
  walks[w].active & entries[x].valid &
  (entries[x].read = READ_DONE | entries[x].read = READ_LOST) &
  ((entries[x].owner_walk = w & !entries[x].owner_decoded & entries[x].owner_place = walks[w].decoded) |
   (entries[x].waiter & entries[x].waiter_walk = w & !entries[x].waiter_decoded &
    entries[x].waiter_place = walks[w].decoded))
==>
var
  p: place_t;
  d: depth_t;
  n: node_t;
begin
  p := walks[w].decoded;
  n := entries[x].node;
  d := walks[w].depths[p];
  cover "a later place returned first and waits for its turn"
    exists y: entry_t do entries[y].valid & y != x &
      (entries[y].read = READ_DONE | entries[y].read = READ_HEADER) &
      entries[y].owner_walk = w & entries[y].owner_place > p endexists;

  -- a failed or lost read has no children
  if !entries[x].failed & d < key_depth(walks[w].key) then
    for i := 0 to MAX_CHILDREN - 1 do
      if walks[w].pushed < PLACES then
        walks[w].places[walks[w].pushed] := child(n, i);
        walks[w].depths[walks[w].pushed] := d + 1;
        walks[w].pushed := walks[w].pushed + 1;
      endif;
    endfor;
  endif;
  if entries[x].failed then
    walks[w].failed := true;
  endif;
  walks[w].decoded := p + 1;
  if entries[x].owner_walk = w & entries[x].owner_place = p then
    entries[x].owner_decoded := true;
  else
    entries[x].waiter_decoded := true;
  endif;
  free_if_done(x);
end;
endruleset;

-- Drain the oldest staged copy into shared memory with a credit

rule "drain"
  staged_count > 0 & credits > 0
==>
var
  c: copy_r;
  b: block_t;
begin
  c := staged[0];
  for j: 0..STAGED-1 do
    if j + 1 < staged_count then
      staged[j] := staged[j + 1];
    endif;
  endfor;
  staged_count := staged_count - 1;
  undefine staged[staged_count];

  assert walks[c.walk].active "copy drains for a walk that has ended";
  b := walks[c.walk].block;
  slots := slots - 1;
  credits := credits - 1;
  assert memory_busy < CREDITS "shared memory gets a beat with no credit";
  memory_busy := memory_busy + 1;
  assert held[b] = 0 "node written into a block that an SM holds";
  assert isundefined(memory[b][c.place]) "place of a block written twice";
  if c.failed then
    walks[c.walk].failed := true;
  else
    memory[b][c.place] := c.node;
  endif;
  walks[c.walk].finished := walks[c.walk].finished + 1;
end;

rule "shared memory returns a credit"
  memory_busy > 0
==>
begin
  memory_busy := memory_busy - 1;
  credits := credits + 1;
end;

-- End a walk: update the residency table, then send the completions

ruleset w: walk_t do
rule "walk end"
  walks[w].active & walks[w].decoded = walks[w].pushed & walks[w].finished = walks[w].pushed
==>
var
  b: block_t;
  k: key_t;
  status: status_t;
  found: boolean;
  v: way_t;
begin
  b := walks[w].block;
  k := walks[w].key;
  if walks[w].failed then
    status := STATUS_READ_ERROR;
    cover "walk ends with a read error" true;
  else
    status := STATUS_OK;
    assert walks[w].pushed = bfs(k, 0, true) "walk pushed another number of places than its treelet has";

    -- write an empty way, else the round-robin victim
    found := false;
    for vv: way_t do
      if !found & !ways[vv].valid then
        found := true;
        v := vv;
      endif;
    endfor;
    if !found then
      v := victim;
      victim := (victim + 1) % WAYS;
    endif;
    ways[v].valid := true;
    ways[v].key := k;
    ways[v].block := b;
  endif;

  complete(k, b, status);
  for a := 1 to ATTACH do
    if a <= walks[w].attached then
      complete(k, b, status);
      attach_count := attach_count - 1;
    endif;
  endfor;
  clear_walk(w);
end;
endruleset;

-- Reset the core domain alone: the fabric side keeps a pending AR and its outstanding bits

rule "core reset"
  resets = 0
==>
begin
  resets := 1;
  clear_core();
  clear_fifos();
  clear_sm();
  epoch := epoch + 1;
  flush := pending.valid | exists x: entry_t do outstanding[x] endexists;
end;

-- Reset the fabric domain alone: L2 forgets its reads, and the core closes every open entry as lost

rule "fabric reset"
  resets = 0
==>
begin
  resets := 1;
  clear_fabric();
  clear_fifos();
  for x: entry_t do
    if entries[x].valid then
      if entries[x].read = READ_QUEUED | entries[x].read = READ_HEADER then
        cover "fabric reset loses a read whose header had arrived" entries[x].read = READ_HEADER;
        assert !(entries[x].owner_decoded | (entries[x].waiter & entries[x].waiter_decoded))
          "children of a lost read were pushed";
        entries[x].read := READ_LOST;
        entries[x].failed := true;
        walks[entries[x].owner_walk].finished := walks[entries[x].owner_walk].finished + 1;
        walks[entries[x].owner_walk].failed := true;
        slots := slots - 1;
        if entries[x].waiter then
          slots := slots - 1;
          walks[entries[x].waiter_walk].finished := walks[entries[x].waiter_walk].finished + 1;
          walks[entries[x].waiter_walk].failed := true;
        endif;
      endif;
      free_if_done(x);
    endif;
  endfor;
end;

-- Idle once every descriptor is served, so that the final state is not taken
-- for a deadlock

rule "quiescent"
  sent = DESCRIPTORS & queue_count = 0 & forall k: key_t do waiting[k] = 0 endforall &
  forall w: walk_t do !walks[w].active endforall
==>
begin
end;

-- Ownership

invariant "one active walk per block"
  forall w1: walk_t do forall w2: walk_t do
    (w1 != w2 & walks[w1].active & walks[w2].active) -> walks[w1].block != walks[w2].block
  endforall endforall;

invariant "no active walk owns a block that an SM holds"
  forall w: walk_t do walks[w].active -> held[walks[w].block] = 0 endforall;

invariant "pins count the completions that SMs hold"
  forall b: block_t do pins[b] = held[b] endforall;

invariant "one open tracker entry per node"
  forall x1: entry_t do forall x2: entry_t do
    (x1 != x2 & entries[x1].valid & entries[x2].valid &
     (entries[x1].read = READ_QUEUED | entries[x1].read = READ_HEADER) &
     (entries[x2].read = READ_QUEUED | entries[x2].read = READ_HEADER)) -> entries[x1].node != entries[x2].node
  endforall endforall;

invariant "a read at L2 belongs to an outstanding ID"
  forall x: entry_t do l2[x].valid -> outstanding[x] endforall;

-- Data

invariant "a resident treelet is in its block"
  forall v: way_t do ways[v].valid -> block_holds(ways[v].block, ways[v].key) endforall;

-- Deadlock

liveness "every descriptor completes"
  sent = DESCRIPTORS & forall k: key_t do waiting[k] = 0 endforall &
  forall w: walk_t do !walks[w].active endforall;
