-- sizes
const
  SLOTS : 4;
  REGS : 2;
  BUFFER : 4;
  FLITS : 5;
  READBACK_WORDS : 10;

-- workload and checks
  MOVES : true;
  READBACK : false;
  EGRESS_STALLS : false;
  PROGRESS : true;
  PENDING_INVARIANTS : true;
  READ_CHECK : true;

-- rules that a run may switch off
  HOLD_RULE : true;
  PICK_GUARD : true;
  PACK_GUARD : true;
  PACK_LEAD : 3;
  SIX_CYCLE_CASE : true;

-- planted fault, the pass before move writes its register from H
  REMOTE_WRITES : false;

  WORDS : FLITS - 1;
  OTHER : REGS;
  ANSWERS : (READBACK ? OTHER + 2 : 1);
  ARRIVALS : (READBACK ? 2 : 1);
  STALLS : (EGRESS_STALLS ? 1 : 0);

type
  slot_t : scalarset(SLOTS);
  reg_t : 0 .. REGS - 1;
  word_t : 0 .. WORDS - 1;
  flit_t : 0 .. FLITS - 1;
  entry_index_t : 0 .. BUFFER - 1;
  count_t : 0 .. 16;
  age_t : 0 .. 6;
  status_t : enum { FREE, READY, EXEC, WAIT, MOVE, RECV };

  -- every pass but an eviction reads one register on both copies. ALU writes it back
  -- from H, LOAD writes it from the load-write stage, REMOTE is a load or store homed
  -- at another nodelet.
  op_t : enum { ALU, LOAD, REMOTE, EVICT, ECALL };

  instr_t : record
    valid : boolean;
    slot : slot_t;
    op : op_t;
    reg : reg_t;
  end;

  -- data is abstracted to whether a word holds the register's latest value
  entry_t : record
    valid : boolean;
    slot : slot_t;
    reg : reg_t;
    latest : boolean;
  end;

  drain_t : record
    valid : boolean;
    entry : entry_index_t;
  end;

  -- a response in the response register or in the write stage behind it. It is a load,
  -- or a read-back word (word OTHER stands for a row word or a macro not modelled).
  response_t : record
    valid : boolean;
    spill : boolean;
    slot : slot_t;
    word : 0 .. OTHER;
    last : boolean;
  end;

  word_state_t : enum { EMPTY, REQUESTED, FULL };

  port_t : record
    busy : boolean;
    slot : slot_t;
    latest : boolean;
  end;

var
  status : array [slot_t] of status_t;
  load_reg : array [slot_t] of reg_t;
  fresh : array [slot_t] of array [reg_t] of boolean;
  recv_age : array [slot_t] of age_t;
  stage_d : instr_t;
  stage_x : instr_t;
  stage_e : instr_t;
  stage_h : instr_t;
  stage_f : instr_t;
  buffer : array [entry_index_t] of entry_t;
  drain : drain_t;
  response_ready : boolean;
  response : response_t;
  load_write : response_t;
  readback : boolean;
  readback_slot : slot_t;
  readback_left : array [0 .. OTHER] of 0 .. READBACK_WORDS;
  current : boolean;
  current_slot : slot_t;
  current_early : boolean;
  flit : flit_t;
  flit_waited : boolean;
  next : boolean;
  next_slot : slot_t;
  next_new : boolean;
  word_state : array [word_t] of word_state_t;
  word_fresh : array [word_t] of boolean;

-- pending-write buffer
function pending(s : slot_t) : boolean;
begin
  return exists k : entry_index_t do buffer[k].valid & buffer[k].slot = s end;
end;

function free_entries() : count_t;
var c : count_t;
begin
  c := 0;
  for k : entry_index_t do
    if !buffer[k].valid then c := c + 1; end;
  end;
  return c;
end;

function writes(i : instr_t) : boolean;
begin
  return i.valid & (i.op = ALU | REMOTE_WRITES & i.op = REMOTE);
end;

-- every pass in D counts, since it is not yet decoded
function writers() : count_t;
var c : count_t;
begin
  c := 0;
  if stage_d.valid then c := c + 1; end;
  if writes(stage_x) then c := c + 1; end;
  if writes(stage_e) then c := c + 1; end;
  if writes(stage_h) then c := c + 1; end;
  return c;
end;

function responses() : count_t;
var c : count_t;
begin
  c := 0;
  if response_ready then c := c + 1; end;
  if response.valid then c := c + 1; end;
  if load_write.valid & !load_write.spill then c := c + 1; end;
  return c;
