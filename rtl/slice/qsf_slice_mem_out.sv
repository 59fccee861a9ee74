// Memory output register of the slice and its credit count. The spine's credit pulses are
// captured and counted on the ungated clock, so none is lost while the slice gate is closed.
module qsf_slice_mem_out
  import qsf_pkg::*;
(
  input  logic                clk,
  input  logic                gated_clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // forwarded header
  input  logic                send,
  input  logic                send_rwd,
  input  logic [HDR_BITS-1:0] send_hdr,
  output logic                credit_available,

  // memory port
  output logic                mem_valid,
  output logic                mem_rwd,
  output logic [HDR_BITS-1:0] mem_hdr,
  input  logic                mem_credit,

  output logic                busy
);

  localparam int COUNT_BITS = $clog2(MEM_CREDITS + 1);

  logic                  credit_in;
  logic [COUNT_BITS-1:0] credits;

  // credits, ungated
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= COUNT_BITS'(MEM_CREDITS);
    end else begin
      credit_in <= mem_credit;
      credits <= credits + COUNT_BITS'(credit_in) - COUNT_BITS'(send);
    end
  end

  assign credit_available = credits != '0 || credit_in;

  // output register
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      mem_valid <= 1'b0;
    end else begin
      mem_valid <= send;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (send) begin
      mem_rwd <= send_rwd;
      mem_hdr <= send_hdr;
    end
  end

  assign busy = mem_valid || credit_in || credits != COUNT_BITS'(MEM_CREDITS);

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
      assert (!(send && !credit_available))
        else $error("qsf_slice_mem_out: header sent without a memory credit");
      assert (credits <= COUNT_BITS'(MEM_CREDITS))
        else $error("qsf_slice_mem_out: more memory credits than the spine holds");
    end
  end

endmodule
