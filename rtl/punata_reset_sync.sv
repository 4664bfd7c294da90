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

  punata_reset_bypass u_bypass (
    .rst_n_raw          (rst_n_async),
    .rst_n_synchronized (stable),
    .test_mode          (test_mode),
    .rst_n_out          (rst_n_sync)
  );

endmodule