end;

function buffer_hold() : boolean;
begin
  return HOLD_RULE & free_entries() < writers() + responses() + 2;
end;

-- unpacker writes an arriving context at ages 3 to 6, on alternate macros
function unpack_macro(age : age_t; m : reg_t) : boolean;
begin
  return age >= 3 & (age - 3) % REGS = m;
end;

function unpack_next(m : reg_t) : boolean;
begin
  return (exists x : slot_t do recv_age[x] >= 2 & recv_age[x] < 6 & unpack_macro(recv_age[x] + 1, m) end)
    | (response.valid & response.spill & response.word = m);
end;

function unpack_reading() : boolean;
begin
  return exists x : slot_t do recv_age[x] > 0 & recv_age[x] < 5 end;
end;

function unpack_busy() : boolean;
begin
  return exists x : slot_t do recv_age[x] > 0 end;
end;

-- packer: word w is carried by flit w + 1 and holds register w mod REGS
function word_reg(w : word_t) : reg_t;
begin
  return w % REGS;
end;

function word_current(w : word_t) : boolean;
begin
  return current & flit <= w + 1;
end;

function word_wanted(w : word_t) : boolean;
begin
  return (word_current(w) | next) & word_state[w] = EMPTY;
end;

function word_distance(w : word_t) : count_t;
begin
  if word_current(w) then
    return w + 1 - flit;
  elsif current then
    return FLITS - flit + w + 1;
  else
    return w + 2;
  end;
end;

function pack_hold() : boolean;
begin
  return exists w : word_t do word_wanted(w) & word_distance(w) <= PACK_LEAD end;
end;

function reads(i : instr_t) : boolean;
begin
  return i.valid & i.op != EVICT;
end;

function readable(m : reg_t) : boolean;
begin
  return !(reads(stage_d) & stage_d.reg = m);
end;

function flit_ready() : boolean;
begin
  return flit = 0 | word_state[flit - 1] = FULL;
end;

function pick_hold() : boolean;
begin
  return buffer_hold() | pack_hold();
end;

-- thread table
procedure free_slot(s : slot_t);
begin
  status[s] := FREE;
  undefine fresh[s];
  undefine load_reg[s];
end;

procedure clear_instr(var i : instr_t);
begin
  i.valid := false;
  undefine i.slot;
  undefine i.op;
  undefine i.reg;
end;

procedure clear_response(var r : response_t);
begin
  r.valid := false;
  undefine r.spill;
  undefine r.slot;
  undefine r.word;
  undefine r.last;
end;

procedure clear_entry(var e : entry_t);
begin
  e.valid := false;
  undefine e.slot;
  undefine e.reg;
  undefine e.latest;
end;

function responded(s : slot_t) : boolean;
begin
  return response.valid & !response.spill & response.slot = s
    | load_write.valid & !load_write.spill & load_write.slot = s;
end;

-- Free slots are alike unless an old thread's write is still pending for one, and then
-- that slot is the one worth trying. The packer's choice is made the same way.
function arriving_slot() : slot_t;
var u : slot_t;
    found : boolean;
begin
  found := false;
  for x : slot_t do
    if status[x] = FREE then
      if !found | pending(x) then
        u := x;
        found := true;
      end;
    end;
  end;
  return u;
end;

function pack_candidate(s : slot_t) : boolean;
begin
  return status[s] = MOVE & (!PACK_GUARD | !pending(s))
    & !(current & current_slot = s) & !(next & next_slot = s);
end;

function pack_choice() : slot_t;
var u : slot_t;
    found : boolean;
begin
  found := false;
  for x : slot_t do
    if pack_candidate(x) then
      if !found | pending(x) then
        u := x;
        found := true;
      end;
    end;
  end;
  return u;
end;

function pack_any() : boolean;
begin
  return exists x : slot_t do pack_candidate(x) end;
end;

-- one clock cycle. arrive is 0 for none, 1 for a context from the ingress queue and 2 for
-- a read-back from the spill area. answer is 0 for no response, 1 for a load response to
-- responder and 2 + w for read-back word w. room is false when the egress queue is full.
procedure cycle(pick : instr_t; arrive : 0 .. 2; answer : 0 .. OTHER + 2; responder : slot_t;
                room : boolean);
var port : array [reg_t] of port_t;
    ready_next : boolean;
    choice : drain_t;
    operand : boolean;
    reading : boolean;
    granted : array [word_t] of boolean;
    captured : array [word_t] of boolean;
    write_flit : boolean;
    complete : boolean;
    promote : boolean;
    select : boolean;
    chosen : slot_t;
    arrival : slot_t;
    done : boolean;
    s : slot_t;
    r : reg_t;
