// The dispatch hands record n to converter n mod NUM_CONV, and lets a
// segment's descriptor go only after every record counted in it. Records wait
// in the scanner's last stage, which stops the scanner while the buffer is
// full. The ones' complement sums of a record are folded over two cycles, on
// the way into the buffer and on the way into a converter's output register.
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

  // descriptors, with the count of records emitted up to their segment
  input  logic                desc_push,
  input  seg_desc_t           desc_in,
  input  logic [27:0]         desc_st_raw,
  input  logic [27:0]         desc_sp_line,
  input  logic [27:0]         desc_sp_all,
  input  logic [15:0]         desc_sp_base,
  input  logic [7:0]          desc_records,
  input  logic                desc_patch,
  input  logic [1:0]          desc_fc_mode,
  input  logic [1:0]          desc_extra,
  input  logic [1:0]          desc_extra_m1,
  output logic                desc_full,

  output logic [NUM_CONV-1:0] fr_valid,
  input  logic [NUM_CONV-1:0] fr_ready,
  output field_rec_t          fr_rec [NUM_CONV],

  output logic                sd_valid,
  input  logic                sd_ready,
  output seg_desc_t           sd
);

  localparam int TURN_W = (NUM_CONV > 4) ? 3 : ((NUM_CONV > 2) ? 2 : 1);

  // first half of a fold: the 28-bit binary sum plus a 16-bit sum, given as
  // {sum16, binary28}, added to 18 bits
  function automatic logic [17:0] fold_add(input logic [43:0] x);
    return {2'd0, x[15:0]} + {6'd0, x[27:16]} + {2'd0, x[43:28]};
  endfunction

  // The same for 256 e + o plus a 16-bit sum, given as {sum16, 2'b0, e13,
  // o13}. 256 e is e[12:8] + 256 e[7:0] modulo 0xffff.
  function automatic logic [17:0] fold_split_add(input logic [43:0] x);
    return {2'd0, x[20:13], 8'd0} + {13'd0, x[25:21]} + {5'd0, x[12:0]} + {2'd0, x[43:28]};
  endfunction

  // second half, the end-around carries
  function automatic logic [15:0] fold_end(input logic [18:0] t);
    logic [16:0] s1;
    s1 = {1'b0, t[15:0]} + {14'd0, t[18:16]};
    return s1[15:0] + {15'd0, s1[16]};
  endfunction

  function automatic logic [15:0] fold2(input logic [27:0] x, input logic [15:0] b);
    return fold_end({3'd0, x[15:0]} + {7'd0, x[27:16]} + {3'd0, b});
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
    logic [18:0] prefix_part;
    logic [18:0] fsum_part;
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

  assign rec_take = rec_valid & (b_count < (NB_W+1)'(NB));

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
      if (rec_take) begin
        b_valid[b_tail] <= 1'b1;
        b_tail <= nb_next(b_tail, 1);
      end
      b_head <= adv2 ? nb_next(b_head, 2) : (adv1 ? nb_next(b_head, 1) : b_head);
      b_count <= b_count + {{NB_W{1'b0}}, rec_take} - {{NB_W{1'b0}}, adv1} - {{NB_W{1'b0}}, adv2};
      handed <= handed + {7'd0, adv1} + {7'd0, adv2};
    end
  end

  entry_t in_entry;

  always_comb begin
    in_entry.rec = rec_in;
    in_entry.rec.prefix = 16'd0;
    in_entry.rec.fsum = 16'd0;
    in_entry.prefix_part = {1'b0, fold_add(rec_prefix)};
    // A resumed field's two subtracted terms join the field sum here.
    in_entry.fsum_part = {1'b0, fold_split_add(rec_sum)} + {3'd0, rec_sum_sub[15:0]} + {3'd0, rec_sum_sub[31:16]};
  end

  for (genvar k = 0; k < NB; k++) begin : g_buf
    logic e_clk;

    alg_clock_gate u_gate (
      .clk    (clk),
      .enable (rec_take & (b_tail == NB_W'(k))),
      .scan_en(scan_en),
      .gclk   (e_clk)
    );

    entry_t q;

    always_ff @(posedge e_clk) begin
      q <= in_entry;
    end

    assign b_rec[k] = q;
  end

  // converter output registers
  for (genvar c = 0; c < NUM_CONV; c++) begin : g_out
    logic       o_clk;
    entry_t     next;
    field_rec_t next_rec;
    field_rec_t q;

    alg_clock_gate u_gate (
      .clk    (clk),
      .enable (load_c[c]),
      .scan_en(scan_en),
      .gclk   (o_clk)
    );

    always_comb begin
      next = b_rec[c_ptr[c]];
      next_rec = next.rec;
      next_rec.prefix = fold_end(next.prefix_part);
      next_rec.fsum = fold_end(next.fsum_part);
    end

    always_ff @(posedge o_clk) begin
      q <= next_rec;
    end

    assign fr_rec[c] = q;
  end

  // Descriptor queue of DQ entries behind one holding register. A descriptor
  // is pushed with the record counts from before its last beat, and that
  // beat's records are added as it moves from the holding register into the
  // queue, together with the folds of its payload sums. A descriptor that
  // finds the queue empty and no records of its last beat can leave straight
  // from the holding register, so the register costs no latency.
  localparam int DQ = 8;
  localparam int DQ_W = 3;

  logic            dh_valid;
  seg_desc_t       dh_desc;
  logic [27:0]     dh_st_raw;
  logic [27:0]     dh_sp_line;
  logic [27:0]     dh_sp_all;
  logic [15:0]     dh_sp_base;
  logic [7:0]      dh_records;
  logic            dh_patch;
  logic [1:0]      dh_mode;
  logic [1:0]      dh_extra;
  logic [1:0]      dh_extra_m1;
  seg_desc_t       dh_out;

  always_ff @(posedge clk) begin
    if (reset) begin
      dh_valid <= 1'b0;
    end else begin
      dh_valid <= desc_push;
    end
  end

  logic dh_clk;

  alg_clock_gate u_dh_gate (
    .clk    (clk),
    .enable (desc_push),
    .scan_en(scan_en),
    .gclk   (dh_clk)
  );

  always_ff @(posedge dh_clk) begin
    dh_desc <= desc_in;
    dh_st_raw <= desc_st_raw;
    dh_sp_line <= desc_sp_line;
    dh_sp_all <= desc_sp_all;
    dh_sp_base <= desc_sp_base;
    dh_records <= desc_records;
    dh_patch <= desc_patch;
    dh_mode <= desc_fc_mode;
  end

  always_comb begin
    dh_extra = dh_patch ? desc_extra : 2'd0;
    dh_extra_m1 = dh_patch ? desc_extra_m1 : 2'd0;
    dh_out = dh_desc;
    dh_out.psum_orig = fold_end({3'd0, dh_st_raw[15:0]} + {7'd0, dh_st_raw[27:16]});
    dh_out.psum_spliced = fold2(dh_desc.tail_out ? dh_sp_line : dh_sp_all, dh_sp_base);
  end

  seg_desc_t       dq     [DQ];
  logic [7:0]      dq_rec [DQ];
  logic [4:0]      dq_nf  [DQ];
  logic [4:0]      dq_fc  [DQ];
  logic [DQ_W-1:0] dq_head;
  logic [DQ_W-1:0] dq_tail;
  logic [DQ_W:0]   dq_count;
  logic            dq_any;
  logic            dq_pop;
  logic            dq_push;
  logic            dh_direct;
  logic            dh_take;
  logic [7:0]      behind;
  logic [7:0]      dh_behind;
  seg_desc_t       dq_sd;

  assign dq_any = (dq_count != '0);
  assign behind = handed - dq_rec[dq_head];
  assign dh_behind = handed - dh_records;
  assign dh_direct = ~dq_any & dh_valid & (dh_extra == 2'd0);
  assign sd_valid = dq_any ? (behind < 8'd128) : (dh_direct & (dh_behind < 8'd128));
  assign dq_pop = dq_any & sd_valid & sd_ready;
  assign dh_take = ~dq_any & sd_valid & sd_ready;
  assign dq_push = dh_valid & ~dh_take;

  always_comb begin
    dq_sd = dq[dq_head];
    dq_sd.num_fields = dq_nf[dq_head];
    dq_sd.first_cancel = dq_fc[dq_head];
    sd = dq_any ? dq_sd : dh_out;
  end

  // The full flag is registered to keep the back's ready off the scanner's
  // stall, at the cost of a bubble when the queue has just been emptied. It
  // counts the holding register with the queue. Both outcomes are formed
  // first and the scanner's push only selects, because the push comes late.
  logic [DQ_W:0] dq_count_next;
  logic          full_if_push;
  logic          full_if_none;

  assign dq_count_next = dq_count + {{DQ_W{1'b0}}, dq_push} - {{DQ_W{1'b0}}, dq_pop};
  assign full_if_push = dq_count_next >= (DQ_W+1)'(DQ - 1);
  assign full_if_none = dq_count_next >= (DQ_W+1)'(DQ);

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_full <= 1'b0;
    end else begin
      desc_full <= desc_push ? full_if_push : full_if_none;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dq_head <= '0;
      dq_tail <= '0;
      dq_count <= '0;
    end else begin
      if (dq_push) begin
        dq_tail <= dq_tail + 1'b1;
      end
      if (dq_pop) begin
        dq_head <= dq_head + 1'b1;
      end
      dq_count <= dq_count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DQ; i++) begin
      if (dq_push & (dq_tail == DQ_W'(i))) begin
        dq_rec[i] <= dh_records + {6'd0, dh_extra};
        dq_nf[i] <= dh_desc.num_fields + {3'd0, dh_extra};
        if (dh_mode == 2'd1) begin
          dq_fc[i] <= dh_desc.first_cancel + {3'd0, dh_extra};
        end else if (dh_mode == 2'd2) begin
          dq_fc[i] <= dh_desc.first_cancel + {3'd0, dh_extra_m1};
        end else begin
          dq_fc[i] <= dh_desc.first_cancel;
        end
      end
    end
  end

  for (genvar k = 0; k < DQ; k++) begin : g_dq
    logic      d_clk;
    seg_desc_t q;

    alg_clock_gate u_gate (
      .clk    (clk),
      .enable (dq_push & (dq_tail == DQ_W'(k))),
      .scan_en(scan_en),
      .gclk   (d_clk)
    );

    always_ff @(posedge d_clk) begin
      q <= dh_out;
    end

    assign dq[k] = q;
  end

  always_ff @(posedge clk) begin
    if (~reset) begin
      assert (!(desc_push & desc_full));
      assert (!(dq_push & (dq_count == (DQ_W+1)'(DQ)) & ~dq_pop));
    end
  end

endmodule
