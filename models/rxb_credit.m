-- Credit and configuration messages

const
  NUM_VC : 2;
  POOL : 6;
  WINDOW : 2;
  RESERVE_DEFAULT : 1;
  RESERVE_VC0_MIN : 1;
  WIRE_DEPTH : 2;
  MAX_REQUESTS : 1;
  REQUESTS : 2;
  RESETS : 1;

  -- Set BROKEN to a nonzero value to build a faulty variant.
  -- 1: one shared in-transit count, 2: no limit on sum(R), 3: no first claim for increases
  BROKEN : 0;

type
  vc_t : 0..NUM_VC-1;
  count_t : 0..POOL;
  tag_t : 0..1;
  status_t : 0..2;
  kind_t : enum { DATA, REQUEST };

  flit_t : record
    vc : vc_t;
    kind : kind_t;
    tag : tag_t;
    target : vc_t;
    value : count_t;
  end;

  response_t : record
    tag : tag_t;
    status : status_t;
  end;

  batch_t : record
    valid : boolean;
    init : boolean;
    count : array [vc_t] of 0..WINDOW;
  end;

var
  -- link layer
  link_credit : array [vc_t] of 0..WINDOW;
  link_await_init : boolean;
  link_idle : array [vc_t] of boolean;
  wire : array [0..WIRE_DEPTH-1] of flit_t;
  wire_count : 0..WIRE_DEPTH;
  batch : batch_t;

  -- configuration requester
  outstanding : array [0..MAX_REQUESTS-1] of tag_t;
  outstanding_count : 0..MAX_REQUESTS;
  next_tag : tag_t;
  requests_left : 0..REQUESTS;

  -- credit manager and pool
  granted : array [vc_t] of 0..WINDOW;
  occupied : array [vc_t] of count_t;
  transit : array [vc_t] of count_t;
  reserve : array [vc_t] of count_t;
  reserve_target : array [vc_t] of count_t;
  init_next : boolean;
  responses : array [0..POOL-1] of response_t;

  resets_left : 0..RESETS;

-- Functions and procedures

function max(a : 0..2*POOL+WINDOW; b : 0..2*POOL+WINDOW) : 0..2*POOL+WINDOW;
begin
  if a > b then return a; else return b; endif;
end;

function min(a : 0..2*POOL+WINDOW; b : 0..2*POOL+WINDOW) : 0..2*POOL+WINDOW;
begin
  if a < b then return a; else return b; endif;
end;

-- Claim of a VC as the manager sees it
function claim(v : vc_t) : 0..2*POOL+WINDOW;
begin
  if BROKEN = 1 then
    return occupied[v] + granted[v];
  else
    return occupied[v] + granted[v] + transit[v];
  endif;
end;

function transit_total() : 0..NUM_VC*POOL;
var total : 0..NUM_VC*POOL;
begin
  total := 0;
  for v : vc_t do total := total + transit[v]; endfor;
  return total;
end;

function occupied_total() : 0..NUM_VC*POOL;
var total : 0..NUM_VC*POOL;
begin
  total := 0;
  for v : vc_t do total := total + occupied[v]; endfor;
  return total;
end;

function used_total() : 0..NUM_VC*(2*POOL+WINDOW);
var total : 0..NUM_VC*(2*POOL+WINDOW);
begin
  total := 0;
  for v : vc_t do total := total + max(claim(v), reserve[v]); endfor;
  if BROKEN = 1 then total := total + transit_total(); endif;
  return total;
end;

function wire_flits(v : vc_t) : 0..WIRE_DEPTH;
var n : 0..WIRE_DEPTH;
begin
  n := 0;
  for i : 0..WIRE_DEPTH-1 do
    if i < wire_count & wire[i].vc = v then n := n + 1; endif;
  endfor;
  return n;
end;

function batch_count(v : vc_t) : 0..WINDOW;
begin
  if batch.valid then return batch.count[v]; else return 0; endif;
end;

-- Slots that hold a flit, are promised to the link, or are on their way back
function physical_total() : 0..NUM_VC*(3*POOL+2*WINDOW+WIRE_DEPTH);
var total : 0..NUM_VC*(3*POOL+2*WINDOW+WIRE_DEPTH);
begin
  total := 0;
  for v : vc_t do
    total := total + link_credit[v] + wire_flits(v) + batch_count(v) + occupied[v] + transit[v];
  endfor;
  return total;
end;