begin
  -- decisions from registers
  ready_next := !buffer_hold();
  if arrive > 0 then
    arrival := arriving_slot();
  end;

  choice.valid := false;
  undefine choice.entry;
  for k : entry_index_t do
    if !choice.valid & buffer[k].valid & !(drain.valid & drain.entry = k) then
      if !unpack_next(buffer[k].reg) then
        choice.valid := true;
        choice.entry := k;
      end;
    end;
  end;

  -- reads on the edge at the end of D return the word as it was before this cycle's writes
  reading := READ_CHECK & reads(stage_d) & stage_d.op != ECALL;
  if reading then
    operand := fresh[stage_d.slot][stage_d.reg];
  end;

  for w : word_t do
    granted[w] := word_wanted(w) & readable(word_reg(w));
    if granted[w] then
      s := (word_current(w) ? current_slot : next_slot);
      captured[w] := fresh[s][word_reg(w)];
    end;
  end;

  -- packer writes a flit a cycle from words read two cycles before
  write_flit := false;
  if current & room then
    write_flit := flit_ready();
    if write_flit then
      if flit > 0 then
        assert word_fresh[flit - 1] "stale register packed";
      end;
    else
      -- flit 1 of a context promoted in the cycle after its selection may wait one cycle
      assert SIX_CYCLE_CASE & current_early & flit = 1 & !flit_waited "packer word missing when due";
      flit_waited := true;
    end;
  end;
  complete := write_flit & flit = FLITS - 1;
  promote := next & (!current | complete);
  select := pack_any() & (!next | promote);
  if select then
    chosen := pack_choice();
  end;

  -- write ports: unpacker, then the drain, then H, then the load write
  for m : reg_t do
    port[m].busy := false;
    undefine port[m].slot;
    undefine port[m].latest;
    for x : slot_t do
      if unpack_macro(recv_age[x], m) then
        port[m].busy := true;
        port[m].slot := x;
        port[m].latest := true;
      end;
    end;
    if load_write.valid & load_write.spill & load_write.word = m then
      port[m].busy := true;
      port[m].slot := load_write.slot;
      port[m].latest := true;
    end;
  end;

  if drain.valid then
    r := buffer[drain.entry].reg;
    assert !port[r].busy "drain collides with the unpacker";
    port[r].busy := true;
    port[r].slot := buffer[drain.entry].slot;
    port[r].latest := buffer[drain.entry].latest;
  end;

  -- a write that finds its port taken goes to the lowest free entry
  for pass := 0 to 1 do
    done := true;
    if pass = 0 & writes(stage_h) then
      s := stage_h.slot;
      r := stage_h.reg;
      done := false;
    end;
    if pass = 1 & load_write.valid & !load_write.spill then
      s := load_write.slot;
      r := load_reg[s];
      done := false;
    end;
    if !done then
      if reading & s = stage_d.slot & r = stage_d.reg then
        operand := false;
      end;
      for w : word_t do
        if granted[w] & word_reg(w) = r & s = (word_current(w) ? current_slot : next_slot) then
          captured[w] := false;
        end;
      end;
      for k : entry_index_t do
        if buffer[k].valid & buffer[k].slot = s & buffer[k].reg = r then
          buffer[k].latest := false;
        end;
      end;
      fresh[s][r] := false;
      if !port[r].busy then
        port[r].busy := true;
        port[r].slot := s;
        port[r].latest := true;
      else
        assert PENDING_INVARIANTS -> !pending(s) "second pending write for a thread";
        for k : entry_index_t do
          if !done & !buffer[k].valid then
            done := true;
            buffer[k].valid := true;
            buffer[k].slot := s;
            buffer[k].reg := r;
            buffer[k].latest := true;
          end;
        end;
        assert done "pending-write buffer overflow";
      end;
    end;
  end;

  -- writes land on the edge at the end of the cycle
  for m : reg_t do
    if port[m].busy then
      fresh[port[m].slot][m] := port[m].latest;
      if reading & stage_d.slot = port[m].slot & stage_d.reg = m then
        operand := false;
      end;
      for w : word_t do
        if granted[w] & word_reg(w) = m & port[m].slot = (word_current(w) ? current_slot : next_slot) then
          captured[w] := false;
        end;
      end;
    end;
  end;

  if reading then
    assert operand "stale register read";
  end;

  if drain.valid then
    clear_entry(buffer[drain.entry]);
  end;
  drain := choice;

  -- thread table, in the order of its status update
  if stage_f.valid then
    s := stage_f.slot;
    switch stage_f.op
      case ALU:
        status[s] := READY;
      case LOAD:
        status[s] := WAIT;
        load_reg[s] := stage_f.reg;
      case REMOTE, EVICT:
        status[s] := MOVE;
      case ECALL:
        free_slot(s);
    end;
  end;

  if load_write.valid then
    if load_write.spill then
      if load_write.last then
        status[load_write.slot] := READY;
        readback := false;
        undefine readback_slot;
        undefine readback_left;
      end;
    else
      status[load_write.slot] := READY;
      undefine load_reg[load_write.slot];
    end;
  end;

  for x : slot_t do
    if recv_age[x] = 6 then
      status[x] := READY;
      recv_age[x] := 0;
    elsif recv_age[x] > 0 then
      recv_age[x] := recv_age[x] + 1;
    end;
  end;

  if arrive > 0 then
    status[arrival] := RECV;
    for w : reg_t do
      fresh[arrival][w] := false;
    end;
    if arrive = 1 then
      recv_age[arrival] := 1;
    else
      readback := true;
      readback_slot := arrival;
      for w := 0 to OTHER do
        readback_left[w] := (w = OTHER ? READBACK_WORDS - 2 * REGS : 2);
      end;
    end;
  end;

  if complete then
    free_slot(current_slot);
  end;

  -- packer registers
  for w : word_t do
    if write_flit & flit = w + 1 then
      word_state[w] := EMPTY;
      undefine word_fresh[w];
    elsif granted[w] then
      word_state[w] := REQUESTED;
      word_fresh[w] := captured[w];
    elsif word_state[w] = REQUESTED then
      word_state[w] := FULL;
    end;
  end;

  if promote then
    current := true;
    current_slot := next_slot;
    current_early := next_new;
    flit := 0;
    flit_waited := false;
  elsif complete then
    current := false;
    undefine current_slot;
    current_early := false;
    flit := 0;
    flit_waited := false;
  elsif write_flit then
    flit := flit + 1;
  end;

  if select then
    next := true;
    next_slot := chosen;
  elsif promote then
    next := false;
    undefine next_slot;
  end;
  next_new := select;

  -- responses
  load_write := response;
  clear_response(response);
  if answer = 1 then
    response.valid := true;
    response.spill := false;
    response.slot := responder;
    response.word := 0;
    response.last := false;
  elsif answer >= 2 then
    readback_left[answer - 2] := readback_left[answer - 2] - 1;
    response.valid := true;
    response.spill := true;
    response.slot := readback_slot;
    response.word := answer - 2;
    response.last := forall w : 0 .. OTHER do readback_left[w] = 0 end;
  end;
  response_ready := !HOLD_RULE | ready_next;

  -- advance
  stage_f := stage_h;
  stage_h := stage_e;
  stage_e := stage_x;
  stage_x := stage_d;
  if pick.valid then
    status[pick.slot] := EXEC;
    stage_d := pick;
  else
    clear_instr(stage_d);
  end;
