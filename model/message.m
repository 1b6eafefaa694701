-- sizes
const
  TILES : 2;
  LOCALS : 2;
  SLOTS : 2;
  THREADS : 3;
  FLITS : 2;
  INGRESS_DEPTH : 1;
  EGRESS_DEPTH : 1;
  OVERFLOW_DEPTH : 2;
  SPILL_DEPTH : THREADS;
  NETWORK_DEPTH : FLITS;
  NET_IN_DEPTH : FLITS + 1;

-- workload and checks
  POLLING : false;
  PROGRESS : true;
  DISABLED_SLOT : true;
  HOME : 0;

-- rules that a run may switch off
  EVICTION : true;
  SPILL : true;
  SPILL_ON_ENABLED_SLOT : true;
  NET_IN_WHOLE_CONTEXT : true;
  NET_INIT_KEEPS_ENTERING : true;
  NETWORK_RESET : false;

  NODELETS : TILES * LOCALS;
  NETWORK : LOCALS;
  OVERFLOW : LOCALS + 1;
  NONE : LOCALS + 2;

type
  tile_t : 0 .. TILES - 1;
  local_t : 0 .. LOCALS - 1;
  node_t : 0 .. NODELETS - 1;
  slot_t : 0 .. SLOTS - 1;
  thread_t : scalarset(THREADS);
  index_t : 0 .. FLITS - 1;
  port_t : 0 .. LOCALS + 1;
  target_t : 0 .. LOCALS + 2;
  count_t : 0 .. 4 * THREADS;

  flit_t : record
    thread : thread_t;
    index : index_t;
  end;

  role_t : enum { ROAMER, POLLER, SETTER };
  fate_t : enum { LIVE, DONE, LOST };
  state_t : enum { FREE, READY, MOVE };

  slot_rec_t : record
    state : state_t;
    thread : thread_t;
  end;

  nodelet_t : record
    slot : array [slot_t] of slot_rec_t;
    ingress : array [0 .. INGRESS_DEPTH - 1] of thread_t;
    ingress_count : 0 .. INGRESS_DEPTH;
    receiving : boolean;
    received : flit_t;
    spill : array [0 .. SPILL_DEPTH - 1] of thread_t;
    spill_count : 0 .. SPILL_DEPTH;
    egress : array [0 .. EGRESS_DEPTH - 1] of thread_t;
    egress_count : 0 .. EGRESS_DEPTH;
    egress_sent : 0 .. FLITS - 1;
    egress_credit : 0 .. 1;
  end;

  overflow_entry_t : record
    thread : thread_t;
    flits : 0 .. FLITS;
  end;

  switch_input_t : record
    valid : boolean;
    flit : flit_t;
  end;

  tile_rec_t : record
    input : array [local_t] of switch_input_t;
    hunting : array [local_t] of boolean;
    granted : array [port_t] of boolean;
    route : array [port_t] of port_t;
    owned : array [port_t] of boolean;
    ingress_credit : array [local_t] of 0 .. INGRESS_DEPTH * FLITS;
    net_credit : 0 .. NETWORK_DEPTH;
    net_in : array [0 .. NET_IN_DEPTH - 1] of flit_t;
    net_in_count : 0 .. NET_IN_DEPTH;
    net_in_hunting : boolean;
    net_in_open : boolean;
    net_in_last : flit_t;
    overflow : array [local_t] of array [0 .. OVERFLOW_DEPTH - 1] of overflow_entry_t;
    overflow_count : array [local_t] of 0 .. OVERFLOW_DEPTH;
    overflow_write : local_t;
    overflow_read : local_t;
    overflow_sent : 0 .. FLITS - 1;
  end;

  network_t : record
    fifo : array [0 .. NETWORK_DEPTH - 1] of flit_t;
    count : 0 .. NETWORK_DEPTH;
    credit : 0 .. NET_IN_DEPTH;
    init : boolean;
    open : boolean;
    last : flit_t;
  end;

