-- Quilcene-SF message protocol, release 1.1: two hosts, one slice with a two-way set

const
  -- Two sizes. The two-way size (lines 0 to 2 in one set of two ways, two
  -- tracker entries) checks victim choice, the cap and the wait lists, and
  -- takes a window grant or withdrawal as one step. The one-way size (lines
  -- 0 and 1 in one way, one entry) checks the withdrawal, the late grants
  -- and BIRsps that meet them, with the other slices holding counts.
  ONE_WAY: false;

  HOSTS: 2;
  LINES: (ONE_WAY ? 2 : 3);
  WAYS: (ONE_WAY ? 1 : 2);
  DEPTH: (ONE_WAY ? 1 : 2);
  LIST_SLOTS: 4;
  MEM_SLOTS: 8;
  RESPONSE_SLOTS: 4;
  WINDOW_LIMIT: 1;
  HOST_CAP: 1;
  REPLAY_LIMIT: 3;

  LATE_GRANTS: ONE_WAY;
  OTHER_SLICES: ONE_WAY;
  UNSENT_STRAYS: ONE_WAY;

  -- A silent drop leaves a sharer in the directory that no cache holds, and
  -- multiplies the states. Lines leave a cache only by a snoop.
  SILENT_DROPS: false;

  -- The drain check needs a second pass over every state, which at the
  -- two-way size takes far longer than the search.
  DRAIN_CHECK: ONE_WAY;

  -- With two ways and two entries a waiting request can be passed by
  -- another host's request of its line again and again, so the replay bound
  -- holds at the one-way size only.
  REPLAY_BOUND: ONE_WAY;

  -- Uncached reads take the read path of the other classes and double the
  -- states, so the committed run leaves them out.
  UNCACHED_READS: false;

  -- A stray BIRsp doubles the states and makes the drain check too slow,
  -- so the committed run leaves strays to the pipeline model. The one-way
  -- size delivers one BIRsp for the withdrawn snoop instead.
  STRAY_BIRSPS: false;

  -- Stores, write-backs, clean evicts, upgrades and uncached writes are
  -- release 1.0 behaviour that its own model checks. Each multiplies the
  -- states of release 1.1 beyond the time limit, so both sizes leave them out.
  STORES: false;
  CLEAN_EVICTS: false;
  UPGRADES: false;
  UNCACHED_WRITES: false;
  SHARED_WRITEBACKS: false;
  DIRECT_MEMORY: !(STORES | UNCACHED_WRITES);

  -- Each switch breaks one rule on purpose to show that a check fails.
  -- The committed model keeps them all false.
  OLD_WRITEBACK_RULE: false;
  OLD_CONFIRM_RULE: false;
  FORWARD_WITHOUT_WAIT: false;
  HOLD_OWN_LIST: false;
  LOSE_OVERFLOW_WAKE: false;
  RETURN_AT_ONCE: false;
  CAP_IGNORES_HELD: false;

type
  Host: scalarset(HOSTS);
  Line: scalarset(LINES);
  Way: 0..WAYS-1;
  WayOrNone: 0..WAYS;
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
  WindowStage: enum { WinIdle, WinAsking, WinLate };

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

  dir: array [Way] of record
    state: DirState;
    line: Line;
    sharers: HostSet;
  end;
  dir_oldest: Way;

  tracker: array [Entry] of TrackerEntry;
  overflow: ItemList;
  overflow_turn: boolean;
  host_list: array [Host] of ItemList;
  marked: array [Host] of boolean;
  held: array [Host] of boolean;

  -- window request register of the slice and its copy in the spine
  win_stage: WindowStage;
  win_entry: Entry;
  win_host: Host;
  spine_request: boolean;
  grant_in_flight: boolean;
  window: array [Host] of 0..WINDOW_LIMIT;
  elsewhere: array [Host] of boolean;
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

