const
  CHILDREN: 2;
  PARENTS: 2;
  QUEUE: 2;
  RING_WAIT: 2;
  -- false gives the hold rules without reservations, which starve a forced
  -- refresh and, with forced refreshes close together, a ring request
  RESERVE: true;
  HEAD_LIMIT: 21;
  RING_LIMIT: 13;
  FORCED_LIMIT: 10;

type
  child_t: 0..CHILDREN - 1;
  parent_t: 0..PARENTS - 1;
  stage_t: 2..6;
  slot_t: 0..QUEUE - 1;
  count_t: 0..QUEUE;
  lag_t: 0..3;
  sweep_t: 0..CHILDREN;

  kind_t: enum { DESCRIPTOR, REFRESH, SWEEP, CHILD_CONFIG, PARENT_CONFIG,
                 PARENT_MAP, CHILD_READ, PARENT_READ };

  descriptor_t: record
    valid: boolean;
    child: child_t;
    parent: parent_t;
  end;

  -- an access in S2 to S6
  access_t: record
    valid: boolean;
    kind: kind_t;
    child: child_t;
    parent: parent_t;
    write_child: boolean;
    write_parent: boolean;
    fresh_child: boolean;
    fresh_parent: boolean;
  end;

  request_t: record
    valid: boolean;
    kind: kind_t;
    child: child_t;
    parent: parent_t;
    waited: 0..RING_WAIT;
    age: 0..RING_LIMIT;
  end;

var
  arriving: descriptor_t;
  queue: array [slot_t] of descriptor_t;
  pipe: array [stage_t] of access_t;
  request: request_t;
  parent_map: array [child_t] of parent_t;
  -- the lag of an entry counts writes that have issued but are not yet
  -- stored, so an access that issues at a lag of 0 reads the latest version
  child_lag: array [child_t] of lag_t;
  parent_lag: array [parent_t] of lag_t;
  sweep_next: sweep_t;
  refresh_next: child_t;
  forced: boolean;
  -- a write-back restarts the age of an entry, so each child falls due at
  -- most once within any horizon the model can reach
  forced_spent: array [child_t] of boolean;
  forced_wait: 0..FORCED_LIMIT;
  head_wait: 0..HEAD_LIMIT;
  corrected: boolean;

procedure empty_descriptor(var d: descriptor_t);
begin
  undefine d;
  d.valid := false;
end;

procedure empty_access(var a: access_t);
begin
  undefine a;
  a.valid := false;
end;

function refresh_parent(c: child_t): parent_t;
begin
  return c % PARENTS;
end;

function has_child(kind: kind_t): boolean;
begin
  return kind = DESCRIPTOR | kind = REFRESH | kind = SWEEP
       | kind = CHILD_CONFIG | kind = PARENT_MAP | kind = CHILD_READ;
end;

function has_parent(kind: kind_t): boolean;
begin
  return kind = DESCRIPTOR | kind = REFRESH | kind = SWEEP
       | kind = PARENT_CONFIG | kind = PARENT_READ;
end;

-- accesses whose write-back is ordered, as opposed to a refresh
function writes_child(kind: kind_t): boolean;
begin
  return kind = DESCRIPTOR | kind = SWEEP | kind = CHILD_CONFIG;
end;

function writes_parent(kind: kind_t): boolean;
begin
  return kind = DESCRIPTOR | kind = SWEEP | kind = PARENT_CONFIG;
end;

function queued(): count_t;
var count: count_t;
begin
  count := 0;
  for s: slot_t do
    if queue[s].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function ring_in_flight(): boolean;
begin
  for s: stage_t do
    if pipe[s].valid & pipe[s].kind != DESCRIPTOR & pipe[s].kind != REFRESH
       & pipe[s].kind != SWEEP then
      return true;
    end;
  end;
  return false;
end;

