-- Miss and fill protocol

const
  QUEUE_DEPTH : 2;
  ORDER_DEPTH : 2;
  FILL_DEPTH : 1;
  OUTSTANDING : 3;

  -- pipe numbers as in the design, the outer pipe behind the inner one's relay
  OUTER : 0;
  INNER : 1;

  -- Each fault is set true by one run of make model that must fail.
  COUNT_ONCE_PER_PIPE : false;
  FREE_IN_ARRIVAL_CYCLE : false;
  L2_KEEPS_OLD_MISSES : false;

type
  Pipe : 0..1;
  Line : scalarset(3);
  Slot : scalarset(2);
  Entry : scalarset(2);
  SlotState : enum { FREE, WAITING, ARRIVED, STORED };
  Owed : 0..2 * ORDER_DEPTH;

  MissQueue : record
    count : 0..QUEUE_DEPTH;
    line : array [0..QUEUE_DEPTH - 1] of Line;
  end;

  LineList : record
    count : 0..OUTSTANDING;
    line : array [0..OUTSTANDING - 1] of Line;
  end;

  FillQueue : record
    count : 0..FILL_DEPTH;
    line : array [0..FILL_DEPTH - 1] of Line;
  end;

  OrderQueue : record
    count : 0..ORDER_DEPTH;
    slot : array [0..ORDER_DEPTH - 1] of Slot;
  end;

  TableEntry : record
    line : Line;
    slot : Slot;
  end;

  SlotRecord : record
    state : SlotState;
    owed : Owed;
    line : Line;
    data : Line;
    emptied : boolean;
  end;

var
  -- pipes
  credit : array [Pipe] of 0..QUEUE_DEPTH;
  expect : array [Pipe] of LineList;
  fill_queue : array [Pipe] of FillQueue;

  -- relay in the inner pipe
  relay_miss : MissQueue;
  relay_credit : 0..QUEUE_DEPTH;
  relay_fill : FillQueue;
  relay_fill_credit : 0..FILL_DEPTH;

  -- strip
  miss_queue : array [Pipe] of MissQueue;
  order_queue : array [Pipe] of OrderQueue;
  fill_credit : array [Pipe] of 0..FILL_DEPTH;
  table : array [Entry] of TableEntry;
  slot : array [Slot] of SlotRecord;
  miss_register : TableEntry;
  fill_register : TableEntry;

  -- L2
  l2_held : array [Slot] of Line;
  l2_stale : array [Slot] of Line;

-- queue procedures

procedure push_miss(var q : MissQueue; l : Line);
begin
  assert q.count < QUEUE_DEPTH "miss without a credit";
  q.line[q.count] := l;
  q.count := q.count + 1;
end;

