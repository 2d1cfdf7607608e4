// The capture engine takes the 23 bytes from a field's start position out of
// each beat as it passes. The beat is rotated by the start position, so text
// byte i always comes from rotated lane i mod 16.
module alg_scan_capture (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              run,

  input  logic              beat_valid,
  input  logic [127:0]      data,
  input  logic [15:0]       payload,

  // distance from the field start to this beat's first byte, and a start or
  // a resume with text already held
  input  logic signed [7:0] distance,
  input  logic              start,
  input  logic              preload,
  input  logic [183:0]      preload_text,

  output logic [183:0]      text
);

  logic       active;
  logic [3:0] rot;

  assign rot = 4'(-distance);

  // rotate so that lane (i + rot) mod 16 lands on i
  logic [127:0] rdata;
  logic [15:0]  rmask;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [3:0] src;
      src = 4'(i) + rot;
      rdata[8*i +: 8] = data[8*src +: 8];
      rmask[i] = payload[src];
    end
  end

  // text byte i lies in this beat when distance <= i < distance + 16
  logic [22:0] take;

  always_comb begin
    for (int i = 0; i < 23; i++) begin
      logic signed [7:0] rel;
      rel = 8'(i) - distance;
      take[i] = (rel >= 8'sd0) & (rel < 8'sd16) & rmask[i % 16];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (run & beat_valid) begin
      if (start | preload) begin
        active <= 1'b1;
      end else if (distance > 8'sd22) begin
        active <= 1'b0;
      end
    end
  end

  // one clock gate a text byte
  for (genvar i = 0; i < 23; i++) begin : g_byte
    logic fill;
    logic byte_clk;
    logic [7:0] value;

    assign fill = (start | active) & take[i];

    alg_clock_gate u_gate (
      .clk    (clk),
      .enable (run & beat_valid & (fill | preload)),
      .scan_en(scan_en),
      .gclk   (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      value <= fill ? rdata[8*(i % 16) +: 8] : preload_text[8*i +: 8];
    end

    assign text[8*i +: 8] = value;
  end

endmodule