procedure TailToHead(var list: ItemList);
var it: Item;
begin
  it := list.items[list.count - 1];
  for i: 0..LIST_SLOTS-1 do
    if LIST_SLOTS - 1 - i > 0 & LIST_SLOTS - 1 - i < list.count then
      list.items[LIST_SLOTS - 1 - i] := list.items[LIST_SLOTS - 2 - i];
    endif;
  endfor;
  list.items[0] := it;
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

-- Directory ways

function WayOf(l: Line): WayOrNone;
begin
  for w: Way do
    if dir[w].state != DirInvalid & dir[w].line = l then return w; endif;
  endfor;
  return WAYS;
end;

function FreeWay(): WayOrNone;
begin
  for w: Way do
    if dir[w].state = DirInvalid then return w; endif;
  endfor;
  return WAYS;
end;

procedure InvalidateWay(w: Way);
begin
  dir[w].state := DirInvalid;
  undefine dir[w].line;
  undefine dir[w].sharers;
  undefine dir_oldest;
end;

procedure WriteWay(w: Way; l: Line; st: DirState; s: HostSet);
begin
  dir[w].state := st;
  dir[w].line := l;
  dir[w].sharers := s;
end;

function SharedByHeld(w: Way): boolean;
begin
  for g: Host do
    if dir[w].sharers[g] & held[g] then return true; endif;
  endfor;
  return false;
end;

-- Victim of a full set. The flags come before the age comparison: a held
-- requester takes a line of its own, and every requester passes over lines
-- that a held host shares. Ties go to the oldest way.
function VictimRank(w: Way; requester: Host): 0..3;
var rank: 0..3;
begin
  rank := 0;
  if held[requester] & dir[w].sharers[requester] then rank := rank + 2; endif;
  if !SharedByHeld(w) then rank := rank + 1; endif;
  return rank;
end;

function ChooseVictim(requester: Host): Way;
var best: Way;
begin
  best := dir_oldest;
  for w: Way do
    if VictimRank(w, requester) > VictimRank(best, requester) then best := w; endif;
  endfor;
  return best;
end;

-- Per-host cap

function WaitingOn(h: Host): 0..DEPTH;
var n: 0..DEPTH;
begin
  n := 0;
  for e: Entry do
    if tracker[e].valid & tracker[e].ack[h] then n := n + 1; endif;
  endfor;
  return n;
end;

function AtCap(h: Host): boolean;
begin
  return held[h] & WaitingOn(h) >= HOST_CAP;
end;

-- The cap as the decision applies it
function ParksOn(h: Host): boolean;
begin
  return AtCap(h) & !CAP_IGNORES_HELD;
end;

function Capped(s: HostSet): boolean;
begin
  for g: Host do
    if s[g] & ParksOn(g) then return true; endif;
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

procedure PushResponse(h: Host; k: ResponseKind; l: Line; f: boolean);
begin
  if host[h].responses = RESPONSE_SLOTS then error "response queue overflow"; endif;
  host[h].response[host[h].responses].kind := k;
  host[h].response[host[h].responses].line := l;
  if k = RespData then host[h].response[host[h].responses].fresh := f; endif;
  host[h].responses := host[h].responses + 1;
end;

procedure Serve(m: MemRequest);
begin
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
end;

-- Memory serves at once where it holds no data rule, since it is then
-- only a delay in the order of the response path.
procedure PushMemory(k: MemKind; h: Host; l: Line; f: boolean);
var m: MemRequest;
begin
  if DIRECT_MEMORY then
    m.kind := k;
    m.host := h;
    m.line := l;
    if k = MemWriteBack then m.fresh := f; endif;
    Serve(m);
    return;
  endif;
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
  if !REPLAY_BOUND then return; endif;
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
  for g: Host do
    if snooped[g] & AtCap(g) then error "a new entry waits on a host at its cap"; endif;
  endfor;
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
-- request or one replayed from the overflow list or a host's wait list.

