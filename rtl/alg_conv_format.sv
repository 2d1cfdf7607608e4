// Text formatter of one converter, a pipeline that takes one response a cycle
// and hands the text to the record pool in the fourth cycle.
// The bytes of the address and port are turned into decimal digits, each number
// with its separator becomes a piece of up to five characters, and the pieces
// are joined in two steps. The text's ones'-complement sum is added up from the
// pieces in parallel, each piece swapped when it starts at an odd offset.
module alg_conv_format
  import alg_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  input  logic                     in_valid,
  input  logic [2:0]               in_record,
  input  field_kind_e              in_kind,
  input  logic                     in_has_port,
  input  logic [31:0]              in_addr,
  input  logic [15:0]              in_port,

  output logic                     out_valid,
  output logic [2:0]               out_record,
  output logic [FLEN_W-1:0]        out_len,
  output logic [FIELD_BYTES*8-1:0] out_text,
  output logic [15:0]              out_sum
);

  // double dabble, one input bit per iteration
  function automatic logic [11:0] decimal8(input logic [7:0] bits);
    logic [11:0] digits;
    digits = '0;
    for (int b = 7; b >= 0; b--) begin
      for (int d = 0; d < 3; d++) begin
        if (digits[4*d +: 4] >= 4'd5) begin
          digits[4*d +: 4] = digits[4*d +: 4] + 4'd3;
        end
      end
      digits = {digits[10:0], bits[b]};
    end
    return digits;
  endfunction

  function automatic logic [15:0] decimal10(input logic [9:0] bits);
    logic [15:0] digits;
    digits = '0;
    for (int b = 9; b >= 0; b--) begin
      for (int d = 0; d < 4; d++) begin
        if (digits[4*d +: 4] >= 4'd5) begin
          digits[4*d +: 4] = digits[4*d +: 4] + 4'd3;
        end
      end
      digits = {digits[14:0], bits[b]};
    end
    return digits;
  endfunction

  function automatic logic [19:0] decimal_more6(input logic [15:0] start, input logic [5:0] bits);
    logic [19:0] digits;
    digits = {4'd0, start};
    for (int b = 5; b >= 0; b--) begin
      for (int d = 0; d < 5; d++) begin
        if (digits[4*d +: 4] >= 4'd5) begin
          digits[4*d +: 4] = digits[4*d +: 4] + 4'd3;
        end
      end
      digits = {digits[18:0], bits[b]};
    end
    return digits;
  endfunction

  // a number of up to three digits and its separator, first character in byte 0
  function automatic logic [34:0] byte_piece(input logic [11:0] digits, input logic [7:0] separator);
    logic [31:0] chars;
    logic [2:0]  count;
    if (digits[11:8] != '0) begin
      chars = {separator, 4'h3, digits[3:0], 4'h3, digits[7:4], 4'h3, digits[11:8]};
      count = 3'd3;
    end else if (digits[7:4] != '0) begin
      chars = {8'h00, separator, 4'h3, digits[3:0], 4'h3, digits[7:4]};
      count = 3'd2;
    end else begin
      chars = {16'h0000, separator, 4'h3, digits[3:0]};
      count = 3'd1;
    end
    if (separator != '0) begin
      count = count + 3'd1;
    end
    return {count, chars};
  endfunction

  function automatic logic [42:0] port_piece(input logic [19:0] digits);
    logic [39:0] chars;
    logic [2:0]  count;
    if (digits[19:16] != '0) begin
      chars = {4'h3, digits[3:0], 4'h3, digits[7:4], 4'h3, digits[11:8], 4'h3, digits[15:12], 4'h3, digits[19:16]};
      count = 3'd5;
    end else if (digits[15:12] != '0) begin
      chars = {8'h00, 4'h3, digits[3:0], 4'h3, digits[7:4], 4'h3, digits[11:8], 4'h3, digits[15:12]};
      count = 3'd4;
    end else if (digits[11:8] != '0) begin
      chars = {16'h0000, 4'h3, digits[3:0], 4'h3, digits[7:4], 4'h3, digits[11:8]};
      count = 3'd3;
    end else if (digits[7:4] != '0) begin
      chars = {24'h000000, 4'h3, digits[3:0], 4'h3, digits[7:4]};
      count = 3'd2;
    end else begin
      chars = {32'h00000000, 4'h3, digits[3:0]};
      count = 3'd1;
    end
    return {count, chars};
  endfunction

  // three-to-two adder for ones'-complement sums, carry out of bit 15 wraps to bit 0
  function automatic logic [31:0] csa(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] sum;
    logic [15:0] carry;
    sum = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {carry[14:0], carry[15], sum};
  endfunction

  function automatic logic [15:0] swap_bytes(input logic [15:0] word, input logic odd);
    return odd ? {word[7:0], word[15:8]} : word;
  endfunction

  // stage 0: decimal digits
  logic        s0_valid;
  logic [2:0]  s0_record;
  field_kind_e s0_kind;
  logic        s0_has_port;
  logic [11:0] s0_byte [6];
  logic [15:0] s0_port_top;
  logic [5:0]  s0_port_low;

  always_ff @(posedge clk) begin
    if (reset) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s0_record <= in_record;
    s0_kind <= in_kind;
    s0_has_port <= in_has_port;
    s0_byte[0] <= decimal8(in_addr[31:24]);
    s0_byte[1] <= decimal8(in_addr[23:16]);
    s0_byte[2] <= decimal8(in_addr[15:8]);
    s0_byte[3] <= decimal8(in_addr[7:0]);
    s0_byte[4] <= decimal8(in_port[15:8]);
    s0_byte[5] <= decimal8(in_port[7:0]);
    s0_port_top <= decimal10(in_port[15:6]);
    s0_port_low <= in_port[5:0];
  end

  // stage 1: pieces, and the first joins
  logic        comma_kind;
  logic        port_kind;
  logic        bytes_kind;
  logic [7:0]  separator [4];
  logic [34:0] piece [4];
  logic [34:0] high_piece;
  logic [34:0] low_piece;
  logic [42:0] port_text;

  always_comb begin
    comma_kind = (s0_kind == KIND_PORT) || (s0_kind == KIND_PASV);
    bytes_kind = (s0_kind != KIND_EPSV) && (s0_kind != KIND_SDP_M);
    port_kind = (s0_kind == KIND_EPRT) || (s0_kind == KIND_EPSV) || (s0_kind == KIND_SDP_M)
             || (((s0_kind == KIND_VIA) || (s0_kind == KIND_CONTACT)) && s0_has_port);
    for (int i = 0; i < 3; i++) begin
      separator[i] = comma_kind ? 8'h2C : 8'h2E;
    end
    separator[3] = 8'h00;
    if (comma_kind) begin
      separator[3] = 8'h2C;
    end else if (s0_kind == KIND_EPRT) begin
      separator[3] = 8'h7C;
    end else if (port_kind) begin
      separator[3] = 8'h3A;
    end
    for (int i = 0; i < 4; i++) begin
      piece[i] = bytes_kind ? byte_piece(s0_byte[i], separator[i]) : '0;
    end
    high_piece = byte_piece(s0_byte[4], 8'h2C);
    low_piece = byte_piece(s0_byte[5], 8'h00);
    port_text = port_piece(decimal_more6(s0_port_top, s0_port_low));
  end

  // sum of the four byte pieces, each swapped when it starts at an odd offset
  logic [2:0]  early_start [4];
  logic [15:0] early_term [8];
  logic [31:0] early1 [2];
  logic [31:0] early2;
  logic [31:0] early3;
  logic [31:0] early4;

  always_comb begin
    early_start[0] = '0;
    for (int i = 1; i < 4; i++) begin
      early_start[i] = early_start[i-1] + piece[i-1][34:32];
    end
    for (int i = 0; i < 4; i++) begin
      early_term[2*i] = swap_bytes({piece[i][7:0], piece[i][15:8]}, early_start[i][0]);
      early_term[2*i+1] = swap_bytes({piece[i][23:16], piece[i][31:24]}, early_start[i][0]);
    end
    early1[0] = csa(early_term[0], early_term[1], early_term[2]);
    early1[1] = csa(early_term[3], early_term[4], early_term[5]);
    early2 = csa(early1[0][15:0], early1[0][31:16], early1[1][15:0]);
    early3 = csa(early1[1][31:16], early_term[6], early_term[7]);
    early4 = csa(early2[15:0], early2[31:16], early3[15:0]);
  end

  logic        s1_valid;
  logic [2:0]  s1_record;
  logic [63:0] s1_join01;
  logic [63:0] s1_join23;
  logic [2:0]  s1_len [6];
  logic [39:0] s1_high;
  logic [31:0] s1_low;
  logic [47:0] s1_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_record <= s0_record;
    s1_join01 <= {32'd0, piece[0][31:0]} | ({32'd0, piece[1][31:0]} << {piece[0][34:32], 3'b000});
    s1_join23 <= {32'd0, piece[2][31:0]} | ({32'd0, piece[3][31:0]} << {piece[2][34:32], 3'b000});
    for (int i = 0; i < 4; i++) begin
      s1_len[i] <= piece[i][34:32];
    end
    s1_sum <= {early3[31:16], early4};
    if (comma_kind) begin
      s1_high <= {8'd0, high_piece[31:0]};
      s1_len[4] <= high_piece[34:32];
      s1_low <= low_piece[31:0];
      s1_len[5] <= low_piece[34:32];
    end else begin
      s1_high <= port_kind ? port_text[39:0] : '0;
      s1_len[4] <= port_kind ? port_text[42:40] : '0;
      s1_low <= '0;
      s1_len[5] <= '0;
    end
  end

  // stage 2: join of the four byte pieces, join of the last two, sum reduced to two terms
  logic [4:0]  start [6];
  logic [15:0] term [5];
  logic [31:0] late1;
  logic [31:0] late2;
  logic [31:0] late3;
  logic [31:0] late4;

  always_comb begin
    start[0] = '0;
    for (int i = 1; i < 6; i++) begin
      start[i] = start[i-1] + 5'(s1_len[i-1]);
    end
    term[0] = swap_bytes({s1_high[7:0], s1_high[15:8]}, start[4][0]);
    term[1] = swap_bytes({s1_high[23:16], s1_high[31:24]}, start[4][0]);
    term[2] = swap_bytes({s1_high[39:32], 8'd0}, start[4][0]);
    term[3] = swap_bytes({s1_low[7:0], s1_low[15:8]}, start[5][0]);
    term[4] = swap_bytes({s1_low[23:16], s1_low[31:24]}, start[5][0]);
    late1 = csa(s1_sum[15:0], s1_sum[31:16], s1_sum[47:32]);
    late2 = csa(term[0], term[1], term[2]);
    late3 = csa(late1[15:0], late1[31:16], late2[15:0]);
    late4 = csa(late2[31:16], term[3], term[4]);
  end

  logic         s2_valid;
  logic [2:0]   s2_record;
  logic [127:0] s2_join0123;
  logic [63:0]  s2_join45;
  logic [4:0]   s2_start45;
  logic [4:0]   s2_len;
  logic [63:0]  s2_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_record <= s1_record;
    s2_join0123 <= {64'd0, s1_join01} | ({64'd0, s1_join23} << {start[2], 3'b000});
    s2_join45 <= {24'd0, s1_high} | ({32'd0, s1_low} << {s1_len[4], 3'b000});
    s2_start45 <= start[4];
    s2_len <= start[5] + 5'(s1_len[5]);
    s2_sum <= {late3, late4};
  end

  // stage 3: whole text and the folded sum, captured by the record pool
  logic [31:0] last1;
  logic [31:0] last2;
  logic [16:0] sum_wide;

  always_comb begin
    last1 = csa(s2_sum[15:0], s2_sum[31:16], s2_sum[47:32]);
    last2 = csa(last1[15:0], last1[31:16], s2_sum[63:48]);
    sum_wide = {1'b0, last2[15:0]} + {1'b0, last2[31:16]};
    out_sum = sum_wide[15:0] + 16'(sum_wide[16]);
    out_text = {56'd0, s2_join0123} | ({120'd0, s2_join45} << {s2_start45, 3'b000});
  end

  assign out_valid = s2_valid;
  assign out_record = s2_record;
  assign out_len = s2_len;

endmodule
