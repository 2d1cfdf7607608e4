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
  input  logic [31:0]              in_addr,
  input  logic [15:0]              in_port,

  output logic [NUM_CONV-1:0]      out_valid,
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

  // Decimal digits of 256 times a byte, as a table. The port is this plus its
  // low byte. The digits are added column by column here, and the decimal
  // carries are resolved in the next stage.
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

  // stage 0: decimal digits and lengths
  logic [NUM_CONV-1:0] s0_valid;
  logic [2:0]  s0_record;
  (* keep *) logic s0_comma;
  (* keep *) logic s0_bytes;
  logic        s0_port;
  logic        s0_bar;
  logic [11:0] s0_byte [6];
  logic [1:0]  s0_count [6];
  logic [4:0]  s0_port_column [5];
  logic [19:0] in_port_high;
  logic [2:0]  s0_port_len;
  logic        s0_has_separator;
  logic [3:1]  s0_run;
  logic        s0_run_last;
  logic [3:0]  two_digit;
  logic [11:0] in_digits [6];
  logic [3:0]  s0_outer [6];

  // A byte piece of two digits and a separator has an odd length, so the
  // parity of each piece start is a running XOR of these, found here from the
  // binary values.
  always_comb begin
    in_digits[0] = decimal8(in_addr[31:24]);
    in_digits[1] = decimal8(in_addr[23:16]);
    in_digits[2] = decimal8(in_addr[15:8]);
    in_digits[3] = decimal8(in_addr[7:0]);
    in_digits[4] = decimal8(in_port[15:8]);
    in_digits[5] = decimal8(in_port[7:0]);
    in_port_high = decimal_high(in_port[15:8]);
    for (int i = 0; i < 4; i++) begin
      two_digit[i] = (in_addr[31-8*i -: 8] >= 8'd10) && (in_addr[31-8*i -: 8] < 8'd100);
    end
  end

  // The flags that gate the text codes are copies of their own, to split the
  // load. Each copy is a block of its own with keep, so synthesis does not
  // merge the copies.
  (* keep *) logic s0_code_bytes;
  (* keep *) logic s0_code_comma;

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
    s0_has_separator <= in_comma || in_bar || in_port_kind;
    s0_run[1] <= two_digit[0];
    s0_run[2] <= two_digit[0] ^ two_digit[1];
    s0_run[3] <= two_digit[0] ^ two_digit[1] ^ two_digit[2];
    s0_run_last <= !(two_digit[0] ^ two_digit[1] ^ two_digit[2] ^ two_digit[3]);
    for (int i = 0; i < 6; i++) begin
      s0_byte[i] <= in_digits[i];
      s0_outer[i] <= in_digits[i][3:0] + 4'(in_digits[i][9:8]);
    end
    for (int d = 0; d < 3; d++) begin
      s0_port_column[d] <= 5'(in_port_high[4*d +: 4]) + 5'(in_digits[5][4*d +: 4]);
    end
    s0_port_column[3] <= 5'(in_port_high[15:12]);
    s0_port_column[4] <= 5'(in_port_high[19:16]);
    s0_port_len <= port_length(in_port);
    s0_count[0] <= digit_count(in_addr[31:24]);
    s0_count[1] <= digit_count(in_addr[23:16]);
    s0_count[2] <= digit_count(in_addr[15:8]);
    s0_count[3] <= digit_count(in_addr[7:0]);
    s0_count[4] <= digit_count(in_port[15:8]);
    s0_count[5] <= digit_count(in_port[7:0]);
  end

  // Stage 1 lengths and parities. Pieces 0 to 3 are the address bytes, piece 4
  // is the port or the port's high byte, and piece 5 the port's low byte.
  logic [7:0]  last_separator;
  logic        has_last_separator;
  logic [2:0]  piece_len [6];
  logic [5:0]  odd_start;
  logic [4:0]  units_even;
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
    odd_start[0] = 1'b0;
    for (int i = 1; i < 4; i++) begin
      odd_start[i] = s0_bytes && s0_run[i];
    end
    odd_start[4] = s0_bytes && (s0_run_last ^ s0_has_separator);
    odd_start[5] = odd_start[4] ^ piece_len[4][0];
    // the units digit of a byte piece is at an even offset
    for (int i = 0; i < 5; i++) begin
      units_even[i] = odd_start[i] ^ s0_count[i][0];
    end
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
  logic [7:0]  even_separators [2];
  logic [7:0]  odd_separators [2];
  logic [7:0]  port_even_base;
  logic [7:0]  port_odd_base;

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

    // A separator follows the units digit, so it is at an odd place when the
    // units digit is at an even one. The first three are the same character.
    begin
      logic [1:0] after_even;
      logic [1:0] after_odd;
      logic [7:0] last_even;
      logic [7:0] last_odd;
      logic [7:0] comma_even;
      logic [7:0] comma_odd;
      after_even = 2'(units_even[0]) + 2'(units_even[1]) + 2'(units_even[2]);
      after_odd = 2'd3 - after_even;
      even_separators[0] = s0_bytes ? times_separator(after_odd, s0_comma) : 8'h00;
      odd_separators[0] = s0_bytes ? times_separator(after_even, s0_comma) : 8'h00;
      last_even = (s0_bytes && !units_even[3]) ? last_separator : 8'h00;
      last_odd = (s0_bytes && units_even[3]) ? last_separator : 8'h00;
      comma_even = (s0_comma && !units_even[4]) ? 8'h2C : 8'h00;
      comma_odd = (s0_comma && units_even[4]) ? 8'h2C : 8'h00;
      even_separators[1] = last_even + comma_even;
      odd_separators[1] = last_odd + comma_odd;
    end

    // 0x30 for each port digit, at the parity of its place
    port_even_base = '0;
    port_odd_base = '0;
    if (s0_port && !s0_comma) begin
      logic [1:0] first_count;
      logic [1:0] second_count;
      first_count = 2'((s0_port_len + 3'd1) >> 1);
      second_count = 2'(s0_port_len >> 1);
      port_even_base = digit_base(odd_start[4] ? second_count : first_count);
      port_odd_base = digit_base(odd_start[4] ? first_count : second_count);
    end
  end

  // Stage 1 port digits: the column sums of the digits of 256 times the high
  // byte and of the low byte, with the decimal carries found ahead.
  logic [19:0] port_digits;

  always_comb begin
    logic [4:0] column [5];
    logic [4:0] carry;
    for (int d = 0; d < 5; d++) begin
      column[d] = s0_port_column[d];
    end
    carry[0] = 1'b0;
    carry[1] = column[0] >= 5'd10;
    carry[2] = (column[1] >= 5'd10) || ((column[1] == 5'd9) && carry[1]);
    carry[3] = (column[2] >= 5'd10) || ((column[2] == 5'd9) && ((column[1] >= 5'd10) || ((column[1] == 5'd9) && carry[1])));
    carry[4] = (column[3] == 5'd9) && carry[3];
    for (int d = 0; d < 5; d++) begin
      logic [4:0] total;
      total = column[d] + 5'(carry[d]);
      port_digits[4*d +: 4] = (total >= 5'd10) ? 4'(total - 5'd10) : 4'(total);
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
  logic [9:0]  s1_even [3];
  logic [9:0]  s1_odd [3];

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
    s1_even[0] <= 10'(even_part[0]) + 10'(even_part[1]) + 10'(even_separators[0]);
    s1_odd[0] <= 10'(odd_part[0]) + 10'(odd_part[1]) + 10'(odd_separators[0]);
    s1_even[1] <= 10'(even_part[2]) + 10'(even_part[3]) + 10'(even_separators[1]);
    s1_odd[1] <= 10'(odd_part[2]) + 10'(odd_part[3]) + 10'(odd_separators[1]);
    s1_even[2] <= 10'(even_part[4]) + 10'(even_part[5]) + 10'(port_even_base);
    s1_odd[2] <= 10'(odd_part[4]) + 10'(odd_part[5]) + 10'(port_odd_base);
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
    even_total = 11'(s1_even[0]) + 11'(s1_even[1]) + 11'(s1_even[2]);
    odd_total = 11'(s1_odd[0]) + 11'(s1_odd[1]) + 11'(s1_odd[2]);
    port_even_total = 5'(port_even_digit[0]) + 5'(port_even_digit[1]) + 5'(port_even_digit[2]);
    port_odd_total = 5'(port_odd_digit[0]) + 5'(port_odd_digit[1]) + 5'(port_odd_digit[2]);
  end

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

  // Stage 3: whole text and the folded sum, into the output registers. The
  // even totals are worth 256 times their value, and 65536 folds to 1, so the
  // top bits of the byte totals land in the other byte. The port digits add at
  // their parity. The sum of the three terms stays under 2^17, so it folds
  // once, by a pick between the plain sum and the sum plus one.
  logic [15:0]              sum_word;
  logic [15:0]              sum_spill;
  logic [15:0]              sum_port;
  logic [16:0]              sum_plain;
  logic [15:0]              sum_plus;
  logic [15:0]              sum_folded;
  logic [FIELD_BYTES*4-1:0] joined;

  always_comb begin
    sum_word = {s2_even[7:0], s2_odd[7:0]};
    sum_spill = {5'd0, s2_odd[10:8], 5'd0, s2_even[10:8]};
    sum_port = {3'd0, s2_port_even, 3'd0, s2_port_odd};
    sum_plain = 17'(sum_word) + 17'(sum_spill) + 17'(sum_port);
    sum_plus = sum_word + sum_spill + sum_port + 16'd1;
    sum_folded = sum_plain[16] ? sum_plus : sum_plain[15:0];
    joined = (FIELD_BYTES*4)'(s2_join0123) | (FIELD_BYTES*4)'({60'd0, s2_join45} << {s2_start45, 2'b00});
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= '0;
    end else begin
      out_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_record <= s2_record;
    out_len <= s2_len;
    out_code <= ~joined;
    out_sum <= sum_folded;
  end

endmodule
