// Walk sequencers and the command queue toward the L2. A walk reads all 256 rows of every
// tracker bank; each row with a candidate way (dirty and shared-written for a release,
// shared-written for an acquire) waits in a small per-bank queue, and an eight-to-one
// round-robin arbiter turns one candidate per cycle into a DOWNGRADE or INVALIDATE. Page
// commands from reclassification control go ahead of line commands.
module punata_walker
  import punata_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // walk control
  input  logic         walk_start,
  input  logic         walk_acquire,
  output logic         walk_busy,
  output logic         walk_active,

  // tracker reads
  output logic [7:0]   walk_read_valid,
  output logic [7:0]   walk_read_row [8],
  input  logic [7:0]   walk_read_grant,
  input  logic [7:0]   walk_data_valid,
  input  logic [31:0]  walk_data [8],

  // page commands
  input  logic         page_cmd_valid,
  input  logic         page_cmd_region_set,
  input  logic [31:0]  page_cmd_page,
  input  logic         page_cmd_sw,
  output logic         page_cmd_ready,

  // command port
  output logic         l2_cmd_valid,
  input  logic         l2_cmd_ready,
  output logic [1:0]   l2_cmd_op,
  output logic [10:0]  l2_cmd_set,
  output logic [3:0]   l2_cmd_way,
  output logic [31:0]  l2_cmd_page,
  output logic         l2_cmd_sw,
  output logic         line_cmd_issued
);

  localparam int CANDIDATE_DEPTH = 4;

  logic       acquire_mode;
  logic [7:0] bank_reading;
  logic [7:0] bank_pending;
  logic [7:0] bank_request;
  logic [7:0] bank_grant;
  logic [3:0] bank_way [8];
  logic [7:0] bank_row [8];
  logic       queue_accept;
  logic [7:0] walk_read_row_returned [8];
  logic       line_cmd_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acquire_mode <= 1'b0;
    end else if (walk_start) begin
      acquire_mode <= walk_acquire;
    end
  end

  // ---------------------------------------------------------------- per-bank sequencers

  // Each bank's candidates wait in a shift queue with the head row in entry 0.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [8:0]  next_row;
    logic [1:0]  in_flight;
    logic [2:0]  candidate_count;
    logic [2:0]  candidate_tail;
    logic [7:0]  candidate_row [CANDIDATE_DEPTH];
    logic [15:0] candidate_ways [CANDIDATE_DEPTH];
    logic        candidate_single [CANDIDATE_DEPTH];
    logic [15:0] found;
    logic        found_single;
    logic        rest_single;
    logic        push;
    logic        pop;
    logic [15:0] head_ways;
    logic [3:0]  head_way;
    logic [15:0] head_rest;
    logic        head_single;
    logic        reading;

    assign reading = !next_row[8];
    assign walk_read_valid[b] = reading & ({1'b0, candidate_count} + {2'b0, in_flight} < 4'(CANDIDATE_DEPTH));
    assign walk_read_row[b] = next_row[7:0];

    // candidates of a returned row
    assign found = acquire_mode ? walk_data[b][31:16] : (walk_data[b][31:16] & walk_data[b][15:0]);
    assign push = walk_data_valid[b] & (found != 16'd0);

    // lowest candidate of the head row
    assign head_ways = candidate_ways[0];

    always_comb begin
      head_way = 4'd0;
      for (int w = 15; w >= 0; w--) begin
        if (head_ways[w]) begin
          head_way = 4'(w);
        end
      end
    end

    // Whether a row holds a single candidate is kept with it, so a grant pops at once.
    assign head_rest = head_ways & (head_ways - 16'd1);
    assign rest_single = (head_rest & (head_rest - 16'd1)) == 16'd0;
    assign found_single = (found & (found - 16'd1)) == 16'd0;
    assign head_single = candidate_single[0];
    assign pop = bank_grant[b] & head_single;
    assign candidate_tail = candidate_count - {2'b0, pop};
    assign bank_request[b] = candidate_count != 3'd0;
    assign bank_way[b] = head_way;
    assign bank_row[b] = candidate_row[0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_row <= 9'h100;
        in_flight <= 2'd0;
        candidate_count <= 3'd0;
        for (int c = 0; c < CANDIDATE_DEPTH; c++) begin
          candidate_row[c] <= '0;
          candidate_ways[c] <= '0;
          candidate_single[c] <= 1'b0;
        end
      end else begin
        if (walk_start) begin
          next_row <= 9'd0;
        end else if (walk_read_grant[b]) begin
          next_row <= next_row + 9'd1;
        end
        in_flight <= in_flight + {1'b0, walk_read_grant[b]} - {1'b0, walk_data_valid[b]};
        candidate_count <= candidate_count + {2'b0, push} - {2'b0, pop};
        for (int c = 0; c < CANDIDATE_DEPTH; c++) begin
          logic [7:0]  row_in;
          logic [15:0] ways_in;
          logic        single_in;
          row_in = candidate_row[c];
          ways_in = candidate_ways[c];
          single_in = candidate_single[c];
          if ((c == 0) & bank_grant[b]) begin
            ways_in = head_rest;
            single_in = rest_single;
          end
          if (pop) begin
            row_in = (c < CANDIDATE_DEPTH - 1) ? candidate_row[(c + 1) % CANDIDATE_DEPTH] : 8'd0;
            ways_in = (c < CANDIDATE_DEPTH - 1) ? candidate_ways[(c + 1) % CANDIDATE_DEPTH] : 16'd0;
            single_in = (c < CANDIDATE_DEPTH - 1) ? candidate_single[(c + 1) % CANDIDATE_DEPTH] : 1'b0;
          end
          if (push & (candidate_tail == 3'(c))) begin
            row_in = walk_read_row_returned[b];
            ways_in = found;
            single_in = found_single;
          end
          candidate_row[c] <= row_in;
          candidate_ways[c] <= ways_in;
          candidate_single[c] <= single_in;
        end
      end
    end

    assign bank_reading[b] = reading | (in_flight != 2'd0);
    assign bank_pending[b] = candidate_count != 3'd0;
  end

  // ---------------------------------------------------------------- rows in flight

  // The tracker returns rows two cycles after the grant, in grant order per bank.
  logic [7:0] row_granted [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 8; b++) begin
        row_granted[b] <= '0;
        walk_read_row_returned[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 8; b++) begin
        row_granted[b] <= walk_read_row[b];
        walk_read_row_returned[b] <= row_granted[b];
      end
    end
  end

  // ---------------------------------------------------------------- bank arbiter

  // The round-robin choice is made a cycle ahead from registered requests. A chosen bank whose
  // queue has emptied meanwhile simply gives up its turn.
  logic [2:0] last_bank;
  logic       walker_offer;
  logic [2:0] next_bank;
  logic       next_valid;
  logic [2:0] chosen_bank;
  logic       chosen_valid;

  always_comb begin
    next_valid = 1'b0;
    next_bank = 3'd0;
    for (int step = 8; step >= 1; step--) begin
      logic [2:0] candidate;
      candidate = last_bank + 3'(step);
      if (bank_request[candidate]) begin
        next_valid = 1'b1;
        next_bank = candidate;
      end
    end
  end

  assign walker_offer = chosen_valid & bank_request[chosen_bank] & !page_cmd_valid;

  always_comb begin
    bank_grant = 8'd0;
    if (walker_offer & queue_accept) begin
      bank_grant[chosen_bank] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_bank <= 3'd7;
      chosen_valid <= 1'b0;
      chosen_bank <= 3'd0;
    end else begin
      if (walker_offer & queue_accept) begin
        last_bank <= chosen_bank;
      end
      chosen_valid <= next_valid;
      chosen_bank <= next_bank;
    end
  end

  // ---------------------------------------------------------------- command queue

  logic        input_valid;
  logic [1:0]  input_op;
  logic [10:0] input_set;
  logic [3:0]  input_way;
  logic [31:0] input_page;
  logic        input_sw;
  logic [1:0]  fifo_count;
  logic        fifo_write_pointer;
  logic        fifo_read_pointer;
  logic [1:0]  fifo_op [2];
  logic [10:0] fifo_set [2];
  logic [3:0]  fifo_way [2];
  logic [31:0] fifo_page [2];
  logic        fifo_sw [2];
  logic        output_free;
  logic        load_from_fifo;
  logic        load_from_input;
  logic        fifo_push;
  logic [2:0]  line_commands;
  logic        input_line;

  assign queue_accept = fifo_count != 2'd2;
  assign page_cmd_ready = queue_accept;
  assign input_valid = (page_cmd_valid | walker_offer) & queue_accept;
  assign input_op = page_cmd_valid ? (page_cmd_region_set ? CMD_REGION_SET : CMD_PAGE) : (acquire_mode ? CMD_INVALIDATE : CMD_DOWNGRADE);
  assign input_set = page_cmd_valid ? 11'd0 : {bank_row[chosen_bank], chosen_bank};
  assign input_way = page_cmd_valid ? 4'd0 : bank_way[chosen_bank];
  assign input_page = page_cmd_valid ? page_cmd_page : 32'd0;
  assign input_sw = page_cmd_valid & page_cmd_sw;
  assign input_line = !page_cmd_valid;

  assign output_free = !l2_cmd_valid | l2_cmd_ready;
  assign load_from_fifo = output_free & (fifo_count != 2'd0);
  assign load_from_input = output_free & (fifo_count == 2'd0) & input_valid;
  assign fifo_push = input_valid & !load_from_input;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= 2'd0;
      fifo_write_pointer <= 1'b0;
      fifo_read_pointer <= 1'b0;
      for (int f = 0; f < 2; f++) begin
        fifo_op[f] <= '0;
        fifo_set[f] <= '0;
        fifo_way[f] <= '0;
        fifo_page[f] <= '0;
        fifo_sw[f] <= 1'b0;
      end
      l2_cmd_valid <= 1'b0;
      l2_cmd_op <= '0;
      l2_cmd_set <= '0;
      l2_cmd_way <= '0;
      l2_cmd_page <= '0;
      l2_cmd_sw <= 1'b0;
      line_commands <= 3'd0;
      line_cmd_issued <= 1'b0;
    end else begin
      fifo_count <= fifo_count + {1'b0, fifo_push} - {1'b0, load_from_fifo};
      if (fifo_push) begin
        fifo_op[fifo_write_pointer] <= input_op;
        fifo_set[fifo_write_pointer] <= input_set;
        fifo_way[fifo_write_pointer] <= input_way;
        fifo_page[fifo_write_pointer] <= input_page;
        fifo_sw[fifo_write_pointer] <= input_sw;
        fifo_write_pointer <= !fifo_write_pointer;
      end
      if (load_from_fifo) begin
        fifo_read_pointer <= !fifo_read_pointer;
        l2_cmd_valid <= 1'b1;
        l2_cmd_op <= fifo_op[fifo_read_pointer];
        l2_cmd_set <= fifo_set[fifo_read_pointer];
        l2_cmd_way <= fifo_way[fifo_read_pointer];
        l2_cmd_page <= fifo_page[fifo_read_pointer];
        l2_cmd_sw <= fifo_sw[fifo_read_pointer];
      end else if (load_from_input) begin
        l2_cmd_valid <= 1'b1;
        l2_cmd_op <= input_op;
        l2_cmd_set <= input_set;
        l2_cmd_way <= input_way;
        l2_cmd_page <= input_page;
        l2_cmd_sw <= input_sw;
      end else if (output_free) begin
        l2_cmd_valid <= 1'b0;
      end
      line_cmd_issued <= line_cmd_sent;
      line_commands <= line_commands + {2'b0, input_valid & input_line} - {2'b0, line_cmd_issued};
    end
  end

  // A line command stays counted here until the cycle in which the fence counts it.
  assign line_cmd_sent = l2_cmd_valid & l2_cmd_ready & !l2_cmd_op[1];

  // ---------------------------------------------------------------- walk status

  assign walk_active = |bank_reading;
  assign walk_busy = (|bank_reading) | (|bank_pending) | (line_commands != 3'd0);

endmodule
