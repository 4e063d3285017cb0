-- Ongaret-CCU partition pipeline model, one cycle per rule

const
  WAYS : 2;
  LINES : 3;
  ORT_ENTRIES : 2;
  WCB_ENTRIES : 2;
  LOAD_SLOTS : 2;
  FILL_BUFFER : 4;
  QUEUE_DEPTH : 3;
  REQUESTS : 4;
  ROLLOVERS : 1;
  MAX_VERSION : 4;

  -- A held STORE lowers cl_req_ready only from the fourth cycle after it is
  -- taken, because the hold is known at the tag compare and ready is
  -- registered behind it. Requests taken in between queue behind it.
  HOLD_DELAY : 3;

  -- Rule switches. The values here are the specified rules, and a false
  -- value brings back an earlier rule whose counterexample is kept.
  VICTIM_SKIPS_BUSY : true;
  STORE_WAITS_FOR_LOAD : true;
  LOAD_WAITS_FOR_ORT_ENTRY : true;
  READY_FALLS_ON_FIRST_WAIT : true;
  REPLAY_ON_COMPLETION : true;
  REPLAY_PASSES_STORE : true;

type
  Way : 0..WAYS-1;
  LineAddr : 0..LINES-1;
  OrtIndex : 0..ORT_ENTRIES-1;
  EntryIndex : 0..WCB_ENTRIES-1;
  LoadIndex : 0..LOAD_SLOTS-1;
  Version : 0..MAX_VERSION;
  Seq : 0..REQUESTS;
  BufferCount : 0..FILL_BUFFER;
  QueueCount : 0..QUEUE_DEPTH;
  Age : 0..HOLD_DELAY;

  Op : enum { NOP, LOAD, STORE, RELEASE, ACQUIRE };
  Tick : enum { QUIET, EXPIRE_0, EXPIRE_1, ROLLOVER, DRAIN };

  Tag : record
    valid : boolean;
    line : LineAddr;
    live : boolean;
  end;

  Bank : record
    line : LineAddr;
    ver : Version;
  end;

  Request : record
    full : boolean;
    op : Op;
    line : LineAddr;
    seq : Seq;
    age : Age;
  end;

  Hit : record
    full : boolean;
    way : Way;
    slot : LoadIndex;
  end;

  OrtState : enum { ORT_FREE, ORT_WAIT, ORT_SENT, ORT_BEATS, ORT_DONE };

  OrtEntry : record
    state : OrtState;
    line : LineAddr;
    way : Way;
    renew : boolean;
    ver : Version;
    beats : 0..2;
  end;

  EntryState : enum { ENTRY_FREE, ENTRY_OPEN, ENTRY_SENT };

  WcbEntry : record
    state : EntryState;
    line : LineAddr;
    first : Seq;
    last : Seq;
  end;

  LoadState : enum { LOAD_FREE, LOAD_HIT, LOAD_WCB, LOAD_WAY, LOAD_ORT };

  LoadSlot : record
    state : LoadState;
    line : LineAddr;
    seq : Seq;
    entry : OrtIndex;
    need : Version;
    ceiling : Version;
  end;

  Fence : enum { FENCE_NONE, FENCE_RELEASE, FENCE_ACQUIRE, FENCE_ACQUIRE_SWEEP };
  Sweep : enum { SWEEP_NONE, SWEEP_ACQUIRE, SWEEP_ROLLOVER };

  MsgOp : enum { GET, RENEW, WRITE, FILL, GRANT, WACK };

  Msg : record
    op : MsgOp;
    line : LineAddr;
    index : 0..3;
    ver : Version;
  end;

  Queue : record
    count : QueueCount;
    slot : array[0..QUEUE_DEPTH-1] of Msg;
  end;

var
  tag : array[Way] of Tag;
  bank : array[Way] of Bank;
  busy : array[Way] of boolean;
  lookup_stage : Request;
  behind : array[0..HOLD_DELAY-1] of Request;
  behind_count : 0..HOLD_DELAY;
  hit_stage : Hit;
  clearing : boolean;
  clear_way : Way;
  ort : array[OrtIndex] of OrtEntry;
  wcb : array[EntryIndex] of WcbEntry;
  load : array[LoadIndex] of LoadSlot;
  fill_buffer : array[0..FILL_BUFFER-1] of OrtIndex;
  fill_count : BufferCount;
  fence : Fence;
  sweep : Sweep;
  ready : boolean;
  issued : Seq;
  rollovers_left : 0..ROLLOVERS;
  finished : boolean;
  acked : array[LineAddr] of Version;
  floor : array[LineAddr] of Version;
  l2_ver : array[LineAddr] of Version;
  req : Queue;
  rsp : Queue;

