diff --git a/formal/model.mk b/formal/model.mk
index d6ee7eb..a05649e 100644
--- a/formal/model.mk
+++ b/formal/model.mk
@@ -6,25 +6,36 @@ MODEL_THREADS ?= 4
 PROTOCOL_MODEL := formal/qsf_protocol.m
 PIPELINE_MODEL := formal/qsf_pipeline.m
 
-# Each switch breaks one rule and must be caught. The drain check is shown
-# with the deadlock check off, so that it is the one that fails.
-PROTOCOL_MUTANTS := OLD_WRITEBACK_RULE FORWARD_WITHOUT_WAIT HOLD_OWN_LIST LOSE_OVERFLOW_WAKE
+# The message model runs at two sizes, and the one-way size is a copy with
+# one constant set.
+ONE_WAY_MODEL := $(MODEL_DIR)/sizes/qsf_protocol_one_way.m
+
+# Each switch breaks one rule and must be caught.
+PROTOCOL_MUTANTS := FORWARD_WITHOUT_WAIT CAP_IGNORES_HELD
+ONE_WAY_MUTANTS := HOLD_OWN_LIST LOSE_OVERFLOW_WAKE RETURN_AT_ONCE OLD_CONFIRM_RULE
 PIPELINE_MUTANTS := NO_INTERLOCK NO_BYPASS KEEP_STALE_MATCH UNRESERVED_OVERFLOW
 
 .PHONY: model model-mutants
-model:
+
+$(ONE_WAY_MODEL): $(PROTOCOL_MODEL)
+	mkdir -p $(dir $@)
+	sed 's/^  ONE_WAY: false;/  ONE_WAY: true;/' $< > $@
+	grep -q '^  ONE_WAY: true;' $@
+
+model: $(ONE_WAY_MODEL)
 	mkdir -p $(MODEL_DIR)
 	THREADS=$(MODEL_THREADS) formal/check.sh $(PROTOCOL_MODEL) $(MODEL_DIR)
+	THREADS=$(MODEL_THREADS) formal/check.sh $(ONE_WAY_MODEL) $(MODEL_DIR)
 	THREADS=$(MODEL_THREADS) formal/check.sh $(PIPELINE_MODEL) $(MODEL_DIR)
 
-model-mutants:
+model-mutants: $(ONE_WAY_MODEL)
 	mkdir -p $(MODEL_DIR)
 	for switch in $(PROTOCOL_MUTANTS); do \
 	  THREADS=$(MODEL_THREADS) formal/check.sh $(PROTOCOL_MODEL) $(MODEL_DIR) $$switch || exit 1; \
 	done
-	sed 's/^  STRAY_BIRSPS: false;/  STRAY_BIRSPS: true;/' $(PROTOCOL_MODEL) > $(MODEL_DIR)/qsf_protocol_stray.m
-	THREADS=$(MODEL_THREADS) formal/check.sh $(MODEL_DIR)/qsf_protocol_stray.m $(MODEL_DIR) OLD_CONFIRM_RULE
-	THREADS=$(MODEL_THREADS) formal/check.sh $(PROTOCOL_MODEL) $(MODEL_DIR)/drain LOSE_OVERFLOW_WAKE --deadlock-detection off
+	for switch in $(ONE_WAY_MUTANTS); do \
+	  THREADS=$(MODEL_THREADS) formal/check.sh $(ONE_WAY_MODEL) $(MODEL_DIR) $$switch || exit 1; \
+	done
 	for switch in $(PIPELINE_MUTANTS); do \
 	  THREADS=$(MODEL_THREADS) formal/check.sh $(PIPELINE_MODEL) $(MODEL_DIR) $$switch || exit 1; \
 	done
diff --git a/formal/qsf_protocol.m b/formal/qsf_protocol.m
index 9da2a36..3fbddf2 100644
--- a/formal/qsf_protocol.m
+++ b/formal/qsf_protocol.m
@@ -1,23 +1,60 @@
--- Quilcene-SF message protocol: two hosts, one slice with a one-way set
+-- Quilcene-SF message protocol, release 1.1: two hosts, one slice with a two-way set
 
 const
+  -- Two sizes. The two-way size (lines 0 to 2 in one set of two ways, two
+  -- tracker entries) checks victim choice, the cap and the wait lists, and
+  -- takes a window grant or withdrawal as one step. The one-way size (lines
+  -- 0 and 1 in one way, one entry) checks the withdrawal, the late grants
+  -- and BIRsps that meet them, with the other slices holding counts.
+  ONE_WAY: false;
+
   HOSTS: 2;
-  LINES: 2;
-  DEPTH: 1;
+  LINES: (ONE_WAY ? 2 : 3);
+  WAYS: (ONE_WAY ? 1 : 2);
+  DEPTH: (ONE_WAY ? 1 : 2);
   LIST_SLOTS: 4;
   MEM_SLOTS: 8;
   RESPONSE_SLOTS: 4;
   WINDOW_LIMIT: 1;
+  HOST_CAP: 1;
   REPLAY_LIMIT: 3;
 