function increase_pending() : boolean;
begin
  for v : vc_t do
    if reserve_target[v] > reserve[v] then return true; endif;
  endfor;
  return false;
end;

procedure clear_wire();
begin
  for i : 0..WIRE_DEPTH-1 do undefine wire[i]; endfor;
  wire_count := 0;
end;

procedure reset_domain();
begin
  for v : vc_t do
    link_credit[v] := 0;
    granted[v] := 0;
    occupied[v] := 0;
    transit[v] := 0;
    reserve[v] := RESERVE_DEFAULT;
    reserve_target[v] := RESERVE_DEFAULT;
  endfor;
  link_await_init := true;
  clear_wire();
  undefine batch;
  batch.valid := false;
  for i : 0..MAX_REQUESTS-1 do undefine outstanding[i]; endfor;
  outstanding_count := 0;
  next_tag := 0;
  for i : 0..POOL-1 do undefine responses[i]; endfor;
  init_next := true;
end;

procedure push_wire(f : flit_t);
begin
  wire[wire_count] := f;
  wire_count := wire_count + 1;
end;

-- Apply every pending increase that the shared region can give up
procedure claim_increases(var budget : 0..2*POOL+WINDOW);
var need : 0..2*POOL+WINDOW;
var k : 0..2*POOL+WINDOW;
begin
  for v : vc_t do
    if reserve_target[v] > reserve[v] then
      k := claim(v);
      need := max(k, reserve_target[v]) - max(k, reserve[v]);
      if need <= budget then
        reserve[v] := reserve_target[v];
        budget := budget - need;
      endif;
    endif;
  endfor;
end;

-- Decode a reservation write and answer it
function decode(f : flit_t) : status_t;
var total : 0..NUM_VC*POOL;
begin
  total := 0;
  for v : vc_t do
    if v = f.target then total := total + f.value; else total := total + reserve_target[v]; endif;
  endfor;
  if f.target = 0 & f.value < RESERVE_VC0_MIN then return 2; endif;
  if BROKEN != 2 & total > POOL - NUM_VC * WINDOW then return 2; endif;

  -- Apply a decrease at once and leave an increase pending
  reserve_target[f.target] := f.value;
  if f.value <= reserve[f.target] then
    reserve[f.target] := f.value;
  endif;
  return 0;
end;

startstate "reset"
begin
  for v : vc_t do link_idle[v] := false; endfor;
  resets_left := RESETS;
  requests_left := REQUESTS;
  reset_domain();
end;

-- Link layer sends

ruleset v : vc_t do
  rule "link sends data"
    v != 0 & !link_idle[v] & link_credit[v] > 0 & wire_count < WIRE_DEPTH
  ==>
  var f : flit_t;
  begin
    undefine f;
    f.vc := v;
    f.kind := DATA;
    link_credit[v] := link_credit[v] - 1;
    push_wire(f);
  end;

  rule "VC goes idle"
    v != 0 & !link_idle[v]
  ==>
  begin
    link_idle[v] := true;
  end;
endruleset;

ruleset target : vc_t; value : count_t do
  rule "link sends configuration request"
    link_credit[0] > 0 & wire_count < WIRE_DEPTH & outstanding_count < MAX_REQUESTS & requests_left > 0
  ==>
  var f : flit_t;
  begin
    f.vc := 0;
    f.kind := REQUEST;
    f.tag := next_tag;
    f.target := target;
    f.value := value;
    link_credit[0] := link_credit[0] - 1;
    push_wire(f);
    outstanding[outstanding_count] := next_tag;
    outstanding_count := outstanding_count + 1;
    next_tag := 1 - next_tag;
    requests_left := requests_left - 1;
  end;
endruleset;

-- Buffer takes the oldest flit off the wire

rule "buffer accepts flit"
  wire_count > 0
==>
var f : flit_t;
var response : response_t;
begin
  f := wire[0];
  for i : 0..WIRE_DEPTH-2 do
    if i + 1 < wire_count then wire[i] := wire[i+1]; endif;
  endfor;
  undefine wire[wire_count-1];
  wire_count := wire_count - 1;

  assert granted[f.vc] > 0 "flit arrived on a VC without credit";
  assert occupied_total() + transit_total() < POOL "allocation found no free slot";
  granted[f.vc] := granted[f.vc] - 1;

  -- Replace a request by its response in the pool
  if f.kind = REQUEST then
    assert f.vc = 0 "request outside VC 0";
    response.tag := f.tag;
    response.status := decode(f);
    responses[occupied[0]] := response;
  endif;
  occupied[f.vc] := occupied[f.vc] + 1;
