// Text formatter of one converter, a pipeline that takes one response a cycle
// and hands the text to the record pool in the fourth cycle. The address and
// port bytes become decimal digits, each number with its separator becomes a
// piece of up to five characters, and the pieces are joined in two steps. The
// text leaves as 4-bit codes, the low half of each character (0xF past the
// end), and is joined with the codes inverted so that empty places are zero.
// The characters at even and at odd offsets are added up separately, each piece
// swapped when it starts at an odd offset, and the totals fold into the sum.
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
  output logic [FIELD_BYTES*4-1:0] out_code,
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
  // a number of up to three digits and its separator, first character in
  // byte 0, given the count of digits
  function automatic logic [31:0] byte_piece(input logic [11:0] digits, input logic [1:0] count,
                                             input logic [7:0] separator);
    if (count == 2'd3) begin
      return {separator, 4'h3, digits[3:0], 4'h3, digits[7:4], 4'h3, digits[11:8]};
    end else if (count == 2'd2) begin
      return {8'h00, separator, 4'h3, digits[3:0], 4'h3, digits[7:4]};
    end
    return {16'h0000, separator, 4'h3, digits[3:0]};
  endfunction

  function automatic logic [1:0] digit_count(input logic [7:0] value);
    return (value >= 8'd100) ? 2'd3 : (value >= 8'd10) ? 2'd2 : 2'd1;
  endfunction

  // character count of the port
  function automatic logic [2:0] port_length(input logic [19:4] digits);
    if (digits[19:16] != '0) begin
      return 3'd5;
    end else if (digits[15:12] != '0) begin
      return 3'd4;
    end else if (digits[11:8] != '0) begin
      return 3'd3;
    end else if (digits[7:4] != '0) begin
      return 3'd2;
    end
    return 3'd1;
  endfunction

  // the same pieces as inverted codes, first character in bits 3:0
  function automatic logic [15:0] byte_code(input logic [11:0] digits, input logic [1:0] count,
                                            input logic [3:0] separator);
    if (count == 2'd3) begin
      return {separator, ~digits[3:0], ~digits[7:4], ~digits[11:8]};
    end else if (count == 2'd2) begin
      return {4'd0, separator, ~digits[3:0], ~digits[7:4]};
    end
    return {8'd0, separator, ~digits[3:0]};
  endfunction

  function automatic logic [19:0] port_code(input logic [19:0] digits);
    if (digits[19:16] != '0) begin
      return {~digits[3:0], ~digits[7:4], ~digits[11:8], ~digits[15:12], ~digits[19:16]};
    end else if (digits[15:12] != '0) begin
      return {4'd0, ~digits[3:0], ~digits[7:4], ~digits[11:8], ~digits[15:12]};
    end else if (digits[11:8] != '0) begin
      return {8'd0, ~digits[3:0], ~digits[7:4], ~digits[11:8]};
    end else if (digits[7:4] != '0) begin
      return {12'd0, ~digits[3:0], ~digits[7:4]};
    end
    return {16'd0, ~digits[3:0]};
  endfunction

  // character of an inverted code that holds only digits and commas
  function automatic logic [7:0] digit_char(input logic [3:0] inverted);
    if (inverted == 4'd0) begin
      return 8'h00;
    end else if (inverted == ~4'hC) begin
      return 8'h2C;
    end
    return {4'h3, ~inverted};
  endfunction

  // stage 0: decimal digits
  logic        s0_valid;
  logic [2:0]  s0_record;
  logic        s0_comma;
  logic        s0_bytes;
  logic        s0_port;
  logic        s0_bar;
  logic [11:0] s0_byte [6];
  logic [1:0]  s0_count [6];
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
    s0_comma <= (in_kind == KIND_PORT) || (in_kind == KIND_PASV);
    s0_bytes <= (in_kind != KIND_EPSV) && (in_kind != KIND_SDP_M);
    s0_port <= (in_kind == KIND_EPRT) || (in_kind == KIND_EPSV) || (in_kind == KIND_SDP_M)
            || (((in_kind == KIND_VIA) || (in_kind == KIND_CONTACT)) && in_has_port);
    s0_bar <= in_kind == KIND_EPRT;
    s0_byte[0] <= decimal8(in_addr[31:24]);
    s0_byte[1] <= decimal8(in_addr[23:16]);
    s0_byte[2] <= decimal8(in_addr[15:8]);
    s0_byte[3] <= decimal8(in_addr[7:0]);
    s0_byte[4] <= decimal8(in_port[15:8]);
    s0_byte[5] <= decimal8(in_port[7:0]);
    s0_port_top <= decimal10(in_port[15:6]);
    s0_port_low <= in_port[5:0];
    // The digit counts come from the binary bytes, beside the conversion, so
    // that the piece lengths and parities are ready at the start of stage 1.
    s0_count[0] <= digit_count(in_addr[31:24]);
    s0_count[1] <= digit_count(in_addr[23:16]);
    s0_count[2] <= digit_count(in_addr[15:8]);
    s0_count[3] <= digit_count(in_addr[7:0]);
    s0_count[4] <= digit_count(in_port[15:8]);
    s0_count[5] <= digit_count(in_port[7:0]);
  end

  // stage 1: pieces, and the first joins
  logic        comma_kind;
  logic        port_kind;
  logic        bytes_kind;
  logic [7:0]  separator [4];
  logic [3:0]  separator_code [4];
  logic [31:0] piece [4];
  logic [2:0]  piece_len [4];
  logic [15:0] piece_code [4];
  logic [15:0] high_code;
  logic [2:0]  high_len;
  logic [11:0] low_code;
  logic [2:0]  low_len;
  logic [19:0] port_chars;
  logic [2:0]  port_len;

  always_comb begin
    logic [19:0] port_digits;
    comma_kind = s0_comma;
    bytes_kind = s0_bytes;
    port_kind = s0_port;
    for (int i = 0; i < 3; i++) begin
      separator[i] = comma_kind ? 8'h2C : 8'h2E;
    end
    separator[3] = 8'h00;
    if (comma_kind) begin
      separator[3] = 8'h2C;
    end else if (s0_bar) begin
      separator[3] = 8'h7C;
    end else if (port_kind) begin
      separator[3] = 8'h3A;
    end
    for (int i = 0; i < 4; i++) begin
      separator_code[i] = (separator[i] == 8'h00) ? 4'd0 : ~separator[i][3:0];
      piece[i] = bytes_kind ? byte_piece(s0_byte[i], s0_count[i], separator[i]) : '0;
      piece_code[i] = bytes_kind ? byte_code(s0_byte[i], s0_count[i], separator_code[i]) : '0;
      piece_len[i] = bytes_kind ? 3'(s0_count[i]) + 3'(separator[i] != '0) : '0;
    end
    port_digits = decimal_more6(s0_port_top, s0_port_low);
    high_code = byte_code(s0_byte[4], s0_count[4], ~4'hC);
    high_len = 3'(s0_count[4]) + 3'd1;
    low_code = 12'(byte_code(s0_byte[5], s0_count[5], 4'd0));
    low_len = 3'(s0_count[5]);
    port_chars = port_code(port_digits);
    port_len = port_length(port_digits[19:4]);
  end

  // even and odd character totals of the four byte pieces
  logic        early_odd_start [4];
  logic [7:0]  even_char [8];
  logic [7:0]  odd_char [8];
  logic [10:0] early_even;
  logic [10:0] early_odd;

  always_comb begin
    // the parity of a start is the parity of the lengths before it
    early_odd_start[0] = 1'b0;
    for (int i = 1; i < 4; i++) begin
      early_odd_start[i] = early_odd_start[i-1] ^ piece_len[i-1][0];
    end
    for (int i = 0; i < 4; i++) begin
      for (int c = 0; c < 2; c++) begin
        even_char[2*i+c] = early_odd_start[i] ? piece[i][16*c+8 +: 8] : piece[i][16*c +: 8];
        odd_char[2*i+c] = early_odd_start[i] ? piece[i][16*c +: 8] : piece[i][16*c+8 +: 8];
      end
    end
    early_even = ((11'(even_char[0]) + 11'(even_char[1])) + (11'(even_char[2]) + 11'(even_char[3])))
               + ((11'(even_char[4]) + 11'(even_char[5])) + (11'(even_char[6]) + 11'(even_char[7])));
    early_odd = ((11'(odd_char[0]) + 11'(odd_char[1])) + (11'(odd_char[2]) + 11'(odd_char[3])))
              + ((11'(odd_char[4]) + 11'(odd_char[5])) + (11'(odd_char[6]) + 11'(odd_char[7])));
  end

  logic        s1_valid;
  logic [2:0]  s1_record;
  logic [31:0] s1_join01;
  logic [31:0] s1_join23;
  logic [2:0]  s1_len [6];
  logic [19:0] s1_high;
  logic [11:0] s1_low;
  logic [10:0] s1_even;
  logic [10:0] s1_odd;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_record <= s0_record;
    s1_join01 <= {16'd0, piece_code[0]} | ({16'd0, piece_code[1]} << {piece_len[0], 2'b00});
    s1_join23 <= {16'd0, piece_code[2]} | ({16'd0, piece_code[3]} << {piece_len[2], 2'b00});
    for (int i = 0; i < 4; i++) begin
      s1_len[i] <= piece_len[i];
    end
    s1_even <= early_even;
    s1_odd <= early_odd;
    if (comma_kind) begin
      s1_high <= {4'd0, high_code};
      s1_len[4] <= high_len;
      s1_low <= low_code;
      s1_len[5] <= low_len;
    end else begin
      s1_high <= port_kind ? port_chars : '0;
      s1_len[4] <= port_kind ? port_len : '0;
      s1_low <= '0;
      s1_len[5] <= '0;
    end
  end

  // stage 2: join of the four byte pieces, join of the last two, and the totals
  logic [4:0]  start [6];
  logic [7:0]  high_char [5];
  logic [7:0]  low_char [3];
  logic [10:0] even_total;
  logic [10:0] odd_total;

  always_comb begin
    start[0] = '0;
    for (int i = 1; i < 6; i++) begin
      start[i] = start[i-1] + 5'(s1_len[i-1]);
    end
    for (int i = 0; i < 5; i++) begin
      high_char[i] = digit_char(s1_high[4*i +: 4]);
    end
    for (int i = 0; i < 3; i++) begin
      low_char[i] = digit_char(s1_low[4*i +: 4]);
    end
    begin
      logic [9:0] high_even;
      logic [8:0] high_odd;
      logic [8:0] low_even;
      logic [7:0] low_odd;
      logic       high_odd_start;
      logic       low_odd_start;
      high_even = 10'(high_char[0]) + 10'(high_char[2]) + 10'(high_char[4]);
      high_odd = 9'(high_char[1]) + 9'(high_char[3]);
      low_even = 9'(low_char[0]) + 9'(low_char[2]);
      low_odd = low_char[1];
      high_odd_start = s1_len[0][0] ^ s1_len[1][0] ^ s1_len[2][0] ^ s1_len[3][0];
      low_odd_start = high_odd_start ^ s1_len[4][0];
      even_total = s1_even + 11'(high_odd_start ? 10'(high_odd) : high_even)
                 + 11'(low_odd_start ? 9'(low_odd) : low_even);
      odd_total = s1_odd + 11'(high_odd_start ? high_even : 10'(high_odd))
                + 11'(low_odd_start ? low_even : 9'(low_odd));
    end
  end

  logic        s2_valid;
  logic [2:0]  s2_record;
  logic [63:0] s2_join0123;
  logic [31:0] s2_join45;
  logic [4:0]  s2_start45;
  logic [4:0]  s2_len;
  logic [10:0] s2_even;
  logic [10:0] s2_odd;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_record <= s1_record;
    s2_join0123 <= {32'd0, s1_join01} | ({32'd0, s1_join23} << {start[2], 2'b00});
    s2_join45 <= {12'd0, s1_high} | ({20'd0, s1_low} << {s1_len[4], 2'b00});
    s2_start45 <= start[4];
    s2_len <= start[5] + 5'(s1_len[5]);
    s2_even <= even_total;
    s2_odd <= odd_total;
  end

  // stage 3: whole text and the folded sum, captured by the record pool. The
  // even total is worth 256 times its value, and 65536 folds to 1. The sum of
  // a text of at most 23 characters folds once. Either total is at most 12
  // characters of 0x7C, so 11 bits.
  logic [16:0] sum_wide;

  always_comb begin
    logic [FIELD_BYTES*4-1:0] joined;
    sum_wide = {1'b0, s2_even[7:0], 8'd0} + 17'(s2_even[10:8]) + 17'(s2_odd);
    out_sum = sum_wide[15:0] + 16'(sum_wide[16]);
    joined = (FIELD_BYTES*4)'(s2_join0123) | (FIELD_BYTES*4)'({60'd0, s2_join45} << {s2_start45, 2'b00});
    out_code = ~joined;
  end

  assign out_valid = s2_valid;
  assign out_record = s2_record;
  assign out_len = s2_len;

endmodule