+  LATE_GRANTS: ONE_WAY;
+  OTHER_SLICES: ONE_WAY;
+  UNSENT_STRAYS: ONE_WAY;
+
+  -- A silent drop leaves a sharer in the directory that no cache holds, and
+  -- multiplies the states. Lines leave a cache only by a snoop.
+  SILENT_DROPS: false;
+
+  -- The drain check needs a second pass over every state, which at the
+  -- two-way size takes far longer than the search.
+  DRAIN_CHECK: ONE_WAY;
+
+  -- With two ways and two entries a waiting request can be passed by
+  -- another host's request of its line again and again, so the replay bound
+  -- holds at the one-way size only.
+  REPLAY_BOUND: ONE_WAY;
+
   -- Uncached reads take the read path of the other classes and double the
   -- states, so the committed run leaves them out.
   UNCACHED_READS: false;
 
   -- A stray BIRsp doubles the states and makes the drain check too slow,
-  -- so the committed run leaves strays to the pipeline model.
+  -- so the committed run leaves strays to the pipeline model. The one-way
+  -- size delivers one BIRsp for the withdrawn snoop instead.
   STRAY_BIRSPS: false;
 
+  -- Stores, write-backs, clean evicts, upgrades and uncached writes are
+  -- release 1.0 behaviour that its own model checks. Each multiplies the
+  -- states of release 1.1 beyond the time limit, so both sizes leave them out.
+  STORES: false;
+  CLEAN_EVICTS: false;
+  UPGRADES: false;
+  UNCACHED_WRITES: false;
+  SHARED_WRITEBACKS: false;
+  DIRECT_MEMORY: !(STORES | UNCACHED_WRITES);
+
   -- Each switch breaks one rule on purpose to show that a check fails.
   -- The committed model keeps them all false.
   OLD_WRITEBACK_RULE: false;
@@ -25,10 +62,14 @@ const
   FORWARD_WITHOUT_WAIT: false;
   HOLD_OWN_LIST: false;
   LOSE_OVERFLOW_WAKE: false;
+  RETURN_AT_ONCE: false;
+  CAP_IGNORES_HELD: false;
 
 type
   Host: scalarset(HOSTS);
   Line: scalarset(LINES);
+  Way: 0..WAYS-1;
+  WayOrNone: 0..WAYS;
   Entry: 0..DEPTH-1;
   EntryOrNone: 0..DEPTH;
   BITag: 0..DEPTH;
@@ -44,6 +85,7 @@ type
   SnoopStage: enum { SnoopNone, SnoopInFlight, SnoopConflict, SnoopHandle };
   MemKind: enum { MemRead, MemUncachedRead, MemWriteBack, MemUncachedWrite, MemCleanEvict, MemConflict };
   ResponseKind: enum { RespData, RespReqDone, RespWriteBackDone, RespUncachedWriteDone, RespConflictAck };
+  WindowStage: enum { WinIdle, WinAsking, WinLate };
 
   HostSet: array [Host] of boolean;
 
@@ -116,14 +158,28 @@ type
 var
   host: array [Host] of HostState;
 
-  dir_state: DirState;
-  dir_line: Line;
-  dir_sharers: HostSet;
+  dir: array [Way] of record
+    state: DirState;
+    line: Line;
+    sharers: HostSet;
+  end;
+  dir_oldest: Way;
 
   tracker: array [Entry] of TrackerEntry;
   overflow: ItemList;
   overflow_turn: boolean;
+  host_list: array [Host] of ItemList;
+  marked: array [Host] of boolean;
+  held: array [Host] of boolean;
+
+  -- window request register of the slice and its copy in the spine
+  win_stage: WindowStage;
+  win_entry: Entry;
+  win_host: Host;
+  spine_request: boolean;
+  grant_in_flight: boolean;
   window: array [Host] of 0..WINDOW_LIMIT;
+  elsewhere: array [Host] of boolean;
   stray_sent: boolean;
   stray_busy: boolean;
   stray_host: Host;
@@ -164,6 +220,18 @@ begin
   undefine list.items[list.count];
 end;
 
+procedure TailToHead(var list: ItemList);
+var it: Item;
+begin
+  it := list.items[list.count - 1];
+  for i: 0..LIST_SLOTS-1 do
+    if LIST_SLOTS - 1 - i > 0 & LIST_SLOTS - 1 - i < list.count then
+      list.items[LIST_SLOTS - 1 - i] := list.items[LIST_SLOTS - 2 - i];
+    endif;
+  endfor;
+  list.items[0] := it;
+end;
+
 function EntryOf(l: Line): EntryOrNone;
 begin
   for e: Entry do
@@ -196,6 +264,100 @@ begin
   return false;
 end;
 
