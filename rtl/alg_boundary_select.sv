// Top-bit select of a boundary test
(* keep_hierarchy *)
module alg_boundary_select (
  input  logic x,
  input  logic value_top,
  input  logic low_ge,
  input  logic change_zero,
  output logic after
);

  // Revision B1 replaces this select with x ^ low_ge, the serial-number compare.
  assign after = change_zero | (x ? value_top : low_ge);

endmodule
