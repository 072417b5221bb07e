-- Allocator, scheduler and output stage

const
  NUM_VC : 1;
  CHAINS : 4;
  PORTS : 1;
  READY_SETS : 2;
  BANKS : 2;
  SLOTS_PER_BANK : 4;
  UPPER_ROW : 3;
  DATA_STAGE : 7;
  OFFER_DEPTH : 1;
  FREE_DELAY : 3;
  SEQS : 5;

  -- Set BROKEN to a nonzero value to build a faulty variant.
  -- 1 (DR-1): a drop rewinds to the oldest unaccepted flit
  -- 2 (DR-2a): a pointer return of an old epoch is applied
  -- 3 (DR-2b): an old-epoch arrival is tested for room before it is discarded
  -- 4 (DR-3): the meta SRAM is booked in the row-0 frame
  -- 5: the port compares arrivals with the table epoch only, ignoring its registered drop
  -- 6: a pointer return in the cycle of a rewind wins over the rewind
  BROKEN : 0;

  SLOTS : BANKS * SLOTS_PER_BANK;
  NUM_CHAINS : NUM_VC * CHAINS;
  WRITE_STAGES : 2 + UPPER_ROW;
  BOOK_LAST : 2 + UPPER_ROW;

type
  vc_t : 0..NUM_VC-1;
  lane_t : 0..CHAINS-1;
  chain_t : 0..NUM_CHAINS-1;
  slot_t : 0..SLOTS-1;
  bank_t : 0..BANKS-1;
  port_t : 0..PORTS-1;
  seq_t : 0..SEQS-1;
  epoch_t : 0..1;
  count_t : 0..SLOTS;
  stage_t : 0..DATA_STAGE;

  read_t : record
    valid : boolean;
    vc : vc_t;
    lane : lane_t;
    epoch : epoch_t;
    slot : slot_t;
    next : slot_t;
    fresh : boolean;
    data_vc : vc_t;
    seq : seq_t;
  end;

  write_t : record
    valid : boolean;
    slot : slot_t;
    next : slot_t;
    vc : vc_t;
    seq : seq_t;
  end;

  held_t : record
    valid : boolean;
    vc : vc_t;
    lane : lane_t;
    slot : slot_t;
    next : slot_t;
    data_vc : vc_t;
    seq : seq_t;
  end;

  take_t : record
    valid : boolean;
    vc : vc_t;
    lane : lane_t;
    next : slot_t;
  end;

  drop_t : record
    valid : boolean;
    vc : vc_t;
    lane : lane_t;
  end;

  slot_reg_t : record
    valid : boolean;
    slot : slot_t;
  end;

  word_t : record
    vc : vc_t;
    seq : seq_t;
  end;

var
  -- partitions: SRAM contents and free maps
  data_mem : array [slot_t] of word_t;
  meta_mem : array [slot_t] of slot_t;
  free_map : array [slot_t] of boolean;
  offer_reg : array [bank_t] of slot_reg_t;

  -- allocator
  offered : array [bank_t] of array [0..OFFER_DEPTH-1] of slot_t;
  offered_count : array [bank_t] of 0..OFFER_DEPTH;
  spare : slot_reg_t;
  spare_bank : bank_t;
  writes : array [0..WRITE_STAGES-1] of write_t;
  link : array [slot_t] of slot_t;

  -- chain tables
  tail : array [chain_t] of slot_t;
  read_ptr : array [chain_t] of slot_t;
  deliver_ptr : array [chain_t] of slot_t;
  ptr_wait : array [chain_t] of boolean;
  write_lane : array [vc_t] of lane_t;
  read_lane : array [vc_t] of lane_t;
  deliver_lane : array [vc_t] of lane_t;
  avail : array [vc_t] of count_t;
  held : array [vc_t] of count_t;
  epoch : array [vc_t] of epoch_t;
  write_seq : array [vc_t] of seq_t;

  -- meta SRAM bookings in real time, index i is the edge i + 1 cycles ahead
  booked : array [bank_t] of array [2..BOOK_LAST] of boolean;

  -- schedulers, in-flight records and output stages
  inflight : array [port_t] of array [stage_t] of read_t;
  port_next : array [port_t] of vc_t;
  port_first : port_t;
  out_reg : array [port_t] of held_t;
  skid_reg : array [port_t] of held_t;
  hold : array [port_t] of 0..2;
  take_q : array [port_t] of take_t;
  drop_q : array [port_t] of drop_t;
  freeing : array [port_t] of array [0..FREE_DELAY-1] of slot_reg_t;

