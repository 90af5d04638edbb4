-- Snoop alignment, message level

const
  ENTRIES: 2;
  TXNS: 3;
  OUT_CREDITS: 2;
  COPY_CREDITS: 2;
  FIFO_DEPTH: 1;
  SNOOP_TIMEOUT: 2;
  ILLEGAL_REUSE: false;
  FAULT_FREE: false;
  SEEDED_BUG: 0;

type
  Copy: enum { Lead, Trail };
  Chan: enum { Rsp, Dat };
  Txn: 0..TXNS-1;
  Index: 0..ENTRIES-1;
  LinkState: enum { Stop, Activate, Run, Deactivate };
  EntryState: enum { Empty, LeadFirst, TrailFirst, Ready };
  CreditCount: 0..OUT_CREDITS;
  CopyCount: 0..COPY_CREDITS;
  FifoCount: 0..FIFO_DEPTH;
  Age: 0..SNOOP_TIMEOUT;

  Entry: record
    state: EntryState;
    txn: Txn;
    age: Age;
  end;

  Snoop: record
    issued: boolean;
    chan: Chan;
    sent: array[Copy] of boolean;
  end;

var
  link: array[Copy] of LinkState;
  outstanding: array[Copy] of array[Chan] of CopyCount;
  pool: array[Chan] of CreditCount;
  table: array[Index] of Entry;
  fifo: FifoCount;
  fault: boolean;

  -- interconnect, copies and receiver
  snoop: array[Txn] of Snoop;
  writes_ahead: FifoCount;
  receiver_held: array[Chan] of CreditCount;
  block_credits: array[Chan] of CreditCount;
  writes_before: array[Txn] of FifoCount;
  quiesce: boolean;

-- Table index and channel helpers

function index_of(t: Txn): Index;
begin
  return t % ENTRIES;
end;

-- An entry of the channel holds a trailing first arrival or is ready
function trail_owed(ch: Chan): boolean;
begin
  return exists i: Index do
    (table[i].state = TrailFirst | table[i].state = Ready) & snoop[table[i].txn].chan = ch
  end;
end;

-- Reserve of the outbound pool
function reserve(ch: Chan): CreditCount;
begin
  if SEEDED_BUG = 1 then
    return 0;
  elsif SEEDED_BUG = 5 then
    return 1;
  elsif SEEDED_BUG = 6 & trail_owed(ch) then
    return 1;
  end;
  -- Forward the last DAT credit while the FIFO holds write data that the trailing copy owes, since
  -- those writes must drain before the leading copy can send the partner
  if trail_owed(ch) & !(ch = Dat & fifo > 0) then
    return 1;
  end;
  -- Keep one while the trailing copy holds a credit, so that a leading later arrival finds it
  if outstanding[Trail][ch] > 0 then
    return 1;
  end;
  return 0;
end;

function other(c: Copy): Copy;
begin
  if c = Lead then
    return Trail;
  end;
  return Lead;
end;

function missing_copy(s: EntryState): Copy;
begin
  if s = LeadFirst then
    return Trail;
  end;
  return Lead;
end;

function ready_waiting(): boolean;
begin
  return exists i: Index do table[i].state = Ready end;
end;

function accepts(c: Copy): boolean;
begin
  return link[c] = Run | link[c] = Deactivate;
end;

function owes(c: Copy): boolean;
begin
  return (exists t: Txn do snoop[t].issued & !snoop[t].sent[c] end)
       | (c = Trail & writes_ahead > 0);
end;

-- Free an entry

procedure free_entry(i: Index);
begin
  table[i].state := Empty;
  undefine table[i].txn;
  undefine table[i].age;
end;

-- Raise a fault and flush

procedure raise_fault();
begin
  fault := true;
  for i: Index do
    free_entry(i);
  end;
  fifo := 0;
end;

-- Send one flit on the outbound port