-- a descriptor waits for older descriptors and configuration writes
function descriptor_held(c: child_t; p: parent_t): boolean;
begin
  for s: stage_t do
    if pipe[s].valid then
      switch pipe[s].kind
      case DESCRIPTOR, SWEEP:
        if pipe[s].child = c | pipe[s].parent = p then
          return true;
        end;
      case CHILD_CONFIG, PARENT_MAP:
        if pipe[s].child = c then
          return true;
        end;
      case PARENT_CONFIG:
        if pipe[s].parent = p then
          return true;
        end;
      else
      end;
    end;
  end;
  return false;
end;

-- refreshes, ring accesses and the sweep wait for everything on their entries
function access_held(kind: kind_t; c: child_t; p: parent_t): boolean;
begin
  for s: stage_t do
    if pipe[s].valid then
      if has_child(kind) & has_child(pipe[s].kind) & pipe[s].child = c then
        return true;
      end;
      if has_parent(kind) & has_parent(pipe[s].kind) & pipe[s].parent = p then
        return true;
      end;
    end;
  end;
  return false;
end;

-- a forced refresh, and a ring request that has waited, keep descriptors off
-- their entries until they issue
function reserved(c: child_t; p: parent_t): boolean;
begin
  if !RESERVE then
    return false;
  end;
  if forced & (c = refresh_next | p = refresh_parent(refresh_next)) then
    return true;
  end;
  if request.valid & request.waited = RING_WAIT then
    if has_child(request.kind) & request.child = c then
      return true;
    end;
    if has_parent(request.kind) & request.parent = p then
      return true;
    end;
  end;
  return false;
end;

function request_held(): boolean;
begin
  return access_held(request.kind, request.child, request.parent);
end;

function writers(c_entry: boolean; index: 0..CHILDREN): 0..5;
var count: 0..5;
begin
  count := 0;
  for s: stage_t do
    if pipe[s].valid then
      if c_entry & pipe[s].write_child & pipe[s].child = index then
        count := count + 1;
      end;
      if !c_entry & pipe[s].write_parent & pipe[s].parent = index then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- ring arrivals: 0 none, then one choice for each request and entry
const
  RING_CHOICES: 1 + 3 * CHILDREN + 2 * PARENTS;

function ring_choice_kind(n: 1..RING_CHOICES - 1): kind_t;
begin
  if n <= CHILDREN then
    return CHILD_CONFIG;
  elsif n <= 2 * CHILDREN then
    return PARENT_MAP;
  elsif n <= 3 * CHILDREN then
    return CHILD_READ;
  elsif n <= 3 * CHILDREN + PARENTS then
    return PARENT_CONFIG;
  else
    return PARENT_READ;
  end;
end;

function ring_choice_index(n: 1..RING_CHOICES - 1): 0..CHILDREN;
begin
  if n <= 3 * CHILDREN then
    return (n - 1) % CHILDREN;
  else
    return (n - 1 - 3 * CHILDREN) % PARENTS;
  end;
end;

startstate "reset"
begin
  empty_descriptor(arriving);
  for s: slot_t do
    empty_descriptor(queue[s]);
  end;
  for s: stage_t do
    empty_access(pipe[s]);
  end;
  undefine request;
  request.valid := false;
  for c: child_t do
    parent_map[c] := c % PARENTS;
    child_lag[c] := 0;
  end;
  for p: parent_t do
    parent_lag[p] := 0;
  end;
  sweep_next := 0;
  refresh_next := 0;
  forced := false;
  for c: child_t do
    forced_spent[c] := false;
  end;
  forced_wait := 0;
  head_wait := 0;
  corrected := false;
end;

ruleset arrival: 0..CHILDREN; ring_choice: 0..RING_CHOICES - 1; force: boolean do
rule "cycle"
  (arrival = 0 | (sweep_next = CHILDREN & queued() + (arriving.valid ? 1 : 0) < QUEUE))
  & (ring_choice = 0 | (sweep_next = CHILDREN & !request.valid & !ring_in_flight()
                        & (ring_choice_kind(ring_choice) != PARENT_MAP | PARENTS > 1)))
  & (!force | (sweep_next = CHILDREN & !forced))
