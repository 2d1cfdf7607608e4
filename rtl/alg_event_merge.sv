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
  logic [2:0] count_kept;
  logic       count_void;

  // The count register has no reset, which keeps the reset off the end of the
  // count's path. A flag registered from the reset masks it instead, so the
  // count of a cycle in reset is dropped as before.
  assign count_kept = count_void ? 3'd0 : count_q;
  assign total = pending + {2'd0, count_kept};
  assign event_out = (total != 5'd0);

  always_ff @(posedge clk) begin
    count_q <= count;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 5'd0;
      count_void <= 1'b1;
    end else begin
      pending <= event_out ? total - 5'd1 : total;
      count_void <= 1'b0;
    end
  end

endmodule
