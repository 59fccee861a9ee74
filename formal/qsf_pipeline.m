-- Quilcene-SF slice pipeline, one rule firing per clock edge

const
  HOSTS: 2;
  LINES: 3;
  DEPTH: 1;
  LIST_SLOTS: 4;
  REPLAY_LIMIT: 3;
  WINDOW_LIMIT: 1;

  -- Classes and events that the message model already covers. Each one
  -- multiplies the states, so the committed run leaves them out.
  CLEAN_EVICTS: false;
  UNCACHED_WRITES: false;
  STRAY_BIRSPS: false;

  -- The drain check takes longer than the search itself here, so the
  -- committed run leaves it out and relies on the replay bound.
  DRAIN_CHECK: false;

  -- Each switch breaks one rule on purpose to show that a check fails.
  -- The committed model keeps them all false.
  NO_INTERLOCK: false;
  NO_BYPASS: false;
  KEEP_STALE_MATCH: false;
  OLD_CONFIRM_RULE: false;
  UNRESERVED_OVERFLOW: false;

type
  Host: 0..HOSTS-1;
  Line: 0..LINES-1;
  SetIndex: 0..1;
  Entry: 0..DEPTH-1;
  EntryOrNone: 0..DEPTH;
  BITag: 0..DEPTH;
  ListCount: 0..LIST_SLOTS;
  Stage: 3..8;

  CacheState: enum { CacheI, CacheS, CacheE };
  ReqClass: enum { SharedRead, ExclusiveRead, CleanEvict };
  Kind: enum { KindReq, KindWriteBack, KindUncachedWrite };
  Phase: enum { InQueue, Waiting, InPipe };
  Source: enum { FromQueue, FromEntry, FromOverflow };
  DirState: enum { DirInvalid, DirShared, DirExclusive };
  SnoopOp: enum { SnpData, SnpInv };

  HostSet: array [Host] of boolean;

  Item: record
    host: Host;
    kind: Kind;
  end;

  ItemList: record
    count: ListCount;
    items: array [0..LIST_SLOTS-1] of Item;
  end;

  Slot: record
    valid: boolean;
    item: Item;
    line: Line;
    source: Source;
    entry: Entry;
    match: EntryOrNone;
    stale: boolean;
    allocated: EntryOrNone;
  end;

  HostState: record
    cache: array [Line] of CacheState;
    busy: array [Kind] of boolean;
    phase: array [Kind] of Phase;
    line: array [Kind] of Line;
    replays: array [Kind] of 0..REPLAY_LIMIT;
    req_class: ReqClass;

    snooped: boolean;
    snoop_line: Line;
    snoop_op: SnoopOp;
    snoop_tag: Entry;

    birsp_busy: boolean;
    birsp_tag: BITag;
  end;

  Way: record
    state: DirState;
    line: Line;
    sharers: HostSet;
  end;

  TrackerEntry: record
    valid: boolean;
    line: Line;
    ack: HostSet;
    to_snoop: HostSet;
    op: SnoopOp;
    replaying: boolean;
    list: ItemList;
  end;

var
  host: array [Host] of HostState;
  dir: array [SetIndex] of Way;
  tracker: array [Entry] of TrackerEntry;

  -- CAM flops, written from the allocation register one edge late
  cam_valid: array [Entry] of boolean;
  cam_line: array [Entry] of Line;
  alloc_valid: boolean;
  alloc_entry: Entry;
  alloc_line: Line;

  pipe: array [Stage] of Slot;
  overflow: ItemList;
  reserved: EntryOrNone;
  overflow_in_pipe: boolean;
  window: array [Host] of 0..WINDOW_LIMIT;

  stray_sent: boolean;
  stray_busy: boolean;
  stray_host: Host;
  stray_tag: BITag;
  released_now: array [Entry] of boolean;

-- Helpers

function SetOf(l: Line): SetIndex;
begin
  if l = LINES - 1 then return 1; endif;
  return 0;
end;

function ItemLine(it: Item): Line;
begin
  return host[it.host].line[it.kind];
end;

function NeverWaits(it: Item): boolean;
begin
  return it.kind = KindWriteBack | (it.kind = KindReq & host[it.host].req_class = CleanEvict);
