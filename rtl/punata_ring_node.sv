// Register ring node. It forwards passing packets on ring_clk, consumes requests whose hop count is
// zero and answers each of them once, in the next free slot. A consumed request crosses into the clk
// domain by a four-phase handshake whose request and acknowledge levels each pass a synchronizer,
// while the payload stays stable on the sending side. Either side can be reset alone, and neither is
// then left waiting, because the ring side drops its request and the core side answers err for a
// request that it cannot serve.
module punata_ring_node (
  // ring side
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_resp,
  input  logic        ring_in_write,
  input  logic        ring_in_err,
  input  logic [3:0]  ring_in_hop,
  input  logic [7:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_resp,
  output logic        ring_out_write,
  output logic        ring_out_err,
  output logic [3:0]  ring_out_hop,
  output logic [7:0]  ring_out_addr,
  output logic [31:0] ring_out_data,

  // core side
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_busy_clearing,
  output logic        csr_req_valid,
  output logic        csr_req_write,
  output logic [7:0]  csr_req_addr,
  output logic [31:0] csr_req_wdata,
  input  logic        csr_rsp_valid,
  input  logic        csr_rsp_err,
  input  logic [31:0] csr_rsp_rdata
);

  // ring side state
  logic        ring_waiting;
  logic        ring_request;
  logic        ring_pending;
  logic        ring_held_write;
  logic [7:0]  ring_held_addr;
  logic [31:0] ring_held_data;
  logic        ring_held_err;
  logic        ring_acknowledge_sync;
  logic        ring_core_ready_sync;

  // core side state
  logic        core_request_sync;
  logic        core_armed;
  logic        core_access;
  logic        core_dropped;
  logic        core_acknowledge;
  logic        core_ready;
  logic        core_answer_err;
  logic [31:0] core_answer_data;

  // ring slot decisions
  logic consume;
  logic forward;
  logic node_busy;
  logic accept;
  logic refuse;
  logic send;
  logic raise;
  logic answered;
  logic abandoned;

  // core decisions
  logic start;
  logic serve;
  logic decline;
  logic finish;
  logic discard;

  // synchronizers
  punata_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (ring_request),
    .q   (core_request_sync)
  );

  punata_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (ring_clk),
    .d   (core_acknowledge),
    .q   (ring_acknowledge_sync)
  );

  punata_sync #(
    .WIDTH (1)
  ) u_core_ready_sync (
    .clk (ring_clk),
    .d   (core_ready),
    .q   (ring_core_ready_sync)
  );

  // slot decisions
  assign consume = ring_in_valid & ~ring_in_resp & (ring_in_hop == 4'd0);
  assign forward = ring_in_valid & ~consume;
  assign node_busy = ring_waiting;
  assign accept = consume & ~node_busy & ring_core_ready_sync;
  assign refuse = consume & ~accept;
  assign send = ring_pending & (~ring_in_valid | accept);

  // An accepted request waits until the acknowledge of the previous one has fallen before its
  // level is raised, so that an old acknowledge is never taken as its answer.
  assign raise = (accept | (ring_waiting & ~ring_request)) & ~ring_acknowledge_sync & ring_core_ready_sync;
  assign answered = ring_request & ring_acknowledge_sync & ring_core_ready_sync;
  assign abandoned = ring_waiting & ~ring_core_ready_sync;

  // outgoing slot
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_resp <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_err <= 1'b0;
      ring_out_hop <= 4'd0;
      ring_out_addr <= 8'd0;
      ring_out_data <= 32'd0;
    end else if (forward) begin
      ring_out_valid <= 1'b1;
      ring_out_resp <= ring_in_resp;
      ring_out_write <= ring_in_write;
      ring_out_err <= ring_in_err;
      ring_out_hop <= ring_in_resp ? ring_in_hop : ring_in_hop - 4'd1;
      ring_out_addr <= ring_in_addr;
      ring_out_data <= ring_in_data;
    end else if (refuse) begin
      ring_out_valid <= 1'b1;
      ring_out_resp <= 1'b1;
      ring_out_write <= ring_in_write;
      ring_out_err <= 1'b1;
      ring_out_hop <= 4'd0;
      ring_out_addr <= ring_in_addr;
      ring_out_data <= ring_in_data;
    end else if (send) begin
      ring_out_valid <= 1'b1;
      ring_out_resp <= 1'b1;
      ring_out_write <= ring_held_write;
      ring_out_err <= ring_held_err;
      ring_out_hop <= 4'd0;
      ring_out_addr <= ring_held_addr;
      ring_out_data <= ring_held_data;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_resp <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_err <= 1'b0;
      ring_out_hop <= 4'd0;
      ring_out_addr <= 8'd0;
      ring_out_data <= 32'd0;
    end
  end

  // ring side of the handshake
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_waiting <= 1'b0;
      ring_request <= 1'b0;
      ring_pending <= 1'b0;
      ring_held_err <= 1'b0;
    end else begin
      if (accept) begin
        ring_waiting <= 1'b1;
      end
      if (raise) begin
        ring_request <= 1'b1;
      end
      if (answered) begin
        ring_waiting <= 1'b0;
        ring_request <= 1'b0;
        ring_pending <= 1'b1;
        ring_held_err <= core_answer_err;
      end
      if (abandoned) begin
        ring_waiting <= 1'b0;
        ring_request <= 1'b0;
        ring_pending <= 1'b1;
        ring_held_err <= 1'b1;
      end
      if (send) begin
        ring_pending <= 1'b0;
      end
    end
  end

  // The held request has no reset, so that a ring reset never changes it while the core side may
  // still be capturing it. Otherwise it changes only while the core side is not sampling it. A
  // waiting response leaves from here in the same edge that a new request is taken in.
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      ring_held_write <= ring_in_write;
      ring_held_addr <= ring_in_addr;
      ring_held_data <= ring_in_data;
    end else if (answered) begin
      ring_held_data <= core_answer_data;
    end
  end

  // core side of the handshake
  assign start = core_rst_n & core_request_sync & core_armed & ~core_access & ~core_acknowledge;
  assign serve = start & ~core_busy_clearing;
  assign decline = start & core_busy_clearing;
  assign finish = core_access & csr_rsp_valid;
  assign discard = core_dropped | ~core_request_sync;

  // A request that was already up when the core side left reset is not served. The core side
  // stays unarmed, and so not ready, until the ring side has dropped that request.
  // An answer to a request that the ring side dropped during the access is discarded. Otherwise
  // it could be taken as the answer to the next request, which may already be up.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_armed <= 1'b0;
      core_ready <= 1'b0;
      core_access <= 1'b0;
      core_dropped <= 1'b0;
      core_acknowledge <= 1'b0;
      csr_req_valid <= 1'b0;
    end else begin
      if (!core_request_sync) begin
        core_armed <= 1'b1;
      end
      core_ready <= core_armed & ~core_busy_clearing;
      csr_req_valid <= serve;
      if (serve) begin
        core_access <= 1'b1;
      end
      if (core_access & ~core_request_sync) begin
        core_dropped <= 1'b1;
      end
      if (finish) begin
        core_access <= 1'b0;
        core_dropped <= 1'b0;
        core_acknowledge <= ~discard;
      end
      if (decline) begin
        core_acknowledge <= 1'b1;
      end
      if (core_acknowledge & ~core_request_sync) begin
        core_acknowledge <= 1'b0;
      end
    end
  end

  // request capture
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      csr_req_write <= 1'b0;
      csr_req_addr <= 8'd0;
      csr_req_wdata <= 32'd0;
    end else if (start) begin
      csr_req_write <= ring_held_write;
      csr_req_addr <= ring_held_addr;
      csr_req_wdata <= ring_held_data;
    end
  end

  // The answer has no reset, so that it stays stable through a core reset while the ring side may
  // be capturing it. A write, and any error, is answered with the request's data.
  always_ff @(posedge clk) begin
    if (decline) begin
      core_answer_err <= 1'b1;
      core_answer_data <= ring_held_data;
    end else if (finish) begin
      core_answer_err <= csr_rsp_err;
      core_answer_data <= (csr_rsp_err | csr_req_write) ? csr_req_wdata : csr_rsp_rdata;
    end
  end

endmodule
