// Reset stage, initialization and the root clock gate of the slice.
// The spine's reset passes one register here and then resets every slice register synchronously.
// After reset the directory is written with zeros for INIT_CYCLES cycles. The root gate is open
// during reset and initialization, while wake is high and while any unit reports work, and the
// reset stage, wake and idle flops run on the ungated clock.
module qsf_slice_control
  import qsf_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       wake,
  input  logic       scan_en,
  input  logic       busy,
  output logic       slice_rst_n,
  output logic       gated_clk,
  output logic       init_active,
  output logic [7:0] init_address,
  output logic       init_done,
  output logic       stat_init_done,
  output logic       stat_idle
);

  logic wake_seen;

  // reset stage and wake, ungated
  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      wake_seen <= 1'b0;
      stat_idle <= 1'b0;
    end else begin
      wake_seen <= wake;
      stat_idle <= init_done && !busy;
    end
  end

  qsf_clock_gate u_root_gate (
    .clk      (clk),
    .enable   (!slice_rst_n || init_active || wake_seen || busy),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // directory initialization
  always_ff @(posedge gated_clk) begin
    if (!slice_rst_n) begin
      init_address <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_address <= init_address + 1'b1;
      if (init_address == 8'(INIT_CYCLES - 1)) begin
        init_done <= 1'b1;
      end
    end
  end

  assign init_active = slice_rst_n && !init_done;
  assign stat_init_done = init_done;

endmodule