var
  nodelet : array [node_t] of nodelet_t;
  tile : array [tile_t] of tile_rec_t;
  network : array [tile_t] of network_t;
  fate : array [thread_t] of fate_t;
  role : array [thread_t] of role_t;
  dest : array [thread_t] of node_t;
  flag : boolean;

-- topology
function node_of(t : tile_t; l : local_t) : node_t;
begin
  return t * LOCALS + l;
end;

function tile_of(n : node_t) : tile_t;
begin
  return n / LOCALS;
end;

function local_of(n : node_t) : local_t;
begin
  return n % LOCALS;
end;

function other(t : tile_t) : tile_t;
begin
  return TILES - 1 - t;
end;

-- slots
function enabled(n : node_t; s : slot_t) : boolean;
begin
  return !(DISABLED_SLOT & n = HOME & s = SLOTS - 1);
end;

function free_enabled(n : node_t) : boolean;
begin
  return exists s : slot_t do nodelet[n].slot[s].state = FREE & enabled(n, s) end;
end;

function free_any(n : node_t) : boolean;
begin
  return exists s : slot_t do nodelet[n].slot[s].state = FREE end;
end;

function evicting(n : node_t) : boolean;
begin
  return exists s : slot_t do
    nodelet[n].slot[s].state = MOVE & dest[nodelet[n].slot[s].thread] = n
  end;
end;

function waiting(n : node_t) : boolean;
begin
  return nodelet[n].spill_count > 0 | nodelet[n].ingress_count > 0;
end;

-- switch
function overflow_total(t : tile_t) : count_t;
var c : count_t;
begin
  c := 0;
  for l : local_t do
    c := c + tile[t].overflow_count[l];
  end;
  return c;
end;

function target(t : tile_t; d : node_t) : target_t;
var l : local_t;
begin
  if tile_of(d) != t then
    if !tile[t].owned[NETWORK] & tile[t].net_credit > 0 & !network[t].init then
      return NETWORK;
    end;
    return NONE;
  end;
  l := local_of(d);
  if tile[t].ingress_credit[l] >= FLITS & tile[t].overflow_count[l] = 0 then
    if tile[t].owned[l] then
      return NONE;
    end;
    return l;
  end;
  if !tile[t].owned[OVERFLOW] & overflow_total(t) < OVERFLOW_DEPTH then
    return OVERFLOW;
  end;
  return NONE;
end;

function can_take(t : tile_t; o : port_t) : boolean;
begin
  if o = NETWORK then
    return tile[t].net_credit > 0 & !network[t].init;
  end;
  if o = OVERFLOW then
    return true;
  end;
  return tile[t].ingress_credit[o] > 0;
end;

-- every receiver checks head, order and contiguity
procedure take(var open : boolean; var last : flit_t; f : flit_t);
begin
  if f.index = 0 then
    assert !open "head flit inside a context";
  else
    assert open "flit without a head";
    assert last.thread = f.thread "flit of another context";
    assert last.index + 1 = f.index "flit out of order";
  end;
  if f.index = FLITS - 1 then
    open := false;
    undefine last;
  else
    open := true;
    last := f;
  end;
end;

procedure deliver(t : tile_t; i : port_t; f : flit_t);
var o : port_t;
    n : node_t;
    l : local_t;
    c : 0 .. OVERFLOW_DEPTH;