-- queues

procedure push(var q : Queue; m : Msg);
begin
  assert q.count < QUEUE_DEPTH "queue overflow";
  q.slot[q.count] := m;
  q.count := q.count + 1;
end;

procedure pop(var q : Queue);
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    if i + 1 < q.count then q.slot[i] := q.slot[i + 1]; end;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

-- helpers

function loads_pending() : boolean;
begin
  return (exists i : LoadIndex do load[i].state != LOAD_FREE end)
       | (lookup_stage.full & lookup_stage.op = LOAD);
end;

function load_pending_to(a : LineAddr) : boolean;
begin
  return exists i : LoadIndex do
    load[i].state != LOAD_FREE & load[i].state != LOAD_HIT & load[i].line = a
  end;
end;

function holds(q : array[EntryIndex] of WcbEntry; a : LineAddr) : boolean;
begin
  return exists e : EntryIndex do q[e].state != ENTRY_FREE & q[e].line = a end;
end;

function wcb_holds(a : LineAddr) : boolean;
begin
  return holds(wcb, a);
end;

function store_blocked(a : LineAddr) : boolean;
begin
  return (STORE_WAITS_FOR_LOAD & load_pending_to(a))
       | !(exists e : EntryIndex do
             wcb[e].state = ENTRY_FREE | (wcb[e].state = ENTRY_OPEN & wcb[e].line = a)
           end);
end;

-- A STORE in front of the lookup stage or queued behind it that must wait,
-- once it is old enough for the hold to reach cl_req_ready.
function held_store_seen() : boolean;
begin
  return (lookup_stage.full & lookup_stage.op = STORE
          & lookup_stage.age >= HOLD_DELAY & store_blocked(lookup_stage.line))
       | (exists k : 0..HOLD_DELAY-1 do
            k < behind_count & behind[k].op = STORE
            & behind[k].age >= HOLD_DELAY & store_blocked(behind[k].line)
          end);
end;

function fence_taken() : boolean;
begin
  return (lookup_stage.full & (lookup_stage.op = RELEASE | lookup_stage.op = ACQUIRE))
       | (exists k : 0..HOLD_DELAY-1 do
            k < behind_count & (behind[k].op = RELEASE | behind[k].op = ACQUIRE)
          end);
end;

function loads_taken() : 0..HOLD_DELAY+1;
var
  count : 0..HOLD_DELAY+1;
begin
  count := 0;
  if lookup_stage.full & lookup_stage.op = LOAD then count := 1; end;
  for k : 0..HOLD_DELAY-1 do
    if k < behind_count & behind[k].op = LOAD then count := count + 1; end;
  end;
  return count;
end;

function free_slots() : 0..LOAD_SLOTS;
var
  count : 0..LOAD_SLOTS;
begin
  count := 0;
  for i : LoadIndex do
    if load[i].state = LOAD_FREE then count := count + 1; end;
  end;
  return count;
end;

function replay_waiting() : boolean;
begin
  return exists i : LoadIndex do
    (load[i].state = LOAD_WCB & !wcb_holds(load[i].line))
    | (load[i].state = LOAD_WAY
       & (exists w : Way do !busy[w] end)
       & (exists e : OrtIndex do ort[e].state = ORT_FREE end))
  end;
end;

function quiet() : boolean;
begin
  return !lookup_stage.full & behind_count = 0 & !hit_stage.full & !clearing
       & fill_count = 0 & fence = FENCE_NONE & sweep = SWEEP_NONE
       & req.count = 0 & rsp.count = 0
       & (forall i : LoadIndex do load[i].state = LOAD_FREE end)
       & (forall e : OrtIndex do ort[e].state = ORT_FREE end)
       & (forall e : EntryIndex do wcb[e].state = ENTRY_FREE end);
end;

procedure free_load(i : LoadIndex);
begin
  undefine load[i];
  load[i].state := LOAD_FREE;
end;

