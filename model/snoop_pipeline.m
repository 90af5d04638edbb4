-- Snoop alignment table pipeline

const
  ENTRIES: 2;
  TXNS: 3;
  QUEUE_DEPTH: 2;
  OUT_CREDITS: 3;
  COPY_CREDITS: 2;
  TRAIL_CREDITS: 3;
  FIFO_DEPTH: 1;
  PAYLOAD_PORT_CHECK: true;
  SEEDED_BUG: 0;

type
  Copy: enum { Lead, Trail };
  Chan: enum { Rsp, Dat };
  Stream: enum { LeadDat, TrailDat, TrailRsp, LeadRsp };
  Txn: 0..TXNS-1;
  Index: 0..ENTRIES-1;
  Input: 0..TXNS+1;
  EntryState: enum { Empty, LeadFirst, TrailFirst, Ready };
  FlitKind: enum { NoFlit, SnoopFlit, WriteFlit };
  Slot: enum { Free, Owned, Carrying };
  CreditCount: 0..OUT_CREDITS;
  CopyCount: 0..TRAIL_CREDITS;
  QueueCount: 0..QUEUE_DEPTH;
  ReadyCount: 0..ENTRIES;
  FifoCount: 0..FIFO_DEPTH;

  Flit: record
    kind: FlitKind;
    txn: Txn;
  end;

  Queue: record
    count: QueueCount;
    item: array[0..QUEUE_DEPTH-1] of Txn;
  end;

  Entry: record
    state: EntryState;
    txn: Txn;
  end;

  PayloadWrite: record
    valid: boolean;
    index: Index;
    txn: Txn;
  end;

  Snoop: record
    issued: boolean;
    chan: Chan;
    sent: array[Copy] of boolean;
  end;

var
  port: array[Stream] of Flit;
  queue: array[Stream] of Queue;
  table: array[Index] of Entry;
  payload: array[Index] of Txn;
  payload_write: PayloadWrite;
  line: array[Index] of Txn;
  ready_order: array[0..ENTRIES-1] of Index;
  ready_count: ReadyCount;
  slot: array[Chan] of Slot;
  trail_yields: boolean;
  pool: array[Chan] of CreditCount;
  outstanding: array[Copy] of array[Chan] of CopyCount;
  fifo: FifoCount;

  -- interconnect, copies and receiver
  snoop: array[Txn] of Snoop;
  receiver_held: array[Chan] of CreditCount;
  block_credits: array[Chan] of CreditCount;
  carried: array[Chan] of CreditCount;
  quiesce: boolean;

-- Stream helpers

function copy_of(s: Stream): Copy;
begin
  if s = LeadRsp | s = LeadDat then
    return Lead;
  end;
  return Trail;
end;

function chan_of(s: Stream): Chan;
begin
  if s = LeadRsp | s = TrailRsp then
    return Rsp;
  end;
  return Dat;
end;

function stream_of(c: Copy; ch: Chan): Stream;
begin
  if c = Lead then
    if ch = Rsp then return LeadRsp; end;
    return LeadDat;
  end;
  if ch = Rsp then return TrailRsp; end;
  return TrailDat;
end;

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

-- A trailing snoop flit of the channel waits in its port register or queue
function trail_on_way(ch: Chan): boolean;
var s: Stream;
begin
  s := stream_of(Trail, ch);
  return port[s].kind = SnoopFlit | queue[s].count > 0;
end;

-- Reserve of the outbound pool, from the registered streams, entries and FIFO occupancy
function reserve(ch: Chan): CreditCount;
begin
  if SEEDED_BUG = 3 then
    return 0;
  elsif SEEDED_BUG = 7 then
    return 1;
  elsif SEEDED_BUG = 8 & (trail_owed(ch) | trail_on_way(ch)) then
    return 1;
  end;
  -- Forward the last DAT credit while the FIFO holds write data that the trailing copy owes, since
  -- those writes must drain before the leading copy can send the partner
  if (trail_owed(ch) | trail_on_way(ch)) & !(ch = Dat & fifo > 0) then
    return 1;
  end;
  -- Keep one while the trailing copy holds a credit, so that a leading later arrival finds it
  if outstanding[Trail][ch] > 0 then
    return 1;
  end;
  return 0;
