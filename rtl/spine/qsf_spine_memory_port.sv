// One memory port shared by two slices. Each slice writes into a skid FIFO as deep as its memory
// credits, and the two FIFO heads take turns at the output register at the south edge, which holds
// its header until the memory controller is ready. A memory credit goes back to a slice when its
// header moves into the output register, and an uncached write returns its host credit on transfer.
module qsf_spine_memory_port
  import qsf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // memory port
  output logic                  mem_valid,
  output logic                  mem_rwd,
  output logic [HDR_BITS-1:0]   mem_hdr,
  input  logic                  mem_ready,

  // the two slices of the port
  input  logic [1:0]            slice_mem_valid,
  input  logic [1:0]            slice_mem_rwd,
  input  logic [1:0][HDR_BITS-1:0] slice_mem_hdr,
  output logic [1:0]            slice_mem_credit,

  // an uncached write transferred
  output logic                  uwr_transferred
);

  logic                   gated_clk;
  logic                   clock_enable;
  logic [1:0]             head_valid;
  logic [1:0][HDR_BITS:0] head;
  logic [1:0]             head_full;
  logic [1:0]             grant;
  logic                   load;
  logic [1:0]             pop;
  logic [1:0]             pop_when_empty;
  logic [1:0]             pop_when_ready;
  logic [HDR_BITS:0]      chosen;
  logic                   mem_uwr;

  // clock, open while anything can change
  assign clock_enable = !rst_n || slice_mem_valid != '0 || head_valid != '0 || mem_valid || uwr_transferred;

  qsf_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (clock_enable),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // skid FIFOs, the arbiter registers of the port
  for (genvar i = 0; i < 2; i++) begin : g_skid
    qsf_spine_fifo #(
      .DEPTH(MEM_CREDITS),
      .WIDTH(HDR_BITS + 1)
    ) u_fifo (
      .clk       (gated_clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (slice_mem_valid[i]),
      .push_data ({slice_mem_rwd[i], slice_mem_hdr[i]}),
      .pop       (pop[i]),
      .head_valid(head_valid[i]),
      .head_data (head[i]),
      .full      (head_full[i])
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

  always_ff @(posedge gated_clk) begin
    if (rst_n && checks_armed) begin
      for (int i = 0; i < 2; i++) begin
        assert (!(slice_mem_valid[i] && head_full[i]))
          else $error("qsf_spine_memory_port: header without a memory credit");
      end
    end
  end

  // The output register loads whenever it is empty or transfers in this cycle, so mem_ready
  // reaches only these enables and no wide logic.
  assign load = (!mem_valid || mem_ready) && head_valid != '0;

  // mem_ready arrives late in the cycle, so each FIFO's pop is formed from registered state
  // first and mem_ready enters at the last gate.
  assign pop_when_empty = !mem_valid ? grant & head_valid : 2'b00;
  assign pop_when_ready = mem_valid ? grant & head_valid : 2'b00;
  assign pop = pop_when_empty | (mem_ready ? pop_when_ready : 2'b00);

  qsf_spine_round_robin #(
    .N(2)
  ) u_arbiter (
    .clk    (gated_clk),
    .rst_n  (rst_n),
    .request(head_valid),
    .advance(load),
    .grant  (grant)
  );

  assign chosen = grant[1] ? head[1] : head[0];

  // output register at the south edge
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      mem_valid <= 1'b0;
      slice_mem_credit <= '0;
      uwr_transferred <= 1'b0;
    end else begin
      if (load) begin
        mem_valid <= 1'b1;
      end else if (mem_ready) begin
        mem_valid <= 1'b0;
      end
      slice_mem_credit <= load ? grant : 2'b00;
      uwr_transferred <= mem_valid && mem_ready && mem_uwr;
    end
  end

  // The header register also loads when no head is waiting, because mem_valid then falls.
  always_ff @(posedge gated_clk) begin
    if (!mem_valid || mem_ready) begin
      mem_hdr <= chosen[HDR_BITS-1:0];
    end
  end

  // mem_rwd is reset and loads only with a header, so that it is never unknown at the port.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      mem_rwd <= 1'b0;
      mem_uwr <= 1'b0;
    end else if (load) begin
      mem_rwd <= chosen[HDR_BITS];
      mem_uwr <= classify(chosen[HDR_BITS], chosen[HDR_BITS-1:0]) == CLASS_UNCACHED_WRITE;
    end
  end

endmodule
