-- Ongaret-CCU message model: two partitions, two lines, one L2

const
  CLUSTERS : 2;
  ADDRS : 2;
  OPS : 3;
  PROGRAMS : 10;
  WCB_ENTRIES : 2;
  LOAD_SLOTS : 2;
  QUEUE_DEPTH : 2;
  RESETS : 0;

  -- 5-bit serial numbers and 2-bit tag offsets stand in for 32 and 16 bits
  TS_SIZE : 32;
  HALF : 16;
  OFFSET_MAX : 3;
  LEASE : 1;
  ANCHOR : 30;
  TIMER_SPREAD : 5;

  MAX_VERSION : 6;

  -- Rule switches. The values here are the specified rules. Each false
  -- value brings back an earlier rule whose counterexample is kept.
  RELEASE_ADVANCES_PTS : true;
  ROLLOVER_BASE_FIRST : true;
  STORE_WAITS_FOR_LOAD : true;
  RELEASE_WAITS_FOR_LOADS : true;
  RESET_TIME_FROM_L2 : true;
  ROLLOVER_TURNS_RENEW_TO_GET : true;

type
  Cluster : 0..CLUSTERS-1;
  Program : 0..PROGRAMS-1;
  OpKind : enum { OP_NONE, OP_LOAD, OP_STORE, OP_RELEASE, OP_ACQUIRE };
  Addr : 0..ADDRS-1;
  Ts : 0..TS_SIZE-1;
  Span : 0..TS_SIZE;
  Offset : 0..OFFSET_MAX;
  Version : 0..MAX_VERSION;
  Seq : 0..OPS;
  EntryIndex : 0..WCB_ENTRIES-1;
  LoadIndex : 0..LOAD_SLOTS-1;
  QueueIndex : 0..QUEUE_DEPTH-1;
  QueueCount : 0..QUEUE_DEPTH;

  -- ver numbers the writes of a line. tag is what a reader must see once
  -- it has acquired after this value, and after[k] the last RELEASE of
  -- cluster k (as its sequence number plus one) that came before the write.
  Value : record
    ver : Version;
    tag : array[Addr] of Version;
    after : array[Cluster] of Seq;
  end;

  MsgOp : enum { GET, RENEW, WRITE, SYNC, FILL, GRANT, WACK, TIME };

  Msg : record
    op : MsgOp;
    entry : EntryIndex;
    ts : Ts;
    wts : Ts;
    rts : Ts;
    data : Value;
  end;

  Queue : record
    count : QueueCount;
    slot : array[QueueIndex] of Msg;
  end;

  Line : record
    valid : boolean;
    wts : Offset;
    rts : Offset;
    data : Value;
  end;

  OrtState : enum { ORT_IDLE, ORT_WAIT, ORT_SENT };

  OrtEntry : record
    state : OrtState;
    renew : boolean;
  end;

  EntryState : enum { ENTRY_FREE, ENTRY_OPEN, ENTRY_SENT };

  WcbEntry : record
    state : EntryState;
    addr : Addr;
    first : Seq;
    last : Seq;
    tag : array[Addr] of Version;
    after : array[Cluster] of Seq;
  end;

  LoadState : enum { LOAD_FREE, LOAD_WCB, LOAD_ORT };

  LoadSlot : record
    state : LoadState;
    addr : Addr;
    seq : Seq;
    need : Version;
    ceiling : Version;
  end;

  Fence : enum { FENCE_NONE, FENCE_RELEASE, FENCE_ACQUIRE, FENCE_ACQUIRE_SWEEP };
  Sweep : enum { SWEEP_NONE, SWEEP_ACQUIRE, SWEEP_ROLLOVER };

  Partition : record
    syncing : boolean;
    time_seen : array[Addr] of boolean;
    time : array[Addr] of Ts;
    pts : Ts;
    bts : Ts;
    max_seen : Ts;
    line : array[Addr] of Line;
    ort : array[Addr] of OrtEntry;
    wcb : array[EntryIndex] of WcbEntry;
    load : array[LoadIndex] of LoadSlot;
    fence : Fence;
    sweep : Sweep;
    sweep_next : Addr;
    program : Program;
    pc : Seq;
    floor : array[Addr] of Version;
    pending : array[Addr] of Version;
    released : array[Addr] of Version;
    known : array[Cluster] of Seq;
    known_pending : array[Cluster] of Seq;
    release_seq : Seq;
  end;

  L2Line : record
    wts : Ts;
    rts : Ts;
    data : Value;
  end;

