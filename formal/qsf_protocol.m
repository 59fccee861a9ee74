-- Quilcene-SF message protocol: two hosts, one slice with a one-way set

const
  HOSTS: 2;
  LINES: 2;
  DEPTH: 1;
  LIST_SLOTS: 4;
  MEM_SLOTS: 8;
  RESPONSE_SLOTS: 4;
  WINDOW_LIMIT: 1;
  REPLAY_LIMIT: 3;

  -- Uncached reads take the read path of the other classes and double the
  -- states, so the committed run leaves them out.
  UNCACHED_READS: false;

  -- A stray BIRsp doubles the states and makes the drain check too slow,
  -- so the committed run leaves strays to the pipeline model.
  STRAY_BIRSPS: false;

  -- Each switch breaks one rule on purpose to show that a check fails.
  -- The committed model keeps them all false.
  OLD_WRITEBACK_RULE: false;
  OLD_CONFIRM_RULE: false;
  FORWARD_WITHOUT_WAIT: false;
  HOLD_OWN_LIST: false;
  LOSE_OVERFLOW_WAKE: false;

type
  Host: scalarset(HOSTS);
  Line: scalarset(LINES);
  Entry: 0..DEPTH-1;
  EntryOrNone: 0..DEPTH;
  BITag: 0..DEPTH;
  ListCount: 0..LIST_SLOTS;
  MemCount: 0..MEM_SLOTS;
  ResponseCount: 0..RESPONSE_SLOTS;

  CacheState: enum { CacheI, CacheS, CacheE, CacheM };
  ReqClass: enum { SharedRead, ExclusiveRead, UncachedRead, CleanEvict };
  Stage: enum { InChannel, Waiting, Forwarded };
  DirState: enum { DirInvalid, DirShared, DirExclusive };
  SnoopOp: enum { SnpData, SnpInv };
  SnoopStage: enum { SnoopNone, SnoopInFlight, SnoopConflict, SnoopHandle };
  MemKind: enum { MemRead, MemUncachedRead, MemWriteBack, MemUncachedWrite, MemCleanEvict, MemConflict };
  ResponseKind: enum { RespData, RespReqDone, RespWriteBackDone, RespUncachedWriteDone, RespConflictAck };

  HostSet: array [Host] of boolean;

  Item: record
    host: Host;
    uncached_write: boolean;
  end;

  ItemList: record
    count: ListCount;
    items: array [0..LIST_SLOTS-1] of Item;
  end;

  HostState: record
    cache: array [Line] of CacheState;
    fresh: array [Line] of boolean;

    req_busy: boolean;
    req_stage: Stage;
    req_line: Line;
    req_class: ReqClass;
    req_replays: 0..REPLAY_LIMIT;

    wb_busy: boolean;
    wb_stage: Stage;
    wb_line: Line;
    wb_keep_shared: boolean;
    wb_fresh: boolean;

    uw_busy: boolean;
    uw_stage: Stage;
    uw_line: Line;
    uw_replays: 0..REPLAY_LIMIT;

    snoop: SnoopStage;
    snoop_line: Line;
    snoop_op: SnoopOp;
    snoop_tag: Entry;

    conflict_busy: boolean;
    conflict_line: Line;

    birsp_busy: boolean;
    birsp_tag: BITag;

    responses: ResponseCount;
    response: array [0..RESPONSE_SLOTS-1] of record
      kind: ResponseKind;
      line: Line;
      fresh: boolean;
    end;
  end;

  TrackerEntry: record
    valid: boolean;
    line: Line;
    ack: HostSet;
    to_snoop: HostSet;
    op: SnoopOp;
    list: ItemList;
  end;

  MemRequest: record
    kind: MemKind;
    host: Host;
    line: Line;
    fresh: boolean;
  end;

