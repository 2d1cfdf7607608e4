// Field text parser of one converter.
// The text arrives as one 4-bit code a byte, and the field's end is marked in
// the codes when the record arrives. Each step then reads the next two
// numbers from the front of the codes, checks them against the field kind,
// and shifts the codes past them, so a record takes one step per number pair. A third step is always the last, so the next
// record can load in it and a PORT field takes three cycles. Two more stages
// turn the digits into values and collect the field, and the result leaves in
// arrival order. A field that fails is also reported from the first stage that
// holds its error, so its summary need not wait for the last step.
module alg_conv_parse
  import alg_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  input  logic                     in_valid,
  output logic                     in_ready,
  input  field_kind_e              in_kind,
  input  logic [FLEN_W-1:0]        in_len,
  input  logic [FIELD_BYTES*4-1:0] in_text,
  input  logic [2:0]               in_record,

  output logic                     out_valid,
  output logic [2:0]               out_record,
  output logic                     out_ok,
  output logic [31:0]              out_addr,
  output logic [15:0]              out_port,
  output logic                     out_has_port,
  output logic [7:0]               fail_hit
);

  localparam int N = FIELD_BYTES;

  function automatic logic is_mark(input logic [3:0] value);
    return (value >= CODE_COMMA) && (value <= CODE_END);
  endfunction

  // codes of the arriving text, with the end of the field as a mark
  logic [3:0] in_code [N+1];
  logic       in_bad;

  // Marks that the kind never takes. The steps would reject them too, but
  // only when they reach them, so they are rejected here with the bad
  // characters and the field fails in its first step.
  logic foreign_comma;
  logic foreign_dot;
  logic foreign_bar;
  logic foreign_colon;

  always_comb begin
    foreign_comma = 1'b1;
    foreign_dot = 1'b1;
    foreign_bar = 1'b1;
    foreign_colon = 1'b1;
    case (in_kind)
      KIND_PORT, KIND_PASV: begin
        foreign_comma = 1'b0;
      end
      KIND_EPRT: begin
        foreign_dot = 1'b0;
        foreign_bar = 1'b0;
      end
      KIND_SDP_C: begin
        foreign_dot = 1'b0;
      end
      KIND_VIA, KIND_CONTACT: begin
        foreign_dot = 1'b0;
        foreign_colon = 1'b0;
      end
      default: ;
    endcase
  end

  // The bad flag is tested on the arriving codes rather than on the marked
  // ones, because it feeds the early fail report straight from the take.
  logic [N-1:0] char_ok;

  always_comb begin
    in_bad = (in_len == '0) || (in_len > FLEN_W'(N));
    for (int i = 0; i < N; i++) begin
      logic [3:0] ch;
      ch = in_text[4*i +: 4];
      char_ok[i] = (ch <= 4'd9)
                || ((ch == CODE_COMMA) && !foreign_comma)
                || ((ch == CODE_DOT) && !foreign_dot)
                || ((ch == CODE_BAR) && !foreign_bar)
                || ((ch == CODE_COLON) && !foreign_colon);
      if ((FLEN_W'(i) < in_len) && !char_ok[i]) begin
        in_bad = 1'b1;
      end
      in_code[i] = ch;
      if (FLEN_W'(i) == in_len) begin
        in_code[i] = CODE_END;
      end else if (FLEN_W'(i) > in_len) begin
        in_code[i] = CODE_NONE;
      end
    end
    in_code[N] = (in_len == FLEN_W'(N)) ? CODE_END : CODE_NONE;
  end

  // record in the step loop
  logic        stepping;
  logic        busy;
  logic [1:0]  step;
  logic [3:0]  code [N+1];
  logic        bad;
  field_kind_e kind;
  logic [2:0]  record;
  logic        load;

  // one step: the first mark ends lane 0, the next mark ends lane 1
  logic [7:0]  mark;
  logic [5:0]  first;
  logic        first_found;
  logic [3:0]  term1;
  logic [3:0]  lane0_digit [5];
  logic [3:0]  lane1_digit [3];
  logic [7:3]  second;
  logic        second_fit;
  logic        lane1;
  logic        port0;
  logic        allow0;
  logic        allow1;
  logic [3:0]  expect0;
  logic [3:0]  expect1;
  logic        colon1;
  logic        step_error;
  logic        step_last;
  logic [3:0]  shifted [N+1];
  logic        end0;
  logic        end1;
  logic        term0_ok;

  always_comb begin
    logic seen;
    logic [3:0] pair [1:3];
    seen = 1'b0;
    for (int q = 0; q < 8; q++) begin
      mark[q] = is_mark(code[q]);
    end
    for (int q = 0; q < 6; q++) begin
      first[q] = mark[q] && !seen;
      seen = seen || mark[q];
    end
    first_found = seen;

    // lane 0: up to five digits before the first mark
    for (int s = 1; s <= 5; s++) begin
      lane0_digit[s-1] = '0;
    end
    for (int q = 0; q < 6; q++) begin
      if (first[q]) begin
        for (int s = 1; s <= q; s++) begin
          lane0_digit[s-1] = lane0_digit[s-1] | code[q-s];
        end
      end
    end

    // lane 1: one to three digits after a first mark at 1 to 3
    for (int q = 1; q <= 3; q++) begin
      logic between;
      between = 1'b0;
      for (int n = 0; n <= 3; n++) begin
        pair[q][n] = first[q] && mark[q+n+1] && !between;
        between = between || mark[q+n+1];
      end
    end
    second = '0;
    second_fit = 1'b0;
    term1 = '0;
    for (int s = 1; s <= 3; s++) begin
      lane1_digit[s-1] = '0;
    end
    for (int q = 1; q <= 3; q++) begin
      for (int n = 1; n <= 3; n++) begin
        if (pair[q][n]) begin
          second[q+n+1] = 1'b1;
          second_fit = 1'b1;
          term1 = term1 | code[q+n+1];
          for (int s = 1; s <= n; s++) begin
            lane1_digit[s-1] = lane1_digit[s-1] | code[q+n+1-s];
          end
        end
      end
    end

    // The end tests look for the end code at each mark position, which keeps
    // the OR of the terminators off the loop control.
    end0 = 1'b0;
    end1 = 1'b0;
    for (int q = 0; q < 6; q++) begin
      end0 = end0 || (first[q] && (code[q] == CODE_END));
    end
    for (int q = 1; q <= 3; q++) begin
      for (int n = 1; n <= 3; n++) begin
        end1 = end1 || (pair[q][n] && (code[q+n+1] == CODE_END));
      end
    end
    lane1 = !end0;

    // expected terminators by kind and number index
    port0 = 1'b0;
    allow0 = 1'b1;
    allow1 = step != 2'd2;
    expect0 = CODE_DOT;
    expect1 = CODE_DOT;
    colon1 = 1'b0;
    case (kind)
      KIND_PORT, KIND_PASV: begin
        allow1 = 1'b1;
        expect0 = CODE_COMMA;
        expect1 = (step == 2'd2) ? CODE_END : CODE_COMMA;
      end
      KIND_EPRT: begin
        port0 = step == 2'd2;
        expect0 = (step == 2'd2) ? CODE_END : CODE_DOT;
        expect1 = (step == 2'd1) ? CODE_BAR : CODE_DOT;
      end
      KIND_EPSV, KIND_SDP_M: begin
        port0 = 1'b1;
        allow0 = step == 2'd0;
        allow1 = 1'b0;
        expect0 = CODE_END;
      end
      KIND_SDP_C: begin
        allow0 = step != 2'd2;
        expect1 = (step == 2'd1) ? CODE_END : CODE_DOT;
      end
      default: begin
        port0 = step == 2'd2;
        expect0 = (step == 2'd2) ? CODE_END : CODE_DOT;
        expect1 = (step == 2'd1) ? CODE_END : CODE_DOT;
        colon1 = step == 2'd1;
      end
    endcase

    term0_ok = 1'b0;
    for (int q = 0; q < 6; q++) begin
      term0_ok = term0_ok || (first[q] && (code[q] == expect0));
    end

    // A port has one to five digits. A byte needs no test of its own, because
    // a lane 1 number always follows it and is looked for only after a first
    // mark at 1 to 3.
    // The check of the second terminator is made in the next stage, from
    // registers, because the terminator is the deepest result of the step.
    step_error = ((step == 2'd0) && bad)
              || !allow0
              || (port0 && (!first_found || first[0]))
              || !term0_ok
              || (lane1 && (!allow1 || !second_fit));
    // An error does not end the loop early, which keeps the kind checks off
    // the loop control. The error is carried to the field's last step, and
    // the stage registers report it before then.
    step_last = end0 || end1 || (step == 2'd2);

    // Codes after the second mark, for the next step. A step reads the first
    // eight codes and moves at most eight, so codes past 15 are read only by
    // the first step and are not shifted.
    for (int r = 0; r <= N; r++) begin
      shifted[r] = CODE_NONE;
    end
    for (int r = 0; r < 16; r++) begin
      shifted[r] = '0;
      for (int q = 3; q <= 7; q++) begin
        if (second[q]) begin
          shifted[r] = shifted[r] | code[r+q+1];
        end
      end
    end
  end

  // Ready comes from flops only, because it reaches the front's dispatch.
  // The loop registers load whenever ready is high, record or not, because the
  // codes in the loop are not needed after that cycle, so the converter's take
  // reaches only the stepping flag. The bad flag is read only in the first step
  // and loads every cycle.
  // Ready is registered from the loop state of the next cycle, in two copies,
  // one for the port and one for the loop registers' selects.
  logic ready_next;
  (* keep *) logic loop_open;

  assign busy = stepping && (step != 2'd2);
  assign load = in_valid && in_ready;
  assign ready_next = in_ready ? !load : (step_last || (step == 2'd1));

  always_ff @(posedge clk) begin
    if (reset) begin
      stepping <= 1'b0;
    end else begin
      stepping <= load || (stepping && !step_last);
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      in_ready <= 1'b1;
    end else begin
      in_ready <= ready_next;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      loop_open <= 1'b1;
    end else begin
      loop_open <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    code <= loop_open ? in_code : shifted;
    step <= loop_open ? 2'd0 : step + 2'd1;
    bad <= in_bad;
    if (loop_open) begin
      kind <= in_kind;
      record <= in_record;
    end
  end

  // digits of the step
  logic        cut_valid;
  logic        cut_last;
  logic [1:0]  cut_step;
  logic [2:0]  cut_record;
  logic        cut_error;
  logic        cut_port;
  logic        cut_lane1;
  logic        cut_colon1;
  logic [3:0]  cut_term1;
  logic [3:0]  cut_expect1;
  logic [3:0]  cut_digit0 [5];
  logic [3:0]  cut_digit1 [3];

  always_ff @(posedge clk) begin
    if (reset) begin
      cut_valid <= 1'b0;
    end else begin
      cut_valid <= stepping;
    end
  end

  always_ff @(posedge clk) begin
    cut_last <= step_last;
    cut_step <= step;
    cut_record <= record;
    cut_error <= step_error;
    cut_port <= port0;
    cut_lane1 <= lane1;
    cut_colon1 <= colon1;
    cut_term1 <= term1;
    cut_expect1 <= expect1;
    cut_digit0 <= lane0_digit;
    cut_digit1 <= lane1_digit;
  end

  // digit sums: low is the last three digits, thousands the two before
  logic        part_valid;
  logic        part_last;
  logic [1:0]  part_step;
  logic [2:0]  part_record;
  logic        part_error;
  logic        part_has_port;
  logic        part_port;
  logic [9:0]  part_low0;
  logic [16:0] part_thousands;
  logic [7:0]  part_low1;

  // Ten and a hundred times a digit, as tables, so that each number is one
  // three-operand add. Codes above 9 only occur in fields that fail.
  function automatic logic [9:0] times(input logic [3:0] d, input logic [6:0] factor);
    logic [9:0] value;
    value = '0;
    for (int k = 0; k < 16; k++) begin
      value = value | ({10{d == 4'(k)}} & 10'(factor * k));
    end
    return value;
  endfunction

  logic [9:0] low0;
  logic [7:0] low1;

  alg_add3 #(.WIDTH(10)) u_low0 (
    .a       (times(cut_digit0[2], 7'd100)),
    .b       (times(cut_digit0[1], 7'd10)),
    .c       (10'(cut_digit0[0])),
    .carry_in(1'b0),
    .sum     (low0)
  );

  // Lane 1 is always a byte, and its range is checked on the digits, so
  // its value is needed modulo 256 only.
  alg_add3 #(.WIDTH(8)) u_low1 (
    .a       (8'(times(cut_digit1[2], 7'd100))),
    .b       (8'(times(cut_digit1[1], 7'd10))),
    .c       (8'(cut_digit1[0])),
    .carry_in(1'b0),
    .sum     (low1)
  );

  // The two top digits of a port select a constant, which keeps the multiply
  // out of the add of the next stage.
  function automatic logic [16:0] thousands(input logic [3:0] upper, input logic [3:0] lower);
    logic [16:0] value;
    value = '0;
    for (int a = 0; a < 10; a++) begin
      for (int b = 0; b < 10; b++) begin
        value = value | ({17{(upper == 4'(a)) && (lower == 4'(b))}} & 17'(1000 * (10 * a + b)));
      end
    end
    return value;
  endfunction

  // Range checks on the digits, so that a number out of range fails the
  // field with the terminator check and not a stage later. Thousands of 66 or
  // more make a port above 65535 whatever the rest, and 65 does with a rest of
  // 536 or more.
  function automatic logic thousands_above(input logic [3:0] upper, input logic [3:0] lower);
    return (upper <= 4'd9) && (lower <= 4'd9) && ((upper > 4'd6) || ((upper == 4'd6) && (lower >= 4'd6)));
  endfunction

  function automatic logic rest_above(input logic [3:0] hundreds, input logic [3:0] tens, input logic [3:0] ones);
    return (hundreds > 4'd5) || ((hundreds == 4'd5) && ((tens > 4'd3) || ((tens == 4'd3) && (ones >= 4'd6))));
  endfunction

  function automatic logic byte_above(input logic [3:0] hundreds, input logic [3:0] tens, input logic [3:0] ones);
    return (hundreds > 4'd2) || ((hundreds == 4'd2) && ((tens > 4'd5) || ((tens == 4'd5) && (ones > 4'd5))));
  endfunction

  logic cut_range0;
  logic cut_range1;

  assign cut_range0 = cut_port
                    ? (thousands_above(cut_digit0[4], cut_digit0[3])
                       || ((cut_digit0[4] == 4'd6) && (cut_digit0[3] == 4'd5)
                           && rest_above(cut_digit0[2], cut_digit0[1], cut_digit0[0])))
                    : byte_above(cut_digit0[2], cut_digit0[1], cut_digit0[0]);
  assign cut_range1 = cut_lane1 && byte_above(cut_digit1[2], cut_digit1[1], cut_digit1[0]);

  logic part_error_next;

  assign part_error_next = cut_error
                        || (cut_lane1 && (cut_term1 != cut_expect1) && !(cut_colon1 && (cut_term1 == CODE_COLON)))
                        || cut_range0
                        || cut_range1;

  always_ff @(posedge clk) begin
    if (reset) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= cut_valid;
    end
  end

  always_ff @(posedge clk) begin
    part_last <= cut_last;
    part_step <= cut_step;
    part_record <= cut_record;
    part_error <= part_error_next;
    part_has_port <= cut_colon1 && cut_lane1 && (cut_term1 == CODE_COLON);
    part_port <= cut_port;
    part_low0 <= low0;
    part_thousands <= thousands(cut_digit0[4], cut_digit0[3]);
    part_low1 <= low1;
  end

  // values, collected over the steps of the field
  logic        sum_valid;
  logic        sum_last;
  logic [2:0]  sum_record;
  logic [31:0] sum_addr;
  logic [15:0] sum_port;
  logic        sum_error;
  logic        sum_has_port;
  logic [15:0] number;
  logic [31:0] next_addr;
  logic [15:0] next_port;
  logic        next_error;

  always_comb begin
    logic first_step;
    first_step = part_step == 2'd0;
    number = 16'(part_thousands + 17'(part_low0));
    next_addr = first_step ? '0 : sum_addr;
    next_port = first_step ? '0 : sum_port;
    next_error = part_error || (!first_step && sum_error);
    case (part_step)
      2'd0: begin
        if (part_port) begin
          next_port = number[15:0];
        end else begin
          next_addr[31:24] = part_low0[7:0];
        end
        next_addr[23:16] = part_low1[7:0];
      end
      2'd1: begin
        next_addr[15:8] = part_low0[7:0];
        next_addr[7:0] = part_low1[7:0];
      end
      default: begin
        if (part_port) begin
          next_port = number[15:0];
        end else begin
          next_port[15:8] = part_low0[7:0];
        end
        next_port[7:0] = part_port ? number[7:0] : part_low1[7:0];
      end
    endcase
  end

  // The collected values are written every cycle, because the steps of a
  // field reach this stage in consecutive cycles and the result is read in the
  // cycle after its last step.
  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_last <= part_last;
    sum_record <= part_record;
    sum_addr <= next_addr;
    sum_port <= next_port;
    sum_error <= next_error;
    sum_has_port <= part_has_port || ((part_step != 2'd0) && sum_has_port);
  end

  assign out_valid = sum_valid && sum_last;
  assign out_record = sum_record;
  assign out_ok = !sum_error;
  assign out_addr = sum_addr;
  assign out_port = sum_port;
  assign out_has_port = sum_has_port;

  // Early fail. Every stage passes its error on to the field's last step, so
  // a fail reported here always ends in a result that is not ok. When two
  // stages hold errors of different records, the older record is reported,
  // and the younger one shows again in a later stage. Every error of a step is
  // in its part stage flag, which is never held back, so a field is reported
  // at the latest a cycle before its result.
  logic step_fail;
  logic cut_fail;
  logic part_fail;

  assign step_fail = stepping && (step == 2'd0) && bad;
  assign cut_fail = cut_valid && cut_error;
  assign part_fail = part_valid && part_error;

  // The report leaves as a record vector from flops, formed from the stage
  // inputs of this cycle, because it steers the converter's summary pointer.
  // A first step with bad characters follows every take, so its fail comes
  // from the take itself. That fail is registered apart from the stage
  // fails and without their priority, because the text's characters come
  // from the dispatch and arrive late. Two records can then be reported in
  // one cycle, and the converter retires both.
  logic       part_fail_next;
  logic       cut_fail_next;
  logic       step_fail_next;
  logic [7:0] stage_hit_next;
  logic [7:0] take_hit_next;
  logic [7:0] stage_hit;
  logic [7:0] take_hit;

  assign part_fail_next = cut_valid && part_error_next;
  assign cut_fail_next = stepping && step_error;
  assign step_fail_next = load && in_bad;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      stage_hit_next[i] = (part_fail_next && (cut_record == 3'(i)))
                       || (!part_fail_next && cut_fail_next && (record == 3'(i)));
      take_hit_next[i] = step_fail_next && (in_record == 3'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_hit <= '0;
      take_hit <= '0;
    end else begin
      stage_hit <= stage_hit_next;
      take_hit <= take_hit_next;
    end
  end

  assign fail_hit = stage_hit | take_hit;

  // the registered forms against the stage registers they replace
  logic [2:0] fail_record;

  assign fail_record = part_fail ? part_record : cut_record;

  always_ff @(posedge clk) begin
    if (~reset) begin
      assert (in_ready == !busy);
      assert (loop_open == !busy);
      assert (stage_hit == ((part_fail || cut_fail) ? (8'd1 << fail_record) : 8'd0));
      assert (take_hit == (step_fail ? (8'd1 << record) : 8'd0));
    end
  end

endmodule