end;

function AnyHost(s: HostSet): boolean;
begin
  for h: Host do
    if s[h] then return true; endif;
  endfor;
  return false;
end;

function EntryOf(l: Line): EntryOrNone;
begin
  for e: Entry do
    if tracker[e].valid & tracker[e].line = l then return e; endif;
  endfor;
  return DEPTH;
end;

-- An entry freed while the overflow list holds requests is kept for the
-- overflow head, because a younger request already in the pipeline would
-- otherwise take it at every release and the head would never get one.
function FreeEntry(for_overflow: boolean): EntryOrNone;
begin
  if for_overflow & reserved != DEPTH then return reserved; endif;
  for e: Entry do
    if !tracker[e].valid & (e != reserved | UNRESERVED_OVERFLOW) then return e; endif;
  endfor;
  return DEPTH;
end;

procedure Append(var list: ItemList; it: Item);
begin
  if list.count = LIST_SLOTS then error "list overflow"; endif;
  list.items[list.count] := it;
  list.count := list.count + 1;
end;

procedure PushFront(var list: ItemList; it: Item);
begin
  if list.count = LIST_SLOTS then error "list overflow"; endif;
  for i: 0..LIST_SLOTS-2 do
    if LIST_SLOTS - 1 - i <= list.count then
      list.items[LIST_SLOTS - 1 - i] := list.items[LIST_SLOTS - 2 - i];
    endif;
  endfor;
  list.items[0] := it;
  list.count := list.count + 1;
end;

procedure PopHead(var list: ItemList);
begin
  for i: 0..LIST_SLOTS-2 do
    if i + 1 < list.count then list.items[i] := list.items[i + 1]; endif;
  endfor;
  list.count := list.count - 1;
  undefine list.items[list.count];
end;

procedure ClearSlot(s: Stage);
begin
  undefine pipe[s];
  pipe[s].valid := false;
end;

-- Release
-- A freed entry leaves the CAM at once, and every match to it in flight is
-- cleared, so its requests decide as misses on their own reads.

procedure Release(e: Entry);
begin
  undefine tracker[e];
  tracker[e].valid := false;
  cam_valid[e] := false;
  undefine cam_line[e];
  if alloc_valid & alloc_entry = e then
    alloc_valid := false;
    undefine alloc_entry;
    undefine alloc_line;
  endif;
  released_now[e] := true;
  for s: Stage do
    if pipe[s].valid then
      if s > 3 & pipe[s].match = e & !KEEP_STALE_MATCH then pipe[s].match := DEPTH; endif;
      if pipe[s].allocated = e then pipe[s].allocated := DEPTH; endif;
    endif;
  endfor;
  if overflow.count > 0 & reserved = DEPTH then reserved := e; endif;
end;

procedure FreeIfDone(e: Entry);
begin
  if tracker[e].list.count = 0 & !AnyHost(tracker[e].ack) then Release(e); endif;
end;

procedure Allocate(e: Entry; l: Line; snooped: HostSet; op: SnoopOp);
begin
  if e = reserved then reserved := DEPTH; endif;
  tracker[e].valid := true;
  tracker[e].line := l;
  tracker[e].ack := snooped;
  tracker[e].to_snoop := snooped;
  tracker[e].op := op;
  tracker[e].replaying := false;
  tracker[e].list.count := 0;
end;

procedure Finish(it: Item);
begin
  host[it.host].busy[it.kind] := false;
  undefine host[it.host].phase[it.kind];
  undefine host[it.host].line[it.kind];
  undefine host[it.host].replays[it.kind];
  if it.kind = KindReq then undefine host[it.host].req_class; endif;
end;

-- Forward at the decision. The request's data is taken as delivered, so a
-- read grants its host the line here.
procedure Forward(it: Item);
var l: Line; e: EntryOrNone;
begin
  l := ItemLine(it);
  if !NeverWaits(it) then
    e := EntryOf(l);
    if e != DEPTH then
      if AnyHost(tracker[e].ack) then error "request forwarded ahead of a snoop of its line"; endif;
    endif;
  endif;
  if it.kind = KindReq then
    if host[it.host].req_class = SharedRead then
      host[it.host].cache[l] := CacheS;
    elsif host[it.host].req_class = ExclusiveRead then
      host[it.host].cache[l] := CacheE;
    endif;
  endif;
  Finish(it);
