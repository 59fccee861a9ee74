// Management executes the packets of its queue one at a time against the register map and holds
// each response until the egress has sent it. The enable that dispatch sees follows CONTROL only
// when the response of the packet that wrote it is sent, and the first enable locks the hash.
// The unit also counts the dropped headers, the stray BIRsps and the ECC events of the slices,
// and arms ECC injection per slice until the slice reports it.
module qsf_spine_management
  import qsf_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               ready,

  // packets from dispatch
  input  logic                               req_valid,
  input  logic [HDR_BITS-1:0]                req_hdr,
  input  logic                               push,
  output logic                               full,

  // response, to the egress
  output logic                               response_valid,
  output logic [MSG_BITS-1:0]                response_msg,
  input  logic                               response_taken,

  // configuration
  output logic                               enable,
  output logic [LINE_BITS-3:0]               hash_mask0,
  output logic [LINE_BITS-3:0]               hash_mask1,
  output logic [HOSTS-1:0][7:0]              window_limit,
  output logic [SLICES-1:0][1:0]             cfg_ecc_inject,

  // status
  input  logic [HOSTS-1:0][7:0]              window_count,
  input  logic [1:0]                         dropped,
  input  logic                               stray,
  input  logic [SLICES-1:0]                  stat_ecc_injected,
  input  logic [SLICES-1:0]                  stat_ecc_corrected,
  input  logic [SLICES-1:0]                  stat_ecc_uncorrectable,
  input  logic [SLICES-1:0]                  stat_stray_birsp,
  input  logic [SLICES-1:0]                  stat_idle
);

  localparam int PACKET_BITS = 32 + 8 + 1 + 16 + HOST_BITS;

  logic                   gated_clk;
  logic                   clock_enable;
  logic [PACKET_BITS-1:0] packet;
  logic                   packet_valid;
  logic                   execute;
  logic [HOST_BITS-1:0]   packet_host;
  logic [15:0]            packet_tag;
  logic                   packet_write;
  logic [7:0]             packet_index;
  logic [31:0]            packet_data;

  logic              control_enable;
  logic              hash_locked;
  logic [1:0]        ecc_mode;
  logic [SLICES-1:0] ecc_armed;
  logic [31:0]       dropped_count;
  logic [31:0]       stray_count;
  logic [31:0]       corrected_count;
  logic [31:0]       uncorrectable_count;
  logic [SLICES-1:0] corrected_seen;
  logic [SLICES-1:0] uncorrectable_seen;
  logic [SLICES-1:0] stray_seen;

  logic        known;
  logic        refused;
  logic [31:0] read_value;
  logic [1:0]  status;
  logic        write_done;

  logic [HOST_BITS-1:0] response_host;
  logic [15:0]          response_tag;
  logic [1:0]           response_status;
  logic [31:0]          response_data;

  // clock, open while anything can change
  assign clock_enable = !rst_n || req_valid || packet_valid || response_valid || dropped != '0 || stray
                        || stat_ecc_injected != '0 || stat_ecc_corrected != '0 || stat_ecc_uncorrectable != '0
                        || stat_stray_birsp != '0 || corrected_seen != '0 || uncorrectable_seen != '0
                        || stray_seen != '0;

  qsf_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (clock_enable),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // management queue
  qsf_spine_fifo #(
    .DEPTH(MGMT_DEPTH),
    .WIDTH(PACKET_BITS)
  ) u_queue (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (push),
    .push_data({req_hdr[MGMT_DATA_LSB +: 32], req_hdr[MGMT_REG_LSB +: 8], req_hdr[MGMT_WRITE_BIT],
                 req_hdr[HDR_TAG_LSB +: 16], req_hdr[HDR_HOST_LSB +: HOST_BITS]}),
    .pop       (execute),
    .head_valid(packet_valid),
    .head_data (packet),
    .full      (full)
  );

  assign {packet_data, packet_index, packet_write, packet_tag, packet_host} = packet;
  assign execute = packet_valid && !response_valid;

  // register map
  always_comb begin
    known = 1'b1;
    refused = packet_write;
    read_value = '0;
    if (packet_index[7:4] == REG_WINDOW_LIMIT[7:4]) begin
      read_value[7:0] = window_limit[packet_index[3:0]];
      refused = packet_write && packet_data[7:0] == '0;
    end else if (packet_index[7:4] == REG_WINDOW_COUNT[7:4]) begin
      read_value[7:0] = window_count[packet_index[3:0]];
    end else begin
      case (packet_index)
        REG_ID: begin
          read_value = ID_VALUE;
        end
        REG_CONTROL: begin
          read_value[0] = control_enable;
          refused = 1'b0;
        end
        REG_STATUS: begin
          read_value[0] = ready;
          read_value[1] = hash_locked;
          read_value[11:8] = stat_idle;
        end
        REG_HASH0_LO: begin
          read_value = hash_mask0[31:0];
          refused = packet_write && hash_locked;
        end
        REG_HASH0_HI: begin
          read_value[LINE_BITS-35:0] = hash_mask0[LINE_BITS-3:32];
          refused = packet_write && hash_locked;
        end
        REG_HASH1_LO: begin
          read_value = hash_mask1[31:0];
          refused = packet_write && hash_locked;
        end
        REG_HASH1_HI: begin
          read_value[LINE_BITS-35:0] = hash_mask1[LINE_BITS-3:32];
          refused = packet_write && hash_locked;
        end
        REG_ECC_INJECT: begin
          read_value[1:0] = ecc_mode;
          read_value[7:4] = ecc_armed;
          refused = packet_write && packet_data[1:0] == 2'd3;
        end
        REG_DROPPED: begin
          read_value = dropped_count;
        end
        REG_STRAY_BIRSP: begin
          read_value = stray_count;
        end
        REG_ECC_CORRECTED: begin
          read_value = corrected_count;
        end
        REG_ECC_UNCORRECTABLE: begin
          read_value = uncorrectable_count;
        end
        default: begin
          known = 1'b0;
        end
      endcase
    end
  end

  always_comb begin
    if (!known) begin
      status = MGMT_BAD_REGISTER;
    end else if (refused) begin
      status = MGMT_REFUSED;
    end else begin
      status = MGMT_OK;
    end
  end

  assign write_done = execute && packet_write && known && !refused;

  // response register
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else if (execute) begin
      response_valid <= 1'b1;
    end else if (response_taken) begin
      response_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (execute) begin
      response_host <= packet_host;
      response_tag <= packet_tag;
      response_status <= status;
      response_data <= (!packet_write && status == MGMT_OK) ? read_value : '0;
    end
  end

  always_comb begin
    response_msg = '0;
    response_msg[MSG_OPCODE_LSB +: 4] = MSG_MGMT_RSP;
    response_msg[MSG_HOST_LSB +: HOST_BITS] = response_host;
    response_msg[MSG_MGMT_TAG_LSB +: 16] = response_tag;
    response_msg[MSG_MGMT_STATUS_LSB +: 2] = response_status;
    response_msg[MSG_MGMT_DATA_LSB +: 32] = response_data;
  end

  // control, and the enable that dispatch follows once the response is out
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      control_enable <= 1'b0;
      hash_locked <= 1'b0;
      enable <= 1'b0;
    end else begin
      if (write_done && packet_index == REG_CONTROL) begin
        control_enable <= packet_data[0];
        if (packet_data[0]) begin
          hash_locked <= 1'b1;
        end
      end
      if (response_valid && response_taken) begin
        enable <= control_enable;
      end
    end
  end

  // hash masks
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      hash_mask0 <= '0;
      hash_mask1 <= '0;
    end else if (write_done) begin
      case (packet_index)
        REG_HASH0_LO: hash_mask0[31:0] <= packet_data;
        REG_HASH0_HI: hash_mask0[LINE_BITS-3:32] <= packet_data[LINE_BITS-35:0];
        REG_HASH1_LO: hash_mask1[31:0] <= packet_data;
        REG_HASH1_HI: hash_mask1[LINE_BITS-3:32] <= packet_data[LINE_BITS-35:0];
        default: begin
        end
      endcase
    end
  end

  // window limits
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      for (int h = 0; h < HOSTS; h++) begin
        window_limit[h] <= WINDOW_LIMIT_RESET;
      end
    end else if (write_done && packet_index[7:4] == REG_WINDOW_LIMIT[7:4]) begin
      window_limit[packet_index[3:0]] <= packet_data[7:0];
    end
  end

  // ECC injection, armed per slice until the slice reports the injection
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ecc_mode <= '0;
      cfg_ecc_inject <= '0;
    end else if (write_done && packet_index == REG_ECC_INJECT) begin
      ecc_mode <= packet_data[1:0];
      for (int s = 0; s < SLICES; s++) begin
        cfg_ecc_inject[s] <= packet_data[4 + s] ? packet_data[1:0] : 2'd0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (stat_ecc_injected[s]) begin
          cfg_ecc_inject[s] <= 2'd0;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      ecc_armed[s] = cfg_ecc_inject[s] != 2'd0;
    end
  end

  // event counters; the slice pulses are registered first because they come from across the spine
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      corrected_seen <= '0;
      uncorrectable_seen <= '0;
      stray_seen <= '0;
    end else begin
      corrected_seen <= stat_ecc_corrected;
      uncorrectable_seen <= stat_ecc_uncorrectable;
      stray_seen <= stat_stray_birsp;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      dropped_count <= '0;
      stray_count <= '0;
      corrected_count <= '0;
      uncorrectable_count <= '0;
    end else begin
      dropped_count <= dropped_count + 32'(dropped);
      stray_count <= stray_count + 32'(stray) + 32'($countones(stray_seen));
      corrected_count <= corrected_count + 32'($countones(corrected_seen));
      uncorrectable_count <= uncorrectable_count + 32'($countones(uncorrectable_seen));
    end
  end

endmodule
