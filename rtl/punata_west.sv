// West port registers. Every west input stream lands in a two-entry skid FIFO, so each ready
// is a register and a stream still moves one beat per cycle. The writeback and store-through
// FIFOs count how many beats of the other stream are older, which lets the write path and the
// merge buffer keep same-line writes in acceptance order. Their entries also carry the change
// and fence tags that reclassification and releases wait on, and they answer the line probe.
module punata_west
  import punata_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         ls_block,
  input  logic         fence_tag_writebacks,
  input  logic         fence_tag_answers,

  // write path port
  input  logic         l2_wr_valid,
  output logic         l2_wr_ready,
  input  logic [43:5]  l2_wr_addr,
  input  logic [255:0] l2_wr_data,
  input  logic [31:0]  l2_wr_strb,
  input  logic         l2_wr_last,
  input  logic         l2_wr_answer,

  // store-through port
  input  logic         l2_st_valid,
  output logic         l2_st_ready,
  input  logic [43:5]  l2_st_addr,
  input  logic [255:0] l2_st_data,
  input  logic [31:0]  l2_st_strb,
  input  logic         l2_st_last,

  // classify request port
  input  logic         l2_cls_req_valid,
  output logic         l2_cls_req_ready,
  input  logic [37:0]  l2_cls_req_line,
  input  logic [3:0]   l2_cls_req_id,
  input  logic         l2_cls_req_fill,
  input  logic [3:0]   l2_cls_req_way,

  // line-state port
  input  logic         l2_ls_valid,
  output logic         l2_ls_ready,
  input  logic [10:0]  l2_ls_set,
  input  logic [3:0]   l2_ls_way,
  input  logic [1:0]   l2_ls_op,
  input  logic         l2_ls_sw,
  input  logic         l2_ls_answer,
  input  logic         l2_ls_page_answer,

  // writeback head, toward the write path
  output logic         wr_head_valid,
  output logic [37:0]  wr_head_line,
  output logic         wr_head_half,
  output logic [255:0] wr_head_data,
  output logic [31:0]  wr_head_strb,
  output logic         wr_head_last,
  output logic         wr_head_first,
  output logic         wr_head_fence_tag,
  output logic         wr_head_change_tag,
  output logic         wr_head_block,
  input  logic         wr_pop,

  // writeback entries in age order, for the store check in the merge buffer
  output logic [1:0]   wr_entry_valid,
  output logic [1:0]   wr_entry_first,
  output logic [37:0]  wr_entry_line [2],

  // store-through head, toward the merge buffer
  output logic         st_head_valid,
  output logic [37:0]  st_head_line,
  output logic         st_head_half,
  output logic [255:0] st_head_data,
  output logic [31:0]  st_head_strb,
  output logic         st_head_fence_tag,
  output logic         st_head_change_tag,
  output logic [1:0]   st_head_older_writebacks,
  input  logic         st_pop,

  // merge buffer's first stage, the oldest store not yet merged
  input  logic         merge_stage_valid,
  input  logic [37:0]  merge_stage_line,
  input  logic         store_landed,

  // classify head
  output logic         cls_head_valid,
  output logic [37:0]  cls_head_line,
  output logic [3:0]   cls_head_id,
  output logic         cls_head_fill,
  output logic [3:0]   cls_head_way,
  input  logic         cls_pop,

  // line-state head
  output logic         ls_head_valid,
  output logic [10:0]  ls_head_set,
  output logic [3:0]   ls_head_way,
  output logic [1:0]   ls_head_op,
  output logic         ls_head_sw,
  output logic         ls_head_page_answer,
  input  logic         ls_pop,
  output logic         ls_empty,

  // accepted writes, one cycle after the edge
  output logic         wr_accept_valid,
  output logic [37:0]  wr_accept_line,
  output logic         st_accept_valid,
  output logic [37:0]  st_accept_line,

  // answers and counts
  output logic         wr_line_answer,
  output logic         ls_line_answer,
  output logic         ls_page_answer,
  output logic         ev_writeback,
  output logic         ev_store,

  // probe bus
  input  logic         probe_valid,
  input  logic [1:0]   probe_kind,
  input  logic [1:0]   probe_mode,
  input  logic [37:0]  probe_line,
  output logic         probe_hit,
  output logic         change_tags_any,
  output logic         fence_tags_any
);

  // ---------------------------------------------------------------- writeback FIFO

  logic         wr_push;
  logic [1:0]   wr_count;
  logic         wr_write_pointer;
  logic         wr_read_pointer;
  logic         wr_in_line;
  logic         wr_valid [2];
  logic         wr_first [2];
  logic         wr_fence_tag [2];
  logic         wr_change_tag [2];
  logic [1:0]   wr_older_stores [2];
  logic [37:0]  wr_line [2];
  logic         wr_half [2];
  logic [255:0] wr_data [2];
  logic [31:0]  wr_strb [2];
  logic         wr_last [2];
  logic         wr_match [2];
  logic         wb_allocates;
  logic [1:0]   wr_first_count;
  logic [1:0]   wr_count_next;

  assign wr_push = l2_wr_valid & l2_wr_ready;
  assign wr_count_next = wr_count + {1'b0, wr_push} - {1'b0, wr_pop};
  assign wb_allocates = wr_pop & wr_head_first;

  // store path occupancy seen by a new writeback
  logic [1:0] st_count;
  logic [1:0] store_path_count;
  logic [1:0] store_path_next;
  logic       st_push;

  assign store_path_count = st_count + {1'b0, merge_stage_valid};
  assign store_path_next = store_path_count + {1'b0, st_push} - {1'b0, store_landed};

  for (genvar i = 0; i < 2; i++) begin : g_wr_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = wr_push & (wr_write_pointer == 1'(i));

    punata_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [37:0] wr_line_entry;
    logic wr_half_entry;
    logic [255:0] wr_data_entry;
    logic [31:0] wr_strb_entry;
    logic wr_last_entry;

    always_ff @(posedge entry_clk) begin
      wr_line_entry <= l2_wr_addr[43:6];
      wr_half_entry <= l2_wr_addr[5];
      wr_data_entry <= l2_wr_data;
      wr_strb_entry <= l2_wr_strb;
      wr_last_entry <= l2_wr_last;
    end

    assign wr_line[i] = wr_line_entry;
    assign wr_half[i] = wr_half_entry;
    assign wr_data[i] = wr_data_entry;
    assign wr_strb[i] = wr_strb_entry;
    assign wr_last[i] = wr_last_entry;

    assign wr_match[i] = wr_valid[i] & probe_match(probe_mode, probe_line, wr_line[i]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wr_valid[i] <= 1'b0;
        wr_first[i] <= 1'b0;
        wr_fence_tag[i] <= 1'b0;
        wr_change_tag[i] <= 1'b0;
        wr_older_stores[i] <= 2'd0;
      end else if (entry_load) begin
        wr_valid[i] <= 1'b1;
        wr_first[i] <= !wr_in_line;
        wr_fence_tag[i] <= fence_tag_writebacks | (fence_tag_answers & l2_wr_answer);
        wr_change_tag[i] <= 1'b0;
        wr_older_stores[i] <= store_path_next;
      end else begin
        if (wr_pop & (wr_read_pointer == 1'(i))) begin
          wr_valid[i] <= 1'b0;
        end
        if (probe_valid & (probe_kind == PROBE_FENCE) & wr_match[i]) begin
          wr_fence_tag[i] <= 1'b1;
        end
        if (probe_valid & (probe_kind == PROBE_CHANGE) & wr_match[i]) begin
          wr_change_tag[i] <= 1'b1;
        end
        if (store_landed & (wr_older_stores[i] != 2'd0)) begin
          wr_older_stores[i] <= wr_older_stores[i] - 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_count <= 2'd0;
      wr_write_pointer <= 1'b0;
      wr_read_pointer <= 1'b0;
      wr_in_line <= 1'b0;
      l2_wr_ready <= 1'b0;
    end else begin
      wr_count <= wr_count_next;
      if (wr_push) begin
        wr_write_pointer <= !wr_write_pointer;
        wr_in_line <= !l2_wr_last;
      end
      if (wr_pop) begin
        wr_read_pointer <= !wr_read_pointer;
      end
      l2_wr_ready <= enable & (wr_count_next != 2'd2);
    end
  end

  // head
  assign wr_head_valid = wr_count != 2'd0;
  assign wr_head_line = wr_line[wr_read_pointer];
  assign wr_head_half = wr_half[wr_read_pointer];
  assign wr_head_data = wr_data[wr_read_pointer];
  assign wr_head_strb = wr_strb[wr_read_pointer];
  assign wr_head_last = wr_last[wr_read_pointer];
  assign wr_head_first = wr_first[wr_read_pointer];
  assign wr_head_fence_tag = wr_fence_tag[wr_read_pointer] | (probe_valid & (probe_kind == PROBE_FENCE) & wr_match[wr_read_pointer]);
  assign wr_head_change_tag = wr_change_tag[wr_read_pointer] | (probe_valid & (probe_kind == PROBE_CHANGE) & wr_match[wr_read_pointer]);

  // entries in age order
  assign wr_entry_valid[0] = wr_valid[wr_read_pointer];
  assign wr_entry_valid[1] = wr_valid[!wr_read_pointer];
  assign wr_entry_first[0] = wr_first[wr_read_pointer];
  assign wr_entry_first[1] = wr_first[!wr_read_pointer];
  assign wr_entry_line[0] = wr_line[wr_read_pointer];
  assign wr_entry_line[1] = wr_line[!wr_read_pointer];

  // ---------------------------------------------------------------- store-through FIFO

  logic         st_write_pointer;
  logic         st_read_pointer;
  logic         st_valid [2];
  logic         st_fence_tag [2];
  logic         st_change_tag [2];
  logic [1:0]   st_older_writebacks [2];
  logic [37:0]  st_line [2];
  logic         st_half [2];
  logic [255:0] st_data [2];
  logic [31:0]  st_strb [2];
  logic         st_match [2];
  logic [1:0]   st_count_next;
  logic [1:0]   older_writebacks_new;

  assign st_push = l2_st_valid & l2_st_ready;
  assign st_count_next = st_count + {1'b0, st_push} - {1'b0, st_pop};

  // A store accepted on the same edge as a writeback counts as older than it.
  assign wr_first_count = {1'b0, wr_valid[0] & wr_first[0]} + {1'b0, wr_valid[1] & wr_first[1]};
  assign older_writebacks_new = wr_first_count - {1'b0, wb_allocates};

  for (genvar i = 0; i < 2; i++) begin : g_st_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = st_push & (st_write_pointer == 1'(i));

    punata_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [37:0] st_line_entry;
    logic st_half_entry;
    logic [255:0] st_data_entry;
    logic [31:0] st_strb_entry;

    always_ff @(posedge entry_clk) begin
      st_line_entry <= l2_st_addr[43:6];
      st_half_entry <= l2_st_addr[5];
      st_data_entry <= l2_st_data;
      st_strb_entry <= l2_st_strb;
    end

    assign st_line[i] = st_line_entry;
    assign st_half[i] = st_half_entry;
    assign st_data[i] = st_data_entry;
    assign st_strb[i] = st_strb_entry;

    assign st_match[i] = st_valid[i] & probe_match(probe_mode, probe_line, st_line[i]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        st_valid[i] <= 1'b0;
        st_fence_tag[i] <= 1'b0;
        st_change_tag[i] <= 1'b0;
        st_older_writebacks[i] <= 2'd0;
      end else if (entry_load) begin
        st_valid[i] <= 1'b1;
        st_fence_tag[i] <= 1'b0;
        st_change_tag[i] <= 1'b0;
        st_older_writebacks[i] <= older_writebacks_new;
      end else begin
        if (st_pop & (st_read_pointer == 1'(i))) begin
          st_valid[i] <= 1'b0;
        end
        if (probe_valid & (probe_kind == PROBE_FENCE) & st_match[i]) begin
          st_fence_tag[i] <= 1'b1;
        end
        if (probe_valid & (probe_kind == PROBE_CHANGE) & st_match[i]) begin
          st_change_tag[i] <= 1'b1;
        end
        if (wb_allocates & (st_older_writebacks[i] != 2'd0)) begin
          st_older_writebacks[i] <= st_older_writebacks[i] - 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_count <= 2'd0;
      st_write_pointer <= 1'b0;
      st_read_pointer <= 1'b0;
      l2_st_ready <= 1'b0;
    end else begin
      st_count <= st_count_next;
      if (st_push) begin
        st_write_pointer <= !st_write_pointer;
      end
      if (st_pop) begin
        st_read_pointer <= !st_read_pointer;
      end
      l2_st_ready <= enable & (st_count_next != 2'd2);
    end
  end

  // head
  assign st_head_valid = st_count != 2'd0;
  assign st_head_line = st_line[st_read_pointer];
  assign st_head_half = st_half[st_read_pointer];
  assign st_head_data = st_data[st_read_pointer];
  assign st_head_strb = st_strb[st_read_pointer];
  assign st_head_fence_tag = st_fence_tag[st_read_pointer] | (probe_valid & (probe_kind == PROBE_FENCE) & st_match[st_read_pointer]);
  assign st_head_change_tag = st_change_tag[st_read_pointer] | (probe_valid & (probe_kind == PROBE_CHANGE) & st_match[st_read_pointer]);
  assign st_head_older_writebacks = st_older_writebacks[st_read_pointer];

  // ---------------------------------------------------------------- older same-line stores

  // The writeback at the head may close its line's merge entry only after every older store
  // of that line has merged. The store path in age order is the merge stage, then the FIFO.
  logic [1:0] head_older;
  logic [1:0] rank_first;
  logic [1:0] rank_second;
  logic       block_merge_stage;
  logic       block_first;
  logic       block_second;

  assign head_older = wr_older_stores[wr_read_pointer];
  assign rank_first = {1'b0, merge_stage_valid} + 2'd1;
  assign rank_second = {1'b0, merge_stage_valid} + 2'd2;
  assign block_merge_stage = merge_stage_valid & (head_older != 2'd0) & (merge_stage_line == wr_head_line);
  assign block_first = st_valid[st_read_pointer] & (head_older >= rank_first) & (st_line[st_read_pointer] == wr_head_line);
  assign block_second = st_valid[!st_read_pointer] & (head_older >= rank_second) & (st_line[!st_read_pointer] == wr_head_line);
  assign wr_head_block = block_merge_stage | block_first | block_second;

  // ---------------------------------------------------------------- classify FIFO

  logic        cls_push;
  logic [1:0]  cls_count;
  logic [1:0]  cls_count_next;
  logic        cls_write_pointer;
  logic        cls_read_pointer;
  logic [37:0] cls_line [2];
  logic [3:0]  cls_id [2];
  logic        cls_fill [2];
  logic [3:0]  cls_way [2];

  assign cls_push = l2_cls_req_valid & l2_cls_req_ready;
  assign cls_count_next = cls_count + {1'b0, cls_push} - {1'b0, cls_pop};

  for (genvar i = 0; i < 2; i++) begin : g_cls_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = cls_push & (cls_write_pointer == 1'(i));

    punata_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [37:0] cls_line_entry;
    logic [3:0] cls_id_entry;
    logic cls_fill_entry;
    logic [3:0] cls_way_entry;

    always_ff @(posedge entry_clk) begin
      cls_line_entry <= l2_cls_req_line;
      cls_id_entry <= l2_cls_req_id;
      cls_fill_entry <= l2_cls_req_fill;
      cls_way_entry <= l2_cls_req_way;
    end

    assign cls_line[i] = cls_line_entry;
    assign cls_id[i] = cls_id_entry;
    assign cls_fill[i] = cls_fill_entry;
    assign cls_way[i] = cls_way_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cls_count <= 2'd0;
      cls_write_pointer <= 1'b0;
      cls_read_pointer <= 1'b0;
      l2_cls_req_ready <= 1'b0;
    end else begin
      cls_count <= cls_count_next;
      if (cls_push) begin
        cls_write_pointer <= !cls_write_pointer;
      end
      if (cls_pop) begin
        cls_read_pointer <= !cls_read_pointer;
      end
      l2_cls_req_ready <= enable & (cls_count_next != 2'd2);
    end
  end

  assign cls_head_valid = cls_count != 2'd0;
  assign cls_head_line = cls_line[cls_read_pointer];
  assign cls_head_id = cls_id[cls_read_pointer];
  assign cls_head_fill = cls_fill[cls_read_pointer];
  assign cls_head_way = cls_way[cls_read_pointer];

  // ---------------------------------------------------------------- line-state FIFO

  logic        ls_push;
  logic [1:0]  ls_count;
  logic [1:0]  ls_count_next;
  logic        ls_write_pointer;
  logic        ls_read_pointer;
  logic [10:0] ls_set [2];
  logic [3:0]  ls_way [2];
  logic [1:0]  ls_op [2];
  logic        ls_sw [2];
  logic        ls_page [2];

  assign ls_push = l2_ls_valid & l2_ls_ready;
  assign ls_count_next = ls_count + {1'b0, ls_push} - {1'b0, ls_pop};

  for (genvar i = 0; i < 2; i++) begin : g_ls_entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ls_set[i] <= '0;
        ls_way[i] <= '0;
        ls_op[i] <= '0;
        ls_sw[i] <= 1'b0;
        ls_page[i] <= 1'b0;
      end else if (ls_push & (ls_write_pointer == 1'(i))) begin
        ls_set[i] <= l2_ls_set;
        ls_way[i] <= l2_ls_way;
        ls_op[i] <= l2_ls_op;
        ls_sw[i] <= l2_ls_sw;
        ls_page[i] <= l2_ls_page_answer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ls_count <= 2'd0;
      ls_write_pointer <= 1'b0;
      ls_read_pointer <= 1'b0;
      l2_ls_ready <= 1'b0;
    end else begin
      ls_count <= ls_count_next;
      if (ls_push) begin
        ls_write_pointer <= !ls_write_pointer;
      end
      if (ls_pop) begin
        ls_read_pointer <= !ls_read_pointer;
      end
      l2_ls_ready <= enable & !ls_block & (ls_count_next != 2'd2);
    end
  end

  assign ls_head_valid = ls_count != 2'd0;
  assign ls_head_set = ls_set[ls_read_pointer];
  assign ls_head_way = ls_way[ls_read_pointer];
  assign ls_head_op = ls_op[ls_read_pointer];
  assign ls_head_sw = ls_sw[ls_read_pointer];
  assign ls_head_page_answer = ls_page[ls_read_pointer];
  assign ls_empty = ls_count == 2'd0;

  // ---------------------------------------------------------------- accepted writes and answers

  logic accept_clk;

  punata_clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (wr_push | st_push),
    .test_enable (scan_en),
    .gated_clk   (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    wr_accept_line <= l2_wr_addr[43:6];
    st_accept_line <= l2_st_addr[43:6];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_accept_valid <= 1'b0;
      st_accept_valid <= 1'b0;
      wr_line_answer <= 1'b0;
      ls_line_answer <= 1'b0;
      ls_page_answer <= 1'b0;
      ev_writeback <= 1'b0;
      ev_store <= 1'b0;
    end else begin
      wr_accept_valid <= wr_push;
      st_accept_valid <= st_push;
      wr_line_answer <= wr_push & l2_wr_last & l2_wr_answer;
      ls_line_answer <= ls_push & l2_ls_answer & !l2_ls_page_answer;
      ls_page_answer <= ls_push & l2_ls_page_answer;
      ev_writeback <= wr_push & l2_wr_last;
      ev_store <= st_push & l2_st_last;
    end
  end

  // ---------------------------------------------------------------- probe

  logic probe_any;
  logic change_any;
  logic fence_any;

  assign probe_any = wr_match[0] | wr_match[1] | st_match[0] | st_match[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_hit <= 1'b0;
    end else begin
      probe_hit <= probe_valid & (probe_kind == PROBE_CLASSIFY) & probe_any;
    end
  end

  assign change_any = (wr_valid[0] & wr_change_tag[0]) | (wr_valid[1] & wr_change_tag[1]) | (st_valid[0] & st_change_tag[0]) | (st_valid[1] & st_change_tag[1]);
  assign fence_any = (wr_valid[0] & wr_fence_tag[0]) | (wr_valid[1] & wr_fence_tag[1]) | (st_valid[0] & st_fence_tag[0]) | (st_valid[1] & st_fence_tag[1]);
  assign change_tags_any = change_any;
  assign fence_tags_any = fence_any;

endmodule
