// East side: the outstanding-write table and the ACE5-Lite write channels. Every write takes a
// table slot, whose number is its AWID, in acceptance and closing order, and waits for the B
// response of the youngest older slot of its line, so writes to one line leave in order while
// other lines pass. Writebacks and drains queue separately and take turns for the AW and W
// registers, one whole transaction at a time.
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
  input  logic         alloc_writeback_valid,
  input  logic [37:0]  alloc_writeback_line,
  input  logic         alloc_writeback_fence_tag,
  input  logic         alloc_writeback_change_tag,
  output logic         alloc_close_slot_valid,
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

  // tags that a drained entry hands to its slot
  input  logic         drain_tag_valid,
  input  logic [5:0]   drain_tag_slot,
  input  logic         drain_tag_fence,
  input  logic         drain_tag_change,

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
  localparam int WRITEBACK_DEPTH = 5;
  localparam int DRAIN_DEPTH = 4;
  localparam int SLOT_FIFO_DEPTH = 8;

  // ---------------------------------------------------------------- B responses

  // B is taken into a register first, so the port reaches no deep logic.
  logic       b_fire;
  logic [5:0] b_id;
  logic [1:0] b_resp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_fire <= 1'b0;
      b_id <= 6'd0;
      b_resp <= 2'd0;
    end else begin
      b_fire <= ace_bvalid & ace_bready;
      b_id <= ace_bid;
      b_resp <= ace_bresp;
    end
  end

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

  logic probe_fence;
  logic probe_change;

  assign probe_fence = probe_valid & (probe_kind == PROBE_FENCE);
  assign probe_change = probe_valid & (probe_kind == PROBE_CHANGE);

  // ---------------------------------------------------------------- allocation, first stage

  logic             any_request;
  logic [37:0]      key_line;
  logic             table_found;
  logic [SLOTS-1:0] taken;
  logic [5:0]       low_free;
  logic [5:0]       high_free;
  logic [6:0]       free_count;
  logic [6:0]       free_count_next;
  logic [1:0]       allocations;

  // the second stage's slots, not yet in the table
  logic             new_close_valid;
  logic             new_writeback_valid;
  logic [37:0]      new_close_line;
  logic [37:0]      new_writeback_line;
  logic             new_writeback_fence_tag;
  logic             new_writeback_change_tag;
  logic [5:0]       new_close_slot;
  logic [5:0]       new_writeback_slot;
  logic             new_older_found;
  logic [SLOTS-1:0] new_older;
  logic             new_close_match;
  logic             new_writeback_match;
  logic [SLOTS-1:0] new_reserved;
  logic             new_any;
  logic [37:0]      new_line;
  logic [SLOTS-1:0] new_youngest;
  logic             new_same_line;
  logic [SLOTS-1:0] b_onehot;
  logic             table_done;

  assign any_request = alloc_close_valid | alloc_writeback_valid;
  assign key_line = alloc_close_valid ? alloc_close_line : alloc_writeback_line;

  for (genvar i = 0; i < SLOTS; i++) begin : g_search
    assign slot_older[i] = slot_valid[i] & slot_youngest[i] & (slot_line[i] == key_line);
    assign slot_match[i] = slot_valid[i] & probe_match(probe_mode, probe_line, slot_line[i]);
  end

  assign table_found = |slot_older;

  // A request of the line that the second stage is adding follows that stage's youngest slot.
  assign new_any = new_close_valid | new_writeback_valid;
  assign new_line = new_close_valid ? new_close_line : new_writeback_line;
  assign new_same_line = new_any & (new_line == key_line);

  // The table's older slot may get its B response in this very cycle.
  always_comb begin
    b_onehot = '0;
    if (b_fire) begin
      b_onehot[b_id] = 1'b1;
    end
  end

  assign table_done = |(slot_older & b_onehot);

  assign taken = slot_valid | new_reserved;

  always_comb begin
    low_free = 6'd0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!taken[i]) begin
        low_free = 6'(i);
      end
    end
  end

  always_comb begin
    high_free = 6'd0;
    for (int i = 0; i < SLOTS; i++) begin
      if (!taken[i]) begin
        high_free = 6'(i);
      end
    end
  end

  // Slots are counted as used from the pick. Up to two picks a cycle for three cycles can be
  // committed after alloc_ready is sampled (the request, first slot and second slot
  // registers), so it needs six free slots.
  assign allocations = {1'b0, alloc_close_valid} + {1'b0, alloc_writeback_valid};
  assign free_count_next = free_count - {5'd0, allocations} + {6'd0, b_fire};

  // the slots picked now, held as masks for the next search
  logic [SLOTS-1:0] picked;
  logic [SLOTS-1:0] low_picked;
  logic [SLOTS-1:0] high_picked;

  always_comb begin
    low_picked = '0;
    high_picked = '0;
    low_picked[low_free] = 1'b1;
    high_picked[high_free] = 1'b1;
  end

  // a close takes the lowest free slot and a writeback the highest
  assign picked = (alloc_close_valid ? low_picked : '0) | (alloc_writeback_valid ? high_picked : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 7'(SLOTS);
      alloc_ready <= 1'b0;
      new_reserved <= '0;
      new_youngest <= '0;
    end else begin
      new_reserved <= picked;
      new_youngest <= alloc_writeback_valid ? high_picked : low_picked;
      free_count <= free_count_next;
      alloc_ready <= enable & (free_count_next >= 7'd6);
    end
  end

  // ---------------------------------------------------------------- allocation, second stage

  logic new_clk;

  punata_clock_gate u_new_gate (
    .clk         (clk),
    .enable      (any_request),
    .test_enable (scan_en),
    .gated_clk   (new_clk)
  );

  always_ff @(posedge new_clk) begin
    new_close_line <= alloc_close_line;
    new_writeback_line <= alloc_writeback_line;
    new_close_slot <= low_free;
    new_writeback_slot <= high_free;
    new_older <= new_same_line ? new_youngest : slot_older;
  end

  assign new_close_match = new_close_valid & probe_match(probe_mode, probe_line, new_close_line);
  assign new_writeback_match = new_writeback_valid & probe_match(probe_mode, probe_line, new_writeback_line);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_close_valid <= 1'b0;
      new_writeback_valid <= 1'b0;
      new_older_found <= 1'b0;
      new_writeback_fence_tag <= 1'b0;
      new_writeback_change_tag <= 1'b0;
    end else begin
      new_close_valid <= alloc_close_valid;
      new_writeback_valid <= alloc_writeback_valid;
      // an older slot that has its B response already is no longer waited for
      new_older_found <= new_same_line | (table_found & !table_done);
      new_writeback_fence_tag <= alloc_writeback_fence_tag;
      new_writeback_change_tag <= alloc_writeback_change_tag;
    end
  end

  assign alloc_close_slot_valid = new_close_valid;
  assign alloc_close_slot = new_close_slot;

  // ---------------------------------------------------------------- slots

  // A probe that meets a slot in the second stage tags it in the next cycle.
  logic       late_close_fence;
  logic       late_close_change;
  logic       late_writeback_fence;
  logic       late_writeback_change;
  logic [5:0] late_close_slot;
  logic [5:0] late_writeback_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_close_fence <= 1'b0;
      late_close_change <= 1'b0;
      late_writeback_fence <= 1'b0;
      late_writeback_change <= 1'b0;
      late_close_slot <= 6'd0;
      late_writeback_slot <= 6'd0;
    end else begin
      late_close_fence <= probe_fence & new_close_match;
      late_close_change <= probe_change & new_close_match;
      late_writeback_fence <= probe_fence & new_writeback_match;
      late_writeback_change <= probe_change & new_writeback_match;
      late_close_slot <= new_close_slot;
      late_writeback_slot <= new_writeback_slot;
    end
  end

  // the slot that waits on the one that gets its B response
  logic [SLOTS-1:0] wake;
  logic             wake_valid;
  logic [5:0]       wake_slot;
  logic             older_done_now;

  assign wake_valid = b_fire & slot_has_successor[b_id];
  assign wake_slot = slot_successor[b_id];

  assign older_done_now = |(new_older & b_onehot);

  always_comb begin
    wake = '0;
    if (wake_valid) begin
      wake[wake_slot] = 1'b1;
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic        close_here;
    logic        writeback_here;
    logic        line_clk;
    logic        freed;
    logic [37:0] slot_line_entry;

    assign close_here = new_close_valid & (new_close_slot == 6'(i));
    assign writeback_here = new_writeback_valid & (new_writeback_slot == 6'(i));
    assign freed = b_fire & (b_id == 6'(i));

    punata_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (close_here | writeback_here),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      slot_line_entry <= close_here ? new_close_line : new_writeback_line;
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
        slot_waiting[i] <= new_older_found & !older_done_now;
        slot_youngest[i] <= !new_writeback_valid;
        slot_has_successor[i] <= new_writeback_valid;
        slot_successor[i] <= new_writeback_slot;
        slot_fence_tag[i] <= 1'b0;
        slot_change_tag[i] <= 1'b0;
      end else if (writeback_here) begin
        slot_valid[i] <= 1'b1;
        slot_waiting[i] <= new_close_valid | (new_older_found & !older_done_now);
        slot_youngest[i] <= 1'b1;
        slot_has_successor[i] <= 1'b0;
        slot_fence_tag[i] <= new_writeback_fence_tag;
        slot_change_tag[i] <= new_writeback_change_tag;
      end else if (freed) begin
        slot_valid[i] <= 1'b0;
        slot_waiting[i] <= 1'b0;
        slot_youngest[i] <= 1'b0;
        slot_has_successor[i] <= 1'b0;
        slot_fence_tag[i] <= 1'b0;
        slot_change_tag[i] <= 1'b0;
      end else begin
        if (new_any & new_older_found & new_older[i]) begin
          slot_youngest[i] <= 1'b0;
          slot_has_successor[i] <= 1'b1;
          slot_successor[i] <= new_close_valid ? new_close_slot : new_writeback_slot;
        end
        if (wake[i]) begin
          slot_waiting[i] <= 1'b0;
        end
        if ((probe_fence & slot_match[i]) | (late_close_fence & (late_close_slot == 6'(i))) | (late_writeback_fence & (late_writeback_slot == 6'(i))) | (drain_tag_valid & drain_tag_fence & (drain_tag_slot == 6'(i)))) begin
          slot_fence_tag[i] <= 1'b1;
        end
        if ((probe_change & slot_match[i]) | (late_close_change & (late_close_slot == 6'(i))) | (late_writeback_change & (late_writeback_slot == 6'(i))) | (drain_tag_valid & drain_tag_change & (drain_tag_slot == 6'(i)))) begin
          slot_change_tag[i] <= 1'b1;
        end
      end
    end
  end

  assign slot_wait = slot_waiting;

  // ---------------------------------------------------------------- writeback slots in order

  // A shift queue with its head in entry 0. Each queued slot keeps its own copy of the wait bit,
  // cleared by the same B response that wakes the table entry, so the issue logic reads no
  // table bit.
  logic [5:0]                 slot_fifo [SLOT_FIFO_DEPTH];
  logic [SLOT_FIFO_DEPTH-1:0] slot_fifo_waiting;
  logic [3:0]                 slot_fifo_count;
  logic [5:0]                 writeback_head_slot;
  logic                       writeback_head_waiting;
  logic                       writeback_slot_pop;
  logic                       new_writeback_waiting;
  logic [3:0]                 slot_fifo_tail;

  assign writeback_head_slot = slot_fifo[0];
  assign writeback_head_waiting = slot_fifo_waiting[0];
  assign new_writeback_waiting = new_close_valid | (new_older_found & !older_done_now);
  assign slot_fifo_tail = slot_fifo_count - {3'd0, writeback_slot_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_fifo_count <= 4'd0;
      slot_fifo_waiting <= '0;
      for (int f = 0; f < SLOT_FIFO_DEPTH; f++) begin
        slot_fifo[f] <= 6'd0;
      end
    end else begin
      slot_fifo_count <= slot_fifo_count + {3'd0, new_writeback_valid} - {3'd0, writeback_slot_pop};
      for (int f = 0; f < SLOT_FIFO_DEPTH; f++) begin
        logic [5:0] slot_in;
        logic       waiting_in;
        slot_in = slot_fifo[f];
        waiting_in = slot_fifo_waiting[f];
        if (writeback_slot_pop) begin
          slot_in = (f < SLOT_FIFO_DEPTH - 1) ? slot_fifo[(f + 1) % SLOT_FIFO_DEPTH] : 6'd0;
          waiting_in = (f < SLOT_FIFO_DEPTH - 1) ? slot_fifo_waiting[(f + 1) % SLOT_FIFO_DEPTH] : 1'b0;
        end
        if (wake_valid & (wake_slot == slot_in)) begin
          waiting_in = 1'b0;
        end
        if (new_writeback_valid & (slot_fifo_tail == 4'(f))) begin
          slot_in = new_writeback_slot;
          waiting_in = new_writeback_waiting;
        end
        slot_fifo[f] <= slot_in;
        slot_fifo_waiting[f] <= waiting_in;
      end
    end
  end

  // ---------------------------------------------------------------- writeback queue

  // Entries are written once, where the write pointer stands, so their clock gates follow
  // registers alone. Five entries cover the credit loop from the west stage.
  localparam int BEAT_W = 256 + 32 + 1 + 44 + 1 + 2;

  logic [BEAT_W-1:0] writeback_entry [WRITEBACK_DEPTH];
  logic [2:0]        writeback_count;
  logic [2:0]        writeback_write_pointer;
  logic [2:0]        writeback_read_pointer;
  logic              writeback_pop;
  logic [BEAT_W-1:0] writeback_incoming;
  logic [BEAT_W-1:0] writeback_head;
  logic [255:0]      writeback_head_data;
  logic [31:0]       writeback_head_strb;
  logic              writeback_head_last;
  logic [43:0]       writeback_head_address;
  logic              writeback_head_length;
  logic [1:0]        writeback_head_domain;

  assign writeback_incoming = {beat_data, beat_strb, beat_last, beat_address, beat_length, beat_domain};

  for (genvar q = 0; q < WRITEBACK_DEPTH; q++) begin : g_writeback_queue
    logic              entry_clk;
    logic [BEAT_W-1:0] entry_value;

    punata_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid & (writeback_write_pointer == 3'(q))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= writeback_incoming;
    end

    assign writeback_entry[q] = entry_value;
  end

  always_comb begin
    case (writeback_read_pointer)
      3'd1: writeback_head = writeback_entry[1];
      3'd2: writeback_head = writeback_entry[2];
      3'd3: writeback_head = writeback_entry[3];
      3'd4: writeback_head = writeback_entry[4];
      default: writeback_head = writeback_entry[0];
    endcase
  end

  assign {writeback_head_data, writeback_head_strb, writeback_head_last, writeback_head_address, writeback_head_length, writeback_head_domain} = writeback_head;

  // first and length of each queued beat, with the head in entry 0
  logic [WRITEBACK_DEPTH-1:0] writeback_control_first;
  logic [WRITEBACK_DEPTH-1:0] writeback_control_length;
  logic [2:0]                 writeback_tail;

  assign writeback_tail = writeback_count - {2'd0, writeback_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_control_first <= '0;
      writeback_control_length <= '0;
    end else begin
      for (int q = 0; q < WRITEBACK_DEPTH; q++) begin
        logic first_in;
        logic length_in;
        first_in = writeback_control_first[q];
        length_in = writeback_control_length[q];
        if (writeback_pop) begin
          first_in = (q < WRITEBACK_DEPTH - 1) ? writeback_control_first[(q + 1) % WRITEBACK_DEPTH] : 1'b0;
          length_in = (q < WRITEBACK_DEPTH - 1) ? writeback_control_length[(q + 1) % WRITEBACK_DEPTH] : 1'b0;
        end
        if (beat_valid & (writeback_tail == 3'(q))) begin
          first_in = beat_first;
          length_in = beat_length;
        end
        writeback_control_first[q] <= first_in;
        writeback_control_length[q] <= length_in;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_count <= 3'd0;
      writeback_write_pointer <= 3'd0;
      writeback_read_pointer <= 3'd0;
    end else begin
      writeback_count <= writeback_count + {2'd0, beat_valid} - {2'd0, writeback_pop};
      if (beat_valid) begin
        writeback_write_pointer <= (writeback_write_pointer == 3'(WRITEBACK_DEPTH - 1)) ? 3'd0 : writeback_write_pointer + 3'd1;
      end
      if (writeback_pop) begin
        writeback_read_pointer <= (writeback_read_pointer == 3'(WRITEBACK_DEPTH - 1)) ? 3'd0 : writeback_read_pointer + 3'd1;
      end
    end
  end

  assign beat_credit = writeback_pop;

  // ---------------------------------------------------------------- drain queue

  localparam int DRAIN_W = 256 + 32 + 1 + 6 + 44 + 1;

  logic [DRAIN_W-1:0] drain_queue_entry [DRAIN_DEPTH];
  logic [2:0]         drain_queue_count;
  logic [1:0]         drain_queue_write_pointer;
  logic [1:0]         drain_queue_read_pointer;
  logic               drain_queue_pop;
  logic [DRAIN_W-1:0] drain_queue_incoming;
  logic [255:0]       drain_queue_head_data;
  logic [31:0]        drain_queue_head_strb;
  logic               drain_queue_head_last;
  logic [5:0]         drain_queue_head_slot;
  logic [43:0]        drain_queue_head_address;
  logic               drain_queue_head_length;

  assign drain_queue_incoming = {drain_data, drain_strb, drain_last, drain_slot, drain_address, drain_length};

  for (genvar q = 0; q < DRAIN_DEPTH; q++) begin : g_drain_queue
    logic               entry_clk;
    logic [DRAIN_W-1:0] entry_value;

    punata_clock_gate u_gate (
      .clk         (clk),
      .enable      (drain_valid & (drain_queue_write_pointer == 2'(q))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= drain_queue_incoming;
    end

    assign drain_queue_entry[q] = entry_value;
  end

  assign {drain_queue_head_data, drain_queue_head_strb, drain_queue_head_last, drain_queue_head_slot, drain_queue_head_address, drain_queue_head_length} = drain_queue_entry[drain_queue_read_pointer];

  // first and length of each queued drain beat, with the head in entry 0
  logic [DRAIN_DEPTH-1:0] drain_queue_control_first;
  logic [DRAIN_DEPTH-1:0] drain_queue_control_length;
  logic [2:0]             drain_queue_tail;

  assign drain_queue_tail = drain_queue_count - {2'd0, drain_queue_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_queue_control_first <= '0;
      drain_queue_control_length <= '0;
    end else begin
      for (int q = 0; q < DRAIN_DEPTH; q++) begin
        logic first_in;
        logic length_in;
        first_in = drain_queue_control_first[q];
        length_in = drain_queue_control_length[q];
        if (drain_queue_pop) begin
          first_in = (q < DRAIN_DEPTH - 1) ? drain_queue_control_first[(q + 1) % DRAIN_DEPTH] : 1'b0;
          length_in = (q < DRAIN_DEPTH - 1) ? drain_queue_control_length[(q + 1) % DRAIN_DEPTH] : 1'b0;
        end
        if (drain_valid & (drain_queue_tail == 3'(q))) begin
          first_in = drain_first;
          length_in = drain_length;
        end
        drain_queue_control_first[q] <= first_in;
        drain_queue_control_length[q] <= length_in;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_queue_count <= 3'd0;
      drain_queue_write_pointer <= 2'd0;
      drain_queue_read_pointer <= 2'd0;
    end else begin
      drain_queue_count <= drain_queue_count + {2'd0, drain_valid} - {2'd0, drain_queue_pop};
      if (drain_valid) begin
        drain_queue_write_pointer <= drain_queue_write_pointer + 2'd1;
      end
      if (drain_queue_pop) begin
        drain_queue_read_pointer <= drain_queue_read_pointer + 2'd1;
      end
    end
  end

  assign drain_credit = drain_queue_pop;

  // ---------------------------------------------------------------- issue

  logic aw_space;
  logic w_space;
  logic continuing;
  logic continue_drain;
  logic writeback_ready;
  logic drain_ready;
  logic issue_turn;
  logic issue_writeback;
  logic issue_drain;
  logic continue_now;
  logic aw_skid_valid;
  logic w_skid_valid;

  // each channel takes a new entry while its skid register is empty
  assign aw_space = !aw_skid_valid;
  assign w_space = !w_skid_valid;

  // A second beat still on its way arrives in the next cycle, in time to follow the first.
  assign writeback_ready = (writeback_count != 3'd0) & writeback_control_first[0] & (!writeback_control_length[0] | (writeback_count >= 3'd2) | beat_valid) & (slot_fifo_count != 4'd0) & !writeback_head_waiting;
  assign drain_ready = (drain_queue_count != 3'd0) & drain_queue_control_first[0] & (!drain_queue_control_length[0] | (drain_queue_count >= 3'd2) | drain_valid);

  assign continue_now = continuing & w_space & (continue_drain ? (drain_queue_count != 3'd0) : (writeback_count != 3'd0));
  assign issue_writeback = !continuing & w_space & aw_space & writeback_ready & (!drain_ready | !issue_turn);
  assign issue_drain = !continuing & w_space & aw_space & drain_ready & (!writeback_ready | issue_turn);

  assign writeback_pop = issue_writeback | (continue_now & !continue_drain);
  assign drain_queue_pop = issue_drain | (continue_now & continue_drain);
  assign writeback_slot_pop = issue_writeback;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      continuing <= 1'b0;
      continue_drain <= 1'b0;
      issue_turn <= 1'b0;
    end else begin
      if (issue_writeback) begin
        continuing <= writeback_control_length[0];
        continue_drain <= 1'b0;
      end else if (issue_drain) begin
        continuing <= drain_queue_control_length[0];
        continue_drain <= 1'b1;
      end else if (continue_now) begin
        continuing <= 1'b0;
      end
      if (writeback_ready & drain_ready & !continuing & w_space & aw_space) begin
        issue_turn <= !issue_turn;
      end
    end
  end

  // ---------------------------------------------------------------- AW and W registers

  localparam int AW_W = 6 + 44 + 1 + 2 + 1;
  localparam int W_W = 256 + 32 + 1;

  logic            aw_load;
  logic [AW_W-1:0] aw_in;
  logic [AW_W-1:0] aw_out;
  logic [AW_W-1:0] aw_skid;
  logic            aw_out_free;
  logic            w_load;
  logic [W_W-1:0]  w_in;
  logic [W_W-1:0]  w_out;
  logic [W_W-1:0]  w_skid;
  logic            w_out_free;
  logic            aw_out_clk;
  logic            aw_skid_clk;
  logic            w_out_clk;
  logic            w_skid_clk;
  logic            aw_out_length;
  logic            aw_out_drain;

  assign aw_load = issue_writeback | issue_drain;
  assign aw_in = issue_writeback ? {writeback_head_slot, writeback_head_address, writeback_head_length, writeback_head_domain, 1'b0} : {drain_queue_head_slot, drain_queue_head_address, drain_queue_head_length, DOMAIN_INNER_SHAREABLE, 1'b1};
  assign w_load = writeback_pop | drain_queue_pop;
  assign w_in = writeback_pop ? {writeback_head_data, writeback_head_strb, writeback_head_last} : {drain_queue_head_data, drain_queue_head_strb, drain_queue_head_last};
  assign aw_out_free = !ace_awvalid | ace_awready;
  assign w_out_free = !ace_wvalid | ace_wready;

  punata_clock_gate u_aw_out_gate (
    .clk         (clk),
    .enable      (aw_out_free & (aw_skid_valid | aw_load)),
    .test_enable (scan_en),
    .gated_clk   (aw_out_clk)
  );

  punata_clock_gate u_aw_skid_gate (
    .clk         (clk),
    .enable      (!aw_out_free & aw_load),
    .test_enable (scan_en),
    .gated_clk   (aw_skid_clk)
  );

  punata_clock_gate u_w_out_gate (
    .clk         (clk),
    .enable      (w_out_free & (w_skid_valid | w_load)),
    .test_enable (scan_en),
    .gated_clk   (w_out_clk)
  );

  punata_clock_gate u_w_skid_gate (
    .clk         (clk),
    .enable      (!w_out_free & w_load),
    .test_enable (scan_en),
    .gated_clk   (w_skid_clk)
  );

  always_ff @(posedge aw_out_clk) begin
    aw_out <= aw_skid_valid ? aw_skid : aw_in;
  end

  always_ff @(posedge aw_skid_clk) begin
    aw_skid <= aw_in;
  end

  always_ff @(posedge w_out_clk) begin
    w_out <= w_skid_valid ? w_skid : w_in;
  end

  always_ff @(posedge w_skid_clk) begin
    w_skid <= w_in;
  end

  // the flag below the fields marks a merge-buffer write, which DRAIN_COUNT counts at its AW handshake
  assign {ace_awid, ace_awaddr, aw_out_length, ace_awdomain, aw_out_drain} = aw_out;
  assign ace_awlen = {7'd0, aw_out_length};
  assign {ace_wdata, ace_wstrb, ace_wlast} = w_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ace_awvalid <= 1'b0;
      aw_skid_valid <= 1'b0;
      ace_wvalid <= 1'b0;
      w_skid_valid <= 1'b0;
      ace_bready <= 1'b0;
      ev_drain <= 1'b0;
      ev_bresp_error <= 1'b0;
      ev_bresp_value <= 2'd0;
    end else begin
      if (aw_out_free) begin
        ace_awvalid <= aw_skid_valid | aw_load;
        aw_skid_valid <= 1'b0;
      end else if (aw_load) begin
        aw_skid_valid <= 1'b1;
      end
      if (w_out_free) begin
        ace_wvalid <= w_skid_valid | w_load;
        w_skid_valid <= 1'b0;
      end else if (w_load) begin
        w_skid_valid <= 1'b1;
      end
      ace_bready <= enable;
      ev_drain <= ace_awvalid & ace_awready & aw_out_drain;
      ev_bresp_error <= b_fire & (b_resp != RESP_OKAY);
      ev_bresp_value <= b_resp;
    end
  end

  // ---------------------------------------------------------------- probe

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_hit <= 1'b0;
    end else begin
      probe_hit <= probe_valid & (probe_kind == PROBE_CLASSIFY) & ((|slot_match) | new_close_match | new_writeback_match);
    end
  end

  assign change_tags_any = (|(slot_valid & slot_change_tag)) | (new_writeback_valid & new_writeback_change_tag) | late_close_change | late_writeback_change;
  assign fence_tags_any = (|(slot_valid & slot_fence_tag)) | (new_writeback_valid & new_writeback_fence_tag) | late_close_fence | late_writeback_fence;

endmodule
