// Open merge entries sent east under one-beat writebacks on every cycle

`timescale 1ns/1ps

module punata_closes_tb;

  import punata_pkg::*;

  `include "punata_ports.svh"

  punata dut (.*);

  // Eight store-throughs wait in open entries of one page while one-beat writebacks to new
  // lines of other pages keep the west port busy on every cycle. LEAD cycles into that
  // stream the phase's request arrives, and it must be done within LIMIT cycles.
  localparam logic [31:0] STORE_PAGE = {23'd6, 9'd340};
  localparam logic [31:0] STREAM_PAGE = {23'd6, 9'd350};
  localparam int STORES = 8;
  localparam int CLASSIFIED = 5;
  localparam int LEAD = 100;
  localparam int LIMIT = 1000;
  localparam int MIN_LINES = 900;
  localparam int B_LATENCY = 20;
  localparam int WATCHDOG = 5000;

  string           phase = "";
  longint unsigned now = 0;
  int unsigned     errors = 0;

  // Outputs are judged only once the readies have risen, because a run may start from a
  // random state.
  bit up = 0;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", now, text);
  endfunction

  // clocks
  real clk_period = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    clk = 0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 0;
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  always @(posedge clk) now <= now + 1;

  // Pins change only in blocks on clk. In Verilator, a pin that a waiting initial block set at
  // an edge was caught at that same edge by the agent's gated registers.

  // writeback stream
  bit          stream_on = 0;
  int unsigned stream_next = 0;

  function automatic logic [37:0] stream_line(int unsigned index);
    return {STREAM_PAGE + 32'(index >> 6), 6'(index)};
  endfunction

  always @(posedge clk) begin
    if (l2_wr_valid && l2_wr_ready) stream_next++;
    l2_wr_valid <= stream_on || (l2_wr_valid && !l2_wr_ready);
    l2_wr_addr <= {stream_line(stream_next), 6'd0};
    l2_wr_data <= {8{32'(stream_next)}};
    l2_wr_strb <= '1;
    l2_wr_last <= 1;
  end

  // store-throughs, one half line each
  function automatic logic [255:0] store_data(int index);
    return {8{32'hc105_e000 + 32'(index)}};
  endfunction

  int unsigned stores_wanted = 0;
  int unsigned stores_taken = 0;

  always @(posedge clk) begin
    if (l2_st_valid && l2_st_ready) stores_taken++;
    l2_st_valid <= stores_taken < stores_wanted;
    l2_st_addr <= {STORE_PAGE, 6'(stores_taken), 1'(stores_taken), 5'd0};
    l2_st_data <= store_data(stores_taken);
    l2_st_strb <= '1;
    l2_st_last <= 1;
  end

  // Commands are taken at once. A line command is answered as for a clean line, a page
  // command with its final answer, since the L2 holds no line of these pages.
  typedef struct packed {
    logic [10:0] set;
    logic [3:0]  way;
    logic [1:0]  op;
    logic        page_answer;
  } answer_t;

  answer_t     answers[$];
  int unsigned page_commands = 0;

  always @(posedge clk) begin
    if (up && l2_cmd_valid && l2_cmd_ready) begin
      case (l2_cmd_op)
        CMD_DOWNGRADE: answers.push_back('{l2_cmd_set, l2_cmd_way, LS_CLEAN, 1'b0});
        CMD_INVALIDATE: answers.push_back('{l2_cmd_set, l2_cmd_way, LS_INVAL, 1'b0});
        default: begin
          if (l2_cmd_op != CMD_PAGE || l2_cmd_page != STORE_PAGE || !l2_cmd_sw)
            fail($sformatf("unexpected page command %0d for %h, shared-written %0d", l2_cmd_op, l2_cmd_page, l2_cmd_sw));
          page_commands++;
          answers.push_back('{11'd0, 4'd0, LS_CLEAN, 1'b1});
        end
      endcase
    end
    if (l2_ls_valid && l2_ls_ready) void'(answers.pop_front());
    l2_ls_valid <= answers.size() > 0;
    if (answers.size() > 0) begin
      l2_ls_set <= answers[0].set;
      l2_ls_way <= answers[0].way;
      l2_ls_op <= answers[0].op;
      l2_ls_answer <= 1;
      l2_ls_page_answer <= answers[0].page_answer;
    end
  end

  // Fabric: AW and W are joined in order and each write gets its B after B_LATENCY cycles.
  // Writes to the store page must be the stored half lines, each sent once.
  typedef struct packed {
    logic [5:0]  id;
    logic [43:0] addr;
    logic [7:0]  len;
    logic [1:0]  domain;
  } address_t;

  address_t        addresses[$];
  logic [288:0]    beats[$];
  logic [5:0]      b_ids[$];
  longint unsigned b_due[$];
  int              store_of_id [logic [5:0]];
  longint unsigned store_east [STORES];
  bit              store_done [STORES];
  int unsigned     writes_open = 0;

  task automatic join_write();
    address_t address = addresses.pop_front();
    logic [37:0] line = address.addr[43:6];
    int index = line[5:0];
    logic [288:0] beat;
    for (int k = 0; k <= address.len; k++) begin
      beat = beats.pop_front();
      if (beat[0] != (k == address.len)) fail($sformatf("WLAST %0d on beat %0d of the write to %h", beat[0], k, address.addr));
    end
    b_ids.push_back(address.id);
    b_due.push_back(now + B_LATENCY);
    writes_open++;
    if (line[37:6] != STORE_PAGE) return;
    if (index >= STORES || store_east[index] != 0) begin
      fail($sformatf("write to line %h of the store page, beyond its one stored half line", line));
      return;
    end
    store_east[index] = now;
    store_of_id[address.id] = index;
    if (address.len != 0 || address.addr[5] != index[0] || address.domain != DOMAIN_INNER_SHAREABLE ||
        beat[32:1] != '1 || beat[288:33] != store_data(index))
      fail($sformatf("store of line %h sent as length %0d, half %0d, domain %b, strobes %h", line, address.len,
                     address.addr[5], address.domain, beat[32:1]));
  endtask

  always @(posedge clk) begin
    if (up && ace_awvalid && ace_awready) addresses.push_back('{ace_awid, ace_awaddr, ace_awlen, ace_awdomain});
    if (up && ace_wvalid && ace_wready) beats.push_back({ace_wdata, ace_wstrb, ace_wlast});
    while (addresses.size() > 0 && beats.size() > addresses[0].len) join_write();
    if (ace_bvalid && ace_bready) begin
      if (store_of_id.exists(ace_bid)) begin
        store_done[store_of_id[ace_bid]] = 1;
        store_of_id.delete(ace_bid);
      end
      void'(b_ids.pop_front());
      void'(b_due.pop_front());
      writes_open--;
    end
    ace_bvalid <= b_due.size() > 0 && b_due[0] <= now;
    if (b_ids.size() > 0) ace_bid <= b_ids[0];
  end

  // completion of the phase's request
  longint unsigned request_cycle = 0;
  longint unsigned finished = 0;

  function automatic int stores_without_b();
    int count = 0;
    for (int i = 0; i < STORES; i++) begin
      if ((phase != "classify" || i == CLASSIFIED) && !store_done[i]) count++;
    end
    return count;
  endfunction

  always @(posedge clk) if (up) begin
    if (request_cycle != 0 && finished == 0) begin
      if ((phase == "classify" && l2_cls_rsp_valid) || (phase == "reclass" && rcl_ack_valid && rcl_ack_ready) ||
          (phase == "release" && l2_rel_done)) begin
        finished = now;
        if (stores_without_b() != 0) fail($sformatf("%s done while %0d stores lack their B", phase, stores_without_b()));
      end
    end
    if (l2_cls_rsp_valid && (phase != "classify" || l2_cls_rsp_id != 4'd9 || l2_cls_rsp_class != CLASS_SHARED_WR))
      fail($sformatf("classify response id %0d class %0d", l2_cls_rsp_id, l2_cls_rsp_class));
    if (rcl_ack_valid && rcl_ack_ready && (phase != "reclass" || rcl_ack_page != STORE_PAGE || page_commands != 1))
      fail($sformatf("acknowledgement of page %h after %0d page commands", rcl_ack_page, page_commands));
    if (l2_acq_done || (l2_rel_done && phase != "release")) fail("acquire or release done with none requested");
  end

  // request of the phase, offered until taken
  bit request_on = 0;
  bit request_taken = 0;

  always @(posedge clk) begin
    if ((l2_cls_req_valid && l2_cls_req_ready) || (rcl_msg_valid && rcl_msg_ready) || (l2_rel_valid && l2_rel_ready))
      request_taken = 1;
    l2_cls_req_valid <= request_on && !request_taken && phase == "classify";
    rcl_msg_valid <= request_on && !request_taken && phase == "reclass";
    l2_rel_valid <= request_on && !request_taken && phase == "release";
  end

  task automatic finish_bench();
    $display("phase %s: %0d errors in %0d cycles", phase, errors, now);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    fail($sformatf("watchdog: phase %s still running after %0d cycles", phase, WATCHDOG));
    finish_bench();
  end

  // run
  initial begin
    int unsigned lines_before;
    int unsigned lines;
    int held = 0;
    int waited = 0;

    idle_inputs();
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    rst_n = 0;
    ring_rst_n = 0;
    l2_cls_req_addr = {STORE_PAGE, 6'(CLASSIFIED)};
    l2_cls_req_id = 4'd9;
    rcl_msg_page = STORE_PAGE;
    rcl_msg_class = CLASS_SHARED_WR;
    void'($value$plusargs("phase=%s", phase));
    $display("phase %s, clk period %0.4f ns", phase, clk_period);
    if (!(phase inside {"classify", "reclass", "release"})) begin
      fail($sformatf("unknown phase '%s', expected classify, reclass or release", phase));
      finish_bench();
    end

    // reset and clearing
    repeat (6) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1;
    ring_rst_n = 1;
    while (!(l2_wr_ready && l2_st_ready && l2_cls_req_ready && l2_rel_ready && rcl_msg_ready) && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 400) begin
      fail("readies still low 400 cycles after reset");
      finish_bench();
    end
    up = 1;

    // open entries
    stores_wanted = STORES;
    while (stores_taken < STORES) @(posedge clk);
    repeat (10) @(posedge clk);

    // stream, and the request LEAD cycles into it
    stream_on = 1;
    repeat (LEAD) @(posedge clk);
    for (int i = 0; i < STORES; i++) begin
      if (store_east[i] != 0) fail($sformatf("store of line %0d left east before the %s request", i, phase));
    end
    lines_before = stream_next;
    request_cycle = now;
    request_on = 1;
    while (now < request_cycle + LIMIT) @(posedge clk);
    lines = stream_next - lines_before;
    stream_on = 0;

    // the requested entries left east while the writebacks ran
    for (int i = 0; i < STORES; i++) begin
      if ((phase != "classify" || i == CLASSIFIED) && store_east[i] == 0) held++;
    end
    if (held != 0)
      fail($sformatf("%s under one-beat writebacks: merge entries of page %h not sent east in %0d cycles: %0d",
                     phase, STORE_PAGE, LIMIT, held));
    if (finished == 0) fail($sformatf("%s under one-beat writebacks: not done in %0d cycles", phase, LIMIT));
    else $display("%s under one-beat writebacks: done %0d cycles after the request, %0d writebacks taken in %0d cycles",
                  phase, finished - request_cycle, lines, LIMIT);
    if (lines < MIN_LINES)
      fail($sformatf("%s: only %0d one-beat writebacks taken in %0d cycles, the stream had gaps", phase, lines, LIMIT));

    // every write answered
    waited = 0;
    while ((l2_wr_valid || writes_open != 0 || addresses.size() != 0 || beats.size() != 0) && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 500) fail($sformatf("%0d writes still open 500 cycles after the stream", writes_open));
    finish_bench();
  end

endmodule
