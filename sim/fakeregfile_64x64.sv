// Simulation model of fakeregfile_64x64 with the LEF's pins: a set wmask_in bit writes that bit
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [5:0]  waddr_in,
  input  logic [5:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [64];

  initial begin
    for (int row = 0; row < 64; row++) begin
      mem[row] = {$urandom, $urandom};
    end
    rdata_out = {$urandom, $urandom};
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // A read of a row written on the same edge returns random data in the written bits.
  always @(posedge rclk) begin
    if (ren_in && wen_in && raddr_in == waddr_in) begin
      rdata_out <= (mem[raddr_in] & ~wmask_in) | ({$urandom, $urandom} & wmask_in);
    end else if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
