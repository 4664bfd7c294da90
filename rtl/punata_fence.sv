// Acquire and release sequencing. An accepted acquire or release first lets the tracker apply
// every line-state update already accepted, then starts the walk. A release also tags every
// write present at that point, which closes and drains the open merge entries, and every
// writeback accepted until the walk has ended and all line commands are answered. The done
// pulse follows once no tagged write lacks its B response.
module punata_fence
  import punata_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  // acquire and release
  input  logic        l2_acq_valid,
  output logic        l2_acq_ready,
  output logic        l2_acq_done,
  input  logic        l2_rel_valid,
  output logic        l2_rel_ready,
  output logic        l2_rel_done,

  // tracker quiescing
  output logic        ls_block,
  input  logic        update_empty,
  input  logic        tracker_idle,

  // tagging
  output logic        fence_snapshot_request,
  input  logic        fence_snapshot_grant,
  output logic        fence_tag_writebacks,
  output logic        fence_tag_answers,
  input  logic        fence_tags_any,

  // walk
  output logic        walk_start,
  output logic        walk_acquire,
  input  logic        walk_busy,

  // line command answers
  input  logic        line_cmd_issued,
  input  logic        wr_line_answer,
  input  logic        ls_line_answer,

  // status and events
  output logic        busy,
  output logic        ev_acquire_done,
  output logic        ev_release_done
);

  typedef enum logic [2:0] {
    IDLE,
    QUIESCE,
    START,
    WALK,
    SETTLE,
    DRAIN
  } state_t;

  state_t      state;
  logic        acquire_mode;
  logic        snapshot_done;
  logic [1:0]  settle_count;
  logic        accept;
  logic        open;
  logic        window;
  logic [15:0] issued;
  logic [15:0] answered;
  logic        settled;
  logic        walk_busy_late;

  // A release offered together with an acquire is taken first.
  assign l2_rel_ready = open & (state == IDLE) & !l2_acq_done & !l2_rel_done;
  assign l2_acq_ready = l2_rel_ready & !l2_rel_valid;
  assign accept = (l2_acq_valid & l2_acq_ready) | (l2_rel_valid & l2_rel_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acquire_mode <= 1'b0;
      snapshot_done <= 1'b0;
      settle_count <= 2'd0;
      open <= 1'b0;
      l2_acq_done <= 1'b0;
      l2_rel_done <= 1'b0;
      walk_start <= 1'b0;
    end else begin
      l2_acq_done <= 1'b0;
      l2_rel_done <= 1'b0;
      walk_start <= 1'b0;
      open <= enable;
      case (state)
        IDLE: begin
          if (accept) begin
            state <= QUIESCE;
            acquire_mode <= !l2_rel_valid;
            snapshot_done <= !l2_rel_valid;
          end
        end
        QUIESCE: begin
          if (fence_snapshot_grant) begin
            snapshot_done <= 1'b1;
          end
          if (snapshot_done & update_empty & tracker_idle) begin
            state <= START;
            walk_start <= 1'b1;
          end
        end
        START: begin
          if (walk_busy_late) begin
            state <= WALK;
          end
        end
        WALK: begin
          if (!walk_busy_late & settled) begin
            state <= SETTLE;
            settle_count <= 2'd3;
          end
        end
        SETTLE: begin
          settle_count <= settle_count - 2'd1;
          if (settle_count == 2'd1) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (!fence_tags_any) begin
            state <= IDLE;
            l2_acq_done <= acquire_mode;
            l2_rel_done <= !acquire_mode;
          end
        end
      endcase
    end
  end

  // Line commands issued and answered are counted apart and compared a cycle later, with the
  // walk's busy signal delayed to match, so neither count needs a long adder.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 16'd0;
      answered <= 16'd0;
      settled <= 1'b1;
      walk_busy_late <= 1'b0;
    end else begin
      issued <= issued + {15'd0, line_cmd_issued};
      answered <= answered + {15'd0, wr_line_answer} + {15'd0, ls_line_answer};
      settled <= issued == answered;
      walk_busy_late <= walk_busy;
    end
  end

  assign window = (state == QUIESCE) | (state == START) | (state == WALK);
  assign ls_block = state == QUIESCE;
  assign fence_snapshot_request = (state == QUIESCE) & !snapshot_done;
  assign fence_tag_writebacks = window & !acquire_mode;
  assign fence_tag_answers = window & acquire_mode;
  assign walk_acquire = acquire_mode;
  assign busy = state != IDLE;
  assign ev_acquire_done = l2_acq_done;
  assign ev_release_done = l2_rel_done;

endmodule