end;

startstate
begin
  for x : slot_t do
    free_slot(x);
    recv_age[x] := 0;
  end;
  clear_instr(stage_d);
  clear_instr(stage_x);
  clear_instr(stage_e);
  clear_instr(stage_h);
  clear_instr(stage_f);
  for k : entry_index_t do
    clear_entry(buffer[k]);
  end;
  drain.valid := false;
  undefine drain.entry;
  response_ready := true;
  clear_response(response);
  clear_response(load_write);
  readback := false;
  undefine readback_slot;
  undefine readback_left;
  current := false;
  undefine current_slot;
  current_early := false;
  flit := 0;
  flit_waited := false;
  next := false;
  undefine next_slot;
  next_new := false;
  for w : word_t do
    word_state[w] := EMPTY;
  end;
  undefine word_fresh;
end;

-- inputs of a cycle
function arrival_ok(arrive : 0 .. ARRIVALS) : boolean;
begin
  if arrive = 0 then
    return true;
  end;
  if unpack_reading() | readback | !exists x : slot_t do status[x] = FREE end then
    return false;
  end;
  return arrive = 1 | READBACK & !unpack_busy();
end;

-- a load response needs a thread that waits for one, a read-back word one that is still due
function answer_ok(answer : 0 .. ANSWERS; v : slot_t) : boolean;
begin
  if answer = 0 then
    return true;
  end;
  if !response_ready then
    return false;
  end;
  if answer = 1 then
    return status[v] = WAIT & !responded(v);
  end;
  return readback & readback_slot = v & readback_left[answer - 2] > 0;