var
  part : array[Cluster] of Partition;
  l2 : array[Addr] of L2Line;
  req : array[Cluster] of array[Addr] of Queue;
  rsp : array[Cluster] of array[Addr] of Queue;
  resets_left : 0..RESETS;

-- serial numbers

function diff(a : Ts; b : Ts) : Ts;
begin
  return (a - b + TS_SIZE) % TS_SIZE;
end;

function older(a : Ts; b : Ts) : boolean;
begin
  return diff(a, b) >= HALF;
end;

function tsmax(a : Ts; b : Ts) : Ts;
begin
  if older(a, b) then return b; else return a; end;
end;

function tsadd(a : Ts; n : 0..TS_SIZE) : Ts;
begin
  return (a + n) % TS_SIZE;
end;

function vmax(a : Version; b : Version) : Version;
begin
  if a > b then return a; else return b; end;
end;

-- live timestamp window

procedure mark(var occupied : array[Ts] of boolean; t : Ts);
begin
  if !isundefined(t) then occupied[t] := true; end;
end;

-- Marks every live timestamp. The pts of cluster oc (when oc < CLUSTERS)
-- is taken as opts, and the L2 timestamps of line oa (when oa < ADDRS) as
-- ow and orr.
procedure collect(var occupied : array[Ts] of boolean;
                  oc : 0..CLUSTERS; opts : Ts; oa : 0..ADDRS; ow : Ts; orr : Ts);
begin
  for t : Ts do occupied[t] := false; end;
  for a : Addr do
    if a = oa then
      mark(occupied, ow);
      mark(occupied, orr);
    else
      mark(occupied, l2[a].wts);
      mark(occupied, l2[a].rts);
    end;
  end;
  for c : Cluster do
    if c = oc then
      mark(occupied, opts);
      mark(occupied, tsmax(part[c].max_seen, opts));
    else
      mark(occupied, part[c].pts);
      mark(occupied, part[c].max_seen);
    end;
    mark(occupied, part[c].bts);
    for a : Addr do
      if part[c].syncing & part[c].time_seen[a] then
        mark(occupied, part[c].time[a]);
      end;
      for i : QueueIndex do
        if i < req[c][a].count then
          mark(occupied, req[c][a].slot[i].ts);
          mark(occupied, req[c][a].slot[i].wts);
        end;
        if i < rsp[c][a].count then
          mark(occupied, rsp[c][a].slot[i].ts);
          mark(occupied, rsp[c][a].slot[i].wts);
          mark(occupied, rsp[c][a].slot[i].rts);
        end;
      end;
    end;
  end;
end;

-- Largest run from one live timestamp to the next, so the live values
-- fit in an arc of TS_SIZE minus this.
function widest_gap(occupied : array[Ts] of boolean) : Span;
var
  gap : Span;
  best : Span;
begin
  best := 0;
  for t : Ts do
    if occupied[t] then
      gap := 1;
      while !occupied[(t + gap) % TS_SIZE] do gap := gap + 1; end;
      if gap > best then best := gap; end;
    end;
  end;
  return best;
end;

function span(oc : 0..CLUSTERS; opts : Ts; oa : 0..ADDRS; ow : Ts; orr : Ts) : Span;
var
  occupied : array[Ts] of boolean;
begin
  collect(occupied, oc, opts, oa, ow, orr);
  return TS_SIZE - widest_gap(occupied);
end;

function window() : Span;
begin
  return span(CLUSTERS, 0, ADDRS, 0, 0);
end;

procedure shift(var t : Ts; delta : Ts);
begin
  if !isundefined(t) then t := (t + delta) % TS_SIZE; end;
end;

-- Every comparison is a serial-number difference, so the model moves all
-- timestamps together until the oldest live one sits at ANCHOR. States
-- that differ only by a constant then count once, and the live values
-- still straddle the wrap whenever they span more than TS_SIZE - ANCHOR.
procedure normalize();
var
  occupied : array[Ts] of boolean;
  gap : Span;
  widest : Span;
  oldest : Ts;
  delta : Ts;