procedure pop_miss(var q : MissQueue);
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if i + 1 < q.count then
      q.line[i] := q.line[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.line[q.count];
end;

procedure push_fill(var q : FillQueue; l : Line);
begin
  assert q.count < FILL_DEPTH "fill without a credit";
  q.line[q.count] := l;
  q.count := q.count + 1;
end;

procedure pop_fill(var q : FillQueue);
begin
  for i := 0 to FILL_DEPTH - 1 do
    if i + 1 < q.count then
      q.line[i] := q.line[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.line[q.count];
end;

procedure push_expect(var q : LineList; l : Line);
begin
  assert q.count < OUTSTANDING "too many misses outstanding";
  q.line[q.count] := l;
  q.count := q.count + 1;
end;

procedure pop_expect(var q : LineList);
begin
  for i := 0 to OUTSTANDING - 1 do
    if i + 1 < q.count then
      q.line[i] := q.line[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.line[q.count];
end;

procedure push_order(var q : OrderQueue; s : Slot);
begin
  assert q.count < ORDER_DEPTH "order queue overflow";
  q.slot[q.count] := s;
  q.count := q.count + 1;
end;

procedure pop_order(var q : OrderQueue);
begin
  for i := 0 to ORDER_DEPTH - 1 do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

-- ownership functions

function queued(s : Slot) : Owed;
var n : Owed;
begin
  n := 0;
  for p : Pipe do
    for i := 0 to ORDER_DEPTH - 1 do
      if i < order_queue[p].count then
        if order_queue[p].slot[i] = s then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function queued_by(p : Pipe; s : Slot) : boolean;
begin
  for i := 0 to ORDER_DEPTH - 1 do
    if i < order_queue[p].count then
      if order_queue[p].slot[i] = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function matching_entry(l : Line) : boolean;
begin
  for e : Entry do
    if !isundefined(table[e].line) then
      if table[e].line = l then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure free_slot(s : Slot);
begin
  slot[s].state := FREE;
  slot[s].owed := 0;
  undefine slot[s].line;
  undefine slot[s].data;
  undefine slot[s].emptied;
end;

-- messages toward the pipes

procedure return_credit(p : Pipe);
begin
  if p = INNER then
    assert credit[INNER] < QUEUE_DEPTH "miss credit not owed";
    credit[INNER] := credit[INNER] + 1;
  else
    assert relay_credit < QUEUE_DEPTH "miss credit not owed";
    relay_credit := relay_credit + 1;
  end;
end;

procedure receive_fill(p : Pipe; l : Line);
begin
  assert expect[p].count > 0 "fill that the pipe does not expect";
  assert expect[p].line[0] = l "fill out of the pipe's miss order";
  pop_expect(expect[p]);
  push_fill(fill_queue[p], l);
end;

procedure send_fill(p : Pipe; l : Line);
begin
  if p = INNER then
    receive_fill(INNER, l);
  else
    push_fill(relay_fill, l);
  end;
end;

-- reset of the core

procedure reset_core();
begin
  for p : Pipe do
    credit[p] := QUEUE_DEPTH;
    expect[p].count := 0;
    undefine expect[p].line;
    fill_queue[p].count := 0;
    undefine fill_queue[p].line;
    miss_queue[p].count := 0;
    undefine miss_queue[p].line;
    order_queue[p].count := 0;
    undefine order_queue[p].slot;
    fill_credit[p] := FILL_DEPTH;
  end;
  relay_miss.count := 0;
  undefine relay_miss.line;
  relay_credit := 0;
  relay_fill.count := 0;
  undefine relay_fill.line;
  relay_fill_credit := 0;
  undefine table;
  for s : Slot do
    free_slot(s);
  end;
  undefine miss_register;
  undefine fill_register;
end;

startstate "power up"
begin
  reset_core();
  undefine l2_held;
  undefine l2_stale;
end;

-- pipe sends a miss

ruleset p : Pipe; l : Line do
  rule "pipe sends miss"
    credit[p] > 0 & expect[p].count < OUTSTANDING
  ==>
  begin
    credit[p] := credit[p] - 1;
    push_expect(expect[p], l);
    if p = INNER then
      push_miss(miss_queue[INNER], l);
    else
      push_miss(relay_miss, l);
    end;
  end;
end;

-- relay forwards one message

rule "relay forwards miss"
  relay_miss.count > 0
==>
begin
  push_miss(miss_queue[OUTER], relay_miss.line[0]);
  pop_miss(relay_miss);
end;

rule "relay forwards miss credit"
  relay_credit > 0
==>
begin
  relay_credit := relay_credit - 1;
  assert credit[OUTER] < QUEUE_DEPTH "miss credit not owed";
  credit[OUTER] := credit[OUTER] + 1;
end;

rule "relay forwards fill"
  relay_fill.count > 0
==>
begin
  receive_fill(OUTER, relay_fill.line[0]);
  pop_fill(relay_fill);
end;

rule "relay forwards fill credit"
  relay_fill_credit > 0
==>
begin
  relay_fill_credit := relay_fill_credit - 1;
  assert fill_credit[OUTER] < FILL_DEPTH "fill credit not owed";
  fill_credit[OUTER] := fill_credit[OUTER] + 1;
end;

-- arbiter merges a queue head

ruleset p : Pipe; e : Entry do
  rule "arbiter merges"
    miss_queue[p].count > 0
    & order_queue[p].count < ORDER_DEPTH
    & !isundefined(table[e].line)
    & table[e].line = miss_queue[p].line[0]
  ==>
  var s : Slot;
  begin
    s := table[e].slot;
    assert slot[s].state = WAITING | slot[s].state = ARRIVED "merge into a slot without a miss";
    if !(COUNT_ONCE_PER_PIPE & queued_by(p, s)) then
      slot[s].owed := slot[s].owed + 1;
    end;
    push_order(order_queue[p], s);
    pop_miss(miss_queue[p]);
    return_credit(p);
  end;
end;

-- arbiter sends a new miss to L2

ruleset p : Pipe; e : Entry; s : Slot do
  rule "arbiter allocates"
    miss_queue[p].count > 0
    & order_queue[p].count < ORDER_DEPTH
    & !matching_entry(miss_queue[p].line[0])
    & isundefined(table[e].line)
    & slot[s].state = FREE
    & isundefined(miss_register.slot)
  ==>
  begin
    assert queued(s) = 0 "free slot still queued";
    table[e].line := miss_queue[p].line[0];
    table[e].slot := s;
    slot[s].state := WAITING;
    slot[s].owed := 1;
    slot[s].line := miss_queue[p].line[0];
    miss_register.line := miss_queue[p].line[0];
    miss_register.slot := s;
    push_order(order_queue[p], s);
    pop_miss(miss_queue[p]);
    return_credit(p);
  end;
end;

-- L2 takes the miss

rule "L2 takes miss"
  !isundefined(miss_register.slot)
==>
begin
  assert isundefined(l2_held[miss_register.slot]) "slot already outstanding at L2";
  l2_held[miss_register.slot] := miss_register.line;
  undefine miss_register;
end;

-- L2 returns any outstanding fill

ruleset s : Slot do
  rule "L2 returns fill"
    !isundefined(l2_held[s]) & isundefined(fill_register.slot)
  ==>
  begin
    assert slot[s].state = WAITING "fill without an outstanding miss";
    fill_register.slot := s;
    fill_register.line := l2_held[s];
    undefine l2_held[s];
    slot[s].state := ARRIVED;
    slot[s].emptied := false;
  end;

  rule "L2 returns fill of a miss sent before reset"
    L2_KEEPS_OLD_MISSES & !isundefined(l2_stale[s]) & isundefined(fill_register.slot)
  ==>
  begin
    -- The strip drops a fill whose slot has no miss and takes any other
    -- fill as its slot's own.
    if slot[s].state = WAITING then
      fill_register.slot := s;
      fill_register.line := l2_stale[s];
      slot[s].state := ARRIVED;
      slot[s].emptied := false;
    end;
    undefine l2_stale[s];
  end;
end;

-- fill register writes its slot

rule "fill written into slot"
  !isundefined(fill_register.slot)
==>
var s : Slot;
var released : boolean;
begin
  s := fill_register.slot;
  released := false;
  for e : Entry do
    if !isundefined(table[e].slot) then
      if table[e].slot = s then
        undefine table[e];
        released := true;
      end;
    end;
  end;
  assert released "fill without a table entry";
  if slot[s].state = ARRIVED then
    slot[s].data := fill_register.line;
    undefine slot[s].emptied;
    if slot[s].owed = 0 then
      free_slot(s);
    else
      slot[s].state := STORED;
    end;
  end;
  undefine fill_register;
end;

-- strip delivers a pipe's next fill

ruleset p : Pipe do
  rule "strip delivers fill"
    order_queue[p].count > 0
    & (slot[order_queue[p].slot[0]].state = ARRIVED | slot[order_queue[p].slot[0]].state = STORED)
    & fill_credit[p] > 0
  ==>
  var s : Slot;
  var data : Line;
  begin
    s := order_queue[p].slot[0];
    if slot[s].state = ARRIVED then
      data := fill_register.line;
    else
      data := slot[s].data;
    end;
    assert data = slot[s].line "fill buffer slot holds another line";
    assert slot[s].owed > 0 "delivery not owed";
    slot[s].owed := slot[s].owed - 1;
    pop_order(order_queue[p]);
    fill_credit[p] := fill_credit[p] - 1;
    send_fill(p, data);
    if slot[s].owed = 0 then
      if slot[s].state = STORED | FREE_IN_ARRIVAL_CYCLE then
        free_slot(s);
      else
        slot[s].emptied := true;
      end;
    end;
  end;
end;

-- data stage takes a fill

ruleset p : Pipe do
  rule "pipe takes fill"
    fill_queue[p].count > 0
  ==>
  begin
    pop_fill(fill_queue[p]);
    if p = INNER then
      assert fill_credit[INNER] < FILL_DEPTH "fill credit not owed";
      fill_credit[INNER] := fill_credit[INNER] + 1;
    else
      assert relay_fill_credit < FILL_DEPTH "fill credit not owed";
      relay_fill_credit := relay_fill_credit + 1;
    end;
  end;
end;

-- core reset, with L2 dropping every miss sent before it

rule "core reset"
  exists p : Pipe do expect[p].count > 0 end
==>
begin
  reset_core();
  for s : Slot do
    if L2_KEEPS_OLD_MISSES & !isundefined(l2_held[s]) then
      l2_stale[s] := l2_held[s];
    end;
  end;
  undefine l2_held;
end;

-- ownership

invariant "every live slot owes one delivery for each order-queue entry"
  forall s : Slot do
    slot[s].state != FREE -> slot[s].owed = queued(s)
  end;

invariant "a free slot is not queued, tabled or outstanding"
  forall s : Slot do
    slot[s].state = FREE ->
      (queued(s) = 0
       & isundefined(l2_held[s])
       & (isundefined(fill_register.slot) | fill_register.slot != s)
       & (isundefined(miss_register.slot) | miss_register.slot != s)
       & forall e : Entry do isundefined(table[e].slot) | table[e].slot != s end)
  end;

invariant "a table entry names a slot that waits for its line"
  forall e : Entry do
    !isundefined(table[e].line) ->
      ((slot[table[e].slot].state = WAITING | slot[table[e].slot].state = ARRIVED)
       & slot[table[e].slot].line = table[e].line)
  end;

-- deadlock freedom

liveness "every miss is delivered"
  forall p : Pipe do expect[p].count = 0 end;

-- cases that must be reached

cover "a merge in the cycle of the slot's last delivery"
  exists s : Slot do
    slot[s].state = ARRIVED & slot[s].emptied & slot[s].owed = 1
  end;

cover "one pipe queues one slot twice"
  exists p : Pipe do
    order_queue[p].count = 2 & order_queue[p].slot[0] = order_queue[p].slot[1]
  end;

cover "both pipes wait for one slot"
  exists s : Slot do
    queued_by(0, s) & queued_by(1, s)
  end;

cover "an early fill waits in the buffer behind another slot"
  exists p : Pipe do
    order_queue[p].count = 2
    & slot[order_queue[p].slot[0]].state = WAITING
    & slot[order_queue[p].slot[1]].state = STORED
  end;
