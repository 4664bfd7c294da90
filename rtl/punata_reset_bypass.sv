// Test-mode bypass of a reset synchronizer, built from kit cells
//
// The select is written out as (synchronized | test_mode) & (raw | !test_mode) in fixed
// cells. Synthesis would otherwise map the mux with a consensus term that joins the raw
// reset and the synchronized one, and with test_mode held low the raw reset would still
// reach every flop of the domain structurally.
module punata_reset_bypass (
  input  logic rst_n_raw,
  input  logic rst_n_synchronized,
  input  logic test_mode,
  output logic rst_n_out
);

  logic functional;
  logic raw_or_functional;

  (* dont_touch = "true" *)
  INVx1_ASAP7_75t_L u_functional (
    .A (test_mode),
    .Y (functional)
  );

  (* dont_touch = "true" *)
  OR2x2_ASAP7_75t_L u_raw (
    .A (rst_n_raw),
    .B (functional),
    .Y (raw_or_functional)
  );

  (* dont_touch = "true" *)
  OA21x2_ASAP7_75t_L u_select (
    .A1 (rst_n_synchronized),
    .A2 (test_mode),
    .B  (raw_or_functional),
    .Y  (rst_n_out)
  );

endmodule
