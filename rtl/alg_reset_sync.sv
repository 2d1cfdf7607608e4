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

  if (COPIES == 1) begin : g_single
    alg_reset_stage u_stage2 (
      .clk      (clk),
      .rst_n    (stage1),
      .scan_mode(scan_mode),
      .reset    (reset[0])
    );
  end else begin : g_split
    logic stage2;

    // The first stage feeds one flop and nothing else, so that every unit
    // leaves reset in the same cycle. The copies that split the fanout for
    // each group of units form a third stage behind it, kept apart as modules
    // of their own, since synthesis would merge equal registers.
    always_ff @(posedge clk) begin
      stage2 <= stage1;
    end

    for (genvar i = 0; i < COPIES; i++) begin : g_copy
      alg_reset_stage u_stage3 (
        .clk      (clk),
        .rst_n    (stage2),
        .scan_mode(scan_mode),
        .reset    (reset[i])
      );
    end
  end

endmodule
