// Text formatter shared by the converters. It takes one response a cycle and
// hands the text, from output registers four cycles later, to the converter
// that asked, and only one record waits for a tag, so at most one converter
// asks in a cycle. The address and port bytes become decimal pieces of up to
// five characters, joined in two steps as 4-bit codes (the low half of each
// character, inverted while joining so that empty places are zero). The sum
// adds the characters at even and odd offsets separately, with every parity
// found early from the binary values.
module alg_conv_format
  import alg_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  input  logic [NUM_CONV-1:0]      in_valid,
  input  logic [2:0]               in_record,
  input  logic                     in_comma,
  input  logic                     in_bytes,
  input  logic                     in_port_kind,
  input  logic                     in_bar,
  input  logic                     in_separator,
  input  logic [31:0]              in_addr,
  input  logic [15:0]              in_port,

  output logic [NUM_CONV-1:0]      next_valid,
  output logic [2:0]               next_record,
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

  // Decimal digits of 256 times a byte, as a table. The port is this plus its
  // low byte. The table's digits are registered as they are, because the
  // response register sits at the pins, and the next stage adds the low
  // byte's digits column by column and resolves the decimal carries.
  function automatic logic [19:0] decimal_of(input int value);
    logic [19:0] digits;
    int          rest;
    rest = value;
    for (int d = 0; d < 5; d++) begin
      digits[4*d +: 4] = 4'(rest % 10);
      rest = rest / 10;
    end
    return digits;
  endfunction

  // bit j of the table holds, for each byte value, bit j of its digits
  function automatic logic [19:0][255:0] high_table();
    logic [19:0][255:0] table_bits;
    for (int v = 0; v < 256; v++) begin
      logic [19:0] digits;
      digits = decimal_of(256 * v);
      for (int j = 0; j < 20; j++) begin
        table_bits[j][v] = digits[j];
      end
    end
    return table_bits;
  endfunction

  localparam logic [19:0][255:0] HIGH_TABLE = high_table();

  function automatic logic [19:0] decimal_high(input logic [7:0] value);
    logic [255:0] select;
    logic [19:0]  digits;
    for (int v = 0; v < 256; v++) begin
      select[v] = value == 8'(v);
    end
    for (int j = 0; j < 20; j++) begin
      digits[j] = |(select & HIGH_TABLE[j]);
    end
    return digits;
  endfunction

  function automatic logic [1:0] digit_count(input logic [7:0] value);
    return (value >= 8'd100) ? 2'd3 : (value >= 8'd10) ? 2'd2 : 2'd1;
  endfunction

  function automatic logic [2:0] port_length(input logic [15:0] value);
    if (value >= 16'd10000) begin
      return 3'd5;
    end else if (value >= 16'd1000) begin
      return 3'd4;
    end else if (value >= 16'd100) begin
      return 3'd3;
    end else if (value >= 16'd10) begin
      return 3'd2;
    end
    return 3'd1;
  endfunction

  // a number of up to three digits and its separator as inverted codes, first
  // character in bits 3:0, given the count of digits
  function automatic logic [15:0] byte_code(input logic [11:0] digits, input logic [1:0] count,
                                            input logic [3:0] separator);
    if (count == 2'd3) begin
      return {separator, ~digits[3:0], ~digits[7:4], ~digits[11:8]};
    end else if (count == 2'd2) begin
      return {4'd0, separator, ~digits[3:0], ~digits[7:4]};
    end
    return {8'd0, separator, ~digits[3:0]};
  endfunction

  function automatic logic [19:0] port_code(input logic [19:0] digits, input logic [2:0] length);
    case (length)
      3'd5: return {~digits[3:0], ~digits[7:4], ~digits[11:8], ~digits[15:12], ~digits[19:16]};
      3'd4: return {4'd0, ~digits[3:0], ~digits[7:4], ~digits[11:8], ~digits[15:12]};
      3'd3: return {8'd0, ~digits[3:0], ~digits[7:4], ~digits[11:8]};
      3'd2: return {12'd0, ~digits[3:0], ~digits[7:4]};
      default: return {16'd0, ~digits[3:0]};
    endcase
  endfunction

  function automatic logic [7:0] times_separator(input logic [1:0] count, input logic comma);
    case (count)
      2'd1: return comma ? 8'h2C : 8'h2E;
      2'd2: return comma ? 8'h58 : 8'h5C;
      2'd3: return comma ? 8'h84 : 8'h8A;
      default: return 8'h00;
    endcase
  endfunction

  function automatic logic [7:0] digit_base(input logic [1:0] count);
    case (count)
      2'd1: return 8'h30;
      2'd2: return 8'h60;
      2'd3: return 8'h90;
      default: return 8'h00;
    endcase
  endfunction

  // stage 0: decimal digits and lengths
  logic [NUM_CONV-1:0] s0_valid;
  logic [2:0]  s0_record;
  (* keep *) logic s0_comma;
  (* keep *) logic s0_bytes;
  logic        s0_port;
  logic        s0_bar;
  logic [11:0] s0_byte [6];
  logic [1:0]  s0_count [6];
  logic [19:0] s0_port_high;
  logic [19:0] in_port_high;
  logic [2:0]  s0_port_len;
  logic        s0_has_separator;
  logic [5:0]  s0_odd_start;
  logic        s0_run_last;
  logic        s0_units_even_last;
  logic [1:0]  s0_after_even;
  logic [1:0]  s0_commas_even;
  logic [1:0]  s0_commas_odd;
  logic [3:0]  two_digit;
  logic [11:0] in_digits [6];
  logic [3:0]  s0_outer [6];

  always_comb begin
    in_digits[0] = decimal8(in_addr[31:24]);
    in_digits[1] = decimal8(in_addr[23:16]);
    in_digits[2] = decimal8(in_addr[15:8]);
    in_digits[3] = decimal8(in_addr[7:0]);
    in_digits[4] = decimal8(in_port[15:8]);
    in_digits[5] = decimal8(in_port[7:0]);
    in_port_high = decimal_high(in_port[15:8]);
  end

  // Stage 0 lengths and parities. Pieces 0 to 3 are the address bytes, piece 4
  // is the port or the port's high byte, and piece 5 the port's low byte. A
  // byte piece of two digits and a separator has an odd length, so the parity
  // of each piece start is a running XOR of these. The kind flags come from the
  // tag match and arrive late, so the parities are found with the address
  // bytes present, and the flags pick in stage 1. A comma kind has the address
  // bytes and no port kind, and a port kind always has a separator before its
  // port.
  logic [1:0]  in_count [6];
  logic [2:0]  in_port_len;
  logic [5:0]  in_odd_start;
  logic [3:0]  in_run;
  logic [3:0]  in_units_even;
  logic [1:0]  in_after_even;
  logic [1:0]  in_commas_even;
  logic [1:0]  in_commas_odd;

  always_comb begin
    logic port_units_even;
    in_count[0] = digit_count(in_addr[31:24]);
    in_count[1] = digit_count(in_addr[23:16]);
    in_count[2] = digit_count(in_addr[15:8]);
    in_count[3] = digit_count(in_addr[7:0]);
    in_count[4] = digit_count(in_port[15:8]);
    in_count[5] = digit_count(in_port[7:0]);
    in_port_len = port_length(in_port);
    for (int i = 0; i < 4; i++) begin
      two_digit[i] = (in_addr[31-8*i -: 8] >= 8'd10) && (in_addr[31-8*i -: 8] < 8'd100);
    end
    in_run[0] = two_digit[0];
    for (int i = 1; i < 4; i++) begin
      in_run[i] = in_run[i-1] ^ two_digit[i];
    end
    in_odd_start[0] = 1'b0;
    for (int i = 1; i < 4; i++) begin
      in_odd_start[i] = in_bytes && in_run[i-1];
    end
    in_odd_start[4] = in_bytes && in_run[3];
    in_odd_start[5] = (in_bytes && in_run[3]) ^ !in_count[4][0];

    // A separator follows the units digit, so it is at an odd place when the
    // units digit is at an even one. The first three are the same character,
    // and the last two are both commas when there are two.
    in_units_even[0] = in_count[0][0];
    for (int i = 1; i < 4; i++) begin
      in_units_even[i] = in_run[i-1] ^ in_count[i][0];
    end
    port_units_even = in_run[3] ^ in_count[4][0];
    in_after_even = 2'(in_units_even[0]) + 2'(in_units_even[1]) + 2'(in_units_even[2]);
    in_commas_even = 2'(!in_units_even[3]) + 2'(!port_units_even);
    in_commas_odd = 2'(in_units_even[3]) + 2'(port_units_even);
  end

  // The flags that gate the text codes and the separator sums are copies of
  // their own, to split the load. Each copy is a block of its own with keep, so
  // synthesis does not merge the copies.
  (* keep *) logic s0_code_bytes;
  (* keep *) logic s0_code_comma;
  (* keep *) logic s0_sum_bytes;
  (* keep *) logic s0_sum_comma;

  (* keep *) always_ff @(posedge clk) begin
    s0_bytes <= in_bytes;
  end

  (* keep *) always_ff @(posedge clk) begin
    s0_comma <= in_comma;
  end

  (* keep *) always_ff @(posedge clk) begin
    s0_code_bytes <= in_bytes;
  end

  (* keep *) always_ff @(posedge clk) begin
    s0_code_comma <= in_comma;
  end

  (* keep *) always_ff @(posedge clk) begin
    s0_sum_bytes <= in_bytes;
  end

  (* keep *) always_ff @(posedge clk) begin
    s0_sum_comma <= in_comma;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s0_valid <= '0;
    end else begin
      s0_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s0_record <= in_record;
    s0_port <= in_port_kind;
    s0_bar <= in_bar;
    s0_has_separator <= in_separator;
    s0_odd_start <= in_odd_start;
    s0_run_last <= in_run[3];
    s0_units_even_last <= in_units_even[3];
    s0_after_even <= in_after_even;
    s0_commas_even <= in_commas_even;
    s0_commas_odd <= in_commas_odd;
    for (int i = 0; i < 6; i++) begin
      s0_byte[i] <= in_digits[i];
      s0_outer[i] <= in_digits[i][3:0] + 4'(in_digits[i][9:8]);
    end
    s0_port_high <= in_port_high;
    s0_port_len <= in_port_len;
    s0_count <= in_count;
  end

  // stage 1 lengths
  logic [7:0]  last_separator;
  logic        has_last_separator;
  logic [2:0]  piece_len [6];
  logic [5:0]  odd_start;
  logic [5:0]  active;

  always_comb begin
    last_separator = 8'h00;
    if (s0_comma) begin
      last_separator = 8'h2C;
    end else if (s0_bar) begin
      last_separator = 8'h7C;
    end else if (s0_port) begin
      last_separator = 8'h3A;
    end
    has_last_separator = s0_has_separator;
    for (int i = 0; i < 3; i++) begin
      piece_len[i] = s0_bytes ? 3'(s0_count[i]) + 3'd1 : '0;
    end
    piece_len[3] = s0_bytes ? 3'(s0_count[3]) + 3'(has_last_separator) : '0;
    piece_len[4] = s0_comma ? 3'(s0_count[4]) + 3'd1 : (s0_port ? s0_port_len : '0);
    piece_len[5] = s0_comma ? 3'(s0_count[5]) : '0;
    odd_start = s0_odd_start;
    for (int i = 0; i < 4; i++) begin
      active[i] = s0_bytes;
    end
    active[4] = s0_comma;
    active[5] = s0_comma;
  end

  // Stage 1 sums of the byte pieces. With hundreds h, tens t and units u, the
  // characters at even and odd places within the piece add up, before the
  // separator, to 0x60 + h + u and 0x30 + t for three digits, 0x30 + t and
  // 0x30 + u for two, and 0x30 + u for one. As h + u is at most 11, each of
  // these is a concatenation.
  logic [7:0]  first_place [6];
  logic [7:0]  second_place [6];
  logic [7:0]  even_part [6];
  logic [7:0]  odd_part [6];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      logic [3:0] units;
      logic [3:0] tens;
      logic [3:0] outer;
      units = s0_byte[i][3:0];
      tens = s0_byte[i][7:4];
      outer = s0_outer[i];
      case (s0_count[i])
        2'd3: begin
          first_place[i] = {4'h6, outer};
          second_place[i] = {4'h3, tens};
        end
        2'd2: begin
          first_place[i] = {4'h3, tens};
          second_place[i] = {4'h3, units};
        end
        default: begin
          first_place[i] = {4'h3, units};
          second_place[i] = 8'h00;
        end
      endcase
      if (!active[i]) begin
        first_place[i] = 8'h00;
        second_place[i] = 8'h00;
      end
      even_part[i] = odd_start[i] ? second_place[i] : first_place[i];
      odd_part[i] = odd_start[i] ? first_place[i] : second_place[i];
    end
  end

  // Stage 1 port digits: the column sums of the digits of 256 times the high
  // byte and of the low byte. Each column's digit is formed with and without
  // a carry in, while the carries are found ahead from the columns that are
  // 10 or more and those that are exactly 9, and the carry picks last.
  logic [19:0] port_digits;

  always_comb begin
    logic [4:0] column [5];
    logic [3:0] plain [5];
    logic [3:0] plus [5];
    logic [4:0] column_carry;
    logic [4:0] column_nine;
    logic [4:0] carry;
    for (int d = 0; d < 3; d++) begin
      column[d] = 5'(s0_port_high[4*d +: 4]) + 5'(s0_byte[5][4*d +: 4]);
    end
    column[3] = 5'(s0_port_high[15:12]);
    column[4] = 5'(s0_port_high[19:16]);
    for (int d = 0; d < 5; d++) begin
      column_carry[d] = column[d] >= 5'd10;
      column_nine[d] = column[d] == 5'd9;
      plain[d] = column_carry[d] ? 4'(column[d] - 5'd10) : 4'(column[d]);
      plus[d] = (column[d] >= 5'd9) ? 4'(column[d] - 5'd9) : 4'(column[d] + 5'd1);
    end
    carry[0] = 1'b0;
    carry[1] = column_carry[0];
    carry[2] = column_carry[1] || (column_nine[1] && column_carry[0]);
    carry[3] = column_carry[2] || (column_nine[2] && column_carry[1])
            || (column_nine[2] && column_nine[1] && column_carry[0]);
    carry[4] = column_nine[3] && carry[3];
    for (int d = 0; d < 5; d++) begin
      port_digits[4*d +: 4] = carry[d] ? plus[d] : plain[d];
    end
  end

  // stage 1 codes and the first joins
  logic [3:0]  separator_code;
  logic [3:0]  last_separator_code;
  logic [15:0] piece_code [4];
  logic [15:0] high_code;
  logic [11:0] low_code;

  always_comb begin
    separator_code = s0_code_comma ? ~4'hC : ~4'hE;
    last_separator_code = has_last_separator ? ~last_separator[3:0] : 4'd0;
    for (int i = 0; i < 4; i++) begin
      piece_code[i] = s0_code_bytes ? byte_code(s0_byte[i], s0_count[i], (i == 3) ? last_separator_code : separator_code) : '0;
    end
    high_code = byte_code(s0_byte[4], s0_count[4], ~4'hC);
    low_code = 12'(byte_code(s0_byte[5], s0_count[5], 4'd0));
  end

  // Stage 1 sums. The six pieces and the three separator terms of each parity
  // are reduced to two numbers by carry-save steps, and the carry-propagate
  // add is left to stage 2.
  function automatic logic [21:0] carry_save(input logic [10:0] x, input logic [10:0] y, input logic [10:0] z);
    logic [10:0] majority;
    majority = (x & y) | (x & z) | (y & z);
    return {majority[9:0], 1'b0, x ^ y ^ z};
  endfunction

  function automatic logic [21:0] reduce9(input logic [10:0] term [9]);
    logic [21:0] first [3];
    logic [21:0] second [2];
    logic [21:0] third;
    logic [21:0] last;
    for (int k = 0; k < 3; k++) begin
      first[k] = carry_save(term[3*k], term[3*k+1], term[3*k+2]);
    end
    second[0] = carry_save(first[0][10:0], first[0][21:11], first[1][10:0]);
    second[1] = carry_save(first[1][21:11], first[2][10:0], first[2][21:11]);
    third = carry_save(second[0][10:0], second[0][21:11], second[1][10:0]);
    last = carry_save(third[10:0], third[21:11], second[1][21:11]);
    return last;
  endfunction

  // stage 1 separators and port digit bases, picked by the kind flags
  logic [7:0] even_separator [2];
  logic [7:0] odd_separator [2];
  logic [7:0] port_even_base;
  logic [7:0] port_odd_base;

  always_comb begin
    logic [7:0] ending;
    logic [1:0] first_count;
    logic [1:0] second_count;
    ending = s0_bar ? 8'h7C : (s0_port ? 8'h3A : 8'h00);
    if (s0_sum_comma) begin
      even_separator[0] = times_separator(2'd3 - s0_after_even, 1'b1);
      odd_separator[0] = times_separator(s0_after_even, 1'b1);
      even_separator[1] = times_separator(s0_commas_even, 1'b1);
      odd_separator[1] = times_separator(s0_commas_odd, 1'b1);
    end else begin
      even_separator[0] = s0_sum_bytes ? times_separator(2'd3 - s0_after_even, 1'b0) : 8'h00;
      odd_separator[0] = s0_sum_bytes ? times_separator(s0_after_even, 1'b0) : 8'h00;
      even_separator[1] = (s0_sum_bytes && !s0_units_even_last) ? ending : 8'h00;
      odd_separator[1] = (s0_sum_bytes && s0_units_even_last) ? ending : 8'h00;
    end

    // 0x30 for each port digit, at the parity of its place
    first_count = 2'((s0_port_len + 3'd1) >> 1);
    second_count = 2'(s0_port_len >> 1);
    port_even_base = '0;
    port_odd_base = '0;
    if (s0_port && !s0_sum_comma) begin
      port_even_base = digit_base((s0_sum_bytes && s0_run_last) ? second_count : first_count);
      port_odd_base = digit_base((s0_sum_bytes && s0_run_last) ? first_count : second_count);
    end
  end

  logic [21:0] even_reduced;
  logic [21:0] odd_reduced;

  always_comb begin
    logic [10:0] even_term [9];
    logic [10:0] odd_term [9];
    for (int i = 0; i < 6; i++) begin
      even_term[i] = 11'(even_part[i]);
      odd_term[i] = 11'(odd_part[i]);
    end
    even_term[6] = 11'(even_separator[0]);
    even_term[7] = 11'(even_separator[1]);
    even_term[8] = 11'(port_even_base);
    odd_term[6] = 11'(odd_separator[0]);
    odd_term[7] = 11'(odd_separator[1]);
    odd_term[8] = 11'(port_odd_base);
    even_reduced = reduce9(even_term);
    odd_reduced = reduce9(odd_term);
  end

  logic [NUM_CONV-1:0] s1_valid;
  logic [2:0]  s1_record;
  logic [31:0] s1_join01;
  logic [31:0] s1_join23;
  logic [2:0]  s1_len [6];
  logic        s1_comma;
  logic        s1_port;
  logic [15:0] s1_high;
  logic [11:0] s1_low;
  logic [19:0] s1_port_digits;
  logic        s1_port_units_even;
  logic [21:0] s1_even;
  logic [21:0] s1_odd;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= '0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_record <= s0_record;
    s1_join01 <= {16'd0, piece_code[0]} | ({16'd0, piece_code[1]} << {piece_len[0], 2'b00});
    s1_join23 <= {16'd0, piece_code[2]} | ({16'd0, piece_code[3]} << {piece_len[2], 2'b00});
    for (int i = 0; i < 6; i++) begin
      s1_len[i] <= piece_len[i];
    end
    s1_comma <= s0_comma;
    s1_port <= s0_port && !s0_comma;
    s1_high <= high_code;
    s1_low <= low_code;
    s1_port_digits <= port_digits;
    // the last port digit is at an even place
    s1_port_units_even <= odd_start[4] ^ s0_port_len[0];
    s1_even <= even_reduced;
    s1_odd <= odd_reduced;
  end

  // stage 2: join of the four byte pieces, join of the last two, and the totals
  logic [4:0]  start [6];
  logic [19:0] high_piece;
  logic [23:0] port_digit_pairs;
  logic [3:0]  port_even_digit [3];
  logic [3:0]  port_odd_digit [3];
  logic [10:0] even_total;
  logic [10:0] odd_total;
  logic [4:0]  port_even_total;
  logic [4:0]  port_odd_total;

  always_comb begin
    start[0] = '0;
    for (int i = 1; i < 6; i++) begin
      start[i] = start[i-1] + 5'(s1_len[i-1]);
    end
    high_piece = '0;
    if (s1_comma) begin
      high_piece = {4'd0, s1_high};
    end else if (s1_port) begin
      high_piece = port_code(s1_port_digits, s1_len[4]);
    end
    // Digits at an even distance from the units digit share its parity, and
    // leading zeros add nothing.
    port_digit_pairs = s1_port ? {4'd0, s1_port_digits} : '0;
    for (int d = 0; d < 3; d++) begin
      port_even_digit[d] = s1_port_units_even ? port_digit_pairs[8*d +: 4] : port_digit_pairs[8*d+4 +: 4];
      port_odd_digit[d] = s1_port_units_even ? port_digit_pairs[8*d+4 +: 4] : port_digit_pairs[8*d +: 4];
    end
    port_even_total = 5'(port_even_digit[0]) + 5'(port_even_digit[1]) + 5'(port_even_digit[2]);
    port_odd_total = 5'(port_odd_digit[0]) + 5'(port_odd_digit[1]) + 5'(port_odd_digit[2]);
  end

  alg_add3 #(.WIDTH(11)) u_even_total (
    .a       (s1_even[10:0]),
    .b       (s1_even[21:11]),
    .c       (11'd0),
    .carry_in(1'b0),
    .sum     (even_total)
  );

  alg_add3 #(.WIDTH(11)) u_odd_total (
    .a       (s1_odd[10:0]),
    .b       (s1_odd[21:11]),
    .c       (11'd0),
    .carry_in(1'b0),
    .sum     (odd_total)
  );

  logic [NUM_CONV-1:0] s2_valid;
  logic [2:0]  s2_record;
  logic [63:0] s2_join0123;
  logic [31:0] s2_join45;
  logic [4:0]  s2_start45;
  logic [4:0]  s2_len;
  logic [10:0] s2_even;
  logic [10:0] s2_odd;
  logic [4:0]  s2_port_even;
  logic [4:0]  s2_port_odd;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= '0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_record <= s1_record;
    s2_join0123 <= {32'd0, s1_join01} | ({32'd0, s1_join23} << {start[2], 2'b00});
    s2_join45 <= {12'd0, high_piece} | ({20'd0, s1_comma ? s1_low : 12'd0} << {s1_len[4], 2'b00});
    s2_start45 <= start[4];
    s2_len <= start[5] + 5'(s1_len[5]);
    s2_even <= even_total;
    s2_odd <= odd_total;
    s2_port_even <= port_even_total;
    s2_port_odd <= port_odd_total;
  end

  // Stage 3: whole text and the byte sums, into the output registers. The even
  // totals are worth 256 times their value, and 65536 folds to 1, so the top
  // bits of each byte total land in the other byte, and the port digits add at
  // their parity. Each byte is added with and without a carry in. The sum
  // stays under 2^17, so it folds once, by a pick between the plain sum and the
  // sum plus one. The picks are made after the output registers, because the
  // converter registers the sum with no other logic in front.
  logic [8:0]               low_sum [2];
  logic [8:0]               high_sum [2];
  logic [FIELD_BYTES*4-1:0] joined;

  for (genvar carry = 0; carry < 2; carry++) begin : g_byte
    alg_add3 #(.WIDTH(9)) u_low (
      .a       (9'(s2_odd[7:0])),
      .b       (9'(s2_even[10:8])),
      .c       (9'(s2_port_odd)),
      .carry_in(carry != 0),
      .sum     (low_sum[carry])
    );

    alg_add3 #(.WIDTH(9)) u_high (
      .a       (9'(s2_even[7:0])),
      .b       (9'(s2_odd[10:8])),
      .c       (9'(s2_port_even)),
      .carry_in(carry != 0),
      .sum     (high_sum[carry])
    );
  end

  assign joined = (FIELD_BYTES*4)'(s2_join0123) | (FIELD_BYTES*4)'({60'd0, s2_join45} << {s2_start45, 2'b00});

  // The converter that asked is told from the last stage, a cycle ahead of
  // the text, and keeps its own registered record select.
  assign next_valid = s2_valid;
  assign next_record = s2_record;

  logic [8:0] out_low [2];
  logic [8:0] out_high [2];

  always_ff @(posedge clk) begin
    out_len <= s2_len;
    out_code <= ~joined;
    out_low <= low_sum;
    out_high <= high_sum;
  end

  // the fold
  logic [16:0] sum_plain;
  logic [15:0] sum_plus;

  always_comb begin
    sum_plain = {out_low[0][8] ? out_high[1] : out_high[0], out_low[0][7:0]};
    sum_plus = 16'({out_low[1][8] ? out_high[1] : out_high[0], out_low[1][7:0]});
    out_sum = sum_plain[16] ? sum_plus : sum_plain[15:0];
  end

endmodule
