// Decision of one request from its class, its directory read and the tracker.
// A request whose line has a pending entry joins that entry's list. Otherwise the class table
// gives the directory update and the hosts to snoop; a request that snoops gets an entry for its
// line, a caching miss takes a way and evicts its victim, and a request that finds no free entry
// joins the overflow list without touching the directory. A replay of an entry's list head
// re-arms that entry when it snoops its own line again, or evicts the entry's line when that line
// is its victim, even past an entry of its own line that has all its BIRsps. While a held host
// has two entries or more waiting on it, a request that would give it a new entry, or would
// record it as a requester in a way that lacks it, parks on that host's wait list and leaves the
// directory as it is.
module qsf_slice_decide
  import qsf_pkg::*;
(
  // request
  input  request_class_t                    request_class,
  input  logic [HOST_BITS-1:0]              requester,
  input  logic [1:0]                        meta,
  input  logic [TAG_BITS-1:0]               tag,
  input  logic                              replay,
  input  logic                              source_overflow,
  input  logic                              source_host,
  input  logic [TRACKER_INDEX_BITS-1:0]     source_entry,

  // tracker
  input  logic                              match_valid,
  input  logic [TRACKER_INDEX_BITS-1:0]     match_entry,
  input  logic                              match_acks_clear,
  input  logic                              victim_pending,
  input  logic [TRACKER_INDEX_BITS-1:0]     victim_entry,
  input  logic                              victim_source,
  input  logic                              free_available,
  input  logic [TRACKER_INDEX_BITS-1:0]     free_entry,
  input  logic [HOSTS-1:0]                  capped,

  // lookup
  input  logic                              hit,
  input  logic [WAYS-1:0]                   hit_way,
  input  logic [WAYS-1:0][HOSTS-1:0]        way_sharers,
  input  logic [WAYS-1:0][1:0]              way_state,
  input  logic [WAYS-1:0][AGE_BITS-1:0]     way_age,
  input  logic                              victim_valid,
  input  logic                              victim_evict,
  input  logic [WAYS-1:0]                   victim_way,
  input  logic [AGE_BITS-1:0]               age_counter,

  // outcome
  output logic                              forward,
  output logic                              dir_write,
  output logic [2:0]                        dir_way,
  output logic [ENTRY_DATA_BITS-1:0]        dir_entry,
  output logic                              age_step,
  output logic                              allocate,
  output logic                              use_victim_line,
  output logic                              rearm,
  output logic [TRACKER_INDEX_BITS-1:0]     tracker_entry,
  output logic [HOSTS-1:0]                  snoop_mask,
  output logic                              snoop_inv,
  output logic                              append,
  output logic                              append_overflow,
  output logic                              append_host,
  output logic [TRACKER_INDEX_BITS-1:0]     append_entry,
  output logic                              pop
);

  logic [HOSTS-1:0]          requester_bit;
  logic                      meta_shared;
  logic [HOSTS-1:0]          sharers;
  logic [1:0]                state;
  logic [AGE_BITS-1:0]       age;
  logic [2:0]                hit_index;
  logic [2:0]                victim_index;
  logic [HOSTS-1:0]          victim_sharers;
  logic                      may_wait;
  logic                      caching;
  logic                      exclusive;
  logic                      owner_other;
  logic                      own_pending;
  logic                      own_current;
  logic                      source_victim;
  logic [HOSTS-1:0]          hit_snoop;
  logic                      hit_inv;
  logic [1:0]                new_state;
  logic [HOSTS-1:0]          new_sharers;
  logic                      hit_change;
  logic [ENTRY_DATA_BITS-1:0] hit_entry;
  logic [ENTRY_DATA_BITS-1:0] new_line_entry;
  logic                      list_replay;
  logic                      park_record;
  logic [HOSTS-1:0]          hit_capped;
  logic [HOSTS-1:0]          victim_capped;
  logic [HOST_BITS-1:0]      hit_cap_host;
  logic [HOST_BITS-1:0]      victim_cap_host;
  logic                      stay_requester;
  logic                      stay_hit_cap;
  logic                      stay_victim_cap;

  assign meta_shared = meta == META_SHARED;

  always_comb begin
    requester_bit = '0;
    requester_bit[requester] = 1'b1;
  end

  // fields of the hit way and of the victim way
  always_comb begin
    sharers = '0;
    state = '0;
    age = '0;
    hit_index = '0;
    victim_index = '0;
    victim_sharers = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (hit_way[w]) begin
        sharers = sharers | way_sharers[w];
        state = state | way_state[w];
        age = age | way_age[w];
        hit_index = hit_index | 3'(w);
      end
      if (victim_way[w]) begin
        victim_index = victim_index | 3'(w);
        victim_sharers = victim_sharers | way_sharers[w];
      end
    end
  end

  assign may_wait = request_class == CLASS_SHARED_READ || request_class == CLASS_EXCLUSIVE_READ
                    || request_class == CLASS_UNCACHED_READ || request_class == CLASS_UNCACHED_WRITE;
  assign caching = request_class == CLASS_SHARED_READ || request_class == CLASS_EXCLUSIVE_READ;
  assign exclusive = state == DIR_EXCLUSIVE;
  assign owner_other = exclusive && !sharers[requester];
  assign list_replay = replay && !source_overflow && !source_host;
  assign own_current = list_replay && match_valid && match_entry == source_entry;
  assign source_victim = list_replay && victim_evict && victim_source;

  // A caching miss replayed from the list of its victim line evicts that line even though its own
  // line has an entry, once that entry has all its BIRsps and only replays its list. Joining that
  // entry instead would send the request back to the victim's list, and neither list would empty.
  assign own_pending = match_valid && !own_current
                       && !(match_acks_clear && caching && !hit && victim_valid && source_victim);

  // class table on a hit
  always_comb begin
    hit_snoop = '0;
    hit_inv = 1'b0;
    new_state = state;
    new_sharers = sharers;
    unique case (request_class)
      CLASS_SHARED_READ: begin
        if (owner_other) begin
          hit_snoop = sharers;
          new_state = DIR_SHARED;
          new_sharers = sharers | requester_bit;
        end else if (!exclusive) begin
          new_sharers = sharers | requester_bit;
        end
      end
      CLASS_EXCLUSIVE_READ: begin
        hit_snoop = sharers & ~requester_bit;
        hit_inv = 1'b1;
        new_state = DIR_EXCLUSIVE;
        new_sharers = requester_bit;
      end
      CLASS_UNCACHED_READ: begin
        if (owner_other) begin
          hit_snoop = sharers;
          new_state = DIR_SHARED;
        end
      end
      CLASS_UNCACHED_WRITE: begin
        hit_snoop = sharers;
        hit_inv = 1'b1;
        new_state = DIR_INVALID;
        new_sharers = '0;
      end
      CLASS_WRITE_BACK, CLASS_CLEAN_EVICT: begin
        if (request_class == CLASS_WRITE_BACK && meta_shared) begin
          if (sharers[requester]) begin
            new_state = DIR_SHARED;
          end
        end else begin
          new_sharers = sharers & ~requester_bit;
          if (new_sharers == '0) begin
            new_state = DIR_INVALID;
          end
        end
      end
      default: begin
      end
    endcase
  end

  assign hit_change = new_state != state || new_sharers != sharers;

  // An invalid way is written as zeros.
  always_comb begin
    hit_entry = '0;
    if (new_state != DIR_INVALID) begin
      hit_entry[DIR_TAG_LSB +: TAG_BITS] = tag;
      hit_entry[DIR_SHARERS_LSB +: HOSTS] = new_sharers;
      hit_entry[DIR_STATE_LSB +: 2] = new_state;
      hit_entry[DIR_AGE_LSB +: AGE_BITS] = age;
    end
  end

  always_comb begin
    new_line_entry = '0;
    new_line_entry[DIR_TAG_LSB +: TAG_BITS] = tag;
    new_line_entry[DIR_SHARERS_LSB +: HOSTS] = requester_bit;
    new_line_entry[DIR_STATE_LSB +: 2] = request_class == CLASS_SHARED_READ ? DIR_SHARED : DIR_EXCLUSIVE;
    new_line_entry[DIR_AGE_LSB +: AGE_BITS] = age_counter;
  end

  // Parking: the requester at its cap gains no new record, and no new entry waits on a host at
  // its cap. A caching miss always records the requester in the way that it takes.
  assign park_record = capped[requester] && caching
                       && (hit ? new_sharers[requester] && !sharers[requester] : victim_valid);
  assign hit_capped = hit_snoop & capped;
  assign victim_capped = victim_sharers & capped;

  always_comb begin
    hit_cap_host = '0;
    victim_cap_host = '0;
    for (int h = HOSTS - 1; h >= 0; h--) begin
      if (hit_capped[h]) begin
        hit_cap_host = HOST_BITS'(h);
      end
      if (victim_capped[h]) begin
        victim_cap_host = HOST_BITS'(h);
      end
    end
  end

  // A host-list head that parks on its own host again stays where it is. These compares stay off
  // the free-entry and victim-entry paths into the decision register.
  assign stay_requester = replay && source_host && source_entry == TRACKER_INDEX_BITS'(requester);
  assign stay_hit_cap = replay && source_host && source_entry == TRACKER_INDEX_BITS'(hit_cap_host);
  assign stay_victim_cap = replay && source_host && source_entry == TRACKER_INDEX_BITS'(victim_cap_host);

  // outcome
  always_comb begin
    forward = 1'b0;
    dir_write = 1'b0;
    dir_way = hit_index;
    dir_entry = hit_entry;
    age_step = 1'b0;
    allocate = 1'b0;
    use_victim_line = 1'b0;
    rearm = 1'b0;
    tracker_entry = free_entry;
    snoop_mask = hit_snoop;
    snoop_inv = hit_inv;
    append = 1'b0;
    append_overflow = 1'b0;
    append_host = 1'b0;
    append_entry = match_entry;
    pop = replay;
    if (!may_wait) begin
      forward = 1'b1;
      dir_write = hit && hit_change && request_class != CLASS_BI_CONFLICT;
    end else if (own_pending) begin
      append = 1'b1;
    end else if (hit && hit_snoop != '0) begin
      dir_write = 1'b1;
      if (park_record) begin
        dir_write = 1'b0;
        append = !stay_requester;
        append_host = !stay_requester;
        append_entry = TRACKER_INDEX_BITS'(requester);
        pop = replay && !stay_requester;
      end else if (own_current) begin
        rearm = 1'b1;
        tracker_entry = source_entry;
        pop = 1'b0;
      end else if (hit_capped != '0) begin
        dir_write = 1'b0;
        append = !stay_hit_cap;
        append_host = !stay_hit_cap;
        append_entry = TRACKER_INDEX_BITS'(hit_cap_host);
        pop = replay && !stay_hit_cap;
      end else if (free_available) begin
        allocate = 1'b1;
        append = 1'b1;
        append_entry = free_entry;
      end else begin
        dir_write = 1'b0;
        append = 1'b1;
        append_overflow = 1'b1;
      end
    end else if (hit && park_record) begin
      append = !stay_requester;
      append_host = !stay_requester;
      append_entry = TRACKER_INDEX_BITS'(requester);
      pop = replay && !stay_requester;
    end else if (hit) begin
      forward = 1'b1;
      dir_write = hit_change;
    end else if (!caching || !victim_valid) begin
      forward = 1'b1;
    end else begin
      // caching miss: take the victim way, evicting its line unless the way is free
      forward = 1'b1;
      dir_write = 1'b1;
      dir_way = victim_index;
      dir_entry = new_line_entry;
      age_step = 1'b1;
      snoop_mask = victim_sharers;
      snoop_inv = 1'b1;
      if (victim_evict && victim_pending && !source_victim) begin
        forward = 1'b0;
        dir_write = 1'b0;
        age_step = 1'b0;
        append = 1'b1;
        append_entry = victim_entry;
      end else if (park_record) begin
        forward = 1'b0;
        dir_write = 1'b0;
        age_step = 1'b0;
        append = !stay_requester;
        append_host = !stay_requester;
        append_entry = TRACKER_INDEX_BITS'(requester);
        pop = replay && !stay_requester;
      end else if (victim_evict) begin
        if (victim_pending) begin
          rearm = 1'b1;
          use_victim_line = 1'b1;
          tracker_entry = source_entry;
        end else if (victim_capped != '0) begin
          forward = 1'b0;
          dir_write = 1'b0;
          age_step = 1'b0;
          append = !stay_victim_cap;
          append_host = !stay_victim_cap;
          append_entry = TRACKER_INDEX_BITS'(victim_cap_host);
          pop = replay && !stay_victim_cap;
        end else if (free_available) begin
          allocate = 1'b1;
          use_victim_line = 1'b1;
        end else begin
          forward = 1'b0;
          dir_write = 1'b0;
          age_step = 1'b0;
          append = 1'b1;
          append_overflow = 1'b1;
        end
      end
    end
  end

endmodule
