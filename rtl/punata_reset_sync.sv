// Reset synchronizer, bypassed in test mode so that scan controls reset
module punata_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic meta;
  logic stable;

  // Assertion is synchronized as well as release, because the kit's scan flops have no
  // asynchronous clear. The clock must therefore run during reset.
  always_ff @(posedge clk) begin
    meta <= rst_n_async;
    stable <= meta;
  end

  assign rst_n_sync = test_mode ? rst_n_async : stable;

endmodule
