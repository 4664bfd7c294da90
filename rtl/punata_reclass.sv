// Reclassification control. Messages from the fabric, and parity removals found by lookups,
// are applied one at a time with the same steps: hold classify responses for the page (or
// region set), send PAGE or REGION_SET to the L2, tag every write of the page still on its way
// once the final answer arrives, wait until none of them lacks its B response, write the
// table, release the hold and acknowledge. Installing into a full set first runs these steps
// for the oldest way's page toward shared-written and then looks the set up again.
module punata_reclass
  import punata_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  // reclassification ports
  input  logic        rcl_msg_valid,
  output logic        rcl_msg_ready,
  input  logic [31:0] rcl_msg_page,
  input  logic [1:0]  rcl_msg_class,
  output logic        rcl_ack_valid,
  input  logic        rcl_ack_ready,
  output logic [31:0] rcl_ack_page,

  // table operations
  output logic        table_op_valid,
  output logic        table_op_write,
  output logic [8:0]  table_op_set,
  output logic [22:0] table_op_tag,
  output logic [1:0]  table_op_way,
  output logic [1:0]  table_op_action,
  output logic [1:0]  table_op_class,
  output logic        table_op_patch,
  input  logic        table_op_ready,
  input  logic        table_result_valid,
  input  logic        table_result_hit,
  input  logic [1:0]  table_result_way,
  input  logic        table_result_full,
  input  logic [1:0]  table_result_free_way,
  input  logic [1:0]  table_result_oldest_way,
  input  logic [22:0] table_result_oldest_tag,
  input  logic [3:0]  table_result_bad_ways,
  input  logic        table_write_done,

  // parity errors
  input  logic        parity_valid,
  input  logic [8:0]  parity_set,
  input  logic [1:0]  parity_way,

  // classify hold
  output logic        hold_valid,
  output logic        hold_region_set,
  output logic [31:0] hold_page,

  // page command and its answer
  output logic        page_cmd_valid,
  output logic        page_cmd_region_set,
  output logic [31:0] page_cmd_page,
  output logic        page_cmd_sw,
  input  logic        page_cmd_ready,
  input  logic        ls_page_answer,

  // snapshot
  output logic        change_snapshot_request,
  output logic        change_snapshot_region_set,
  output logic [31:0] change_snapshot_page,
  input  logic        change_snapshot_grant,
  input  logic        change_tags_any,

  // status and events
  output logic        busy,
  output logic        ev_reclass_done
);

  typedef enum logic [3:0] {
    IDLE,
    LOOKUP,
    LOOKUP_WAIT,
    HOLD,
    COMMAND,
    ANSWER,
    SNAPSHOT,
    SETTLE,
    TAGS,
    WRITE,
    WRITE_WAIT,
    FINISH,
    ACK
  } state_t;

  state_t      state;
  logic        message_held;
  logic [31:0] message_page;
  logic [1:0]  message_class;
  logic        pending_valid;
  logic [8:0]  pending_set;
  logic [1:0]  pending_way;
  logic        removing_parity;
  logic        evicting;
  logic [31:0] change_page;
  logic        change_region_set;
  logic        change_sw;
  logic [1:0]  action;
  logic [1:0]  action_way;
  logic [1:0]  action_class;
  logic [8:0]  lookup_set;
  logic [1:0]  settle_count;
  logic [1:0]  class_wanted;

  // class 3 is taken as shared-written, the safe class
  assign class_wanted = (message_class == CLASS_PRIVATE) | (message_class == CLASS_SHARED_RO) ? message_class : CLASS_SHARED_WR;

  // ---------------------------------------------------------------- message register

  // a parity removal runs or waits
  logic removal_next;

  assign removal_next = (removing_parity & (state != IDLE)) | pending_valid | parity_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_held <= 1'b0;
      message_page <= '0;
      message_class <= '0;
      rcl_msg_ready <= 1'b0;
    end else begin
      if (rcl_msg_valid & rcl_msg_ready) begin
        message_held <= 1'b1;
        message_page <= rcl_msg_page;
        message_class <= rcl_msg_class;
      end else if (rcl_ack_valid & rcl_ack_ready) begin
        message_held <= 1'b0;
      end
      rcl_msg_ready <= enable & !message_held & !(rcl_msg_valid & rcl_msg_ready) & !removal_next;
    end
  end

  // ---------------------------------------------------------------- parity removals

  // One removal waits at a time. Others are found again by a later lookup of their set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_set <= '0;
      pending_way <= '0;
    end else if ((state == IDLE) & pending_valid) begin
      pending_valid <= 1'b0;
    end else if (parity_valid & !pending_valid & !(removing_parity & (state != IDLE) & (parity_set == lookup_set))) begin
      pending_valid <= 1'b1;
      pending_set <= parity_set;
      pending_way <= parity_way;
    end
  end

  // ---------------------------------------------------------------- steps

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      removing_parity <= 1'b0;
      evicting <= 1'b0;
      change_page <= '0;
      change_region_set <= 1'b0;
      change_sw <= 1'b0;
      action <= TABLE_NONE;
      action_way <= '0;
      action_class <= '0;
      lookup_set <= '0;
      settle_count <= 2'd0;
      ev_reclass_done <= 1'b0;
      rcl_ack_valid <= 1'b0;
      rcl_ack_page <= '0;
    end else begin
      ev_reclass_done <= 1'b0;
      case (state)
        IDLE: begin
          if (pending_valid) begin
            state <= LOOKUP;
            removing_parity <= 1'b1;
            lookup_set <= pending_set;
            action_way <= pending_way;
          end else if (message_held) begin
            state <= LOOKUP;
            removing_parity <= 1'b0;
            lookup_set <= message_page[8:0];
          end
        end
        LOOKUP: begin
          if (table_op_ready) begin
            state <= LOOKUP_WAIT;
          end
        end
        LOOKUP_WAIT: begin
          if (table_result_valid) begin
            state <= HOLD;
            if (removing_parity) begin
              change_page <= {23'd0, lookup_set};
              change_region_set <= 1'b1;
              change_sw <= 1'b1;
              action <= TABLE_REMOVE;
              if (!table_result_bad_ways[action_way]) begin
                state <= IDLE;
              end
            end else begin
              change_page <= message_page;
              change_region_set <= 1'b0;
              change_sw <= class_wanted == CLASS_SHARED_WR;
              action_class <= class_wanted;
              if (table_result_hit) begin
                action <= TABLE_UPDATE;
                action_way <= table_result_way;
              end else if (!table_result_full) begin
                action <= TABLE_INSTALL;
                action_way <= table_result_free_way;
              end else begin
                change_page <= {table_result_oldest_tag, lookup_set};
                change_sw <= 1'b1;
                action <= TABLE_REMOVE;
                action_way <= table_result_oldest_way;
                evicting <= 1'b1;
              end
            end
          end
        end
        // the classify queue registers the hold before the command leaves
        HOLD: begin
          state <= COMMAND;
        end
        COMMAND: begin
          if (page_cmd_ready) begin
            state <= ANSWER;
          end
        end
        ANSWER: begin
          if (ls_page_answer) begin
            state <= SNAPSHOT;
          end
        end
        SNAPSHOT: begin
          if (change_snapshot_grant) begin
            state <= SETTLE;
            settle_count <= 2'd3;
          end
        end
        SETTLE: begin
          settle_count <= settle_count - 2'd1;
          if (settle_count == 2'd1) begin
            state <= TAGS;
          end
        end
        TAGS: begin
          if (!change_tags_any) begin
            state <= (action == TABLE_NONE) ? FINISH : WRITE;
          end
        end
        WRITE: begin
          if (table_op_ready) begin
            state <= WRITE_WAIT;
          end
        end
        WRITE_WAIT: begin
          if (table_write_done) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (evicting) begin
            evicting <= 1'b0;
            state <= LOOKUP;
          end else if (removing_parity) begin
            state <= IDLE;
          end else begin
            state <= ACK;
            rcl_ack_valid <= 1'b1;
            rcl_ack_page <= message_page;
          end
        end
        default: begin
          if (rcl_ack_ready) begin
            rcl_ack_valid <= 1'b0;
            ev_reclass_done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- outputs

  assign table_op_valid = (state == LOOKUP) | (state == WRITE);
  assign table_op_write = state == WRITE;
  assign table_op_set = lookup_set;
  assign table_op_tag = (state == WRITE) ? change_page[31:9] : message_page[31:9];
  assign table_op_way = action_way;
  assign table_op_action = action;
  assign table_op_class = action_class;
  assign table_op_patch = !removing_parity;

  assign hold_valid = (state == HOLD) | (state == COMMAND) | (state == ANSWER) | (state == SNAPSHOT) | (state == SETTLE) | (state == TAGS) | (state == WRITE) | (state == WRITE_WAIT);
  assign hold_region_set = change_region_set;
  assign hold_page = change_page;

  assign page_cmd_valid = state == COMMAND;
  assign page_cmd_region_set = change_region_set;
  assign page_cmd_page = change_page;
  assign page_cmd_sw = change_sw;

  assign change_snapshot_request = state == SNAPSHOT;
  assign change_snapshot_region_set = change_region_set;
  assign change_snapshot_page = change_page;

  assign busy = state != IDLE;

endmodule
