// Delta and pinhole unit
//
// Segments are finalized in arrival order. Edit summaries are taken as they resolve
// and summed into running totals with a snapshot per record, so a segment's
// checksum and length changes are the difference of two snapshots once its
// descriptor arrives. A five-stage finalize then reads the flow entry, computes the
// Content-Length digits, translates sequence and acknowledgment numbers, writes the
// entry back and folds the checksum, while pinhole messages wait for that finalize
// to decide whether their rewrite was made.
module alg_delta
  import alg_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  input  logic                sd_valid,
  output logic                sd_ready,
  input  seg_desc_t           sd,

  input  logic [NUM_CONV-1:0] em_valid,
  output logic [NUM_CONV-1:0] em_ready,
  input  edit_meta_t          em [NUM_CONV],

  output logic                fe_rd_valid,
  output logic [FLOW_W-1:0]   fe_rd_flow,
  input  logic                fe_rd_data_valid,
  input  flow_entry_t         fe_rd_data,
  output logic                fe_wr_valid,
  output logic [FLOW_W-1:0]   fe_wr_flow,
  output flow_entry_t         fe_wr_data,

  output logic                fin_valid,
  input  logic                fin_ready,
  output fin_t                fin,
  output logic                fin_oversize,

  output logic                pinhole_valid,
  input  logic                pinhole_ready,
  output pinhole_t            pinhole,

  output logic [4:0]          field_rewritten,
  output logic [4:0]          field_unchanged,
  output logic                delta_overflow
);

  localparam int TURN_W = (NUM_CONV > 1) ? $clog2(NUM_CONV) : 1;
  localparam int FIN_DEPTH = 3;
  localparam int PIN_DEPTH = 16;
  localparam int PIN_LIMIT = 8;

  // ones' complement helpers
  function automatic logic [15:0] swap16(input logic [15:0] a);
    return {a[7:0], a[15:8]};
  endfunction

  function automatic logic [15:0] swap_if(input logic cond, input logic [15:0] a);
    return cond ? {a[7:0], a[15:8]} : a;
  endfunction

  // Ones' complement sums reduce with carry-save adders whose carry out of bit 15
  // wraps to bit 0, then one end-around-carry adder.
  function automatic logic [15:0] oc2(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[16] ? (a + b + 16'd1) : sum[15:0];
  endfunction

  function automatic logic [31:0] oc_csa(input logic [15:0] a, input logic [15:0] b,
                                         input logic [15:0] c);
    logic [15:0] sum;
    logic [15:0] carry;
    sum = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {sum, carry[14:0], carry[15]};
  endfunction

  function automatic logic [15:0] oc3(input logic [15:0] a, input logic [15:0] b,
                                      input logic [15:0] c);
    logic [31:0] level1;
    level1 = oc_csa(a, b, c);
    return oc2(level1[31:16], level1[15:0]);
  endfunction

  function automatic logic [15:0] oc4(input logic [15:0] a, input logic [15:0] b,
                                      input logic [15:0] c, input logic [15:0] d);
    logic [31:0] level1;
    logic [31:0] level2;
    level1 = oc_csa(a, b, c);
    level2 = oc_csa(level1[31:16], level1[15:0], d);
    return oc2(level2[31:16], level2[15:0]);
  endfunction

  function automatic logic [15:0] oc5(input logic [15:0] a, input logic [15:0] b,
                                      input logic [15:0] c, input logic [15:0] d,
                                      input logic [15:0] e);
    logic [31:0] level1;
    logic [31:0] level2;
    logic [31:0] level3;
    level1 = oc_csa(a, b, c);
    level2 = oc_csa(d, e, level1[31:16]);
    level3 = oc_csa(level1[15:0], level2[31:16], level2[15:0]);
    return oc2(level3[31:16], level3[15:0]);
  endfunction

  // one double-dabble step on {bcd[19:0], bin[16:0]}
  function automatic logic [36:0] dd_step(input logic [36:0] state);
    logic [36:0] s;
    s = state;
    for (int digit = 0; digit < 5; digit++) begin
      if (s[17+4*digit +: 4] >= 4'd5) begin
        s[17+4*digit +: 4] = s[17+4*digit +: 4] + 4'd3;
      end
    end
    return {s[35:0], 1'b0};
  endfunction

  function automatic logic is_pinhole_kind(input field_kind_e kind);
    return (kind == KIND_PORT) || (kind == KIND_EPRT) || (kind == KIND_PASV) ||
           (kind == KIND_EPSV) || (kind == KIND_SDP_M);
  endfunction

  // ---------------------------------------------------------------------------
  // edit summaries: taken as they resolve, summed over all records since reset

  localparam int RING = 16;

  typedef struct packed {
    logic [15:0]       sum;
    logic [9:0]        delta;
    logic [9:0]        body;
    logic [FCNT_W-1:0] changed;
  } snap_t;

  typedef struct packed {
    snap_t             snap;
    logic [OFS_W-1:0]  offset;
    logic              pin;
  } ring_t;

  logic [TURN_W-1:0]  em_turn;
  edit_meta_t         rec;
  logic               rec_take;
  logic               pin_room;
  logic [4:0]         pin_wr_ptr;
  logic [4:0]         ring_wr;
  logic [4:0]         ring_done;
  logic [4:0]         ring_base;
  ring_t              ring [RING];
  snap_t              run;
  snap_t              base;

  assign rec = em[em_turn];
  assign rec_take = em_valid[em_turn] && pin_room && ((ring_wr - ring_base) != 5'(RING));

  always_comb begin
    em_ready = '0;
    em_ready[em_turn] = rec_take;
  end

  // taken summary, summed in the next cycle
  logic               q_valid;
  logic               q_changed;
  logic               q_body;
  logic               q_pin;
  logic [5:0]         q_delta;
  logic [OFS_W-1:0]   q_offset;
  logic [15:0]        q_prefix;
  logic [15:0]        q_old_sum;
  logic [15:0]        q_new_sum;
  field_kind_e        q_kind;
  logic [31:0]        q_addr;
  logic [15:0]        q_port;
  logic [3:0]         q_pin_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      q_valid <= 1'b0;
      em_turn <= '0;
    end else begin
      q_valid <= rec_take;
      if (rec_take) begin
        em_turn <= (em_turn == TURN_W'(NUM_CONV - 1)) ? '0 : em_turn + 1'b1;
      end
    end
  end

  // The capture registers load every cycle, so the take decision reaches only valid
  // bits and pointers.
  always_ff @(posedge clk) begin
    begin
      q_changed <= rec.changed;
      q_body <= (rec.kind == KIND_SDP_C) || (rec.kind == KIND_SDP_M);
      q_pin <= rec.changed && is_pinhole_kind(rec.kind);
      q_delta <= rec.changed ? 6'({1'b0, rec.new_len} - {1'b0, rec.old_len}) : 6'd0;
      q_offset <= rec.offset;
      q_prefix <= rec.prefix;
      q_old_sum <= rec.old_sum;
      q_new_sum <= rec.new_sum;
      q_kind <= rec.kind;
      q_addr <= rec.addr;
      q_port <= rec.port;
      q_pin_slot <= pin_wr_ptr[3:0];
    end
  end

  // Each edit adds its own term, swapped by the parity of the shift of every earlier
  // edit. A segment's sum is then the difference of two snapshots, swapped back by
  // the parity at its first record.
  snap_t run_next;

  always_comb begin
    logic parity;
    logic parity_after;
    parity = run.delta[0];
    parity_after = parity ^ q_delta[0];
    run_next = run;
    if (q_valid && q_changed) begin
      run_next.sum = oc5(run.sum, swap_if(parity, q_prefix), swap_if(parity_after, ~q_prefix),
                         swap_if(parity_after, ~q_old_sum), swap_if(parity ^ q_offset[0], q_new_sum));
      run_next.delta = run.delta + 10'(signed'(q_delta));
      if (q_body) begin
        run_next.body = run.body + 10'(signed'(q_delta));
      end
      run_next.changed = run.changed + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_wr <= '0;
      ring_done <= '0;
      run <= '0;
    end else begin
      if (rec_take) begin
        ring_wr <= ring_wr + 1'b1;
      end
      if (q_valid) begin
        ring_done <= ring_done + 1'b1;
      end
      run <= run_next;
    end
  end

  always_ff @(posedge clk) begin
    if (q_valid) begin
      ring[ring_done[3:0]].snap <= run_next;
      ring[ring_done[3:0]].offset <= q_offset;
      ring[ring_done[3:0]].pin <= q_pin;
    end
  end

  // The record being summed counts as present, so a late last summary costs no cycle.
  ring_t ring_view [RING];

  always_comb begin
    for (int index = 0; index < RING; index++) begin
      ring_view[index] = ring[index];
      if (q_valid && (ring_done[3:0] == 4'(index))) begin
        ring_view[index].snap = run_next;
        ring_view[index].offset = q_offset;
        ring_view[index].pin = q_pin;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // segment extraction and finalize issue

  logic [1:0]                   fin_alloc_count;
  logic [1:0]                   fin_alloc_ptr;
  logic [4:0]                   pin_commit_ptr;
  logic [4:0]                   pin_rd_ptr;
  logic [4:0]                   pin_seg_ptr;
  logic [4:0]                   pin_committed;
  logic                         pin_push;
  logic                         issued_last;
  logic                         issue_room;
  logic                         issue;

  assign pin_committed = pin_commit_ptr - pin_rd_ptr;
  assign pin_room = (pin_wr_ptr - pin_rd_ptr) != 5'(PIN_DEPTH);
  assign pin_push = rec_take && rec.changed && is_pinhole_kind(rec.kind);

  // One finalize every two cycles keeps flow-table writes two cycles apart.
  assign issue_room = !issued_last && (fin_alloc_count != 2'(FIN_DEPTH));

  logic               acc_valid;
  seg_desc_t          acc_sd;
  logic               acc_split_valid;
  logic [FCNT_W-1:0]  acc_split;
  logic [9:0]         acc_body_delta;
  logic               acc_ready;
  logic               acc_has_pin;
  logic               acc_simple;
  logic               bypass;
  logic [FCNT_W-1:0]  split_count;

  // A segment without summaries issues straight from the descriptor. Every other
  // one is held first, so its ring lookups start from registers.
  assign acc_ready = (ring_done + {4'd0, q_valid} - ring_base) >= 5'(acc_sd.num_fields);
  assign acc_simple = !acc_sd.cl_valid;
  assign bypass = sd_valid && !acc_valid && (sd.num_fields == '0) && issue_room;
  assign issue = bypass ||
                 (acc_valid && acc_ready && (acc_simple || acc_split_valid) && issue_room &&
                  !(acc_has_pin && (pin_committed >= 5'(PIN_LIMIT))));
  assign sd_ready = !acc_valid;

  // records of the segment before its Content-Length digits, and its pinhole fields
  always_comb begin
    split_count = '0;
    acc_has_pin = 1'b0;
    for (int index = 0; index < RING; index++) begin
      logic [4:0] rel;
      rel = 5'(index) - {1'b0, ring_base[3:0]};
      rel = {1'b0, rel[3:0]};
      if ((rel < 5'(acc_sd.first_cancel)) && (ring_view[index].offset < acc_sd.cl_offset)) begin
        split_count = split_count + 1'b1;
      end
      if ((rel < 5'(acc_sd.num_fields)) && ring_view[index].pin) begin
        acc_has_pin = 1'b1;
      end
    end
  end

  // snapshots at the segment's first record, split point, end and full length
  function automatic snap_t snap_at(input logic [4:0] index, input snap_t start,
                                    input ring_t entries [RING], input logic [4:0] first);
    logic [3:0] prev;
    prev = 4'(index - 5'd1);
    return (index == first) ? start : entries[prev].snap;
  endfunction

  snap_t              snap_end;
  snap_t              snap_split;
  snap_t              snap_all;
  logic [4:0]         pin_all;
  logic [4:0]         pin_keep;

  always_comb begin
    snap_end = snap_at(ring_base + 5'(acc_sd.first_cancel), base, ring_view, ring_base);
    snap_split = snap_at(ring_base + 5'(acc_simple ? acc_sd.first_cancel : acc_split), base, ring_view, ring_base);
    snap_all = snap_at(ring_base + 5'(acc_sd.num_fields), base, ring_view, ring_base);
    pin_all = '0;
    pin_keep = '0;
    for (int index = 0; index < RING; index++) begin
      logic [4:0] rel;
      rel = 5'(index) - {1'b0, ring_base[3:0]};
      rel = {1'b0, rel[3:0]};
      if ((rel < 5'(acc_sd.num_fields)) && ring_view[index].pin) begin
        pin_all = pin_all + 1'b1;
      end
      if ((rel < 5'(acc_sd.first_cancel)) && ring_view[index].pin) begin
        pin_keep = pin_keep + 1'b1;
      end
    end
    if (bypass) begin
      snap_end = base;
      snap_split = base;
      snap_all = base;
      pin_all = '0;
      pin_keep = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      acc_valid <= 1'b0;
      acc_split_valid <= 1'b0;
    end else begin
      if (issue) begin
        acc_valid <= 1'b0;
      end else if (sd_valid && sd_ready) begin
        acc_valid <= 1'b1;
      end
      if (issue || (sd_valid && sd_ready)) begin
        acc_split_valid <= 1'b0;
      end else if (acc_valid && acc_ready) begin
        acc_split_valid <= 1'b1;
      end
    end
  end

  // The descriptor is kept one cycle past its issue, when its fields go to the queue.
  always_ff @(posedge clk) begin
    if (sd_valid && sd_ready) begin
      acc_sd <= sd;
    end
    acc_split <= split_count;
    acc_body_delta <= snap_end.body - base.body;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_base <= '0;
      base <= '0;
      pin_seg_ptr <= '0;
    end else if (issue) begin
      ring_base <= ring_base + 5'(bypass ? '0 : acc_sd.num_fields);
      base <= snap_all;
      pin_seg_ptr <= pin_seg_ptr + pin_all;
    end
  end

  seg_desc_t iss_sd;

  assign iss_sd = bypass ? sd : acc_sd;

  // recent flow-table writes
  logic                valid_hist1;
  logic [FLOW_W-1:0]   flow_hist1;
  flow_entry_t         data_hist1;
  logic                s3_write;
  logic [FLOW_W-1:0]   s3_flow;
  logic                s3_syn_noack;
  flow_entry_t         s3_entry_new;
  flow_entry_t         s1_forward;

  // ---------------------------------------------------------------------------
  // stage 0: flow-table read issued, Content-Length count, checksum partial sums

  logic                          s0_valid;
  logic [1:0]  s0_tag;
  logic [FLOW_W-1:0]             s0_flow;
  logic                          s0_dir;
  logic                          s0_malformed;
  logic                          s0_oversize;
  logic                          s0_syn_noack;
  logic                          s0_ack_flag;
  logic [31:0]                   s0_seq;
  logic [31:0]                   s0_ack;
  logic [15:0]                   s0_csum;
  logic [OFS_W-1:0]              s0_in_len;
  logic [TLEN_W-1:0]             s0_tail_in;
  logic [TLEN_W-1:0]             s0_tail_out;
  logic [15:0]                   s0_psum_orig;
  logic [15:0]                   s0_psum_spliced;
  logic                          s0_cl_valid;
  logic [2:0]                    s0_cl_len;
  logic [15:0]                   s0_cl_prefix;
  logic [15:0]                   s0_cl_sum;
  logic                          s0_cl_odd;
  logic [15:0]                   s0_sum_first;
  logic [15:0]                   s0_sum_split;
  logic [15:0]                   s0_sum_end;
  logic [9:0]                    s0_delta_first;
  logic [9:0]                    s0_delta_end;
  logic                          s0_first_parity;
  logic                          s0_split_parity;
  logic signed [17:0]            s0_cl_value;
  logic [FCNT_W-1:0]             s0_changed;
  logic [FCNT_W-1:0]             s0_fields;
  logic [4:0]                    s0_pin_start;
  logic [4:0]                    s0_pin_all;
  logic [4:0]                    s0_pin_keep;

  always_ff @(posedge clk) begin
    if (reset) begin
      s0_valid <= 1'b0;
      issued_last <= 1'b0;
      fe_rd_valid <= 1'b0;
    end else begin
      s0_valid <= issue;
      issued_last <= issue;
      fe_rd_valid <= issue && !(bypass ? sd.malformed : acc_sd.malformed);
    end
  end

  // Stage registers load every cycle, and only their valid bit follows the issue.
  always_ff @(posedge clk) begin
    fe_rd_flow <= iss_sd.flow;
    s0_tag <= fin_alloc_ptr;
    s0_flow <= iss_sd.flow;
    s0_dir <= iss_sd.dir;
    s0_malformed <= iss_sd.malformed;
    s0_oversize <= iss_sd.oversize;
    s0_syn_noack <= iss_sd.flags[FLAG_SYN] && !iss_sd.flags[FLAG_ACK];
    s0_ack_flag <= iss_sd.flags[FLAG_ACK];
    s0_seq <= iss_sd.seq;
    s0_ack <= iss_sd.ack;
    s0_csum <= iss_sd.csum;
    s0_in_len <= iss_sd.in_len;
    s0_tail_in <= iss_sd.tail_in ? iss_sd.tail_in_len : '0;
    s0_tail_out <= iss_sd.tail_out ? iss_sd.tail_out_len : '0;
    s0_psum_orig <= iss_sd.psum_orig;
    s0_psum_spliced <= iss_sd.psum_spliced;
    s0_cl_valid <= iss_sd.cl_valid;
    s0_cl_len <= iss_sd.cl_len;
    s0_cl_prefix <= iss_sd.cl_prefix;
    s0_cl_sum <= iss_sd.cl_sum;
    s0_cl_odd <= iss_sd.cl_offset[0];
    s0_sum_first <= base.sum;
    s0_sum_split <= snap_split.sum;
    s0_sum_end <= snap_end.sum;
    s0_delta_first <= base.delta;
    s0_delta_end <= snap_end.delta;
    s0_first_parity <= base.delta[0];
    s0_split_parity <= snap_split.delta[0];
    s0_cl_value <= $signed({2'b00, iss_sd.cl_value}) + (bypass ? 18'sd0 : 18'(signed'(acc_body_delta)));
    s0_changed <= snap_end.changed - base.changed;
    s0_fields <= iss_sd.num_fields;
    s0_pin_start <= pin_seg_ptr;
    s0_pin_all <= pin_all;
    s0_pin_keep <= pin_keep;
  end

  logic [2:0]         s0_digits;
  logic               s0_cl_bad;
  logic [36:0]        s0_dd;
  logic [15:0]        s0_k1;
  logic [15:0]        s0_k2;
  logic [15:0]        s0_sum_even;
  logic [15:0]        s0_sum_odd;
  logic [15:0]        s0_cl_even;
  logic [15:0]        s0_cl_odd_part;
  logic signed [12:0] s0_delta;
  logic               s0_pre_parity;

  always_comb begin
    logic [36:0] state;
    s0_cl_bad = (s0_cl_value < 0) || (s0_cl_value > 18'sd99999);
    if (s0_cl_value >= 18'sd10000) begin
      s0_digits = 3'd5;
    end else if (s0_cl_value >= 18'sd1000) begin
      s0_digits = 3'd4;
    end else if (s0_cl_value >= 18'sd100) begin
      s0_digits = 3'd3;
    end else if (s0_cl_value >= 18'sd10) begin
      s0_digits = 3'd2;
    end else begin
      s0_digits = 3'd1;
    end
    state = {20'd0, s0_cl_value[16:0]};
    for (int step = 0; step < 6; step++) begin
      state = dd_step(state);
    end
    s0_dd = state;
  end

  always_comb begin
    s0_k1 = oc4(~s0_csum, ~s0_seq[31:16], ~s0_seq[15:0], s0_ack_flag ? ~s0_ack[31:16] : 16'h0000);
    s0_k2 = oc3(s0_ack_flag ? ~s0_ack[15:0] : 16'h0000, ~{3'd0, s0_in_len}, ~s0_psum_orig);
    s0_delta = 13'(signed'(s0_delta_end - s0_delta_first));
    s0_pre_parity = s0_split_parity ^ s0_first_parity;
    s0_sum_even = swap_if(s0_first_parity, oc2(s0_sum_end, ~s0_sum_first));
    s0_sum_odd = swap_if(s0_first_parity, oc4(s0_sum_split, ~s0_sum_first,
                                               swap16(s0_sum_end), swap16(~s0_sum_split)));
    s0_cl_even = s0_cl_valid ? swap_if(s0_pre_parity, ~s0_cl_sum) : 16'h0000;
    s0_cl_odd_part = oc3(swap_if(s0_pre_parity, s0_cl_prefix),
                         swap_if(!s0_pre_parity, ~s0_cl_prefix),
                         swap_if(!s0_pre_parity, ~s0_cl_sum));
  end

  // ---------------------------------------------------------------------------
  // stage 1: total length change and the edited payload sum without the new digits

  logic                          s1_valid;
  logic [1:0]  s1_tag;
  logic [FLOW_W-1:0]             s1_flow;
  logic                          s1_dir;
  logic                          s1_malformed;
  logic                          s1_oversize;
  logic                          s1_syn_noack;
  logic                          s1_ack_flag;
  logic [31:0]                   s1_ack;
  logic [31:0]                   s1_seq_base;
  logic [OFS_W-1:0]              s1_in_len;
  logic [OFS_W-1:0]              s1_len_base;
  logic [15:0]                   s1_psum_orig;
  logic [15:0]                   s1_psum_spliced;
  logic                          s1_cl_valid;
  logic                          s1_cl_bad;
  logic [2:0]                    s1_digits;
  logic signed [3:0]             s1_cl_change;
  logic                          s1_text_odd;
  logic [36:0]                   s1_dd;
  logic [15:0]                   s1_k1;
  logic [15:0]                   s1_k2;
  logic [15:0]                   s1_sum_even;
  logic [15:0]                   s1_sum_odd;
  logic [15:0]                   s1_cl_even;
  logic [15:0]                   s1_cl_odd_part;
  logic signed [12:0]            s1_delta;
  logic [FCNT_W-1:0]             s1_changed;
  logic [FCNT_W-1:0]             s1_fields;
  logic [4:0]                    s1_pin_start;
  logic [4:0]                    s1_pin_all;
  logic [4:0]                    s1_pin_keep;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_tag <= s0_tag;
    s1_flow <= s0_flow;
    s1_dir <= s0_dir;
    s1_malformed <= s0_malformed;
    s1_oversize <= s0_oversize;
    s1_syn_noack <= s0_syn_noack;
    s1_ack_flag <= s0_ack_flag;
    s1_ack <= s0_ack;
    s1_seq_base <= s0_seq - {25'd0, s0_tail_in};
    s1_in_len <= s0_in_len;
    s1_len_base <= s0_in_len + OFS_W'(s0_tail_in) - OFS_W'(s0_tail_out);
    s1_psum_orig <= s0_psum_orig;
    s1_psum_spliced <= s0_psum_spliced;
    s1_cl_valid <= s0_cl_valid;
    s1_cl_bad <= s0_cl_valid && s0_cl_bad;
    s1_digits <= s0_digits;
    s1_cl_change <= s0_cl_valid ? ($signed({1'b0, s0_digits}) - $signed({1'b0, s0_cl_len})) : 4'sd0;
    s1_text_odd <= s0_cl_odd ^ s0_pre_parity;
    s1_dd <= s0_dd;
    s1_k1 <= s0_k1;
    s1_k2 <= s0_k2;
    s1_sum_even <= s0_sum_even;
    s1_sum_odd <= s0_sum_odd;
    s1_cl_even <= s0_cl_even;
    s1_cl_odd_part <= s0_cl_valid ? s0_cl_odd_part : 16'h0000;
    s1_delta <= s0_delta;
    s1_changed <= s0_changed;
    s1_fields <= s0_fields;
    s1_pin_start <= s0_pin_start;
    s1_pin_all <= s0_pin_all;
    s1_pin_keep <= s0_pin_keep;
  end

  logic signed [12:0] s1_total;
  logic               s1_end_parity;
  logic [15:0]        s1_payload;
  logic [36:0]        s1_dd_next;

  always_comb begin
    logic [36:0] state;
    s1_total = s1_delta + 13'(s1_cl_change);
    s1_end_parity = s1_total[0];
    if (s1_cl_change[0]) begin
      s1_payload = oc3(s1_sum_odd, swap_if(s1_end_parity, s1_psum_spliced), s1_cl_odd_part);
    end else begin
      s1_payload = oc3(s1_sum_even, swap_if(s1_end_parity, s1_psum_spliced), s1_cl_even);
    end
    state = s1_dd;
    for (int step = 0; step < 6; step++) begin
      state = dd_step(state);
    end
    s1_dd_next = state;
  end

  // ---------------------------------------------------------------------------
  // stage 2: flow entry, sequence arithmetic, sequence boundary test

  logic                          s2_valid;
  logic [1:0]  s2_tag;
  logic [FLOW_W-1:0]             s2_flow;
  logic                          s2_dir;
  logic                          s2_malformed;
  logic                          s2_oversize;
  logic                          s2_syn_noack;
  logic                          s2_ack_flag;
  logic [31:0]                   s2_ack;
  logic [31:0]                   s2_seq_base;
  logic [OFS_W-1:0]              s2_in_len;
  logic [OFS_W-1:0]              s2_len_base;
  logic [OFS_W-1:0]              s2_len_edit;
  logic [15:0]                   s2_k;
  logic [15:0]                   s2_payload;
  logic [15:0]                   s2_psum_off;
  logic [OFS_W-1:0]              s2_len_off;
  logic                          s2_cl_valid;
  logic                          s2_cl_bad;
  logic [2:0]                    s2_digits;
  logic                          s2_text_odd;
  logic [36:0]                   s2_dd;
  logic signed [12:0]            s2_total;
  logic [FCNT_W-1:0]             s2_changed;
  logic [FCNT_W-1:0]             s2_fields;
  logic [4:0]                    s2_pin_start;
  logic [4:0]                    s2_pin_all;
  logic [4:0]                    s2_pin_keep;
  flow_half_t                    s2_forward_own;
  flow_half_t                    s2_forward_other;
  // Each select is registered four times so that no copy drives more than a
  // quarter of the halves.
  (* keep *) logic [3:0]         s2_pick_forward;
  (* keep *) logic [3:0]         s2_pick_dir1;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_tag <= s1_tag;
    s2_flow <= s1_flow;
    s2_dir <= s1_dir;
    s2_malformed <= s1_malformed;
    s2_oversize <= s1_oversize;
    s2_syn_noack <= s1_syn_noack;
    s2_ack_flag <= s1_ack_flag;
    s2_ack <= s1_ack;
    s2_seq_base <= s1_seq_base;
    s2_in_len <= s1_in_len;
    s2_len_base <= s1_len_base;
    s2_len_edit <= s1_len_base + OFS_W'(s1_total);
    s2_k <= oc2(s1_k1, s1_k2);
    s2_payload <= s1_payload;
    s2_psum_off <= s1_oversize ? s1_psum_orig : s1_psum_spliced;
    s2_len_off <= s1_oversize ? s1_in_len : s1_len_base;
    s2_cl_valid <= s1_cl_valid;
    s2_cl_bad <= s1_cl_bad;
    s2_digits <= s1_digits;
    s2_text_odd <= s1_text_odd;
    s2_dd <= s1_dd_next;
    s2_total <= s1_total;
    s2_changed <= s1_changed;
    s2_fields <= s1_fields;
    s2_pin_start <= s1_pin_start;
    s2_pin_all <= s1_pin_all;
    s2_pin_keep <= s1_pin_keep;
    // The youngest write that the flow unit has not yet seen when this read reaches
    // it is picked a cycle early, so that one select remains on the read data.
    s2_pick_forward <= {4{(s3_write && (s3_flow == s1_flow)) || (fe_wr_valid && (fe_wr_flow == s1_flow)) ||
                          (valid_hist1 && (flow_hist1 == s1_flow))}};
    s2_pick_dir1 <= {4{s1_dir}};
    s2_forward_own <= s1_dir ? s1_forward.dir1 : s1_forward.dir0;
    s2_forward_other <= s1_dir ? s1_forward.dir0 : s1_forward.dir1;
  end

  // The youngest write that the flow unit has not yet seen when this read reaches
  // it is picked a cycle early, so that one select remains on the read data.
  always_comb begin
    if (s3_write && (s3_flow == s1_flow)) begin
      s1_forward = s3_syn_noack ? '0 : s3_entry_new;
    end else if (fe_wr_valid && (fe_wr_flow == s1_flow)) begin
      s1_forward = fe_wr_data;
    end else begin
      s1_forward = data_hist1;
    end
  end

  // flow entry with the writes that the flow unit cannot have seen yet
  flow_half_t          s2_half_own;
  flow_half_t          s2_half_other;

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      logic [15:0] own;
      logic [15:0] other;
      if (s2_pick_forward[part]) begin
        own = s2_forward_own[16*part +: 16];
        other = s2_forward_other[16*part +: 16];
      end else if (s2_pick_dir1[part]) begin
        own = fe_rd_data.dir1[16*part +: 16];
        other = fe_rd_data.dir0[16*part +: 16];
      end else begin
        own = fe_rd_data.dir0[16*part +: 16];
        other = fe_rd_data.dir1[16*part +: 16];
      end
      s2_half_own[16*part +: 16] = own;
      s2_half_other[16*part +: 16] = other;
    end
    if (s2_syn_noack) begin
      s2_half_own = '0;
      s2_half_other = '0;
    end
  end

  logic signed [31:0] s2_da_own;
  logic signed [31:0] s2_ch_own;
  logic signed [31:0] s2_da_other;
  logic signed [31:0] s2_ch_other;
  logic signed [20:0] s2_new_after;
  logic signed [20:0] s2_new_before;
  logic               s2_after_own;
  flow_half_t         s2_half_new;
  flow_entry_t        s2_entry_new;
  logic [31:0]        s2_seq_after;
  logic [31:0]        s2_seq_before;
  logic [31:0]        s2_ack_after;
  logic [31:0]        s2_ack_before;

  assign s2_da_own = 32'(s2_half_own.delta_after);
  assign s2_ch_own = 32'(s2_half_own.change);
  assign s2_da_other = 32'(s2_half_other.delta_after);
  assign s2_ch_other = 32'(s2_half_other.change);

  (* keep_hierarchy *)
  alg_boundary_test u_seq_test (
    .value      (s2_seq_base),
    .boundary   (s2_half_own.boundary),
    .change_zero(s2_half_own.change == 12'sd0),
    .after      (s2_after_own)
  );

  always_comb begin
    s2_seq_after = s2_seq_base + s2_da_own;
    s2_seq_before = s2_seq_base + s2_da_own - s2_ch_own;
    s2_ack_after = s2_ack - s2_da_other;
    s2_ack_before = s2_ack - s2_da_other + s2_ch_other;
    s2_new_after = 21'(s2_half_own.delta_after) + 21'(s2_total);
    s2_new_before = 21'(s2_half_own.delta_after) - 21'(s2_half_own.change) + 21'(s2_total);
    s2_half_new.boundary = s2_seq_base + 32'd1;
    s2_half_new.delta_after = s2_new_after[19:0];
    s2_half_new.change = s2_total[11:0];
    if (s2_dir) begin
      s2_entry_new = {s2_half_new, s2_half_other};
    end else begin
      s2_entry_new = {s2_half_other, s2_half_new};
    end
  end

  logic [36:0] s2_dd_next;

  always_comb begin
    logic [36:0] state;
    state = s2_dd;
    for (int step = 0; step < 5; step++) begin
      state = dd_step(state);
    end
    s2_dd_next = state;
  end

  // ---------------------------------------------------------------------------
  // stage 3: acknowledgment boundary test, decisions, write-back

  logic                          s3_valid;
  logic [1:0]  s3_tag;
  logic                          s3_dir;
  logic                          s3_malformed;
  logic                          s3_oversize;
  logic                          s3_ack_flag;
  logic [31:0]                   s3_ack;
  logic [31:0]                   s3_ack_after;
  logic [31:0]                   s3_ack_before;
  logic [31:0]                   s3_boundary_other;
  logic                          s3_change_zero_other;
  logic [31:0]                   s3_seq_out;
  logic                          s3_after_own;
  logic                          s3_ovf;
  logic [OFS_W-1:0]              s3_in_len;
  logic [OFS_W-1:0]              s3_len_base;
  logic [OFS_W-1:0]              s3_len_edit;
  logic [15:0]                   s3_sum_on;
  logic [15:0]                   s3_sum_off;
  logic                          s3_cl_valid;
  logic                          s3_cl_bad;
  logic [2:0]                    s3_digits;
  logic                          s3_text_odd;
  logic [19:0]                   s3_bcd;
  logic signed [12:0]            s3_total;
  logic [FCNT_W-1:0]             s3_changed;
  logic [FCNT_W-1:0]             s3_fields;
  logic [4:0]                    s3_pin_start;
  logic [4:0]                    s3_pin_all;
  logic [4:0]                    s3_pin_keep;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_tag <= s2_tag;
    s3_flow <= s2_flow;
    s3_dir <= s2_dir;
    s3_malformed <= s2_malformed;
    s3_oversize <= s2_oversize;
    s3_syn_noack <= s2_syn_noack;
    s3_ack_flag <= s2_ack_flag;
    s3_ack <= s2_ack;
    s3_ack_after <= s2_ack_after;
    s3_ack_before <= s2_ack_before;
    s3_boundary_other <= s2_half_other.boundary;
    s3_change_zero_other <= (s2_half_other.change == 12'sd0);
    s3_seq_out <= s2_after_own ? s2_seq_after : s2_seq_before;
    s3_after_own <= s2_after_own;
    s3_ovf <= (s2_after_own ? (s2_new_after[20] != s2_new_after[19]) : (s2_new_before[20] != s2_new_before[19])) ||
              (s2_total > 13'sd2047) || (s2_total < -13'sd2048);
    s3_entry_new <= s2_entry_new;
    s3_in_len <= s2_in_len;
    s3_len_base <= s2_len_base;
    s3_len_edit <= s2_len_edit;
    s3_sum_on <= oc3(s2_k, {3'd0, s2_len_edit}, s2_payload);
    s3_sum_off <= oc3(s2_k, {3'd0, s2_len_off}, s2_psum_off);
    s3_cl_valid <= s2_cl_valid;
    s3_cl_bad <= s2_cl_bad;
    s3_digits <= s2_digits;
    s3_text_odd <= s2_text_odd;
    s3_bcd <= s2_dd_next[36:17];
    s3_total <= s2_total;
    s3_changed <= s2_changed;
    s3_fields <= s2_fields;
    s3_pin_start <= s2_pin_start;
    s3_pin_all <= s2_pin_all;
    s3_pin_keep <= s2_pin_keep;
  end

  logic        s3_after_other;
  logic [31:0] s3_ack_out;
  logic        s3_edits_on;
  logic [39:0] s3_cl_text;
  logic [15:0] s3_text_sum;
  logic [15:0] s3_sum;

  (* keep_hierarchy *)
  alg_boundary_test u_ack_test (
    .value      (s3_ack_before),
    .boundary   (s3_boundary_other),
    .change_zero(s3_change_zero_other),
    .after      (s3_after_other)
  );

  // new digits, most significant first, left-aligned in the text
  always_comb begin
    logic [7:0] digit_char [5];
    for (int digit = 0; digit < 5; digit++) begin
      digit_char[digit] = {4'h3, s3_bcd[4*digit +: 4]};
    end
    s3_cl_text = '0;
    for (int position = 0; position < 5; position++) begin
      if (position < int'(s3_digits)) begin
        s3_cl_text[8*position +: 8] = digit_char[int'(s3_digits) - 1 - position];
      end
    end
    s3_text_sum = oc3({s3_cl_text[7:0], s3_cl_text[15:8]},
                      {s3_cl_text[23:16], s3_cl_text[31:24]},
                      {s3_cl_text[39:32], 8'h00});
  end

  always_comb begin
    s3_ack_out = s3_ack;
    if (s3_ack_flag) begin
      s3_ack_out = s3_after_other ? s3_ack_after : s3_ack_before;
    end
    s3_edits_on = !s3_malformed && !s3_oversize && !s3_syn_noack && !s3_cl_bad && !s3_ovf;
    if (s3_edits_on) begin
      s3_sum = s3_cl_valid ? oc2(s3_sum_on, swap_if(s3_text_odd, s3_text_sum)) : s3_sum_on;
    end else begin
      s3_sum = s3_sum_off;
    end
    s3_write = s3_valid && !s3_malformed && !s3_oversize &&
               (s3_syn_noack || (s3_edits_on && (s3_total != 13'sd0) && s3_after_own));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fe_wr_valid <= 1'b0;
      valid_hist1 <= 1'b0;
    end else begin
      fe_wr_valid <= s3_write;
      valid_hist1 <= fe_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    fe_wr_flow <= s3_flow;
    fe_wr_data <= s3_syn_noack ? '0 : s3_entry_new;
    flow_hist1 <= fe_wr_flow;
    data_hist1 <= fe_wr_data;
  end

  // events
  always_ff @(posedge clk) begin
    if (reset) begin
      field_rewritten <= '0;
      field_unchanged <= '0;
      delta_overflow <= 1'b0;
    end else begin
      field_rewritten <= (s3_valid && s3_edits_on) ? 5'(s3_changed) : 5'd0;
      field_unchanged <= s3_valid ? (5'(s3_fields) - ((s3_edits_on) ? 5'(s3_changed) : 5'd0)) : 5'd0;
      delta_overflow <= s3_valid && !s3_malformed && !s3_oversize && !s3_syn_noack &&
                        (s3_ovf || s3_cl_bad);
    end
  end

  // ---------------------------------------------------------------------------
  // stage 4: checksum fold

  logic                          s4_valid;
  logic [1:0]  s4_tag;
  logic                          s4_ack_flag;
  logic [31:0]                   s4_seq;
  logic [31:0]                   s4_ack;
  logic [15:0]                   s4_sum;
  logic [OFS_W-1:0]              s4_out_len;
  logic                          s4_edits_on;
  logic                          s4_cl_valid;
  logic [2:0]                    s4_digits;
  logic [39:0]                   s4_cl_text;

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_tag <= s3_tag;
    s4_ack_flag <= s3_ack_flag;
    s4_seq <= s3_seq_out;
    s4_ack <= s3_ack_out;
    s4_sum <= s3_sum;
    if (s3_malformed || s3_oversize) begin
      s4_out_len <= s3_in_len;
    end else begin
      s4_out_len <= s3_edits_on ? s3_len_edit : s3_len_base;
    end
    s4_edits_on <= s3_edits_on;
    s4_cl_valid <= s3_cl_valid && s3_edits_on;
    s4_digits <= s3_digits;
    s4_cl_text <= s3_cl_text;
  end

  logic [15:0] s4_csum;

  assign s4_csum = ~oc5(s4_sum, s4_seq[31:16], s4_seq[15:0],
                        s4_ack_flag ? s4_ack[31:16] : 16'h0000,
                        s4_ack_flag ? s4_ack[15:0] : 16'h0000);

  // ---------------------------------------------------------------------------
  // finalized queue, allocated at issue and completed by stage 4

  fin_t                          fin_mem [FIN_DEPTH];
  logic [FIN_DEPTH-1:0]          fin_done;
  logic [FIN_DEPTH-1:0]          fin_big;
  logic [1:0]  fin_head;
  logic                          fin_pop;

  // The entry at the head can leave in the cycle stage 4 completes it.
  logic fin_now;

  assign fin_now = s4_valid && (s4_tag == fin_head);

  always_comb begin
    fin = fin_mem[fin_head];
    if (fin_now) begin
      fin.out_len = s4_out_len;
      fin.seq = s4_seq;
      fin.ack = s4_ack;
      fin.csum = s4_csum;
      fin.edits_on = s4_edits_on;
      fin.cl_valid = s4_cl_valid;
      fin.cl_new_len = s4_digits;
      fin.cl_text = s4_cl_text;
    end
  end

  assign fin_oversize = fin_big[fin_head];
  assign fin_valid = (fin_alloc_count != '0) && (fin_done[fin_head] || fin_now);
  assign fin_pop = fin_valid && fin_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      fin_alloc_count <= '0;
      fin_alloc_ptr <= '0;
      fin_head <= '0;
      fin_done <= '0;
    end else begin
      fin_alloc_count <= fin_alloc_count + {1'b0, issue} - {1'b0, fin_pop};
      if (issue) begin
        fin_alloc_ptr <= (fin_alloc_ptr == 2'(FIN_DEPTH - 1)) ? 2'd0 : fin_alloc_ptr + 1'b1;
        fin_done[fin_alloc_ptr] <= 1'b0;
      end
      if (s4_valid) begin
        fin_done[s4_tag] <= 1'b1;
      end
      if (fin_pop) begin
        fin_head <= (fin_head == 2'(FIN_DEPTH - 1)) ? 2'd0 : fin_head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s0_valid) begin
      fin_mem[s0_tag].flow <= acc_sd.flow;
      fin_mem[s0_tag].dir <= acc_sd.dir;
      fin_mem[s0_tag].proto <= acc_sd.proto;
      fin_mem[s0_tag].base_word <= acc_sd.base_word;
      fin_mem[s0_tag].in_len <= acc_sd.in_len;
      fin_mem[s0_tag].hdr_len <= acc_sd.hdr_len;
      fin_mem[s0_tag].num_fields <= acc_sd.num_fields;
      fin_mem[s0_tag].first_cancel <= acc_sd.first_cancel;
      fin_mem[s0_tag].tail_in <= acc_sd.tail_in;
      fin_mem[s0_tag].tail_in_slot <= acc_sd.tail_in_slot;
      fin_mem[s0_tag].tail_in_len <= acc_sd.tail_in_len;
      fin_mem[s0_tag].tail_out <= acc_sd.tail_out;
      fin_mem[s0_tag].tail_out_slot <= acc_sd.tail_out_slot;
      fin_mem[s0_tag].tail_out_len <= acc_sd.tail_out_len;
      fin_mem[s0_tag].cl_offset <= acc_sd.cl_offset;
      fin_mem[s0_tag].cl_old_len <= acc_sd.cl_len;
      fin_mem[s0_tag].passthrough <= acc_sd.malformed;
      fin_big[s0_tag] <= acc_sd.oversize;
    end
    if (s4_valid) begin
      fin_mem[s4_tag].out_len <= s4_out_len;
      fin_mem[s4_tag].seq <= s4_seq;
      fin_mem[s4_tag].ack <= s4_ack;
      fin_mem[s4_tag].csum <= s4_csum;
      fin_mem[s4_tag].edits_on <= s4_edits_on;
      fin_mem[s4_tag].cl_valid <= s4_cl_valid;
      fin_mem[s4_tag].cl_new_len <= s4_digits;
      fin_mem[s4_tag].cl_text <= s4_cl_text;
    end
  end

  // ---------------------------------------------------------------------------
  // pinhole queue: written as summaries arrive, released or dropped by stage 3

  pinhole_t              pin_mem [PIN_DEPTH];
  logic [PIN_DEPTH-1:0]  pin_drop;
  logic                  pin_head_valid;
  logic                  pin_take;

  assign pin_head_valid = (pin_rd_ptr != pin_commit_ptr);
  assign pin_take = pin_head_valid && (pin_drop[pin_rd_ptr[3:0]] || !pinhole_valid || pinhole_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_wr_ptr <= '0;
      pin_commit_ptr <= '0;
      pin_rd_ptr <= '0;
      pinhole_valid <= 1'b0;
    end else begin
      if (pin_push) begin
        pin_wr_ptr <= pin_wr_ptr + 1'b1;
      end
      if (s3_valid) begin
        pin_commit_ptr <= s3_pin_start + s3_pin_all;
      end
      if (pin_take) begin
        pin_rd_ptr <= pin_rd_ptr + 1'b1;
      end
      if (pin_take && !pin_drop[pin_rd_ptr[3:0]]) begin
        pinhole_valid <= 1'b1;
      end else if (pinhole_ready) begin
        pinhole_valid <= 1'b0;
      end
    end
  end

  // The segment of a message is known only at its finalize, which also decides
  // whether it is sent.
  always_ff @(posedge clk) begin
    if (q_valid && q_pin) begin
      pin_mem[q_pin_slot].kind <= q_kind;
      pin_mem[q_pin_slot].addr <= q_addr;
      pin_mem[q_pin_slot].port <= q_port;
    end
    if (s3_valid) begin
      for (int entry = 0; entry < PIN_DEPTH; entry++) begin
        logic [4:0] rel;
        rel = {1'b0, 4'(entry) - s3_pin_start[3:0]};
        if (rel < s3_pin_all) begin
          pin_drop[entry] <= !s3_edits_on || (rel >= s3_pin_keep);
          pin_mem[entry].flow <= s3_flow;
          pin_mem[entry].dir <= s3_dir;
        end
      end
    end
    if (pin_take && !pin_drop[pin_rd_ptr[3:0]]) begin
      pinhole <= pin_mem[pin_rd_ptr[3:0]];
    end
  end

  // The flow unit answers every read two cycles later.
  always_ff @(posedge clk) begin
    if (!reset && s2_valid && !s2_malformed) begin
      assert (fe_rd_data_valid);
    end
  end

endmodule
