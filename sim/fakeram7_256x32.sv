// Simulation model of fakeram7_256x32, with random contents at power-up and rd_out changed only by a read
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] mem [256];

  initial begin
    for (int row = 0; row < 256; row++) begin
      mem[row] = $urandom;
    end
    rd_out = $urandom;
  end

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
