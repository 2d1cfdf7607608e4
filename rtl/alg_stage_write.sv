// Staging writer, pairing beats into 32-byte words with one word of queue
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
  logic [127:0] half_data;
  logic         queue_valid;
  logic [3:0]   queue_pick;
  logic [255:0] queue_data;
  logic [7:0]   queue_addr;
  logic         queue_os_end;
  logic [7:0]   form_ptr;

  // forming a word
  logic         form;
  logic [255:0] form_data;
  logic         seg_end;

  assign seg_end = b_valid & (b_eop | b_abort);

  always_comb begin
    form = 1'b0;
    form_data = {b_data, half_data};
    if (b_valid & b_abort) begin
      form = half_valid;
      form_data = {128'd0, half_data};
    end else if (b_valid & b_new_word) begin
      form = b_eop;
      form_data = {128'd0, b_data};
    end else if (b_valid) begin
      form = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      half_valid <= 1'b0;
    end else if (b_valid) begin
      half_valid <= ~b_abort & b_new_word & ~b_eop;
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
  logic        os_end_form;
  logic        os_end_now;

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
      out_os_end <= 1'b0;
    end else begin
      out_valid <= load_out;
      out_os_end <= load_queue ? (queue_os_end | (os_end_form & ~form)) : (load_form & os_end_form);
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
    for (int q = 0; q < 4; q++) begin
      out_data[64*q +: 64] <= queue_pick[q] ? queue_data[64*q +: 64] : form_data[64*q +: 64];
    end
  end

  // An oversize end that forms no word goes with the word still queued, or
  // is reported at once when there is none.
  logic os_end_late;
  logic queue_in;

  assign queue_in = form & ~load_form;
  assign os_end_late = os_end_form & ~form & queue_valid & ~load_queue;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= 1'b0;
      queue_os_end <= 1'b0;
      form_ptr <= 8'd0;
    end else begin
      if (form) begin
        form_ptr <= form_ptr + 8'd1;
      end
      if (queue_in) begin
        queue_valid <= 1'b1;
        queue_os_end <= os_end_form;
      end else if (load_queue) begin
        queue_valid <= 1'b0;
        queue_os_end <= 1'b0;
      end else if (os_end_late) begin
        queue_os_end <= 1'b1;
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
  end

  // The end is reported in the cycle after its last word is written.
  assign os_end_now = (out_valid & out_os_end) | (os_end_form & ~form & ~queue_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_ptr <= 9'd0;
      os_end_valid <= 1'b0;
    end else begin
      if (wr_valid) begin
        wr_ptr <= wr_ptr + 9'd1;
      end
      os_end_valid <= os_end_now;
    end
  end

  always_ff @(posedge clk) begin
    if (~reset) begin
      assert (!(queue_in & queue_valid & ~load_queue));
      assert (!(word_close_room & queue_valid & write_slot));
    end
  end

endmodule