begin
  collect(occupied, CLUSTERS, 0, ADDRS, 0, 0);
  oldest := 0;
  widest := widest_gap(occupied);
  for t : Ts do
    if occupied[t] then
      gap := 1;
      while !occupied[(t + gap) % TS_SIZE] do gap := gap + 1; end;
      if gap = widest then oldest := (t + gap) % TS_SIZE; end;
    end;
  end;
  delta := (ANCHOR - oldest + TS_SIZE) % TS_SIZE;
  if delta != 0 then
    for a : Addr do
      shift(l2[a].wts, delta);
      shift(l2[a].rts, delta);
    end;
    for c : Cluster do
      shift(part[c].pts, delta);
      shift(part[c].bts, delta);
      shift(part[c].max_seen, delta);
      for a : Addr do
        if part[c].syncing & part[c].time_seen[a] then
          shift(part[c].time[a], delta);
        end;
        for i : QueueIndex do
          if i < req[c][a].count then
            shift(req[c][a].slot[i].ts, delta);
            shift(req[c][a].slot[i].wts, delta);
          end;
          if i < rsp[c][a].count then
            shift(rsp[c][a].slot[i].ts, delta);
            shift(rsp[c][a].slot[i].wts, delta);
            shift(rsp[c][a].slot[i].rts, delta);
          end;
        end;
      end;
    end;
  end;
end;

-- queues

procedure push(var q : Queue; m : Msg);
begin
  assert q.count < QUEUE_DEPTH "queue overflow";
  q.slot[q.count] := m;
  q.count := q.count + 1;
end;

procedure pop(var q : Queue);
begin
  for i : QueueIndex do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

-- partition helpers

function offset_of(c : Cluster; t : Ts) : Offset;
begin
  if older(t, part[c].bts) then return 0; end;
  if diff(t, part[c].bts) > OFFSET_MAX then return OFFSET_MAX; end;
  return diff(t, part[c].bts);
end;

function hits(c : Cluster; a : Addr) : boolean;
begin
  return part[c].line[a].valid
       & diff(part[c].pts, part[c].bts) <= part[c].line[a].rts;
end;

function wcb_holds(c : Cluster; a : Addr) : boolean;
begin
  return exists e : EntryIndex do
    part[c].wcb[e].state != ENTRY_FREE & part[c].wcb[e].addr = a
  end;
end;

function load_pending(c : Cluster; a : Addr) : boolean;
begin
  return exists i : LoadIndex do
    part[c].load[i].state != LOAD_FREE & part[c].load[i].addr = a
  end;
end;

function loads_pending(c : Cluster) : boolean;
begin
  return exists i : LoadIndex do part[c].load[i].state != LOAD_FREE end;
end;

-- programs

-- Line 0 is the data X and line 1 the flag F. The programs are the
-- message-passing pairs, the stores and loads to one line of the
-- collision table, and the writer, relay and reader of a three-cluster
-- chain. Only the chain's reader runs four operations.
function op_kind(p : Program; i : 0..OPS-1) : OpKind;
begin
  if i >= 3 & p != 9 then return OP_NONE; end;
  switch p
  case 0: if i = 1 then return OP_RELEASE; else return OP_STORE; end;
  case 1: if i = 1 then return OP_ACQUIRE; else return OP_LOAD; end;
  case 2: if i = 1 then return OP_STORE; else return OP_LOAD; end;
  case 3: if i = 1 then return OP_LOAD; else return OP_STORE; end;
  case 4: if i = 0 then return OP_LOAD; elsif i = 1 then return OP_RELEASE; else return OP_STORE; end;
  case 5: if i = 0 then return OP_LOAD; elsif i = 1 then return OP_ACQUIRE; else return OP_STORE; end;
  case 6: if i = 2 then return OP_STORE; else return OP_LOAD; end;
  case 7: if i = 0 then return OP_STORE; else return OP_NONE; end;
  case 8: if i = 0 then return OP_STORE; elsif i = 1 then return OP_ACQUIRE; else return OP_LOAD; end;
  case 9: if i = 2 then return OP_ACQUIRE; elsif i < 4 then return OP_LOAD; else return OP_NONE; end;
  else return OP_NONE;
  end;
end;

function op_addr(p : Program; i : 0..OPS-1) : Addr;
begin
  switch p
  case 0: if i = 2 then return 1; else return 0; end;
  case 1: if i = 0 then return 1; else return 0; end;
  case 4: if i = 2 then return 1; else return 0; end;
  case 5: if i = 0 then return 1; else return 0; end;
  case 6: if i = 2 then return 1; else return 0; end;
  case 8: if i = 0 then return 1; else return 0; end;
  case 9: if i = 1 then return 1; else return 0; end;
  else return 0;
  end;
