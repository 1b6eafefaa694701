-- sizes
const
  SLOTS : 5;
  REGS : 2;
  BUFFER : 2;
  FLITS : REGS + 1;

-- workload and checks
  MOVES : true;
  PROGRESS : true;
  PENDING_INVARIANTS : true;

-- rules that a run may switch off
  HOLD_RULE : true;
  PICK_GUARD : true;
  PACK_GUARD : true;
  FREE_GUARD : true;
  EVICT_GUARD : true;
  BYPASS : true;
  PACK_LEAD : 2;

-- the unpacker writes every macro in its first cycle, or one macro a cycle
  UNPACK_BURST : false;

type
  slot_t : scalarset(SLOTS);
  reg_t : 0 .. REGS - 1;
  step_t : 0 .. FLITS;
  count_t : 0 .. 8;
  status_t : enum { FREE, READY, EXEC, WAIT, MOVE, RECV };

  -- ALU reads its register in both copies and writes it back, LOAD writes its register
  -- when the response is taken, REMOTE is a load or store homed elsewhere
  op_t : enum { ALU, LOAD, REMOTE, ECALL };

  instr_t : record
    valid : boolean;
    slot : slot_t;
    op : op_t;
    reg : reg_t;
  end;

  -- data is abstracted to whether a word holds the register's latest value
  entry_t : record
    slot : slot_t;
    reg : reg_t;
    latest : boolean;
  end;

  context_t : record
    valid : boolean;
    slot : slot_t;
    have : array [reg_t] of boolean;
    fresh : array [reg_t] of boolean;
    next : 0 .. FLITS - 1;
  end;

  port_t : record
    busy : boolean;
    slot : slot_t;
    latest : boolean;
  end;

var
  status : array [slot_t] of status_t;
  held : array [slot_t] of boolean;
  load_reg : array [slot_t] of reg_t;
  fresh : array [slot_t] of array [reg_t] of boolean;
  stage_d : instr_t;
  stage_x : instr_t;
  stage_h : instr_t;
  stage_f : instr_t;
  buffer : array [0 .. BUFFER - 1] of entry_t;
  buffer_count : 0 .. BUFFER;
  unpack_step : step_t;
  unpack_slot : slot_t;
  move_queue : array [0 .. SLOTS - 1] of slot_t;
  move_count : 0 .. SLOTS;
  staging : context_t;
  sending : context_t;

-- pending-write buffer
function pending(s : slot_t) : boolean;
begin
  for k := 0 to BUFFER - 1 do
    if k < buffer_count then
      if buffer[k].slot = s then return true; end;
    end;
  end;
  return false;
end;

function writes_in_flight() : count_t;
var c : count_t;
begin
  c := 0;
  if stage_d.valid then if stage_d.op = ALU then c := c + 1; end; end;
  if stage_x.valid then if stage_x.op = ALU then c := c + 1; end; end;
  if stage_h.valid then if stage_h.op = ALU then c := c + 1; end; end;
  return c;
end;

function issue_held_by_buffer() : boolean;
begin
  return HOLD_RULE & BUFFER - buffer_count <= writes_in_flight() + 1;
end;

function response_allowed(picked_alu : boolean) : boolean;
begin
  return !HOLD_RULE | BUFFER - buffer_count > writes_in_flight() + (picked_alu ? 1 : 0);
end;

procedure push_entry(s : slot_t; r : reg_t);
begin
  assert buffer_count < BUFFER "pending-write buffer overflow";
  buffer[buffer_count].slot := s;
  buffer[buffer_count].reg := r;
  buffer[buffer_count].latest := true;
  buffer_count := buffer_count + 1;
end;

procedure drop_entry(k : 0 .. BUFFER - 1);
begin
  for j := 0 to BUFFER - 1 do
    if j >= k & j + 1 < buffer_count then
      buffer[j] := buffer[j + 1];
    end;
  end;
  undefine buffer[buffer_count - 1];
  buffer_count := buffer_count - 1;
end;