var
  host: array [Host] of HostState;

  dir_state: DirState;
  dir_line: Line;
  dir_sharers: HostSet;

  tracker: array [Entry] of TrackerEntry;
  overflow: ItemList;
  overflow_turn: boolean;
  window: array [Host] of 0..WINDOW_LIMIT;
  stray_sent: boolean;
  stray_busy: boolean;
  stray_host: Host;
  stray_tag: BITag;

  memory_fresh: array [Line] of boolean;
  mem_count: MemCount;
  mem_queue: array [0..MEM_SLOTS-1] of MemRequest;

-- Request fields

function ItemLine(it: Item): Line;
begin
  if it.uncached_write then return host[it.host].uw_line; endif;
  return host[it.host].req_line;
end;

function Caching(c: ReqClass): boolean;
begin
  return c = SharedRead | c = ExclusiveRead;
end;

-- Lists

procedure Append(var list: ItemList; it: Item);
begin
  if list.count = LIST_SLOTS then error "list overflow"; endif;
  list.items[list.count] := it;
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

function EntryOf(l: Line): EntryOrNone;
begin
  for e: Entry do
    if tracker[e].valid & tracker[e].line = l then return e; endif;
  endfor;
  return DEPTH;
end;

function FreeEntry(): EntryOrNone;
begin
  for e: Entry do
    if !tracker[e].valid then return e; endif;
  endfor;
  return DEPTH;
end;

function AcksOutstanding(e: Entry): boolean;
begin
  for h: Host do
    if tracker[e].ack[h] then return true; endif;
  endfor;
  return false;
end;

function AnyHost(s: HostSet): boolean;
begin
  for h: Host do
    if s[h] then return true; endif;
  endfor;
  return false;
end;

procedure FreeIfDone(e: Entry);
begin
  if tracker[e].list.count = 0 & !AcksOutstanding(e) then
    undefine tracker[e];
    tracker[e].valid := false;
    if overflow.count > 0 & !LOSE_OVERFLOW_WAKE then overflow_turn := true; endif;
  endif;
end;

-- Data freshness

-- A store or an uncached write makes every other copy of the line stale.
procedure MakeStale(l: Line);
begin
  memory_fresh[l] := false;
  for h: Host do
    if host[h].cache[l] != CacheI then host[h].fresh[l] := false; endif;
    if host[h].wb_busy & host[h].wb_line = l then
      host[h].wb_fresh := false;
    endif;
    for i: 0..RESPONSE_SLOTS-1 do
      if i < host[h].responses & host[h].response[i].kind = RespData & host[h].response[i].line = l then
        host[h].response[i].fresh := false;
      endif;
    endfor;
  endfor;
  for i: 0..MEM_SLOTS-1 do
    if i < mem_count & mem_queue[i].kind = MemWriteBack & mem_queue[i].line = l then
      mem_queue[i].fresh := false;
    endif;
  endfor;
end;

-- Forwarding

procedure PushMemory(k: MemKind; h: Host; l: Line; f: boolean);
begin
  if mem_count = MEM_SLOTS then error "memory queue overflow"; endif;
  mem_queue[mem_count].kind := k;
  mem_queue[mem_count].host := h;
  mem_queue[mem_count].line := l;
  if k = MemWriteBack then mem_queue[mem_count].fresh := f; endif;
  mem_count := mem_count + 1;
end;

procedure Forward(it: Item);
var l: Line;
begin
  l := ItemLine(it);
  -- A waiting class never passes the snoops of its own line.
  if EntryOf(l) != DEPTH then
    if AcksOutstanding(EntryOf(l)) then error "request forwarded ahead of a snoop of its line"; endif;
  endif;
  if it.uncached_write then
    host[it.host].uw_stage := Forwarded;
    PushMemory(MemUncachedWrite, it.host, l, false);
  else
    host[it.host].req_stage := Forwarded;
    if host[it.host].req_class = UncachedRead then
      PushMemory(MemUncachedRead, it.host, l, false);
    else
      PushMemory(MemRead, it.host, l, false);
    endif;
  endif;
end;

