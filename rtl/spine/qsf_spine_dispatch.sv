// Dispatch takes the Req and RwD FIFO heads to the dispatch registers of their slices, one header
// per slice a cycle, each behind the credits of the slice queue it goes to. When both heads can go
// to the same slice, the RwD header goes first unless the Req head has already been passed over
// once, so under a steady stream of both the two take turns. Management packets go to the
// management queue, and while the block is disabled every other header is dropped, its credit
// returned and counted.
module qsf_spine_dispatch
  import qsf_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               enable,

  // Req head
  input  logic                               req_valid,
  input  logic [HDR_BITS-1:0]                req_hdr,
  input  logic [1:0]                         req_slice,
  output logic                               req_pop,

  // RwD head
  input  logic                               rwd_valid,
  input  logic [HDR_BITS-1:0]                rwd_hdr,
  input  logic [1:0]                         rwd_slice,
  output logic                               rwd_pop,

  // management queue
  input  logic                               management_full,
  output logic                               management_push,

  // dropped headers
  output logic [1:0]                         dropped,
  output logic                               uwr_dropped,

  // slices
  output logic [SLICES-1:0]                  slice_req_valid,
  output logic [SLICES-1:0]                  slice_req_rwd,
  output logic [SLICES-1:0][HDR_BITS-1:0]    slice_req_hdr,
  input  logic [SLICES-1:0]                  slice_req_credit,
  input  logic [SLICES-1:0]                  slice_rwd_credit
);

  localparam int CREDIT_BITS = $clog2(SLICE_QUEUE_DEPTH + 1);

  logic                               gated_clk;
  logic                               clock_enable;
  logic [SLICES-1:0][CREDIT_BITS-1:0] req_credits;
  logic [SLICES-1:0][CREDIT_BITS-1:0] rwd_credits;
  logic [SLICES-1:0]                  req_credit_free;
  logic [SLICES-1:0]                  rwd_credit_free;
  logic                               req_management;
  logic                               rwd_ready;
  logic                               req_ready;
  logic                               clash;
  logic                               req_passed;
  logic                               rwd_send;
  logic                               rwd_drop;
  logic                               req_send;
  logic                               req_drop;
  logic                               req_to_management;
  logic [SLICES-1:0]                  rwd_to_slice;
  logic [SLICES-1:0]                  req_to_slice;

  // clock, open while anything can change
  assign clock_enable = !rst_n || req_valid || rwd_valid || slice_req_valid != '0 || dropped != '0
                        || slice_req_credit != '0 || slice_rwd_credit != '0;

  qsf_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (clock_enable),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // decision
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      req_credit_free[s] = req_credits[s] != '0;
      rwd_credit_free[s] = rwd_credits[s] != '0;
    end
  end

  assign req_management = req_hdr[HDR_OPCODE_LSB +: 4] == OP_MGMT;

  assign rwd_ready = rwd_valid && enable && rwd_credit_free[rwd_slice];
  assign req_ready = req_valid && !req_management && enable && req_credit_free[req_slice];

  // Both heads for one slice: a Req head that has lost once wins the next clash, so an RwD stream
  // to one slice holds the Req FIFO, which all hosts share, for at most one cycle.
  assign clash = rwd_ready && req_ready && rwd_slice == req_slice;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      req_passed <= 1'b0;
    end else begin
      req_passed <= !req_pop && (req_passed || clash);
    end
  end

  assign rwd_send = rwd_ready && !(clash && req_passed);
  assign rwd_drop = rwd_valid && !enable;
  assign rwd_pop = rwd_send || rwd_drop;

  assign req_to_management = req_valid && req_management && !management_full;
  assign req_send = req_ready && !(clash && !req_passed);
  assign req_drop = req_valid && !req_management && !enable;
  assign req_pop = req_to_management || req_send || req_drop;

  assign management_push = req_to_management;
  assign uwr_dropped = rwd_drop && classify(1'b1, rwd_hdr) == CLASS_UNCACHED_WRITE;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      rwd_to_slice[s] = rwd_send && rwd_slice == s[1:0];
      req_to_slice[s] = req_send && req_slice == s[1:0];
    end
  end

  // dispatch registers
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      slice_req_valid <= '0;
    end else begin
      slice_req_valid <= rwd_to_slice | req_to_slice;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (rwd_to_slice[s]) begin
        slice_req_rwd[s] <= 1'b1;
        slice_req_hdr[s] <= rwd_hdr;
      end else if (req_to_slice[s]) begin
        slice_req_rwd[s] <= 1'b0;
        slice_req_hdr[s] <= req_hdr;
      end
    end
  end

  // slice credits, returned as pulses once a slice has initialized
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      req_credits <= '0;
      rwd_credits <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        req_credits[s] <= req_credits[s] + CREDIT_BITS'(slice_req_credit[s]) - CREDIT_BITS'(req_to_slice[s]);
        rwd_credits[s] <= rwd_credits[s] + CREDIT_BITS'(slice_rwd_credit[s]) - CREDIT_BITS'(rwd_to_slice[s]);
      end
    end
  end

  // drop count, registered for the management counter
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      dropped <= '0;
    end else begin
      dropped <= 2'(req_drop) + 2'(rwd_drop);
    end
  end

  // Checks wait until reset has acted, since a simulation may start in any
  // state and a scan shift leaves any state too: they arm once rst_n has been
  // low for four cycles in a row with scan_en low, longer than the reset
  // stages that a shift fills. Only the checks read these, so synthesis
  // leaves them out.
  bit       checks_armed = 1'b0;
  bit [2:0] reset_cycles = '0;
  always_ff @(posedge gated_clk) begin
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

  // slice credit protocol
  always_ff @(posedge gated_clk) begin
    if (rst_n && checks_armed) begin
      for (int s = 0; s < SLICES; s++) begin
        assert (req_credits[s] <= CREDIT_BITS'(SLICE_QUEUE_DEPTH))
          else $error("qsf_spine_dispatch: slice %0d returned too many Req credits", s);
        assert (rwd_credits[s] <= CREDIT_BITS'(SLICE_QUEUE_DEPTH))
          else $error("qsf_spine_dispatch: slice %0d returned too many RwD credits", s);
      end
    end
  end

endmodule