-- a new value makes every older write to the register and the word itself out of date
procedure supersede(s : slot_t; r : reg_t);
begin
  for k := 0 to BUFFER - 1 do
    if k < buffer_count then
      if buffer[k].slot = s & buffer[k].reg = r then
        buffer[k].latest := false;
      end;
    end;
  end;
  fresh[s][r] := false;
end;

procedure request(var port : port_t; s : slot_t; r : reg_t);
begin
  supersede(s, r);
  if port.busy then
    push_entry(s, r);
  else
    port.busy := true;
    port.slot := s;
    port.latest := true;
  end;
end;

-- packer
function word_readable(w : reg_t) : boolean;
begin
  return !(stage_d.valid & stage_d.op = ALU & stage_d.reg = w);
end;

function starts_next() : boolean;
begin
  return staging.valid & (!sending.valid | sending.next = FLITS - 1);
end;

-- a word can be read up to the cycle before its flit leaves, and a hold empties D only
-- in the cycle after it, so the picker holds PACK_LEAD cycles ahead of that
function late(c : context_t; offset : 0 .. 1) : boolean;
begin
  if !c.valid then
    return false;
  end;
  return exists w : reg_t do
    !c.have[w] & !word_readable(w) & w + offset < PACK_LEAD + c.next
  end;
end;

function pack_hold() : boolean;
begin
  return late(sending, 0) | (starts_next() & late(staging, 1));
end;

function pick_hold() : boolean;
begin
  return issue_held_by_buffer() | pack_hold();
end;

-- thread table
procedure free_slot(s : slot_t);
begin
  status[s] := FREE;
  held[s] := false;
  undefine fresh[s];
  undefine load_reg[s];
end;

procedure clear_context(var c : context_t);
begin
  c.valid := false;
  undefine c.slot;
  undefine c.have;
  undefine c.fresh;
  undefine c.next;
end;

procedure clear_instr(var i : instr_t);
begin
  i.valid := false;
  undefine i.slot;
  undefine i.op;
  undefine i.reg;
end;

procedure queue_move(s : slot_t);
begin
  status[s] := MOVE;
  move_queue[move_count] := s;
  move_count := move_count + 1;
end;

-- every free slot is alike unless an old thread's write is still pending for it, and
-- then that slot is the one worth trying
function arriving_slot() : slot_t;
var u : slot_t;
    found : boolean;
begin
  found := false;
  for x : slot_t do
    if status[x] = FREE & !held[x] then
      if !found | pending(x) then
        u := x;
        found := true;
      end;
    end;
  end;
  return u;
end;

-- one clock cycle
procedure cycle(pick : instr_t; evict : boolean; arrive : boolean;
                respond : boolean; responder : slot_t);
var port : array [reg_t] of port_t;
    arrival : slot_t;
    operand : boolean;
    reading : boolean;
    start : boolean;
    found : boolean;
    s : slot_t;
    r : reg_t;