procedure Park(it: Item);
begin
  if it.uncached_write then
    host[it.host].uw_stage := Waiting;
  else
    host[it.host].req_stage := Waiting;
  endif;
end;

procedure CountReplay(it: Item);
begin
  if it.uncached_write then
    if host[it.host].uw_replays = REPLAY_LIMIT then error "request replayed without progress"; endif;
    host[it.host].uw_replays := host[it.host].uw_replays + 1;
  else
    if host[it.host].req_replays = REPLAY_LIMIT then error "request replayed without progress"; endif;
    host[it.host].req_replays := host[it.host].req_replays + 1;
  endif;
end;

procedure Allocate(e: Entry; l: Line; snooped: HostSet; op: SnoopOp);
begin
  tracker[e].valid := true;
  tracker[e].line := l;
  tracker[e].ack := snooped;
  tracker[e].to_snoop := snooped;
  tracker[e].op := op;
  tracker[e].list.count := 0;
end;

procedure WriteOnly(var s: HostSet; h: Host);
begin
  for g: Host do s[g] := (g = h); endfor;
end;

-- Decision
-- current is the entry whose list head is being replayed, DEPTH for a new
-- request or one replayed from the overflow list.

procedure Decide(it: Item; current: EntryOrNone);
var
  l: Line;
  requester: Host;
  cls: ReqClass;
  hit: boolean;
  snooped: HostSet;
  op: SnoopOp;
  new_state: DirState;
  new_sharers: HostSet;
  owner: Host;
  pending: EntryOrNone;
  free: EntryOrNone;
  victim: Line;
  pop: boolean;
begin
  l := ItemLine(it);
  requester := it.host;
  if !it.uncached_write then cls := host[requester].req_class; endif;

  -- Pending line
  pending := EntryOf(l);
  if pending != DEPTH & pending != current & !(FORWARD_WITHOUT_WAIT & current = DEPTH) then
    Park(it);
    Append(tracker[pending].list, it);
    if current != DEPTH then
      PopHead(tracker[current].list);
      FreeIfDone(current);
    endif;
    return;
  endif;

  pop := current != DEPTH;
  hit := dir_state != DirInvalid & dir_line = l;
  for g: Host do snooped[g] := false; endfor;
  op := SnpData;

  if hit then
    new_state := dir_state;
    new_sharers := dir_sharers;
    if dir_state = DirExclusive then
      for g: Host do if dir_sharers[g] then owner := g; endif; endfor;
    endif;

    -- Directory update of the class
    if it.uncached_write then
      for g: Host do snooped[g] := dir_sharers[g]; endfor;
      op := SnpInv;
      new_state := DirInvalid;
    elsif cls = SharedRead then
      if dir_state = DirExclusive & owner != requester then
        snooped[owner] := true;
        new_state := DirShared;
        new_sharers[requester] := true;
      elsif dir_state = DirShared then
        new_sharers[requester] := true;
      endif;
    elsif cls = ExclusiveRead then
      for g: Host do snooped[g] := dir_sharers[g] & g != requester; endfor;
      op := SnpInv;
      new_state := DirExclusive;
      WriteOnly(new_sharers, requester);
    else
      if dir_state = DirExclusive & owner != requester then
        snooped[owner] := true;
        new_state := DirShared;
      endif;
    endif;

    if AnyHost(snooped) then
      if current != DEPTH then
        if tracker[current].line = l then
          -- Re-arm the same entry and stay at the head
          tracker[current].ack := snooped;
          tracker[current].to_snoop := snooped;
          tracker[current].op := op;
          pop := false;
        else
          free := FreeEntry();
          if free = DEPTH & HOLD_OWN_LIST then return; endif;
          if free = DEPTH then
            Append(overflow, it);
            PopHead(tracker[current].list);
            FreeIfDone(current);
            return;
          endif;
          Allocate(free, l, snooped, op);
          Append(tracker[free].list, it);
        endif;
      else
        free := FreeEntry();
        if free = DEPTH then
          Park(it);
          Append(overflow, it);
          return;
        endif;
        Allocate(free, l, snooped, op);
        Park(it);
        Append(tracker[free].list, it);
      endif;

      dir_state := new_state;
      if new_state = DirInvalid then undefine dir_line; undefine dir_sharers;
      else dir_sharers := new_sharers; endif;
      if pop then
        PopHead(tracker[current].list);
        FreeIfDone(current);
      endif;
      return;
    endif;

    -- No snoop, forward at the decision
    dir_state := new_state;
    if new_state = DirInvalid then undefine dir_line; undefine dir_sharers;
    else dir_sharers := new_sharers; endif;
    Forward(it);
    if pop then
      PopHead(tracker[current].list);
      FreeIfDone(current);
    endif;
    return;
  endif;

  -- Miss
  if it.uncached_write | !Caching(cls) then
    Forward(it);
    if pop then
      PopHead(tracker[current].list);
      FreeIfDone(current);
    endif;
    return;
  endif;

  if dir_state != DirInvalid then
    victim := dir_line;
    if current != DEPTH & tracker[current].line = victim then
      -- Evict the pending victim from its own entry
      for g: Host do tracker[current].ack[g] := dir_sharers[g]; endfor;
      tracker[current].to_snoop := tracker[current].ack;
      tracker[current].op := SnpInv;
    else
      pending := EntryOf(victim);
      free := FreeEntry();
      if pending != DEPTH then
        Park(it);
        Append(tracker[pending].list, it);
        if pop then
          PopHead(tracker[current].list);
          FreeIfDone(current);
        endif;
        return;
      elsif free = DEPTH & HOLD_OWN_LIST & pop then
        return;
      elsif free = DEPTH then
        Park(it);
        Append(overflow, it);
        if pop then
          PopHead(tracker[current].list);
          FreeIfDone(current);
        endif;
        return;
      endif;
      Allocate(free, victim, dir_sharers, SnpInv);
    endif;
  endif;

  dir_line := l;
  if cls = SharedRead then dir_state := DirShared; else dir_state := DirExclusive; endif;
  WriteOnly(dir_sharers, requester);
  Forward(it);
  if pop then
    PopHead(tracker[current].list);
    FreeIfDone(current);
  endif;