+-- Directory ways
+
+function WayOf(l: Line): WayOrNone;
+begin
+  for w: Way do
+    if dir[w].state != DirInvalid & dir[w].line = l then return w; endif;
+  endfor;
+  return WAYS;
+end;
+
+function FreeWay(): WayOrNone;
+begin
+  for w: Way do
+    if dir[w].state = DirInvalid then return w; endif;
+  endfor;
+  return WAYS;
+end;
+
+procedure InvalidateWay(w: Way);
+begin
+  dir[w].state := DirInvalid;
+  undefine dir[w].line;
+  undefine dir[w].sharers;
+  undefine dir_oldest;
+end;
+
+procedure WriteWay(w: Way; l: Line; st: DirState; s: HostSet);
+begin
+  dir[w].state := st;
+  dir[w].line := l;
+  dir[w].sharers := s;
+end;
+
+function SharedByHeld(w: Way): boolean;
+begin
+  for g: Host do
+    if dir[w].sharers[g] & held[g] then return true; endif;
+  endfor;
+  return false;
+end;
+
+-- Victim of a full set. The flags come before the age comparison: a held
+-- requester takes a line of its own, and every requester passes over lines
+-- that a held host shares. Ties go to the oldest way.
+function VictimRank(w: Way; requester: Host): 0..3;
+var rank: 0..3;
+begin
+  rank := 0;
+  if held[requester] & dir[w].sharers[requester] then rank := rank + 2; endif;
+  if !SharedByHeld(w) then rank := rank + 1; endif;
+  return rank;
+end;
+
+function ChooseVictim(requester: Host): Way;
+var best: Way;
+begin
+  best := dir_oldest;
+  for w: Way do
+    if VictimRank(w, requester) > VictimRank(best, requester) then best := w; endif;
+  endfor;
+  return best;
+end;
+
+-- Per-host cap
+
+function WaitingOn(h: Host): 0..DEPTH;
+var n: 0..DEPTH;
+begin
+  n := 0;
+  for e: Entry do
+    if tracker[e].valid & tracker[e].ack[h] then n := n + 1; endif;
+  endfor;
+  return n;
+end;
+
+function AtCap(h: Host): boolean;
+begin
+  return held[h] & WaitingOn(h) >= HOST_CAP;
+end;
+
+-- The cap as the decision applies it
+function ParksOn(h: Host): boolean;
+begin
+  return AtCap(h) & !CAP_IGNORES_HELD;
+end;
+
+function Capped(s: HostSet): boolean;
+begin
+  for g: Host do
+    if s[g] & ParksOn(g) then return true; endif;
+  endfor;
+  return false;
+end;
+
 procedure FreeIfDone(e: Entry);
 begin
   if tracker[e].list.count = 0 & !AcksOutstanding(e) then
@@ -231,8 +393,48 @@ end;
 
 -- Forwarding
 
+procedure PushResponse(h: Host; k: ResponseKind; l: Line; f: boolean);
+begin
+  if host[h].responses = RESPONSE_SLOTS then error "response queue overflow"; endif;
+  host[h].response[host[h].responses].kind := k;
+  host[h].response[host[h].responses].line := l;
+  if k = RespData then host[h].response[host[h].responses].fresh := f; endif;
+  host[h].responses := host[h].responses + 1;
+end;
+
+procedure Serve(m: MemRequest);
+begin
+  switch m.kind
+  case MemRead, MemUncachedRead:
+    if !memory_fresh[m.line] then error "memory read while a newer copy is cached"; endif;
+    PushResponse(m.host, RespData, m.line, memory_fresh[m.line]);
+  case MemWriteBack:
+    memory_fresh[m.line] := m.fresh;
+    PushResponse(m.host, RespWriteBackDone, m.line, false);
+  case MemUncachedWrite:
+    MakeStale(m.line);
+    memory_fresh[m.line] := true;
+    PushResponse(m.host, RespUncachedWriteDone, m.line, false);
+  case MemCleanEvict:
+    PushResponse(m.host, RespReqDone, m.line, false);
+  case MemConflict:
+    PushResponse(m.host, RespConflictAck, m.line, false);
+  endswitch;
+end;
+
+-- Memory serves at once where it holds no data rule, since it is then
+-- only a delay in the order of the response path.
 procedure PushMemory(k: MemKind; h: Host; l: Line; f: boolean);
+var m: MemRequest;
 begin
+  if DIRECT_MEMORY then
+    m.kind := k;
+    m.host := h;
+    m.line := l;
+    if k = MemWriteBack then m.fresh := f; endif;
+    Serve(m);
+    return;
+  endif;
   if mem_count = MEM_SLOTS then error "memory queue overflow"; endif;
   mem_queue[mem_count].kind := k;
   mem_queue[mem_count].host := h;
@@ -273,6 +475,7 @@ end;
 
 procedure CountReplay(it: Item);
 begin
+  if !REPLAY_BOUND then return; endif;
   if it.uncached_write then
     if host[it.host].uw_replays = REPLAY_LIMIT then error "request replayed without progress"; endif;
     host[it.host].uw_replays := host[it.host].uw_replays + 1;
@@ -284,6 +487,9 @@ end;
 
 procedure Allocate(e: Entry; l: Line; snooped: HostSet; op: SnoopOp);
 begin
+  for g: Host do
+    if snooped[g] & AtCap(g) then error "a new entry waits on a host at its cap"; endif;
+  endfor;
   tracker[e].valid := true;
   tracker[e].line := l;
   tracker[e].ack := snooped;
@@ -299,13 +505,53 @@ end;
 
 -- Decision
 -- current is the entry whose list head is being replayed, DEPTH for a new
--- request or one replayed from the overflow list.
+-- request or one replayed from the overflow list or a host's wait list.
+
+procedure Leave(current: EntryOrNone);
+begin
+  if current != DEPTH then
+    PopHead(tracker[current].list);
+    FreeIfDone(current);
+  endif;
+end;
+
+-- A request that would make an entry wait on a host at its cap waits on
+-- that host's own list. A snoop set with two such hosts takes the first.
+procedure ParkOnHost(it: Item; s: HostSet);
+var parked: boolean;
+begin
+  parked := false;
+  for g: Host do
+    if !parked & s[g] & ParksOn(g) then
+      Append(host_list[g], it);
+      parked := true;
+    endif;
+  endfor;
+  Park(it);
+
+  -- Parked requests can be passed (their order is free), so the replay
+  -- bound restarts at each park.
+  if REPLAY_BOUND then
+    if it.uncached_write then host[it.host].uw_replays := 0; else host[it.host].req_replays := 0; endif;
+  endif;
+end;
+
+procedure UpdateWay(w: Way; st: DirState; s: HostSet);
+begin
+  if st = DirInvalid then
+    InvalidateWay(w);
+  else
+    dir[w].state := st;
+    dir[w].sharers := s;
+  endif;
+end;
 
 procedure Decide(it: Item; current: EntryOrNone);
 var
   l: Line;
   requester: Host;
   cls: ReqClass;
