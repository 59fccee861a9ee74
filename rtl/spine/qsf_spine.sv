// Spine of the block, between the host and memory ports and the four slices
module qsf_spine
  import qsf_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // M2S Req headers
  input  logic                               host_req_valid,
  input  logic [HDR_BITS-1:0]                host_req_hdr,
  output logic                               host_req_credit,

  // M2S RwD headers
  input  logic                               host_rwd_valid,
  input  logic [HDR_BITS-1:0]                host_rwd_hdr,
  output logic                               host_rwd_credit,
  output logic                               host_uwr_credit,

  // M2S BIRsp
  input  logic                               host_birsp_valid,
  input  logic [BIRSP_BITS-1:0]              host_birsp_msg,
  output logic                               host_birsp_credit,

  // S2M BISnp and management responses
  output logic                               host_bisnp_valid,
  output logic [MSG_BITS-1:0]                host_bisnp_msg,
  input  logic                               host_bisnp_credit,

  // memory port 0, slices 0 and 1
  output logic                               mem0_valid,
  output logic                               mem0_rwd,
  output logic [HDR_BITS-1:0]                mem0_hdr,
  input  logic                               mem0_ready,

  // memory port 1, slices 2 and 3
  output logic                               mem1_valid,
  output logic                               mem1_rwd,
  output logic [HDR_BITS-1:0]                mem1_hdr,
  input  logic                               mem1_ready,

  // slice control
  output logic [SLICES-1:0]                  slice_rst_n,
  output logic                               slice_wake,

  // slice requests
  output logic [SLICES-1:0]                  slice_req_valid,
  output logic [SLICES-1:0]                  slice_req_rwd,
  output logic [SLICES-1:0][HDR_BITS-1:0]    slice_req_hdr,
  input  logic [SLICES-1:0]                  slice_req_credit,
  input  logic [SLICES-1:0]                  slice_rwd_credit,

  // slice memory requests
  input  logic [SLICES-1:0]                  slice_mem_valid,
  input  logic [SLICES-1:0]                  slice_mem_rwd,
  input  logic [SLICES-1:0][HDR_BITS-1:0]    slice_mem_hdr,
  output logic [SLICES-1:0]                  slice_mem_credit,

  // slice snoops
  input  logic [SLICES-1:0]                  slice_bisnp_valid,
  input  logic [SLICES-1:0][MSG_BITS-1:0]    slice_bisnp_msg,
  output logic [SLICES-1:0]                  slice_bisnp_credit,

  // slice responses
  output logic [SLICES-1:0]                  slice_birsp_valid,
  output logic [BIRSP_BITS-1:0]              slice_birsp_msg,

  // slice window
  input  logic [SLICES-1:0]                  slice_win_req_valid,
  input  logic [SLICES-1:0][HOST_BITS-1:0]   slice_win_req_host,
  output logic [SLICES-1:0]                  slice_win_grant,
  input  logic [SLICES-1:0]                  slice_win_rel_valid,
  input  logic [SLICES-1:0][HOST_BITS-1:0]   slice_win_rel_host,

  // slice configuration and status
  output logic [SLICES-1:0][1:0]             slice_cfg_ecc_inject,
  input  logic [SLICES-1:0]                  slice_stat_ecc_injected,
  input  logic [SLICES-1:0]                  slice_stat_ecc_corrected,
  input  logic [SLICES-1:0]                  slice_stat_ecc_uncorrectable,
  input  logic [SLICES-1:0]                  slice_stat_stray_birsp,
  input  logic [SLICES-1:0]                  slice_stat_init_done,
  input  logic [SLICES-1:0]                  slice_stat_idle,

  // scan, stitched after the floorplan
  input  logic                               scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                         scan_out
);

  logic                  spine_rst_n;
  logic                  ready;
  logic                  enable;
  logic [LINE_BITS-3:0]  hash_mask0;
  logic [LINE_BITS-3:0]  hash_mask1;
  logic                  req_valid;
  logic [HDR_BITS-1:0]   req_hdr;
  logic [1:0]            req_slice;
  logic                  req_pop;
  logic                  rwd_valid;
  logic [HDR_BITS-1:0]   rwd_hdr;
  logic [1:0]            rwd_slice;
  logic                  rwd_pop;
  logic                  birsp_valid;
  logic [19:0]           birsp_msg;
  logic [1:0]            uwr_transferred;
  logic                  uwr_dropped;
  logic                  management_full;
  logic                  management_push;
  logic [1:0]            dropped;
  logic                  stray;
  logic                  response_valid;
  logic [MSG_BITS-1:0]   response_msg;
  logic                  response_taken;
  logic [HOSTS-1:0][7:0] window_limit;
  logic [HOSTS-1:0][7:0] window_count;

  assign scan_out = '0;

  // reset and wake
  qsf_spine_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .spine_rst_n     (spine_rst_n),
    .slice_rst_n     (slice_rst_n),
    .stat_init_done  (slice_stat_init_done),
    .ready           (ready),
    .host_req_valid  (host_req_valid),
    .host_rwd_valid  (host_rwd_valid),
    .host_birsp_valid(host_birsp_valid),
    .headers_pending (req_valid || rwd_valid || birsp_valid || slice_req_valid != '0),
    .wake            (slice_wake)
  );

  // host ingress
  qsf_spine_ingress u_ingress (
    .clk              (clk),
    .rst_n            (spine_rst_n),
    .scan_en          (scan_en),
    .ready            (ready),
    .host_req_valid   (host_req_valid),
    .host_req_hdr     (host_req_hdr),
    .host_req_credit  (host_req_credit),
    .host_rwd_valid   (host_rwd_valid),
    .host_rwd_hdr     (host_rwd_hdr),
    .host_rwd_credit  (host_rwd_credit),
    .host_uwr_credit  (host_uwr_credit),
    .host_birsp_valid (host_birsp_valid),
    .host_birsp_msg   (host_birsp_msg),
    .host_birsp_credit(host_birsp_credit),
    .hash_mask0       (hash_mask0),
    .hash_mask1       (hash_mask1),
    .req_valid        (req_valid),
    .req_hdr          (req_hdr),
    .req_slice        (req_slice),
    .req_pop          (req_pop),
    .rwd_valid        (rwd_valid),
    .rwd_hdr          (rwd_hdr),
    .rwd_slice        (rwd_slice),
    .rwd_pop          (rwd_pop),
    .birsp_valid      (birsp_valid),
    .birsp_msg        (birsp_msg),
    .uwr_transferred  (uwr_transferred),
    .uwr_dropped      (uwr_dropped)
  );

  // dispatch to the slices
  qsf_spine_dispatch u_dispatch (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .scan_en         (scan_en),
    .enable          (enable),
    .req_valid       (req_valid),
    .req_hdr         (req_hdr),
    .req_slice       (req_slice),
    .req_pop         (req_pop),
    .rwd_valid       (rwd_valid),
    .rwd_hdr         (rwd_hdr),
    .rwd_slice       (rwd_slice),
    .rwd_pop         (rwd_pop),
    .management_full (management_full),
    .management_push (management_push),
    .dropped         (dropped),
    .uwr_dropped     (uwr_dropped),
    .slice_req_valid (slice_req_valid),
    .slice_req_rwd   (slice_req_rwd),
    .slice_req_hdr   (slice_req_hdr),
    .slice_req_credit(slice_req_credit),
    .slice_rwd_credit(slice_rwd_credit)
  );

  // BIRsp router
  qsf_spine_router u_router (
    .clk              (clk),
    .rst_n            (spine_rst_n),
    .scan_en          (scan_en),
    .birsp_valid      (birsp_valid),
    .birsp_msg        (birsp_msg),
    .slice_birsp_valid(slice_birsp_valid),
    .slice_birsp_msg  (slice_birsp_msg),
    .stray            (stray)
  );

  // management registers
  qsf_spine_management u_management (
    .clk                   (clk),
    .rst_n                 (spine_rst_n),
    .scan_en               (scan_en),
    .ready                 (ready),
    .req_valid             (req_valid),
    .req_hdr               (req_hdr),
    .push                  (management_push),
    .full                  (management_full),
    .response_valid        (response_valid),
    .response_msg          (response_msg),
    .response_taken        (response_taken),
    .enable                (enable),
    .hash_mask0            (hash_mask0),
    .hash_mask1            (hash_mask1),
    .window_limit          (window_limit),
    .cfg_ecc_inject        (slice_cfg_ecc_inject),
    .window_count          (window_count),
    .dropped               (dropped),
    .stray                 (stray),
    .stat_ecc_injected     (slice_stat_ecc_injected),
    .stat_ecc_corrected    (slice_stat_ecc_corrected),
    .stat_ecc_uncorrectable(slice_stat_ecc_uncorrectable),
    .stat_stray_birsp      (slice_stat_stray_birsp),
    .stat_idle             (slice_stat_idle)
  );

  // snoop window
  qsf_spine_window u_window (
    .clk                (clk),
    .rst_n              (spine_rst_n),
    .scan_en            (scan_en),
    .slice_win_req_valid(slice_win_req_valid),
    .slice_win_req_host (slice_win_req_host),
    .slice_win_grant    (slice_win_grant),
    .slice_win_rel_valid(slice_win_rel_valid),
    .slice_win_rel_host (slice_win_rel_host),
    .window_limit       (window_limit),
    .window_count       (window_count)
  );

  // S2M egress
  qsf_spine_egress u_egress (
    .clk               (clk),
    .rst_n             (spine_rst_n),
    .scan_en           (scan_en),
    .host_bisnp_valid  (host_bisnp_valid),
    .host_bisnp_msg    (host_bisnp_msg),
    .host_bisnp_credit (host_bisnp_credit),
    .slice_bisnp_valid (slice_bisnp_valid),
    .slice_bisnp_msg   (slice_bisnp_msg),
    .slice_bisnp_credit(slice_bisnp_credit),
    .hash_mask0        (hash_mask0),
    .hash_mask1        (hash_mask1),
    .response_valid    (response_valid),
    .response_msg      (response_msg),
    .response_taken    (response_taken)
  );

  // memory egress
  qsf_spine_memory_port u_memory0 (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .scan_en         (scan_en),
    .mem_valid       (mem0_valid),
    .mem_rwd         (mem0_rwd),
    .mem_hdr         (mem0_hdr),
    .mem_ready       (mem0_ready),
    .slice_mem_valid (slice_mem_valid[1:0]),
    .slice_mem_rwd   (slice_mem_rwd[1:0]),
    .slice_mem_hdr   (slice_mem_hdr[1:0]),
    .slice_mem_credit(slice_mem_credit[1:0]),
    .uwr_transferred (uwr_transferred[0])
  );

  qsf_spine_memory_port u_memory1 (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .scan_en         (scan_en),
    .mem_valid       (mem1_valid),
    .mem_rwd         (mem1_rwd),
    .mem_hdr         (mem1_hdr),
    .mem_ready       (mem1_ready),
    .slice_mem_valid (slice_mem_valid[3:2]),
    .slice_mem_rwd   (slice_mem_rwd[3:2]),
    .slice_mem_hdr   (slice_mem_hdr[3:2]),
    .slice_mem_credit(slice_mem_credit[3:2]),
    .uwr_transferred (uwr_transferred[1])
  );

endmodule
