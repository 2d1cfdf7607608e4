// Event counter that takes several events a cycle and reports one a cycle.
// The counts are registered first, so that they leave their unit's paths.
module alg_event_merge (
  input  logic       clk,
  input  logic       reset,
  input  logic [2:0] count,
  output logic       event_out
);

  logic [4:0] pending;
  logic [4:0] total;
  logic [2:0] count_q;

  assign total = pending + {2'd0, count_q};
  assign event_out = (total != 5'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 5'd0;
      count_q <= 3'd0;
    end else begin
      count_q <= count;
      pending <= event_out ? total - 5'd1 : total;
    end
  end

endmodule
