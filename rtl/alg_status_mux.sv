// STATUS read bits, kept as its own module for the metal-only respin
(* keep_hierarchy *)
module alg_status_mux (
  input  logic        select,
  input  logic        tables_cleared,
  input  logic        overflow_seen,
  output logic [31:0] value
);

  assign value = {30'd0, select & overflow_seen, select & tables_cleared};

endmodule