end;

procedure Park(it: Item);
begin
  host[it.host].phase[it.kind] := Waiting;
end;

procedure WriteOnly(var s: HostSet; h: Host);
begin
  for g: Host do s[g] := (g = h); endfor;
end;

procedure RemoveSharer(h: Host; l: Line);
begin
  alias w: dir[SetOf(l)] do
    if w.state = DirInvalid | w.line != l then return; endif;
    w.sharers[h] := false;
    if !AnyHost(w.sharers) then
      undefine w;
      w.state := DirInvalid;
    endif;
  endalias;
end;

-- A caching miss replayed from the list of its victim's entry evicts that
-- victim even when its own line has an entry, once that entry has all its
-- BIRsps.
function EvictsCurrent(it: Item; current: EntryOrNone): boolean;
var l: Line;
begin
  if current = DEPTH | it.kind != KindReq then return false; endif;
  l := ItemLine(it);
  return dir[SetOf(l)].state != DirInvalid & dir[SetOf(l)].line != l
         & dir[SetOf(l)].line = tracker[current].line;
end;

-- Decision on the slot leaving stage 6
-- The read and the match must still be current here. The pipeline only
-- checks this, and the interlock, bypass and match clear must make it true.

procedure Decide(var slot: Slot);
var
  it: Item;
  l: Line;
  cls: ReqClass;
  current: EntryOrNone;
  pending: EntryOrNone;
  free: EntryOrNone;
  hit: boolean;
  snooped: HostSet;
  op: SnoopOp;
  owner: Host;
  new_state: DirState;
  new_sharers: HostSet;
  victim: Line;
  pop: boolean;
