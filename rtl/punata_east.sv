// East side: the outstanding-write table and the ACE5-Lite write channels. Every write gets a
// table slot, in acceptance and closing order, before it can be issued; the slot number is its
// AWID. A new slot finds the youngest older slot of its line and waits for that slot's B
// response, so writes to one line leave in order while other lines pass. Writebacks and drains
// queue separately and take turns for the AW and W registers, one whole transaction at a time.
module punata_east
  import punata_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,

  // slot requests
  input  logic         alloc_close_valid,
  input  logic [37:0]  alloc_close_line,
  input  logic         alloc_close_fence_tag,
  input  logic         alloc_close_change_tag,
  input  logic         alloc_wb_valid,
  input  logic [37:0]  alloc_wb_line,
  input  logic         alloc_wb_fence_tag,
  input  logic         alloc_wb_change_tag,
  output logic [5:0]   alloc_close_slot,
  output logic         alloc_ready,
  output logic [63:0]  slot_wait,

  // writeback beats
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [31:0]  beat_strb,
  input  logic         beat_last,
  input  logic         beat_first,
  input  logic [43:0]  beat_address,
  input  logic         beat_length,
  input  logic [1:0]   beat_domain,
  output logic         beat_credit,

  // drain beats
  input  logic         drain_valid,
  input  logic [255:0] drain_data,
  input  logic [31:0]  drain_strb,
  input  logic         drain_last,
  input  logic         drain_first,
  input  logic [5:0]   drain_slot,
  input  logic [43:0]  drain_address,
  input  logic         drain_length,
  output logic         drain_credit,

  // ACE5-Lite write address
  output logic         ace_awvalid,
  input  logic         ace_awready,
  output logic [5:0]   ace_awid,
  output logic [43:0]  ace_awaddr,
  output logic [7:0]   ace_awlen,
  output logic [1:0]   ace_awdomain,

  // ACE5-Lite write data
  output logic         ace_wvalid,
  input  logic         ace_wready,
  output logic [255:0] ace_wdata,
  output logic [31:0]  ace_wstrb,
  output logic         ace_wlast,

  // ACE5-Lite write response
  input  logic         ace_bvalid,
  output logic         ace_bready,
  input  logic [5:0]   ace_bid,
  input  logic [1:0]   ace_bresp,

  // probe bus
  input  logic         probe_valid,
  input  logic [1:0]   probe_kind,
  input  logic [1:0]   probe_mode,
  input  logic [37:0]  probe_line,
  output logic         probe_hit,
  output logic         change_tags_any,
  output logic         fence_tags_any,

  // events
  output logic         ev_drain,
  output logic         ev_bresp_error,
  output logic [1:0]   ev_bresp_value
);

  localparam int SLOTS = OUTSTANDING;
  localparam int WB_DEPTH = 5;
  localparam int DRAIN_DEPTH = 4;
  localparam int SLOT_FIFO_DEPTH = 8;

  // ---------------------------------------------------------------- table state

  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_waiting;
  logic [SLOTS-1:0] slot_youngest;
  logic [SLOTS-1:0] slot_has_successor;
  logic [5:0]       slot_successor [SLOTS];
  logic [37:0]      slot_line [SLOTS];
  logic [SLOTS-1:0] slot_fence_tag;
  logic [SLOTS-1:0] slot_change_tag;
  logic [SLOTS-1:0] slot_match;
  logic [SLOTS-1:0] slot_older;

  // ---------------------------------------------------------------- allocation

  logic        any_request;
  logic [37:0] key_line;
  logic        older_found;
  logic [5:0]  older_slot;
  logic [5:0]  low_free;
  logic [5:0]  high_free;
  logic [5:0]  wb_slot;
  logic        b_fire;
  logic        older_done_now;
  logic [6:0]  free_count;
  logic [6:0]  free_count_next;
  logic [1:0]  allocations;

  assign any_request = alloc_close_valid | alloc_wb_valid;
  assign key_line = alloc_close_valid ? alloc_close_line : alloc_wb_line;

  for (genvar i = 0; i < SLOTS; i++) begin : g_search
    assign slot_older[i] = slot_valid[i] & slot_youngest[i] & (slot_line[i] == key_line);
    assign slot_match[i] = slot_valid[i] & probe_match(probe_mode, probe_line, slot_line[i]);
  end

  always_comb begin
    older_found = 1'b0;
    older_slot = 6'd0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (slot_older[i]) begin
        older_found = 1'b1;
        older_slot = 6'(i);
      end
    end
  end

  always_comb begin
    low_free = 6'd0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!slot_valid[i]) begin
        low_free = 6'(i);
      end
    end
  end

  always_comb begin
    high_free = 6'd0;
    for (int i = 0; i < SLOTS; i++) begin
      if (!slot_valid[i]) begin
        high_free = 6'(i);
      end
    end
  end

  assign alloc_close_slot = low_free;
  assign wb_slot = alloc_close_valid ? high_free : low_free;
  assign b_fire = ace_bvalid & ace_bready;
  assign older_done_now = b_fire & (ace_bid == older_slot);
  assign allocations = {1'b0, alloc_close_valid} + {1'b0, alloc_wb_valid};
  assign free_count_next = free_count - {5'd0, allocations} + {6'd0, b_fire};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 7'(SLOTS);
      alloc_ready <= 1'b0;
    end else begin
      free_count <= free_count_next;
      alloc_ready <= enable & (free_count_next >= 7'd4);
    end
  end

  // ---------------------------------------------------------------- slots

  logic probe_fence;
  logic probe_change;

  assign probe_fence = probe_valid & (probe_kind == PROBE_FENCE);
  assign probe_change = probe_valid & (probe_kind == PROBE_CHANGE);

  // the slot that waits on the one that gets its B response
  logic [SLOTS-1:0] wake;

  always_comb begin
    wake = '0;
    if (b_fire & slot_has_successor[ace_bid]) begin
      wake[slot_successor[ace_bid]] = 1'b1;
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic close_here;
    logic wb_here;
    logic line_clk;
    logic freed;

    assign close_here = alloc_close_valid & (low_free == 6'(i));
    assign wb_here = alloc_wb_valid & (wb_slot == 6'(i));
    assign freed = b_fire & (ace_bid == 6'(i));

    punata_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (close_here | wb_here),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    logic [37:0] slot_line_entry;

    always_ff @(posedge line_clk) begin
      slot_line_entry <= close_here ? alloc_close_line : alloc_wb_line;
    end

    assign slot_line[i] = slot_line_entry;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[i] <= 1'b0;
        slot_waiting[i] <= 1'b0;
        slot_youngest[i] <= 1'b0;
        slot_has_successor[i] <= 1'b0;
        slot_successor[i] <= 6'd0;
        slot_fence_tag[i] <= 1'b0;
        slot_change_tag[i] <= 1'b0;
      end else if (close_here) begin
        slot_valid[i] <= 1'b1;
        slot_waiting[i] <= older_found & !older_done_now;
        slot_youngest[i] <= !alloc_wb_valid;
        slot_has_successor[i] <= alloc_wb_valid;
        slot_successor[i] <= wb_slot;
        slot_fence_tag[i] <= alloc_close_fence_tag;
        slot_change_tag[i] <= alloc_close_change_tag;
      end else if (wb_here) begin
        slot_valid[i] <= 1'b1;
        slot_waiting[i] <= alloc_close_valid | (older_found & !older_done_now);
        slot_youngest[i] <= 1'b1;
        slot_has_successor[i] <= 1'b0;
        slot_fence_tag[i] <= alloc_wb_fence_tag;
        slot_change_tag[i] <= alloc_wb_change_tag;
      end else if (freed) begin
        slot_valid[i] <= 1'b0;
        slot_waiting[i] <= 1'b0;
        slot_youngest[i] <= 1'b0;
        slot_has_successor[i] <= 1'b0;
        slot_fence_tag[i] <= 1'b0;
        slot_change_tag[i] <= 1'b0;
      end else begin
        if (any_request & older_found & (older_slot == 6'(i))) begin
          slot_youngest[i] <= 1'b0;
          slot_has_successor[i] <= 1'b1;
          slot_successor[i] <= alloc_close_valid ? low_free : wb_slot;
        end
        if (wake[i]) begin
          slot_waiting[i] <= 1'b0;
        end
        if (probe_fence & slot_match[i]) begin
          slot_fence_tag[i] <= 1'b1;
        end
        if (probe_change & slot_match[i]) begin
          slot_change_tag[i] <= 1'b1;
        end
      end
    end
  end

  assign slot_wait = slot_waiting;

  // ---------------------------------------------------------------- writeback slots in order

  logic [5:0] slot_fifo [SLOT_FIFO_DEPTH];
  logic [2:0] slot_fifo_write_pointer;
  logic [2:0] slot_fifo_read_pointer;
  logic [3:0] slot_fifo_count;
  logic [5:0] wb_head_slot;
  logic       wb_slot_pop;

  assign wb_head_slot = slot_fifo[slot_fifo_read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_fifo_write_pointer <= 3'd0;
      slot_fifo_read_pointer <= 3'd0;
      slot_fifo_count <= 4'd0;
      for (int f = 0; f < SLOT_FIFO_DEPTH; f++) begin
        slot_fifo[f] <= 6'd0;
      end
    end else begin
      slot_fifo_count <= slot_fifo_count + {3'd0, alloc_wb_valid} - {3'd0, wb_slot_pop};
      if (alloc_wb_valid) begin
        slot_fifo[slot_fifo_write_pointer] <= wb_slot;
        slot_fifo_write_pointer <= slot_fifo_write_pointer + 3'd1;
      end
      if (wb_slot_pop) begin
        slot_fifo_read_pointer <= slot_fifo_read_pointer + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------- writeback queue

  logic [255:0] wb_data [WB_DEPTH];
  logic [31:0]  wb_strb [WB_DEPTH];
  logic         wb_last [WB_DEPTH];
  logic         wb_first [WB_DEPTH];
  logic [43:0]  wb_address [WB_DEPTH];
  logic         wb_length [WB_DEPTH];
  logic [1:0]   wb_domain [WB_DEPTH];
  logic [2:0]   wb_write_pointer;
  logic [2:0]   wb_read_pointer;
  logic [2:0]   wb_count;
  logic         wb_pop;

  for (genvar q = 0; q < WB_DEPTH; q++) begin : g_wb_queue
    logic entry_clk;

    punata_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid & (wb_write_pointer == 3'(q))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [255:0] wb_data_entry;
    logic [31:0] wb_strb_entry;
    logic wb_last_entry;
    logic wb_first_entry;
    logic [43:0] wb_address_entry;
    logic wb_length_entry;
    logic [1:0] wb_domain_entry;

    always_ff @(posedge entry_clk) begin
      wb_data_entry <= beat_data;
      wb_strb_entry <= beat_strb;
      wb_last_entry <= beat_last;
      wb_first_entry <= beat_first;
      wb_address_entry <= beat_address;
      wb_length_entry <= beat_length;
      wb_domain_entry <= beat_domain;
    end

    assign wb_data[q] = wb_data_entry;
    assign wb_strb[q] = wb_strb_entry;
    assign wb_last[q] = wb_last_entry;
    assign wb_first[q] = wb_first_entry;
    assign wb_address[q] = wb_address_entry;
    assign wb_length[q] = wb_length_entry;
    assign wb_domain[q] = wb_domain_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_write_pointer <= 3'd0;
      wb_read_pointer <= 3'd0;
      wb_count <= 3'd0;
    end else begin
      wb_count <= wb_count + {2'd0, beat_valid} - {2'd0, wb_pop};
      if (beat_valid) begin
        wb_write_pointer <= (wb_write_pointer == 3'(WB_DEPTH - 1)) ? 3'd0 : wb_write_pointer + 3'd1;
      end
      if (wb_pop) begin
        wb_read_pointer <= (wb_read_pointer == 3'(WB_DEPTH - 1)) ? 3'd0 : wb_read_pointer + 3'd1;
      end
    end
  end

  assign beat_credit = wb_pop;

  // ---------------------------------------------------------------- drain queue

  logic [255:0] dq_data [DRAIN_DEPTH];
  logic [31:0]  dq_strb [DRAIN_DEPTH];
  logic         dq_last [DRAIN_DEPTH];
  logic         dq_first [DRAIN_DEPTH];
  logic [5:0]   dq_slot [DRAIN_DEPTH];
  logic [43:0]  dq_address [DRAIN_DEPTH];
  logic         dq_length [DRAIN_DEPTH];
  logic [1:0]   dq_write_pointer;
  logic [1:0]   dq_read_pointer;
  logic [2:0]   dq_count;
  logic         dq_pop;

  for (genvar q = 0; q < DRAIN_DEPTH; q++) begin : g_drain_queue
    logic entry_clk;

    punata_clock_gate u_gate (
      .clk         (clk),
      .enable      (drain_valid & (dq_write_pointer == 2'(q))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [255:0] dq_data_entry;
    logic [31:0] dq_strb_entry;
    logic dq_last_entry;
    logic dq_first_entry;
    logic [5:0] dq_slot_entry;
    logic [43:0] dq_address_entry;
    logic dq_length_entry;

    always_ff @(posedge entry_clk) begin
      dq_data_entry <= drain_data;
      dq_strb_entry <= drain_strb;
      dq_last_entry <= drain_last;
      dq_first_entry <= drain_first;
      dq_slot_entry <= drain_slot;
      dq_address_entry <= drain_address;
      dq_length_entry <= drain_length;
    end

    assign dq_data[q] = dq_data_entry;
    assign dq_strb[q] = dq_strb_entry;
    assign dq_last[q] = dq_last_entry;
    assign dq_first[q] = dq_first_entry;
    assign dq_slot[q] = dq_slot_entry;
    assign dq_address[q] = dq_address_entry;
    assign dq_length[q] = dq_length_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dq_write_pointer <= 2'd0;
      dq_read_pointer <= 2'd0;
      dq_count <= 3'd0;
    end else begin
      dq_count <= dq_count + {2'd0, drain_valid} - {2'd0, dq_pop};
      if (drain_valid) begin
        dq_write_pointer <= dq_write_pointer + 2'd1;
      end
      if (dq_pop) begin
        dq_read_pointer <= dq_read_pointer + 2'd1;
      end
    end
  end

  assign drain_credit = dq_pop;

  // ---------------------------------------------------------------- issue

  logic w_free;
  logic aw_free;
  logic continuing;
  logic continue_drain;
  logic wb_ready;
  logic drain_ready;
  logic issue_turn;
  logic issue_wb;
  logic issue_drain;
  logic continue_now;

  assign w_free = !ace_wvalid | ace_wready;
  assign aw_free = !ace_awvalid | ace_awready;

  assign wb_ready = (wb_count != 3'd0) & wb_first[wb_read_pointer] & (!wb_length[wb_read_pointer] | (wb_count >= 3'd2)) & (slot_fifo_count != 4'd0) & !slot_waiting[wb_head_slot];
  assign drain_ready = (dq_count != 3'd0) & dq_first[dq_read_pointer] & (!dq_length[dq_read_pointer] | (dq_count >= 3'd2));

  assign continue_now = continuing & w_free & (continue_drain ? (dq_count != 3'd0) : (wb_count != 3'd0));
  assign issue_wb = !continuing & w_free & aw_free & wb_ready & (!drain_ready | !issue_turn);
  assign issue_drain = !continuing & w_free & aw_free & drain_ready & (!wb_ready | issue_turn);

  assign wb_pop = issue_wb | (continue_now & !continue_drain);
  assign dq_pop = issue_drain | (continue_now & continue_drain);
  assign wb_slot_pop = issue_wb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      continuing <= 1'b0;
      continue_drain <= 1'b0;
      issue_turn <= 1'b0;
    end else begin
      if (issue_wb) begin
        continuing <= wb_length[wb_read_pointer];
        continue_drain <= 1'b0;
      end else if (issue_drain) begin
        continuing <= dq_length[dq_read_pointer];
        continue_drain <= 1'b1;
      end else if (continue_now) begin
        continuing <= 1'b0;
      end
      if (wb_ready & drain_ready & !continuing & w_free & aw_free) begin
        issue_turn <= !issue_turn;
      end
    end
  end

  // ---------------------------------------------------------------- AW and W registers

  logic aw_clk;
  logic w_clk;

  punata_clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (issue_wb | issue_drain),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    if (issue_wb) begin
      ace_awid <= wb_head_slot;
      ace_awaddr <= wb_address[wb_read_pointer];
      ace_awlen <= {7'd0, wb_length[wb_read_pointer]};
      ace_awdomain <= wb_domain[wb_read_pointer];
    end else begin
      ace_awid <= dq_slot[dq_read_pointer];
      ace_awaddr <= dq_address[dq_read_pointer];
      ace_awlen <= {7'd0, dq_length[dq_read_pointer]};
      ace_awdomain <= DOMAIN_INNER_SHAREABLE;
    end
  end

  punata_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (wb_pop | dq_pop),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    if (wb_pop) begin
      ace_wdata <= wb_data[wb_read_pointer];
      ace_wstrb <= wb_strb[wb_read_pointer];
      ace_wlast <= wb_last[wb_read_pointer];
    end else begin
      ace_wdata <= dq_data[dq_read_pointer];
      ace_wstrb <= dq_strb[dq_read_pointer];
      ace_wlast <= dq_last[dq_read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ace_awvalid <= 1'b0;
      ace_wvalid <= 1'b0;
      ace_bready <= 1'b0;
      ev_drain <= 1'b0;
      ev_bresp_error <= 1'b0;
      ev_bresp_value <= 2'd0;
    end else begin
      if (issue_wb | issue_drain) begin
        ace_awvalid <= 1'b1;
      end else if (ace_awready) begin
        ace_awvalid <= 1'b0;
      end
      if (wb_pop | dq_pop) begin
        ace_wvalid <= 1'b1;
      end else if (ace_wready) begin
        ace_wvalid <= 1'b0;
      end
      ace_bready <= enable;
      ev_drain <= issue_drain;
      ev_bresp_error <= b_fire & (ace_bresp != RESP_OKAY);
      ev_bresp_value <= ace_bresp;
    end
  end

  // ---------------------------------------------------------------- probe

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_hit <= 1'b0;
    end else begin
      probe_hit <= probe_valid & (probe_kind == PROBE_CLASSIFY) & (|slot_match);
    end
  end

  assign change_tags_any = |(slot_valid & slot_change_tag);
  assign fence_tags_any = |(slot_valid & slot_fence_tag);

endmodule