procedure send_out(ch: Chan);
begin
  assert !fault "flit sent after a fault";
  assert block_credits[ch] > 0 "flit sent without an outbound credit";
  block_credits[ch] := block_credits[ch] - 1;
  receiver_held[ch] := receiver_held[ch] + 1;
end;

procedure send_response(t: Txn);
begin
  assert snoop[t].issued & snoop[t].sent[Lead] & snoop[t].sent[Trail] "response sent before both copies";
  send_out(snoop[t].chan);
  snoop[t].issued := false;
  undefine snoop[t].chan;
  snoop[t].sent[Lead] := false;
  snoop[t].sent[Trail] := false;
  undefine writes_before[t];
end;

-- Return a trailing flit's credit to the pool

procedure return_credit(ch: Chan);
begin
  if SEEDED_BUG != 4 then
    pool[ch] := pool[ch] + 1;
  end;
end;

-- Advance the timers of entries that wait for copy c

procedure tick(c: Copy; ch: Chan);
begin
  for i: Index do
    if (table[i].state = LeadFirst | table[i].state = TrailFirst)
       & missing_copy(table[i].state) = c
       & snoop[table[i].txn].chan = ch then
      if table[i].age = SNOOP_TIMEOUT then
        raise_fault();
        return;
      end;
      table[i].age := table[i].age + 1;
    end;
  end;
end;

-- Take a flit from a copy at its port register

procedure take_flit(c: Copy; ch: Chan);
begin
  assert accepts(c) "flit while the link is not acknowledged";
  assert outstanding[c][ch] > 0 "flit without a copy credit";
  outstanding[c][ch] := outstanding[c][ch] - 1;
end;

-- Responses that one copy sent and the other has not

function first_pending(c: Copy; ch: Chan): boolean;
begin
  return exists t: Txn do
    snoop[t].issued & snoop[t].chan = ch & snoop[t].sent[c] & !snoop[t].sent[other(c)]
  end;
end;

-- Snoop response arrival

procedure arrive(c: Copy; t: Txn; waited: boolean);
var i: Index;
    ch: Chan;
begin
  ch := snoop[t].chan;
  i := index_of(t);
  take_flit(c, ch);
  snoop[t].sent[c] := true;
  if c = Lead & ch = Dat & !snoop[t].sent[Trail] then
    writes_before[t] := writes_ahead;
  else
    undefine writes_before[t];
  end;

  if fault then
    if c = Trail then
      return_credit(ch);
    end;
    return;
  end;

  switch table[i].state
  case Empty:
    if c = Lead then
      table[i].state := LeadFirst;
    else
      table[i].state := TrailFirst;
      return_credit(ch);
    end;
    table[i].txn := t;
    table[i].age := 0;

  case LeadFirst, TrailFirst:
    if table[i].txn != t | missing_copy(table[i].state) != c then
      assert ILLEGAL_REUSE "collision on legal traffic";
      if c = Trail then
        return_credit(ch);
      end;
      raise_fault();
    elsif c = Trail & !waited then
      free_entry(i);
      send_response(t);
    else
      if c = Trail then
        return_credit(ch);
      end;
      table[i].state := Ready;
      undefine table[i].age;
    end;

  case Ready:
    assert ILLEGAL_REUSE "response for a ready entry";
    if c = Trail then
      return_credit(ch);
    end;
    raise_fault();

  else
    error "unexpected entry state";
  end;

  if !fault then
    tick(c, ch);
  end;
end;

-- Start state

startstate
begin
  for c: Copy do
    link[c] := Stop;
    for ch: Chan do
      outstanding[c][ch] := 0;
    end;
  end;
  for ch: Chan do
    pool[ch] := 0;
    block_credits[ch] := 0;
    receiver_held[ch] := OUT_CREDITS;
  end;
  for i: Index do
    free_entry(i);
  end;
  for t: Txn do
    snoop[t].issued := false;
    undefine snoop[t].chan;
    snoop[t].sent[Lead] := false;
    snoop[t].sent[Trail] := false;
    undefine writes_before[t];
  end;
  fifo := 0;
  fault := false;
  writes_ahead := 0;
  quiesce := false;