begin
  o := tile[t].route[i];
  if o = NETWORK then
    network[t].count := network[t].count + 1;
    network[t].fifo[network[t].count - 1] := f;
    tile[t].net_credit := tile[t].net_credit - 1;
    take(network[t].open, network[t].last, f);
  elsif o = OVERFLOW then
    l := tile[t].overflow_write;
    if f.index = 0 then
      assert tile[t].overflow_count[l] < OVERFLOW_DEPTH "overflow queue overrun";
      tile[t].overflow_count[l] := tile[t].overflow_count[l] + 1;
      tile[t].overflow[l][tile[t].overflow_count[l] - 1].thread := f.thread;
      tile[t].overflow[l][tile[t].overflow_count[l] - 1].flits := 0;
    end;
    c := tile[t].overflow_count[l] - 1;
    assert tile[t].overflow[l][c].thread = f.thread "flit of another context";
    assert tile[t].overflow[l][c].flits = f.index "flit out of order";
    tile[t].overflow[l][c].flits := f.index + 1;
  else
    n := node_of(t, o);
    assert tile[t].ingress_credit[o] > 0 "ingress queue overrun";
    tile[t].ingress_credit[o] := tile[t].ingress_credit[o] - 1;
    take(nodelet[n].receiving, nodelet[n].received, f);
    if f.index = FLITS - 1 then
      assert dest[f.thread] = n "context at the wrong nodelet";
      assert nodelet[n].ingress_count < INGRESS_DEPTH "ingress queue overrun";
      nodelet[n].ingress[nodelet[n].ingress_count] := f.thread;
      nodelet[n].ingress_count := nodelet[n].ingress_count + 1;
    end;
  end;
  if f.index = FLITS - 1 then
    tile[t].granted[i] := false;
    undefine tile[t].route[i];
    tile[t].owned[o] := false;
    if o = OVERFLOW then
      undefine tile[t].overflow_write;
    end;
  end;
end;

procedure pop_net_in(t : tile_t);
begin
  for k := 0 to NET_IN_DEPTH - 1 do
    if k + 1 < tile[t].net_in_count then
      tile[t].net_in[k] := tile[t].net_in[k + 1];
    end;
  end;
  undefine tile[t].net_in[tile[t].net_in_count - 1];
  tile[t].net_in_count := tile[t].net_in_count - 1;
  if !network[other(t)].init then
    network[other(t)].credit := network[other(t)].credit + 1;
  end;
end;

procedure pop_overflow(t : tile_t; l : local_t);
begin
  for k := 0 to OVERFLOW_DEPTH - 1 do
    if k + 1 < tile[t].overflow_count[l] then
      tile[t].overflow[l][k] := tile[t].overflow[l][k + 1];
    end;
  end;
  undefine tile[t].overflow[l][tile[t].overflow_count[l] - 1];
  tile[t].overflow_count[l] := tile[t].overflow_count[l] - 1;
end;

procedure pop_ingress(n : node_t);
begin
  for k := 0 to INGRESS_DEPTH - 1 do
    if k + 1 < nodelet[n].ingress_count then
      nodelet[n].ingress[k] := nodelet[n].ingress[k + 1];
    end;
  end;
  undefine nodelet[n].ingress[nodelet[n].ingress_count - 1];
  nodelet[n].ingress_count := nodelet[n].ingress_count - 1;
  tile[tile_of(n)].ingress_credit[local_of(n)] :=
    tile[tile_of(n)].ingress_credit[local_of(n)] + FLITS;
end;

-- a thread takes the first slot that is free and enabled
procedure place(n : node_t; x : thread_t);
var s : 0 .. SLOTS;
begin
  s := 0;
  while nodelet[n].slot[s].state != FREE | !enabled(n, s) do
    s := s + 1;
  end;
  nodelet[n].slot[s].state := READY;
  nodelet[n].slot[s].thread := x;
end;

function home_slots() : 0 .. SLOTS;
var c : 0 .. SLOTS;
begin
  c := 0;
  for s : slot_t do
    if enabled(HOME, s) then c := c + 1; end;
  end;
  return c;
end;

-- start state
startstate
var i : 0 .. THREADS;
    n : node_t;