-- Functions and procedures

function bank_of(s : slot_t) : bank_t;
begin
  return s / SLOTS_PER_BANK;
end;

function row_of(b : bank_t) : 0..UPPER_ROW;
begin
  if b = 0 then return 0; else return UPPER_ROW; endif;
end;

function chain_of(v : vc_t; j : lane_t) : chain_t;
begin
  return v * CHAINS + j;
end;

function port_of(v : vc_t) : port_t;
begin
  return v % PORTS;
end;

function next_lane(j : lane_t) : lane_t;
begin
  return (j + 1) % CHAINS;
end;

function next_seq(s : seq_t) : seq_t;
begin
  return (s + 1) % SEQS;
end;

function older_seq(s : seq_t) : seq_t;
begin
  return (s + SEQS - 1) % SEQS;
end;

-- Number every VC's flits from its next delivery, so that the next flit due always carries 0
procedure renumber(v : vc_t);
begin
  for s : slot_t do
    if !isundefined(data_mem[s].vc) then
      if data_mem[s].vc = v then data_mem[s].seq := older_seq(data_mem[s].seq); endif;
    endif;
  endfor;
  for i : 0..WRITE_STAGES-1 do
    if writes[i].valid & writes[i].vc = v then writes[i].seq := older_seq(writes[i].seq); endif;
  endfor;
  for k : port_t do
    for s : stage_t do
      if inflight[k][s].valid & !isundefined(inflight[k][s].seq) then
        if inflight[k][s].data_vc = v then inflight[k][s].seq := older_seq(inflight[k][s].seq); endif;
      endif;
    endfor;
    if out_reg[k].valid & out_reg[k].data_vc = v then out_reg[k].seq := older_seq(out_reg[k].seq); endif;
    if skid_reg[k].valid & skid_reg[k].data_vc = v then skid_reg[k].seq := older_seq(skid_reg[k].seq); endif;
  endfor;
  write_seq[v] := older_seq(write_seq[v]);
end;