end;

function stall_ok(stall : 0 .. STALLS) : boolean;
begin
  return stall = 0 | current;
end;

-- The responder of a cycle without a response is tied to the picked slot, so that each
-- cycle is tried once.
ruleset s : slot_t; o : op_t; r : reg_t; answer : 0 .. ANSWERS; v : slot_t; arrive : 0 .. ARRIVALS;
        stall : 0 .. STALLS do
  rule "clock, issue"
    status[s] = READY & (!PICK_GUARD | !pending(s))
    & (o = ALU | o = LOAD | o = ECALL & r = 0 | MOVES & (o = REMOTE | o = EVICT & r = 0))
    & (answer != 0 | v = s) & stall_ok(stall) & answer_ok(answer, v)
    & arrival_ok(arrive) & !pick_hold()
  ==>
  var pick : instr_t;
  begin
    pick.valid := true;
    pick.slot := s;
    pick.op := o;
    pick.reg := r;
    cycle(pick, arrive, answer, v, stall = 0);
  end;
end;

ruleset answer : 1 .. ANSWERS; v : slot_t; arrive : 0 .. ARRIVALS; stall : 0 .. STALLS do
  rule "clock, response"
    stall_ok(stall) & answer_ok(answer, v) & arrival_ok(arrive)
  ==>
  var pick : instr_t;
  begin
    clear_instr(pick);
    cycle(pick, arrive, answer, v, stall = 0);
  end;
end;

ruleset arrive : 0 .. ARRIVALS; stall : 0 .. STALLS do
  rule "clock"
    stall_ok(stall) & arrival_ok(arrive)
  ==>
  var pick : instr_t;
      v : slot_t;
  begin
    clear_instr(pick);
    undefine v;
    cycle(pick, arrive, 0, v, stall = 0);
  end;
end;

-- a thread with a pending write is never picked, packed or freed
invariant "no pending write for a thread in D to H"
  !PENDING_INVARIANTS | forall x : slot_t do
    pending(x) -> !(stage_d.valid & stage_d.slot = x) & !(stage_x.valid & stage_x.slot = x)
      & !(stage_e.valid & stage_e.slot = x) & !(stage_h.valid & stage_h.slot = x)
  end;

invariant "no pending write for a thread in the packer"
  !PENDING_INVARIANTS | forall x : slot_t do
    pending(x) -> !(current & current_slot = x) & !(next & next_slot = x)
  end;

invariant "no pending write for a free or arriving slot"
  !PENDING_INVARIANTS | forall x : slot_t do
    pending(x) -> status[x] != FREE & status[x] != RECV
  end;

invariant "one instruction in flight per thread"
  forall x : slot_t do
    (stage_d.valid & stage_d.slot = x ? 1 : 0) + (stage_x.valid & stage_x.slot = x ? 1 : 0)
    + (stage_e.valid & stage_e.slot = x ? 1 : 0) + (stage_h.valid & stage_h.slot = x ? 1 : 0)
    + (stage_f.valid & stage_f.slot = x ? 1 : 0) <= 1
  end;

liveness "the nodelet can drain"
  !PROGRESS | (free_entries() = BUFFER & !drain.valid
  & !stage_d.valid & !stage_x.valid & !stage_e.valid & !stage_h.valid & !stage_f.valid
  & !response.valid & !load_write.valid & !readback & !unpack_busy()
  & !current & !next
  & forall x : slot_t do status[x] = FREE | status[x] = READY end);

-- reach
cover "a write waits in the pending-write buffer"
  free_entries() < BUFFER;

-- the buffer fills only when there are more threads than entries
cover "the pending-write buffer is full"
  BUFFER >= SLOTS | free_entries() = 0;

cover "a load response waits for the buffer"
  !HOLD_RULE | exists x : slot_t do status[x] = WAIT & !responded(x) end & !response_ready;

cover "the packer holds the picker"
  !MOVES | pack_hold();

cover "a context leaves back to back"
  !MOVES | current & flit = FLITS - 1 & next;

cover "flit 1 is written a cycle late"
  !MOVES | !SIX_CYCLE_CASE | current & flit_waited;

cover "a read-back word is written"
  !READBACK | load_write.valid & load_write.spill & load_write.word != OTHER;
