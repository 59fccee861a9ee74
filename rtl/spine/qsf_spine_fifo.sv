// FIFO sized by the credits of its writer, so a push never finds it full
module qsf_spine_fifo #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  if (DEPTH != 1 << POINTER_BITS) begin : g_depth_check
    $error("qsf_spine_fifo: DEPTH must be a power of two");
  end

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [POINTER_BITS:0]   write_pointer;
  logic [POINTER_BITS:0]   read_pointer;
  logic [POINTER_BITS:0]   read_pointer_next;
  logic [POINTER_BITS:0]   count;

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer[POINTER_BITS-1:0]] <= push_data;
    end
  end

  // The pointers carry one wrap bit and the count is their difference, so a pop, which can
  // follow a late ready at a port, only steps the read pointer to a value formed beforehand.
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer_next;
      end
    end
  end

  assign count = write_pointer - read_pointer;
  assign head_valid = write_pointer != read_pointer;
  assign head_data = entry[read_pointer[POINTER_BITS-1:0]];
  assign full = count == (POINTER_BITS + 1)'(DEPTH);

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
      assert (!(pop && !head_valid)) else $error("qsf_spine_fifo: pop from an empty FIFO");
    end
  end

endmodule