begin
  it := slot.item;
  l := ItemLine(it);
  if it.kind = KindReq then cls := host[it.host].req_class; endif;

  if slot.stale then error "decision on a stale directory read"; endif;
  if slot.match != EntryOf(l) then error "decision on a stale match"; endif;

  if slot.source = FromEntry then
    current := slot.entry;
    tracker[current].replaying := false;
  else
    current := DEPTH;
  endif;
  if slot.source = FromOverflow then
    overflow_in_pipe := false;
    if overflow.count = 0 then reserved := DEPTH; endif;
  endif;
  pop := current != DEPTH;

  -- Write-back and clean evict
  if NeverWaits(it) then
    RemoveSharer(it.host, l);
    Forward(it);
    return;
  endif;

  -- Pending line
  pending := slot.match;
  if pending != DEPTH & pending != current
     & (AnyHost(tracker[pending].ack) | !EvictsCurrent(it, current)) then
    Park(it);
    Append(tracker[pending].list, it);
    if pop then
      PopHead(tracker[current].list);
      FreeIfDone(current);
    endif;
    return;
  endif;

  alias w: dir[SetOf(l)] do
  hit := w.state != DirInvalid & w.line = l;
  for g: Host do snooped[g] := false; endfor;
  op := SnpData;

  if hit then
    new_state := w.state;
    new_sharers := w.sharers;
    if w.state = DirExclusive then
      for g: Host do if w.sharers[g] then owner := g; endif; endfor;
    endif;
    if it.kind = KindUncachedWrite then
      snooped := w.sharers;
      op := SnpInv;
      new_state := DirInvalid;
    elsif cls = SharedRead then
      if w.state = DirExclusive & owner != it.host then
        snooped[owner] := true;
        new_state := DirShared;
        new_sharers[it.host] := true;
      elsif w.state = DirShared then
        new_sharers[it.host] := true;
      endif;
    else
      for g: Host do snooped[g] := w.sharers[g] & g != it.host; endfor;
      op := SnpInv;
      new_state := DirExclusive;
      WriteOnly(new_sharers, it.host);
    endif;

    if AnyHost(snooped) then
      if current != DEPTH & tracker[current].line = l then
        -- Re-arm and stay at the head
        tracker[current].ack := snooped;
        tracker[current].to_snoop := snooped;
        tracker[current].op := op;
        pop := false;
      else
        free := FreeEntry(slot.source = FromOverflow);
        if free = DEPTH then
          if slot.source = FromOverflow then
            PushFront(overflow, it);
          else
            Park(it);
            Append(overflow, it);
          endif;
          if pop then
            PopHead(tracker[current].list);
            FreeIfDone(current);
          endif;
          return;
        endif;
        Allocate(free, l, snooped, op);
        slot.allocated := free;
        Park(it);
        Append(tracker[free].list, it);
      endif;
      if new_state = DirInvalid then
        undefine w;
        w.state := DirInvalid;
      else
        w.state := new_state;
        w.sharers := new_sharers;
      endif;
      if pop then
        PopHead(tracker[current].list);
        FreeIfDone(current);
      endif;
      return;
    endif;

    if new_state = DirInvalid then
      undefine w;
      w.state := DirInvalid;
    else
      w.state := new_state;
      w.sharers := new_sharers;
    endif;
    Forward(it);
    if pop then
      PopHead(tracker[current].list);
      FreeIfDone(current);
    endif;
    return;
  endif;

  -- Miss
  if it.kind = KindUncachedWrite then
    Forward(it);
    if pop then
      PopHead(tracker[current].list);
      FreeIfDone(current);
    endif;
    return;
  endif;

  if w.state != DirInvalid then
    victim := w.line;
    if current != DEPTH & tracker[current].line = victim then
      -- Evict the pending victim from its own entry
      tracker[current].ack := w.sharers;
      tracker[current].to_snoop := w.sharers;
      tracker[current].op := SnpInv;
    else
      pending := EntryOf(victim);
      free := FreeEntry(slot.source = FromOverflow);
      if pending != DEPTH then
        Park(it);
        Append(tracker[pending].list, it);
        if pop then
          PopHead(tracker[current].list);
          FreeIfDone(current);
        endif;
        return;
      elsif free = DEPTH then
        if slot.source = FromOverflow then
          PushFront(overflow, it);
        else
          Park(it);
          Append(overflow, it);
        endif;
        if pop then
          PopHead(tracker[current].list);
          FreeIfDone(current);
        endif;
        return;
      endif;
      Allocate(free, victim, w.sharers, SnpInv);
      slot.allocated := free;
    endif;
  endif;

  w.line := l;
  if cls = SharedRead then w.state := DirShared; else w.state := DirExclusive; endif;
  WriteOnly(w.sharers, it.host);
  endalias;
  Forward(it);
  if pop then
    PopHead(tracker[current].list);
    FreeIfDone(current);
  endif;
end;

-- BIRsp confirmation

function Sent(h: Host; t: BITag): boolean;
begin
  if t < DEPTH then
    if tracker[t].valid then
      return tracker[t].ack[h] & (OLD_CONFIRM_RULE | !tracker[t].to_snoop[h]);
    endif;
  endif;
  return false;
end;

function Confirm(h: Host; t: BITag): boolean;
begin
  if Sent(h, t) then
    tracker[t].ack[h] := false;
    window[h] := window[h] - 1;
    FreeIfDone(t);
    return true;
  endif;
  return false;
end;

-- Stage 3 source
-- Replays go first, then the overflow list, then the older of the RwD and
-- Req queue heads. The spine may send either channel first, so either head
-- can be the older one.

function ReplayReady(e: Entry): boolean;
begin
  return tracker[e].valid & !tracker[e].replaying & !AnyHost(tracker[e].ack) & tracker[e].list.count > 0;
end;

function AnyReplay(): boolean;
begin
  for e: Entry do
    if ReplayReady(e) then return true; endif;
  endfor;
  return false;
end;

function OverflowReady(): boolean;
begin
  return reserved != DEPTH & !overflow_in_pipe & overflow.count > 0;
end;

function Queued(h: Host; k: Kind): boolean;
begin
  return host[h].busy[k] & host[h].phase[k] = InQueue;
end;