-- A caching miss replayed from the list of its victim's entry evicts that
-- victim even when its own line has an entry, once that entry has all its
-- BIRsps.
function EvictsCurrent(it: Item; current: EntryOrNone): boolean;
begin
  if current = DEPTH | it.uncached_write then return false; endif;
  if !Caching(host[it.host].req_class) then return false; endif;
  if WayOf(ItemLine(it)) != WAYS | FreeWay() != WAYS then return false; endif;
  return dir[ChooseVictim(it.host)].line = tracker[current].line;
end;

procedure Leave(current: EntryOrNone);
begin
  if current != DEPTH then
    PopHead(tracker[current].list);
    FreeIfDone(current);
  endif;
end;

-- A request that would make an entry wait on a host at its cap waits on
-- that host's own list. A snoop set with two such hosts takes the first.
procedure ParkOnHost(it: Item; s: HostSet);
var parked: boolean;
begin
  parked := false;
  for g: Host do
    if !parked & s[g] & ParksOn(g) then
      Append(host_list[g], it);
      parked := true;
    endif;
  endfor;
  Park(it);

  -- Parked requests can be passed (their order is free), so the replay
  -- bound restarts at each park.
  if REPLAY_BOUND then
    if it.uncached_write then host[it.host].uw_replays := 0; else host[it.host].req_replays := 0; endif;
  endif;
end;

procedure UpdateWay(w: Way; st: DirState; s: HostSet);
begin
  if st = DirInvalid then
    InvalidateWay(w);
  else
    dir[w].state := st;
    dir[w].sharers := s;
  endif;
end;

procedure Decide(it: Item; current: EntryOrNone);
var
  l: Line;
  requester: Host;
  cls: ReqClass;
  w: WayOrNone;
  hit: boolean;
  snooped: HostSet;
  op: SnoopOp;
  new_state: DirState;
  new_sharers: HostSet;
  owner: Host;
  pending: EntryOrNone;
  free: EntryOrNone;
  victim_way: WayOrNone;
  victim: Line;
  evicts: boolean;
  own: HostSet;
  pop: boolean;
