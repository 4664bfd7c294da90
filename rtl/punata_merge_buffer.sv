// Write-through merge buffer. A store beat probes the open entries by line in its first stage
// and then merges into the hit entry, or opens a free one, by masked writes of its data rows
// and of the entry's byte-valid row; nothing is read before it is written. Entries close in
// one place, in a fixed order, and each close (and each writeback line, which closes its own
// line's open entry first) asks the east side for an outstanding-write slot in that same
// order. Closed entries drain in closing order once their slot's older same-line write has
// its B response: the valid data rows and the byte-valid row are read, and the entry is free
// as soon as its rows are read.
module punata_merge_buffer
  import punata_pkg::*;
#(
  parameter int MERGE_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // store-through head
  input  logic         st_head_valid,
  input  logic [37:0]  st_head_line,
  input  logic         st_head_half,
  input  logic [255:0] st_head_data,
  input  logic [31:0]  st_head_strb,
  input  logic         st_head_fence_tag,
  input  logic         st_head_change_tag,
  input  logic [1:0]   st_head_older_writebacks,
  output logic         st_pop,

  // writeback entries in age order
  input  logic [1:0]   wr_entry_valid,
  input  logic [1:0]   wr_entry_first,
  input  logic [37:0]  wr_entry_line [2],

  // writeback slot request
  input  logic         wb_allocate,
  input  logic [37:0]  wb_line,
  input  logic         wb_fence_tag,
  input  logic         wb_change_tag,
  output logic         close_turn,

  // first stage, toward the west check
  output logic         merge_stage_valid,
  output logic [37:0]  merge_stage_line,
  output logic         store_landed,

  // slot requests toward the east side
  input  logic         alloc_ready,
  output logic         alloc_close_valid,
  output logic [37:0]  alloc_close_line,
  output logic         alloc_close_fence_tag,
  output logic         alloc_close_change_tag,
  output logic         alloc_wb_valid,
  output logic [37:0]  alloc_wb_line,
  output logic         alloc_wb_fence_tag,
  output logic         alloc_wb_change_tag,
  input  logic [5:0]   alloc_close_slot,
  input  logic [63:0]  slot_wait,

  // drain beats toward the east side
  output logic         drain_valid,
  output logic [255:0] drain_data,
  output logic [31:0]  drain_strb,
  output logic         drain_last,
  output logic         drain_first,
  output logic [5:0]   drain_slot,
  output logic [43:0]  drain_address,
  output logic         drain_length,
  input  logic         drain_credit,

  // probe bus
  input  logic         probe_valid,
  input  logic [1:0]   probe_kind,
  input  logic [1:0]   probe_mode,
  input  logic [37:0]  probe_line,
  output logic         probe_hit,
  output logic         change_tags_any,
  output logic         fence_tags_any
);

  localparam int ENTRIES = MERGE_ENTRIES;
  localparam int DRAIN_QUEUE_DEPTH = 4;
  localparam int SPARE_ENTRIES = 4;

  logic probe_fence;
  logic probe_change;

  assign probe_fence = probe_valid & (probe_kind == PROBE_FENCE);
  assign probe_change = probe_valid & (probe_kind == PROBE_CHANGE);

  // ---------------------------------------------------------------- entry state

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_open;
  logic [37:0]        entry_line [ENTRIES];
  logic [1:0]         entry_beats [ENTRIES];
  logic [ENTRIES-1:0] entry_fence_tag;
  logic [ENTRIES-1:0] entry_change_tag;
  logic [5:0]         entry_slot [ENTRIES];
  logic [ENTRIES-1:0] entry_slot_valid;
  logic [ENTRIES-1:0] entry_match;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_match
    assign entry_match[e] = entry_valid[e] & probe_match(probe_mode, probe_line, entry_line[e]);
  end

  // ---------------------------------------------------------------- merge stage

  logic         m1_valid;
  logic [37:0]  m1_line;
  logic         m1_half;
  logic [255:0] m1_data;
  logic [31:0]  m1_strb;
  logic         m1_fence_tag;
  logic         m1_change_tag;
  logic [1:0]   m1_older;
  logic         m1_block;
  logic         m1_leave;
  logic         m1_match;
  logic [ENTRIES-1:0] open_hit;
  logic         hit_any;
  logic [4:0]   hit_index;
  logic         free_any;
  logic [4:0]   free_index;
  logic         m1_allocate;
  logic [4:0]   m1_index;
  logic         m1_clk;
  logic [1:0]   rank_second;

  // A store may not merge while an older writeback of its line still waits for its slot.
  assign rank_second = {1'b0, wr_entry_first[0]} + 2'd1;
  assign m1_block = (wr_entry_valid[0] & wr_entry_first[0] & (m1_older != 2'd0) & (wr_entry_line[0] == m1_line)) | (wr_entry_valid[1] & wr_entry_first[1] & (m1_older >= rank_second) & (wr_entry_line[1] == m1_line));

  for (genvar e = 0; e < ENTRIES; e++) begin : g_store_cam
    assign open_hit[e] = entry_open[e] & (entry_line[e] == m1_line);
  end

  always_comb begin
    hit_index = 5'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (open_hit[e]) begin
        hit_index = 5'(e);
      end
    end
  end

  always_comb begin
    free_index = 5'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_index = 5'(e);
      end
    end
  end

  assign hit_any = |open_hit;
  assign free_any = !(&entry_valid);
  assign m1_leave = m1_valid & !m1_block & (hit_any | free_any);
  assign m1_allocate = m1_leave & !hit_any;
  assign m1_index = hit_any ? hit_index : free_index;
  assign st_pop = st_head_valid & (!m1_valid | m1_leave);
  assign store_landed = m1_leave;
  assign merge_stage_valid = m1_valid;
  assign merge_stage_line = m1_line;
  assign m1_match = m1_valid & probe_match(probe_mode, probe_line, m1_line);

  punata_clock_gate u_m1_gate (
    .clk         (clk),
    .enable      (st_pop),
    .test_enable (scan_en),
    .gated_clk   (m1_clk)
  );

  always_ff @(posedge m1_clk) begin
    m1_line <= st_head_line;
    m1_half <= st_head_half;
    m1_data <= st_head_data;
    m1_strb <= st_head_strb;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m1_fence_tag <= 1'b0;
      m1_change_tag <= 1'b0;
      m1_older <= 2'd0;
    end else if (st_pop) begin
      m1_valid <= 1'b1;
      m1_fence_tag <= st_head_fence_tag;
      m1_change_tag <= st_head_change_tag;
      m1_older <= st_head_older_writebacks - {1'b0, wb_allocate & (st_head_older_writebacks != 2'd0)};
    end else begin
      if (m1_leave) begin
        m1_valid <= 1'b0;
      end
      if (probe_fence & m1_match) begin
        m1_fence_tag <= 1'b1;
      end
      if (probe_change & m1_match) begin
        m1_change_tag <= 1'b1;
      end
      if (wb_allocate & (m1_older != 2'd0)) begin
        m1_older <= m1_older - 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------- masked writes

  logic         m2_valid;
  logic [4:0]   m2_index;
  logic         m2_half;
  logic [255:0] m2_data;
  logic [31:0]  m2_strb;
  logic         m2_allocate;
  logic         m2_clk;

  punata_clock_gate u_m2_gate (
    .clk         (clk),
    .enable      (m1_leave),
    .test_enable (scan_en),
    .gated_clk   (m2_clk)
  );

  always_ff @(posedge m2_clk) begin
    m2_index <= m1_index;
    m2_half <= m1_half;
    m2_data <= m1_data;
    m2_strb <= m1_strb;
    m2_allocate <= m1_allocate;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= m1_leave;
    end
  end

  // ---------------------------------------------------------------- closing

  logic               wb_close;
  logic [4:0]         wb_close_index;
  logic [ENTRIES-1:0] wb_hit;
  logic [ENTRIES-1:0] tagged_open;
  logic               tagged_any;
  logic [4:0]         tagged_index;
  logic [5:0]         open_count;
  logic               pressure;
  logic [4:0]         rotate_pointer;
  logic               rotate_found;
  logic [4:0]         rotate_index;
  logic               close_request;
  logic [4:0]         close_request_index;
  logic               sequencer_close;
  logic               close_now;
  logic [4:0]         close_index;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_wb_cam
    assign wb_hit[e] = entry_open[e] & (entry_line[e] == wb_line);
  end

  always_comb begin
    wb_close_index = 5'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (wb_hit[e]) begin
        wb_close_index = 5'(e);
      end
    end
  end

  assign wb_close = wb_allocate & (|wb_hit);

  // tagged entries first, then the next open entry after the last one closed under pressure
  assign tagged_open = entry_open & (entry_fence_tag | entry_change_tag);
  assign tagged_any = |tagged_open;

  always_comb begin
    tagged_index = 5'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (tagged_open[e]) begin
        tagged_index = 5'(e);
      end
    end
  end

  always_comb begin
    rotate_found = 1'b0;
    rotate_index = 5'd0;
    for (int step = ENTRIES - 1; step >= 0; step--) begin
      int position;
      position = int'(rotate_pointer) + step;
      if (position >= ENTRIES) begin
        position = position - ENTRIES;
      end
      if (entry_open[position]) begin
        rotate_found = 1'b1;
        rotate_index = 5'(position);
      end
    end
  end

  assign pressure = open_count > 6'(ENTRIES - SPARE_ENTRIES);
  assign close_request = alloc_ready & (tagged_any | (pressure & rotate_found));
  assign close_request_index = tagged_any ? tagged_index : rotate_index;
  assign sequencer_close = close_request & !wb_allocate;
  assign close_now = wb_close | sequencer_close;
  assign close_index = wb_close ? wb_close_index : close_request_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_turn <= 1'b0;
      rotate_pointer <= 5'd0;
      open_count <= 6'd0;
    end else begin
      close_turn <= close_request & wb_allocate;
      if (sequencer_close & !tagged_any) begin
        rotate_pointer <= (32'(rotate_index) == ENTRIES - 1) ? 5'd0 : rotate_index + 5'd1;
      end
      open_count <= open_count + {5'd0, m1_allocate} - {5'd0, close_now};
    end
  end

  // ---------------------------------------------------------------- slot requests

  logic       request_close_valid;
  logic [4:0] request_close_index;
  logic       request_close_fence_tag;
  logic       request_close_change_tag;
  logic       request_wb_valid;
  logic       request_wb_fence_tag;
  logic       request_wb_change_tag;
  logic       request_close_match;
  logic       request_wb_match;
  logic       request_clk;
  logic       merge_into_close;

  // a store merging into the entry that closes on the same edge
  assign merge_into_close = m1_leave & !m1_allocate & (m1_index == close_index);

  punata_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (close_now | wb_allocate),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    alloc_close_line <= entry_line[close_index];
    alloc_wb_line <= wb_line;
    request_close_index <= close_index;
  end

  assign request_close_match = request_close_valid & probe_match(probe_mode, probe_line, alloc_close_line);
  assign request_wb_match = request_wb_valid & probe_match(probe_mode, probe_line, alloc_wb_line);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_close_valid <= 1'b0;
      request_close_fence_tag <= 1'b0;
      request_close_change_tag <= 1'b0;
      request_wb_valid <= 1'b0;
      request_wb_fence_tag <= 1'b0;
      request_wb_change_tag <= 1'b0;
    end else begin
      request_close_valid <= close_now;
      request_close_fence_tag <= entry_fence_tag[close_index] | (probe_fence & entry_match[close_index]) | (merge_into_close & (m1_fence_tag | (probe_fence & m1_match)));
      request_close_change_tag <= entry_change_tag[close_index] | (probe_change & entry_match[close_index]) | (merge_into_close & (m1_change_tag | (probe_change & m1_match)));
      request_wb_valid <= wb_allocate;
      request_wb_fence_tag <= wb_fence_tag;
      request_wb_change_tag <= wb_change_tag;
    end
  end

  assign alloc_close_valid = request_close_valid;
  assign alloc_close_fence_tag = request_close_fence_tag | (probe_fence & request_close_match);
  assign alloc_close_change_tag = request_close_change_tag | (probe_change & request_close_match);
  assign alloc_wb_valid = request_wb_valid;
  assign alloc_wb_fence_tag = request_wb_fence_tag | (probe_fence & request_wb_match);
  assign alloc_wb_change_tag = request_wb_change_tag | (probe_change & request_wb_match);

  // ---------------------------------------------------------------- drain order

  logic [4:0] order_entry [32];
  logic [4:0] order_write_pointer;
  logic [4:0] order_read_pointer;
  logic [5:0] order_count;
  logic [4:0] head_entry;
  logic       head_ready;
  logic [1:0] head_beats;
  logic       drain_start;
  logic       second_pending;
  logic [2:0] drain_credits;
  logic [1:0] beats_needed;

  assign head_entry = order_entry[order_read_pointer];
  assign head_beats = entry_beats[head_entry];
  assign beats_needed = {1'b0, head_beats[0]} + {1'b0, head_beats[1]};
  assign head_ready = (order_count != 6'd0) & entry_slot_valid[head_entry] & !slot_wait[entry_slot[head_entry]];
  assign drain_start = head_ready & !second_pending & ({1'b0, drain_credits} >= {2'b0, beats_needed});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write_pointer <= 5'd0;
      order_read_pointer <= 5'd0;
      order_count <= 6'd0;
      for (int o = 0; o < 32; o++) begin
        order_entry[o] <= 5'd0;
      end
    end else begin
      order_count <= order_count + {5'd0, close_now} - {5'd0, drain_start};
      if (close_now) begin
        order_entry[order_write_pointer] <= close_index;
        order_write_pointer <= order_write_pointer + 5'd1;
      end
      if (drain_start) begin
        order_read_pointer <= order_read_pointer + 5'd1;
      end
    end
  end

  // ---------------------------------------------------------------- entries

  logic [4:0] second_entry;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic allocate_here;
    logic line_clk;
    logic freed;

    assign allocate_here = m1_allocate & (m1_index == 5'(e));
    assign freed = (drain_start & (head_entry == 5'(e)) & (beats_needed == 2'd1)) | (second_pending & (second_entry == 5'(e)));

    punata_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (allocate_here),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    logic [37:0] entry_line_entry;

    always_ff @(posedge line_clk) begin
      entry_line_entry <= m1_line;
    end

    assign entry_line[e] = entry_line_entry;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
        entry_open[e] <= 1'b0;
        entry_beats[e] <= 2'd0;
        entry_fence_tag[e] <= 1'b0;
        entry_change_tag[e] <= 1'b0;
        entry_slot[e] <= 6'd0;
        entry_slot_valid[e] <= 1'b0;
      end else begin
        if (allocate_here) begin
          entry_valid[e] <= 1'b1;
          entry_open[e] <= 1'b1;
          entry_beats[e] <= m1_half ? 2'b10 : 2'b01;
          entry_fence_tag[e] <= m1_fence_tag | (probe_fence & m1_match);
          entry_change_tag[e] <= m1_change_tag | (probe_change & m1_match);
          entry_slot_valid[e] <= 1'b0;
        end else begin
          if (m1_leave & (m1_index == 5'(e))) begin
            entry_beats[e] <= entry_beats[e] | (m1_half ? 2'b10 : 2'b01);
          end
          if ((m1_leave & (m1_index == 5'(e)) & (m1_fence_tag | (probe_fence & m1_match))) | (probe_fence & entry_match[e])) begin
            entry_fence_tag[e] <= 1'b1;
          end
          if ((m1_leave & (m1_index == 5'(e)) & (m1_change_tag | (probe_change & m1_match))) | (probe_change & entry_match[e])) begin
            entry_change_tag[e] <= 1'b1;
          end
          if (close_now & (close_index == 5'(e))) begin
            entry_open[e] <= 1'b0;
          end
          if (request_close_valid & (request_close_index == 5'(e))) begin
            entry_slot[e] <= alloc_close_slot;
            entry_slot_valid[e] <= 1'b1;
          end
          if (freed) begin
            entry_valid[e] <= 1'b0;
            entry_slot_valid[e] <= 1'b0;
            entry_fence_tag[e] <= 1'b0;
            entry_change_tag[e] <= 1'b0;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- data and byte-valid macros

  logic        read_enable;
  logic [4:0]  read_entry;
  logic        read_half;
  logic [63:0] data_rdata [4];
  logic [63:0] valid_wdata;
  logic [63:0] valid_wmask;
  logic [63:0] valid_rdata;
  logic [31:0] beat_mask;

  assign beat_mask = m2_strb;
  assign valid_wdata = m2_half ? {beat_mask, 32'd0} : {32'd0, beat_mask};
  assign valid_wmask = m2_allocate ? 64'hFFFF_FFFF_FFFF_FFFF : valid_wdata;

  for (genvar k = 0; k < 4; k++) begin : g_data
    logic [63:0] mask;

    for (genvar j = 0; j < 8; j++) begin : g_byte
      assign mask[8 * j +: 8] = {8{m2_strb[8 * k + j]}};
    end

    punata_rf_64x64 u_data (
      .clk   (clk),
      .wen   (m2_valid),
      .waddr ({m2_index, m2_half}),
      .wdata (m2_data[64 * k +: 64]),
      .wmask (mask),
      .ren   (read_enable),
      .raddr ({read_entry, read_half}),
      .rdata (data_rdata[k])
    );
  end

  punata_rf_64x64 u_byte_valid (
    .clk   (clk),
    .wen   (m2_valid),
    .waddr ({1'b0, m2_index}),
    .wdata (valid_wdata),
    .wmask (valid_wmask),
    .ren   (read_enable),
    .raddr ({1'b0, read_entry}),
    .rdata (valid_rdata)
  );

  // ---------------------------------------------------------------- drain reads

  logic        d1_valid;
  logic        d1_first;
  logic        d1_last;
  logic        d1_half;
  logic [5:0]  d1_slot;
  logic [37:0] d1_line;
  logic        d1_length;
  logic [63:0] held_valid;
  logic        d1_clk;
  logic [5:0]  second_slot;
  logic [37:0] second_line;

  assign read_enable = drain_start | second_pending;
  assign read_entry = second_pending ? second_entry : head_entry;
  assign read_half = second_pending ? 1'b1 : !head_beats[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      second_entry <= 5'd0;
      drain_credits <= 3'(DRAIN_QUEUE_DEPTH);
    end else begin
      second_pending <= drain_start & (beats_needed == 2'd2);
      if (drain_start) begin
        second_entry <= head_entry;
      end
      drain_credits <= drain_credits - (drain_start ? {1'b0, beats_needed} : 3'd0) + {2'b0, drain_credit};
    end
  end

  punata_clock_gate u_d1_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (d1_clk)
  );

  always_ff @(posedge d1_clk) begin
    d1_first <= !second_pending;
    d1_last <= second_pending | (beats_needed == 2'd1);
    d1_half <= read_half;
    d1_slot <= second_pending ? second_slot : entry_slot[head_entry];
    d1_line <= second_pending ? second_line : entry_line[head_entry];
    d1_length <= !second_pending & (beats_needed == 2'd2);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= read_enable;
    end
  end

  logic second_clk;

  punata_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (drain_start),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_slot <= entry_slot[head_entry];
    second_line <= entry_line[head_entry];
  end

  // The byte-valid row is read once per entry, with its first beat.
  logic held_clk;

  punata_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (d1_valid & d1_first),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_valid <= valid_rdata;
  end

  logic [63:0] beat_valid_row;

  assign beat_valid_row = d1_first ? valid_rdata : held_valid;
  assign drain_valid = d1_valid;
  assign drain_data = {data_rdata[3], data_rdata[2], data_rdata[1], data_rdata[0]};
  assign drain_strb = d1_half ? beat_valid_row[63:32] : beat_valid_row[31:0];
  assign drain_last = d1_last;
  assign drain_first = d1_first;
  assign drain_slot = d1_slot;
  assign drain_address = {d1_line, d1_half, 5'd0};
  assign drain_length = d1_length;

  // ---------------------------------------------------------------- probe

  logic probe_any;
  logic change_any;
  logic fence_any;

  assign probe_any = (|entry_match) | m1_match | request_close_match | request_wb_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_hit <= 1'b0;
    end else begin
      probe_hit <= probe_valid & (probe_kind == PROBE_CLASSIFY) & probe_any;
    end
  end

  assign change_any = (|(entry_valid & entry_change_tag)) | (m1_valid & m1_change_tag) | (request_close_valid & request_close_change_tag) | (request_wb_valid & request_wb_change_tag);
  assign fence_any = (|(entry_valid & entry_fence_tag)) | (m1_valid & m1_fence_tag) | (request_close_valid & request_close_fence_tag) | (request_wb_valid & request_wb_fence_tag);
  assign change_tags_any = change_any;
  assign fence_tags_any = fence_any;

endmodule