begin
  flag := false;
  for x : node_t do
    for s : slot_t do
      nodelet[x].slot[s].state := FREE;
      undefine nodelet[x].slot[s].thread;
    end;
    undefine nodelet[x].ingress;
    nodelet[x].ingress_count := 0;
    nodelet[x].receiving := false;
    undefine nodelet[x].received;
    undefine nodelet[x].spill;
    nodelet[x].spill_count := 0;
    undefine nodelet[x].egress;
    nodelet[x].egress_count := 0;
    nodelet[x].egress_sent := 0;
    nodelet[x].egress_credit := 1;
  end;
  for t : tile_t do
    for l : local_t do
      tile[t].input[l].valid := false;
      undefine tile[t].input[l].flit;
      tile[t].hunting[l] := false;
      tile[t].ingress_credit[l] := INGRESS_DEPTH * FLITS;
      undefine tile[t].overflow[l];
      tile[t].overflow_count[l] := 0;
    end;
    for p : port_t do
      tile[t].granted[p] := false;
      undefine tile[t].route[p];
      tile[t].owned[p] := false;
    end;
    tile[t].net_credit := NETWORK_DEPTH;
    undefine tile[t].net_in;
    tile[t].net_in_count := 0;
    tile[t].net_in_hunting := false;
    tile[t].net_in_open := false;
    undefine tile[t].net_in_last;
    undefine tile[t].overflow_write;
    undefine tile[t].overflow_read;
    tile[t].overflow_sent := 0;
    undefine network[t].fifo;
    network[t].count := 0;
    network[t].credit := NET_IN_DEPTH;
    network[t].init := false;
    network[t].open := false;
    undefine network[t].last;
  end;

  -- pollers fill the enabled slots of the home nodelet first
  i := 0;
  for x : thread_t do
    fate[x] := LIVE;
    undefine dest[x];
    if !POLLING then
      role[x] := ROAMER;
      n := i % NODELETS;
    elsif i < THREADS - 1 then
      role[x] := POLLER;
      if i < home_slots() then
        n := HOME;
      else
        n := 1 + (i - home_slots()) % (NODELETS - 1);
      end;
    else
      role[x] := SETTER;
      n := NODELETS - 1;
    end;
    place(n, x);
    i := i + 1;
  end;
end;

-- threads
ruleset n : node_t; s : slot_t do

  rule "thread ends"
    nodelet[n].slot[s].state = READY & role[nodelet[n].slot[s].thread] = ROAMER
  ==>
  begin
    fate[nodelet[n].slot[s].thread] := DONE;
    nodelet[n].slot[s].state := FREE;
    undefine nodelet[n].slot[s].thread;
  end;

  ruleset m : node_t do
    rule "thread moves"
      nodelet[n].slot[s].state = READY & role[nodelet[n].slot[s].thread] = ROAMER & m != n
    ==>
    begin
      nodelet[n].slot[s].state := MOVE;
      dest[nodelet[n].slot[s].thread] := m;
    end;
  end;

  rule "thread heads home"
    nodelet[n].slot[s].state = READY & role[nodelet[n].slot[s].thread] != ROAMER & n != HOME
  ==>
  begin
    nodelet[n].slot[s].state := MOVE;
    dest[nodelet[n].slot[s].thread] := HOME;
  end;

  -- the poll loop changes no state, so it is a livelock and not a deadlock
  rule "thread polls the flag"
    nodelet[n].slot[s].state = READY & role[nodelet[n].slot[s].thread] = POLLER & n = HOME & !flag
  ==>
  begin
  end;

  rule "thread sees the flag"
    nodelet[n].slot[s].state = READY & role[nodelet[n].slot[s].thread] = POLLER & n = HOME & flag
  ==>
  begin
    fate[nodelet[n].slot[s].thread] := DONE;
    nodelet[n].slot[s].state := FREE;
    undefine nodelet[n].slot[s].thread;
  end;

  rule "thread stores the flag"
    nodelet[n].slot[s].state = READY & role[nodelet[n].slot[s].thread] = SETTER & n = HOME
  ==>
  begin
    flag := true;
    fate[nodelet[n].slot[s].thread] := DONE;
    nodelet[n].slot[s].state := FREE;
    undefine nodelet[n].slot[s].thread;
  end;

  -- packer
  rule "packer sends a context to egress"
    nodelet[n].slot[s].state = MOVE & nodelet[n].egress_count < EGRESS_DEPTH
  ==>
  begin
    nodelet[n].egress[nodelet[n].egress_count] := nodelet[n].slot[s].thread;
    nodelet[n].egress_count := nodelet[n].egress_count + 1;
    nodelet[n].slot[s].state := FREE;
    undefine nodelet[n].slot[s].thread;
  end;

