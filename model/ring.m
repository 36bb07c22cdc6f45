const
  SLICES: 3;
  STOPS: 2 * SLICES + 2;
  TOP_TARGET: SLICES;
  NO_TARGET: SLICES + 1;
  TAGS: 3;
  SLOT_WAIT: 2;
  RESET_SKEW: 2;
  RING_LIMIT: 11;

type
  position_t: 0..SLICES - 1;
  stop_t: 0..STOPS - 1;
  target_t: 0..SLICES + 1;
  tag_t: 0..TAGS - 1;
  status_t: 0..3;
  length_t: 0..3;
  opcode_t: enum { READ, WRITE, MALFORMED };
  phase_t: enum { IDLE, RING, REPLY };

  message_t: record
    valid: boolean;
    response: boolean;
    opcode: opcode_t;
    target: target_t;
    bad: boolean;
    tag: tag_t;
    refused: boolean;
  end;

  slice_state_t: record
    in_reset: boolean;
    init_done: boolean;
    request: message_t;
    waited: 0..SLOT_WAIT;
    response: message_t;
  end;

  top_state_t: record
    in_reset: boolean;
    all_done: boolean;
    phase: phase_t;
    current: message_t;
    status: status_t;
    words: length_t;
    waited: 0..RING_LIMIT;
  end;

  -- software on the configuration stream, which also checks the responses
  host_state_t: record
    pending: boolean;
    expect: message_t;
    status: status_t;
    words: length_t;
    header_seen: boolean;
    next_tag: tag_t;
  end;

var
  -- stop 0 is the output register of the top and the last stop its input
  -- register, with the pin and output registers of ring position k between
  -- them at 1 + 2k and 2 + 2k
  ring: array [stop_t] of message_t;
  slices: array [position_t] of slice_state_t;
  top: top_state_t;
  host: host_state_t;
  rst: boolean;
  skew: 0..RESET_SKEW;
  cut_by_reset: boolean;

-- ring order of the slice numbers, as in the policer (2, 0, 1, ...)
function slice_id(k: position_t): target_t;
begin
  if k = 0 then
    return 2;
  else
    return k - 1;
  end;
end;

procedure empty(var m: message_t);
begin
  undefine m;
  m.valid := false;
end;

function expected_status(opcode: opcode_t; target: target_t; bad: boolean): status_t;
begin
  if opcode = MALFORMED then
    return 3;
  elsif target = NO_TARGET then
    return 1;
  elsif bad then
    return 2;
  else
    return 0;
  end;
end;

function response_length(opcode: opcode_t; status: status_t): length_t;
begin
  if opcode = READ & status = 0 then
    return 3;
  else
    return 1;
  end;
end;

function all_in_reset(): boolean;
begin
  if !top.in_reset then
    return false;
  end;
  for k: position_t do
    if !slices[k].in_reset then
      return false;
    end;
  end;
  return true;
end;

function none_in_reset(): boolean;
begin
  if top.in_reset then
    return false;
  end;
  for k: position_t do
    if slices[k].in_reset then
      return false;
    end;
  end;
  return true;
end;

function messages(): 0..STOPS + 2 * SLICES;
var count: 0..STOPS + 2 * SLICES;
begin
  count := 0;
  for s: stop_t do
    if ring[s].valid then
      count := count + 1;
    end;
  end;
  for k: position_t do
    if slices[k].request.valid then
      count := count + 1;
    end;
    if slices[k].response.valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function cfg_in_ready(): boolean;
begin
  return !top.in_reset & top.all_done & top.phase = IDLE;
end;

-- reset entry or release of one part, free in the first cycles after the edge
-- and forced once the skew runs out
function reset_move_open(in_reset: boolean): boolean;
begin
  return (rst & !in_reset) | (!rst & in_reset);
end;

function slice_step_open(k: position_t): boolean;
begin
  if reset_move_open(slices[k].in_reset) then
    return skew < RESET_SKEW;
  elsif slices[k].in_reset then
    return false;
  elsif !slices[k].init_done then
    return true;
  else
    return slices[k].request.valid & slices[k].waited < SLOT_WAIT;
  end;
end;

function choice_allowed(send: boolean; opcode: opcode_t; target: target_t;
                        bad: boolean; out_ready: boolean; edge: boolean;
                        top_step: boolean; s0: boolean; s1: boolean;
                        s2: boolean): boolean;
