// Lookup pipeline of the slice, from issue to the decision register.
// Each cycle one header issues: the replay register first, then the older of the RwD and Req
// heads, then the younger, an older request to its set is still between its read and its directory write,
// or the directory writes its bank at the same edge. The header reads its set and searches the
// tracker at issue, its set is captured and checked in the next two stages, and the decision is
// registered. The directory write and the allocation leave through a write stage, so a macro is
// written five edges after its read and a stream of alternating banks never meets its own writes.
// The stages hold while the decision register stores a waiting header (two retry words) or has
// no memory credit for the header that it forwards; no macro is enabled meanwhile.
module qsf_slice_pipeline
  import qsf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              init_done,

  // candidates
  input  logic                              rwd_head_valid,
  input  logic [HDR_BITS-1:0]               rwd_head,
  input  logic [4:0]                        rwd_stamp,
  output logic                              rwd_take,
  input  logic                              req_head_valid,
  input  logic [HDR_BITS-1:0]               req_head,
  input  logic [4:0]                        req_stamp,
  output logic                              req_take,
  input  logic                              replay_valid,
  input  logic [HDR_BITS-1:0]               replay_hdr,
  input  logic                              replay_rwd,
  input  logic                              replay_source_overflow,
  input  logic                              replay_source_host,
  input  logic [TRACKER_INDEX_BITS-1:0]     replay_source_entry,
  input  logic [RETRY_NODE_BITS-1:0]        replay_node,
  output logic                              replay_take,
  input  logic                              overflow_turn,
  input  logic                              overflow_waiting,
  input  logic [RETRY_NODE_BITS-1:0]        store_node,

  // tracker searches
  output logic [LINE_KEY_BITS-1:0]          req_search_line,
  input  logic [TRACKER_DEPTH-1:0]          req_search_match,
  output logic [LINE_KEY_BITS-1:0]          rwd_search_line,
  input  logic [TRACKER_DEPTH-1:0]          rwd_search_match,
  input  logic [TRACKER_DEPTH-1:0]          free_now,
  input  logic [TRACKER_DEPTH-1:0]          acks_clear,
  output logic                              decide_valid,
  output logic [TRACKER_DEPTH-1:0]          decide_match,
  output logic [LINE_KEY_BITS-1:0]          victim_line,
  input  logic [TRACKER_DEPTH-1:0]          victim_match,
  input  logic                              free_available,
  input  logic [TRACKER_INDEX_BITS-1:0]     free_entry,

  // held hosts and the per-host cap
  input  logic [HOSTS-1:0]                  held_mask,
  input  logic [HOSTS-1:0]                  capped,
  output logic [AGE_BITS-1:0]               age_counter,

  // directory
  output logic                              read_valid,
  output logic [SET_BITS-1:0]               read_set,
  output logic                              capture,
  input  logic [WAYS*ENTRY_BITS-1:0]        set_data,
  input  logic [WAYS-1:0][CHECK_BITS-1:0]   set_syndrome,
  output logic                              write_valid,
  output logic [SET_BITS-1:0]               write_set,
  output logic [2:0]                        write_way,
  output logic [ENTRY_DATA_BITS-1:0]        write_entry,
  output logic [ENTRY_BITS-1:0]             partner_entry,
  output logic [3:0]                        corrected_ways,
  output logic [3:0]                        uncorrectable_ways,

  // decision register and its actions
  input  logic                              mem_credit_available,
  output logic                              action_valid,
  output logic                              execute,
  output logic                              store_first,
  output logic [HDR_BITS-1:0]               action_hdr,
  output logic                              action_rwd,
  output logic                              action_replay,
  output logic [RETRY_NODE_BITS-1:0]        action_node,
  output logic                              action_forward,
  output logic                              action_allocate,
  output logic                              action_rearm,
  output logic                              staged_load,
  output logic                              staged_allocate,
  output logic                              staged_rearm,
  output logic [TRACKER_INDEX_BITS-1:0]     staged_entry,
  output logic [LINE_KEY_BITS-1:0]          staged_line,
  output logic [HOSTS-1:0]                  staged_mask,
  output logic                              staged_inv,
  output logic [TRACKER_INDEX_BITS-1:0]     action_entry,
  output logic [HOSTS-1:0]                  action_mask,
  output logic                              action_append,
  output logic                              action_append_overflow,
  output logic                              action_append_host,
  output logic [TRACKER_INDEX_BITS-1:0]     action_append_entry,
  output logic                              action_pop,
  output logic                              action_source_overflow,
  output logic                              action_source_host,
  output logic [TRACKER_INDEX_BITS-1:0]     action_source_entry,
  output logic                              action_free_node,
  output logic                              action_token,
  output logic                              held_reference,
  output logic [TRACKER_INDEX_BITS-1:0]     held_entry,

  output logic                              busy
);

  typedef struct packed {
    logic                          lookup;
    logic                          rwd;
    request_class_t                request_class;
    logic                          replay;
    logic                          source_overflow;
    logic                          source_host;
    logic [TRACKER_INDEX_BITS-1:0] source_entry;
    logic [RETRY_NODE_BITS-1:0]    node;
    logic [HDR_BITS-1:0]           hdr;
  } stage_t;

  logic                             issued_valid;
  stage_t                           issued;
  logic                             read_stage_valid;
  logic                             capture_stage_valid;
  logic                             check_stage_valid;
  logic                             decision_valid;
  stage_t                           read_stage;
  stage_t                           capture_stage;
  stage_t                           check_stage;
  logic [TRACKER_DEPTH-1:0]         issued_match;
  logic [TRACKER_DEPTH-1:0]         read_match;
  logic [TRACKER_DEPTH-1:0]         capture_match;
  logic [TRACKER_DEPTH-1:0]         check_match;

  // decision register
  logic                             decision_lookup;
  logic                             decision_rwd;
  logic                             decision_replay;
  logic                             decision_source_overflow;
  logic                             decision_source_host;
  logic [TRACKER_INDEX_BITS-1:0]    decision_source_entry;
  logic [RETRY_NODE_BITS-1:0]       decision_node;
  logic [HDR_BITS-1:0]              decision_hdr;
  logic                             decision_phase;
  logic                             decision_forward;
  logic                             decision_dir_write;
  logic [2:0]                       decision_way;
  logic [ENTRY_DATA_BITS-1:0]       decision_entry;
  logic [ENTRY_BITS-1:0]            decision_partner;
  logic                             decision_age_step;
  logic                             decision_allocate;
  logic                             decision_rearm;
  logic [TRACKER_INDEX_BITS-1:0]    decision_tracker_entry;
  logic [LINE_KEY_BITS-1:0]         decision_line;
  logic [HOSTS-1:0]                 decision_mask;
  logic                             decision_inv;
  logic                             decision_append;
  logic                             decision_append_overflow;
  logic                             decision_append_host;
  logic [TRACKER_INDEX_BITS-1:0]    decision_append_entry;
  logic                             decision_pop;
  logic                             decision_store;

  // write stage
  logic                             staged_write;
  logic [SET_BITS-1:0]              staged_set;
  logic [2:0]                       staged_way;
  logic [ENTRY_DATA_BITS-1:0]       staged_dir_entry;
  logic [ENTRY_BITS-1:0]            staged_partner;

  logic                             hold;
  logic                             advance;
  logic                             bank_written;
  request_class_t                   rwd_class;
  request_class_t                   req_class;
  request_class_t                   replay_class;
  logic                             rwd_blocked;
  logic                             req_blocked;
  logic                             replay_blocked;
  logic                             rwd_ready;
  logic                             req_ready;
  logic                             replay_ready;

  // lookup results of the check stage
  logic                             hit;
  logic [WAYS-1:0]                  hit_way;
  logic [WAYS-1:0][HOSTS-1:0]       way_sharers;
  logic [WAYS-1:0][1:0]             way_state;
  logic [WAYS-1:0][AGE_BITS-1:0]    way_age;
  logic                             victim_valid;
  logic                             victim_evict;
  logic [WAYS-1:0]                  victim_way;
  logic [TAG_BITS-1:0]              victim_tag;
  logic [WAYS*ENTRY_BITS-1:0]       raw_set;

  // decision of the check stage
  logic                             match_valid;
  logic [TRACKER_INDEX_BITS-1:0]    match_entry;
  logic                             match_acks_clear;
  logic                             victim_pending;
  logic [TRACKER_INDEX_BITS-1:0]    victim_entry;
  logic [TRACKER_DEPTH-1:0]         source_select;
  logic                             victim_source;
  logic                             next_forward;
  logic                             next_dir_write;
  logic [2:0]                       next_way;
  logic [ENTRY_DATA_BITS-1:0]       next_entry;
  logic                             next_age_step;
  logic                             next_allocate;
  logic                             next_victim_line;
  logic                             next_rearm;
  logic [TRACKER_INDEX_BITS-1:0]    next_tracker_entry;
  logic [HOSTS-1:0]                 next_mask;
  logic                             next_inv;
  logic                             next_append;
  logic                             next_append_overflow;
  logic                             next_append_host;
  logic [TRACKER_INDEX_BITS-1:0]    next_append_entry;
  logic                             next_pop;

  // A waiting header takes two cycles to store, and a forwarded one waits for a memory credit.
  assign hold = decision_valid && ((decision_store && !decision_phase)
                                   || (decision_forward && !mem_credit_available));
  assign advance = !hold;
  assign execute = decision_valid && !hold;
  assign store_first = decision_valid && decision_store && !decision_phase;
  assign bank_written = staged_write;

  // issue
  assign rwd_class = classify(1'b1, rwd_head);
  assign req_class = classify(1'b0, req_head);
  assign replay_class = classify(replay_rwd, replay_hdr);

  // set interlock and bank conflict of a candidate
  logic [4:0]                  in_flight;
  logic [4:0][SET_BITS-1:0]    in_flight_set;

  assign in_flight = {read_stage_valid && read_stage.lookup, capture_stage_valid && capture_stage.lookup,
                      check_stage_valid && check_stage.lookup, decision_valid && decision_lookup,
                      staged_write};
  assign in_flight_set = {read_stage.hdr[HDR_SET_LSB +: SET_BITS], capture_stage.hdr[HDR_SET_LSB +: SET_BITS],
                          check_stage.hdr[HDR_SET_LSB +: SET_BITS], decision_hdr[HDR_SET_LSB +: SET_BITS],
                          staged_set};

  function automatic logic blocked(input logic lookup, input logic [SET_BITS-1:0] set,
                                   input logic [4:0] busy_stage,
                                   input logic [4:0][SET_BITS-1:0] busy_set,
                                   input logic written, input logic written_bank);
    logic same_set;
    same_set = 1'b0;
    for (int i = 0; i < 5; i++) begin
      same_set = same_set || (busy_stage[i] && busy_set[i] == set);
    end
    return lookup && (same_set || (written && written_bank == set[0]));
  endfunction

  assign rwd_blocked = blocked(rwd_class != CLASS_BI_CONFLICT, rwd_head[HDR_SET_LSB +: SET_BITS],
                               in_flight, in_flight_set, bank_written, staged_set[0]);
  assign req_blocked = blocked(1'b1, req_head[HDR_SET_LSB +: SET_BITS], in_flight, in_flight_set,
                               bank_written, staged_set[0]);
  assign replay_blocked = blocked(1'b1, replay_hdr[HDR_SET_LSB +: SET_BITS], in_flight, in_flight_set,
                                  bank_written, staged_set[0]);

  // During an overflow turn only the overflow head and the RwD classes that never wait go ahead.
  assign rwd_ready = rwd_head_valid && !rwd_blocked
                     && !(overflow_turn && rwd_class == CLASS_UNCACHED_WRITE);
  assign replay_ready = replay_valid && !replay_blocked;
  // The replay register and the Req queue share a search port, so a waiting replay goes first.
  assign req_ready = req_head_valid && !req_blocked && !overflow_turn && !replay_valid;

  // At most twelve headers wait in the slice, so the stamps of two heads differ by less than half
  // their range.
  logic rwd_older;

  assign rwd_older = 5'(rwd_stamp - req_stamp) >= 5'd16;

  assign replay_take = init_done && advance && replay_ready;
  assign rwd_take = init_done && advance && !replay_ready && rwd_ready
                    && (rwd_older || !req_ready);
  assign req_take = init_done && advance && !replay_ready && req_ready
                    && (!rwd_older || !rwd_ready);

  always_comb begin
    issued = '0;
    if (rwd_take) begin
      issued.lookup = rwd_class != CLASS_BI_CONFLICT;
      issued.rwd = 1'b1;
      issued.request_class = rwd_class;
      issued.hdr = rwd_head;
    end else if (replay_take) begin
      issued.lookup = 1'b1;
      issued.rwd = replay_rwd;
      issued.request_class = replay_class;
      issued.replay = 1'b1;
      issued.source_overflow = replay_source_overflow;
      issued.source_host = replay_source_host;
      issued.source_entry = replay_source_entry;
      issued.node = replay_node;
      issued.hdr = replay_hdr;
    end else begin
      issued.lookup = 1'b1;
      issued.request_class = req_class;
      issued.hdr = req_head;
    end
  end

  assign req_search_line = replay_valid ? replay_hdr[HDR_KEY_LSB +: LINE_KEY_BITS]
                                        : req_head[HDR_KEY_LSB +: LINE_KEY_BITS];
  assign rwd_search_line = rwd_head[HDR_KEY_LSB +: LINE_KEY_BITS];

  always_comb begin
    issued_match = '0;
    if (rwd_take) begin
      issued_match = rwd_search_match;
    end else if (replay_take || req_take) begin
      issued_match = req_search_match;
    end
  end

  assign issued_valid = rwd_take || replay_take || req_take;
  assign read_valid = issued_valid && issued.lookup;
  assign read_set = issued.hdr[HDR_SET_LSB +: SET_BITS];
  assign capture = advance;

  // read, capture and check stages; a release clears a match that it names
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage_valid <= 1'b0;
      capture_stage_valid <= 1'b0;
      check_stage_valid <= 1'b0;
    end else if (advance) begin
      read_stage_valid <= issued_valid;
      capture_stage_valid <= read_stage_valid;
      check_stage_valid <= capture_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      read_stage <= issued;
      capture_stage <= read_stage;
      check_stage <= capture_stage;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_match <= '0;
      capture_match <= '0;
      check_match <= '0;
    end else if (advance) begin
      read_match <= issued_match & ~free_now;
      capture_match <= read_match & ~free_now;
      check_match <= capture_match & ~free_now;
    end else begin
      read_match <= read_match & ~free_now;
      capture_match <= capture_match & ~free_now;
    end
  end

  qsf_slice_lookup u_lookup (
    .clk               (clk),
    .rst_n             (rst_n),
    .advance           (advance),
    .lookup            (capture_stage_valid && capture_stage.lookup),
    .set_data          (set_data),
    .set_syndrome      (set_syndrome),
    .tag               (capture_stage.hdr[HDR_DIR_TAG_LSB +: TAG_BITS]),
    .age_base          (age_counter),
    .requester         (capture_stage.hdr[HDR_HOST_LSB +: HOST_BITS]),
    .held_mask         (held_mask),
    .hit               (hit),
    .hit_way           (hit_way),
    .way_sharers       (way_sharers),
    .way_state         (way_state),
    .way_age           (way_age),
    .victim_valid      (victim_valid),
    .victim_evict      (victim_evict),
    .victim_way        (victim_way),
    .victim_tag        (victim_tag),
    .raw_set           (raw_set),
    .corrected_ways    (corrected_ways),
    .uncorrectable_ways(uncorrectable_ways)
  );

  // tracker view of the check stage
  assign decide_valid = check_stage_valid;
  assign decide_match = check_match;
  assign victim_line = {victim_tag, check_stage.hdr[HDR_SET_LSB +: SET_BITS]};

  always_comb begin
    match_entry = '0;
    victim_entry = '0;
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      if (check_match[e]) begin
        match_entry = match_entry | TRACKER_INDEX_BITS'(e);
      end
      if (victim_match[e]) begin
        victim_entry = victim_entry | TRACKER_INDEX_BITS'(e);
      end
    end
  end

  // The set interlock keeps every other decision of the line out of the pipeline, so the
  // registered bit of the matched entry is current.
  assign match_valid = check_match != '0;
  assign match_acks_clear = (check_match & acks_clear) != '0;
  assign victim_pending = victim_match != '0;

  // The victim's entry against a replay's own entry, one-hot, so that the late CAM match passes
  // one gate and an OR tree rather than the encoder and a compare.
  assign source_select = TRACKER_DEPTH'(1) << check_stage.source_entry;
  assign victim_source = (victim_match & source_select) != '0;

  qsf_slice_decide u_decide (
    .request_class  (check_stage.request_class),
    .requester      (check_stage.hdr[HDR_HOST_LSB +: HOST_BITS]),
    .meta           (check_stage.hdr[HDR_META_LSB +: 2]),
    .tag            (check_stage.hdr[HDR_DIR_TAG_LSB +: TAG_BITS]),
    .replay         (check_stage.replay),
    .source_overflow(check_stage.source_overflow),
    .source_host    (check_stage.source_host),
    .source_entry   (check_stage.source_entry),
    .match_valid    (match_valid),
    .match_entry    (match_entry),
    .match_acks_clear(match_acks_clear),
    .victim_pending (victim_pending),
    .victim_entry   (victim_entry),
    .victim_source  (victim_source),
    .free_available (free_available && (!overflow_waiting
                                        || (check_stage.replay && check_stage.source_overflow))),
    .free_entry     (free_entry),
    .capped         (capped),
    .hit            (check_stage.lookup && hit),
    .hit_way        (hit_way),
    .way_sharers    (way_sharers),
    .way_state      (way_state),
    .way_age        (way_age),
    .victim_valid   (victim_valid),
    .victim_evict   (victim_evict),
    .victim_way     (victim_way),
    .age_counter    (age_counter),
    .forward        (next_forward),
    .dir_write      (next_dir_write),
    .dir_way        (next_way),
    .dir_entry      (next_entry),
    .age_step       (next_age_step),
    .allocate       (next_allocate),
    .use_victim_line(next_victim_line),
    .rearm          (next_rearm),
    .tracker_entry  (next_tracker_entry),
    .snoop_mask     (next_mask),
    .snoop_inv      (next_inv),
    .append         (next_append),
    .append_overflow(next_append_overflow),
    .append_host    (next_append_host),
    .append_entry   (next_append_entry),
    .pop            (next_pop)
  );

  // decision register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_phase <= 1'b0;
    end else if (advance) begin
      decision_valid <= check_stage_valid;
      decision_phase <= 1'b0;
    end else if (store_first) begin
      decision_phase <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      decision_lookup <= check_stage.lookup;
      decision_rwd <= check_stage.rwd;
      decision_replay <= check_stage.replay;
      decision_source_overflow <= check_stage.source_overflow;
      decision_source_host <= check_stage.source_host;
      decision_source_entry <= check_stage.source_entry;
      decision_node <= check_stage.node;
      decision_hdr <= check_stage.hdr;
      decision_forward <= next_forward;
      decision_dir_write <= next_dir_write;
      decision_way <= next_way;
      decision_entry <= next_entry;
      decision_partner <= raw_set[{next_way[2:1], !next_way[0]}*ENTRY_BITS +: ENTRY_BITS];
      decision_age_step <= next_age_step;
      decision_allocate <= next_allocate;
      decision_rearm <= next_rearm;
      decision_tracker_entry <= next_tracker_entry;
      decision_line <= next_victim_line ? victim_line
                                            : check_stage.hdr[HDR_KEY_LSB +: LINE_KEY_BITS];
      decision_mask <= next_mask;
      decision_inv <= next_inv;
      decision_append <= next_append;
      decision_append_overflow <= next_append_overflow;
      decision_append_host <= next_append_host;
      decision_append_entry <= next_append_entry;
      decision_pop <= next_pop;
      decision_store <= next_append && !check_stage.replay;
    end else if (store_first) begin
      decision_node <= store_node;
    end
  end

  // allocation counter for the age stamps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_counter <= '0;
    end else if (execute && decision_age_step) begin
      age_counter <= age_counter + 1'b1;
    end
  end

  // Write stage: the directory write waits out a hold with the other macro accesses, while the
  // allocation goes on to the tracker at the next edge, together with the payload of a re-arm.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_write <= 1'b0;
      staged_allocate <= 1'b0;
      staged_rearm <= 1'b0;
    end else begin
      if (advance) begin
        staged_write <= execute && decision_dir_write;
      end
      staged_allocate <= execute && decision_allocate;
      staged_rearm <= execute && decision_rearm;
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      staged_set <= decision_hdr[HDR_SET_LSB +: SET_BITS];
      staged_way <= decision_way;
      staged_dir_entry <= decision_entry;
      staged_partner <= decision_partner;
      staged_entry <= decision_tracker_entry;
      staged_line <= decision_line;
      staged_mask <= decision_mask;
      staged_inv <= decision_inv;
    end
  end

  assign staged_load = staged_allocate || staged_rearm;

  assign write_valid = advance && staged_write;
  assign write_set = staged_set;
  assign write_way = staged_way;
  assign write_entry = staged_dir_entry;
  assign partner_entry = staged_partner;

  assign action_valid = decision_valid;
  assign action_hdr = decision_hdr;
  assign action_rwd = decision_rwd;
  assign action_replay = decision_replay;
  assign action_node = decision_node;
  assign action_forward = decision_forward;
  assign action_allocate = decision_allocate;
  assign action_rearm = decision_rearm;
  assign action_entry = decision_tracker_entry;
  assign action_mask = decision_mask;
  assign action_append = decision_append;
  assign action_append_overflow = decision_append_overflow;
  assign action_append_host = decision_append_host;
  assign action_append_entry = decision_append_entry;
  assign action_pop = decision_pop;
  assign action_source_overflow = decision_source_overflow;
  assign action_source_host = decision_source_host;
  assign action_source_entry = decision_source_entry;
  assign action_free_node = decision_replay && decision_pop && !decision_append;
  assign action_token = !decision_rwd && (decision_replay ? action_free_node : !decision_append);

  // an entry named by a held list join must stay allocated
  assign held_reference = decision_valid && !execute && decision_append && !decision_append_overflow
                          && !decision_append_host;
  assign held_entry = decision_append_entry;

  assign busy = read_stage_valid || capture_stage_valid || check_stage_valid || decision_valid
                || staged_write || staged_allocate || staged_rearm;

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

  logic check_waits;

  assign check_waits = check_stage.request_class == CLASS_SHARED_READ
                       || check_stage.request_class == CLASS_EXCLUSIVE_READ
                       || check_stage.request_class == CLASS_UNCACHED_READ
                       || check_stage.request_class == CLASS_UNCACHED_WRITE;

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed && check_stage_valid && advance) begin
      assert (!(check_waits && match_valid && !match_acks_clear && !next_append))
        else $error("qsf_slice_pipeline: request decided past an entry of its line that waits for a BIRsp");
      assert (!(match_valid && next_allocate && !next_victim_line))
        else $error("qsf_slice_pipeline: second tracker entry for a line");
    end
  end

endmodule