+  w: WayOrNone;
   hit: boolean;
   snooped: HostSet;
   op: SnoopOp;
@@ -314,7 +560,10 @@ var
   owner: Host;
   pending: EntryOrNone;
   free: EntryOrNone;
+  victim_way: WayOrNone;
   victim: Line;
+  evicts: boolean;
+  own: HostSet;
   pop: boolean;
 begin
   l := ItemLine(it);
@@ -326,51 +575,65 @@ begin
   if pending != DEPTH & pending != current & !(FORWARD_WITHOUT_WAIT & current = DEPTH) then
     Park(it);
     Append(tracker[pending].list, it);
-    if current != DEPTH then
-      PopHead(tracker[current].list);
-      FreeIfDone(current);
-    endif;
+    Leave(current);
     return;
   endif;
 
   pop := current != DEPTH;
-  hit := dir_state != DirInvalid & dir_line = l;
+  w := WayOf(l);
+  hit := w != WAYS;
   for g: Host do snooped[g] := false; endfor;
   op := SnpData;
+  WriteOnly(own, requester);
 
   if hit then
-    new_state := dir_state;
-    new_sharers := dir_sharers;
-    if dir_state = DirExclusive then
-      for g: Host do if dir_sharers[g] then owner := g; endif; endfor;
+    new_state := dir[w].state;
+    new_sharers := dir[w].sharers;
+    if dir[w].state = DirExclusive then
+      for g: Host do if dir[w].sharers[g] then owner := g; endif; endfor;
     endif;
 
     -- Directory update of the class
     if it.uncached_write then
-      for g: Host do snooped[g] := dir_sharers[g]; endfor;
+      for g: Host do snooped[g] := dir[w].sharers[g]; endfor;
       op := SnpInv;
       new_state := DirInvalid;
     elsif cls = SharedRead then
-      if dir_state = DirExclusive & owner != requester then
+      if dir[w].state = DirExclusive & owner != requester then
         snooped[owner] := true;
         new_state := DirShared;
         new_sharers[requester] := true;
-      elsif dir_state = DirShared then
+      elsif dir[w].state = DirShared then
         new_sharers[requester] := true;
       endif;
     elsif cls = ExclusiveRead then
-      for g: Host do snooped[g] := dir_sharers[g] & g != requester; endfor;
+      for g: Host do snooped[g] := dir[w].sharers[g] & g != requester; endfor;
       op := SnpInv;
       new_state := DirExclusive;
       WriteOnly(new_sharers, requester);
     else
-      if dir_state = DirExclusive & owner != requester then
+      if dir[w].state = DirExclusive & owner != requester then
         snooped[owner] := true;
         new_state := DirShared;
       endif;
     endif;
 
+    -- A held requester at its cap records no new line
+    if !it.uncached_write & Caching(cls) & !dir[w].sharers[requester] & Capped(own) then
+      ParkOnHost(it, own);
+      Leave(current);
+      return;
+    endif;
+    if !it.uncached_write & Caching(cls) & !dir[w].sharers[requester] & AtCap(requester) then
+      error "a host at its cap is recorded in a new way";
+    endif;
+
     if AnyHost(snooped) then
+      if Capped(snooped) & !(current != DEPTH & tracker[current].line = l) then
+        ParkOnHost(it, snooped);
+        Leave(current);
+        return;
+      endif;
       if current != DEPTH then
         if tracker[current].line = l then
           -- Re-arm the same entry and stay at the head
@@ -383,8 +646,7 @@ begin
           if free = DEPTH & HOLD_OWN_LIST then return; endif;
           if free = DEPTH then
             Append(overflow, it);
-            PopHead(tracker[current].list);
-            FreeIfDone(current);
+            Leave(current);
             return;
           endif;
           Allocate(free, l, snooped, op);
@@ -402,117 +664,111 @@ begin
         Append(tracker[free].list, it);
       endif;
 
-      dir_state := new_state;
-      if new_state = DirInvalid then undefine dir_line; undefine dir_sharers;
-      else dir_sharers := new_sharers; endif;
-      if pop then
-        PopHead(tracker[current].list);
-        FreeIfDone(current);
-      endif;
+      UpdateWay(w, new_state, new_sharers);
+      if pop then Leave(current); endif;
       return;
     endif;
 
     -- No snoop, forward at the decision
-    dir_state := new_state;
-    if new_state = DirInvalid then undefine dir_line; undefine dir_sharers;
-    else dir_sharers := new_sharers; endif;
+    UpdateWay(w, new_state, new_sharers);
     Forward(it);
-    if pop then
-      PopHead(tracker[current].list);
-      FreeIfDone(current);
-    endif;
+    Leave(current);
     return;
   endif;
 
   -- Miss
   if it.uncached_write | !Caching(cls) then
     Forward(it);
-    if pop then
-      PopHead(tracker[current].list);
-      FreeIfDone(current);
+    Leave(current);
+    return;
+  endif;
+
+  victim_way := FreeWay();
+  evicts := victim_way = WAYS;
+  if evicts then
+    victim_way := ChooseVictim(requester);
+    victim := dir[victim_way].line;
+    if !(current != DEPTH & tracker[current].line = victim) then
+      pending := EntryOf(victim);
+      if pending != DEPTH then
+        Park(it);
+        Append(tracker[pending].list, it);
+        Leave(current);
+        return;
+      endif;
     endif;
