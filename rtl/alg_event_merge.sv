// Event counter that takes several events a cycle and reports one a cycle
module alg_event_merge (
  input  logic       clk,
  input  logic       reset,
  input  logic [2:0] count,
  output logic       event_out
);

  logic [4:0] pending;
  logic [4:0] total;

  assign total = pending + {2'd0, count};
  assign event_out = (total != 5'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 5'd0;
    end else begin
      pending <= event_out ? total - 5'd1 : total;
    end
  end

endmodule
