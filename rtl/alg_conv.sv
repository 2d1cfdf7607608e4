// Address converter: a pool of eight field records kept in arrival order.
// A record is parsed as it arrives, asks for its binding, waits for the
// response (matched by tag, in any order) or its deadline, and is formatted.
// Edit summaries and texts are read out in arrival order by pointers of their
// own, and a record is reused once both have passed it. The parsed address and
// port wait for the request in a window of four slots, and the text is kept as
// 4-bit codes that are widened to characters at the output.
module alg_conv
  import alg_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // field records
  input  logic                 fr_valid,
  output logic                 fr_ready,
  input  field_rec_t           fr_rec,

  // edits
  output logic                 em_valid,
  input  logic                 em_ready,
  output edit_meta_t           em,
  output logic                 et_valid,
  input  logic                 et_ready,
  output edit_text_t           et,

  // binding arbiter
  output logic                 req_valid,
  output logic [2:0]           req_record,
  output logic [FLOW_W-1:0]    req_flow,
  output logic                 req_dir,
  output field_kind_e          req_kind,
  output logic [31:0]          req_addr,
  output logic [15:0]          req_port,
  input  logic                 grant,
  input  logic                 arm_valid,
  input  logic [2:0]           arm_record,
  input  logic [TAG_W-1:0]     arm_tag,
  input  logic                 arm_enable,
  input  logic [15:0]          arm_deadline,
  input  logic [15:0]          now,
  output logic                 park_valid,
  output logic [TAG_W-1:0]     park_tag,
  input  logic                 rsp_valid,
  input  logic [TAG_W-1:0]     rsp_tag,
  input  logic                 rsp_ok,
  input  logic [31:0]          rsp_addr,
  input  logic [15:0]          rsp_port,

  // events
  output logic                 fail_event,
  output logic                 late_event,
  output logic                 expire_event
);

  localparam int R = 8;
  localparam int W = 4;

  // A record waits in ST_OPEN from its arrival until its request is granted,
  // or until its parse fails.
  localparam logic [1:0] ST_OPEN   = 2'd0;
  localparam logic [1:0] ST_WAIT   = 2'd1;
  localparam logic [1:0] ST_FORMAT = 2'd2;
  localparam logic [1:0] ST_DONE   = 2'd3;

  // record pool
  logic [1:0]               state [R];
  logic                     changed [R];
  logic                     sent [R];
  logic                     armed [R];
  logic                     expired [R];
  logic [TAG_W-1:0]         tag [R];
  logic [15:0]              deadline [R];
  logic                     has_port [R];
  field_kind_e              kind [R];
  logic [OFS_W-1:0]         offset [R];
  logic [FLEN_W-1:0]        old_len [R];
  logic [15:0]              prefix [R];
  logic [15:0]              old_sum [R];
  logic [31:0]              addr [R];
  logic [15:0]              port [R];
  logic [FLEN_W-1:0]        new_len [R];
  logic [15:0]              new_sum [R];
  logic [FIELD_BYTES*4-1:0] code [R];

  // request window, slot = record index mod 4
  logic                     slot_ready [W];
  logic [FLOW_W-1:0]        slot_flow [W];
  logic                     slot_dir [W];
  logic [31:0]              slot_addr [W];
  logic [15:0]              slot_port [W];

  // pointers, one bit wider than the pool
  logic [3:0] write_ptr;
  logic [3:0] meta_ptr;
  logic [3:0] text_ptr;
  logic [3:0] request_ptr;
  logic [3:0] meta_used;
  logic [3:0] text_used;
  logic [3:0] open_used;
  logic       full;

  assign meta_used = write_ptr - meta_ptr;
  assign text_used = write_ptr - text_ptr;
  assign open_used = write_ptr - request_ptr;
  assign full = (meta_used == 4'd8) || (text_used == 4'd8) || (open_used == 4'(W));

  // parser
  logic             parse_ready;
  logic             take;
  logic             parsed;
  logic [2:0]       parsed_record;
  logic             parsed_ok;
  logic [31:0]      parsed_addr;
  logic [15:0]      parsed_port;
  logic             parsed_has_port;

  assign fr_ready = parse_ready && !full;
  assign take = fr_valid && fr_ready;

  alg_conv_parse u_parse (
    .clk         (clk),
    .reset       (reset),
    .in_valid    (take),
    .in_ready    (parse_ready),
    .in_kind     (fr_rec.kind),
    .in_len      (fr_rec.len),
    .in_text     (fr_rec.text),
    .in_record   (write_ptr[2:0]),
    .out_valid   (parsed),
    .out_record  (parsed_record),
    .out_ok      (parsed_ok),
    .out_addr    (parsed_addr),
    .out_port    (parsed_port),
    .out_has_port(parsed_has_port)
  );

  // binding request of the oldest record not yet sent
  logic [2:0] request_index;
  logic [1:0] request_slot;
  logic       request_present;
  logic       request_skip;

  assign request_index = request_ptr[2:0];
  assign request_slot = request_ptr[1:0];
  assign request_present = request_ptr != write_ptr;
  assign request_skip = request_present && (state[request_index] == ST_DONE);
  assign req_valid = request_present && slot_ready[request_slot];
  assign req_record = request_index;
  assign req_flow = slot_flow[request_slot];
  assign req_dir = slot_dir[request_slot];
  assign req_kind = kind[request_index];
  assign req_addr = slot_addr[request_slot];
  assign req_port = slot_port[request_slot];

  // response match by tag, and deadlines
  logic [R-1:0] hit;
  logic [2:0]   hit_index;
  logic         hit_any;
  logic         hit_expired;
  logic [R-1:0] lapsed;
  logic [R-1:0] expiry;
  logic [2:0]   expiry_index;
  logic         expiry_any;

  always_comb begin
    hit_index = '0;
    for (int i = 0; i < R; i++) begin
      hit[i] = rsp_valid && (state[i] == ST_WAIT) && sent[i] && (tag[i] == rsp_tag);
      if (hit[i]) begin
        hit_index = hit_index | 3'(i);
      end
    end
    hit_any = hit != '0;
    hit_expired = expired[hit_index];
  end

  always_comb begin
    expiry_index = '0;
    expiry_any = 1'b0;
    for (int i = R - 1; i >= 0; i--) begin
      lapsed[i] = armed[i] && (deadline[i] == now);
      expiry[i] = (state[i] == ST_WAIT) && expired[i] && !hit[i];
      if (expiry[i]) begin
        expiry_index = 3'(i);
        expiry_any = 1'b1;
      end
    end
  end

  assign park_valid = expiry_any;
  assign park_tag = tag[expiry_index];
  assign fail_event = hit_any && !hit_expired && !rsp_ok;
  assign late_event = hit_any && hit_expired;
  assign expire_event = expiry_any;

  // formatter
  logic                     format_start;
  logic                     formatted;
  logic [2:0]               formatted_record;
  logic [FLEN_W-1:0]        formatted_len;
  logic [FIELD_BYTES*4-1:0] formatted_code;
  logic [15:0]              formatted_sum;

  assign format_start = hit_any && !hit_expired && rsp_ok;

  alg_conv_format u_format (
    .clk        (clk),
    .reset      (reset),
    .in_valid   (format_start),
    .in_record  (hit_index),
    .in_kind    (kind[hit_index]),
    .in_has_port(has_port[hit_index]),
    .in_addr    (rsp_addr),
    .in_port    (rsp_port),
    .out_valid  (formatted),
    .out_record (formatted_record),
    .out_len    (formatted_len),
    .out_code   (formatted_code),
    .out_sum    (formatted_sum)
  );

  // edit outputs
  logic [2:0] meta_index;
  logic [2:0] text_index;

  assign meta_index = meta_ptr[2:0];
  assign text_index = text_ptr[2:0];
  assign em_valid = (meta_ptr != write_ptr) && (state[meta_index] == ST_DONE);
  assign et_valid = (text_ptr != write_ptr) && (state[text_index] == ST_DONE);

  // A code is the low half of its character. The high half follows from it,
  // except that a code of 0xC is a bar in EPRT and a comma elsewhere. Bytes past
  // new_len read as 0x2F.
  always_comb begin
    logic bar;
    bar = kind[text_index] == KIND_EPRT;
    em.changed = changed[meta_index];
    em.kind = kind[meta_index];
    em.offset = offset[meta_index];
    em.old_len = old_len[meta_index];
    em.new_len = changed[meta_index] ? new_len[meta_index] : old_len[meta_index];
    em.prefix = prefix[meta_index];
    em.old_sum = old_sum[meta_index];
    em.new_sum = changed[meta_index] ? new_sum[meta_index] : old_sum[meta_index];
    em.addr = addr[meta_index];
    em.port = port[meta_index];
    et.changed = changed[text_index];
    et.offset = offset[text_index];
    et.old_len = old_len[text_index];
    et.new_len = changed[text_index] ? new_len[text_index] : old_len[text_index];
    for (int b = 0; b < FIELD_BYTES; b++) begin
      logic [3:0] low;
      logic       upper;
      logic       vertical;
      low = code[text_index][4*b +: 4];
      upper = low[3] && low[2];
      vertical = bar && (low == 4'hC);
      et.text[8*b +: 8] = {1'b0, vertical, 1'b1, !upper || vertical, low};
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      meta_ptr <= '0;
      text_ptr <= '0;
      request_ptr <= '0;
    end else begin
      if (take) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (em_valid && em_ready) begin
        meta_ptr <= meta_ptr + 4'd1;
      end
      if (et_valid && et_ready) begin
        text_ptr <= text_ptr + 4'd1;
      end
      if ((req_valid && grant) || request_skip) begin
        request_ptr <= request_ptr + 4'd1;
      end
    end
  end

  // request window
  for (genvar k = 0; k < W; k++) begin : g_slot
    logic              open_clk;
    logic              value_clk;
    logic              ready_q;
    logic [FLOW_W-1:0] flow_q;
    logic              dir_q;
    logic [31:0]       addr_q;
    logic [15:0]       port_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        ready_q <= 1'b0;
      end else if (req_valid && grant && (request_slot == 2'(k))) begin
        ready_q <= 1'b0;
      end else if (parsed && parsed_ok && (parsed_record[1:0] == 2'(k))) begin
        ready_q <= 1'b1;
      end
    end

    alg_clock_gate u_open_gate (
      .clk    (clk),
      .enable (take && (write_ptr[1:0] == 2'(k))),
      .scan_en(scan_en),
      .gclk   (open_clk)
    );

    alg_clock_gate u_value_gate (
      .clk    (clk),
      .enable (parsed && (parsed_record[1:0] == 2'(k))),
      .scan_en(scan_en),
      .gclk   (value_clk)
    );

    always_ff @(posedge open_clk) begin
      flow_q <= fr_rec.flow;
      dir_q <= fr_rec.dir;
    end

    always_ff @(posedge value_clk) begin
      addr_q <= parsed_addr;
      port_q <= parsed_port;
    end

    assign slot_ready[k] = ready_q;
    assign slot_flow[k] = flow_q;
    assign slot_dir[k] = dir_q;
    assign slot_addr[k] = addr_q;
    assign slot_port[k] = port_q;
  end

  // record control
  for (genvar i = 0; i < R; i++) begin : g_record
    logic alloc;
    logic parse_write;
    logic response_write;
    logic granted;
    logic armed_now;
    logic expire_now;
    logic format_write;
    logic meta_clk;
    logic value_clk;
    logic text_clk;
    logic arm_clk;

    logic [1:0]               state_q;
    logic                     sent_q;
    logic                     changed_q;
    logic                     armed_q;
    logic                     expired_q;
    logic [TAG_W-1:0]         tag_q;
    logic [15:0]              deadline_q;
    logic                     has_port_q;
    field_kind_e              kind_q;
    logic [OFS_W-1:0]         offset_q;
    logic [FLEN_W-1:0]        old_len_q;
    logic [15:0]              prefix_q;
    logic [15:0]              old_sum_q;
    logic [31:0]              addr_q;
    logic [15:0]              port_q;
    logic [FLEN_W-1:0]        new_len_q;
    logic [15:0]              new_sum_q;
    logic [FIELD_BYTES*4-1:0] code_q;

    assign alloc = take && (write_ptr[2:0] == 3'(i));
    assign parse_write = parsed && (parsed_record == 3'(i));
    assign response_write = hit[i] && format_start;
    assign granted = req_valid && grant && (request_index == 3'(i));
    assign armed_now = arm_valid && (arm_record == 3'(i)) && (state_q == ST_WAIT);
    assign expire_now = expiry_any && (expiry_index == 3'(i));
    assign format_write = formatted && (formatted_record == 3'(i));

    always_ff @(posedge clk) begin
      if (reset) begin
        state_q <= ST_DONE;
        sent_q <= 1'b0;
        armed_q <= 1'b0;
        expired_q <= 1'b0;
      end else begin
        if (alloc) begin
          state_q <= ST_OPEN;
        end
        if (parse_write && !parsed_ok) begin
          state_q <= ST_DONE;
        end
        if (granted) begin
          state_q <= ST_WAIT;
        end
        if (hit[i]) begin
          state_q <= format_start ? ST_FORMAT : ST_DONE;
        end
        if (expire_now) begin
          state_q <= ST_DONE;
        end
        if (format_write) begin
          state_q <= ST_DONE;
        end

        if (granted) begin
          sent_q <= 1'b0;
          armed_q <= 1'b0;
        end else if (armed_now) begin
          sent_q <= 1'b1;
          armed_q <= arm_enable;
        end

        if (granted) begin
          expired_q <= 1'b0;
        end else if ((state_q == ST_WAIT) && lapsed[i]) begin
          expired_q <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (alloc) begin
        changed_q <= 1'b0;
      end else if (format_write) begin
        changed_q <= 1'b1;
      end
      if (parse_write) begin
        has_port_q <= parsed_has_port;
      end
    end

    // wide fields are written through clock gates
    alg_clock_gate u_meta_gate (
      .clk    (clk),
      .enable (alloc),
      .scan_en(scan_en),
      .gclk   (meta_clk)
    );

    alg_clock_gate u_value_gate (
      .clk    (clk),
      .enable (response_write),
      .scan_en(scan_en),
      .gclk   (value_clk)
    );

    alg_clock_gate u_arm_gate (
      .clk    (clk),
      .enable (armed_now),
      .scan_en(scan_en),
      .gclk   (arm_clk)
    );

    alg_clock_gate u_text_gate (
      .clk    (clk),
      .enable (format_write),
      .scan_en(scan_en),
      .gclk   (text_clk)
    );

    always_ff @(posedge meta_clk) begin
      kind_q <= fr_rec.kind;
      offset_q <= fr_rec.offset;
      old_len_q <= fr_rec.len;
      prefix_q <= fr_rec.prefix;
      old_sum_q <= fr_rec.fsum;
    end

    always_ff @(posedge value_clk) begin
      addr_q <= rsp_addr;
      port_q <= rsp_port;
    end

    // The tag is taken when the request leaves, one cycle before its response can arrive.
    always_ff @(posedge arm_clk) begin
      tag_q <= arm_tag;
      deadline_q <= arm_deadline;
    end

    always_ff @(posedge text_clk) begin
      new_len_q <= formatted_len;
      new_sum_q <= formatted_sum;
      code_q <= formatted_code;
    end

    assign state[i] = state_q;
    assign changed[i] = changed_q;
    assign sent[i] = sent_q;
    assign armed[i] = armed_q;
    assign expired[i] = expired_q;
    assign tag[i] = tag_q;
    assign deadline[i] = deadline_q;
    assign has_port[i] = has_port_q;
    assign kind[i] = kind_q;
    assign offset[i] = offset_q;
    assign old_len[i] = old_len_q;
    assign prefix[i] = prefix_q;
    assign old_sum[i] = old_sum_q;
    assign addr[i] = addr_q;
    assign port[i] = port_q;
    assign new_len[i] = new_len_q;
    assign new_sum[i] = new_sum_q;
    assign code[i] = code_q;
  end

endmodule
