// Host side of the spine: the Req and RwD header channels with their FIFOs, the BIRsp port register
// and the credits of all four host channels. A BIRsp is routed in the cycle after it arrives and is
// never held, so its port register is the whole BIRsp FIFO. Uncached-write credits come back when
// such a write transfers on a memory port or is dropped while the block is disabled.
module qsf_spine_ingress
  import qsf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  ready,

  // M2S Req headers
  input  logic                  host_req_valid,
  input  logic [HDR_BITS-1:0]   host_req_hdr,
  output logic                  host_req_credit,

  // M2S RwD headers
  input  logic                  host_rwd_valid,
  input  logic [HDR_BITS-1:0]   host_rwd_hdr,
  output logic                  host_rwd_credit,
  output logic                  host_uwr_credit,

  // M2S BIRsp
  input  logic                  host_birsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BIRSP_BITS-1:0] host_birsp_msg,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  host_birsp_credit,

  // hash masks
  input  logic [LINE_BITS-3:0]  hash_mask0,
  input  logic [LINE_BITS-3:0]  hash_mask1,

  // Req head
  output logic                  req_valid,
  output logic [HDR_BITS-1:0]   req_hdr,
  output logic [1:0]            req_slice,
  input  logic                  req_pop,

  // RwD head
  output logic                  rwd_valid,
  output logic [HDR_BITS-1:0]   rwd_hdr,
  output logic [1:0]            rwd_slice,
  input  logic                  rwd_pop,

  // BIRsp, to the router
  output logic                  birsp_valid,
  output logic [19:0]           birsp_msg,

  // uncached writes that left the block
  input  logic [1:0]            uwr_transferred,
  input  logic                  uwr_dropped
);

  // header channels
  qsf_spine_header_fifo u_req (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .ready     (ready),
    .host_valid(host_req_valid),
    .host_hdr  (host_req_hdr),
    .hash_mask0(hash_mask0),
    .hash_mask1(hash_mask1),
    .head_valid(req_valid),
    .head_hdr  (req_hdr),
    .head_slice(req_slice),
    .pop       (req_pop)
  );

  qsf_spine_header_fifo u_rwd (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .ready     (ready),
    .host_valid(host_rwd_valid),
    .host_hdr  (host_rwd_hdr),
    .hash_mask0(hash_mask0),
    .hash_mask1(hash_mask1),
    .head_valid(rwd_valid),
    .head_hdr  (rwd_hdr),
    .head_slice(rwd_slice),
    .pop       (rwd_pop)
  );

  // BIRsp port register; bits 31:20 are ignored
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      birsp_valid <= 1'b0;
    end else begin
      birsp_valid <= host_birsp_valid && ready;
    end
  end

  always_ff @(posedge clk) begin
    birsp_msg <= host_birsp_msg[19:0];
  end

  // host credits
  qsf_spine_credit_return #(
    .INITIAL(INGRESS_DEPTH),
    .RETURNS(1)
  ) u_req_credit (
    .clk     (clk),
    .rst_n   (rst_n),
    .ready   (ready),
    .returned(req_pop),
    .credit  (host_req_credit)
  );

  qsf_spine_credit_return #(
    .INITIAL(INGRESS_DEPTH),
    .RETURNS(1)
  ) u_rwd_credit (
    .clk     (clk),
    .rst_n   (rst_n),
    .ready   (ready),
    .returned(rwd_pop),
    .credit  (host_rwd_credit)
  );

  qsf_spine_credit_return #(
    .INITIAL(UWR_CREDITS),
    .RETURNS(3)
  ) u_uwr_credit (
    .clk     (clk),
    .rst_n   (rst_n),
    .ready   (ready),
    .returned({uwr_transferred, uwr_dropped}),
    .credit  (host_uwr_credit)
  );

  qsf_spine_credit_return #(
    .INITIAL(BIRSP_DEPTH),
    .RETURNS(1)
  ) u_birsp_credit (
    .clk     (clk),
    .rst_n   (rst_n),
    .ready   (ready),
    .returned(birsp_valid),
    .credit  (host_birsp_credit)
  );

endmodule
