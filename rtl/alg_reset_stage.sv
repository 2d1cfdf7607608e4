// Last stage of a reset synchronizer, one copy for each group of units
(* keep_hierarchy *)
module alg_reset_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  logic stage;

  always_ff @(posedge clk) begin
    stage <= rst_n;
  end

  assign reset = ~(stage | scan_mode);

endmodule