procedure finish_load(i : LoadIndex; b : Bank);
begin
  assert b.line = load[i].line "load returned another line's data";
  assert b.ver >= load[i].need "load returned a value older than its own earlier store";
  assert b.ver <= load[i].ceiling "load returned a store younger than itself";
  for j : LoadIndex do
    if j != i & load[j].state != LOAD_FREE & load[j].line = load[i].line then
      if load[j].seq > load[i].seq then
        if b.ver > load[j].need then load[j].need := b.ver; end;
      elsif b.ver < load[j].ceiling then
        load[j].ceiling := b.ver;
      end;
    end;
  end;
  if b.ver > floor[load[i].line] then floor[load[i].line] := b.ver; end;
  free_load(i);
end;

-- Lookup of load slot i against the tags, busy bits and tables as they
-- stood at the start of the cycle. The WACK that frees an entry also moves
-- pts, so the lookup sees both or neither.
procedure lookup(i : LoadIndex; t : array[Way] of Tag; b : array[Way] of boolean;
                 o : array[OrtIndex] of OrtEntry; q : array[EntryIndex] of WcbEntry);
var
  a : LineAddr;
  match : boolean;
  way : Way;
  victim : boolean;
  entry : OrtIndex;
  have_entry : boolean;
begin
  a := load[i].line;

  if holds(q, a) then
    load[i].state := LOAD_WCB;
    return;
  end;

  -- A load that matches an entry which completes in this cycle would wait
  -- for a completion that has passed, so it replays instead.
  for e : OrtIndex do
    if LOAD_WAITS_FOR_ORT_ENTRY & o[e].state != ORT_FREE & o[e].line = a then
      if REPLAY_ON_COMPLETION & ort[e].state = ORT_FREE then
        load[i].state := LOAD_WAY;
      else
        load[i].state := LOAD_ORT;
        load[i].entry := e;
      end;
      return;
    end;
  end;

  match := false;
  for w : Way do
    if t[w].valid & t[w].line = a then
      match := true;
      way := w;
    end;
  end;
  if match & t[way].live then
    load[i].state := LOAD_HIT;
    hit_stage.full := true;
    hit_stage.way := way;
    hit_stage.slot := i;
    return;
  end;

  have_entry := false;
  for e : OrtIndex do
    if o[e].state = ORT_FREE then entry := e; have_entry := true; end;
  end;
  victim := false;
  if !match then
    for w : Way do
      if !b[w] | !VICTIM_SKIPS_BUSY then
        if !victim | !t[w].valid then way := w; end;
        victim := true;
      end;
    end;
  end;
  if !have_entry | (!match & !victim) | (match & b[way]) then
    load[i].state := LOAD_WAY;
    return;
  end;

  ort[entry].state := ORT_WAIT;
  ort[entry].line := a;
  ort[entry].way := way;
  ort[entry].renew := match;
  ort[entry].beats := 0;
  if match then
    ort[entry].ver := bank[way].ver;
  end;
  busy[way] := true;
  if !match then
    clearing := true;
    clear_way := way;
  end;
  load[i].state := LOAD_ORT;
  load[i].entry := entry;
end;

procedure invalidate(w : Way);
begin
  tag[w].valid := false;
  undefine tag[w].line;
  undefine tag[w].live;
end;

-- One fill beat into the banks.
procedure write_beat(e : OrtIndex);
begin
  ort[e].beats := ort[e].beats + 1;
  if ort[e].beats = 2 then
    bank[ort[e].way].line := ort[e].line;
    bank[ort[e].way].ver := ort[e].ver;
    ort[e].state := ORT_DONE;
  end;
end;

-- clock