==>
var
  issued: access_t;
  head: descriptor_t;
  c: child_t;
  p: parent_t;
  mapped: boolean;
  mapped_child: child_t;
  mapped_parent: parent_t;
  took_head: boolean;
  took_request: boolean;
  took_forced: boolean;
  n: 0..QUEUE;
  lookup: parent_t;
begin
  empty_access(issued);
  took_head := false;
  took_request := false;
  took_forced := false;
  mapped := false;
  corrected := false;
  head := queue[0];
  if arriving.valid then
    lookup := parent_map[arriving.child];
  end;

  -- issue slot: sweep, forced refresh, ring request, head, idle refresh
  if sweep_next < CHILDREN then
    c := sweep_next;
    p := sweep_next % PARENTS;
    if !access_held(SWEEP, c, p) then
      issued.valid := true;
      issued.kind := SWEEP;
      issued.child := c;
      issued.parent := p;
      parent_map[c] := p;
      sweep_next := sweep_next + 1;
    end;
  elsif forced & !access_held(REFRESH, refresh_next, refresh_parent(refresh_next)) then
    issued.valid := true;
    issued.kind := REFRESH;
    issued.child := refresh_next;
    issued.parent := refresh_parent(refresh_next);
    took_forced := true;
  elsif request.valid & (!head.valid | request.waited = RING_WAIT) & !request_held() then
    issued.valid := true;
    issued.kind := request.kind;
    if has_child(request.kind) then
      issued.child := request.child;
    end;
    if has_parent(request.kind) & request.kind != PARENT_MAP then
      issued.parent := request.parent;
    end;
    took_request := true;
  elsif head.valid & !descriptor_held(head.child, head.parent)
        & !reserved(head.child, head.parent) then
    issued.valid := true;
    issued.kind := DESCRIPTOR;
    issued.child := head.child;
    issued.parent := head.parent;
    took_head := true;
  elsif !access_held(REFRESH, refresh_next, refresh_parent(refresh_next)) then
    issued.valid := true;
    issued.kind := REFRESH;
    issued.child := refresh_next;
    issued.parent := refresh_parent(refresh_next);
  end;

  -- state read at issue
  if issued.valid then
    if has_child(issued.kind) & issued.kind != PARENT_MAP then
      issued.fresh_child := child_lag[issued.child] = 0;
      issued.write_child := issued.kind = REFRESH | writes_child(issued.kind);
      if writes_child(issued.kind) then
        child_lag[issued.child] := child_lag[issued.child] + 1;
      end;
    else
      issued.write_child := false;
    end;
    if has_parent(issued.kind) then
      issued.fresh_parent := parent_lag[issued.parent] = 0;
      issued.write_parent := issued.kind = REFRESH | writes_parent(issued.kind);
      if writes_parent(issued.kind) then
        parent_lag[issued.parent] := parent_lag[issued.parent] + 1;
      end;
    else
      issued.write_parent := false;
    end;
    if issued.kind = CHILD_READ then
      assert issued.fresh_child "child state read misses an older write";
    end;
    if issued.kind = PARENT_READ then
      assert issued.fresh_parent "parent state read misses an older write";
    end;
  end;

  if took_head then
    assert head.parent = parent_map[head.child] "descriptor issues with a stale parent";
    -- descriptors pass refreshes and take over their write-back
    for s: stage_t do
      if pipe[s].valid & pipe[s].kind = REFRESH then
        if pipe[s].child = head.child then
          pipe[s].write_child := false;
        end;
        if pipe[s].parent = head.parent then
          pipe[s].write_parent := false;
        end;
      end;
    end;
  end;

  -- parent map write at issue, with the correction of younger descriptors
  if took_request & request.kind = PARENT_MAP then
    parent_map[request.child] := request.parent;
    mapped := true;
    mapped_child := request.child;
    mapped_parent := request.parent;
    for s: slot_t do
      if queue[s].valid & queue[s].child = mapped_child then
        queue[s].parent := mapped_parent;
        corrected := true;
      end;
    end;
  end;

  -- S6 write-back
  if pipe[6].valid then
    if writes_child(pipe[6].kind) then
      assert pipe[6].write_child "an ordered child write-back was cancelled";
      child_lag[pipe[6].child] := child_lag[pipe[6].child] - 1;
    end;
    if writes_parent(pipe[6].kind) then
      assert pipe[6].write_parent "an ordered parent write-back was cancelled";
      parent_lag[pipe[6].parent] := parent_lag[pipe[6].parent] - 1;
    end;
    if pipe[6].write_child then
      assert pipe[6].fresh_child "child write-back derived from a stale read";
    end;
    if pipe[6].write_parent then
      assert pipe[6].fresh_parent "parent write-back derived from a stale read";
    end;
  end;

  for s := 6 to 3 by -1 do
    pipe[s] := pipe[s - 1];
  end;
  pipe[2] := issued;

  -- queue and S0
  if took_head then
    for s: slot_t do
      if s < QUEUE - 1 then
        queue[s] := queue[s + 1];
      end;
    end;
    empty_descriptor(queue[QUEUE - 1]);
    head_wait := 0;
  elsif head.valid then
    assert head_wait < HEAD_LIMIT "queue head waits too long";
    head_wait := head_wait + 1;
  end;

  if arriving.valid then
    -- S0 looked up the map before this cycle's write
    if mapped & arriving.child = mapped_child then
      lookup := mapped_parent;
      corrected := true;
    end;
    n := queued();
    arriving.parent := lookup;
    queue[n] := arriving;
  end;
  empty_descriptor(arriving);
  if arrival > 0 then
    arriving.valid := true;
    arriving.child := arrival - 1;
  end;

  -- ring request register
  if took_request then
    undefine request;
    request.valid := false;
  elsif request.valid then
    assert request.age < RING_LIMIT "ring request waits too long";
    request.age := request.age + 1;
    if request.waited < RING_WAIT then
      request.waited := request.waited + 1;
    end;
  end;
  if ring_choice > 0 then
    request.valid := true;
    request.kind := ring_choice_kind(ring_choice);
    request.waited := 0;
    request.age := 0;
    if has_child(request.kind) then
      request.child := ring_choice_index(ring_choice);
    end;
    if request.kind = PARENT_MAP then
      request.parent := (parent_map[request.child] + 1) % PARENTS;
    elsif has_parent(request.kind) then
      request.parent := ring_choice_index(ring_choice);
    end;
  end;

  -- refresh engine
  if issued.valid & issued.kind = REFRESH then
    refresh_next := (refresh_next + 1) % CHILDREN;
  end;
  if took_forced then
    forced := false;
    forced_spent[issued.child] := true;
    forced_wait := 0;
  elsif forced then
    assert forced_wait < FORCED_LIMIT "forced refresh waits too long";
    forced_wait := forced_wait + 1;
  end;
  if force & !forced_spent[refresh_next] then
    forced := true;
    forced_wait := 0;
  end;
end;
end;

invariant "one write-back pending on a child entry"
  forall c: child_t do writers(true, c) <= 1 end;

invariant "one write-back pending on a parent entry"
  forall p: parent_t do writers(false, p) <= 1 end;

cover "descriptor passes a refresh of its child"
  exists s: stage_t do
    pipe[s].valid & pipe[s].kind = REFRESH & !pipe[s].write_child & pipe[s].write_parent
  end;
cover "descriptor passes a refresh of its parent"
  exists s: stage_t do
    pipe[s].valid & pipe[s].kind = REFRESH & pipe[s].write_child & !pipe[s].write_parent
  end;
cover "descriptor held by another child of its parent"
  queue[0].valid & exists s: stage_t do
    pipe[s].valid & pipe[s].kind = DESCRIPTOR & pipe[s].parent = queue[0].parent
    & pipe[s].child != queue[0].child
  end;
cover "parent map write corrects a queued descriptor"
  corrected;
cover "ring request at its wait limit behind a queued descriptor"
  request.valid & request.waited = RING_WAIT & queue[0].valid;
cover "full queue"
  queued() = QUEUE;
cover "forced refresh waiting"
  forced & forced_wait > 2;