begin
  l := ItemLine(it);
  requester := it.host;
  if !it.uncached_write then cls := host[requester].req_class; endif;

  -- Pending line
  pending := EntryOf(l);
  if pending != DEPTH & pending != current & !(FORWARD_WITHOUT_WAIT & current = DEPTH)
     & (AcksOutstanding(pending) | !EvictsCurrent(it, current)) then
    Park(it);
    Append(tracker[pending].list, it);
    Leave(current);
    return;
  endif;

  pop := current != DEPTH;
  w := WayOf(l);
  hit := w != WAYS;
  for g: Host do snooped[g] := false; endfor;
  op := SnpData;
  WriteOnly(own, requester);

  if hit then
    new_state := dir[w].state;
    new_sharers := dir[w].sharers;
    if dir[w].state = DirExclusive then
      for g: Host do if dir[w].sharers[g] then owner := g; endif; endfor;
    endif;

    -- Directory update of the class
    if it.uncached_write then
      for g: Host do snooped[g] := dir[w].sharers[g]; endfor;
      op := SnpInv;
      new_state := DirInvalid;
    elsif cls = SharedRead then
      if dir[w].state = DirExclusive & owner != requester then
        snooped[owner] := true;
        new_state := DirShared;
        new_sharers[requester] := true;
      elsif dir[w].state = DirShared then
        new_sharers[requester] := true;
      endif;
    elsif cls = ExclusiveRead then
      for g: Host do snooped[g] := dir[w].sharers[g] & g != requester; endfor;
      op := SnpInv;
      new_state := DirExclusive;
      WriteOnly(new_sharers, requester);
    else
      if dir[w].state = DirExclusive & owner != requester then
        snooped[owner] := true;
        new_state := DirShared;
      endif;
    endif;

    -- A held requester at its cap records no new line
    if !it.uncached_write & Caching(cls) & !dir[w].sharers[requester] & Capped(own) then
      ParkOnHost(it, own);
      Leave(current);
      return;
    endif;
    if !it.uncached_write & Caching(cls) & !dir[w].sharers[requester] & AtCap(requester) then
      error "a host at its cap is recorded in a new way";
    endif;

    if AnyHost(snooped) then
      if Capped(snooped) & !(current != DEPTH & tracker[current].line = l) then
        ParkOnHost(it, snooped);
        Leave(current);
        return;
      endif;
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
            Leave(current);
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

      UpdateWay(w, new_state, new_sharers);
      if pop then Leave(current); endif;
      return;
    endif;

    -- No snoop, forward at the decision
    UpdateWay(w, new_state, new_sharers);
    Forward(it);
    Leave(current);
    return;
  endif;

  -- Miss
  if it.uncached_write | !Caching(cls) then
    Forward(it);
    Leave(current);
    return;
  endif;

  victim_way := FreeWay();
  evicts := victim_way = WAYS;
  if evicts then
    victim_way := ChooseVictim(requester);
    victim := dir[victim_way].line;
    if !(current != DEPTH & tracker[current].line = victim) then
      pending := EntryOf(victim);
      if pending != DEPTH then
        Park(it);
        Append(tracker[pending].list, it);
        Leave(current);
        return;
      endif;
    endif;
  endif;

  -- A held requester at its cap records no new line
  if Capped(own) then
    ParkOnHost(it, own);
    Leave(current);
    return;
  endif;
  if AtCap(requester) then error "a host at its cap is recorded in a new way"; endif;

  if evicts then
    if current != DEPTH & tracker[current].line = victim then
      -- Evict the pending victim from its own entry. A re-arm takes no new
      -- entry, so only the rule above can park it.
      for g: Host do tracker[current].ack[g] := dir[victim_way].sharers[g]; endfor;
      tracker[current].to_snoop := tracker[current].ack;
      tracker[current].op := SnpInv;
    else
      free := FreeEntry();
      if Capped(dir[victim_way].sharers) then
        ParkOnHost(it, dir[victim_way].sharers);
        Leave(current);
        return;
      elsif free = DEPTH & HOLD_OWN_LIST & pop then
        return;
      elsif free = DEPTH then
        Park(it);
        Append(overflow, it);
        Leave(current);
        return;
      endif;
      Allocate(free, victim, dir[victim_way].sharers, SnpInv);
    endif;
  endif;

  WriteOnly(new_sharers, requester);
  if cls = SharedRead then
    WriteWay(victim_way, l, DirShared, new_sharers);
  else
    WriteWay(victim_way, l, DirExclusive, new_sharers);
  endif;
  if FreeWay() = WAYS then dir_oldest := WAYS - 1 - victim_way; endif;
  Forward(it);
  Leave(current);
end;

-- Directory update of a write-back or clean evict, forwarded at once
procedure RemoveOrKeep(h: Host; l: Line; keep_shared: boolean);
var
  w: WayOrNone;
  others: boolean;
begin
  w := WayOf(l);
  if w = WAYS then return; endif;
  if OLD_WRITEBACK_RULE then
    if keep_shared & dir[w].state = DirExclusive & dir[w].sharers[h] then
      dir[w].state := DirShared;
      return;
    endif;
  else
    if keep_shared then
      if dir[w].sharers[h] then dir[w].state := DirShared; endif;
      return;
    endif;
  endif;
  dir[w].sharers[h] := false;
  others := AnyHost(dir[w].sharers);
  if !others then InvalidateWay(w); endif;
end;

-- Host helpers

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

-- The snoop in the window request register, asking or withdrawn, is unsent.
function Unsent(h: Host; t: BITag): boolean;
begin
  return win_stage != WinIdle & win_host = h & win_entry = t;
end;

-- A BIRsp that names a sent snoop of its host is confirmed. A stray BIRsp
-- that names such a snoop cannot be told from the answer, so the stray rule
-- below delivers only strays that name no sent snoop of their host.
function Sent(h: Host; t: BITag): boolean;
begin
  if t < DEPTH then
    if tracker[t].valid then
      return tracker[t].ack[h] & (OLD_CONFIRM_RULE | (!tracker[t].to_snoop[h] & !Unsent(h, t)));
    endif;
  endif;
  return false;
