package qsf_pkg;

  // sizing
  localparam int TRACKER_DEPTH = 48;
  localparam int TRACKER_INDEX_BITS = 6;
  localparam int HOSTS = 16;
  localparam int HOST_BITS = 4;
  localparam int SLICES = 4;

  // directory geometry
  localparam int SETS = 512;
  localparam int SET_BITS = 9;
  localparam int WAYS = 8;
  localparam int LINE_BITS = 46;
  localparam int TAG_BITS = 35;
  localparam int ENTRY_BITS = 64;
  localparam int ENTRY_DATA_BITS = 57;
  localparam int CHECK_BITS = 7;

  // retry queue: two macro words a node
  localparam int RETRY_NODES = 64;
  localparam int RETRY_NODE_BITS = 6;
  localparam int RETRY_RWD_NODES = 8;
  localparam int RETRY_REQ_NODES = RETRY_NODES - RETRY_RWD_NODES;

  // queue depths and credits
  localparam int INGRESS_DEPTH = 8;
  localparam int MGMT_DEPTH = 2;
  localparam int BIRSP_DEPTH = 4;
  localparam int SLICE_QUEUE_DEPTH = 6;
  localparam int MEM_CREDITS = 4;
  localparam int BISNP_CREDITS = 4;
  localparam int UWR_CREDITS = 8;

  // reset and initialization
  localparam int RESET_MIN_CYCLES = 16;
  localparam int INIT_CYCLES = 256;

  // request and RwD header fields
  localparam int HDR_BITS = 128;
  localparam int HDR_OPCODE_LSB = 0;
  localparam int HDR_SNPTYPE_LSB = 4;
  localparam int HDR_META_LSB = 7;
  localparam int HDR_HOST_LSB = 9;
  localparam int HDR_TAG_LSB = 13;
  localparam int HDR_ADDR_LSB = 29;

  // management packet fields
  localparam int MGMT_WRITE_BIT = 29;
  localparam int MGMT_REG_LSB = 30;
  localparam int MGMT_DATA_LSB = 96;

  // S2M message fields
  localparam int MSG_BITS = 96;
  localparam int MSG_OPCODE_LSB = 0;
  localparam int MSG_HOST_LSB = 4;
  localparam int MSG_BITAG_LSB = 8;
  localparam int MSG_ADDR_LSB = 20;
  localparam int MSG_MGMT_TAG_LSB = 8;
  localparam int MSG_MGMT_STATUS_LSB = 24;
  localparam int MSG_MGMT_DATA_LSB = 32;

  // BIRsp fields
  localparam int BIRSP_BITS = 32;
  localparam int BIRSP_OPCODE_LSB = 0;
  localparam int BIRSP_HOST_LSB = 4;
  localparam int BIRSP_BITAG_LSB = 8;

  // Req channel opcodes
  localparam logic [3:0] OP_MEM_INV = 4'h0;
  localparam logic [3:0] OP_MEM_RD = 4'h1;
  localparam logic [3:0] OP_MEM_RD_DATA = 4'h2;
  localparam logic [3:0] OP_MEM_CLN_EVCT = 4'hA;
  localparam logic [3:0] OP_MGMT = 4'hF;

  // RwD channel opcodes
  localparam logic [3:0] OP_MEM_WR = 4'h1;
  localparam logic [3:0] OP_BI_CONFLICT = 4'h4;

  // snoop types
  localparam logic [2:0] SNP_NONE = 3'd0;
  localparam logic [2:0] SNP_DATA = 3'd1;
  localparam logic [2:0] SNP_CUR = 3'd2;
  localparam logic [2:0] SNP_INV = 3'd3;

  // meta values
  localparam logic [1:0] META_INVALID = 2'd0;
  localparam logic [1:0] META_SHARED = 2'd2;

  // S2M opcodes
  localparam logic [3:0] MSG_BISNP_DATA = 4'h1;
  localparam logic [3:0] MSG_BISNP_INV = 4'h2;
  localparam logic [3:0] MSG_MGMT_RSP = 4'hF;

  // management status
  localparam logic [1:0] MGMT_OK = 2'd0;
  localparam logic [1:0] MGMT_BAD_REGISTER = 2'd1;
  localparam logic [1:0] MGMT_REFUSED = 2'd2;

  // directory states
  localparam logic [1:0] DIR_INVALID = 2'd0;
  localparam logic [1:0] DIR_SHARED = 2'd1;
  localparam logic [1:0] DIR_EXCLUSIVE = 2'd2;

  // request classes
  typedef enum logic [2:0] {
    CLASS_SHARED_READ = 3'd0,
    CLASS_EXCLUSIVE_READ = 3'd1,
    CLASS_UNCACHED_READ = 3'd2,
    CLASS_WRITE_BACK = 3'd3,
    CLASS_UNCACHED_WRITE = 3'd4,
    CLASS_CLEAN_EVICT = 3'd5,
    CLASS_BI_CONFLICT = 3'd6,
    CLASS_MANAGEMENT = 3'd7
  } request_class_t;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_HASH0_LO = 8'h04;
  localparam logic [7:0] REG_HASH0_HI = 8'h05;
  localparam logic [7:0] REG_HASH1_LO = 8'h06;
  localparam logic [7:0] REG_HASH1_HI = 8'h07;
  localparam logic [7:0] REG_ECC_INJECT = 8'h08;
  localparam logic [7:0] REG_DROPPED = 8'h10;
  localparam logic [7:0] REG_STRAY_BIRSP = 8'h11;
  localparam logic [7:0] REG_ECC_CORRECTED = 8'h12;
  localparam logic [7:0] REG_ECC_UNCORRECTABLE = 8'h13;
  localparam logic [7:0] REG_WINDOW_LIMIT = 8'h20;
  localparam logic [7:0] REG_WINDOW_COUNT = 8'h30;
  localparam logic [31:0] ID_VALUE = 32'h5153_4601;
  localparam logic [7:0] WINDOW_LIMIT_RESET = 8'd8;

  // class of a header from its channel, opcode and snoop type
  function automatic request_class_t classify(input logic rwd, input logic [HDR_BITS-1:0] hdr);
    logic [3:0] opcode;
    logic [2:0] snoop;
    opcode = hdr[HDR_OPCODE_LSB +: 4];
    snoop = hdr[HDR_SNPTYPE_LSB +: 3];
    if (rwd) begin
      if (opcode == OP_BI_CONFLICT) begin
        return CLASS_BI_CONFLICT;
      end
      if (snoop == SNP_INV) begin
        return CLASS_UNCACHED_WRITE;
      end
      return CLASS_WRITE_BACK;
    end
    if (opcode == OP_MGMT) begin
      return CLASS_MANAGEMENT;
    end
    if (opcode == OP_MEM_CLN_EVCT) begin
      return CLASS_CLEAN_EVICT;
    end
    if (opcode == OP_MEM_INV && snoop == SNP_INV) begin
      return CLASS_EXCLUSIVE_READ;
    end
    if (opcode == OP_MEM_RD_DATA) begin
      return CLASS_SHARED_READ;
    end
    if (opcode == OP_MEM_RD && snoop == SNP_DATA) begin
      return CLASS_SHARED_READ;
    end
    if (opcode == OP_MEM_RD && snoop == SNP_INV) begin
      return CLASS_EXCLUSIVE_READ;
    end
    return CLASS_UNCACHED_READ;
  endfunction

  // line address within the slice: set and tag, line[1:0] follows from the slice
  localparam int LINE_SET_LSB = 2;
  localparam int LINE_TAG_LSB = 11;
  localparam int LINE_KEY_LSB = LINE_SET_LSB;
  localparam int LINE_KEY_BITS = LINE_BITS - LINE_KEY_LSB;
  localparam int HDR_SET_LSB = HDR_ADDR_LSB + LINE_SET_LSB;
  localparam int HDR_DIR_TAG_LSB = HDR_ADDR_LSB + LINE_TAG_LSB;
  localparam int HDR_KEY_LSB = HDR_ADDR_LSB + LINE_KEY_LSB;

  // directory entry fields
  localparam int DIR_TAG_LSB = 0;
  localparam int DIR_SHARERS_LSB = 35;
  localparam int DIR_STATE_LSB = 51;
  localparam int DIR_AGE_LSB = 53;
  localparam int DIR_CHECK_LSB = 57;
  localparam int AGE_BITS = 4;

  // SEC-DED column of data bit i: the i-th value from 3 to 63 that is not a power of two
  function automatic logic [5:0] secded_column(input int data_bit);
    int found;
    logic [5:0] column;
    found = 0;
    column = '0;
    for (int value = 3; value < 64; value++) begin
      if ((value & (value - 1)) != 0) begin
        if (found == data_bit) begin
          column = 6'(value);
        end
        found++;
      end
    end
    return column;
  endfunction

  // Hamming bits of an entry
  function automatic logic [5:0] secded_hamming(input logic [ENTRY_DATA_BITS-1:0] data);
    logic [5:0] hamming;
    logic [5:0] column;
    hamming = '0;
    for (int i = 0; i < ENTRY_DATA_BITS; i++) begin
      column = secded_column(i);
      for (int j = 0; j < 6; j++) begin
        if (column[j]) begin
          hamming[j] = hamming[j] ^ data[i];
        end
      end
    end
    return hamming;
  endfunction

  // check bits of an entry: the Hamming bits, then the parity of all 63 other bits
  function automatic logic [CHECK_BITS-1:0] secded_check_bits(input logic [ENTRY_DATA_BITS-1:0] data);
    logic [5:0] hamming;
    hamming = secded_hamming(data);
    return {(^data) ^ (^hamming), hamming};
  endfunction

endpackage
