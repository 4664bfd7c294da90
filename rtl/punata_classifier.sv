// Region table and classify pipeline. One table read per cycle goes to a classify request, a
// writeback lookup or a reclassification operation; classify and writeback lookups alternate
// when both wait. Four tag compares, hit, class select and parity sit in the cycle after the
// read data register. Classify results wait in an in-order queue whose head is answered once no
// accepted write to its line lacks a B response and its page is not being reclassified. The
// unit also owns the probe bus that finds pending writes of a line and tags writes for the
// release and reclassification snapshots, and it clears the table after reset.
module punata_classifier
  import punata_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_force_shared,

  // clearing after reset
  output logic         clearing,
  output logic [7:0]   clear_row,

  // classify head
  input  logic         cls_head_valid,
  input  logic [37:0]  cls_head_line,
  input  logic [3:0]   cls_head_id,
  input  logic         cls_head_fill,
  input  logic [3:0]   cls_head_way,
  output logic         cls_pop,

  // writeback lookup
  input  logic         wb_lookup_request,
  input  logic [37:0]  wb_lookup_line,
  output logic         wb_lookup_grant,
  input  logic         wb_lookup_take,
  output logic         wb_class_valid,
  output logic [1:0]   wb_class,

  // table operations of reclassification control
  input  logic         table_op_valid,
  input  logic         table_op_write,
  input  logic [8:0]   table_op_set,
  input  logic [22:0]  table_op_tag,
  input  logic [1:0]   table_op_way,
  input  logic [1:0]   table_op_action,
  input  logic [1:0]   table_op_class,
  input  logic         table_op_patch,
  output logic         table_op_ready,
  output logic         table_result_valid,
  output logic         table_result_hit,
  output logic [1:0]   table_result_way,
  output logic         table_result_full,
  output logic [1:0]   table_result_free_way,
  output logic [1:0]   table_result_oldest_way,
  output logic [22:0]  table_result_oldest_tag,
  output logic [3:0]   table_result_bad_ways,
  output logic         table_write_done,

  // parity errors seen by lookups
  output logic         parity_valid,
  output logic [8:0]   parity_set,
  output logic [1:0]   parity_way,

  // classify hold during a page change
  input  logic         hold_valid,
  input  logic         hold_region_set,
  input  logic [31:0]  hold_page,

  // snapshot requests
  input  logic         fence_snapshot_request,
  output logic         fence_snapshot_grant,
  input  logic         change_snapshot_request,
  input  logic         change_snapshot_region_set,
  input  logic [31:0]  change_snapshot_page,
  output logic         change_snapshot_grant,

  // probe bus
  output logic         probe_valid,
  output logic [1:0]   probe_kind,
  output logic [1:0]   probe_mode,
  output logic [37:0]  probe_line,
  input  logic         west_probe_hit,
  input  logic         merge_probe_hit,
  input  logic         east_probe_hit,

  // writes accepted in the last cycle
  input  logic         wr_accept_valid,
  input  logic [37:0]  wr_accept_line,
  input  logic         st_accept_valid,
  input  logic [37:0]  st_accept_line,

  // fill updates toward the tracker
  output logic         fill_valid,
  output logic [10:0]  fill_set,
  output logic [3:0]   fill_way,
  output logic         fill_sw,
  input  logic         fill_ready,

  // classify response
  output logic         l2_cls_rsp_valid,
  output logic [3:0]   l2_cls_rsp_id,
  output logic [1:0]   l2_cls_rsp_class,
  output logic         ev_classify
);

  localparam int QUEUE_DEPTH = 4;
  localparam int FILL_DEPTH = 4;

  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_CLASSIFY = 3'd1;
  localparam logic [2:0] KIND_WRITEBACK = 3'd2;
  localparam logic [2:0] KIND_LOOKUP = 3'd3;
  localparam logic [2:0] KIND_WRITE = 3'd4;

  // ---------------------------------------------------------------- clearing

  logic [8:0] clear_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= 9'd0;
    end else if (!clear_count[8]) begin
      clear_count <= clear_count + 9'd1;
    end
  end

  assign clearing = !clear_count[8];
  assign clear_row = clear_count[7:0];

  // ---------------------------------------------------------------- table operation state

  logic [1:0]  write_wait;
  logic        write_cycle;
  logic        op_blocks;
  logic [8:0]  op_set;
  logic [22:0] op_tag;
  logic [1:0]  op_way;
  logic [1:0]  op_action;
  logic [1:0]  op_class;
  logic        op_patch;
  logic        op_grant;

  assign write_cycle = write_wait == 2'd1;
  assign op_blocks = clearing | (write_wait != 2'd0);
  assign table_op_ready = !op_blocks;
  assign op_grant = table_op_valid & !op_blocks;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_wait <= 2'd0;
      op_set <= '0;
      op_tag <= '0;
      op_way <= '0;
      op_action <= '0;
      op_class <= '0;
      op_patch <= 1'b0;
    end else begin
      if (op_grant) begin
        op_set <= table_op_set;
        op_tag <= table_op_tag;
        op_way <= table_op_way;
        op_action <= table_op_action;
        op_class <= table_op_class;
        op_patch <= table_op_patch;
      end
      if (op_grant & table_op_write) begin
        write_wait <= 2'd3;
      end else if (write_wait != 2'd0) begin
        write_wait <= write_wait - 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------- arbitration

  logic       lookup_turn;
  logic       classify_can;
  logic       writeback_can;
  logic       classify_grant;
  logic       snapshot_now;
  logic [2:0] queue_count;
  logic [2:0] queue_in_flight;
  logic [2:0] fill_count;
  logic [2:0] fill_in_flight;
  logic       queue_space;
  logic       fill_space;

  logic [2:0]  l_kind;
  logic [37:0] l_line;
  logic [3:0]  l_id;
  logic        l_fill;
  logic [3:0]  l_way;
  logic [2:0]  r_kind;
  logic [37:0] r_line;
  logic [3:0]  r_id;
  logic        r_fill;
  logic [3:0]  r_way;

  assign queue_in_flight = {2'b0, l_kind == KIND_CLASSIFY} + {2'b0, r_kind == KIND_CLASSIFY};
  assign fill_in_flight = {2'b0, (l_kind == KIND_CLASSIFY) & l_fill} + {2'b0, (r_kind == KIND_CLASSIFY) & r_fill};
  assign queue_space = (queue_count + queue_in_flight) < 3'(QUEUE_DEPTH);
  assign fill_space = (fill_count + fill_in_flight) < 3'(FILL_DEPTH);
  assign snapshot_now = fence_snapshot_request | change_snapshot_request;

  assign classify_can = cls_head_valid & queue_space & (fill_space | !cls_head_fill) & !snapshot_now & !op_blocks & !table_op_valid;
  assign writeback_can = wb_lookup_request & !op_blocks & !table_op_valid;
  assign classify_grant = classify_can & (!writeback_can | !lookup_turn);
  assign wb_lookup_grant = writeback_can & (!classify_can | lookup_turn);
  assign cls_pop = classify_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_turn <= 1'b0;
    end else if (classify_can & writeback_can) begin
      lookup_turn <= !lookup_turn;
    end
  end

  // ---------------------------------------------------------------- macros

  logic        table_ce;
  logic        table_we;
  logic [7:0]  table_row;
  logic [63:0] table_wdata [4];
  logic [63:0] table_rdata [4];
  logic [63:0] write_data [4];

  always_comb begin
    table_ce = 1'b0;
    table_we = 1'b0;
    table_row = cls_head_line[14:7];
    if (clearing) begin
      table_ce = 1'b1;
      table_we = 1'b1;
      table_row = clear_row;
    end else if (write_cycle) begin
      table_ce = 1'b1;
      table_we = 1'b1;
      table_row = op_set[8:1];
    end else if (op_grant) begin
      table_ce = 1'b1;
      table_row = table_op_set[8:1];
    end else if (wb_lookup_grant) begin
      table_ce = 1'b1;
      table_row = wb_lookup_line[14:7];
    end else if (classify_grant) begin
      table_ce = 1'b1;
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign table_wdata[w] = clearing ? 64'd0 : write_data[w];

    punata_sram_256x64 u_table (
      .clk   (clk),
      .ce    (table_ce),
      .we    (table_we),
      .addr  (table_row),
      .wdata (table_wdata[w]),
      .rdata (table_rdata[w])
    );
  end

  // ---------------------------------------------------------------- lookup stage

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l_kind <= KIND_NONE;
      l_line <= '0;
      l_id <= '0;
      l_fill <= 1'b0;
      l_way <= '0;
    end else begin
      l_kind <= KIND_NONE;
      if (op_grant) begin
        l_kind <= table_op_write ? KIND_WRITE : KIND_LOOKUP;
        l_line <= {table_op_tag, table_op_set, 6'd0};
      end else if (wb_lookup_grant & wb_lookup_take) begin
        l_kind <= KIND_WRITEBACK;
        l_line <= wb_lookup_line;
      end else if (classify_grant) begin
        l_kind <= KIND_CLASSIFY;
        l_line <= cls_head_line;
        l_id <= cls_head_id;
        l_fill <= cls_head_fill;
        l_way <= cls_head_way;
      end
    end
  end

  // ---------------------------------------------------------------- read data stage

  logic [63:0] r_rows [4];
  logic        rows_clk;
  logic        r_new_write;
  logic        probe_any;

  punata_clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (l_kind != KIND_NONE),
    .test_enable (scan_en),
    .gated_clk   (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    r_rows <= table_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_kind <= KIND_NONE;
      r_line <= '0;
      r_id <= '0;
      r_fill <= 1'b0;
      r_way <= '0;
    end else begin
      r_kind <= l_kind;
      r_line <= l_line;
      r_id <= l_id;
      r_fill <= l_fill;
      r_way <= l_way;
    end
  end

  assign probe_any = west_probe_hit | merge_probe_hit | east_probe_hit;
  assign r_new_write = (wr_accept_valid & (wr_accept_line == r_line)) | (st_accept_valid & (st_accept_line == r_line));

  // ---------------------------------------------------------------- compare stage

  logic [31:0] entry [4];
  logic [22:0] entry_tag [4];
  logic [1:0]  entry_class [4];
  logic        entry_valid [4];
  logic [1:0]  entry_age [4];
  logic [3:0]  entry_bad;
  logic [3:0]  entry_hit;
  logic [3:0]  entry_free;
  logic [3:0]  entry_good;
  logic        hit_any;
  logic [1:0]  hit_way;
  logic [1:0]  hit_class;
  logic [1:0]  lookup_class;
  logic [1:0]  free_way;
  logic [1:0]  oldest_way;
  logic [1:0]  oldest_age;
  logic [1:0]  bad_way;

  for (genvar w = 0; w < 4; w++) begin : g_compare
    assign entry[w] = r_line[6] ? r_rows[w][63:32] : r_rows[w][31:0];
    assign entry_tag[w] = entry[w][22:0];
    assign entry_class[w] = entry[w][24:23];
    assign entry_valid[w] = entry[w][25];
    assign entry_age[w] = entry[w][28:27];
    assign entry_bad[w] = ^entry[w][28:0];
    assign entry_hit[w] = entry_valid[w] & !entry_bad[w] & (entry_tag[w] == r_line[37:15]);
    assign entry_free[w] = !entry_valid[w] & !entry_bad[w];
    assign entry_good[w] = entry_valid[w] & !entry_bad[w];
  end

  always_comb begin
    hit_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (entry_hit[w]) begin
        hit_way = 2'(w);
      end
    end
  end

  always_comb begin
    free_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (entry_free[w]) begin
        free_way = 2'(w);
      end
    end
  end

  always_comb begin
    bad_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (entry_bad[w]) begin
        bad_way = 2'(w);
      end
    end
  end

  always_comb begin
    oldest_way = 2'd0;
    oldest_age = 2'd0;
    for (int w = 0; w < 4; w++) begin
      if (entry_good[w] & (entry_age[w] > oldest_age)) begin
        oldest_way = 2'(w);
        oldest_age = entry_age[w];
      end
    end
  end

  assign hit_any = |entry_hit;
  assign hit_class = entry_class[hit_way];

  always_comb begin
    lookup_class = CLASS_SHARED_WR;
    if (!cfg_force_shared & hit_any & ((hit_class == CLASS_PRIVATE) | (hit_class == CLASS_SHARED_RO))) begin
      lookup_class = hit_class;
    end
  end

  // ---------------------------------------------------------------- table write data

  logic [1:0]  op_way_age;
  logic [31:0] written [4];

  assign op_way_age = entry_age[op_way];

  for (genvar w = 0; w < 4; w++) begin : g_write
    logic [1:0]  new_age;
    logic [1:0]  new_class;
    logic [22:0] new_tag;
    logic        new_valid;
    logic        rewrite;

    always_comb begin
      rewrite = 1'b0;
      new_tag = entry_tag[w];
      new_class = entry_class[w];
      new_valid = entry_valid[w];
      new_age = entry_age[w];
      if (2'(w) == op_way) begin
        rewrite = 1'b1;
        case (op_action)
          TABLE_INSTALL: begin
            new_tag = op_tag;
            new_class = op_class;
            new_valid = 1'b1;
            new_age = 2'd0;
          end
          TABLE_UPDATE: begin
            new_class = op_class;
          end
          default: begin
            new_tag = '0;
            new_class = '0;
            new_valid = 1'b0;
            new_age = 2'd0;
          end
        endcase
      end else if (entry_good[w]) begin
        rewrite = 1'b1;
        if ((op_action == TABLE_INSTALL) & (entry_age[w] != 2'd3)) begin
          new_age = entry_age[w] + 2'd1;
        end
        if ((op_action == TABLE_REMOVE) & (entry_age[w] > op_way_age)) begin
          new_age = entry_age[w] - 2'd1;
        end
      end
    end

    // A way with bad parity is left as read, so a lost page still reaches its removal.
    assign written[w] = rewrite ? {3'd0, new_age, ^{new_age, new_valid, new_class, new_tag}, new_valid, new_class, new_tag} : entry[w];
  end

  logic write_data_clk;

  punata_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (r_kind == KIND_WRITE),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    for (int w = 0; w < 4; w++) begin
      write_data[w] <= r_line[6] ? {written[w], r_rows[w][31:0]} : {r_rows[w][63:32], written[w]};
    end
  end

  // ---------------------------------------------------------------- results

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_class_valid <= 1'b0;
      wb_class <= '0;
      table_result_valid <= 1'b0;
      table_result_hit <= 1'b0;
      table_result_way <= '0;
      table_result_full <= 1'b0;
      table_result_free_way <= '0;
      table_result_oldest_way <= '0;
      table_result_oldest_tag <= '0;
      table_result_bad_ways <= '0;
      table_write_done <= 1'b0;
      parity_valid <= 1'b0;
      parity_set <= '0;
      parity_way <= '0;
    end else begin
      wb_class_valid <= r_kind == KIND_WRITEBACK;
      wb_class <= lookup_class;
      table_result_valid <= r_kind == KIND_LOOKUP;
      table_result_hit <= hit_any;
      table_result_way <= hit_way;
      table_result_full <= !(|entry_free);
      table_result_free_way <= free_way;
      table_result_oldest_way <= oldest_way;
      table_result_oldest_tag <= entry_tag[oldest_way];
      table_result_bad_ways <= entry_bad;
      table_write_done <= write_cycle;
      parity_valid <= (|entry_bad) & ((r_kind == KIND_CLASSIFY) | (r_kind == KIND_WRITEBACK) | (r_kind == KIND_LOOKUP));
      parity_set <= r_line[14:6];
      parity_way <= bad_way;
    end
  end

  // ---------------------------------------------------------------- probe key

  logic key_reprobe;
  logic result_reprobe;
  logic reprobe_launch;

  logic        queue_valid [QUEUE_DEPTH];
  logic [3:0]  queue_id [QUEUE_DEPTH];
  logic [37:0] queue_line [QUEUE_DEPTH];
  logic [1:0]  queue_class [QUEUE_DEPTH];
  logic        queue_fill [QUEUE_DEPTH];
  logic        queue_hazard [QUEUE_DEPTH];

  assign fence_snapshot_grant = fence_snapshot_request;
  assign change_snapshot_grant = change_snapshot_request & !fence_snapshot_request;
  assign reprobe_launch = !snapshot_now & !classify_grant & queue_valid[0] & queue_hazard[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid <= 1'b0;
      probe_kind <= PROBE_CLASSIFY;
      probe_mode <= MATCH_LINE;
      probe_line <= '0;
      key_reprobe <= 1'b0;
      result_reprobe <= 1'b0;
    end else begin
      probe_valid <= snapshot_now | classify_grant | reprobe_launch;
      key_reprobe <= reprobe_launch;
      result_reprobe <= key_reprobe;
      if (fence_snapshot_request) begin
        probe_kind <= PROBE_FENCE;
        probe_mode <= MATCH_ALL;
      end else if (change_snapshot_request) begin
        probe_kind <= PROBE_CHANGE;
        probe_mode <= change_snapshot_region_set ? MATCH_REGION_SET : MATCH_PAGE;
        probe_line <= {change_snapshot_page, 6'd0};
      end else if (classify_grant) begin
        probe_kind <= PROBE_CLASSIFY;
        probe_mode <= MATCH_LINE;
        probe_line <= cls_head_line;
      end else if (reprobe_launch) begin
        probe_kind <= PROBE_CLASSIFY;
        probe_mode <= MATCH_LINE;
        probe_line <= queue_line[0];
      end
    end
  end

  // ---------------------------------------------------------------- response queue

  // Shift queue with the head at entry 0. An entry is hazardous while a write to its line may
  // lack its B response; a fresh probe of the head clears that.
  logic                   push;
  logic                   send;
  logic [QUEUE_DEPTH-1:0] new_write;
  logic                   head_hold;
  logic                   fill_take;
  logic [2:0]             posted_count;
  logic                   head_posted;
  logic                   patch_now;
  logic [1:0]             patch_class;
  logic [31:0]            patch_page;

  assign push = r_kind == KIND_CLASSIFY;

  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_new_write
    assign new_write[q] = queue_valid[q] & ((wr_accept_valid & (wr_accept_line == queue_line[q])) | (st_accept_valid & (st_accept_line == queue_line[q])));
  end

  assign head_hold = hold_valid & (hold_region_set ? (queue_line[0][14:6] == hold_page[8:0]) : (queue_line[0][37:6] == hold_page));
  assign fill_take = fill_valid & fill_ready;
  assign head_posted = !queue_fill[0] | (posted_count != 3'd0) | fill_take;
  assign send = queue_valid[0] & !queue_hazard[0] & !new_write[0] & !head_hold & head_posted;

  assign patch_now = write_cycle & op_patch;
  assign patch_class = ((op_action == TABLE_REMOVE) | cfg_force_shared) ? CLASS_SHARED_WR : op_class;
  assign patch_page = {op_tag, op_set};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
      for (int q = 0; q < QUEUE_DEPTH; q++) begin
        queue_valid[q] <= 1'b0;
        queue_id[q] <= '0;
        queue_line[q] <= '0;
        queue_class[q] <= '0;
        queue_fill[q] <= 1'b0;
        queue_hazard[q] <= 1'b0;
      end
    end else begin
      queue_count <= queue_count + {2'b0, push} - {2'b0, send};
      for (int q = 0; q < QUEUE_DEPTH; q++) begin
        logic        from_next;
        logic        take_new;
        logic        keep_valid;
        logic [3:0]  next_id;
        logic [37:0] next_line;
        logic [1:0]  next_class;
        logic        next_fill;
        logic        next_hazard;

        // entry q after the shift
        from_next = send & (q < QUEUE_DEPTH - 1) & queue_valid[(q + 1) % QUEUE_DEPTH];
        take_new = push & (32'(q) == (32'(queue_count) - 32'(send)));
        keep_valid = send ? ((q < QUEUE_DEPTH - 1) & queue_valid[(q + 1) % QUEUE_DEPTH]) : queue_valid[q];
        next_id = queue_id[q];
        next_line = queue_line[q];
        next_class = queue_class[q];
        next_fill = queue_fill[q];
        next_hazard = queue_hazard[q] | new_write[q];
        if (q == 0) begin
          if (result_reprobe & !probe_any & !new_write[0]) begin
            next_hazard = 1'b0;
          end
        end
        if (patch_now & (queue_line[q][37:6] == patch_page)) begin
          next_class = patch_class;
        end
        if (from_next) begin
          next_id = queue_id[(q + 1) % QUEUE_DEPTH];
          next_line = queue_line[(q + 1) % QUEUE_DEPTH];
          next_class = queue_class[(q + 1) % QUEUE_DEPTH];
          next_fill = queue_fill[(q + 1) % QUEUE_DEPTH];
          next_hazard = queue_hazard[(q + 1) % QUEUE_DEPTH] | new_write[(q + 1) % QUEUE_DEPTH];
          if (patch_now & (queue_line[(q + 1) % QUEUE_DEPTH][37:6] == patch_page)) begin
            next_class = patch_class;
          end
        end
        if (take_new) begin
          next_id = r_id;
          next_line = r_line;
          next_class = lookup_class;
          next_fill = r_fill;
          next_hazard = probe_any | r_new_write;
        end
        queue_valid[q] <= keep_valid | take_new;
        queue_id[q] <= next_id;
        queue_line[q] <= next_line;
        queue_class[q] <= next_class;
        queue_fill[q] <= next_fill;
        queue_hazard[q] <= next_hazard;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      posted_count <= 3'd0;
      l2_cls_rsp_valid <= 1'b0;
      l2_cls_rsp_id <= '0;
      l2_cls_rsp_class <= '0;
      ev_classify <= 1'b0;
    end else begin
      posted_count <= posted_count + {2'b0, fill_take} - {2'b0, send & queue_fill[0]};
      l2_cls_rsp_valid <= send;
      ev_classify <= send;
      if (send) begin
        l2_cls_rsp_id <= queue_id[0];
        l2_cls_rsp_class <= queue_class[0];
      end
    end
  end

  // ---------------------------------------------------------------- fill updates

  logic [1:0]  fill_write_pointer;
  logic [1:0]  fill_read_pointer;
  logic [10:0] fill_set_entry [FILL_DEPTH];
  logic [3:0]  fill_way_entry [FILL_DEPTH];
  logic        fill_sw_entry [FILL_DEPTH];
  logic        fill_push;

  assign fill_push = push & r_fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= 3'd0;
      fill_write_pointer <= 2'd0;
      fill_read_pointer <= 2'd0;
      for (int f = 0; f < FILL_DEPTH; f++) begin
        fill_set_entry[f] <= '0;
        fill_way_entry[f] <= '0;
        fill_sw_entry[f] <= 1'b0;
      end
    end else begin
      fill_count <= fill_count + {2'b0, fill_push} - {2'b0, fill_take};
      if (fill_push) begin
        fill_set_entry[fill_write_pointer] <= r_line[10:0];
        fill_way_entry[fill_write_pointer] <= r_way;
        fill_sw_entry[fill_write_pointer] <= lookup_class == CLASS_SHARED_WR;
        fill_write_pointer <= fill_write_pointer + 2'd1;
      end
      if (fill_take) begin
        fill_read_pointer <= fill_read_pointer + 2'd1;
      end
    end
  end

  assign fill_valid = fill_count != 3'd0;
  assign fill_set = fill_set_entry[fill_read_pointer];
  assign fill_way = fill_way_entry[fill_read_pointer];
  assign fill_sw = fill_sw_entry[fill_read_pointer];

endmodule