end;

-- Snoop responses that the trailing copy sent first and the leading copy has not
function trail_first_pending(ch: Chan): boolean;
begin
  return exists t: Txn do
    snoop[t].issued & snoop[t].chan = ch & snoop[t].sent[Trail] & !snoop[t].sent[Lead]
  end;
end;

-- Head of a stream: its queue head, else its port register

function has_head(s: Stream): boolean;
begin
  return queue[s].count > 0 | port[s].kind = SnoopFlit;
end;

function head(s: Stream): Txn;
begin
  if queue[s].count > 0 then
    return queue[s].item[0];
  end;
  return port[s].txn;
end;

function head_fresh(s: Stream): boolean;
begin
  return queue[s].count = 0;
end;

-- Remove the head of a stream

procedure pop(s: Stream);
begin
  if queue[s].count > 0 then
    for k: 0..QUEUE_DEPTH-2 do
      if k + 1 < queue[s].count then
        queue[s].item[k] := queue[s].item[k+1];
      else
        undefine queue[s].item[k];
      end;
    end;
    undefine queue[s].item[QUEUE_DEPTH-1];
    queue[s].count := queue[s].count - 1;
  else
    port[s].kind := NoFlit;
    undefine port[s].txn;
  end;
end;

-- Where a copy's response is held

function places(t: Txn; c: Copy): 0..3;
var n: 0..3;
    s: Stream;
begin
  n := 0;
  s := stream_of(c, snoop[t].chan);
  if port[s].kind = SnoopFlit & port[s].txn = t then
    n := n + 1;
  end;
  for k: 0..QUEUE_DEPTH-1 do
    if k < queue[s].count then
      if queue[s].item[k] = t then
        n := n + 1;
      end;
    end;
  end;
  if table[index_of(t)].state != Empty & table[index_of(t)].txn = t then
    if table[index_of(t)].state = Ready
       | (c = Lead & table[index_of(t)].state = LeadFirst)
       | (c = Trail & table[index_of(t)].state = TrailFirst) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Free an entry and its macro rows

procedure free_entry(i: Index);
begin
  table[i].state := Empty;
  undefine table[i].txn;
  undefine payload[i];
  undefine line[i];
end;

procedure retire(t: Txn);
begin
  snoop[t].issued := false;
  undefine snoop[t].chan;
  snoop[t].sent[Lead] := false;
  snoop[t].sent[Trail] := false;
end;

-- Read the payload macro, through the write bypass

function read_payload(i: Index): Txn;
begin
  if SEEDED_BUG != 1 & payload_write.valid & payload_write.index = i then
    return payload_write.txn;
  end;
  return payload[i];
end;

-- Append an entry to the ready order

procedure make_ready(i: Index);
begin
  table[i].state := Ready;
  ready_order[ready_count] := i;
  ready_count := ready_count + 1;
end;

-- Trailing flit gives its outbound credit back

procedure return_credit(ch: Chan);
begin
  assert carried[ch] > 0 "returned credit not carried";
  carried[ch] := carried[ch] - 1;
  pool[ch] := pool[ch] + 1;
end;

-- Start state

startstate
begin
  for s: Stream do
    port[s].kind := NoFlit;
    undefine port[s].txn;
    queue[s].count := 0;
    undefine queue[s].item;
  end;
  for i: Index do
    free_entry(i);
  end;
  payload_write.valid := false;
  undefine payload_write.index;
  undefine payload_write.txn;
  trail_yields := false;
  undefine ready_order;
  ready_count := 0;
  for ch: Chan do
    slot[ch] := Free;
    pool[ch] := 0;
    block_credits[ch] := 0;
    receiver_held[ch] := OUT_CREDITS;
    carried[ch] := 0;
    for c: Copy do
      outstanding[c][ch] := 0;
    end;
  end;
  for t: Txn do
    snoop[t].issued := false;
    undefine snoop[t].chan;
    snoop[t].sent[Lead] := false;
    snoop[t].sent[Trail] := false;
  end;
  fifo := 0;
  quiesce := false;
end;

-- Interconnect issues a snoop to both copies