end;

-- Directory update of a write-back or clean evict, forwarded at once
procedure RemoveOrKeep(h: Host; l: Line; keep_shared: boolean);
var others: boolean;
begin
  if dir_state = DirInvalid | dir_line != l then return; endif;
  if OLD_WRITEBACK_RULE then
    if keep_shared & dir_state = DirExclusive & dir_sharers[h] then
      dir_state := DirShared;
      return;
    endif;
  else
    if keep_shared then
      if dir_sharers[h] then dir_state := DirShared; endif;
      return;
    endif;
  endif;
  dir_sharers[h] := false;
  others := AnyHost(dir_sharers);
  if !others then
    dir_state := DirInvalid;
    undefine dir_line;
    undefine dir_sharers;
  endif;
end;

-- Host helpers

procedure PushResponse(h: Host; k: ResponseKind; l: Line; f: boolean);
begin
  if host[h].responses = RESPONSE_SLOTS then error "response queue overflow"; endif;
  host[h].response[host[h].responses].kind := k;
  host[h].response[host[h].responses].line := l;
  if k = RespData then host[h].response[host[h].responses].fresh := f; endif;
  host[h].responses := host[h].responses + 1;
end;

procedure PopResponse(h: Host);
begin
  for i: 0..RESPONSE_SLOTS-2 do
    if i + 1 < host[h].responses then host[h].response[i] := host[h].response[i + 1]; endif;
  endfor;
  host[h].responses := host[h].responses - 1;
  undefine host[h].response[host[h].responses];
end;

procedure SetCache(h: Host; l: Line; s: CacheState; f: boolean);
begin
  host[h].cache[l] := s;
  if s = CacheI then undefine host[h].fresh[l]; else host[h].fresh[l] := f; endif;
