// Tracker of pending back-invalidates: TRACKER_DEPTH entries, each with its line in a flop CAM,
// the hosts that still owe a BIRsp (acknowledge mask) and the hosts still to be snooped. The CAM
// is searched by the Req or replay candidate and by the RwD candidate at issue, comparing the
// allocation register as well, and by the victim of the request being decided. A new entry is
// written from the allocation register, which loads from the write stage, so a request that the
// set interlock releases finds the entry there; a re-arm sets the masks with its decision's
// actions. An entry is freed once it owes nothing and its retry list is empty, but never while a
// request between its decision and its action names it.
// The tracker also keeps each host's count of waiting entries, the throttle marks that a window
// withdrawal sets and the held mask, which lasts until the host's count is back to zero.
module qsf_slice_tracker
  import qsf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // searches
  input  logic [LINE_KEY_BITS-1:0]      req_search_line,
  output logic [TRACKER_DEPTH-1:0]      req_search_match,
  input  logic [LINE_KEY_BITS-1:0]      rwd_search_line,
  output logic [TRACKER_DEPTH-1:0]      rwd_search_match,
  input  logic                          decide_valid,
  input  logic [TRACKER_DEPTH-1:0]      decide_match,
  input  logic [LINE_KEY_BITS-1:0]      victim_line,
  output logic [TRACKER_DEPTH-1:0]      victim_match,

  // free entries
  output logic                          free_available,
  output logic [TRACKER_INDEX_BITS-1:0] free_entry,
  output logic [TRACKER_DEPTH-1:0]      free_now,
  output logic [TRACKER_DEPTH-1:0]      entry_valid,
  output logic [TRACKER_DEPTH-1:0]      acks_clear,
  input  logic [TRACKER_DEPTH-1:0]      entry_held,

  // decision actions
  input  logic                          action_valid,
  input  logic                          execute,
  input  logic                          action_allocate,
  input  logic                          action_rearm,
  input  logic [TRACKER_INDEX_BITS-1:0] action_entry,
  input  logic [HOSTS-1:0]              action_mask,
  input  logic                          staged_load,
  input  logic                          staged_allocate,
  input  logic                          staged_rearm,
  input  logic [TRACKER_INDEX_BITS-1:0] staged_entry,
  input  logic [LINE_KEY_BITS-1:0]      staged_line,
  input  logic [HOSTS-1:0]              staged_mask,
  input  logic                          staged_inv,
  input  logic                          held_reference,
  input  logic [TRACKER_INDEX_BITS-1:0] held_entry,

  // BIRsp
  input  logic                          birsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BIRSP_BITS-1:0]         birsp_msg,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          release_valid,
  output logic [HOST_BITS-1:0]          release_host,
  output logic                          stat_stray_birsp,

  // snoops
  output logic                          want_valid,
  output logic [HOST_BITS-1:0]          want_host,
  output logic [TRACKER_INDEX_BITS-1:0] want_entry,
  input  logic                          want_taken,
  input  logic                          unsent_valid,
  input  logic [TRACKER_INDEX_BITS-1:0] unsent_entry,
  input  logic [HOST_BITS-1:0]          unsent_host,
  output logic                          payload_inv,
  output logic [LINE_KEY_BITS-1:0]      payload_line,
  output logic [TRACKER_INDEX_BITS-1:0] release_entry,

  // withdrawals, marks and the per-host cap
  input  logic                          withdraw,
  input  logic                          restore,
  input  logic [AGE_BITS-1:0]           age_counter,
  output logic [HOSTS-1:0]              held_mask,
  output logic [HOSTS-1:0]              capped,
  output logic [HOSTS-1:0]              host_replay_ok,

  output logic                          busy
);

  logic [TRACKER_DEPTH-1:0]                    valid;
  logic [TRACKER_DEPTH-1:0][LINE_KEY_BITS-1:0] line;
  logic [TRACKER_DEPTH-1:0][HOSTS-1:0]         ack;
  logic [TRACKER_DEPTH-1:0][HOSTS-1:0]         to_snoop;

  logic                          alloc_valid;
  logic                          alloc_rearm;
  logic [TRACKER_INDEX_BITS-1:0] alloc_entry;
  logic [LINE_KEY_BITS-1:0]      alloc_line;
  logic [HOSTS-1:0]              alloc_mask;
  logic                          alloc_inv;
  logic [TRACKER_DEPTH-1:0]      alloc_slot;
  logic [TRACKER_DEPTH-1:0]      alloc_new;
  logic [TRACKER_DEPTH-1:0]      staged_allocate_slot;
  logic [TRACKER_DEPTH-1:0]      staged_rearm_slot;

  logic                          response_valid;
  logic [HOST_BITS-1:0]          response_host;
  logic [TRACKER_INDEX_BITS-1:0] response_entry;
  logic [TRACKER_DEPTH-1:0]      response_slot;
  logic [HOSTS-1:0]              response_host_slot;
  logic                          response_row_valid;
  logic [HOSTS-1:0]              response_row_ack;
  logic [HOSTS-1:0]              response_row_snoop;
  logic                          response_unsent;
  logic [TRACKER_DEPTH-1:0]      ack_only_host;
  logic [TRACKER_DEPTH-1:0]      ack_emptied;
  logic                          confirm;
  logic [TRACKER_DEPTH-1:0]      candidate;
  logic [TRACKER_DEPTH-1:0][HOSTS-1:0] to_snoop_kept;
  logic [TRACKER_DEPTH-1:0][HOSTS-1:0] to_snoop_next;
  logic [HOSTS-1:0]              throttle_next;
  logic                          alloc_unmarked;
  logic                          action_unmarked;
  logic                          alloc_mask_empty;
  logic                          action_mask_empty;
  logic [TRACKER_DEPTH-1:0]      snoop_ready;
  logic [TRACKER_DEPTH-1:0]      snooping;
  logic [TRACKER_DEPTH-1:0]      snooping_after;
  logic                          after_any;
  logic [TRACKER_DEPTH-1:0]      after_first;
  logic [TRACKER_INDEX_BITS-1:0] after_entry;
  logic                          wrap_any;
  logic [TRACKER_DEPTH-1:0]      wrap_first;
  logic [TRACKER_INDEX_BITS-1:0] wrap_entry;
  logic [TRACKER_DEPTH-1:0]      referenced;
  logic [TRACKER_DEPTH-1:0]      rearm_now;
  logic                          snooping_any;
  logic [TRACKER_DEPTH-1:0]      snooping_first;
  logic [TRACKER_INDEX_BITS-1:0] snooping_entry;
  logic [HOSTS-1:0]              snooping_mask;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TRACKER_DEPTH-1:0]      candidate_first;
  logic                          snooping_host_any;
  logic [HOSTS-1:0]              snooping_host_first;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [HOST_BITS-1:0]          snooping_host;
  logic [63:0]                   payload_word;
  logic [HOSTS-1:0]              confirm_clear;
  logic [TRACKER_DEPTH-1:0]      responding;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]                   payload_read;
  /* verilator lint_on UNUSEDSIGNAL */

  // marks, held hosts and counts
  logic [HOSTS-1:0]                          throttle_mask;
  logic [6:0]                                mark_timer;
  logic [TRACKER_INDEX_BITS-1:0]             snoop_start;
  logic [HOSTS-1:0][TRACKER_INDEX_BITS-1:0]  host_entries;
  logic [HOSTS-1:0]                          withdrawn_host;
  logic [HOSTS-1:0]                          count_up;
  logic [HOSTS-1:0]                          count_pending;
  logic [HOSTS-1:0]                          count_empty;
  logic [HOSTS-1:0][TRACKER_INDEX_BITS-1:0]  host_entries_up;
  logic [HOSTS-1:0][TRACKER_INDEX_BITS-1:0]  host_entries_down;
  logic                                      timer_expiry;

  // CAM searches; the allocation register stands in for the entry it is about to write
  always_comb begin
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      req_search_match[e] = (valid[e] && line[e] == req_search_line)
                            || (alloc_new[e] && alloc_line == req_search_line);
      rwd_search_match[e] = (valid[e] && line[e] == rwd_search_line)
                            || (alloc_new[e] && alloc_line == rwd_search_line);
      victim_match[e] = valid[e] && line[e] == victim_line;
    end
  end

  // Allocation register. Its entry, and the entries of the write stage, are also kept decoded,
  // because every entry's search, freeing and snoop choice compares against them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      alloc_slot <= '0;
      staged_allocate_slot <= '0;
      staged_rearm_slot <= '0;
    end else begin
      alloc_valid <= staged_load;
      for (int e = 0; e < TRACKER_DEPTH; e++) begin
        alloc_slot[e] <= staged_load && staged_entry == TRACKER_INDEX_BITS'(e);
        staged_allocate_slot[e] <= execute && action_allocate && action_entry == TRACKER_INDEX_BITS'(e);
      end
      staged_rearm_slot <= rearm_now;
    end
  end

  assign alloc_new = alloc_slot & {TRACKER_DEPTH{!alloc_rearm}};

  always_ff @(posedge clk) begin
    if (staged_load) begin
      alloc_rearm <= staged_rearm;
      alloc_entry <= staged_entry;
      alloc_line <= staged_line;
      alloc_mask <= staged_mask;
      alloc_inv <= staged_inv;
    end
  end

  // lowest entry that no decision has claimed
  always_comb begin
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      candidate[e] = !valid[e] && !alloc_new[e] && !staged_allocate_slot[e]
                     && !(action_valid && action_allocate && action_entry == TRACKER_INDEX_BITS'(e));
    end
  end

  qsf_slice_first #(
    .WIDTH     (TRACKER_DEPTH),
    .INDEX_BITS(TRACKER_INDEX_BITS)
  ) u_free (
    .bits (candidate),
    .any  (free_available),
    .first(candidate_first),
    .index(free_entry)
  );

  // BIRsp capture. The entry and host are also kept decoded, for the confirmation to select with.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_slot <= '0;
    end else begin
      response_valid <= birsp_valid;
      for (int e = 0; e < TRACKER_DEPTH; e++) begin
        response_slot[e] <= birsp_valid
                            && birsp_msg[BIRSP_BITAG_LSB +: TRACKER_INDEX_BITS] == TRACKER_INDEX_BITS'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    response_host <= birsp_msg[BIRSP_HOST_LSB +: HOST_BITS];
    response_entry <= birsp_msg[BIRSP_BITAG_LSB +: TRACKER_INDEX_BITS];
    for (int h = 0; h < HOSTS; h++) begin
      response_host_slot[h] <= birsp_msg[BIRSP_HOST_LSB +: HOST_BITS] == HOST_BITS'(h);
    end
  end

  assign responding = response_slot;

  // A host's answer counts only once its snoop has left, so an early or unsnooped BIRsp is stray.
  always_comb begin
    response_row_valid = 1'b0;
    response_row_ack = '0;
    response_row_snoop = '0;
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      response_row_valid = response_row_valid || (response_slot[e] && valid[e]);
      response_row_ack = response_row_ack | (ack[e] & {HOSTS{response_slot[e]}});
      response_row_snoop = response_row_snoop | (to_snoop[e] & {HOSTS{response_slot[e]}});
    end
  end

  assign response_unsent = unsent_valid && unsent_entry == response_entry && unsent_host == response_host;
  assign confirm = response_row_valid && (response_row_ack & ~response_row_snoop & response_host_slot) != '0
                   && !response_unsent;

  assign confirm_clear = response_host_slot & {HOSTS{confirm}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_stray_birsp <= 1'b0;
    end else begin
      stat_stray_birsp <= response_valid && !confirm;
    end
  end

  assign release_valid = confirm;
  assign release_host = response_host;
  assign release_entry = response_entry;

  // Freeing. A confirmed BIRsp empties its entry's mask exactly when that host's bit is the only
  // one left, so the confirmation enters last.
  always_comb begin
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      rearm_now[e] = execute && action_rearm && action_entry == TRACKER_INDEX_BITS'(e);
      referenced[e] = (decide_valid && (decide_match[e] || victim_match[e]))
                      || (held_reference && held_entry == TRACKER_INDEX_BITS'(e));
      ack_only_host[e] = (ack[e] & ~response_host_slot) == '0;
      ack_emptied[e] = acks_clear[e] || (responding[e] && confirm && ack_only_host[e]);
      free_now[e] = valid[e] && !entry_held[e] && !referenced[e] && !rearm_now[e] && ack_emptied[e];
    end
  end

  assign entry_valid = valid;

  // Snoop choice: the first entry at or after the start pointer, wrapping, with an unmarked host
  // to snoop, lowest such host first. The payload is read as the window is asked for, so an entry
  // waits while its re-armed opcode is still on the way.
  always_comb begin
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      snooping[e] = valid[e] && snoop_ready[e] && !staged_rearm_slot[e] && !alloc_slot[e];
      snooping_after[e] = snooping[e] && TRACKER_INDEX_BITS'(e) >= snoop_start;
    end
  end

  qsf_slice_first #(
    .WIDTH     (TRACKER_DEPTH),
    .INDEX_BITS(TRACKER_INDEX_BITS)
  ) u_snooping_after (
    .bits (snooping_after),
    .any  (after_any),
    .first(after_first),
    .index(after_entry)
  );

  qsf_slice_first #(
    .WIDTH     (TRACKER_DEPTH),
    .INDEX_BITS(TRACKER_INDEX_BITS)
  ) u_snooping_wrap (
    .bits (snooping),
    .any  (wrap_any),
    .first(wrap_first),
    .index(wrap_entry)
  );

  assign snooping_any = wrap_any;
  assign snooping_first = after_any ? after_first : wrap_first;
  assign snooping_entry = after_any ? after_entry : wrap_entry;

  always_comb begin
    snooping_mask = '0;
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      if (snooping_first[e]) begin
        snooping_mask = snooping_mask | to_snoop[e];
      end
    end
    snooping_mask = snooping_mask & ~throttle_mask;
  end

  qsf_slice_first #(
    .WIDTH     (HOSTS),
    .INDEX_BITS(HOST_BITS)
  ) u_host (
    .bits (snooping_mask),
    .any  (snooping_host_any),
    .first(snooping_host_first),
    .index(snooping_host)
  );

  // The choice is registered; it skips the cycle after a request, when its bit is clearing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      want_valid <= 1'b0;
    end else begin
      want_valid <= snooping_any && !want_taken;
    end
  end

  always_ff @(posedge clk) begin
    want_entry <= snooping_entry;
    want_host <= snooping_host;
  end

  // entry state
  always_comb begin
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      to_snoop_kept[e] = to_snoop[e];
      if (want_taken && want_entry == TRACKER_INDEX_BITS'(e)) begin
        to_snoop_kept[e][want_host] = 1'b0;
      end
      if (restore && unsent_entry == TRACKER_INDEX_BITS'(e)) begin
        to_snoop_kept[e][unsent_host] = 1'b1;
      end
      to_snoop_next[e] = alloc_new[e] ? alloc_mask : rearm_now[e] ? action_mask : to_snoop_kept[e];
    end
  end

  // The masks of a new or re-armed entry are tested once, not in every entry.
  assign alloc_mask_empty = alloc_mask == '0;
  assign action_mask_empty = action_mask == '0;
  assign alloc_unmarked = (alloc_mask & ~throttle_next) != '0;
  assign action_unmarked = (action_mask & ~throttle_next) != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      ack <= '0;
      acks_clear <= '1;
      to_snoop <= '0;
    end else begin
      to_snoop <= to_snoop_next;
      for (int e = 0; e < TRACKER_DEPTH; e++) begin
        acks_clear[e] <= alloc_new[e] ? alloc_mask_empty : rearm_now[e] ? action_mask_empty : ack_emptied[e];
      end
      for (int e = 0; e < TRACKER_DEPTH; e++) begin
        if (free_now[e]) begin
          valid[e] <= 1'b0;
        end
        if (responding[e]) begin
          ack[e] <= ack[e] & ~confirm_clear;
        end
        if (rearm_now[e]) begin
          ack[e] <= action_mask;
        end
        if (alloc_new[e]) begin
          valid[e] <= 1'b1;
          ack[e] <= alloc_mask;
        end
      end
    end
  end

  // An entry with an unmarked host to snoop, registered from the next masks, so that the snoop
  // choice does not start behind the throttle mask.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_ready <= '0;
    end else begin
      for (int e = 0; e < TRACKER_DEPTH; e++) begin
        snoop_ready[e] <= alloc_new[e] ? alloc_unmarked
                          : rearm_now[e] ? action_unmarked
                          : (to_snoop_kept[e] & ~throttle_next) != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      if (alloc_new[e]) begin
        line[e] <= alloc_line;
      end
    end
  end

  // waiting entries of each host, counted as the decision register acts
  always_comb begin
    for (int h = 0; h < HOSTS; h++) begin
      count_up[h] = execute && (action_allocate || action_rearm) && action_mask[h];
      count_pending[h] = action_valid && (action_allocate || action_rearm) && action_mask[h];
      count_empty[h] = host_entries[h] == TRACKER_INDEX_BITS'(1) && confirm_clear[h] && !count_up[h];
      withdrawn_host[h] = withdraw && unsent_host == HOST_BITS'(h);
      capped[h] = held_mask[h] && (host_entries[h] >= TRACKER_INDEX_BITS'(2)
                                   || (host_entries[h] == TRACKER_INDEX_BITS'(1) && count_pending[h]));
      host_replay_ok[h] = !held_mask[h] || host_entries[h] < TRACKER_INDEX_BITS'(2);
    end
  end

  // The confirmation comes late, so it selects between counts made from registers.
  always_comb begin
    for (int h = 0; h < HOSTS; h++) begin
      host_entries_up[h] = host_entries[h] + TRACKER_INDEX_BITS'(count_up[h]);
      host_entries_down[h] = count_up[h] ? host_entries[h] : host_entries[h] - TRACKER_INDEX_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_entries <= '0;
      held_mask <= '0;
    end else begin
      for (int h = 0; h < HOSTS; h++) begin
        host_entries[h] <= confirm_clear[h] ? host_entries_down[h] : host_entries_up[h];
      end
      held_mask <= (held_mask & ~count_empty) | withdrawn_host;
    end
  end

  // Throttle marks share one timer, loaded with 64 to 124 cycles from the slice's own allocation
  // counter and entry, so that the four slices come back to a throttled host at different times.
  assign timer_expiry = mark_timer == 7'd1;
  assign throttle_next = (timer_expiry ? '0 : throttle_mask) | withdrawn_host;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      throttle_mask <= '0;
      mark_timer <= '0;
      snoop_start <= '0;
    end else begin
      throttle_mask <= throttle_next;
      if (withdraw && (throttle_mask == '0 || timer_expiry)) begin
        mark_timer <= {1'b1, age_counter ^ unsent_entry[AGE_BITS-1:0], 2'b00};
      end else if (mark_timer != '0) begin
        mark_timer <= mark_timer - 7'd1;
      end
      if (withdraw) begin
        snoop_start <= unsent_entry == TRACKER_INDEX_BITS'(TRACKER_DEPTH - 1)
                       ? '0 : unsent_entry + TRACKER_INDEX_BITS'(1);
      end
    end
  end

  // payload: line and snoop opcode, read when the BISnp leaves
  assign payload_word = {{(64 - 1 - LINE_KEY_BITS){1'b0}}, alloc_inv, alloc_line};

  qsf_sram_tp_64x64 u_payload (
    .clk          (clk),
    .write        (alloc_valid),
    .write_address(alloc_entry),
    .write_data   (payload_word),
    .read         (want_taken),
    .read_address (want_entry),
    .read_data    (payload_read)
  );

  assign payload_inv = payload_read[LINE_KEY_BITS];
  assign payload_line = payload_read[LINE_KEY_BITS-1:0];

  assign busy = valid != '0 || alloc_valid || response_valid || stat_stray_birsp || mark_timer != '0;

  // Checks wait until reset has acted, since a simulation may start in any
  // state and a scan shift leaves any state too: they arm once rst_n has been
  // low for four cycles in a row with scan_en low, longer than the reset
  // stages that a shift fills. Only the checks read these, so synthesis
  // leaves them out.
  bit       checks_armed = 1'b0;
  bit [2:0] reset_cycles = '0;
  always_ff @(posedge clk) begin
    if (scan_en) begin
      checks_armed <= 1'b0;
      reset_cycles <= '0;
    end else if (!rst_n) begin
      reset_cycles <= reset_cycles == 3'd4 ? reset_cycles : reset_cycles + 3'd1;
      if (reset_cycles >= 3'd3) begin
        checks_armed <= 1'b1;
      end
    end else begin
      reset_cycles <= '0;
    end
  end

  // entries that wait on a host, the allocations on their way to the CAM included
  function automatic int waiting_count(input logic [HOST_BITS-1:0] host);
    int count;
    count = 0;
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      count = count + int'(ack[e][host]);
    end
    count = count + int'(staged_allocate && staged_mask[host]);
    count = count + int'(alloc_valid && !alloc_rearm && alloc_mask[host]);
    return count;
  endfunction

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      for (int e = 0; e < TRACKER_DEPTH; e++) begin
        assert (!(valid[e] && (to_snoop[e] & ~ack[e]) != '0))
          else $error("qsf_slice_tracker: entry %0d snoops a host it does not wait for", e);
      end
      assert (!(alloc_valid && !alloc_rearm && (valid & (TRACKER_DEPTH'(1) << alloc_entry)) != '0))
        else $error("qsf_slice_tracker: allocation of an entry in use");
      assert (!(execute && action_rearm && (valid & (TRACKER_DEPTH'(1) << action_entry)) == '0))
        else $error("qsf_slice_tracker: re-arm of a free entry");
      assert (!(want_taken && alloc_valid && alloc_entry == want_entry))
        else $error("qsf_slice_tracker: BISnp payload read while it is written");
      assert (!(execute && action_rearm && ack[action_entry] != '0))
        else $error("qsf_slice_tracker: re-arm of an entry that still waits");
      assert (!(restore && !(valid[unsent_entry] && ack[unsent_entry][unsent_host]
                             && !to_snoop[unsent_entry][unsent_host])))
        else $error("qsf_slice_tracker: withdrawn snoop of entry %0d returned to a bit that does not wait",
                    unsent_entry);
      assert (!(want_valid && throttle_mask[want_host] && want_taken))
        else $error("qsf_slice_tracker: window request for marked host %0d", want_host);
      for (int e = 0; e < TRACKER_DEPTH; e++) begin
        assert (acks_clear[e] == (ack[e] == '0))
          else $error("qsf_slice_tracker: cleared-acknowledge bit of entry %0d disagrees with its mask", e);
        assert (snoop_ready[e] == ((to_snoop[e] & ~throttle_mask) != '0))
          else $error("qsf_slice_tracker: snoop-ready bit of entry %0d disagrees with its masks", e);
      end
      assert ((throttle_mask != '0) == (mark_timer != '0))
        else $error("qsf_slice_tracker: throttle marks without a running timer");
      for (int h = 0; h < HOSTS; h++) begin
        assert (!(confirm_clear[h] && !count_up[h] && host_entries[h] == '0))
          else $error("qsf_slice_tracker: count of host %0d below zero", h);
        assert (!(count_up[h] && !confirm_clear[h] && host_entries[h] == TRACKER_INDEX_BITS'(TRACKER_DEPTH)))
          else $error("qsf_slice_tracker: count of host %0d above the tracker depth", h);
        assert (!(held_mask[h] && host_entries[h] == '0))
          else $error("qsf_slice_tracker: host %0d held with no entry waiting on it", h);
        assert (int'(host_entries[h]) == waiting_count(HOST_BITS'(h)))
          else $error("qsf_slice_tracker: count of host %0d is %0d, %0d entries wait on it",
                      h, host_entries[h], waiting_count(HOST_BITS'(h)));
      end
    end
  end

endmodule