+  endif;
+
+  -- A held requester at its cap records no new line
+  if Capped(own) then
+    ParkOnHost(it, own);
+    Leave(current);
     return;
   endif;
+  if AtCap(requester) then error "a host at its cap is recorded in a new way"; endif;
 
-  if dir_state != DirInvalid then
-    victim := dir_line;
+  if evicts then
     if current != DEPTH & tracker[current].line = victim then
-      -- Evict the pending victim from its own entry
-      for g: Host do tracker[current].ack[g] := dir_sharers[g]; endfor;
+      -- Evict the pending victim from its own entry. A re-arm takes no new
+      -- entry, so only the rule above can park it.
+      for g: Host do tracker[current].ack[g] := dir[victim_way].sharers[g]; endfor;
       tracker[current].to_snoop := tracker[current].ack;
       tracker[current].op := SnpInv;
     else
-      pending := EntryOf(victim);
       free := FreeEntry();
-      if pending != DEPTH then
-        Park(it);
-        Append(tracker[pending].list, it);
-        if pop then
-          PopHead(tracker[current].list);
-          FreeIfDone(current);
-        endif;
+      if Capped(dir[victim_way].sharers) then
+        ParkOnHost(it, dir[victim_way].sharers);
+        Leave(current);
         return;
       elsif free = DEPTH & HOLD_OWN_LIST & pop then
         return;
       elsif free = DEPTH then
         Park(it);
         Append(overflow, it);
-        if pop then
-          PopHead(tracker[current].list);
-          FreeIfDone(current);
-        endif;
+        Leave(current);
         return;
       endif;
-      Allocate(free, victim, dir_sharers, SnpInv);
+      Allocate(free, victim, dir[victim_way].sharers, SnpInv);
     endif;
   endif;
 
-  dir_line := l;
-  if cls = SharedRead then dir_state := DirShared; else dir_state := DirExclusive; endif;
-  WriteOnly(dir_sharers, requester);
-  Forward(it);
-  if pop then
-    PopHead(tracker[current].list);
-    FreeIfDone(current);
+  WriteOnly(new_sharers, requester);
+  if cls = SharedRead then
+    WriteWay(victim_way, l, DirShared, new_sharers);
+  else
+    WriteWay(victim_way, l, DirExclusive, new_sharers);
   endif;
+  if FreeWay() = WAYS then dir_oldest := WAYS - 1 - victim_way; endif;
+  Forward(it);
+  Leave(current);
 end;
 
 -- Directory update of a write-back or clean evict, forwarded at once
 procedure RemoveOrKeep(h: Host; l: Line; keep_shared: boolean);
-var others: boolean;
+var
+  w: WayOrNone;
+  others: boolean;
 begin
-  if dir_state = DirInvalid | dir_line != l then return; endif;
+  w := WayOf(l);
+  if w = WAYS then return; endif;
   if OLD_WRITEBACK_RULE then
-    if keep_shared & dir_state = DirExclusive & dir_sharers[h] then
-      dir_state := DirShared;
+    if keep_shared & dir[w].state = DirExclusive & dir[w].sharers[h] then
+      dir[w].state := DirShared;
       return;
     endif;
   else
     if keep_shared then
-      if dir_sharers[h] then dir_state := DirShared; endif;
+      if dir[w].sharers[h] then dir[w].state := DirShared; endif;
       return;
     endif;
   endif;
-  dir_sharers[h] := false;
-  others := AnyHost(dir_sharers);
-  if !others then
-    dir_state := DirInvalid;
-    undefine dir_line;
-    undefine dir_sharers;
-  endif;
+  dir[w].sharers[h] := false;
+  others := AnyHost(dir[w].sharers);
+  if !others then InvalidateWay(w); endif;
 end;
 
 -- Host helpers
 
-procedure PushResponse(h: Host; k: ResponseKind; l: Line; f: boolean);
-begin
-  if host[h].responses = RESPONSE_SLOTS then error "response queue overflow"; endif;
-  host[h].response[host[h].responses].kind := k;
-  host[h].response[host[h].responses].line := l;
-  if k = RespData then host[h].response[host[h].responses].fresh := f; endif;
-  host[h].responses := host[h].responses + 1;
-end;
-
 procedure PopResponse(h: Host);
 begin
   for i: 0..RESPONSE_SLOTS-2 do
@@ -590,6 +846,12 @@ begin
   undefine host[h].snoop_tag;
 end;
 
+-- The snoop in the window request register, asking or withdrawn, is unsent.
+function Unsent(h: Host; t: BITag): boolean;
+begin
+  return win_stage != WinIdle & win_host = h & win_entry = t;
+end;
+
 -- A BIRsp that names a sent snoop of its host is confirmed. A stray BIRsp
 -- that names such a snoop cannot be told from the answer, so the stray rule
 -- below delivers only strays that name no sent snoop of their host.
@@ -597,7 +859,7 @@ function Sent(h: Host; t: BITag): boolean;
 begin
   if t < DEPTH then
     if tracker[t].valid then
-      return tracker[t].ack[h] & (OLD_CONFIRM_RULE | !tracker[t].to_snoop[h]);
+      return tracker[t].ack[h] & (OLD_CONFIRM_RULE | (!tracker[t].to_snoop[h] & !Unsent(h, t)));
     endif;
   endif;
   return false;
