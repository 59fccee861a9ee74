// Window request, grant capture and release registers.
// One snoop at a time asks for its host's window. The request is held until the grant has been
// captured, and the granted snoop leaves in the capture cycle when a snoop credit is free, else it
// waits in a register for one. A new request is raised only once that snoop has left, so a grant
// always finds room.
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

  // window release for a confirmed BIRsp
  input  logic                          release_valid,
  input  logic [HOST_BITS-1:0]          release_host,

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

  assign granted_valid = grant_in || waiting;
  assign granted_host = grant_in ? win_req_host : waiting_host;
  assign granted_entry = grant_in ? request_entry : waiting_entry;

  assign want_taken = want_valid && !win_req_valid && (!granted_valid || granted_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_in <= 1'b0;
      win_req_valid <= 1'b0;
      waiting <= 1'b0;
      win_rel_valid <= 1'b0;
    end else begin
      grant_in <= win_grant;
      if (grant_in) begin
        win_req_valid <= 1'b0;
      end else if (want_taken) begin
        win_req_valid <= 1'b1;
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

  assign unsent_valid = win_req_valid || waiting;
  assign unsent_entry = win_req_valid ? request_entry : waiting_entry;
  assign unsent_host = win_req_valid ? win_req_host : waiting_host;

  assign busy = win_req_valid || grant_in || waiting || win_rel_valid;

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
      assert (!(grant_in && !win_req_valid))
        else $error("qsf_slice_window: grant without a request");
      assert (!(grant_in && waiting))
        else $error("qsf_slice_window: grant while a granted snoop waits");
    end
  end

endmodule
