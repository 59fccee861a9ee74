// S2M egress: the BISnps of the four slices and the management responses share the host port in
// round-robin, one message for each S2M credit that the host has granted. Each slice has a FIFO as
// deep as its snoop credits, and a credit goes back to the slice when its message leaves the FIFO.
// The spine fills in the slice number of the BITag and the two low line bits, which the slice
// need not know because the hash gives them from the slice number and the rest of the line.
module qsf_spine_egress
  import qsf_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // host port
  output logic                            host_bisnp_valid,
  output logic [MSG_BITS-1:0]             host_bisnp_msg,
  input  logic                            host_bisnp_credit,

  // slices
  input  logic [SLICES-1:0]               slice_bisnp_valid,
  input  logic [SLICES-1:0][MSG_BITS-1:0] slice_bisnp_msg,
  output logic [SLICES-1:0]               slice_bisnp_credit,

  // hash masks
  input  logic [LINE_BITS-3:0]            hash_mask0,
  input  logic [LINE_BITS-3:0]            hash_mask1,

  // management response
  input  logic                            response_valid,
  input  logic [MSG_BITS-1:0]             response_msg,
  output logic                            response_taken
);

  localparam int SNOOP_BITS = LINE_BITS - 2 + TRACKER_INDEX_BITS + HOST_BITS + 4;
  localparam int SOURCES = SLICES + 1;

  logic                              gated_clk;
  logic                              clock_enable;
  logic                              credit_granted;
  logic [3:0]                        credits;
  logic [SLICES-1:0]                 snoop_valid;
  logic [SLICES-1:0][SNOOP_BITS-1:0] snoop;
  logic [SLICES-1:0]                 snoop_full;
  logic [SOURCES-1:0]                request;
  logic [SOURCES-1:0]                grant;
  logic                              send;
  logic [SNOOP_BITS-1:0]             chosen;
  logic [1:0]                        chosen_slice;
  logic [1:0]                        chosen_low_bits;
  logic [MSG_BITS-1:0]               message;

  // The credit port register stays on the free clock so that no credit is missed while the rest is gated.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_granted <= 1'b0;
    end else begin
      credit_granted <= host_bisnp_credit;
    end
  end

  // clock, open while anything can change
  assign clock_enable = !rst_n || credit_granted || slice_bisnp_valid != '0 || snoop_valid != '0
                        || response_valid || host_bisnp_valid;

  qsf_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (clock_enable),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // snoop FIFOs
  for (genvar s = 0; s < SLICES; s++) begin : g_snoop
    qsf_spine_fifo #(
      .DEPTH(BISNP_CREDITS),
      .WIDTH(SNOOP_BITS)
    ) u_fifo (
      .clk      (gated_clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .push     (slice_bisnp_valid[s]),
      .push_data({slice_bisnp_msg[s][MSG_ADDR_LSB + 2 +: LINE_BITS - 2],
                   slice_bisnp_msg[s][MSG_BITAG_LSB +: TRACKER_INDEX_BITS],
                   slice_bisnp_msg[s][MSG_HOST_LSB +: HOST_BITS],
                   slice_bisnp_msg[s][MSG_OPCODE_LSB +: 4]}),
      .pop       (send && grant[s]),
      .head_valid(snoop_valid[s]),
      .head_data (snoop[s]),
      .full      (snoop_full[s])
    );
  end

  // Checks wait until reset has acted, since a simulation may start in any
  // state and a scan shift leaves any state too: they arm once rst_n has been
  // low for four cycles in a row with scan_en low, longer than the reset
  // stages that a shift fills. Only the checks read these, so synthesis
  // leaves them out.
  bit       checks_armed = 1'b0;
  bit [2:0] reset_cycles = '0;
  always_ff @(posedge gated_clk) begin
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

  // snoop credit protocol
  always_ff @(posedge gated_clk) begin
    if (rst_n && checks_armed) begin
      for (int s = 0; s < SLICES; s++) begin
        assert (!(slice_bisnp_valid[s] && snoop_full[s]))
          else $error("qsf_spine_egress: slice %0d sent a BISnp without a snoop credit", s);
      end
    end
  end

  // arbitration, one message a credit
  assign request = {response_valid, snoop_valid};
  assign send = request != '0 && credits != '0;
  assign response_taken = send && grant[SLICES];

  qsf_spine_round_robin #(
    .N(SOURCES)
  ) u_arbiter (
    .clk    (gated_clk),
    .rst_n  (rst_n),
    .request(request),
    .advance(send),
    .grant  (grant)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits + 4'(credit_granted) - 4'(send);
    end
  end

  // message of the granted source
  always_comb begin
    chosen = '0;
    chosen_slice = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (grant[s]) begin
        chosen = chosen | snoop[s];
        chosen_slice = chosen_slice | 2'(s);
      end
    end
  end

  qsf_spine_hash u_low_bits (
    .line ({chosen[4 + HOST_BITS + TRACKER_INDEX_BITS +: LINE_BITS - 2], chosen_slice}),
    .mask0(hash_mask0),
    .mask1(hash_mask1),
    .slice(chosen_low_bits)
  );

  always_comb begin
    if (grant[SLICES]) begin
      message = response_msg;
    end else begin
      message = '0;
      message[MSG_OPCODE_LSB +: 4] = chosen[3:0];
      message[MSG_HOST_LSB +: HOST_BITS] = chosen[4 +: HOST_BITS];
      message[MSG_BITAG_LSB +: TRACKER_INDEX_BITS] = chosen[4 + HOST_BITS +: TRACKER_INDEX_BITS];
      message[MSG_BITAG_LSB + 6 +: 2] = chosen_slice;
      message[MSG_ADDR_LSB +: 2] = chosen_low_bits;
      message[MSG_ADDR_LSB + 2 +: LINE_BITS - 2] = chosen[4 + HOST_BITS + TRACKER_INDEX_BITS +: LINE_BITS - 2];
    end
  end

  // output register at the north edge
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      host_bisnp_valid <= 1'b0;
      slice_bisnp_credit <= '0;
    end else begin
      host_bisnp_valid <= send;
      slice_bisnp_credit <= send ? grant[SLICES-1:0] : '0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (send) begin
      host_bisnp_msg <= message;
    end
  end

endmodule
