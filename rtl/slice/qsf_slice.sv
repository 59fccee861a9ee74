module qsf_slice
  import qsf_pkg::*;
(
  // control
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  wake,

  // request
  input  logic                  req_valid,
  input  logic                  req_rwd,
  input  logic [HDR_BITS-1:0]   req_hdr,
  output logic                  req_credit,
  output logic                  rwd_credit,

  // memory
  output logic                  mem_valid,
  output logic                  mem_rwd,
  output logic [HDR_BITS-1:0]   mem_hdr,
  input  logic                  mem_credit,

  // snoop
  output logic                  bisnp_valid,
  output logic [MSG_BITS-1:0]   bisnp_msg,
  input  logic                  bisnp_credit,

  // response
  input  logic                  birsp_valid,
  input  logic [BIRSP_BITS-1:0] birsp_msg,

  // window
  output logic                  win_req_valid,
  output logic [HOST_BITS-1:0]  win_req_host,
  input  logic                  win_grant,
  output logic                  win_rel_valid,
  output logic [HOST_BITS-1:0]  win_rel_host,

  // configuration and status
  input  logic [1:0]            cfg_ecc_inject,
  output logic                  stat_ecc_injected,
  output logic                  stat_ecc_corrected,
  output logic                  stat_ecc_uncorrectable,
  output logic                  stat_stray_birsp,
  output logic                  stat_init_done,
  output logic                  stat_idle,

  // scan
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]            scan_out
);

  logic                              slice_rst_n;
  logic                              gated_clk;
  logic                              init_active;
  logic [7:0]                        init_address;
  logic                              init_done;
  logic                              busy;

  // ingress
  logic                              req_head_valid;
  logic [HDR_BITS-1:0]               req_head;
  logic [4:0]                        req_stamp;
  logic                              req_take;
  logic                              rwd_head_valid;
  logic [HDR_BITS-1:0]               rwd_head;
  logic [4:0]                        rwd_stamp;
  logic                              rwd_take;
  logic                              req_credit_allowed;
  logic                              req_credit_sent;
  logic                              ingress_busy;

  // pipeline and directory
  logic                              read_valid;
  logic [SET_BITS-1:0]               read_set;
  logic                              capture;
  logic [WAYS*ENTRY_BITS-1:0]        set_data;
  logic [WAYS-1:0][CHECK_BITS-1:0]   set_syndrome;
  logic                              write_valid;
  logic [SET_BITS-1:0]               write_set;
  logic [2:0]                        write_way;
  logic [ENTRY_DATA_BITS-1:0]        write_entry;
  logic [ENTRY_BITS-1:0]             partner_entry;
  logic [3:0]                        corrected_ways;
  logic [3:0]                        uncorrectable_ways;
  logic                              pipeline_busy;

  // tracker searches
  logic [LINE_KEY_BITS-1:0]          req_search_line;
  logic [TRACKER_DEPTH-1:0]          req_search_match;
  logic [LINE_KEY_BITS-1:0]          rwd_search_line;
  logic [TRACKER_DEPTH-1:0]          rwd_search_match;
  logic                              decide_valid;
  logic [TRACKER_DEPTH-1:0]          decide_match;
  logic [LINE_KEY_BITS-1:0]          victim_line;
  logic [TRACKER_DEPTH-1:0]          victim_match;
  logic                              free_available;
  logic [TRACKER_INDEX_BITS-1:0]     free_entry;
  logic [TRACKER_DEPTH-1:0]          free_now;
  logic [TRACKER_DEPTH-1:0]          entry_valid;
  logic [TRACKER_DEPTH-1:0]          acks_clear;
  logic [TRACKER_DEPTH-1:0]          entry_held;
  logic                              tracker_busy;

  // decision actions
  logic                              action_valid;
  logic                              execute;
  logic                              store_first;
  logic [HDR_BITS-1:0]               action_hdr;
  logic                              action_rwd;
  logic                              action_replay;
  logic [RETRY_NODE_BITS-1:0]        action_node;
  logic                              action_forward;
  logic                              action_allocate;
  logic                              action_rearm;
  logic [TRACKER_INDEX_BITS-1:0]     action_entry;
  logic [HOSTS-1:0]                  action_mask;
  logic                              staged_load;
  logic                              staged_allocate;
  logic                              staged_rearm;
  logic [TRACKER_INDEX_BITS-1:0]     staged_entry;
  logic [LINE_KEY_BITS-1:0]          staged_line;
  logic [HOSTS-1:0]                  staged_mask;
  logic                              staged_inv;
  logic                              action_append;
  logic                              action_append_overflow;
  logic                              action_append_host;
  logic [TRACKER_INDEX_BITS-1:0]     action_append_entry;
  logic                              action_pop;
  logic                              action_source_overflow;
  logic                              action_source_host;
  logic [TRACKER_INDEX_BITS-1:0]     action_source_entry;
  logic                              action_free_node;
  logic                              action_token;
  logic                              held_reference;
  logic [TRACKER_INDEX_BITS-1:0]     held_entry;
  logic                              mem_credit_available;
  logic                              mem_busy;

  // retry queue
  logic [RETRY_NODE_BITS-1:0]        store_node;
  logic                              replay_valid;
  logic [HDR_BITS-1:0]               replay_hdr;
  logic                              replay_rwd;
  logic                              replay_source_overflow;
  logic                              replay_source_host;
  logic [TRACKER_INDEX_BITS-1:0]     replay_source_entry;
  logic [RETRY_NODE_BITS-1:0]        replay_node;
  logic                              replay_take;
  logic                              overflow_turn;
  logic                              overflow_waiting;
  logic                              retry_busy;

  // snoops and responses
  logic                              want_valid;
  logic [HOST_BITS-1:0]              want_host;
  logic [TRACKER_INDEX_BITS-1:0]     want_entry;
  logic                              want_taken;
  logic                              granted_valid;
  logic [HOST_BITS-1:0]              granted_host;
  logic [TRACKER_INDEX_BITS-1:0]     granted_entry;
  logic                              unsent_valid;
  logic [TRACKER_INDEX_BITS-1:0]     unsent_entry;
  logic [HOST_BITS-1:0]              unsent_host;
  logic                              snoop_send;
  logic                              snoop_credit_available;
  logic                              payload_inv;
  logic [LINE_KEY_BITS-1:0]          payload_line;
  logic                              release_valid;
  logic [HOST_BITS-1:0]              release_host;
  logic [TRACKER_INDEX_BITS-1:0]     release_entry;

  // withdrawals and held hosts
  logic                              withdraw;
  logic                              restore;
  logic [AGE_BITS-1:0]               age_counter;
  logic [HOSTS-1:0]                  held_mask;
  logic [HOSTS-1:0]                  capped;
  logic [HOSTS-1:0]                  host_replay_ok;
  logic                              window_busy;
  logic                              bisnp_busy;
  logic                              events_busy;

  assign scan_out = '0;

  // reset stage, initialization and root clock gate
  qsf_slice_control u_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .wake          (wake),
    .scan_en       (scan_en),
    .busy          (busy),
    .slice_rst_n   (slice_rst_n),
    .gated_clk     (gated_clk),
    .init_active   (init_active),
    .init_address  (init_address),
    .init_done     (init_done),
    .stat_init_done(stat_init_done),
    .stat_idle     (stat_idle)
  );

  assign busy = ingress_busy || pipeline_busy || tracker_busy || retry_busy || mem_busy
                || window_busy || bisnp_busy || events_busy || stat_ecc_injected;

  qsf_slice_ingress u_ingress (
    .clk               (clk),
    .gated_clk         (gated_clk),
    .rst_n             (slice_rst_n),
    .scan_en           (scan_en),
    .init_done         (init_done),
    .req_valid         (req_valid),
    .req_rwd           (req_rwd),
    .req_hdr           (req_hdr),
    .req_credit        (req_credit),
    .rwd_credit        (rwd_credit),
    .req_head_valid    (req_head_valid),
    .req_head          (req_head),
    .req_stamp         (req_stamp),
    .req_take          (req_take),
    .rwd_head_valid    (rwd_head_valid),
    .rwd_head          (rwd_head),
    .rwd_stamp         (rwd_stamp),
    .rwd_take          (rwd_take),
    .req_credit_allowed(req_credit_allowed),
    .req_credit_sent   (req_credit_sent),
    .busy              (ingress_busy)
  );

  qsf_slice_pipeline u_pipeline (
    .clk                   (gated_clk),
    .rst_n                 (slice_rst_n),
    .scan_en               (scan_en),
    .init_done             (init_done),
    .rwd_head_valid        (rwd_head_valid),
    .rwd_head              (rwd_head),
    .rwd_stamp             (rwd_stamp),
    .rwd_take              (rwd_take),
    .req_head_valid        (req_head_valid),
    .req_head              (req_head),
    .req_stamp             (req_stamp),
    .req_take              (req_take),
    .replay_valid          (replay_valid),
    .replay_hdr            (replay_hdr),
    .replay_rwd            (replay_rwd),
    .replay_source_overflow(replay_source_overflow),
    .replay_source_host    (replay_source_host),
    .replay_source_entry   (replay_source_entry),
    .replay_node           (replay_node),
    .replay_take           (replay_take),
    .overflow_turn         (overflow_turn),
    .overflow_waiting      (overflow_waiting),
    .store_node            (store_node),
    .req_search_line       (req_search_line),
    .req_search_match      (req_search_match),
    .rwd_search_line       (rwd_search_line),
    .rwd_search_match      (rwd_search_match),
    .free_now              (free_now),
    .acks_clear            (acks_clear),
    .decide_valid          (decide_valid),
    .decide_match          (decide_match),
    .victim_line           (victim_line),
    .victim_match          (victim_match),
    .free_available        (free_available),
    .free_entry            (free_entry),
    .held_mask             (held_mask),
    .capped                (capped),
    .age_counter           (age_counter),
    .read_valid            (read_valid),
    .read_set              (read_set),
    .capture               (capture),
    .set_data              (set_data),
    .set_syndrome          (set_syndrome),
    .write_valid           (write_valid),
    .write_set             (write_set),
    .write_way             (write_way),
    .write_entry           (write_entry),
    .partner_entry         (partner_entry),
    .corrected_ways        (corrected_ways),
    .uncorrectable_ways    (uncorrectable_ways),
    .mem_credit_available  (mem_credit_available),
    .action_valid          (action_valid),
    .execute               (execute),
    .store_first           (store_first),
    .action_hdr            (action_hdr),
    .action_rwd            (action_rwd),
    .action_replay         (action_replay),
    .action_node           (action_node),
    .action_forward        (action_forward),
    .action_allocate       (action_allocate),
    .action_rearm          (action_rearm),
    .action_entry          (action_entry),
    .action_mask           (action_mask),
    .staged_load           (staged_load),
    .staged_allocate       (staged_allocate),
    .staged_rearm          (staged_rearm),
    .staged_entry          (staged_entry),
    .staged_line           (staged_line),
    .staged_mask           (staged_mask),
    .staged_inv            (staged_inv),
    .action_append         (action_append),
    .action_append_overflow(action_append_overflow),
    .action_append_host    (action_append_host),
    .action_append_entry   (action_append_entry),
    .action_pop            (action_pop),
    .action_source_overflow(action_source_overflow),
    .action_source_host    (action_source_host),
    .action_source_entry   (action_source_entry),
    .action_free_node      (action_free_node),
    .action_token          (action_token),
    .held_reference        (held_reference),
    .held_entry            (held_entry),
    .busy                  (pipeline_busy)
  );

  qsf_slice_directory u_directory (
    .clk              (gated_clk),
    .rst_n            (slice_rst_n),
    .scan_en          (scan_en),
    .init_active      (init_active),
    .init_address     (init_address),
    .read_valid       (read_valid),
    .read_set         (read_set),
    .capture          (capture),
    .set_data         (set_data),
    .set_syndrome     (set_syndrome),
    .write_valid      (write_valid),
    .write_set        (write_set),
    .write_way        (write_way),
    .write_entry      (write_entry),
    .partner_entry    (partner_entry),
    .cfg_ecc_inject   (cfg_ecc_inject),
    .stat_ecc_injected(stat_ecc_injected)
  );

  qsf_slice_events u_events (
    .clk                   (gated_clk),
    .rst_n                 (slice_rst_n),
    .corrected_ways        (corrected_ways),
    .uncorrectable_ways    (uncorrectable_ways),
    .stat_ecc_corrected    (stat_ecc_corrected),
    .stat_ecc_uncorrectable(stat_ecc_uncorrectable),
    .pending               (events_busy)
  );

  qsf_slice_tracker u_tracker (
    .clk             (gated_clk),
    .rst_n           (slice_rst_n),
    .scan_en         (scan_en),
    .req_search_line (req_search_line),
    .req_search_match(req_search_match),
    .rwd_search_line (rwd_search_line),
    .rwd_search_match(rwd_search_match),
    .decide_valid    (decide_valid),
    .decide_match    (decide_match),
    .victim_line     (victim_line),
    .victim_match    (victim_match),
    .free_available  (free_available),
    .free_entry      (free_entry),
    .free_now        (free_now),
    .entry_valid     (entry_valid),
    .acks_clear      (acks_clear),
    .entry_held      (entry_held),
    .action_valid    (action_valid),
    .execute         (execute),
    .action_allocate (action_allocate),
    .action_rearm    (action_rearm),
    .action_entry    (action_entry),
    .action_mask     (action_mask),
    .staged_load     (staged_load),
    .staged_allocate (staged_allocate),
    .staged_rearm    (staged_rearm),
    .staged_entry    (staged_entry),
    .staged_line     (staged_line),
    .staged_mask     (staged_mask),
    .staged_inv      (staged_inv),
    .held_reference  (held_reference),
    .held_entry      (held_entry),
    .birsp_valid     (birsp_valid),
    .birsp_msg       (birsp_msg),
    .release_valid   (release_valid),
    .release_host    (release_host),
    .stat_stray_birsp(stat_stray_birsp),
    .want_valid      (want_valid),
    .want_host       (want_host),
    .want_entry      (want_entry),
    .want_taken      (want_taken),
    .unsent_valid    (unsent_valid),
    .unsent_entry    (unsent_entry),
    .unsent_host     (unsent_host),
    .payload_inv     (payload_inv),
    .payload_line    (payload_line),
    .release_entry   (release_entry),
    .withdraw        (withdraw),
    .restore         (restore),
    .age_counter     (age_counter),
    .held_mask       (held_mask),
    .capped          (capped),
    .host_replay_ok  (host_replay_ok),
    .busy            (tracker_busy)
  );

  qsf_slice_retry u_retry (
    .clk                   (gated_clk),
    .rst_n                 (slice_rst_n),
    .scan_en               (scan_en),
    .execute               (execute),
    .store_first           (store_first),
    .action_hdr            (action_hdr),
    .action_rwd            (action_rwd),
    .action_replay         (action_replay),
    .action_node           (action_node),
    .action_append         (action_append),
    .action_append_overflow(action_append_overflow),
    .action_append_host    (action_append_host),
    .action_append_entry   (action_append_entry),
    .action_pop            (action_pop),
    .action_source_overflow(action_source_overflow),
    .action_source_host    (action_source_host),
    .action_source_entry   (action_source_entry),
    .action_free_node      (action_free_node),
    .action_token          (action_token),
    .store_node            (store_node),
    .entry_valid           (entry_valid),
    .acks_clear            (acks_clear),
    .free_now              (free_now),
    .free_available        (free_available),
    .entry_held            (entry_held),
    .host_replay_ok        (host_replay_ok),
    .replay_valid          (replay_valid),
    .replay_hdr            (replay_hdr),
    .replay_rwd            (replay_rwd),
    .replay_source_overflow(replay_source_overflow),
    .replay_source_host    (replay_source_host),
    .replay_source_entry   (replay_source_entry),
    .replay_node           (replay_node),
    .replay_take           (replay_take),
    .overflow_turn         (overflow_turn),
    .overflow_waiting      (overflow_waiting),
    .req_credit_sent       (req_credit_sent),
    .req_credit_allowed    (req_credit_allowed),
    .busy                  (retry_busy)
  );

  qsf_slice_mem_out u_mem_out (
    .clk             (clk),
    .gated_clk       (gated_clk),
    .rst_n           (slice_rst_n),
    .scan_en         (scan_en),
    .send            (execute && action_forward),
    .send_rwd        (action_rwd),
    .send_hdr        (action_hdr),
    .credit_available(mem_credit_available),
    .mem_valid       (mem_valid),
    .mem_rwd         (mem_rwd),
    .mem_hdr         (mem_hdr),
    .mem_credit      (mem_credit),
    .busy            (mem_busy)
  );

  // snoops leave in grant order, one at a time; an ungranted request is withdrawn
  qsf_slice_window u_window (
    .clk          (gated_clk),
    .rst_n        (slice_rst_n),
    .scan_en      (scan_en),
    .want_valid   (want_valid),
    .want_host    (want_host),
    .want_entry   (want_entry),
    .want_taken   (want_taken),
    .granted_valid(granted_valid),
    .granted_host (granted_host),
    .granted_entry(granted_entry),
    .granted_taken(snoop_send),
    .unsent_valid (unsent_valid),
    .unsent_entry (unsent_entry),
    .unsent_host  (unsent_host),
    .withdraw     (withdraw),
    .restore      (restore),
    .release_valid(release_valid),
    .release_host (release_host),
    .release_entry(release_entry),
    .win_req_valid(win_req_valid),
    .win_req_host (win_req_host),
    .win_grant    (win_grant),
    .win_rel_valid(win_rel_valid),
    .win_rel_host (win_rel_host),
    .busy         (window_busy)
  );

  assign snoop_send = granted_valid && snoop_credit_available;

  qsf_slice_bisnp_out u_bisnp_out (
    .clk             (clk),
    .gated_clk       (gated_clk),
    .rst_n           (slice_rst_n),
    .scan_en         (scan_en),
    .send            (snoop_send),
    .send_host       (granted_host),
    .send_entry      (granted_entry),
    .payload_inv     (payload_inv),
    .payload_line    (payload_line),
    .credit_available(snoop_credit_available),
    .bisnp_valid     (bisnp_valid),
    .bisnp_msg       (bisnp_msg),
    .bisnp_credit    (bisnp_credit),
    .busy            (bisnp_busy)
  );

endmodule