ruleset t: Txn; ch: Chan do
  rule "issue snoop"
    !quiesce & !snoop[t].issued
    & !exists u: Txn do snoop[u].issued & index_of(u) = index_of(t) end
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

-- One clock cycle. Inputs name the TxnID at each port register, TXNS for none and TXNS+1 for write data.

function can_send(c: Copy; ch: Chan; x: Input; lead_writes: boolean): boolean;
begin
  if x = TXNS then
    return true;
  end;
  if x = TXNS+1 then
    if ch = Rsp | outstanding[c][Dat] = 0 then
      return false;
    elsif c = Lead then
      return !quiesce & !trail_first_pending(Dat);
    end;
    return fifo > 0 | lead_writes;
  end;
  return snoop[x].issued & !snoop[x].sent[c] & snoop[x].chan = ch & outstanding[c][ch] > 0;
end;

ruleset lead_rsp: Input; lead_dat: Input; trail_rsp: Input; trail_dat: Input do
  rule "clock"
    can_send(Lead, Rsp, lead_rsp, false)
    & can_send(Lead, Dat, lead_dat, false)
    & can_send(Trail, Rsp, trail_rsp, false)
    & can_send(Trail, Dat, trail_dat, lead_dat = TXNS+1)
    & (lead_rsp = TXNS | lead_dat = TXNS | lead_rsp != lead_dat)
    & (trail_rsp = TXNS | trail_dat >= TXNS | trail_rsp != trail_dat)
  ==>
  var first_used: boolean;
      later_used: boolean;
      line_read: boolean;
      payload_reads: 0..2;
      new_write: PayloadWrite;
      paired: boolean;
      next_free: boolean;
      late: boolean;
      ready_before: ReadyCount;
      lead_stream: Stream;
      trail_stream: Stream;
      t: Txn;
      i: Index;
      ch: Chan;
      c: Copy;
      x: Input;
  begin
    ready_before := ready_count;
    late := false;
    first_used := false;
    later_used := false;
    line_read := false;
    payload_reads := 0;
    new_write.valid := false;
    undefine new_write.index;
    undefine new_write.txn;

    -- Pair both copies' heads for one TxnID at once
    paired := false;
    for lc: Chan do
      if !paired & has_head(stream_of(Lead, lc)) & has_head(stream_of(Trail, lc))
         & (lc = Dat | !has_head(LeadDat)) then
        lead_stream := stream_of(Lead, lc);
        trail_stream := stream_of(Trail, lc);
        t := head(lead_stream);
        if head(trail_stream) = t & table[index_of(t)].state = Empty then
          paired := true;
          first_used := true;
          later_used := true;
          i := index_of(t);
          -- Find whether the next snoop data slot is free: no write data, and no snoop data
          -- except a flit with the index of the leading snoop data loaded beside it
          next_free := trail_dat = TXNS
                       | (trail_dat < TXNS & lead_dat < TXNS & index_of(trail_dat) = index_of(lead_dat));
          if SEEDED_BUG = 5 then
            next_free := true;
          end;
          if lc = Dat & head_fresh(trail_stream) then
            -- Write the trailing half and read it back through the write bypass
            assert slot[lc] = Owned | (trail_yields & slot[lc] = Carrying) "own slot of a same-cycle pair lost";
            new_write.valid := true;
            new_write.index := i;
            new_write.txn := t;
            assert new_write.txn = t "same-cycle pair misses its own write";
            if ready_before = 0 & next_free then
              -- Leave in the next slot with the trailing credit
              assert !line_read "two reads of the line buffer";
              line_read := true;
              if SEEDED_BUG = 4 then
                assert slot[lc] != Carrying "two flits for one outbound register";
                slot[lc] := Carrying;
              elsif slot[lc] = Owned then
                slot[lc] := Free;
              end;
              if SEEDED_BUG = 6 & pool[lc] > 0 then
                pool[lc] := pool[lc] - 1;
              end;
              late := true;
              retire(t);
            else
              return_credit(lc);
              table[i].txn := t;
              line[i] := t;
              make_ready(i);
            end;
          elsif head_fresh(trail_stream) then
            assert slot[lc] = Owned "own slot of a same-cycle pair lost";
            slot[lc] := Carrying;
            retire(t);
          else
            return_credit(lc);
            table[i].txn := t;
            new_write.valid := true;
            new_write.index := i;
            new_write.txn := t;
            if lc = Dat then
              line[i] := t;
            end;
            make_ready(i);
          end;
          pop(lead_stream);
          pop(trail_stream);
        end;
      end;
    end;

    -- Admit leading snoop data first, then one first and one later arrival
    for s: Stream do
      if !paired & has_head(s) then
        t := head(s);
        i := index_of(t);
        c := copy_of(s);
        ch := chan_of(s);
        if table[i].state = Empty then
          if !first_used then
            first_used := true;
            table[i].txn := t;
            if c = Lead then
              table[i].state := LeadFirst;
              if ch = Dat then
                line[i] := t;
              end;
            else
              table[i].state := TrailFirst;
              return_credit(ch);
            end;
            new_write.valid := true;
            new_write.index := i;
            new_write.txn := t;
            pop(s);
          else
            assert s != LeadDat "leading snoop data not admitted";
          end;
        else
          assert table[i].txn = t & table[i].state != Ready
                 & ((c = Lead) = (table[i].state = TrailFirst)) "collision on legal traffic";
          if !later_used then
            later_used := true;
            payload_reads := payload_reads + 1;
            assert read_payload(i) = t "paired with a stale payload";
            if c = Lead then
              if ch = Dat then
                line[i] := t;
              end;
              make_ready(i);
            elsif head_fresh(s) | SEEDED_BUG = 2 then
              if ch = Dat then
                assert !line_read "two reads of the line buffer";
                line_read := true;
                assert line[i] = t "line buffer holds another line";
                assert !(head_fresh(s) & trail_yields) "trailing flit with the leading index keeps its slot";
              end;
              assert slot[ch] != Carrying "two flits for one outbound register";
              slot[ch] := Carrying;
              free_entry(i);
              retire(t);
            else
              return_credit(ch);
              make_ready(i);
            end;
            pop(s);
          else
            assert s != LeadDat "leading snoop data not admitted";
          end;
        end;
      end;
    end;

    -- Read out the oldest entry that was ready at the start of the cycle
    if ready_before > 0 then
      i := ready_order[0];
      t := table[i].txn;
      ch := snoop[t].chan;
      if slot[ch] = Free & pool[ch] > 0 & (ch = Rsp | !line_read)
         & (!PAYLOAD_PORT_CHECK | payload_reads = 0) then
        payload_reads := payload_reads + 1;
        assert read_payload(i) = t "ready entry reads a stale payload";
        if ch = Dat then
          assert line[i] = t "ready entry reads another line";
        end;
        pool[ch] := pool[ch] - 1;
        carried[ch] := carried[ch] + 1;
        slot[ch] := Carrying;
        for k: 0..ENTRIES-2 do
          if k + 1 < ready_count then
            ready_order[k] := ready_order[k+1];
          else
            undefine ready_order[k];
          end;
        end;
        undefine ready_order[ENTRIES-1];
        ready_count := ready_count - 1;
        free_entry(i);
        retire(t);
      end;
    end;
    assert payload_reads <= 1 "two reads of the payload macro in one cycle";

    -- Commit last cycle's payload write, then register this cycle's
    if payload_write.valid then
      if table[payload_write.index].state != Empty then
        payload[payload_write.index] := payload_write.txn;
      end;
    end;
    payload_write := new_write;

    -- Move waiting port registers into their queues
    for s: Stream do
      if s != LeadDat & port[s].kind = SnoopFlit & queue[s].count > 0 then
        assert queue[s].count < QUEUE_DEPTH "snoop queue overflow";
        queue[s].item[queue[s].count] := port[s].txn;
        queue[s].count := queue[s].count + 1;
        port[s].kind := NoFlit;
        undefine port[s].txn;
      elsif s != LeadDat & port[s].kind = SnoopFlit then
        queue[s].item[0] := port[s].txn;
        queue[s].count := 1;
        port[s].kind := NoFlit;
        undefine port[s].txn;
      end;
    end;
    assert port[LeadDat].kind = NoFlit "leading snoop data left in its port register";

    -- Send the outbound registers
    for oc: Chan do
      if slot[oc] = Carrying then
        assert carried[oc] > 0 & block_credits[oc] > 0 "flit sent without an outbound credit";
        carried[oc] := carried[oc] - 1;
        block_credits[oc] := block_credits[oc] - 1;
        receiver_held[oc] := receiver_held[oc] + 1;
      end;
      slot[oc] := Free;
    end;
    if port[TrailDat].kind = WriteFlit then
      port[TrailDat].kind := NoFlit;
    end;

    -- Load the port registers; a trailing flit owns the next slot of its channel
    trail_yields := trail_dat < TXNS & lead_dat < TXNS & index_of(trail_dat) = index_of(lead_dat);
    for s: Stream do
      c := copy_of(s);
      ch := chan_of(s);
      switch s
      case LeadRsp: x := lead_rsp;
      case LeadDat: x := lead_dat;
      case TrailRsp: x := trail_rsp;
      case TrailDat: x := trail_dat;
      end;
      if x != TXNS then
        outstanding[c][ch] := outstanding[c][ch] - 1;
        if c = Trail then
          carried[ch] := carried[ch] + 1;
          if x = TXNS+1 then
            slot[ch] := Carrying;
          else
            slot[ch] := Owned;
          end;
        end;
        if x = TXNS+1 & c = Lead then
          assert fifo < FIFO_DEPTH "write data overflows the skew FIFO";
          fifo := fifo + 1;
        elsif x = TXNS+1 then
          assert fifo > 0 "trailing copy ahead on write data";
          fifo := fifo - 1;
          port[s].kind := WriteFlit;
        else
          port[s].kind := SnoopFlit;
          port[s].txn := x;
          snoop[x].sent[c] := true;
        end;
      end;
    end;

    -- Take the next snoop data slot for a same-cycle pair decided in this cycle
    if late then
      assert slot[Dat] != Carrying "two flits for one outbound register";
      slot[Dat] := Carrying;
      late := false;
    end;

    -- Grant leading credits and forward outbound credits
    for gc: Chan do
      if outstanding[Lead][gc] < COPY_CREDITS
         & (gc = Dat | outstanding[Lead][Rsp] + queue[LeadRsp].count
                       + (port[LeadRsp].kind = SnoopFlit ? 1 : 0) < QUEUE_DEPTH)
         & (gc = Rsp | fifo + outstanding[Lead][Dat] < FIFO_DEPTH) then
        outstanding[Lead][gc] := outstanding[Lead][gc] + 1;
      end;
      if outstanding[Trail][gc] < TRAIL_CREDITS & pool[gc] > reserve(gc) & ready_count = 0 then
        outstanding[Trail][gc] := outstanding[Trail][gc] + 1;
        pool[gc] := pool[gc] - 1;
      end;
    end;
  end;
