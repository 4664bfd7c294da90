// Writeback pipeline from the west FIFO to the east queue. The first beat of a line leaves the
// west FIFO together with its table lookup and its outstanding-write slot request, so the
// class arrives as the beat reaches the third stage, where the write address is built. The
// stages never stall: a beat leaves the west only with a credit for the east queue.
module punata_write_path
  import punata_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // west head
  input  logic         wr_head_valid,
  input  logic [37:0]  wr_head_line,
  input  logic         wr_head_half,
  input  logic [255:0] wr_head_data,
  input  logic [31:0]  wr_head_strb,
  input  logic         wr_head_last,
  input  logic         wr_head_first,
  input  logic         wr_head_block,
  output logic         wr_pop,

  // table lookup
  output logic         writeback_lookup_request,
  output logic [37:0]  writeback_lookup_line,
  input  logic         writeback_lookup_grant,
  output logic         writeback_lookup_take,
  input  logic         writeback_class_valid,
  input  logic [1:0]   writeback_class,

  // slot allocation
  input  logic         alloc_ready,
  input  logic         close_turn,
  output logic         writeback_allocate,

  // toward the east queue
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [31:0]  beat_strb,
  output logic         beat_last,
  output logic         beat_first,
  output logic [43:0]  beat_address,
  output logic         beat_length,
  output logic [1:0]   beat_domain,
  input  logic         beat_credit
);

  localparam int EAST_QUEUE_DEPTH = 5;

  // ---------------------------------------------------------------- west stage

  logic [2:0] credits;
  logic       credit_ok;
  logic       take;

  assign credit_ok = credits != 3'd0;
  assign writeback_lookup_request = wr_head_valid & wr_head_first & credit_ok & alloc_ready & !close_turn;
  assign writeback_lookup_line = wr_head_line;
  assign take = wr_head_first ? (writeback_lookup_request & writeback_lookup_grant & !wr_head_block) : (wr_head_valid & credit_ok);
  assign wr_pop = take;
  assign writeback_lookup_take = take & wr_head_first;
  assign writeback_allocate = take & wr_head_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(EAST_QUEUE_DEPTH);
    end else begin
      credits <= credits - {2'b0, take} + {2'b0, beat_credit};
    end
  end

  // ---------------------------------------------------------------- lookup, read data and compare stages

  logic         stage_valid [3];
  logic         stage_first [3];
  logic         stage_last [3];
  logic         stage_half [3];
  logic [37:0]  stage_line [3];
  logic [255:0] stage_data [3];
  logic [31:0]  stage_strb [3];

  for (genvar s = 0; s < 3; s++) begin : g_stage
    logic         load;
    logic         stage_clk;
    logic         first_in;
    logic         last_in;
    logic         half_in;
    logic [37:0]  line_in;
    logic [255:0] data_in;
    logic [31:0]  strb_in;
    logic         first_entry;
    logic         last_entry;
    logic         half_entry;
    logic [37:0]  line_entry;
    logic [255:0] data_entry;
    logic [31:0]  strb_entry;

    if (s == 0) begin : g_from_west
      assign load = take;
      assign first_in = wr_head_first;
      assign last_in = wr_head_last;
      assign half_in = wr_head_half;
      assign line_in = wr_head_line;
      assign data_in = wr_head_data;
      assign strb_in = wr_head_strb;
    end else begin : g_from_stage
      assign load = stage_valid[s - 1];
      assign first_in = stage_first[s - 1];
      assign last_in = stage_last[s - 1];
      assign half_in = stage_half[s - 1];
      assign line_in = stage_line[s - 1];
      assign data_in = stage_data[s - 1];
      assign strb_in = stage_strb[s - 1];
    end

    punata_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      first_entry <= first_in;
      last_entry <= last_in;
      half_entry <= half_in;
      line_entry <= line_in;
      data_entry <= data_in;
      strb_entry <= strb_in;
    end

    assign stage_first[s] = first_entry;
    assign stage_last[s] = last_entry;
    assign stage_half[s] = half_entry;
    assign stage_line[s] = line_entry;
    assign stage_data[s] = data_entry;
    assign stage_strb[s] = strb_entry;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[s] <= 1'b0;
      end else begin
        stage_valid[s] <= load;
      end
    end
  end

  // ---------------------------------------------------------------- write address

  // The class of a first beat arrives exactly as that beat reaches the last stage.
  assign beat_valid = stage_valid[2];
  assign beat_data = stage_data[2];
  assign beat_strb = stage_strb[2];
  assign beat_last = stage_last[2];
  assign beat_first = stage_first[2];
  assign beat_address = {stage_line[2], stage_half[2], 5'd0};
  assign beat_length = !stage_half[2] & !stage_last[2];
  assign beat_domain = (writeback_class_valid & (writeback_class != CLASS_SHARED_WR)) ? DOMAIN_NON_SHAREABLE : DOMAIN_INNER_SHAREABLE;

endmodule
