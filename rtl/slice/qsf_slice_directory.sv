// Directory store: eight single-port macros in two banks, a set per bank word of four macros.
// A lookup reads the four macros of the set's bank and the whole set is captured in the next
// cycle with the SEC-DED syndrome of each way, or later while the pipeline holds, because no
// macro is enabled while it holds. An update writes one macro word: the new way, encoded here,
// beside its partner exactly as read.
// Initialization writes zeros to every word of all eight macros.
module qsf_slice_directory
  import qsf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // initialization
  input  logic                    init_active,
  input  logic [7:0]              init_address,

  // lookup read and capture
  input  logic                    read_valid,
  input  logic [SET_BITS-1:0]     read_set,
  input  logic                    capture,
  output logic [WAYS*ENTRY_BITS-1:0] set_data,
  output logic [WAYS-1:0][CHECK_BITS-1:0] set_syndrome,

  // update of one way
  input  logic                    write_valid,
  input  logic [SET_BITS-1:0]     write_set,
  input  logic [2:0]              write_way,
  input  logic [ENTRY_DATA_BITS-1:0] write_entry,
  input  logic [ENTRY_BITS-1:0]   partner_entry,

  // error injection
  input  logic [1:0]              cfg_ecc_inject,
  output logic                    stat_ecc_injected
);

  localparam int MACROS_PER_BANK = WAYS / 2;

  logic [1:0]                     inject_mode;
  logic                           inject_spent;
  logic                           inject;
  logic [ENTRY_BITS-1:0]          encoded;
  logic [ENTRY_BITS-1:0]          written;
  logic [2*ENTRY_BITS-1:0]        write_word;
  logic                           read_bank;
  logic [1:0][MACROS_PER_BANK-1:0][2*ENTRY_BITS-1:0] read_word;
  logic [1:0][MACROS_PER_BANK-1:0] macro_enable;
  logic [1:0][MACROS_PER_BANK-1:0] macro_write;
  logic [1:0][7:0]                macro_address;
  logic [2*ENTRY_BITS-1:0]        macro_data;
  logic [WAYS*ENTRY_BITS-1:0]     read_data;
  logic [WAYS-1:0][CHECK_BITS-1:0] read_syndrome;

  // Injection stays spent until the armed level is seen low, because the spine clears it
  // only after our pulse has crossed back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_mode <= '0;
      inject_spent <= 1'b0;
      stat_ecc_injected <= 1'b0;
    end else begin
      inject_mode <= cfg_ecc_inject;
      if (inject) begin
        inject_spent <= 1'b1;
      end else if (inject_mode == 2'd0) begin
        inject_spent <= 1'b0;
      end
      stat_ecc_injected <= inject;
    end
  end

  assign inject = write_valid && !inject_spent && (inject_mode == 2'd1 || inject_mode == 2'd2);

  // encode the new way
  assign encoded = {secded_check_bits(write_entry), write_entry};

  always_comb begin
    written = encoded;
    if (inject) begin
      written[0] = !encoded[0];
      if (inject_mode == 2'd2) begin
        written[1] = !encoded[1];
      end
    end
  end

  assign write_word = write_way[0] ? {written, partner_entry} : {partner_entry, written};

  // macro controls; the issue logic never reads a bank in the cycle it is written
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (init_active) begin
        macro_address[b] = init_address;
      end else if (write_valid && write_set[0] == b[0]) begin
        macro_address[b] = write_set[SET_BITS-1:1];
      end else begin
        macro_address[b] = read_set[SET_BITS-1:1];
      end
      for (int m = 0; m < MACROS_PER_BANK; m++) begin
        macro_write[b][m] = init_active
                            || (write_valid && write_set[0] == b[0] && write_way[2:1] == m[1:0]);
        macro_enable[b][m] = macro_write[b][m] || (read_valid && read_set[0] == b[0]);
      end
    end
  end

  assign macro_data = init_active ? '0 : write_word;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar m = 0; m < MACROS_PER_BANK; m++) begin : g_macro
      qsf_sram_sp_256x128 u_sram (
        .clk       (clk),
        .enable    (macro_enable[b][m]),
        .write     (macro_write[b][m]),
        .address   (macro_address[b]),
        .write_data(macro_data),
        .read_data (read_word[b][m])
      );
    end
  end

  // full-set capture
  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_bank <= read_set[0];
    end
  end

  assign read_data = read_word[read_bank];

  // The syndromes are formed from the macro outputs and captured with the set, because the
  // stage after the capture register is the slice's longest and this one has time to spare.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      read_syndrome[w][5:0] = secded_hamming(read_data[w*ENTRY_BITS +: ENTRY_DATA_BITS])
                              ^ read_data[w*ENTRY_BITS + DIR_CHECK_LSB +: 6];
      read_syndrome[w][6] = ^read_data[w*ENTRY_BITS +: ENTRY_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      set_data <= read_data;
      set_syndrome <= read_syndrome;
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
      assert (!(read_valid && write_valid && read_set[0] == write_set[0]))
        else $error("qsf_slice_directory: read and write of one bank in a cycle");
      assert (!(read_valid && init_active))
        else $error("qsf_slice_directory: lookup during initialization");
    end
  end

endmodule