end;

-- Receiver returns an outbound credit between two edges

ruleset ch: Chan do
  rule "receiver returns outbound credit"
    receiver_held[ch] > 0
  ==>
  begin
    receiver_held[ch] := receiver_held[ch] - 1;
    block_credits[ch] := block_credits[ch] + 1;
    pool[ch] := pool[ch] + 1;
  end;
end;

-- Ownership

invariant "entry holds its own transaction"
  forall i: Index do
    table[i].state != Empty -> (index_of(table[i].txn) = i & snoop[table[i].txn].issued)
  end;

invariant "each response is held in exactly one place"
  forall t: Txn do
    forall c: Copy do
      snoop[t].issued -> (places(t, c) = (snoop[t].sent[c] ? 1 : 0))
    end
  end;

invariant "ready order lists the ready entries"
  forall i: Index do
    (table[i].state = Ready) = (exists k: 0..ENTRIES-1 do k < ready_count & ready_order[k] = i end)
  end;

-- Credits

invariant "outbound credits conserved"
  forall ch: Chan do
    pool[ch] + outstanding[Trail][ch] + carried[ch] = block_credits[ch]
    & block_credits[ch] + receiver_held[ch] = OUT_CREDITS
  end;

invariant "skew FIFO and leading credits within depth"
  fifo + outstanding[Lead][Dat] <= FIFO_DEPTH;

-- Progress

liveness "every response leaves once the interconnect stops"
  quiesce & fifo = 0 & forall t: Txn do !snoop[t].issued end;
