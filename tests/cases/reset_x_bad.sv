// Bad case of the four-state reset check, in which out_valid has no reset
module reset_x_bad (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  output logic       in_ready,
  input  logic [7:0] in_data,
  output logic       out_valid,
  output logic [7:0] out_data
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // out_valid only ever takes its own value while the input is idle.
  always_ff @(posedge clk) begin
    if (!stage2) begin
      in_ready <= 1'b0;
      out_data <= '0;
    end else begin
      in_ready <= 1'b1;
      if (in_valid) begin
        out_data <= in_data;
      end
    end
    out_valid <= out_valid | (in_valid & in_ready);
  end

endmodule
