package punata_pkg;

  // address fields
  localparam int ADDR_W = 44;
  localparam int LINE_W = 38;
  localparam int PAGE_W = 32;
  localparam int RSET_W = 9;
  localparam int RTAG_W = 23;
  localparam int L2SET_W = 11;
  localparam int WAY_W = 4;

  // beats
  localparam int DATA_W = 256;
  localparam int STRB_W = 32;

  // east side
  localparam int AXI_ID_W = 6;
  localparam int OUTSTANDING = 64;

  // region classes, as on l2_cls_rsp_class and rcl_msg_class
  localparam logic [1:0] CLASS_PRIVATE = 2'd0;
  localparam logic [1:0] CLASS_SHARED_RO = 2'd1;
  localparam logic [1:0] CLASS_SHARED_WR = 2'd2;

  // line-state operations, l2_ls_op
  localparam logic [1:0] LS_DIRTY = 2'd0;
  localparam logic [1:0] LS_CLEAN = 2'd1;
  localparam logic [1:0] LS_INVAL = 2'd2;
  localparam logic [1:0] LS_MARK = 2'd3;

  // commands to the L2, l2_cmd_op
  localparam logic [1:0] CMD_DOWNGRADE = 2'd0;
  localparam logic [1:0] CMD_INVALIDATE = 2'd1;
  localparam logic [1:0] CMD_PAGE = 2'd2;
  localparam logic [1:0] CMD_REGION_SET = 2'd3;

  // ACE5-Lite write attributes
  localparam logic [1:0] DOMAIN_NON_SHAREABLE = 2'b00;
  localparam logic [1:0] DOMAIN_INNER_SHAREABLE = 2'b01;
  localparam logic [1:0] RESP_OKAY = 2'b00;

  // probe bus kinds: a line probe for classify, or setting one of the two tag bits
  localparam logic [1:0] PROBE_CLASSIFY = 2'd0;
  localparam logic [1:0] PROBE_CHANGE = 2'd1;
  localparam logic [1:0] PROBE_FENCE = 2'd2;

  // probe bus match modes
  localparam logic [1:0] MATCH_LINE = 2'd0;
  localparam logic [1:0] MATCH_PAGE = 2'd1;
  localparam logic [1:0] MATCH_REGION_SET = 2'd2;
  localparam logic [1:0] MATCH_ALL = 2'd3;

  // region table actions
  localparam logic [1:0] TABLE_NONE = 2'd0;
  localparam logic [1:0] TABLE_INSTALL = 2'd1;
  localparam logic [1:0] TABLE_UPDATE = 2'd2;
  localparam logic [1:0] TABLE_REMOVE = 2'd3;

  // line match against a probe key; the region set is line[14:6]
  function automatic logic probe_match(
    input logic [1:0]  mode,
    input logic [37:0] key,
    input logic [37:0] line
  );
    logic upper_equal;
    logic set_equal;
    logic lower_equal;
    upper_equal = key[37:15] == line[37:15];
    set_equal = key[14:6] == line[14:6];
    lower_equal = key[5:0] == line[5:0];
    case (mode)
      MATCH_LINE: probe_match = upper_equal & set_equal & lower_equal;
      MATCH_PAGE: probe_match = upper_equal & set_equal;
      MATCH_REGION_SET: probe_match = set_equal;
      default: probe_match = 1'b1;
    endcase
  endfunction

endpackage
