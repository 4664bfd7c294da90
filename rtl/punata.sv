module punata
  import punata_pkg::*;
#(
  parameter int MERGE_ENTRIES = 24
) (
  // clocks, resets, test
  input  logic                clk,
  input  logic                rst_n,
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out,

  // write path
  input  logic                l2_wr_valid,
  output logic                l2_wr_ready,
  input  logic [43:0]         l2_wr_addr,
  input  logic [255:0]        l2_wr_data,
  input  logic [31:0]         l2_wr_strb,
  input  logic                l2_wr_last,
  input  logic                l2_wr_answer,
  input  logic [3:0]          l2_wr_way,

  // store-through
  input  logic                l2_st_valid,
  output logic                l2_st_ready,
  input  logic [43:0]         l2_st_addr,
  input  logic [255:0]        l2_st_data,
  input  logic [31:0]         l2_st_strb,
  input  logic                l2_st_last,

  // classify request and response
  input  logic                l2_cls_req_valid,
  output logic                l2_cls_req_ready,
  input  logic [43:6]         l2_cls_req_addr,
  input  logic [3:0]          l2_cls_req_id,
  input  logic                l2_cls_req_fill,
  input  logic [3:0]          l2_cls_req_way,
  output logic                l2_cls_rsp_valid,
  output logic [3:0]          l2_cls_rsp_id,
  output logic [1:0]          l2_cls_rsp_class,

  // line state
  input  logic                l2_ls_valid,
  output logic                l2_ls_ready,
  input  logic [10:0]         l2_ls_set,
  input  logic [3:0]          l2_ls_way,
  input  logic [1:0]          l2_ls_op,
  input  logic                l2_ls_sw,
  input  logic                l2_ls_answer,
  input  logic                l2_ls_page_answer,

  // commands
  output logic                l2_cmd_valid,
  input  logic                l2_cmd_ready,
  output logic [1:0]          l2_cmd_op,
  output logic [10:0]         l2_cmd_set,
  output logic [3:0]          l2_cmd_way,
  output logic [31:0]         l2_cmd_page,
  output logic                l2_cmd_sw,

  // acquire and release
  input  logic                l2_acq_valid,
  output logic                l2_acq_ready,
  output logic                l2_acq_done,
  input  logic                l2_rel_valid,
  output logic                l2_rel_ready,
  output logic                l2_rel_done,

  // ACE5-Lite write address
  output logic                ace_awvalid,
  input  logic                ace_awready,
  output logic [5:0]          ace_awid,
  output logic [43:0]         ace_awaddr,
  output logic [7:0]          ace_awlen,
  output logic [1:0]          ace_awdomain,

  // ACE5-Lite write data
  output logic                ace_wvalid,
  input  logic                ace_wready,
  output logic [255:0]        ace_wdata,
  output logic [31:0]         ace_wstrb,
  output logic                ace_wlast,

  // ACE5-Lite write response
  input  logic                ace_bvalid,
  output logic                ace_bready,
  input  logic [5:0]          ace_bid,
  input  logic [1:0]          ace_bresp,

  // reclassification
  input  logic                rcl_msg_valid,
  output logic                rcl_msg_ready,
  input  logic [31:0]         rcl_msg_page,
  input  logic [1:0]          rcl_msg_class,
  output logic                rcl_ack_valid,
  input  logic                rcl_ack_ready,
  output logic [31:0]         rcl_ack_page,

  // register ring
  input  logic                ring_in_valid,
  input  logic                ring_in_resp,
  input  logic                ring_in_write,
  input  logic                ring_in_err,
  input  logic [3:0]          ring_in_hop,
  input  logic [7:0]          ring_in_addr,
  input  logic [31:0]         ring_in_data,
  output logic                ring_out_valid,
  output logic                ring_out_resp,
  output logic                ring_out_write,
  output logic                ring_out_err,
  output logic [3:0]          ring_out_hop,
  output logic [7:0]          ring_out_addr,
  output logic [31:0]         ring_out_data
);

  // ---------------------------------------------------------------- resets

  logic core_rst_n;
  logic ring_core_rst_n;

  punata_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_rst_n)
  );

  punata_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (ring_core_rst_n)
  );

  // Layout stitches the scan chains, so scan_in has no reader here.
  assign scan_out = 16'd0;

  // ---------------------------------------------------------------- internal nets

  logic       clearing;
  logic [7:0] clear_row;
  logic       cfg_force_shared;

  // west heads
  logic         wr_head_valid;
  logic [37:0]  wr_head_line;
  logic         wr_head_half;
  logic [255:0] wr_head_data;
  logic [31:0]  wr_head_strb;
  logic         wr_head_last;
  logic         wr_head_first;
  logic         wr_head_fence_tag;
  logic         wr_head_change_tag;
  logic         wr_head_block;
  logic         wr_pop;
  logic [1:0]   wr_entry_valid;
  logic [1:0]   wr_entry_first;
  logic [37:0]  wr_entry_line [2];
  logic         st_head_valid;
  logic [37:0]  st_head_line;
  logic         st_head_half;
  logic [255:0] st_head_data;
  logic [31:0]  st_head_strb;
  logic         st_head_fence_tag;
  logic         st_head_change_tag;
  logic [1:0]   st_head_older_writebacks;
  logic         writeback_allocated;
  logic         st_pop;
  logic         merge_stage_valid;
  logic [37:0]  merge_stage_line;
  logic         store_landed;
  logic         cls_head_valid;
  logic [37:0]  cls_head_line;
  logic [3:0]   cls_head_id;
  logic         cls_head_fill;
  logic [3:0]   cls_head_way;
  logic         cls_pop;
  logic         update_head_valid;
  logic [10:0]  update_head_set;
  logic [3:0]   update_head_way;
  logic [1:0]   update_head_op;
  logic         update_head_sw;
  logic         update_head_page_answer;
  logic         update_pop;
  logic         update_empty;
  logic         wr_line_answer;
  logic         ls_line_answer;
  logic         ls_page_answer;

  // probe bus
  logic        probe_valid;
  logic [1:0]  probe_kind;
  logic [1:0]  probe_mode;
  logic [37:0] probe_line;
  logic        west_probe_hit;
  logic        merge_probe_hit;
  logic        east_probe_hit;
  logic        west_change_tags;
  logic        merge_change_tags;
  logic        east_change_tags;
  logic        west_fence_tags;
  logic        merge_fence_tags;
  logic        east_fence_tags;
  logic        fence_snapshot_request;
  logic        fence_snapshot_grant;
  logic        change_snapshot_request;
  logic        change_snapshot_region_set;
  logic [31:0] change_snapshot_page;
  logic        change_snapshot_grant;

  // lookups and table operations
  logic        writeback_lookup_request;
  logic [37:0] writeback_lookup_line;
  logic        writeback_lookup_grant;
  logic        writeback_lookup_take;
  logic        writeback_class_valid;
  logic [1:0]  writeback_class;
  logic        table_op_valid;
  logic        table_op_write;
  logic [8:0]  table_op_set;
  logic [22:0] table_op_tag;
  logic [1:0]  table_op_way;
  logic [1:0]  table_op_action;
  logic [1:0]  table_op_class;
  logic        table_op_patch;
  logic        table_op_ready;
  logic        table_result_valid;
  logic        table_result_hit;
  logic [1:0]  table_result_way;
  logic        table_result_full;
  logic [1:0]  table_result_free_way;
  logic [1:0]  table_result_oldest_way;
  logic [22:0] table_result_oldest_tag;
  logic [3:0]  table_result_bad_ways;
  logic        table_write_done;
  logic        parity_valid;
  logic [8:0]  parity_set;
  logic [1:0]  parity_way;
  logic        hold_valid;
  logic        hold_region_set;
  logic [31:0] hold_page;

  // tracker and walker
  logic        install_valid;
  logic [10:0] install_set;
  logic [3:0]  install_way;
  logic        install_sw;
  logic        install_room;
  logic        ls_block;
  logic        tracker_idle;
  logic        walk_active;
  logic [7:0]  walk_read_valid;
  logic [7:0]  walk_read_row [8];
  logic [7:0]  walk_read_grant;
  logic [7:0]  walk_data_valid;
  logic [31:0] walk_data [8];
  logic        walk_start;
  logic        walk_acquire;
  logic        walk_busy;
  logic        page_cmd_valid;
  logic        page_cmd_region_set;
  logic [31:0] page_cmd_page;
  logic        page_cmd_sw;
  logic        page_cmd_ready;
  logic        line_cmd_issued;

  // writes toward the east
  logic         alloc_ready;
  logic         close_turn;
  logic         writeback_allocate;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [31:0]  beat_strb;
  logic         beat_last;
  logic         beat_first;
  logic [43:0]  beat_address;
  logic         beat_length;
  logic [1:0]   beat_domain;
  logic         beat_credit;
  logic         alloc_close_valid;
  logic [37:0]  alloc_close_line;
  logic         alloc_writeback_valid;
  logic [37:0]  alloc_writeback_line;
  logic         alloc_writeback_fence_tag;
  logic         alloc_writeback_change_tag;
  logic         alloc_close_slot_valid;
  logic [5:0]   alloc_close_slot;
  logic [63:0]  slot_wait;
  logic         drain_tag_valid;
  logic [5:0]   drain_tag_slot;
  logic         drain_tag_fence;
  logic         drain_tag_change;
  logic         drain_valid;
  logic [255:0] drain_data;
  logic [31:0]  drain_strb;
  logic         drain_last;
  logic         drain_first;
  logic [5:0]   drain_slot;
  logic [43:0]  drain_address;
  logic         drain_length;
  logic         drain_credit;

  // fence
  logic fence_tag_writebacks;
  logic fence_tag_answers;
  logic fence_busy;
  logic reclass_busy;

  // registers and events
  logic        csr_req_valid;
  logic        csr_req_write;
  logic [7:0]  csr_req_addr;
  logic [31:0] csr_req_wdata;
  logic        csr_rsp_valid;
  logic        csr_rsp_err;
  logic [31:0] csr_rsp_rdata;
  logic        ev_classify;
  logic        ev_writeback;
  logic        ev_store;
  logic        ev_drain;
  logic        ev_acquire_done;
  logic        ev_release_done;
  logic        ev_reclass_done;
  logic        ev_bresp_error;
  logic [1:0]  ev_bresp_value;

  // ---------------------------------------------------------------- units

  punata_west u_west (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .enable                   (!clearing),
    .ls_block                 (ls_block),
    .fence_tag_writebacks     (fence_tag_writebacks),
    .fence_tag_answers        (fence_tag_answers),
    .l2_wr_valid              (l2_wr_valid),
    .l2_wr_ready              (l2_wr_ready),
    .l2_wr_addr               (l2_wr_addr[43:5]),
    .l2_wr_data               (l2_wr_data),
    .l2_wr_strb               (l2_wr_strb),
    .l2_wr_last               (l2_wr_last),
    .l2_wr_answer             (l2_wr_answer),
    .l2_st_valid              (l2_st_valid),
    .l2_st_ready              (l2_st_ready),
    .l2_st_addr               (l2_st_addr[43:5]),
    .l2_st_data               (l2_st_data),
    .l2_st_strb               (l2_st_strb),
    .l2_st_last               (l2_st_last),
    .l2_cls_req_valid         (l2_cls_req_valid),
    .l2_cls_req_ready         (l2_cls_req_ready),
    .l2_cls_req_line          (l2_cls_req_addr),
    .l2_cls_req_id            (l2_cls_req_id),
    .l2_cls_req_fill          (l2_cls_req_fill),
    .l2_cls_req_way           (l2_cls_req_way),
    .l2_ls_valid              (l2_ls_valid),
    .l2_ls_ready              (l2_ls_ready),
    .l2_ls_set                (l2_ls_set),
    .l2_ls_way                (l2_ls_way),
    .l2_ls_op                 (l2_ls_op),
    .l2_ls_sw                 (l2_ls_sw),
    .l2_ls_answer             (l2_ls_answer),
    .l2_ls_page_answer        (l2_ls_page_answer),
    .wr_head_valid            (wr_head_valid),
    .wr_head_line             (wr_head_line),
    .wr_head_half             (wr_head_half),
    .wr_head_data             (wr_head_data),
    .wr_head_strb             (wr_head_strb),
    .wr_head_last             (wr_head_last),
    .wr_head_first            (wr_head_first),
    .wr_head_fence_tag        (wr_head_fence_tag),
    .wr_head_change_tag       (wr_head_change_tag),
    .wr_head_block            (wr_head_block),
    .wr_pop                   (wr_pop),
    .wr_entry_valid           (wr_entry_valid),
    .wr_entry_first           (wr_entry_first),
    .wr_entry_line            (wr_entry_line),
    .st_head_valid            (st_head_valid),
    .st_head_line             (st_head_line),
    .st_head_half             (st_head_half),
    .st_head_data             (st_head_data),
    .st_head_strb             (st_head_strb),
    .st_head_fence_tag        (st_head_fence_tag),
    .st_head_change_tag       (st_head_change_tag),
    .st_head_older_writebacks (st_head_older_writebacks),
    .writeback_allocated             (writeback_allocated),
    .st_pop                   (st_pop),
    .merge_stage_valid        (merge_stage_valid),
    .merge_stage_line         (merge_stage_line),
    .store_landed             (store_landed),
    .cls_head_valid           (cls_head_valid),
    .cls_head_line            (cls_head_line),
    .cls_head_id              (cls_head_id),
    .cls_head_fill            (cls_head_fill),
    .cls_head_way             (cls_head_way),
    .cls_pop                  (cls_pop),
    .install_valid            (install_valid),
    .install_set              (install_set),
    .install_way              (install_way),
    .install_sw               (install_sw),
    .install_room             (install_room),
    .update_head_valid        (update_head_valid),
    .update_head_set          (update_head_set),
    .update_head_way          (update_head_way),
    .update_head_op           (update_head_op),
    .update_head_sw           (update_head_sw),
    .update_head_page_answer  (update_head_page_answer),
    .update_pop               (update_pop),
    .update_empty             (update_empty),
    .wr_line_answer           (wr_line_answer),
    .ls_line_answer           (ls_line_answer),
    .ls_page_answer           (ls_page_answer),
    .ev_writeback             (ev_writeback),
    .ev_store                 (ev_store),
    .probe_valid              (probe_valid),
    .probe_kind               (probe_kind),
    .probe_mode               (probe_mode),
    .probe_line               (probe_line),
    .probe_hit                (west_probe_hit),
    .change_tags_any          (west_change_tags),
    .fence_tags_any           (west_fence_tags)
  );

  punata_classifier u_classifier (
    .clk                        (clk),
    .rst_n                      (core_rst_n),
    .scan_en                    (scan_en),
    .cfg_force_shared           (cfg_force_shared),
    .clearing                   (clearing),
    .clear_row                  (clear_row),
    .cls_head_valid             (cls_head_valid),
    .cls_head_line              (cls_head_line),
    .cls_head_id                (cls_head_id),
    .cls_head_fill              (cls_head_fill),
    .cls_head_way               (cls_head_way),
    .cls_pop                    (cls_pop),
    .writeback_lookup_request          (writeback_lookup_request),
    .writeback_lookup_line             (writeback_lookup_line),
    .writeback_lookup_grant            (writeback_lookup_grant),
    .writeback_lookup_take             (writeback_lookup_take),
    .writeback_class_valid             (writeback_class_valid),
    .writeback_class                   (writeback_class),
    .table_op_valid             (table_op_valid),
    .table_op_write             (table_op_write),
    .table_op_set               (table_op_set),
    .table_op_tag               (table_op_tag),
    .table_op_way               (table_op_way),
    .table_op_action            (table_op_action),
    .table_op_class             (table_op_class),
    .table_op_patch             (table_op_patch),
    .table_op_ready             (table_op_ready),
    .table_result_valid         (table_result_valid),
    .table_result_hit           (table_result_hit),
    .table_result_way           (table_result_way),
    .table_result_full          (table_result_full),
    .table_result_free_way      (table_result_free_way),
    .table_result_oldest_way    (table_result_oldest_way),
    .table_result_oldest_tag    (table_result_oldest_tag),
    .table_result_bad_ways      (table_result_bad_ways),
    .table_write_done           (table_write_done),
    .parity_valid               (parity_valid),
    .parity_set                 (parity_set),
    .parity_way                 (parity_way),
    .hold_valid                 (hold_valid),
    .hold_region_set            (hold_region_set),
    .hold_page                  (hold_page),
    .fence_snapshot_request     (fence_snapshot_request),
    .fence_snapshot_grant       (fence_snapshot_grant),
    .change_snapshot_request    (change_snapshot_request),
    .change_snapshot_region_set (change_snapshot_region_set),
    .change_snapshot_page       (change_snapshot_page),
    .change_snapshot_grant      (change_snapshot_grant),
    .probe_valid                (probe_valid),
    .probe_kind                 (probe_kind),
    .probe_mode                 (probe_mode),
    .probe_line                 (probe_line),
    .west_probe_hit             (west_probe_hit),
    .merge_probe_hit            (merge_probe_hit),
    .east_probe_hit             (east_probe_hit),
    .install_valid              (install_valid),
    .install_set                (install_set),
    .install_way                (install_way),
    .install_sw                 (install_sw),
    .install_room               (install_room),
    .l2_cls_rsp_valid           (l2_cls_rsp_valid),
    .l2_cls_rsp_id              (l2_cls_rsp_id),
    .l2_cls_rsp_class           (l2_cls_rsp_class),
    .ev_classify                (ev_classify)
  );

  punata_tracker u_tracker (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .clearing            (clearing),
    .clear_row           (clear_row),
    .update_head_valid       (update_head_valid),
    .update_head_set         (update_head_set),
    .update_head_way         (update_head_way),
    .update_head_op          (update_head_op),
    .update_head_sw          (update_head_sw),
    .update_head_page_answer (update_head_page_answer),
    .update_pop              (update_pop),
    .idle                (tracker_idle),
    .walk_active         (walk_active),
    .walk_read_valid     (walk_read_valid),
    .walk_read_row       (walk_read_row),
    .walk_read_grant     (walk_read_grant),
    .walk_data_valid     (walk_data_valid),
    .walk_data           (walk_data)
  );

  punata_walker u_walker (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .walk_start          (walk_start),
    .walk_acquire        (walk_acquire),
    .walk_busy           (walk_busy),
    .walk_active         (walk_active),
    .walk_read_valid     (walk_read_valid),
    .walk_read_row       (walk_read_row),
    .walk_read_grant     (walk_read_grant),
    .walk_data_valid     (walk_data_valid),
    .walk_data           (walk_data),
    .page_cmd_valid      (page_cmd_valid),
    .page_cmd_region_set (page_cmd_region_set),
    .page_cmd_page       (page_cmd_page),
    .page_cmd_sw         (page_cmd_sw),
    .page_cmd_ready      (page_cmd_ready),
    .l2_cmd_valid        (l2_cmd_valid),
    .l2_cmd_ready        (l2_cmd_ready),
    .l2_cmd_op           (l2_cmd_op),
    .l2_cmd_set          (l2_cmd_set),
    .l2_cmd_way          (l2_cmd_way),
    .l2_cmd_page         (l2_cmd_page),
    .l2_cmd_sw           (l2_cmd_sw),
    .line_cmd_issued     (line_cmd_issued)
  );

  punata_write_path u_write_path (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .wr_head_valid     (wr_head_valid),
    .wr_head_line      (wr_head_line),
    .wr_head_half      (wr_head_half),
    .wr_head_data      (wr_head_data),
    .wr_head_strb      (wr_head_strb),
    .wr_head_last      (wr_head_last),
    .wr_head_first     (wr_head_first),
    .wr_head_block     (wr_head_block),
    .wr_pop            (wr_pop),
    .writeback_lookup_request (writeback_lookup_request),
    .writeback_lookup_line    (writeback_lookup_line),
    .writeback_lookup_grant   (writeback_lookup_grant),
    .writeback_lookup_take    (writeback_lookup_take),
    .writeback_class_valid    (writeback_class_valid),
    .writeback_class          (writeback_class),
    .alloc_ready       (alloc_ready),
    .close_turn        (close_turn),
    .writeback_allocate       (writeback_allocate),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_strb         (beat_strb),
    .beat_last         (beat_last),
    .beat_first        (beat_first),
    .beat_address      (beat_address),
    .beat_length       (beat_length),
    .beat_domain       (beat_domain),
    .beat_credit       (beat_credit)
  );

  punata_merge_buffer #(
    .MERGE_ENTRIES (MERGE_ENTRIES)
  ) u_merge_buffer (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .st_head_valid            (st_head_valid),
    .st_head_line             (st_head_line),
    .st_head_half             (st_head_half),
    .st_head_data             (st_head_data),
    .st_head_strb             (st_head_strb),
    .st_head_fence_tag        (st_head_fence_tag),
    .st_head_change_tag       (st_head_change_tag),
    .st_head_older_writebacks (st_head_older_writebacks),
    .st_pop                   (st_pop),
    .wr_entry_valid           (wr_entry_valid),
    .wr_entry_first           (wr_entry_first),
    .wr_entry_line            (wr_entry_line),
    .writeback_allocate              (writeback_allocate),
    .writeback_allocated             (writeback_allocated),
    .writeback_line                  (wr_head_line),
    .writeback_fence_tag             (wr_head_fence_tag),
    .writeback_change_tag            (wr_head_change_tag),
    .close_turn               (close_turn),
    .merge_stage_valid        (merge_stage_valid),
    .merge_stage_line         (merge_stage_line),
    .store_landed             (store_landed),
    .alloc_ready              (alloc_ready),
    .alloc_close_valid        (alloc_close_valid),
    .alloc_close_line         (alloc_close_line),
    .alloc_writeback_valid           (alloc_writeback_valid),
    .alloc_writeback_line            (alloc_writeback_line),
    .alloc_writeback_fence_tag       (alloc_writeback_fence_tag),
    .alloc_writeback_change_tag      (alloc_writeback_change_tag),
    .alloc_close_slot_valid   (alloc_close_slot_valid),
    .alloc_close_slot         (alloc_close_slot),
    .slot_wait                (slot_wait),
    .drain_tag_valid          (drain_tag_valid),
    .drain_tag_slot           (drain_tag_slot),
    .drain_tag_fence          (drain_tag_fence),
    .drain_tag_change         (drain_tag_change),
    .drain_valid              (drain_valid),
    .drain_data               (drain_data),
    .drain_strb               (drain_strb),
    .drain_last               (drain_last),
    .drain_first              (drain_first),
    .drain_slot               (drain_slot),
    .drain_address            (drain_address),
    .drain_length             (drain_length),
    .drain_credit             (drain_credit),
    .probe_valid              (probe_valid),
    .probe_kind               (probe_kind),
    .probe_mode               (probe_mode),
    .probe_line               (probe_line),
    .probe_hit                (merge_probe_hit),
    .change_tags_any          (merge_change_tags),
    .fence_tags_any           (merge_fence_tags)
  );

  punata_east u_east (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .enable                 (!clearing),
    .alloc_close_valid      (alloc_close_valid),
    .alloc_close_line       (alloc_close_line),
    .alloc_writeback_valid         (alloc_writeback_valid),
    .alloc_writeback_line          (alloc_writeback_line),
    .alloc_writeback_fence_tag     (alloc_writeback_fence_tag),
    .alloc_writeback_change_tag    (alloc_writeback_change_tag),
    .alloc_close_slot_valid (alloc_close_slot_valid),
    .alloc_close_slot       (alloc_close_slot),
    .alloc_ready            (alloc_ready),
    .slot_wait              (slot_wait),
    .beat_valid             (beat_valid),
    .beat_data              (beat_data),
    .beat_strb              (beat_strb),
    .beat_last              (beat_last),
    .beat_first             (beat_first),
    .beat_address           (beat_address),
    .beat_length            (beat_length),
    .beat_domain            (beat_domain),
    .beat_credit            (beat_credit),
    .drain_tag_valid        (drain_tag_valid),
    .drain_tag_slot         (drain_tag_slot),
    .drain_tag_fence        (drain_tag_fence),
    .drain_tag_change       (drain_tag_change),
    .drain_valid            (drain_valid),
    .drain_data             (drain_data),
    .drain_strb             (drain_strb),
    .drain_last             (drain_last),
    .drain_first            (drain_first),
    .drain_slot             (drain_slot),
    .drain_address          (drain_address),
    .drain_length           (drain_length),
    .drain_credit           (drain_credit),
    .ace_awvalid            (ace_awvalid),
    .ace_awready            (ace_awready),
    .ace_awid               (ace_awid),
    .ace_awaddr             (ace_awaddr),
    .ace_awlen              (ace_awlen),
    .ace_awdomain           (ace_awdomain),
    .ace_wvalid             (ace_wvalid),
    .ace_wready             (ace_wready),
    .ace_wdata              (ace_wdata),
    .ace_wstrb              (ace_wstrb),
    .ace_wlast              (ace_wlast),
    .ace_bvalid             (ace_bvalid),
    .ace_bready             (ace_bready),
    .ace_bid                (ace_bid),
    .ace_bresp              (ace_bresp),
    .probe_valid            (probe_valid),
    .probe_kind             (probe_kind),
    .probe_mode             (probe_mode),
    .probe_line             (probe_line),
    .probe_hit              (east_probe_hit),
    .change_tags_any        (east_change_tags),
    .fence_tags_any         (east_fence_tags),
    .ev_drain               (ev_drain),
    .ev_bresp_error         (ev_bresp_error),
    .ev_bresp_value         (ev_bresp_value)
  );

  punata_fence u_fence (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .enable                 (!clearing),
    .l2_acq_valid           (l2_acq_valid),
    .l2_acq_ready           (l2_acq_ready),
    .l2_acq_done            (l2_acq_done),
    .l2_rel_valid           (l2_rel_valid),
    .l2_rel_ready           (l2_rel_ready),
    .l2_rel_done            (l2_rel_done),
    .ls_block               (ls_block),
    .update_empty           (update_empty),
    .tracker_idle           (tracker_idle),
    .fence_snapshot_request (fence_snapshot_request),
    .fence_snapshot_grant   (fence_snapshot_grant),
    .fence_tag_writebacks   (fence_tag_writebacks),
    .fence_tag_answers      (fence_tag_answers),
    .fence_tags_any         (west_fence_tags | merge_fence_tags | east_fence_tags),
    .walk_start             (walk_start),
    .walk_acquire           (walk_acquire),
    .walk_busy              (walk_busy),
    .line_cmd_issued        (line_cmd_issued),
    .wr_line_answer         (wr_line_answer),
    .ls_line_answer         (ls_line_answer),
    .busy                   (fence_busy),
    .ev_acquire_done        (ev_acquire_done),
    .ev_release_done        (ev_release_done)
  );

  punata_reclass u_reclass (
    .clk                        (clk),
    .rst_n                      (core_rst_n),
    .enable                     (!clearing),
    .rcl_msg_valid              (rcl_msg_valid),
    .rcl_msg_ready              (rcl_msg_ready),
    .rcl_msg_page               (rcl_msg_page),
    .rcl_msg_class              (rcl_msg_class),
    .rcl_ack_valid              (rcl_ack_valid),
    .rcl_ack_ready              (rcl_ack_ready),
    .rcl_ack_page               (rcl_ack_page),
    .table_op_valid             (table_op_valid),
    .table_op_write             (table_op_write),
    .table_op_set               (table_op_set),
    .table_op_tag               (table_op_tag),
    .table_op_way               (table_op_way),
    .table_op_action            (table_op_action),
    .table_op_class             (table_op_class),
    .table_op_patch             (table_op_patch),
    .table_op_ready             (table_op_ready),
    .table_result_valid         (table_result_valid),
    .table_result_hit           (table_result_hit),
    .table_result_way           (table_result_way),
    .table_result_full          (table_result_full),
    .table_result_free_way      (table_result_free_way),
    .table_result_oldest_way    (table_result_oldest_way),
    .table_result_oldest_tag    (table_result_oldest_tag),
    .table_result_bad_ways      (table_result_bad_ways),
    .table_write_done           (table_write_done),
    .parity_valid               (parity_valid),
    .parity_set                 (parity_set),
    .parity_way                 (parity_way),
    .hold_valid                 (hold_valid),
    .hold_region_set            (hold_region_set),
    .hold_page                  (hold_page),
    .page_cmd_valid             (page_cmd_valid),
    .page_cmd_region_set        (page_cmd_region_set),
    .page_cmd_page              (page_cmd_page),
    .page_cmd_sw                (page_cmd_sw),
    .page_cmd_ready             (page_cmd_ready),
    .ls_page_answer             (ls_page_answer),
    .change_snapshot_request    (change_snapshot_request),
    .change_snapshot_region_set (change_snapshot_region_set),
    .change_snapshot_page       (change_snapshot_page),
    .change_snapshot_grant      (change_snapshot_grant),
    .change_tags_any            (west_change_tags | merge_change_tags | east_change_tags),
    .busy                       (reclass_busy),
    .ev_reclass_done            (ev_reclass_done)
  );

  // ---------------------------------------------------------------- register ring

  punata_ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_core_rst_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_resp       (ring_in_resp),
    .ring_in_write      (ring_in_write),
    .ring_in_err        (ring_in_err),
    .ring_in_hop        (ring_in_hop),
    .ring_in_addr       (ring_in_addr),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_resp      (ring_out_resp),
    .ring_out_write     (ring_out_write),
    .ring_out_err       (ring_out_err),
    .ring_out_hop       (ring_out_hop),
    .ring_out_addr      (ring_out_addr),
    .ring_out_data      (ring_out_data),
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .core_busy_clearing (clearing),
    .csr_req_valid      (csr_req_valid),
    .csr_req_write      (csr_req_write),
    .csr_req_addr       (csr_req_addr),
    .csr_req_wdata      (csr_req_wdata),
    .csr_rsp_valid      (csr_rsp_valid),
    .csr_rsp_err        (csr_rsp_err),
    .csr_rsp_rdata      (csr_rsp_rdata)
  );

  punata_csr u_csr (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .csr_req_valid    (csr_req_valid),
    .csr_req_write    (csr_req_write),
    .csr_req_addr     (csr_req_addr),
    .csr_req_wdata    (csr_req_wdata),
    .csr_rsp_valid    (csr_rsp_valid),
    .csr_rsp_err      (csr_rsp_err),
    .csr_rsp_rdata    (csr_rsp_rdata),
    .cfg_force_shared (cfg_force_shared),
    .st_clearing      (clearing),
    .st_fence_busy    (fence_busy),
    .st_reclass_busy  (reclass_busy),
    .ev_classify      (ev_classify),
    .ev_writeback     (ev_writeback),
    .ev_store         (ev_store),
    .ev_drain         (ev_drain),
    .ev_acquire_done  (ev_acquire_done),
    .ev_release_done  (ev_release_done),
    .ev_reclass_done  (ev_reclass_done),
    .ev_parity_error  (parity_valid),
    .ev_parity_set    (parity_set),
    .ev_bresp_error   (ev_bresp_error),
    .ev_bresp_value   (ev_bresp_value)
  );

endmodule