end;

function Blocked(h: Host; l: Line): boolean;
begin
  return (host[h].req_busy & host[h].req_line = l)
       | (host[h].wb_busy & host[h].wb_line = l)
       | (host[h].uw_busy & host[h].uw_line = l)
       | ((host[h].snoop = SnoopConflict | host[h].snoop = SnoopHandle) & host[h].snoop_line = l);
end;

procedure IssueReq(h: Host; l: Line; c: ReqClass);
begin
  host[h].req_busy := true;
  host[h].req_stage := InChannel;
  host[h].req_line := l;
  host[h].req_class := c;
  host[h].req_replays := 0;
end;

procedure IssueWriteBack(h: Host; l: Line; keep: boolean; f: boolean);
begin
  host[h].wb_busy := true;
  host[h].wb_stage := InChannel;
  host[h].wb_line := l;
  host[h].wb_keep_shared := keep;
  host[h].wb_fresh := f;
end;

procedure ClearReq(h: Host);
begin
  host[h].req_busy := false;
  undefine host[h].req_stage;
  undefine host[h].req_line;
  undefine host[h].req_class;
  undefine host[h].req_replays;
end;

procedure ClearWriteBack(h: Host);
begin
  host[h].wb_busy := false;
  undefine host[h].wb_stage;
  undefine host[h].wb_line;
  undefine host[h].wb_keep_shared;
  undefine host[h].wb_fresh;
end;

procedure ClearUncachedWrite(h: Host);
begin
  host[h].uw_busy := false;
  undefine host[h].uw_stage;
  undefine host[h].uw_line;
  undefine host[h].uw_replays;
end;

procedure Answer(h: Host);
begin
  host[h].birsp_busy := true;
  host[h].birsp_tag := host[h].snoop_tag;
  host[h].snoop := SnoopNone;
  undefine host[h].snoop_line;
  undefine host[h].snoop_op;
  undefine host[h].snoop_tag;
end;

-- A BIRsp that names a sent snoop of its host is confirmed. A stray BIRsp
-- that names such a snoop cannot be told from the answer, so the stray rule
-- below delivers only strays that name no sent snoop of their host.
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

-- Start state

startstate
begin
  undefine host;
  for h: Host do
    for l: Line do host[h].cache[l] := CacheI; endfor;
    host[h].req_busy := false;
    host[h].wb_busy := false;
    host[h].uw_busy := false;
    host[h].snoop := SnoopNone;
    host[h].conflict_busy := false;
    host[h].birsp_busy := false;
    host[h].responses := 0;
    window[h] := 0;
  endfor;
  undefine dir_line;
  undefine dir_sharers;
  dir_state := DirInvalid;
  undefine tracker;
  for e: Entry do tracker[e].valid := false; endfor;
  undefine overflow;
  overflow.count := 0;
  overflow_turn := false;
  stray_sent := false;
  stray_busy := false;
  undefine stray_host;
  undefine stray_tag;
  for l: Line do memory_fresh[l] := true; endfor;
  undefine mem_queue;
  mem_count := 0;
end;

-- Hosts