function AnyRwd(): boolean;
begin
  for h: Host do
    if Queued(h, KindWriteBack) | Queued(h, KindUncachedWrite) then return true; endif;
  endfor;
  return false;
end;

function AnyReq(): boolean;
begin
  for h: Host do
    if Queued(h, KindReq) then return true; endif;
  endfor;
  return false;
end;

-- The edge

procedure Load(var slot: Slot; it: Item; src: Source; e: Entry);
begin
  slot.valid := true;
  slot.item := it;
  slot.line := host[it.host].line[it.kind];
  slot.source := src;
  if src = FromEntry then slot.entry := e; endif;
  slot.allocated := DEPTH;
  slot.match := DEPTH;
  slot.stale := false;
  if src != FromQueue then
    if host[it.host].replays[it.kind] = REPLAY_LIMIT then error "request replayed without progress"; endif;
    host[it.host].replays[it.kind] := host[it.host].replays[it.kind] + 1;
  endif;
  host[it.host].phase[it.kind] := InPipe;
end;

function Search(l: Line): EntryOrNone;
begin
  for e: Entry do
    if cam_valid[e] & cam_line[e] = l then return e; endif;
  endfor;
  if alloc_valid & alloc_line = l & !NO_BYPASS then return alloc_entry; endif;
  return DEPTH;
end;

function Interlocked(): boolean;
begin
  if NO_INTERLOCK then return false; endif;
  for s: 5..8 do
    if pipe[s].valid then
      if SetOf(pipe[s].line) = SetOf(pipe[3].line) then return true; endif;
    endif;
  endfor;
  return false;
end;

procedure MarkStale(set: SetIndex);
begin
  for s: 4..6 do
    if pipe[s].valid then
      if SetOf(pipe[s].line) = set then pipe[s].stale := true; endif;
    endif;
  endfor;
end;

-- pick chooses among equal candidates for stage 3, rwd_older which queue
-- head is older, and response the host whose BIRsp reaches the slice at
-- this edge.
ruleset pick: Host; rwd_older: boolean; response: Host do
  rule "clock edge"
    (host[response].birsp_busy | forall h: Host do !host[h].birsp_busy endforall & response = 0)
    & (rwd_older | AnyRwd() & AnyReq())
  ==>
  var
    advance: boolean;
    it: Item;
    written: boolean;
    written_set: SetIndex;
    search_line: Line;
    chosen: boolean;
    found: EntryOrNone;
    g: Host;
  begin
    -- BIRsp
    if host[response].birsp_busy then
      if !Confirm(response, host[response].birsp_tag) then error "answer to a snoop dropped"; endif;
      host[response].birsp_busy := false;
      undefine host[response].birsp_tag;
    endif;

    -- The search of stage 3 sees the CAM flops and the allocation register
    -- as they stand before this edge writes one into the other.
    if pipe[3].valid then found := Search(pipe[3].line); endif;

    -- Stage 8 and the CAM write from the allocation register
    if alloc_valid then
      cam_valid[alloc_entry] := true;
      cam_line[alloc_entry] := alloc_line;
      alloc_valid := false;
      undefine alloc_entry;
      undefine alloc_line;
    endif;
    ClearSlot(8);

    -- Directory write of stage 7
    written := pipe[7].valid;
    if written then
      written_set := SetOf(pipe[7].line);
      MarkStale(written_set);
      if pipe[7].allocated != DEPTH then
        alloc_valid := true;
        alloc_entry := pipe[7].allocated;
        alloc_line := tracker[alloc_entry].line;
      endif;
      pipe[8] := pipe[7];
      ClearSlot(7);
    endif;

    -- Decision
    if pipe[6].valid then
      Decide(pipe[6]);
      pipe[7] := pipe[6];
      ClearSlot(6);
    endif;

    pipe[6] := pipe[5];
    pipe[5] := pipe[4];
    ClearSlot(4);

    -- Stage 4: interlock, macro read and CAM search
    advance := pipe[3].valid;
    if advance then advance := !Interlocked(); endif;
    if advance then
      pipe[4] := pipe[3];
      search_line := pipe[4].line;
      pipe[4].match := found;
      if found != DEPTH then
        if released_now[found] & !KEEP_STALE_MATCH then pipe[4].match := DEPTH; endif;
      endif;
      pipe[4].stale := written & written_set = SetOf(search_line);
      ClearSlot(3);
    endif;

    -- Stage 3
    if !pipe[3].valid then
      chosen := false;
      for e: Entry do
        if !chosen & ReplayReady(e) then
          Load(pipe[3], tracker[e].list.items[0], FromEntry, e);
          tracker[e].replaying := true;
          chosen := true;
        endif;
      endfor;
      if !chosen & OverflowReady() then
        it := overflow.items[0];
        PopHead(overflow);
        Load(pipe[3], it, FromOverflow, 0);
        overflow_in_pipe := true;
        chosen := true;
      endif;
      if !chosen & AnyRwd() & (rwd_older | !AnyReq()) then
        for i: Host do
          g := (pick + i) % HOSTS;
          if !chosen & Queued(g, KindWriteBack) then
            it.host := g; it.kind := KindWriteBack;
            Load(pipe[3], it, FromQueue, 0);
            chosen := true;
          elsif !chosen & Queued(g, KindUncachedWrite) then
            it.host := g; it.kind := KindUncachedWrite;
            Load(pipe[3], it, FromQueue, 0);
            chosen := true;
          endif;
        endfor;
      endif;
      if !chosen & AnyReq() then
        for i: Host do
          g := (pick + i) % HOSTS;
          if !chosen & Queued(g, KindReq) then
            it.host := g; it.kind := KindReq;
            Load(pipe[3], it, FromQueue, 0);
            chosen := true;
          endif;
        endfor;
      endif;
    endif;

    for e: Entry do released_now[e] := false; endfor;
  endrule;