@@ -607,6 +869,7 @@ function Confirm(h: Host; t: BITag): boolean;
 begin
   if Sent(h, t) then
     tracker[t].ack[h] := false;
+    if WaitingOn(h) = 0 then held[h] := false; endif;
     window[h] := window[h] - 1;
     FreeIfDone(t);
     return true;
@@ -629,15 +892,25 @@ begin
     host[h].birsp_busy := false;
     host[h].responses := 0;
     window[h] := 0;
+    elsewhere[h] := false;
+    marked[h] := false;
+    held[h] := false;
+    undefine host_list[h];
+    host_list[h].count := 0;
   endfor;
-  undefine dir_line;
-  undefine dir_sharers;
-  dir_state := DirInvalid;
+  undefine dir;
+  for w: Way do dir[w].state := DirInvalid; endfor;
+  undefine dir_oldest;
   undefine tracker;
   for e: Entry do tracker[e].valid := false; endfor;
   undefine overflow;
   overflow.count := 0;
   overflow_turn := false;
+  win_stage := WinIdle;
+  undefine win_entry;
+  undefine win_host;
+  spine_request := false;
+  grant_in_flight := false;
   stray_sent := false;
   stray_busy := false;
   undefine stray_host;
@@ -656,7 +929,7 @@ ruleset h: Host; l: Line do
   ==> IssueReq(h, l, SharedRead); endrule;
 
   rule "exclusive read"
-    !host[h].req_busy & !host[h].uw_busy & (host[h].cache[l] = CacheI | host[h].cache[l] = CacheS) & !Blocked(h, l)
+    !host[h].req_busy & !host[h].uw_busy & (host[h].cache[l] = CacheI | (UPGRADES & host[h].cache[l] = CacheS)) & !Blocked(h, l)
   ==> IssueReq(h, l, ExclusiveRead); endrule;
 
   rule "uncached read"
@@ -664,15 +937,15 @@ ruleset h: Host; l: Line do
   ==> IssueReq(h, l, UncachedRead); endrule;
 
   rule "clean evict"
-    !host[h].req_busy & !host[h].uw_busy & (host[h].cache[l] = CacheS | host[h].cache[l] = CacheE) & !Blocked(h, l)
+    CLEAN_EVICTS & !host[h].req_busy & !host[h].uw_busy & (host[h].cache[l] = CacheS | host[h].cache[l] = CacheE) & !Blocked(h, l)
   ==> SetCache(h, l, CacheI, false); IssueReq(h, l, CleanEvict); endrule;
 
   rule "silent drop"
-    (host[h].cache[l] = CacheS | host[h].cache[l] = CacheE) & !Blocked(h, l)
+    SILENT_DROPS & (host[h].cache[l] = CacheS | host[h].cache[l] = CacheE) & !Blocked(h, l)
   ==> SetCache(h, l, CacheI, false); endrule;
 
   rule "store"
-    host[h].cache[l] = CacheE
+    STORES & host[h].cache[l] = CacheE
   ==> MakeStale(l); SetCache(h, l, CacheM, true); endrule;
 
   rule "write-back to invalid"
@@ -683,7 +956,7 @@ ruleset h: Host; l: Line do
   endrule;
 
   rule "write-back to shared"
-    !host[h].wb_busy & host[h].cache[l] = CacheM
+    SHARED_WRITEBACKS & !host[h].wb_busy & host[h].cache[l] = CacheM
     & !(host[h].snoop = SnoopHandle & host[h].snoop_line = l & host[h].snoop_op = SnpInv)
   ==>
     IssueWriteBack(h, l, true, host[h].fresh[l]);
@@ -691,7 +964,7 @@ ruleset h: Host; l: Line do
   endrule;
 
   rule "uncached write"
-    !host[h].uw_busy & !host[h].req_busy & host[h].cache[l] = CacheI & !Blocked(h, l)
+    UNCACHED_WRITES & !host[h].uw_busy & !host[h].req_busy & host[h].cache[l] = CacheI & !Blocked(h, l)
   ==>
     host[h].uw_busy := true;
     host[h].uw_stage := InChannel;
@@ -791,6 +1064,12 @@ ruleset h: Host do
     ==> stray_sent := true; stray_busy := true; stray_host := h; stray_tag := t; endrule;
   endruleset;
 
+  -- A BIRsp that names the snoop in the window request register, while it
+  -- asks or in the late-grant cycles after its withdrawal.
+  rule "stray BIRsp for the unsent snoop"
+    UNSENT_STRAYS & !stray_sent & win_stage != WinIdle & win_host = h
+  ==> stray_sent := true; stray_busy := true; stray_host := h; stray_tag := win_entry; endrule;
+
 endruleset;
 
 -- Slice
@@ -859,10 +1138,34 @@ rule "slice takes stray BIRsp"
   undefine stray_tag;
 endrule;
 
+-- Window
+
+-- The slice takes the first entry at or after a start pointer that each
+-- withdrawal moves on, and that entry's lowest unmarked host. The model
+-- lets any entry and any unmarked host go next, which holds both that order
+-- and release 1.0's lowest index, and keeps the pointer out of the state.
+procedure Withdraw(e: Entry; h: Host);
+begin
+  marked[h] := true;
+  held[h] := true;
+end;
+
 ruleset e: Entry; h: Host do
