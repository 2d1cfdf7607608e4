// Staging buffer: 256 words of 32 bytes on two macros side by side, low half in u_low
module alg_staging (
  input  logic         clk,
  input  logic         reset,
  output logic         write_slot,
  input  logic         wr_valid,
  input  logic         wr_high_only,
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

  logic       read;
  logic       write_low;
  logic       write_high;
  logic [7:0] addr;

  // A write that starts in the high half leaves the low macro alone.
  assign read = rd_valid & phase;
  assign write_high = wr_valid & ~phase;
  assign write_low = write_high & ~wr_high_only;
  assign addr = phase ? rd_addr : wr_addr;

  alg_sram_256x128 u_low (
    .clk   (clk),
    .enable(write_low | read),
    .write (write_low),
    .addr  (addr),
    .wdata (wr_data[127:0]),
    .rdata (rd_data[127:0])
  );

  alg_sram_256x128 u_high (
    .clk   (clk),
    .enable(write_high | read),
    .write (write_high),
    .addr  (addr),
    .wdata (wr_data[255:128]),
    .rdata (rd_data[255:128])
  );

endmodule