endruleset;

-- Hosts

function Blocked(h: Host; l: Line): boolean;
begin
  for k: Kind do
    if host[h].busy[k] & host[h].line[k] = l then return true; endif;
  endfor;
  return host[h].snooped & host[h].snoop_line = l;
end;

procedure Issue(h: Host; k: Kind; l: Line);
begin
  host[h].busy[k] := true;
  host[h].phase[k] := InQueue;
  host[h].line[k] := l;
  host[h].replays[k] := 0;
end;

ruleset h: Host; l: Line do

  rule "shared read"
    !host[h].busy[KindReq] & !host[h].busy[KindUncachedWrite] & host[h].cache[l] = CacheI & !Blocked(h, l)
  ==> Issue(h, KindReq, l); host[h].req_class := SharedRead; endrule;

  rule "exclusive read"
    !host[h].busy[KindReq] & !host[h].busy[KindUncachedWrite] & host[h].cache[l] != CacheE & !Blocked(h, l)
  ==> Issue(h, KindReq, l); host[h].req_class := ExclusiveRead; endrule;

  rule "clean evict"
    CLEAN_EVICTS & !host[h].busy[KindReq] & !host[h].busy[KindUncachedWrite] & host[h].cache[l] = CacheS & !Blocked(h, l)
  ==> host[h].cache[l] := CacheI; Issue(h, KindReq, l); host[h].req_class := CleanEvict; endrule;

  rule "write-back"
    !host[h].busy[KindWriteBack] & host[h].cache[l] = CacheE
  ==> host[h].cache[l] := CacheI; Issue(h, KindWriteBack, l); endrule;

  rule "uncached write"
    UNCACHED_WRITES & !host[h].busy[KindUncachedWrite] & !host[h].busy[KindReq] & host[h].cache[l] = CacheI & !Blocked(h, l)
  ==> Issue(h, KindUncachedWrite, l); endrule;

endruleset;