begin
  start := starts_next();

  -- arrival takes its slot and is written from this cycle on
  if arrive then
    arrival := arriving_slot();
    status[arrival] := RECV;
    held[arrival] := false;
    for w : reg_t do
      supersede(arrival, w);
    end;
    unpack_slot := arrival;
    unpack_step := 0;
  end;

  -- packer sends one flit a cycle from words read in earlier cycles
  if sending.valid then
    if sending.next > 0 then
      r := sending.next - 1;
      assert sending.have[r] "packer word missing when due";
      assert sending.fresh[r] "stale register packed";
    end;
    if sending.next = FLITS - 1 then
      s := sending.slot;
      if FREE_GUARD & pending(s) then
        held[s] := true;
      else
        free_slot(s);
      end;
      clear_context(sending);
    else
      sending.next := sending.next + 1;
    end;
  end;

  -- reads on the edge at the end of D return the old word
  reading := false;
  if stage_d.valid then
    if stage_d.op = ALU then
      reading := true;
      operand := fresh[stage_d.slot][stage_d.reg];
    end;
  end;
  for w : reg_t do
    if word_readable(w) then
      if sending.valid then
        if !sending.have[w] then
          sending.have[w] := true;
          sending.fresh[w] := fresh[sending.slot][w];
        end;
      end;
      if staging.valid then
        if !staging.have[w] then
          staging.have[w] := true;
          staging.fresh[w] := fresh[staging.slot][w];
        end;
      end;
    end;
  end;

  -- write ports: unpacker, then the oldest pending write, then H, then a load response
  for m : reg_t do
    port[m].busy := false;
    undefine port[m].slot;
    undefine port[m].latest;
    if unpack_step < FLITS then
      if unpack_step = (UNPACK_BURST ? 0 : m) then
        port[m].busy := true;
        port[m].slot := unpack_slot;
        port[m].latest := true;
      end;
    end;
    if !port[m].busy then
      found := false;
      for k := 0 to BUFFER - 1 do
        if !found & k < buffer_count then
          if buffer[k].reg = m then
            found := true;
            port[m].busy := true;
            port[m].slot := buffer[k].slot;
            port[m].latest := buffer[k].latest;
            drop_entry(k);
          end;
        end;
      end;
    end;
  end;

  if stage_h.valid then
    if stage_h.op = ALU then
      request(port[stage_h.reg], stage_h.slot, stage_h.reg);
    end;
  end;

  if respond then
    r := load_reg[responder];
    status[responder] := READY;
    undefine load_reg[responder];
    request(port[r], responder, r);
  end;

  for m : reg_t do
    if port[m].busy then
      fresh[port[m].slot][m] := port[m].latest;
      if reading & BYPASS then
        if stage_d.slot = port[m].slot & stage_d.reg = m then
          operand := port[m].latest;
        end;
      end;
    end;
  end;

  if reading then
    assert operand "stale register read";
  end;

  -- unpacker row
  if unpack_step < FLITS then
    if unpack_step = FLITS - 1 then
      status[unpack_slot] := READY;
      undefine unpack_slot;
      unpack_step := FLITS;
    else
      unpack_step := unpack_step + 1;
    end;
  end;

  -- packer stages the next context
  if start then
    sending := staging;
    sending.next := 0;
    clear_context(staging);
  end;
  if !staging.valid & move_count > 0 then
    s := move_queue[0];
    if !PACK_GUARD | !pending(s) then
      staging.valid := true;
      staging.slot := s;
      for w : reg_t do
        staging.have[w] := false;
      end;
      staging.next := 0;
      for k := 0 to SLOTS - 1 do
        if k + 1 < move_count then
          move_queue[k] := move_queue[k + 1];
        end;
      end;
      undefine move_queue[move_count - 1];
      move_count := move_count - 1;
    end;
  end;

  -- a slot that a thread has left waits for its pending write
  for x : slot_t do
    if held[x] then
      if !pending(x) then
        free_slot(x);
      end;
    end;
  end;

  -- F writes the row
  if stage_f.valid then
    s := stage_f.slot;
    switch stage_f.op
      case ALU:
        status[s] := READY;
      case LOAD:
        status[s] := WAIT;
        load_reg[s] := stage_f.reg;
      case REMOTE:
        queue_move(s);
      case ECALL:
        if FREE_GUARD & pending(s) then
          status[s] := MOVE;
          held[s] := true;
        else
          free_slot(s);
        end;
    end;
  end;

  if evict then
    queue_move(pick.slot);
  end;

  -- advance
  stage_f := stage_h;
  stage_h := stage_x;
  stage_x := stage_d;
  if pick.valid & !evict then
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
  end;
  clear_instr(stage_d);
  clear_instr(stage_x);
  clear_instr(stage_h);
  clear_instr(stage_f);
  undefine buffer;
  buffer_count := 0;
  unpack_step := FLITS;
  undefine unpack_slot;
  undefine move_queue;
  move_count := 0;
  clear_context(staging);
  clear_context(sending);
end;

-- inputs of a cycle
function arrival_ok(arrive : boolean) : boolean;
begin
  return !arrive | (unpack_step = FLITS & exists x : slot_t do status[x] = FREE & !held[x] end);
