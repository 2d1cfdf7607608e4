// Staging writer. Beats are packed into 32-byte words across segment ends, so
// a segment can start in the high half of a word, and every high-half beat
// closes its word. A segment's last beat in a low half waits a cycle for the
// next segment's first beat and is written alone if none comes, with its high
// half written later on its own. wr_ptr counts beats written, so the reader can
// tell a word whose high half is still missing.
module alg_stage_write (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // beats as they leave ingress
  input  logic         b_valid,
  input  logic [127:0] b_data,
  input  logic         b_eop,
  input  logic         b_abort,
  input  logic         b_new_word,
  input  logic         b_beyond,
  input  logic [3:0]   b_last,
  output logic         word_close_room,

  // staging
  input  logic         write_slot,
  output logic         wr_valid,
  output logic [7:0]   wr_addr,
  output logic [255:0] wr_data,
  output logic [8:0]   wr_ptr,

  // end of an oversize segment
  output logic         os_end_valid,
  output logic [15:0]  os_end_len
);

  logic         half_valid;
  logic         half_end;
  logic         half_os;
  logic [127:0] half_data;
  logic         queue_valid;
  logic [3:0]   queue_pick;
  logic [255:0] queue_data;
  logic [7:0]   queue_addr;
  logic         queue_pair;
  logic         queue_os_end;
  logic [7:0]   form_ptr;
  logic         os_end_form;

  // forming a word
  // A high-half beat closes its word, with the held low beat or alone when
  // that beat was flushed. A held segment end is flushed in the first cycle
  // without a beat. The high macro is written with the low-only word too,
  // which is harmless because that half is written again later.
  logic         form;
  logic         form_high;
  logic         form_pair;
  logic         flush;
  logic         seg_end;
  logic [255:0] form_data;

  assign seg_end = b_valid & (b_eop | b_abort);
  assign flush = ~b_valid & half_valid & half_end;
  assign form_data = {b_data, half_data};

  always_comb begin
    form = 1'b0;
    form_high = 1'b0;
    form_pair = 1'b0;
    if (b_valid & ~b_abort & ~b_new_word) begin
      form = 1'b1;
      form_high = 1'b1;
      form_pair = half_valid;
    end else if (flush) begin
      form = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      half_valid <= 1'b0;
      half_end <= 1'b0;
      half_os <= 1'b0;
    end else if (b_valid & b_abort) begin
      half_end <= half_valid;
      half_os <= half_valid & os_end_form;
    end else if (b_valid & b_new_word) begin
      half_valid <= 1'b1;
      half_end <= b_eop;
      half_os <= os_end_form;
    end else if (b_valid | flush) begin
      half_valid <= 1'b0;
      half_end <= 1'b0;
      half_os <= 1'b0;
    end
  end

  logic half_clk;

  alg_clock_gate u_half_gate (
    .clk    (clk),
    .enable (b_valid & ~b_abort & b_new_word),
    .scan_en(scan_en),
    .gclk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_data <= b_data;
  end

  // segment length, for the end of an oversize segment
  // The length before a beat is counted in words of 16 bytes, so the last
  // beat's byte count only fills the low bits or selects the next word. The
  // count plus one is a register of its own, because the beat's flags come
  // late from ingress and should only select.
  logic        oversize;
  logic [11:0] seg_words;
  logic [11:0] next_words;
  logic [15:0] end_bytes;

  assign os_end_form = seg_end & (oversize | b_beyond);

  always_comb begin
    if (b_abort) begin
      end_bytes = {seg_words, 4'd0};
    end else if (b_last == 4'hf) begin
      end_bytes = {next_words, 4'd0};
    end else begin
      end_bytes = {seg_words, b_last + 4'd1};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      oversize <= 1'b0;
      seg_words <= 12'd0;
      next_words <= 12'd1;
    end else if (b_valid) begin
      if (b_eop | b_abort) begin
        oversize <= 1'b0;
        seg_words <= 12'd0;
        next_words <= 12'd1;
      end else begin
        oversize <= oversize | b_beyond;
        seg_words <= next_words;
        next_words <= next_words + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (os_end_form) begin
      os_end_len <= end_bytes;
    end
  end

  // writes
  // A word goes to the staging macros from an output register, loaded in the
  // cycle before a write slot, so that the macros' write pins come straight
  // from flops. A word formed in a slot cycle waits in the queue and moves to
  // the output register in the next cycle.
  logic         out_valid;
  logic [7:0]   out_addr;
  logic [255:0] out_data;
  logic         out_pair;
  logic         out_os_end;
  logic         load_queue;
  logic         load_form;
  logic         load_out;

  assign load_queue = ~write_slot & queue_valid;
  assign load_form = ~write_slot & ~queue_valid & form;
  assign load_out = load_queue | load_form;
  assign wr_valid = out_valid;
  assign wr_addr = out_addr;
  assign wr_data = out_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= load_out;
    end
  end

  logic out_clk;

  alg_clock_gate u_out_gate (
    .clk    (clk),
    .enable (load_out),
    .scan_en(scan_en),
    .gclk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_addr <= queue_pick[0] ? queue_addr : form_ptr;
    out_pair <= queue_pick[0] ? queue_pair : form_pair;
    for (int q = 0; q < 4; q++) begin
      out_data[64*q +: 64] <= queue_pick[q] ? queue_data[64*q +: 64] : form_data[64*q +: 64];
    end
  end

  logic queue_in;

  assign queue_in = form & ~load_form;

  // A low-only word keeps its address, because its high half follows.
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= 1'b0;
      form_ptr <= 8'd0;
    end else begin
      if (form_high) begin
        form_ptr <= form_ptr + 8'd1;
      end
      if (queue_in) begin
        queue_valid <= 1'b1;
      end else if (load_queue) begin
        queue_valid <= 1'b0;
      end
    end
  end

  // The output select has copies of the queue flag, one for each quarter of
  // the word, because it drives 264 mux bits. Each copy has a block of its
  // own with the keep attribute, because synthesis merges equal flops.
  logic queue_next;

  assign queue_next = ~reset & (queue_in | (queue_valid & ~load_queue));

  (* keep *) always_ff @(posedge clk) queue_pick[0] <= queue_next;
  (* keep *) always_ff @(posedge clk) queue_pick[1] <= queue_next;
  (* keep *) always_ff @(posedge clk) queue_pick[2] <= queue_next;
  (* keep *) always_ff @(posedge clk) queue_pick[3] <= queue_next;

  // Room to close a word is registered, because ingress and the flow unit
  // decide on it at once. Write slots alternate, so the next cycle is a
  // write slot exactly when this one is not.
  always_ff @(posedge clk) begin
    if (reset) begin
      word_close_room <= 1'b1;
    end else begin
      word_close_room <= ~queue_next | write_slot;
    end
  end

  logic queue_clk;

  alg_clock_gate u_queue_gate (
    .clk    (clk),
    .enable (queue_in),
    .scan_en(scan_en),
    .gclk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_data <= form_data;
    queue_addr <= form_ptr;
    queue_pair <= form_pair;
  end

  // beat count
  // A write starts at the beat that wr_ptr counts to, so the staging macros
  // take the low half only when that count is even.
  always_ff @(posedge clk) begin
    if (reset) begin
      wr_ptr <= 9'd0;
    end else if (wr_valid) begin
      wr_ptr <= wr_ptr + (out_pair ? 9'd2 : 9'd1);
    end
  end

  // oversize end flags
  // An oversize end goes with the word that it forms, or with the word still
  // queued. An abort with no beat held forms no word, and its end is then
  // reported at once when nothing is queued.
  // b_valid carries the ingress's pass decision, which reaches here from
  // across the block late in the cycle. The next flags are therefore formed
  // for a beat and for no beat, each kept as a net so that synthesis does not
  // fold b_valid back into them, and b_valid picks between the two last.
  typedef struct packed {
    logic queued;
    logic out;
    logic report;
  } os_flags_t;

  function automatic os_flags_t os_flags_of(input logic valid);
    logic      high;
    logic      flush_now;
    logic      form_now;
    logic      end_now;
    logic      os_now;
    logic      loose_now;
    os_flags_t flags;
    high = valid & ~b_abort & ~b_new_word;
    flush_now = ~valid & half_valid & half_end;
    form_now = high | flush_now;
    end_now = valid & (b_eop | b_abort) & (oversize | b_beyond);
    if (high) begin
      os_now = (half_valid & half_os) | end_now;
    end else begin
      os_now = flush_now & half_os;
    end
    loose_now = end_now & b_abort & ~half_valid;
    if (form_now & (write_slot | queue_valid)) begin
      flags.queued = os_now;
    end else if (load_queue) begin
      flags.queued = 1'b0;
    end else begin
      flags.queued = queue_os_end | (loose_now & queue_valid);
    end
    if (load_queue) begin
      flags.out = queue_os_end | loose_now;
    end else begin
      flags.out = ~write_slot & ~queue_valid & form_now & os_now;
    end
    flags.report = (out_valid & out_os_end) | (loose_now & ~queue_valid);
    return reset ? '0 : flags;
  endfunction

  (* keep *) os_flags_t os_beat;
  (* keep *) os_flags_t os_idle;

  always_comb begin
    os_beat = os_flags_of(1'b1);
    os_idle = os_flags_of(1'b0);
  end

  always_ff @(posedge clk) begin
    {queue_os_end, out_os_end, os_end_valid} <= b_valid ? os_beat : os_idle;
  end

  always_ff @(posedge clk) begin
    if (~reset) begin
      assert (!(queue_in & queue_valid & ~load_queue));
      assert (!(word_close_room & queue_valid & write_slot));
      assert (!(wr_valid & (wr_addr != wr_ptr[8:1])));
      assert (!(wr_valid & out_pair & wr_ptr[0]));
      assert (!(b_valid & ~b_abort & b_new_word & half_valid));
    end
  end

endmodule
