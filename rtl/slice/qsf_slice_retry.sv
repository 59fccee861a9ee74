// Retry queue: waiting headers in linked lists, one list per tracker entry, one overflow list and
// one wait list per host for requests parked on a held host at its cap.
// A node is two words of the two-port macro (the 128-bit header); the links, the list heads and
// tails and the free nodes are flops. The word read first holds every field that issue decodes, so
// a replay drives the tracker search and the set interlock from a register. A waiting header is
// stored over two cycles while the pipeline holds. An entry whose BIRsps are all in replays its
// list head, one request at a time, and while an entry is free the overflow list has the turn.
// The overflow head is read ahead of its turn, so it can issue as soon as an entry frees. A host
// list replays after those, once its host is below its cap, and a replay that then needs an entry
// joins the overflow list.
// Req credits go out only while every Req header that the spine may hold can still get a node.
module qsf_slice_retry
  import qsf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // decision actions
  input  logic                          execute,
  input  logic                          store_first,
  input  logic [HDR_BITS-1:0]           action_hdr,
  input  logic                          action_rwd,
  input  logic                          action_replay,
  input  logic [RETRY_NODE_BITS-1:0]    action_node,
  input  logic                          action_append,
  input  logic                          action_append_overflow,
  input  logic                          action_append_host,
  input  logic [TRACKER_INDEX_BITS-1:0] action_append_entry,
  input  logic                          action_pop,
  input  logic                          action_source_overflow,
  input  logic                          action_source_host,
  input  logic [TRACKER_INDEX_BITS-1:0] action_source_entry,
  input  logic                          action_free_node,
  input  logic                          action_token,
  output logic [RETRY_NODE_BITS-1:0]    store_node,

  // tracker state
  input  logic [TRACKER_DEPTH-1:0]      entry_valid,
  input  logic [TRACKER_DEPTH-1:0]      acks_clear,
  input  logic [TRACKER_DEPTH-1:0]      free_now,
  input  logic                          free_available,
  output logic [TRACKER_DEPTH-1:0]      entry_held,
  input  logic [HOSTS-1:0]              host_replay_ok,

  // replay candidate
  output logic                          replay_valid,
  output logic [HDR_BITS-1:0]           replay_hdr,
  output logic                          replay_rwd,
  output logic                          replay_source_overflow,
  output logic                          replay_source_host,
  output logic [TRACKER_INDEX_BITS-1:0] replay_source_entry,
  output logic [RETRY_NODE_BITS-1:0]    replay_node,
  input  logic                          replay_take,
  output logic                          overflow_turn,
  output logic                          overflow_waiting,

  // node reservation behind the Req credits
  input  logic                          req_credit_sent,
  output logic                          req_credit_allowed,

  output logic                          busy
);

  localparam int TOKEN_BITS = RETRY_NODE_BITS + 1;
  localparam int ADDRESS_BITS = RETRY_NODE_BITS + 1;
  localparam int HDR_SWAP_LSB = HDR_TAG_LSB;
  localparam int HDR_SWAP_BITS = HDR_KEY_LSB + LINE_KEY_BITS - HDR_BITS / 2;

  typedef enum logic [1:0] {
    REPLAY_IDLE,
    REPLAY_LOW,
    REPLAY_HIGH,
    REPLAY_READY
  } replay_state_t;

  logic [RETRY_NODES-1:0]                              node_free;
  logic [RETRY_NODES-1:0]                              node_free_next;
  logic [RETRY_NODES-1:0]                              node_rwd;
  logic [RETRY_NODES-1:0][RETRY_NODE_BITS-1:0]         link;
  logic [TRACKER_DEPTH-1:0]                            list_nonempty;
  logic [TRACKER_DEPTH-1:0][RETRY_NODE_BITS-1:0]       list_head;
  logic [TRACKER_DEPTH-1:0][RETRY_NODE_BITS-1:0]       list_tail;
  logic [TRACKER_DEPTH-1:0]                            in_flight;
  logic                                                overflow_nonempty;
  logic [RETRY_NODE_BITS-1:0]                          overflow_head;
  logic [RETRY_NODE_BITS-1:0]                          overflow_tail;
  logic                                                overflow_in_flight;
  logic [TOKEN_BITS-1:0]                               tokens;
  logic [HOSTS-1:0]                                    host_list_nonempty;
  logic [HOSTS-1:0][RETRY_NODE_BITS-1:0]               host_list_head;
  logic [HOSTS-1:0][RETRY_NODE_BITS-1:0]               host_list_tail;
  logic [HOSTS-1:0]                                    host_list_in_flight;

  replay_state_t                                       replay_state;
  logic [HDR_BITS/2-1:0]                               replay_low;
  logic [TRACKER_DEPTH-1:0]                            replayable;
  logic                                                pick_entry;
  logic                                                pick_overflow;
  logic                                                pick_host;
  logic [TRACKER_INDEX_BITS-1:0]                       picked_entry;
  logic [HOSTS-1:0]                                    host_replayable;
  logic                                                host_ready;
  logic [HOST_BITS-1:0]                                picked_host;
  logic                                                abandon;
  logic [RETRY_NODE_BITS-1:0]                          overflow_next;
  logic [RETRY_NODE_BITS-1:0]                          lowest_node;
  logic                                                replay_ready;
  logic [TRACKER_DEPTH-1:0]                            replay_first;
  logic [RETRY_NODE_BITS-1:0]                          replay_first_head;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                                                node_available;
  logic [RETRY_NODES-1:0]                              node_first;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [HOSTS-1:0]                                    host_first;
  logic [RETRY_NODE_BITS-1:0]                          host_first_head;
  logic                                                overflow_in_flight_next;
  logic                                                offer_next;
  logic                                                offer_list;
  logic                                                offer_overflow;

  logic [TRACKER_DEPTH-1:0]                            pop_list;
  logic [TRACKER_DEPTH-1:0]                            append_list;
  logic [TRACKER_DEPTH-1:0]                            done_list;
  logic [HOSTS-1:0]                                    pop_host;
  logic [HOSTS-1:0]                                    append_host;
  logic [HOSTS-1:0]                                    done_host;
  logic [HOST_BITS-1:0]                                append_host_index;
  logic                                                pop_overflow;
  logic                                                append_overflow;
  logic                                                overflow_single;
  logic [RETRY_NODE_BITS-1:0]                          popped_link;
  logic [RETRY_NODE_BITS-1:0]                          append_tail;
  logic                                                append_empty;

  logic [HDR_BITS/2-1:0]                               store_low;
  logic [HDR_BITS/2-1:0]                               store_high;

  logic                                                write;
  logic [ADDRESS_BITS-1:0]                             write_address;
  logic [HDR_BITS/2-1:0]                               write_data;
  logic                                                read;
  logic [ADDRESS_BITS-1:0]                             read_address;
  logic [HDR_BITS/2-1:0]                               read_data;

  // list operations of the decision register
  always_comb begin
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      pop_list[e] = execute && action_replay && action_pop && !action_source_overflow && !action_source_host
                    && action_source_entry == TRACKER_INDEX_BITS'(e);
      append_list[e] = execute && action_append && !action_append_overflow && !action_append_host
                       && action_append_entry == TRACKER_INDEX_BITS'(e);
      done_list[e] = execute && action_replay && !action_source_overflow && !action_source_host
                     && action_source_entry == TRACKER_INDEX_BITS'(e);
    end
    for (int h = 0; h < HOSTS; h++) begin
      pop_host[h] = execute && action_replay && action_pop && action_source_host
                    && action_source_entry == TRACKER_INDEX_BITS'(h);
      append_host[h] = execute && action_append && action_append_host
                       && action_append_entry == TRACKER_INDEX_BITS'(h);
      done_host[h] = execute && action_replay && action_source_host
                     && action_source_entry == TRACKER_INDEX_BITS'(h);
    end
  end

  assign pop_overflow = execute && action_replay && action_pop && action_source_overflow;

  // Free entries belong to the overflow list while it holds a request, the one joining it too.
  assign overflow_waiting = overflow_nonempty || (execute && action_append && action_append_overflow);
  assign append_overflow = execute && action_append && action_append_overflow;
  assign overflow_single = overflow_head == overflow_tail;

  // A decision pops at most one list, whose head is its own node, and appends to at most one.
  assign popped_link = link[action_node];
  assign append_host_index = action_append_entry[HOST_BITS-1:0];

  always_comb begin
    if (action_append_overflow) begin
      append_tail = overflow_tail;
      append_empty = !overflow_nonempty || (pop_overflow && overflow_single);
    end else if (action_append_host) begin
      append_tail = host_list_tail[append_host_index];
      append_empty = !host_list_nonempty[append_host_index]
                     || (pop_host[append_host_index]
                         && host_list_head[append_host_index] == host_list_tail[append_host_index]);
    end else begin
      append_tail = list_tail[action_append_entry];
      append_empty = (list_nonempty & (TRACKER_DEPTH'(1) << action_append_entry)) == '0
                     || (action_replay && action_pop && !action_source_overflow && !action_source_host
                         && action_source_entry == action_append_entry
                         && list_head[action_append_entry] == list_tail[action_append_entry]);
    end
  end

  // an entry stays allocated while its list holds a node or its head is being replayed
  always_comb begin
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      entry_held[e] = append_list[e]
                      || (list_nonempty[e] && !(pop_list[e] && list_head[e] == list_tail[e]))
                      || (in_flight[e] && !done_list[e])
                      || (pick_entry && replay_first[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_nonempty <= '0;
      in_flight <= '0;
    end else begin
      for (int e = 0; e < TRACKER_DEPTH; e++) begin
        if (pop_list[e] && list_head[e] == list_tail[e]) begin
          list_nonempty[e] <= 1'b0;
        end
        if (append_list[e]) begin
          list_nonempty[e] <= 1'b1;
        end
        if (done_list[e]) begin
          in_flight[e] <= 1'b0;
        end
        if (pick_entry && replay_first[e]) begin
          in_flight[e] <= 1'b1;
        end
      end
    end
  end

  // A list that is empty after the pop takes the appended node as its head.
  always_ff @(posedge clk) begin
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      if (pop_list[e]) begin
        list_head[e] <= popped_link;
      end
      if (append_list[e]) begin
        if (append_empty) begin
          list_head[e] <= action_node;
        end
        list_tail[e] <= action_node;
      end
    end
    if (pop_overflow) begin
      overflow_head <= popped_link;
    end
    if (append_overflow) begin
      if (append_empty) begin
        overflow_head <= action_node;
      end
      overflow_tail <= action_node;
    end
  end

  // host wait lists
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_list_nonempty <= '0;
      host_list_in_flight <= '0;
    end else begin
      for (int h = 0; h < HOSTS; h++) begin
        if (pop_host[h] && host_list_head[h] == host_list_tail[h]) begin
          host_list_nonempty[h] <= 1'b0;
        end
        if (append_host[h]) begin
          host_list_nonempty[h] <= 1'b1;
        end
        if (done_host[h]) begin
          host_list_in_flight[h] <= 1'b0;
        end
        if (pick_host && host_first[h]) begin
          host_list_in_flight[h] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < HOSTS; h++) begin
      if (pop_host[h]) begin
        host_list_head[h] <= popped_link;
      end
      if (append_host[h]) begin
        if (append_empty) begin
          host_list_head[h] <= action_node;
        end
        host_list_tail[h] <= action_node;
      end
    end
  end

  assign overflow_in_flight_next = (replay_take && replay_source_overflow)
                                   || (overflow_in_flight && !(execute && action_replay && action_source_overflow));

  // The tail of the list that gains a node links to it; a list emptied by this pop has no tail.
  always_ff @(posedge clk) begin
    if (execute && action_append && !append_empty) begin
      link[append_tail] <= action_node;
    end
  end

  // overflow list and its turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_nonempty <= 1'b0;
      overflow_in_flight <= 1'b0;
      overflow_turn <= 1'b0;
    end else begin
      if (pop_overflow && overflow_single) begin
        overflow_nonempty <= 1'b0;
      end
      if (append_overflow) begin
        overflow_nonempty <= 1'b1;
      end
      overflow_in_flight <= overflow_in_flight_next;
      // The turn follows the state rather than the freeing event, because a header can join the
      // overflow list in the cycle its entry frees.
      overflow_turn <= (append_overflow || (overflow_nonempty && !(pop_overflow && overflow_single)))
                       && (free_available || free_now != '0);
    end
  end

  // free nodes; the lowest one is ready for the next waiting header
  always_comb begin
    node_free_next = node_free;
    if (store_first) begin
      node_free_next[store_node] = 1'b0;
    end
    if (execute && action_free_node) begin
      node_free_next[action_node] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_free <= '1;
      store_node <= '0;
    end else begin
      node_free <= node_free_next;
      store_node <= lowest_node;
    end
  end

  qsf_slice_first #(
    .WIDTH     (RETRY_NODES),
    .INDEX_BITS(RETRY_NODE_BITS)
  ) u_free_node (
    .bits (node_free_next),
    .any  (node_available),
    .first(node_first),
    .index(lowest_node)
  );

  always_ff @(posedge clk) begin
    if (store_first) begin
      node_rwd[store_node] <= action_rwd;
    end
  end

  // Node words: the first while the pipeline holds, the second as the header is linked. The line
  // bits above the first half trade places with tag bits, which only later stages read.
  assign store_low = {action_hdr[HDR_BITS/2-1:HDR_SWAP_LSB + HDR_SWAP_BITS],
                      action_hdr[HDR_BITS/2 +: HDR_SWAP_BITS],
                      action_hdr[HDR_SWAP_LSB-1:0]};
  assign store_high = {action_hdr[HDR_BITS-1:HDR_BITS/2 + HDR_SWAP_BITS],
                       action_hdr[HDR_SWAP_LSB +: HDR_SWAP_BITS]};

  assign write = store_first || (execute && action_append && !action_replay);
  assign write_address = store_first ? {store_node, 1'b0} : {action_node, 1'b1};
  assign write_data = store_first ? store_low : store_high;

  // replay: pick a list, read its head node, offer it until it issues
  always_comb begin
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      replayable[e] = entry_valid[e] && acks_clear[e] && list_nonempty[e] && !in_flight[e];
    end
  end

  qsf_slice_first #(
    .WIDTH     (TRACKER_DEPTH),
    .INDEX_BITS(TRACKER_INDEX_BITS)
  ) u_pick (
    .bits (replayable),
    .any  (replay_ready),
    .first(replay_first),
    .index(picked_entry)
  );

  // heads of the picked lists, selected by the one-hot picks rather than their indices
  always_comb begin
    replay_first_head = '0;
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      replay_first_head = replay_first_head | (list_head[e] & {RETRY_NODE_BITS{replay_first[e]}});
    end
    host_first_head = '0;
    for (int h = 0; h < HOSTS; h++) begin
      host_first_head = host_first_head | (host_list_head[h] & {RETRY_NODE_BITS{host_first[h]}});
    end
  end

  // a host list replays once its host is below its cap
  always_comb begin
    for (int h = 0; h < HOSTS; h++) begin
      host_replayable[h] = host_list_nonempty[h] && !host_list_in_flight[h] && host_replay_ok[h];
    end
  end

  qsf_slice_first #(
    .WIDTH     (HOSTS),
    .INDEX_BITS(HOST_BITS)
  ) u_pick_host (
    .bits (host_replayable),
    .any  (host_ready),
    .first(host_first),
    .index(picked_host)
  );

  assign pick_entry = replay_state == REPLAY_IDLE && !overflow_turn && replay_ready;
  // While the overflow head is in the pipeline the node behind it is read, because it is the
  // head once that decision has popped the list; it is offered only after that decision.
  // Without a turn the overflow head is read ahead only when no host list may replay.
  assign pick_overflow = replay_state == REPLAY_IDLE && !pick_entry && overflow_nonempty
                         && (!overflow_in_flight || !overflow_single) && (overflow_turn || !host_ready);
  assign pick_host = replay_state == REPLAY_IDLE && !pick_entry && !pick_overflow && !overflow_turn
                     && host_ready;
  assign overflow_next = overflow_in_flight ? link[overflow_head] : overflow_head;

  // An overflow head read ahead gives way to a list that becomes ready before its turn.
  assign abandon = replay_state == REPLAY_READY && replay_source_overflow && !overflow_turn
                   && (replayable != '0 || host_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_state <= REPLAY_IDLE;
    end else begin
      unique case (replay_state)
        REPLAY_IDLE: begin
          if (pick_overflow || pick_entry || pick_host) begin
            replay_state <= REPLAY_LOW;
          end
        end
        REPLAY_LOW: begin
          replay_state <= REPLAY_HIGH;
        end
        REPLAY_HIGH: begin
          replay_state <= REPLAY_READY;
        end
        default: begin
          if (replay_take || abandon) begin
            replay_state <= REPLAY_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pick_overflow) begin
      replay_source_overflow <= 1'b1;
      replay_source_host <= 1'b0;
      replay_node <= overflow_next;
    end else if (pick_entry) begin
      replay_source_overflow <= 1'b0;
      replay_source_host <= 1'b0;
      replay_source_entry <= picked_entry;
      replay_node <= replay_first_head;
    end else if (pick_host) begin
      replay_source_overflow <= 1'b0;
      replay_source_host <= 1'b1;
      replay_source_entry <= TRACKER_INDEX_BITS'(picked_host);
      replay_node <= host_first_head;
    end
    if (replay_state == REPLAY_HIGH) begin
      replay_low <= read_data;
    end
  end

  assign read = replay_state == REPLAY_LOW || replay_state == REPLAY_HIGH;
  assign read_address = {replay_node, replay_state == REPLAY_HIGH};

  // The offer is registered by its source, so that only the overflow turn is left to the cycle
  // in which the Req search line is selected by it.
  assign offer_next = replay_state == REPLAY_HIGH || (replay_state == REPLAY_READY && !replay_take && !abandon);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_list <= 1'b0;
      offer_overflow <= 1'b0;
    end else begin
      offer_list <= offer_next && !replay_source_overflow;
      offer_overflow <= offer_next && replay_source_overflow && !overflow_in_flight_next;
    end
  end

  assign replay_valid = offer_list || (offer_overflow && overflow_turn);
  assign replay_hdr = {read_data[HDR_BITS/2-1:HDR_SWAP_BITS],
                       replay_low[HDR_SWAP_LSB +: HDR_SWAP_BITS],
                       replay_low[HDR_BITS/2-1:HDR_SWAP_LSB + HDR_SWAP_BITS],
                       read_data[HDR_SWAP_BITS-1:0],
                       replay_low[HDR_SWAP_LSB-1:0]};
  assign replay_rwd = node_rwd[replay_node];

  qsf_sram_tp_128x64 u_nodes (
    .clk          (clk),
    .write        (write),
    .write_address(write_address),
    .write_data   (write_data),
    .read         (read),
    .read_address (read_address),
    .read_data    (read_data)
  );

  // Req tokens: a credit at the spine, an undecided Req header, or a node of a waiting one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens <= '0;
    end else begin
      tokens <= tokens + TOKEN_BITS'(req_credit_sent) - TOKEN_BITS'(execute && action_token);
    end
  end

  assign req_credit_allowed = tokens < TOKEN_BITS'(RETRY_REQ_NODES);

  assign busy = list_nonempty != '0 || overflow_nonempty || in_flight != '0 || overflow_in_flight
                || host_list_nonempty != '0 || host_list_in_flight != '0
                || replay_state != REPLAY_IDLE || node_free != '1;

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

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(store_first && !node_free[store_node]))
        else $error("qsf_slice_retry: no free node for a waiting header");
      assert (!(execute && action_free_node && node_free[action_node]))
        else $error("qsf_slice_retry: node freed twice");
      assert (!(pop_overflow && !overflow_nonempty))
        else $error("qsf_slice_retry: pop from the empty overflow list");
      assert (!(pop_overflow && overflow_head != action_node))
        else $error("qsf_slice_retry: overflow pop of a node that is not the head");
      assert (!(pop_host != '0 && host_list_head[action_source_entry[HOST_BITS-1:0]] != action_node))
        else $error("qsf_slice_retry: host list pop of a node that is not the head");
      assert (!(pop_host != '0 && !host_list_nonempty[action_source_entry[HOST_BITS-1:0]]))
        else $error("qsf_slice_retry: pop from an empty host list");
      assert (replay_valid == (replay_state == REPLAY_READY
                               && (!replay_source_overflow || (overflow_turn && !overflow_in_flight))))
        else $error("qsf_slice_retry: registered replay offer disagrees with the replay state");
      assert (!(execute && action_append && action_append_overflow && action_append_host))
        else $error("qsf_slice_retry: a header joins the overflow list and a host list");
    end
  end

endmodule