end;

-- The chain runs a writer, a relay and a reader. The reset run pairs the
-- message-passing writer with three readers.
function allowed(c : Cluster; p : Program) : boolean;
begin
  if CLUSTERS = 3 then
    return (c = 0 & p = 7) | (c = 1 & p = 4) | (c = 2 & p = 9);
  end;
  if RESETS > 0 then
    return (c = 0 & p = 0) | (c = 1 & p >= 1 & p <= 3);
  end;
  return p < 7 | p = 8;
end;

function ordered(c : Cluster; p : Program) : boolean;
begin
  return c = 0 | (!isundefined(part[0].program) & p >= part[0].program);
end;

function done(c : Cluster) : boolean;
begin
  return !isundefined(part[c].program)
       & (part[c].pc = OPS | op_kind(part[c].program, part[c].pc) = OP_NONE);
end;

function next_is(c : Cluster; k : OpKind; a : Addr) : boolean;
begin
  return !part[c].syncing
       & part[c].fence = FENCE_NONE
       & part[c].sweep = SWEEP_NONE
       & !done(c)
       & (forall d : Cluster do !isundefined(part[d].program) end)
       & op_kind(part[c].program, part[c].pc) = k
       & op_addr(part[c].program, part[c].pc) = a;
end;

function seq_of(c : Cluster) : Seq;
begin
  return part[c].pc;
end;

procedure clear_line(var l : Line);
begin
  l.valid := false;
  undefine l.wts;
  undefine l.rts;
  undefine l.data;
end;

-- A line with a renewal in flight keeps its data and wts in the banks and
-- tag while a sweep clears its valid bit, so that the GRANT can serve it.
procedure sweep_line(c : Cluster; a : Addr; whole : boolean);
begin
  if part[c].line[a].valid then
    if whole | part[c].line[a].rts < diff(part[c].pts, part[c].bts) then
      if part[c].ort[a].state != ORT_IDLE & part[c].ort[a].renew then
        part[c].line[a].valid := false;
        undefine part[c].line[a].rts;
      else
        clear_line(part[c].line[a]);
      end;
    end;
  end;
end;

procedure start_rollover(c : Cluster);
begin
  part[c].sweep := SWEEP_ROLLOVER;
  part[c].sweep_next := 0;
  if ROLLOVER_BASE_FIRST then
    part[c].bts := part[c].pts;
  end;
  if ROLLOVER_TURNS_RENEW_TO_GET then
    for a : Addr do
      if part[c].ort[a].state = ORT_WAIT then
        part[c].ort[a].renew := false;
      end;
    end;
  end;
end;

procedure set_pts(c : Cluster; t : Ts);
begin
  part[c].pts := tsmax(part[c].pts, t);
  part[c].max_seen := tsmax(part[c].max_seen, part[c].pts);
  if diff(part[c].pts, part[c].bts) > OFFSET_MAX then
    start_rollover(c);
  end;
end;

procedure check_load(c : Cluster; i : LoadIndex; v : Value);
begin
  assert v.ver >= part[c].load[i].need "load returned a value older than release consistency allows";
  assert v.ver <= part[c].load[i].ceiling "load returned a store younger than itself";
  assert v.after[c] <= part[c].load[i].seq "load returned a store that came after a later RELEASE";
end;

-- Completes load i with value v and applies read-read coherence to the
-- other loads of the line that are still waiting.
procedure finish_load(c : Cluster; i : LoadIndex; v : Value);
var
  a : Addr;
begin
  check_load(c, i, v);
  a := part[c].load[i].addr;
  for j : LoadIndex do
    if j != i & part[c].load[j].state != LOAD_FREE & part[c].load[j].addr = a then
      if part[c].load[j].seq > part[c].load[i].seq then
        part[c].load[j].need := vmax(part[c].load[j].need, v.ver);
      elsif v.ver < part[c].load[j].ceiling then
        part[c].load[j].ceiling := v.ver;
      end;
    end;
  end;
  part[c].floor[a] := vmax(part[c].floor[a], v.ver);
  for b : Addr do
    part[c].pending[b] := vmax(part[c].pending[b], v.tag[b]);
  end;
  for k : Cluster do
    if v.after[k] > part[c].known_pending[k] then
      part[c].known_pending[k] := v.after[k];
    end;
  end;
  part[c].load[i].state := LOAD_FREE;
  undefine part[c].load[i].addr;
  undefine part[c].load[i].seq;
  undefine part[c].load[i].need;
  undefine part[c].load[i].ceiling;