end;

function Confirm(h: Host; t: BITag): boolean;
begin
  if Sent(h, t) then
    tracker[t].ack[h] := false;
    if WaitingOn(h) = 0 then held[h] := false; endif;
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
    elsewhere[h] := false;
    marked[h] := false;
    held[h] := false;
    undefine host_list[h];
    host_list[h].count := 0;
  endfor;
  undefine dir;
  for w: Way do dir[w].state := DirInvalid; endfor;
  undefine dir_oldest;
  undefine tracker;
  for e: Entry do tracker[e].valid := false; endfor;
  undefine overflow;
  overflow.count := 0;
  overflow_turn := false;
  win_stage := WinIdle;
  undefine win_entry;
  undefine win_host;
  spine_request := false;
  grant_in_flight := false;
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
    !host[h].req_busy & !host[h].uw_busy & (host[h].cache[l] = CacheI | (UPGRADES & host[h].cache[l] = CacheS)) & !Blocked(h, l)
  ==> IssueReq(h, l, ExclusiveRead); endrule;

  rule "uncached read"
    UNCACHED_READS & !host[h].req_busy & !host[h].uw_busy & host[h].cache[l] = CacheI & !Blocked(h, l)
  ==> IssueReq(h, l, UncachedRead); endrule;

  rule "clean evict"
    CLEAN_EVICTS & !host[h].req_busy & !host[h].uw_busy & (host[h].cache[l] = CacheS | host[h].cache[l] = CacheE) & !Blocked(h, l)
  ==> SetCache(h, l, CacheI, false); IssueReq(h, l, CleanEvict); endrule;

  rule "silent drop"
    SILENT_DROPS & (host[h].cache[l] = CacheS | host[h].cache[l] = CacheE) & !Blocked(h, l)
  ==> SetCache(h, l, CacheI, false); endrule;

  rule "store"
    STORES & host[h].cache[l] = CacheE
  ==> MakeStale(l); SetCache(h, l, CacheM, true); endrule;

  rule "write-back to invalid"
    !host[h].wb_busy & host[h].cache[l] = CacheM
  ==>
    IssueWriteBack(h, l, false, host[h].fresh[l]);
    SetCache(h, l, CacheI, false);
  endrule;

  rule "write-back to shared"
    SHARED_WRITEBACKS & !host[h].wb_busy & host[h].cache[l] = CacheM
    & !(host[h].snoop = SnoopHandle & host[h].snoop_line = l & host[h].snoop_op = SnpInv)
  ==>
    IssueWriteBack(h, l, true, host[h].fresh[l]);
    SetCache(h, l, CacheS, host[h].fresh[l]);
  endrule;

  rule "uncached write"
    UNCACHED_WRITES & !host[h].uw_busy & !host[h].req_busy & host[h].cache[l] = CacheI & !Blocked(h, l)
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

  -- A BIRsp that names the snoop in the window request register, while it
  -- asks or in the late-grant cycles after its withdrawal.
  rule "stray BIRsp for the unsent snoop"
    UNSENT_STRAYS & !stray_sent & win_stage != WinIdle & win_host = h
  ==> stray_sent := true; stray_busy := true; stray_host := h; stray_tag := win_entry; endrule;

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

-- Window

-- The slice takes the first entry at or after a start pointer that each
-- withdrawal moves on, and that entry's lowest unmarked host. The model
-- lets any entry and any unmarked host go next, which holds both that order
-- and release 1.0's lowest index, and keeps the pointer out of the state.
procedure Withdraw(e: Entry; h: Host);
begin
  marked[h] := true;
  held[h] := true;
end;

