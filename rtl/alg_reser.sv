// Re-serializer
//
// A finalized segment is rebuilt from staging 16 bytes a beat. A prepass reads the
// edit texts in converter turn order and merges the Content-Length text and the
// carried tail into one list of edits, each with its output position and the source
// shift around it. The steering stage compares those positions with the beat and
// moves a source pointer, and two later stages pick every output byte from a 32-byte
// window of staged words, an edit text or the carried tail. A trimmed tail goes
// through the same stages into its carry slot.
module alg_reser
  import alg_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  input  logic                fin_valid,
  output logic                fin_ready,
  input  fin_t                fin,
  input  logic                fin_oversize,
  input  logic                os_end_valid,
  input  logic [15:0]         os_end_len,

  input  logic [NUM_CONV-1:0] et_valid,
  output logic [NUM_CONV-1:0] et_ready,
  input  edit_text_t          et [NUM_CONV],

  input  logic                stg_write_slot,
  output logic                stg_rd_valid,
  output logic [7:0]          stg_rd_addr,
  input  logic [255:0]        stg_rd_data,
  input  logic [8:0]          stg_wr_ptr,
  output logic [8:0]          stg_rd_ptr,

  output logic                out_valid,
  input  logic                out_ready,
  output logic [127:0]        out_data,
  output logic                out_sop,
  output logic                out_eop,
  output logic [3:0]          out_bytes,
  output logic [FLOW_W-1:0]   out_flow,
  output logic                out_dir,
  output logic                out_proto,

  output logic                segment_sent
);

  localparam int TURN_W = (NUM_CONV > 1) ? $clog2(NUM_CONV) : 1;
  localparam int EDIT_DEPTH = 3;
  localparam int WORD_DEPTH = 3;
  localparam int TEXT_BYTES = FIELD_BYTES;
  localparam int POS_W = 16;

  typedef logic signed [OFS_W:0] shift_t;

  typedef struct packed {
    logic [FLOW_W-1:0] flow;
    logic              dir;
    logic              proto;
    logic [OFS_W-1:0]  in_len;
    logic [OFS_W-1:0]  out_len;
    logic [31:0]       seq;
    logic [31:0]       ack;
    logic [15:0]       csum;
    logic              passthrough;
    logic              oversize;
    logic              tail_in;
    logic [SLOT_W-1:0] tail_in_slot;
    logic [TLEN_W-1:0] tail_out_len;
    logic [SLOT_W-1:0] tail_out_slot;
    logic              tag;
  } seg_t;

  // edit with its output position and the source shifts around it
  typedef struct packed {
    logic                    tag;
    logic [OFS_W-1:0]        start;
    logic [OFS_W-1:0]        stop;
    logic [OFS_W-5:0]        stop_beat;
    shift_t                  shift_before;
    shift_t                  shift_after;
    logic [OFS_W-1:0]        source_end;
    logic                    shrink;
    logic                    from_tail;
    logic [5:0]              tail_offset;
    logic [TEXT_BYTES*8-1:0] text;
  } edit_t;

  typedef struct packed {
    logic [127:0]      data;
    logic              sop;
    logic              eop;
    logic [3:0]        bytes;
    logic [FLOW_W-1:0] flow;
    logic              dir;
    logic              proto;
  } beat_t;

  typedef struct packed {
    logic              sop;
    logic              eop;
    logic              beat_end;
    logic [3:0]        bytes;
    logic [4:0]        lo;
    logic [4:0]        hi;
    logic [1:0]        patch;
    logic [63:0]       patch_value;
    logic              tail_write;
    logic [1:0]        tail_beat;
    logic [SLOT_W-1:0] tail_slot;
    logic [FLOW_W-1:0] flow;
    logic              dir;
    logic              proto;
  } pass_t;

  logic adv;

  function automatic logic [1:0] slot_add(input logic [1:0] slot, input logic [1:0] step);
    logic [2:0] sum;
    sum = {1'b0, slot} + {1'b0, step};
    return (sum >= 3'(WORD_DEPTH)) ? 2'(sum - 3'(WORD_DEPTH)) : sum[1:0];
  endfunction
  pass_t        p2_pass;
  logic [127:0] p2_data;

  // ---------------------------------------------------------------------------
  // segment queue, one entry in steering and one behind it

  seg_t       seg_mem [2];
  logic [7:0] seg_base [2];
  logic [1:0] seg_prep_done;
  logic [1:0] seg_head_done;
  logic       seg_head;
  logic [1:0] seg_count;
  logic       seg_push;
  logic       seg_pop;
  logic       seg_tag_next;
  logic       seg_tail_slot;
  seg_t       seg_new;

  assign seg_tail_slot = seg_head ^ seg_count[0];

  always_comb begin
    seg_new.flow = fin.flow;
    seg_new.dir = fin.dir;
    seg_new.proto = fin.proto;
    seg_new.in_len = fin.in_len;
    seg_new.out_len = fin.out_len;
    seg_new.seq = fin.seq;
    seg_new.ack = fin.ack;
    seg_new.csum = fin.csum;
    seg_new.passthrough = fin.passthrough;
    seg_new.oversize = fin_oversize;
    seg_new.tail_in = fin.tail_in && (fin.tail_in_len != '0) && !fin.passthrough;
    seg_new.tail_in_slot = fin.tail_in_slot;
    seg_new.tail_out_len = (fin.tail_out && !fin.passthrough) ? fin.tail_out_len : '0;
    seg_new.tail_out_slot = fin.tail_out_slot;
    seg_new.tag = seg_tag_next;
  end

  always_ff @(posedge clk) begin
    if (seg_push) begin
      seg_mem[seg_tail_slot] <= seg_new;
      seg_base[seg_tail_slot] <= fin.base_word;
    end
  end

  // ---------------------------------------------------------------------------
  // prepass: edit texts in turn order, Content-Length and carried tail merged in

  logic                    prep_busy;
  logic                    prep_entry;
  logic [TURN_W-1:0]       et_turn;
  logic [FCNT_W-1:0]       prep_index;
  logic [FCNT_W-1:0]       prep_count;
  logic [FCNT_W-1:0]       prep_cancel;
  logic                    prep_edits_on;
  logic                    prep_cl_pending;
  logic [OFS_W-1:0]        prep_cl_offset;
  logic [2:0]              prep_cl_old;
  logic [2:0]              prep_cl_new;
  logic [39:0]             prep_cl_text;
  logic                    prep_tail_pending;
  logic [1:0]              prep_tail_phase;
  logic [OFS_W-1:0]        prep_hdr;
  logic [TLEN_W-1:0]       prep_tail_len;
  logic [OFS_W-1:0]        prep_piece_offset;
  shift_t                  prep_shift;
  logic                    prep_tag;

  edit_t                   edit_mem [EDIT_DEPTH];
  logic [1:0]              edit_wr;
  logic [1:0]              edit_rd;
  logic [1:0]              edit_count;
  logic [1:0]              edit_pop;
  logic                    edit_push;
  edit_t                   edit_new;

  edit_text_t              text_rec;
  logic                    text_avail;
  logic                    text_eff;
  logic                    records_left;
  logic                    edit_room;
  logic [OFS_W-1:0]        tail_end;
  logic                    rec_in_tail;
  logic                    cl_now;
  logic                    tail_whole;
  logic                    tail_first;
  logic                    tail_field;
  logic                    tail_second;
  logic                    text_take;
  logic                    prep_finish;

  // The next text is taken into a register first, so the merge decisions and the
  // position arithmetic start from a flop. A used text is replaced in the same cycle.
  edit_text_t              held;
  logic                    held_valid;
  logic [FCNT_W-1:0]       prep_taken;
  logic                    held_load;

  assign text_rec = held;
  assign records_left = held_valid || (prep_taken != prep_count);
  assign text_avail = prep_busy && held_valid;
  assign text_eff = prep_edits_on && held.changed && (prep_index < prep_cancel);
  assign held_load = prep_busy && (prep_taken != prep_count) && et_valid[et_turn] &&
                     (!held_valid || text_take);
  assign edit_room = edit_count != 2'(EDIT_DEPTH);
  assign tail_end = prep_hdr + OFS_W'(prep_tail_len);
  assign rec_in_tail = text_rec.offset < tail_end;

  // The carried tail is an insertion at the payload start. Only one field can
  // overlap it, and that field splits it into the part before and the part after.
  assign cl_now = prep_busy && prep_cl_pending &&
                  (!records_left || (text_avail && (text_rec.offset > prep_cl_offset)));
  assign tail_whole = prep_busy && prep_tail_pending && (prep_tail_phase == 2'd0) &&
                      (!records_left || (text_avail && !rec_in_tail));
  assign tail_first = prep_busy && prep_tail_pending && (prep_tail_phase == 2'd0) &&
                      text_avail && rec_in_tail && text_eff && (text_rec.offset != prep_hdr);
  assign tail_field = prep_busy && prep_tail_pending && text_avail && rec_in_tail && text_eff &&
                      ((prep_tail_phase == 2'd1) ||
                       ((prep_tail_phase == 2'd0) && (text_rec.offset == prep_hdr)));
  assign tail_second = prep_busy && prep_tail_pending && (prep_tail_phase == 2'd2);

  always_comb begin
    logic [OFS_W-1:0] source;
    logic [6:0]       old_len;
    logic [6:0]       new_len;
    logic [OFS_W-1:0] field_end;
    edit_new.text = text_rec.text;
    edit_new.from_tail = 1'b0;
    edit_new.tail_offset = '0;
    field_end = text_rec.offset + OFS_W'(text_rec.old_len);
    source = text_rec.offset - OFS_W'(prep_tail_len);
    old_len = 7'(text_rec.old_len);
    new_len = 7'(text_rec.new_len);
    if (cl_now) begin
      source = prep_cl_offset - OFS_W'(prep_tail_len);
      old_len = 7'(prep_cl_old);
      new_len = 7'(prep_cl_new);
      edit_new.text = {{(TEXT_BYTES*8-40){1'b0}}, prep_cl_text};
    end else if (tail_whole || tail_first || tail_second) begin
      source = prep_hdr;
      old_len = 7'd0;
      edit_new.from_tail = 1'b1;
      if (tail_whole) begin
        new_len = 7'(prep_tail_len);
      end else if (tail_first) begin
        new_len = 7'(text_rec.offset - prep_hdr);
      end else begin
        new_len = 7'(tail_end - prep_piece_offset);
        edit_new.tail_offset = 6'(prep_piece_offset - prep_hdr);
      end
    end else if (tail_field) begin
      source = prep_hdr;
      old_len = (field_end > tail_end) ? 7'(field_end - tail_end) : 7'd0;
    end
    edit_new.tag = prep_tag;
    edit_new.start = source + OFS_W'(prep_shift);
    edit_new.stop = source + OFS_W'(prep_shift) + OFS_W'(new_len);
    edit_new.stop_beat = (OFS_W-4)'((source + OFS_W'(prep_shift) + OFS_W'(new_len) + OFS_W'(15)) >> 4);
    edit_new.shift_before = prep_shift;
    edit_new.shift_after = prep_shift + shift_t'(new_len) - shift_t'(old_len);
    edit_new.source_end = source + OFS_W'(old_len);
    edit_new.shrink = old_len > new_len;
  end

  always_comb begin
    text_take = 1'b0;
    edit_push = 1'b0;
    if (cl_now || tail_whole || tail_first || tail_second) begin
      edit_push = edit_room;
    end else if (text_avail) begin
      text_take = !text_eff || edit_room;
      edit_push = text_eff && edit_room;
    end
  end

  always_comb begin
    et_ready = '0;
    et_ready[et_turn] = held_load;
  end

  assign prep_finish = prep_busy && !records_left && !prep_cl_pending && !prep_tail_pending;
  assign fin_ready = !prep_busy && (seg_count != 2'd2);
  assign seg_push = fin_valid && fin_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      prep_busy <= 1'b0;
      held_valid <= 1'b0;
      et_turn <= '0;
      seg_tag_next <= 1'b0;
    end else begin
      if (held_load) begin
        et_turn <= (et_turn == TURN_W'(NUM_CONV - 1)) ? '0 : et_turn + 1'b1;
      end
      if (seg_push) begin
        held_valid <= 1'b0;
      end else if (held_load) begin
        held_valid <= 1'b1;
      end else if (text_take) begin
        held_valid <= 1'b0;
      end
      if (seg_push) begin
        prep_busy <= 1'b1;
        seg_tag_next <= !seg_tag_next;
      end else if (prep_finish) begin
        prep_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seg_push) begin
      prep_entry <= seg_tail_slot;
      prep_index <= '0;
      prep_taken <= '0;
      prep_count <= fin.num_fields;
      prep_cancel <= fin.first_cancel;
      prep_edits_on <= fin.edits_on && !fin.passthrough;
      prep_cl_pending <= fin.cl_valid && fin.edits_on && !fin.passthrough;
      prep_cl_offset <= fin.cl_offset;
      prep_cl_old <= fin.cl_old_len;
      prep_cl_new <= fin.cl_new_len;
      prep_cl_text <= fin.cl_text;
      prep_tail_pending <= seg_new.tail_in;
      prep_tail_phase <= 2'd0;
      prep_hdr <= OFS_W'(fin.hdr_len);
      prep_tail_len <= seg_new.tail_in ? fin.tail_in_len : '0;
      prep_shift <= '0;
      prep_tag <= seg_tag_next;
    end else begin
      if (text_take) begin
        prep_index <= prep_index + 1'b1;
      end
      if (held_load) begin
        prep_taken <= prep_taken + 1'b1;
      end
      if (cl_now && edit_room) begin
        prep_cl_pending <= 1'b0;
      end
      if (edit_room) begin
        if (tail_whole || tail_second) begin
          prep_tail_pending <= 1'b0;
        end
        if (tail_first) begin
          prep_tail_phase <= 2'd1;
        end
        if (tail_field) begin
          if ((text_rec.offset + OFS_W'(text_rec.old_len)) < tail_end) begin
            prep_tail_phase <= 2'd2;
            prep_piece_offset <= text_rec.offset + OFS_W'(text_rec.old_len);
          end else begin
            prep_tail_pending <= 1'b0;
          end
        end
      end
      if (edit_push) begin
        prep_shift <= edit_new.shift_after;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // staged words: three words kept in arrival order, the oldest at the source pointer

  logic [255:0] word_mem [WORD_DEPTH];
  logic [8:0]   word_free;
  logic [8:0]   word_loaded;
  logic [8:0]   word_next_read;
  logic [1:0]   free_slot;
  logic [1:0]   load_slot;
  logic         read_pending;
  logic [1:0]   word_shift;
  logic         word_shift_go;
  logic [8:0]   words_held;
  logic         word0_valid;
  logic         word1_valid;


  assign words_held = word_loaded - word_free;
  assign word0_valid = words_held != 9'd0;
  assign word1_valid = words_held > 9'd1;
  assign stg_rd_valid = !stg_write_slot && (word_next_read != stg_wr_ptr) &&
                        ((word_next_read - word_free) < 9'(WORD_DEPTH));
  assign stg_rd_addr = word_next_read[7:0];
  assign stg_rd_ptr = word_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_free <= '0;
      word_loaded <= '0;
      word_next_read <= '0;
      free_slot <= '0;
      load_slot <= '0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= stg_rd_valid;
      if (stg_rd_valid) begin
        word_next_read <= word_next_read + 1'b1;
      end
      if (read_pending) begin
        word_loaded <= word_loaded + 1'b1;
        load_slot <= slot_add(load_slot, 2'd1);
      end
      if (word_shift_go) begin
        word_free <= word_free + {7'd0, word_shift};
        free_slot <= slot_add(free_slot, word_shift);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      word_mem[load_slot] <= stg_rd_data;
    end
  end

  // ---------------------------------------------------------------------------
  // oversize lengths, in segment order

  logic [15:0] os_len [2];
  logic [1:0]  os_count;
  logic        os_head;
  logic        os_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      os_count <= '0;
      os_head <= 1'b0;
    end else begin
      os_count <= os_count + {1'b0, os_end_valid} - {1'b0, os_pop};
      if (os_pop) begin
        os_head <= !os_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (os_end_valid) begin
      os_len[os_head ^ os_count[0]] <= os_end_len;
    end
  end

  // ---------------------------------------------------------------------------
  // steering

  logic             p1_valid;
  logic             p2_valid;
  logic             fast_new;
  logic             fast_head;
  logic             fast;
  seg_t             fast_seg;
  beat_t            fast_beat;
  logic             st_start;
  logic             head_first_gone;
  logic             head_single;
  logic             start_single;
  logic             st_chain;

  logic             st_active;
  logic             st_tail_mode;
  logic             st_tag;
  logic [1:0]       st_tail_beat;
  logic [POS_W-1:0] st_pos;
  logic [POS_W-1:0] st_end;
  logic [4:0]       st_lo;
  shift_t           st_shift;
  logic [POS_W-1:0] st_source;
  seg_t             st_seg;
  logic             st_prep_done;
  logic             st_len_known;
  logic [POS_W-1:0] st_len;
  logic [POS_W-1:0] st_words;
  logic [POS_W-1:0] st_tail_start;
  logic [1:0]       st_tail_last;
  logic             tail_loaded;

  assign st_seg = seg_mem[seg_head];
  assign st_prep_done = seg_prep_done[seg_head];

  // Lengths that the loop compares against are kept in registers of their own,
  // loaded when a segment starts and when its oversize length arrives.
  logic             st_oversize;
  logic             st_trim;
  logic             st_tail_in;
  logic [SLOT_W-1:0] st_tail_in_slot;
  seg_t             next_seg;
  logic             next_load;
  logic             os_arrive;

  assign os_arrive = st_active && st_oversize && !st_len_known && (os_count != 2'd0);

  always_ff @(posedge clk) begin
    if (next_load) begin
      st_oversize <= next_seg.oversize;
      st_trim <= next_seg.tail_out_len != '0;
      st_tail_in <= next_seg.tail_in;
      st_tail_in_slot <= next_seg.tail_in_slot;
      st_len_known <= !next_seg.oversize;
      st_len <= POS_W'(next_seg.out_len);
      st_words <= (POS_W'(next_seg.in_len) + POS_W'(31)) >> 5;
      st_tail_start <= POS_W'(next_seg.in_len - OFS_W'(next_seg.tail_out_len));
      st_tail_last <= 2'((next_seg.tail_out_len - 7'd1) >> 4);
    end else if (os_arrive) begin
      st_len_known <= 1'b1;
      st_len <= os_len[os_head];
      st_words <= (os_len[os_head] + 16'd31) >> 5;
    end
  end

  edit_t            ed [3];
  logic [2:0]       ed_valid;

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      ed[index] = edit_mem[slot_add(edit_rd, 2'(index))];
      ed_valid[index] = (edit_count > 2'(index)) && (ed[index].tag == st_tag) && !st_tail_mode;
    end
  end

  logic             a_in;
  logic             a_done;
  logic             a_starts;
  logic             b_in;
  logic             b_done;
  logic             c_in;
  logic             st_known;
  logic             split_third;
  logic             split_shrink;
  logic [4:0]       st_hi;
  logic             st_beat_end;
  logic             st_out_last;
  logic             st_to_tail;
  logic             st_last;
  logic             st_avail;
  logic             st_go;
  logic             pop_a;
  logic             pop_b;
  logic             st_needs_tail;
  logic [POS_W-1:0] source_next;
  shift_t           shift_next;
  logic [POS_W-1:0] source_word;

  // Edit passes start on beat boundaries, so the compares are on beat numbers and
  // the beat in which an edit ends is rounded up when it is queued.
  logic [OFS_W-5:0] st_beat;

  assign st_beat = st_end[OFS_W-1:4];
  assign a_in = ed_valid[0] && (ed[0].start[OFS_W-1:4] < st_beat);
  assign a_done = ed[0].stop_beat <= st_beat;
  assign a_starts = (ed[0].start[OFS_W-1:4] == st_pos[OFS_W-1:4]) && (ed[0].start[3:0] >= st_lo[3:0]);
  assign b_in = ed_valid[1] && (ed[1].start[OFS_W-1:4] < st_beat);
  assign b_done = ed[1].stop_beat <= st_beat;
  assign c_in = ed_valid[2] && (ed[2].start[OFS_W-1:4] < st_beat);
  assign st_needs_tail = (a_in && ed[0].from_tail) || (b_in && ed[1].from_tail);

  // Steering needs every edit that can start in the beat, so it waits for the next
  // one unless a known edit already runs past the beat.
  assign st_known = st_tail_mode || st_prep_done || (ed_valid[0] && !(a_in && a_done)) ||
                    (ed_valid[1] && !(b_in && b_done)) || ed_valid[2];
  assign split_third = a_in && a_done && b_in && b_done && c_in;
  assign split_shrink = a_in && a_starts && ed[0].shrink && b_in && b_done && ed[1].shrink;
  assign pop_a = a_in && a_done;
  assign pop_b = b_in && b_done && !split_shrink;

  always_comb begin
    if (split_shrink) begin
      st_hi = {1'b0, ed[1].start[3:0]};
    end else if (split_third) begin
      st_hi = {1'b0, ed[2].start[3:0]};
    end else begin
      st_hi = 5'd16;
    end
  end

  assign st_beat_end = !split_shrink && !split_third;
  assign st_out_last = !st_tail_mode && st_beat_end && st_len_known && (st_end >= st_len);
  assign st_to_tail = st_out_last && st_trim;
  assign st_last = st_tail_mode ? (st_tail_beat == st_tail_last) : (st_out_last && !st_to_tail);
  assign source_word = st_source >> 5;
  assign st_avail = word0_valid && (word1_valid || (st_len_known && ((source_word + POS_W'(1)) >= st_words)));
  assign st_go = st_active && st_known && st_avail && adv && (!st_needs_tail || tail_loaded);

  // source pointer of the next pass: a subtract per candidate, picked by the pops
  always_comb begin
    if (st_tail_mode) begin
      source_next = st_source + POS_W'(16);
    end else if (st_to_tail) begin
      source_next = st_tail_start;
    end else if (split_shrink) begin
      source_next = POS_W'(ed[1].source_end);
    end else if (split_third) begin
      source_next = POS_W'(ed[2].source_end);
    end else if (pop_b) begin
      source_next = st_end - POS_W'(ed[1].shift_after);
    end else if (pop_a) begin
      source_next = b_in ? POS_W'(ed[1].source_end) : (st_end - POS_W'(ed[0].shift_after));
    end else begin
      source_next = a_in ? POS_W'(ed[0].source_end) : (st_end - POS_W'(st_shift));
    end
    if (pop_b) begin
      shift_next = ed[1].shift_after;
    end else if (pop_a) begin
      shift_next = ed[0].shift_after;
    end else begin
      shift_next = st_shift;
    end
  end

  always_comb begin
    word_shift_go = st_go || start_single;
    if (start_single) begin
      word_shift = 2'(st_words);
    end else if (st_last) begin
      word_shift = 2'(st_words - source_word);
    end else begin
      word_shift = 2'((source_next >> 5) - source_word);
    end
  end

  // window of 32 staged bytes from the source pointer
  logic [255:0] st_window;
  logic [511:0] word_pair;

  assign word_pair = {word_mem[slot_add(free_slot, 2'd1)], word_mem[free_slot]};
  assign st_window = word_pair[8*st_source[4:0] +: 256];

  assign edit_pop = {1'b0, st_go && pop_a} + {1'b0, st_go && pop_b};

  // The read pointer is a register, so the pops of a pass reach only the pointer.
  always_ff @(posedge clk) begin
    if (reset) begin
      edit_wr <= '0;
      edit_rd <= '0;
      edit_count <= '0;
    end else begin
      if (edit_push) begin
        edit_wr <= slot_add(edit_wr, 2'd1);
      end
      edit_rd <= slot_add(edit_rd, edit_pop);
      edit_count <= edit_count + {1'b0, edit_push} - edit_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (edit_push) begin
      edit_mem[edit_wr] <= edit_new;
    end
    if (held_load) begin
      held <= et[et_turn];
    end
  end

  // ---------------------------------------------------------------------------
  // first beat straight from the preloaded word

  assign st_start = !st_active && (seg_count != 2'd0);
  assign fast_new = (seg_count == 2'd0) && seg_push;
  assign fast_head = st_start && !seg_head_done[seg_head];
  assign fast = (fast_new || fast_head) && !st_active && !p1_valid && !p2_valid && word0_valid && adv;
  assign fast_seg = fast_new ? seg_new : st_seg;
  assign head_first_gone = seg_head_done[seg_head] || (fast && fast_head);
  assign head_single = !st_seg.oversize && (st_seg.out_len <= OFS_W'(16)) && (st_seg.tail_out_len == '0);
  assign next_load = st_start || (st_go && st_last && st_chain);
  assign next_seg = st_start ? st_seg : ((seg_count == 2'd2) ? seg_mem[!seg_head] : seg_new);

  // A one-beat segment that left by the first-beat path only has its word to free.
  assign start_single = st_start && head_first_gone && head_single && st_prep_done;

  always_comb begin
    logic last;
    last = !fast_seg.oversize && (fast_seg.out_len <= OFS_W'(16));
    fast_beat.data = word_pair[127:0];
    if (!fast_seg.passthrough) begin
      for (int index = 0; index < 4; index++) begin
        fast_beat.data[8*(4+index) +: 8] = fast_seg.seq[8*(3-index) +: 8];
        fast_beat.data[8*(8+index) +: 8] = fast_seg.ack[8*(3-index) +: 8];
      end
    end
    fast_beat.sop = 1'b1;
    fast_beat.eop = last;
    fast_beat.bytes = last ? 4'(fast_seg.out_len - OFS_W'(1)) : 4'd15;
    if (last) begin
      for (int index = 0; index < 16; index++) begin
        if (index > int'(fast_beat.bytes)) begin
          fast_beat.data[8*index +: 8] = 8'h00;
        end
      end
    end
    fast_beat.flow = fast_seg.flow;
    fast_beat.dir = fast_seg.dir;
    fast_beat.proto = fast_seg.proto;
  end

  // ---------------------------------------------------------------------------
  // segment queue and steering state

  assign seg_pop = (st_go && st_last) || start_single;
  assign os_pop = seg_pop && (start_single ? st_seg.oversize : st_oversize);

  always_ff @(posedge clk) begin
    if (reset) begin
      seg_head <= 1'b0;
      seg_count <= '0;
      seg_prep_done <= '0;
      seg_head_done <= '0;
      st_active <= 1'b0;
      st_tail_mode <= 1'b0;
    end else begin
      seg_count <= seg_count + {1'b0, seg_push} - {1'b0, seg_pop};
      if (seg_pop) begin
        seg_head <= !seg_head;
      end
      if (seg_push) begin
        seg_prep_done[seg_tail_slot] <= 1'b0;
        seg_head_done[seg_tail_slot] <= fast_new && fast;
      end
      if (prep_finish) begin
        seg_prep_done[prep_entry] <= 1'b1;
      end
      if (st_start && !(head_first_gone && head_single)) begin
        st_active <= 1'b1;
      end else if (st_go && st_last && !st_chain) begin
        st_active <= 1'b0;
      end
      if (st_go && st_to_tail) begin
        st_tail_mode <= 1'b1;
      end else if (st_go && st_last) begin
        st_tail_mode <= 1'b0;
      end
    end
  end

  // The next queued segment starts on the last pass of this one, without a gap.
  assign st_chain = (seg_count == 2'd2) || seg_push;

  always_ff @(posedge clk) begin
    if (st_go && st_last && st_chain) begin
      st_tag <= !st_tag;
      st_lo <= 5'd0;
      st_shift <= '0;
      st_tail_beat <= 2'd0;
      st_pos <= '0;
      st_end <= POS_W'(16);
      st_source <= '0;
    end else if (st_start) begin
      st_tag <= st_seg.tag;
      st_lo <= 5'd0;
      st_shift <= '0;
      st_tail_beat <= 2'd0;
      if (head_first_gone) begin
        st_pos <= POS_W'(16);
        st_end <= POS_W'(32);
        st_source <= POS_W'(16);
      end else begin
        st_pos <= '0;
        st_end <= POS_W'(16);
        st_source <= '0;
      end
    end else if (st_go) begin
      if (st_tail_mode) begin
        st_tail_beat <= st_tail_beat + 1'b1;
      end
      if (st_beat_end) begin
        st_pos <= st_end;
        st_end <= st_end + POS_W'(16);
        st_lo <= 5'd0;
      end else begin
        st_lo <= st_hi;
      end
      st_shift <= shift_next;
      st_source <= source_next;
    end
  end

  // ---------------------------------------------------------------------------
  // carried tail buffer

  // Trimmed tail beats are kept here as they are written to their slot, so the
  // next segment of the flow, which takes that tail, needs no read. Another slot is
  // read from the macros once the writes before it are done.
  logic [511:0]      tail_buf;
  logic [SLOT_W-1:0] tail_buf_slot;
  logic              tail_buf_valid;
  logic              tail_reading;
  logic              tail_row;
  logic [1:0]        tail_capture;
  logic              tail_read_go;
  logic              tail_busy;
  logic              p1_uses_tail;
  logic              p1_tail_write;
  logic              p2_tail_write;

  logic              tail_wr;
  logic [7:0]        tail_wr_addr;
  logic [127:0]      tail_wr_data;
  logic              tail_wr_high;
  logic [127:0]      tail_rdata0;
  logic [127:0]      tail_rdata1;
  logic [7:0]        tail_rd_addr;
  logic              tail_match;

  // A trimmed beat in the last stage is captured by the time the pass reaches the
  // byte select, so its slot already counts.
  assign tail_match = (p2_tail_write ? (p2_pass.tail_slot == st_tail_in_slot)
                                     : (tail_buf_valid && (tail_buf_slot == st_tail_in_slot))) &&
                      !p1_tail_write && !tail_reading && (tail_capture == 2'b00);
  assign tail_loaded = tail_match;
  assign tail_busy = st_tail_mode || p1_tail_write || p2_tail_write || p1_uses_tail;
  assign tail_read_go = st_active && !st_tail_mode && st_tail_in && !tail_match &&
                        !tail_reading && (tail_capture == 2'b00) && !tail_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_reading <= 1'b0;
      tail_row <= 1'b0;
      tail_capture <= 2'b00;
      tail_buf_valid <= 1'b0;
    end else begin
      tail_capture <= {tail_capture[0], tail_reading};
      if (tail_read_go) begin
        tail_reading <= 1'b1;
        tail_row <= 1'b0;
      end else if (tail_reading && tail_row) begin
        tail_reading <= 1'b0;
      end else if (tail_reading) begin
        tail_row <= 1'b1;
      end
      if (tail_read_go) begin
        tail_buf_valid <= 1'b1;
      end else if (tail_wr && (p2_pass.tail_beat == 2'd0)) begin
        tail_buf_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tail_read_go) begin
      tail_buf_slot <= st_tail_in_slot;
    end else if (tail_wr && (p2_pass.tail_beat == 2'd0)) begin
      tail_buf_slot <= p2_pass.tail_slot;
    end
  end

  // rows {slot, 0} hold beats 0 and 2, rows {slot, 1} beats 1 and 3
  assign tail_rd_addr = {st_tail_in_slot, tail_row};

  always_ff @(posedge clk) begin
    if (tail_capture[0] && !tail_capture[1]) begin
      tail_buf[127:0] <= tail_rdata0;
      tail_buf[383:256] <= tail_rdata1;
    end else if (tail_capture[0]) begin
      tail_buf[255:128] <= tail_rdata0;
      tail_buf[511:384] <= tail_rdata1;
    end else if (tail_wr) begin
      tail_buf[128*p2_pass.tail_beat +: 128] <= p2_data;
    end
  end

  alg_sram_256x128 carry_tail0 (
    .clk   (clk),
    .enable(tail_reading || (tail_wr && !tail_wr_high)),
    .write (tail_wr && !tail_wr_high),
    .addr  (tail_wr ? tail_wr_addr : tail_rd_addr),
    .wdata (tail_wr_data),
    .rdata (tail_rdata0)
  );

  alg_sram_256x128 carry_tail1 (
    .clk   (clk),
    .enable(tail_reading || (tail_wr && tail_wr_high)),
    .write (tail_wr && tail_wr_high),
    .addr  (tail_wr ? tail_wr_addr : tail_rd_addr),
    .wdata (tail_wr_data),
    .rdata (tail_rdata1)
  );

  // ---------------------------------------------------------------------------
  // pass registers

  pass_t                   p1_pass;
  logic                    p1_a;
  logic                    p1_b;
  logic                    p1_a_tail;
  logic                    p1_b_tail;
  logic signed [7:0]       p1_a_start;
  logic signed [7:0]       p1_a_stop;
  logic signed [7:0]       p1_b_start;
  logic signed [7:0]       p1_b_stop;
  logic [4:0]              p1_base_pre;
  logic [4:0]              p1_base_mid;
  logic [4:0]              p1_base_post;
  logic [5:0]              p1_tail_shift;
  logic [255:0]            p1_window;
  logic [TEXT_BYTES*8-1:0] p1_text_a;
  logic [TEXT_BYTES*8-1:0] p1_text_b;

  pass_t  st_pass;

  always_comb begin
    st_pass.sop = (st_pos == '0);
    st_pass.eop = st_out_last;
    st_pass.beat_end = st_beat_end;
    st_pass.bytes = st_out_last ? 4'(st_len - st_pos - POS_W'(1)) : 4'd15;
    st_pass.lo = st_lo;
    st_pass.hi = st_hi;
    st_pass.patch = 2'b00;
    if (!st_seg.passthrough && !st_tail_mode) begin
      st_pass.patch = {st_pos == POS_W'(16), st_pos == '0};
    end
    st_pass.patch_value = (st_pos == '0) ? {st_seg.seq, st_seg.ack} : {st_seg.csum, 48'd0};
    st_pass.tail_write = st_tail_mode;
    st_pass.tail_beat = st_tail_beat;
    st_pass.tail_slot = st_seg.tail_out_slot;
    st_pass.flow = st_seg.flow;
    st_pass.dir = st_seg.dir;
    st_pass.proto = st_seg.proto;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      p1_valid <= 1'b0;
      p1_uses_tail <= 1'b0;
      p1_tail_write <= 1'b0;
    end else if (adv) begin
      p1_valid <= st_go;
      p1_uses_tail <= st_go && st_needs_tail;
      p1_tail_write <= st_go && st_tail_mode;
    end
  end

  // Pass registers load on the registered advance alone, so the late steering
  // decision only reaches the valid bit.
  always_ff @(posedge clk) begin
    if (adv) begin
      p1_pass <= st_pass;
      p1_a <= a_in;
      p1_b <= b_in && !split_shrink;
      p1_a_tail <= ed[0].from_tail;
      p1_b_tail <= ed[1].from_tail;
      p1_a_start <= 8'(ed[0].start - OFS_W'(st_pos));
      p1_a_stop <= 8'(ed[0].stop - OFS_W'(st_pos));
      p1_b_start <= 8'(ed[1].start - OFS_W'(st_pos));
      p1_b_stop <= 8'(ed[1].stop - OFS_W'(st_pos));
      p1_base_pre <= st_tail_mode ? 5'd0 : 5'(st_pos[4:0] - st_shift[4:0] - st_source[4:0]);
      p1_base_mid <= 5'(st_pos[4:0] - ed[0].shift_after[4:0] - st_source[4:0]);
      p1_base_post <= 5'(st_pos[4:0] - ed[1].shift_after[4:0] - st_source[4:0]);
      if (a_in && ed[0].from_tail) begin
        p1_tail_shift <= 6'(ed[0].tail_offset - 6'(ed[0].start - OFS_W'(st_pos)));
      end else begin
        p1_tail_shift <= 6'(ed[1].tail_offset - 6'(ed[1].start - OFS_W'(st_pos)));
      end
      p1_window <= st_window;
      p1_text_a <= ed[0].text;
      p1_text_b <= ed[1].text;
    end
  end

  // ---------------------------------------------------------------------------
  // byte select, first half: shifted sources and a select per byte

  logic [127:0] p1_data;

  // Within a pass each source region and each text is a plain shift, so the byte
  // choice is a few barrel shifts and a select per byte.
  always_comb begin
    logic [511:0] window_twice;
    logic [1023:0] tail_twice;
    logic [127:0] from_pre;
    logic [127:0] from_mid;
    logic [127:0] from_post;
    logic [127:0] from_tail;
    logic [311:0] text_a_padded;
    logic [311:0] text_b_padded;
    logic [127:0] from_a;
    logic [127:0] from_b;
    logic [5:0]   shift_a;
    logic [5:0]   shift_b;
    window_twice = {p1_window, p1_window};
    tail_twice = {tail_buf, tail_buf};
    from_pre = 128'(window_twice >> (8 * p1_base_pre));
    from_mid = 128'(window_twice >> (8 * p1_base_mid));
    from_post = 128'(window_twice >> (8 * p1_base_post));
    from_tail = 128'(tail_twice >> (8 * p1_tail_shift));
    text_a_padded = {p1_text_a, 128'd0};
    text_b_padded = {p1_text_b, 128'd0};
    shift_a = 6'(8'sd16 - p1_a_start);
    shift_b = 6'(8'sd16 - p1_b_start);
    from_a = p1_a_tail ? from_tail : 128'(text_a_padded >> (8 * shift_a));
    from_b = p1_b_tail ? from_tail : 128'(text_b_padded >> (8 * shift_b));
    for (int index = 0; index < 16; index++) begin
      logic signed [7:0] byte_pos;
      logic in_a;
      logic in_b;
      logic after_a;
      logic after_b;
      byte_pos = 8'(index);
      in_a = p1_a && (byte_pos >= p1_a_start) && (byte_pos < p1_a_stop);
      in_b = p1_b && (byte_pos >= p1_b_start) && (byte_pos < p1_b_stop);
      after_a = p1_a && (byte_pos >= p1_a_stop);
      after_b = p1_b && (byte_pos >= p1_b_stop);
      if (in_a) begin
        p1_data[8*index +: 8] = from_a[8*index +: 8];
      end else if (in_b) begin
        p1_data[8*index +: 8] = from_b[8*index +: 8];
      end else if (after_b) begin
        p1_data[8*index +: 8] = from_post[8*index +: 8];
      end else if (after_a) begin
        p1_data[8*index +: 8] = from_mid[8*index +: 8];
      end else begin
        p1_data[8*index +: 8] = from_pre[8*index +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      p2_valid <= 1'b0;
      p2_tail_write <= 1'b0;
    end else if (adv) begin
      p2_valid <= p1_valid;
      p2_tail_write <= p1_tail_write;
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      p2_pass <= p1_pass;
      p2_data <= p1_data;
    end
  end

  // ---------------------------------------------------------------------------
  // byte select, second half: header patch, merge of split passes

  logic [127:0] partial;
  beat_t        p2_beat;
  logic         p2_push;

  always_comb begin
    logic [127:0] data;
    data = p2_data;
    if (p2_pass.patch[0]) begin
      for (int index = 0; index < 8; index++) begin
        data[8*(4+index) +: 8] = p2_pass.patch_value[8*(7-index) +: 8];
      end
    end
    if (p2_pass.patch[1]) begin
      data[7:0] = p2_pass.patch_value[63:56];
      data[15:8] = p2_pass.patch_value[55:48];
    end
    for (int index = 0; index < 16; index++) begin
      if ((5'(index) < p2_pass.lo) || (5'(index) >= p2_pass.hi)) begin
        data[8*index +: 8] = partial[8*index +: 8];
      end
      if (p2_pass.eop && (index > int'(p2_pass.bytes))) begin
        data[8*index +: 8] = 8'h00;
      end
    end
    p2_beat.data = data;
    p2_beat.sop = p2_pass.sop;
    p2_beat.eop = p2_pass.eop;
    p2_beat.bytes = p2_pass.bytes;
    p2_beat.flow = p2_pass.flow;
    p2_beat.dir = p2_pass.dir;
    p2_beat.proto = p2_pass.proto;
  end

  assign p2_push = adv && p2_valid && p2_pass.beat_end && !p2_pass.tail_write;

  always_ff @(posedge clk) begin
    if (adv && p2_valid) begin
      partial <= p2_beat.data;
    end
  end

  // trimmed tail beats go to the carry slot, beat b in macro b[1], row {slot, b[0]}
  assign tail_wr = adv && p2_valid && p2_pass.tail_write;
  assign tail_wr_addr = {p2_pass.tail_slot, p2_pass.tail_beat[0]};
  assign tail_wr_high = p2_pass.tail_beat[1];
  assign tail_wr_data = p2_data;

  // ---------------------------------------------------------------------------
  // egress skid buffer

  beat_t egress_main;
  beat_t egress_skid;
  logic  skid_valid;
  logic  push;
  beat_t push_beat;

  assign push = p2_push || fast;
  assign push_beat = fast ? fast_beat : p2_beat;
  assign adv = !skid_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!out_valid || out_ready) begin
        out_valid <= skid_valid || push;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      egress_main.sop <= 1'b0;
      egress_main.eop <= 1'b0;
      egress_main.bytes <= 4'd0;
    end else if (!out_valid || out_ready) begin
      if (skid_valid) begin
        egress_main <= egress_skid;
      end else if (push) begin
        egress_main <= push_beat;
      end
    end
    if (!reset && out_valid && !out_ready && push) begin
      egress_skid <= push_beat;
    end
  end

  assign out_data = egress_main.data;
  assign out_sop = egress_main.sop;
  assign out_eop = egress_main.eop;
  assign out_bytes = egress_main.bytes;
  assign out_flow = egress_main.flow;
  assign out_dir = egress_main.dir;
  assign out_proto = egress_main.proto;

  always_ff @(posedge clk) begin
    if (reset) begin
      segment_sent <= 1'b0;
    end else begin
      segment_sent <= out_valid && out_ready && out_eop;
    end
  end

  // No field shrinks by more than 12 bytes (23 to 11), so one shrinking edit a pass
  // keeps every source byte of the pass inside the 32-byte window.
  always_ff @(posedge clk) begin
    if (!reset && edit_push) begin
      assert (edit_new.source_end - edit_new.start + OFS_W'(edit_new.shift_before) <= OFS_W'(edit_new.stop - edit_new.start) + OFS_W'(12));
    end
  end

  // Segments follow each other word by word in staging.
  always_ff @(posedge clk) begin
    if (!reset && st_go && (st_pos == '0) && (st_lo == '0) && !st_tail_mode) begin
      assert (word_free[7:0] == seg_base[seg_head]);
    end
    if (!reset && fast) begin
      assert (word_free[7:0] == (fast_new ? fin.base_word : seg_base[seg_head]));
    end
  end

endmodule