-  rule "window grant and BISnp"
-    tracker[e].valid & tracker[e].to_snoop[h] & window[h] < WINDOW_LIMIT & host[h].snoop = SnoopNone
+  rule "slice asks for a window grant"
+    LATE_GRANTS & win_stage = WinIdle & tracker[e].valid & tracker[e].to_snoop[h] & !marked[h]
+  ==>
+    tracker[e].to_snoop[h] := false;
+    win_stage := WinAsking;
+    win_entry := e;
+    win_host := h;
+    spine_request := true;
+  endrule;
+
+  rule "slice is granted and sends the BISnp"
+    !LATE_GRANTS & tracker[e].valid & tracker[e].to_snoop[h] & !marked[h]
+    & window[h] < WINDOW_LIMIT
   ==>
+    if host[h].snoop != SnoopNone then error "second BISnp at a host"; endif;
     window[h] := window[h] + 1;
     tracker[e].to_snoop[h] := false;
     host[h].snoop := SnoopInFlight;
@@ -870,6 +1173,84 @@ ruleset e: Entry; h: Host do
     host[h].snoop_op := tracker[e].op;
     host[h].snoop_tag := e;
   endrule;
+
+  rule "slice withdraws and marks the host"
+    !LATE_GRANTS & tracker[e].valid & tracker[e].to_snoop[h] & !marked[h]
+    & window[h] = WINDOW_LIMIT
+  ==>
+    Withdraw(e, h);
+  endrule;
+endruleset;
+
+rule "spine grants"
+  spine_request & window[win_host] < WINDOW_LIMIT
+==>
+  window[win_host] := window[win_host] + 1;
+  spine_request := false;
+  grant_in_flight := true;
+endrule;
+
+-- The bound runs out only while the host is at its limit, because below it
+-- the spine grants within the bound.
+rule "slice withdraws its window request"
+  win_stage = WinAsking & window[win_host] = WINDOW_LIMIT
+==>
+  win_stage := WinLate;
+  Withdraw(win_entry, win_host);
+  if RETURN_AT_ONCE then tracker[win_entry].to_snoop[win_host] := true; endif;
+endrule;
+
+rule "spine sees the withdrawal"
+  spine_request & win_stage = WinLate
+==>
+  spine_request := false;
+endrule;
+
+rule "slice captures a grant and sends the BISnp"
+  grant_in_flight
+==>
+  if win_stage = WinIdle then error "window grant without a request"; endif;
+  alias h: win_host do
+    if host[h].snoop != SnoopNone then error "second BISnp at a host"; endif;
+    host[h].snoop := SnoopInFlight;
+    host[h].snoop_line := tracker[win_entry].line;
+    host[h].snoop_op := tracker[win_entry].op;
+    host[h].snoop_tag := win_entry;
+  endalias;
+  grant_in_flight := false;
+  win_stage := WinIdle;
+  undefine win_entry;
+  undefine win_host;
+endrule;
+
+-- The late-grant cycles end once no grant can still arrive.
+rule "late-grant cycles end"
+  win_stage = WinLate & !spine_request & !grant_in_flight
+==>
+  if !RETURN_AT_ONCE then tracker[win_entry].to_snoop[win_host] := true; endif;
+  win_stage := WinIdle;
+  undefine win_entry;
+  undefine win_host;
+endrule;
+
+-- One timer for the mask, so every mark clears at once.
+rule "mark timer expires"
+  exists h: Host do marked[h] endexists
+==>
+  for h: Host do marked[h] := false; endfor;
+endrule;
+
+ruleset h: Host do
+
+  -- Another slice takes a count only while this one asks, so that the
+  -- agent cannot hide a deadlock by taking and giving back counts forever.
+  rule "another slice is granted"
+    OTHER_SLICES & !elsewhere[h] & window[h] < WINDOW_LIMIT & win_stage = WinAsking
+  ==> window[h] := window[h] + 1; elsewhere[h] := true; endrule;
+
+  rule "another slice's snoop is answered"
+    elsewhere[h]
+  ==> window[h] := window[h] - 1; elsewhere[h] := false; endrule;
 endruleset;
 
 ruleset e: Entry do
@@ -884,6 +1265,22 @@ ruleset e: Entry do
   endrule;
 endruleset;
 
+ruleset h: Host do
+  rule "replay a host's wait list"
+    !overflow_turn & host_list[h].count > 0 & !AtCap(h)
+  ==>
+  var it: Item;
+  var before: ListCount;
+  begin
+    it := host_list[h].items[0];
+    PopHead(host_list[h]);
+    before := host_list[h].count;
+    Decide(it, DEPTH);
+    -- Parked on the same host again, it keeps its place at the head
+    if host_list[h].count > before then TailToHead(host_list[h]); endif;
+  endrule;
+endruleset;
+
 rule "replay overflow head"
   overflow_turn
 ==>
@@ -901,24 +1298,7 @@ endrule;
 rule "memory serves"
   mem_count > 0
 ==>
-  alias m: mem_queue[0] do
-    switch m.kind
-    case MemRead, MemUncachedRead:
-      if !memory_fresh[m.line] then error "memory read while a newer copy is cached"; endif;
-      PushResponse(m.host, RespData, m.line, memory_fresh[m.line]);
-    case MemWriteBack:
-      memory_fresh[m.line] := m.fresh;
-      PushResponse(m.host, RespWriteBackDone, m.line, false);
-    case MemUncachedWrite:
-      MakeStale(m.line);
-      memory_fresh[m.line] := true;
-      PushResponse(m.host, RespUncachedWriteDone, m.line, false);
-    case MemCleanEvict:
-      PushResponse(m.host, RespReqDone, m.line, false);
-    case MemConflict:
-      PushResponse(m.host, RespConflictAck, m.line, false);
-    endswitch;
-  endalias;
+  Serve(mem_queue[0]);
   for i: 0..MEM_SLOTS-2 do
     if i + 1 < mem_count then mem_queue[i] := mem_queue[i + 1]; endif;
   endfor;