end;

-- admission
ruleset n : node_t do

  rule "unpacker takes the oldest waiting context"
    waiting(n) & free_enabled(n)
  ==>
  var x : thread_t;
  begin
    if nodelet[n].spill_count > 0 then
      x := nodelet[n].spill[0];
      for k := 0 to SPILL_DEPTH - 1 do
        if k + 1 < nodelet[n].spill_count then
          nodelet[n].spill[k] := nodelet[n].spill[k + 1];
        end;
      end;
      undefine nodelet[n].spill[nodelet[n].spill_count - 1];
      nodelet[n].spill_count := nodelet[n].spill_count - 1;
    else
      x := nodelet[n].ingress[0];
      pop_ingress(n);
    end;
    assert dest[x] = n "context at the wrong nodelet";
    undefine dest[x];
    place(n, x);
  end;

  rule "ingress spills its head context"
    SPILL & nodelet[n].ingress_count = INGRESS_DEPTH
    & (SPILL_ON_ENABLED_SLOT ? !free_enabled(n) : !free_any(n))
  ==>
  begin
    assert nodelet[n].spill_count < SPILL_DEPTH "spill area full";
    nodelet[n].spill[nodelet[n].spill_count] := nodelet[n].ingress[0];
    nodelet[n].spill_count := nodelet[n].spill_count + 1;
    pop_ingress(n);
  end;

  -- the timer may expire in any cycle, which covers every value of EVICT_WAIT, and
  -- any ready thread may be taken, which covers the rotating choice
  ruleset s : slot_t do
    rule "nodelet evicts a ready thread"
      EVICTION & waiting(n) & !free_enabled(n) & !evicting(n)
      & nodelet[n].slot[s].state = READY
    ==>
    begin
      nodelet[n].slot[s].state := MOVE;
      dest[nodelet[n].slot[s].thread] := n;
    end;
  end;

  -- egress link
  rule "egress sends a flit"
    nodelet[n].egress_count > 0 & nodelet[n].egress_credit > 0
  ==>
  var f : flit_t;
      t : tile_t;
      l : local_t;
  begin
    t := tile_of(n);
    l := local_of(n);
    f.thread := nodelet[n].egress[0];
    f.index := nodelet[n].egress_sent;
    if f.index = FLITS - 1 then
      for k := 0 to EGRESS_DEPTH - 1 do
        if k + 1 < nodelet[n].egress_count then
          nodelet[n].egress[k] := nodelet[n].egress[k + 1];
        end;
      end;
      undefine nodelet[n].egress[nodelet[n].egress_count - 1];
      nodelet[n].egress_count := nodelet[n].egress_count - 1;
      nodelet[n].egress_sent := 0;
    else
      nodelet[n].egress_sent := f.index + 1;
    end;
    assert !tile[t].input[l].valid "switch input overrun";

    -- an input that hunts for a head drops other flits on arrival and keeps the credit
    if !tile[t].hunting[l] | f.index = 0 then
      tile[t].hunting[l] := false;
      nodelet[n].egress_credit := 0;
      tile[t].input[l].valid := true;
      tile[t].input[l].flit := f;
    end;
  end;

end;

