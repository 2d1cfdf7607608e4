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
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic        fin_valid,
  output logic        fin_ready,
  input  fin_t        fin,
  input  logic        fin_oversize,
  input  logic [15:0] fin_text_sum,
  input  logic        os_end_valid,
  input  logic [15:0] os_end_len,

  input  logic [NUM_CONV-1:0] et_valid,
  output logic [NUM_CONV-1:0] et_ready,
  input  edit_text_t          et [NUM_CONV],

  input  logic         stg_write_slot,
  output logic         stg_rd_valid,
  output logic [7:0]   stg_rd_addr,
  input  logic [255:0] stg_rd_data,
  input  logic [8:0]   stg_wr_ptr,
  output logic [8:0]   stg_rd_ptr,

  output logic              out_valid,
  input  logic              out_ready,
  output logic [127:0]      out_data,
  output logic              out_sop,
  output logic              out_eop,
  output logic [3:0]        out_bytes,
  output logic [FLOW_W-1:0] out_flow,
  output logic              out_dir,
  output logic              out_proto,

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
    logic [OFS_W-1:0]  in_words;
    logic [OFS_W-1:0]  tail_start;
    logic [OFS_W-1:0]  out_len;
    logic [31:0]       seq;
    logic [31:0]       ack;
    logic              passthrough;
    logic              oversize;
    logic              tail_in;
    logic [SLOT_W-1:0] tail_in_slot;
    logic [TLEN_W-1:0] tail_out_len;
    logic [SLOT_W-1:0] tail_out_slot;
    logic              tag;
  } segment_t;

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
    logic [5:0]              tail_base;
    logic [TEXT_BYTES*4-1:0] text;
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

  logic advance;

  // Ones' complement sums reduce with carry-save adders whose carry out of bit 15
  // wraps to bit 0, then one end-around-carry adder.
  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] generate_bits;
    logic [15:0] propagate_bits;
    logic [15:0] group_generate;
    logic [15:0] group_propagate;
    logic [15:0] carry;
    logic        wrap;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (int span = 1; span < 16; span = span * 2) begin
      logic [15:0] next_generate;
      logic [15:0] next_propagate;
      next_generate = group_generate;
      next_propagate = group_propagate;
      for (int bit_index = span; bit_index < 16; bit_index++) begin
        next_generate[bit_index] = group_generate[bit_index] |
                                   (group_propagate[bit_index] & group_generate[bit_index - span]);
        next_propagate[bit_index] = group_propagate[bit_index] & group_propagate[bit_index - span];
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end
    // The carry out of bit 15 goes back into bit 0.
    wrap = group_generate[15];
    carry[0] = wrap;
    for (int bit_index = 1; bit_index < 16; bit_index++) begin
      carry[bit_index] = group_generate[bit_index - 1] | (group_propagate[bit_index - 1] & wrap);
    end
    return propagate_bits ^ carry;
  endfunction

  function automatic logic [31:0] ones_carry_save(input logic [15:0] a, input logic [15:0] b,
                                         input logic [15:0] c);
    logic [15:0] sum;
    logic [15:0] carry;
    sum = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {sum, carry[14:0], carry[15]};
  endfunction

  function automatic logic [15:0] ones_sum3(input logic [15:0] a, input logic [15:0] b,
                                      input logic [15:0] c);
    logic [31:0] level1;
    level1 = ones_carry_save(a, b, c);
    return ones_add(level1[31:16], level1[15:0]);
  endfunction

  function automatic logic [1:0] slot_add(input logic [1:0] slot, input logic [1:0] step);
    logic [2:0] sum;
    sum = {1'b0, slot} + {1'b0, step};
    return (sum >= 3'(WORD_DEPTH)) ? 2'(sum - 3'(WORD_DEPTH)) : sum[1:0];
  endfunction

  // one-hot slot pointer moved on by step slots
  function automatic logic [2:0] pick_add(input logic [2:0] pick, input logic [1:0] step);
    case (step)
      2'd1: return {pick[1:0], pick[2]};
      2'd2: return {pick[0], pick[2:1]};
      default: return pick;
    endcase
  endfunction

  // flag of the edit at a head position, from a one-hot read pointer
  function automatic logic flag_pick(input logic [2:0] flags, input logic [2:0] pick, input int offset);
    logic picked;
    picked = 1'b0;
    for (int slot = 0; slot < EDIT_DEPTH; slot++) begin
      picked = picked | (pick[slot] & flags[(slot + offset) % EDIT_DEPTH]);
    end
    return picked;
  endfunction

  // edit at a head position, from a one-hot read pointer
  function automatic edit_t edit_pick(input edit_t entries [EDIT_DEPTH], input logic [2:0] pick,
                                      input int offset);
    edit_t picked;
    picked = '0;
    for (int slot = 0; slot < EDIT_DEPTH; slot++) begin
      if (pick[slot]) begin
        picked = picked | entries[(slot + offset) % EDIT_DEPTH];
      end
    end
    return picked;
  endfunction

  // Edit texts are kept as 4-bit codes, the low half of each character, with 0xB
  // standing for the bar because its low half is the comma's. The converters send
  // only digits, colon, comma, dot and bar within a text's length.
  function automatic logic [3:0] text_code(input logic [7:0] character);
    return character[6] ? 4'hB : character[3:0];
  endfunction

  function automatic logic [7:0] text_character(input logic [3:0] code);
    logic bar;
    bar = code == 4'hB;
    return {1'b0, bar, 1'b1, !(code[3] && code[2]) || bar, bar ? 4'hC : code};
  endfunction

  function automatic logic [TEXT_BYTES*4-1:0] text_codes(input logic [TEXT_BYTES*8-1:0] text);
    logic [TEXT_BYTES*4-1:0] codes;
    for (int index = 0; index < TEXT_BYTES; index++) begin
      codes[4*index +: 4] = text_code(text[8*index +: 8]);
    end
    return codes;
  endfunction

  pass_t        merge_pass;
  logic [127:0] merge_data;

  // ---------------------------------------------------------------------------
  // segment queue, one entry in steering and one behind it

  segment_t    segment_mem [2];
  logic [7:0]  segment_base [2];
  logic [15:0] segment_csum [2];
  logic [1:0]  segment_prepass_done;
  logic [1:0]  segment_head_done;
  logic        segment_head;
  logic [1:0]  segment_count;
  logic        segment_push;
  logic        segment_pop;
  logic        segment_tag_next;
  logic        segment_tail_slot;
  segment_t    segment_new;

  assign segment_tail_slot = segment_head ^ segment_count[0];

  always_comb begin
    segment_new.flow = fin.flow;
    segment_new.dir = fin.dir;
    segment_new.proto = fin.proto;
    segment_new.in_words = (fin.in_len + OFS_W'(31)) >> 5;
    segment_new.out_len = fin.out_len;
    segment_new.seq = fin.seq;
    segment_new.ack = fin.ack;
    segment_new.passthrough = fin.passthrough;
    segment_new.oversize = fin_oversize;
    segment_new.tail_in = fin.tail_in && (fin.tail_in_len != '0) && !fin.passthrough;
    segment_new.tail_in_slot = fin.tail_in_slot;
    segment_new.tail_out_len = (fin.tail_out && !fin.passthrough) ? fin.tail_out_len : '0;
    segment_new.tail_start = fin.in_len - OFS_W'(segment_new.tail_out_len);
    segment_new.tail_out_slot = fin.tail_out_slot;
    segment_new.tag = segment_tag_next;
  end

  // The checksum arrives without the new Content-Length digits and the new sequence
  // and acknowledgment words, which are added here in the two cycles after the
  // segment is queued.
  logic [15:0] fold_partial;
  logic [1:0]  fold_pending;
  logic        fold_slot;
  logic [1:0]  segment_csum_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      fold_pending <= '0;
      segment_csum_ready <= '0;
    end else begin
      fold_pending <= {fold_pending[0], segment_push};
      if (segment_push) begin
        segment_csum_ready[segment_tail_slot] <= 1'b0;
      end
      if (fold_pending[1]) begin
        segment_csum_ready[fold_slot] <= 1'b1;
      end
    end
  end

  // The fold reads copies of its operands taken with the prepass values, so no
  // slot pick sits in front of the adders. Pairs are added in the first cycle and
  // the three pair sums in the second. An end-around-carry sum is zero only when
  // every operand is, so the grouping gives the same bits as one sum of all six.
  logic [15:0] fold_csum;
  logic [15:0] fold_header;
  logic [15:0] fold_text;
  logic [31:0] fold_seq;
  logic [31:0] fold_ack;
  logic [15:0] fold_seq_sum;
  logic [15:0] fold_ack_sum;

  assign fold_csum = ~ones_sum3(fold_partial, fold_seq_sum, fold_ack_sum);

  always_ff @(posedge clk) begin
    if (segment_push) begin
      fold_slot <= segment_tail_slot;
    end
    fold_partial <= ones_add(fold_header, fold_text);
    fold_seq_sum <= ones_add(fold_seq[31:16], fold_seq[15:0]);
    fold_ack_sum <= ones_add(fold_ack[31:16], fold_ack[15:0]);
  end

  // The free slot at the queue tail follows fin in every cycle, so its gate
  // needs no handshake. A push is then simply the last of these writes.
  for (genvar slot = 0; slot < 2; slot++) begin : g_segment
    logic        slot_free;
    logic        segment_clk;
    logic        csum_clk;
    segment_t    segment_q;
    logic [7:0]  base_q;
    logic [15:0] csum_q;

    assign slot_free = (segment_count != 2'd2) && (segment_tail_slot == 1'(slot));

    alg_clock_gate u_segment_gate (
      .clk    (clk),
      .enable (slot_free),
      .scan_en(scan_en),
      .gclk   (segment_clk)
    );

    alg_clock_gate u_csum_gate (
      .clk    (clk),
      .enable (fold_pending[1] && (fold_slot == 1'(slot))),
      .scan_en(scan_en),
      .gclk   (csum_clk)
    );

    always_ff @(posedge segment_clk) begin
      segment_q <= segment_new;
      base_q <= fin.base_word;
    end

    always_ff @(posedge csum_clk) begin
      csum_q <= fold_csum;
    end

    assign segment_mem[slot] = segment_q;
    assign segment_base[slot] = base_q;
    assign segment_csum[slot] = csum_q;
  end

  // ---------------------------------------------------------------------------
  // prepass: edit texts in turn order, Content-Length and carried tail merged in

  logic              prepass_busy;
  logic              prepass_entry;
  logic [TURN_W-1:0] et_turn;
  logic [FCNT_W-1:0] prepass_count;
  logic [FCNT_W-1:0] prepass_cancel;
  logic              prepass_edits_on;
  logic              prepass_cl_pending;
  logic [OFS_W-1:0]  prepass_cl_offset;
  logic [2:0]        prepass_cl_old;
  logic [2:0]        prepass_cl_new;
  logic [19:0]       prepass_cl_code;
  logic              prepass_tail_pending;
  logic [1:0]        prepass_tail_phase;
  logic [OFS_W-1:0]  prepass_hdr;
  logic [TLEN_W-1:0] prepass_tail_len;
  shift_t            prepass_shift;
  logic              prepass_tag;

  edit_t      edit_mem [EDIT_DEPTH];
  logic [1:0] edit_write;
  (* keep *) logic [14:0] read_pick;
  logic [1:0] edit_count;
  logic [1:0] edit_pop;
  logic       edit_push;
  edit_t      edit_new;

  logic             text_avail;
  logic             text_effective;
  logic             records_left;
  logic             edit_room;
  logic [OFS_W-1:0] tail_end;
  logic             text_in_tail;
  logic             cl_now;
  logic             tail_whole;
  logic             tail_first;
  logic             tail_field;
  logic             tail_second;
  logic             cl_chosen;
  logic             tail_whole_chosen;
  logic             tail_first_chosen;
  logic             tail_field_chosen;
  logic             tail_second_chosen;
  logic             text_take;
  logic             prepass_finish;

  // The next text is taken into a register first, so the merge decisions and the
  // position arithmetic start from a flop. A used text is replaced in the same cycle.
  // Its compares with the segment's fixed offsets are made as it is taken.
  logic [OFS_W-1:0]  held_offset;
  logic [FLEN_W-1:0] held_old_len;
  logic [FLEN_W-1:0] held_new_len;
  logic [TEXT_BYTES*4-1:0] held_code;
  logic              held_effective;
  logic              held_in_tail;
  logic              held_after_cl;
  logic              held_at_hdr;
  logic              held_valid;
  logic [FCNT_W-1:0] prepass_taken;
  logic              records_unread;
  logic              held_load;
  logic              held_room;
  logic [6:0]        held_lead;
  logic [6:0]        held_cut;
  logic              held_ends_in_tail;
  logic [6:0]        held_rest;
  logic [5:0]        held_rest_start;
  logic [6:0]        prepass_piece_len;
  logic [5:0]        prepass_piece_start;
  shift_t            prepass_shift_source;
  shift_t            shift_source_after;

  assign records_left = held_valid || records_unread;
  assign text_avail = prepass_busy && held_valid;
  assign text_effective = held_effective;
  assign held_room = prepass_busy && records_unread && (!held_valid || text_take);
  assign held_load = held_room && et_valid[et_turn];
  assign edit_room = edit_count != 2'(EDIT_DEPTH);
  assign text_in_tail = held_in_tail;

  // The carried tail is an insertion at the payload start. Only one field can
  // overlap it, and that field splits it into the part before and the part after.
  // The edit fields are chosen without prepass_busy, which only the push needs.
  // Outside a prepass they go to the free slot and are never read.
  assign cl_chosen = prepass_cl_pending && (!records_left || (held_valid && held_after_cl));
  assign tail_whole_chosen = prepass_tail_pending && (prepass_tail_phase == 2'd0) &&
                             (!records_left || (held_valid && !text_in_tail));
  assign tail_first_chosen = prepass_tail_pending && (prepass_tail_phase == 2'd0) &&
                             held_valid && text_in_tail && text_effective && !held_at_hdr;
  assign tail_field_chosen = prepass_tail_pending && held_valid && text_in_tail && text_effective &&
                             ((prepass_tail_phase == 2'd1) ||
                              ((prepass_tail_phase == 2'd0) && held_at_hdr));
  assign tail_second_chosen = prepass_tail_pending && (prepass_tail_phase == 2'd2);
  assign cl_now = prepass_busy && cl_chosen;
  assign tail_whole = prepass_busy && tail_whole_chosen;
  assign tail_first = prepass_busy && tail_first_chosen;
  assign tail_field = prepass_busy && tail_field_chosen;
  assign tail_second = prepass_busy && tail_second_chosen;

  // Every position is one sum of registered operands: a text sits at its offset
  // plus the shift less the tail length, and a tail piece at the header end plus
  // the shift. Lengths of the tail pieces are worked out when the text is taken.
  always_comb begin
    logic             at_offset;
    logic [OFS_W-1:0] place;
    shift_t           shift;
    logic [OFS_W-1:0] source_adjust;
    logic [6:0]       old_len;
    logic [6:0]       new_len;
    edit_new.text = held_code;
    edit_new.from_tail = 1'b0;
    edit_new.tail_offset = '0;
    at_offset = 1'b1;
    place = held_offset;
    old_len = 7'(held_old_len);
    new_len = 7'(held_new_len);
    if (cl_chosen) begin
      place = prepass_cl_offset;
      old_len = 7'(prepass_cl_old);
      new_len = 7'(prepass_cl_new);
      edit_new.text = {{(TEXT_BYTES*4-20){1'b0}}, prepass_cl_code};
    end else if (tail_whole_chosen || tail_first_chosen || tail_second_chosen) begin
      at_offset = 1'b0;
      old_len = 7'd0;
      edit_new.from_tail = 1'b1;
      if (tail_whole_chosen) begin
        new_len = 7'(prepass_tail_len);
      end else if (tail_first_chosen) begin
        new_len = held_lead;
      end else begin
        new_len = prepass_piece_len;
        edit_new.tail_offset = prepass_piece_start;
      end
    end else if (tail_field_chosen) begin
      at_offset = 1'b0;
      old_len = held_cut;
    end
    if (!at_offset) begin
      place = prepass_hdr;
    end
    shift = at_offset ? prepass_shift_source : prepass_shift;
    source_adjust = at_offset ? OFS_W'(-shift_t'(prepass_tail_len)) : '0;
    edit_new.tag = prepass_tag;
    edit_new.start = place + OFS_W'(shift);
    edit_new.stop = place + OFS_W'(shift) + OFS_W'(new_len);
    edit_new.stop_beat = (OFS_W-4)'((place + OFS_W'(shift) + OFS_W'(new_len) + OFS_W'(15)) >> 4);
    edit_new.tail_base = 6'(edit_new.tail_offset - place[5:0] - shift[5:0]);
    edit_new.shift_before = prepass_shift;
    edit_new.shift_after = prepass_shift + shift_t'(new_len) - shift_t'(old_len);
    shift_source_after = prepass_shift_source + shift_t'(new_len) - shift_t'(old_len);
    edit_new.source_end = place + source_adjust + OFS_W'(old_len);
    edit_new.shrink = old_len > new_len;
  end

  always_comb begin
    text_take = 1'b0;
    edit_push = 1'b0;
    if (cl_now || tail_whole || tail_first || tail_second) begin
      edit_push = edit_room;
    end else if (text_avail) begin
      text_take = !text_effective || edit_room;
      edit_push = text_effective && edit_room;
    end
  end

  always_comb begin
    et_ready = '0;
    et_ready[et_turn] = held_room;
  end

  assign prepass_finish = prepass_busy && !records_left && !prepass_cl_pending && !prepass_tail_pending;
  assign fin_ready = !prepass_busy && (segment_count != 2'd2);
  assign segment_push = fin_valid && fin_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      prepass_busy <= 1'b0;
      held_valid <= 1'b0;
      et_turn <= '0;
      segment_tag_next <= 1'b0;
    end else begin
      if (held_load) begin
        et_turn <= (et_turn == TURN_W'(NUM_CONV - 1)) ? '0 : et_turn + 1'b1;
      end
      if (segment_push) begin
        held_valid <= 1'b0;
      end else if (held_load) begin
        held_valid <= 1'b1;
      end else if (text_take) begin
        held_valid <= 1'b0;
      end
      if (segment_push) begin
        prepass_busy <= 1'b1;
        segment_tag_next <= !segment_tag_next;
      end else if (prepass_finish) begin
        prepass_busy <= 1'b0;
      end
    end
  end

  // Segment values of the prepass follow fin while the prepass is idle, and hold
  // from the push to the finish.
  logic prepass_clk;

  alg_clock_gate u_prepass_gate (
    .clk    (clk),
    .enable (!prepass_busy),
    .scan_en(scan_en),
    .gclk   (prepass_clk)
  );

  always_ff @(posedge prepass_clk) begin
    prepass_entry <= segment_tail_slot;
    prepass_count <= fin.num_fields;
    prepass_cancel <= fin.first_cancel;
    prepass_edits_on <= fin.edits_on && !fin.passthrough;
    prepass_cl_offset <= fin.cl_offset;
    prepass_cl_old <= fin.cl_old_len;
    prepass_cl_new <= fin.cl_new_len;
    prepass_cl_code <= 20'(text_codes({{(TEXT_BYTES*8-40){1'b0}}, fin.cl_text}));
    prepass_hdr <= OFS_W'(fin.hdr_len);
    tail_end <= OFS_W'(8'(fin.hdr_len) + 8'(segment_new.tail_in ? fin.tail_in_len : '0));
    prepass_tail_len <= segment_new.tail_in ? fin.tail_in_len : '0;
    prepass_tag <= segment_tag_next;
    fold_header <= fin.csum;
    fold_text <= fin_text_sum;
    fold_seq <= fin.seq;
    fold_ack <= fin.ack;
  end

  always_ff @(posedge clk) begin
    if (segment_push) begin
      prepass_taken <= '0;
      records_unread <= fin.num_fields != '0;
      prepass_cl_pending <= fin.cl_valid && fin.edits_on && !fin.passthrough;
      prepass_tail_pending <= segment_new.tail_in;
      prepass_tail_phase <= 2'd0;
      prepass_shift <= '0;
      prepass_shift_source <= segment_new.tail_in ? -shift_t'(fin.tail_in_len) : '0;
    end else begin
      if (held_load) begin
        prepass_taken <= prepass_taken + 1'b1;
        records_unread <= (prepass_taken + 1'b1) != prepass_count;
      end
      if (cl_now && edit_room) begin
        prepass_cl_pending <= 1'b0;
      end
      if (edit_room) begin
        if (tail_whole || tail_second) begin
          prepass_tail_pending <= 1'b0;
        end
        if (tail_first) begin
          prepass_tail_phase <= 2'd1;
        end
        if (tail_field) begin
          if (held_ends_in_tail) begin
            prepass_tail_phase <= 2'd2;
            prepass_piece_len <= held_rest;
            prepass_piece_start <= held_rest_start;
          end else begin
            prepass_tail_pending <= 1'b0;
          end
        end
      end
      if (edit_push) begin
        prepass_shift <= edit_new.shift_after;
        prepass_shift_source <= shift_source_after;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // staged words: three words kept in arrival order, the oldest at the source pointer

  logic [255:0] word_mem [WORD_DEPTH];
  logic [8:0]   word_free;
  logic [8:0]   word_next_read;
  // one-hot pointer to the oldest word, a copy for each 8 bytes of the word pair
  (* keep *) logic [23:0] free_pick;
  logic [1:0]   load_slot;
  logic         read_pending;
  logic [1:0]   word_shift;
  logic         word_shift_go;
  logic [1:0]   word_freed;
  logic [1:0]   words_held;
  logic [1:0]   words_claimed;
  logic [1:0]   word_freed_late;
  logic         word0_valid;
  logic         word1_valid;

  // Words loaded and words read but not yet freed are counted in registers of
  // their own, so the steering decision never waits on a pointer subtract.
  assign word0_valid = words_held != 2'd0;
  assign word1_valid = words_held[1];
  assign stg_rd_valid = !stg_write_slot && (word_next_read != stg_wr_ptr) &&
                        (words_claimed != 2'(WORD_DEPTH));
  assign stg_rd_addr = word_next_read[7:0];
  assign stg_rd_ptr = word_free;
  assign word_freed = word_shift_go ? word_shift : 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_free <= '0;
      word_next_read <= '0;
      load_slot <= '0;
      read_pending <= 1'b0;
      words_held <= '0;
      words_claimed <= '0;
      word_freed_late <= '0;
    end else begin
      read_pending <= stg_rd_valid;
      if (stg_rd_valid) begin
        word_next_read <= word_next_read + 1'b1;
      end
      if (read_pending) begin
        load_slot <= slot_add(load_slot, 2'd1);
      end
      words_held <= words_held + {1'b0, read_pending} - word_freed;
      words_claimed <= words_claimed + {1'b0, stg_rd_valid} - word_freed;
      // The free pointer to the front moves one cycle after the free, so it does
      // not wait on the steering decision. This only delays the front's room.
      word_freed_late <= word_freed;
      word_free <= word_free + 9'(word_freed_late);
    end
  end

  // Each copy is a block of its own with keep, which stops synthesis from
  // merging the copies back into one flop.
  for (genvar copy = 0; copy < 8; copy++) begin : g_free_pick
    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        free_pick[3*copy +: 3] <= 3'b001;
      end else begin
        free_pick[3*copy +: 3] <= pick_add(free_pick[2:0], word_freed);
      end
    end
  end

  for (genvar slot = 0; slot < WORD_DEPTH; slot++) begin : g_word
    logic         word_clk;
    logic [255:0] word_q;

    alg_clock_gate u_word_gate (
      .clk    (clk),
      .enable (read_pending && (load_slot == 2'(slot))),
      .scan_en(scan_en),
      .gclk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= stg_rd_data;
    end

    assign word_mem[slot] = word_q;
  end

  // ---------------------------------------------------------------------------
  // oversize lengths, in segment order

  logic [15:0] oversize_len [2];
  logic [1:0]  oversize_count;
  logic        oversize_head;
  logic        oversize_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      oversize_count <= '0;
      oversize_head <= 1'b0;
    end else begin
      oversize_count <= oversize_count + {1'b0, os_end_valid} - {1'b0, oversize_pop};
      if (oversize_pop) begin
        oversize_head <= !oversize_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (os_end_valid) begin
      oversize_len[oversize_head ^ oversize_count[0]] <= os_end_len;
    end
  end

  // ---------------------------------------------------------------------------
  // steering

  logic     select_valid;
  logic     merge_valid;
  logic     fast_new;
  logic     fast_head;
  logic     fast;
  segment_t fast_segment;
  beat_t    fast_beat;
  logic     steer_start;
  logic     head_first_gone;
  logic     head_single;
  logic     start_single;
  logic     steer_chain;

  logic             steer_active;
  logic             steer_tail_mode;
  logic             steer_tag;
  logic [1:0]       steer_tail_beat;
  logic [POS_W-1:0] steer_pos;
  logic [POS_W-1:0] steer_end;
  logic [4:0]       steer_lo;
  shift_t           steer_shift;
  logic [POS_W-1:0] steer_source;
  (* keep *) logic [19:0] window_offset;
  segment_t         steer_segment;
  logic             steer_prepass_done;
  logic             steer_len_known;
  logic [POS_W-1:0] steer_len;
  logic [POS_W-1:0] steer_words;
  logic [POS_W-1:0] steer_tail_start;
  logic [1:0]       steer_tail_last;
  logic             tail_loaded;

  assign steer_segment = segment_mem[segment_head];
  assign steer_prepass_done = segment_prepass_done[segment_head];

  // Lengths that the loop compares against are kept in registers of their own,
  // loaded when a segment starts and when its oversize length arrives.
  logic              steer_oversize;
  logic              steer_trim;
  logic              steer_tail_in;
  logic [SLOT_W-1:0] steer_tail_in_slot;
  segment_t          next_segment;
  logic              next_load;
  logic              oversize_arrive;

  assign oversize_arrive = steer_active && steer_oversize && !steer_len_known && (oversize_count != 2'd0);

  always_ff @(posedge clk) begin
    if (next_load) begin
      steer_oversize <= next_segment.oversize;
      steer_trim <= next_segment.tail_out_len != '0;
      steer_tail_in <= next_segment.tail_in;
      steer_tail_in_slot <= next_segment.tail_in_slot;
      steer_len_known <= !next_segment.oversize;
      steer_len <= POS_W'(next_segment.out_len);
      steer_words <= POS_W'(next_segment.in_words);
      steer_tail_start <= POS_W'(next_segment.tail_start);
      steer_tail_last <= 2'((next_segment.tail_out_len - 7'd1) >> 4);
    end else if (oversize_arrive) begin
      steer_len_known <= 1'b1;
      steer_len <= oversize_len[oversize_head];
      steer_words <= (oversize_len[oversize_head] + 16'd31) >> 5;
    end
  end

  // The three oldest edits are picked by one-hot copies of the read pointer, one
  // copy for the steering fields of each head and two for the texts, to keep the
  // fanout of each copy near a hundred.
  edit_t                   head_edit [3];
  logic [TEXT_BYTES*4-1:0] head_text [2];
  logic [2:0]              head_valid;

  // Every stored edit is compared with the steering position, and the pointer
  // copies then pick single bits, so no compare waits for a wide pick. Whether an
  // edit has started or ended by the pass end is kept in registers, which a pass
  // that moves on a beat only needs an equal compare to update. An edit pushed in
  // the cycle before has no flags yet, and it starts no earlier than the pass, so
  // equal compares give its flags as well.
  logic [OFS_W-5:0] steer_beat;
  logic [2:0]       slot_tag;
  logic [2:0]       slot_before;
  logic [2:0]       slot_done;
  logic [2:0]       slot_fresh;
  logic [2:0]       slot_started;
  logic [2:0]       slot_ended;
  logic [OFS_W-5:0] steer_pos_beat;
  logic [2:0]       slot_starts;
  logic [POS_W-1:0] slot_resume [EDIT_DEPTH];
  logic [2:0]       head_before;
  logic [1:0]       head_done;
  logic             head_starts;
  logic [POS_W-1:0] head_resume [2];

  // Edit passes start on beat boundaries, so the compares are on beat numbers and
  // the beat in which an edit ends is rounded up when it is queued.
  assign steer_beat = steer_end[OFS_W-1:4];
  assign steer_pos_beat = steer_pos[OFS_W-1:4];

  always_comb begin
    for (int slot = 0; slot < EDIT_DEPTH; slot++) begin
      slot_tag[slot] = edit_mem[slot].tag == steer_tag;
      slot_before[slot] = slot_fresh[slot] ? (edit_mem[slot].start[OFS_W-1:4] == steer_pos_beat) : slot_started[slot];
      slot_done[slot] = slot_fresh[slot] ? (edit_mem[slot].stop_beat == steer_beat) : slot_ended[slot];
      slot_starts[slot] = (edit_mem[slot].start[OFS_W-1:4] == steer_pos[OFS_W-1:4]) &&
                          (edit_mem[slot].start[3:0] >= steer_lo[3:0]);
      slot_resume[slot] = steer_end - POS_W'(edit_mem[slot].shift_after);
    end
  end

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      head_edit[index] = edit_pick(edit_mem, read_pick[3*index +: 3], index);
      head_valid[index] = (edit_count > 2'(index)) && flag_pick(slot_tag, read_pick[3*index +: 3], index) &&
                          !steer_tail_mode;
      head_before[index] = flag_pick(slot_before, read_pick[3*index +: 3], index);
    end
    for (int index = 0; index < 2; index++) begin
      head_done[index] = flag_pick(slot_done, read_pick[3*index +: 3], index);
    end
    head_starts = flag_pick(slot_starts, read_pick[2:0], 0);
    for (int index = 0; index < 2; index++) begin
      head_resume[index] = '0;
      for (int slot = 0; slot < EDIT_DEPTH; slot++) begin
        if (read_pick[3*index + slot]) begin
          head_resume[index] = head_resume[index] | slot_resume[(slot + index) % EDIT_DEPTH];
        end
      end
    end
    for (int index = 0; index < 2; index++) begin
      edit_t text_edit;
      text_edit = edit_pick(edit_mem, read_pick[9 + 3*index +: 3], index);
      head_text[index] = text_edit.text;
    end
  end

  logic             a_in;
  logic             a_done;
  logic             a_starts;
  logic             b_in;
  logic             b_done;
  logic             c_in;
  logic             steer_known;
  logic             split_third;
  logic             split_shrink;
  logic [4:0]       steer_hi;
  logic             steer_beat_end;
  logic             steer_out_last;
  logic             steer_to_tail;
  logic             steer_last;
  logic             steer_avail;
  logic             steer_go;
  logic             pop_a;
  logic             pop_b;
  logic             steer_needs_tail;
  logic [POS_W-1:0] source_next;
  shift_t           shift_next;
  logic [POS_W-1:0] source_word;

  assign a_in = head_valid[0] && head_before[0];
  assign a_done = head_done[0];
  assign a_starts = head_starts;
  assign b_in = head_valid[1] && head_before[1];
  assign b_done = head_done[1];
  assign c_in = head_valid[2] && head_before[2];
  assign steer_needs_tail = (a_in && head_edit[0].from_tail) || (b_in && head_edit[1].from_tail);

  // Steering needs every edit that can start in the beat, so it waits for the next
  // one unless a known edit already runs past the beat.
  assign steer_known = steer_tail_mode || steer_prepass_done || (head_valid[0] && !(a_in && a_done)) ||
                    (head_valid[1] && !(b_in && b_done)) || head_valid[2];
  assign split_third = a_in && a_done && b_in && b_done && c_in;
  assign split_shrink = a_in && a_starts && head_edit[0].shrink && b_in && b_done && head_edit[1].shrink;
  assign pop_a = a_in && a_done;
  assign pop_b = b_in && b_done && !split_shrink;

  always_comb begin
    if (split_shrink) begin
      steer_hi = {1'b0, head_edit[1].start[3:0]};
    end else if (split_third) begin
      steer_hi = {1'b0, head_edit[2].start[3:0]};
    end else begin
      steer_hi = 5'd16;
    end
  end

  assign steer_beat_end = !split_shrink && !split_third;

  logic             end_reaches_len;

  assign steer_out_last = !steer_tail_mode && steer_beat_end && steer_len_known && end_reaches_len;
  assign steer_to_tail = steer_out_last && steer_trim;
  assign steer_last = steer_tail_mode ? (steer_tail_beat == steer_tail_last) : (steer_out_last && !steer_to_tail);
  assign source_word = steer_source >> 5;
  assign steer_avail = word0_valid && (word1_valid || (steer_len_known && ((source_word + POS_W'(1)) >= steer_words)));
  assign steer_go = steer_active && steer_known && steer_avail && advance && (!steer_needs_tail || tail_loaded) &&
                    !((steer_pos == POS_W'(16)) && !segment_csum_ready[segment_head]);

  // Source pointer of the next pass: a subtract per candidate, picked by the pops.
  // The words that each candidate frees are worked out before the pick as well.
  logic [POS_W-1:0] candidate [8];
  logic [1:0]       candidate_step [8];
  logic [1:0]       source_step;

  assign candidate[0] = steer_source + POS_W'(16);
  assign candidate[1] = steer_tail_start;
  assign candidate[2] = POS_W'(head_edit[1].source_end);
  assign candidate[3] = POS_W'(head_edit[2].source_end);
  assign candidate[4] = head_resume[1];
  assign candidate[5] = POS_W'(head_edit[0].source_end);
  assign candidate[6] = steer_end - POS_W'(steer_shift);
  assign candidate[7] = head_resume[0];

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      candidate_step[index] = 2'(candidate[index][6:5] - steer_source[6:5]);
    end
  end

  always_comb begin
    if (steer_tail_mode) begin
      source_next = candidate[0];
      source_step = candidate_step[0];
    end else if (steer_to_tail) begin
      source_next = candidate[1];
      source_step = candidate_step[1];
    end else if (split_shrink) begin
      source_next = candidate[2];
      source_step = candidate_step[2];
    end else if (split_third) begin
      source_next = candidate[3];
      source_step = candidate_step[3];
    end else if (pop_b) begin
      source_next = candidate[4];
      source_step = candidate_step[4];
    end else if (pop_a) begin
      source_next = b_in ? candidate[2] : candidate[7];
      source_step = b_in ? candidate_step[2] : candidate_step[7];
    end else begin
      source_next = a_in ? candidate[5] : candidate[6];
      source_step = a_in ? candidate_step[5] : candidate_step[6];
    end
    if (pop_b) begin
      shift_next = head_edit[1].shift_after;
    end else if (pop_a) begin
      shift_next = head_edit[0].shift_after;
    end else begin
      shift_next = steer_shift;
    end
  end

  always_comb begin
    word_shift_go = steer_go || start_single;
    if (start_single) begin
      word_shift = 2'(steer_words);
    end else if (steer_last) begin
      word_shift = 2'(steer_words - source_word);
    end else begin
      word_shift = source_step;
    end
  end

  // window of 32 staged bytes from the source pointer
  logic [255:0] steer_window;
  logic [511:0] word_pair;

  always_comb begin
    word_pair = '0;
    for (int part = 0; part < 8; part++) begin
      for (int slot = 0; slot < WORD_DEPTH; slot++) begin
        if (free_pick[3*part + slot]) begin
          word_pair[64*part +: 64] = word_pair[64*part +: 64] | word_mem[(slot + part / 4) % WORD_DEPTH][64*(part % 4) +: 64];
        end
      end
    end
  end

  // The window offset has a copy for every eight window bytes.
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      logic [511:0] shifted;
      shifted = word_pair >> (8 * window_offset[5*part +: 5]);
      steer_window[64*part +: 64] = shifted[64*part +: 64];
    end
  end

  assign edit_pop = {1'b0, steer_go && pop_a} + {1'b0, steer_go && pop_b};

  // The read pointer is a register, so the pops of a pass reach only the pointer.
  logic [2:0] read_next;

  assign read_next = pick_add(read_pick[2:0], edit_pop);

  for (genvar copy = 0; copy < 5; copy++) begin : g_read_pick
    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        read_pick[3*copy +: 3] <= 3'b001;
      end else begin
        read_pick[3*copy +: 3] <= read_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      edit_write <= '0;
      edit_count <= '0;
    end else begin
      if (edit_push) begin
        edit_write <= slot_add(edit_write, 2'd1);
      end
      edit_count <= edit_count + {1'b0, edit_push} - edit_pop;
    end
  end

  // The free slot at the write pointer takes the merged edit in every cycle with
  // room, so its gate enable is two flops deep. The edit count keeps it unread
  // until the push.
  for (genvar slot = 0; slot < EDIT_DEPTH; slot++) begin : g_edit
    logic  edit_clk;
    edit_t edit_q;

    alg_clock_gate u_edit_gate (
      .clk    (clk),
      .enable (edit_room && (edit_write == 2'(slot))),
      .scan_en(scan_en),
      .gclk   (edit_clk)
    );

    always_ff @(posedge edit_clk) begin
      edit_q <= edit_new;
    end

    assign edit_mem[slot] = edit_q;
  end

  always_ff @(posedge clk) begin
    // The text registers follow the converter in turn whenever there is room, and
    // held_valid qualifies them, so the converter's valid reaches only that bit.
    // The tail ends within 127 bytes, so the tail compares of a field that starts
    // in it need eight bits.
    if (held_room) begin
      logic [7:0] field_end;
      held_offset <= et[et_turn].offset;
      held_old_len <= et[et_turn].old_len;
      held_new_len <= et[et_turn].new_len;
      held_code <= text_codes(et[et_turn].text);
      field_end = 8'(et[et_turn].offset) + 8'(et[et_turn].old_len);
      held_lead <= 7'(et[et_turn].offset - prepass_hdr);
      held_effective <= prepass_edits_on && et[et_turn].changed && (prepass_taken < prepass_cancel);
      held_in_tail <= et[et_turn].offset < tail_end;
      held_after_cl <= et[et_turn].offset > prepass_cl_offset;
      held_at_hdr <= et[et_turn].offset == prepass_hdr;
      held_cut <= (field_end > 8'(tail_end)) ? 7'(field_end - 8'(tail_end)) : 7'd0;
      held_ends_in_tail <= field_end < 8'(tail_end);
      held_rest <= 7'(8'(tail_end) - field_end);
      held_rest_start <= 6'(field_end - 8'(prepass_hdr));
    end
  end

  // ---------------------------------------------------------------------------
  // first beat straight from the preloaded word

  // The first-beat path is chosen from registers and fin_valid alone. It runs only
  // on an empty queue or on a queued head, so the queue count picks its segment.
  assign steer_start = !steer_active && (segment_count != 2'd0);
  assign fast_new = (segment_count == 2'd0) && fin_valid && !prepass_busy;
  assign fast_head = steer_start && !segment_head_done[segment_head];
  assign fast = (fast_new || fast_head) && !steer_active && !select_valid && !merge_valid && word0_valid && advance;
  assign fast_segment = (segment_count == 2'd0) ? segment_new : steer_segment;
  assign head_first_gone = segment_head_done[segment_head] || (fast && fast_head);
  assign head_single = !steer_segment.oversize && (steer_segment.out_len <= OFS_W'(16)) && (steer_segment.tail_out_len == '0);
  assign next_load = steer_start || (steer_go && steer_last && steer_chain);
  assign next_segment = steer_start ? steer_segment : segment_mem[!segment_head];

  // A one-beat segment that left by the first-beat path only has its word to free.
  assign start_single = steer_start && head_first_gone && head_single && steer_prepass_done;

  always_comb begin
    logic last;
    last = !fast_segment.oversize && (fast_segment.out_len <= OFS_W'(16));
    fast_beat.data = word_pair[127:0];
    if (!fast_segment.passthrough) begin
      for (int index = 0; index < 4; index++) begin
        fast_beat.data[8*(4+index) +: 8] = fast_segment.seq[8*(3-index) +: 8];
        fast_beat.data[8*(8+index) +: 8] = fast_segment.ack[8*(3-index) +: 8];
      end
    end
    fast_beat.sop = 1'b1;
    fast_beat.eop = last;
    fast_beat.bytes = last ? 4'(fast_segment.out_len - OFS_W'(1)) : 4'd15;
    for (int index = 1; index < 16; index++) begin
      if (!fast_segment.oversize && (fast_segment.out_len <= OFS_W'(index))) begin
        fast_beat.data[8*index +: 8] = 8'h00;
      end
    end
    fast_beat.flow = fast_segment.flow;
    fast_beat.dir = fast_segment.dir;
    fast_beat.proto = fast_segment.proto;
  end

  // ---------------------------------------------------------------------------
  // segment queue and steering state

  assign segment_pop = (steer_go && steer_last) || start_single;
  assign oversize_pop = segment_pop && (start_single ? steer_segment.oversize : steer_oversize);

  always_ff @(posedge clk) begin
    if (reset) begin
      segment_head <= 1'b0;
      segment_count <= '0;
      segment_prepass_done <= '0;
      segment_head_done <= '0;
      steer_active <= 1'b0;
      steer_tail_mode <= 1'b0;
    end else begin
      segment_count <= segment_count + {1'b0, segment_push} - {1'b0, segment_pop};
      if (segment_pop) begin
        segment_head <= !segment_head;
      end
      if (segment_push) begin
        segment_prepass_done[segment_tail_slot] <= 1'b0;
        segment_head_done[segment_tail_slot] <= fast_new && fast;
      end
      if (prepass_finish) begin
        segment_prepass_done[prepass_entry] <= 1'b1;
      end
      if (steer_start && !(head_first_gone && head_single)) begin
        steer_active <= 1'b1;
      end else if (steer_go && steer_last && !steer_chain) begin
        steer_active <= 1'b0;
      end
      if (steer_go && steer_to_tail) begin
        steer_tail_mode <= 1'b1;
      end else if (steer_go && steer_last) begin
        steer_tail_mode <= 1'b0;
      end
    end
  end

  // The next queued segment starts on the last pass of this one, without a gap.
  assign steer_chain = segment_count == 2'd2;

  always_ff @(posedge clk) begin
    if (steer_go && steer_last && steer_chain) begin
      steer_tag <= !steer_tag;
      steer_lo <= 5'd0;
      steer_shift <= '0;
      steer_tail_beat <= 2'd0;
      steer_pos <= '0;
      steer_end <= POS_W'(16);
      steer_source <= '0;
    end else if (steer_start) begin
      steer_tag <= steer_segment.tag;
      steer_lo <= 5'd0;
      steer_shift <= '0;
      steer_tail_beat <= 2'd0;
      if (head_first_gone) begin
        steer_pos <= POS_W'(16);
        steer_end <= POS_W'(32);
        steer_source <= POS_W'(16);
      end else begin
        steer_pos <= '0;
        steer_end <= POS_W'(16);
        steer_source <= '0;
      end
    end else if (steer_go) begin
      if (steer_tail_mode) begin
        steer_tail_beat <= steer_tail_beat + 1'b1;
      end
      if (steer_beat_end) begin
        steer_pos <= steer_end;
        steer_end <= steer_end + POS_W'(16);
        steer_lo <= 5'd0;
      end else begin
        steer_lo <= steer_hi;
      end
      steer_shift <= shift_next;
      steer_source <= source_next;
    end
  end

  // edit flags for the pass end of the next cycle
  logic [OFS_W-5:0] beat_stepped;

  assign beat_stepped = steer_beat + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_fresh <= '0;
    end else begin
      for (int slot = 0; slot < EDIT_DEPTH; slot++) begin
        slot_fresh[slot] <= edit_push && (edit_write == 2'(slot));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < EDIT_DEPTH; slot++) begin
      logic [OFS_W-5:0] start_beat;
      logic [OFS_W-5:0] stop_beat;
      start_beat = edit_mem[slot].start[OFS_W-1:4];
      stop_beat = edit_mem[slot].stop_beat;
      if ((steer_go && steer_last && steer_chain) || (steer_start && !head_first_gone)) begin
        slot_started[slot] <= start_beat < (OFS_W-4)'(1);
        slot_ended[slot] <= stop_beat <= (OFS_W-4)'(1);
      end else if (steer_start) begin
        slot_started[slot] <= start_beat < (OFS_W-4)'(2);
        slot_ended[slot] <= stop_beat <= (OFS_W-4)'(2);
      end else if (steer_go && steer_beat_end) begin
        slot_started[slot] <= slot_before[slot] || (start_beat == steer_beat);
        slot_ended[slot] <= slot_done[slot] || (stop_beat == beat_stepped);
      end else begin
        slot_started[slot] <= slot_before[slot];
        slot_ended[slot] <= slot_done[slot];
      end
    end
  end

  // Whether the pass end reaches the output length is registered with the two
  // values, from compares made on both candidates of each.
  logic [POS_W-1:0] end_stepped;
  logic             reach_held;
  logic             reach_stepped;
  logic             reach_held_oversize;
  logic             reach_stepped_oversize;

  assign end_stepped = steer_end + POS_W'(16);
  assign reach_held = steer_end >= steer_len;
  assign reach_stepped = end_stepped >= steer_len;
  assign reach_held_oversize = steer_end >= oversize_len[oversize_head];
  assign reach_stepped_oversize = end_stepped >= oversize_len[oversize_head];

  always_ff @(posedge clk) begin
    if (steer_go && steer_last && steer_chain) begin
      end_reaches_len <= POS_W'(16) >= POS_W'(next_segment.out_len);
    end else if (steer_start) begin
      end_reaches_len <= (head_first_gone ? POS_W'(32) : POS_W'(16)) >= POS_W'(next_segment.out_len);
    end else if (oversize_arrive) begin
      end_reaches_len <= (steer_go && steer_beat_end) ? reach_stepped_oversize : reach_held_oversize;
    end else begin
      end_reaches_len <= (steer_go && steer_beat_end) ? reach_stepped : reach_held;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && steer_active) begin
      assert (end_reaches_len == (steer_end >= steer_len));
    end
  end

  // low source bits of the next pass, for the window offset copies
  logic [4:0] window_next;

  always_comb begin
    if (steer_go && steer_last && steer_chain) begin
      window_next = 5'd0;
    end else if (steer_start) begin
      window_next = head_first_gone ? 5'd16 : 5'd0;
    end else if (steer_go) begin
      window_next = source_next[4:0];
    end else begin
      window_next = window_offset[4:0];
    end
  end

  for (genvar copy = 0; copy < 4; copy++) begin : g_window_offset
    (* keep *) always_ff @(posedge clk) begin
      window_offset[5*copy +: 5] <= window_next;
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
  logic              select_uses_tail;
  logic              select_tail_write;
  logic              merge_tail_write;

  logic         tail_write;
  logic [7:0]   tail_write_addr;
  logic [127:0] tail_write_data;
  logic         tail_write_high;
  logic [127:0] tail_read_data0;
  logic [127:0] tail_read_data1;
  logic [7:0]   tail_read_addr;
  logic         tail_match;

  // A trimmed beat in the last stage is captured by the time the pass reaches the
  // byte select, so its slot already counts.
  assign tail_match = (merge_tail_write ? (merge_pass.tail_slot == steer_tail_in_slot)
                                     : (tail_buf_valid && (tail_buf_slot == steer_tail_in_slot))) &&
                      !select_tail_write && !tail_reading && (tail_capture == 2'b00);
  assign tail_loaded = tail_match;
  assign tail_busy = steer_tail_mode || select_tail_write || merge_tail_write || select_uses_tail;
  assign tail_read_go = steer_active && !steer_tail_mode && steer_tail_in && !tail_match &&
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
      end else if (tail_write && (merge_pass.tail_beat == 2'd0)) begin
        tail_buf_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tail_read_go) begin
      tail_buf_slot <= steer_tail_in_slot;
    end else if (tail_write && (merge_pass.tail_beat == 2'd0)) begin
      tail_buf_slot <= merge_pass.tail_slot;
    end
  end

  // rows {slot, 0} hold beats 0 and 2, rows {slot, 1} beats 1 and 3
  assign tail_read_addr = {steer_tail_in_slot, tail_row};

  // Rows {slot, 0} come back first with beats 0 and 2, rows {slot, 1} next with
  // beats 1 and 3. Each beat has its own gate.
  for (genvar beat = 0; beat < 4; beat++) begin : g_tail
    logic         tail_clk;
    logic         tail_capture_now;
    logic [127:0] tail_q;

    assign tail_capture_now = tail_capture[0] && (tail_capture[1] == 1'(beat % 2));

    alg_clock_gate u_tail_gate (
      .clk    (clk),
      .enable (tail_capture_now || (tail_write && (merge_pass.tail_beat == 2'(beat)))),
      .scan_en(scan_en),
      .gclk   (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      if (tail_capture_now) begin
        tail_q <= (beat >= 2) ? tail_read_data1 : tail_read_data0;
      end else begin
        tail_q <= merge_data;
      end
    end

    assign tail_buf[128*beat +: 128] = tail_q;
  end

  alg_sram_256x128 carry_tail0 (
    .clk   (clk),
    .enable(tail_reading || (tail_write && !tail_write_high)),
    .write (tail_write && !tail_write_high),
    .addr  (tail_write ? tail_write_addr : tail_read_addr),
    .wdata (tail_write_data),
    .rdata (tail_read_data0)
  );

  alg_sram_256x128 carry_tail1 (
    .clk   (clk),
    .enable(tail_reading || (tail_write && tail_write_high)),
    .write (tail_write && tail_write_high),
    .addr  (tail_write ? tail_write_addr : tail_read_addr),
    .wdata (tail_write_data),
    .rdata (tail_read_data1)
  );

  // ---------------------------------------------------------------------------
  // pass registers

  pass_t                   select_pass;
  logic                    select_a;
  logic                    select_b;
  logic                    select_a_tail;
  logic                    select_b_tail;
  logic signed [7:0]       select_a_start;
  logic signed [7:0]       select_a_stop;
  logic signed [7:0]       select_b_start;
  logic signed [7:0]       select_b_stop;
  logic [4:0]              select_base_pre;
  logic [4:0]              select_base_mid;
  logic [4:0]              select_base_post;
  // The tail shift has a copy for every four output bytes.
  (* keep *) logic [23:0]  select_tail_shift;
  logic [5:0]              select_a_shift;
  logic [5:0]              select_b_shift;
  logic [255:0]            select_window;
  logic [TEXT_BYTES*4-1:0] select_text_a;
  logic [TEXT_BYTES*4-1:0] select_text_b;

  pass_t steer_pass;

  always_comb begin
    steer_pass.sop = (steer_pos == '0);
    steer_pass.eop = steer_out_last;
    steer_pass.beat_end = steer_beat_end;
    steer_pass.bytes = steer_out_last ? 4'(steer_len - steer_pos - POS_W'(1)) : 4'd15;
    steer_pass.lo = steer_lo;
    steer_pass.hi = steer_hi;
    steer_pass.patch = 2'b00;
    if (!steer_segment.passthrough && !steer_tail_mode) begin
      steer_pass.patch = {steer_pos == POS_W'(16), steer_pos == '0};
    end
    steer_pass.patch_value = (steer_pos == '0) ? {steer_segment.seq, steer_segment.ack} : {segment_csum[segment_head], 48'd0};
    steer_pass.tail_write = steer_tail_mode;
    steer_pass.tail_beat = steer_tail_beat;
    steer_pass.tail_slot = steer_segment.tail_out_slot;
    steer_pass.flow = steer_segment.flow;
    steer_pass.dir = steer_segment.dir;
    steer_pass.proto = steer_segment.proto;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
      select_uses_tail <= 1'b0;
      select_tail_write <= 1'b0;
    end else if (advance) begin
      select_valid <= steer_go;
      select_uses_tail <= steer_go && steer_needs_tail;
      select_tail_write <= steer_go && steer_tail_mode;
    end
  end

  // Pass registers load on the registered advance alone, so the late steering
  // decision only reaches the valid bit. The advance is a flop, so it can be the
  // enable of the stage gates.
  logic select_clk;
  logic merge_clk;
  logic partial_clk;

  alg_clock_gate u_select_gate (
    .clk    (clk),
    .enable (advance),
    .scan_en(scan_en),
    .gclk   (select_clk)
  );

  alg_clock_gate u_merge_gate (
    .clk    (clk),
    .enable (advance),
    .scan_en(scan_en),
    .gclk   (merge_clk)
  );

  alg_clock_gate u_partial_gate (
    .clk    (clk),
    .enable (advance && merge_valid),
    .scan_en(scan_en),
    .gclk   (partial_clk)
  );

  always_ff @(posedge select_clk) begin
    select_pass <= steer_pass;
    select_a <= a_in;
    select_b <= b_in && !split_shrink;
    select_a_tail <= head_edit[0].from_tail;
    select_b_tail <= head_edit[1].from_tail;
    select_a_start <= 8'(head_edit[0].start - OFS_W'(steer_pos));
    select_a_stop <= 8'(head_edit[0].stop - OFS_W'(steer_pos));
    select_b_start <= 8'(head_edit[1].start - OFS_W'(steer_pos));
    select_b_stop <= 8'(head_edit[1].stop - OFS_W'(steer_pos));
    select_base_pre <= steer_tail_mode ? 5'd0 : 5'(steer_pos[4:0] - steer_shift[4:0] - steer_source[4:0]);
    select_base_mid <= 5'(steer_pos[4:0] - head_edit[0].shift_after[4:0] - steer_source[4:0]);
    select_base_post <= 5'(steer_pos[4:0] - head_edit[1].shift_after[4:0] - steer_source[4:0]);
    select_a_shift <= 6'(steer_pos[5:0] + 6'd16 - head_edit[0].start[5:0]);
    select_b_shift <= 6'(steer_pos[5:0] + 6'd16 - head_edit[1].start[5:0]);
    select_window <= steer_window;
    select_text_a <= head_text[0];
    select_text_b <= head_text[1];
  end

  logic [5:0] tail_shift_next;

  // Two tail pieces are never next to each other, so the first head alone picks
  // the shift.
  assign tail_shift_next = head_edit[0].from_tail ? 6'(head_edit[0].tail_base + steer_pos[5:0])
                                                  : 6'(head_edit[1].tail_base + steer_pos[5:0]);

  for (genvar copy = 0; copy < 4; copy++) begin : g_tail_shift
    (* keep *) always_ff @(posedge select_clk) begin
      select_tail_shift[6*copy +: 6] <= tail_shift_next;
    end
  end

  // ---------------------------------------------------------------------------
  // byte select, first half: shifted sources and a select per byte

  logic [127:0] select_data;

  // Within a pass each source region and each text is a plain shift. The regions
  // before, between and after the edits never share a byte lane, so each lane
  // picks its window byte once, from the one-hot offset of its own region.
  always_comb begin
    logic [31:0]   offset_pre;
    logic [31:0]   offset_mid;
    logic [31:0]   offset_post;
    logic [127:0]  from_tail;
    logic [155:0]  text_a_padded;
    logic [155:0]  text_b_padded;
    logic [63:0]   code_a;
    logic [63:0]   code_b;
    logic [127:0]  text_a;
    logic [127:0]  text_b;
    logic [127:0]  from_a;
    logic [127:0]  from_b;
    logic [5:0]    shift_a;
    logic [5:0]    shift_b;
    for (int offset = 0; offset < 32; offset++) begin
      offset_pre[offset] = select_base_pre == 5'(offset);
      offset_mid[offset] = select_base_mid == 5'(offset);
      offset_post[offset] = select_base_post == 5'(offset);
    end
    // The tail is picked in 16-byte steps first and then by byte, four output
    // bytes to each copy of the shift.
    for (int part = 0; part < 4; part++) begin
      logic [1:0]   coarse;
      logic [3:0]   fine;
      logic [151:0] tail_window;
      logic [31:0]  shifted;
      coarse = select_tail_shift[6*part + 4 +: 2];
      fine = select_tail_shift[6*part +: 4];
      for (int index = 0; index < 19; index++) begin
        logic [7:0] option [4];
        for (int step = 0; step < 4; step++) begin
          option[step] = tail_buf[8*((4*part + index + 16*step) % 64) +: 8];
        end
        tail_window[8*index +: 8] = option[coarse];
      end
      shifted = 32'(tail_window >> (8 * fine));
      from_tail[32*part +: 32] = shifted;
    end
    text_a_padded = {select_text_a, 64'd0};
    text_b_padded = {select_text_b, 64'd0};
    shift_a = select_a_shift;
    shift_b = select_b_shift;
    code_a = 64'(text_a_padded >> (4 * shift_a));
    code_b = 64'(text_b_padded >> (4 * shift_b));
    for (int index = 0; index < 16; index++) begin
      text_a[8*index +: 8] = text_character(code_a[4*index +: 4]);
      text_b[8*index +: 8] = text_character(code_b[4*index +: 4]);
    end
    from_a = select_a_tail ? from_tail : text_a;
    from_b = select_b_tail ? from_tail : text_b;
    for (int index = 0; index < 16; index++) begin
      logic signed [7:0] byte_position;
      logic              in_a;
      logic              in_b;
      logic              after_a;
      logic              after_b;
      logic              use_pre;
      logic              use_mid;
      logic              use_post;
      logic [31:0]       offset;
      logic [7:0]        window_byte;
      byte_position = 8'(index);
      in_a = select_a && (byte_position >= select_a_start) && (byte_position < select_a_stop);
      in_b = select_b && (byte_position >= select_b_start) && (byte_position < select_b_stop);
      after_a = select_a && (byte_position >= select_a_stop);
      after_b = select_b && (byte_position >= select_b_stop);
      use_post = !in_a && !in_b && after_b;
      use_mid = !in_a && !in_b && !after_b && after_a;
      use_pre = !in_a && !in_b && !after_b && !after_a;
      offset = ({32{use_pre}} & offset_pre) | ({32{use_mid}} & offset_mid) | ({32{use_post}} & offset_post);
      window_byte = '0;
      for (int step = 0; step < 32; step++) begin
        window_byte = window_byte | ({8{offset[step]}} & select_window[8*((index + step) % 32) +: 8]);
      end
      select_data[8*index +: 8] = ({8{in_a}} & from_a[8*index +: 8]) |
                                  ({8{in_b && !in_a}} & from_b[8*index +: 8]) | window_byte;
    end
  end

  // Copies of merge_valid steer the egress data, four bytes each.
  (* keep *) logic [3:0] merge_pick;

  for (genvar copy = 0; copy < 4; copy++) begin : g_merge_pick
    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        merge_pick[copy] <= 1'b0;
      end else if (advance) begin
        merge_pick[copy] <= select_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
      merge_tail_write <= 1'b0;
    end else if (advance) begin
      merge_valid <= select_valid;
      merge_tail_write <= select_tail_write;
    end
  end

  always_ff @(posedge merge_clk) begin
    merge_pass <= select_pass;
    merge_data <= select_data;
  end

  // ---------------------------------------------------------------------------
  // byte select, second half: header patch, merge of split passes

  logic [127:0] partial;
  beat_t        merge_beat;
  logic         merge_push;

  always_comb begin
    logic [127:0] data;
    data = merge_data;
    if (merge_pass.patch[0]) begin
      for (int index = 0; index < 8; index++) begin
        data[8*(4+index) +: 8] = merge_pass.patch_value[8*(7-index) +: 8];
      end
    end
    if (merge_pass.patch[1]) begin
      data[7:0] = merge_pass.patch_value[63:56];
      data[15:8] = merge_pass.patch_value[55:48];
    end
    for (int index = 0; index < 16; index++) begin
      if ((5'(index) < merge_pass.lo) || (5'(index) >= merge_pass.hi)) begin
        data[8*index +: 8] = partial[8*index +: 8];
      end
      if (merge_pass.eop && (index > int'(merge_pass.bytes))) begin
        data[8*index +: 8] = 8'h00;
      end
    end
    merge_beat.data = data;
    merge_beat.sop = merge_pass.sop;
    merge_beat.eop = merge_pass.eop;
    merge_beat.bytes = merge_pass.bytes;
    merge_beat.flow = merge_pass.flow;
    merge_beat.dir = merge_pass.dir;
    merge_beat.proto = merge_pass.proto;
  end

  assign merge_push = advance && merge_valid && merge_pass.beat_end && !merge_pass.tail_write;

  always_ff @(posedge partial_clk) begin
    partial <= merge_beat.data;
  end

  // trimmed tail beats go to the carry slot, beat b in macro b[1], row {slot, b[0]}
  assign tail_write = advance && merge_valid && merge_pass.tail_write;
  assign tail_write_addr = {merge_pass.tail_slot, merge_pass.tail_beat[0]};
  assign tail_write_high = merge_pass.tail_beat[1];
  assign tail_write_data = merge_data;

  // ---------------------------------------------------------------------------
  // egress skid buffer

  logic [127:0]      egress_data;
  logic              egress_sop;
  logic              egress_eop;
  logic [3:0]        egress_bytes;
  logic [FLOW_W-1:0] egress_flow;
  logic              egress_dir;
  logic              egress_proto;
  beat_t             egress_skid;
  logic  skid_valid;
  logic  push;
  beat_t push_beat;

  // A first beat never meets a valid merge stage, so merge_valid alone picks the
  // beat and the late push reaches only the valid bits and the beat fields.
  assign push = merge_push || fast;
  assign advance = !skid_valid;

  always_comb begin
    push_beat = merge_pick[0] ? merge_beat : fast_beat;
    for (int part = 1; part < 4; part++) begin
      push_beat.data[32*part +: 32] = merge_pick[part] ? merge_beat.data[32*part +: 32] : fast_beat.data[32*part +: 32];
    end
  end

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
      egress_sop <= 1'b0;
      egress_eop <= 1'b0;
      egress_bytes <= 4'd0;
    end else if (!out_valid || out_ready) begin
      if (skid_valid) begin
        egress_sop <= egress_skid.sop;
        egress_eop <= egress_skid.eop;
        egress_bytes <= egress_skid.bytes;
        egress_flow <= egress_skid.flow;
        egress_dir <= egress_skid.dir;
        egress_proto <= egress_skid.proto;
      end else if (push) begin
        egress_sop <= push_beat.sop;
        egress_eop <= push_beat.eop;
        egress_bytes <= push_beat.bytes;
        egress_flow <= push_beat.flow;
        egress_dir <= push_beat.dir;
        egress_proto <= push_beat.proto;
      end
    end
  end

  // Data registers load whenever their stage may take a beat, and the valid bits
  // qualify them. The skid register follows the pushed beat until it is full, so
  // out_ready does not reach it.
  always_ff @(posedge clk) begin
    if (!out_valid || out_ready) begin
      egress_data <= skid_valid ? egress_skid.data : push_beat.data;
    end
  end

  always_ff @(posedge merge_clk) begin
    egress_skid <= push_beat;
  end

  assign out_data = egress_data;
  assign out_sop = egress_sop;
  assign out_eop = egress_eop;
  assign out_bytes = egress_bytes;
  assign out_flow = egress_flow;
  assign out_dir = egress_dir;
  assign out_proto = egress_proto;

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

  // Every byte of a changed text has a code.
  always_ff @(posedge clk) begin
    if (!reset && held_load && et[et_turn].changed) begin
      for (int index = 0; index < TEXT_BYTES; index++) begin
        if (FLEN_W'(index) < et[et_turn].new_len) begin
          assert (text_character(text_code(et[et_turn].text[8*index +: 8])) == et[et_turn].text[8*index +: 8]);
        end
      end
    end
  end

  // The edit flags agree with full compares for every edit in view.
  always_ff @(posedge clk) begin
    if (!reset && steer_active) begin
      for (int index = 0; index < 3; index++) begin
        if (head_valid[index]) begin
          assert (head_before[index] == (head_edit[index].start[OFS_W-1:4] < steer_beat));
        end
      end
      for (int index = 0; index < 2; index++) begin
        if (head_valid[index]) begin
          assert (head_done[index] == (head_edit[index].stop_beat <= steer_beat));
        end
      end
    end
  end

  // Segments follow each other word by word in staging.
  always_ff @(posedge clk) begin
    if (!reset && steer_go && (steer_pos == '0) && (steer_lo == '0) && !steer_tail_mode) begin
      assert (8'(word_free + 9'(word_freed_late)) == segment_base[segment_head]);
    end
    if (!reset && fast) begin
      assert (8'(word_free + 9'(word_freed_late)) == (fast_new ? fin.base_word : segment_base[segment_head]));
    end
  end

endmodule