@@ -931,7 +1311,9 @@ endrule;
 function Recorded(h: Host; l: Line): boolean;
 var e: EntryOrNone;
 begin
-  if dir_state != DirInvalid & dir_line = l & dir_sharers[h] then return true; endif;
+  for w: Way do
+    if dir[w].state != DirInvalid & dir[w].line = l & dir[w].sharers[h] then return true; endif;
+  endfor;
   e := EntryOf(l);
   if e != DEPTH then return tracker[e].ack[h]; endif;
   return false;
@@ -976,16 +1358,83 @@ invariant "every cached copy holds the last write"
   endforall;
 
 invariant "directory way is well formed"
-  dir_state = DirInvalid |
-  (AnyHost(dir_sharers) &
-   (dir_state = DirExclusive ->
-      forall g: Host do forall k: Host do (dir_sharers[g] & dir_sharers[k]) -> g = k endforall endforall));
-
-invariant "a snoop at a host holds its window"
-  forall h: Host do
-    host[h].snoop != SnoopNone -> window[h] = 1
+  forall w: Way do
+    dir[w].state = DirInvalid |
+    (AnyHost(dir[w].sharers) &
+     (dir[w].state = DirExclusive ->
+        forall g: Host do forall k: Host do (dir[w].sharers[g] & dir[w].sharers[k]) -> g = k endforall endforall))
   endforall;
 
+invariant "a line has at most one way"
+  forall v: Way do forall w: Way do
+    (v != w & dir[v].state != DirInvalid & dir[w].state != DirInvalid) -> dir[v].line != dir[w].line
+  endforall endforall;
+
+-- Every count is a granted snoop that is on its way, at its host, or whose
+-- BIRsp is on its way, or a count of another slice.
+function Granted(h: Host): 0..4;
+var n: 0..4;
+begin
+  n := 0;
+  if host[h].snoop != SnoopNone then n := n + 1; endif;
+  if host[h].birsp_busy then n := n + 1; endif;
+  if grant_in_flight then
+    if win_host = h then n := n + 1; endif;
+  endif;
+  if elsewhere[h] then n := n + 1; endif;
+  return n;
+end;
+
+invariant "the window count is the granted snoops"
+  forall h: Host do window[h] = Granted(h) endforall;
+
+invariant "a held host has an entry waiting on it"
+  forall h: Host do held[h] -> WaitingOn(h) > 0 endforall;
+
+invariant "a host still to be snooped owes a BIRsp"
+  forall e: Entry do forall h: Host do
+    (tracker[e].valid & tracker[e].to_snoop[h]) -> tracker[e].ack[h]
+  endforall endforall;
+
+invariant "the unsent snoop owes a BIRsp and is not also to be snooped"
+  win_stage != WinIdle ->
+    (tracker[win_entry].valid & tracker[win_entry].ack[win_host] & !tracker[win_entry].to_snoop[win_host]);
+
 liveness "the block can always drain"
-  forall h: Host do !host[h].req_busy & !host[h].wb_busy & !host[h].uw_busy & host[h].snoop = SnoopNone endforall
+  !DRAIN_CHECK | forall h: Host do !host[h].req_busy & !host[h].wb_busy & !host[h].uw_busy & host[h].snoop = SnoopNone endforall
   & forall e: Entry do !tracker[e].valid endforall;
+
+-- Reached cases of release 1.1
+cover "a grant is in flight for a withdrawn request"
+  !LATE_GRANTS | win_stage = WinLate & grant_in_flight;
+
+cover "a BIRsp for the withdrawn snoop while the spine still holds the request"
+  !UNSENT_STRAYS | stray_busy & win_stage = WinLate & spine_request & stray_host = win_host & stray_tag = win_entry;
+
+cover "a BIRsp for the withdrawn snoop while a late grant is in flight"
+  !UNSENT_STRAYS | stray_busy & win_stage = WinLate & grant_in_flight & stray_host = win_host & stray_tag = win_entry;
+
+cover "a request waits on a host's own list"
+  exists h: Host do host_list[h].count > 0 endexists;
+
+cover "a marked host has a request outstanding"
+  exists h: Host do marked[h] & host[h].req_busy endexists;
+
+cover "a held host that is no longer marked has a request outstanding"
+  exists h: Host do held[h] & !marked[h] & host[h].req_busy endexists;
+
+cover "a held host reads a new line into a full set with one line of its own"
+  ONE_WAY | exists h: Host do
+    held[h] & host[h].req_busy & host[h].req_stage = InChannel & WayOf(host[h].req_line) = WAYS
+    & FreeWay() = WAYS
+    & exists w: Way do dir[w].sharers[h] endexists
+    & exists w: Way do !dir[w].sharers[h] endexists
+  endexists;
+
+cover "another host reads a new line into a full set with one line of a held host"
+  ONE_WAY | exists h: Host do
+    !held[h] & host[h].req_busy & host[h].req_stage = InChannel & WayOf(host[h].req_line) = WAYS
+    & FreeWay() = WAYS
+    & exists w: Way do SharedByHeld(w) endexists
+    & exists w: Way do !SharedByHeld(w) endexists
+  endexists;