ruleset op : Op; a : LineAddr; tick : Tick; serve : boolean; respond : boolean do
  rule "cycle"
    (a = 0 | op = LOAD | op = STORE)
    & (op = NOP | (ready & issued < REQUESTS))
    & !finished
    & (tick != EXPIRE_0 | (tag[0].valid & tag[0].live))
    & (tick != EXPIRE_1 | (tag[WAYS - 1].valid & tag[WAYS - 1].live))
    & (tick != ROLLOVER | (rollovers_left > 0 & sweep = SWEEP_NONE))
  ==>
  var
    t : array[Way] of Tag;
    b : array[Way] of boolean;
    o : array[OrtIndex] of OrtEntry;
    q : array[EntryIndex] of WcbEntry;
    bank_used : boolean;
    port_used : boolean;
    m : Msg;
    r : Msg;
    e : OrtIndex;
    found : boolean;
    replayed : boolean;
    stalled : boolean;
    occupied : boolean;
  begin
    t := tag;
    b := busy;
    o := ort;
    q := wcb;

    -- ages of the STOREs taken earlier
    if lookup_stage.full & lookup_stage.op = STORE & lookup_stage.age < HOLD_DELAY then
      lookup_stage.age := lookup_stage.age + 1;
    end;
    for k : 0..HOLD_DELAY-1 do
      if k < behind_count & behind[k].op = STORE & behind[k].age < HOLD_DELAY then
        behind[k].age := behind[k].age + 1;
      end;
    end;

    -- bank read of last cycle's hit
    bank_used := false;
    if hit_stage.full then
      bank_used := true;
      finish_load(hit_stage.slot, bank[hit_stage.way]);
      undefine hit_stage;
      hit_stage.full := false;
    end;

    -- fill buffer and the L2 response beat
    if fill_count > 0 & !bank_used then
      write_beat(fill_buffer[0]);
      for k := 0 to FILL_BUFFER - 2 do
        if k + 1 < fill_count then fill_buffer[k] := fill_buffer[k + 1]; end;
      end;
      fill_count := fill_count - 1;
      undefine fill_buffer[fill_count];
      bank_used := true;
    end;
    if respond & rsp.count > 0 then
      r := rsp.slot[0];
      pop(rsp);
      switch r.op
      case FILL:
        if ort[r.index].state != ORT_SENT & ort[r.index].state != ORT_BEATS then
          error "unexpected FILL";
        end;
        ort[r.index].state := ORT_BEATS;
        ort[r.index].ver := r.ver;
        if !bank_used & fill_count = 0 then
          write_beat(r.index);
          bank_used := true;
        else
          assert fill_count < FILL_BUFFER "fill buffer overflow, a beat is lost";
          fill_buffer[fill_count] := r.index;
          fill_count := fill_count + 1;
        end;
      case GRANT:
        if ort[r.index].state != ORT_SENT | !ort[r.index].renew then
          error "unexpected GRANT";
        end;
        ort[r.index].state := ORT_DONE;
      case WACK:
        if wcb[r.index].state != ENTRY_SENT then
          error "unexpected WACK";
        end;
        for i : LoadIndex do
          if load[i].state != LOAD_FREE & load[i].line = wcb[r.index].line then
            if load[i].seq > wcb[r.index].first & r.ver > load[i].need then
              load[i].need := r.ver;
            end;
            if load[i].seq < wcb[r.index].last then
              load[i].ceiling := r.ver - 1;
            end;
          end;
        end;
        acked[r.line] := r.ver;
        if r.ver > floor[r.line] then floor[r.line] := r.ver; end;
        for w : Way do
          if tag[w].valid & tag[w].line = r.line then tag[w].live := false; end;
        end;
        undefine wcb[r.index];
        wcb[r.index].state := ENTRY_FREE;
      else
        error "unexpected response";
      endswitch;
    end;

    -- tag write port: sweep, then allocation, then completion
    port_used := false;
    if sweep != SWEEP_NONE then
      for w : Way do
        if tag[w].valid & (sweep = SWEEP_ROLLOVER | !tag[w].live) then
          invalidate(w);
        end;
      end;
      if fence = FENCE_ACQUIRE_SWEEP then
        fence := FENCE_NONE;
      end;
      sweep := SWEEP_NONE;
      port_used := true;
    end;
    if !port_used & clearing then
      invalidate(clear_way);
      clearing := false;
      undefine clear_way;
      port_used := true;
    end;
    if !port_used then
      found := false;
      for k : OrtIndex do
        if !found & ort[k].state = ORT_DONE then e := k; found := true; end;
      end;
      if found then
        tag[ort[e].way].valid := true;
        tag[ort[e].way].line := ort[e].line;
        tag[ort[e].way].live := ort[e].ver >= acked[ort[e].line];
        busy[ort[e].way] := false;
        for i : LoadIndex do
          if load[i].state = LOAD_ORT & load[i].entry = e then
            finish_load(i, bank[ort[e].way]);
          end;
        end;
        undefine ort[e];
        ort[e].state := ORT_FREE;
      end;
    end;

    -- lookup stage
    replayed := false;
    occupied := lookup_stage.full;
    stalled := lookup_stage.full & lookup_stage.op = STORE & store_blocked(lookup_stage.line);
    if lookup_stage.full & !stalled then
      switch lookup_stage.op
      case LOAD:
        found := false;
        for i : LoadIndex do
          if !found & load[i].state = LOAD_FREE then
            found := true;
            load[i].line := lookup_stage.line;
            load[i].seq := lookup_stage.seq;
            load[i].need := floor[lookup_stage.line];
            load[i].ceiling := MAX_VERSION;
            lookup(i, t, b, o, q);
          end;
        end;
        assert found "load accepted without a free slot";
        undefine lookup_stage;
        lookup_stage.full := false;
      case STORE:
        if !store_blocked(lookup_stage.line) then
          found := false;
          for k : EntryIndex do
            if wcb[k].state = ENTRY_OPEN & wcb[k].line = lookup_stage.line then
              wcb[k].last := lookup_stage.seq;
              found := true;
            end;
          end;
          for k : EntryIndex do
            if !found & wcb[k].state = ENTRY_FREE then
              wcb[k].state := ENTRY_OPEN;
              wcb[k].line := lookup_stage.line;
              wcb[k].first := lookup_stage.seq;
              wcb[k].last := lookup_stage.seq;
              found := true;
            end;
          end;
          undefine lookup_stage;
          lookup_stage.full := false;
        end;
      case RELEASE:
        fence := FENCE_RELEASE;
        undefine lookup_stage;
        lookup_stage.full := false;
      case ACQUIRE:
        fence := FENCE_ACQUIRE;
        undefine lookup_stage;
        lookup_stage.full := false;
      endswitch;
    end;

    -- A waiting load takes the lookup stage when no request is in it. A
    -- STORE that waits for an earlier load stays in front of the stage and
    -- lets the load's replay pass, or the two would wait for each other.
    if !occupied | (stalled & REPLAY_PASSES_STORE) then
      for i : LoadIndex do
        if !replayed
           & ((load[i].state = LOAD_WCB & !holds(q, load[i].line))
              | (load[i].state = LOAD_WAY
                 & (exists w : Way do !b[w] end)
                 & (exists k : OrtIndex do o[k].state = ORT_FREE end))) then
          replayed := true;
          lookup(i, t, b, o, q);
        end;
      end;
    end;

    -- the oldest request behind a STORE moves up once the stage is free
    if !lookup_stage.full & behind_count > 0 then
      lookup_stage := behind[0];
      for k := 0 to HOLD_DELAY - 2 do
        if k + 1 < behind_count then behind[k] := behind[k + 1]; end;
      end;
      behind_count := behind_count - 1;
      undefine behind[behind_count];
    end;

    -- accepted request, behind any that still wait
    if op != NOP then
      if lookup_stage.full | behind_count > 0 then
        assert behind_count < HOLD_DELAY "more requests taken behind a held STORE than can wait";
        behind[behind_count].full := true;
        behind[behind_count].op := op;
        behind[behind_count].line := a;
        behind[behind_count].seq := issued;
        if op = STORE then behind[behind_count].age := 0; end;
        behind_count := behind_count + 1;
      else
        lookup_stage.full := true;
        lookup_stage.op := op;
        lookup_stage.line := a;
        lookup_stage.seq := issued;
        if op = STORE then lookup_stage.age := 0; end;
      end;
      issued := issued + 1;
    end;

    -- fences
    if fence = FENCE_RELEASE
       & !loads_pending()
       & (forall k : EntryIndex do wcb[k].state = ENTRY_FREE end) then
      fence := FENCE_NONE;
    end;
    if fence = FENCE_ACQUIRE & !loads_pending() then
      fence := FENCE_ACQUIRE_SWEEP;
      if sweep = SWEEP_NONE then sweep := SWEEP_ACQUIRE; end;
    end;

    -- link to L2, one request a cycle
    found := false;
    for k : OrtIndex do
      if !found & ort[k].state = ORT_WAIT & req.count < QUEUE_DEPTH then
        undefine m;
        if ort[k].renew then m.op := RENEW; m.ver := ort[k].ver; else m.op := GET; end;
        m.line := ort[k].line;
        m.index := k;
        push(req, m);
        ort[k].state := ORT_SENT;
        found := true;
      end;
    end;
    for k : EntryIndex do
      if !found & wcb[k].state = ENTRY_OPEN & req.count < QUEUE_DEPTH
         & (tick = DRAIN | fence = FENCE_RELEASE
            | (exists i : LoadIndex do load[i].state = LOAD_WCB & load[i].line = wcb[k].line end)) then
        undefine m;
        m.op := WRITE;
        m.line := wcb[k].line;
        m.index := k;
        push(req, m);
        wcb[k].state := ENTRY_SENT;
        found := true;
      end;
    end;

    -- L2 slice
    if serve & req.count > 0 & rsp.count + 2 <= QUEUE_DEPTH then
      m := req.slot[0];
      pop(req);
      undefine r;
      r.line := m.line;
      r.index := m.index;
      switch m.op
      case GET, RENEW:
        r.ver := l2_ver[m.line];
        if m.op = RENEW & m.ver = l2_ver[m.line] then
          r.op := GRANT;
          push(rsp, r);
        else
          r.op := FILL;
          push(rsp, r);
          push(rsp, r);
        end;
      case WRITE:
        assert l2_ver[m.line] < MAX_VERSION "version bound";
        l2_ver[m.line] := l2_ver[m.line] + 1;
        r.op := WACK;
        r.ver := l2_ver[m.line];
        push(rsp, r);
      endswitch;
    end;

    -- advance timer and rollover
    switch tick
    case EXPIRE_0:
      if tag[0].valid then tag[0].live := false; end;
    case EXPIRE_1:
      if tag[WAYS - 1].valid then tag[WAYS - 1].live := false; end;
    case ROLLOVER:
      sweep := SWEEP_ROLLOVER;
      rollovers_left := rollovers_left - 1;
    else
    endswitch;

    -- cl_req_ready for the next cycle
    ready := !held_store_seen()
           & !fence_taken()
           & !(READY_FALLS_ON_FIRST_WAIT & fill_count > 0)
           & !(!READY_FALLS_ON_FIRST_WAIT & fill_count = FILL_BUFFER)
           & fence = FENCE_NONE & sweep = SWEEP_NONE
           & !replay_waiting()
           & free_slots() > loads_taken();
  end;
