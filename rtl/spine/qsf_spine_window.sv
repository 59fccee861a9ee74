// Window: each host may have as many BISnps outstanding as its limit allows. Slice requests are
// registered, one eligible slice is granted each cycle in round-robin, and the grant leaves from a
// register, so a new request is granted two cycles after it reaches the spine. A slice still shows
// its granted request for two cycles after the grant pulse, so its request is ignored until then.
// A count rises at the grant and falls at each release that a slice sends for a confirmed BIRsp.
module qsf_spine_window
  import qsf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // slices
  input  logic [SLICES-1:0]                   slice_win_req_valid,
  input  logic [SLICES-1:0][HOST_BITS-1:0]    slice_win_req_host,
  output logic [SLICES-1:0]                   slice_win_grant,
  input  logic [SLICES-1:0]                   slice_win_rel_valid,
  input  logic [SLICES-1:0][HOST_BITS-1:0]    slice_win_rel_host,

  // limits and counts
  input  logic [HOSTS-1:0][7:0]               window_limit,
  output logic [HOSTS-1:0][7:0]               window_count
);

  logic                             gated_clk;
  logic                             clock_enable;
  logic [SLICES-1:0]                request_valid;
  logic [SLICES-1:0][HOST_BITS-1:0] request_host;
  logic [SLICES-1:0]                release_valid;
  logic [SLICES-1:0][HOST_BITS-1:0] release_host;
  logic [SLICES-1:0]                grant_delay1;
  logic [SLICES-1:0]                grant_delay2;
  logic [SLICES-1:0]                granted_lately;
  logic [SLICES-1:0]                below_limit;
  logic [SLICES-1:0]                eligible;
  logic [SLICES-1:0]                grant;
  logic [HOSTS-1:0]                 host_granted;
  logic [HOSTS-1:0][2:0]            host_released;
  logic [HOSTS-1:0]                 host_below_limit;
  logic [HOSTS-1:0][7:0]            count_kept;
  logic [HOSTS-1:0][7:0]            count_raised;

  // clock, open while anything can change
  assign clock_enable = !rst_n || slice_win_req_valid != '0 || slice_win_rel_valid != '0 || request_valid != '0
                        || release_valid != '0 || granted_lately != '0;

  qsf_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (clock_enable),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // arbiter register
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      request_valid <= '0;
      release_valid <= '0;
    end else begin
      request_valid <= slice_win_req_valid;
      release_valid <= slice_win_rel_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    request_host <= slice_win_req_host;
    release_host <= slice_win_rel_host;
  end

  // per host, from registers alone: the limit check and the count after this cycle's releases,
  // with and without a grant, so that the grant only selects between them
  always_comb begin
    for (int h = 0; h < HOSTS; h++) begin
      host_released[h] = '0;
      for (int s = 0; s < SLICES; s++) begin
        if (release_valid[s] && release_host[s] == h[HOST_BITS-1:0]) begin
          host_released[h] = host_released[h] + 3'd1;
        end
      end
      host_below_limit[h] = window_count[h] < window_limit[h];
    end
  end

  // A release with no count left is dropped, so that the count can never wrap.
  always_comb begin
    for (int h = 0; h < HOSTS; h++) begin
      if (window_count[h] < 8'(host_released[h])) begin
        count_kept[h] = '0;
      end else begin
        count_kept[h] = window_count[h] - 8'(host_released[h]);
      end
      if ({1'b0, window_count[h]} + 9'd1 < 9'(host_released[h])) begin
        count_raised[h] = '0;
      end else begin
        count_raised[h] = window_count[h] + 8'd1 - 8'(host_released[h]);
      end
    end
  end

  // eligible requests
  assign granted_lately = slice_win_grant | grant_delay1 | grant_delay2;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      below_limit[s] = host_below_limit[request_host[s]];
    end
  end

  assign eligible = request_valid & ~granted_lately & below_limit;

  qsf_spine_round_robin #(
    .N(SLICES)
  ) u_arbiter (
    .clk    (gated_clk),
    .rst_n  (rst_n),
    .request(eligible),
    .advance(1'b1),
    .grant  (grant)
  );

  // grant register
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      slice_win_grant <= '0;
      grant_delay1 <= '0;
      grant_delay2 <= '0;
    end else begin
      slice_win_grant <= grant;
      grant_delay1 <= slice_win_grant;
      grant_delay2 <= grant_delay1;
    end
  end

  // counts
  always_comb begin
    for (int h = 0; h < HOSTS; h++) begin
      host_granted[h] = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        if (grant[s] && request_host[s] == h[HOST_BITS-1:0]) begin
          host_granted[h] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      window_count <= '0;
    end else begin
      for (int h = 0; h < HOSTS; h++) begin
        window_count[h] <= host_granted[h] ? count_raised[h] : count_kept[h];
      end
    end
  end

  // Four-cycle bound: a request that is new at the slice port in cycle c, and is alone and below
  // its limit in cycle c + 1, must see its grant pulse in cycle c + 2, so the slice captures it at
  // the fourth register of the loop. The check runs on the free clock so that its history counts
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

  // cycles, not edges of the gated clock, and skips requests that a reset cuts off.
  for (genvar s = 0; s < SLICES; s++) begin : g_bound
    always_ff @(posedge clk) begin
      assert (!(checks_armed && rst_n
                && $past(rst_n && slice_win_req_valid[s] && !slice_win_grant[s] && !grant_delay1[s]
                         && (!request_valid[s] || grant_delay2[s]), 2)
                && $past(rst_n && (request_valid & ~granted_lately & ~(SLICES'(1) << s)) == '0
                         && window_count[request_host[s]] < window_limit[request_host[s]]))
              || slice_win_grant[s])
        else $error("qsf_spine_window: slice %0d not granted within four cycles of its request", s);
    end
  end

endmodule
