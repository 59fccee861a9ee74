// BISnp output register of the slice and its snoop credit count. The line address and opcode
// of the snoop were read from the payload memory when its window was asked for, so the message
// register loads as the snoop is sent. Credits are captured and counted on the ungated clock.
module qsf_slice_bisnp_out
  import qsf_pkg::*;
(
  input  logic                          clk,
  input  logic                          gated_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // snoop sent and its payload
  input  logic                          send,
  input  logic [HOST_BITS-1:0]          send_host,
  input  logic [TRACKER_INDEX_BITS-1:0] send_entry,
  input  logic                          payload_inv,
  input  logic [LINE_KEY_BITS-1:0]      payload_line,
  output logic                          credit_available,

  // snoop port
  output logic                          bisnp_valid,
  output logic [MSG_BITS-1:0]           bisnp_msg,
  input  logic                          bisnp_credit,

  output logic                          busy
);

  localparam int COUNT_BITS = $clog2(BISNP_CREDITS + 1);

  logic                          credit_in;
  logic [COUNT_BITS-1:0]         credits;

  // credits, ungated
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= COUNT_BITS'(BISNP_CREDITS);
    end else begin
      credit_in <= bisnp_credit;
      credits <= credits + COUNT_BITS'(credit_in) - COUNT_BITS'(send);
    end
  end

  assign credit_available = credits != '0 || credit_in;

  // message register
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      bisnp_valid <= 1'b0;
    end else begin
      bisnp_valid <= send;
    end
  end

  // Line bits 1:0 and the slice number in the BITag are left zero for the spine to fill in,
  // because only the spine knows the hash that maps this slice's lines.
  always_ff @(posedge gated_clk) begin
    if (send) begin
      bisnp_msg <= '0;
      bisnp_msg[MSG_OPCODE_LSB +: 4] <= payload_inv ? MSG_BISNP_INV : MSG_BISNP_DATA;
      bisnp_msg[MSG_HOST_LSB +: HOST_BITS] <= send_host;
      bisnp_msg[MSG_BITAG_LSB +: TRACKER_INDEX_BITS] <= send_entry;
      bisnp_msg[MSG_ADDR_LSB + LINE_KEY_LSB +: LINE_KEY_BITS] <= payload_line;
    end
  end

  assign busy = bisnp_valid || credit_in || credits != COUNT_BITS'(BISNP_CREDITS);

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
        else $error("qsf_slice_bisnp_out: BISnp sent without a snoop credit");
      assert (credits <= COUNT_BITS'(BISNP_CREDITS))
        else $error("qsf_slice_bisnp_out: more snoop credits than the spine holds");
    end
  end

endmodule
