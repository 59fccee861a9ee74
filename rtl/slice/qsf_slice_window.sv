// Window request, grant capture and release registers.
// One snoop at a time asks for its host's window. A request that is not granted in eight cycles is
// withdrawn, and for three late-grant cycles after that the snoop stays unsent and takes a grant
// that the spine may still send; without one it goes back to its entry's to-snoop bits. A granted
// snoop leaves in the capture cycle when a snoop credit is free, else it waits in a register for
// one. A new request is raised only once that snoop has left, so a grant always finds room.
module qsf_slice_window
  import qsf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // next snoop from the tracker
  input  logic                          want_valid,
  input  logic [HOST_BITS-1:0]          want_host,
  input  logic [TRACKER_INDEX_BITS-1:0] want_entry,
  output logic                          want_taken,

  // granted snoop, from the capture register or waiting for a snoop credit
  output logic                          granted_valid,
  output logic [HOST_BITS-1:0]          granted_host,
  output logic [TRACKER_INDEX_BITS-1:0] granted_entry,
  input  logic                          granted_taken,

  // the snoop between its choice and its BISnp
  output logic                          unsent_valid,
  output logic [TRACKER_INDEX_BITS-1:0] unsent_entry,
  output logic [HOST_BITS-1:0]          unsent_host,

  // withdrawal, and the return of a withdrawn snoop that no late grant took
  output logic                          withdraw,
  output logic                          restore,

  // window release for a confirmed BIRsp
  input  logic                          release_valid,
  input  logic [HOST_BITS-1:0]          release_host,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TRACKER_INDEX_BITS-1:0] release_entry,
  /* verilator lint_on UNUSEDSIGNAL */

  // window port
  output logic                          win_req_valid,
  output logic [HOST_BITS-1:0]          win_req_host,
  input  logic                          win_grant,
  output logic                          win_rel_valid,
  output logic [HOST_BITS-1:0]          win_rel_host,

  output logic                          busy
);

  logic                          grant_in;
  logic [TRACKER_INDEX_BITS-1:0] request_entry;
  logic                          waiting;
  logic [HOST_BITS-1:0]          waiting_host;
  logic [TRACKER_INDEX_BITS-1:0] waiting_entry;
  logic [2:0]                    request_cycles;
  logic [1:0]                    late_grant_cycles;
  logic                          late;

  assign late = late_grant_cycles != '0;

  assign granted_valid = grant_in || waiting;
  assign granted_host = grant_in ? win_req_host : waiting_host;
  assign granted_entry = grant_in ? request_entry : waiting_entry;

  // No request in the first two late-grant cycles. One taken in the third rises after them,
  // unless a late grant arrives then, which keeps release 1.0's spacing after a grant.
  assign want_taken = want_valid && !win_req_valid && (!late || (late_grant_cycles == 2'd1 && !grant_in))
                      && (!granted_valid || granted_taken);

  assign withdraw = win_req_valid && !grant_in && request_cycles == 3'd7;
  assign restore = late_grant_cycles == 2'd1 && !grant_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_in <= 1'b0;
      win_req_valid <= 1'b0;
      request_cycles <= '0;
      late_grant_cycles <= '0;
      waiting <= 1'b0;
      win_rel_valid <= 1'b0;
    end else begin
      grant_in <= win_grant;
      if (want_taken) begin
        win_req_valid <= 1'b1;
      end else if (grant_in || withdraw) begin
        win_req_valid <= 1'b0;
      end
      if (want_taken) begin
        request_cycles <= '0;
      end else if (win_req_valid) begin
        request_cycles <= request_cycles + 3'd1;
      end

      // a late grant ends the late-grant cycles
      if (withdraw) begin
        late_grant_cycles <= 2'd3;
      end else if (grant_in) begin
        late_grant_cycles <= '0;
      end else if (late) begin
        late_grant_cycles <= late_grant_cycles - 2'd1;
      end

      waiting <= granted_valid && !granted_taken;
      win_rel_valid <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (want_taken) begin
      win_req_host <= want_host;
      request_entry <= want_entry;
    end
    if (grant_in) begin
      waiting_host <= win_req_host;
      waiting_entry <= request_entry;
    end
    if (release_valid) begin
      win_rel_host <= release_host;
    end
  end

  // a withdrawn snoop stays unsent through the late-grant cycles
  assign unsent_valid = win_req_valid || late || waiting;
  assign unsent_entry = (win_req_valid || late) ? request_entry : waiting_entry;
  assign unsent_host = (win_req_valid || late) ? win_req_host : waiting_host;

  assign busy = win_req_valid || late || grant_in || waiting || win_rel_valid;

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

  // Withdrawn snoops not yet sent, for the check that none of them is confirmed.
  bit [TRACKER_DEPTH-1:0][HOSTS-1:0] withdrawn_unsent;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      withdrawn_unsent <= '0;
    end else begin
      if (granted_valid && granted_taken) begin
        withdrawn_unsent[granted_entry][granted_host] <= 1'b0;
      end
      if (withdraw) begin
        withdrawn_unsent[request_entry][win_req_host] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(grant_in && !win_req_valid && !late))
        else $error("qsf_slice_window: grant without a request, or a second late grant");
      assert (!(win_req_valid && late))
        else $error("qsf_slice_window: window request in a late-grant cycle");
      assert (!(release_valid && withdrawn_unsent[release_entry][release_host]))
        else $error("qsf_slice_window: BIRsp confirmed for withdrawn snoop %0d of host %0d",
                    release_entry, release_host);
      assert (!(grant_in && waiting))
        else $error("qsf_slice_window: grant while a granted snoop waits");
    end
  end

endmodule
