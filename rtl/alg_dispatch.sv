// The dispatch hands record n to converter n mod NUM_CONV, and lets a
// segment's descriptor go only once every record counted in it has been
// handed on. A Content-Length value that converts after its segment has
// closed is written into the descriptor wherever it waits then, which can
// be the delta unit's register. Records wait in the scanner's last stage,
// which stops the scanner while the buffer is full. Records and descriptors
// both leave from registers, and their ones' complement sums are folded on
// the way.
module alg_dispatch
  import alg_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // the scanner's oldest waiting record, and whether it was taken
  input  logic                rec_valid,
  input  field_rec_t          rec_in,
  input  logic [43:0]         rec_prefix,
  input  logic [43:0]         rec_sum,
  input  logic [31:0]         rec_sum_sub,
  output logic                rec_take,

  // descriptors, with the count of records emitted up to their segment; the
  // late fields of desc_in (tail_out, first_cancel and the Content-Length
  // flag, offset and length) and desc_fc_mode belong to the previous cycle's
  // push, and the Content-Length value and sums with desc_cl_ok to the push
  // whose desc_cl_delay ends in this cycle
  input  logic                desc_push,
  input  seg_desc_t           desc_in,
  input  logic [27:0]         desc_st_raw,
  input  logic [27:0]         desc_sp_line,
  input  logic [27:0]         desc_sp_all,
  input  logic [15:0]         desc_sp_base,
  input  logic [7:0]          desc_records,
  input  logic [1:0]          desc_fc_mode,
  input  logic [1:0]          desc_extra,
  input  logic [1:0]          desc_extra_m1,
  input  logic [1:0]          desc_cl_delay,
  input  logic                desc_cl_ok,
  output logic                desc_full,

  output logic [NUM_CONV-1:0] fr_valid,
  input  logic [NUM_CONV-1:0] fr_ready,
  output field_rec_t          fr_rec [NUM_CONV],

  output logic                sd_valid,
  input  logic                sd_ready,
  output seg_desc_t           sd,
  output logic                sd_cl_due
);

  localparam int TURN_W = (NUM_CONV > 4) ? 3 : ((NUM_CONV > 2) ? 2 : 1);

  // A record's sums are reduced to a carry and a sum word as the record
  // enters the buffer (ones_csa and reduce_field in alg_pkg), and added on the
  // way into a converter's output register, which keeps the adder off the
  // scanner's path.
  // prefix: a 28-bit binary sum plus a 16-bit sum, given as {sum16, binary28}
  function automatic logic [31:0] reduce_prefix(input logic [43:0] x);
    return ones_csa(x[15:0], {4'd0, x[27:16]}, x[43:28]);
  endfunction

  // Output buffer of NB records in record order, NB = 4 when P divides 4.
  // Record n sits in entry n mod NB, and converter c takes its records from
  // entries c, c + P, ... in turn, so a converter that is slow to take one
  // record does not hold the records of the others. A record moves from its
  // entry into its converter's output register, and counts as handed once
  // every older one has been taken from there. The scanner's record is taken
  // only while an entry is free at the start of the cycle, so the converters'
  // ready signals stay off the scanner's stall.
  localparam int NB = ((4 % NUM_CONV) == 0) ? 4 : NUM_CONV;
  localparam int NB_W = (NB > 4) ? 3 : 2;

  typedef struct packed {
    field_rec_t  rec;
    logic [15:0] prefix_carry;
    logic [15:0] fsum_carry;
  } entry_t;

  logic [NB-1:0]       b_valid;
  logic [NB-1:0]       b_sent;
  logic [NB-1:0]       b_done;
  entry_t              b_rec [NB];
  logic [NB_W-1:0]     b_head;
  logic [NB_W-1:0]     b_tail;
  logic [NB_W:0]       b_count;
  logic [NB_W-1:0]     c_ptr [NUM_CONV];
  logic [NB_W-1:0]     out_idx [NUM_CONV];
  logic [NUM_CONV-1:0] take_c;
  logic [NUM_CONV-1:0] load_c;
  logic [7:0]          handed;
  logic                adv1;
  logic                adv2;

  function automatic logic [NB_W-1:0] nb_next(input logic [NB_W-1:0] x, input int step);
    return NB_W'((int'(x) + step) % NB);
  endfunction

  // The full flag is registered from the count of the next cycle, because
  // the take is the scanner's stall and reaches all of its stages. The take
  // that leaves for the scanner has a full flag of its own, kept apart from
  // the one that steers the buffer, so the stall starts from a lightly
  // loaded flop. Both have the keep attribute and a block of their own,
  // because synthesis merges equal flops.
  (* keep *) logic rec_full;
  (* keep *) logic rec_full_stall;
  logic            buffer_take;
  logic [NB_W:0]   b_count_next;

  assign rec_take = rec_valid & ~rec_full_stall;
  assign buffer_take = rec_valid & ~rec_full;
  assign b_count_next = b_count + {{NB_W{1'b0}}, buffer_take} - {{NB_W{1'b0}}, adv1} - {{NB_W{1'b0}}, adv2};

  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      rec_full <= 1'b0;
    end else begin
      rec_full <= b_count_next >= (NB_W+1)'(NB);
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      rec_full_stall <= 1'b0;
    end else begin
      rec_full_stall <= b_count_next >= (NB_W+1)'(NB);
    end
  end

  // checks start once a reset has been seen
  logic checking;

  always_ff @(posedge clk) begin
    checking <= checking | reset;
  end

  always_comb begin
    for (int c = 0; c < NUM_CONV; c++) begin
      take_c[c] = fr_valid[c] & fr_ready[c];
      load_c[c] = b_valid[c_ptr[c]] & ~b_sent[c_ptr[c]] & (~fr_valid[c] | fr_ready[c]);
    end
    // the oldest entries leave once taken, two at most a cycle
    adv1 = b_valid[b_head] & b_done[b_head];
    adv2 = adv1 & b_valid[nb_next(b_head, 1)] & b_done[nb_next(b_head, 1)];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      b_valid <= '0;
      b_sent <= '0;
      b_done <= '0;
      b_head <= '0;
      b_tail <= '0;
      b_count <= '0;
      handed <= 8'd0;
      fr_valid <= '0;
      for (int c = 0; c < NUM_CONV; c++) begin
        c_ptr[c] <= NB_W'(c % NB);
        out_idx[c] <= NB_W'(c % NB);
      end
    end else begin
      for (int c = 0; c < NUM_CONV; c++) begin
        if (take_c[c]) begin
          b_done[out_idx[c]] <= 1'b1;
        end
        if (load_c[c]) begin
          b_sent[c_ptr[c]] <= 1'b1;
          out_idx[c] <= c_ptr[c];
          c_ptr[c] <= nb_next(c_ptr[c], NUM_CONV);
        end
        fr_valid[c] <= load_c[c] | (fr_valid[c] & ~fr_ready[c]);
      end
      if (adv1) begin
        b_valid[b_head] <= 1'b0;
        b_sent[b_head] <= 1'b0;
        b_done[b_head] <= 1'b0;
      end
      if (adv2) begin
        b_valid[nb_next(b_head, 1)] <= 1'b0;
        b_sent[nb_next(b_head, 1)] <= 1'b0;
        b_done[nb_next(b_head, 1)] <= 1'b0;
      end
      if (buffer_take) begin
        b_valid[b_tail] <= 1'b1;
        b_tail <= nb_next(b_tail, 1);
      end
      b_head <= adv2 ? nb_next(b_head, 2) : (adv1 ? nb_next(b_head, 1) : b_head);
      b_count <= b_count_next;
      handed <= handed + {7'd0, adv1} + {7'd0, adv2};
    end
  end

  entry_t in_entry;

  always_comb begin
    in_entry.rec = rec_in;
    {in_entry.prefix_carry, in_entry.rec.prefix} = reduce_prefix(rec_prefix);
    {in_entry.fsum_carry, in_entry.rec.fsum} = reduce_field(rec_sum, rec_sum_sub);
  end

  for (genvar k = 0; k < NB; k++) begin : g_buf
    logic e_clk;

    alg_clock_gate u_gate (
      .clk    (clk),
      .enable (buffer_take & (b_tail == NB_W'(k))),
      .scan_en(scan_en),
      .gclk   (e_clk)
    );

    entry_t q;

    always_ff @(posedge e_clk) begin
      q <= in_entry;
    end

    assign b_rec[k] = q;
  end

  // Each entry's sums are finished where the entry sits, and a converter's
  // pointer only picks the finished record, because the pointer steers every
  // bit of it.
  field_rec_t b_done_rec [NB];

  for (genvar k = 0; k < NB; k++) begin : g_done
    logic [15:0] prefix;
    logic [15:0] fsum;

    alg_prefix_add #(.WIDTH(16), .END_AROUND(1'b1)) u_prefix_add (
      .a        (b_rec[k].rec.prefix),
      .b        (b_rec[k].prefix_carry),
      .carry_in (1'b0),
      .sum      (prefix),
      .carry_out()
    );

    alg_prefix_add #(.WIDTH(16), .END_AROUND(1'b1)) u_fsum_add (
      .a        (b_rec[k].rec.fsum),
      .b        (b_rec[k].fsum_carry),
      .carry_in (1'b0),
      .sum      (fsum),
      .carry_out()
    );

    always_comb begin
      b_done_rec[k] = b_rec[k].rec;
      b_done_rec[k].prefix = prefix;
      b_done_rec[k].fsum = fsum;
    end
  end

  // converter output registers
  // The pick of each converter is a one-hot copy of its pointer, in kept
  // copies that each steer a share of the record bits.
  localparam int OUT_COPIES = 4;

  function automatic logic [NB-1:0] pick_step(input logic [NB-1:0] hot);
    logic [NB-1:0] out;
    for (int k = 0; k < NB; k++) begin
      out[(k + NUM_CONV) % NB] = hot[k];
    end
    return out;
  endfunction

  for (genvar c = 0; c < NUM_CONV; c++) begin : g_out
    logic       o_clk;
    field_rec_t next_rec;
    field_rec_t q;
    (* keep *) logic [OUT_COPIES*NB-1:0] pick;

    alg_clock_gate u_gate (
      .clk    (clk),
      .enable (load_c[c]),
      .scan_en(scan_en),
      .gclk   (o_clk)
    );

    for (genvar copy = 0; copy < OUT_COPIES; copy++) begin : g_pick
      (* keep *) always_ff @(posedge clk) begin
        if (reset) begin
          pick[copy*NB +: NB] <= NB'(1) << (c % NB);
        end else if (load_c[c]) begin
          pick[copy*NB +: NB] <= pick_step(pick[copy*NB +: NB]);
        end
      end
    end

    always_comb begin
      for (int index = 0; index < $bits(field_rec_t); index++) begin
        logic bit_value;
        bit_value = 1'b0;
        for (int k = 0; k < NB; k++) begin
          bit_value = bit_value | (pick[(index % OUT_COPIES)*NB + k] & b_done_rec[k][index]);
        end
        next_rec[index] = bit_value;
      end
    end

    always_ff @(posedge clk) begin
      if (~reset & checking) begin
        for (int copy = 0; copy < OUT_COPIES; copy++) begin
          assert (pick[copy*NB +: NB] == (NB'(1) << c_ptr[c]));
        end
      end
    end

    always_ff @(posedge o_clk) begin
      q <= next_rec;
    end

    assign fr_rec[c] = q;
  end

  // Descriptor queue with its oldest descriptor in an output register that
  // drives sd. A descriptor is pushed with the record counts from before its
  // last beat, and that beat's records are added in the next cycle. The late
  // fields (tail_out, first_cancel and the Content-Length flag, offset and
  // length) come from the scanner's registers in the cycle after the push,
  // and the payload sums from the fold registers here.
  //
  // A descriptor that finds the output register free and nothing older goes
  // straight into it, and its late fields and counts are completed there in
  // the next cycle. In that cycle sd shows the late fields straight from
  // their registers, and sd_valid is held low while the last beat's
  // records are outstanding. Any other descriptor waits a cycle in a holding
  // register and then moves into the output register or the queue, or stays
  // while the queue is full.
  //
  // A segment can close before its Content-Length value has converted, and
  // desc_cl_delay then gives the cycles until the scanner's conversion
  // registers hold it, two at most. The descriptor does not wait for the
  // value. It takes it where it is in that cycle, and each place keeps a
  // one-hot count of the cycles left, shifted every cycle and handed on with
  // the descriptor, so that the arrival is a flop. A descriptor that goes
  // straight into the output register and on at once is in the delta unit's
  // register when its value arrives. sd_cl_due tells the delta unit so as it
  // takes the descriptor, and sd carries the value in the next cycle. The
  // delta unit issues a Content-Length segment no sooner than a cycle after
  // it takes it, so the value is always there.
  localparam int DQ = 7;
  localparam int STORE = DQ - 2;
  localparam int DQ_W = 3;
  localparam int PICK_COPIES = 4;

  typedef struct packed {
    seg_desc_t  desc;
    logic [7:0] records;
  } queued_t;

  // last beat's records added to a descriptor's counts
  function automatic queued_t add_extra(input queued_t entry, input logic [1:0] mode, input logic [1:0] extra,
                                        input logic [1:0] extra_m1);
    queued_t out;
    out = entry;
    out.desc.num_fields = entry.desc.num_fields + {3'd0, extra};
    if (mode == 2'd1) begin
      out.desc.first_cancel = entry.desc.first_cancel + {3'd0, extra};
    end else if (mode == 2'd2) begin
      out.desc.first_cancel = entry.desc.first_cancel + {3'd0, extra_m1};
    end
    out.records = entry.records + {6'd0, extra};
    return out;
  endfunction

  // The payload sums of a push are folded into registers, both spliced sums
  // because the trim flag comes late. The flag picks one in the next cycle.
  logic [15:0] psum_orig_q;
  logic [15:0] psum_line_q;
  logic [15:0] psum_all_q;
  seg_desc_t   late_desc;

  logic [31:0] line_step;
  logic [31:0] all_step;

  assign line_step = ones_csa(desc_sp_line[15:0], {4'd0, desc_sp_line[27:16]}, desc_sp_base);
  assign all_step = ones_csa(desc_sp_all[15:0], {4'd0, desc_sp_all[27:16]}, desc_sp_base);

  logic [15:0] psum_orig;
  logic [15:0] psum_line;
  logic [15:0] psum_all;

  alg_prefix_add #(.WIDTH(16), .END_AROUND(1'b1)) u_orig_add (
    .a        (desc_st_raw[15:0]),
    .b        ({4'd0, desc_st_raw[27:16]}),
    .carry_in (1'b0),
    .sum      (psum_orig),
    .carry_out()
  );

  alg_prefix_add #(.WIDTH(16), .END_AROUND(1'b1)) u_line_add (
    .a        (line_step[15:0]),
    .b        (line_step[31:16]),
    .carry_in (1'b0),
    .sum      (psum_line),
    .carry_out()
  );

  alg_prefix_add #(.WIDTH(16), .END_AROUND(1'b1)) u_all_add (
    .a        (all_step[15:0]),
    .b        (all_step[31:16]),
    .carry_in (1'b0),
    .sum      (psum_all),
    .carry_out()
  );

  always_ff @(posedge clk) begin
    psum_orig_q <= psum_orig;
    psum_line_q <= psum_line;
    psum_all_q <= psum_all;
  end

  always_comb begin
    late_desc = desc_in;
    late_desc.psum_orig = psum_orig_q;
    late_desc.psum_spliced = desc_in.tail_out ? psum_line_q : psum_all_q;
  end

  // late fields of the last push put into a descriptor
  function automatic queued_t with_late(input queued_t entry, input seg_desc_t late);
    queued_t out;
    out = entry;
    out.desc.tail_out = late.tail_out;
    out.desc.first_cancel = late.first_cancel;
    out.desc.cl_valid = late.cl_valid;
    out.desc.cl_offset = late.cl_offset;
    out.desc.cl_len = late.cl_len;
    out.desc.psum_orig = late.psum_orig;
    out.desc.psum_spliced = late.psum_spliced;
    return out;
  endfunction

  // Content-Length fields that can complete after the push, cl_valid aside
  typedef struct packed {
    logic [15:0] value;
    logic [15:0] prefix;
    logic [15:0] sum;
  } cl_part_t;

  function automatic cl_part_t cl_of(input seg_desc_t desc);
    return {desc.cl_value, desc.cl_prefix, desc.cl_sum};
  endfunction

  function automatic seg_desc_t desc_with_cl(input seg_desc_t desc, input cl_part_t part, input logic valid);
    seg_desc_t out;
    out = desc;
    out.cl_valid = valid;
    {out.cl_value, out.cl_prefix, out.cl_sum} = part;
    return out;
  endfunction

  function automatic queued_t with_cl(input queued_t entry, input cl_part_t part, input logic valid);
    queued_t out;
    out = entry;
    out.desc = desc_with_cl(entry.desc, part, valid);
    return out;
  endfunction

  // cycles left as one-hot bits, bit 0 set in the cycle of the arrival
  logic [1:0] push_due;
  cl_part_t   cl_arrived;

  assign push_due = {desc_cl_delay == 2'd2, desc_cl_delay == 2'd1};
  assign cl_arrived = cl_of(desc_in);

  queued_t push_entry;

  assign push_entry.desc = desc_in;
  assign push_entry.records = desc_records;

  // holding register
  // A descriptor leaves the holding register in the cycle after its push
  // unless the queue is full and the output register stays. It then keeps
  // its late fields, counts and Content-Length fields in registers of their
  // own, since the wires that complete it belong to the last push alone. The
  // full flag counts it with the queue, so no push meets a kept descriptor.
  function automatic queued_t with_kept(input queued_t entry, input queued_t kept);
    queued_t out;
    out = with_cl(with_late(entry, kept.desc), cl_of(kept.desc), kept.desc.cl_valid);
    out.desc.num_fields = kept.desc.num_fields;
    out.records = kept.records;
    return out;
  endfunction

  logic        dh_valid;
  logic        dh_first;
  logic        dh_stay;
  queued_t     dh_raw;
  queued_t     dh_kept;
  logic [1:0]  dh_due;
  queued_t     dh_late;
  queued_t     dh_base;
  queued_t     dh_entry;
  logic        dh_clk;
  logic        dh_kept_clk;

  alg_clock_gate u_dh_gate (
    .clk    (clk),
    .enable (desc_push),
    .scan_en(scan_en),
    .gclk   (dh_clk)
  );

  alg_clock_gate u_dh_kept_gate (
    .clk    (clk),
    .enable (dh_stay),
    .scan_en(scan_en),
    .gclk   (dh_kept_clk)
  );

  always_ff @(posedge dh_clk) begin
    dh_raw <= push_entry;
  end

  always_ff @(posedge dh_kept_clk) begin
    dh_kept <= dh_entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dh_first <= 1'b0;
      dh_due <= 2'd0;
    end else begin
      dh_first <= desc_push;
      dh_due <= desc_push ? push_due : {1'b0, dh_due[1]};
    end
  end

  assign dh_late = add_extra(with_late(dh_raw, late_desc), desc_fc_mode, desc_extra, desc_extra_m1);
  assign dh_base = dh_first ? dh_late : with_kept(dh_raw, dh_kept);
  assign dh_entry = dh_due[0] ? with_cl(dh_base, cl_arrived, dh_base.desc.cl_valid & desc_cl_ok) : dh_base;

  // queue control
  // The pointers are one-hot, and the read pointer has copies that split the
  // output pick between them, because it steers every bit of the descriptor.
  logic [STORE-1:0] wr_hot;
  logic [STORE-1:0] rd_hot [PICK_COPIES];
  logic [DQ_W-1:0]  q_count;
  logic             q_any;
  logic             out_valid;
  logic [1:0]       out_due;
  logic             back_now;
  logic             valid_q;
  logic             late_q;
  logic             pop;
  logic             out_free;
  logic             direct;
  logic             out_load;
  logic             q_pop;
  logic             q_push;
  logic [DQ_W:0]    held;
  logic [DQ_W:0]    held_kept;

  assign sd_valid = valid_q & ~(late_q & (desc_extra != 2'd0));
  assign q_any = (q_count != '0);
  assign pop = sd_valid & sd_ready;
  assign out_free = ~out_valid | pop;
  assign direct = desc_push & out_free & ~q_any & ~dh_valid;
  assign out_load = out_free & (q_any | dh_valid | desc_push);
  assign q_pop = out_free & q_any;
  assign dh_stay = dh_valid & ~out_free & (q_count == DQ_W'(STORE));
  assign q_push = dh_valid & ~(out_free & ~q_any) & ~dh_stay;
  assign held = {1'b0, q_count} + {{DQ_W{1'b0}}, out_valid} + {{DQ_W{1'b0}}, dh_valid};
  assign held_kept = held - {{DQ_W{1'b0}}, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      dh_valid <= 1'b0;
      late_q <= 1'b0;
      wr_hot <= STORE'(1);
      q_count <= '0;
      out_valid <= 1'b0;
    end else begin
      dh_valid <= (desc_push & ~direct) | dh_stay;
      late_q <= direct;
      if (q_push) begin
        wr_hot <= {wr_hot[STORE-2:0], wr_hot[STORE-1]};
      end
      q_count <= q_count + DQ_W'(q_push) - DQ_W'(q_pop);
      out_valid <= out_load | (out_valid & ~pop);
    end
  end

  for (genvar copy = 0; copy < PICK_COPIES; copy++) begin : g_rd_hot
    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        rd_hot[copy] <= STORE'(1);
      end else if (q_pop) begin
        rd_hot[copy] <= {rd_hot[copy][STORE-2:0], rd_hot[copy][STORE-1]};
      end
    end
  end

  // The full flag is registered to keep the back's ready off the scanner's
  // stall. It counts the holding register with the queue and the output
  // register, which hold DQ descriptors. Both outcomes are formed first and
  // the scanner's push only selects, because the push comes late.
  logic full_if_push;
  logic full_if_none;

  assign full_if_push = held_kept >= (DQ_W+1)'(DQ - 1);
  assign full_if_none = held_kept >= (DQ_W+1)'(DQ);

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_full <= 1'b0;
    end else begin
      desc_full <= desc_push ? full_if_push : full_if_none;
    end
  end

  // queue entries
  // The Content-Length fields of an entry have registers of their own, which
  // also load when the entry's value arrives, in the cycle after the write.
  // A waiting entry was written in the cycle before, so the queue is far
  // from full and no write meets it. The arrival flag then picks the fields,
  // which keeps the write, and with it the back's ready, off their select.
  queued_t          q_entry [STORE];
  logic [STORE-1:0] q_now;

  for (genvar k = 0; k < STORE; k++) begin : g_dq
    logic       d_clk;
    logic       cl_clk;
    logic       write;
    queued_t    q;
    cl_part_t   q_cl;
    logic       q_cl_valid;
    logic       due;

    assign write = q_push & wr_hot[k];
    assign q_now[k] = due;

    alg_clock_gate u_gate (
      .clk    (clk),
      .enable (write),
      .scan_en(scan_en),
      .gclk   (d_clk)
    );

    alg_clock_gate u_cl_gate (
      .clk    (clk),
      .enable (write | due),
      .scan_en(scan_en),
      .gclk   (cl_clk)
    );

    always_ff @(posedge d_clk) begin
      q <= dh_entry;
    end

    always_ff @(posedge cl_clk) begin
      q_cl <= due ? cl_arrived : cl_of(dh_entry.desc);
      q_cl_valid <= due ? (q_cl_valid & desc_cl_ok) : dh_entry.desc.cl_valid;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        due <= 1'b0;
      end else begin
        due <= write & dh_due[1];
      end
    end

    always_ff @(posedge clk) begin
      if (~reset) begin
        assert (!(write & due));
      end
    end

    assign q_entry[k] = with_cl(q, q_cl, q_cl_valid);
  end

  // oldest entry, as an AND-OR pick over the one-hot read pointer
  queued_t q_oldest;

  always_comb begin
    for (int index = 0; index < $bits(queued_t); index++) begin
      logic bit_value;
      bit_value = 1'b0;
      for (int k = 0; k < STORE; k++) begin
        bit_value = bit_value | (rd_hot[index % PICK_COPIES][k] & q_entry[k][index]);
      end
      q_oldest[index] = bit_value;
    end
  end

  // wait of the descriptor that the output register takes
  // A queue entry's value arrives while it is still in the queue, or in the
  // cycle in which it moves on, when the output register takes it along.
  logic       q_oldest_now;
  logic [1:0] next_due;

  assign q_oldest_now = |(rd_hot[0] & q_now);

  always_comb begin
    if (q_any) begin
      next_due = 2'd0;
    end else if (dh_valid) begin
      next_due = {1'b0, dh_due[1]};
    end else begin
      next_due = push_due;
    end
  end

  // output register
  // The descriptor fields load whenever the register is free, and hold
  // nothing of use then unless out_valid is set. The late fields and the
  // counts also load in the cycle after a direct load, and the Content-Length
  // fields when their value arrives.
  queued_t     out_entry;
  queued_t     out_next;
  queued_t     out_fixed;
  logic [17:0] count_next;
  logic [7:0]  out_records_next;
  logic [7:0]  handed_next;
  logic [7:0]  behind_next;
  logic        out_clk;
  logic        count_clk;
  logic        out_cl_clk;
  logic        out_valid_clk;
  seg_desc_t   out_desc;
  seg_desc_t   late_next;
  seg_desc_t   out_late;
  logic [4:0]  out_num_fields;
  logic [4:0]  out_first_cancel;
  logic [7:0]  out_records;
  logic        out_now;
  cl_part_t    out_cl;
  logic        out_cl_valid;
  logic        cl_valid_base;
  logic        cl_valid_now;

  assign out_next = q_any ? q_oldest : (dh_valid ? dh_entry : push_entry);
  assign out_fixed = add_extra(with_late(out_entry, late_desc), desc_fc_mode, desc_extra, desc_extra_m1);
  assign late_next = out_free ? out_next.desc : late_desc;
  assign out_now = out_due[0];

  always_comb begin
    if (out_free) begin
      count_next = {out_next.desc.num_fields, out_next.desc.first_cancel, out_next.records};
    end else if (late_q) begin
      count_next = {out_fixed.desc.num_fields, out_fixed.desc.first_cancel, out_fixed.records};
    end else begin
      count_next = {out_num_fields, out_first_cancel, out_records};
    end
  end

  alg_clock_gate u_out_gate (
    .clk    (clk),
    .enable (out_free),
    .scan_en(scan_en),
    .gclk   (out_clk)
  );

  alg_clock_gate u_count_gate (
    .clk    (clk),
    .enable (out_free | late_q),
    .scan_en(scan_en),
    .gclk   (count_clk)
  );

  alg_clock_gate u_out_cl_gate (
    .clk    (clk),
    .enable (out_free | out_now),
    .scan_en(scan_en),
    .gclk   (out_cl_clk)
  );

  alg_clock_gate u_out_valid_gate (
    .clk    (clk),
    .enable (out_free | late_q | out_now),
    .scan_en(scan_en),
    .gclk   (out_valid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_desc <= out_next.desc;
  end

  always_ff @(posedge count_clk) begin
    out_late.tail_out <= late_next.tail_out;
    out_late.cl_offset <= late_next.cl_offset;
    out_late.cl_len <= late_next.cl_len;
    out_late.psum_orig <= late_next.psum_orig;
    out_late.psum_spliced <= late_next.psum_spliced;
  end

  always_ff @(posedge count_clk) begin
    {out_num_fields, out_first_cancel, out_records} <= count_next;
  end

  // A queue entry whose value arrives as it moves in is completed here, and
  // the holding register's entry on its way. The register can be free in
  // the cycle of its own arrival, when the descriptor leaves with the value
  // on sd.
  always_ff @(posedge out_cl_clk) begin
    out_cl <= (~out_free | (q_any & q_oldest_now)) ? cl_arrived : cl_of(out_next.desc);
  end

  always_comb begin
    if (out_free) begin
      cl_valid_base = out_next.desc.cl_valid;
      cl_valid_now = q_any & q_oldest_now;
    end else begin
      cl_valid_base = late_q ? late_desc.cl_valid : out_cl_valid;
      cl_valid_now = out_now;
    end
  end

  always_ff @(posedge out_valid_clk) begin
    out_cl_valid <= cl_valid_base & (desc_cl_ok | ~cl_valid_now);
  end

  // A descriptor that leaves a cycle before its value arrives hands the
  // wait to the delta unit.
  always_ff @(posedge clk) begin
    if (reset) begin
      out_due <= 2'd0;
      back_now <= 1'b0;
    end else begin
      if (out_free) begin
        out_due <= {2{out_load}} & next_due;
      end else begin
        out_due <= {1'b0, out_due[1]};
      end
      back_now <= pop & out_due[1];
    end
  end

  assign sd_cl_due = out_due[1];

  always_comb begin
    out_entry = with_cl('{desc: out_desc, records: out_records}, out_cl, out_cl_valid);
    out_entry.desc.tail_out = out_late.tail_out;
    out_entry.desc.cl_offset = out_late.cl_offset;
    out_entry.desc.cl_len = out_late.cl_len;
    out_entry.desc.psum_orig = out_late.psum_orig;
    out_entry.desc.psum_spliced = out_late.psum_spliced;
    out_entry.desc.num_fields = out_num_fields;
    out_entry.desc.first_cancel = out_first_cancel;
  end

  // sd_valid is set once every record counted in the descriptor has been
  // handed, judged on the counts of the next cycle. The count of each case
  // is compared apart and the free flag picks last, because the back's ready
  // reaches it.
  logic [7:0] behind_free;
  logic [7:0] behind_late;
  logic [7:0] behind_hold;
  logic       valid_next;

  assign out_records_next = count_next[7:0];
  assign handed_next = handed + {7'd0, adv1} + {7'd0, adv2};
  assign behind_next = handed_next - out_records_next;
  assign behind_free = handed_next - out_next.records;
  assign behind_late = handed_next - out_fixed.records;
  assign behind_hold = handed_next - out_records;
  assign valid_next = out_free ? ((q_any | dh_valid | desc_push) & ~behind_free[7])
                               : (late_q ? ~behind_late[7] : ~behind_hold[7]);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= valid_next;
    end
  end

  // In the cycle after a direct load the late fields come from the late
  // registers. A count that the last beat changes holds sd_valid low then.
  // The select into sd has two copies of the late flag of its own, one for
  // the flags and first_cancel, which the delta unit decodes at once, and one
  // for the sums and the Content-Length offset and length. Each copy has a
  // block of its own with the keep attribute, because synthesis merges equal
  // flops. A Content-Length value that arrives for the output register, or
  // for the descriptor that the delta unit took in the cycle before, is
  // shown on sd with its digit check.
  logic [1:0] late_sd;

  for (genvar copy = 0; copy < 2; copy++) begin : g_late_sd
    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        late_sd[copy] <= 1'b0;
      end else begin
        late_sd[copy] <= direct;
      end
    end
  end

  always_comb begin
    sd = out_entry.desc;
    if (late_sd[0]) begin
      sd.tail_out = late_desc.tail_out;
      sd.first_cancel = late_desc.first_cancel;
      sd.cl_valid = late_desc.cl_valid;
    end
    if (late_sd[1]) begin
      sd.psum_orig = late_desc.psum_orig;
      sd.psum_spliced = late_desc.psum_spliced;
      sd.cl_offset = late_desc.cl_offset;
      sd.cl_len = late_desc.cl_len;
    end
    if (out_now | back_now) begin
      sd = desc_with_cl(sd, cl_arrived, (sd.cl_valid | back_now) & desc_cl_ok);
    end
  end

  // A value arrives two cycles after the beat that ended its field, and no
  // two segments share that beat, so at most one waiting descriptor takes
  // its value in a cycle.
  logic [STORE+2:0] arrivals;

  assign arrivals = {dh_valid & dh_due[0], q_now, out_now, back_now};

  always_ff @(posedge clk) begin
    if (~reset) begin
      assert (!(desc_push & desc_full));
      assert (!(desc_push & dh_stay));
      assert (!(q_push & (q_count == DQ_W'(STORE)) & ~q_pop));
      assert (!(valid_q & ~out_valid));
      assert (rec_full == (b_count >= (NB_W+1)'(NB)));
      assert (rec_full_stall == rec_full);
      assert (valid_next == ((out_load | (out_valid & ~pop)) & (behind_next < 8'd128)));
      assert ((arrivals & (arrivals - 1'b1)) == '0);
      assert (!((out_due != 2'd0) & ~out_valid));
    end
  end

endmodule
