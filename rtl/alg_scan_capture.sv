// The capture engine takes the 23 bytes from a field's start position out of
// each beat as it passes, rotated so that text byte i always comes from
// rotated lane i mod 16. The beat is rotated for each trigger and for the
// resumed or held field, straight from registers, and the late engine choice
// only selects among the rotated bytes. The text sits behind one clock gate
// on a shallow condition and holds with a mux, because the exact write
// condition is too deep for a gate enable.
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

  // the resumed or held candidate; a preload without a start takes no byte
  // of this beat
  logic [3:0]  rot_open;
  logic [22:0] take_open;

  always_comb begin
    if (resume) begin
      rot_open = rot_resume;
      take_open = take_resume;
    end else if (preload) begin
      rot_open = rot_held;
      take_open = 23'd0;
    end else begin
      rot_open = rot_held;
      take_open = take_held;
    end
  end

  // rotate so that lane (i + rot) mod 16 lands on i
  function automatic logic [143:0] rotate(input logic [127:0] d, input logic [15:0] m, input logic [3:0] rot);
    logic [127:0] rd;
    logic [15:0]  rm;
    for (int i = 0; i < 16; i++) begin
      logic [3:0] src;
      src = 4'(i) + rot;
      rd[8*i +: 8] = d[8*src +: 8];
      rm[i] = m[src];
    end
    return {rm, rd};
  endfunction

  logic [127:0] rdata [3];
  logic [15:0]  rmask [3];
  logic [22:0]  fill_cand [3];

  always_comb begin
    {rmask[0], rdata[0]} = rotate(data, payload, rot_trig[0]);
    {rmask[1], rdata[1]} = rotate(data, payload, rot_trig[1]);
    {rmask[2], rdata[2]} = rotate(data, payload, rot_open);
    for (int i = 0; i < 23; i++) begin
      fill_cand[0][i] = take_trig[0][i] & rmask[0][i % 16];
      fill_cand[1][i] = take_trig[1][i] & rmask[1][i % 16];
      fill_cand[2][i] = (resume | active) & take_open[i] & rmask[2][i % 16];
    end
  end

  // trigger 1 wins over trigger 0, and either over the open candidate
  logic pick_1;
  logic pick_0;
  logic pick_open;

  assign pick_1 = trig_hit[1];
  assign pick_0 = ~trig_hit[1] & trig_hit[0];
  assign pick_open = ~trig_hit[1] & ~trig_hit[0];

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
    logic [7:0] byte_in;
    logic [7:0] value;

    assign fill = (pick_1 & fill_cand[1][i]) | (pick_0 & fill_cand[0][i]) | (pick_open & fill_cand[2][i]);
    assign byte_in = ({8{pick_1}} & rdata[1][8*(i % 16) +: 8]) | ({8{pick_0}} & rdata[0][8*(i % 16) +: 8])
                   | ({8{pick_open}} & rdata[2][8*(i % 16) +: 8]);
    assign write = run & (fill | preload);

    always_ff @(posedge text_clk) begin
      if (write) begin
        value <= fill ? byte_in : preload_text[8*i +: 8];
      end
    end

    assign text[8*i +: 8] = value;
  end

endmodule