-- switch
ruleset t : tile_t do

  ruleset l : local_t do
    rule "switch routes a nodelet's context"
      tile[t].input[l].valid & !tile[t].granted[l]
      & target(t, dest[tile[t].input[l].flit.thread]) != NONE
    ==>
    var f : flit_t;
    begin
      f := tile[t].input[l].flit;
      assert f.index = 0 "flit without a head at the switch";
      tile[t].granted[l] := true;
      tile[t].route[l] := target(t, dest[f.thread]);
      assert !tile[t].owned[tile[t].route[l]] "output granted twice";
      tile[t].owned[tile[t].route[l]] := true;
      if tile[t].route[l] = OVERFLOW then
        tile[t].overflow_write := local_of(dest[f.thread]);
      end;
      tile[t].input[l].valid := false;
      undefine tile[t].input[l].flit;
      nodelet[node_of(t, l)].egress_credit := 1;
      deliver(t, l, f);
    end;

    rule "switch forwards a nodelet's flit"
      tile[t].input[l].valid & tile[t].granted[l] & can_take(t, tile[t].route[l])
    ==>
    var f : flit_t;
    begin
      f := tile[t].input[l].flit;
      assert f.index != 0 "head flit inside a context at the switch";
      tile[t].input[l].valid := false;
      undefine tile[t].input[l].flit;
      nodelet[node_of(t, l)].egress_credit := 1;
      deliver(t, l, f);
    end;
  end;

  rule "switch routes a network context"
    tile[t].net_in_count > 0 & !tile[t].granted[NETWORK]
    & (!NET_IN_WHOLE_CONTEXT | tile[t].net_in_count >= FLITS)
    & target(t, dest[tile[t].net_in[0].thread]) != NONE
  ==>
  var f : flit_t;
  begin
    f := tile[t].net_in[0];
    assert f.index = 0 "flit without a head at the network input";
    assert tile_of(dest[f.thread]) = t "network context for another tile";
    tile[t].granted[NETWORK] := true;
    tile[t].route[NETWORK] := target(t, dest[f.thread]);
    assert !tile[t].owned[tile[t].route[NETWORK]] "output granted twice";
    tile[t].owned[tile[t].route[NETWORK]] := true;
    if tile[t].route[NETWORK] = OVERFLOW then
      tile[t].overflow_write := local_of(dest[f.thread]);
    end;
    pop_net_in(t);
    deliver(t, NETWORK, f);
  end;

  rule "switch forwards a network flit"
    tile[t].net_in_count > 0 & tile[t].granted[NETWORK] & can_take(t, tile[t].route[NETWORK])
  ==>
  var f : flit_t;
  begin
    f := tile[t].net_in[0];
    pop_net_in(t);
    deliver(t, NETWORK, f);
  end;

  ruleset l : local_t do
    rule "overflow queue starts a context"
      !tile[t].granted[OVERFLOW] & tile[t].overflow_count[l] > 0
      & tile[t].overflow[l][0].flits = FLITS
      & !tile[t].owned[l] & tile[t].ingress_credit[l] >= FLITS
    ==>
    var f : flit_t;
    begin
      f.thread := tile[t].overflow[l][0].thread;
      f.index := 0;
      tile[t].granted[OVERFLOW] := true;
      tile[t].route[OVERFLOW] := l;
      tile[t].owned[l] := true;
      tile[t].overflow_read := l;
      tile[t].overflow_sent := 1;
      deliver(t, OVERFLOW, f);
    end;
  end;

  rule "overflow queue forwards a flit"
    tile[t].granted[OVERFLOW] & can_take(t, tile[t].route[OVERFLOW])
  ==>
  var f : flit_t;
      l : local_t;
  begin
    l := tile[t].overflow_read;
    f.thread := tile[t].overflow[l][0].thread;
    f.index := tile[t].overflow_sent;
    if f.index = FLITS - 1 then
      pop_overflow(t, l);
      tile[t].overflow_sent := 0;
      undefine tile[t].overflow_read;
    else
      tile[t].overflow_sent := f.index + 1;
    end;
    deliver(t, OVERFLOW, f);
  end;

end;