end;

-- Consumers

ruleset v : vc_t do
  rule "consumer accepts"
    occupied[v] > 0
  ==>
  begin
    if v = 0 then
      assert outstanding_count > 0 "response without a request";
      assert responses[0].tag = outstanding[0] "response answers the wrong request";
      for i : 0..POOL-2 do
        if i + 1 < occupied[0] then responses[i] := responses[i+1]; endif;
      endfor;
      undefine responses[occupied[0]-1];
      for i : 0..MAX_REQUESTS-1 do
        if i + 1 < outstanding_count then outstanding[i] := outstanding[i+1]; endif;
      endfor;
      undefine outstanding[outstanding_count-1];
      outstanding_count := outstanding_count - 1;
    endif;
    occupied[v] := occupied[v] - 1;
    transit[v] := transit[v] + 1;
  end;

  rule "slot back in the map"
    transit[v] > 0
  ==>
  begin
    transit[v] := transit[v] - 1;
  end;
endruleset;

-- Credit batch

rule "credit batch"
  !batch.valid
==>
var budget : 0..2*POOL+WINDOW;
var before : 0..2*POOL+WINDOW;
var room : 0..2*POOL+WINDOW;
var grant : 0..WINDOW;
var k : 0..2*POOL+WINDOW;
var pending : boolean;
var any : boolean;
begin
  assert used_total() <= POOL "manager overcommitted the pool";
  budget := POOL - used_total();

  -- Give pending increases first claim
  if BROKEN != 3 then claim_increases(budget); endif;
  pending := increase_pending();
  before := budget;

  -- Grant reserved room, then borrowed room
  any := false;
  for v : vc_t do
    k := claim(v);
    room := 0;
    if reserve[v] > k then room := reserve[v] - k; endif;
    if !pending | BROKEN = 3 then
      room := room + min(POOL - max(k, reserve[v]), budget);
    endif;
    grant := min(WINDOW - granted[v], room);
    budget := budget - (max(k + grant, reserve[v]) - max(k, reserve[v]));
    granted[v] := granted[v] + grant;
    batch.count[v] := grant;
    if grant > 0 then any := true; endif;
    assert claim(v) >= reserve[v] | granted[v] = WINDOW "VC left below its reservation";
  endfor;
  assert !pending | budget >= before "shared slots lent while an increase waits";
  if BROKEN = 3 then claim_increases(budget); endif;

  -- Send only a batch with a nonzero count
  if any then
    batch.valid := true;
    batch.init := init_next;
    init_next := false;
  else
    undefine batch;
    batch.valid := false;
  endif;
end;

rule "link takes batch"
  batch.valid
==>
begin
  assert batch.init = link_await_init "crd_init on the wrong batch";
  link_await_init := false;
  for v : vc_t do
    link_credit[v] := link_credit[v] + batch.count[v];
  endfor;
  undefine batch;
  batch.valid := false;
end;

-- Reset of the whole clock domain

rule "reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_domain();
end;

-- Properties

invariant "no overcommit"
  physical_total() <= POOL;

invariant "manager claims within the pool"
  used_total() <= POOL;

invariant "manager and link agree on credit"
  forall v : vc_t do
    granted[v] = link_credit[v] + wire_flits(v) + batch_count(v)
  end;

invariant "requests pair with responses"
  outstanding_count = wire_flits(0) + occupied[0];

liveness "traffic drains and credit returns"
  wire_count = 0 & !batch.valid & occupied_total() = 0 & transit_total() = 0 &
  forall v : vc_t do
    link_idle[v] | reserve[v] = 0 | link_credit[v] > 0
  end;

liveness "reservation increase completes"
  !increase_pending();

liveness "no VC locked out"
  forall v : vc_t do
    link_idle[v] | reserve[v] = 0 | link_credit[v] > 0
  end;

-- Cases that the search must reach

cover "increase waits for the shared region"
  increase_pending();

cover "reservation moved away from an idle VC"
  link_idle[1] & reserve[1] = 0 & granted[1] > 0 & reserve[0] > RESERVE_DEFAULT;

cover "VC within its reservation frees a slot"
  exists v : vc_t do transit[v] > 0 & claim(v) <= reserve[v] end;

cover "first batch after reset"
  resets_left = 0 & batch.valid & batch.init;

cover "request rejected"
  occupied[0] > 0 & responses[0].status = 2;

cover "pool full"
  physical_total() = POOL;
