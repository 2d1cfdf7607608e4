// The ingress takes segment beats behind a two-entry skid buffer with a
// registered in_ready, checks their framing and reads the header fields. The
// head beat moves on only when the flow unit's beat buffer, staging, the
// staging writer and the context table have room for it, so nothing behind it
// stalls on them. A first beat inside an open segment first sends an empty
// abort beat, which closes the open segment as malformed.
module alg_ingress
  import alg_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         init_done,
  input  logic         f_room,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [3:0]   in_bytes,
  input  logic [9:0]   in_flow,
  input  logic         in_dir,
  input  logic         in_proto,

  // room behind the buffer
  input  logic [8:0]   stg_rd_ptr,
  input  logic         word_close_room,
  input  logic         ctx_room,
  output logic         ctx_read_next,
  output logic [7:0]   ctx_read_row,

  // beat to the flow unit
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_sop,
  output logic         beat_eop,
  output logic         beat_abort,
  output logic [3:0]   beat_last,
  output logic [8:0]   beat_index,
  output logic [9:0]   beat_flow,
  output logic         beat_dir,
  output logic         beat_proto,
  output logic [5:0]   beat_hdr_len,
  output logic [7:0]   beat_flags,
  output logic [7:0]   beat_base_word,
  output logic         beat_new_word,
  output logic         stray
);

  localparam int ENTRY_W = 128 + 1 + 1 + 4 + 10 + 1 + 1;

  // skid buffer
  // The two entries are written in turn and read in turn, so an entry only
  // ever loads from the input. The entry that the next push will write loads
  // in every cycle while the buffer has room, which keeps in_valid and the
  // pass decision off the entry clock gates. The count says which entries
  // hold beats.
  logic [ENTRY_W-1:0] entry0;
  logic [ENTRY_W-1:0] entry1;
  logic [1:0]         count;
  logic               push;
  logic               pop;
  logic [1:0]         count_next;
  logic [ENTRY_W-1:0] in_entry;
  logic               write_sel;
  logic               write_sel_next;
  logic [1:0]         entry_load;

  assign in_entry = {in_data, in_sop, in_eop, in_bytes, in_flow, in_dir, in_proto};
  assign push = in_valid & in_ready;
  assign write_sel_next = write_sel ^ push;

  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 2'd1;
    end else if (pop & ~push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      in_ready <= 1'b0;
      write_sel <= 1'b0;
      entry_load <= 2'b01;
    end else begin
      count <= count_next;
      in_ready <= init_done & (count_next < 2'd2);
      write_sel <= write_sel_next;
      entry_load[0] <= (count_next < 2'd2) & ~write_sel_next;
      entry_load[1] <= (count_next < 2'd2) & write_sel_next;
    end
  end

  logic entry0_clk;
  logic entry1_clk;

  alg_clock_gate u_entry0_gate (
    .clk    (clk),
    .enable (entry_load[0]),
    .scan_en(scan_en),
    .gclk   (entry0_clk)
  );

  alg_clock_gate u_entry1_gate (
    .clk    (clk),
    .enable (entry_load[1]),
    .scan_en(scan_en),
    .gclk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0 <= in_entry;
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= in_entry;
  end

  // head pick
  // The read select steers every entry bit, so it is kept in copies that
  // each steer a share of the bits.
  localparam int READ_COPIES = 4;

  (* keep *) logic [READ_COPIES-1:0] read_sel;
  logic [ENTRY_W-1:0]                head_entry;
  logic                              other_sop;
  logic                              other_eop;

  for (genvar copy = 0; copy < READ_COPIES; copy++) begin : g_read_sel
    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        read_sel[copy] <= 1'b0;
      end else begin
        read_sel[copy] <= read_sel[copy] ^ pop;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < ENTRY_W; b++) begin
      head_entry[b] = read_sel[b % READ_COPIES] ? entry1[b] : entry0[b];
    end
  end

  // framing bits of the entry behind the head
  assign other_sop = read_sel[0] ? entry0[ENTRY_W-129] : entry1[ENTRY_W-129];
  assign other_eop = read_sel[0] ? entry0[ENTRY_W-130] : entry1[ENTRY_W-130];

  // head beat
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_sop;
  logic         head_eop;
  logic [3:0]   head_bytes;
  logic [9:0]   head_flow;
  logic         head_dir;
  logic         head_proto;

  assign head_valid = (count != 2'd0);
  assign {head_data, head_sop, head_eop, head_bytes, head_flow, head_dir, head_proto} = head_entry;

  // framing state
  logic       open;
  logic [8:0] index;
  logic       half;
  logic [9:0] seg_flow;
  logic       seg_dir;
  logic       seg_proto;
  logic [5:0] seg_hdr_len;
  logic [7:0] seg_flags;
  logic [7:0] seg_base_word;
  logic [8:0] reserve_ptr;
  logic [8:0] reserve_plus;
  logic [7:0] reserve_last;
  logic [7:0] first_word;
  logic [8:0] stage_used;
  logic       staging_room;
  logic       new_word;
  logic       room;
  logic       abort_now;
  logic       stray_now;
  logic       pass_now;

  // head flags, registered from the head of the next cycle
  logic       head_in_order;
  logic       head_abort_kind;
  logic       head_stray;
  logic       head_needs_ctx;
  (* keep *) logic head_opens;
  (* keep *) logic head_first;

  // Staging room comes from registers. The read pointer is taken in a cycle
  // late and the check allows one more word than this cycle may reserve, so
  // the flag is conservative by a word and the back's pointer stays off the
  // ingress stall.
  logic [8:0] rd_ptr_q;
  logic       staging_room_q;

  assign stage_used = reserve_ptr - rd_ptr_q;
  assign staging_room = staging_room_q;
  assign new_word = ~half;

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_ptr_q <= 9'd0;
      staging_room_q <= 1'b0;
    end else begin
      rd_ptr_q <= stg_rd_ptr;
      staging_room_q <= stage_used < 9'd255;
    end
  end

  // The pass decision reaches every register of the ingress, the flow unit's
  // beat buffer and the staging writer, so it only combines registered flags
  // with the room flags. A beat in a high half closes a staging word.
  assign room = ~(new_word & ~staging_room) & ~(half & ~word_close_room) &
                ~(head_needs_ctx & ~ctx_room);

  assign abort_now = f_room & head_abort_kind;
  assign stray_now = head_stray;
  assign pass_now = f_room & head_in_order & room;
  assign pop = stray_now | pass_now;
  assign stray = stray_now;

  // reserve_plus holds reserve_ptr + 1, so the pass decision only picks
  // between registers and never enters an incrementer. reserve_last holds the
  // word of the last low-half beat, where a beat in a high half goes.
  always_ff @(posedge clk) begin
    if (reset) begin
      reserve_ptr <= 9'd0;
      reserve_plus <= 9'd1;
      reserve_last <= 8'hff;
    end else if (pass_now & new_word) begin
      reserve_ptr <= reserve_plus;
      reserve_plus <= reserve_ptr + 9'd2;
      reserve_last <= reserve_ptr[7:0];
    end
  end

  // Beats are staged back to back across segments, so the word of a first
  // beat follows from its half alone.
  assign first_word = new_word ? reserve_ptr[7:0] : reserve_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
      index <= 9'd0;
      half <= 1'b0;
    end else begin
      if (abort_now) begin
        open <= 1'b0;
      end else if (pass_now) begin
        open <= ~head_eop;
        half <= ~half;
        if (head_sop) begin
          index <= 9'd1;
        end else if (~index[8]) begin
          index <= index + 9'd1;
        end
      end
    end
  end

  // segment fields, held from the first beat
  logic [5:0] head_hdr_len;
  logic [7:0] head_flags;

  assign head_hdr_len = {head_data[103:100], 2'b00};
  assign head_flags = head_data[111:104];

  // A first beat waiting with no segment open loads them every cycle, which
  // leaves the same values when it passes, because the reserve pointer moves
  // only on a pass. The enable is a registered head flag.
  logic seg_clk;

  alg_clock_gate u_seg_gate (
    .clk    (clk),
    .enable (head_opens),
    .scan_en(scan_en),
    .gclk   (seg_clk)
  );

  always_ff @(posedge seg_clk) begin
    seg_flow <= head_flow;
    seg_dir <= head_dir;
    seg_proto <= head_proto;
    seg_hdr_len <= head_hdr_len;
    seg_flags <= head_flags;
    seg_base_word <= first_word;
  end

  // beat out
  // A first beat inside an open segment can only leave as an abort, so the
  // fields are picked by the registered head flags alone and only beat_valid
  // waits for the room checks. The fields are don't-care while beat_valid is
  // low, which is also when the flags may differ from the head's framing.
  logic head_abort;

  assign head_abort = head_abort_kind;

  assign beat_valid = abort_now | pass_now;
  assign beat_data = head_data;
  assign beat_sop = head_first;
  assign beat_eop = head_eop | head_abort;
  assign beat_abort = head_abort;
  assign beat_last = (head_eop & ~head_abort) ? head_bytes : 4'hf;
  assign beat_index = head_first ? 9'd0 : index;
  assign beat_flow = head_first ? head_flow : seg_flow;
  assign beat_dir = head_first ? head_dir : seg_dir;
  assign beat_proto = head_first ? head_proto : seg_proto;
  assign beat_hdr_len = head_first ? head_hdr_len : seg_hdr_len;
  assign beat_flags = head_first ? head_flags : seg_flags;
  assign beat_base_word = head_first ? first_word : seg_base_word;
  assign beat_new_word = new_word & ~head_abort;

  // head flags and the context read at the head
  // The flags are registered from the head and framing state that the next
  // cycle will have. A first beat waiting at the head may read the context
  // table, and the flow unit holds its context write on that flag, which
  // reaches every kept row. The flags of a beat that goes straight from the
  // input to the head are formed apart and picked last, because the input
  // pins arrive late in the cycle. With no beat at the head the flags that
  // carry no valid term are don't-care.
  typedef struct packed {
    logic opens;
    logic first_wait;
    logic in_order;
    logic abort_kind;
    logic stray;
    logic needs_ctx;
  } head_flags_t;

  function automatic head_flags_t flags_of(input logic valid, input logic sop, input logic eop,
                                           input logic open_after);
    head_flags_t flags;
    flags.opens = valid & sop & ~open_after;
    flags.first_wait = valid & sop & ~eop & ~open_after;
    flags.in_order = valid & (sop ? ~open_after : open_after);
    flags.abort_kind = valid & sop & open_after;
    flags.stray = valid & ~sop & ~open_after;
    flags.needs_ctx = sop & ~eop;
    return flags;
  endfunction

  logic        open_next;
  logic        head_kept;
  logic        head_sop_kept;
  logic        head_eop_kept;
  logic        take_input;
  head_flags_t flags_kept;
  head_flags_t flags_input;
  head_flags_t flags_next;
  logic        first_wait;

  always_comb begin
    open_next = open;
    if (abort_now) begin
      open_next = 1'b0;
    end else if (pass_now) begin
      open_next = ~head_eop;
    end
    head_kept = pop ? (count == 2'd2) : (count != 2'd0);
    head_sop_kept = pop ? other_sop : head_sop;
    head_eop_kept = pop ? other_eop : head_eop;
    take_input = in_ready & ((count == 2'd0) | (pop & (count == 2'd1)));
    flags_kept = flags_of(head_kept, head_sop_kept, head_eop_kept, open_next);
    flags_input = flags_of(1'b1, in_sop, in_eop, open_next);
    // When the input is taken nothing else is left for the head, so the kept
    // flags with a valid term are low then, and the others are don't-care
    // without a beat. in_valid therefore only gates the valid terms of the
    // input flags, in the last gate before the register.
    flags_next = take_input ? flags_input : flags_kept;
    flags_next.opens = take_input ? (in_valid & flags_input.opens) : flags_kept.opens;
    flags_next.first_wait = take_input ? (in_valid & flags_input.first_wait) : flags_kept.first_wait;
    flags_next.in_order = take_input ? (in_valid & flags_input.in_order) : flags_kept.in_order;
    flags_next.abort_kind = take_input ? (in_valid & flags_input.abort_kind) : flags_kept.abort_kind;
    flags_next.stray = take_input ? (in_valid & flags_input.stray) : flags_kept.stray;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_wait <= 1'b0;
      head_in_order <= 1'b0;
      head_abort_kind <= 1'b0;
      head_stray <= 1'b0;
      head_needs_ctx <= 1'b0;
    end else begin
      first_wait <= flags_next.first_wait;
      head_in_order <= flags_next.in_order;
      head_abort_kind <= flags_next.abort_kind;
      head_stray <= flags_next.stray;
      head_needs_ctx <= flags_next.needs_ctx;
    end
  end

  // The segment field gate and the beat's field selects each get a copy of
  // the flag.
  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      head_opens <= 1'b0;
    end else begin
      head_opens <= flags_next.opens;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      head_first <= 1'b0;
    end else begin
      head_first <= flags_next.opens;
    end
  end

  assign ctx_read_next = first_wait;
  assign ctx_read_row = head_flow[9:2];

  always_ff @(posedge clk) begin
    if (~reset & init_done) begin
      assert (!take_input | ~(flags_kept.opens | flags_kept.first_wait | flags_kept.in_order | flags_kept.abort_kind | flags_kept.stray));
      assert (first_wait == (head_valid & head_sop & ~head_eop & ~open));
      assert (head_opens == (head_valid & head_sop & ~open));
      assert (head_first == head_opens);
      assert (write_sel == (read_sel[0] ^ count[0]));
      for (int copy = 1; copy < READ_COPIES; copy++) begin
        assert (read_sel[copy] == read_sel[0]);
      end
      assert (head_in_order == (head_valid & (head_sop ? ~open : open)));
      assert (head_abort_kind == (head_valid & head_sop & open));
      assert (head_stray == (head_valid & ~head_sop & ~open));
      assert (!head_valid || (head_needs_ctx == (head_sop & ~head_eop)));
    end
  end

endmodule
