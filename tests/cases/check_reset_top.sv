// Reset case: host_rwd_credit comes from a register that reset never reaches
module qsf_top
  import qsf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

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
  input  logic [BIRSP_BITS-1:0] host_birsp_msg,
  output logic                  host_birsp_credit,

  // S2M BISnp and management responses
  output logic                  host_bisnp_valid,
  output logic [MSG_BITS-1:0]   host_bisnp_msg,
  input  logic                  host_bisnp_credit,

  // memory port 0, slices 0 and 1
  output logic                  mem0_valid,
  output logic                  mem0_rwd,
  output logic [HDR_BITS-1:0]   mem0_hdr,
  input  logic                  mem0_ready,

  // memory port 1, slices 2 and 3
  output logic                  mem1_valid,
  output logic                  mem1_rwd,
  output logic [HDR_BITS-1:0]   mem1_hdr,
  input  logic                  mem1_ready,

  // scan
  input  logic                  scan_en,
  input  logic [35:0]           scan_in,
  output logic [35:0]           scan_out
);

  logic reset_seen;
  logic credit_held;

  always_ff @(posedge clk) begin
    reset_seen <= !rst_n;
  end

  always_ff @(posedge clk) begin
    credit_held <= credit_held;
  end

  assign host_req_credit = reset_seen;
  assign host_rwd_credit = credit_held;
  assign host_uwr_credit = 1'b0;
  assign host_birsp_credit = 1'b0;
  assign host_bisnp_valid = 1'b0;
  assign host_bisnp_msg = '0;
  assign mem0_valid = 1'b0;
  assign mem0_rwd = 1'b0;
  assign mem0_hdr = '0;
  assign mem1_valid = 1'b0;
  assign mem1_rwd = 1'b0;
  assign mem1_hdr = '0;
  assign scan_out = '0;

endmodule