begin
  if send then
    if !cfg_in_ready() then
      return false;
    end;
    if bad & (opcode = MALFORMED | target = NO_TARGET) then
      return false;
    end;
  elsif opcode != READ | target != 0 | bad then
    return false;
  end;

  if out_ready & (top.in_reset | top.phase != REPLY) then
    return false;
  end;

  if edge & !((!rst & none_in_reset()) | (rst & all_in_reset())) then
    return false;
  end;

  if top_step & !(reset_move_open(top.in_reset) & skew < RESET_SKEW) then
    return false;
  end;

  if (s0 & !slice_step_open(0)) | (s1 & !slice_step_open(1))
     | (s2 & !slice_step_open(2)) then
    return false;
  end;

  return true;
end;

startstate "after reset"
begin
  for s: stop_t do
    empty(ring[s]);
  end;
  for k: position_t do
    slices[k].in_reset := false;
    slices[k].init_done := false;
    empty(slices[k].request);
    slices[k].waited := 0;
    empty(slices[k].response);
  end;
  top.in_reset := false;
  top.all_done := false;
  top.phase := IDLE;
  empty(top.current);
  top.status := 0;
  top.words := 0;
  top.waited := 0;
  host.pending := false;
  empty(host.expect);
  host.status := 0;
  host.words := 0;
  host.header_seen := false;
  host.next_tag := 0;
  rst := false;
  skew := RESET_SKEW;
  cut_by_reset := false;
end;

ruleset send: boolean; opcode: opcode_t; target: target_t; bad: boolean;
        out_ready: boolean; edge: boolean; top_step: boolean;
        s0: boolean; s1: boolean; s2: boolean do
rule "cycle"
  choice_allowed(send, opcode, target, bad, out_ready, edge, top_step, s0, s1, s2)
==>
var
  next_ring: array [stop_t] of message_t;
  next_slices: array [position_t] of slice_state_t;
  next_top: top_state_t;
  arriving: message_t;
  step: boolean;
  id: target_t;
  tail: message_t;
  all_done: boolean;