-- network, one per direction
ruleset t : tile_t do

  rule "network delivers a flit"
    network[t].count > 0 & network[t].credit > 0 & !network[t].init
  ==>
  var f : flit_t;
      u : tile_t;
  begin
    u := other(t);
    f := network[t].fifo[0];
    for k := 0 to NETWORK_DEPTH - 1 do
      if k + 1 < network[t].count then
        network[t].fifo[k] := network[t].fifo[k + 1];
      end;
    end;
    undefine network[t].fifo[network[t].count - 1];
    network[t].count := network[t].count - 1;
    tile[t].net_credit := tile[t].net_credit + 1;
    network[t].credit := network[t].credit - 1;
    if tile[u].net_in_hunting & f.index != 0 then
      network[t].credit := network[t].credit + 1;
    else
      tile[u].net_in_hunting := false;
      take(tile[u].net_in_open, tile[u].net_in_last, f);
      assert tile[u].net_in_count < NET_IN_DEPTH "network input buffer overrun";
      tile[u].net_in[tile[u].net_in_count] := f;
      tile[u].net_in_count := tile[u].net_in_count + 1;
    end;
  end;

  rule "network resets"
    NETWORK_RESET & !network[t].init
  ==>
  var u : tile_t;
      keep : 0 .. NET_IN_DEPTH;
  begin
    u := other(t);

    -- what the network holds is lost
    for k := 0 to NETWORK_DEPTH - 1 do
      if k < network[t].count then
        if network[t].fifo[k].index = 0 then
          fate[network[t].fifo[k].thread] := LOST;
        end;
      end;
    end;
    undefine network[t].fifo;
    network[t].count := 0;
    network[t].open := false;
    undefine network[t].last;

    -- a context on net_out is cut and the rest of it dropped at its switch input
    tile[t].net_credit := 0;
    if tile[t].owned[NETWORK] then
      for l : local_t do
        if tile[t].granted[l] then
          if tile[t].route[l] = NETWORK then
            tile[t].granted[l] := false;
            undefine tile[t].route[l];
            tile[t].owned[NETWORK] := false;
            tile[t].hunting[l] := true;
            if tile[t].input[l].valid then
              tile[t].input[l].valid := false;
              undefine tile[t].input[l].flit;
              nodelet[node_of(t, l)].egress_credit := 1;
            end;
          end;
        end;
      end;
      assert !tile[t].owned[NETWORK] "net_out held by an unknown input";
    end;

    -- the receiving tile discards its buffer behind a context that is entering the switch
    keep := 0;
    if NET_INIT_KEEPS_ENTERING & tile[u].granted[NETWORK] & tile[u].net_in_count > 0 then
      keep := FLITS - tile[u].net_in[0].index;
      if keep > tile[u].net_in_count then
        keep := tile[u].net_in_count;
      end;
    end;
    for k := 0 to NET_IN_DEPTH - 1 do
      if k < tile[u].net_in_count & k >= keep then
        if tile[u].net_in[k].index = 0 then
          fate[tile[u].net_in[k].thread] := LOST;
        end;
        undefine tile[u].net_in[k];
      end;
    end;
    tile[u].net_in_count := keep;
    tile[u].net_in_hunting := true;
    tile[u].net_in_open := false;
    undefine tile[u].net_in_last;
    network[t].credit := 0;
    network[t].init := true;
  end;

  rule "network leaves init"
    network[t].init
  ==>
  begin
    network[t].init := false;
    network[t].credit := NET_IN_DEPTH - tile[other(t)].net_in_count;
    tile[t].net_credit := NETWORK_DEPTH - network[t].count;
  end;

end;

rule "every thread has ended"
  forall x : thread_t do fate[x] != LIVE end
==>
begin
end;

-- ownership
procedure count_head(var c : array [thread_t] of count_t; x : thread_t);
begin
  c[x] := c[x] + 1;
end;