ruleset h: Host; l: Line do

  rule "shared read"
    !host[h].req_busy & !host[h].uw_busy & host[h].cache[l] = CacheI & !Blocked(h, l)
  ==> IssueReq(h, l, SharedRead); endrule;

  rule "exclusive read"
    !host[h].req_busy & !host[h].uw_busy & (host[h].cache[l] = CacheI | host[h].cache[l] = CacheS) & !Blocked(h, l)
  ==> IssueReq(h, l, ExclusiveRead); endrule;

  rule "uncached read"
    UNCACHED_READS & !host[h].req_busy & !host[h].uw_busy & host[h].cache[l] = CacheI & !Blocked(h, l)
  ==> IssueReq(h, l, UncachedRead); endrule;

  rule "clean evict"
    !host[h].req_busy & !host[h].uw_busy & (host[h].cache[l] = CacheS | host[h].cache[l] = CacheE) & !Blocked(h, l)
  ==> SetCache(h, l, CacheI, false); IssueReq(h, l, CleanEvict); endrule;

  rule "silent drop"
    (host[h].cache[l] = CacheS | host[h].cache[l] = CacheE) & !Blocked(h, l)
  ==> SetCache(h, l, CacheI, false); endrule;

  rule "store"
    host[h].cache[l] = CacheE
  ==> MakeStale(l); SetCache(h, l, CacheM, true); endrule;

  rule "write-back to invalid"
    !host[h].wb_busy & host[h].cache[l] = CacheM
  ==>
    IssueWriteBack(h, l, false, host[h].fresh[l]);
    SetCache(h, l, CacheI, false);
  endrule;

  rule "write-back to shared"
    !host[h].wb_busy & host[h].cache[l] = CacheM
    & !(host[h].snoop = SnoopHandle & host[h].snoop_line = l & host[h].snoop_op = SnpInv)
  ==>
    IssueWriteBack(h, l, true, host[h].fresh[l]);
    SetCache(h, l, CacheS, host[h].fresh[l]);
  endrule;

  rule "uncached write"
    !host[h].uw_busy & !host[h].req_busy & host[h].cache[l] = CacheI & !Blocked(h, l)
  ==>
    host[h].uw_busy := true;
    host[h].uw_stage := InChannel;
    host[h].uw_line := l;
    host[h].uw_replays := 0;
  endrule;

endruleset;

ruleset h: Host do

  -- Snoop arrives at the host
  rule "receive snoop"
    host[h].snoop = SnoopInFlight
  ==>
    if host[h].req_busy & host[h].req_line = host[h].snoop_line & Caching(host[h].req_class) then
      if host[h].conflict_busy then error "second BIConflict"; endif;
      host[h].conflict_busy := true;
      host[h].conflict_line := host[h].snoop_line;
      host[h].snoop := SnoopConflict;
    else
      host[h].snoop := SnoopHandle;
    endif;
  endrule;

  -- The snoop is answered after the host's own write-back of the line completes
  rule "answer snoop"
    host[h].snoop = SnoopHandle & !host[h].birsp_busy
    & !(host[h].wb_busy & host[h].wb_line = host[h].snoop_line)
    & host[h].cache[host[h].snoop_line] != CacheM
  ==>
    alias l: host[h].snoop_line do
      if host[h].snoop_op = SnpInv then
        SetCache(h, l, CacheI, false);
      elsif host[h].cache[l] = CacheE then
        SetCache(h, l, CacheS, host[h].fresh[l]);
      endif;
    endalias;
    Answer(h);
  endrule;

  rule "answer snoop by dropping"
    host[h].snoop = SnoopHandle & !host[h].birsp_busy
    & !(host[h].wb_busy & host[h].wb_line = host[h].snoop_line)
    & (host[h].cache[host[h].snoop_line] = CacheS | host[h].cache[host[h].snoop_line] = CacheE)
    & host[h].snoop_op = SnpData
  ==>
    SetCache(h, host[h].snoop_line, CacheI, false);
    Answer(h);
  endrule;

  rule "response"
    host[h].responses > 0
  ==>
    alias r: host[h].response[0] do
      switch r.kind
      case RespData:
        if !host[h].req_busy | host[h].req_stage != Forwarded | host[h].req_line != r.line
           | host[h].req_class = CleanEvict then
          error "unexpected data";
        endif;
        if Caching(host[h].req_class) & !r.fresh then error "read returned stale data"; endif;
        if host[h].req_class = SharedRead then
          SetCache(h, r.line, CacheS, true);
        elsif host[h].req_class = ExclusiveRead then
          SetCache(h, r.line, CacheE, true);
        endif;
        ClearReq(h);
      case RespReqDone:
        if !host[h].req_busy | host[h].req_stage != Forwarded | host[h].req_class != CleanEvict then
          error "unexpected clean evict completion";
        endif;
        ClearReq(h);
      case RespWriteBackDone:
        if !host[h].wb_busy | host[h].wb_stage != Forwarded | host[h].wb_line != r.line then
          error "unexpected write-back completion";
        endif;
        ClearWriteBack(h);
      case RespUncachedWriteDone:
        if !host[h].uw_busy | host[h].uw_stage != Forwarded | host[h].uw_line != r.line then
          error "unexpected uncached write completion";
        endif;
        ClearUncachedWrite(h);
      case RespConflictAck:
        if host[h].snoop != SnoopConflict | host[h].conflict_busy then
          error "unexpected BIConflictAck";
        endif;
        host[h].snoop := SnoopHandle;
      endswitch;
    endalias;
    PopResponse(h);
  endrule;

  ruleset t: BITag do
    rule "stray BIRsp"
      STRAY_BIRSPS & !stray_sent
    ==> stray_sent := true; stray_busy := true; stray_host := h; stray_tag := t; endrule;
  endruleset;

