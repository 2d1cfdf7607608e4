// The capture engine takes the 23 bytes from a field's start position out of
// each beat as it passes, as 4-bit codes, rotated so that text byte i always
// comes from rotated lane i mod 16. The beat is rotated for each trigger and for the
// resumed and the held field, straight from registers, and the late engine
// and resume choices only select among the rotated bytes. The text sits
// behind one clock gate on a shallow condition and holds with a mux, because
// the exact write condition is too deep for a gate enable.
module alg_scan_capture (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              run,
  input  logic              hint,

  input  logic [63:0]       codes,
  input  logic [15:0]       payload,

  // how the engine is fed in this beat: by one of the two triggers, by a
  // resumed field, or with text already held (preload)
  input  logic [3:0]        trig_lane [2],
  input  logic [1:0]        trig_hit,
  // the resumed and the held field's rotation and bytes taken, registered
  // with their distances
  input  logic              resume,
  input  logic [3:0]        resume_rot,
  input  logic [22:0]       resume_take,
  input  logic [3:0]        held_rot,
  input  logic [22:0]       held_take,
  input  logic              held_far,
  input  logic              preload,
  input  logic [91:0]       preload_text,

  output logic [91:0]       text
);

  logic active;
  logic start;

  assign start = trig_hit[0] | trig_hit[1] | resume;

  // trigger rotations and bytes taken
  logic [3:0]  rot_trig [2];
  logic [22:0] take_trig [2];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      rot_trig[t] = trig_lane[t] + 4'd1;
      for (int i = 0; i < 23; i++) begin
        take_trig[t][i] = ({2'b0, trig_lane[t]} + 6'(i)) < 6'd15;
      end
    end
  end

  // rotate so that lane (i + rot) mod 16 lands on i
  function automatic logic [79:0] rotate(input logic [63:0] d, input logic [15:0] m, input logic [3:0] rot);
    logic [63:0] rd;
    logic [15:0] rm;
    for (int i = 0; i < 16; i++) begin
      logic [3:0] src;
      src = 4'(i) + rot;
      rd[4*i +: 4] = d[4*src +: 4];
      rm[i] = m[src];
    end
    return {rm, rd};
  endfunction

  // The resumed and the held field each have a rotation of their own, so
  // that the resume flag only picks bytes and never steers a rotation. A
  // preload without a start takes no byte of this beat.
  logic [63:0]  rdata [4];
  logic [15:0]  rmask [4];
  logic [22:0]  fill_cand [4];

  always_comb begin
    {rmask[0], rdata[0]} = rotate(codes, payload, rot_trig[0]);
    {rmask[1], rdata[1]} = rotate(codes, payload, rot_trig[1]);
    {rmask[2], rdata[2]} = rotate(codes, payload, resume_rot);
    {rmask[3], rdata[3]} = rotate(codes, payload, held_rot);
    for (int i = 0; i < 23; i++) begin
      fill_cand[0][i] = take_trig[0][i] & rmask[0][i % 16];
      fill_cand[1][i] = take_trig[1][i] & rmask[1][i % 16];
      fill_cand[2][i] = resume_take[i] & rmask[2][i % 16];
      fill_cand[3][i] = active & ~preload & held_take[i] & rmask[3][i % 16];
    end
  end

  // trigger 1 wins over trigger 0, and either over the resumed or held field
  logic pick_1;
  logic pick_0;
  logic pick_resume;
  logic pick_held;

  assign pick_1 = trig_hit[1];
  assign pick_0 = ~trig_hit[1] & trig_hit[0];
  assign pick_resume = ~trig_hit[1] & ~trig_hit[0] & resume;
  assign pick_held = ~trig_hit[1] & ~trig_hit[0] & ~resume;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (run) begin
      if (start | preload) begin
        active <= 1'b1;
      end else if (held_far) begin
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
    logic [3:0] byte_in;
    logic [3:0] value;

    assign fill = (pick_1 & fill_cand[1][i]) | (pick_0 & fill_cand[0][i]) | (pick_resume & fill_cand[2][i])
                | (pick_held & fill_cand[3][i]);
    assign byte_in = ({4{pick_1}} & rdata[1][4*(i % 16) +: 4]) | ({4{pick_0}} & rdata[0][4*(i % 16) +: 4])
                   | ({4{pick_resume}} & rdata[2][4*(i % 16) +: 4]) | ({4{pick_held}} & rdata[3][4*(i % 16) +: 4]);
    assign write = run & (fill | preload);

    always_ff @(posedge text_clk) begin
      if (write) begin
        value <= fill ? byte_in : preload_text[4*i +: 4];
      end
    end

    assign text[4*i +: 4] = value;
  end

endmodule