end;

procedure lookup(c : Cluster; i : LoadIndex);
var
  a : Addr;
begin
  a := part[c].load[i].addr;
  if part[c].ort[a].state != ORT_IDLE then
    part[c].load[i].state := LOAD_ORT;
  elsif hits(c, a) then
    finish_load(c, i, part[c].line[a].data);
  else
    part[c].ort[a].state := ORT_WAIT;
    part[c].ort[a].renew := part[c].line[a].valid;
    part[c].load[i].state := LOAD_ORT;
  end;
end;

-- A fill or grant validates the line with the new lease unless the lease
-- ended before the base, and serves every load waiting on the entry.
procedure complete(c : Cluster; a : Addr; m : Msg);
var
  v : Value;
begin
  if m.op = FILL then
    v := m.data;
  else
    v := part[c].line[a].data;
  end;
  for i : LoadIndex do
    if part[c].load[i].state = LOAD_ORT & part[c].load[i].addr = a then
      finish_load(c, i, v);
    end;
  end;
  if older(m.rts, part[c].bts) then
    clear_line(part[c].line[a]);
  else
    part[c].line[a].valid := true;
    part[c].line[a].wts := offset_of(c, m.wts);
    part[c].line[a].rts := offset_of(c, m.rts);
    part[c].line[a].data := v;
  end;
  undefine part[c].ort[a];
  part[c].ort[a].state := ORT_IDLE;
end;

function quiet() : boolean;
begin
  return forall c : Cluster do
    !part[c].syncing & part[c].fence = FENCE_NONE & part[c].sweep = SWEEP_NONE
    & !loads_pending(c)
    & (forall e : EntryIndex do part[c].wcb[e].state = ENTRY_FREE end)
    & (forall a : Addr do
         part[c].ort[a].state = ORT_IDLE & req[c][a].count = 0 & rsp[c][a].count = 0
       end)
  end;
end;

-- cluster operations

ruleset c : Cluster; a : Addr do

  rule "LOAD"
    next_is(c, OP_LOAD, a) & exists i : LoadIndex do part[c].load[i].state = LOAD_FREE end
  ==>
  var
    i : LoadIndex;
  begin
    for j : LoadIndex do
      if part[c].load[j].state = LOAD_FREE then i := j; end;
    end;
    part[c].load[i].addr := a;
    part[c].load[i].seq := seq_of(c);
    part[c].load[i].need := part[c].floor[a];
    part[c].load[i].ceiling := MAX_VERSION;
    part[c].pc := part[c].pc + 1;
    if wcb_holds(c, a) then
      part[c].load[i].state := LOAD_WCB;
    else
      lookup(c, i);
    end;
    normalize();
  end;

  rule "STORE"
    next_is(c, OP_STORE, a)
    & (!STORE_WAITS_FOR_LOAD | !load_pending(c, a))
    & exists e : EntryIndex do
        part[c].wcb[e].state = ENTRY_FREE
        | (part[c].wcb[e].state = ENTRY_OPEN & part[c].wcb[e].addr = a)
      end
  ==>
  var
    e : EntryIndex;
    merged : boolean;
  begin
    merged := false;
    for j : EntryIndex do
      if part[c].wcb[j].state = ENTRY_OPEN & part[c].wcb[j].addr = a then
        part[c].wcb[j].last := seq_of(c);
        for k : Cluster do
          if part[c].known[k] > part[c].wcb[j].after[k] then
            part[c].wcb[j].after[k] := part[c].known[k];
          end;
        end;
        merged := true;
      end;
    end;
    if !merged then
      for j : EntryIndex do
        if part[c].wcb[j].state = ENTRY_FREE then e := j; end;
      end;
      part[c].wcb[e].state := ENTRY_OPEN;
      part[c].wcb[e].addr := a;
      part[c].wcb[e].first := seq_of(c);
      part[c].wcb[e].last := seq_of(c);
      part[c].wcb[e].tag := part[c].released;
      part[c].wcb[e].after := part[c].known;
    end;
    part[c].pc := part[c].pc + 1;
    normalize();
  end;

end;

