// Header queue of the slice: a head register in front of a circular buffer in flops.
// The head is offered straight from its register, so a reader sees neither the occupancy count nor
// the read pointer. The buffer holds the DEPTH - 1 headers behind the head and refills the head
// register as the head leaves, or a push lands there when the buffer is empty.
module qsf_slice_queue #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int REST = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(REST);

  logic [REST-1:0][WIDTH-1:0] entries;
  logic [POINTER_BITS-1:0]    read_pointer;
  logic [POINTER_BITS-1:0]    write_pointer;
  logic [POINTER_BITS:0]      count;
  logic                       rest_valid;
  logic                       head_open;
  logic                       head_load;
  logic                       rest_push;
  logic                       rest_pop;

  // head register
  assign rest_valid = count != '0;
  assign head_open = !head_valid || pop;
  assign head_load = head_open && (rest_valid || push);
  assign rest_pop = head_open && rest_valid;
  assign rest_push = push && !(head_open && !rest_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_open) begin
      head_valid <= rest_valid || push;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= rest_valid ? entries[read_pointer] : push_data;
    end
  end

  // buffer pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (rest_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(REST - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (rest_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(REST - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(rest_push) - (POINTER_BITS + 1)'(rest_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rest_push) begin
      entries[write_pointer] <= push_data;
    end
  end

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
      assert (!(rest_push && !rest_pop && count == (POINTER_BITS + 1)'(REST)))
        else $error("qsf_slice_queue: push into a full queue");
      assert (!(pop && !head_valid))
        else $error("qsf_slice_queue: pop from an empty queue");
      assert (!(!head_valid && rest_valid))
        else $error("qsf_slice_queue: headers behind an empty head register");
    end
  end

endmodule