begin
  next_slices := slices;
  next_top := top;
  for s: stop_t do
    empty(next_ring[s]);
  end;

  -- response words on cfg_out
  if !top.in_reset & top.phase = REPLY & out_ready then
    if !host.header_seen then
      assert host.pending "response without an outstanding request";
      assert top.current.tag = host.expect.tag "response of another request";
      assert top.current.opcode = host.expect.opcode
           & top.current.target = host.expect.target
           & top.current.bad = host.expect.bad "response fields differ from the request";
      assert top.status = host.status "wrong status";
      assert top.words = response_length(host.expect.opcode, host.status) "wrong response length";
      host.header_seen := true;
      host.words := top.words;
    end;
    assert host.words = top.words "response words out of step";
    host.words := host.words - 1;
    next_top.words := top.words - 1;
    if top.words = 1 then
      host.pending := false;
      host.header_seen := false;
      empty(host.expect);
      next_top.phase := IDLE;
      empty(next_top.current);
      next_top.status := 0;
    end;
  end;

  -- requests on cfg_in
  if send then
    host.pending := true;
    host.expect.valid := true;
    host.expect.response := false;
    host.expect.opcode := opcode;
    host.expect.target := target;
    host.expect.bad := bad;
    host.expect.tag := host.next_tag;
    host.expect.refused := false;
    host.status := expected_status(opcode, target, bad);
    host.header_seen := false;
    host.next_tag := (host.next_tag + 1) % TAGS;

    next_top.current := host.expect;
    if opcode = MALFORMED then
      next_top.phase := REPLY;
      next_top.status := 3;
      next_top.words := 1;
    elsif target = TOP_TARGET then
      next_top.phase := REPLY;
      next_top.status := bad ? 2 : 0;
      next_top.words := response_length(opcode, next_top.status);
    else
      next_top.phase := RING;
      next_top.waited := 0;
      next_ring[0] := host.expect;
    end;
  end;

  -- ring input of the top
  tail := ring[STOPS - 1];
  if !top.in_reset then
    if tail.valid then
      assert top.phase = RING "ring message at the top with no request outstanding";
      next_top.phase := REPLY;
      if tail.response then
        next_top.status := tail.refused ? 2 : 0;
      else
        next_top.status := 1;
      end;
      next_top.words := response_length(tail.opcode, next_top.status);
      next_top.waited := 0;
    elsif top.phase = RING & rst then
      -- the message may already be gone with a slice in reset
      next_top.waited := 0;
    elsif top.phase = RING then
      assert top.waited < RING_LIMIT "request not answered within the ring limit";
      next_top.waited := top.waited + 1;
    end;
  end;

  all_done := true;
  for k: position_t do
    if !slices[k].init_done then
      all_done := false;
    end;
  end;
  next_top.all_done := all_done;

  -- slices
  for k: position_t do
    id := slice_id(k);
    arriving := ring[2 * k];
    if k = 0 then
      step := s0;
    elsif k = 1 then
      step := s1;
    else
      step := s2;
    end;

    next_ring[1 + 2 * k] := arriving;

    if !slices[k].in_reset then
      -- claim or pass
      arriving := ring[1 + 2 * k];
      if arriving.valid & !arriving.response & arriving.target = id then
        assert !slices[k].request.valid & !slices[k].response.valid "request register full";
        next_slices[k].request := arriving;
        next_slices[k].waited := 0;
      else
        next_ring[2 + 2 * k] := arriving;
      end;

      if slices[k].response.valid then
        assert !next_ring[2 + 2 * k].valid "two messages in one ring register";
        next_ring[2 + 2 * k] := slices[k].response;
        empty(next_slices[k].response);
      end;

      -- issue slot, after the sweep and at most SLOT_WAIT cycles late
      if slices[k].request.valid & slices[k].init_done then
        if step | slices[k].waited = SLOT_WAIT then
          next_slices[k].response := slices[k].request;
          next_slices[k].response.response := true;
          next_slices[k].response.refused := slices[k].request.bad;
          empty(next_slices[k].request);
          next_slices[k].waited := 0;
        else
          next_slices[k].waited := slices[k].waited + 1;
        end;
      end;

      if !slices[k].init_done & !rst & step then
        next_slices[k].init_done := true;
      end;
    end;

    -- reset entry and release
    if reset_move_open(slices[k].in_reset) & (step | skew = RESET_SKEW) then
      next_slices[k].in_reset := rst;
    end;
    if next_slices[k].in_reset then
      next_slices[k].init_done := false;
      empty(next_slices[k].request);
      next_slices[k].waited := 0;
      empty(next_slices[k].response);
      empty(next_ring[1 + 2 * k]);
      empty(next_ring[2 + 2 * k]);
    end;
  end;

  next_ring[STOPS - 1] := ring[STOPS - 2];

  if reset_move_open(top.in_reset) & (top_step | skew = RESET_SKEW) then
    next_top.in_reset := rst;
  end;
  if next_top.in_reset then
    next_top.all_done := false;
    next_top.phase := IDLE;
    empty(next_top.current);
    next_top.status := 0;
    next_top.words := 0;
    next_top.waited := 0;
    empty(next_ring[0]);
    empty(next_ring[STOPS - 1]);
    -- the outstanding request is discarded and never answered
    cut_by_reset := host.header_seen;
    host.pending := false;
    host.header_seen := false;
    empty(host.expect);
    host.status := 0;
    host.words := 0;
  end;

  ring := next_ring;
  slices := next_slices;
  top := next_top;

  if edge then
    rst := !rst;
    skew := 0;
  elsif skew < RESET_SKEW then
    skew := skew + 1;
  end;
end;
end;

invariant "a message is duplicated"
  messages() <= 1;

invariant "a request is lost"
  (!rst & none_in_reset() & top.phase = RING) -> messages() = 1;

invariant "a message is on the ring with nothing outstanding"
  (!rst & none_in_reset() & top.phase != RING) -> messages() = 0;

liveness "cfg_in_ready rises"
  cfg_in_ready();

cover "claimed by the first slice"
  ring[STOPS - 1].valid & ring[STOPS - 1].response & ring[STOPS - 1].target = slice_id(0);
cover "claimed by the last slice"
  ring[STOPS - 1].valid & ring[STOPS - 1].response & ring[STOPS - 1].target = slice_id(SLICES - 1);
cover "refused by a slice"
  ring[STOPS - 1].valid & ring[STOPS - 1].refused;
cover "returned unclaimed"
  ring[STOPS - 1].valid & !ring[STOPS - 1].response;
cover "read response of three words"
  top.phase = REPLY & top.words = 3;
cover "reset with a request on the ring"
  rst & top.phase = RING & messages() = 1;
cover "reset with the top still running and a slice in reset"
  rst & !top.in_reset & slices[0].in_reset;
cover "response cut by reset"
  cut_by_reset;
cover "request accepted after the edge of reset"
  rst & !top.in_reset & top.phase = RING & ring[0].valid;
cover "read data words held by cfg_out_ready"
  host.header_seen & top.words = 2;
