module qsf_slice
  import qsf_pkg::*;
(
  // control
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  wake,

  // request
  input  logic                  req_valid,
  input  logic                  req_rwd,
  input  logic [HDR_BITS-1:0]   req_hdr,
  output logic                  req_credit,
  output logic                  rwd_credit,

  // memory
  output logic                  mem_valid,
  output logic                  mem_rwd,
  output logic [HDR_BITS-1:0]   mem_hdr,
  input  logic                  mem_credit,

  // snoop
  output logic                  bisnp_valid,
  output logic [MSG_BITS-1:0]   bisnp_msg,
  input  logic                  bisnp_credit,

  // response
  input  logic                  birsp_valid,
  input  logic [BIRSP_BITS-1:0] birsp_msg,

  // window
  output logic                  win_req_valid,
  output logic [HOST_BITS-1:0]  win_req_host,
  input  logic                  win_grant,
  output logic                  win_rel_valid,
  output logic [HOST_BITS-1:0]  win_rel_host,

  // configuration and status
  input  logic [1:0]            cfg_ecc_inject,
  output logic                  stat_ecc_injected,
  output logic                  stat_ecc_corrected,
  output logic                  stat_ecc_uncorrectable,
  output logic                  stat_stray_birsp,
  output logic                  stat_init_done,
  output logic                  stat_idle,

  // scan
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);
