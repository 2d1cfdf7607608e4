// The dispatch hands record n to converter n mod NUM_CONV, and lets a
// segment's descriptor go only after every record counted in it. Records wait
// in the scanner's last stage, which stops the scanner while the output
// registers cannot take them.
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
  output logic                rec_take,

  // descriptors, with the count of records emitted up to their segment
  input  logic                desc_push,
  input  seg_desc_t           desc_in,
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

  // ones' complement fold of a 28-bit binary sum plus a 16-bit sum, given as
  // {sum16, binary28}
  function automatic logic [15:0] fold(input logic [43:0] x);
    logic [17:0] t;
    logic [16:0] s1;
    t = {2'd0, x[15:0]} + {6'd0, x[27:16]} + {2'd0, x[43:28]};
    s1 = {1'b0, t[15:0]} + {15'd0, t[17:16]};
    return s1[15:0] + {15'd0, s1[16]};
  endfunction

  // Ones' complement fold of 256 e + o plus a 16-bit sum, given as
  // {sum16, 2'b0, e13, o13}. 256 e is e[12:8] + 256 e[7:0] modulo 0xffff.
  function automatic logic [15:0] fold_split(input logic [43:0] x);
    logic [17:0] t;
    logic [16:0] s1;
    t = {2'd0, x[20:13], 8'd0} + {13'd0, x[25:21]} + {5'd0, x[12:0]} + {2'd0, x[43:28]};
    s1 = {1'b0, t[15:0]} + {15'd0, t[17:16]};
    return s1[15:0] + {15'd0, s1[16]};
  endfunction

  // Output buffer of NB records in record order, NB = 4 when P divides 4.
  // Record n sits in entry n mod NB, and converter c takes its records from
  // entries c, c + P, ... in turn, so a converter that is slow to take one
  // record does not hold the records of the others. A record counts as
  // handed once every older one has been taken. The scanner's record is
  // taken only while an entry is free at the start of the cycle, so the
  // converters' ready signals stay off the scanner's stall.
  localparam int NB = ((4 % NUM_CONV) == 0) ? 4 : NUM_CONV;
  localparam int NB_W = (NB > 4) ? 3 : 2;

  logic [NB-1:0]     b_valid;
  logic [NB-1:0]     b_done;
  field_rec_t        b_rec [NB];
  logic [NB_W-1:0]   b_head;
  logic [NB_W-1:0]   b_tail;
  logic [NB_W:0]     b_count;
  logic [NB_W-1:0]   c_ptr [NUM_CONV];
  logic [NUM_CONV-1:0] take_c;
  logic [7:0]        handed;
  logic              adv1;
  logic              adv2;

  function automatic logic [NB_W-1:0] nb_next(input logic [NB_W-1:0] x, input int step);
    return NB_W'((int'(x) + step) % NB);
  endfunction

  assign rec_take = rec_valid & (b_count < (NB_W+1)'(NB));

  always_comb begin
    for (int c = 0; c < NUM_CONV; c++) begin
      fr_valid[c] = b_valid[c_ptr[c]] & ~b_done[c_ptr[c]];
      fr_rec[c] = b_rec[c_ptr[c]];
      take_c[c] = fr_valid[c] & fr_ready[c];
    end
    // the oldest entries leave once taken, two at most a cycle
    adv1 = b_valid[b_head] & b_done[b_head];
    adv2 = adv1 & b_valid[nb_next(b_head, 1)] & b_done[nb_next(b_head, 1)];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      b_valid <= '0;
      b_done <= '0;
      b_head <= '0;
      b_tail <= '0;
      b_count <= '0;
      handed <= 8'd0;
      for (int c = 0; c < NUM_CONV; c++) begin
        c_ptr[c] <= NB_W'(c % NB);
      end
    end else begin
      for (int c = 0; c < NUM_CONV; c++) begin
        if (take_c[c]) begin
          b_done[c_ptr[c]] <= 1'b1;
          c_ptr[c] <= nb_next(c_ptr[c], NUM_CONV);
        end
      end
      if (adv1) begin
        b_valid[b_head] <= 1'b0;
        b_done[b_head] <= 1'b0;
      end
      if (adv2) begin
        b_valid[nb_next(b_head, 1)] <= 1'b0;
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

  field_rec_t in_rec;

  always_comb begin
    in_rec = rec_in;
    in_rec.prefix = fold(rec_prefix);
    in_rec.fsum = fold_split(rec_sum);
  end

  for (genvar k = 0; k < NB; k++) begin : g_buf
    logic e_clk;

    alg_clock_gate u_gate (
      .clk    (clk),
      .enable (rec_take & (b_tail == NB_W'(k))),
      .scan_en(scan_en),
      .gclk   (e_clk)
    );

    field_rec_t q;

    always_ff @(posedge e_clk) begin
      q <= in_rec;
    end

    assign b_rec[k] = q;
  end

  // Descriptor queue of DQ entries. A descriptor is pushed with the record
  // counts from before its last beat, and that beat's records are added one
  // cycle later; until then an entry with such records cannot leave.
  localparam int DQ = 8;
  localparam int DQ_W = 3;

  seg_desc_t       dq     [DQ];
  logic [7:0]      dq_rec [DQ];
  logic [4:0]      dq_nf  [DQ];
  logic [4:0]      dq_fc  [DQ];
  logic [1:0]      dq_mode [DQ];
  logic [DQ_W-1:0] dq_head;
  logic [DQ_W-1:0] dq_tail;
  logic [DQ_W:0]   dq_count;
  logic            dq_pop;
  logic            young;
  logic [DQ_W-1:0] young_idx;
  logic [7:0]      behind;
  logic            young_head;

  assign young_head = young & (young_idx == dq_head) & (desc_extra != 2'd0);
  assign behind = handed - dq_rec[dq_head];
  assign sd_valid = (dq_count != '0) & (behind < 8'd128) & ~young_head;
  assign dq_pop = sd_valid & sd_ready;

  always_comb begin
    sd = dq[dq_head];
    sd.num_fields = dq_nf[dq_head];
    sd.first_cancel = dq_fc[dq_head];
  end

  // The full flag is registered to keep the back's ready off the scanner's
  // stall, at the cost of a bubble when the queue has just been emptied.
  always_ff @(posedge clk) begin
    if (reset) begin
      desc_full <= 1'b0;
    end else begin
      desc_full <= (dq_count + {{DQ_W{1'b0}}, desc_push} - {{DQ_W{1'b0}}, dq_pop}) == (DQ_W+1)'(DQ);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dq_head <= '0;
      dq_tail <= '0;
      dq_count <= '0;
      young <= 1'b0;
    end else begin
      if (desc_push) begin
        dq_tail <= dq_tail + 1'b1;
      end
      if (dq_pop) begin
        dq_head <= dq_head + 1'b1;
      end
      dq_count <= dq_count + {{DQ_W{1'b0}}, desc_push} - {{DQ_W{1'b0}}, dq_pop};
      young <= desc_push & desc_patch;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_push) begin
      young_idx <= dq_tail;
    end
    for (int i = 0; i < DQ; i++) begin
      if (desc_push & (dq_tail == DQ_W'(i))) begin
        dq_rec[i] <= desc_records;
        dq_nf[i] <= desc_in.num_fields;
        dq_fc[i] <= desc_in.first_cancel;
        dq_mode[i] <= desc_fc_mode;
      end else if (young & (young_idx == DQ_W'(i))) begin
        dq_rec[i] <= dq_rec[i] + {6'd0, desc_extra};
        dq_nf[i] <= dq_nf[i] + {3'd0, desc_extra};
        if (dq_mode[i] == 2'd1) begin
          dq_fc[i] <= dq_fc[i] + {3'd0, desc_extra};
        end else if (dq_mode[i] == 2'd2) begin
          dq_fc[i] <= dq_fc[i] + {3'd0, desc_extra_m1};
        end
      end
    end
  end

  for (genvar k = 0; k < DQ; k++) begin : g_dq
    logic      d_clk;
    seg_desc_t q;

    alg_clock_gate u_gate (
      .clk    (clk),
      .enable (desc_push & (dq_tail == DQ_W'(k))),
      .scan_en(scan_en),
      .gclk   (d_clk)
    );

    always_ff @(posedge d_clk) begin
      q <= desc_in;
    end

    assign dq[k] = q;
  end

  always_ff @(posedge clk) begin
    if (~reset) begin
      assert (!(desc_push & desc_full));
    end
  end

endmodule
