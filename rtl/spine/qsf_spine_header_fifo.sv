// One host header channel: the port register at the north edge and the ingress FIFO behind it.
// A header in the port register is hashed to its slice and written into the FIFO tail, and the
// FIFO counts it only if it cannot leave at once, so an empty FIFO adds no cycle. Each entry keeps
// the slice found by the hash, which keeps the hash off the path from the FIFO head to dispatch.
module qsf_spine_header_fifo
  import qsf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 ready,

  // host port
  input  logic                 host_valid,
  input  logic [HDR_BITS-1:0]  host_hdr,

  // hash masks
  input  logic [LINE_BITS-3:0] hash_mask0,
  input  logic [LINE_BITS-3:0] hash_mask1,

  // head, to dispatch
  output logic                 head_valid,
  output logic [HDR_BITS-1:0]  head_hdr,
  output logic [1:0]           head_slice,
  input  logic                 pop
);

  localparam int POINTER_BITS = $clog2(INGRESS_DEPTH);

  logic                    port_valid;
  logic [HDR_BITS-1:0]     port_hdr;
  logic [1:0]              port_slice;
  logic                    gated_clk;
  logic                    clock_enable;
  logic [HDR_BITS-1:0]     entry_hdr [INGRESS_DEPTH];
  logic [1:0]              entry_slice [INGRESS_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    stored;
  logic                    push;
  logic                    pop_stored;

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= host_valid && ready;
    end
  end

  always_ff @(posedge clk) begin
    port_hdr <= host_hdr;
  end

  qsf_spine_hash u_hash (
    .line (port_hdr[HDR_ADDR_LSB +: LINE_BITS]),
    .mask0(hash_mask0),
    .mask1(hash_mask1),
    .slice(port_slice)
  );

  // FIFO clock, open while a header is stored or arriving
  assign clock_enable = !rst_n || port_valid || stored;

  qsf_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (clock_enable),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // The entry at the write pointer is always free while the port register holds a header, because
  // the host holds no more credits than the FIFO has entries. It is written whether or not the
  // header also leaves, which keeps the dispatch decision off the enables of the entry.
  always_ff @(posedge gated_clk) begin
    if (port_valid) begin
      entry_hdr[write_pointer] <= port_hdr;
      entry_slice[write_pointer] <= port_slice;
    end
  end

  assign stored = count != '0;
  assign push = port_valid && !(pop && !stored);
  assign pop_stored = pop && stored;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop_stored) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop_stored) begin
        count <= count + 1'b1;
      end else if (pop_stored && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // head: the oldest stored header, or the port register when nothing is stored
  assign head_valid = stored || port_valid;
  assign head_hdr = stored ? entry_hdr[read_pointer] : port_hdr;
  assign head_slice = stored ? entry_slice[read_pointer] : port_slice;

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

  // host credit protocol
  always_ff @(posedge gated_clk) begin
    if (rst_n && checks_armed) begin
      assert (!(port_valid && count == (POINTER_BITS + 1)'(INGRESS_DEPTH)))
        else $error("qsf_spine_header_fifo: header without a credit");
      assert (!(pop && !head_valid)) else $error("qsf_spine_header_fifo: pop with no header");
    end
  end

endmodule