endruleset;

-- Slice

ruleset h: Host do

  rule "slice takes Req"
    !overflow_turn & host[h].req_busy & host[h].req_stage = InChannel
  ==>
  var it: Item;
  begin
    if host[h].req_class = CleanEvict then
      RemoveOrKeep(h, host[h].req_line, false);
      host[h].req_stage := Forwarded;
      PushMemory(MemCleanEvict, h, host[h].req_line, false);
    else
      it.host := h;
      it.uncached_write := false;
      Decide(it, DEPTH);
    endif;
  endrule;

  rule "slice takes write-back"
    host[h].wb_busy & host[h].wb_stage = InChannel
  ==>
    RemoveOrKeep(h, host[h].wb_line, host[h].wb_keep_shared);
    host[h].wb_stage := Forwarded;
    PushMemory(MemWriteBack, h, host[h].wb_line, host[h].wb_fresh);
  endrule;

  rule "slice takes uncached write"
    !overflow_turn & host[h].uw_busy & host[h].uw_stage = InChannel
  ==>
  var it: Item;
  begin
    it.host := h;
    it.uncached_write := true;
    Decide(it, DEPTH);
  endrule;

  rule "slice takes BIConflict"
    host[h].conflict_busy
  ==>
    PushMemory(MemConflict, h, host[h].conflict_line, false);
    host[h].conflict_busy := false;
    undefine host[h].conflict_line;
  endrule;

  rule "slice takes BIRsp"
    host[h].birsp_busy
  ==>
    if !Confirm(h, host[h].birsp_tag) then error "answer to a snoop dropped"; endif;
    host[h].birsp_busy := false;
    undefine host[h].birsp_tag;
  endrule;

endruleset;

rule "slice takes stray BIRsp"
  stray_busy & !(host[stray_host].snoop != SnoopNone & stray_tag = host[stray_host].snoop_tag)
  & !(host[stray_host].birsp_busy & stray_tag = host[stray_host].birsp_tag)
==>
  if Confirm(stray_host, stray_tag) then error "stray BIRsp confirmed"; endif;
  stray_busy := false;
  undefine stray_host;
  undefine stray_tag;
endrule;

ruleset e: Entry; h: Host do
  rule "window grant and BISnp"
    tracker[e].valid & tracker[e].to_snoop[h] & window[h] < WINDOW_LIMIT & host[h].snoop = SnoopNone
  ==>
    window[h] := window[h] + 1;
    tracker[e].to_snoop[h] := false;
    host[h].snoop := SnoopInFlight;
    host[h].snoop_line := tracker[e].line;
    host[h].snoop_op := tracker[e].op;
    host[h].snoop_tag := e;
  endrule;
endruleset;