ruleset c : Cluster do

  rule "RELEASE"
    next_is(c, OP_RELEASE, 0)
  ==>
  begin
    part[c].fence := FENCE_RELEASE;
    part[c].release_seq := seq_of(c);
    part[c].pc := part[c].pc + 1;
    normalize();
  end;

  rule "ACQUIRE"
    next_is(c, OP_ACQUIRE, 0)
  ==>
  begin
    part[c].fence := FENCE_ACQUIRE;
    part[c].pc := part[c].pc + 1;
    normalize();
  end;

  rule "RELEASE done"
    part[c].fence = FENCE_RELEASE
    & (forall e : EntryIndex do part[c].wcb[e].state = ENTRY_FREE end)
    & (!RELEASE_WAITS_FOR_LOADS | !loads_pending(c))
    & part[c].sweep = SWEEP_NONE
  ==>
  begin
    if RELEASE_ADVANCES_PTS then
      set_pts(c, part[c].max_seen);
    end;
    part[c].released := part[c].floor;
    part[c].known[c] := part[c].release_seq + 1;
    undefine part[c].release_seq;
    part[c].fence := FENCE_NONE;
    normalize();
  end;

  rule "ACQUIRE advance"
    part[c].fence = FENCE_ACQUIRE & !loads_pending(c) & part[c].sweep = SWEEP_NONE
  ==>
  begin
    part[c].fence := FENCE_ACQUIRE_SWEEP;
    set_pts(c, part[c].max_seen);
    if part[c].sweep = SWEEP_NONE then
      part[c].sweep := SWEEP_ACQUIRE;
      part[c].sweep_next := 0;
    end;
    normalize();
  end;

  rule "ACQUIRE done"
    part[c].fence = FENCE_ACQUIRE_SWEEP & part[c].sweep = SWEEP_NONE
  ==>
  begin
    for a : Addr do
      part[c].floor[a] := vmax(part[c].floor[a], part[c].pending[a]);
    end;
    for k : Cluster do
      if part[c].known_pending[k] > part[c].known[k] then
        part[c].known[k] := part[c].known_pending[k];
      end;
    end;
    part[c].fence := FENCE_NONE;
    normalize();
  end;

  rule "sweep step"
    part[c].sweep != SWEEP_NONE
  ==>
  var
    a : Addr;
  begin
    a := part[c].sweep_next;
    sweep_line(c, a, part[c].sweep = SWEEP_ROLLOVER);
    if a = ADDRS - 1 then
      if part[c].sweep = SWEEP_ROLLOVER & !ROLLOVER_BASE_FIRST then
        part[c].bts := part[c].pts;
      end;
      part[c].sweep := SWEEP_NONE;
      undefine part[c].sweep_next;
    else
      part[c].sweep_next := a + 1;
    end;
    normalize();
  end;

  -- Only the last partition runs its advance timer, and only while the
  -- live timestamps span at most TIMER_SPREAD, which stands in for the
  -- window that the L2 keeps.
  rule "advance timer"
    c = CLUSTERS - 1 & !part[c].syncing
    & span(c, tsadd(part[c].pts, 1), ADDRS, 0, 0) <= TIMER_SPREAD
  ==>
  begin
    set_pts(c, tsadd(part[c].pts, 1));
    normalize();
  end;

end;

-- partition to L2

ruleset c : Cluster; a : Addr do

  rule "send GET or RENEW"
    part[c].ort[a].state = ORT_WAIT & req[c][a].count < QUEUE_DEPTH
  ==>
  var
    m : Msg;
  begin
    undefine m;
    m.ts := part[c].pts;
    if part[c].ort[a].renew then
      m.op := RENEW;
      m.wts := tsadd(part[c].bts, part[c].line[a].wts);
    else
      m.op := GET;
    end;
    push(req[c][a], m);
    part[c].ort[a].state := ORT_SENT;
    normalize();
  end;

  rule "load after buffer drain"
    exists i : LoadIndex do
      part[c].load[i].state = LOAD_WCB & part[c].load[i].addr = a
    end
    & !wcb_holds(c, a)
    & part[c].sweep = SWEEP_NONE
  ==>
  begin
    for i : LoadIndex do
      if part[c].load[i].state = LOAD_WCB & part[c].load[i].addr = a then
        lookup(c, i);
      end;
    end;
    normalize();
  end;

end;

ruleset c : Cluster; e : EntryIndex do

  rule "send WRITE"
    part[c].wcb[e].state = ENTRY_OPEN
    & req[c][part[c].wcb[e].addr].count < QUEUE_DEPTH
  ==>
  var
    m : Msg;
  begin
    undefine m;
    m.op := WRITE;
    m.entry := e;
    m.ts := part[c].pts;
    m.data.tag := part[c].wcb[e].tag;
    m.data.after := part[c].wcb[e].after;
    push(req[c][part[c].wcb[e].addr], m);
    part[c].wcb[e].state := ENTRY_SENT;
    normalize();
  end;