ruleset e: Entry; h: Host do
  rule "slice asks for a window grant"
    LATE_GRANTS & win_stage = WinIdle & tracker[e].valid & tracker[e].to_snoop[h] & !marked[h]
  ==>
    tracker[e].to_snoop[h] := false;
    win_stage := WinAsking;
    win_entry := e;
    win_host := h;
    spine_request := true;
  endrule;

  rule "slice is granted and sends the BISnp"
    !LATE_GRANTS & tracker[e].valid & tracker[e].to_snoop[h] & !marked[h]
    & window[h] < WINDOW_LIMIT
  ==>
    if host[h].snoop != SnoopNone then error "second BISnp at a host"; endif;
    window[h] := window[h] + 1;
    tracker[e].to_snoop[h] := false;
    host[h].snoop := SnoopInFlight;
    host[h].snoop_line := tracker[e].line;
    host[h].snoop_op := tracker[e].op;
    host[h].snoop_tag := e;
  endrule;

  rule "slice withdraws and marks the host"
    !LATE_GRANTS & tracker[e].valid & tracker[e].to_snoop[h] & !marked[h]
    & window[h] = WINDOW_LIMIT
  ==>
    Withdraw(e, h);
  endrule;
endruleset;

rule "spine grants"
  spine_request & window[win_host] < WINDOW_LIMIT
==>
  window[win_host] := window[win_host] + 1;
  spine_request := false;
  grant_in_flight := true;
endrule;

-- The bound runs out only while the host is at its limit, because below it
-- the spine grants within the bound.
rule "slice withdraws its window request"
  win_stage = WinAsking & window[win_host] = WINDOW_LIMIT
==>
  win_stage := WinLate;
  Withdraw(win_entry, win_host);
  if RETURN_AT_ONCE then tracker[win_entry].to_snoop[win_host] := true; endif;
endrule;

rule "spine sees the withdrawal"
  spine_request & win_stage = WinLate
==>
  spine_request := false;
endrule;

rule "slice captures a grant and sends the BISnp"
  grant_in_flight
==>
  if win_stage = WinIdle then error "window grant without a request"; endif;
  alias h: win_host do
    if host[h].snoop != SnoopNone then error "second BISnp at a host"; endif;
    host[h].snoop := SnoopInFlight;
    host[h].snoop_line := tracker[win_entry].line;
    host[h].snoop_op := tracker[win_entry].op;
    host[h].snoop_tag := win_entry;
  endalias;
  grant_in_flight := false;
  win_stage := WinIdle;
  undefine win_entry;
  undefine win_host;
endrule;

-- The late-grant cycles end once no grant can still arrive.
rule "late-grant cycles end"
  win_stage = WinLate & !spine_request & !grant_in_flight
==>
  if !RETURN_AT_ONCE then tracker[win_entry].to_snoop[win_host] := true; endif;
  win_stage := WinIdle;
  undefine win_entry;
  undefine win_host;
endrule;

-- One timer for the mask, so every mark clears at once.
rule "mark timer expires"
  exists h: Host do marked[h] endexists
==>
  for h: Host do marked[h] := false; endfor;
endrule;

ruleset h: Host do

  -- Another slice takes a count only while this one asks, so that the
  -- agent cannot hide a deadlock by taking and giving back counts forever.
  rule "another slice is granted"
    OTHER_SLICES & !elsewhere[h] & window[h] < WINDOW_LIMIT & win_stage = WinAsking
  ==> window[h] := window[h] + 1; elsewhere[h] := true; endrule;

  rule "another slice's snoop is answered"
    elsewhere[h]
  ==> window[h] := window[h] - 1; elsewhere[h] := false; endrule;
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

