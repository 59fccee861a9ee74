// Control outputs of qsf_top from its minimum reset on, one line a cycle
`timescale 1ns/1ps
module reset_outputs_tb;
  import qsf_pkg::*;

  localparam int CYCLES_AFTER = INIT_CYCLES + 344;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  wire host_req_credit;
  wire host_rwd_credit;
  wire host_uwr_credit;
  wire host_birsp_credit;
  wire host_bisnp_valid;
  wire [MSG_BITS-1:0] host_bisnp_msg;
  wire mem0_valid;
  wire mem0_rwd;
  wire [HDR_BITS-1:0] mem0_hdr;
  wire mem1_valid;
  wire mem1_rwd;
  wire [HDR_BITS-1:0] mem1_hdr;
  wire [35:0] scan_out;

  always #0.417 clk = ~clk;

  // every input idle and known
  qsf_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .host_req_valid    (1'b0),
    .host_req_hdr      ('0),
    .host_req_credit   (host_req_credit),
    .host_rwd_valid    (1'b0),
    .host_rwd_hdr      ('0),
    .host_rwd_credit   (host_rwd_credit),
    .host_uwr_credit   (host_uwr_credit),
    .host_birsp_valid  (1'b0),
    .host_birsp_msg    ('0),
    .host_birsp_credit (host_birsp_credit),
    .host_bisnp_valid  (host_bisnp_valid),
    .host_bisnp_msg    (host_bisnp_msg),
    .host_bisnp_credit (1'b0),
    .mem0_valid        (mem0_valid),
    .mem0_rwd          (mem0_rwd),
    .mem0_hdr          (mem0_hdr),
    .mem0_ready        (1'b1),
    .mem1_valid        (mem1_valid),
    .mem1_rwd          (mem1_rwd),
    .mem1_hdr          (mem1_hdr),
    .mem1_ready        (1'b1),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out)
  );

  // the rwd flag means something only beside its valid
  initial begin
    $display("CONTROL NAMES host_req_credit host_rwd_credit host_uwr_credit host_birsp_credit host_bisnp_valid mem0_valid mem1_valid mem0_rwd mem1_rwd");
    repeat (RESET_MIN_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < CYCLES_AFTER; cycle++) begin
      @(negedge clk);
      $display("CONTROL %0d %b %b %b %b %b %b %b %b %b", cycle,
               host_req_credit, host_rwd_credit, host_uwr_credit, host_birsp_credit, host_bisnp_valid,
               mem0_valid, mem1_valid,
               mem0_valid === 1'b0 ? 1'b0 : mem0_rwd,
               mem1_valid === 1'b0 ? 1'b0 : mem1_rwd);
    end
    $display("CONTROL DONE");
    $finish;
  end

endmodule
