// Cycles from a slice's window request to its grant, measured at the slice ports of the spine
module window_monitor
  import qsf_pkg::*;
(
  input logic                             clk,
  input logic                             rst_n,
  input logic [SLICES-1:0]                slice_win_req_valid,
  input logic [SLICES-1:0]                slice_win_grant,
  input logic [SLICES-1:0]                grant_delay1,
  input logic [SLICES-1:0]                grant_delay2,
  input logic [SLICES-1:0]                request_valid,
  input logic [SLICES-1:0]                granted_lately,
  input logic [SLICES-1:0][HOST_BITS-1:0] request_host,
  input logic [HOSTS-1:0][7:0]            window_count,
  input logic [HOSTS-1:0][7:0]            window_limit
);

  int unsigned waited [SLICES];
  bit          waiting [SLICES];
  bit          alone [SLICES];
  int unsigned requests;
  int unsigned measured;
  int unsigned longest;

  // A request is new in the cycle in which the slice shows it and the spine holds no earlier one.
  // It counts only when, one cycle later, no other slice is eligible and its host is below the limit.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        waiting[s] <= 1'b0;
      end else if (waiting[s]) begin
        if (waited[s] == 1) begin
          alone[s] <= (request_valid & ~granted_lately & ~(SLICES'(1) << s)) == '0
                      && window_count[request_host[s]] < window_limit[request_host[s]];
        end
        if (slice_win_grant[s]) begin
          waiting[s] <= 1'b0;
          if (alone[s] || (waited[s] == 1 && (request_valid & ~granted_lately & ~(SLICES'(1) << s)) == '0
                           && window_count[request_host[s]] < window_limit[request_host[s]])) begin
            measured <= measured + 1;
            if (waited[s] > longest) begin
              longest <= waited[s];
            end
          end
        end else if (!slice_win_req_valid[s]) begin
          waiting[s] <= 1'b0;
        end
        waited[s] <= waited[s] + 1;
      end else if (slice_win_req_valid[s] && !slice_win_grant[s] && !grant_delay1[s]
                   && (!request_valid[s] || grant_delay2[s])) begin
        waiting[s] <= 1'b1;
        alone[s] <= 1'b0;
        waited[s] <= 1;
        requests <= requests + 1;
      end
    end
  end

  final begin
    $display("WINDOW requests %0d uncontended %0d longest_port_cycles %0d", requests, measured, longest);
  end

endmodule

bind qsf_spine_window window_monitor u_window_monitor (.*);