procedure clear_read(var r : read_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_held(var h : held_t);
begin
  undefine h;
  h.valid := false;
end;

procedure clear_take(var t : take_t);
begin
  undefine t;
  t.valid := false;
end;

procedure clear_drop(var d : drop_t);
begin
  undefine d;
  d.valid := false;
end;

procedure clear_slot(var r : slot_reg_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_write(var w : write_t);
begin
  undefine w;
  w.valid := false;
end;

-- Count the places that hold a slot
function owners(s : slot_t) : 0..4*SLOTS;
var n : 0..4*SLOTS;
var p : slot_t;
var steps : 0..SLOTS+1;
begin
  n := 0;
  if free_map[s] then n := n + 1; endif;
  for b : bank_t do
    if offer_reg[b].valid & offer_reg[b].slot = s then n := n + 1; endif;
    for i : 0..OFFER_DEPTH-1 do
      if i < offered_count[b] & offered[b][i] = s then n := n + 1; endif;
    endfor;
  endfor;
  if spare.valid & spare.slot = s then n := n + 1; endif;
  for c : chain_t do
    if tail[c] = s then n := n + 1; endif;
    p := deliver_ptr[c];

    -- Start after a take that the tables have not applied yet
    for k : port_t do
      if take_q[k].valid & chain_of(take_q[k].vc, take_q[k].lane) = c then p := take_q[k].next; endif;
    endfor;
    steps := 0;
    while p != tail[c] & steps <= SLOTS do
      if p = s then n := n + 1; endif;
      p := link[p];
      steps := steps + 1;
    endwhile;
  endfor;
  for k : port_t do
    if out_reg[k].valid & out_reg[k].slot = s then n := n + 1; endif;
    if skid_reg[k].valid & skid_reg[k].slot = s then n := n + 1; endif;
    for i : 0..FREE_DELAY-1 do
      if freeing[k][i].valid & freeing[k][i].slot = s then n := n + 1; endif;
    endfor;
  endfor;
  return n;
end;

function drained() : boolean;
begin
  for v : vc_t do
    if held[v] != 0 then return false; endif;
  endfor;
  for k : port_t do
    if out_reg[k].valid | skid_reg[k].valid then return false; endif;
    if take_q[k].valid | drop_q[k].valid then return false; endif;
    for s : stage_t do
      if inflight[k][s].valid then return false; endif;
    endfor;
  endfor;
  return true;
end;

startstate "reset"
begin
  for s : slot_t do
    undefine data_mem[s];
    undefine meta_mem[s];
    undefine link[s];
    free_map[s] := true;
  endfor;
  for b : bank_t do
    clear_slot(offer_reg[b]);
    undefine offered[b];
    offered_count[b] := 0;
    for i : 2..BOOK_LAST do booked[b][i] := false; endfor;
  endfor;
  clear_slot(spare);
  spare_bank := 0;
  for i : 0..WRITE_STAGES-1 do clear_write(writes[i]); endfor;

  -- Give every chain its initial tail
  for c : chain_t do
    tail[c] := (c % BANKS) * SLOTS_PER_BANK + c / BANKS;
    read_ptr[c] := tail[c];
    deliver_ptr[c] := tail[c];
    ptr_wait[c] := false;
    free_map[tail[c]] := false;
  endfor;
  for v : vc_t do
    write_lane[v] := 0;
    read_lane[v] := 0;
    deliver_lane[v] := 0;
    avail[v] := 0;
    held[v] := 0;
    epoch[v] := 0;
    write_seq[v] := 0;
  endfor;

  for k : port_t do
    for s : stage_t do clear_read(inflight[k][s]); endfor;
    port_next[k] := 0;
    clear_held(out_reg[k]);
    clear_held(skid_reg[k]);
    hold[k] := 0;
    clear_take(take_q[k]);
    clear_drop(drop_q[k]);
    for i : 0..FREE_DELAY-1 do clear_slot(freeing[k][i]); endfor;
  endfor;
  port_first := 0;
end;

-- Advance one clock cycle
-- An arrival of NUM_VC means that no flit arrives. Bit k of ready_mask is consk_ready of port k.

ruleset arrival : 0..NUM_VC; ready_mask : 0..READY_SETS-1 do
rule "clock"
  arrival = NUM_VC | spare.valid
==>
var data_ops : array [bank_t] of 0..8;
var meta_ops : array [bank_t] of 0..8;
var r : read_t;
var w : write_t;
var b : bank_t;
var returned : array [chain_t] of boolean;
var returned_next : array [chain_t] of slot_t;
var alloc_chain : chain_t;
var alloc_slot : slot_t;
var alloc_bank : bank_t;
var bank_read : array [bank_t] of boolean;
var issue : array [port_t] of read_t;
var c : chain_t;
var v : vc_t;
var x : slot_t;
var fresh : boolean;
var fresh_next : slot_t;
var eligible : boolean;
var picked : boolean;
var k : port_t;
var ready : boolean;
var accept : boolean;
var room : boolean;
var count : 0..3;
var current : boolean;
var drop : boolean;
var h : held_t;
var stall : boolean;
var returning : array [port_t] of slot_reg_t;
var delivered : array [vc_t] of boolean;
var table_epoch : array [vc_t] of epoch_t;
var seen_epoch : epoch_t;
var new_book : array [bank_t] of array [2..BOOK_LAST] of boolean;
begin
  -- Perform the SRAM operations of the coming edge
  for i : bank_t do
    data_ops[i] := 0;
    meta_ops[i] := 0;
  endfor;
  for i : 0..WRITE_STAGES-1 do
    w := writes[i];
    if w.valid then
      b := bank_of(w.slot);
      if i = 1 + row_of(b) then
        data_ops[b] := data_ops[b] + 1;
        meta_ops[b] := meta_ops[b] + 1;
        data_mem[w.slot].vc := w.vc;
        data_mem[w.slot].seq := w.seq;
        meta_mem[w.slot] := w.next;
      endif;
    endif;
  endfor;
  for p : port_t do
    for s : stage_t do
      r := inflight[p][s];
      if r.valid then
        b := bank_of(r.slot);
        if s = 1 & !r.fresh then
          meta_ops[b] := meta_ops[b] + 1;
          assert !isundefined(meta_mem[r.slot]) "pointer read of a slot without a meta word";
          inflight[p][s].next := meta_mem[r.slot];
        endif;
        if s = 1 + row_of(b) then
          data_ops[b] := data_ops[b] + 1;
          assert !isundefined(data_mem[r.slot].seq) "data read of a slot without a flit";
          inflight[p][s].data_vc := data_mem[r.slot].vc;
          inflight[p][s].seq := data_mem[r.slot].seq;
          if r.fresh then
            meta_ops[b] := meta_ops[b] + 1;
            assert meta_mem[r.slot] = r.next "fresh read found another next pointer";
          endif;
        endif;
      endif;
    endfor;
  endfor;
  for i : bank_t do
    assert data_ops[i] <= 1 "data SRAM used twice in one cycle";
    assert meta_ops[i] <= 1 "meta SRAM used twice in one cycle";
  endfor;

  -- Return pointers at stage 3
  for i : chain_t do
    returned[i] := false;
    undefine returned_next[i];
  endfor;
  for p : port_t do
    r := inflight[p][3];
    if r.valid & (r.epoch = epoch[r.vc] | BROKEN = 2) then
      c := chain_of(r.vc, r.lane);
      returned[c] := true;
      returned_next[c] := r.next;
    endif;
  endfor;

  -- Allocate the arriving flit
  if arrival != NUM_VC then
    alloc_chain := chain_of(arrival, write_lane[arrival]);
    alloc_slot := tail[alloc_chain];
    alloc_bank := bank_of(alloc_slot);
  endif;

  -- Schedule one read per port
  for i : bank_t do bank_read[i] := false; endfor;
  for i : port_t do clear_read(issue[i]); endfor;
  for n : port_t do
    k := (port_first + n) % PORTS;
    picked := false;
    if hold[k] = 0 then
      for m : vc_t do
        v := (port_next[k] + m) % NUM_VC;
        c := chain_of(v, read_lane[v]);
        if !picked & port_of(v) = k & avail[v] > 0 & (!ptr_wait[c] | returned[c]) then
          if returned[c] then x := returned_next[c]; else x := read_ptr[c]; endif;
          b := bank_of(x);
          eligible := !bank_read[b] & !(arrival != NUM_VC & b = alloc_bank);

          -- Take the next pointer of a recent write from the write record
          fresh := false;
          undefine fresh_next;
          for i : 0..WRITE_STAGES-1 do
            if i < row_of(b) & writes[i].valid & writes[i].slot = x then
              fresh := true;
              fresh_next := writes[i].next;
            endif;
          endfor;
          if !fresh & booked[b][2] then eligible := false; endif;

          if eligible then
            picked := true;
            bank_read[b] := true;
            issue[k].valid := true;
            issue[k].vc := v;
            issue[k].lane := read_lane[v];
            issue[k].epoch := epoch[v];
            issue[k].slot := x;
            issue[k].fresh := fresh;
            if fresh then issue[k].next := fresh_next; endif;
          endif;
        endif;
      endfor;
    endif;
  endfor;

  -- Shift the meta bookings and add this cycle's
  for i : bank_t do
    for j : 2..BOOK_LAST do
      if j < BOOK_LAST then new_book[i][j] := booked[i][j+1]; else new_book[i][j] := false; endif;
    endfor;
  endfor;
  if arrival != NUM_VC then
    if BROKEN != 4 & row_of(alloc_bank) >= 1 then
      new_book[alloc_bank][1 + row_of(alloc_bank)] := true;
    endif;
  endif;
  for p : port_t do
    if issue[p].valid & issue[p].fresh & BROKEN != 4 then
      b := bank_of(issue[p].slot);
      new_book[b][1 + row_of(b)] := true;
    endif;
  endfor;
  booked := new_book;

  -- Apply pointer returns and issues to the chain tables
  for i : chain_t do
    if returned[i] then
      read_ptr[i] := returned_next[i];
      ptr_wait[i] := false;
    endif;
  endfor;
  for p : port_t do
    if issue[p].valid then
      v := issue[p].vc;
      ptr_wait[chain_of(v, issue[p].lane)] := true;
      read_lane[v] := next_lane(read_lane[v]);
      avail[v] := avail[v] - 1;
      port_next[p] := (v + 1) % NUM_VC;
    endif;
  endfor;

  -- Apply the takes and drops registered at the ports last cycle, keeping the epoch that the ports see
  table_epoch := epoch;
  for p : port_t do
    if take_q[p].valid then
      v := take_q[p].vc;
      c := chain_of(v, take_q[p].lane);
      deliver_ptr[c] := take_q[p].next;
      deliver_lane[v] := next_lane(deliver_lane[v]);
      held[v] := held[v] - 1;
    endif;
  endfor;

  -- Rewind, winning over this cycle's pointer returns and issues of the VC
  for p : port_t do
    if drop_q[p].valid then
      v := drop_q[p].vc;
      for q : port_t do
        assert !(take_q[q].valid & take_q[q].vc = v) "take and rewind in one cycle";
      endfor;
      if BROKEN = 1 then
        for j : lane_t do
          c := chain_of(v, j);
          if skid_reg[p].valid & skid_reg[p].vc = v & skid_reg[p].lane = j then
            deliver_ptr[c] := skid_reg[p].slot;
            held[v] := held[v] + 1;
          endif;
          if out_reg[p].valid & out_reg[p].vc = v & out_reg[p].lane = j then
            deliver_ptr[c] := out_reg[p].slot;
            held[v] := held[v] + 1;
          endif;
        endfor;
        if skid_reg[p].valid & skid_reg[p].vc = v then deliver_lane[v] := skid_reg[p].lane; endif;
        if out_reg[p].valid & out_reg[p].vc = v then deliver_lane[v] := out_reg[p].lane; endif;
      else
        assert drop_q[p].lane = deliver_lane[v] "dropped flit is not the next to deliver";
      endif;
      for j : lane_t do
        c := chain_of(v, j);
        if !(BROKEN = 6 & returned[c]) then
          read_ptr[c] := deliver_ptr[c];
          ptr_wait[c] := false;
        endif;
      endfor;
      read_lane[v] := deliver_lane[v];
      avail[v] := held[v];
      epoch[v] := 1 - epoch[v];
      port_next[p] := v;
    endif;
  endfor;

  -- Run the output stages
  for i : vc_t do delivered[i] := false; endfor;
  for p : port_t do
    ready := (ready_mask / (1 << p)) % 2 = 1;
    accept := out_reg[p].valid & ready;
    stall := out_reg[p].valid & !ready;
    r := inflight[p][DATA_STAGE];

    -- See the table epoch flipped while this port holds a drop of the VC
    current := false;
    if r.valid then
      seen_epoch := table_epoch[r.vc];
      if BROKEN != 5 & drop_q[p].valid & drop_q[p].vc = r.vc then seen_epoch := 1 - seen_epoch; endif;
      current := r.epoch = seen_epoch;
    endif;

    count := 0;
    if out_reg[p].valid then count := count + 1; endif;
    if skid_reg[p].valid then count := count + 1; endif;
    if accept then count := count - 1; endif;
    room := count < 2;
    drop := false;
    if BROKEN = 3 then
      drop := r.valid & !room;
    else
      drop := current & !room;
    endif;

    -- Deliver the output register
    returning[p] := freeing[p][FREE_DELAY-1];
    for i := FREE_DELAY-1 to 1 by -1 do
      freeing[p][i] := freeing[p][i-1];
    endfor;
    clear_slot(freeing[p][0]);
    if accept then
      h := out_reg[p];
      assert h.data_vc = h.vc "flit delivered on the wrong VC";
      assert h.seq = 0 "flit delivered out of order, twice or corrupted";
      freeing[p][0].valid := true;
      freeing[p][0].slot := h.slot;
      undefine link[h.slot];
      out_reg[p] := skid_reg[p];
      clear_held(skid_reg[p]);
      delivered[h.vc] := true;
    endif;

    -- Take a current arrival and register the take
    clear_take(take_q[p]);
    if current & room then
      v := r.vc;
      c := chain_of(v, r.lane);
      assert r.lane = deliver_lane[v] "arrival from the wrong chain";
      assert r.slot = deliver_ptr[c] "arrival is not the chain's oldest flit";
      h.valid := true;
      h.vc := v;
      h.lane := r.lane;
      h.slot := r.slot;
      h.next := r.next;
      h.data_vc := r.data_vc;
      h.seq := r.seq;
      if out_reg[p].valid then skid_reg[p] := h; else out_reg[p] := h; endif;
      take_q[p].valid := true;
      take_q[p].vc := v;
      take_q[p].lane := r.lane;
      take_q[p].next := r.next;
    endif;

    -- Register a drop
    clear_drop(drop_q[p]);
    if drop then
      drop_q[p].valid := true;
      drop_q[p].vc := r.vc;
      drop_q[p].lane := r.lane;
    endif;

    -- Withhold issue in the cycle after a stall
    hold[p] := hold[p] - (hold[p] != 0 ? 1 : 0) + (stall ? 1 : 0);
  endfor;

  -- Advance the in-flight records
  for p : port_t do
    for s := DATA_STAGE to 1 by -1 do
      inflight[p][s] := inflight[p][s-1];
    endfor;
    inflight[p][0] := issue[p];
  endfor;

  -- Write the arriving flit and take the spare as the new tail
  for i := WRITE_STAGES-1 to 1 by -1 do
    writes[i] := writes[i-1];
  endfor;
  clear_write(writes[0]);
  if arrival != NUM_VC then
    v := arrival;
    writes[0].valid := true;
    writes[0].slot := alloc_slot;
    writes[0].next := spare.slot;
    writes[0].vc := v;
    writes[0].seq := write_seq[v];
    link[alloc_slot] := spare.slot;
    tail[alloc_chain] := spare.slot;
    clear_slot(spare);
    write_lane[v] := next_lane(write_lane[v]);
    write_seq[v] := next_seq(write_seq[v]);
    avail[v] := avail[v] + 1;
    held[v] := held[v] + 1;
  endif;

  -- Refill the spare from the offered-slot queues
  if !spare.valid then
    for n : bank_t do
      b := (spare_bank + n) % BANKS;
      if !spare.valid & offered_count[b] > 0 then
        spare.valid := true;
        spare.slot := offered[b][0];
        for i : 0..OFFER_DEPTH-1 do
          if i + 1 < offered_count[b] then offered[b][i] := offered[b][i+1]; endif;
        endfor;
        undefine offered[b][offered_count[b]-1];
        offered_count[b] := offered_count[b] - 1;
        spare_bank := (b + 1) % BANKS;
      endif;
    endfor;
  endif;

  -- Push each bank's registered offer and make a new one
  for i : bank_t do
    if offer_reg[i].valid then
      offered[i][offered_count[i]] := offer_reg[i].slot;
      offered_count[i] := offered_count[i] + 1;
      clear_slot(offer_reg[i]);
    endif;
    if offered_count[i] < OFFER_DEPTH then
      for j : 0..SLOTS_PER_BANK-1 do
        x := i * SLOTS_PER_BANK + j;
        if !offer_reg[i].valid & free_map[x] then
          offer_reg[i].valid := true;
          offer_reg[i].slot := x;
          free_map[x] := false;
        endif;
      endfor;
    endif;
  endfor;

  -- Return freed slots to the map
  for p : port_t do
    if returning[p].valid then
      x := returning[p].slot;
      assert !free_map[x] "slot freed twice";
      free_map[x] := true;
      undefine data_mem[x];
      undefine meta_mem[x];
    endif;
  endfor;

  for i : vc_t do
    if delivered[i] then renumber(i); endif;
  endfor;
  port_first := (port_first + 1) % PORTS;
end;
endruleset;

-- Properties

invariant "every slot has exactly one owner"
  forall s : slot_t do owners(s) = 1 end;

invariant "available flits are held"
  forall v : vc_t do avail[v] <= held[v] end;

invariant "withhold counter at most 1"
  forall k : port_t do hold[k] <= 1 end;

liveness "every flit is delivered"
  drained();

-- Cases that the search must reach

cover "drop and rewind"
  exists v : vc_t do epoch[v] = 1 end;

cover "fresh read in flight"
  exists s : stage_t do inflight[0][s].valid & inflight[0][s].fresh end;

cover "old-epoch read in flight"
  exists s : stage_t do inflight[0][s].valid & inflight[0][s].epoch != epoch[inflight[0][s].vc] end;

cover "both output registers full"
  out_reg[0].valid & skid_reg[0].valid;

cover "meta SRAM booked ahead"
  booked[1][2];

cover "old arrival beside a registered drop"
  drop_q[0].valid & inflight[0][DATA_STAGE].valid & inflight[0][DATA_STAGE].vc = drop_q[0].vc
  & inflight[0][DATA_STAGE].epoch = epoch[drop_q[0].vc];

cover "pointer return beside a registered drop"
  drop_q[0].valid & inflight[0][3].valid & inflight[0][3].vc = drop_q[0].vc
  & inflight[0][3].epoch = epoch[drop_q[0].vc];
