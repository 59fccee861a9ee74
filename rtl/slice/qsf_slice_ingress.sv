// Input register and the Req and RwD queues with their credits.
// Every header lands in the input register with an arrival stamp. It is offered to the issue
// logic from there when its queue is empty, and otherwise it joins the tail of its queue. The
// stamps let the issue logic take the older of the two heads. A credit is owed back for every
// header that leaves, and a Req credit goes out only while the retry queue can reserve a node.
module qsf_slice_ingress
  import qsf_pkg::*;
#(
  parameter int STAMP_BITS = 5
) (
  input  logic                clk,
  input  logic                gated_clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                init_done,

  // request port
  input  logic                req_valid,
  input  logic                req_rwd,
  input  logic [HDR_BITS-1:0] req_hdr,
  output logic                req_credit,
  output logic                rwd_credit,

  // heads offered to the issue logic
  output logic                  req_head_valid,
  output logic [HDR_BITS-1:0]   req_head,
  output logic [STAMP_BITS-1:0] req_stamp,
  input  logic                  req_take,
  output logic                  rwd_head_valid,
  output logic [HDR_BITS-1:0]   rwd_head,
  output logic [STAMP_BITS-1:0] rwd_stamp,
  input  logic                  rwd_take,

  // node reservation for Req credits
  input  logic                req_credit_allowed,
  output logic                req_credit_sent,

  output logic                busy
);

  localparam int OWED_BITS = $clog2(SLICE_QUEUE_DEPTH + 1);

  logic                 in_valid;
  logic                 in_rwd;
  logic [HDR_BITS-1:0]  in_hdr;
  logic [STAMP_BITS-1:0] in_stamp;
  logic [STAMP_BITS-1:0] arrivals;
  logic                 req_queued;
  logic [STAMP_BITS+HDR_BITS-1:0] req_queue_head;
  logic                 rwd_queued;
  logic [STAMP_BITS+HDR_BITS-1:0] rwd_queue_head;
  logic                 req_push;
  logic                 rwd_push;
  logic [OWED_BITS-1:0] req_owed;
  logic [OWED_BITS-1:0] rwd_owed;
  logic                 rwd_credit_sent;
  logic [OWED_BITS-1:0] req_owed_left;
  logic [OWED_BITS-1:0] rwd_owed_left;

  // input register
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      arrivals <= '0;
    end else begin
      in_valid <= req_valid && init_done;
      if (in_valid) begin
        arrivals <= arrivals + 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    in_rwd <= req_rwd;
    in_hdr <= req_hdr;
  end

  assign in_stamp = arrivals;

  // queues
  assign req_push = in_valid && !in_rwd && (req_queued || !req_take);
  assign rwd_push = in_valid && in_rwd && (rwd_queued || !rwd_take);

  qsf_slice_queue #(
    .DEPTH(SLICE_QUEUE_DEPTH),
    .WIDTH(STAMP_BITS + HDR_BITS)
  ) u_req_queue (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (req_push),
    .push_data ({in_stamp, in_hdr}),
    .pop       (req_take && req_queued),
    .head_valid(req_queued),
    .head_data (req_queue_head)
  );

  qsf_slice_queue #(
    .DEPTH(SLICE_QUEUE_DEPTH),
    .WIDTH(STAMP_BITS + HDR_BITS)
  ) u_rwd_queue (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (rwd_push),
    .push_data ({in_stamp, in_hdr}),
    .pop       (rwd_take && rwd_queued),
    .head_valid(rwd_queued),
    .head_data (rwd_queue_head)
  );

  // heads, the input register standing in for an empty queue
  assign req_head_valid = req_queued || (in_valid && !in_rwd);
  assign {req_stamp, req_head} = req_queued ? req_queue_head : {in_stamp, in_hdr};
  assign rwd_head_valid = rwd_queued || (in_valid && in_rwd);
  assign {rwd_stamp, rwd_head} = rwd_queued ? rwd_queue_head : {in_stamp, in_hdr};

  // credits, ungated; the initial credits are owed from reset
  assign req_credit_sent = init_done && req_owed != '0 && req_credit_allowed;
  assign rwd_credit_sent = init_done && rwd_owed != '0;

  // The take of this cycle comes late, so it selects between two counts made from registers.
  assign req_owed_left = req_owed - OWED_BITS'(req_credit_sent);
  assign rwd_owed_left = rwd_owed - OWED_BITS'(rwd_credit_sent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_owed <= OWED_BITS'(SLICE_QUEUE_DEPTH);
      rwd_owed <= OWED_BITS'(SLICE_QUEUE_DEPTH);
      req_credit <= 1'b0;
      rwd_credit <= 1'b0;
    end else begin
      req_owed <= req_take ? req_owed_left + 1'b1 : req_owed_left;
      rwd_owed <= rwd_take ? rwd_owed_left + 1'b1 : rwd_owed_left;
      req_credit <= req_credit_sent;
      rwd_credit <= rwd_credit_sent;
    end
  end

  assign busy = in_valid || req_queued || rwd_queued || req_owed != '0 || rwd_owed != '0
                || req_credit || rwd_credit;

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
      assert (!(req_take && !req_head_valid))
        else $error("qsf_slice_ingress: Req header taken from an empty queue");
      assert (!(rwd_take && !rwd_head_valid))
        else $error("qsf_slice_ingress: RwD header taken from an empty queue");
    end
  end

endmodule
