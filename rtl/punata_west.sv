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
  output logic         writeback_allocated,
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

  // fill installs, in the cycle before the edge that loads their response
  input  logic         install_valid,
  input  logic [10:0]  install_set,
  input  logic [3:0]   install_way,
  input  logic         install_sw,
  output logic         install_room,

  // tracker update head
  output logic         update_head_valid,
  output logic [10:0]  update_head_set,
  output logic [3:0]   update_head_way,
  output logic [1:0]   update_head_op,
  output logic         update_head_sw,
  output logic         update_head_page_answer,
  input  logic         update_pop,
  output logic         update_empty,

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
  logic [2:0]   wr_older_stores [2];
  logic [37:0]  wr_line [2];
  logic         wr_half [2];
  logic [255:0] wr_data [2];
  logic [31:0]  wr_strb [2];
  logic         wr_last [2];
  logic         wr_match [2];
  logic         writeback_allocates;
  logic [1:0]   wr_first_count;
  logic [1:0]   wr_count_next;

  assign wr_push = l2_wr_valid & l2_wr_ready;
  assign wr_count_next = wr_count + {1'b0, wr_push} - {1'b0, wr_pop};
  assign writeback_allocates = wr_pop & wr_head_first;

  // Each stream counts the other's older beats down one cycle late, which only delays it.
  logic store_landed_late;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_allocated <= 1'b0;
      store_landed_late <= 1'b0;
    end else begin
      writeback_allocated <= writeback_allocates;
      store_landed_late <= store_landed;
    end
  end

  // Stores older than a new writeback: those not yet merged, and the second beat of a
  // store-through whose first beat came at or before the writeback's edge.
  logic [1:0] st_count;
  logic [2:0] store_path_count;
  logic [2:0] older_stores_new;
  logic       st_push;
  logic       st_in_line;
  logic       st_in_line_next;

  assign store_path_count = {1'b0, st_count} + {2'b0, merge_stage_valid};
  assign st_in_line_next = st_push ? !l2_st_last : st_in_line;
  assign older_stores_new = store_path_count + {2'b0, st_push} + {2'b0, st_in_line_next};

  for (genvar i = 0; i < 2; i++) begin : g_wr_entry
    logic         entry_load;
    logic         entry_clk;
    logic [37:0]  wr_line_entry;
    logic         wr_half_entry;
    logic [255:0] wr_data_entry;
    logic [31:0]  wr_strb_entry;
    logic         wr_last_entry;

    assign entry_load = wr_push & (wr_write_pointer == 1'(i));

    punata_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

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
        wr_older_stores[i] <= 3'd0;
      end else if (entry_load) begin
        wr_valid[i] <= 1'b1;
        wr_first[i] <= !wr_in_line;
        wr_fence_tag[i] <= fence_tag_writebacks | (fence_tag_answers & l2_wr_answer);
        wr_change_tag[i] <= 1'b0;
        wr_older_stores[i] <= older_stores_new;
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
        if (store_landed_late & (wr_older_stores[i] != 3'd0)) begin
          wr_older_stores[i] <= wr_older_stores[i] - 3'd1;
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

  // A store accepted on the same edge as a writeback counts as older than it, and the second
  // beat of a transfer keeps the place of the first.
  logic [1:0] transfer_older;

  assign wr_first_count = {1'b0, wr_valid[0] & wr_first[0]} + {1'b0, wr_valid[1] & wr_first[1]};
  assign older_writebacks_new = st_in_line ? (transfer_older - {1'b0, writeback_allocated & (transfer_older != 2'd0)}) : wr_first_count;

  // A snapshot that finds the first beat of a transfer also covers its second beat, which may
  // still be on its way. The pending tags hold the snapshot open until that beat arrives, and
  // the beat enters the FIFO with them.
  logic        transfer_clk;
  logic [37:0] transfer_line;
  logic        transfer_match;
  logic        transfer_fence_tag;
  logic        transfer_change_tag;
  logic        transfer_fence_now;
  logic        transfer_change_now;

  punata_clock_gate u_transfer_gate (
    .clk         (clk),
    .enable      (st_push & !st_in_line),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer_line <= l2_st_addr[43:6];
  end

  assign transfer_match = probe_valid & st_in_line & probe_match(probe_mode, probe_line, transfer_line);
  assign transfer_fence_now = st_in_line & (transfer_fence_tag | (transfer_match & (probe_kind == PROBE_FENCE)));
  assign transfer_change_now = st_in_line & (transfer_change_tag | (transfer_match & (probe_kind == PROBE_CHANGE)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_fence_tag <= 1'b0;
      transfer_change_tag <= 1'b0;
    end else begin
      transfer_fence_tag <= st_in_line_next & transfer_fence_now;
      transfer_change_tag <= st_in_line_next & transfer_change_now;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_st_entry
    logic         entry_load;
    logic         entry_clk;
    logic [37:0]  st_line_entry;
    logic         st_half_entry;
    logic [255:0] st_data_entry;
    logic [31:0]  st_strb_entry;

    assign entry_load = st_push & (st_write_pointer == 1'(i));

    punata_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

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
        st_fence_tag[i] <= transfer_fence_now;
        st_change_tag[i] <= transfer_change_now;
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
        if (writeback_allocated & (st_older_writebacks[i] != 2'd0)) begin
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
      st_in_line <= 1'b0;
      transfer_older <= 2'd0;
      l2_st_ready <= 1'b0;
    end else begin
      st_count <= st_count_next;
      st_in_line <= st_in_line_next;
      if (st_push) begin
        st_write_pointer <= !st_write_pointer;
        transfer_older <= older_writebacks_new;
      end else if (writeback_allocated & (transfer_older != 2'd0)) begin
        transfer_older <= transfer_older - 2'd1;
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
  // of that line has merged. The store path in age order is the merge buffer's landing stage,
  // then the FIFO.
  logic [2:0] head_older;
  logic [2:0] rank_first;
  logic [2:0] rank_second;
  logic       block_pending;
  logic       block_merge_stage;
  logic       block_first;
  logic       block_second;

  // an older beat not yet accepted blocks whatever its line
  assign head_older = wr_older_stores[wr_read_pointer];
  assign rank_first = {2'b0, merge_stage_valid} + 3'd1;
  assign rank_second = {2'b0, merge_stage_valid} + 3'd2;
  assign block_pending = head_older > store_path_count;
  assign block_merge_stage = merge_stage_valid & (head_older != 3'd0) & (merge_stage_line == wr_head_line);
  assign block_first = st_valid[st_read_pointer] & (head_older >= rank_first) & (st_line[st_read_pointer] == wr_head_line);
  assign block_second = st_valid[!st_read_pointer] & (head_older >= rank_second) & (st_line[!st_read_pointer] == wr_head_line);
  assign wr_head_block = block_pending | block_merge_stage | block_first | block_second;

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
    logic        entry_load;
    logic        entry_clk;
    logic [37:0] cls_line_entry;
    logic [3:0]  cls_id_entry;
    logic        cls_fill_entry;
    logic [3:0]  cls_way_entry;

    assign entry_load = cls_push & (cls_write_pointer == 1'(i));

    punata_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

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

  // ---------------------------------------------------------------- tracker update queue

  // Line-state updates and fill installs share one queue in the order in which they take
  // effect. Both first wait one cycle in a port register, and an update accepted on the edge
  // that loads a fill's response goes ahead of that install.
  localparam int UPDATE_DEPTH = 4;

  logic                    ls_push;
  logic                    ls_stage_valid;
  logic [10:0]             ls_stage_set;
  logic [3:0]              ls_stage_way;
  logic [1:0]              ls_stage_op;
  logic                    ls_stage_sw;
  logic                    ls_stage_page;
  logic                    install_stage_valid;
  logic [10:0]             install_stage_set;
  logic [3:0]              install_stage_way;
  logic                    install_stage_sw;
  logic [2:0]              update_count;
  logic [2:0]              update_count_next;
  logic [2:0]              occupancy;
  logic [2:0]              occupancy_next;
  logic [UPDATE_DEPTH-1:0] write_here;
  logic [UPDATE_DEPTH-1:0] write_after;
  logic [1:0]              update_read_pointer;
  logic [10:0]             update_set [UPDATE_DEPTH];
  logic [3:0]              update_way [UPDATE_DEPTH];
  logic [1:0]              update_op [UPDATE_DEPTH];
  logic                    update_sw [UPDATE_DEPTH];
  logic                    update_page [UPDATE_DEPTH];

  assign ls_push = l2_ls_valid & l2_ls_ready;
  assign update_count_next = update_count + {2'b0, ls_stage_valid} + {2'b0, install_stage_valid} - {2'b0, update_pop};
  assign occupancy = update_count + {2'b0, ls_stage_valid} + {2'b0, install_stage_valid};
  assign occupancy_next = update_count_next + {2'b0, ls_push} + {2'b0, install_valid};
  assign install_room = !ls_block & (occupancy <= 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ls_stage_valid <= 1'b0;
      ls_stage_set <= '0;
      ls_stage_way <= '0;
      ls_stage_op <= '0;
      ls_stage_sw <= 1'b0;
      ls_stage_page <= 1'b0;
      install_stage_valid <= 1'b0;
      install_stage_set <= '0;
      install_stage_way <= '0;
      install_stage_sw <= 1'b0;
    end else begin
      ls_stage_valid <= ls_push;
      ls_stage_set <= l2_ls_set;
      ls_stage_way <= l2_ls_way;
      ls_stage_op <= l2_ls_op;
      ls_stage_sw <= l2_ls_sw;
      ls_stage_page <= l2_ls_page_answer;
      install_stage_valid <= install_valid;
      install_stage_set <= install_set;
      install_stage_way <= install_way;
      install_stage_sw <= install_sw;
    end
  end

  // The write position and the one after it are kept one-hot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_count <= 3'd0;
      write_here <= 4'b0001;
      write_after <= 4'b0010;
      update_read_pointer <= 2'd0;
      l2_ls_ready <= 1'b0;
      for (int u = 0; u < UPDATE_DEPTH; u++) begin
        update_set[u] <= '0;
        update_way[u] <= '0;
        update_op[u] <= '0;
        update_sw[u] <= 1'b0;
        update_page[u] <= 1'b0;
      end
    end else begin
      update_count <= update_count_next;
      if (ls_stage_valid & install_stage_valid) begin
        write_here <= {write_here[1:0], write_here[3:2]};
        write_after <= {write_after[1:0], write_after[3:2]};
      end else if (ls_stage_valid | install_stage_valid) begin
        write_here <= write_after;
        write_after <= {write_after[2:0], write_after[3]};
      end
      if (update_pop) begin
        update_read_pointer <= update_read_pointer + 2'd1;
      end
      for (int u = 0; u < UPDATE_DEPTH; u++) begin
        if (ls_stage_valid & write_here[u]) begin
          update_set[u] <= ls_stage_set;
          update_way[u] <= ls_stage_way;
          update_op[u] <= ls_stage_op;
          update_sw[u] <= ls_stage_sw;
          update_page[u] <= ls_stage_page;
        end else if (install_stage_valid & (ls_stage_valid ? write_after[u] : write_here[u])) begin
          update_set[u] <= install_stage_set;
          update_way[u] <= install_stage_way;
          // a fill install clears dirty and writes shared-written, as MARK does
          update_op[u] <= LS_MARK;
          update_sw[u] <= install_stage_sw;
          update_page[u] <= 1'b0;
        end
      end
      l2_ls_ready <= enable & !ls_block & (occupancy_next <= 3'd2);
    end
  end

  assign update_head_valid = update_count != 3'd0;
  assign update_head_set = update_set[update_read_pointer];
  assign update_head_way = update_way[update_read_pointer];
  assign update_head_op = update_op[update_read_pointer];
  assign update_head_sw = update_sw[update_read_pointer];
  assign update_head_page_answer = update_page[update_read_pointer];
  assign update_empty = occupancy == 3'd0;

  // ---------------------------------------------------------------- answers and counts

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_line_answer <= 1'b0;
      ls_line_answer <= 1'b0;
      ls_page_answer <= 1'b0;
      ev_writeback <= 1'b0;
      ev_store <= 1'b0;
    end else begin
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
  assign change_tags_any = change_any | transfer_change_tag;
  assign fence_tags_any = fence_any | transfer_fence_tag;

endmodule
