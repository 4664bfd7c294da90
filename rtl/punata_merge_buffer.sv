// Write-through merge buffer. Store beats merge into the open entry of their line, or open a
// free one, by masked writes of the data rows and the byte-valid row, so nothing is read before
// it is written. Entries close in one place and ask the east side for outstanding-write slots in
// closing order, writeback lines included. Closed entries drain in that order once their older
// same-line write has its B response, and an entry is free as soon as its rows are read.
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

  // writeback slot request, and the same pulse one cycle later
  input  logic         writeback_allocate,
  input  logic         writeback_allocated,
  input  logic [37:0]  writeback_line,
  input  logic         writeback_fence_tag,
  input  logic         writeback_change_tag,
  output logic         close_turn,

  // first stage, toward the west check
  output logic         merge_stage_valid,
  output logic [37:0]  merge_stage_line,
  output logic         store_landed,

  // slot requests toward the east side
  input  logic         alloc_ready,
  output logic         alloc_close_valid,
  output logic [37:0]  alloc_close_line,
  output logic         alloc_writeback_valid,
  output logic [37:0]  alloc_writeback_line,
  output logic         alloc_writeback_fence_tag,
  output logic         alloc_writeback_change_tag,
  input  logic         alloc_close_slot_valid,
  input  logic [5:0]   alloc_close_slot,
  input  logic [63:0]  slot_wait,

  // tags that a drained entry hands to its slot
  output logic         drain_tag_valid,
  output logic [5:0]   drain_tag_slot,
  output logic         drain_tag_fence,
  output logic         drain_tag_change,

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
  localparam int SPARE_ENTRIES = 8;

  logic probe_fence;
  logic probe_change;
  logic probe_classify;

  assign probe_classify = probe_valid & (probe_kind == PROBE_CLASSIFY);
  assign probe_fence = probe_valid & (probe_kind == PROBE_FENCE);
  assign probe_change = probe_valid & (probe_kind == PROBE_CHANGE);

  // ---------------------------------------------------------------- entry state

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_open;
  logic [37:0]        entry_line [ENTRIES];
  logic [1:0]         entry_beats [ENTRIES];
  logic [ENTRIES-1:0] entry_fence_tag;
  logic [ENTRIES-1:0] entry_change_tag;
  logic [ENTRIES-1:0] entry_flush;
  logic [ENTRIES-1:0] entry_match;

  // writeback in the first slot register
  logic        first_writeback_valid;
  logic [37:0] first_writeback_line;
  logic        first_writeback_fence_tag;
  logic        first_writeback_change_tag;
  logic        first_writeback_match;
  logic        first_clk;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_match
    assign entry_match[e] = entry_valid[e] & probe_match(probe_mode, probe_line, entry_line[e]);
  end

  // ---------------------------------------------------------------- landing stage

  logic               landing_valid;
  logic [37:0]        landing_line;
  logic               landing_half;
  logic [255:0]       landing_data;
  logic [31:0]        landing_strb;
  logic               landing_fence_tag;
  logic               landing_change_tag;
  logic [1:0]         landing_older;
  logic               landing_block;
  logic               landing_leave;
  logic               landing_match;
  logic [ENTRIES-1:0] open_hit;
  logic               hit_any;
  logic [4:0]         hit_index;
  logic               free_any;
  logic [4:0]         free_index;
  logic               landing_allocate;
  logic [4:0]         landing_index;
  logic [ENTRIES-1:0] free_first;
  logic [ENTRIES-1:0] land;
  logic               landing_clk;
  logic [1:0]         rank_second;

  // A store may not merge while an older writeback of its line still waits for its slot. One in
  // the first slot register is always older than the store.
  assign rank_second = {1'b0, wr_entry_first[0]} + 2'd1;
  assign landing_block = (wr_entry_valid[0] & wr_entry_first[0] & (landing_older != 2'd0) & (wr_entry_line[0] == landing_line)) | (wr_entry_valid[1] & wr_entry_first[1] & (landing_older >= rank_second) & (wr_entry_line[1] == landing_line)) | (first_writeback_valid & (first_writeback_line == landing_line));

  for (genvar e = 0; e < ENTRIES; e++) begin : g_store_cam
    assign open_hit[e] = entry_open[e] & (entry_line[e] == landing_line);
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
  assign landing_leave = landing_valid & !landing_block & (hit_any | free_any);
  assign landing_allocate = landing_leave & !hit_any;
  assign landing_index = hit_any ? hit_index : free_index;

  // the entry that takes the store, one-hot: the open entry of its line, else the lowest free
  assign free_first = ~entry_valid & (entry_valid + {{(ENTRIES - 1){1'b0}}, 1'b1});
  assign land = landing_leave ? (hit_any ? open_hit : free_first) : '0;
  assign st_pop = st_head_valid & (!landing_valid | landing_leave);
  assign store_landed = landing_leave;
  assign merge_stage_valid = landing_valid;
  assign merge_stage_line = landing_line;
  assign landing_match = landing_valid & probe_match(probe_mode, probe_line, landing_line);

  punata_clock_gate u_landing_gate (
    .clk         (clk),
    .enable      (st_pop),
    .test_enable (scan_en),
    .gated_clk   (landing_clk)
  );

  always_ff @(posedge landing_clk) begin
    landing_line <= st_head_line;
    landing_half <= st_head_half;
    landing_data <= st_head_data;
    landing_strb <= st_head_strb;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing_valid <= 1'b0;
      landing_fence_tag <= 1'b0;
      landing_change_tag <= 1'b0;
      landing_older <= 2'd0;
    end else if (st_pop) begin
      landing_valid <= 1'b1;
      landing_fence_tag <= st_head_fence_tag;
      landing_change_tag <= st_head_change_tag;
      landing_older <= st_head_older_writebacks - {1'b0, writeback_allocated & (st_head_older_writebacks != 2'd0)};
    end else begin
      if (landing_leave) begin
        landing_valid <= 1'b0;
      end
      if (probe_fence & landing_match) begin
        landing_fence_tag <= 1'b1;
      end
      if (probe_change & landing_match) begin
        landing_change_tag <= 1'b1;
      end
      if (writeback_allocated & (landing_older != 2'd0)) begin
        landing_older <= landing_older - 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------- masked writes

  logic         row_valid;
  logic [4:0]   row_index;
  logic         row_half;
  logic [255:0] row_data;
  logic [31:0]  row_strb;
  logic         row_allocate;
  logic         row_clk;

  punata_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (landing_leave),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_index <= landing_index;
    row_half <= landing_half;
    row_data <= landing_data;
    row_strb <= landing_strb;
    row_allocate <= landing_allocate;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= landing_leave;
    end
  end

  // ---------------------------------------------------------------- closing

  // A writeback waits one cycle in its own register, where it closes the open entry of its line;
  // stores of that line wait meanwhile. Other closes come from a candidate chosen one cycle
  // earlier: a tagged or probed entry first, else under pressure the next open entry after the
  // last one so closed.
  logic               writeback_close;
  logic [4:0]         writeback_close_index;
  logic [ENTRIES-1:0] writeback_hit;
  logic [5:0]         open_count;
  logic               closed_last;
  logic               pressure;
  logic [4:0]         rotate_pointer;
  logic               candidate_valid;
  logic               candidate_tagged;
  logic [4:0]         candidate_index;
  logic [ENTRIES-1:0] candidate_onehot;
  logic               close_request;
  logic               sequencer_close;
  logic               close_now;
  logic [4:0]         close_index;
  logic [ENTRIES-1:0] close_onehot;
  logic [ENTRIES-1:0] available;
  logic [ENTRIES-1:0] wanted;
  logic [ENTRIES-1:0] after_pointer;
  logic               wanted_any;
  logic [4:0]         wanted_index;
  logic               later_any;
  logic [4:0]         later_index;
  logic               open_any;
  logic [4:0]         open_index;

  punata_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (writeback_allocate),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_writeback_line <= writeback_line;
  end

  assign first_writeback_match = first_writeback_valid & probe_match(probe_mode, probe_line, first_writeback_line);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_writeback_valid <= 1'b0;
      first_writeback_fence_tag <= 1'b0;
      first_writeback_change_tag <= 1'b0;
    end else begin
      first_writeback_valid <= writeback_allocate;
      first_writeback_fence_tag <= writeback_fence_tag;
      first_writeback_change_tag <= writeback_change_tag;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_writeback_cam
    assign writeback_hit[e] = entry_open[e] & (entry_line[e] == first_writeback_line);
    assign candidate_onehot[e] = candidate_index == 5'(e);
  end

  always_comb begin
    writeback_close_index = 5'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (writeback_hit[e]) begin
        writeback_close_index = 5'(e);
      end
    end
  end

  assign after_pointer = {ENTRIES{1'b1}} << rotate_pointer;
  assign writeback_close = first_writeback_valid & (|writeback_hit);
  assign close_request = candidate_valid & (|(candidate_onehot & entry_open)) & alloc_ready;
  assign sequencer_close = close_request & !first_writeback_valid;
  assign close_now = writeback_close | sequencer_close;
  assign close_index = writeback_close ? writeback_close_index : candidate_index;
  assign close_onehot = writeback_close ? writeback_hit : (sequencer_close ? candidate_onehot : '0);

  // next candidate
  assign available = entry_open & ~(candidate_valid ? candidate_onehot : '0);
  assign wanted = available & (entry_fence_tag | entry_change_tag | entry_flush);
  // open_count drops two edges after a close, so the closes still in flight come off here
  assign pressure = open_count > 6'(ENTRIES - SPARE_ENTRIES) + {5'd0, closed_last} + {5'd0, close_now};

  always_comb begin
    wanted_any = 1'b0;
    wanted_index = 5'd0;
    later_any = 1'b0;
    later_index = 5'd0;
    open_any = 1'b0;
    open_index = 5'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (wanted[e]) begin
        wanted_any = 1'b1;
        wanted_index = 5'(e);
      end
      if (available[e] & after_pointer[e]) begin
        later_any = 1'b1;
        later_index = 5'(e);
      end
      if (available[e]) begin
        open_any = 1'b1;
        open_index = 5'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_turn <= 1'b0;
      rotate_pointer <= 5'd0;
      open_count <= 6'd0;
      closed_last <= 1'b0;
      candidate_valid <= 1'b0;
      candidate_tagged <= 1'b0;
      candidate_index <= 5'd0;
    end else begin
      close_turn <= close_request & first_writeback_valid;
      if (sequencer_close & !candidate_tagged) begin
        rotate_pointer <= (32'(candidate_index) == ENTRIES - 1) ? 5'd0 : candidate_index + 5'd1;
      end
      closed_last <= close_now;
      open_count <= open_count + {5'd0, landing_allocate} - {5'd0, closed_last};
      candidate_valid <= wanted_any | (pressure & open_any);
      candidate_tagged <= wanted_any;
      candidate_index <= wanted_any ? wanted_index : (later_any ? later_index : open_index);
    end
  end

  // ---------------------------------------------------------------- slot requests

  logic       request_close_valid;
  logic [4:0] request_close_index;
  logic       request_writeback_valid;
  logic       request_writeback_fence_tag;
  logic       request_writeback_change_tag;
  logic       request_close_match;
  logic       request_writeback_match;
  logic       request_clk;
  logic [4:0] slot_close_index;

  punata_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (close_now | first_writeback_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    alloc_close_line <= first_writeback_valid ? first_writeback_line : entry_line[candidate_index];
    alloc_writeback_line <= first_writeback_line;
    request_close_index <= close_index;
  end

  assign request_close_match = request_close_valid & probe_match(probe_mode, probe_line, alloc_close_line);
  assign request_writeback_match = request_writeback_valid & probe_match(probe_mode, probe_line, alloc_writeback_line);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_close_valid <= 1'b0;
      request_writeback_valid <= 1'b0;
      request_writeback_fence_tag <= 1'b0;
      request_writeback_change_tag <= 1'b0;
      slot_close_index <= 5'd0;
    end else begin
      request_close_valid <= close_now;
      request_writeback_valid <= first_writeback_valid;
      request_writeback_fence_tag <= first_writeback_fence_tag | (probe_fence & first_writeback_match);
      request_writeback_change_tag <= first_writeback_change_tag | (probe_change & first_writeback_match);
      slot_close_index <= request_close_index;
    end
  end

  assign alloc_close_valid = request_close_valid;
  assign alloc_writeback_valid = request_writeback_valid;
  assign alloc_writeback_fence_tag = request_writeback_fence_tag | (probe_fence & request_writeback_match);
  assign alloc_writeback_change_tag = request_writeback_change_tag | (probe_change & request_writeback_match);

  // ---------------------------------------------------------------- drain order

  // Closed entries queue for the drain in closing order, each with its slot, which the east side
  // returns two cycles after the close. The head waits in its own register.
  logic [12:0] order_value [32];
  logic [4:0]  order_write_pointer;
  logic [4:0]  order_read_pointer;
  logic [5:0]  order_count;
  logic        order_pop;
  logic        head_valid;
  logic [4:0]  head_entry;
  logic [5:0]  head_slot;
  logic [1:0]  head_beats;
  logic [37:0] head_line;
  logic        drain_start;
  logic        second_pending;
  logic [2:0]  drain_credits;
  logic [1:0]  beats_needed;
  logic        head_clk;

  assign beats_needed = {1'b0, head_beats[0]} + {1'b0, head_beats[1]};
  assign drain_start = head_valid & !second_pending & !slot_wait[head_slot] & ({1'b0, drain_credits} >= {2'b0, beats_needed});
  assign order_pop = (order_count != 6'd0) & (!head_valid | drain_start);
  assign head_line = entry_line[head_entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write_pointer <= 5'd0;
      order_read_pointer <= 5'd0;
      order_count <= 6'd0;
      head_valid <= 1'b0;
      for (int o = 0; o < 32; o++) begin
        order_value[o] <= '0;
      end
    end else begin
      order_count <= order_count + {5'd0, alloc_close_slot_valid} - {5'd0, order_pop};
      if (alloc_close_slot_valid) begin
        order_value[order_write_pointer] <= {slot_close_index, alloc_close_slot, entry_beats[slot_close_index]};
        order_write_pointer <= order_write_pointer + 5'd1;
      end
      if (order_pop) begin
        order_read_pointer <= order_read_pointer + 5'd1;
      end
      if (order_pop) begin
        head_valid <= 1'b1;
      end else if (drain_start) begin
        head_valid <= 1'b0;
      end
    end
  end

  punata_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (order_pop),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {head_entry, head_slot, head_beats} <= order_value[order_read_pointer];
  end

  // ---------------------------------------------------------------- entries

  logic [4:0] second_entry;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        allocate_here;
    logic        line_clk;
    logic        freed;
    logic [37:0] entry_line_entry;

    assign allocate_here = landing_allocate & free_first[e];
    assign freed = (drain_start & (head_entry == 5'(e)) & (beats_needed == 2'd1)) | (second_pending & (second_entry == 5'(e)));

    punata_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (allocate_here),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      entry_line_entry <= landing_line;
    end

    assign entry_line[e] = entry_line_entry;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
        entry_open[e] <= 1'b0;
        entry_beats[e] <= 2'd0;
        entry_fence_tag[e] <= 1'b0;
        entry_change_tag[e] <= 1'b0;
        entry_flush[e] <= 1'b0;
      end else begin
        if (allocate_here) begin
          entry_valid[e] <= 1'b1;
          entry_open[e] <= 1'b1;
          entry_beats[e] <= landing_half ? 2'b10 : 2'b01;
          entry_fence_tag[e] <= landing_fence_tag | (probe_fence & landing_match);
          entry_change_tag[e] <= landing_change_tag | (probe_change & landing_match);
          entry_flush[e] <= 1'b0;
        end else begin
          if (land[e]) begin
            entry_beats[e] <= entry_beats[e] | (landing_half ? 2'b10 : 2'b01);
          end
          if ((land[e] & (landing_fence_tag | (probe_fence & landing_match))) | (probe_fence & entry_match[e])) begin
            entry_fence_tag[e] <= 1'b1;
          end
          if ((land[e] & (landing_change_tag | (probe_change & landing_match))) | (probe_change & entry_match[e])) begin
            entry_change_tag[e] <= 1'b1;
          end
          // A classify request of the line sends the open entry east, so its response can follow.
          if (probe_classify & entry_match[e]) begin
            entry_flush[e] <= 1'b1;
          end
          if (close_onehot[e]) begin
            entry_open[e] <= 1'b0;
          end
          if (freed) begin
            entry_valid[e] <= 1'b0;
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

  assign beat_mask = row_strb;
  assign valid_wdata = row_half ? {beat_mask, 32'd0} : {32'd0, beat_mask};
  assign valid_wmask = row_allocate ? 64'hFFFF_FFFF_FFFF_FFFF : valid_wdata;

  for (genvar k = 0; k < 4; k++) begin : g_data
    logic [63:0] mask;

    for (genvar j = 0; j < 8; j++) begin : g_byte
      assign mask[8 * j +: 8] = {8{row_strb[8 * k + j]}};
    end

    punata_rf_64x64 u_data (
      .clk   (clk),
      .wen   (row_valid),
      .waddr ({row_index, row_half}),
      .wdata (row_data[64 * k +: 64]),
      .wmask (mask),
      .ren   (read_enable),
      .raddr ({read_entry, read_half}),
      .rdata (data_rdata[k])
    );
  end

  punata_rf_64x64 u_byte_valid (
    .clk   (clk),
    .wen   (row_valid),
    .waddr ({1'b0, row_index}),
    .wdata (valid_wdata),
    .wmask (valid_wmask),
    .ren   (read_enable),
    .raddr ({1'b0, read_entry}),
    .rdata (valid_rdata)
  );

  // ---------------------------------------------------------------- drain reads

  logic        out_valid;
  logic        out_first;
  logic        out_last;
  logic        out_half;
  logic [5:0]  out_slot;
  logic [37:0] out_line;
  logic        out_length;
  logic [63:0] held_valid;
  logic        out_clk;
  logic [5:0]  second_slot;
  logic [37:0] second_line;
  logic        second_clk;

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
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_first <= !second_pending;
    out_last <= second_pending | (beats_needed == 2'd1);
    out_half <= read_half;
    out_slot <= second_pending ? second_slot : head_slot;
    out_line <= second_pending ? second_line : head_line;
    out_length <= !second_pending & (beats_needed == 2'd2);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= read_enable;
    end
  end

  punata_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (drain_start),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_slot <= head_slot;
    second_line <= head_line;
  end

  // A closed entry keeps its tags until its last row is read and hands them to its slot in the
  // cycle after, reading them from the freed entry, whose tags stay until it is allocated
  // again. A probe from the read on meets the slot itself.
  logic       freed_last;
  logic [4:0] freed_entry;
  logic [5:0] freed_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_last <= 1'b0;
      freed_entry <= 5'd0;
      freed_slot <= 6'd0;
    end else begin
      freed_last <= (drain_start & (beats_needed == 2'd1)) | second_pending;
      freed_entry <= second_pending ? second_entry : head_entry;
      freed_slot <= second_pending ? second_slot : head_slot;
    end
  end

  assign drain_tag_fence = entry_fence_tag[freed_entry];
  assign drain_tag_change = entry_change_tag[freed_entry];
  assign drain_tag_valid = freed_last & (drain_tag_fence | drain_tag_change);
  assign drain_tag_slot = freed_slot;

  // The byte-valid row is read once per entry, with its first beat.
  logic held_clk;

  punata_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (out_valid & out_first),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_valid <= valid_rdata;
  end

  logic [63:0] beat_valid_row;

  assign beat_valid_row = out_first ? valid_rdata : held_valid;
  assign drain_valid = out_valid;
  assign drain_data = {data_rdata[3], data_rdata[2], data_rdata[1], data_rdata[0]};
  assign drain_strb = out_half ? beat_valid_row[63:32] : beat_valid_row[31:0];
  assign drain_last = out_last;
  assign drain_first = out_first;
  assign drain_slot = out_slot;
  assign drain_address = {out_line, out_half, 5'd0};
  assign drain_length = out_length;

  // ---------------------------------------------------------------- probe

  logic probe_any;
  logic change_any;
  logic fence_any;

  assign probe_any = (|entry_match) | landing_match | first_writeback_match | request_close_match | request_writeback_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_hit <= 1'b0;
    end else begin
      probe_hit <= probe_valid & (probe_kind == PROBE_CLASSIFY) & probe_any;
    end
  end

  assign change_any = (drain_tag_valid & drain_tag_change) | (|(entry_valid & entry_change_tag)) | (landing_valid & landing_change_tag) | (first_writeback_valid & first_writeback_change_tag) | (request_writeback_valid & request_writeback_change_tag);
  assign fence_any = (drain_tag_valid & drain_tag_fence) | (|(entry_valid & entry_fence_tag)) | (landing_valid & landing_fence_tag) | (first_writeback_valid & first_writeback_fence_tag) | (request_writeback_valid & request_writeback_fence_tag);
  assign change_tags_any = change_any;
  assign fence_tags_any = fence_any;

endmodule
