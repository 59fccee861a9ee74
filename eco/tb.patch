diff --git a/tb/qsf_tb_env.svh b/tb/qsf_tb_env.svh
index b2a5188..09db449 100644
--- a/tb/qsf_tb_env.svh
+++ b/tb/qsf_tb_env.svh
@@ -62,6 +62,9 @@ typedef struct {
 
 typedef enum int {PHASE_RESET, PHASE_INIT, PHASE_RUN} phase_t;
 
+// cycles between STATUS reads while a drain waits for idle slices
+localparam int SLICE_IDLE_POLL = 64;
+
 typedef class qsf_tb_gate_check;
 
 class qsf_tb_env;
@@ -130,6 +133,13 @@ class qsf_tb_env;
   bit [43:0] hash1;
   bit lost[line_t];
 
+  // BISnps of each host between its BISnp and its BIRsp at the ports, against the limit that
+  // the bench wrote, where a run asks for that check
+  bit limit_check;
+  int window_limit[HOSTS];
+  int outstanding[HOSTS];
+  int outstanding_worst[HOSTS];
+
   // statistics
   longint bisnp_count[SLICES];
   longint bisnp_to_host[SLICES][HOSTS];
@@ -170,6 +180,7 @@ class qsf_tb_env;
     this.log = log;
     for (int h = 0; h < HOSTS; h++) begin
       hosts[h] = new(h);
+      window_limit[h] = WINDOW_LIMIT_RESET;
     end
     memory = new();
     outcomes = new();
@@ -207,6 +218,7 @@ class qsf_tb_env;
     host_snooped.delete();
     mgmt_queue.delete();
     lost.delete();
+    outstanding = '{default: 0};
     outcomes.close();
     req_credits = 0;
     rwd_credits = 0;
@@ -508,6 +520,7 @@ class qsf_tb_env;
       i.birsp_msg = b.msg;
       birsp_sent++;
       if (b.tracked) begin
+        outstanding[b.host]--;
         release_snoop(b);
       end
     end
@@ -757,6 +770,15 @@ class qsf_tb_env;
     index = int'(bitag[5:0]);
     h = hosts[target];
     bisnp_total++;
+    outstanding[target]++;
+    if (outstanding[target] > outstanding_worst[target]) begin
+      outstanding_worst[target] = outstanding[target];
+    end
+    if (limit_check) begin
+      log.check(outstanding[target] <= window_limit[target],
+                $sformatf("host %0d has %0d BISnps outstanding, its window limit is %0d", target, outstanding[target],
+                          window_limit[target]));
+    end
     bisnp_count[bitag[7:6]]++;
     bisnp_to_host[bitag[7:6]][target]++;
     if (keep_snoops) begin
@@ -1132,10 +1154,44 @@ class qsf_tb_env;
     end
   endtask
 
-  // everything sent has left, every credit is home, and nothing more comes out
+  // the slice idle bits of STATUS, read through management
+  task automatic read_slice_idle(output bit [SLICES-1:0] idle, output bit answered);
+    int tag;
+    mgmt(0, REG_STATUS, 0, MGMT_OK, 0, 0);
+    tag = int'(mgmt_tag[15:0]);
+    mgmt_data.delete(tag);
+    wait_responses(2000);
+    answered = mgmt_data.exists(tag);
+    idle = answered ? mgmt_data[tag][8 +: SLICES] : '0;
+  endtask
+
+  // Everything sent has left, every credit is home, every slice is idle, and nothing more comes
+  // out. A slice can hold a snoop for a held host that no port shows and send it only when the
+  // host's mark expires, so the bench polls the slice idle bits until all are set, answering
+  // whatever such snoops bring out in the meantime.
   task automatic drain(string what, int timeout = 20000);
+    longint start;
+    bit [SLICES-1:0] idle;
+    bit answered;
     traffic = 0;
-    wait_quiet(timeout, what);
+    start = cycle;
+    idle = '0;
+    while (idle != '1) begin
+      wait_quiet(timeout, what);
+      read_slice_idle(idle, answered);
+      if (!answered) begin
+        log.fail($sformatf("%s: STATUS read not answered while draining", what));
+        return;
+      end
+      if (idle != '1) begin
+        if (cycle - start > timeout) begin
+          log.fail($sformatf("%s: slices not idle after %0d cycles (STATUS idle bits %b)", what, cycle - start, idle));
+          report_busy();
+          return;
+        end
+        wait_cycles(SLICE_IDLE_POLL);
+      end
+    end
     wait_cycles(300);
     log.check(quiet(), $sformatf("%s: output after the block drained", what));
     log.check(req_credits == INGRESS_DEPTH && rwd_credits == INGRESS_DEPTH && uwr_credits == UWR_CREDITS &&
diff --git a/tb/qsf_tb_isolation.svh b/tb/qsf_tb_isolation.svh
index 5a70d29..9e26c58 100644
--- a/tb/qsf_tb_isolation.svh
+++ b/tb/qsf_tb_isolation.svh
@@ -4,10 +4,12 @@ typedef struct {
   longint cycles;
   longint other_snoops;
   longint slow_snoops;
+  longint second_snoops;
   longint blocked_reads;
   longint latency_sum;
   longint latency_worst;
   longint tracker_slow;
+  longint tracker_second;
   longint tracker_other;
   longint tracker_valid;
   longint all_waiting_cycles;
@@ -23,6 +25,9 @@ class qsf_tb_isolation;
   int slow_host = 0;
   int slow_delay = 1920;
   int slow_limit = 8;
+  int second_host = -1;
+  int second_delay = 480;
+  int second_limit = 1;
   int outstanding = 16;
   int sets = 64;
   int warm_cycles = 10000;
@@ -84,13 +89,17 @@ class qsf_tb_isolation;
     void'($value$plusargs("slow_host=%d", slow_host));
     void'($value$plusargs("slow_delay=%d", slow_delay));
     void'($value$plusargs("slow_limit=%d", slow_limit));
+    void'($value$plusargs("slow_host2=%d", second_host));
+    void'($value$plusargs("slow_delay2=%d", second_delay));
+    void'($value$plusargs("slow_limit2=%d", second_limit));
     void'($value$plusargs("outstanding=%d", outstanding));
     void'($value$plusargs("sets=%d", sets));
     void'($value$plusargs("settle_cycles=%d", settle_cycles));
     void'($value$plusargs("window_cycles=%d", window_cycles));
     void'($value$plusargs("max_windows=%d", max_windows));
     log.check(slow_host >= 0 && slow_host < HOSTS && slow_delay > 0 && slow_limit >= 1 && slow_limit <= 255
-              && outstanding >= 1 && sets >= 1 && sets <= 64 && window_cycles > 0 && max_windows >= 2,
+              && second_host < HOSTS && second_host != slow_host && second_delay > 0 && second_limit >= 1
+              && second_limit <= 255 && outstanding >= 1 && sets >= 1 && sets <= 64 && window_cycles > 0 && max_windows >= 2,
               $sformatf("isolation: plusargs out of range (host %0d, delay %0d, limit %0d, outstanding %0d, sets %0d)",
                         slow_host, slow_delay, slow_limit, outstanding, sets));
 
@@ -126,6 +135,13 @@ class qsf_tb_isolation;
     env.hosts[slow_host].delay_min = slow_delay;
     env.hosts[slow_host].delay_max = slow_delay;
     log.note($sformatf("isolation: host %0d turns slow", slow_host));
+    if (second_host >= 0) begin
+      tests.write_register(REG_WINDOW_LIMIT + 8'(second_host), second_limit);
+      env.hosts[second_host].delay_min = second_delay;
+      env.hosts[second_host].delay_max = second_delay;
+      log.note($sformatf("isolation: host %0d turns slow too, answering in %0d cycles with a limit of %0d", second_host,
+                         second_delay, second_limit));
+    end
     watching = 1;
     traffic(seed, settle_cycles);
 
@@ -161,7 +177,7 @@ class qsf_tb_isolation;
     env.drain("isolation", 400000);
     for (int h = 0; h < HOSTS; h++) begin
       tests.read_register(REG_WINDOW_COUNT + 8'(h), 0);
-      tests.read_register(REG_WINDOW_LIMIT + 8'(h), h == slow_host ? slow_limit : 64);
+      tests.read_register(REG_WINDOW_LIMIT + 8'(h), h == slow_host ? slow_limit : h == second_host ? second_limit : 64);
     end
     env.wait_responses(4000);
   endtask
@@ -247,7 +263,7 @@ class qsf_tb_isolation;
     next_host = (host + 1) % HOSTS;
 
     // every eighth request of an on-time host reads a probe line that another host owns
-    if (issued[host] % 8 == 7 && host != slow_host) begin
+    if (issued[host] % 8 == 7 && host != slow_host && host != second_host) begin
       for (int k = 0; k < probe_lines.size(); k++) begin
         int p;
         p = (next_probe + k) % probe_lines.size();
@@ -295,6 +311,8 @@ class qsf_tb_isolation;
           if (all_waiting) begin
             current.contended_snoops[s] += n;
           end
+        end else if (h == second_host) begin
+          current.second_snoops += n;
         end else begin
           current.other_snoops += n;
         end
@@ -308,6 +326,8 @@ class qsf_tb_isolation;
       for (int h = 0; h < HOSTS; h++) begin
         if (h == slow_host) begin
           current.tracker_slow += tracker_waiting[s][h];
+        end else if (h == second_host) begin
+          current.tracker_second += tracker_waiting[s][h];
         end else begin
           current.tracker_other += tracker_waiting[s][h];
         end
@@ -361,10 +381,12 @@ class qsf_tb_isolation;
     w.cycles += b.cycles;
     w.other_snoops += b.other_snoops;
     w.slow_snoops += b.slow_snoops;
+    w.second_snoops += b.second_snoops;
     w.blocked_reads += b.blocked_reads;
     w.latency_sum += b.latency_sum;
     w.latency_worst = a.latency_worst > b.latency_worst ? a.latency_worst : b.latency_worst;
     w.tracker_slow += b.tracker_slow;
+    w.tracker_second += b.tracker_second;
     w.tracker_other += b.tracker_other;
     w.tracker_valid += b.tracker_valid;
     w.all_waiting_cycles += b.all_waiting_cycles;
@@ -404,6 +426,13 @@ class qsf_tb_isolation;
       $display("FIGURE blocked_latency_worst %0d", w.latency_worst);
     end
     $display("FIGURE tracker_slow_mean %0.2f", real'(w.tracker_slow) / real'(w.cycles));
+    if (second_host >= 0) begin
+      $display("FIGURE second_host %0d", second_host);
+      $display("FIGURE second_delay_cycles %0d", second_delay);
+      $display("FIGURE second_window_limit %0d", second_limit);
+      $display("FIGURE second_bisnp_per_kcycle %0.3f", real'(w.second_snoops) * per_kcycle);
+      $display("FIGURE tracker_second_mean %0.2f", real'(w.tracker_second) / real'(w.cycles));
+    end
     $display("FIGURE tracker_other_mean %0.2f", real'(w.tracker_other) / real'(w.cycles));
     $display("FIGURE tracker_valid_mean %0.2f", real'(w.tracker_valid) / real'(w.cycles));
     $display("FIGURE all_slices_waiting_fraction %0.3f", real'(w.all_waiting_cycles) / real'(w.cycles));
diff --git a/tb/qsf_tb_pkg.sv b/tb/qsf_tb_pkg.sv
index 313ba54..6e8ecb8 100644
--- a/tb/qsf_tb_pkg.sv
+++ b/tb/qsf_tb_pkg.sv
@@ -9,6 +9,43 @@ package qsf_tb_pkg;
   int tracker_valid[SLICES];
   bit tracker_probed[SLICES];
 
+  // written by the slice monitor of the review build: withdrawals, BIRsps that name a withdrawn
+  // snoop by their cycle from w, the release 1.1 behaviours reached and acknowledge waits
+  bit slice_monitored[SLICES];
+  longint monitor_cycle;
+  longint withdrawal_count[SLICES];
+  longint last_withdrawal[SLICES] = '{default: -1};
+  int last_withdrawn_host[SLICES];
+  int last_withdrawn_entry[SLICES];
+  longint last_request_rise[SLICES] = '{default: -1};
+  int last_request_host[SLICES];
+  int last_request_entry[SLICES];
+  longint birsp_arrival[SLICES] = '{default: -1};
+  int late_birsp_seen[4];
+  int late_birsp_dropped[4];
+  int late_birsp_confirmed[4];
+  longint ack_age_worst[SLICES][HOSTS];
+
+  localparam int REACH_ITEMS = 13;
+  localparam int REACH_WITHDRAWAL = 0;
+  localparam int REACH_LATE_GRANT = 1;
+  localparam int REACH_RESTORE = 2;
+  localparam int REACH_MARK_EXPIRY = 3;
+  localparam int REACH_HELD = 4;
+  localparam int REACH_PARK_RECORD = 5;
+  localparam int REACH_PARK_CAP = 6;
+  localparam int REACH_HOST_REPLAY = 7;
+  localparam int REACH_HOST_TO_OVERFLOW = 8;
+  localparam int REACH_ROTATED_START = 9;
+  localparam int REACH_VICTIM_FLAGS = 10;
+  localparam int REACH_VICTIM_OWN = 11;
+  localparam int REACH_STRAY = 12;
+  localparam string REACH_NAMES[REACH_ITEMS] = '{"withdrawal", "late grant", "withdrawn snoop restored",
+      "mark expiry", "held host (cycles)", "park by the record rule", "park by the cap", "host list replay",
+      "host list replay into the overflow list", "snoop choice from a moved start", "victim chosen by its flags",
+      "victim by the own flag", "stray BIRsp"};
+  longint reached[REACH_ITEMS];
+
   // spine clock gates and the slice ports of the spine, each as it was in the cycle that
   // the last rising edge ended
   localparam int SPINE_GATES = 9;
@@ -50,5 +87,6 @@ package qsf_tb_pkg;
 `include "tb/qsf_tb_case.svh"
 `include "tb/qsf_tb_tests.svh"
 `include "tb/qsf_tb_isolation.svh"
+`include "tb/qsf_tb_review.svh"
 
 endpackage
diff --git a/tb/qsf_tb_tests.svh b/tb/qsf_tb_tests.svh
index 4f8fbd7..92a3567 100644
--- a/tb/qsf_tb_tests.svh
+++ b/tb/qsf_tb_tests.svh
@@ -4,6 +4,7 @@ class qsf_tb_tests;
   qsf_tb_env env;
   qsf_tb_log log;
   qsf_tb_case player;
+  int throttle_cycles = 12000;
 
   function new(qsf_tb_env env);
     this.env = env;
@@ -20,6 +21,9 @@ class qsf_tb_tests;
 
   task automatic write_register(bit [7:0] index, bit [31:0] data, int status = MGMT_OK);
     env.mgmt(1, index, data, status, 0, 1);
+    if (status == MGMT_OK && index >= REG_WINDOW_LIMIT && index < REG_WINDOW_LIMIT + HOSTS) begin
+      env.window_limit[index - REG_WINDOW_LIMIT] = int'(data[7:0]);
+    end
   endtask
 
   task automatic read_register(bit [7:0] index, bit [31:0] value, bit known = 1, int status = MGMT_OK);
@@ -573,6 +577,211 @@ class qsf_tb_tests;
     env.wait_responses(4000);
   endtask
 
+  // ---------------------------------------------------------------- release 1.1
+
+  // a BISnp of the host for the line among the kept ones
+  function automatic bit snooped(int host, line_t line);
+    foreach (env.kept_snoops[n]) begin
+      if (int'(env.kept_snoops[n][MSG_HOST_LSB +: 4]) == host && env.kept_snoops[n][MSG_ADDR_LSB +: LINE_BITS] == line) begin
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  task automatic wait_forwarded(hdr_t h, int timeout, output bit forwarded);
+    longint start;
+    start = env.cycle;
+    while (!env.forwarded.exists({1'b0, h}) && env.cycle - start < timeout) begin
+      env.wait_cycles(1);
+    end
+    forwarded = env.forwarded.exists({1'b0, h});
+  endtask
+
+  // Slow hosts at small limits. The directed part holds host 3 at a limit of 1 in slice 0 and
+  // checks, at the ports, the victim choice with a held host, parking by the record rule and by
+  // the cap, and that the parked requests go on once host 3 answers. The random part runs two slow
+  // hosts against the others over few sets of mixed hosts, to fill the trackers and the lists.
+  task automatic run_throttle();
+    line_t x[$];
+    line_t z[$];
+    line_t p;
+    line_t q;
+    hdr_t h;
+    hdr_t record_park;
+    hdr_t cap_park;
+    hdr_t overflowed[$];
+    bit done;
+
+    env.wait_running();
+    enable();
+    env.limit_check = 1;
+    for (int k = 0; k < HOSTS; k++) begin
+      write_register(REG_WINDOW_LIMIT + 8'(k), k == 3 ? 1 : 64);
+      env.hosts[k].delay_min = 20;
+      env.hosts[k].delay_max = 20;
+    end
+    env.wait_responses(4000);
+    env.memory.ready_pct = '{100, 100};
+    env.s2m_grant_pct = 100;
+    env.kept_snoops.delete();
+    env.keep_snoops = 1;
+
+    // set Z of slice 0 holds eight lines of host 3; set X six of host 3, then two of host 9
+    for (int t = 1; t <= WAYS; t++) begin
+      z.push_back(make_line(0, 101, t));
+      env.send(0, request(OP_MEM_RD, SNP_DATA, 0, 3, z[t - 1]));
+    end
+    env.wait_quiet(4000, "throttle, set Z");
+    for (int t = 1; t <= WAYS; t++) begin
+      x.push_back(make_line(0, 100, t));
+      env.send(0, request(OP_MEM_RD, SNP_DATA, 0, t <= 6 ? 3 : 9, x[t - 1]));
+      env.wait_quiet(4000, "throttle, set X");
+    end
+    p = make_line(1, 50, 1);
+    q = make_line(0, 60, 1);
+    env.send(0, request(OP_MEM_RD, SNP_DATA, 0, 3, p));
+    env.send(0, request(OP_MEM_RD, SNP_DATA, 0, 3, q));
+    env.wait_quiet(4000, "throttle, lines of host 3");
+
+    // Host 3 holds its answers. Its one snoop goes to slice 1, so slice 0 withdraws its request
+    // for line Q and holds host 3, with one entry waiting on it.
+    env.hosts[3].hold = 1;
+    env.send(0, request(OP_MEM_RD, SNP_INV, 0, 5, p));
+    for (int n = 0; n < 400 && !env.hosts[3].has_snoop(p); n++) begin
+      env.wait_cycles(1);
+    end
+    log.check(env.hosts[3].has_snoop(p), "throttle: host 3 got no BISnp for line P");
+    env.send(0, request(OP_MEM_RD, SNP_INV, 0, 6, q));
+    env.wait_cycles(80);
+    log.check(!env.hosts[3].has_snoop(q), "throttle: a second BISnp reached host 3 beyond its limit of 1");
+
+    // a miss of host 9 in the full set X evicts host 9's older line, which no held host shares
+    h = request(OP_MEM_RD, SNP_DATA, 0, 9, make_line(0, 100, 20));
+    env.send(0, h);
+    wait_forwarded(h, 400, done);
+    log.check(done, "throttle: host 9's read in set X was not forwarded");
+    env.wait_cycles(100);
+    log.check(snooped(9, x[6]), "throttle: host 9's miss in set X did not evict host 9's older line");
+    log.check(!snooped(9, x[7]), "throttle: host 9's miss in set X evicted its younger line");
+
+    // held host 3 below its cap: its miss in set X evicts its own oldest line
+    h = request(OP_MEM_RD, SNP_DATA, 0, 3, make_line(0, 100, 21));
+    env.send(0, h);
+    wait_forwarded(h, 400, done);
+    log.check(done, "throttle: host 3's read in set X was parked below its cap");
+
+    // Host 3 now has two entries waiting in slice 0. Its miss in set Y parks by the record
+    // rule, and host 7's miss in set Z, whose every way host 3 shares, parks by the cap.
+    record_park = request(OP_MEM_RD, SNP_DATA, 0, 3, make_line(0, 102, 1));
+    env.send(0, record_park);
+    cap_park = request(OP_MEM_RD, SNP_DATA, 0, 7, make_line(0, 101, 30));
+    env.send(0, cap_park);
+    env.send(0, request(OP_MEM_RD, SNP_INV, 0, 8, z[1]));
+    env.wait_cycles(400);
+    log.check(env.pending.exists({1'b0, record_park}),
+              "throttle: a miss of host 3 at its cap was forwarded, where the record rule parks it");
+    log.check(env.pending.exists({1'b0, cap_park}),
+              "throttle: a miss that evicts a line of host 3 at its cap was forwarded, where the cap parks it");
+
+    // Host 12 holds the answers to 46 victim snoops, which fill slice 0's tracker with host 3's
+    // two entries, and two more misses wait on the overflow list. Each miss goes to a set of its
+    // own that host 12 fills, because ages count modulo 16 and would not order many allocations.
+    for (int set = 0; set < TRACKER_DEPTH; set++) begin
+      for (int t = 1; t <= WAYS; t++) begin
+        env.send(0, request(OP_MEM_RD, SNP_DATA, 0, 12, make_line(0, 110 + set, t)));
+      end
+    end
+    // host 3's requests stay parked, so the bench waits for host 12's own reads alone
+    for (int n = 0; n < 4000 && env.hosts[12].op.num() != 0; n++) begin
+      env.wait_cycles(1);
+    end
+    log.check(env.hosts[12].op.num() == 0, "throttle: host 12's reads did not complete");
+    env.hosts[12].hold = 1;
+    for (int k = 0; k < TRACKER_DEPTH; k++) begin
+      h = request(OP_MEM_RD, SNP_DATA, 0, 13, make_line(0, 110 + k, 20));
+      env.send(0, h);
+      if (k >= TRACKER_DEPTH - 2) begin
+        overflowed.push_back(h);
+      end
+    end
+    env.wait_cycles(400);
+    foreach (overflowed[k]) begin
+      log.check(env.pending.exists({1'b0, overflowed[k]}), "throttle: a miss was forwarded while slice 0's tracker was full");
+    end
+
+    // Host 3 answers. Its list replays once its count falls below two, and the miss that parked
+    // by the record rule goes on, while the one that parked by the cap needs an entry and joins
+    // the overflow list.
+    env.hosts[3].hold = 0;
+    env.release_host(3, '0, 1);
+    wait_forwarded(record_park, 3000, done);
+    log.check(done, "throttle: host 3's parked miss did not go on once host 3 answered");
+    log.check(env.pending.exists({1'b0, cap_park}), "throttle: a parked miss that needs an entry went on while the tracker was full");
+
+    // host 12 answers, and everything drains
+    env.hosts[12].hold = 0;
+    env.release_host(12, '0, 1);
+    env.drain("throttle, directed", 20000);
+    log.check(snooped(3, x[0]), "throttle: host 3's own miss in set X did not evict its own oldest line");
+    env.keep_snoops = 0;
+    env.kept_snoops.delete();
+
+    // Random part: hosts 0 and 9 slow, the others answering in 200 to 600 cycles, so that entries
+    // fill slice 0's tracker and its overflow list, which parked replays then join.
+    write_register(REG_WINDOW_LIMIT + 8'(0), 1);
+    write_register(REG_WINDOW_LIMIT + 8'(3), 64);
+    write_register(REG_WINDOW_LIMIT + 8'(9), 2);
+    env.wait_responses(4000);
+    random_hosts(200, 600);
+    env.hosts[0].delay_min = 150;
+    env.hosts[0].delay_max = 250;
+    env.hosts[9].delay_min = 300;
+    env.hosts[9].delay_max = 400;
+    env.pool.delete();
+    for (int set = 0; set < 8; set++) begin
+      for (int t = 1; t <= 14; t++) begin
+        env.pool.push_back(make_line(set < 6 ? 0 : 1, 200 + set, 100 + t));
+      end
+    end
+    env.traffic_hosts = HOSTS;
+    env.traffic_pct = 80;
+    env.traffic = 1;
+    env.wait_cycles(throttle_cycles);
+    env.drain("throttle, random", 60000);
+    log.note($sformatf("throttle: %0d transfers, %0d BISnps, worst outstanding BISnps of host 0 %0d, of host 9 %0d",
+                       env.mem_count, env.bisnp_total, env.outstanding_worst[0], env.outstanding_worst[9]));
+    log.check(env.outstanding_worst[0] == 1 && env.outstanding_worst[9] == 2,
+              "throttle: hosts 0 and 9 never reached their window limits");
+
+    // every count back at zero, no BIRsp dropped, every limit as written
+    for (int k = 0; k < HOSTS; k++) begin
+      read_register(REG_WINDOW_COUNT + 8'(k), 0);
+      read_register(REG_WINDOW_LIMIT + 8'(k), k == 0 ? 1 : k == 9 ? 2 : 64);
+    end
+    read_register(REG_STRAY_BIRSP, 0);
+    env.wait_responses(4000);
+    if ($test$plusargs("reach")) begin
+      report_reached(0);
+    end
+  endtask
+
+  // the release 1.1 behaviours that the slice monitor saw; all must be reached but the strays
+  function automatic void report_reached(bit strays);
+    bit bound;
+    bound = 1;
+    foreach (slice_monitored[k]) begin
+      bound &= slice_monitored[k];
+    end
+    log.check(bound, "the slice monitor is not bound in every slice, so the behaviours reached are unknown");
+    for (int k = 0; k < REACH_ITEMS; k++) begin
+      $display("FIGURE reached %s: %0d", REACH_NAMES[k], reached[k]);
+      if (k != REACH_STRAY || strays) begin
+        log.check(reached[k] > 0, $sformatf("%s never reached", REACH_NAMES[k]));
+      end
+    end
+  endfunction
+
   task automatic run_reset();
     env.wait_running();
     for (int round = 0; round < 4; round++) begin
diff --git a/tb/qsf_top_tb.sv b/tb/qsf_top_tb.sv
index 31e0211..f4b3ee8 100644
--- a/tb/qsf_top_tb.sv
+++ b/tb/qsf_top_tb.sv
@@ -40,6 +40,7 @@ module qsf_top_tb;
   qsf_tb_env env;
   qsf_tb_tests tests;
   qsf_tb_isolation isolation;
+  qsf_tb_review review;
   string test;
   string cases;
   int seed;
@@ -137,6 +138,7 @@ module qsf_top_tb;
     env = new(log);
     tests = new(env);
     isolation = new(tests);
+    review = new(tests);
     if ($value$plusargs("trace_line=%h", env.trace_line)) begin
       env.trace = 1;
     end
@@ -161,6 +163,12 @@ module qsf_top_tb;
           "tracker": tests.run_cases("tests/cases/tracker.hex");
           "order": tests.run_cases("tests/cases/order.hex");
           "slowhost": tests.run_slowhost();
+          "throttle": tests.run_throttle();
+          "late_birsp": review.run_late_birsp();
+          "limit_one": begin
+            limit = 1000000;
+            review.run_limit_one();
+          end
           "isolation": begin
             limit = 3000000;
             isolation.run(seed);
diff --git a/tb/qsf_tb_review.svh b/tb/qsf_tb_review.svh
new file mode 100644
index 0000000..0f7dacb
--- /dev/null
+++ b/tb/qsf_tb_review.svh
@@ -0,0 +1,321 @@
+// Release 1.1 review runs, which need the slice monitor of the review build
+
+class qsf_tb_review;
+  qsf_tb_env env;
+  qsf_tb_log log;
+  qsf_tb_tests tests;
+
+  // entries waiting on each host in the block, sampled by a process of the limit-one run
+  bit sampling;
+  int peak_waiting[HOSTS];
+
+  function new(qsf_tb_tests tests);
+    this.tests = tests;
+    this.env = tests.env;
+    this.log = tests.log;
+  endfunction
+
+  function automatic bit monitored();
+    bit bound;
+    bound = 1;
+    foreach (slice_monitored[k]) begin
+      bound &= slice_monitored[k];
+    end
+    log.check(bound, "the slice monitor is not bound in every slice, so this run cannot see withdrawals");
+    return bound;
+  endfunction
+
+  function automatic birsp_t forged(int host, int slice, int entry);
+    birsp_t msg;
+    msg = '0;
+    msg[BIRSP_HOST_LSB +: 4] = host[3:0];
+    msg[BIRSP_BITAG_LSB +: 12] = {4'b0, 2'(slice), 6'(entry)};
+    return msg;
+  endfunction
+
+  task automatic read_stray(output bit [31:0] value);
+    tests.read_register(REG_STRAY_BIRSP, 0, 0);
+    env.wait_responses(2000);
+    value = env.mgmt_data[int'(env.mgmt_tag[15:0])];
+  endtask
+
+  // A BIRsp for a withdrawn snoop in each late-grant cycle (w, w+1 and w+2, and w+3 when the
+  // snoop is back in its to-snoop bits) is dropped, counted in STRAY_BIRSP, and releases nothing.
+  // Host 4 has a limit of 1 and holds the answer to its one snoop, so slices 0 and 2 withdraw
+  // their requests for it again at every expiry of their marks. The bench times each BIRsp from
+  // the rise of the request, r, since w is r+8, and the monitor reports the cycle that it reached.
+  task automatic run_late_birsp();
+    localparam int HOST = 4;
+    localparam int ROUNDS = 2;
+    line_t p;
+    line_t q[2];
+    longint sent_at;
+    longint seen;
+    int lag;
+    int forged_count;
+    bit [31:0] stray;
+    bit [31:0] stray_before;
+
+    env.wait_running();
+    if (!monitored()) begin
+      return;
+    end
+    tests.enable();
+    tests.write_register(REG_WINDOW_LIMIT + 8'(HOST), 1);
+    env.wait_responses(4000);
+    foreach (env.hosts[h]) begin
+      env.hosts[h].delay_min = 20;
+      env.hosts[h].delay_max = 20;
+    end
+    env.s2m_grant_pct = 100;
+    env.memory.ready_pct = '{100, 100};
+
+    p = tests.make_line(1, 30, 1);
+    q[0] = tests.make_line(0, 31, 1);
+    q[1] = tests.make_line(2, 32, 1);
+    env.send(0, tests.request(OP_MEM_RD, SNP_DATA, 0, HOST, p));
+    foreach (q[k]) begin
+      env.send(0, tests.request(OP_MEM_RD, SNP_DATA, 0, HOST, q[k]));
+    end
+    env.wait_quiet(4000, "late BIRsp, set-up");
+
+    // the cycles from a push into the BIRsp queue to the slice's birsp_valid
+    seen = birsp_arrival[0];
+    sent_at = monitor_cycle;
+    env.raw_birsp(forged(HOST, 0, 63));
+    env.wait_cycles(40);
+    log.check(birsp_arrival[0] > seen, "late BIRsp: the calibration BIRsp never reached slice 0");
+    lag = int'(birsp_arrival[0] - sent_at);
+    log.note($sformatf("late BIRsp: %0d cycles from the bench's push to the slice port", lag));
+    log.check(lag >= 1 && lag <= 7, $sformatf("late BIRsp: %0d cycles to the slice, too many to reach cycle w", lag));
+    read_stray(stray_before);
+    log.check(stray_before == 1, $sformatf("late BIRsp: STRAY_BIRSP %0d after one BIRsp beyond the tracker", stray_before));
+
+    env.hosts[HOST].hold = 1;
+    env.send(0, tests.request(OP_MEM_RD, SNP_INV, 0, 5, p));
+    for (int n = 0; n < 400 && !env.hosts[HOST].has_snoop(p); n++) begin
+      env.wait_cycles(1);
+    end
+    log.check(env.hosts[HOST].has_snoop(p), "late BIRsp: host 4 got no BISnp for line P");
+    foreach (q[k]) begin
+      env.send(0, tests.request(OP_MEM_RD, SNP_INV, 0, 6, q[k]));
+    end
+
+    forged_count = 0;
+    for (int round = 0; round < ROUNDS && log.errors == 0; round++) begin
+      for (int offset = 0; offset <= 3 && log.errors == 0; offset++) begin
+        longint start;
+        longint rise;
+        longint target;
+        int slice;
+        int entry;
+        int seen_earlier;
+        bit placed;
+
+        // the next request for host 4 in either slice
+        start = monitor_cycle;
+        placed = 0;
+        while (!placed && monitor_cycle - start < 2000) begin
+          env.wait_cycles(1);
+          for (int s = 0; s <= 2; s += 2) begin
+            if (!placed && last_request_rise[s] >= start && last_request_host[s] == HOST) begin
+              rise = last_request_rise[s];
+              slice = s;
+              entry = last_request_entry[s];
+              placed = 1;
+            end
+          end
+        end
+        log.check(placed, "late BIRsp: no window request for host 4 within 2,000 cycles");
+        if (!placed) begin
+          break;
+        end
+
+        // w is r+8, and the BIRsp must be at the slice port in cycle w+offset
+        target = rise + 8 + offset;
+        log.check(monitor_cycle <= target - lag,
+                  $sformatf("late BIRsp: request seen in cycle %0d, too late for cycle %0d", monitor_cycle, target));
+        while (monitor_cycle < target - lag) begin
+          env.wait_cycles(1);
+        end
+        seen_earlier = late_birsp_seen[offset];
+        env.raw_birsp(forged(HOST, slice, entry));
+        forged_count++;
+        env.wait_cycles(30);
+        log.check(late_birsp_seen[offset] == seen_earlier + 1,
+                  $sformatf("late BIRsp: the BIRsp for entry %0d of slice %0d missed cycle w+%0d (withdrawal %0d, arrival %0d)",
+                            entry, slice, offset, last_withdrawal[slice], birsp_arrival[slice]));
+        read_stray(stray);
+        log.check(stray == stray_before + 1,
+                  $sformatf("late BIRsp: STRAY_BIRSP went from %0d to %0d for the BIRsp in cycle w+%0d", stray_before,
+                            stray, offset));
+        stray_before = stray;
+        tests.read_register(REG_WINDOW_COUNT + 8'(HOST), 1);
+        env.wait_responses(2000);
+      end
+    end
+
+    // host 4 answers, and every snoop leaves and is answered
+    env.hosts[HOST].hold = 0;
+    env.release_host(HOST, '0, 1);
+    env.drain("late BIRsp", 20000);
+    for (int d = 0; d <= 3; d++) begin
+      $display("FIGURE late_birsp_w_plus_%0d sent %0d dropped %0d confirmed %0d", d, late_birsp_seen[d],
+               late_birsp_dropped[d], late_birsp_confirmed[d]);
+      log.check(late_birsp_seen[d] >= ROUNDS, $sformatf("late BIRsp: cycle w+%0d reached %0d times, %0d wanted", d,
+                                                        late_birsp_seen[d], ROUNDS));
+      log.check(late_birsp_dropped[d] == late_birsp_seen[d] && late_birsp_confirmed[d] == 0,
+                $sformatf("late BIRsp: in cycle w+%0d, %0d BIRsps were not dropped or released a count", d,
+                          late_birsp_confirmed[d]));
+    end
+    tests.read_register(REG_STRAY_BIRSP, 1 + forged_count);
+    for (int h = 0; h < HOSTS; h++) begin
+      tests.read_register(REG_WINDOW_COUNT + 8'(h), 0);
+    end
+    env.wait_responses(4000);
+  endtask
+
+  // Every host at a limit of 1, answering in 480 cycles, under closed-loop load on every slice.
+  // A host answers one snoop at a time, and after each answer some slice that waits on it gets the
+  // count within a mark time, a withdrawal and the grant loop (SERVICE). If the slices took turns,
+  // an acknowledge bit of host h would wait at most SERVICE cycles for each entry that waits on h
+  // in the block at its peak, and the run prints that figure. The order between slices is free,
+  // so the check is a starvation bound instead: a snoop that is never asked for while the load
+  // lasts waits through the whole load phase, so every acknowledge must come within half of it,
+  // and every request within the whole of it.
+  localparam longint SERVICE = 480 + 124 + 11 + 4;
+
+  task automatic run_limit_one();
+    int outstanding;
+    int cycles;
+    int next_host;
+    int streamed[HOSTS];
+    hdr_t sent[$];
+    longint worst;
+    longint worst_ack;
+    int worst_host;
+    longint turn_bound;
+    int beyond_turn;
+    bit probed;
+
+    outstanding = 4;
+    cycles = 60000;
+    void'($value$plusargs("outstanding=%d", outstanding));
+    void'($value$plusargs("load_cycles=%d", cycles));
+    env.wait_running();
+    if (!monitored()) begin
+      return;
+    end
+    log.check($test$plusargs("ack_age"), "limit one: run without +ack_age, so the acknowledge waits are not measured");
+    tests.enable();
+    for (int h = 0; h < HOSTS; h++) begin
+      tests.write_register(REG_WINDOW_LIMIT + 8'(h), 1);
+      env.hosts[h].delay_min = 480;
+      env.hosts[h].delay_max = 480;
+    end
+    env.wait_responses(4000);
+    env.limit_check = 1;
+    env.memory.ready_pct = '{100, 100};
+    env.memory.latency_min = '{20, 20};
+    env.memory.latency_max = '{40, 40};
+    env.s2m_grant_pct = 100;
+
+    // entries waiting on each host in the block, at their peak over the load and the drain
+    sampling = 1;
+    fork
+      while (sampling) begin
+        env.wait_cycles(1);
+        for (int h = 0; h < HOSTS; h++) begin
+          int n;
+          n = 0;
+          for (int s = 0; s < SLICES; s++) begin
+            n += tracker_waiting[s][h];
+          end
+          if (n > peak_waiting[h]) begin
+            peak_waiting[h] = n;
+          end
+        end
+      end
+    join_none
+
+    // each host reads fresh lines of 16 sets in every slice, so every set mixes hosts and every
+    // allocation beyond the eighth evicts a line of some host
+    next_host = 0;
+    for (longint stop = env.cycle + cycles; env.cycle < stop; ) begin
+      if (env.req_queue.size() < 2) begin
+        for (int k = 0; k < HOSTS; k++) begin
+          int h;
+          h = (next_host + k) % HOSTS;
+          if (env.hosts[h].op.num() < outstanding) begin
+            hdr_t r;
+            int n;
+            n = streamed[h];
+            r = tests.request(OP_MEM_RD_DATA, SNP_NONE, 0, h,
+                              tests.make_line(n % SLICES, 300 + 3 * ((n / SLICES + h) % 16), longint'(n) * HOSTS + h + 1));
+            env.watched[{1'b0, r}] = 1;
+            sent.push_back(r);
+            env.send(0, r);
+            streamed[h]++;
+            next_host = (h + 1) % HOSTS;
+            break;
+          end
+        end
+      end
+      env.wait_cycles(1);
+    end
+    env.drain("limit one", 200000);
+    sampling = 0;
+    probed = 1;
+    foreach (tracker_probed[s]) begin
+      probed &= tracker_probed[s];
+    end
+    log.check(probed, "limit one: the tracker monitor is not bound, so the entries per host are unknown");
+
+    worst = 0;
+    foreach (sent[k]) begin
+      if (!env.watched_latency.exists({1'b0, sent[k]})) begin
+        log.fail($sformatf("limit one: a read of host %0d never reached memory", hdr_host(sent[k])));
+      end else if (env.watched_latency[{1'b0, sent[k]}] > worst) begin
+        worst = env.watched_latency[{1'b0, sent[k]}];
+      end
+    end
+    $display("FIGURE limit_one_reads %0d", sent.size());
+    $display("FIGURE limit_one_bisnps %0d", env.bisnp_total);
+    worst_ack = 0;
+    worst_host = 0;
+    beyond_turn = 0;
+    for (int h = 0; h < HOSTS; h++) begin
+      longint n;
+      longint waited;
+      n = 0;
+      waited = 0;
+      for (int s = 0; s < SLICES; s++) begin
+        n += env.bisnp_to_host[s][h];
+        if (ack_age_worst[s][h] > waited) begin
+          waited = ack_age_worst[s][h];
+        end
+      end
+      turn_bound = longint'(peak_waiting[h]) * SERVICE;
+      if (waited > worst_ack) begin
+        worst_ack = waited;
+        worst_host = h;
+      end
+      if (waited > turn_bound) begin
+        beyond_turn++;
+      end
+      $display("FIGURE limit_one_host %0d: %0d BISnps, peak %0d entries waiting, longest acknowledge %0d cycles, %0d in turn",
+               h, n, peak_waiting[h], waited, turn_bound);
+      log.check(n > 0, $sformatf("limit one: host %0d was never snooped", h));
+      log.check(waited <= cycles / 2, $sformatf("limit one: host %0d owed a BIRsp for %0d cycles, the bound is %0d",
+                                                h, waited, cycles / 2));
+    end
+    $display("FIGURE limit_one_request_worst %0d (bound %0d)", worst, cycles);
+    $display("FIGURE limit_one_ack_worst %0d (host %0d, bound %0d)", worst_ack, worst_host, cycles / 2);
+    $display("FIGURE limit_one_hosts_beyond_turn %0d", beyond_turn);
+    log.check(worst <= cycles, $sformatf("limit one: a read took %0d cycles to memory, the bound is %0d", worst, cycles));
+    for (int h = 0; h < HOSTS; h++) begin
+      tests.read_register(REG_WINDOW_COUNT + 8'(h), 0);
+    end
+    env.wait_responses(4000);
+  endtask
+endclass
diff --git a/tb/qsf_tb_slice_monitor.sv b/tb/qsf_tb_slice_monitor.sv
new file mode 100644
index 0000000..0281daa
--- /dev/null
+++ b/tb/qsf_tb_slice_monitor.sv
@@ -0,0 +1,257 @@
+// Release 1.1 slice events for the review runs: withdrawals and the BIRsps that meet them, the new
+// behaviours that a run reaches, and how long each acknowledge bit waits
+module qsf_tb_slice_monitor
+  import qsf_pkg::*;
+(
+  input logic                                clk,
+  input logic                                gated_clk,
+  input logic                                rst_n,
+
+  // slice ports
+  input logic                                win_req_valid,
+  input logic                                birsp_valid,
+  input logic [BIRSP_BITS-1:0]               birsp_msg,
+  input logic                                win_rel_valid,
+  input logic [HOST_BITS-1:0]                win_rel_host,
+  input logic                                stat_stray_birsp,
+
+  // window unit
+  input logic                                withdraw,
+  input logic                                restore,
+  input logic [1:0]                          late_grant_cycles,
+  input logic                                grant_in,
+  input logic [HOST_BITS-1:0]                request_host,
+  input logic [TRACKER_INDEX_BITS-1:0]       request_entry,
+  input logic                                want_taken,
+
+  // tracker
+  input logic                                timer_expiry,
+  input logic [HOSTS-1:0]                    throttle_mask,
+  input logic [HOSTS-1:0]                    held_mask,
+  input logic [TRACKER_INDEX_BITS-1:0]       snoop_start,
+  input logic [TRACKER_DEPTH-1:0]            valid,
+  input logic [TRACKER_DEPTH-1:0][HOSTS-1:0] ack,
+
+  // decision register and retry queue
+  input logic                                execute,
+  input logic                                action_replay,
+  input logic                                action_append,
+  input logic                                action_append_host,
+  input logic                                action_append_overflow,
+  input logic                                action_source_host,
+  input logic [TRACKER_INDEX_BITS-1:0]       action_append_entry,
+  input logic [HDR_BITS-1:0]                 decision_hdr,
+  input logic                                pick_host,
+
+  // victim choice
+  input logic                                lookup_advance,
+  input logic                                lookup_valid,
+  input logic [WAYS-1:0]                     live,
+  input logic [WAYS-1:0]                     free,
+  input logic [WAYS-1:0]                     contender,
+  input logic [WAYS-1:0][1:0]                flags,
+  input logic [WAYS-1:0]                     chosen
+);
+
+  import qsf_tb_pkg::*;
+
+  int slice;
+  bit track_ages;
+  longint now;
+  longint ages[TRACKER_DEPTH][HOSTS];
+
+  // the withdrawn snoop of this slice and a BIRsp for it being watched
+  longint withdrawn_at;
+  int withdrawn_entry;
+  int withdrawn_host;
+  bit withdrawn_granted;
+  longint watch_until;
+  int watch_offset;
+  bit watch_stray;
+  bit watch_release;
+  bit request_before;
+
+  initial begin
+    string path;
+    path = $sformatf("%m");
+    slice = -1;
+    for (int k = 0; k + 7 < path.len(); k++) begin
+      if (path.substr(k, k + 6) == "u_slice" && path[k + 7] >= "0" && path[k + 7] <= "3") begin
+        slice = path[k + 7] - "0";
+      end
+    end
+    if (slice < 0) begin
+      $error("slice monitor bound at %s, which names no slice", path);
+    end else begin
+      slice_monitored[slice] = 1'b1;
+    end
+    track_ages = $test$plusargs("ack_age");
+    now = 0;
+    withdrawn_at = -100;
+    watch_until = -1;
+  end
+
+  // withdrawals and BIRsps, on the free clock so that cycles count as the ports see them
+  always @(posedge clk) begin
+    if (slice >= 0) begin
+      if (!rst_n) begin
+        withdrawn_at = -100;
+        watch_until = -1;
+      end else begin
+        if (late_grant_cycles == 2'd3) begin
+          withdrawn_at = now;
+          withdrawn_entry = int'(request_entry);
+          withdrawn_host = int'(request_host);
+          withdrawn_granted = 1'b0;
+          withdrawal_count[slice]++;
+          last_withdrawal[slice] = now;
+          last_withdrawn_host[slice] = withdrawn_host;
+          last_withdrawn_entry[slice] = withdrawn_entry;
+        end
+        if (grant_in && late_grant_cycles != 2'd0) begin
+          withdrawn_granted = 1'b1;
+        end
+        if (win_req_valid && !request_before) begin
+          last_request_rise[slice] = now;
+          last_request_host[slice] = int'(request_host);
+          last_request_entry[slice] = int'(request_entry);
+        end
+        request_before = win_req_valid;
+
+        // a BIRsp naming the withdrawn snoop in cycles w to w+3, while no late grant took it
+        if (birsp_valid && now - withdrawn_at <= 3 && !withdrawn_granted
+            && int'(birsp_msg[BIRSP_HOST_LSB +: HOST_BITS]) == withdrawn_host
+            && int'(birsp_msg[BIRSP_BITAG_LSB +: TRACKER_INDEX_BITS]) == withdrawn_entry) begin
+          watch_offset = int'(now - withdrawn_at);
+          watch_until = now + 12;
+          watch_stray = 1'b0;
+          watch_release = 1'b0;
+          late_birsp_seen[watch_offset]++;
+        end
+        if (watch_until >= 0) begin
+          watch_stray |= stat_stray_birsp;
+          watch_release |= win_rel_valid && int'(win_rel_host) == withdrawn_host;
+          if (now >= watch_until) begin
+            if (watch_stray && !watch_release) begin
+              late_birsp_dropped[watch_offset]++;
+            end else begin
+              late_birsp_confirmed[watch_offset]++;
+            end
+            watch_until = -1;
+          end
+        end
+        birsp_arrival[slice] = birsp_valid ? now : birsp_arrival[slice];
+
+        // longest wait of an acknowledge bit
+        if (track_ages) begin
+          for (int e = 0; e < TRACKER_DEPTH; e++) begin
+            for (int h = 0; h < HOSTS; h++) begin
+              if (valid[e] && ack[e][h]) begin
+                ages[e][h]++;
+                if (ages[e][h] > ack_age_worst[slice][h]) begin
+                  ack_age_worst[slice][h] = ages[e][h];
+                end
+              end else begin
+                ages[e][h] = 0;
+              end
+            end
+          end
+        end
+      end
+      now++;
+      if (slice == 0) begin
+        monitor_cycle = now;
+      end
+    end
+  end
+
+  // behaviours reached, on the slice clock
+  always @(posedge gated_clk) begin
+    if (slice >= 0 && rst_n) begin
+      if (withdraw) begin
+        reached[REACH_WITHDRAWAL]++;
+      end
+      if (grant_in && late_grant_cycles != 2'd0) begin
+        reached[REACH_LATE_GRANT]++;
+      end
+      if (restore) begin
+        reached[REACH_RESTORE]++;
+      end
+      if (timer_expiry && throttle_mask != '0) begin
+        reached[REACH_MARK_EXPIRY]++;
+      end
+      if (held_mask != '0) begin
+        reached[REACH_HELD]++;
+      end
+      if (execute && action_append && action_append_host) begin
+        if (action_append_entry[HOST_BITS-1:0] == decision_hdr[HDR_HOST_LSB +: HOST_BITS]) begin
+          reached[REACH_PARK_RECORD]++;
+        end else begin
+          reached[REACH_PARK_CAP]++;
+        end
+      end
+      if (pick_host) begin
+        reached[REACH_HOST_REPLAY]++;
+      end
+      if (execute && action_replay && action_source_host && action_append && action_append_overflow) begin
+        reached[REACH_HOST_TO_OVERFLOW]++;
+      end
+      if (want_taken && snoop_start != '0) begin
+        reached[REACH_ROTATED_START]++;
+      end
+      if (lookup_advance && lookup_valid && free == '0 && contender != live) begin
+        reached[REACH_VICTIM_FLAGS]++;
+        for (int w = 0; w < WAYS; w++) begin
+          if (chosen[w] && flags[w][1]) begin
+            reached[REACH_VICTIM_OWN]++;
+          end
+        end
+      end
+      if (stat_stray_birsp) begin
+        reached[REACH_STRAY]++;
+      end
+    end
+  end
+
+endmodule
+
+bind qsf_slice qsf_tb_slice_monitor u_slice_monitor (
+  .clk                   (clk),
+  .gated_clk             (gated_clk),
+  .rst_n                 (slice_rst_n),
+  .win_req_valid         (win_req_valid),
+  .birsp_valid           (birsp_valid),
+  .birsp_msg             (birsp_msg),
+  .win_rel_valid         (win_rel_valid),
+  .win_rel_host          (win_rel_host),
+  .stat_stray_birsp      (stat_stray_birsp),
+  .withdraw              (withdraw),
+  .restore               (restore),
+  .late_grant_cycles     (u_window.late_grant_cycles),
+  .grant_in              (u_window.grant_in),
+  .request_host          (win_req_host),
+  .request_entry         (u_window.request_entry),
+  .want_taken            (want_taken),
+  .timer_expiry          (u_tracker.timer_expiry),
+  .throttle_mask         (u_tracker.throttle_mask),
+  .held_mask             (held_mask),
+  .snoop_start           (u_tracker.snoop_start),
+  .valid                 (u_tracker.valid),
+  .ack                   (u_tracker.ack),
+  .execute               (execute),
+  .action_replay         (action_replay),
+  .action_append         (action_append),
+  .action_append_host    (action_append_host),
+  .action_append_overflow(action_append_overflow),
+  .action_source_host    (action_source_host),
+  .action_append_entry   (action_append_entry),
+  .decision_hdr          (u_pipeline.decision_hdr),
+  .pick_host             (u_retry.pick_host),
+  .lookup_advance        (u_pipeline.u_lookup.advance),
+  .lookup_valid          (u_pipeline.u_lookup.lookup),
+  .live                  (u_pipeline.u_lookup.live),
+  .free                  (u_pipeline.u_lookup.free),
+  .contender             (u_pipeline.u_lookup.contender),
+  .flags                 (u_pipeline.u_lookup.flags),
+  .chosen                (u_pipeline.u_lookup.chosen)
+);
