// The capture engine takes the 23 bytes from a field's start position out of
// each beat as it passes, rotated so that text byte i always comes from
// rotated lane i mod 16. The rotation and the bytes taken are formed from
// registers for each way the engine can be fed, and the late engine choice
// only selects among them. The text sits behind one clock gate on a shallow
// condition and holds with a mux, because the exact write condition is too
// deep for a gate enable.
module alg_scan_capture (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              run,
  input  logic              hint,

  input  logic [127:0]      data,
  input  logic [15:0]       payload,

  // how the engine is fed in this beat: by one of the two triggers, by a
  // resumed field, or with text already held (preload)
  input  logic [3:0]        trig_lane [2],
  input  logic [1:0]        trig_hit,
  input  logic              resume,
  input  logic signed [7:0] resume_distance,
  input  logic signed [7:0] held_distance,
  input  logic              preload,
  input  logic [183:0]      preload_text,

  output logic [183:0]      text
);

  logic active;
  logic start;

  assign start = trig_hit[0] | trig_hit[1] | resume;

  // candidate rotations and bytes taken
  logic [3:0]  rot_trig [2];
  logic [3:0]  rot_resume;
  logic [3:0]  rot_held;
  logic [22:0] take_trig [2];
  logic [22:0] take_resume;
  logic [22:0] take_held;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      rot_trig[t] = trig_lane[t] + 4'd1;
      for (int i = 0; i < 23; i++) begin
        take_trig[t][i] = ({2'b0, trig_lane[t]} + 6'(i)) < 6'd15;
      end
    end
    rot_resume = 4'(-resume_distance);
    rot_held = 4'(-held_distance);
    for (int i = 0; i < 23; i++) begin
      logic signed [7:0] rel_resume;
      logic signed [7:0] rel_held;
      rel_resume = 8'(i) - resume_distance;
      rel_held = 8'(i) - held_distance;
      take_resume[i] = (rel_resume >= 8'sd0) & (rel_resume < 8'sd16);
      take_held[i] = (rel_held >= 8'sd0) & (rel_held < 8'sd16);
    end
  end

  // A preload without a start takes no byte of this beat.
  logic [3:0]  rot;
  logic [22:0] take;

  always_comb begin
    if (trig_hit[1]) begin
      rot = rot_trig[1];
      take = take_trig[1];
    end else if (trig_hit[0]) begin
      rot = rot_trig[0];
      take = take_trig[0];
    end else if (resume) begin
      rot = rot_resume;
      take = take_resume;
    end else if (preload) begin
      rot = rot_held;
      take = 23'd0;
    end else begin
      rot = rot_held;
      take = take_held;
    end
  end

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

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (run) begin
      if (start | preload) begin
        active <= 1'b1;
      end else if (held_distance > 8'sd22) begin
        active <= 1'b0;
      end
    end
  end

  // text registers
  logic text_clk;

  alg_clock_gate u_gate (
    .clk    (clk),
    .enable (hint | active),
    .scan_en(scan_en),
    .gclk   (text_clk)
  );

  for (genvar i = 0; i < 23; i++) begin : g_byte
    logic       fill;
    logic       write;
    logic [7:0] value;

    assign fill = (start | active) & take[i] & rmask[i % 16];
    assign write = run & (fill | preload);

    always_ff @(posedge text_clk) begin
      if (write) begin
        value <= fill ? rdata[8*(i % 16) +: 8] : preload_text[8*i +: 8];
      end
    end

    assign text[8*i +: 8] = value;
  end

endmodule