end;

-- Interconnect issues a snoop to both copies

ruleset t: Txn; ch: Chan do
  rule "issue snoop"
    !quiesce & !snoop[t].issued
    & (ILLEGAL_REUSE | !exists u: Txn do snoop[u].issued & index_of(u) = index_of(t) end)
  ==>
  begin
    snoop[t].issued := true;
    snoop[t].chan := ch;
  end;
end;

rule "stop offering new work"
  !quiesce
==>
begin
  quiesce := true;
end;

-- Copy link handshake

ruleset c: Copy do
  rule "copy requests link"
    link[c] = Stop & (!quiesce | owes(c))
  ==>
  begin
    link[c] := Activate;
  end;

  rule "block acknowledges link"
    link[c] = Activate
  ==>
  begin
    link[c] := Run;
  end;

  rule "copy deactivates link"
    link[c] = Run & !quiesce
  ==>
  begin
    link[c] := Deactivate;
  end;

  rule "block drops acknowledge"
    link[c] = Deactivate & outstanding[c][Rsp] = 0 & outstanding[c][Dat] = 0
  ==>
  begin
    link[c] := Stop;
  end;
end;

-- Credits

ruleset ch: Chan do
  rule "grant leading credit"
    link[Lead] = Run & outstanding[Lead][ch] < COPY_CREDITS
    & (ch = Rsp | fifo + outstanding[Lead][ch] < FIFO_DEPTH)
  ==>
  begin
    outstanding[Lead][ch] := outstanding[Lead][ch] + 1;
  end;

  rule "forward outbound credit to trailing copy"
    link[Trail] = Run & outstanding[Trail][ch] < COPY_CREDITS
    & pool[ch] > reserve(ch) & !ready_waiting()
  ==>
  begin
    outstanding[Trail][ch] := outstanding[Trail][ch] + 1;
    if SEEDED_BUG != 2 then
      pool[ch] := pool[ch] - 1;
    end;
  end;

  rule "receiver returns outbound credit"
    receiver_held[ch] > 0
  ==>
  begin
    receiver_held[ch] := receiver_held[ch] - 1;
    block_credits[ch] := block_credits[ch] + 1;
    pool[ch] := pool[ch] + 1;
  end;
end;

-- Copies send snoop responses

ruleset c: Copy; t: Txn; waited: boolean do
  rule "copy sends snoop response"
    snoop[t].issued & !snoop[t].sent[c]
    & accepts(c) & outstanding[c][snoop[t].chan] > 0
    & (snoop[t].sent[other(c)] | !first_pending(other(c), snoop[t].chan))
    & (!waited | (c = Trail & !fault
                  & table[index_of(t)].state = LeadFirst & table[index_of(t)].txn = t))
  ==>
  begin
    arrive(c, t, waited);
  end;
end;

-- Copies send write data on the ordered path

rule "leading copy sends write data"
  !quiesce & writes_ahead < FIFO_DEPTH & accepts(Lead) & outstanding[Lead][Dat] > 0
  & !first_pending(Trail, Dat)
==>
begin
  take_flit(Lead, Dat);
  writes_ahead := writes_ahead + 1;
  if !fault then
    assert fifo < FIFO_DEPTH "write data overflows the skew FIFO";
    fifo := fifo + 1;
    tick(Lead, Dat);
  end;
end;

rule "trailing copy sends write data"
  writes_ahead > 0 & accepts(Trail) & outstanding[Trail][Dat] > 0
  & forall t: Txn do
      (snoop[t].issued & snoop[t].chan = Dat & snoop[t].sent[Lead] & !snoop[t].sent[Trail])
        -> writes_before[t] > 0
    end
