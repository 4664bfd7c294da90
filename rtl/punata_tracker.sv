// Dirty and shared-written bits of every L2 set and way, in eight single-port banks. Line-state
// updates and fill installs arrive in one ordered stream, wait in a queue per bank and are
// applied by read-modify-write: the read data is merged in the next cycle and written the cycle
// after, and a read that returns while an older write to the same row is on the bank input
// takes that write's data. During a walk the walker reads on every even cycle and updates start
// only on odd cycles.
module punata_tracker
  import punata_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clearing,
  input  logic [7:0]   clear_row,

  // update head, line-state updates and fill installs in order
  input  logic         update_head_valid,
  input  logic [10:0]  update_head_set,
  input  logic [3:0]   update_head_way,
  input  logic [1:0]   update_head_op,
  input  logic         update_head_sw,
  input  logic         update_head_page_answer,
  output logic         update_pop,

  output logic         idle,

  // walker reads
  input  logic         walk_active,
  input  logic [7:0]   walk_read_valid,
  input  logic [7:0]   walk_read_row [8],
  output logic [7:0]   walk_read_grant,
  output logic [7:0]   walk_data_valid,
  output logic [31:0]  walk_data [8]
);

  localparam int QUEUE_DEPTH = 4;

  // ---------------------------------------------------------------- input

  logic [7:0] bank_full;
  logic [2:0] enqueue_bank;
  logic       enqueue;

  // ops: set dirty, clear dirty, write shared-written, shared-written value. A fill install
  // comes as MARK, which has the same effect.
  logic [3:0] enqueue_ops;

  always_comb begin
    case (update_head_op)
      LS_DIRTY: enqueue_ops = 4'b1000;
      LS_CLEAN: enqueue_ops = 4'b0100;
      LS_INVAL: enqueue_ops = 4'b0110;
      default: enqueue_ops = {3'b011, update_head_sw};
    endcase
  end

  // A page answer changes no bit and only leaves the queue.
  assign enqueue_bank = update_head_set[2:0];
  assign update_pop = update_head_valid & !clearing & (update_head_page_answer | !bank_full[enqueue_bank]);
  assign enqueue = update_pop & !update_head_page_answer;

  // ---------------------------------------------------------------- banks

  logic       phase;
  logic [7:0] bank_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [7:0]  queue_row [QUEUE_DEPTH];
    logic [3:0]  queue_way [QUEUE_DEPTH];
    logic [3:0]  queue_ops [QUEUE_DEPTH];
    logic [2:0]  queue_count;
    logic [1:0]  queue_write_pointer;
    logic [1:0]  queue_read_pointer;
    logic        push;
    logic        update_read;
    logic        walker_read;
    logic        write_now;
    logic        stage_valid;
    logic        stage_walk;
    logic [7:0]  stage_row;
    logic [3:0]  stage_way;
    logic [3:0]  stage_ops;
    logic        write_valid;
    logic [7:0]  write_row;
    logic [31:0] write_value;
    logic        ce;
    logic        we;
    logic [7:0]  address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic [31:0] base;
    logic [31:0] merged;

    assign push = enqueue & (enqueue_bank == 3'(b));
    assign bank_full[b] = queue_count == 3'(QUEUE_DEPTH);

    // access choice
    assign write_now = write_valid;
    assign update_read = !clearing & !write_now & (queue_count != 3'd0) & (!walk_active | phase);
    assign walker_read = !clearing & !write_now & !update_read & walk_read_valid[b];
    assign walk_read_grant[b] = walker_read;

    always_comb begin
      ce = 1'b0;
      we = 1'b0;
      address = queue_row[queue_read_pointer];
      wdata = write_value;
      if (clearing) begin
        ce = 1'b1;
        we = 1'b1;
        address = clear_row;
        wdata = 32'd0;
      end else if (write_now) begin
        ce = 1'b1;
        we = 1'b1;
        address = write_row;
      end else if (update_read) begin
        ce = 1'b1;
      end else if (walker_read) begin
        ce = 1'b1;
        address = walk_read_row[b];
      end
    end

    punata_sram_256x32 u_bank (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (address),
      .wdata (wdata),
      .rdata (rdata)
    );

    // queue
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_count <= 3'd0;
        queue_write_pointer <= 2'd0;
        queue_read_pointer <= 2'd0;
        for (int q = 0; q < QUEUE_DEPTH; q++) begin
          queue_row[q] <= '0;
          queue_way[q] <= '0;
          queue_ops[q] <= '0;
        end
      end else begin
        queue_count <= queue_count + {2'b0, push} - {2'b0, update_read};
        if (push) begin
          queue_row[queue_write_pointer] <= update_head_set[10:3];
          queue_way[queue_write_pointer] <= update_head_way;
          queue_ops[queue_write_pointer] <= enqueue_ops;
          queue_write_pointer <= queue_write_pointer + 2'd1;
        end
        if (update_read) begin
          queue_read_pointer <= queue_read_pointer + 2'd1;
        end
      end
    end

    // read stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= 1'b0;
        stage_walk <= 1'b0;
        stage_row <= '0;
        stage_way <= '0;
        stage_ops <= '0;
      end else begin
        stage_valid <= update_read | walker_read;
        stage_walk <= walker_read;
        stage_row <= address;
        stage_way <= queue_way[queue_read_pointer];
        stage_ops <= queue_ops[queue_read_pointer];
      end
    end

    // merge with forwarding from the write on the bank input
    assign base = (write_valid & (write_row == stage_row)) ? write_value : rdata;

    always_comb begin
      merged = base;
      if (stage_ops[3]) begin
        merged[{1'b0, stage_way}] = 1'b1;
      end
      if (stage_ops[2]) begin
        merged[{1'b0, stage_way}] = 1'b0;
      end
      if (stage_ops[1]) begin
        merged[{1'b1, stage_way}] = stage_ops[0];
      end
    end

    // write stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_valid <= 1'b0;
        write_row <= '0;
        write_value <= '0;
        walk_data_valid[b] <= 1'b0;
        walk_data[b] <= '0;
      end else begin
        write_valid <= stage_valid & !stage_walk;
        write_row <= stage_row;
        write_value <= merged;
        walk_data_valid[b] <= stage_valid & stage_walk;
        walk_data[b] <= base;
      end
    end

    assign bank_idle[b] = (queue_count == 3'd0) & !(stage_valid & !stage_walk) & !write_valid;
  end

  assign idle = &bank_idle;

endmodule