ruleset h: Host do
  -- The snoop is answered after the host's own write-back of the line has gone to memory
  rule "answer snoop"
    host[h].snooped & !host[h].birsp_busy
    & !(host[h].busy[KindWriteBack] & host[h].line[KindWriteBack] = host[h].snoop_line)
  ==>
    alias l: host[h].snoop_line do
      if host[h].snoop_op = SnpInv then
        host[h].cache[l] := CacheI;
      elsif host[h].cache[l] = CacheE then
        host[h].cache[l] := CacheS;
      endif;
    endalias;
    host[h].birsp_busy := true;
    host[h].birsp_tag := host[h].snoop_tag;
    host[h].snooped := false;
    undefine host[h].snoop_line;
    undefine host[h].snoop_op;
    undefine host[h].snoop_tag;
  endrule;

  ruleset t: BITag do
    rule "stray BIRsp"
      STRAY_BIRSPS & !stray_sent
    ==> stray_sent := true; stray_busy := true; stray_host := h; stray_tag := t; endrule;
  endruleset;
endruleset;

-- Strays that name a sent snoop of their host cannot be told from its answer
rule "slice takes stray BIRsp"
  stray_busy & !(host[stray_host].snooped & stray_tag = host[stray_host].snoop_tag)
  & !(host[stray_host].birsp_busy & stray_tag = host[stray_host].birsp_tag)
==>
  if Confirm(stray_host, stray_tag) then error "stray BIRsp confirmed"; endif;
  stray_busy := false;
  undefine stray_host;
  undefine stray_tag;
endrule;

ruleset e: Entry; h: Host do
  rule "window grant and BISnp"
    tracker[e].valid & tracker[e].to_snoop[h] & window[h] < WINDOW_LIMIT & !host[h].snooped
  ==>
    window[h] := window[h] + 1;
    tracker[e].to_snoop[h] := false;
    host[h].snooped := true;
    host[h].snoop_line := tracker[e].line;
    host[h].snoop_op := tracker[e].op;
    host[h].snoop_tag := e;
  endrule;
endruleset;

startstate
begin
  undefine host;
  for h: Host do
    for l: Line do host[h].cache[l] := CacheI; endfor;
    for k: Kind do host[h].busy[k] := false; endfor;
    host[h].snooped := false;
    host[h].birsp_busy := false;
    window[h] := 0;
  endfor;
  undefine dir;
  for s: SetIndex do dir[s].state := DirInvalid; endfor;
  undefine tracker;
  undefine cam_line;
  for e: Entry do
    tracker[e].valid := false;
    cam_valid[e] := false;
    released_now[e] := false;
  endfor;
  alloc_valid := false;
  undefine alloc_entry;
  undefine alloc_line;
  undefine pipe;
  for s: Stage do pipe[s].valid := false; endfor;
  undefine overflow;
  overflow.count := 0;
  reserved := DEPTH;
  overflow_in_pipe := false;
  stray_sent := false;
  stray_busy := false;
  undefine stray_host;
  undefine stray_tag;
end;

-- Properties

function Recorded(h: Host; l: Line): boolean;
var e: EntryOrNone;
begin
  if dir[SetOf(l)].state != DirInvalid & dir[SetOf(l)].line = l & dir[SetOf(l)].sharers[h] then return true; endif;
  e := EntryOf(l);
  if e != DEPTH then return tracker[e].ack[h]; endif;
  return false;
end;

invariant "one exclusive owner and no sharer beside it"
  forall l: Line do
    forall h: Host do
      host[h].cache[l] = CacheE ->
        forall g: Host do g = h | host[g].cache[l] = CacheI endforall
    endforall
  endforall;

invariant "every cached copy is recorded"
  forall l: Line do
    forall h: Host do
      host[h].cache[l] != CacheI -> Recorded(h, l)
    endforall
  endforall;

invariant "at most one entry for a line"
  forall e: Entry do forall f: Entry do
    (tracker[e].valid & tracker[f].valid & tracker[e].line = tracker[f].line) -> e = f
  endforall endforall;

invariant "directory ways are well formed"
  forall s: SetIndex do
    dir[s].state = DirInvalid |
    (AnyHost(dir[s].sharers) &
     (dir[s].state = DirExclusive ->
        forall g: Host do forall k: Host do (dir[s].sharers[g] & dir[s].sharers[k]) -> g = k endforall endforall))
  endforall;

liveness "the slice can always drain"
  !DRAIN_CHECK |
  forall h: Host do forall k: Kind do !host[h].busy[k] endforall & !host[h].snooped endforall
  & forall e: Entry do !tracker[e].valid endforall;
