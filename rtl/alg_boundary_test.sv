// Sequence-number boundary test of one flow-table half
(* keep_hierarchy *)
module alg_boundary_test (
  input  logic [31:0] value,
  input  logic [31:0] boundary,
  input  logic        change_zero,
  output logic        after
);

  // The low compare stays a net of its own so that the metal-only respin can reuse it.
  (* keep *) logic low_ge;
  logic x;

  assign low_ge = value[30:0] >= boundary[30:0];
  assign x = value[31] ^ boundary[31];

  (* keep_hierarchy *)
  alg_boundary_select u_select (
    .x          (x),
    .value_top  (value[31]),
    .low_ge     (low_ge),
    .change_zero(change_zero),
    .after      (after)
  );

endmodule