end;

-- L2

ruleset c : Cluster; a : Addr do

  rule "L2 GET or RENEW"
    req[c][a].count > 0 & rsp[c][a].count < QUEUE_DEPTH
    & (req[c][a].slot[0].op = GET | req[c][a].slot[0].op = RENEW)
    & span(CLUSTERS, 0, a, l2[a].wts,
           tsmax(l2[a].rts, tsmax(tsadd(l2[a].wts, LEASE),
                                  tsadd(req[c][a].slot[0].ts, LEASE)))) < HALF
  ==>
  var
    m : Msg;
    r : Msg;
  begin
    m := req[c][a].slot[0];
    pop(req[c][a]);
    l2[a].rts := tsmax(l2[a].rts, tsmax(tsadd(l2[a].wts, LEASE), tsadd(m.ts, LEASE)));
    undefine r;
    r.wts := l2[a].wts;
    r.rts := l2[a].rts;
    if m.op = RENEW & m.wts = l2[a].wts then
      r.op := GRANT;
    else
      r.op := FILL;
      r.data := l2[a].data;
    end;
    push(rsp[c][a], r);
    normalize();
  end;

  rule "L2 WRITE"
    req[c][a].count > 0 & rsp[c][a].count < QUEUE_DEPTH
    & req[c][a].slot[0].op = WRITE
    & span(CLUSTERS, 0, a,
           tsmax(req[c][a].slot[0].ts, tsadd(l2[a].rts, 1)),
           tsmax(req[c][a].slot[0].ts, tsadd(l2[a].rts, 1))) < HALF
  ==>
  var
    m : Msg;
    r : Msg;
  begin
    m := req[c][a].slot[0];
    pop(req[c][a]);
    l2[a].wts := tsmax(m.ts, tsadd(l2[a].rts, 1));
    l2[a].rts := l2[a].wts;
    assert l2[a].data.ver < MAX_VERSION "version bound";
    l2[a].data.ver := l2[a].data.ver + 1;
    l2[a].data.tag := m.data.tag;
    l2[a].data.after := m.data.after;
    undefine r;
    r.op := WACK;
    r.entry := m.entry;
    r.wts := l2[a].wts;
    r.data.ver := l2[a].data.ver;
    push(rsp[c][a], r);
    normalize();
  end;

  rule "L2 SYNC"
    req[c][a].count > 0 & rsp[c][a].count < QUEUE_DEPTH
    & req[c][a].slot[0].op = SYNC
  ==>
  var
    r : Msg;
  begin
    pop(req[c][a]);
    undefine r;
    r.op := TIME;
    r.ts := l2[a].rts;
    push(rsp[c][a], r);
    normalize();
  end;

end;

-- L2 to partition

ruleset c : Cluster; a : Addr do

  rule "receive"
    rsp[c][a].count > 0
  ==>
  var
    m : Msg;
    e : EntryIndex;
  begin
    m := rsp[c][a].slot[0];
    pop(rsp[c][a]);
    switch m.op
    case FILL, GRANT:
      if part[c].syncing | part[c].ort[a].state != ORT_SENT then
        error "unexpected FILL or GRANT";
      end;
      if m.op = GRANT & !part[c].ort[a].renew then
        error "GRANT for a GET";
      end;
      part[c].max_seen := tsmax(part[c].max_seen, m.wts);
      complete(c, a, m);
    case WACK:
      e := m.entry;
      if part[c].syncing | part[c].wcb[e].state != ENTRY_SENT | part[c].wcb[e].addr != a then
        error "unexpected WACK";
      end;
      for i : LoadIndex do
        if part[c].load[i].state != LOAD_FREE & part[c].load[i].addr = a then
          if part[c].load[i].seq > part[c].wcb[e].first then
            part[c].load[i].need := vmax(part[c].load[i].need, m.data.ver);
          end;
          if part[c].load[i].seq < part[c].wcb[e].last then
            part[c].load[i].ceiling := m.data.ver - 1;
          end;
        end;
      end;
      part[c].floor[a] := vmax(part[c].floor[a], m.data.ver);
      undefine part[c].wcb[e];
      part[c].wcb[e].state := ENTRY_FREE;
      part[c].max_seen := tsmax(part[c].max_seen, m.wts);
      set_pts(c, m.wts);
    case TIME:
      if !part[c].syncing | part[c].time_seen[a] then
        error "unexpected TIME";
      end;
      part[c].time_seen[a] := true;
      part[c].time[a] := m.ts;
      if forall b : Addr do part[c].time_seen[b] end then
        part[c].syncing := false;
        if RESET_TIME_FROM_L2 then
          part[c].pts := part[c].time[0];
          for b : Addr do
            part[c].pts := tsmax(part[c].pts, part[c].time[b]);
          end;
        else
          -- A fixed restart value can sit anywhere against the L2's time,
          -- at worst half the range away.
          part[c].pts := tsadd(part[c].time[0], HALF);
        end;
        part[c].bts := part[c].pts;
        part[c].max_seen := part[c].pts;
        undefine part[c].time_seen;
        undefine part[c].time;
      end;
    else
      error "unexpected response op";
    endswitch;
    normalize();
  end;