ruleset h: Host do
  rule "replay a host's wait list"
    !overflow_turn & host_list[h].count > 0 & !AtCap(h)
  ==>
  var it: Item;
  var before: ListCount;
  begin
    it := host_list[h].items[0];
    PopHead(host_list[h]);
    before := host_list[h].count;
    Decide(it, DEPTH);
    -- Parked on the same host again, it keeps its place at the head
    if host_list[h].count > before then TailToHead(host_list[h]); endif;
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
  Serve(mem_queue[0]);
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
  for w: Way do
    if dir[w].state != DirInvalid & dir[w].line = l & dir[w].sharers[h] then return true; endif;
  endfor;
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
  forall w: Way do
    dir[w].state = DirInvalid |
    (AnyHost(dir[w].sharers) &
     (dir[w].state = DirExclusive ->
        forall g: Host do forall k: Host do (dir[w].sharers[g] & dir[w].sharers[k]) -> g = k endforall endforall))
  endforall;

invariant "a line has at most one way"
  forall v: Way do forall w: Way do
    (v != w & dir[v].state != DirInvalid & dir[w].state != DirInvalid) -> dir[v].line != dir[w].line
  endforall endforall;

-- Every count is a granted snoop that is on its way, at its host, or whose
-- BIRsp is on its way, or a count of another slice.
function Granted(h: Host): 0..4;
var n: 0..4;
begin
  n := 0;
  if host[h].snoop != SnoopNone then n := n + 1; endif;
  if host[h].birsp_busy then n := n + 1; endif;
  if grant_in_flight then
    if win_host = h then n := n + 1; endif;
  endif;
  if elsewhere[h] then n := n + 1; endif;
  return n;
end;

invariant "the window count is the granted snoops"
  forall h: Host do window[h] = Granted(h) endforall;

invariant "a held host has an entry waiting on it"
  forall h: Host do held[h] -> WaitingOn(h) > 0 endforall;

invariant "a host still to be snooped owes a BIRsp"
  forall e: Entry do forall h: Host do
    (tracker[e].valid & tracker[e].to_snoop[h]) -> tracker[e].ack[h]
  endforall endforall;

invariant "the unsent snoop owes a BIRsp and is not also to be snooped"
  win_stage != WinIdle ->
    (tracker[win_entry].valid & tracker[win_entry].ack[win_host] & !tracker[win_entry].to_snoop[win_host]);

liveness "the block can always drain"
  !DRAIN_CHECK | forall h: Host do !host[h].req_busy & !host[h].wb_busy & !host[h].uw_busy & host[h].snoop = SnoopNone endforall
  & forall e: Entry do !tracker[e].valid endforall;

-- Reached cases of release 1.1
cover "a grant is in flight for a withdrawn request"
  !LATE_GRANTS | win_stage = WinLate & grant_in_flight;

cover "a BIRsp for the withdrawn snoop while the spine still holds the request"
  !UNSENT_STRAYS | stray_busy & win_stage = WinLate & spine_request & stray_host = win_host & stray_tag = win_entry;

cover "a BIRsp for the withdrawn snoop while a late grant is in flight"
  !UNSENT_STRAYS | stray_busy & win_stage = WinLate & grant_in_flight & stray_host = win_host & stray_tag = win_entry;

cover "a request waits on a host's own list"
  exists h: Host do host_list[h].count > 0 endexists;

cover "a marked host has a request outstanding"
  exists h: Host do marked[h] & host[h].req_busy endexists;

cover "a held host that is no longer marked has a request outstanding"
  exists h: Host do held[h] & !marked[h] & host[h].req_busy endexists;

cover "a held host reads a new line into a full set with one line of its own"
  ONE_WAY | exists h: Host do
    held[h] & host[h].req_busy & host[h].req_stage = InChannel & WayOf(host[h].req_line) = WAYS
    & FreeWay() = WAYS
    & exists w: Way do dir[w].sharers[h] endexists
    & exists w: Way do !dir[w].sharers[h] endexists
  endexists;

cover "another host reads a new line into a full set with one line of a held host"
  ONE_WAY | exists h: Host do
    !held[h] & host[h].req_busy & host[h].req_stage = InChannel & WayOf(host[h].req_line) = WAYS
    & FreeWay() = WAYS
    & exists w: Way do SharedByHeld(w) endexists
    & exists w: Way do !SharedByHeld(w) endexists
  endexists;
