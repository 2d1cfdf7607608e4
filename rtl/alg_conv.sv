// Address converter: a pool of eight field records kept in arrival order.
// A record is parsed as it arrives, asks for its binding, waits for the
// response (matched by tag, in any order) or its deadline, and is formatted by
// the formatter that the converters share.
// Edit summaries and texts are read out in arrival order by pointers of their
// own into output registers with a skid register each, so the back's ready
// reaches only the output registers' clock gates and valid flags. A record is
// reused once its summary and its text have left the pool. The parsed address
// and port wait for the request in a window of four slots, and the text is
// kept as 4-bit codes that are widened to characters at the output.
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

  // shared formatter
  output logic                 format_valid,
  output logic [2:0]           format_record,
  output logic                 format_comma,
  output logic                 format_bytes,
  output logic                 format_port_kind,
  output logic                 format_bar,
  output logic                 format_separator,
  input  logic                 format_next_valid,
  input  logic [2:0]           format_next_record,
  input  logic [FLEN_W-1:0]    formatted_len,
  input  logic [FIELD_BYTES*4-1:0] formatted_code,
  input  logic [15:0]          formatted_sum,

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
  logic                     format_port [R];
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
  field_kind_e              slot_kind [W];
  logic [FLOW_W-1:0]        slot_flow [W];
  logic                     slot_dir [W];
  logic [31:0]              slot_addr [W];
  logic [15:0]              slot_port [W];

  // pointers, one bit wider than the pool
  logic [3:0] write_ptr;
  logic [3:0] meta_ptr;
  logic [3:0] text_ptr;
  logic [3:0] request_ptr;
  logic       full;

  // One-hot read picks, each in copies that drive a share of the wide output
  // muxes, so no pick flop sees a large load.
  localparam int PICKS = 4;

  // The summary picks sit by the record bits that they steer, far from the
  // summary move. Each copy registers the pick and, apart, whether the move
  // was made, and turns its pick after the flops, so the move reaches one
  // flop of each copy and no enable. The turned pick is kept as a net, so
  // that synthesis does not fold the turn into every record bit.
  (* keep *) logic [R-1:0]     meta_base [PICKS];
  (* keep *) logic             meta_step [PICKS];
  (* keep *) logic [R-1:0]     meta_pick [PICKS];
  (* keep *) logic [R-1:0] text_pick [PICKS];
  (* keep *) logic [W-1:0] request_pick [2];
  logic [R-1:0]            done;

  // parser
  logic             parse_ready;
  logic             take;
  logic             parsed;
  logic [2:0]       parsed_record;
  logic             parsed_ok;
  logic [31:0]      parsed_addr;
  logic [15:0]      parsed_port;
  logic             parsed_has_port;
  logic [R-1:0]     rejected;

  // full is registered from the pointers of the next cycle, so ready leaves
  // from flops.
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
    .out_has_port(parsed_has_port),
    .fail_hit    (rejected)
  );

  // Binding request of the oldest record not yet sent. The request valid is a
  // flop, set from the window state of the next cycle, so the arbiter's grant
  // starts from flops.
  logic [2:0] request_index;
  logic [1:0] request_slot;
  logic [1:0] request_slot_after;
  logic       request_present;
  logic       request_skip;
  logic       request_valid;
  logic       slot_set [W];

  assign request_index = request_ptr[2:0];
  assign request_slot = request_ptr[1:0];
  assign request_slot_after = request_slot + 2'd1;
  assign request_present = request_ptr != write_ptr;
  assign request_skip = request_present && (state[request_index] == ST_DONE);
  assign req_valid = request_valid;
  assign req_record = request_index;

  always_comb begin
    req_kind = field_kind_e'(3'd0);
    req_flow = '0;
    req_dir = 1'b0;
    req_port = '0;
    req_addr = '0;
    for (int k = 0; k < W; k++) begin
      slot_set[k] = parsed && parsed_ok && (parsed_record[1:0] == 2'(k));
      if (request_pick[0][k]) begin
        req_kind = field_kind_e'(req_kind | slot_kind[k]);
        req_flow = req_flow | slot_flow[k];
        req_dir = req_dir | slot_dir[k];
        req_port = req_port | slot_port[k];
      end
      if (request_pick[1][k]) begin
        req_addr = req_addr | slot_addr[k];
      end
    end
  end

  // Response match by tag. At most one record waits for a tag, so the hits
  // are one-hot and select by AND-OR.
  logic [R-1:0] hit;
  logic [R-1:0] in_time;

  always_comb begin
    format_record = '0;
    format_comma = 1'b0;
    format_bytes = 1'b0;
    format_port_kind = 1'b0;
    format_bar = 1'b0;
    format_separator = 1'b0;
    for (int i = 0; i < R; i++) begin
      hit[i] = rsp_valid && (state[i] == ST_WAIT) && sent[i] && (tag[i] == rsp_tag);
      in_time[i] = hit[i] && !expired[i];
      if (in_time[i]) begin
        format_record = format_record | 3'(i);
        format_comma = format_comma || (kind[i] == KIND_PORT) || (kind[i] == KIND_PASV);
        format_bytes = format_bytes || ((kind[i] != KIND_EPSV) && (kind[i] != KIND_SDP_M));
        format_port_kind = format_port_kind || format_port[i];
        format_bar = format_bar || (kind[i] == KIND_EPRT);
        // joined per record, so the formatter need not join three late flags
        format_separator = format_separator || (kind[i] == KIND_PORT) || (kind[i] == KIND_PASV) || format_port[i];
      end
    end
  end

  // Deadlines. The lowest expired record is picked from flops alone, and a
  // response to it in the same cycle cancels the expiry, so the response path
  // reaches only the cancel.
  logic [R-1:0]     lapsed;
  logic [R-1:0]     overdue;
  logic [R-1:0]     expiry_pick;
  logic             expiry_any;
  logic             expiry_cancel;
  logic             expiry;
  logic [TAG_W-1:0] expiry_tag;

  always_comb begin
    logic below;
    below = 1'b0;
    expiry_tag = '0;
    for (int i = 0; i < R; i++) begin
      lapsed[i] = armed[i] && (deadline[i] == now);
      overdue[i] = (state[i] == ST_WAIT) && expired[i];
      expiry_pick[i] = overdue[i] && !below;
      below = below || overdue[i];
      if (expiry_pick[i]) begin
        expiry_tag = expiry_tag | tag[i];
      end
    end
    expiry_any = below;
    expiry_cancel = (expiry_pick & hit) != '0;
    expiry = expiry_any && !expiry_cancel;
  end

  // The park and the events leave through flops. The binding link counts a
  // response to a tag whose park is still in this register as stale.
  always_ff @(posedge clk) begin
    if (reset) begin
      park_valid <= 1'b0;
      fail_event <= 1'b0;
      late_event <= 1'b0;
      expire_event <= 1'b0;
    end else begin
      park_valid <= expiry;
      fail_event <= (in_time != '0) && !rsp_ok;
      late_event <= (hit & ~in_time) != '0;
      expire_event <= expiry;
    end
  end

  always_ff @(posedge clk) begin
    park_tag <= expiry_tag;
  end

  // A response in time and found asks the shared formatter for the text.
  assign format_valid = (in_time != '0) && rsp_ok;

  // The formatter names the record of a text a cycle before the text
  // reaches its output registers. The name is decoded here into the records'
  // write enables, and matched with the summary pointer for both outcomes of
  // this cycle's move, so a text's arrival reaches the summary move and the
  // text clock gates straight from flops.
  logic [R-1:0] format_hot;
  logic         head_match_stay;
  logic         head_match_step;
  (* keep *) logic meta_moved;
  logic         meta_present;

  always_ff @(posedge clk) begin
    if (reset) begin
      format_hot <= '0;
      head_match_stay <= 1'b0;
      head_match_step <= 1'b0;
    end else begin
      for (int i = 0; i < R; i++) begin
        format_hot[i] <= format_next_valid && (format_next_record == 3'(i));
      end
      head_match_stay <= format_next_valid && (format_next_record == meta_ptr[2:0]);
      head_match_step <= format_next_valid && (format_next_record == 3'(meta_ptr[2:0] + 3'd1));
    end
  end

  // Edit summary. The oldest record moves out once it is resolved, and a
  // record leaving the formatter or failing its parse in this cycle is taken
  // straight from there, so the output adds no cycle. The move depends only
  // on the skid flag, not on em_ready.
  logic         head_done;
  logic         head_formatted;
  logic         head_rejected;
  logic         head_ready;
  logic         meta_room;
  logic         meta_take;
  logic         meta_load;
  logic         pick_changed;
  logic [FLEN_W-1:0] pick_new_len;
  logic [15:0]  pick_new_sum;
  edit_meta_t   summary;
  edit_meta_t   summary_q;
  edit_meta_t   summary_skid;
  logic         summary_valid;
  logic         summary_skid_valid;

  assign head_done = done[meta_ptr[2:0]];
  assign head_formatted = meta_moved ? head_match_step : head_match_stay;
  assign head_rejected = rejected[meta_ptr[2:0]];
  assign head_ready = meta_present && (head_done || head_formatted || head_rejected);
  assign meta_room = !summary_skid_valid;
  assign meta_take = head_ready && meta_room;
  assign meta_load = !summary_valid || em_ready;

  always_comb begin
    summary = '0;
    pick_changed = 1'b0;
    pick_new_len = '0;
    pick_new_sum = '0;
    for (int i = 0; i < R; i++) begin
      if (meta_pick[0][i]) begin
        pick_changed = pick_changed | changed[i];
        summary.kind = field_kind_e'(summary.kind | kind[i]);
        summary.offset = summary.offset | offset[i];
        summary.old_len = summary.old_len | old_len[i];
        pick_new_len = pick_new_len | new_len[i];
      end
      if (meta_pick[1][i]) begin
        summary.prefix = summary.prefix | prefix[i];
        summary.old_sum = summary.old_sum | old_sum[i];
        pick_new_sum = pick_new_sum | new_sum[i];
      end
      if (meta_pick[2][i]) begin
        summary.addr = summary.addr | addr[i];
      end
      if (meta_pick[3][i]) begin
        summary.port = summary.port | port[i];
      end
    end
    summary.changed = head_formatted || pick_changed;
    if (head_formatted) begin
      summary.new_len = formatted_len;
      summary.new_sum = formatted_sum;
    end else begin
      summary.new_len = pick_changed ? pick_new_len : summary.old_len;
      summary.new_sum = pick_changed ? pick_new_sum : summary.old_sum;
    end
  end

  // summary output and skid
  always_ff @(posedge clk) begin
    if (reset) begin
      summary_valid <= 1'b0;
      summary_skid_valid <= 1'b0;
    end else begin
      if (meta_load) begin
        summary_valid <= summary_skid_valid || meta_take;
      end
      if (summary_skid_valid) begin
        summary_skid_valid <= !em_ready;
      end else begin
        summary_skid_valid <= meta_take && summary_valid && !em_ready;
      end
    end
  end

  logic summary_clk;
  logic summary_skid_clk;

  alg_clock_gate u_summary_gate (
    .clk    (clk),
    .enable (meta_load),
    .scan_en(scan_en),
    .gclk   (summary_clk)
  );

  alg_clock_gate u_summary_skid_gate (
    .clk    (clk),
    .enable (meta_room),
    .scan_en(scan_en),
    .gclk   (summary_skid_clk)
  );

  always_ff @(posedge summary_clk) begin
    summary_q <= summary_skid_valid ? summary_skid : summary;
  end

  always_ff @(posedge summary_skid_clk) begin
    summary_skid <= summary;
  end

  assign em_valid = summary_valid;
  assign em = summary_q;

  // Edit text, with the same output and skid as the summary
  typedef struct packed {
    logic                     changed;
    logic                     bar;
    logic [OFS_W-1:0]         offset;
    logic [FLEN_W-1:0]        old_len;
    logic [FLEN_W-1:0]        new_len;
    logic [FIELD_BYTES*4-1:0] code;
  } text_out_t;

  logic       text_avail;
  logic       text_room;
  logic       text_push;
  logic       text_load;
  text_out_t  text_new;
  text_out_t  text_main;
  text_out_t  text_skid;
  logic       text_main_valid;
  logic       text_skid_valid;

  // The text pointer trails the write pointer, and a flag registered from
  // both pointers of the next cycle says whether they differ, so the push
  // starts from flops.
  logic text_present;

  assign text_avail = text_present && ((text_pick[0] & done) != '0);
  assign text_room = !text_skid_valid;
  assign text_push = text_avail && text_room;
  assign text_load = !text_main_valid || et_ready;

  always_comb begin
    logic              pick_changed_text;
    logic [FLEN_W-1:0] pick_len_text;
    text_new = '0;
    pick_changed_text = 1'b0;
    pick_len_text = '0;
    for (int i = 0; i < R; i++) begin
      if (text_pick[0][i]) begin
        pick_changed_text = pick_changed_text | changed[i];
        text_new.bar = text_new.bar | (kind[i] == KIND_EPRT);
        text_new.offset = text_new.offset | offset[i];
        text_new.old_len = text_new.old_len | old_len[i];
        pick_len_text = pick_len_text | new_len[i];
      end
      for (int part = 1; part < PICKS; part++) begin
        if (text_pick[part][i]) begin
          for (int b = 0; b < FIELD_BYTES; b++) begin
            if ((b % (PICKS - 1)) == (part - 1)) begin
              text_new.code[4*b +: 4] = text_new.code[4*b +: 4] | code[i][4*b +: 4];
            end
          end
        end
      end
    end
    text_new.changed = pick_changed_text;
    text_new.new_len = pick_changed_text ? pick_len_text : text_new.old_len;
  end

  // text output and skid
  always_ff @(posedge clk) begin
    if (reset) begin
      text_main_valid <= 1'b0;
      text_skid_valid <= 1'b0;
    end else begin
      if (text_load) begin
        text_main_valid <= text_skid_valid || text_push;
      end
      if (text_skid_valid) begin
        text_skid_valid <= !et_ready;
      end else begin
        text_skid_valid <= text_push && text_main_valid && !et_ready;
      end
    end
  end

  logic text_main_clk;
  logic text_skid_clk;

  alg_clock_gate u_text_main_gate (
    .clk    (clk),
    .enable (text_load),
    .scan_en(scan_en),
    .gclk   (text_main_clk)
  );

  alg_clock_gate u_text_skid_gate (
    .clk    (clk),
    .enable (text_room),
    .scan_en(scan_en),
    .gclk   (text_skid_clk)
  );

  always_ff @(posedge text_main_clk) begin
    text_main <= text_skid_valid ? text_skid : text_new;
  end

  always_ff @(posedge text_skid_clk) begin
    text_skid <= text_new;
  end

  // A code is the low half of its character. The high half follows from it,
  // except that a code of 0xC is a bar in EPRT and a comma elsewhere. Bytes past
  // new_len read as 0x2F.
  assign et_valid = text_main_valid;

  always_comb begin
    et.changed = text_main.changed;
    et.offset = text_main.offset;
    et.old_len = text_main.old_len;
    et.new_len = text_main.new_len;
    for (int b = 0; b < FIELD_BYTES; b++) begin
      logic [3:0] low;
      logic       upper;
      logic       vertical;
      low = text_main.code[4*b +: 4];
      upper = low[3] && low[2];
      vertical = text_main.bar && (low == 4'hC);
      et.text[8*b +: 8] = {1'b0, vertical, 1'b1, !upper || vertical, low};
    end
  end

  // Pointers. The take, the moves out and the grant arrive late, so the full
  // flag compares the counts of this cycle and lets them in last. A take
  // needs a pool that is not full, so with a take every count is one below
  // its limit at most. The grant comes from the binding link and is the
  // latest, so it picks between the two outcomes of each take.
  logic       request_take;
  logic [3:0] meta_count;
  logic [3:0] text_count;
  logic [3:0] request_count;
  logic       pool_full [2];
  logic       request_full [2];
  logic       full_kept [2];
  logic       full_granted [2];
  logic       full_next;
  logic       ready_stay;
  logic       ready_after;

  assign request_take = (request_valid && grant) || request_skip;
  assign meta_count = write_ptr - meta_ptr;
  assign text_count = write_ptr - text_ptr;
  assign request_count = write_ptr - request_ptr;

  always_comb begin
    pool_full[0] = (!meta_take && (meta_count == 4'd8)) || (!text_push && (text_count == 4'd8));
    pool_full[1] = (!meta_take && (meta_count >= 4'd7)) || (!text_push && (text_count >= 4'd7));
    request_full[0] = !request_skip && (request_count == 4'(W));
    request_full[1] = !request_skip && (request_count >= 4'(W - 1));
    for (int k = 0; k < 2; k++) begin
      full_kept[k] = pool_full[k] || request_full[k];
      full_granted[k] = pool_full[k] || (request_full[k] && !request_valid);
    end
    if (take) begin
      full_next = grant ? full_granted[1] : full_kept[1];
    end else begin
      full_next = grant ? full_granted[0] : full_kept[0];
    end
  end

  // window state of the next cycle at the request pointer, for both outcomes
  assign ready_stay = request_present && (slot_ready[request_slot] || slot_set[request_slot]);
  assign ready_after = (4'(request_ptr + 4'd1) != write_ptr)
                    && (slot_ready[request_slot_after] || slot_set[request_slot_after]);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      text_present <= 1'b0;
      meta_present <= 1'b0;
      meta_ptr <= '0;
      text_ptr <= '0;
      request_ptr <= '0;
      request_valid <= 1'b0;
      full <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 4'(take);
      text_present <= take || (text_push ? (text_count != 4'd1) : text_present);
      meta_present <= take || (meta_take ? (meta_count != 4'd1) : meta_present);
      meta_ptr <= meta_ptr + 4'(meta_take);
      text_ptr <= text_ptr + 4'(text_push);
      request_ptr <= request_ptr + 4'(request_take);
      request_valid <= request_take ? ready_after : ready_stay;
      full <= full_next;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      meta_moved <= 1'b0;
    end else begin
      meta_moved <= meta_take;
    end
  end

  for (genvar copy = 0; copy < PICKS; copy++) begin : g_pick
    assign meta_pick[copy] = meta_step[copy] ? {meta_base[copy][R-2:0], meta_base[copy][R-1]} : meta_base[copy];

    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        meta_base[copy] <= R'(1);
      end else begin
        meta_base[copy] <= meta_pick[copy];
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        meta_step[copy] <= 1'b0;
      end else begin
        meta_step[copy] <= meta_take;
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        text_pick[copy] <= R'(1);
      end else if (text_push) begin
        text_pick[copy] <= {text_pick[copy][R-2:0], text_pick[copy][R-1]};
      end
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_request_pick
    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        request_pick[copy] <= W'(1);
      end else if (request_take) begin
        request_pick[copy] <= {request_pick[copy][W-2:0], request_pick[copy][W-1]};
      end
    end
  end

  // request window
  for (genvar k = 0; k < W; k++) begin : g_slot
    logic              open_clk;
    logic              value_clk;
    logic              ready_q;
    field_kind_e       kind_q;
    logic [FLOW_W-1:0] flow_q;
    logic              dir_q;
    logic [31:0]       addr_q;
    logic [15:0]       port_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        ready_q <= 1'b0;
      end else if (request_valid && grant && (request_slot == 2'(k))) begin
        ready_q <= 1'b0;
      end else if (slot_set[k]) begin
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
      kind_q <= fr_rec.kind;
      flow_q <= fr_rec.flow;
      dir_q <= fr_rec.dir;
    end

    always_ff @(posedge value_clk) begin
      addr_q <= parsed_addr;
      port_q <= parsed_port;
    end

    assign slot_ready[k] = ready_q;
    assign slot_kind[k] = kind_q;
    assign slot_flow[k] = flow_q;
    assign slot_dir[k] = dir_q;
    assign slot_addr[k] = addr_q;
    assign slot_port[k] = port_q;
  end

  // record control
  for (genvar i = 0; i < R; i++) begin : g_record
    logic alloc;
    logic parse_write;
    logic reject_write;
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
    logic                     format_port_q;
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
    assign reject_write = rejected[i];
    assign response_write = in_time[i] && rsp_ok;
    assign granted = request_valid && grant && (request_index == 3'(i));
    assign armed_now = arm_valid && (arm_record == 3'(i)) && (state_q == ST_WAIT);
    assign expire_now = expiry && expiry_pick[i];
    assign format_write = format_hot[i];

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
        // The parser rejects every field that fails before its result leaves,
        // so a result that is not ok needs no state change here. A rejected
        // record can be done, and its summary and text gone, before that
        // result arrives. It cannot be given out anew in the meantime, because
        // the result comes at most six cycles after the take and the parser
        // takes at most one record every two cycles.
        if (reject_write) begin
          state_q <= ST_DONE;
        end
        if (granted) begin
          state_q <= ST_WAIT;
        end
        if (hit[i]) begin
          state_q <= (!expired_q && rsp_ok) ? ST_FORMAT : ST_DONE;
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
      // the port flag of the formatter, set by kind and, for Via and Contact, by a port in the text
      if (parse_write) begin
        format_port_q <= (kind_q == KIND_EPRT) || (kind_q == KIND_EPSV) || (kind_q == KIND_SDP_M)
                      || (((kind_q == KIND_VIA) || (kind_q == KIND_CONTACT)) && parsed_has_port);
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
    assign done[i] = state_q == ST_DONE;
    assign changed[i] = changed_q;
    assign sent[i] = sent_q;
    assign armed[i] = armed_q;
    assign expired[i] = expired_q;
    assign tag[i] = tag_q;
    assign deadline[i] = deadline_q;
    assign format_port[i] = format_port_q;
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

  // a result that is not ok finds its record rejected already
  always_ff @(posedge clk) begin
    if (~reset) begin
      assert (!(parsed && !parsed_ok && (state[parsed_record] != ST_DONE)));
      assert (text_present == (write_ptr != text_ptr));
      assert (meta_present == (write_ptr != meta_ptr));
      assert (head_formatted == ((format_hot & meta_pick[0]) != '0));
    end
  end

endmodule
