module punata
  import punata_pkg::*;
#(
  parameter int MERGE_ENTRIES = 32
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

endmodule
