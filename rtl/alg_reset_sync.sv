// Reset synchronizer, held inactive in scan mode
module alg_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,
  output logic [COPIES-1:0] reset
);

  logic stage1;

  // The pin is sampled as data, so every flop behind it keeps a synchronous reset.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
  end

  // The second stage has one copy for each group of units, which splits the
  // reset's fanout without adding a cycle. The copies can part only where the
  // first stage has not settled within a cycle, which is the failure that any
  // two-flop synchronizer accepts. They are kept apart as modules of their own,
  // since synthesis would merge equal registers.
  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    alg_reset_stage u_stage2 (
      .clk      (clk),
      .rst_n    (stage1),
      .scan_mode(scan_mode),
      .reset    (reset[i])
    );
  end

endmodule
