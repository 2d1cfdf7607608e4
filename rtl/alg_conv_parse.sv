// Field text parser of one converter.
// The text is classified byte by byte when the record arrives, and the
// positions of its separators and of its end form a mark mask. Each step then
// takes the next two marks, so two numbers a cycle are cut out of the text,
// and a short pipeline turns their digits into values and checks them against
// the field kind. A record takes one cycle plus one per number pair, and its
// result leaves in arrival order four cycles after its last step.
module alg_conv_parse
  import alg_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  input  logic                     in_valid,
  output logic                     in_ready,
  input  field_kind_e              in_kind,
  input  logic [FLEN_W-1:0]        in_len,
  input  logic [FIELD_BYTES*8-1:0] in_text,
  input  logic [2:0]               in_record,

  output logic                     out_valid,
  output logic [2:0]               out_record,
  output logic                     out_ok,
  output logic [31:0]              out_addr,
  output logic [15:0]              out_port,
  output logic                     out_has_port
);

  localparam int N = FIELD_BYTES;

  // terminator codes of a number
  localparam logic [2:0] TERM_COMMA = 3'd0;
  localparam logic [2:0] TERM_DOT   = 3'd1;
  localparam logic [2:0] TERM_BAR   = 3'd2;
  localparam logic [2:0] TERM_COLON = 3'd3;
  localparam logic [2:0] TERM_END   = 3'd4;

  // destinations of a number
  localparam logic [2:0] DEST_PORT_HIGH = 3'd4;
  localparam logic [2:0] DEST_PORT_LOW  = 3'd5;
  localparam logic [2:0] DEST_PORT      = 3'd6;

  // byte classes of the arriving text
  logic [N-1:0]   in_digit;
  logic [N:0]     in_mark;
  logic [2:0]     in_term [N+1];
  logic           in_bad;

  always_comb begin
    in_bad = (in_len == '0) || (in_len > FLEN_W'(N));
    for (int i = 0; i < N; i++) begin
      logic [7:0] ch;
      logic       in_field;
      ch = in_text[8*i +: 8];
      in_field = FLEN_W'(i) < in_len;
      in_digit[i] = in_field && (ch >= 8'h30) && (ch <= 8'h39);
      case (ch)
        8'h2C: in_term[i] = TERM_COMMA;
        8'h2E: in_term[i] = TERM_DOT;
        8'h7C: in_term[i] = TERM_BAR;
        8'h3A: in_term[i] = TERM_COLON;
        default: in_term[i] = TERM_END;
      endcase
      in_mark[i] = in_field && (in_term[i] != TERM_END);
      if (in_field && !in_mark[i] && !in_digit[i]) begin
        in_bad = 1'b1;
      end
      if (FLEN_W'(i) == in_len) begin
        in_mark[i] = 1'b1;
        in_term[i] = TERM_END;
      end
    end
    in_term[N] = TERM_END;
    in_mark[N] = in_len == FLEN_W'(N);
  end

  // held text of the record in the parser
  logic               busy;
  logic [N-1:0]       digit;
  logic [3:0]         value [N];
  logic [2:0]         term [N+1];
  logic               bad;
  field_kind_e        kind;
  logic [2:0]         record;

  // step loop over the marks
  logic               stepping;
  logic [1:0]         step;
  logic [N:0]         marks;
  logic [N:0]         first_mark;
  logic [N:0]         second_mark;
  logic [N:0]         marks_left;
  logic               step_last;

  always_comb begin
    logic seen;
    logic seen_two;
    seen = 1'b0;
    seen_two = 1'b0;
    for (int i = 0; i <= N; i++) begin
      first_mark[i] = marks[i] && !seen;
      second_mark[i] = marks[i] && seen && !seen_two;
      seen_two = seen_two || (marks[i] && seen);
      seen = seen || marks[i];
    end
    marks_left = marks & ~first_mark & ~second_mark;
    step_last = (marks_left == '0) || (step == 2'd2);
  end

  // extraction stage registers
  logic               cut_valid;
  logic               cut_last;
  logic               cut_first;
  logic [1:0]         cut_step;
  logic [N:0]         cut_mark [2];

  logic               load;
  logic               cut_done;

  assign cut_done = cut_valid && cut_last;
  assign in_ready = !busy || cut_done;
  assign load = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      stepping <= 1'b0;
      cut_valid <= 1'b0;
    end else begin
      if (load) begin
        busy <= 1'b1;
        stepping <= 1'b1;
      end else if (cut_done) begin
        busy <= 1'b0;
      end
      if (stepping && !load) begin
        stepping <= !step_last;
      end
      cut_valid <= stepping;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      digit <= in_digit;
      for (int i = 0; i < N; i++) begin
        value[i] <= in_text[8*i +: 4];
      end
      term <= in_term;
      bad <= in_bad;
      kind <= in_kind;
      record <= in_record;
      marks <= in_mark;
      step <= 2'd0;
    end else if (stepping) begin
      marks <= marks_left;
      step <= step + 2'd1;
    end
    cut_last <= step_last;
    cut_first <= step == 2'd0;
    cut_step <= step;
    cut_mark[0] <= first_mark;
    cut_mark[1] <= second_mark;
  end

  // number extraction, two lanes
  logic               lane_valid [2];
  logic [3:0]         lane_digit [2][5];
  logic               lane_error [2];
  logic [2:0]         lane_dest [2];
  logic               lane_colon [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [6:1] is_digit;
      logic [6:1] run;
      logic [2:0] lane_term;
      logic [2:0] index;
      logic       port_number;
      logic [2:0] expect_term;
      logic       allow_colon;
      logic       allow_index;

      lane_valid[l] = cut_mark[l] != '0;
      is_digit = '0;
      for (int s = 1; s <= 5; s++) begin
        lane_digit[l][s-1] = '0;
      end
      lane_term = '0;
      for (int p = 0; p <= N; p++) begin
        if (cut_mark[l][p]) begin
          lane_term = lane_term | term[p];
        end
        for (int s = 1; s <= 6; s++) begin
          if (p - s >= 0) begin
            if (cut_mark[l][p] && digit[p-s]) begin
              is_digit[s] = 1'b1;
            end
            if (s <= 5 && cut_mark[l][p]) begin
              lane_digit[l][s-1] = lane_digit[l][s-1] | value[p-s];
            end
          end
        end
      end

      // the number's digits stop at the first non-digit before the mark
      run[1] = is_digit[1];
      run[2] = &is_digit[2:1];
      run[3] = &is_digit[3:1];
      run[4] = &is_digit[4:1];
      run[5] = &is_digit[5:1];
      run[6] = &is_digit[6:1];
      for (int s = 1; s <= 5; s++) begin
        if (!run[s]) begin
          lane_digit[l][s-1] = '0;
        end
      end

      // expected terminator and width by number index
      index = {cut_step, 1'b0} + 3'(l);
      port_number = 1'b0;
      expect_term = TERM_DOT;
      allow_colon = 1'b0;
      allow_index = 1'b1;
      lane_dest[l] = index;
      case (kind)
        KIND_PORT, KIND_PASV: begin
          expect_term = (index == 3'd5) ? TERM_END : TERM_COMMA;
          allow_index = index <= 3'd5;
          if (index == 3'd4) lane_dest[l] = DEST_PORT_HIGH;
          if (index == 3'd5) lane_dest[l] = DEST_PORT_LOW;
        end
        KIND_EPRT: begin
          expect_term = (index == 3'd4) ? TERM_END : (index == 3'd3) ? TERM_BAR : TERM_DOT;
          allow_index = index <= 3'd4;
          port_number = index == 3'd4;
          if (index == 3'd4) lane_dest[l] = DEST_PORT;
        end
        KIND_EPSV, KIND_SDP_M: begin
          expect_term = TERM_END;
          allow_index = index == 3'd0;
          port_number = 1'b1;
          lane_dest[l] = DEST_PORT;
        end
        KIND_SDP_C: begin
          expect_term = (index == 3'd3) ? TERM_END : TERM_DOT;
          allow_index = index <= 3'd3;
        end
        default: begin
          expect_term = (index >= 3'd3) ? TERM_END : TERM_DOT;
          allow_colon = index == 3'd3;
          allow_index = index <= 3'd4;
          port_number = index == 3'd4;
          if (index == 3'd4) lane_dest[l] = DEST_PORT;
        end
      endcase

      lane_colon[l] = allow_colon && (lane_term == TERM_COLON);
      lane_error[l] = !allow_index
                   || ((lane_term != expect_term) && !lane_colon[l])
                   || !run[1]
                   || (port_number ? run[6] : run[4]);
    end
  end

  // lane registers
  logic               part_valid;
  logic               part_first;
  logic               part_last;
  logic [2:0]         part_record;
  logic               part_error;
  logic               part_has_port;
  logic               part_lane [2];
  logic [2:0]         part_dest [2];
  logic [3:0]         part_digit [2][5];

  always_ff @(posedge clk) begin
    if (reset) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= cut_valid;
    end
  end

  always_ff @(posedge clk) begin
    part_first <= cut_first;
    part_last <= cut_last;
    part_record <= record;
    part_error <= (cut_first && bad)
               || (lane_valid[0] && lane_error[0])
               || (lane_valid[1] && lane_error[1]);
    part_has_port <= (lane_valid[0] && lane_colon[0]) || (lane_valid[1] && lane_colon[1]);
    part_lane <= lane_valid;
    part_dest <= lane_dest;
    part_digit <= lane_digit;
  end

  // digit sums: low is the last three digits, high the two before
  logic               sum_valid;
  logic               sum_first;
  logic               sum_last;
  logic [2:0]         sum_record;
  logic               sum_error;
  logic               sum_has_port;
  logic               sum_lane [2];
  logic [2:0]         sum_dest [2];
  logic [9:0]         sum_low [2];
  logic [6:0]         sum_high [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_first <= part_first;
    sum_last <= part_last;
    sum_record <= part_record;
    sum_error <= part_error;
    sum_has_port <= part_has_port;
    sum_lane <= part_lane;
    sum_dest <= part_dest;
    for (int l = 0; l < 2; l++) begin
      sum_low[l] <= times100(part_digit[l][2]) + times10(part_digit[l][1]) + 10'(part_digit[l][0]);
      sum_high[l] <= 7'(times10(part_digit[l][4])) + 7'(part_digit[l][3]);
    end
  end

  function automatic logic [9:0] times10(input logic [3:0] d);
    return {5'd0, d, 1'b0} + {3'd0, d, 3'd0};
  endfunction

  function automatic logic [9:0] times100(input logic [3:0] d);
    return {4'd0, d, 2'd0} + {1'b0, d, 5'd0} + {d, 6'd0};
  endfunction

  // values, range checks and the field result
  logic [16:0]        number [2];
  logic               range_error;
  logic [31:0]        next_addr;
  logic [15:0]        next_port;
  logic               next_error;
  logic               next_has_port;
  logic [31:0]        held_addr;
  logic [15:0]        held_port;
  logic               held_error;
  logic               held_has_port;

  always_comb begin
    range_error = 1'b0;
    next_addr = sum_first ? '0 : held_addr;
    next_port = sum_first ? '0 : held_port;
    next_error = sum_error || (!sum_first && held_error);
    next_has_port = sum_has_port || (!sum_first && held_has_port);
    for (int l = 0; l < 2; l++) begin
      // high times 1000 as 1024 - 16 - 8
      number[l] = ({sum_high[l], 10'd0} - {6'd0, sum_high[l], 4'd0} - {7'd0, sum_high[l], 3'd0})
                + 17'(sum_low[l]);
      if (sum_lane[l]) begin
        case (sum_dest[l])
          DEST_PORT: begin
            range_error = range_error || number[l][16];
            next_port = number[l][15:0];
          end
          DEST_PORT_HIGH: begin
            range_error = range_error || (sum_low[l] > 10'd255);
            next_port[15:8] = sum_low[l][7:0];
          end
          DEST_PORT_LOW: begin
            range_error = range_error || (sum_low[l] > 10'd255);
            next_port[7:0] = sum_low[l][7:0];
          end
          default: begin
            range_error = range_error || (sum_low[l] > 10'd255);
            next_addr[{~sum_dest[l][1:0], 3'b000} +: 8] = sum_low[l][7:0];
          end
        endcase
      end
    end
    next_error = next_error || range_error;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sum_valid && sum_last;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      held_addr <= next_addr;
      held_port <= next_port;
      held_error <= next_error;
      held_has_port <= next_has_port;
    end
    out_record <= sum_record;
    out_ok <= !next_error;
    out_addr <= next_addr;
    out_port <= next_port;
    out_has_port <= next_has_port;
  end

endmodule
