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

  // spine to slice wiring
  logic [SLICES-1:0]                slice_rst_n;
  logic                             slice_wake;
  logic [SLICES-1:0]                req_valid;
  logic [SLICES-1:0]                req_rwd;
  logic [SLICES-1:0][HDR_BITS-1:0]  req_hdr;
  logic [SLICES-1:0]                req_credit;
  logic [SLICES-1:0]                rwd_credit;
  logic [SLICES-1:0]                mem_valid;
  logic [SLICES-1:0]                mem_rwd;
  logic [SLICES-1:0][HDR_BITS-1:0]  mem_hdr;
  logic [SLICES-1:0]                mem_credit;
  logic [SLICES-1:0]                bisnp_valid;
  logic [SLICES-1:0][MSG_BITS-1:0]  bisnp_msg;
  logic [SLICES-1:0]                bisnp_credit;
  logic [SLICES-1:0]                birsp_valid;
  logic [BIRSP_BITS-1:0]            birsp_msg;
  logic [SLICES-1:0]                win_req_valid;
  logic [SLICES-1:0][HOST_BITS-1:0] win_req_host;
  logic [SLICES-1:0]                win_grant;
  logic [SLICES-1:0]                win_rel_valid;
  logic [SLICES-1:0][HOST_BITS-1:0] win_rel_host;
  logic [SLICES-1:0][1:0]           cfg_ecc_inject;
  logic [SLICES-1:0]                stat_ecc_injected;
  logic [SLICES-1:0]                stat_ecc_corrected;
  logic [SLICES-1:0]                stat_ecc_uncorrectable;
  logic [SLICES-1:0]                stat_stray_birsp;
  logic [SLICES-1:0]                stat_init_done;
  logic [SLICES-1:0]                stat_idle;

  // spine
  qsf_spine u_spine (
    .clk                         (clk),
    .rst_n                       (rst_n),
    .host_req_valid              (host_req_valid),
    .host_req_hdr                (host_req_hdr),
    .host_req_credit             (host_req_credit),
    .host_rwd_valid              (host_rwd_valid),
    .host_rwd_hdr                (host_rwd_hdr),
    .host_rwd_credit             (host_rwd_credit),
    .host_uwr_credit             (host_uwr_credit),
    .host_birsp_valid            (host_birsp_valid),
    .host_birsp_msg              (host_birsp_msg),
    .host_birsp_credit           (host_birsp_credit),
    .host_bisnp_valid            (host_bisnp_valid),
    .host_bisnp_msg              (host_bisnp_msg),
    .host_bisnp_credit           (host_bisnp_credit),
    .mem0_valid                  (mem0_valid),
    .mem0_rwd                    (mem0_rwd),
    .mem0_hdr                    (mem0_hdr),
    .mem0_ready                  (mem0_ready),
    .mem1_valid                  (mem1_valid),
    .mem1_rwd                    (mem1_rwd),
    .mem1_hdr                    (mem1_hdr),
    .mem1_ready                  (mem1_ready),
    .slice_rst_n                 (slice_rst_n),
    .slice_wake                  (slice_wake),
    .slice_req_valid             (req_valid),
    .slice_req_rwd               (req_rwd),
    .slice_req_hdr               (req_hdr),
    .slice_req_credit            (req_credit),
    .slice_rwd_credit            (rwd_credit),
    .slice_mem_valid             (mem_valid),
    .slice_mem_rwd               (mem_rwd),
    .slice_mem_hdr               (mem_hdr),
    .slice_mem_credit            (mem_credit),
    .slice_bisnp_valid           (bisnp_valid),
    .slice_bisnp_msg             (bisnp_msg),
    .slice_bisnp_credit          (bisnp_credit),
    .slice_birsp_valid           (birsp_valid),
    .slice_birsp_msg             (birsp_msg),
    .slice_win_req_valid         (win_req_valid),
    .slice_win_req_host          (win_req_host),
    .slice_win_grant             (win_grant),
    .slice_win_rel_valid         (win_rel_valid),
    .slice_win_rel_host          (win_rel_host),
    .slice_cfg_ecc_inject        (cfg_ecc_inject),
    .slice_stat_ecc_injected     (stat_ecc_injected),
    .slice_stat_ecc_corrected    (stat_ecc_corrected),
    .slice_stat_ecc_uncorrectable(stat_ecc_uncorrectable),
    .slice_stat_stray_birsp      (stat_stray_birsp),
    .slice_stat_init_done        (stat_init_done),
    .slice_stat_idle             (stat_idle),
    .scan_en                     (scan_en),
    .scan_in                     (scan_in[35:32]),
    .scan_out                    (scan_out[35:32])
  );

  // slice 0
  qsf_slice u_slice0 (
    .clk                   (clk),
    .rst_n                 (slice_rst_n[0]),
    .wake                  (slice_wake),
    .req_valid             (req_valid[0]),
    .req_rwd               (req_rwd[0]),
    .req_hdr               (req_hdr[0]),
    .req_credit            (req_credit[0]),
    .rwd_credit            (rwd_credit[0]),
    .mem_valid             (mem_valid[0]),
    .mem_rwd               (mem_rwd[0]),
    .mem_hdr               (mem_hdr[0]),
    .mem_credit            (mem_credit[0]),
    .bisnp_valid           (bisnp_valid[0]),
    .bisnp_msg             (bisnp_msg[0]),
    .bisnp_credit          (bisnp_credit[0]),
    .birsp_valid           (birsp_valid[0]),
    .birsp_msg             (birsp_msg),
    .win_req_valid         (win_req_valid[0]),
    .win_req_host          (win_req_host[0]),
    .win_grant             (win_grant[0]),
    .win_rel_valid         (win_rel_valid[0]),
    .win_rel_host          (win_rel_host[0]),
    .cfg_ecc_inject        (cfg_ecc_inject[0]),
    .stat_ecc_injected     (stat_ecc_injected[0]),
    .stat_ecc_corrected    (stat_ecc_corrected[0]),
    .stat_ecc_uncorrectable(stat_ecc_uncorrectable[0]),
    .stat_stray_birsp      (stat_stray_birsp[0]),
    .stat_init_done        (stat_init_done[0]),
    .stat_idle             (stat_idle[0]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[7:0]),
    .scan_out              (scan_out[7:0])
  );

  // slice 1
  qsf_slice u_slice1 (
    .clk                   (clk),
    .rst_n                 (slice_rst_n[1]),
    .wake                  (slice_wake),
    .req_valid             (req_valid[1]),
    .req_rwd               (req_rwd[1]),
    .req_hdr               (req_hdr[1]),
    .req_credit            (req_credit[1]),
    .rwd_credit            (rwd_credit[1]),
    .mem_valid             (mem_valid[1]),
    .mem_rwd               (mem_rwd[1]),
    .mem_hdr               (mem_hdr[1]),
    .mem_credit            (mem_credit[1]),
    .bisnp_valid           (bisnp_valid[1]),
    .bisnp_msg             (bisnp_msg[1]),
    .bisnp_credit          (bisnp_credit[1]),
    .birsp_valid           (birsp_valid[1]),
    .birsp_msg             (birsp_msg),
    .win_req_valid         (win_req_valid[1]),
    .win_req_host          (win_req_host[1]),
    .win_grant             (win_grant[1]),
    .win_rel_valid         (win_rel_valid[1]),
    .win_rel_host          (win_rel_host[1]),
    .cfg_ecc_inject        (cfg_ecc_inject[1]),
    .stat_ecc_injected     (stat_ecc_injected[1]),
    .stat_ecc_corrected    (stat_ecc_corrected[1]),
    .stat_ecc_uncorrectable(stat_ecc_uncorrectable[1]),
    .stat_stray_birsp      (stat_stray_birsp[1]),
    .stat_init_done        (stat_init_done[1]),
    .stat_idle             (stat_idle[1]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[15:8]),
    .scan_out              (scan_out[15:8])
  );

  // slice 2
  qsf_slice u_slice2 (
    .clk                   (clk),
    .rst_n                 (slice_rst_n[2]),
    .wake                  (slice_wake),
    .req_valid             (req_valid[2]),
    .req_rwd               (req_rwd[2]),
    .req_hdr               (req_hdr[2]),
    .req_credit            (req_credit[2]),
    .rwd_credit            (rwd_credit[2]),
    .mem_valid             (mem_valid[2]),
    .mem_rwd               (mem_rwd[2]),
    .mem_hdr               (mem_hdr[2]),
    .mem_credit            (mem_credit[2]),
    .bisnp_valid           (bisnp_valid[2]),
    .bisnp_msg             (bisnp_msg[2]),
    .bisnp_credit          (bisnp_credit[2]),
    .birsp_valid           (birsp_valid[2]),
    .birsp_msg             (birsp_msg),
    .win_req_valid         (win_req_valid[2]),
    .win_req_host          (win_req_host[2]),
    .win_grant             (win_grant[2]),
    .win_rel_valid         (win_rel_valid[2]),
    .win_rel_host          (win_rel_host[2]),
    .cfg_ecc_inject        (cfg_ecc_inject[2]),
    .stat_ecc_injected     (stat_ecc_injected[2]),
    .stat_ecc_corrected    (stat_ecc_corrected[2]),
    .stat_ecc_uncorrectable(stat_ecc_uncorrectable[2]),
    .stat_stray_birsp      (stat_stray_birsp[2]),
    .stat_init_done        (stat_init_done[2]),
    .stat_idle             (stat_idle[2]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[23:16]),
    .scan_out              (scan_out[23:16])
  );

  // slice 3
  qsf_slice u_slice3 (
    .clk                   (clk),
    .rst_n                 (slice_rst_n[3]),
    .wake                  (slice_wake),
    .req_valid             (req_valid[3]),
    .req_rwd               (req_rwd[3]),
    .req_hdr               (req_hdr[3]),
    .req_credit            (req_credit[3]),
    .rwd_credit            (rwd_credit[3]),
    .mem_valid             (mem_valid[3]),
    .mem_rwd               (mem_rwd[3]),
    .mem_hdr               (mem_hdr[3]),
    .mem_credit            (mem_credit[3]),
    .bisnp_valid           (bisnp_valid[3]),
    .bisnp_msg             (bisnp_msg[3]),
    .bisnp_credit          (bisnp_credit[3]),
    .birsp_valid           (birsp_valid[3]),
    .birsp_msg             (birsp_msg),
    .win_req_valid         (win_req_valid[3]),
    .win_req_host          (win_req_host[3]),
    .win_grant             (win_grant[3]),
    .win_rel_valid         (win_rel_valid[3]),
    .win_rel_host          (win_rel_host[3]),
    .cfg_ecc_inject        (cfg_ecc_inject[3]),
    .stat_ecc_injected     (stat_ecc_injected[3]),
    .stat_ecc_corrected    (stat_ecc_corrected[3]),
    .stat_ecc_uncorrectable(stat_ecc_uncorrectable[3]),
    .stat_stray_birsp      (stat_stray_birsp[3]),
    .stat_init_done        (stat_init_done[3]),
    .stat_idle             (stat_idle[3]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[31:24]),
    .scan_out              (scan_out[31:24])
  );

endmodule