function ownership_holds() : boolean;
var c : array [thread_t] of count_t;
begin
  for x : thread_t do
    c[x] := 0;
  end;
  for n : node_t do
    for s : slot_t do
      if nodelet[n].slot[s].state != FREE then
        count_head(c, nodelet[n].slot[s].thread);
      end;
    end;
    for k := 0 to INGRESS_DEPTH - 1 do
      if k < nodelet[n].ingress_count then
        count_head(c, nodelet[n].ingress[k]);
      end;
    end;
    if nodelet[n].receiving then
      count_head(c, nodelet[n].received.thread);
    end;
    for k := 0 to SPILL_DEPTH - 1 do
      if k < nodelet[n].spill_count then
        count_head(c, nodelet[n].spill[k]);
      end;
    end;
    for k := 0 to EGRESS_DEPTH - 1 do
      if k < nodelet[n].egress_count & (k > 0 | nodelet[n].egress_sent = 0) then
        count_head(c, nodelet[n].egress[k]);
      end;
    end;
  end;
  for t : tile_t do
    for l : local_t do
      if tile[t].input[l].valid then
        if tile[t].input[l].flit.index = 0 then
          count_head(c, tile[t].input[l].flit.thread);
        end;
      end;
      for k := 0 to OVERFLOW_DEPTH - 1 do
        if k < tile[t].overflow_count[l]
           & !(k = 0 & tile[t].granted[OVERFLOW] & tile[t].route[OVERFLOW] = l) then
          count_head(c, tile[t].overflow[l][k].thread);
        end;
      end;
    end;
    for k := 0 to NET_IN_DEPTH - 1 do
      if k < tile[t].net_in_count then
        if tile[t].net_in[k].index = 0 then
          count_head(c, tile[t].net_in[k].thread);
        end;
      end;
    end;
    for k := 0 to NETWORK_DEPTH - 1 do
      if k < network[t].count then
        if network[t].fifo[k].index = 0 then
          count_head(c, network[t].fifo[k].thread);
        end;
      end;
    end;
  end;
  return forall x : thread_t do c[x] = (fate[x] = LIVE ? 1 : 0) end;
end;

invariant "every live thread is in exactly one place"
  ownership_holds();

invariant "no thread is lost without a network reset"
  NETWORK_RESET | forall x : thread_t do fate[x] != LOST end;

-- credits
invariant "egress credit matches the switch input"
  forall n : node_t do
    nodelet[n].egress_credit + (tile[tile_of(n)].input[local_of(n)].valid ? 1 : 0) = 1
  end;

invariant "ingress credit matches the ingress queue"
  forall n : node_t do
    tile[tile_of(n)].ingress_credit[local_of(n)] + FLITS * nodelet[n].ingress_count
    + (nodelet[n].receiving ? nodelet[n].received.index + 1 : 0) = INGRESS_DEPTH * FLITS
  end;

invariant "net_out credit matches the network buffer"
  forall t : tile_t do
    network[t].init | tile[t].net_credit + network[t].count = NETWORK_DEPTH
  end;

invariant "network credit matches the network input buffer"
  forall t : tile_t do
    network[t].init | network[t].credit + tile[other(t)].net_in_count = NET_IN_DEPTH
  end;

liveness "every thread ends"
  !PROGRESS | forall x : thread_t do fate[x] != LIVE end;

-- reach
cover "a context spills"
  !SPILL | exists n : node_t do nodelet[n].spill_count > 0 end;

cover "a thread is evicted"
  !EVICTION | exists n : node_t do evicting(n) end;

cover "a context passes a nodelet's overflow contexts"
  POLLING | exists t : tile_t do exists l : local_t do exists k : local_t do
    k != l & tile[t].overflow_count[l] > 0 & nodelet[node_of(t, k)].receiving
  end end end;

cover "a context waits at a switch input"
  POLLING | exists t : tile_t do exists l : local_t do
    tile[t].input[l].valid & !tile[t].granted[l]
    & target(t, dest[tile[t].input[l].flit.thread]) = NONE
  end end;

cover "a context on net_out is cut"
  !NETWORK_RESET | exists t : tile_t do exists l : local_t do tile[t].hunting[l] end end;

cover "a context entering from the network outlives a reset"
  !NETWORK_RESET | exists t : tile_t do tile[t].net_in_hunting & tile[t].granted[NETWORK] end;