ruleset e: Entry do
  rule "replay list head"
    !overflow_turn & tracker[e].valid & !AcksOutstanding(e) & tracker[e].list.count > 0
  ==>
  var it: Item;
  begin
    it := tracker[e].list.items[0];
    CountReplay(it);
    Decide(it, e);
  endrule;
endruleset;

rule "replay overflow head"
  overflow_turn
==>
var it: Item;
begin
  it := overflow.items[0];
  PopHead(overflow);
  CountReplay(it);
  Decide(it, DEPTH);
  if overflow.count = 0 | FreeEntry() = DEPTH then overflow_turn := false; endif;
endrule;

-- Memory

rule "memory serves"
  mem_count > 0
==>
  alias m: mem_queue[0] do
    switch m.kind
    case MemRead, MemUncachedRead:
      if !memory_fresh[m.line] then error "memory read while a newer copy is cached"; endif;
      PushResponse(m.host, RespData, m.line, memory_fresh[m.line]);
    case MemWriteBack:
      memory_fresh[m.line] := m.fresh;
      PushResponse(m.host, RespWriteBackDone, m.line, false);
    case MemUncachedWrite:
      MakeStale(m.line);
      memory_fresh[m.line] := true;
      PushResponse(m.host, RespUncachedWriteDone, m.line, false);
    case MemCleanEvict:
      PushResponse(m.host, RespReqDone, m.line, false);
    case MemConflict:
      PushResponse(m.host, RespConflictAck, m.line, false);
    endswitch;
  endalias;
  for i: 0..MEM_SLOTS-2 do
    if i + 1 < mem_count then mem_queue[i] := mem_queue[i + 1]; endif;
  endfor;
  mem_count := mem_count - 1;
  undefine mem_queue[mem_count];
endrule;

-- Properties

function Recorded(h: Host; l: Line): boolean;
var e: EntryOrNone;
begin
  if dir_state != DirInvalid & dir_line = l & dir_sharers[h] then return true; endif;
  e := EntryOf(l);
  if e != DEPTH then return tracker[e].ack[h]; endif;
  return false;
end;

function DataOnTheWay(h: Host; l: Line): boolean;
begin
  for i: 0..RESPONSE_SLOTS-1 do
    if i < host[h].responses & host[h].response[i].kind = RespData & host[h].response[i].line = l
       & host[h].req_busy & Caching(host[h].req_class) then
      return true;
    endif;
  endfor;
  for i: 0..MEM_SLOTS-1 do
    if i < mem_count & mem_queue[i].kind = MemRead & mem_queue[i].host = h & mem_queue[i].line = l then
      return true;
    endif;
  endfor;
  return false;
end;

invariant "one exclusive owner and no sharer beside it"
  forall l: Line do
    forall h: Host do
      (host[h].cache[l] = CacheE | host[h].cache[l] = CacheM) ->
        forall g: Host do g = h | host[g].cache[l] = CacheI endforall
    endforall
  endforall;

invariant "every cached or arriving copy is recorded"
  forall l: Line do
    forall h: Host do
      (host[h].cache[l] != CacheI | DataOnTheWay(h, l)) -> Recorded(h, l)
    endforall
  endforall;

invariant "every cached copy holds the last write"
  forall l: Line do
    forall h: Host do
      host[h].cache[l] != CacheI -> host[h].fresh[l]
    endforall
  endforall;

invariant "directory way is well formed"
  dir_state = DirInvalid |
  (AnyHost(dir_sharers) &
   (dir_state = DirExclusive ->
      forall g: Host do forall k: Host do (dir_sharers[g] & dir_sharers[k]) -> g = k endforall endforall));

invariant "a snoop at a host holds its window"
  forall h: Host do
    host[h].snoop != SnoopNone -> window[h] = 1
  endforall;

liveness "the block can always drain"
  forall h: Host do !host[h].req_busy & !host[h].wb_busy & !host[h].uw_busy & host[h].snoop = SnoopNone endforall
  & forall e: Entry do !tracker[e].valid endforall;
