// The scanner finds the address fields of a segment at 16 bytes a cycle.
// alg_scan_lanes marks where fields start and end in each beat. Here stage C
// decides whether the segment takes a carried tail, stage D gives each field
// one of two capture engines and builds the records, the descriptor, the
// context entry and any new carry, and stage E hands the records on. Spliced
// sums are kept in the byte parity of the spliced segment.
module alg_scan
  import alg_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [15:0]       carry_age,
  output logic              run,

  // beats as they leave ingress, for staging
  input  logic              b_valid,
  input  logic [127:0]      b_data,
  input  logic              b_eop,
  input  logic              b_abort,
  input  logic              b_new_word,
  input  logic              b_beyond,
  input  logic [3:0]        b_last,
  output logic              word_close_room,

  // beat in the flow unit's register
  input  logic              f_valid,
  input  logic [127:0]      f_data,
  input  logic              f_sop,
  input  logic              f_eop,
  input  logic              f_abort,
  input  logic [3:0]        f_last,
  input  logic [8:0]        f_index,
  input  logic [9:0]        f_flow,
  input  logic              f_dir,
  input  logic              f_proto,
  input  logic [5:0]        f_hdr_len,
  input  logic [7:0]        f_flags,
  input  logic [7:0]        f_base_word,

  // context
  input  logic [7:0]        ctx_now,
  input  logic [7:0]        ctx_other,
  output logic              ctx_wr_valid,
  output logic [7:0]        ctx_wr_value,

  // staging
  input  logic              stg_write_slot,
  output logic              stg_wr_valid,
  output logic [7:0]        stg_wr_addr,
  output logic [255:0]      stg_wr_data,
  output logic [8:0]        stg_wr_ptr,
  output logic              os_end_valid,
  output logic [15:0]       os_end_len,

  // records and descriptors
  output logic              rec_valid,
  output field_rec_t        rec_out,
  output logic [43:0]       rec_prefix,
  output logic [43:0]       rec_sum,
  output logic [31:0]       rec_sum_sub,
  input  logic              rec_take,
  output logic              desc_push,
  output seg_desc_t         desc_out,
  output logic [27:0]       desc_st_raw,
  output logic [27:0]       desc_sp_line,
  output logic [27:0]       desc_sp_all,
  output logic [15:0]       desc_sp_base,
  output logic [7:0]        desc_records,
  output logic [1:0]        desc_fc_mode,
  output logic [1:0]        desc_extra,
  output logic [1:0]        desc_extra_m1,
  output logic [1:0]        desc_cl_delay,
  output logic              desc_cl_ok,
  input  logic              desc_full,

  // event counts of this cycle
  output logic [1:0]        ev_over_limit,
  output logic              ev_seg_error,
  output logic [1:0]        ev_sip_unsupported,
  output logic              ev_carry_overflow,
  output logic [1:0]        ev_carry_drop
);

  localparam logic [7:0] CTX_START = {6'd0, CTX_LINE_START};
  localparam logic [7:0] CTX_MID = {6'd0, CTX_MID_LINE};
  localparam logic [7:0] CTX_SKIP = {6'd0, CTX_SIP_SKIP};
  localparam logic [1:0] R_SKIP = 2'd0;
  localparam logic [1:0] R_HEAD = 2'd1;
  localparam logic [1:0] R_BODY = 2'd2;
  localparam logic [1:0] R_AFTER = 2'd3;
  localparam logic [1:0] PH_PREFIX = 2'd1;
  localparam logic [1:0] PH_WAIT = 2'd2;
  localparam logic [1:0] PH_FIELD = 2'd3;

  // state record of a carry slot
  typedef struct packed {
    logic              bar;
    logic              done;
    logic              tail_cr;
    logic [5:0]        fo;
    logic [15:0]       field_sum;
    logic [91:0]       text;
    logic [15:0]       field_prefix;
    logic [15:0]       tail_sum;
    logic [4:0]        n;
    logic [3:0]        code;
    logic [1:0]        slot;
    logic [1:0]        phase;
    logic [TLEN_W-1:0] tail_len;
    logic [31:0]       seq_end;
    logic              dir;
    logic [FLOW_W-1:0] flow;
  } carry_rec_t;

  localparam int REC_W = 25 + 92 + 16 + 16 + 5 + 4 + 2 + 2 + TLEN_W + 32 + 1 + FLOW_W;

  // Ones' complement add of two 16-bit values. The end-around carry selects
  // between the sum and the sum plus one, which are formed side by side, so
  // the carry does not ripple through a second adder. With b below 2^12 the
  // sum plus one cannot carry again.
  function automatic logic [15:0] add_fold(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] plain;
    logic [15:0] plus_one;
    plain = {1'b0, a} + {1'b0, b};
    plus_one = a + b + 16'd1;
    return plain[16] ? plus_one : plain[15:0];
  endfunction

  // ones' complement fold of a 28-bit binary sum
  function automatic logic [15:0] fold(input logic [27:0] x);
    return add_fold(x[15:0], {4'd0, x[27:16]});
  endfunction

  function automatic logic [15:0] swap_bytes(input logic [15:0] x, input logic sw);
    return sw ? {x[7:0], x[15:8]} : x;
  endfunction

  // What a capture engine needs of a field's distance to the beat: the text
  // bytes that the beat holds, the lane rotation, and whether the field has
  // run past 23 bytes. It is formed as the distance loads.
  function automatic logic [27:0] capture_view(input logic signed [7:0] distance);
    logic [22:0] take;
    for (int i = 0; i < 23; i++) begin
      logic signed [7:0] rel;
      rel = 8'(i) - distance;
      take[i] = (rel >= 8'sd0) & (rel < 8'sd16);
    end
    return {distance > 8'sd22, 4'(-distance), take};
  endfunction

  // The length flags of a field that ends at lane L of the beat and started
  // a distance before its first byte (distance + L above 23, above 0, 0, at
  // most 5), for every L from -1 to 15 at bit L + 1. They are formed as the
  // distance loads, so that a field end only picks them with a one-hot lane.
  function automatic logic [67:0] len_view(input logic signed [7:0] distance);
    logic [16:0] long;
    logic [16:0] above;
    logic [16:0] zero;
    logic [16:0] short;
    for (int m = 0; m < 17; m++) begin
      logic signed [7:0] len;
      len = distance + 8'(m) - 8'sd1;
      long[m] = len > 8'sd23;
      above[m] = len > 8'sd0;
      zero[m] = len == 8'sd0;
      short[m] = len <= 8'sd5;
    end
    return {long, above, zero, short};
  endfunction

  function automatic logic [2:0] kind_of(input logic proto, input logic [2:0] slot);
    logic [2:0] k;
    if (~proto) begin
      k = slot;
    end else begin
      case (slot)
        3'd0: k = KIND_SDP_C;
        3'd1: k = KIND_VIA;
        3'd2: k = KIND_SDP_M;
        default: k = KIND_CONTACT;
      endcase
    end
    return k;
  endfunction

  // state of a carried line as the lanes take it at the first payload beat
  typedef struct packed {
    logic [4:0] field;
    logic [1:0] wait_on;
    logic [3:0] prefix;
    logic [1:0] opk;
    logic       bar;
    logic       kw;
  } line_init_t;

  function automatic line_init_t init_of(input logic points, input logic [1:0] phase, input logic done,
                                         input logic bar, input logic [1:0] slot, input logic [3:0] code);
    line_init_t v;
    v = '0;
    if ((phase == PH_FIELD) & ~done) begin
      v.field[{1'b0, slot}] = 1'b1;
      v.bar = bar;
    end else if ((phase == PH_WAIT) & slot[1]) begin
      v.wait_on[slot[0]] = 1'b1;
      v.opk = slot[0] ? code[1:0] : 2'd0;
    end else if (phase == PH_PREFIX) begin
      v.prefix = code;
    end
    v.kw = (phase == PH_PREFIX) ? (code == 4'd0) : (phase != 2'd0);
    return points ? v : '0;
  endfunction

  // staging writes
  alg_stage_write u_stage_write (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .b_valid        (b_valid),
    .b_data         (b_data),
    .b_eop          (b_eop),
    .b_abort        (b_abort),
    .b_new_word     (b_new_word),
    .b_beyond       (b_beyond),
    .b_last         (b_last),
    .word_close_room(word_close_room),
    .write_slot     (stg_write_slot),
    .wr_valid       (stg_wr_valid),
    .wr_addr        (stg_wr_addr),
    .wr_data        (stg_wr_data),
    .wr_ptr         (stg_wr_ptr),
    .os_end_valid   (os_end_valid),
    .os_end_len     (os_end_len)
  );

  // ---------------------------------------------------------------- segment starts

  // A segment right after one of the same flow and direction, or right after
  // a SYN without ACK of the same flow, takes that segment's end state from
  // here, because its context write may still be on the way. A SYN right
  // after a segment of the other direction finds that direction's slot here.
  logic       last_valid;
  logic [9:0] last_flow;
  logic       last_dir;
  logic       last_syn;
  logic       seg_bypass;
  logic       seg_other;
  logic       f_syn;
  logic [1:0] f_seg;
  logic [1:0] f_seg_now;
  logic       f_fp;

  assign f_seg_now = f_sop ? f_seg + 2'd1 : f_seg;
  assign f_fp = ~f_abort & (f_hdr_len >= 6'd20) & (f_index == {7'd0, f_hdr_len[5:4]});
  assign f_syn = f_flags[FLAG_SYN] & ~f_flags[FLAG_ACK] & (f_hdr_len >= 6'd20);

  always_ff @(posedge clk) begin
    if (reset) begin
      last_valid <= 1'b0;
      last_syn <= 1'b0;
      seg_bypass <= 1'b0;
      seg_other <= 1'b0;
      f_seg <= 2'd0;
    end else if (run & f_valid & f_sop) begin
      f_seg <= f_seg + 2'd1;
      if (~f_eop) begin
        last_valid <= 1'b1;
        last_flow <= f_flow;
        last_dir <= f_dir;
        last_syn <= f_syn;
        seg_bypass <= last_valid & (last_flow == f_flow) & ((last_dir == f_dir) | last_syn);
        seg_other <= last_valid & (last_flow == f_flow) & (last_dir != f_dir) & ~last_syn;
      end
    end
  end


  // lookup of a carried state, as the segment's context entry arrives
  // The macros are read on the beat's position alone, because the entry
  // comes late in the cycle. The read counts when the beat moves on and
  // the entry, by then in a_ctx, points to a slot.
  logic              look_select;
  logic              look_taken;
  logic [255:0]      look_data;
  logic              look_live;
  logic [SLOT_W-1:0] look_slot;
  logic              look_owned;
  logic              look_seq_hit;
  logic              look_seq_hit_next;
  logic [31:0]       look_seq;
  carry_rec_t        look_rec;
  logic [255:0]      look_next;
  logic              look_load;
  carry_rec_t        look_next_rec;
  line_init_t        look_init;

  assign look_select = f_valid & ~f_sop & (f_index == 9'd1) & ~seg_bypass;
  assign look_taken = run & look_select;
  assign look_rec = carry_rec_t'(look_data[REC_W-1:0]);
  assign look_next_rec = carry_rec_t'(look_next[REC_W-1:0]);

  // the kept record's line state, decoded as the record loads
  always_ff @(posedge clk) begin
    if (look_load) begin
      look_init <= init_of(1'b1, look_next_rec.phase, look_next_rec.done, look_next_rec.bar, look_next_rec.slot,
                           look_next_rec.code);
    end
  end

  // beat annotations down to stage D
  logic         a_valid;
  logic [127:0] a_data;
  logic         a_sop;
  logic         a_eop;
  logic         a_abort;
  logic [3:0]   a_last;
  logic [8:0]   a_index;
  logic [9:0]   a_flow;
  logic         a_dir;
  logic         a_proto;
  logic [5:0]   a_hdr_len;
  logic [7:0]   a_flags;
  logic [7:0]   a_base_word;
  logic         a_fp;
  logic [7:0]   a_ctx;
  logic         a_ctx_ls;
  logic         a_bypass;
  logic         a_use_tail;
  logic [7:0]   a_ctx_other;
  logic         a_other;

  logic         bb_valid;
  logic [127:0] bb_data;
  logic         bb_sop;
  logic         bb_eop;
  logic         bb_abort;
  logic [3:0]   bb_last;
  logic [8:0]   bb_index;
  logic [9:0]   bb_flow;
  logic         bb_dir;
  logic         bb_proto;
  logic [5:0]   bb_hdr_len;
  logic [7:0]   bb_flags;
  logic [7:0]   bb_base_word;
  logic [1:0]   bb_seg;
  logic         bb_fp;
  logic [7:0]   bb_ctx;
  logic         bb_bypass;
  logic [7:0]   bb_ctx_other;
  logic         bb_other;
  logic         bb_dec_pl;
  logic         bb_splice_ok;
  logic [1:0]   a_seg;

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
      bb_valid <= 1'b0;
    end else if (run) begin
      a_valid <= f_valid;
      bb_valid <= a_valid;
    end
  end

  logic a_clk;
  logic bb_clk;
  logic c_clk;
  logic c_go;

  alg_clock_gate u_a_gate (
    .clk    (clk),
    .enable (run & f_valid),
    .scan_en(scan_en),
    .gclk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_data <= f_data;
    a_sop <= f_sop;
    a_eop <= f_eop;
    a_abort <= f_abort;
    a_last <= f_last;
    a_index <= f_index;
    a_flow <= f_flow;
    a_dir <= f_dir;
    a_proto <= f_proto;
    a_hdr_len <= f_hdr_len;
    a_flags <= f_flags;
    a_base_word <= f_base_word;
    a_seg <= f_seg_now;
    a_fp <= f_fp;
    if (f_sop) begin
      a_ctx <= f_proto ? CTX_SKIP : CTX_MID;
      a_bypass <= 1'b0;
      a_use_tail <= 1'b0;
      a_ctx_other <= 8'd0;
      a_other <= 1'b0;
    end else if (f_index == 9'd1) begin
      a_ctx <= ctx_now;
      a_bypass <= seg_bypass;
      a_use_tail <= seg_bypass & ~f_syn;
      a_ctx_other <= ctx_other;
      a_other <= seg_other;
    end
  end

  // The line start test of the context entry is formed as the entry loads,
  // because it reaches every anchor of stage B. A SYN without ACK starts at a
  // line start whatever its entry holds.
  function automatic logic ctx_line_start(input logic proto, input logic [7:0] ctx);
    return proto ? (ctx != CTX_MID) : (ctx == CTX_START);
  endfunction

  always_ff @(posedge a_clk) begin
    if (f_sop) begin
      a_ctx_ls <= ctx_line_start(f_proto, f_proto ? CTX_SKIP : CTX_MID);
    end else if (f_index == 9'd1) begin
      a_ctx_ls <= ctx_line_start(f_proto, ctx_now) | f_syn;
    end else begin
      a_ctx_ls <= ctx_line_start(f_proto, a_ctx) | f_syn;
    end
  end

  alg_clock_gate u_bb_gate (
    .clk    (clk),
    .enable (run & a_valid),
    .scan_en(scan_en),
    .gclk   (bb_clk)
  );

  always_ff @(posedge bb_clk) begin
    bb_data <= a_data;
    bb_eop <= a_eop;
    bb_abort <= a_abort;
    bb_last <= a_last;
    bb_index <= a_index;
    bb_flow <= a_flow;
    bb_dir <= a_dir;
    bb_proto <= a_proto;
    bb_hdr_len <= a_hdr_len;
    bb_flags <= a_flags;
    bb_base_word <= a_base_word;
    bb_seg <= a_seg;
    bb_fp <= a_fp;
    bb_ctx <= a_ctx;
    bb_bypass <= a_bypass;
    bb_ctx_other <= a_ctx_other;
    bb_other <= a_other;
  end

  // The header length tests of the splice decision are formed as stage B
  // loads, because the decision selects every result of stage C in the lanes.
  always_ff @(posedge bb_clk) begin
    bb_dec_pl <= a_fp & (~a_eop | (a_last >= a_hdr_len[3:0]));
    bb_splice_ok <= ~(a_flags[FLAG_FIN] | a_flags[FLAG_SYN] | a_flags[FLAG_RST]) & ~a_proto & ~a_abort
                  & (a_hdr_len >= 6'd20) & a_fp & (~a_eop | (a_last >= a_hdr_len[3:0]));
  end

  // The running sums take a copy of the first-beat flag of their own,
  // because they select 28-bit sums. Each copy has a block of its own with
  // the keep attribute, because synthesis merges equal flops.
  logic bb_sop_sum;

  (* keep *) always_ff @(posedge bb_clk) bb_sop <= a_sop;
  (* keep *) always_ff @(posedge bb_clk) bb_sop_sum <= a_sop;

  alg_clock_gate u_c_gate (
    .clk    (clk),
    .enable (c_go),
    .scan_en(scan_en),
    .gclk   (c_clk)
  );

  // end state of the last segment with a context entry, for its successor
  logic              tail_ls;
  logic [7:0]        tail_ctx;
  logic              p_points;
  logic              age_drop;
  logic [SLOT_W-1:0] age_slot;
  logic              p_carried;
  logic [31:0]       p_seq_end;
  logic [TLEN_W-1:0] p_tail_len;
  logic [1:0]        p_phase;
  logic              p_done;
  logic              p_bar;
  logic [1:0]        p_slot;
  logic [3:0]        p_code;
  logic [SLOT_W-1:0] p_carry_slot;
  line_init_t        p_init;
  logic              p_rec_look;
  logic              rec_bypass;
  carry_rec_t        rec_reg;

  // ---------------------------------------------------------------- lanes

  logic [15:0] a_payload;
  logic [15:0] bb_payload;
  logic [15:0] bb_lf;
  logic [15:0] bb_ls;
  logic [3:0]  bb_ls_last;
  logic [15:0] bb_ls_hot;
  logic        c_valid;
  logic [15:0] c_payload;
  logic [15:0] c_lf;
  logic [1:0]  c_trig_count;
  logic [1:0]  c_count_copy [3];
  logic [3:0]  c_trig_lane [2];
  logic [8:0]  c_trig_even_pick [2];
  logic [8:0]  c_trig_odd_pick [2];
  logic [2:0]  c_trig_slot [2];
  logic        c_trig_ok [2];
  logic        c_trig_m1 [2];
  logic [1:0]  c_end_count;
  logic [3:0]  c_end_lane [2];
  logic [15:0] c_end_hot [2];
  logic [15:0] c_trig_hot [2];
  logic [3:0]  c_trig_before;
  logic [2:0]  c_end_slot [2];
  logic        c_end_cl;
  logic        c_end_ok [2];
  logic        c_end_open [2];
  logic        c_end_bad [2];
  logic        c_end_chk [2];
  logic        c_lf_any;
  logic        c_lf_ok;
  logic        c_blank;
  logic [3:0]  c_blank_lane;
  logic [1:0]  c_sl_after;
  logic [4:0]  c_field_open;
  logic [1:0]  c_wait_open;
  logic [1:0]  c_region;
  logic [3:0]  c_end_prefix;
  logic        c_end_bar;
  logic [1:0]  c_end_opk;
  logic        c_bar_end;
  logic        c_kw_open;
  logic [1:0]  bb_region_next;
  logic        c_stat_open;
  logic        c_crowd;
  logic        c_more;
  logic        c_pass_later;
  logic        d_go;
  logic        bb_msg_open;
  logic        bb_end_exact;
  logic        c_end_cr [2];
  logic        c_cut;
  logic        c_cut_cr;
  logic        c_cr_any;
  logic        c_open;
  logic        c_exact;

  logic        init_ls;
  logic        init_sel_p;
  logic        init_sel_look;
  logic        init_cancel;
  logic        init_fresh;
  logic [1:0]  init_opk;
  logic        init_bar;
  logic        init_kw;
  logic [1:0]  init_region;

  alg_scan_lanes u_lanes (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .run           (run),
    .f_valid       (f_valid),
    .f_data        (f_data),
    .f_sop         (f_sop),
    .f_eop         (f_eop),
    .f_abort       (f_abort),
    .f_last        (f_last),
    .f_index       (f_index),
    .f_hdr_len     (f_hdr_len),
    .f_proto       (f_proto),
    .a_payload     (a_payload),
    .init_ls       (init_ls),
    .init_sel_p    (init_sel_p),
    .init_sel_look (init_sel_look),
    .p_field       (p_init.field),
    .p_wait        (p_init.wait_on),
    .p_prefix      (p_init.prefix),
    .look_field    (look_init.field),
    .look_wait     (look_init.wait_on),
    .look_prefix   (look_init.prefix),
    .init_cancel   (init_cancel),
    .init_fresh    (init_fresh),
    .init_opk      (init_opk),
    .init_bar      (init_bar),
    .init_kw       (init_kw),
    .init_region   (init_region),
    .d_go          (d_go),
    .b_payload     (bb_payload),
    .b_lf_flags    (bb_lf),
    .b_line_start  (bb_ls),
    .b_ls_last     (bb_ls_last),
    .b_ls_hot      (bb_ls_hot),
    .c_valid       (c_valid),
    .c_payload     (c_payload),
    .c_lf          (c_lf),
    .c_trig_count  (c_trig_count),
    .c_count_copy   (c_count_copy),
    .c_trig_lane   (c_trig_lane),
    .c_trig_even_pick(c_trig_even_pick),
    .c_trig_odd_pick(c_trig_odd_pick),
    .c_trig_slot   (c_trig_slot),
    .c_trig_ok     (c_trig_ok),
    .c_trig_m1     (c_trig_m1),
    .c_end_count   (c_end_count),
    .c_end_lane    (c_end_lane),
    .c_end_hot     (c_end_hot),
    .c_trig_hot    (c_trig_hot),
    .c_trig_before (c_trig_before),
    .c_end_slot    (c_end_slot),
    .c_end_cl      (c_end_cl),
    .c_end_ok      (c_end_ok),
    .c_end_open    (c_end_open),
    .c_end_bad     (c_end_bad),
    .c_end_chk     (c_end_chk),
    .c_lf_any      (c_lf_any),
    .c_lf_ok       (c_lf_ok),
    .c_blank       (c_blank),
    .c_blank_lane  (c_blank_lane),
    .c_sl_after    (c_sl_after),
    .c_field_open  (c_field_open),
    .c_wait_open   (c_wait_open),
    .c_region      (c_region),
    .c_end_prefix  (c_end_prefix),
    .c_end_bar     (c_end_bar),
    .c_end_opk     (c_end_opk),
    .c_bar_end     (c_bar_end),
    .c_kw_open     (c_kw_open),
    .b_region_next (bb_region_next),
    .b_msg_open    (bb_msg_open),
    .b_end_exact   (bb_end_exact),
    .c_end_cr      (c_end_cr),
    .c_cut         (c_cut),
    .c_cut_cr      (c_cut_cr),
    .c_cr_any      (c_cr_any),
    .c_open        (c_open),
    .c_exact       (c_exact),
    .c_stat_open   (c_stat_open),
    .c_crowd       (c_crowd),
    .c_more        (c_more),
    .c_pass_later  (c_pass_later)
  );

  logic [10:0] even_b [9];
  logic [10:0] odd_b [9];
  logic [10:0] even_c [9];
  logic [10:0] odd_c [9];

  alg_scan_sum u_sum (
    .clk    (clk),
    .reset  (reset),
    .scan_en(scan_en),
    .run   (run),
    .load  (f_valid),
    .data  (f_data),
    .mask  (a_payload),
    .even_b(even_b),
    .odd_b (odd_b),
    .even_c(even_c),
    .odd_c (odd_c)
  );

  // segment start state for stage B (the beat in stage A's register)
  // A SIP segment starts at a line start unless the last one ended inside a
  // line outside any message.
  assign init_ls = a_use_tail ? tail_ls : a_ctx_ls;

  // ---------------------------------------------------------------- stage C

  // Taking a carried tail is decided at the first payload beat, or at the
  // last beat of a segment that ends before its payload.
  logic              dec_now;
  logic              dec_done;
  logic [31:0]       seg_seq_c;
  logic              src_points;
  logic              src_valid;
  logic [31:0]       src_seq_end;
  logic [TLEN_W-1:0] src_tail_len;
  logic [1:0]        src_phase;
  logic              src_done;
  logic              src_bar;
  logic [1:0]        src_slot;
  logic [3:0]        src_code;
  logic [SLOT_W-1:0] src_carry_slot;
  logic              splice;
  logic              bb_syn;
  logic              dec_pl;

  // A segment without payload neither takes nor drops a slot, except that a
  // SYN without ACK frees the slots of both directions.
  assign c_go = run & bb_valid;
  assign dec_now = bb_valid & ~bb_sop & ~dec_done & (bb_fp | bb_eop | bb_abort);
  assign bb_syn = bb_flags[FLAG_SYN] & ~bb_flags[FLAG_ACK] & (bb_hdr_len >= 6'd20);
  assign dec_pl = bb_dec_pl;

  always_comb begin
    if (bb_bypass) begin
      src_points = p_points;
      src_valid = p_carried;
      src_seq_end = p_seq_end;
      src_tail_len = p_tail_len;
      src_phase = p_phase;
      src_done = p_done;
      src_bar = p_bar;
      src_slot = p_slot;
      src_code = p_code;
      src_carry_slot = p_carry_slot;
    end else begin
      src_points = bb_ctx[7];
      src_valid = bb_ctx[7] & look_live & look_owned;
      src_seq_end = look_rec.seq_end;
      src_tail_len = look_rec.tail_len;
      src_phase = look_rec.phase;
      src_done = look_rec.done;
      src_bar = look_rec.bar;
      src_slot = look_rec.slot;
      src_code = look_rec.code;
      src_carry_slot = look_slot;
    end
  end

  // Both sequence compares run before the bypass select, which then picks a
  // single bit.
  logic splice_p;
  logic splice_l;

  assign splice_p = p_carried & (seg_seq_c == p_seq_end);
  assign splice_l = bb_ctx[7] & look_live & look_owned & look_seq_hit;
  assign splice = (bb_bypass ? splice_p : splice_l) & bb_splice_ok;

  // the state of the carried line, assumed taken until the decision says not
  // Both sources keep it decoded, so that the first payload beat only selects.
  // The lanes read it only at the first payload beat, so it is not zeroed
  // elsewhere, and the lookup's side of the select is decoded a stage early.
  line_init_t src_init;
  logic       init_from_p;
  logic       init_from_look;
  logic       init_miss_p;
  logic       init_miss_look;
  logic       p_hit_next;

  logic a_syn;

  assign a_syn = a_flags[FLAG_SYN] & ~a_flags[FLAG_ACK];

  // A segment whose sequence number misses its slot's tail end starts a line
  // at its first payload byte (init_fresh) and takes none of the carried
  // state. A SYN without ACK takes neither, because its line start comes from
  // init_ls. Both sequence compares are taken as stage B loads, so that the
  // lanes see flops: the lookup's from the record as it loads, and the
  // predecessor's from the end that it may write in this cycle (p_hit_next).
  always_ff @(posedge bb_clk) begin
    init_from_p <= a_use_tail & p_hit_next;
    init_from_look <= ~a_bypass & ~a_syn & a_ctx[7] & look_seq_hit_next;
  end

  // The field, wait and prefix state reach the lanes from both sources with
  // a select of each that already holds the first payload beat flag, so that
  // the lanes pick the beat's state in one AND-OR. Those selects are set only
  // at a first payload beat.
  always_ff @(posedge bb_clk) begin
    init_sel_p <= a_fp & a_use_tail & p_hit_next;
    init_sel_look <= a_fp & ~a_bypass & ~a_syn & a_ctx[7] & look_seq_hit_next;
    init_miss_p <= a_fp & a_use_tail & ~p_hit_next;
    init_miss_look <= a_fp & ~a_bypass & ~a_syn & a_ctx[7] & ~look_seq_hit_next;
  end

  always_comb begin
    src_init = line_init_t'(({$bits(line_init_t){init_from_p}} & p_init)
                            | ({$bits(line_init_t){init_from_look}} & look_init));
    init_opk = src_init.opk;
    init_bar = src_init.bar;
    init_kw = src_init.kw;
  end

  // A slot that the segment could take but for its sequence number leaves
  // the first line to init_fresh. Any other slot not taken (aged, given to
  // another flow, or met by a FIN, RST or SYN with ACK) cancels the first line.
  assign init_fresh = (init_miss_p & p_points) | init_miss_look;
  assign init_cancel = src_points & ~(src_valid & bb_splice_ok) & ~bb_syn;
  // a SIP segment looks for a start line from its first byte
  assign init_region = R_SKIP;

  // a slot not taken is dropped
  logic slot_release;
  logic check_valid;
  logic check_drop;

  assign slot_release = c_go & dec_now & src_valid & (dec_pl | bb_syn);
  assign check_valid = c_go & dec_now & bb_syn & (bb_other ? p_carried : bb_ctx_other[7]);

  // segment state from stage C
  logic              c_dec;
  logic              c_splice;
  logic              c_found;
  logic [TLEN_W-1:0] c_tail_len;
  logic [SLOT_W-1:0] c_tail_slot;
  logic              c_resume;
  logic              c_done_res;
  logic              c_src_done;
  logic              c_src_bar;
  logic [3:0]        c_bypass_rec;
  logic [1:0]        c_resume_slot;
  logic              c_src_valid;
  logic              c_released;
  logic              c_fin_free;
  logic [31:0]       c_src_seq_end;
  logic [4:0]        c_src_n;
  logic signed [7:0] c_resume_dist;
  logic [3:0]        c_resume_rot;
  logic [22:0]       c_resume_take;
  logic [67:0]       c_resume_lv;
  logic [13:0]       c_resume_start;
  logic [13:0]       c_done_start;
  logic              c_src_tail_cr;
  logic              c_use_tail;
  logic [15:0]       c_tail_sum;
  logic              use_tail_d;
  logic [15:0]       tail_sum_d;
  logic              c_fp_lf;
  logic              c_fp_payload;
  logic [1:0]        c_src_phase;
  logic [3:0]        c_src_code;

  always_ff @(posedge clk) begin
    if (reset) begin
      dec_done <= 1'b0;
    end else if (c_go) begin
      dec_done <= bb_sop ? 1'b0 : (dec_done | dec_now);
    end
  end

  // The two resume flags follow the beat valid flag of stage D, so that they
  // need no qualifying with it there. The resume flag has copies for the
  // field end logic (2) and its length flag views (1) besides the one for
  // the rest (3), each in a block of its own with the keep attribute,
  // because synthesis merges equal flops. The capture engines take feed
  // flags of their own, formed below.
  logic [3:1] c_resume_copy;
  logic       resume_d;
  logic       done_d;

  assign resume_d = dec_now & splice & (src_phase == PH_FIELD) & ~src_done;
  assign done_d = dec_now & splice & (src_phase == PH_FIELD) & src_done;

  // The later passes of a crowded beat take no resumed or carried field.
  for (genvar copy = 1; copy < 4; copy++) begin : g_resume_copy
    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        c_resume_copy[copy] <= 1'b0;
      end else if (run) begin
        c_resume_copy[copy] <= resume_d;
      end else if (d_go) begin
        c_resume_copy[copy] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      c_done_res <= 1'b0;
    end else if (run) begin
      c_done_res <= done_d;
    end else if (d_go) begin
      c_done_res <= 1'b0;
    end
  end

  assign c_resume = c_resume_copy[3];

  // The lookup's record loads when the second beat is in stage A, and the
  // first beat is then in stage B or already past it.
  assign look_seq = (bb_valid & bb_sop) ? {bb_data[39:32], bb_data[47:40], bb_data[55:48], bb_data[63:56]}
                                        : seg_seq_c;

  // Stage D reads this copy too. It still holds the segment's own number
  // while the segment's beats are in stage D, because the next first beat
  // loads it only as it leaves stage B.
  always_ff @(posedge clk) begin
    if (c_go & bb_sop) begin
      seg_seq_c <= {bb_data[39:32], bb_data[47:40], bb_data[55:48], bb_data[63:56]};
    end
    if (c_go) begin
      c_dec <= dec_now;
      c_use_tail <= use_tail_d;
      if (bb_sop) begin
        c_splice <= 1'b0;
        c_found <= 1'b0;
        c_src_valid <= 1'b0;
        c_released <= 1'b0;
        c_fin_free <= 1'b0;
      end else if (dec_now) begin
        c_splice <= splice;
        c_found <= src_points;
        c_tail_len <= src_tail_len;
        c_tail_slot <= src_carry_slot;
        c_src_done <= src_done;
        c_src_bar <= src_bar;
        c_resume_slot <= src_slot;
        c_src_valid <= src_valid;
        c_released <= src_valid & (dec_pl | bb_syn);
        c_fin_free <= src_valid & dec_pl & (bb_flags[FLAG_FIN] | bb_flags[FLAG_RST]);
        c_src_seq_end <= src_seq_end;
        c_src_phase <= src_phase;
        c_src_code <= src_code;
      end
    end
  end

  // beat annotations at stage C
  logic [127:0] c_data;
  logic         c_sop;
  logic         c_eop;
  logic         c_abort;
  logic [3:0]   c_last;
  logic [8:0]   c_index;
  logic [9:0]   c_flow;
  logic         c_dir;
  logic         c_proto;
  logic [5:0]   c_hdr_len;
  logic [7:0]   c_flags;
  logic [7:0]   c_base_word;
  logic [1:0]   c_seg;
  logic [7:0]   c_init_ctx;

  // Running sums: of the staged payload for psum_orig, of the payload with
  // the spliced byte parity (without the tail) for everything else, and the
  // narrow even and odd sums for field sums. A field spans at most 23 bytes,
  // so 13 bits of each are enough for differences.
  logic [12:0] bb_pos;
  logic [27:0] run_st;
  logic [27:0] run_sp;
  logic [12:0] run_en;
  logic [12:0] run_on;
  logic [27:0] c_st_after;
  logic [27:0] c_sp_before;
  logic [27:0] c_sp_after;
  logic [12:0] c_en_before;
  logic [12:0] c_on_before;
  logic        c_ls_valid;
  logic [12:0] c_ls_pos;
  logic [27:0] c_sp_ls;
  logic [27:0] ls_part_n;
  logic [27:0] ls_part_s;
  logic [7:0]  c_prev15;
  logic        c_swap_reg;
  logic [3:0]  c_swap_copy;

  assign bb_pos = {1'b0, bb_index[7:0], 4'd0};
  assign c_swap_reg = c_swap_copy[3];

  // The even and odd word sums before the lane of a one-hot, picked by AND-OR.
  // The sums before word 0 are zero, so the lanes that would pick them are
  // left out.
  function automatic logic [21:0] hot_words(input logic [15:0] hot, input logic [10:0] ev [9],
                                            input logic [10:0] od [9]);
    logic [10:0] e;
    logic [10:0] o;
    e = 11'd0;
    o = 11'd0;
    for (int j = 1; j < 16; j++) begin
      e = e | ({11{hot[j]}} & ev[(j + 1) >> 1]);
      if (j > 1) begin
        o = o | ({11{hot[j]}} & od[j >> 1]);
      end
    end
    return {e, o};
  endfunction

  // A running sum plus 256 high + low. The two go into a carry-save step
  // with the running sum, returned as {carry, sum}, so that one adder follows
  // instead of two. The adders are prefix adders with kept levels
  // (alg_prefix_add), because the mapper otherwise chains them.
  function automatic logic [55:0] split_terms(input logic [27:0] start_sum, input logic [10:0] high,
                                              input logic [10:0] low);
    logic [27:0] high_word;
    logic [27:0] low_word;
    logic [27:0] sum;
    logic [27:0] major;
    high_word = {9'd0, high, 8'd0};
    low_word = {17'd0, low};
    sum = start_sum ^ high_word ^ low_word;
    major = (start_sum & high_word) | (start_sum & low_word) | (high_word & low_word);
    return {major[26:0], 1'b0, sum};
  endfunction

  logic [3:0]  ls_lane;
  logic [10:0] ls_even;
  logic [10:0] ls_odd;
  logic [27:0] total;
  logic [27:0] total_sw;
  logic [27:0] sp_in;
  logic        sw_now;
  logic [27:0] sp_after;
  logic [27:0] sp_after_n;
  logic [27:0] sp_after_s;
  logic [27:0] st_after;
  logic [27:0] st_after_run;
  logic [27:0] sp_ls_next;
  logic [55:0] st_terms;
  logic [55:0] sp_terms;
  logic [55:0] ls_terms;

  assign ls_lane = bb_ls_last;
  // the word sums before the last line start, from its one-hot lane
  assign {ls_even, ls_odd} = hot_words(bb_ls_hot, even_b, odd_b);
  // the beat's totals, summed here from the word sums of stage B
  assign total = ({17'd0, even_b[8]} << 8) + {17'd0, odd_b[8]};
  assign total_sw = ({17'd0, odd_b[8]} << 8) + {17'd0, even_b[8]};
  // The adders take the running sums as they are, and a first beat or a
  // decision beat, whose sums start at zero, selects the beat's own totals
  // after them, so that the first-beat flag does not steer the adders' inputs.
  // At the decision beat no payload comes before, so both parities start at
  // zero and the late splice decision only selects.
  always_comb begin
    if (bb_sop_sum | dec_now) begin
      sp_in = 28'd0;
    end else begin
      sp_in = run_sp;
    end
    sw_now = dec_now ? (splice & src_tail_len[0]) : c_swap_reg;
    ls_part_n = ({17'd0, ls_even} << 8) + {17'd0, ls_odd};
    ls_part_s = ({17'd0, ls_odd} << 8) + {17'd0, ls_even};
    st_terms = split_terms(run_st, even_b[8], odd_b[8]);
    sp_terms = split_terms(run_sp, c_swap_reg ? odd_b[8] : even_b[8], c_swap_reg ? even_b[8] : odd_b[8]);
    ls_terms = split_terms(run_sp, c_swap_reg ? ls_odd : ls_even, c_swap_reg ? ls_even : ls_odd);
    sp_after_s = (splice & src_tail_len[0]) ? total_sw : total;
    if (dec_now) begin
      sp_after = sp_after_s;
    end else if (bb_sop_sum) begin
      sp_after = c_swap_reg ? total_sw : total;
    end else begin
      sp_after = sp_after_n;
    end
    st_after = bb_sop_sum ? total : st_after_run;
  end

  alg_prefix_add #(.WIDTH(28)) u_st_add (
    .a        (st_terms[27:0]),
    .b        (st_terms[55:28]),
    .carry_in (1'b0),
    .sum      (st_after_run),
    .carry_out()
  );

  alg_prefix_add #(.WIDTH(28)) u_sp_add (
    .a        (sp_terms[27:0]),
    .b        (sp_terms[55:28]),
    .carry_in (1'b0),
    .sum      (sp_after_n),
    .carry_out()
  );

  alg_prefix_add #(.WIDTH(28)) u_ls_add (
    .a        (ls_terms[27:0]),
    .b        (ls_terms[55:28]),
    .carry_in (1'b0),
    .sum      (sp_ls_next),
    .carry_out()
  );

  always_ff @(posedge c_clk) begin
    c_st_after <= st_after;
    run_st <= st_after;
    c_sp_before <= sp_in;
    c_sp_after <= sp_after;
    run_sp <= sp_after;
    c_en_before <= bb_sop_sum ? 13'd0 : run_en;
    c_on_before <= bb_sop_sum ? 13'd0 : run_on;
    run_en <= bb_sop_sum ? {2'd0, even_b[8]} : run_en + {2'd0, even_b[8]};
    run_on <= bb_sop_sum ? {2'd0, odd_b[8]} : run_on + {2'd0, odd_b[8]};
    c_prev15 <= bb_sop ? 8'd0 : c_data[127:120];
    if (bb_sop) begin
      c_ls_valid <= 1'b0;
    end else begin
      if (bb_ls != 16'd0) begin
        c_ls_valid <= 1'b1;
        c_ls_pos <= bb_pos + {9'd0, ls_lane};
        c_sp_ls <= dec_now ? ((splice & src_tail_len[0]) ? ls_part_s : ls_part_n) : sp_ls_next;
      end
    end
  end

  // Stage D has copies of the parity flag for the two trigger sums and the
  // field sums, because each selects some sixty bits, and copy 3 serves stage
  // C. Each copy has a block of its own with the keep attribute, because
  // synthesis merges equal flops.
  for (genvar copy = 0; copy < 4; copy++) begin : g_swap_copy
    (* keep *) always_ff @(posedge c_clk) begin
      if (bb_sop) begin
        c_swap_copy[copy] <= 1'b0;
      end else if (dec_now) begin
        c_swap_copy[copy] <= splice & src_tail_len[0];
      end
    end
  end

  // whether the last segment with a context entry ended at a line start
  always_ff @(posedge clk) begin
    if (reset) begin
      tail_ls <= 1'b1;
    end else if (c_go & ((bb_eop & ~bb_sop) | bb_abort)) begin
      if (bb_syn) begin
        tail_ls <= 1'b1;
      end else if (~bb_abort & bb_index[8]) begin
        // an oversize segment ends inside a line on FTP and inside a message on SIP
        tail_ls <= bb_proto;
      end else if (~bb_abort & (bb_payload != 16'd0)) begin
        // For SIP, as the end state written later: a line start also after a
        // body that ends with the segment, inside a message still open, or
        // after a segment that only skipped.
        tail_ls <= bb_lf[bb_last]
                 | (bb_proto & (bb_end_exact | bb_msg_open
                                | ((bb_region_next == R_SKIP) & ((bb_bypass ? tail_ctx : bb_ctx) == CTX_SKIP))))
                 | (bb_flags[FLAG_FIN] | bb_flags[FLAG_RST])
                 & (dec_now ? src_valid & dec_pl : c_src_valid & c_released);
      end else begin
        tail_ls <= bb_proto ? ((bb_bypass ? tail_ctx : bb_ctx) != CTX_MID)
                            : ((bb_bypass ? tail_ctx : bb_ctx) == CTX_START);
      end
    end
  end

  // length checks of the beat, a stage ahead of their use
  logic [12:0] bb_end_len;
  logic [12:0] c_end_len;
  logic        c_has_payload;
  logic        c_malformed;
  logic        c_last_lf;

  assign bb_end_len = bb_abort ? {1'b0, bb_index[7:0], 4'd0} : {1'b0, bb_index[7:0], 4'd0} + {9'd0, bb_last} + 13'd1;

  // the beat's part of the carry test at the segment's end
  logic        bb_malformed;
  logic        next_ls_valid;
  logic [12:0] next_ls_pos;
  logic [12:0] next_co_tail;
  logic        next_found;
  logic        next_splice;
  logic [12:0] c_co_tail;
  logic        c_co_beat;

  assign bb_malformed = bb_abort | (bb_hdr_len < 6'd20) | (bb_end_len < 13'd20) | ({7'd0, bb_hdr_len} > bb_end_len);
  assign next_found = ~bb_sop & (dec_now ? src_points : c_found);
  assign next_splice = ~bb_sop & (dec_now ? splice : c_splice);

  // A segment that took a tail and has no line start of its own ends in the
  // carried line, which starts at the tail's first byte. Its new tail is the
  // old one joined to the whole payload.
  logic              next_join;
  logic [TLEN_W-1:0] next_tail_len;
  logic [12:0]       line_co_tail;
  logic [12:0]       join_co_tail;
  logic              line_co_fits;
  logic              join_co_fits;

  assign next_join = ~(c_ls_valid | (bb_ls != 16'd0));
  assign next_tail_len = dec_now ? src_tail_len : c_tail_len;
  assign next_ls_valid = ~bb_sop & (c_ls_valid | (bb_ls != 16'd0) | next_splice);
  assign next_ls_pos = (bb_ls != 16'd0) ? bb_pos + {9'd0, ls_lane} : c_ls_pos;
  assign line_co_tail = bb_end_len - next_ls_pos;
  assign join_co_tail = bb_end_len - {7'd0, bb_hdr_len} + {6'd0, next_tail_len};
  assign next_co_tail = next_join ? join_co_tail : line_co_tail;

  // Both tail lengths are tested before the join select, which then picks a
  // single bit.
  assign line_co_fits = (line_co_tail != 13'd0) & (line_co_tail <= 13'd64);
  assign join_co_fits = join_co_tail <= 13'd64;

  always_ff @(posedge c_clk) begin
    c_has_payload <= ~bb_abort & (bb_hdr_len >= 6'd20) & (bb_end_len > {7'd0, bb_hdr_len});
    c_malformed <= bb_malformed;
    c_last_lf <= bb_lf[bb_last];
    c_co_tail <= next_co_tail;
    c_co_beat <= (bb_eop | bb_abort) & ~bb_proto & ~bb_malformed & ~bb_index[8] & ~bb_lf[bb_last]
               & ~(bb_flags[FLAG_FIN] | bb_flags[FLAG_SYN] | bb_flags[FLAG_RST])
               & ~(next_found & ~next_splice) & next_ls_valid & (next_join ? join_co_fits : line_co_fits);
  end

  always_ff @(posedge c_clk) begin
    c_data <= bb_data;
    c_eop <= bb_eop;
    c_abort <= bb_abort;
    c_last <= bb_last;
    c_index <= bb_index;
    c_flow <= bb_flow;
    c_dir <= bb_dir;
    c_hdr_len <= bb_hdr_len;
    c_flags <= bb_flags;
    c_base_word <= bb_base_word;
    c_seg <= bb_seg;
    c_init_ctx <= bb_bypass ? tail_ctx : bb_ctx;
  end

  // The field end logic has a protocol flag of its own, apart from the
  // descriptor and context logic, to split their fanout. Each copy has a
  // block of its own with the keep attribute, because synthesis merges equal
  // flops.
  logic        c_proto_field;

  (* keep *) always_ff @(posedge c_clk) c_proto <= bb_proto;

  // The descriptor's header fields take a first-beat flag of their own, away
  // from the stage D control that c_sop serves.
  logic c_sop_desc;

  (* keep *) always_ff @(posedge c_clk) c_sop <= bb_sop;
  (* keep *) always_ff @(posedge c_clk) c_sop_desc <= bb_sop;
  (* keep *) always_ff @(posedge c_clk) c_proto_field <= bb_proto;
  (* keep *) always_ff @(posedge c_clk) c_end_len <= bb_end_len;

  // the beat's end less the header length, for the tail's sequence end
  logic [13:0] c_pay_delta;

  always_ff @(posedge c_clk) begin
    c_pay_delta <= {1'b0, bb_end_len} - {8'd0, bb_hdr_len};
  end

  // ---------------------------------------------------------------- stage D


  // D runs when the pipeline runs. A crowded beat holds the pipeline, while D
  // skips it once and then takes it in passes. A segment closes with the
  // last pass of its last beat, also when a Content-Length field ends there,
  // and the dispatch puts the value into the descriptor once it has
  // converted.
  logic        d_end;
  logic        queue_stall;
  logic [12:0] beat_pos;
  logic        e_stall;

  assign d_end = (c_eop | c_abort) & ~c_more;
  assign beat_pos = {1'b0, c_index[7:0], 4'd0};
  assign queue_stall = e_stall | desc_full;
  assign d_go = c_valid & ~queue_stall & ~c_crowd;
  assign run = ~queue_stall & ~c_crowd & ~c_more;

  // the carried record, from the predecessor or from the state macros
  carry_rec_t src_rec;

  // The record select has a copy of the record's bypass flag (rec_bypass)
  // for each quarter of the fields used here (bits 63 up, above the fields
  // read a stage earlier), because it is wide. Each copy has a block of its
  // own with the keep attribute, because synthesis merges equal flops.
  logic bypass_load;

  assign bypass_load = c_go & ~bb_sop & dec_now;

  // Copies 2 and 3 also clear or set at a segment's first beat, so that no two
  // copies are equal. The record is read only at the decision beat, after the
  // load, so the value between segments is unused.
  (* keep *) always_ff @(posedge clk) if (bypass_load) c_bypass_rec[0] <= rec_bypass;
  (* keep *) always_ff @(posedge clk) if (bypass_load) c_bypass_rec[1] <= rec_bypass;

  (* keep *) always_ff @(posedge clk) begin
    if (bypass_load) begin
      c_bypass_rec[2] <= rec_bypass;
    end else if (c_go & bb_sop) begin
      c_bypass_rec[2] <= 1'b0;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (bypass_load) begin
      c_bypass_rec[3] <= rec_bypass;
    end else if (c_go & bb_sop) begin
      c_bypass_rec[3] <= 1'b1;
    end
  end

  localparam int REC_LOW = 63;
  localparam int REC_Q = (REC_W - REC_LOW + 3) / 4;

  // The copy number goes through an unsigned variable. A size cast of an int
  // keeps its sign, and synthesis reads copies 2 and 3 as negative indices.
  always_comb begin
    for (int i = 0; i < REC_W; i++) begin
      logic [1:0] quarter;
      quarter = (i < REC_LOW) ? 2'd0 : 2'((i - REC_LOW) / REC_Q);
      src_rec[i] = c_bypass_rec[quarter] ? rec_reg[i] : look_rec[i];
    end
  end

  // base of the spliced sums: the carried tail's sum
  // The base is kept in a register of its own, loaded with the select of the
  // next values of c_use_tail, c_tail_sum and d_base, so that the descriptor
  // sums start from a flop.
  logic [15:0] d_base;
  logic [15:0] d_base_d;
  logic [15:0] base;

  assign d_base_d = (d_go & c_sop) ? 16'd0 : ((d_go & c_dec) ? (c_use_tail ? c_tail_sum : 16'd0) : d_base);

  always_ff @(posedge clk) begin
    d_base <= d_base_d;
    base <= use_tail_d ? tail_sum_d : d_base_d;
  end

  // engines
  logic         eng_next;
  logic         eng_last;
  typedef struct packed {
    logic [13:0]  start;
    logic [2:0]   slot;
    logic         ok;
    logic         m1;
    logic [27:0]  sum;
    logic [25:0]  nsum;
    logic         resumed;
    logic [15:0]  fp;
    logic [15:0]  tfp;
  } engine_t;

  engine_t      eng_q0;
  engine_t      eng_q1;
  logic [13:0]  eng_start [2];
  logic [2:0]   eng_slot [2];
  logic         eng_ok [2];
  logic         eng_m1 [2];
  logic [27:0]  eng_sum [2];
  logic [25:0]  eng_nsum [2];
  logic         eng_resumed [2];
  logic [15:0]  eng_fp [2];
  logic [15:0]  eng_tfp [2];

  always_comb begin
    eng_start[0] = eng_q0.start;
    eng_slot[0] = eng_q0.slot;
    eng_ok[0] = eng_q0.ok;
    eng_m1[0] = eng_q0.m1;
    eng_sum[0] = eng_q0.sum;
    eng_nsum[0] = eng_q0.nsum;
    eng_resumed[0] = eng_q0.resumed;
    eng_fp[0] = eng_q0.fp;
    eng_tfp[0] = eng_q0.tfp;
    eng_start[1] = eng_q1.start;
    eng_slot[1] = eng_q1.slot;
    eng_ok[1] = eng_q1.ok;
    eng_m1[1] = eng_q1.m1;
    eng_sum[1] = eng_q1.sum;
    eng_nsum[1] = eng_q1.nsum;
    eng_resumed[1] = eng_q1.resumed;
    eng_fp[1] = eng_q1.fp;
    eng_tfp[1] = eng_q1.tfp;
  end
  logic [91:0] eng_text [2];

  // A resumed field comes first in the beat, so the triggers of this beat
  // take the engines after it.
  logic        resume;
  logic        first_eng;
  logic        open_eng;
  logic [13:0] resume_start;

  // the go signal only enables registers, so that the stall stays off the datapath
  // A carried line whose field had ended comes back as a whole record, held
  // until its line ends, with its text preloaded into the next engine.
  logic done_load;

  assign resume = c_resume;
  assign done_load = c_done_res;
  assign first_eng = (resume | done_load) ? ~eng_next : eng_next;
  assign open_eng = resume ? eng_next : eng_last;
  assign resume_start = c_resume_start;

  // The sum of a resumed field's carried bytes is the tail's sum less the sum
  // before the field, and less a bar that ended the tail. Its terms travel
  // with the record and the dispatch adds them into its fold, because ones'
  // complement folds can be taken once over all terms.
  logic        t_valid [2];
  logic        t_eng [2];
  logic [13:0] t_start [2];
  logic [27:0] t_sum [2];
  logic [25:0] t_nsum [2];
  logic [12:0] t_part_e [2];
  logic [12:0] t_part_o [2];

  // The lanes give the word picks of each trigger one-hot, which keeps the
  // lane arithmetic off the sums. The sum before word 0 is zero and is not
  // picked.
  function automatic logic [10:0] pick_word(input logic [10:0] words [9], input logic [8:0] hot);
    logic [10:0] w;
    w = 11'd0;
    for (int m = 1; m < 9; m++) begin
      w = w | ({11{hot[m]}} & words[m]);
    end
    return w;
  endfunction

  logic [55:0] t_terms [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [10:0] e;
      logic [10:0] o;
      e = pick_word(even_c, c_trig_even_pick[i]);
      o = pick_word(odd_c, c_trig_odd_pick[i]);
      t_valid[i] = (i == 0) ? (c_trig_count != 2'd0) : (c_trig_count == 2'd2);
      t_eng[i] = (i == 0) ? first_eng : ~first_eng;
      t_start[i] = {1'b0, beat_pos} + {10'd0, c_trig_lane[i]} + 14'd1;
      t_terms[i] = split_terms(c_sp_before, c_swap_copy[i] ? o : e, c_swap_copy[i] ? e : o);
      t_part_e[i] = {2'd0, e};
      t_part_o[i] = {2'd0, o};
      t_nsum[i] = {c_en_before + t_part_e[i], c_on_before + t_part_o[i]};
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_trig_add
    alg_prefix_add #(.WIDTH(28)) u_add (
      .a        (t_terms[i][27:0]),
      .b        (t_terms[i][55:28]),
      .carry_in (1'b0),
      .sum      (t_sum[i]),
      .carry_out()
    );
  end

  logic        eng_start_now [2];
  logic [13:0] eng_start_pos [2];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      eng_start_now[e] = resume & (eng_next == e[0]);
      eng_start_pos[e] = resume_start;
      for (int i = 0; i < 2; i++) begin
        if (t_valid[i] & (t_eng[i] == e[0])) begin
          eng_start_now[e] = 1'b1;
          eng_start_pos[e] = t_start[i];
        end
      end
    end
  end

  // Distance from each engine's field start to this beat's first byte, kept
  // small and saturated, because a valid field is at most 23 bytes long.
  logic signed [7:0] eng_dist [2];
  logic signed [7:0] dist_now [2];
  logic [22:0]       eng_take [2];
  logic [3:0]        eng_rot [2];
  logic              eng_far [2];
  logic [67:0]       eng_lv [2];
  logic signed [7:0] resume_dist;

  assign resume_dist = c_resume_dist;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      dist_now[e] = eng_dist[e];
      if (done_load & (eng_next == e[0])) begin
        dist_now[e] = 8'sd56;
      end
      if (eng_start_now[e]) begin
        dist_now[e] = resume_dist;
        for (int i = 0; i < 2; i++) begin
          if (t_valid[i] & (t_eng[i] == e[0])) begin
            dist_now[e] = -8'(c_trig_lane[i]) - 8'sd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (d_go) begin
      // The views take the distance before its saturation, which changes no
      // flag and no byte taken, and keeps the saturating compare off their
      // path. Only the rotation differs then, and no byte is taken with it.
      for (int e = 0; e < 2; e++) begin
        eng_dist[e] <= (dist_now[e] > 8'sd40) ? 8'sd56 : dist_now[e] + 8'sd16;
        {eng_far[e], eng_rot[e], eng_take[e]} <= capture_view(dist_now[e] + 8'sd16);
        eng_lv[e] <= len_view(dist_now[e] + 8'sd16);
      end
    end
  end

  logic eng_next_d;
  logic eng_last_d;

  always_comb begin
    if (c_trig_count == 2'd1) begin
      eng_next_d = ~first_eng;
      eng_last_d = first_eng;
    end else if (c_trig_count == 2'd2) begin
      eng_next_d = first_eng;
      eng_last_d = ~first_eng;
    end else if (resume | done_load) begin
      eng_next_d = ~eng_next;
      eng_last_d = eng_next;
    end else begin
      eng_next_d = eng_next;
      eng_last_d = eng_last;
    end
  end

  // The field end logic takes registered picks of its own (below).
  always_ff @(posedge clk) begin
    if (reset) begin
      eng_next <= 1'b0;
    end else if (d_go) begin
      eng_next <= eng_next_d;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      eng_last <= 1'b0;
    end else if (d_go) begin
      eng_last <= eng_last_d;
    end
  end

  // engine registers, written when a field starts on them
  logic        eng0_clk;
  logic        eng1_clk;
  logic [13:0] new_start [2];
  logic [2:0]  new_slot [2];
  logic        new_ok [2];
  logic        new_m1 [2];
  logic [27:0] new_sum [2];
  logic [25:0] new_nsum [2];
  logic        new_resumed [2];

  // a trigger in this beat wins over a resume, because it comes later
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      logic t;
      logic by_trigger;
      by_trigger = 1'b1;
      if (t_valid[1] & (t_eng[1] == e[0])) begin
        t = 1'b1;
      end else if (t_valid[0] & (t_eng[0] == e[0])) begin
        t = 1'b0;
      end else begin
        t = 1'b0;
        by_trigger = 1'b0;
      end
      new_start[e] = by_trigger ? t_start[t] : resume_start;
      new_slot[e] = by_trigger ? c_trig_slot[t] : {1'b0, c_resume_slot};
      new_ok[e] = by_trigger ? c_trig_ok[t] : 1'b1;
      new_m1[e] = by_trigger & c_trig_m1[t];
      new_sum[e] = t_sum[t];
      new_nsum[e] = t_nsum[t];
      new_resumed[e] = ~by_trigger;
    end
  end

  alg_clock_gate u_eng0_gate (
    .clk    (clk),
    .enable (d_go & eng_start_now[0]),
    .scan_en(scan_en),
    .gclk   (eng0_clk)
  );

  alg_clock_gate u_eng1_gate (
    .clk    (clk),
    .enable (d_go & eng_start_now[1]),
    .scan_en(scan_en),
    .gclk   (eng1_clk)
  );

  always_ff @(posedge eng0_clk) begin
    eng_q0 <= {new_start[0], new_slot[0], new_ok[0], new_m1[0], new_sum[0], new_nsum[0], new_resumed[0],
               src_rec.field_prefix, src_rec.tail_sum};
  end

  always_ff @(posedge eng1_clk) begin
    eng_q1 <= {new_start[1], new_slot[1], new_ok[1], new_m1[1], new_sum[1], new_nsum[1], new_resumed[1],
               src_rec.field_prefix, src_rec.tail_sum};
  end

  // how each capture engine is fed in this beat
  logic [1:0] cap_trig [2];
  logic       cap_resume [2];
  logic       cap_preload [2];
  logic       cap_hint;
  logic       cap_first_q [2];
  logic       cap_resume_q [2];
  logic       cap_preload_q [2];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      cap_trig[e][0] = (c_count_copy[e] != 2'd0) & cap_first_q[e];
      cap_trig[e][1] = (c_count_copy[e] == 2'd2) & ~cap_first_q[e];
      cap_resume[e] = cap_resume_q[e];
      cap_preload[e] = cap_preload_q[e];
    end
  end

  assign cap_hint = (c_valid & (c_trig_count != 2'd0)) | resume | done_load;

  // The engines keep field text as codes, so the beat is coded once for both.
  logic [63:0] c_codes;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      c_codes[4*j +: 4] = char_code(c_data[8*j +: 8]);
    end
  end

  alg_scan_capture u_capture0 (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .run            (d_go),
    .hint           (cap_hint),
    .codes          (c_codes),
    .payload        (c_payload),
    .trig_lane      (c_trig_lane),
    .trig_hit       (cap_trig[0]),
    .resume         (cap_resume[0]),
    .resume_rot     (c_resume_rot),
    .resume_take    (c_resume_take),
    .held_rot       (eng_rot[0]),
    .held_take      (eng_take[0]),
    .held_far       (eng_far[0]),
    .preload        (cap_preload[0]),
    .preload_text   (src_rec.text),
    .text           (eng_text[0])
  );

  alg_scan_capture u_capture1 (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .run            (d_go),
    .hint           (cap_hint),
    .codes          (c_codes),
    .payload        (c_payload),
    .trig_lane      (c_trig_lane),
    .trig_hit       (cap_trig[1]),
    .resume         (cap_resume[1]),
    .resume_rot     (c_resume_rot),
    .resume_take    (c_resume_take),
    .held_rot       (eng_rot[1]),
    .held_take      (eng_take[1]),
    .held_far       (eng_far[1]),
    .preload        (cap_preload[1]),
    .preload_text   (src_rec.text),
    .text           (eng_text[1])
  );

  // field ends; a field ends before its delimiter, one byte earlier for "|"
  // CR and "|)"
  logic        x_valid [2];
  logic        x_eng [2];
  logic signed [7:0] x_len [2];
  logic [13:0] x_start [2];
  logic [2:0]  x_slot [2];
  logic        x_ok [2];
  logic        x_m1 [2];
  logic        x_resumed [2];
  logic [27:0] x_begin [2];
  logic [25:0] x_fsum [2];
  logic        x_record [2];
  logic [2:0]  x_flags [2];
  logic        x_long [2];
  logic        x_clob [2];
  logic        x_cl [2];

  // the field end logic reads copies of the resume and engine flags
  logic resume_x;
  logic resume_view_x;
  logic first_x;
  logic open_x;
  logic open_len_x;
  logic t_valid_x [2];
  logic t_eng_x [2];

  // The first and open engine of the field end logic are registered from the
  // next values of the resume flags and the engine order, because each of
  // them selects among the engines for every field end value. The open
  // engine has a second copy for the length and sum selects and a third for
  // the length flag views. Each copy has a block of its own with the keep
  // attribute, because synthesis merges equal flops.
  logic       resume_n;
  logic       done_n;
  logic       eng_next_n;
  logic       eng_last_n;
  logic [2:0] open_copy;
  logic       first_copy;
  logic       open_view_x;

  always_comb begin
    resume_n = run ? resume_d : (c_resume & ~d_go);
    done_n = run ? done_d : (c_done_res & ~d_go);
    eng_next_n = d_go ? eng_next_d : eng_next;
    eng_last_n = d_go ? eng_last_d : eng_last;
  end

  for (genvar copy = 0; copy < 3; copy++) begin : g_open_copy
    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        open_copy[copy] <= 1'b0;
      end else begin
        open_copy[copy] <= resume_n ? eng_next_n : eng_last_n;
      end
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      first_copy <= 1'b0;
    end else begin
      first_copy <= (resume_n | done_n) ? ~eng_next_n : eng_next_n;
    end
  end

  // The capture engines' feed flags are registered the same way, because
  // they pick every byte of an engine's text: whether the engine takes the
  // beat's first trigger, and whether it resumes or preloads a field.
  // Engine 1's first flag equals first_copy, so these are kept too.
  for (genvar e = 0; e < 2; e++) begin : g_cap_feed
    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        cap_first_q[e] <= (e == 0);
        cap_resume_q[e] <= 1'b0;
        cap_preload_q[e] <= 1'b0;
      end else begin
        cap_first_q[e] <= ((resume_n | done_n) ? ~eng_next_n : eng_next_n) == 1'(e);
        cap_resume_q[e] <= resume_n & (eng_next_n == 1'(e));
        cap_preload_q[e] <= (resume_n | done_n) & (eng_next_n == 1'(e));
      end
    end
  end

  always_comb begin
    resume_x = c_resume_copy[2];
    resume_view_x = c_resume_copy[1];
    first_x = first_copy;
    open_x = open_copy[0];
    open_len_x = open_copy[1];
    open_view_x = open_copy[2];
    t_valid_x[0] = c_count_copy[2] != 2'd0;
    t_valid_x[1] = c_count_copy[2] == 2'd2;
    t_eng_x[0] = first_x;
    t_eng_x[1] = ~first_x;
  end

  // Length flag views of the two triggers, by the end's lane L at bit L + 1:
  // the length L - k - 1 from trigger lane k is above 0 for k up to L - 2, 0
  // at k = L - 1, and at most 5 from k = L - 6 on. The running OR of each
  // trigger's one-hot lane is a prefix adder with kept levels, because the
  // mapper otherwise chains it.
  logic [16:0] trig_above [2];
  logic [16:0] trig_zero [2];
  logic [16:0] trig_short [2];

  for (genvar c = 0; c < 2; c++) begin : g_trig_view
    logic [15:0] upto_sum;
    logic        upto_out;
    logic [15:0] upto;

    alg_prefix_add #(.WIDTH(16)) u_upto (
      .a        (16'hffff),
      .b        (c_trig_hot[c]),
      .carry_in (1'b0),
      .sum      (upto_sum),
      .carry_out(upto_out)
    );

    // the carry out of lane j, as in the lanes' running ORs
    assign upto = {upto_out, upto_sum[15:1] ^ ~c_trig_hot[c][15:1]};

    for (genvar m = 0; m < 17; m++) begin : g_lane
      assign trig_above[c][m] = (m >= 3) & upto[(m >= 3) ? m - 3 : 0];
      assign trig_zero[c][m] = (m >= 2) & c_trig_hot[c][(m >= 2) ? m - 2 : 0];
      assign trig_short[c][m] = (m < 8) | ~upto[(m >= 8) ? m - 8 : 0];
    end
  end

  // A field that ends here without starting here belongs to the open engine.
  // Its sums before the beat less the engine's start sums are formed for
  // both engines, and the open engine only picks.
  logic [12:0] engine_e [2];
  logic [12:0] engine_o [2];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      engine_e[e] = c_en_before - eng_nsum[e][25:13];
      engine_o[e] = c_on_before - eng_nsum[e][12:0];
    end
  end

  // Whether such a field's sums leave out the engine's start sums picks
  // every sum bit, so it is registered from the next resume flag, open
  // engine and engine flags, as open_copy is, and not read through the
  // engine registers.
  logic       open_plain;
  logic       eng_resumed_n [2];
  logic [1:0] open_pick;

  assign open_pick = {~open_plain & open_len_x, ~open_plain & ~open_len_x};

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      eng_resumed_n[e] = (d_go & eng_start_now[e]) ? new_resumed[e] : eng_resumed[e];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open_plain <= eng_resumed_n[0];
    end else begin
      open_plain <= resume_n | eng_resumed_n[resume_n ? eng_next_n : eng_last_n];
    end
  end

  // flags of a field length: above 0, 0, at most 5
  function automatic logic [2:0] len_flags(input logic signed [7:0] len);
    return {len > 8'sd0, len == 8'sd0, len <= 8'sd5};
  endfunction

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic              two;
      logic              here;
      logic              t;
      logic [12:0]       finish_e;
      logic [12:0]       finish_o;
      logic [15:0]       finish_hot;
      logic [10:0]       finish_even;
      logic [10:0]       finish_odd;
      logic [25:0]       fsum_trig [2];
      logic [25:0]       fsum_plain;
      logic [25:0]       fsum_eng [2];
      logic [25:0]       fsum_open;
      logic signed [7:0] len_trig [2];
      logic signed [7:0] len_eng [2];
      logic signed [7:0] len_resume;
      logic [16:0]       end_at;
      logic [50:0]       view;
      logic [16:0]       view_long;
      logic [16:0]       view_nonnegative;
      logic [2:0]        flags;
      x_valid[i] = (i == 0) ? (c_end_count != 2'd0) : (c_end_count == 2'd2);
      two = ~c_proto_field & ((c_end_slot[i] == 3'd1) | (c_end_slot[i] == 3'd3));
      if (t_valid_x[1] & c_trig_before[2 + i]) begin
        t = 1'b1;
        here = 1'b1;
      end else if (t_valid_x[0] & c_trig_before[i]) begin
        t = 1'b0;
        here = 1'b1;
      end else begin
        t = 1'b0;
        here = 1'b0;
      end
      x_eng[i] = here ? t_eng_x[t] : open_x;
      // A field that started before this beat keeps its engine. No trigger
      // of the beat restarts that engine, because such a beat is crowded and
      // taken in passes (x_clob is checked below).
      x_start[i] = here ? eng_start_pos[x_eng[i]] : (resume_x ? resume_start : eng_start[x_eng[i]]);
      x_clob[i] = ~here & ((t_valid_x[0] & (t_eng_x[0] == x_eng[i])) | (t_valid_x[1] & (t_eng_x[1] == x_eng[i])));
      x_slot[i] = here ? c_trig_slot[t] : (resume_x ? {1'b0, c_resume_slot} : eng_slot[x_eng[i]]);
      x_ok[i] = here ? c_trig_ok[t] : (resume_x | eng_ok[x_eng[i]]);
      x_m1[i] = here ? c_trig_m1[t] : (~resume_x & eng_m1[x_eng[i]]);
      x_resumed[i] = here ? 1'b0 : (resume_x | eng_resumed[x_eng[i]]);
      x_begin[i] = here ? t_sum[t] : eng_sum[x_eng[i]];
      // the lane before the end, and lane 0 when there is no end
      finish_hot = two ? {1'b0, c_end_hot[i][15:1]} : c_end_hot[i];
      finish_hot[0] = finish_hot[0] | ~|finish_hot;
      {finish_even, finish_odd} = hot_words(finish_hot, even_c, odd_c);
      // Field sums by parity, from the lane parts of this beat. A field that
      // starts here takes the difference of two lane parts, and an older one
      // adds its lane part to the open engine's offset, so that no sum passes
      // two adders after the lanes.
      if (c_bar_end & (i == 0)) begin
        // a carried field whose delimiter's bar ended the tail: nothing here
        finish_e = 13'd0;
        finish_o = 13'd0;
      end else if (two & (c_end_lane[i] == 4'd0)) begin
        finish_e = 13'd0;
        finish_o = 13'd0 - {5'd0, c_prev15};
      end else begin
        finish_e = {2'd0, finish_even};
        finish_o = {2'd0, finish_odd};
      end
      // Every candidate sum is formed, and the start and engine only select.
      // The open engine's sums are picked by AND and OR, because synthesis
      // moves a mux between sums with a common term ahead of one shared adder.
      for (int c = 0; c < 2; c++) begin
        fsum_trig[c] = {finish_e - t_part_e[c], finish_o - t_part_o[c]};
        fsum_eng[c] = {engine_e[c] + finish_e, engine_o[c] + finish_o};
      end
      fsum_plain = {c_en_before + finish_e, c_on_before + finish_o};
      fsum_open = ({26{open_pick[0]}} & fsum_eng[0]) | ({26{open_pick[1]}} & fsum_eng[1])
                | ({26{open_plain}} & fsum_plain);
      x_fsum[i] = here ? fsum_trig[t] : fsum_open;
      // A field that starts in this beat has its length straight from the two
      // lanes. Every candidate length and its flags are formed from
      // registers, and the start and engine only select them.
      // The flags come from the one-hot lanes instead: the end's lane L at
      // bit L + 1 picks them from the views of each distance, and a trigger's
      // own view is its lane's running OR. The start and engine pick the view
      // first, from registers, so that the end's lanes meet one AND-OR per
      // flag and no select follows it.
      end_at = two ? {1'b0, c_end_hot[i]} : {c_end_hot[i], 1'b0};
      for (int c = 0; c < 2; c++) begin
        len_trig[c] = 8'(c_end_lane[i]) - 8'(c_trig_lane[c]) - 8'sd1 - (two ? 8'sd1 : 8'sd0);
        len_eng[c] = eng_dist[c] + 8'(c_end_lane[i]) - (two ? 8'sd1 : 8'sd0);
      end
      len_resume = resume_dist + 8'(c_end_lane[i]) - (two ? 8'sd1 : 8'sd0);
      view_long = resume_view_x ? c_resume_lv[67:51] : eng_lv[open_view_x][67:51];
      if (here) begin
        view = {trig_above[t], trig_zero[t], trig_short[t]};
      end else if (resume_view_x) begin
        view = c_resume_lv[50:0];
      end else begin
        view = eng_lv[open_view_x][50:0];
      end
      flags = {|(end_at & view[50:34]), |(end_at & view[33:17]), |(end_at & view[16:0])};
      // A Content-Length field is taken also when it is empty, so that its
      // value fails the digit test. Its view of a length of 0 or more is
      // ORed from registers, ahead of the select.
      if (here) begin
        view_nonnegative = trig_above[t] | trig_zero[t];
      end else if (resume_view_x) begin
        view_nonnegative = c_resume_lv[50:34] | c_resume_lv[33:17];
      end else begin
        view_nonnegative = eng_lv[open_view_x][50:34] | eng_lv[open_view_x][33:17];
      end
      // a field that starts in the beat is never longer than 23 bytes
      x_long[i] = ~here & |(end_at & view_long);
      if (here) begin
        x_len[i] = len_trig[t];
      end else if (resume_x) begin
        x_len[i] = len_resume;
      end else begin
        x_len[i] = len_eng[open_len_x];
      end
      // A field too long or empty still counts, and the converter leaves it as
      // it is; an empty FTP field is a field except in EPRT.
      x_flags[i] = flags;
      x_record[i] = x_valid[i] & x_ok[i] & (x_slot[i] != 3'd4)
                  & (flags[2] | (flags[1] & ~c_proto_field & (x_slot[i] != 3'd1)));
      x_cl[i] = x_valid[i] & x_ok[i] & |(end_at & view_nonnegative) & (x_slot[i] == 3'd4);
    end
  end


  // Field numbering and the per-segment limit. The counts of a beat's records
  // are added in the next cycle, which keeps them off this stage's path.
  logic [4:0] seg_q;
  logic [4:0] m1_q;
  logic [7:0] all_q;
  logic [1:0] pend_seg;
  logic [1:0] pend_m1;
  logic [4:0] seg_now;
  logic [4:0] m1_now;
  logic [7:0] all_now;
  logic       emit [3];
  logic       cand [3];
  logic       cand_m1 [3];
  logic [4:0] seg_base;
  logic [4:0] m1_base;
  logic [1:0] emit_count;
  logic [1:0] emit_m1;

  assign seg_now = seg_q + {3'd0, pend_seg};
  assign m1_now = m1_q + {3'd0, pend_m1};
  assign all_now = all_q + {6'd0, pend_seg};
  assign seg_base = c_sop ? 5'd0 : seg_now;
  assign m1_base = c_sop ? 5'd0 : m1_now;

  // An FTP field counts once its line has ended with CR LF: in this beat, or
  // held back until a later beat ends it. The held record comes first.
  logic       x_now [2];
  logic       x_hold [2];
  logic       h_valid;
  logic       h_01;
  logic       h_res;
  logic       h_rel;
  logic       h_bad;
  logic       h_bad_now;
  logic       d_bad;
  logic       d01;
  logic       h_sip;
  logic       h_body;
  logic       h_cr;
  logic       h_m1;
  logic       d_res;
  logic       d_rel;
  logic       done_hold;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      // SIP fields wait for their line's end too, which a body end can
      // also be when the line has its CR before it.
      x_now[i] = x_record[i] & c_end_ok[i];
      x_hold[i] = x_record[i] & c_end_open[i];
    end
    // h_01: the byte after a CR delimiter is still to come
    h_res = h_valid & ~c_sop & (c_lf_any | (h_sip & c_cut));
    h_rel = h_res & (h_sip ? (~c_cut | h_cr | c_cut_cr) : c_lf_ok);
    h_bad_now = h_bad | (h_01 & ~(c_lf[0] & c_payload[0]));
    // the carried record's line ends at the first payload byte, or later
    d01 = ~c_resume_slot[1] & c_src_tail_cr;
    d_bad = d01 & ~(c_fp_lf & c_fp_payload);
    d_res = done_load & c_lf_any;
    d_rel = d_res & (c_fp_lf ? c_src_tail_cr : c_lf_ok);
    done_hold = done_load & ~d_res;
    cand[0] = h_rel | d_rel;
    cand[1] = x_now[0];
    cand[2] = x_now[1];
    cand_m1[0] = h_rel & h_m1;
    cand_m1[1] = x_m1[0];
    cand_m1[2] = x_m1[1];
  end

  always_comb begin
    logic [4:0] n;
    n = seg_base;
    emit_count = 2'd0;
    emit_m1 = 2'd0;
    for (int i = 0; i < 3; i++) begin
      emit[i] = 1'b0;
      if (cand[i] & (n < 5'(MAX_FIELDS_SEG))) begin
        emit[i] = 1'b1;
        n = n + 5'd1;
        emit_count = emit_count + 2'd1;
        emit_m1 = emit_m1 + {1'b0, cand_m1[i]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      seg_q <= 5'd0;
      m1_q <= 5'd0;
      all_q <= 8'd0;
      pend_seg <= 2'd0;
      pend_m1 <= 2'd0;
    end else if (d_go) begin
      seg_q <= seg_base;
      m1_q <= m1_base;
      all_q <= all_now;
      pend_seg <= emit_count;
      pend_m1 <= emit_m1;
    end
  end

  // The over-limit count is formed a cycle later from the registered
  // candidates, which keeps the limit test off the event register's path.
  logic       over_go;
  logic       over_cand [3];
  logic [4:0] over_base;
  logic [1:0] over_late;

  always_ff @(posedge clk) begin
    if (reset) begin
      over_go <= 1'b0;
    end else begin
      over_go <= d_go;
    end
  end

  always_ff @(posedge clk) begin
    over_cand <= cand;
    over_base <= seg_base;
  end

  always_comb begin
    logic [4:0] n;
    n = over_base;
    over_late = 2'd0;
    for (int i = 0; i < 3; i++) begin
      if (over_cand[i]) begin
        if (n < 5'(MAX_FIELDS_SEG)) begin
          n = n + 5'd1;
        end else begin
          over_late = over_late + 2'd1;
        end
      end
    end
  end

  assign ev_over_limit = over_go ? over_late : 2'd0;

  // ---------------------------------------------------------------- Content-Length

  logic        cl_seen;
  logic        cl_stage1;
  logic        cl_written;
  logic [12:0] cl_offset;
  logic [2:0]  cl_len;
  logic [15:0] cl_prefix;
  logic [15:0] cl_sum;
  logic [15:0] cl_value;
  logic        cl_ok;
  logic        cl_fire;
  logic        cl_pick;
  logic        cl_new;

  assign cl_pick = ~x_cl[0];
  assign cl_new = (x_cl[0] | x_cl[1]) & x_m1[cl_pick] & ~(cl_seen & ~c_sop);
  assign cl_fire = d_go & cl_new;

  // The gate opens on any beat with a field end, because cl_fire is too deep
  // for a gate enable.
  logic cl_clk;
  logic cl_hint;

  assign cl_hint = c_valid & (c_end_count != 2'd0);

  alg_clock_gate u_cl_gate (
    .clk    (clk),
    .enable (cl_hint),
    .scan_en(scan_en),
    .gclk   (cl_clk)
  );

  // Both field ends of the beat are registered with the pick, and the stage
  // after the fire takes the picked one before a later beat loads them again.
  typedef struct packed {
    logic        eng;
    logic [12:0] start;
    logic [2:0]  len;
    logic [27:0] begin_v;
    logic [25:0] fsum;
  } cl_field_t;

  cl_field_t cl_cand0;
  cl_field_t cl_cand1;
  cl_field_t cl_picked;
  logic      cl_pick_q;

  always_ff @(posedge cl_clk) begin
    cl_cand0 <= '{eng: x_eng[0], start: x_start[0][12:0], len: x_len[0][2:0], begin_v: x_begin[0],
                  fsum: x_fsum[0]};
    cl_cand1 <= '{eng: x_eng[1], start: x_start[1][12:0], len: x_len[1][2:0], begin_v: x_begin[1],
                  fsum: x_fsum[1]};
    cl_pick_q <= cl_pick;
  end

  assign cl_picked = cl_pick_q ? cl_cand1 : cl_cand0;

  // digits, right-aligned to five places
  // A Content-Length value has 1 to 5 digits, which are text bytes 0 to 4,
  // and the pick is a case on the length over that slice. A longer field is
  // still taken (x_cl), and its long flag puts the body end past the segment.
  logic cl_long [2];
  logic cl_long_now;

  always_ff @(posedge cl_clk) begin
    cl_long[0] <= ~x_flags[0][0];
    cl_long[1] <= ~x_flags[1][0];
  end

  assign cl_long_now = cl_pick_q ? cl_long[1] : cl_long[0];

  logic [19:0] cl_slice;
  logic [4:0]  cl_is_digit;
  logic [19:0] cl_chars;
  logic [4:0]  cl_char_ok;
  logic [3:0]  cl_digit [5];
  logic        cl_all_digits;

  assign cl_slice = cl_picked.eng ? eng_text[1][19:0] : eng_text[0][19:0];

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      cl_is_digit[i] = cl_slice[4*i +: 4] <= 4'd9;
    end
  end

  // place k (0 the highest) holds text byte k - 5 + cl_len, or zero
  // An empty value has no digit. A length that is 0 modulo 8 and not empty
  // is long, and the long flag decides for it.
  always_comb begin
    case (cl_picked.len)
      3'd0: begin
        cl_chars = 20'd0;
        cl_char_ok = 5'd0;
      end
      3'd1: begin
        cl_chars = {cl_slice[3:0], 16'd0};
        cl_char_ok = {cl_is_digit[0], 4'b1111};
      end
      3'd2: begin
        cl_chars = {cl_slice[7:0], 12'd0};
        cl_char_ok = {cl_is_digit[1:0], 3'b111};
      end
      3'd3: begin
        cl_chars = {cl_slice[11:0], 8'd0};
        cl_char_ok = {cl_is_digit[2:0], 2'b11};
      end
      3'd4: begin
        cl_chars = {cl_slice[15:0], 4'd0};
        cl_char_ok = {cl_is_digit[3:0], 1'b1};
      end
      default: begin
        cl_chars = cl_slice;
        cl_char_ok = cl_is_digit;
      end
    endcase
  end

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      cl_digit[k] = cl_chars[4*k +: 4];
    end
    cl_all_digits = &cl_char_ok;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cl_stage1 <= 1'b0;
      cl_written <= 1'b0;
    end else begin
      cl_stage1 <= cl_fire;
      cl_written <= cl_stage1;
    end
  end

  // value, digit check and folded sums
  // The conversion takes one stage behind the fire, when the text is
  // complete. Its registers keep the result until the next field converts.
  // That field fires after the segment has closed, so the result is still
  // there two cycles after the close, the latest that the dispatch reads it.
  logic cl1_clk;

  alg_clock_gate u_cl1_gate (
    .clk    (clk),
    .enable (cl_stage1),
    .scan_en(scan_en),
    .gclk   (cl1_clk)
  );

  // A value of 4,096 or more ends every body past the segment, so it is held
  // at 4,095, which keeps body_start + cl_value from wrapping (body_start is
  // 2 to 4,096). The test reads the digits beside the sum, and only the low
  // twelve bits of the sum are kept, so the ten-thousands digit, which is
  // zero below the limit, is left out of it.
  logic [11:0] cl_total;
  logic        cl_over;
  logic [16:0] cl_fsum_sum;

  assign cl_total = 12'(cl_digit[1]) * 12'd1000 + 12'(cl_digit[2]) * 12'd100 + 12'(cl_digit[3]) * 12'd10
                  + 12'(cl_digit[4]);
  assign cl_over = cl_long_now | (cl_digit[0] != 4'd0) | (cl_digit[1] > 4'd4)
                 | ((cl_digit[1] == 4'd4) & ((cl_digit[2] != 4'd0) | ((cl_digit[3] == 4'd9) & (cl_digit[4] >= 4'd6))));

  // The field sum's high part weighs 256, which in ones' complement is its
  // low byte moved up plus its top bits moved down.
  assign cl_fsum_sum = {1'b0, cl_picked.fsum[20:13], 8'd0} + {12'd0, cl_picked.fsum[25:21]}
                     + {4'd0, cl_picked.fsum[12:0]};

  always_ff @(posedge cl1_clk) begin
    cl_prefix <= fold(cl_picked.begin_v);
    cl_sum <= fold({11'd0, cl_fsum_sum});
    cl_value <= cl_over ? 16'd4095 : {4'd0, cl_total};
    cl_offset <= cl_picked.start;
    cl_len <= cl_picked.len;
    cl_ok <= cl_long_now | cl_all_digits;
  end

  // ---------------------------------------------------------------- SIP body

  // The lanes end every body by its own Content-Length. Here the value
  // and the body's start only wait for the descriptor.
  logic        body_started;
  logic [12:0] body_start;
  logic [12:0] blank_start;

  assign blank_start = beat_pos + {9'd0, c_blank_lane} + 13'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      cl_seen <= 1'b0;
      body_started <= 1'b0;
    end else begin
      if (d_go & c_sop) begin
        cl_seen <= 1'b0;
        body_started <= 1'b0;
      end else begin
        if (cl_fire) begin
          cl_seen <= 1'b1;
        end
        if (d_go & c_blank) begin
          body_started <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (d_go & c_blank & ~body_started) begin
      assert (blank_start >= 13'd2);
      body_start <= blank_start;
    end
  end

  // ---------------------------------------------------------------- segment end

  logic [31:0] seg_ack;
  logic [15:0] seg_csum;
  logic        seg_multi;
  logic        oversize_sent;
  logic [12:0] end_len;
  logic        has_payload;
  logic        last_lf;
  logic        malformed;
  logic        os_start;
  logic        seg_close;
  logic        ctx_close;

  always_ff @(posedge clk) begin
    if (d_go & c_sop) begin
      seg_ack <= {c_data[71:64], c_data[79:72], c_data[87:80], c_data[95:88]};
    end
    if (d_go & ~c_sop & (c_index == 9'd1)) begin
      seg_csum <= {c_data[7:0], c_data[15:8]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      seg_multi <= 1'b0;
      oversize_sent <= 1'b0;
    end else if (d_go) begin
      if (c_sop) begin
        seg_multi <= ~c_eop;
        oversize_sent <= 1'b0;
      end else if (os_start) begin
        oversize_sent <= 1'b1;
      end
    end
  end

  assign os_start = c_index[8] & ~c_abort & ~(oversize_sent & ~c_sop);
  assign end_len = c_end_len;

  // sequence number after the segment's end
  logic [31:0] tail_seq_end;

  alg_prefix_add #(.WIDTH(32)) u_seq_add (
    .a        (seg_seq_c),
    .b        ({{18{c_pay_delta[13]}}, c_pay_delta}),
    .carry_in (1'b0),
    .sum      (tail_seq_end),
    .carry_out()
  );
  assign has_payload = c_has_payload;
  assign last_lf = c_last_lf;
  assign malformed = c_malformed;
  assign seg_close = d_end & ~(oversize_sent & ~c_sop);
  assign ctx_close = d_end & (c_sop ? ~c_eop : seg_multi);

  // records of stage E, also read by the carry record
  typedef struct packed {
    logic         eng;
    logic [2:0]   slot;
    logic [13:0]  start;
    logic [4:0]   len;
    logic         resumed;
    logic [27:0]  begin_v;
    logic [27:0]  fsum;
    logic [15:0]  fp;
    logic [15:0]  tfp;
    logic         tfp_sub;
    logic         tfp_bar;
    logic         bar_high;
    logic [9:0]   flow;
    logic         dir;
    logic         proto;
    logic [6:0]   shift;
    logic [15:0]  base;
  } waiting_t;

  waiting_t e_q0;
  waiting_t e_q1;
  waiting_t e_held;
  waiting_t x_w0;
  waiting_t x_w1;
  waiting_t h_q;
  waiting_t h_keep;
  waiting_t dw;
  waiting_t e_cand [3];
  waiting_t e_choice [3];
  logic [1:0] e_pick1;
  logic [1:0] h_sel;

  // carry out of an FTP line that the segment end leaves undecided
  logic [27:0]       open_sum;
  logic signed [7:0] open_len;
  logic              held_field;
  logic              held_any;
  logic [1:0]        held_slot;
  logic [1:0]        co_phase;
  logic [1:0]        co_slot;
  logic              open_eng_now;
  logic [1:0]        open_phase;
  logic [1:0]        open_slot;
  line_init_t        open_init;
  logic              co_want;
  logic              co;
  logic [12:0]       co_tail;
  logic              free_avail;
  logic [SLOT_W-1:0] free_slot;

  always_comb begin
    open_eng_now = t_valid[1] ? t_eng[1] : (t_valid[0] ? t_eng[0] : open_eng);
    open_sum = t_valid[1] ? t_sum[1] : (t_valid[0] ? t_sum[0] : eng_sum[open_eng_now]);
    open_len = dist_now[open_eng_now] + 8'(c_last) + 8'sd1;
    open_phase = 2'd0;
    open_slot = 2'd0;
    if (c_field_open[3:0] != 4'd0) begin
      open_phase = PH_FIELD;
      open_slot = c_field_open[1] ? 2'd1 : (c_field_open[2] ? 2'd2 : (c_field_open[3] ? 2'd3 : 2'd0));
    end else if (c_wait_open != 2'd0) begin
      open_phase = PH_WAIT;
      open_slot = c_wait_open[0] ? 2'd2 : 2'd3;
    end else if ((c_end_prefix != 4'd0) | c_kw_open) begin
      // a keyword prefix, or a keyword line with nothing left to find
      open_phase = PH_PREFIX;
    end
    // a field that has ended in a line that has not
    co_phase = held_any ? PH_FIELD : open_phase;
    co_slot = held_any ? held_slot : open_slot;
  end

  // The carried line state for a successor is decoded from the open state,
  // which stage C registers give. A held record leaves a done field, which
  // only marks a keyword line. The open state of such a line is exactly
  // that (no open field or wait, no prefix, and a keyword), so the line
  // state, the code and the bar take no term of the late hold decision.
  // The assertions at the end check these properties.
  assign open_init = init_of(1'b1, open_phase, 1'b0, c_end_bar & (open_phase == PH_FIELD), open_slot,
                             (open_phase == PH_WAIT) ? {2'd0, c_end_opk} : c_end_prefix);

  // The beat's part of the carry test comes from stage C, and the open state
  // stands for co_phase != 0. A held field needs no term of its own: its line
  // is still open, and an open FTP line that holds a field began with a
  // keyword (c_kw_open). This keeps the hold decision off the carry.
  assign co_tail = c_co_tail;
  assign co_want = c_co_beat & ~oversize_sent
                 & ((c_field_open[3:0] != 4'd0) | (c_wait_open != 2'd0) | (c_end_prefix != 4'd0) | c_kw_open);
  assign co = co_want & free_avail;

  // the overflow event is counted a cycle late, off the carry decision's path
  always_ff @(posedge clk) begin
    if (reset) begin
      ev_carry_overflow <= 1'b0;
    end else begin
      ev_carry_overflow <= d_go & ~c_more & co_want & ~free_avail;
    end
  end

  // SIP message state at the end
  logic       m1_complete;
  logic [7:0] end_ctx;
  logic       incomplete;

  assign m1_complete = c_region == R_AFTER;

  // a message whose start line the segment cuts is no message
  assign incomplete = c_proto & ~malformed & ((c_region == R_HEAD) | (c_region == R_BODY)) & ~m1_complete
                    & has_payload & ~(c_stat_open & (c_region == R_HEAD));

  logic c_syn;
  logic pass;

  assign c_syn = c_flags[FLAG_SYN] & ~c_flags[FLAG_ACK] & (c_hdr_len >= 6'd20);
  // a segment that is cut or has no payload leaves its entry as it found it
  assign pass = ~c_syn & (c_abort | (~has_payload & ~c_index[8] & ~oversize_sent));

  // The bypass compare for init_fresh, as stage B loads. A predecessor in
  // stage D then closes in the same cycle and writes p_seq_end.
  logic [31:0] p_seq_next;

  assign p_seq_next = (c_valid & ctx_close) ? (pass ? c_src_seq_end : tail_seq_end) : p_seq_end;
  assign p_hit_next = look_seq == p_seq_next;

  // A segment without payload that passes a looked-up slot on leaves its
  // state record in the lookup's register (p_rec_look), which no later
  // lookup reloads before its successor of the flow has read it. The record
  // register then holds the latest carry of any flow, so the successor reads
  // the lookup's register.
  always_ff @(posedge bb_clk) begin
    rec_bypass <= a_bypass & ~((c_valid & ctx_close) ? (pass & ~c_bypass_rec[0]) : p_rec_look);
  end

  always_comb begin
    if (c_syn) begin
      end_ctx = CTX_START;
    end else if (pass) begin
      end_ctx = c_init_ctx;
    end else if (c_index[8] | oversize_sent) begin
      end_ctx = c_proto ? CTX_SKIP : CTX_MID;
    end else if (co) begin
      end_ctx = {1'b1, free_slot};
    end else if (c_fin_free) begin
      end_ctx = CTX_START;
    end else if (c_proto) begin
      // inside a line outside any message, unless the segment only skipped
      end_ctx = c_exact ? CTX_START
              : ((~last_lf & ~c_open & ~((c_init_ctx == CTX_SKIP) & (c_region == R_SKIP))) ? CTX_MID : CTX_SKIP);
    end else begin
      end_ctx = last_lf ? CTX_START : CTX_MID;
    end
  end

  // descriptor
  // The fields that stage D decides late (the carry, the first cancelled
  // record and the Content-Length flag) are registered here and reach the
  // dispatch a cycle after the push, in the same fields of desc_out. The
  // payload sums leave unfolded, and the dispatch folds them into registers
  // of its own. Either way its output register sees flops and nothing of
  // stage D.
  //
  // The Content-Length offset and length are late fields too, taken from
  // the candidate registers when the field fired with the last beat. The
  // value and its sums come from the conversion registers. A segment that
  // closes before they hold its value pushes with desc_cl_delay, the cycles
  // until they do, and in that cycle the dispatch takes the value from
  // desc_out and ANDs desc_cl_ok into cl_valid. The delay starts from the
  // lanes' flag c_end_cl, because cl_fire is too deep for the dispatch's
  // registers. A Content-Length end that does not fire counts a delay too,
  // and desc_cl_ok, which needs a result written in the cycle before, then
  // clears its cl_valid.
  logic [4:0] fc_now;
  logic [1:0] fc_mode_now;
  logic       late_tail_out;
  logic       late_cl_valid;
  logic [1:0] late_fc_mode;
  logic [4:0] late_first_cancel;
  logic       cl_rewrite;
  logic       cl_mine;
  logic [1:0] cl_delay;

  assign cl_rewrite = c_proto & ~malformed & ~os_start & m1_complete;
  assign cl_mine = cl_seen & ~c_sop;

  // a conversion in flight is the segment's own once it has fired
  always_comb begin
    if (c_end_cl & ~cl_mine) begin
      cl_delay = 2'd2;
    end else if (cl_mine & cl_stage1) begin
      cl_delay = 2'd1;
    end else begin
      cl_delay = 2'd0;
    end
  end

  assign desc_cl_delay = cl_rewrite ? cl_delay : 2'd0;
  assign desc_cl_ok = cl_ok & cl_written;

  always_comb begin
    fc_mode_now = 2'd0;
    if (malformed | os_start) begin
      fc_now = 5'd0;
    end else if (c_proto) begin
      fc_now = m1_complete ? m1_base : 5'd0;
      fc_mode_now = m1_complete ? 2'd2 : 2'd0;
    end else begin
      fc_now = seg_base;
      fc_mode_now = 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      late_tail_out <= 1'b0;
      late_cl_valid <= 1'b0;
      late_fc_mode <= 2'd0;
    end else begin
      late_tail_out <= co;
      late_cl_valid <= cl_rewrite & ((cl_delay != 2'd0) | (cl_mine & cl_ok));
      late_fc_mode <= fc_mode_now;
    end
  end

  always_ff @(posedge clk) begin
    late_first_cancel <= fc_now;
  end

  // A joined carry leaves no payload, so its line sum cancels the tail's.
  logic c_join;

  assign c_join = c_splice & ~c_ls_valid;
  assign desc_st_raw = c_st_after;
  assign desc_sp_line = c_join ? {12'd0, ~base} : c_sp_ls;
  assign desc_sp_all = c_sp_after;
  assign desc_sp_base = base;
  assign desc_fc_mode = late_fc_mode;

  always_comb begin
    desc_out = '0;
    desc_out.flow = c_flow;
    desc_out.dir = c_dir;
    desc_out.proto = c_proto;
    desc_out.seq = c_sop_desc ? {c_data[39:32], c_data[47:40], c_data[55:48], c_data[63:56]} : seg_seq_c;
    desc_out.ack = c_sop_desc ? {c_data[71:64], c_data[79:72], c_data[87:80], c_data[95:88]} : seg_ack;
    desc_out.flags = c_flags;
    desc_out.hdr_len = c_hdr_len;
    desc_out.csum = c_sop_desc ? 16'd0 : ((c_index == 9'd1) ? {c_data[7:0], c_data[15:8]} : seg_csum);
    desc_out.in_len = os_start ? 13'd4096 : end_len;
    desc_out.base_word = c_base_word;
    desc_out.malformed = malformed & ~os_start;
    desc_out.oversize = os_start;
    desc_out.psum_orig = 16'd0;
    desc_out.psum_spliced = 16'd0;
    desc_out.tail_in = c_splice & ~malformed & ~os_start;
    desc_out.tail_in_slot = c_tail_slot;
    desc_out.tail_in_len = c_tail_len;
    desc_out.tail_out = late_tail_out;
    desc_out.tail_out_slot = free_slot;
    desc_out.tail_out_len = co_tail[TLEN_W-1:0];
    desc_out.num_fields = seg_base;
    desc_out.first_cancel = late_first_cancel;
    desc_out.cl_valid = late_cl_valid;
    desc_out.cl_offset = cl_stage1 ? cl_picked.start : cl_offset;
    desc_out.cl_len = cl_stage1 ? cl_picked.len : cl_len;
    desc_out.cl_value = cl_value;
    desc_out.body_start = (c_blank & ~body_started) ? blank_start : body_start;
    desc_out.cl_prefix = cl_prefix;
    desc_out.cl_sum = cl_sum;
  end

  logic close_now;

  assign close_now = d_go & ~c_more;
  assign desc_push = (close_now & seg_close) | (d_go & os_start & ~seg_close);
  assign desc_records = all_now;
  assign desc_extra = pend_seg;
  assign desc_extra_m1 = pend_m1;

  // context entry and carry bookkeeping at the segment's end
  logic ctx_write;
  logic alloc;
  logic slot_keep;
  logic close_drop;

  assign ctx_write = close_now & ctx_close;
  assign alloc = close_now & co;

  // The decision releases a slot before the segment is known to be cut
  // short, so a cut segment gives the slot back here, and a drop is counted
  // only once the segment ends whole.
  assign slot_keep = ctx_write & pass & c_released;

  always_ff @(posedge clk) begin
    if (reset) begin
      close_drop <= 1'b0;
    end else begin
      close_drop <= ctx_write & c_released & ~c_splice & ~pass;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ctx_wr_valid <= 1'b0;
      tail_ctx <= CTX_START;
      p_points <= 1'b0;
      p_carried <= 1'b0;
      p_rec_look <= 1'b0;
    end else begin
      ctx_wr_valid <= ctx_write;
      // the slot held for a successor may age out while it waits
      if (ctx_write) begin
        tail_ctx <= end_ctx;
        p_points <= pass ? c_found : co;
        p_rec_look <= pass & ~c_bypass_rec[0];
        p_carried <= (pass ? c_src_valid : co)
                   & ~(age_drop & (age_slot == (pass ? c_tail_slot : free_slot)));
      end else if (age_drop & (age_slot == p_carry_slot)) begin
        p_carried <= 1'b0;
      end
    end
  end

  logic pend_clk;

  alg_clock_gate u_pend_gate (
    .clk    (clk),
    .enable (ctx_write),
    .scan_en(scan_en),
    .gclk   (pend_clk)
  );

  always_ff @(posedge pend_clk) begin
    ctx_wr_value <= end_ctx;
    if (pass) begin
      p_done <= c_src_done;
      p_bar <= c_src_bar;
      p_seq_end <= c_src_seq_end;
      p_tail_len <= c_tail_len;
      p_phase <= c_src_phase;
      p_slot <= c_resume_slot;
      p_code <= c_src_code;
      p_carry_slot <= c_tail_slot;
      p_init <= init_of(c_found, c_src_phase, c_src_done, c_src_bar, c_resume_slot, c_src_code);
    end else begin
      p_done <= held_any;
      p_bar <= c_end_bar & (open_phase == PH_FIELD);
      p_seq_end <= tail_seq_end;
      p_tail_len <= co_tail[TLEN_W-1:0];
      p_phase <= co_phase;
      p_slot <= co_slot;
      p_code <= (open_phase == PH_WAIT) ? {2'd0, c_end_opk} : c_end_prefix;
      p_carry_slot <= free_slot;
      p_init <= co ? open_init : '0;
    end
  end

  // events
  logic [1:0] unsupported;

  always_comb begin
    unsupported = d_go ? c_sl_after : 2'd0;
    if (close_now & seg_close & incomplete) begin
      unsupported = unsupported + 2'd1;
    end
  end

  assign ev_sip_unsupported = unsupported;
  assign ev_seg_error = d_go & ((seg_close & malformed) | os_start);

  // ---------------------------------------------------------------- carry record

  // sums of the tail and of its part before the field, relative to the
  // tail's own first byte
  logic        rb_valid;
  logic        rb_eng;
  logic [31:0] rb_seq_end;
  logic [6:0]  rb_tail_len;
  logic [1:0]  rb_phase;
  logic [1:0]  rb_slot;
  logic [3:0]  rb_code;
  logic [4:0]  rb_n;
  logic [27:0] rb_tail;
  logic [27:0] rb_ls_sum;
  logic [27:0] rb_begin;
  logic [5:0]  rb_start;
  logic [5:0]  rb_ls_pos;
  logic        rb_swap;
  logic [9:0]  rb_flow;
  logic        rb_dir;
  logic [SLOT_W-1:0] rb_carry_slot;
  logic        rb_done;
  logic        rb_bar;
  logic        rb_cr;
  logic [27:0] rb_fsum;
  logic        rb_open_eng;
  logic [4:0]  rb_open_n;
  logic [1:0]  rb_open_phase;
  logic [1:0]  rb_open_slot;
  logic        rb_pick_w1;
  logic        rb_pick_w0;
  logic        rb_pick_q;
  logic        rb_q_bad;
  logic        rb_join;
  waiting_t    rb_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      rb_valid <= 1'b0;
    end else begin
      rb_valid <= alloc;
    end
  end

  // The line start of a joined carry lies before the payload, in the tail
  // it took, and no payload sum comes before it.
  logic [5:0]  end_ls_pos;
  logic [27:0] end_ls_sum;

  assign end_ls_pos = c_join ? 6'(c_hdr_len - 6'(c_tail_len)) : c_ls_pos[5:0];
  assign end_ls_sum = c_join ? 28'd0 : c_sp_ls;

  logic rb_clk;

  // The record registers load on every beat that may carry (c_co_beat,
  // which alloc implies) and are read only while rb_valid is set, which keeps
  // the carry decision off the gate enable.
  alg_clock_gate u_rb_gate (
    .clk    (clk),
    .enable (c_co_beat),
    .scan_en(scan_en),
    .gclk   (rb_clk)
  );

  // The held record is read back from stage E, which loads the same
  // candidates at the carry (alloc implies d_go), so that the late hold
  // decision sets four flops here and not the record's fields. Only the
  // begin sum is selected before its register, because its prefix adder
  // leaves no room for a select after it.
  always_ff @(posedge rb_clk) begin
    rb_open_eng <= open_eng_now;
    rb_done <= held_any;
    rb_pick_w1 <= x_hold[1];
    rb_pick_w0 <= x_hold[0] & ~x_hold[1];
    rb_pick_q <= ~x_hold[0] & ~x_hold[1];
    // A done record resumed at this beat has its own test (d_bad), because
    // h_bad and h_01 still hold the last held record of any flow.
    rb_q_bad <= done_load ? d_bad : h_bad_now;
    rb_cr <= c_data[8*c_last +: 8] == 8'h0d;
    rb_ls_pos <= end_ls_pos[5:0];
    rb_join <= c_join;
    rb_seq_end <= tail_seq_end;
    rb_tail_len <= co_tail[6:0];
    rb_open_phase <= open_phase;
    rb_open_slot <= open_slot;
    rb_code <= (open_phase == PH_WAIT) ? {2'd0, c_end_opk} : c_end_prefix;
    rb_bar <= c_end_bar & (open_phase == PH_FIELD);
    rb_open_n <= (open_len > 8'sd23) ? 5'd24 : open_len[4:0];
    rb_tail <= c_sp_after - end_ls_sum;
    rb_ls_sum <= end_ls_sum;
    // A carried done record keeps the prefix of its own record, so its begin
    // sum is never read.
    rb_begin <= held_field ? (x_hold[1] ? x_begin[1] : (x_hold[0] ? x_begin[0] : h_q.begin_v)) : open_sum;
    rb_swap <= end_ls_pos[0] ^ (c_splice & c_tail_len[0]);
    rb_flow <= c_flow;
    rb_dir <= c_dir;
    rb_carry_slot <= free_slot;
  end

  always_comb begin
    rb_held = waiting_t'(({$bits(waiting_t){rb_pick_w1}} & e_choice[2]) | ({$bits(waiting_t){rb_pick_w0}} & e_choice[1])
                         | ({$bits(waiting_t){rb_pick_q}} & e_choice[0]));
    rb_eng = rb_done ? rb_held.eng : rb_open_eng;
    rb_start = rb_held.start[5:0];
    rb_fsum = rb_held.fsum;
    rb_n = rb_done ? ((rb_pick_q & rb_q_bad) ? 5'd24 : rb_held.len) : rb_open_n;
    rb_phase = rb_done ? PH_FIELD : rb_open_phase;
    rb_slot = rb_done ? rb_held.slot[1:0] : rb_open_slot;
  end

  // Field length and start of the carried record, a stage ahead of stage D.
  // The record that stage D will read from the record register is the one
  // being formed in this cycle when there is one.
  logic [4:0] next_rec_n;
  logic [5:0] next_rec_fo;
  logic       next_rec_cr;
  logic [4:0] src_n;
  logic [5:0] src_fo;
  logic [15:0] next_rec_tail_sum;
  logic [15:0] rb_tail_fold;
  logic [27:0] rb_prefix_diff;
  logic [15:0] rb_prefix_fold;
  logic [15:0] rb_join_sum;
  logic [31:0] rb_tail_terms;
  logic [31:0] rb_prefix_terms;

  // A joined carry adds the tail that it took to both sums. That tail's sum
  // is read from c_tail_sum, which no later segment loads before the record
  // register has taken the new record.
  assign rb_join_sum = rb_join ? c_tail_sum : 16'd0;
  assign rb_tail_terms = ones_csa(rb_tail[15:0], {4'd0, rb_tail[27:16]}, rb_join_sum);
  assign rb_prefix_terms = ones_csa(rb_prefix_diff[15:0], {4'd0, rb_prefix_diff[27:16]}, rb_join_sum);

  // The record's folds use prefix adders, because the tail sum's fold lies
  // on the successor's path to its descriptor base.
  alg_prefix_add #(.WIDTH(16), .END_AROUND(1'b1)) u_tail_fold (
    .a        (rb_tail_terms[15:0]),
    .b        (rb_tail_terms[31:16]),
    .carry_in (1'b0),
    .sum      (rb_tail_fold),
    .carry_out()
  );

  alg_prefix_add #(.WIDTH(28)) u_prefix_diff (
    .a        (rb_begin),
    .b        (~rb_ls_sum),
    .carry_in (1'b1),
    .sum      (rb_prefix_diff),
    .carry_out()
  );

  alg_prefix_add #(.WIDTH(16), .END_AROUND(1'b1)) u_prefix_fold (
    .a        (rb_prefix_terms[15:0]),
    .b        (rb_prefix_terms[31:16]),
    .carry_in (1'b0),
    .sum      (rb_prefix_fold),
    .carry_out()
  );

  always_comb begin
    next_rec_n = rb_valid ? ((rb_phase == PH_FIELD) ? rb_n : 5'd0) : rec_reg.n;
    next_rec_fo = rb_valid ? (rb_start - rb_ls_pos) : rec_reg.fo;
    next_rec_cr = rb_valid ? rb_cr : rec_reg.tail_cr;
    next_rec_tail_sum = rb_valid ? swap_bytes(rb_tail_fold, rb_swap) : rec_reg.tail_sum;
    src_n = rec_bypass ? next_rec_n : look_rec.n;
    src_fo = rec_bypass ? next_rec_fo : look_rec.fo;
  end

  assign use_tail_d = c_go ? (dec_now & splice) : c_use_tail;
  assign tail_sum_d = (c_go & dec_now) ? (rec_bypass ? next_rec_tail_sum : look_rec.tail_sum) : c_tail_sum;

  always_ff @(posedge clk) begin
    if (c_go & dec_now) begin
      c_src_n <= src_n;
      c_resume_dist <= 8'(src_n) - 8'(bb_hdr_len[3:0]);
      {c_resume_rot, c_resume_take} <= 27'(capture_view(8'(src_n) - 8'(bb_hdr_len[3:0])));
      c_resume_lv <= len_view(8'(src_n) - 8'(bb_hdr_len[3:0]));
      c_resume_start <= {8'd0, bb_hdr_len} - {9'd0, src_n};
      c_done_start <= {8'd0, bb_hdr_len} + {8'd0, src_fo} - {7'd0, src_tail_len};
      c_src_tail_cr <= rec_bypass ? next_rec_cr : look_rec.tail_cr;
      c_tail_sum <= tail_sum_d;
      c_fp_lf <= bb_lf[bb_hdr_len[3:0]];
      c_fp_payload <= bb_payload[bb_hdr_len[3:0]];
    end
  end

  // A field that began in the tail that a joined carry took keeps its
  // prefix. When it has ended, its sum is made up as its record would have
  // left: this segment's part, the carried sum, less the prefix and less a
  // bar that ended the old tail.
  // The six terms (256 e + o as three) go through one carry-save tree and
  // one adder, because the record mux already lies in front of them.
  logic        rb_resumed;
  logic [15:0] rb_old_prefix;
  logic [31:0] rb_field_terms;
  logic [15:0] rb_field_sum;

  always_comb begin
    rb_resumed = rb_done ? rb_held.resumed : eng_resumed[rb_eng];
    rb_old_prefix = rb_done ? rb_held.fp : eng_fp[rb_eng];
    rb_field_terms = reduce_field({rb_held.resumed ? rb_held.tfp : 16'd0, rb_fsum},
                                   {(rb_held.resumed & rb_held.tfp_bar) ? ~(rb_held.bar_high ? 16'h7c00 : 16'h007c) : 16'd0,
                                    (rb_held.resumed & rb_held.tfp_sub) ? ~rb_held.fp : 16'd0});
  end

  alg_prefix_add #(.WIDTH(16), .END_AROUND(1'b1)) u_field_fold (
    .a        (rb_field_terms[15:0]),
    .b        (rb_field_terms[31:16]),
    .carry_in (1'b0),
    .sum      (rb_field_sum),
    .carry_out()
  );

  logic rec_clk;

  alg_clock_gate u_rec_gate (
    .clk    (clk),
    .enable (rb_valid),
    .scan_en(scan_en),
    .gclk   (rec_clk)
  );

  always_ff @(posedge rec_clk) begin
    rec_reg.flow <= rb_flow;
    rec_reg.dir <= rb_dir;
    rec_reg.seq_end <= rb_seq_end;
    rec_reg.tail_len <= rb_tail_len;
    rec_reg.phase <= rb_phase;
    rec_reg.slot <= rb_slot;
    rec_reg.code <= rb_code;
    rec_reg.n <= (rb_phase == PH_FIELD) ? rb_n : 5'd0;
    rec_reg.done <= rb_done;
    rec_reg.bar <= rb_bar;
    rec_reg.tail_cr <= rb_cr;
    rec_reg.fo <= rb_start - rb_ls_pos;
    rec_reg.field_sum <= swap_bytes(rb_field_sum, rb_swap);
    rec_reg.tail_sum <= swap_bytes(rb_tail_fold, rb_swap);
    rec_reg.field_prefix <= rb_resumed ? rb_old_prefix : swap_bytes(rb_prefix_fold, rb_swap);
    rec_reg.text <= eng_text[rb_eng];
  end

  logic              rec_written;
  logic [SLOT_W-1:0] rec_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      rec_written <= 1'b0;
    end else begin
      rec_written <= rb_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rb_valid) begin
      rec_slot <= rb_carry_slot;
    end
  end


  alg_carry u_carry (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .carry_age     (carry_age),
    .look_select   (look_select),
    .look_slot     (ctx_now[6:0]),
    .look_taken    (look_taken),
    .look_valid    (a_ctx[7]),
    .look_slot_a   (a_ctx[6:0]),
    .look_owner    ({a_dir, a_flow}),
    .look_seq      (look_seq),
    .look_record   (look_data),
    .look_next     (look_next),
    .look_load     (look_load),
    .look_owned    (look_owned),
    .look_seq_hit  (look_seq_hit),
    .look_seq_hit_next(look_seq_hit_next),
    .look_live     (look_live),
    .look_slot_kept(look_slot),
    .free_avail    (free_avail),
    .free_slot     (free_slot),
    .alloc         (alloc),
    .rec_wr_valid  (rec_written),
    .rec_wr_slot   (rec_slot),
    .rec_wr_data   ({{(256 - REC_W){1'b0}}, rec_reg}),
    .release_valid (slot_release),
    .release_slot  (src_carry_slot),
    .keep_valid    (slot_keep),
    .keep_slot     (c_tail_slot),
    .check_valid   (check_valid),
    .check_slot    (bb_other ? p_carry_slot : bb_ctx_other[6:0]),
    .check_owner   ({~bb_dir, bb_flow}),
    .check_drop    (check_drop),
    .age_drop      (age_drop),
    .age_slot      (age_slot)
  );

  assign ev_carry_drop = {1'b0, age_drop} + {1'b0, close_drop} + {1'b0, check_drop};

  // ---------------------------------------------------------------- stage E

  // two waiting records; the dispatch takes the first each cycle it can
  logic        e_valid [2];
  logic        e_eng [2];
  logic [2:0]  e_slot [2];
  logic [13:0] e_start [2];
  logic [4:0]  e_len [2];
  logic        e_resumed [2];
  logic [27:0] e_begin [2];
  logic [27:0] e_fsum [2];
  logic [15:0] e_fp [2];
  logic [15:0] e_tfp [2];
  logic [9:0]  e_flow [2];
  logic        e_dir [2];
  logic        e_proto [2];
  logic [6:0]  e_shift [2];
  logic [15:0] e_base [2];

  assign e_stall = e_valid[1] | (e_valid[0] & ~rec_take);

  always_ff @(posedge clk) begin
    if (reset) begin
      e_valid[0] <= 1'b0;
      e_valid[1] <= 1'b0;
    end else if (d_go) begin
      e_valid[0] <= emit[0] | emit[1] | emit[2];
      e_valid[1] <= (emit[0] & (emit[1] | emit[2])) | (emit[1] & emit[2]);
    end else if (rec_take) begin
      e_valid[0] <= e_valid[1];
      e_valid[1] <= 1'b0;
    end
  end

  // records leaving stage D
  logic         n_eng [2];
  logic [2:0]   n_slot [2];
  logic [13:0]  n_start [2];
  logic [4:0]   n_len [2];
  logic         n_resumed [2];
  logic [27:0]  n_begin [2];
  logic [27:0]  n_fsum [2];
  logic [15:0]  n_fp [2];
  logic [15:0]  n_tfp [2];
  logic         n_tfp_bar [2];
  logic [9:0]   n_flow [2];
  logic         n_dir [2];
  logic         n_proto [2];
  logic [6:0]   n_shift [2];
  logic [15:0]  n_base [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic src;
      logic now;
      logic [12:0] de;
      logic [12:0] dq;
      src = i[0];
      now = x_resumed[src] & resume & (x_eng[src] == eng_next);
      n_eng[i] = x_eng[src];
      n_slot[i] = x_slot[src];
      n_start[i] = x_start[src];
      n_len[i] = (x_long[src] | (~c_proto & c_end_bad[src])) ? 5'd24 : x_len[src][4:0];
      n_resumed[i] = x_resumed[src];
      n_begin[i] = x_begin[src];
      de = x_fsum[src][25:13];
      dq = x_fsum[src][12:0];
      n_fsum[i] = c_swap_copy[2] ? {2'd0, dq, de} : {2'd0, de, dq};
      n_fp[i] = now ? src_rec.field_prefix : eng_fp[x_eng[src]];
      n_tfp[i] = now ? src_rec.tail_sum : eng_tfp[x_eng[src]];
      n_tfp_bar[i] = now & c_bar_end & (i == 0);
      n_flow[i] = c_flow;
      n_dir[i] = c_dir;
      n_proto[i] = c_proto;
      n_shift[i] = c_splice ? c_tail_len : 7'd0;
      n_base[i] = base;
    end
  end

  // the first waiting record also takes the second when the first is taken
  logic e0_clk;
  logic e1_clk;

  alg_clock_gate u_e0_gate (
    .clk    (clk),
    .enable (d_go | rec_take),
    .scan_en(scan_en),
    .gclk   (e0_clk)
  );

  alg_clock_gate u_e1_gate (
    .clk    (clk),
    .enable (d_go),
    .scan_en(scan_en),
    .gclk   (e1_clk)
  );

  // the held record at the segment's end, for a carry of its line
  always_comb begin
    held_field = (h_valid & ~h_res) | x_hold[0] | x_hold[1];
    held_any = held_field | done_hold;
    held_slot = x_hold[1] ? x_slot[1][1:0] : (x_hold[0] ? x_slot[0][1:0] : (done_hold ? c_resume_slot : h_q.slot[1:0]));
  end

  always_comb begin
    dw.eng = eng_next;
    dw.slot = {1'b0, c_resume_slot};
    dw.start = c_done_start;
    dw.len = c_src_n;
    dw.resumed = 1'b1;
    dw.begin_v = 28'd0;
    dw.fsum = 28'd0;
    dw.fp = src_rec.field_prefix;
    dw.tfp = src_rec.field_sum;
    dw.tfp_sub = 1'b0;
    dw.tfp_bar = 1'b0;
    dw.bar_high = 1'b0;
    dw.flow = c_flow;
    dw.dir = c_dir;
    dw.proto = c_proto;
    dw.shift = c_tail_len;
    dw.base = base;
  end

  // the held record, kept with its engine's text until its line ends
  // Stage E registers every candidate of the beat anyway, so the hold only
  // sets a two-bit select that names the held one (e_cand[0] then holds the
  // done record), and h_keep takes it over at the next beat. The hold
  // decision, which comes late, then steers two flops and not the record.
  logic h_load;

  assign h_load = d_go & (x_hold[0] | x_hold[1] | done_hold);

  always_comb begin
    case (h_sel)
      2'd1: h_q = e_choice[1];
      2'd2: h_q = e_choice[2];
      2'd3: h_q = e_choice[0];
      default: h_q = h_keep;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      h_sel <= 2'd0;
    end else if (d_go) begin
      h_sel <= ~h_load ? 2'd0 : (done_hold ? 2'd3 : (x_hold[1] ? 2'd2 : 2'd1));
    end
  end

  always_ff @(posedge clk) begin
    if (d_go) begin
      if (done_hold) begin
        h_01 <= 1'b0;
        h_bad <= d_bad;
        h_sip <= 1'b0;
        h_body <= 1'b0;
        h_m1 <= 1'b0;
      end else if (x_hold[0] | x_hold[1]) begin
        h_sip <= c_proto;
        h_body <= ~(x_hold[1] ? x_slot[1][0] : x_slot[0][0]);
        h_cr <= x_hold[1] ? c_end_cr[1] : c_end_cr[0];
        h_m1 <= x_hold[1] ? x_m1[1] : x_m1[0];
        h_01 <= ~c_proto & (x_hold[1] ? c_end_chk[1] : c_end_chk[0]);
        h_bad <= 1'b0;
      end else begin
        h_01 <= 1'b0;
        h_bad <= h_bad_now;
        h_cr <= h_cr | c_cr_any;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      h_valid <= 1'b0;
    end else if (d_go) begin
      h_valid <= ((h_valid & ~h_res) | x_hold[0] | x_hold[1] | done_hold) & ~d_end;
    end
  end

  always_comb begin
    e_held = done_load ? dw : h_q;
    if (done_load ? d_bad : h_bad_now) begin
      e_held.len = 5'd24;
    end
  end

  always_comb begin
    x_w0.eng = n_eng[0];
    x_w0.slot = n_slot[0];
    x_w0.start = n_start[0];
    x_w0.len = n_len[0];
    x_w0.resumed = n_resumed[0];
    x_w0.begin_v = n_begin[0];
    x_w0.fsum = n_fsum[0];
    x_w0.fp = n_fp[0];
    x_w0.tfp = n_tfp[0];
    x_w0.tfp_sub = 1'b1;
    x_w0.tfp_bar = n_tfp_bar[0];
    x_w0.bar_high = c_tail_len[0];
    x_w0.flow = n_flow[0];
    x_w0.dir = n_dir[0];
    x_w0.proto = n_proto[0];
    x_w0.shift = n_shift[0];
    x_w0.base = n_base[0];
    x_w1.eng = n_eng[1];
    x_w1.slot = n_slot[1];
    x_w1.start = n_start[1];
    x_w1.len = n_len[1];
    x_w1.resumed = n_resumed[1];
    x_w1.begin_v = n_begin[1];
    x_w1.fsum = n_fsum[1];
    x_w1.fp = n_fp[1];
    x_w1.tfp = n_tfp[1];
    x_w1.tfp_sub = 1'b1;
    x_w1.tfp_bar = n_tfp_bar[1];
    x_w1.bar_high = c_tail_len[0];
    x_w1.flow = n_flow[1];
    x_w1.dir = n_dir[1];
    x_w1.proto = n_proto[1];
    x_w1.shift = n_shift[1];
    x_w1.base = n_base[1];
    e_eng[0] = e_q0.eng;
    e_eng[1] = e_q1.eng;
    e_slot[0] = e_q0.slot;
    e_slot[1] = e_q1.slot;
    e_start[0] = e_q0.start;
    e_start[1] = e_q1.start;
    e_len[0] = e_q0.len;
    e_len[1] = e_q1.len;
    e_resumed[0] = e_q0.resumed;
    e_resumed[1] = e_q1.resumed;
    e_begin[0] = e_q0.begin_v;
    e_begin[1] = e_q1.begin_v;
    e_fsum[0] = e_q0.fsum;
    e_fsum[1] = e_q1.fsum;
    e_fp[0] = e_q0.fp;
    e_fp[1] = e_q1.fp;
    e_tfp[0] = e_q0.tfp;
    e_tfp[1] = e_q1.tfp;
    e_flow[0] = e_q0.flow;
    e_flow[1] = e_q1.flow;
    e_dir[0] = e_q0.dir;
    e_dir[1] = e_q1.dir;
    e_proto[0] = e_q0.proto;
    e_proto[1] = e_q1.proto;
    e_shift[0] = e_q0.shift;
    e_shift[1] = e_q1.shift;
    e_base[0] = e_q0.base;
    e_base[1] = e_q1.base;
  end

  // Stage E keeps all three candidates of the beat and picks the two waiting
  // records with two small registers, so that the choice, which comes late,
  // steers four bits and not the records. The emitted records are the first
  // of the candidates, so the choice need not wait for the limit. A take
  // without a new beat moves the second pick to the first.
  always_ff @(posedge e1_clk) begin
    e_cand[0] <= e_held;
    e_cand[1] <= x_w0;
    e_cand[2] <= x_w1;
    h_keep <= h_q;
  end

  // The new records always take tfp_sub, so the candidates are read with it
  // as a constant and not from its flops.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      e_choice[k] = e_cand[k];
    end
    e_choice[1].tfp_sub = 1'b1;
    e_choice[2].tfp_sub = 1'b1;
  end

  // The first pick has a copy for each group of the record's fields, because
  // it steers every bit that the dispatch buffers, and each copy is one-hot
  // so that the record leaves through one AND-OR. Each copy has a block of
  // its own with the keep attribute, because synthesis merges equal flops.
  logic [11:0] e_pick_copy;
  waiting_t    e_q0_part [4];

  for (genvar copy = 0; copy < 4; copy++) begin : g_pick_copy
    (* keep *) always_ff @(posedge e0_clk) begin
      if (d_go) begin
        e_pick_copy[3*copy +: 3] <= {~cand[0] & ~cand[1], ~cand[0] & cand[1], cand[0]};
      end else begin
        e_pick_copy[3*copy +: 3] <= {e_pick1 == 2'd2, e_pick1 == 2'd1, 1'b0};
      end
    end
  end

  always_ff @(posedge e0_clk) begin
    if (d_go) begin
      e_pick1 <= (cand[0] & cand[1]) ? 2'd1 : 2'd2;
    end
  end

  always_comb begin
    for (int copy = 0; copy < 4; copy++) begin
      e_q0_part[copy] = waiting_t'(({$bits(waiting_t){e_pick_copy[3*copy]}} & e_choice[0])
                                  | ({$bits(waiting_t){e_pick_copy[3*copy+1]}} & e_choice[1])
                                  | ({$bits(waiting_t){e_pick_copy[3*copy+2]}} & e_choice[2]));
    end
    e_q0 = e_q0_part[0];
    e_q0.fp = e_q0_part[1].fp;
    e_q0.tfp = e_q0_part[1].tfp;
    e_q0.tfp_sub = e_q0_part[1].tfp_sub;
    e_q0.tfp_bar = e_q0_part[1].tfp_bar;
    e_q0.bar_high = e_q0_part[1].bar_high;
    e_q0.resumed = e_q0_part[1].resumed;
    e_q0.start = e_q0_part[2].start;
    e_q0.shift = e_q0_part[2].shift;
    e_q0.len = e_q0_part[2].len;
    e_q0.eng = e_q0_part[3].eng;
    e_q0.slot = e_q0_part[3].slot;
    e_q0.flow = e_q0_part[3].flow;
    e_q0.dir = e_q0_part[3].dir;
    e_q0.proto = e_q0_part[3].proto;
    e_q0.base = e_q0_part[3].base;
    e_q1 = e_choice[e_pick1];
  end

  // spliced prefix and field sum of the waiting record, folded by the dispatch
  always_comb begin
    rec_valid = e_valid[0];
    rec_out = '0;
    rec_out.kind = field_kind_e'(kind_of(e_proto[0], e_slot[0]));
    rec_out.flow = e_flow[0];
    rec_out.dir = e_dir[0];
    rec_out.offset = e_start[0][12:0] + {6'd0, e_shift[0]};
    rec_out.len = e_len[0];
    rec_out.text = eng_text[e_eng[0]];
    if (e_resumed[0]) begin
      rec_prefix = {16'd0, 12'd0, e_fp[0]};
    end else begin
      rec_prefix = {e_base[0], e_begin[0]};
    end
    rec_sum = {e_resumed[0] ? e_tfp[0] : 16'd0, e_fsum[0]};
    rec_sum_sub[15:0] = (e_resumed[0] & e_q0.tfp_sub) ? ~e_fp[0] : 16'd0;
    rec_sum_sub[31:16] = (e_resumed[0] & e_q0.tfp_bar) ? ~(e_q0.bar_high ? 16'h7c00 : 16'h007c) : 16'd0;
  end


  // The tail sum registered at the decision matches the record read in stage
  // D, and every exact load condition lies inside its clock gate's enable.
  always_ff @(posedge clk) begin
    if (~reset) begin
      assert (!(d_go & c_dec & c_splice & (c_tail_sum != src_rec.tail_sum)));
      assert (!(alloc & ~c_co_beat));
      assert (!(c_go & dec_now & bb_fp & bb_bypass & ~bb_syn & (init_miss_p == (seg_seq_c == p_seq_end))));
      assert (!(c_go & dec_now & bb_fp & ~bb_bypass & ~bb_syn & bb_ctx[7] & (init_miss_look == look_seq_hit)));
      assert (!(cl_fire & ~cl_hint));
      assert (!(c_valid & cl_new & ~c_end_cl));
      assert (first_x == ((c_resume | c_done_res) ? ~eng_next : eng_next));
      assert (open_x == (c_resume ? eng_next : eng_last));
      assert (open_len_x == open_x);
      assert (open_plain == (resume_x | eng_resumed[open_x]));
      assert (!(c_valid & x_valid[0] & (x_flags[0] != len_flags(x_len[0]))));
      assert (!(c_valid & x_valid[1] & (x_flags[1] != len_flags(x_len[1]))));
      assert (!(c_valid & x_valid[0] & (x_long[0] != (x_len[0] > 8'sd23))));
      assert (!(c_valid & c_co_beat & held_any & ~c_kw_open));
      assert (!(c_valid & ~c_proto & held_any & ((c_field_open[3:0] != 4'd0) | (c_wait_open != 2'd0))));
      assert (!(c_valid & co & held_any & (c_end_prefix != 4'd0)));
      assert (!(c_valid & (c_end_bar | (c_end_opk != 2'd0) | (c_end_prefix != 4'd0)) & c_proto));
      assert (!(c_valid & x_valid[1] & (x_long[1] != (x_len[1] > 8'sd23))));
      assert (!(d_go & (eng_start_now[0] | eng_start_now[1] | resume | done_load) & ~cap_hint));
      assert (!(d_go & x_valid[0] & x_clob[0]));
      assert (!(d_go & x_valid[1] & x_clob[1]));
      assert (!(d_go & (emit[0] & emit[1] & emit[2])));
    end
  end

endmodule
