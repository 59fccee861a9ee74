// BIRsp router: the slice bits of the BITag pick the slice, and a BITag with its upper bits set is dropped
module qsf_spine_router
  import qsf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // from the BIRsp port register
  input  logic                  birsp_valid,
  input  logic [19:0]           birsp_msg,

  // slices
  output logic [SLICES-1:0]     slice_birsp_valid,
  output logic [BIRSP_BITS-1:0] slice_birsp_msg,

  // dropped BIRsp, registered for the management counter
  output logic                  stray
);

  logic        gated_clk;
  logic        clock_enable;
  logic [1:0]  slice;
  logic        upper_set;
  logic [19:0] message;

  // clock, open while anything can change
  assign clock_enable = !rst_n || birsp_valid || slice_birsp_valid != '0 || stray;

  qsf_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (clock_enable),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // BITag bits 7:6 name the slice, bits 11:8 must be zero
  assign slice = birsp_msg[BIRSP_BITAG_LSB + 6 +: 2];
  assign upper_set = birsp_msg[BIRSP_BITAG_LSB + 8 +: 4] != '0;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      slice_birsp_valid <= '0;
      stray <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        slice_birsp_valid[s] <= birsp_valid && !upper_set && slice == s[1:0];
      end
      stray <= birsp_valid && upper_set;
    end
  end

  // one message register for all four slices; bits 31:20 are ignored
  always_ff @(posedge gated_clk) begin
    if (birsp_valid) begin
      message <= birsp_msg;
    end
  end

  assign slice_birsp_msg = {12'b0, message};

endmodule
