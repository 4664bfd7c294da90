// Region table and classify pipeline. One table read per cycle goes to a classify request, a
// writeback lookup or a reclassification operation, and classify and writeback lookups take
// turns when both wait. Classify results wait in an in-order queue whose head is answered once
// no write to its line accepted before the request lacks its B response and its page is not
// being reclassified. The unit also drives the probe bus, which finds pending writes of a line
// and tags writes for the release and reclassification snapshots, and clears the table after
// reset.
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
  input  logic         writeback_lookup_request,
  input  logic [37:0]  writeback_lookup_line,
  output logic         writeback_lookup_grant,
  input  logic         writeback_lookup_take,
  output logic         writeback_class_valid,
  output logic [1:0]   writeback_class,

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

  // fill installs, posted with their response
  output logic         install_valid,
  output logic [10:0]  install_set,
  output logic [3:0]   install_way,
  output logic         install_sw,
  input  logic         install_room,

  // classify response
  output logic         l2_cls_rsp_valid,
  output logic [3:0]   l2_cls_rsp_id,
  output logic [1:0]   l2_cls_rsp_class,
  output logic         ev_classify
);

  localparam int QUEUE_DEPTH = 4;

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

  logic [2:0]  write_wait;
  logic        write_cycle;
  logic        op_blocks;
  logic [8:0]  op_set;
  logic [22:0] op_tag;
  logic [1:0]  op_way;
  logic [1:0]  op_action;
  logic [1:0]  op_class;
  logic        op_patch;
  logic        op_grant;

  assign write_cycle = write_wait == 3'd1;
  assign op_blocks = clearing | (write_wait != 3'd0);
  assign table_op_ready = !op_blocks;
  assign op_grant = table_op_valid & !op_blocks;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_wait <= 3'd0;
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
        write_wait <= 3'd4;
      end else if (write_wait != 3'd0) begin
        write_wait <= write_wait - 3'd1;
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
  logic       queue_space;

  logic [2:0]  lookup_kind;
  logic [37:0] lookup_line;
  logic [3:0]  lookup_id;
  logic        lookup_fill;
  logic [3:0]  lookup_way;
  logic [2:0]  read_kind;
  logic [37:0] read_line;
  logic [3:0]  read_id;
  logic        read_fill;
  logic [3:0]  read_way;

  assign queue_in_flight = {2'b0, lookup_kind == KIND_CLASSIFY} + {2'b0, read_kind == KIND_CLASSIFY};
  assign queue_space = (queue_count + queue_in_flight) < 3'(QUEUE_DEPTH);
  assign snapshot_now = fence_snapshot_request | change_snapshot_request;

  assign classify_can = cls_head_valid & queue_space & !snapshot_now & !op_blocks & !table_op_valid;
  assign writeback_can = writeback_lookup_request & !op_blocks & !table_op_valid;
  assign classify_grant = classify_can & (!writeback_can | !lookup_turn);
  assign writeback_lookup_grant = writeback_can & (!classify_can | lookup_turn);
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
    end else if (writeback_lookup_grant) begin
      table_ce = 1'b1;
      table_row = writeback_lookup_line[14:7];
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
      lookup_kind <= KIND_NONE;
      lookup_line <= '0;
      lookup_id <= '0;
      lookup_fill <= 1'b0;
      lookup_way <= '0;
    end else begin
      lookup_kind <= KIND_NONE;
      if (op_grant) begin
        lookup_kind <= table_op_write ? KIND_WRITE : KIND_LOOKUP;
        lookup_line <= {table_op_tag, table_op_set, 6'd0};
      end else if (writeback_lookup_grant & writeback_lookup_take) begin
        lookup_kind <= KIND_WRITEBACK;
        lookup_line <= writeback_lookup_line;
      end else if (classify_grant) begin
        lookup_kind <= KIND_CLASSIFY;
        lookup_line <= cls_head_line;
        lookup_id <= cls_head_id;
        lookup_fill <= cls_head_fill;
        lookup_way <= cls_head_way;
      end
    end
  end

  // ---------------------------------------------------------------- read data stage

  logic [63:0] read_rows [4];
  logic        rows_clk;
  logic        probe_any;

  punata_clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (lookup_kind != KIND_NONE),
    .test_enable (scan_en),
    .gated_clk   (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    read_rows <= table_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_kind <= KIND_NONE;
      read_line <= '0;
      read_id <= '0;
      read_fill <= 1'b0;
      read_way <= '0;
    end else begin
      read_kind <= lookup_kind;
      read_line <= lookup_line;
      read_id <= lookup_id;
      read_fill <= lookup_fill;
      read_way <= lookup_way;
    end
  end

  assign probe_any = west_probe_hit | merge_probe_hit | east_probe_hit;

  // ---------------------------------------------------------------- compare stage

  logic [31:0] entry [4];
  logic [22:0] entry_tag [4];
  logic [1:0]  entry_class [4];
  logic        entry_valid [4];
  logic [3:0]  entry_bad;
  logic [3:0]  entry_hit;
  logic        hit_any;
  logic [1:0]  hit_way;
  logic [1:0]  hit_class;
  logic [1:0]  lookup_class;
  logic [1:0]  bad_way;

  for (genvar w = 0; w < 4; w++) begin : g_compare
    assign entry[w] = read_line[6] ? read_rows[w][63:32] : read_rows[w][31:0];
    assign entry_tag[w] = entry[w][22:0];
    assign entry_class[w] = entry[w][24:23];
    assign entry_valid[w] = entry[w][25];
    assign entry_bad[w] = ^entry[w][28:0];
    assign entry_hit[w] = entry_valid[w] & !entry_bad[w] & (entry_tag[w] == read_line[37:15]);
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
    bad_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (entry_bad[w]) begin
        bad_way = 2'(w);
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

  // ---------------------------------------------------------------- operation stage

  // Reclassification lookups and table writes take one more register stage after the read data,
  // which keeps their age and parity work out of the classify compare.
  logic        operation_lookup;
  logic        operation_write;
  logic        operation_half;
  logic [31:0] operation_entry [4];
  logic [3:0]  operation_bad;
  logic        operation_clk;

  punata_clock_gate u_s_gate (
    .clk         (clk),
    .enable      ((read_kind == KIND_LOOKUP) | (read_kind == KIND_WRITE)),
    .test_enable (scan_en),
    .gated_clk   (operation_clk)
  );

  always_ff @(posedge operation_clk) begin
    operation_half <= read_line[6];
    operation_entry <= entry;
    operation_bad <= entry_bad;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operation_lookup <= 1'b0;
      operation_write <= 1'b0;
    end else begin
      operation_lookup <= read_kind == KIND_LOOKUP;
      operation_write <= read_kind == KIND_WRITE;
    end
  end

  logic [22:0] operation_tag [4];
  logic [1:0]  operation_class [4];
  logic        operation_valid [4];
  logic [1:0]  operation_age [4];
  logic [3:0]  operation_good;
  logic [3:0]  operation_free;
  logic [3:0]  operation_hit;
  logic [3:0]  operation_at_age [4];
  logic [1:0]  operation_hit_way;
  logic [1:0]  operation_free_way;
  logic [1:0]  operation_oldest_way;

  for (genvar w = 0; w < 4; w++) begin : g_operation
    assign operation_tag[w] = operation_entry[w][22:0];
    assign operation_class[w] = operation_entry[w][24:23];
    assign operation_valid[w] = operation_entry[w][25];
    assign operation_age[w] = operation_entry[w][28:27];
    assign operation_good[w] = operation_valid[w] & !operation_bad[w];
    assign operation_free[w] = !operation_valid[w] & !operation_bad[w];
    assign operation_hit[w] = operation_good[w] & (operation_tag[w] == op_tag);
    for (genvar a = 0; a < 4; a++) begin : g_age
      assign operation_at_age[a][w] = operation_good[w] & (operation_age[w] == 2'(a));
    end
  end

  // oldest good way: the highest age present, the lowest way among equals
  always_comb begin
    operation_oldest_way = 2'd0;
    for (int a = 0; a < 4; a++) begin
      if (operation_at_age[a] != 4'd0) begin
        operation_oldest_way = operation_at_age[a][0] ? 2'd0 : (operation_at_age[a][1] ? 2'd1 : (operation_at_age[a][2] ? 2'd2 : 2'd3));
      end
    end
  end

  assign operation_hit_way = operation_hit[0] ? 2'd0 : (operation_hit[1] ? 2'd1 : (operation_hit[2] ? 2'd2 : 2'd3));
  assign operation_free_way = operation_free[0] ? 2'd0 : (operation_free[1] ? 2'd1 : (operation_free[2] ? 2'd2 : 2'd3));

  // ---------------------------------------------------------------- table write data

  logic [1:0]  op_way_age;
  logic [31:0] written [4];

  assign op_way_age = operation_age[op_way];

  for (genvar w = 0; w < 4; w++) begin : g_write
    logic [1:0]  new_age;
    logic [1:0]  new_class;
    logic [22:0] new_tag;
    logic        new_valid;
    logic        rewrite;

    always_comb begin
      rewrite = 1'b0;
      new_tag = operation_tag[w];
      new_class = operation_class[w];
      new_valid = operation_valid[w];
      new_age = operation_age[w];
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
      end else if (operation_good[w]) begin
        rewrite = 1'b1;
        if ((op_action == TABLE_INSTALL) & (operation_age[w] != 2'd3)) begin
          new_age = operation_age[w] + 2'd1;
        end
        if ((op_action == TABLE_REMOVE) & (operation_age[w] > op_way_age)) begin
          new_age = operation_age[w] - 2'd1;
        end
      end
    end

    // A way with bad parity is left as read, so a lost page still reaches its removal.
    assign written[w] = rewrite ? {3'd0, new_age, ^{new_age, new_valid, new_class, new_tag}, new_valid, new_class, new_tag} : operation_entry[w];
  end

  // The read data register holds the row through the write, since lookups wait meanwhile.
  logic write_data_clk;

  punata_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (operation_write),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    for (int w = 0; w < 4; w++) begin
      write_data[w] <= operation_half ? {written[w], read_rows[w][31:0]} : {read_rows[w][63:32], written[w]};
    end
  end

  // ---------------------------------------------------------------- results

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_class_valid <= 1'b0;
      writeback_class <= '0;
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
      writeback_class_valid <= read_kind == KIND_WRITEBACK;
      writeback_class <= lookup_class;
      table_result_valid <= operation_lookup;
      table_result_hit <= |operation_hit;
      table_result_way <= operation_hit_way;
      table_result_full <= !(|operation_free);
      table_result_free_way <= operation_free_way;
      table_result_oldest_way <= operation_oldest_way;
      table_result_oldest_tag <= operation_tag[operation_oldest_way];
      table_result_bad_ways <= operation_bad;
      table_write_done <= write_cycle;
      parity_valid <= (|entry_bad) & ((read_kind == KIND_CLASSIFY) | (read_kind == KIND_WRITEBACK) | (read_kind == KIND_LOOKUP));
      parity_set <= read_line[14:6];
      parity_way <= bad_way;
    end
  end

  // ---------------------------------------------------------------- probe key

  logic key_reprobe;
  logic result_reprobe;
  logic reprobe_launch;
  logic send;

  logic        queue_valid [QUEUE_DEPTH];
  logic [3:0]  queue_id [QUEUE_DEPTH];
  logic [37:0] queue_line [QUEUE_DEPTH];
  logic [1:0]  queue_class [QUEUE_DEPTH];
  logic        queue_fill [QUEUE_DEPTH];
  logic [3:0]  queue_way [QUEUE_DEPTH];
  logic        queue_hazard [QUEUE_DEPTH];
  logic        queue_held [QUEUE_DEPTH];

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
      // a result that arrives after its head has been sent belongs to no entry
      result_reprobe <= key_reprobe & !send;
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
  // lack its B response, which a fresh probe of the head clears, and held while its page (or
  // region set) is being changed.
  logic                   push;
  logic [QUEUE_DEPTH-1:0] hold_match;
  logic                   read_hold_match;
  logic                   head_install_ok;
  logic                   patch_now;
  logic [1:0]             patch_class;
  logic [31:0]            patch_page;

  assign push = read_kind == KIND_CLASSIFY;

  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_hold
    assign hold_match[q] = hold_valid & (hold_region_set ? (queue_line[q][14:6] == hold_page[8:0]) : (queue_line[q][37:6] == hold_page));
  end

  assign read_hold_match = hold_valid & (hold_region_set ? (read_line[14:6] == hold_page[8:0]) : (read_line[37:6] == hold_page));
  assign head_install_ok = !queue_fill[0] | install_room;
  assign send = queue_valid[0] & !queue_hazard[0] & !queue_held[0] & head_install_ok;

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
        queue_way[q] <= '0;
        queue_hazard[q] <= 1'b0;
        queue_held[q] <= 1'b0;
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
        logic [3:0]  next_way;
        logic        next_hazard;
        logic        next_held;

        // entry q after the shift
        from_next = send & (q < QUEUE_DEPTH - 1) & queue_valid[(q + 1) % QUEUE_DEPTH];
        take_new = push & (32'(q) == (32'(queue_count) - 32'(send)));
        keep_valid = send ? ((q < QUEUE_DEPTH - 1) & queue_valid[(q + 1) % QUEUE_DEPTH]) : queue_valid[q];
        next_id = queue_id[q];
        next_line = queue_line[q];
        next_class = queue_class[q];
        next_fill = queue_fill[q];
        next_way = queue_way[q];
        next_hazard = queue_hazard[q];
        next_held = hold_match[q];
        if (q == 0) begin
          if (result_reprobe & !probe_any) begin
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
          next_way = queue_way[(q + 1) % QUEUE_DEPTH];
          next_hazard = queue_hazard[(q + 1) % QUEUE_DEPTH];
          next_held = hold_match[(q + 1) % QUEUE_DEPTH];
          if (patch_now & (queue_line[(q + 1) % QUEUE_DEPTH][37:6] == patch_page)) begin
            next_class = patch_class;
          end
        end
        if (take_new) begin
          next_id = read_id;
          next_line = read_line;
          next_class = lookup_class;
          next_fill = read_fill;
          next_way = read_way;
          next_hazard = probe_any;
          next_held = read_hold_match;
        end
        queue_valid[q] <= keep_valid | take_new;
        queue_id[q] <= next_id;
        queue_line[q] <= next_line;
        queue_class[q] <= next_class;
        queue_fill[q] <= next_fill;
        queue_way[q] <= next_way;
        queue_hazard[q] <= next_hazard;
        queue_held[q] <= next_held;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_cls_rsp_valid <= 1'b0;
      l2_cls_rsp_id <= '0;
      l2_cls_rsp_class <= '0;
      ev_classify <= 1'b0;
    end else begin
      l2_cls_rsp_valid <= send;
      ev_classify <= send;
      if (send) begin
        l2_cls_rsp_id <= queue_id[0];
        l2_cls_rsp_class <= queue_class[0];
      end
    end
  end

  // ---------------------------------------------------------------- fill installs

  // The install enters the tracker's update queue on the edge that loads the response.
  assign install_valid = send & queue_fill[0];
  assign install_set = queue_line[0][10:0];
  assign install_way = queue_way[0];
  assign install_sw = queue_class[0] == CLASS_SHARED_WR;

endmodule
