// Lookup stage: SEC-DED correction of the eight captured ways, tag compares and the victim choice,
// all registered for the decision. A way with an uncorrectable error is neither a hit nor a
// candidate. The victim is the lowest invalid way, else the way with the greatest key of two flags
// and the age: a way of a held requester's own, then a way that no held host shares, then the
// oldest age stamp counted back from the allocation counter, lowest way first among equal keys.
module qsf_slice_lookup
  import qsf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // captured set and the request being looked up
  input  logic                              advance,
  input  logic                              lookup,
  input  logic [WAYS*ENTRY_BITS-1:0]        set_data,
  input  logic [WAYS-1:0][CHECK_BITS-1:0]   set_syndrome,
  input  logic [TAG_BITS-1:0]               tag,
  input  logic [AGE_BITS-1:0]               age_base,
  input  logic [HOST_BITS-1:0]              requester,
  input  logic [HOSTS-1:0]                  held_mask,

  // registered for the decision
  output logic                              hit,
  output logic [WAYS-1:0]                   hit_way,
  output logic [WAYS-1:0][HOSTS-1:0]        way_sharers,
  output logic [WAYS-1:0][1:0]              way_state,
  output logic [WAYS-1:0][AGE_BITS-1:0]     way_age,
  output logic                              victim_valid,
  output logic                              victim_evict,
  output logic [WAYS-1:0]                   victim_way,
  output logic [TAG_BITS-1:0]               victim_tag,
  output logic [WAYS*ENTRY_BITS-1:0]        raw_set,
  output logic [3:0]                        corrected_ways,
  output logic [3:0]                        uncorrectable_ways
);

  logic [WAYS-1:0][ENTRY_DATA_BITS-1:0] entry;
  logic [WAYS-1:0]                      corrected;
  logic [WAYS-1:0]                      uncorrectable;
  logic [WAYS-1:0]                      live;
  logic [WAYS-1:0]                      free;
  logic [WAYS-1:0]                      match;
  logic [WAYS-1:0]                      lowest_match;
  logic [WAYS-1:0]                      lowest_free;
  logic [WAYS-1:0]                      oldest;
  logic [WAYS-1:0]                      chosen;
  logic [WAYS-1:0][AGE_BITS-1:0]        distance;
  logic [WAYS-1:0][HOSTS-1:0]           raw_sharers;
  logic [WAYS-1:0][1:0]                 flags;
  logic [WAYS-1:0][WAYS-1:0]            flags_ahead;
  logic [WAYS-1:0]                      contender;
  logic [TAG_BITS-1:0]                  chosen_tag;
  logic [3:0]                           corrected_count;
  logic [3:0]                           uncorrectable_count;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    qsf_slice_secded_check u_check (
      .word         (set_data[w*ENTRY_BITS +: ENTRY_BITS]),
      .syndrome     (set_syndrome[w]),
      .data         (entry[w]),
      .corrected    (corrected[w]),
      .uncorrectable(uncorrectable[w])
    );
  end

  // way classes and tag compares
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      live[w] = !uncorrectable[w] && (entry[w][DIR_STATE_LSB +: 2] == DIR_SHARED
                                      || entry[w][DIR_STATE_LSB +: 2] == DIR_EXCLUSIVE);
      free[w] = !uncorrectable[w] && !live[w];
      match[w] = live[w] && entry[w][DIR_TAG_LSB +: TAG_BITS] == tag;
      distance[w] = age_base - entry[w][DIR_AGE_LSB +: AGE_BITS];
    end
  end

  // lowest matching and lowest free way
  always_comb begin
    lowest_match = '0;
    lowest_free = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (match[w]) begin
        lowest_match = '0;
        lowest_match[w] = 1'b1;
      end
      if (free[w]) begin
        lowest_free = '0;
        lowest_free[w] = 1'b1;
      end
    end
  end

  // Victim flags from the sharer bits as captured, before correction, and the held mask, so they
  // are ready long before the corrected ages. A flag that a bit error spoils costs only preference.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      raw_sharers[w] = set_data[w*ENTRY_BITS + DIR_SHARERS_LSB +: HOSTS];
      flags[w][1] = held_mask[requester] && raw_sharers[w][requester];
      flags[w][0] = (raw_sharers[w] & held_mask) == '0;
    end
    for (int w = 0; w < WAYS; w++) begin
      for (int v = 0; v < WAYS; v++) begin
        flags_ahead[w][v] = flags[v] > flags[w];
      end
    end
  end

  // The contenders are the live ways with the greatest flags. They are known before the ages, and
  // all carry equal flags, so the age comparison among them is release 1.0's and adds no level.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      contender[w] = live[w] && (live & flags_ahead[w]) == '0;
    end
  end

  // oldest contender: it beats every other contender, ties going to the lower way
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      oldest[w] = contender[w];
      for (int v = 0; v < WAYS; v++) begin
        if (v < w && contender[v] && distance[v] >= distance[w]) begin
          oldest[w] = 1'b0;
        end
        if (v > w && contender[v] && distance[v] > distance[w]) begin
          oldest[w] = 1'b0;
        end
      end
    end
  end

  assign chosen = (free != '0) ? lowest_free : oldest;

  always_comb begin
    chosen_tag = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (chosen[w]) begin
        chosen_tag = chosen_tag | entry[w][DIR_TAG_LSB +: TAG_BITS];
      end
    end
  end

  always_comb begin
    corrected_count = '0;
    uncorrectable_count = '0;
    for (int w = 0; w < WAYS; w++) begin
      corrected_count = corrected_count + 4'(corrected[w]);
      uncorrectable_count = uncorrectable_count + 4'(uncorrectable[w]);
    end
  end

  // decision registers
  always_ff @(posedge clk) begin
    if (advance) begin
      hit <= match != '0;
      hit_way <= lowest_match;
      for (int w = 0; w < WAYS; w++) begin
        way_sharers[w] <= entry[w][DIR_SHARERS_LSB +: HOSTS];
        way_state[w] <= entry[w][DIR_STATE_LSB +: 2];
        way_age[w] <= entry[w][DIR_AGE_LSB +: AGE_BITS];
      end
      victim_valid <= chosen != '0;
      victim_evict <= free == '0;
      victim_way <= chosen;
      victim_tag <= chosen_tag;
      raw_set <= set_data;
    end
  end

  // error counts, one event per lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_ways <= '0;
      uncorrectable_ways <= '0;
    end else begin
      corrected_ways <= (advance && lookup) ? corrected_count : '0;
      uncorrectable_ways <= (advance && lookup) ? uncorrectable_count : '0;
    end
  end

endmodule