end;

-- the slot parameter of a response that does not come is tied to the picked slot, so
-- that each cycle is tried once. Eviction is tried only in cycles without issue.
ruleset s : slot_t; o : op_t; r : reg_t; respond : boolean; v : slot_t; arrive : boolean do
  rule "clock, issue"
    status[s] = READY & (!PICK_GUARD | !pending(s))
    & (o = ALU | o = LOAD | (MOVES | o = ECALL) & r = 0)
    & (respond | v = s) & (!respond | (v != s & status[v] = WAIT & response_allowed(o = ALU)))
    & arrival_ok(arrive) & !pick_hold()
  ==>
  var pick : instr_t;
  begin
    pick.valid := true;
    pick.slot := s;
    pick.op := o;
    pick.reg := r;
    cycle(pick, false, arrive, respond, v);
  end;

  rule "clock, evict"
    MOVES & o = ALU & r = 0
    & status[s] = READY & (!EVICT_GUARD | !pending(s))
    & (respond | v = s) & (!respond | (v != s & status[v] = WAIT & response_allowed(false)))
    & arrival_ok(arrive)
  ==>
  var pick : instr_t;
  begin
    pick.valid := true;
    pick.slot := s;
    undefine pick.op;
    undefine pick.reg;
    cycle(pick, true, arrive, respond, v);
  end;
end;

ruleset v : slot_t; arrive : boolean do
  rule "clock, response"
    status[v] = WAIT & response_allowed(false) & arrival_ok(arrive)
  ==>
  var pick : instr_t;
  begin
    clear_instr(pick);
    cycle(pick, false, arrive, true, v);
  end;
end;

ruleset arrive : boolean do
  rule "clock"
    arrival_ok(arrive)
  ==>
  var pick : instr_t;
      v : slot_t;
  begin
    clear_instr(pick);
    undefine v;
    cycle(pick, false, arrive, false, v);
  end;
end;

-- a thread with a pending write is never picked, packed or freed
invariant "no pending write for a thread in D or X"
  !PENDING_INVARIANTS | forall x : slot_t do
    pending(x) -> !(stage_d.valid & stage_d.slot = x) & !(stage_x.valid & stage_x.slot = x)
  end;

invariant "no pending write for a thread in the packer"
  !PENDING_INVARIANTS | forall x : slot_t do
    pending(x) -> !(staging.valid & staging.slot = x) & !(sending.valid & sending.slot = x)
  end;

invariant "no pending write for a free or arriving slot"
  !PENDING_INVARIANTS | forall x : slot_t do
    pending(x) -> status[x] != FREE & status[x] != RECV
  end;

invariant "one instruction in flight per thread"
  forall x : slot_t do
    (stage_d.valid & stage_d.slot = x ? 1 : 0) + (stage_x.valid & stage_x.slot = x ? 1 : 0)
    + (stage_h.valid & stage_h.slot = x ? 1 : 0) + (stage_f.valid & stage_f.slot = x ? 1 : 0)
    <= 1
  end;

liveness "the nodelet can drain"
  !PROGRESS | (buffer_count = 0 & !stage_d.valid & !stage_x.valid & !stage_h.valid & !stage_f.valid
  & unpack_step = FLITS & move_count = 0 & !staging.valid & !sending.valid
  & forall x : slot_t do status[x] = FREE | status[x] = READY end);

-- reach
cover "a write waits in the pending-write buffer"
  buffer_count > 0;

-- the buffer fills only when there are more threads than entries
cover "the pending-write buffer is full"
  BUFFER >= SLOTS | buffer_count = BUFFER;

cover "a load response waits for the buffer"
  !HOLD_RULE | BUFFER >= SLOTS
  | exists x : slot_t do status[x] = WAIT end & !response_allowed(false);

cover "the packer holds the picker"
  !MOVES | pack_hold();

cover "a context leaves back to back"
  !MOVES | sending.valid & sending.next = FLITS - 1 & staging.valid;