==>
begin
  take_flit(Trail, Dat);
  writes_ahead := writes_ahead - 1;
  for t: Txn do
    if snoop[t].issued & snoop[t].chan = Dat & snoop[t].sent[Lead] & !snoop[t].sent[Trail] then
      writes_before[t] := writes_before[t] - 1;
    end;
  end;
  if fault then
    return_credit(Dat);
  else
    assert fifo > 0 "trailing copy ahead on write data";
    fifo := fifo - 1;
    send_out(Dat);
    tick(Trail, Dat);
  end;
end;

-- Copies return unused credits while deactivating

ruleset c: Copy; ch: Chan do
  rule "copy returns credit"
    link[c] = Deactivate & outstanding[c][ch] > 0
  ==>
  begin
    take_flit(c, ch);
    if c = Trail & SEEDED_BUG != 3 then
      return_credit(ch);
    end;
  end;

  rule "copy holds credit without sending"
    !FAULT_FREE & outstanding[c][ch] > 0
    & exists i: Index do
        (table[i].state = LeadFirst | table[i].state = TrailFirst)
        & missing_copy(table[i].state) = c & snoop[table[i].txn].chan = ch
      end
  ==>
  begin
    tick(c, ch);
  end;
end;

-- Ready entries take a pool credit and a free slot

ruleset i: Index do
  rule "ready entry leaves"
    table[i].state = Ready & pool[snoop[table[i].txn].chan] > 0
  ==>
  var t: Txn;
  begin
    t := table[i].txn;
    pool[snoop[t].chan] := pool[snoop[t].chan] - 1;
    free_entry(i);
    send_response(t);
  end;
end;

-- Fault-free runs only

assume "no fault" !FAULT_FREE | !fault;

-- Ownership

invariant "entry holds its own transaction"
  forall i: Index do
    table[i].state != Empty ->
      (index_of(table[i].txn) = i & snoop[table[i].txn].issued
       & forall j: Index do j != i -> table[j].state = Empty | table[j].txn != table[i].txn end)
  end;

invariant "entry state follows the copies"
  forall i: Index do
    (table[i].state = LeadFirst -> snoop[table[i].txn].sent[Lead] & !snoop[table[i].txn].sent[Trail])
    & (table[i].state = TrailFirst -> !snoop[table[i].txn].sent[Lead] & snoop[table[i].txn].sent[Trail])
    & (table[i].state = Ready -> snoop[table[i].txn].sent[Lead] & snoop[table[i].txn].sent[Trail])
  end;

invariant "every response held before the fault has an entry"
  fault | forall t: Txn do
    (snoop[t].issued & (snoop[t].sent[Lead] | snoop[t].sent[Trail])) ->
      (table[index_of(t)].state != Empty & table[index_of(t)].txn = t)
  end;

-- Credits

invariant "trailing credits within outbound credits"
  forall ch: Chan do
    pool[ch] + outstanding[Trail][ch] <= block_credits[ch]
  end;

invariant "outbound credits conserved"
  forall ch: Chan do
    block_credits[ch] + receiver_held[ch] = OUT_CREDITS
  end;

invariant "skew FIFO and leading credits within depth"
  fault | (fifo = writes_ahead & fifo + outstanding[Lead][Dat] <= FIFO_DEPTH);

invariant "no copy link down with credits"
  forall c: Copy do
    (link[c] = Stop | link[c] = Activate) -> outstanding[c][Rsp] = 0 & outstanding[c][Dat] = 0
  end;

-- Progress

function drained(): boolean;
begin
  return quiesce & writes_ahead = 0
       & forall t: Txn do
           !snoop[t].issued | (fault & snoop[t].sent[Lead] & snoop[t].sent[Trail])
         end;
end;

-- Stay in a drained state, so that only an undrained state can be stuck
rule "drained"
  drained()
==>
begin
end;

liveness "all work drains once the interconnect stops"
  drained();
