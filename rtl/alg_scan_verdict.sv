// Parse verdict of a field record, as the model of the specification gives it
// We test the text's shape all at once: the characters that the kind allows,
// no empty part, the count of separators, and the digits and range of each
// number. The scanner drops FTP records that fail, and every record carries
// the verdict, which is the converter's parse result.
module alg_scan_verdict
  import alg_pkg::*;
(
  input  field_kind_e              kind,
  input  logic [FLEN_W-1:0]        len,
  input  logic [FIELD_BYTES*4-1:0] code,
  output logic                     fail
);

  localparam int N = FIELD_BYTES;

  function automatic logic byte_above(input logic [3:0] hundreds, input logic [3:0] tens, input logic [3:0] ones);
    return (hundreds > 4'd2) || ((hundreds == 4'd2) && ((tens > 4'd5) || ((tens == 4'd5) && (ones > 4'd5))));
  endfunction

  function automatic logic port_above(input logic [3:0] d4, input logic [3:0] d3, input logic [3:0] d2,
                                      input logic [3:0] d1, input logic [3:0] d0);
    return (d4 > 4'd6)
        || ((d4 == 4'd6) && ((d3 > 4'd5)
        || ((d3 == 4'd5) && ((d2 > 4'd5)
        || ((d2 == 4'd5) && ((d1 > 4'd3)
        || ((d1 == 4'd3) && (d0 > 4'd5))))))));
  endfunction

  // Kind forms: six bytes with commas, a dotted address with a port after a
  // bar (EPRT, required) or a colon (Via, Contact, optional), or a port alone.
  logic comma_form;
  logic dotted_form;
  logic bar_port;
  logic colon_port;
  logic port_form;

  assign comma_form = (kind == KIND_PORT) || (kind == KIND_PASV);
  assign bar_port = kind == KIND_EPRT;
  assign colon_port = (kind == KIND_VIA) || (kind == KIND_CONTACT);
  assign dotted_form = bar_port || colon_port || (kind == KIND_SDP_C);
  assign port_form = (kind == KIND_EPSV) || (kind == KIND_SDP_M);

  // byte classes within the field
  logic [N-1:0] in_field;
  logic [N-1:0] digit;
  logic [N-1:0] mark;
  logic [N-1:0] comma;
  logic [N-1:0] dot;
  logic [N-1:0] port_mark;
  logic [N-1:0] foreign;
  logic [3:0]   value [N];

  always_comb begin
    for (int i = 0; i < N; i++) begin
      value[i] = code[4*i +: 4];
      in_field[i] = FLEN_W'(i) < len;
      digit[i] = in_field[i] && (value[i] <= 4'd9);
      mark[i] = in_field[i] && !digit[i];
      comma[i] = in_field[i] && (value[i] == CODE_COMMA);
      dot[i] = in_field[i] && (value[i] == CODE_DOT);
      port_mark[i] = in_field[i] && ((bar_port && (value[i] == CODE_BAR)) || (colon_port && (value[i] == CODE_COLON)));
      foreign[i] = mark[i] && !(comma_form && comma[i]) && !(dotted_form && dot[i]) && !port_mark[i];
    end
  end

  // port marks before each position, for the address and port parts
  logic [N-1:0] after_port_mark;

  always_comb begin
    after_port_mark[0] = 1'b0;
    for (int i = 1; i < N; i++) begin
      after_port_mark[i] = after_port_mark[i-1] || port_mark[i-1];
    end
  end

  // Separators of the main kind: five commas, or three dots. Two marks in a
  // row fail anyway, so each pair of positions holds one at most and the
  // pairs are counted instead.
  logic [N-1:0]       main_mark;
  logic [(N+1)/2-1:0] main_pair;
  logic [3:0]         main_count;

  always_comb begin
    logic [1:0] third [4];
    main_mark = comma_form ? comma : (dotted_form ? dot : '0);
    for (int j = 0; j < (N + 1) / 2; j++) begin
      main_pair[j] = main_mark[2*j] || ((2 * j + 1 < N) && main_mark[(2*j+1 < N) ? 2*j+1 : 2*j]);
    end
    for (int group = 0; group < 4; group++) begin
      third[group] = 2'(main_pair[3*group]) + 2'(main_pair[3*group+1]) + 2'(main_pair[3*group+2]);
    end
    main_count = (4'(third[0]) + 4'(third[1])) + (4'(third[2]) + 4'(third[3]));
  end

  // Shape and number tests, one bit a position, reduced at the end as
  // trees. An empty part is two marks in a row, or a mark first or last.
  // Bytes take at most three digits and ports five, so any three digits in a
  // row in a byte part, or five in a port part, are the whole number or part
  // of one that fails already. A port after an address starts after the
  // eight bytes of the shortest address and its mark, and a port alone at the
  // field start, so only those starts are tested for ports.
  logic         whole_bad;
  logic [N-1:0] empty_bad;
  logic [N-1:0] order_bad;
  logic [N-1:0] byte_bad;
  logic [N-1:0] port_bad;

  always_comb begin
    whole_bad = (len == '0) || (len > FLEN_W'(N)) || mark[0]
             || (comma_form && (main_count != 4'd5)) || (dotted_form && (main_count != 4'd3))
             || (bar_port && !(|port_mark));
    for (int i = 0; i < N; i++) begin
      logic byte_part;
      logic port_part;
      byte_part = comma_form || (dotted_form && !after_port_mark[i]);
      port_part = (i == 0) ? port_form : after_port_mark[i];
      empty_bad[i] = mark[i] && ((i == N - 1) || !in_field[(i < N - 1) ? i + 1 : i] || mark[(i < N - 1) ? i + 1 : i]);
      order_bad[i] = (port_mark[i] || dot[i]) && after_port_mark[i];
      byte_bad[i] = 1'b0;
      port_bad[i] = 1'b0;
      if (i + 3 < N) begin
        byte_bad[i] = byte_bad[i] || (byte_part && (&digit[i +: 4]));
      end
      if (i + 2 < N) begin
        byte_bad[i] = byte_bad[i] || (byte_part && (&digit[i +: 3]) && byte_above(value[i], value[i+1], value[i+2]));
      end
      if ((i == 0 || i >= 8) && (i + 5 < N)) begin
        port_bad[i] = port_bad[i] || (port_part && (&digit[i +: 6]));
      end
      if ((i == 0 || i >= 8) && (i + 4 < N)) begin
        port_bad[i] = port_bad[i] || (port_part && (&digit[i +: 5])
                                      && port_above(value[i], value[i+1], value[i+2], value[i+3], value[i+4]));
      end
    end
  end

  assign fail = whole_bad || (|foreign) || (|empty_bad) || (|order_bad) || (|byte_bad) || (|port_bad);

endmodule
