// Even-byte and odd-byte prefix sums of a beat at each word boundary, in two
// stages
module alg_scan_sum (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         run,
  input  logic         load,
  input  logic [127:0] data,
  input  logic [15:0]  mask,

  // sums of the even (high) and odd (low) bytes of words 0 to i-1
  output logic [10:0]  even_b [9],
  output logic [10:0]  odd_b [9],
  output logic [10:0]  even_c [9],
  output logic [10:0]  odd_c [9]
);

  logic [7:0] even_byte [8];
  logic [7:0] odd_byte [8];
  logic [8:0] even_pair [4];
  logic [8:0] odd_pair [4];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      even_byte[i] = data[16*i +: 8] & {8{mask[2*i]}};
      odd_byte[i] = data[16*i+8 +: 8] & {8{mask[2*i+1]}};
    end
    // The pair sums add the bytes as they come and the mask only selects,
    // because the mask arrives later than the data.
    for (int i = 0; i < 4; i++) begin
      logic [7:0] e0;
      logic [7:0] e1;
      logic [7:0] o0;
      logic [7:0] o1;
      logic [8:0] even_both;
      logic [8:0] odd_both;
      e0 = data[32*i +: 8];
      e1 = data[32*i+16 +: 8];
      o0 = data[32*i+8 +: 8];
      o1 = data[32*i+24 +: 8];
      even_both = {1'b0, e0} + {1'b0, e1};
      odd_both = {1'b0, o0} + {1'b0, o1};
      case ({mask[4*i+2], mask[4*i]})
        2'b11: even_pair[i] = even_both;
        2'b01: even_pair[i] = {1'b0, e0};
        2'b10: even_pair[i] = {1'b0, e1};
        default: even_pair[i] = 9'd0;
      endcase
      case ({mask[4*i+3], mask[4*i+1]})
        2'b11: odd_pair[i] = odd_both;
        2'b01: odd_pair[i] = {1'b0, o0};
        2'b10: odd_pair[i] = {1'b0, o1};
        default: odd_pair[i] = 9'd0;
      endcase
    end
  end

  logic [7:0] even_a [4];
  logic [7:0] odd_a [4];
  logic [8:0] even_pair_a [4];
  logic [8:0] odd_pair_a [4];

  logic a_clk;

  alg_clock_gate u_a_gate (
    .clk    (clk),
    .enable (run & load),
    .scan_en(scan_en),
    .gclk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    for (int i = 0; i < 4; i++) begin
      even_a[i] <= even_byte[2*i];
      odd_a[i] <= odd_byte[2*i];
    end
    even_pair_a <= even_pair;
    odd_pair_a <= odd_pair;
  end

  function automatic void prefixes(input logic [7:0] single [4], input logic [8:0] pair [4],
                                   output logic [10:0] pre [9]);
    pre[0] = 11'd0;
    pre[1] = {3'd0, single[0]};
    pre[2] = {2'd0, pair[0]};
    pre[3] = {2'd0, pair[0]} + {3'd0, single[1]};
    pre[4] = {2'd0, pair[0]} + {2'd0, pair[1]};
    pre[5] = {2'd0, pair[0]} + {2'd0, pair[1]} + {3'd0, single[2]};
    pre[6] = {2'd0, pair[0]} + {2'd0, pair[1]} + {2'd0, pair[2]};
    pre[7] = {2'd0, pair[0]} + {2'd0, pair[1]} + {2'd0, pair[2]} + {3'd0, single[3]};
    pre[8] = {2'd0, pair[0]} + {2'd0, pair[1]} + {2'd0, pair[2]} + {2'd0, pair[3]};
  endfunction

  logic [10:0] even_pre [9];
  logic [10:0] odd_pre [9];

  always_comb begin
    prefixes(even_a, even_pair_a, even_pre);
    prefixes(odd_a, odd_pair_a, odd_pre);
  end

  logic load_a;
  logic load_b;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_a <= 1'b0;
      load_b <= 1'b0;
    end else if (run) begin
      load_a <= load;
      load_b <= load_a;
    end
  end

  logic b_clk;
  logic c_clk;

  alg_clock_gate u_b_gate (
    .clk    (clk),
    .enable (run & load_a),
    .scan_en(scan_en),
    .gclk   (b_clk)
  );

  alg_clock_gate u_c_gate (
    .clk    (clk),
    .enable (run & load_b),
    .scan_en(scan_en),
    .gclk   (c_clk)
  );

  always_ff @(posedge b_clk) begin
    even_b <= even_pre;
    odd_b <= odd_pre;
  end

  always_ff @(posedge c_clk) begin
    even_c <= even_b;
    odd_c <= odd_b;
  end

endmodule
