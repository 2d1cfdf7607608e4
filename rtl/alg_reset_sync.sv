// Reset synchronizer, held inactive in scan mode
module alg_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  // The pin is sampled as data, so every flop behind it keeps a synchronous reset.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign reset = ~(stage2 | scan_mode);

endmodule