end;

-- Deadlock is checked as stuttering, so a finished run must keep moving.
rule "finished"
  issued = REQUESTS & quiet()
==>
begin
  finished := !finished;
end;

startstate
begin
  undefine tag;
  undefine bank;
  undefine ort;
  undefine wcb;
  undefine load;
  undefine fill_buffer;
  undefine req;
  undefine rsp;
  undefine lookup_stage;
  undefine behind;
  undefine hit_stage;
  undefine clear_way;
  for w : Way do
    tag[w].valid := false;
    busy[w] := false;
  end;

  -- Line 0 starts cached in way 0, so that hits can meet misses early.
  tag[0].valid := true;
  tag[0].line := 0;
  tag[0].live := true;
  bank[0].line := 0;
  bank[0].ver := 0;
  for e : OrtIndex do ort[e].state := ORT_FREE; end;
  for e : EntryIndex do wcb[e].state := ENTRY_FREE; end;
  for i : LoadIndex do load[i].state := LOAD_FREE; end;
  for a : LineAddr do
    acked[a] := 0;
    floor[a] := 0;
    l2_ver[a] := 0;
  end;
  lookup_stage.full := false;
  behind_count := 0;
  hit_stage.full := false;
  clearing := false;
  fill_count := 0;
  fence := FENCE_NONE;
  sweep := SWEEP_NONE;
  ready := true;
  issued := 0;
  rollovers_left := ROLLOVERS;
  finished := false;
  req.count := 0;
  rsp.count := 0;
end;

invariant "one valid copy of a line"
  forall v : Way do forall w : Way do
    v = w | !tag[v].valid | !tag[w].valid | tag[v].line != tag[w].line
  end end;

invariant "a valid tag names its bank's line"
  forall w : Way do
    !tag[w].valid | busy[w] | tag[w].line = bank[w].line
  end;

invariant "one request table entry per line"
  forall e : OrtIndex do forall f : OrtIndex do
    e = f | ort[e].state = ORT_FREE | ort[f].state = ORT_FREE | ort[e].line != ort[f].line
  end end;

invariant "one request table entry per way"
  forall e : OrtIndex do forall f : OrtIndex do
    e = f | ort[e].state = ORT_FREE | ort[f].state = ORT_FREE | ort[e].way != ort[f].way
  end end;