end;

ruleset c : Cluster; p : Program do

  rule "pick program"
    isundefined(part[c].program) & allowed(c, p) & (CLUSTERS = 3 | RESETS > 0 | ordered(c, p))
  ==>
  begin
    part[c].program := p;
  end;

end;

-- core reset of the group

rule "core reset"
  resets_left > 0
==>
var
  m : Msg;
begin
  resets_left := resets_left - 1;
  for c : Cluster do
    for a : Addr do
      clear_line(part[c].line[a]);
      undefine part[c].ort[a];
      part[c].ort[a].state := ORT_IDLE;
      undefine req[c][a];
      req[c][a].count := 0;
      undefine rsp[c][a];
      rsp[c][a].count := 0;
      undefine m;
      m.op := SYNC;
      push(req[c][a], m);
    end;
    for e : EntryIndex do
      undefine part[c].wcb[e];
      part[c].wcb[e].state := ENTRY_FREE;
    end;
    for i : LoadIndex do
      undefine part[c].load[i];
      part[c].load[i].state := LOAD_FREE;
    end;
    part[c].fence := FENCE_NONE;
    undefine part[c].release_seq;
    part[c].sweep := SWEEP_NONE;
    undefine part[c].sweep_next;
    part[c].syncing := true;
    for a : Addr do
      part[c].time_seen[a] := false;
    end;
    undefine part[c].pts;
    undefine part[c].bts;
    undefine part[c].max_seen;
  end;
  normalize();
end;

rule "finished"
  quiet() & forall c : Cluster do done(c) end
==>
begin
end;

startstate
begin
  undefine part;
  undefine req;
  undefine rsp;
  for a : Addr do
    l2[a].wts := ANCHOR;
    l2[a].rts := ANCHOR;
    l2[a].data.ver := 0;
    for b : Addr do
      l2[a].data.tag[b] := 0;
    end;
    for k : Cluster do
      l2[a].data.after[k] := 0;
    end;
  end;
  for c : Cluster do
    part[c].syncing := false;
    part[c].pts := ANCHOR;
    part[c].bts := ANCHOR;
    part[c].max_seen := ANCHOR;
    part[c].fence := FENCE_NONE;
    part[c].sweep := SWEEP_NONE;
    part[c].pc := 0;
    for a : Addr do
      part[c].line[a].valid := false;
      part[c].ort[a].state := ORT_IDLE;
      part[c].floor[a] := 0;
      part[c].pending[a] := 0;
      part[c].released[a] := 0;
      req[c][a].count := 0;
      rsp[c][a].count := 0;
    end;
    for k : Cluster do
      part[c].known[k] := 0;
      part[c].known_pending[k] := 0;
    end;
    for e : EntryIndex do
      part[c].wcb[e].state := ENTRY_FREE;
    end;
    for i : LoadIndex do
      part[c].load[i].state := LOAD_FREE;
    end;
  end;
  resets_left := RESETS;
end;

invariant "live timestamps stay within half the serial range"
  window() < HALF;

invariant "pts never passes the tag window outside a sweep"
  forall c : Cluster do
    part[c].syncing | part[c].sweep != SWEEP_NONE
    | diff(part[c].pts, part[c].bts) <= OFFSET_MAX
  end;

invariant "max_seen never trails pts"
  forall c : Cluster do
    part[c].syncing | !older(part[c].max_seen, part[c].pts)
  end;
