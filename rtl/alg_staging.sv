// Staging buffer: 256 words of 32 bytes on two macros side by side
module alg_staging (
  input  logic         clk,
  input  logic         reset,
  output logic         write_slot,
  input  logic         wr_valid,
  input  logic [7:0]   wr_addr,
  input  logic [255:0] wr_data,
  input  logic         rd_valid,
  input  logic [7:0]   rd_addr,
  output logic [255:0] rd_data
);

  // Write and read cycles alternate, so each side gets 16 bytes a cycle.
  logic phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  assign write_slot = ~phase;

  logic       enable;
  logic       write;
  logic [7:0] addr;

  assign write = wr_valid & ~phase;
  assign enable = write | (rd_valid & phase);
  assign addr = phase ? rd_addr : wr_addr;

  alg_sram_256x128 u_low (
    .clk   (clk),
    .enable(enable),
    .write (write),
    .addr  (addr),
    .wdata (wr_data[127:0]),
    .rdata (rd_data[127:0])
  );

  alg_sram_256x128 u_high (
    .clk   (clk),
    .enable(enable),
    .write (write),
    .addr  (addr),
    .wdata (wr_data[255:128]),
    .rdata (rd_data[255:128])
  );

endmodule
