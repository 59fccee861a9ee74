// Values at the block's ports and at every slice's ports, written in each cycle in which one changes
module port_trace
  import qsf_pkg::*;
(
  input logic                             clk,
  input logic                             rst_n,
  input logic                             host_req_valid,
  input logic [HDR_BITS-1:0]              host_req_hdr,
  input logic                             host_req_credit,
  input logic                             host_rwd_valid,
  input logic [HDR_BITS-1:0]              host_rwd_hdr,
  input logic                             host_rwd_credit,
  input logic                             host_uwr_credit,
  input logic                             host_birsp_valid,
  input logic [BIRSP_BITS-1:0]            host_birsp_msg,
  input logic                             host_birsp_credit,
  input logic                             host_bisnp_valid,
  input logic [MSG_BITS-1:0]              host_bisnp_msg,
  input logic                             host_bisnp_credit,
  input logic                             mem0_valid,
  input logic                             mem0_rwd,
  input logic [HDR_BITS-1:0]              mem0_hdr,
  input logic                             mem0_ready,
  input logic                             mem1_valid,
  input logic                             mem1_rwd,
  input logic [HDR_BITS-1:0]              mem1_hdr,
  input logic                             mem1_ready,
  input logic [SLICES-1:0]                slice_rst_n,
  input logic                             slice_wake,
  input logic [SLICES-1:0]                req_valid,
  input logic [SLICES-1:0]                req_rwd,
  input logic [SLICES-1:0][HDR_BITS-1:0]  req_hdr,
  input logic [SLICES-1:0]                req_credit,
  input logic [SLICES-1:0]                rwd_credit,
  input logic [SLICES-1:0]                mem_valid,
  input logic [SLICES-1:0]                mem_rwd,
  input logic [SLICES-1:0][HDR_BITS-1:0]  mem_hdr,
  input logic [SLICES-1:0]                mem_credit,
  input logic [SLICES-1:0]                bisnp_valid,
  input logic [SLICES-1:0][MSG_BITS-1:0]  bisnp_msg,
  input logic [SLICES-1:0]                bisnp_credit,
  input logic [SLICES-1:0]                birsp_valid,
  input logic [BIRSP_BITS-1:0]            birsp_msg,
  input logic [SLICES-1:0]                win_req_valid,
  input logic [SLICES-1:0][HOST_BITS-1:0] win_req_host,
  input logic [SLICES-1:0]                win_grant,
  input logic [SLICES-1:0]                win_rel_valid,
  input logic [SLICES-1:0][HOST_BITS-1:0] win_rel_host,
  input logic [SLICES-1:0][1:0]           cfg_ecc_inject,
  input logic [SLICES-1:0]                stat_ecc_injected,
  input logic [SLICES-1:0]                stat_ecc_corrected,
  input logic [SLICES-1:0]                stat_ecc_uncorrectable,
  input logic [SLICES-1:0]                stat_stray_birsp,
  input logic [SLICES-1:0]                stat_init_done,
  input logic [SLICES-1:0]                stat_idle
);

  // block ports, then the spine-slice wiring
  wire [1023:0] block_ports = {
    rst_n, host_req_valid, host_req_hdr, host_req_credit, host_rwd_valid, host_rwd_hdr, host_rwd_credit,
    host_uwr_credit, host_birsp_valid, host_birsp_msg, host_birsp_credit, host_bisnp_valid, host_bisnp_msg,
    host_bisnp_credit, mem0_valid, mem0_rwd, mem0_hdr, mem0_ready, mem1_valid, mem1_rwd, mem1_hdr, mem1_ready
  };
  wire [2047:0] slice_ports = {
    slice_rst_n, slice_wake, req_valid, req_rwd, req_hdr, req_credit, rwd_credit, mem_valid, mem_rwd, mem_hdr,
    mem_credit, bisnp_valid, bisnp_msg, bisnp_credit, birsp_valid, birsp_msg, win_req_valid, win_req_host,
    win_grant, win_rel_valid, win_rel_host, cfg_ecc_inject, stat_ecc_injected, stat_ecc_corrected,
    stat_ecc_uncorrectable, stat_stray_birsp, stat_init_done, stat_idle
  };

  int           file;
  longint       cycle;
  logic [1023:0] block_last;
  logic [2047:0] slice_last;
  string        name;

  initial begin
    file = 0;
    if ($value$plusargs("port_trace=%s", name)) begin
      file = $fopen(name, "w");
      if (file == 0) begin
        $fatal(1, "port_trace: cannot write %s", name);
      end
    end
  end

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (file != 0 && (block_ports !== block_last || slice_ports !== slice_last)) begin
      $fdisplay(file, "%0d %h %h", cycle, block_ports, slice_ports);
    end
    block_last <= block_ports;
    slice_last <= slice_ports;
  end

  final begin
    if (file != 0) begin
      $fdisplay(file, "end %0d", cycle);
      $fclose(file);
    end
  end

endmodule

bind qsf_top port_trace u_port_trace (.*);
