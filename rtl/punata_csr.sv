// Configuration and status registers. Each request from the ring node is answered in the next cycle,
// with err for an unmapped address or a write to a read-only register, which then changes nothing.
// Event pulses are registered once and then counted. Counters wrap and error-log counts saturate,
// and a write to a log clears it but keeps an error counted in the same cycle.
module punata_csr (
  input  logic        clk,
  input  logic        rst_n,

  // requests from the ring node
  input  logic        csr_req_valid,
  input  logic        csr_req_write,
  input  logic [7:0]  csr_req_addr,
  input  logic [31:0] csr_req_wdata,
  output logic        csr_rsp_valid,
  output logic        csr_rsp_err,
  output logic [31:0] csr_rsp_rdata,

  // configuration
  output logic        cfg_force_shared,

  // status
  input  logic        st_clearing,
  input  logic        st_fence_busy,
  input  logic        st_reclass_busy,

  // events
  input  logic        ev_classify,
  input  logic        ev_writeback,
  input  logic        ev_store,
  input  logic        ev_drain,
  input  logic        ev_acquire_done,
  input  logic        ev_release_done,
  input  logic        ev_reclass_done,
  input  logic        ev_parity_error,
  input  logic [8:0]  ev_parity_set,
  input  logic        ev_bresp_error,
  input  logic [1:0]  ev_bresp_value
);

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_CLASSIFY_COUNT = 8'h04;
  localparam logic [7:0] ADDR_WRITEBACK_COUNT = 8'h05;
  localparam logic [7:0] ADDR_STORE_COUNT = 8'h06;
  localparam logic [7:0] ADDR_DRAIN_COUNT = 8'h07;
  localparam logic [7:0] ADDR_ACQUIRE_COUNT = 8'h08;
  localparam logic [7:0] ADDR_RELEASE_COUNT = 8'h09;
  localparam logic [7:0] ADDR_RECLASS_COUNT = 8'h0A;
  localparam logic [7:0] ADDR_PARITY_LOG = 8'h10;
  localparam logic [7:0] ADDR_BRESP_LOG = 8'h11;

  localparam logic [31:0] ID_VALUE = 32'h0001_0000;
  localparam int COUNTERS = 7;

  logic [COUNTERS-1:0] events;
  logic [31:0]         event_count [COUNTERS];

  logic        parity_error;
  logic [8:0]  parity_error_set;
  logic        bresp_error;
  logic [1:0]  bresp_error_value;

  logic        parity_valid;
  logic [8:0]  parity_set;
  logic [7:0]  parity_count;
  logic [7:0]  parity_count_base;
  logic        parity_clear;

  logic [7:0]  bresp_count;
  logic [7:0]  bresp_count_base;
  logic [1:0]  bresp_last;
  logic        bresp_clear;

  logic        control_write;
  logic        mapped;
  logic        writable;
  logic [31:0] read_value;

  // address decode
  always_comb begin
    mapped = 1'b1;
    writable = 1'b0;
    read_value = 32'd0;
    case (csr_req_addr)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_CONTROL: begin
        writable = 1'b1;
        read_value = {31'd0, cfg_force_shared};
      end
      ADDR_STATUS: begin
        read_value = {29'd0, st_reclass_busy, st_fence_busy, st_clearing};
      end
      ADDR_CLASSIFY_COUNT: begin
        read_value = event_count[0];
      end
      ADDR_WRITEBACK_COUNT: begin
        read_value = event_count[1];
      end
      ADDR_STORE_COUNT: begin
        read_value = event_count[2];
      end
      ADDR_DRAIN_COUNT: begin
        read_value = event_count[3];
      end
      ADDR_ACQUIRE_COUNT: begin
        read_value = event_count[4];
      end
      ADDR_RELEASE_COUNT: begin
        read_value = event_count[5];
      end
      ADDR_RECLASS_COUNT: begin
        read_value = event_count[6];
      end
      ADDR_PARITY_LOG: begin
        writable = 1'b1;
        read_value = {parity_valid, 7'd0, parity_count, 7'd0, parity_set};
      end
      ADDR_BRESP_LOG: begin
        writable = 1'b1;
        read_value = {22'd0, bresp_last, bresp_count};
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  assign control_write = csr_req_valid & csr_req_write & (csr_req_addr == ADDR_CONTROL);
  assign parity_clear = csr_req_valid & csr_req_write & (csr_req_addr == ADDR_PARITY_LOG);
  assign bresp_clear = csr_req_valid & csr_req_write & (csr_req_addr == ADDR_BRESP_LOG);

  // response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_rsp_valid <= 1'b0;
      csr_rsp_err <= 1'b0;
      csr_rsp_rdata <= 32'd0;
    end else begin
      csr_rsp_valid <= csr_req_valid;
      if (csr_req_valid) begin
        csr_rsp_err <= ~mapped | (csr_req_write & ~writable);
        csr_rsp_rdata <= read_value;
      end
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_force_shared <= 1'b0;
    end else if (control_write) begin
      cfg_force_shared <= csr_req_wdata[0];
    end
  end

  // The event inputs may come from port handshakes late in the cycle, so they are registered
  // before the 32-bit increments.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
      parity_error <= 1'b0;
      parity_error_set <= 9'd0;
      bresp_error <= 1'b0;
      bresp_error_value <= 2'd0;
    end else begin
      events <= {ev_reclass_done, ev_release_done, ev_acquire_done, ev_drain, ev_store, ev_writeback, ev_classify};
      parity_error <= ev_parity_error;
      parity_error_set <= ev_parity_set;
      bresp_error <= ev_bresp_error;
      bresp_error_value <= ev_bresp_value;
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n) begin
        event_count[i] <= 32'd0;
      end else if (events[i]) begin
        event_count[i] <= event_count[i] + 32'd1;
      end
    end
  end

  // parity error log
  assign parity_count_base = parity_clear ? 8'd0 : parity_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_valid <= 1'b0;
      parity_set <= 9'd0;
      parity_count <= 8'd0;
    end else if (parity_error) begin
      parity_valid <= 1'b1;
      parity_set <= parity_error_set;
      parity_count <= (parity_count_base == 8'hFF) ? 8'hFF : parity_count_base + 8'd1;
    end else if (parity_clear) begin
      parity_valid <= 1'b0;
      parity_set <= 9'd0;
      parity_count <= 8'd0;
    end
  end

  // B response error log
  assign bresp_count_base = bresp_clear ? 8'd0 : bresp_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bresp_count <= 8'd0;
      bresp_last <= 2'd0;
    end else if (bresp_error) begin
      bresp_count <= (bresp_count_base == 8'hFF) ? 8'hFF : bresp_count_base + 8'd1;
      bresp_last <= bresp_error_value;
    end else if (bresp_clear) begin
      bresp_count <= 8'd0;
      bresp_last <= 2'd0;
    end
  end

endmodule
