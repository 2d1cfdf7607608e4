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

  // unit reset
  // The synchronized reset is registered again here, in three copies placed near
  // their loads, because one copy of the synchronizer's second stage drove both
  // units of the back across the die. The unit enters and leaves reset a cycle
  // after the others.
  (* keep *) logic segment_reset;
  (* keep *) logic steer_reset;
  (* keep *) logic output_reset;

  (* keep *) always_ff @(posedge clk) begin
    segment_reset <= reset;
  end

  (* keep *) always_ff @(posedge clk) begin
    steer_reset <= reset;
  end

  (* keep *) always_ff @(posedge clk) begin
    output_reset <= reset;
  end

  typedef logic signed [OFS_W:0] shift_t;

  typedef struct packed {
    logic [FLOW_W-1:0] flow;
    logic              dir;
    logic              proto;
    logic [OFS_W-1:0]  in_beats;
    logic [OFS_W-1:0]  tail_start;
    logic [TLEN_W-1:0] tail_lead;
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
    logic [4:0]              window_limit;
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

  // an edit text as taken from a converter
  typedef struct packed {
    logic [OFS_W-1:0]        offset;
    logic [FLEN_W-1:0]       old_len;
    logic [FLEN_W-1:0]       new_len;
    logic [TEXT_BYTES*4-1:0] code;
    logic                    effective;
  } record_t;

  // an edit text with its compares against the segment's fixed offsets
  typedef struct packed {
    logic [OFS_W-1:0]        offset;
    logic [FLEN_W-1:0]       old_len;
    logic [FLEN_W-1:0]       new_len;
    logic [TEXT_BYTES*4-1:0] code;
    logic                    effective;
    logic                    in_tail;
    logic                    after_cl;
    logic                    at_hdr;
    logic [6:0]              lead;
    logic [6:0]              cut;
    logic                    ends_in_tail;
    logic [6:0]              rest;
    logic [5:0]              rest_start;
    logic [OFS_W-1:0]        stop;
    logic [OFS_W-1:0]        stop_round;
    logic [OFS_W-1:0]        offset_round;
    logic [OFS_W-1:0]        hdr_stop;
    logic [OFS_W-1:0]        hdr_round;
    logic [OFS_W-1:0]        source_end;
    logic [7:0]              change;
    logic                    shrink;
    logic [7:0]              cut_change;
    logic                    cut_shrink;
  } text_t;

  // sums of an edit text with the segment's fixed offsets
  typedef struct packed {
    logic             in_tail;
    logic             after_cl;
    logic             at_hdr;
    logic [6:0]       lead;
    logic [6:0]       cut;
    logic             ends_in_tail;
    logic [6:0]       rest;
    logic [5:0]       rest_start;
    logic [OFS_W-1:0] stop;
    logic [OFS_W-1:0] stop_round;
    logic [OFS_W-1:0] offset_round;
    logic [OFS_W-1:0] hdr_stop;
    logic [OFS_W-1:0] hdr_round;
    logic [OFS_W-1:0] source_end;
    logic [7:0]       change;
    logic             shrink;
    logic [7:0]       cut_change;
    logic             cut_shrink;
  } text_sums_t;

  logic advance;
  logic select_valid;

  // Ones' complement sums reduce with carry-save adders whose carry out of bit 15
  // wraps to bit 0, then one end-around-carry adder.
  function automatic logic [31:0] ones_carry_save(input logic [15:0] a, input logic [15:0] b,
                                         input logic [15:0] c);
    logic [15:0] sum;
    logic [15:0] carry;
    sum = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {sum, carry[14:0], carry[15]};
  endfunction

  // three offsets to a sum and a carry word, the carry already moved up a bit
  function automatic logic [2*OFS_W-1:0] carry_save(input logic [OFS_W-1:0] a, input logic [OFS_W-1:0] b,
                                                    input logic [OFS_W-1:0] c);
    logic [OFS_W-1:0] carry;
    carry = (a & b) | (a & c) | (b & c);
    return {a ^ b ^ c, carry[OFS_W-2:0], 1'b0};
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

  pass_t        pick_pass;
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

  // The beat count and tail start are worked out from fin a cycle early. The
  // delta unit fills the input length and tails at issue, several cycles before
  // the segment is offered, and a push never follows a push, so fin shows the
  // same segment in the cycle before every push.
  // A segment that took a tail and leaves with none of its payload has a
  // joined tail: the one it took (tail_lead bytes, from the tail buffer) and
  // then its whole payload, whose copy starts at the header's end.
  logic [OFS_W-1:0]  copy_in_beats;
  logic [OFS_W-1:0]  copy_tail_start;
  logic [TLEN_W-1:0] copy_tail_lead;
  logic              fin_join;

  assign fin_join = fin.tail_in && fin.tail_out && !fin.passthrough &&
                    (fin.in_len < OFS_W'(fin.hdr_len) + OFS_W'(fin.tail_out_len));

  always_ff @(posedge clk) begin
    copy_in_beats <= (fin.in_len + OFS_W'(15)) >> 4;
    copy_tail_start <= fin_join ? OFS_W'(fin.hdr_len)
                                : fin.in_len - OFS_W'((fin.tail_out && !fin.passthrough) ? fin.tail_out_len : '0);
    copy_tail_lead <= fin_join ? fin.tail_in_len : '0;
  end

  always_ff @(posedge clk) begin
    if (!segment_reset && segment_push) begin
      assert (copy_in_beats == ((fin.in_len + OFS_W'(15)) >> 4));
      assert (copy_tail_start == (fin_join ? OFS_W'(fin.hdr_len)
                                           : fin.in_len - OFS_W'((fin.tail_out && !fin.passthrough) ? fin.tail_out_len : '0)));
      assert (copy_tail_lead == (fin_join ? fin.tail_in_len : '0));
    end
  end

  always_comb begin
    segment_new.flow = fin.flow;
    segment_new.dir = fin.dir;
    segment_new.proto = fin.proto;
    segment_new.in_beats = copy_in_beats;
    segment_new.out_len = fin.out_len;
    segment_new.seq = fin.seq;
    segment_new.ack = fin.ack;
    segment_new.passthrough = fin.passthrough;
    segment_new.oversize = fin_oversize;
    segment_new.tail_in = fin.tail_in && (fin.tail_in_len != '0) && !fin.passthrough;
    segment_new.tail_in_slot = fin.tail_in_slot;
    segment_new.tail_out_len = (fin.tail_out && !fin.passthrough) ? fin.tail_out_len : '0;
    segment_new.tail_start = copy_tail_start;
    segment_new.tail_lead = copy_tail_lead;
    segment_new.tail_out_slot = fin.tail_out_slot;
    segment_new.tag = segment_tag_next;
  end

  // The checksum arrives without the new Content-Length digits and the new sequence
  // and acknowledgment words, which are added here in the two cycles after the
  // segment is queued.
  logic [1:0]  fold_pending;
  logic        fold_slot;
  logic [1:0]  segment_csum_ready;

  always_ff @(posedge clk) begin
    if (segment_reset) begin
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
  // slot pick sits in front of the adders. Three carry-save levels, whose carry
  // out of bit 15 wraps to bit 0, reduce the six words to two in the first cycle,
  // and one end-around-carry adder sums them in the second. Each level keeps
  // its two outputs zero unless an input is nonzero, so the result is zero only
  // when every operand is, as with one sum of all six.
  logic [15:0] fold_csum;
  logic [15:0] fold_header;
  logic [15:0] fold_text;
  logic [31:0] fold_seq;
  logic [31:0] fold_ack;
  logic [15:0] fold_left;
  logic [15:0] fold_right;

  logic [15:0] fold_sum;

  alg_prefix_add #(.WIDTH(16), .END_AROUND(1'b1)) u_fold_add (
    .a        (fold_left),
    .b        (fold_right),
    .carry_in (1'b0),
    .sum      (fold_sum),
    .carry_out()
  );

  assign fold_csum = ~fold_sum;

  always_ff @(posedge clk) begin
    logic [31:0] level_first;
    logic [31:0] level_second;
    logic [31:0] level_third;
    logic [31:0] level_fourth;
    if (segment_push) begin
      fold_slot <= segment_tail_slot;
    end
    level_first = ones_carry_save(fold_header, fold_text, fold_seq[31:16]);
    level_second = ones_carry_save(fold_seq[15:0], fold_ack[31:16], fold_ack[15:0]);
    level_third = ones_carry_save(level_first[31:16], level_first[15:0], level_second[31:16]);
    level_fourth = ones_carry_save(level_third[31:16], level_third[15:0], level_second[15:0]);
    fold_left <= level_fourth[31:16];
    fold_right <= level_fourth[15:0];
  end

  // The first-beat length fields of each slot are registered with it, from the
  // copies of fin that the first-beat path of an empty queue also uses.
  logic        copy_last;
  logic [3:0]  copy_bytes;
  logic [15:1] copy_keep;
  logic [1:0]  slot_last;
  logic [3:0]  slot_bytes [2];
  logic [15:1] slot_keep [2];

  // The free slot at the queue tail follows fin in every cycle, so its gate
  // needs no handshake. A push is then simply the last of these writes.
  for (genvar slot = 0; slot < 2; slot++) begin : g_segment
    logic        slot_free;
    logic        segment_clk;
    logic        csum_clk;
    segment_t    segment_q;
    logic [7:0]  base_q;
    logic [15:0] csum_q;
    logic        last_q;
    logic [3:0]  bytes_q;
    logic [15:1] keep_q;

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
      last_q <= copy_last;
      bytes_q <= copy_bytes;
      keep_q <= copy_keep;
    end

    always_ff @(posedge csum_clk) begin
      csum_q <= fold_csum;
    end

    assign segment_mem[slot] = segment_q;
    assign segment_base[slot] = base_q;
    assign slot_last[slot] = last_q;
    assign slot_bytes[slot] = bytes_q;
    assign slot_keep[slot] = keep_q;
    assign segment_csum[slot] = csum_q;
  end

  // ---------------------------------------------------------------------------
  // prepass: edit texts in turn order, Content-Length and carried tail merged in

  (* keep *) logic   prepass_busy;
  (* keep *) logic   prepass_open;
  logic              prepass_last;
  logic              prepass_done_now;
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
  // Its compares with the segment's fixed offsets are made as it is taken. A spare
  // register behind it takes a text that arrives while the held one stays, so the
  // ready to the converters can come from flops of its own.
  text_t             held;
  record_t           spare;
  record_t           incoming;
  record_t           source_record;
  text_t             held_new;
  (* keep *) logic   spare_valid;
  logic              held_open;
  logic              et_take;
  (* keep *) logic [NUM_CONV-1:0] et_ready_copy;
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
  logic [6:0]        held_lead;
  logic [6:0]        held_cut;
  logic              held_ends_in_tail;
  logic [6:0]        held_rest;
  logic [5:0]        held_rest_start;
  logic [6:0]        prepass_piece_len;
  logic [5:0]        prepass_piece_start;
  logic [OFS_W-1:0]  prepass_piece_stop;
  logic [OFS_W-1:0]  prepass_piece_round;
  logic [OFS_W-1:0]  tail_round;
  logic              prepass_first;
  logic              prepass_wait;
  logic [OFS_W-1:0]  cl_stop;
  logic [OFS_W-1:0]  cl_round;
  logic [OFS_W-1:0]  cl_source_end;
  logic [7:0]        cl_change;
  logic              cl_shrink;
  shift_t            prepass_shift_source;
  shift_t            shift_source_after;

  assign text_avail = prepass_busy && held_valid;
  assign text_effective = held_effective;
  assign held_open = !held_valid || text_take;
  assign et_take = |(et_ready_copy & et_valid);
  assign held_offset = held.offset;
  assign held_old_len = held.old_len;
  assign held_new_len = held.new_len;
  assign held_code = held.code;
  assign held_effective = held.effective;
  assign held_in_tail = held.in_tail;
  assign held_after_cl = held.after_cl;
  assign held_at_hdr = held.at_hdr;
  assign held_lead = held.lead;
  assign held_cut = held.cut;
  assign held_ends_in_tail = held.ends_in_tail;
  assign held_rest = held.rest;
  assign held_rest_start = held.rest_start;
  assign edit_room = edit_count != 2'(EDIT_DEPTH);
  assign text_in_tail = held_in_tail;

  // The carried tail is an insertion at the payload start. Only one field can
  // overlap it, and that field splits it into the part before and the part after.
  // The edit fields are chosen without prepass_busy, which only the push needs.
  // Outside a prepass they go to the free slot and are never read.
  assign cl_now = prepass_busy && !prepass_wait && cl_chosen;
  assign tail_whole = prepass_busy && !prepass_wait && tail_whole_chosen;
  assign tail_first = prepass_busy && !prepass_wait && tail_first_chosen;
  assign tail_field = prepass_busy && !prepass_wait && tail_field_chosen;
  assign tail_second = prepass_busy && !prepass_wait && tail_second_chosen;

  // Every position is one sum of two registered operands, a place and a shift.
  // A text sits at its offset plus the shift less the tail length, and a tail
  // piece at the header end plus the shift. The ends, rounded ends, source ends
  // and length changes of each kind of edit are summed when its text or segment
  // is taken, so the edit choice only picks them.
  logic [OFS_W-1:0] edit_start_place;
  logic [OFS_W-1:0] edit_stop_place;
  logic [OFS_W-1:0] edit_round_place;
  logic [OFS_W-1:0] edit_shift;
  shift_t           edit_change;
  logic [5:0]       edit_tail_offset;
  logic [OFS_W-1:0] edit_start;
  logic [OFS_W-1:0] edit_stop;
  logic [OFS_W-1:0] edit_round;
  shift_t           edit_shift_after;
  logic [5:0]       edit_tail_base;
  logic [11:0]      tail_base_pair;
  logic [TEXT_BYTES*4-1:0] edit_text;
  logic             edit_from_tail;
  logic [OFS_W-1:0] edit_source_end;
  logic             edit_shrink;

  always_comb begin
    logic at_offset;
    edit_text = held_code;
    edit_from_tail = 1'b0;
    edit_tail_offset = '0;
    at_offset = 1'b1;
    edit_start_place = held.offset;
    edit_stop_place = held.stop;
    edit_round_place = held.stop_round;
    edit_change = shift_t'(signed'(held.change));
    edit_source_end = held.source_end;
    edit_shrink = held.shrink;
    if (cl_chosen) begin
      edit_start_place = prepass_cl_offset;
      edit_stop_place = cl_stop;
      edit_round_place = cl_round;
      edit_change = shift_t'(signed'(cl_change));
      edit_source_end = cl_source_end;
      edit_shrink = cl_shrink;
      edit_text = {{(TEXT_BYTES*4-20){1'b0}}, prepass_cl_code};
    end else if (tail_whole_chosen || tail_first_chosen || tail_second_chosen) begin
      at_offset = 1'b0;
      edit_from_tail = 1'b1;
      edit_source_end = prepass_hdr;
      edit_shrink = 1'b0;
      if (tail_whole_chosen) begin
        edit_stop_place = tail_end;
        edit_round_place = tail_round;
        edit_change = shift_t'(prepass_tail_len);
      end else if (tail_first_chosen) begin
        edit_stop_place = held.offset;
        edit_round_place = held.offset_round;
        edit_change = shift_t'(held.lead);
      end else begin
        edit_stop_place = prepass_piece_stop;
        edit_round_place = prepass_piece_round;
        edit_change = shift_t'(prepass_piece_len);
        edit_tail_offset = prepass_piece_start;
      end
    end else if (tail_field_chosen) begin
      at_offset = 1'b0;
      edit_stop_place = held.hdr_stop;
      edit_round_place = held.hdr_round;
      edit_change = shift_t'(signed'(held.cut_change));
      edit_source_end = (held.cut != '0) ? held.source_end : prepass_hdr;
      edit_shrink = held.cut_shrink;
    end
    if (!at_offset) begin
      edit_start_place = prepass_hdr;
    end
    edit_shift = at_offset ? OFS_W'(prepass_shift_source) : OFS_W'(prepass_shift);
    // tail offset less the header end and the shift
    tail_base_pair[11:6] = edit_tail_offset ^ ~prepass_hdr[5:0] ^ ~prepass_shift[5:0];
    tail_base_pair[5:0] = {(edit_tail_offset[4:0] & ~prepass_hdr[4:0]) | (edit_tail_offset[4:0] & ~prepass_shift[4:0]) |
                           (~prepass_hdr[4:0] & ~prepass_shift[4:0]), 1'b1};
  end

  // Each sum of the chosen edit is a prefix adder of its own.
  alg_prefix_add #(.WIDTH(OFS_W)) u_edit_start_add (
    .a        (edit_start_place),
    .b        (edit_shift),
    .carry_in (1'b0),
    .sum      (edit_start),
    .carry_out()
  );

  alg_prefix_add #(.WIDTH(OFS_W)) u_edit_stop_add (
    .a        (edit_stop_place),
    .b        (edit_shift),
    .carry_in (1'b0),
    .sum      (edit_stop),
    .carry_out()
  );

  alg_prefix_add #(.WIDTH(OFS_W)) u_edit_round_add (
    .a        (edit_round_place),
    .b        (edit_shift),
    .carry_in (1'b0),
    .sum      (edit_round),
    .carry_out()
  );

  alg_prefix_add #(.WIDTH(OFS_W+1)) u_shift_after_add (
    .a        (prepass_shift),
    .b        (edit_change),
    .carry_in (1'b0),
    .sum      (edit_shift_after),
    .carry_out()
  );

  alg_prefix_add #(.WIDTH(OFS_W+1)) u_shift_source_add (
    .a        (prepass_shift_source),
    .b        (edit_change),
    .carry_in (1'b0),
    .sum      (shift_source_after),
    .carry_out()
  );

  alg_prefix_add #(.WIDTH(6)) u_tail_base_add (
    .a        (tail_base_pair[11:6]),
    .b        (tail_base_pair[5:0]),
    .carry_in (1'b1),
    .sum      (edit_tail_base),
    .carry_out()
  );

  always_comb begin
    edit_new.text = edit_text;
    edit_new.from_tail = edit_from_tail;
    edit_new.source_end = edit_source_end;
    edit_new.shrink = edit_shrink;
    edit_new.window_limit = edit_shrink ? 5'(5'd16 + 5'(edit_change)) : 5'd16;
    edit_new.tag = prepass_tag;
    edit_new.tail_offset = edit_tail_offset;
    edit_new.start = edit_start;
    edit_new.stop = edit_stop;
    edit_new.stop_beat = edit_round[OFS_W-1:4];
    edit_new.tail_base = edit_tail_base;
    edit_new.shift_before = prepass_shift;
    edit_new.shift_after = edit_shift_after;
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

  assign et_ready = et_ready_copy;

  // A segment is taken while the prepass is idle, and also in the cycle that
  // makes the last edit of the segment before, so the prepasses of back-to-back
  // segments leave no idle cycle between them. That edit is known a cycle
  // ahead (prepass_last), and only the edit room can stop it.
  assign prepass_finish = prepass_busy && !records_left && !prepass_cl_pending && !prepass_tail_pending;
  assign prepass_done_now = prepass_finish || (prepass_last && edit_room);
  assign fin_ready = prepass_open && (segment_count != 2'd2);
  assign segment_push = fin_valid && fin_ready;

  // ready to each converter for the next cycle
  logic              busy_next;
  logic              unread_next;
  logic              spare_next;
  logic [TURN_W-1:0] turn_next;

  always_comb begin
    busy_next = prepass_busy;
    unread_next = records_unread;
    spare_next = spare_valid;
    turn_next = et_turn;
    if (et_take) begin
      turn_next = (et_turn == TURN_W'(NUM_CONV - 1)) ? '0 : et_turn + 1'b1;
      unread_next = (prepass_taken + 1'b1) != prepass_count;
    end
    if (spare_valid && held_open) begin
      spare_next = 1'b0;
    end else if (et_take && !held_open) begin
      spare_next = 1'b1;
    end
    if (segment_push) begin
      busy_next = 1'b1;
      unread_next = fin.num_fields != '0;
      spare_next = 1'b0;
    end else if (prepass_done_now) begin
      busy_next = 1'b0;
    end
  end

  // Each converter's ready is a flop of its own, in a block with keep, next to
  // that converter. It also needs the converter's text offered in this cycle and
  // the sums of the text made with the segment's offsets (text_wait), so that
  // the registered sums describe the text taken. The offsets of the sums follow
  // fin only while no text is left to take, so they miss the cycle before a
  // push that comes right behind the last text of the segment before, and its
  // first text is taken a cycle later.
  logic unread_last;
  logic text_wait;

  assign text_wait = segment_push && unread_last;

  for (genvar conv = 0; conv < NUM_CONV; conv++) begin : g_et_ready
    (* keep *) always_ff @(posedge clk) begin
      if (segment_reset) begin
        et_ready_copy[conv] <= 1'b0;
      end else begin
        et_ready_copy[conv] <= busy_next && unread_next && !spare_next && (turn_next == TURN_W'(conv)) &&
                               et_valid[conv] && !text_wait;
      end
    end
  end

  // Whether records are left is a register of its own, loaded from the next
  // values of the three flags that it joins, because it picks the edit of the
  // cycle.
  // The spare valid has keep, so that synthesis does not merge it with its
  // copies in the picks.
  logic held_valid_next;

  always_comb begin
    held_valid_next = held_valid;
    if (segment_push) begin
      held_valid_next = 1'b0;
    end else if (held_open) begin
      held_valid_next = spare_valid || et_take;
    end
  end

  // The edit choice is registered too, from the next values of the prepass
  // state and of the held text, because it selects every operand of the
  // position sums.
  logic       cl_pending_next;
  logic       tail_pending_next;
  logic [1:0] tail_phase_next;
  logic       held_valid_kept;
  logic       records_left_next;
  logic       after_cl_next;
  logic       in_tail_next;
  logic       effective_next;
  logic       at_hdr_next;
  logic       nothing_left_next;
  logic       one_left_next;
  logic       room_next;

  always_comb begin
    cl_pending_next = prepass_cl_pending;
    tail_pending_next = prepass_tail_pending;
    tail_phase_next = prepass_tail_phase;
    if (segment_push) begin
      cl_pending_next = fin.cl_valid && fin.edits_on && !fin.passthrough;
      // A joined tail leaves in the copy, so the prepass places no tail.
      tail_pending_next = segment_new.tail_in && (segment_new.tail_lead == '0);
      tail_phase_next = 2'd0;
    end else begin
      if (cl_now && edit_room) begin
        cl_pending_next = 1'b0;
      end
      if (edit_room) begin
        if (tail_whole || tail_second) begin
          tail_pending_next = 1'b0;
        end
        if (tail_first) begin
          tail_phase_next = 2'd1;
        end
        if (tail_field) begin
          if (held_ends_in_tail) begin
            tail_phase_next = 2'd2;
          end else begin
            tail_pending_next = 1'b0;
          end
        end
      end
    end
    held_valid_kept = !segment_reset && held_valid_next;
    records_left_next = held_valid_kept || (!segment_reset && spare_next) || unread_next;
    after_cl_next = held_open ? held_new.after_cl : held.after_cl;
    in_tail_next = held_open ? held_new.in_tail : held.in_tail;
    effective_next = held_open ? held_new.effective : held.effective;
    at_hdr_next = held_open ? held_new.at_hdr : held.at_hdr;
    // A single text, Content-Length or tail piece left that nothing else holds
    // back. The Content-Length sums are not ready in the cycle after a push.
    nothing_left_next = !records_left_next && !cl_pending_next && !tail_pending_next;
    one_left_next = (held_valid_kept && !spare_next && !unread_next && !cl_pending_next && !tail_pending_next) ||
                    (!records_left_next && cl_pending_next && !tail_pending_next && !segment_push) ||
                    (!records_left_next && !cl_pending_next && tail_pending_next && (tail_phase_next != 2'd1));
    // The room is counted without this cycle's pops, which come late from
    // steering. It can only hold a push back by a cycle.
    room_next = (edit_count != 2'(EDIT_DEPTH)) && !((edit_count == 2'(EDIT_DEPTH - 1)) && edit_push);
  end

  always_ff @(posedge clk) begin
    prepass_cl_pending <= cl_pending_next;
    prepass_tail_pending <= tail_pending_next;
    prepass_tail_phase <= tail_phase_next;
    records_left <= records_left_next;
    cl_chosen <= cl_pending_next && (!records_left_next || (held_valid_kept && after_cl_next));
    tail_whole_chosen <= tail_pending_next && (tail_phase_next == 2'd0) &&
                         (!records_left_next || (held_valid_kept && !in_tail_next));
    tail_first_chosen <= tail_pending_next && (tail_phase_next == 2'd0) &&
                         held_valid_kept && in_tail_next && effective_next && !at_hdr_next;
    tail_field_chosen <= tail_pending_next && held_valid_kept && in_tail_next && effective_next &&
                         ((tail_phase_next == 2'd1) || ((tail_phase_next == 2'd0) && at_hdr_next));
    tail_second_chosen <= tail_pending_next && (tail_phase_next == 2'd2);
  end

  (* keep *) always_ff @(posedge clk) begin
    if (segment_reset) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_next;
    end
  end

  // The delta unit's ready is a register of its own, because the busy flag
  // steers the whole prepass. A push never follows a push, so fin shows the
  // same segment in the cycle before every push.
  always_ff @(posedge clk) begin
    if (segment_reset) begin
      prepass_last <= 1'b0;
    end else begin
      prepass_last <= !segment_push && busy_next && one_left_next;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (segment_reset) begin
      prepass_open <= 1'b1;
    end else begin
      prepass_open <= !segment_push && (!busy_next || nothing_left_next || (one_left_next && room_next));
    end
  end

  // An open prepass ends its segment in this cycle, if it has one.
  always_ff @(posedge clk) begin
    if (!segment_reset) begin
      assert (!prepass_last || prepass_busy);
      if (prepass_open && prepass_busy) begin
        assert (prepass_finish || (prepass_last && edit_room));
      end
      if (prepass_last && edit_room && held_valid) begin
        assert (text_take && !spare_valid && !records_unread && !prepass_cl_pending && !prepass_tail_pending);
      end
      if (prepass_last && edit_room && !held_valid) begin
        assert (!records_left && edit_push && ((cl_now && !prepass_tail_pending) ||
                                               ((tail_whole || tail_second) && !prepass_cl_pending)));
      end
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (segment_reset) begin
      prepass_busy <= 1'b0;
    end else if (segment_push) begin
      prepass_busy <= 1'b1;
    end else if (prepass_done_now) begin
      prepass_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_reset) begin
      held_valid <= 1'b0;
      et_turn <= '0;
      segment_tag_next <= 1'b0;
    end else begin
      et_turn <= turn_next;
      held_valid <= held_valid_next;
      if (segment_push) begin
        segment_tag_next <= !segment_tag_next;
      end
    end
  end

  // The Content-Length sums follow the prepass registers a cycle behind, so no
  // edit is made in the first prepass cycle of a segment with a Content-Length
  // edit. No text is held in that cycle anyway.
  logic [2*OFS_W-1:0] cl_round_pair;
  logic [2*OFS_W-1:0] cl_source_pair;
  logic [OFS_W-1:0]   cl_stop_sum;
  logic [OFS_W-1:0]   cl_round_sum;
  logic [OFS_W-1:0]   cl_source_sum;

  assign cl_round_pair = carry_save(prepass_cl_offset, OFS_W'(prepass_cl_new), OFS_W'(15));
  assign cl_source_pair = carry_save(prepass_cl_offset, OFS_W'(prepass_cl_old), ~OFS_W'(prepass_tail_len));

  alg_prefix_add #(.WIDTH(OFS_W)) u_cl_stop_add (
    .a        (prepass_cl_offset),
    .b        (OFS_W'(prepass_cl_new)),
    .carry_in (1'b0),
    .sum      (cl_stop_sum),
    .carry_out()
  );

  alg_prefix_add #(.WIDTH(OFS_W)) u_cl_round_add (
    .a        (cl_round_pair[2*OFS_W-1:OFS_W]),
    .b        (cl_round_pair[OFS_W-1:0]),
    .carry_in (1'b0),
    .sum      (cl_round_sum),
    .carry_out()
  );

  alg_prefix_add #(.WIDTH(OFS_W)) u_cl_source_add (
    .a        (cl_source_pair[2*OFS_W-1:OFS_W]),
    .b        (cl_source_pair[OFS_W-1:0]),
    .carry_in (1'b1),
    .sum      (cl_source_sum),
    .carry_out()
  );

  always_ff @(posedge clk) begin
    prepass_first <= segment_push;
    cl_stop <= cl_stop_sum;
    cl_round <= cl_round_sum;
    cl_source_end <= cl_source_sum;
    cl_change <= 8'(prepass_cl_new) - 8'(prepass_cl_old);
    cl_shrink <= prepass_cl_old > prepass_cl_new;
  end

  assign prepass_wait = prepass_first && prepass_cl_pending;

  // Segment values of the prepass follow fin in every cycle that can take a
  // segment, and hold from the push until its last edit.
  logic              prepass_clk;
  logic [TLEN_W-1:0] fin_tail_len;
  logic [7:0]        fin_tail_end;

  assign fin_tail_len = segment_new.tail_in ? fin.tail_in_len : '0;
  assign fin_tail_end = 8'(fin.hdr_len) + 8'(fin_tail_len);

  alg_clock_gate u_prepass_gate (
    .clk    (clk),
    .enable (prepass_open),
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
    tail_end <= OFS_W'(fin_tail_end);
    tail_round <= OFS_W'(fin_tail_end + 8'd15);
    prepass_tail_len <= fin_tail_len;
    prepass_tag <= segment_tag_next;
    fold_header <= fin.csum;
    fold_text <= fin_text_sum;
    fold_seq <= fin.seq;
    fold_ack <= fin.ack;
  end

  // texts left to take, cleared by reset for the offsets of the text sums
  always_ff @(posedge clk) begin
    if (segment_reset) begin
      records_unread <= 1'b0;
      unread_last <= 1'b0;
    end else begin
      records_unread <= unread_next;
      unread_last <= records_unread;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_push) begin
      prepass_taken <= '0;
      prepass_shift <= '0;
      prepass_shift_source <= segment_new.tail_in ? -shift_t'(fin.tail_in_len) : '0;
    end else begin
      if (et_take) begin
        prepass_taken <= prepass_taken + 1'b1;
      end
      if (edit_room && tail_field && held_ends_in_tail) begin
        prepass_piece_len <= held_rest;
        prepass_piece_start <= held_rest_start;
        prepass_piece_stop <= prepass_hdr + OFS_W'(held_rest);
        prepass_piece_round <= prepass_hdr + OFS_W'(held_rest) + OFS_W'(15);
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
  logic [8:0]   word_after_read;
  // one-hot pointer to the oldest word, and two copies for the first-beat path,
  // each with a low-half and a high-half pick
  logic [2:0]   free_pick;
  (* keep *) logic [11:0] first_pick;
  logic [1:0]   load_slot;
  logic         read_pending;
  logic [1:0]   word_freed_now;
  logic [1:0]   free_end_part;
  logic [2:0]   free_pick_now;
  logic [1:0]   words_held;
  logic [1:0]   words_claimed;
  logic [1:0]   words_held_now;
  logic [1:0]   words_claimed_now;
  logic         word0_valid;
  logic         word1_valid;
  logic         read_go;
  logic         read_open;

  // Words loaded and words read but not yet freed are counted in registers of
  // their own. The words that a pass frees are worked out in the next cycle from
  // registers (word_freed_now), and the counts and the oldest-word pointer of
  // that cycle take them off there, so the steering decision reaches none of
  // these registers.
  assign words_held_now = words_held - word_freed_now;
  assign words_claimed_now = words_claimed - word_freed_now;
  assign free_pick_now = pick_add(free_pick, word_freed_now);
  assign word0_valid = words_held_now != 2'd0;
  assign word1_valid = words_held_now[1];

  // A word whose low half is written can be read, and stg_wr_ptr counts beats,
  // so a word is readable once the count passes its low half. A word read
  // before its high half arrived is stale. It is the newest word held, no
  // later word can be read until its high half is written, and it is read
  // again into its own slot, ahead of any other read, once it is.
  logic       stale;
  logic [1:0] stale_slot;
  logic [7:0] stale_addr;
  logic       refresh_ready;
  logic       refresh_pending;
  logic       refresh_go;
  logic       stale_only;

  // The select stage builds its window from the held words, so no word is read
  // while that stage holds a pass that does not move on. A word freed by a pass
  // is then replaced at the earliest two cycles after the pass left the stage.
  assign read_go = !stg_write_slot && !(select_valid && !advance);
  assign refresh_go = read_go && refresh_ready && !refresh_pending;
  assign stg_rd_valid = refresh_go || (read_go && !stale && ({word_next_read[7:0], 1'b0} != stg_wr_ptr) &&
                                       (words_claimed_now != 2'(WORD_DEPTH)));
  assign stg_rd_addr = refresh_ready ? stale_addr : word_next_read[7:0];
  assign stg_rd_ptr = word_free;
  assign read_open = stg_wr_ptr == {word_next_read[7:0], 1'b1};
  assign stale_only = stale && (words_held_now == 2'd1);

  logic read_open_q;

  always_ff @(posedge clk) begin
    if (steer_reset) begin
      word_free <= '0;
      word_next_read <= '0;
      word_after_read <= 9'd1;
      load_slot <= '0;
      read_pending <= 1'b0;
      read_open_q <= 1'b0;
      refresh_pending <= 1'b0;
      refresh_ready <= 1'b0;
      stale <= 1'b0;
      words_held <= '0;
      words_claimed <= '0;
    end else begin
      read_pending <= stg_rd_valid && !refresh_go;
      read_open_q <= read_open;
      refresh_pending <= refresh_go;
      refresh_ready <= stale && !refresh_go && !refresh_pending && (stg_wr_ptr != {stale_addr, 1'b1});
      if (stg_rd_valid && !refresh_go) begin
        // The next address is counted ahead, so a read only moves it on.
        word_next_read <= word_after_read;
        word_after_read <= word_after_read + 1'b1;
      end
      if (read_pending) begin
        load_slot <= slot_add(load_slot, 2'd1);
      end
      if (read_pending && read_open_q) begin
        stale <= 1'b1;
      end else if (refresh_pending) begin
        stale <= 1'b0;
      end
      words_held <= words_held_now + {1'b0, read_pending};
      words_claimed <= words_claimed_now + {1'b0, stg_rd_valid && !refresh_go};
      // The free pointer to the front moves one cycle after the free. This only
      // delays the front's room.
      word_free <= word_free + 9'(word_freed_now);
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending && read_open_q) begin
      stale_slot <= load_slot;
    end
    if (stg_rd_valid && !refresh_go) begin
      stale_addr <= word_next_read[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!steer_reset && stale) begin
      assert (word_next_read[7:0] == stale_addr + 8'd1);
      assert (load_slot == slot_add(stale_slot, 2'd1));
      assert (words_held_now != 2'd0);
    end
    if (!steer_reset && read_pending) begin
      assert (!stale);
    end
  end

  always_ff @(posedge clk) begin
    if (steer_reset) begin
      free_pick <= 3'b001;
    end else begin
      free_pick <= free_pick_now;
    end
  end

  // The first-beat path needs the oldest word in the cycle after a free. A pass
  // keeps the select and pick stages busy for two cycles, so in the two cycles
  // before a first beat only a one-beat segment that left by that path can have
  // freed words, and the copies take only those frees. A one-beat segment in a
  // low half frees nothing, because the next segment starts in its word. Each
  // copy is a block of its own with keep, which stops synthesis from merging the
  // copies back into one flop.
  // Both candidates are added up before the one-beat start picks one, because
  // that start comes late through the first-beat decision.
  logic [2:0] first_free;
  logic [2:0] first_single;
  logic [POS_W-1:0] steer_words;
  logic       steer_kept;
  logic       steer_half;
  logic       start_single;

  assign first_free = pick_add(free_pick, free_end_part);
  assign first_single = pick_add(first_free, {1'b0, steer_half});

  for (genvar copy = 0; copy < 2; copy++) begin : g_first_pick
    (* keep *) always_ff @(posedge clk) begin
      if (steer_reset) begin
        first_pick[6*copy +: 6] <= 6'b000001;
      end else if (start_single) begin
        first_pick[6*copy +: 6] <= steer_half ? {3'b000, first_single} : {first_single, 3'b000};
      end else begin
        first_pick[6*copy +: 6] <= steer_half ? {first_free, 3'b000} : {3'b000, first_free};
      end
    end
  end

  // The stale word is read again whenever a refresh is due, and the refresh
  // data goes back to its own slot.
  for (genvar slot = 0; slot < WORD_DEPTH; slot++) begin : g_word
    logic         word_clk;
    logic [255:0] word_q;

    alg_clock_gate u_word_gate (
      .clk    (clk),
      .enable ((read_pending && (load_slot == 2'(slot))) || (refresh_pending && (stale_slot == 2'(slot)))),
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
    if (steer_reset) begin
      oversize_count <= '0;
      oversize_head <= 1'b0;
    end else begin
      oversize_count <= oversize_count + {1'b0, os_end_valid} - {1'b0, oversize_pop};
      if (oversize_pop) begin
        oversize_head <= !oversize_head;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_oversize
    logic len_clk;

    alg_clock_gate u_gate (
      .clk    (clk),
      .enable (os_end_valid && ((oversize_head ^ oversize_count[0]) == 1'(entry))),
      .scan_en(scan_en),
      .gclk   (len_clk)
    );

    always_ff @(posedge len_clk) begin
      oversize_len[entry] <= os_end_len;
    end
  end

  // ---------------------------------------------------------------------------
  // steering

  logic     pick_valid;
  logic     merge_valid;
  logic     fast_new;
  logic     fast_head;
  logic     fast;
  beat_t    fast_beat;
  logic     steer_start;
  logic     head_first_gone;
  logic     head_single;
  logic     steer_chain;

  logic             steer_active;
  logic             steer_tail_mode;
  logic             steer_tag;
  logic [1:0]       steer_tail_beat;
  logic [TLEN_W-1:0] steer_lead;
  logic [4:0]       lead_now;
  // Passes start and end on beat boundaries, so only the beat numbers of the
  // pass start and end are registered.
  logic [POS_W-1:4] steer_pos_beat_q;
  logic [POS_W-1:4] steer_end_beat_q;
  logic [POS_W-1:0] steer_pos;
  logic             steer_at_first;
  logic             steer_at_second;
  logic [POS_W-1:0] steer_end;

  assign steer_pos = {steer_pos_beat_q, 4'd0};
  assign steer_end = {steer_end_beat_q, 4'd0};
  logic [4:0]       steer_lo;
  shift_t           steer_shift;
  logic [POS_W-1:0] steer_source;
  segment_t         steer_segment;
  logic             steer_prepass_done;
  logic             steer_len_known;
  logic [POS_W-1:0] steer_len;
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

  // They load through a clock gate, so the late steering decision reaches one
  // gate enable. A segment is loaded only when its length is known or while
  // steering is idle, and an oversize length arrives only while the length is
  // unknown, so the two loads never meet and the register select can be the
  // arrival alone.
  logic steer_length_clk;

  alg_clock_gate u_steer_length_gate (
    .clk    (clk),
    .enable (next_load || oversize_arrive),
    .scan_en(scan_en),
    .gclk   (steer_length_clk)
  );

  // The length is also kept as the number of its last beat, one less for an
  // empty segment, so the reach flag below compares beat numbers without an add.
  // An oversize length is loaded in the first cycle of its arrival and marked
  // known in the second, so the reach flag is worked out from the new last beat
  // before it is used.
  function automatic logic signed [POS_W-4:0] last_beat(input logic [POS_W-1:0] length);
    logic [POS_W:0] less;
    less = {1'b0, length} - (POS_W+1)'(1);
    return less[POS_W:4];
  endfunction

  logic                    oversize_loaded;
  logic signed [POS_W-4:0] steer_last_beat;
  logic                    half_next;
  logic [POS_W-4:0]        next_span;
  logic [POS_W-4:0]        oversize_span;

  // A segment starts in the high half of its first word (steer_half) when the
  // one before ended in a low half. Its span counts beats from the low half of
  // its first word to its end, so the last word is shared with the next
  // segment when the span is odd (steer_kept).
  assign half_next = steer_start ? steer_half : steer_kept;
  assign next_span = (POS_W-3)'(next_segment.in_beats) + (POS_W-3)'(half_next);
  assign oversize_span = (POS_W-3)'((oversize_len[oversize_head] + 16'd15) >> 4) + (POS_W-3)'(steer_half);

  always_ff @(posedge steer_length_clk) begin
    if (oversize_arrive) begin
      oversize_loaded <= 1'b1;
      steer_len_known <= oversize_loaded;
      steer_len <= oversize_len[oversize_head];
      steer_last_beat <= last_beat(oversize_len[oversize_head]);
      steer_words <= POS_W'(oversize_span >> 1) + POS_W'(oversize_span[0]);
      steer_kept <= oversize_span[0];
    end else begin
      oversize_loaded <= 1'b0;
      steer_last_beat <= last_beat(POS_W'(next_segment.out_len));
      steer_oversize <= next_segment.oversize;
      steer_trim <= next_segment.tail_out_len != '0;
      steer_tail_in <= next_segment.tail_in;
      steer_tail_in_slot <= next_segment.tail_in_slot;
      steer_len_known <= !next_segment.oversize;
      steer_len <= POS_W'(next_segment.out_len);
      steer_words <= POS_W'(next_span >> 1) + POS_W'(next_span[0]);
      steer_kept <= next_span[0];
      steer_tail_start <= POS_W'(next_segment.tail_start);
      steer_tail_last <= 2'((next_segment.tail_out_len - 7'd1) >> 4);
    end
  end

  always_ff @(posedge clk) begin
    if (!steer_reset) begin
      assert (!(next_load && oversize_arrive));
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
  logic [2:0]       slot_early;
  logic [2:0]       slot_starts;
  logic [POS_W-1:0] slot_resume [EDIT_DEPTH];
  logic [2:0]       head_before;
  logic [1:0]       head_done;
  logic             head_starts;
  logic [POS_W-1:0] head_resume [2];

  // Edit passes start on beat boundaries, so the compares are on beat numbers and
  // the beat in which an edit ends is rounded up when it is queued.
  // Whether the first edit starts in this pass needs no compare with the pass
  // start. A split pass always pops the first edit, and the edit that becomes
  // first starts exactly where the next pass begins, so an edit in the pass beat
  // starts in the pass unless it started in an earlier beat. That is kept as a
  // flag (slot_early) of its own, and a fresh edit never started earlier.
  assign steer_beat = steer_end[OFS_W-1:4];
  assign steer_pos_beat = steer_pos[OFS_W-1:4];

  always_comb begin
    for (int slot = 0; slot < EDIT_DEPTH; slot++) begin
      slot_tag[slot] = edit_mem[slot].tag == steer_tag;
      slot_before[slot] = slot_fresh[slot] ? (edit_mem[slot].start[OFS_W-1:4] == steer_pos_beat) : slot_started[slot];
      slot_done[slot] = slot_fresh[slot] ? (edit_mem[slot].stop_beat == steer_beat) : slot_ended[slot];
      slot_starts[slot] = slot_fresh[slot] || !slot_early[slot];
    end
  end

  // The resume points are prefix adders, because the mapper rippled them.
  for (genvar slot = 0; slot < EDIT_DEPTH; slot++) begin : g_resume
    logic [POS_W-1:0] shift_wide;

    assign shift_wide = POS_W'(edit_mem[slot].shift_after);

    alg_prefix_add #(.WIDTH(POS_W)) u_resume_add (
      .a        (steer_end),
      .b        (~shift_wide),
      .carry_in (1'b1),
      .sum      (slot_resume[slot]),
      .carry_out()
    );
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
  logic             steer_word_last;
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
  // The passes of a segment with a joined tail wait for the tail that it
  // took, which its copy reads from the tail buffer.
  assign steer_needs_tail = (a_in && head_edit[0].from_tail) || (b_in && head_edit[1].from_tail) ||
                            ((steer_lead != '0) && !steer_tail_mode);

  // Steering needs every edit that can start in the beat, so it waits for the next
  // one unless a known edit already runs past the beat. No edit starts in the
  // first beat, which the header fills, so that beat never waits, and it needs
  // only the word that holds it.
  assign steer_known = steer_tail_mode || steer_prepass_done || steer_at_first || (head_valid[0] && !(a_in && a_done)) ||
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
  // source in word steps from the low half of the segment's first word
  logic [POS_W-1:0] source_abs;

  assign source_abs = steer_source + {11'd0, steer_half, 4'd0};
  assign source_word = source_abs >> 5;

  // Staging is read only in alternate cycles, at exactly the line rate, so a
  // pass that waits for a word it does not need costs a read slot for good.
  // A pass reads at most 15 bytes past the source, and further by the bytes
  // that a shrinking edit in it drops, so it needs the second word only when
  // the source offset is past 16 or past the window limit of such an edit
  // (16 less the bytes dropped). A word read in the cycle before is loaded by
  // the time the select stage builds the window.
  logic first_word_enough;
  logic second_word_ready;

  assign first_word_enough = (source_abs[4:0] <= 5'd16) && !(a_in && (source_abs[4:0] > head_edit[0].window_limit)) &&
                             !(b_in && (source_abs[4:0] > head_edit[1].window_limit));
  assign second_word_ready = word1_valid || read_pending;
  assign steer_avail = word0_valid && (second_word_ready || first_word_enough || steer_at_first ||
                                       (steer_len_known && steer_word_last)) &&
                       !(stale_only && steer_half && steer_at_first);
  assign steer_go = steer_active && steer_known && steer_avail && advance && (!steer_needs_tail || tail_loaded) &&
                    !(steer_at_second && !segment_csum_ready[segment_head]);

  // source pointer of the next pass, picked by the pops
  logic [POS_W-1:0] candidate [8];

  // A beat of a joined tail takes lead_now bytes from the tail buffer, and the
  // source moves on only by the staged bytes that it took.
  assign lead_now = (steer_lead >= TLEN_W'(16)) ? 5'd16 : 5'(steer_lead);
  assign candidate[0] = steer_source + POS_W'(5'd16 - lead_now);
  assign candidate[1] = steer_tail_start;
  assign candidate[2] = POS_W'(head_edit[1].source_end);
  assign candidate[3] = POS_W'(head_edit[2].source_end);
  assign candidate[4] = head_resume[1];
  assign candidate[5] = POS_W'(head_edit[0].source_end);
  logic [POS_W-1:0] steer_shift_wide;

  assign steer_shift_wide = POS_W'(steer_shift);

  alg_prefix_add #(.WIDTH(POS_W)) u_unshift_add (
    .a        (steer_end),
    .b        (~steer_shift_wide),
    .carry_in (1'b1),
    .sum      (candidate[6]),
    .carry_out()
  );
  assign candidate[7] = head_resume[0];

  always_comb begin
    if (steer_tail_mode) begin
      source_next = candidate[0];
    end else if (steer_to_tail) begin
      source_next = candidate[1];
    end else if (split_shrink) begin
      source_next = candidate[2];
    end else if (split_third) begin
      source_next = candidate[3];
    end else if (pop_b) begin
      source_next = candidate[4];
    end else if (pop_a) begin
      source_next = b_in ? candidate[2] : candidate[7];
    end else begin
      source_next = a_in ? candidate[5] : candidate[6];
    end
    if (pop_b) begin
      shift_next = head_edit[1].shift_after;
    end else if (pop_a) begin
      shift_next = head_edit[0].shift_after;
    end else begin
      shift_next = steer_shift;
    end
  end

  // Words freed by this cycle's pass, for the next cycle: a pass within a
  // segment frees the words that the source moved past, and the last pass or a
  // one-beat segment that already left frees the rest of the segment. A
  // segment whose first beat left from the high half of its first word frees
  // that word as steering starts at its second beat.
  logic       free_move;
  logic       free_end;
  logic [1:0] free_end_count;
  logic [1:0] free_source;
  logic [1:0] free_source_less;
  logic       steer_begin;

  assign steer_begin = steer_start && !(head_first_gone && head_single);

  always_ff @(posedge clk) begin
    if (steer_reset) begin
      free_move <= 1'b0;
      free_end <= 1'b0;
    end else begin
      free_move <= (steer_go && !steer_last) || steer_begin;
      free_end <= (steer_go && steer_last) || start_single;
    end
  end

  always_ff @(posedge clk) begin
    free_end_count <= start_single ? {1'b0, steer_half} : 2'(steer_words - source_word - POS_W'(steer_kept));
    free_source <= steer_begin ? 2'd0 : source_abs[6:5];
    free_source_less <= steer_begin ? 2'd3 : 2'(source_abs[6:5] - 2'd1);
  end

  always_comb begin
    if (free_end) begin
      word_freed_now = free_end_count;
    end else if (free_move) begin
      // The high-half start only carries into bit 5, so both results are
      // formed without it and the carry picks one, which keeps the adder off
      // the read decision.
      word_freed_now = (steer_source[4] && steer_half) ? 2'(steer_source[6:5] - free_source_less)
                                                       : 2'(steer_source[6:5] - free_source);
    end else begin
      word_freed_now = 2'd0;
    end
  end

  assign free_end_part = free_end ? free_end_count : 2'd0;

  // first 16 bytes of the next segment, from either half of the oldest word,
  // for the first-beat path
  logic [127:0] first_bytes;

  always_comb begin
    first_bytes = '0;
    for (int part = 0; part < 2; part++) begin
      for (int slot = 0; slot < WORD_DEPTH; slot++) begin
        if (first_pick[6*part + slot]) begin
          first_bytes[64*part +: 64] = first_bytes[64*part +: 64] | word_mem[slot][64*part +: 64];
        end
        if (first_pick[6*part + 3 + slot]) begin
          first_bytes[64*part +: 64] = first_bytes[64*part +: 64] | word_mem[slot][128 + 64*part +: 64];
        end
      end
    end
  end

  assign edit_pop = {1'b0, steer_go && pop_a} + {1'b0, steer_go && pop_b};

  // The read pointer is a register, so the pops of a pass reach only the pointer.
  logic [2:0] read_next;

  assign read_next = pick_add(read_pick[2:0], edit_pop);

  for (genvar copy = 0; copy < 5; copy++) begin : g_read_pick
    (* keep *) always_ff @(posedge clk) begin
      if (steer_reset) begin
        read_pick[3*copy +: 3] <= 3'b001;
      end else begin
        read_pick[3*copy +: 3] <= read_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (steer_reset) begin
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

  // The turn has five copies, four for the pick of the converter's text and one
  // for the pick of its sums into the spare.
  (* keep *) logic [5*TURN_W-1:0] turn_copy;

  for (genvar copy = 0; copy < 5; copy++) begin : g_turn_copy
    (* keep *) always_ff @(posedge clk) begin
      if (segment_reset) begin
        turn_copy[TURN_W*copy +: TURN_W] <= '0;
      end else begin
        turn_copy[TURN_W*copy +: TURN_W] <= turn_next;
      end
    end
  end

  always_comb begin
    logic [TURN_W-1:0] turn_lengths;
    turn_lengths = turn_copy[0 +: TURN_W];
    incoming.offset = et[turn_lengths].offset;
    incoming.old_len = et[turn_lengths].old_len;
    incoming.new_len = et[turn_lengths].new_len;
    incoming.effective = prepass_edits_on && et[turn_lengths].changed && (prepass_taken < prepass_cancel);
    for (int part = 0; part < 3; part++) begin
      for (int index = 0; index < TEXT_BYTES; index++) begin
        if (index % 3 == part) begin
          incoming.code[4*index +: 4] = text_code(et[turn_copy[TURN_W*(part + 1) +: TURN_W]].text[8*index +: 8]);
        end
      end
    end
  end

  // The spare pick has copies of spare_valid of its own, the first for the
  // offset and lengths that the compares need.
  (* keep *) logic [3:0] spare_pick;

  for (genvar copy = 0; copy < 4; copy++) begin : g_spare_pick
    (* keep *) always_ff @(posedge clk) begin
      if (segment_reset) begin
        spare_pick[copy] <= 1'b0;
      end else begin
        spare_pick[copy] <= spare_next;
      end
    end
  end

  // The offset and lengths of the held text are picked by one-hot copies of the
  // source, registered with the turn.
  (* keep *) logic [NUM_CONV:0] record_pick;

  for (genvar source = 0; source <= NUM_CONV; source++) begin : g_record_pick
    (* keep *) always_ff @(posedge clk) begin
      if (segment_reset) begin
        record_pick[source] <= 1'(source == 0);
      end else if (source == NUM_CONV) begin
        record_pick[source] <= spare_next;
      end else begin
        record_pick[source] <= !spare_next && (turn_next == TURN_W'(source));
      end
    end
  end

  logic [OFS_W-1:0]  record_offset;
  logic [FLEN_W-1:0] record_old_len;
  logic [FLEN_W-1:0] record_new_len;

  always_comb begin
    record_offset = {OFS_W{record_pick[NUM_CONV]}} & spare.offset;
    record_old_len = {FLEN_W{record_pick[NUM_CONV]}} & spare.old_len;
    record_new_len = {FLEN_W{record_pick[NUM_CONV]}} & spare.new_len;
    for (int conv = 0; conv < NUM_CONV; conv++) begin
      record_offset = record_offset | ({OFS_W{record_pick[conv]}} & et[conv].offset);
      record_old_len = record_old_len | ({FLEN_W{record_pick[conv]}} & et[conv].old_len);
      record_new_len = record_new_len | ({FLEN_W{record_pick[conv]}} & et[conv].new_len);
    end
  end

  always_comb begin
    source_record.offset = record_offset;
    source_record.old_len = record_old_len;
    source_record.new_len = record_new_len;
    source_record.effective = spare_pick[0] ? spare.effective : incoming.effective;
    for (int index = 0; index < TEXT_BYTES; index++) begin
      source_record.code[4*index +: 4] = spare_pick[1 + index % 3] ? spare.code[4*index +: 4] : incoming.code[4*index +: 4];
    end
  end

  // The first text of a segment is taken as early as the cycle after its push,
  // when the prepass values may still be those of the segment before. The
  // texts are therefore summed with copies of the offsets of their own, which
  // follow fin while no text is left to take and hold from then on. fin shows
  // the pushed segment in the cycle before its push too.
  logic              sum_clk;
  logic [5:0]        sum_hdr_len;
  logic [7:0]        sum_tail_end_low;
  logic [OFS_W-1:0]  sum_cl_offset;
  logic [TLEN_W-1:0] sum_tail_len;
  logic [OFS_W-1:0]  sum_hdr;
  logic [OFS_W-1:0]  sum_tail_end;

  alg_clock_gate u_sum_gate (
    .clk    (clk),
    .enable (!records_unread),
    .scan_en(scan_en),
    .gclk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_hdr_len <= fin.hdr_len;
    sum_tail_end_low <= fin_tail_end;
    sum_cl_offset <= fin.cl_offset;
    sum_tail_len <= fin_tail_len;
  end

  assign sum_hdr = OFS_W'(sum_hdr_len);
  assign sum_tail_end = OFS_W'(sum_tail_end_low);

  // Each converter's text is summed with the segment's offsets straight from
  // its output register, and the sums are registered, so a take only picks
  // registered sums. A converter is ready only if its text was offered in the
  // cycle before, and with two or more converters a taken one loses the turn,
  // so the text taken is the one that was summed. The sums use prefix adders,
  // because the mapper chained them into ripples. The tail ends within 127
  // bytes, so the tail compares of a field that starts in it need eight bits.
  text_sums_t conv_sums [NUM_CONV];
  text_sums_t conv_sums_now [NUM_CONV];

  for (genvar conv = 0; conv < NUM_CONV; conv++) begin : g_text_sums
    logic [OFS_W-1:0]   take_offset;
    logic [OFS_W-1:0]   take_old;
    logic [OFS_W-1:0]   take_new;
    logic [OFS_W-1:0]   take_offset_low;
    logic [OFS_W-1:0]   take_tail_low;
    logic [OFS_W-1:0]   take_hdr_low;
    logic [2*OFS_W-1:0] cut_pair;
    logic [2*OFS_W-1:0] rest_pair;
    logic [2*OFS_W-1:0] rest_start_pair;
    logic [2*OFS_W-1:0] cut_change_first;
    logic [2*OFS_W-1:0] cut_change_pair;
    logic [2*OFS_W-1:0] stop_round_pair;
    logic [2*OFS_W-1:0] hdr_round_pair;
    logic [2*OFS_W-1:0] source_end_pair;
    logic [6:0]         take_lead;
    logic               take_offset_ge_tail;
    logic               take_cl_ge_offset;
    logic [8:0]         take_past_tail;
    logic [6:0]         take_rest;
    logic [5:0]         take_rest_start;
    logic [7:0]         take_cut_change;
    logic [OFS_W-1:0]   take_stop;
    logic [OFS_W-1:0]   take_stop_round;
    logic [OFS_W-1:0]   take_offset_round;
    logic [OFS_W-1:0]   take_hdr_stop;
    logic [OFS_W-1:0]   take_hdr_round;
    logic [OFS_W-1:0]   take_source_end;
    text_sums_t         sums;
    text_sums_t         sums_q;

    always_comb begin
      take_offset = et[conv].offset;
      take_old = OFS_W'(et[conv].old_len);
      take_new = OFS_W'(et[conv].new_len);
      take_offset_low = OFS_W'(take_offset[7:0]);
      take_tail_low = OFS_W'(sum_tail_end[7:0]);
      take_hdr_low = OFS_W'(sum_hdr[7:0]);
      // field end less the tail end, and its negative
      cut_pair = carry_save(take_offset_low, take_old, ~take_tail_low);
      rest_pair = carry_save(take_tail_low, ~take_offset_low, ~take_old);
      rest_start_pair = carry_save(take_offset_low, take_old, ~take_hdr_low);
      // new length less the field end past the tail end
      cut_change_first = carry_save(take_new, take_tail_low, ~take_offset_low);
      cut_change_pair = carry_save(cut_change_first[2*OFS_W-1:OFS_W], cut_change_first[OFS_W-1:0], ~take_old);
      stop_round_pair = carry_save(take_offset, take_new, OFS_W'(15));
      hdr_round_pair = carry_save(sum_hdr, take_new, OFS_W'(15));
      source_end_pair = carry_save(take_offset, take_old, ~OFS_W'(sum_tail_len));
    end

    alg_prefix_add #(.WIDTH(7)) u_lead_add (
      .a        (take_offset[6:0]),
      .b        (~sum_hdr[6:0]),
      .carry_in (1'b1),
      .sum      (take_lead),
      .carry_out()
    );

    /* verilator lint_off PINCONNECTEMPTY */
    alg_prefix_add #(.WIDTH(OFS_W)) u_in_tail_add (
      .a        (take_offset),
      .b        (~sum_tail_end),
      .carry_in (1'b1),
      .sum      (),
      .carry_out(take_offset_ge_tail)
    );

    alg_prefix_add #(.WIDTH(OFS_W)) u_after_cl_add (
      .a        (sum_cl_offset),
      .b        (~take_offset),
      .carry_in (1'b1),
      .sum      (),
      .carry_out(take_cl_ge_offset)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    alg_prefix_add #(.WIDTH(9)) u_cut_add (
      .a        (cut_pair[OFS_W +: 9]),
      .b        (cut_pair[0 +: 9]),
      .carry_in (1'b1),
      .sum      (take_past_tail),
      .carry_out()
    );

    alg_prefix_add #(.WIDTH(7)) u_rest_add (
      .a        (rest_pair[OFS_W +: 7]),
      .b        (rest_pair[0 +: 7] | 7'd1),
      .carry_in (1'b1),
      .sum      (take_rest),
      .carry_out()
    );

    alg_prefix_add #(.WIDTH(6)) u_rest_start_add (
      .a        (rest_start_pair[OFS_W +: 6]),
      .b        (rest_start_pair[0 +: 6]),
      .carry_in (1'b1),
      .sum      (take_rest_start),
      .carry_out()
    );

    alg_prefix_add #(.WIDTH(8)) u_cut_change_add (
      .a        (cut_change_pair[OFS_W +: 8]),
      .b        (cut_change_pair[0 +: 8] | 8'd1),
      .carry_in (1'b1),
      .sum      (take_cut_change),
      .carry_out()
    );

    alg_prefix_add #(.WIDTH(OFS_W)) u_stop_add (
      .a        (take_offset),
      .b        (take_new),
      .carry_in (1'b0),
      .sum      (take_stop),
      .carry_out()
    );

    alg_prefix_add #(.WIDTH(OFS_W)) u_stop_round_add (
      .a        (stop_round_pair[2*OFS_W-1:OFS_W]),
      .b        (stop_round_pair[OFS_W-1:0]),
      .carry_in (1'b0),
      .sum      (take_stop_round),
      .carry_out()
    );

    alg_prefix_add #(.WIDTH(OFS_W)) u_offset_round_add (
      .a        (take_offset),
      .b        (OFS_W'(15)),
      .carry_in (1'b0),
      .sum      (take_offset_round),
      .carry_out()
    );

    alg_prefix_add #(.WIDTH(OFS_W)) u_hdr_stop_add (
      .a        (sum_hdr),
      .b        (take_new),
      .carry_in (1'b0),
      .sum      (take_hdr_stop),
      .carry_out()
    );

    alg_prefix_add #(.WIDTH(OFS_W)) u_hdr_round_add (
      .a        (hdr_round_pair[2*OFS_W-1:OFS_W]),
      .b        (hdr_round_pair[OFS_W-1:0]),
      .carry_in (1'b0),
      .sum      (take_hdr_round),
      .carry_out()
    );

    alg_prefix_add #(.WIDTH(OFS_W)) u_source_end_add (
      .a        (source_end_pair[2*OFS_W-1:OFS_W]),
      .b        (source_end_pair[OFS_W-1:0]),
      .carry_in (1'b1),
      .sum      (take_source_end),
      .carry_out()
    );

    always_comb begin
      sums.lead = take_lead;
      sums.in_tail = !take_offset_ge_tail;
      sums.after_cl = !take_cl_ge_offset;
      sums.at_hdr = take_offset == sum_hdr;
      sums.cut = take_past_tail[8] ? 7'd0 : take_past_tail[6:0];
      sums.ends_in_tail = take_past_tail[8];
      sums.rest = take_rest;
      sums.rest_start = take_rest_start;
      sums.cut_change = take_past_tail[8] ? 8'(et[conv].new_len) : take_cut_change;
      sums.cut_shrink = !take_past_tail[8] && take_cut_change[7];
      sums.stop = take_stop;
      sums.stop_round = take_stop_round;
      sums.offset_round = take_offset_round;
      sums.hdr_stop = take_hdr_stop;
      sums.hdr_round = take_hdr_round;
      sums.source_end = take_source_end;
      sums.change = 8'(et[conv].new_len) - 8'(et[conv].old_len);
      sums.shrink = et[conv].old_len > et[conv].new_len;
    end

    always_ff @(posedge clk) begin
      sums_q <= sums;
    end

    assign conv_sums[conv] = sums_q;
    assign conv_sums_now[conv] = sums;
  end

  // The spare takes the sums of its text with it.
  text_sums_t spare_sums;
  text_sums_t picked_sums;

  // The spare and its sums load while the spare is empty, and spare_valid is a
  // register, so it can open their clock gate.
  logic spare_clk;

  alg_clock_gate u_spare_gate (
    .clk    (clk),
    .enable (!spare_valid),
    .scan_en(scan_en),
    .gclk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_sums <= conv_sums[turn_copy[4*TURN_W +: TURN_W]];
  end

  always_comb begin
    picked_sums = text_sums_t'({$bits(text_sums_t){record_pick[NUM_CONV]}} & spare_sums);
    for (int conv = 0; conv < NUM_CONV; conv++) begin
      picked_sums = picked_sums | text_sums_t'({$bits(text_sums_t){record_pick[conv]}} & conv_sums[conv]);
    end
  end

  always_comb begin
    held_new.offset = source_record.offset;
    held_new.old_len = source_record.old_len;
    held_new.new_len = source_record.new_len;
    held_new.code = source_record.code;
    held_new.effective = source_record.effective;
    held_new.lead = picked_sums.lead;
    held_new.in_tail = picked_sums.in_tail;
    held_new.after_cl = picked_sums.after_cl;
    held_new.at_hdr = picked_sums.at_hdr;
    held_new.cut = picked_sums.cut;
    held_new.ends_in_tail = picked_sums.ends_in_tail;
    held_new.rest = picked_sums.rest;
    held_new.rest_start = picked_sums.rest_start;
    held_new.cut_change = picked_sums.cut_change;
    held_new.cut_shrink = picked_sums.cut_shrink;
    held_new.stop = picked_sums.stop;
    held_new.stop_round = picked_sums.stop_round;
    held_new.offset_round = picked_sums.offset_round;
    held_new.hdr_stop = picked_sums.hdr_stop;
    held_new.hdr_round = picked_sums.hdr_round;
    held_new.source_end = picked_sums.source_end;
    held_new.change = picked_sums.change;
    held_new.shrink = picked_sums.shrink;
  end

  // A taken text's registered sums are those of the text and offsets in the
  // cycle of the take.
  always_ff @(posedge clk) begin
    if (!segment_reset && et_take) begin
      assert (conv_sums[et_turn] == conv_sums_now[et_turn]);
    end
  end

  // The sums of a text in the tail agree with the plain field end.
  always_ff @(posedge clk) begin
    if (!segment_reset && held_valid && held.in_tail) begin
      logic [7:0] field_end;
      field_end = 8'(held.offset) + 8'(held.old_len);
      assert (held.cut == ((field_end > 8'(tail_end)) ? 7'(field_end - 8'(tail_end)) : 7'd0));
      assert (held.ends_in_tail == (field_end < 8'(tail_end)));
      assert (held.rest == 7'(8'(tail_end) - field_end));
      assert (held.rest_start == 6'(field_end - 8'(prepass_hdr)));
      assert (8'(signed'(held.cut_change)) == 8'(8'(held.new_len) - 8'(held.cut)));
      assert (held.cut_shrink == (held.cut > 7'(held.new_len)));
    end
  end

  // The held and spare registers load in every cycle in which they may take a
  // text, and the valid bits qualify them. The held register loads through a
  // clock gate, so the late take decision reaches one gate enable.
  logic held_clk;

  alg_clock_gate u_held_gate (
    .clk    (clk),
    .enable (held_open),
    .scan_en(scan_en),
    .gclk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= held_new;
  end

  always_ff @(posedge spare_clk) begin
    spare <= incoming;
  end

  logic [NUM_CONV-1:0] et_offered;
  logic                text_waited;

  always_ff @(posedge clk) begin
    if (!segment_reset) begin
      assert (records_left == (held_valid || spare_valid || records_unread));
      assert (cl_chosen == (prepass_cl_pending && (!records_left || (held_valid && held_after_cl))));
      assert (tail_whole_chosen == (prepass_tail_pending && (prepass_tail_phase == 2'd0) &&
                                    (!records_left || (held_valid && !text_in_tail))));
      assert (tail_first_chosen == (prepass_tail_pending && (prepass_tail_phase == 2'd0) &&
                                    held_valid && text_in_tail && text_effective && !held_at_hdr));
      assert (tail_field_chosen == (prepass_tail_pending && held_valid && text_in_tail && text_effective &&
                                    ((prepass_tail_phase == 2'd1) || ((prepass_tail_phase == 2'd0) && held_at_hdr))));
      assert (tail_second_chosen == (prepass_tail_pending && (prepass_tail_phase == 2'd2)));
    end
  end

  always_ff @(posedge clk) begin
    et_offered <= et_valid;
    text_waited <= text_wait;
  end

  always_ff @(posedge clk) begin
    if (!segment_reset) begin
      for (int conv = 0; conv < NUM_CONV; conv++) begin
        assert (et_ready_copy[conv] == (prepass_busy && records_unread && !spare_valid && (et_turn == TURN_W'(conv)) &&
                                        et_offered[conv] && !text_waited));
      end
      for (int copy = 0; copy < 5; copy++) begin
        assert (turn_copy[TURN_W*copy +: TURN_W] == et_turn);
      end
      for (int copy = 0; copy < 4; copy++) begin
        assert (spare_pick[copy] == spare_valid);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // first beat straight from the preloaded word

  // The first-beat path is chosen from registers and fin_valid alone. It runs only
  // on an empty queue or on a queued head, so the queue count picks its segment.
  assign steer_start = !steer_active && (segment_count != 2'd0);
  assign fast_new = (segment_count == 2'd0) && fin_valid && !prepass_busy;
  assign fast_head = steer_start && !segment_head_done[segment_head];
  assign fast = (fast_new || fast_head) && !steer_active && !select_valid && !pick_valid && !merge_valid &&
                word0_valid && advance && !(stale_only && steer_half);
  assign head_first_gone = segment_head_done[segment_head] || (fast && fast_head);
  assign head_single = !steer_segment.oversize && (steer_segment.out_len <= OFS_W'(16)) && (steer_segment.tail_out_len == '0);
  assign next_load = steer_start || (steer_go && steer_last && steer_chain);
  assign next_segment = steer_start ? steer_segment : segment_mem[!segment_head];

  // A one-beat segment that left by the first-beat path only has its word to free.
  assign start_single = steer_start && head_first_gone && head_single && steer_prepass_done;

  // The first beat of a segment that arrives on an empty queue leaves in the
  // cycle of fin. Its length, flow and passthrough fields are taken from copies of
  // fin made a cycle before, because the delta unit fills them at issue, several
  // cycles before the segment can be offered, and the queue head cannot have
  // moved in between (a pop would have filled our queue). A beat is short only
  // for a malformed segment, whose output length is its input length. Only seq
  // and ack come straight from fin.
  logic              copy_passthrough;
  logic [FLOW_W-1:0] copy_flow;
  logic              copy_dir;
  logic              copy_proto;
  logic              head_last;
  logic [3:0]        head_bytes;
  logic [15:1]       head_keep;

  always_ff @(posedge clk) begin
    copy_passthrough <= fin.passthrough;
    copy_last <= !fin_oversize && (fin.in_len <= OFS_W'(16));
    copy_bytes <= (!fin_oversize && (fin.in_len <= OFS_W'(16))) ? 4'(fin.in_len - OFS_W'(1)) : 4'd15;
    for (int index = 1; index < 16; index++) begin
      copy_keep[index] <= fin_oversize || (fin.in_len > OFS_W'(index));
    end
    copy_flow <= fin.flow;
    copy_dir <= fin.dir;
    copy_proto <= fin.proto;
  end

  // The first beat of a queued head picks the length fields of its slot with
  // copies of the head pointer of its own, because the pointer also drives the
  // whole steering segment.
  (* keep *) logic [1:0] fast_slot;
  segment_t              fast_segment;
  segment_t              fast_words;

  always_comb begin
    fast_segment = segment_mem[fast_slot[0]];
    fast_words = segment_mem[fast_slot[1]];
    head_last = slot_last[fast_slot[0]];
    head_bytes = slot_bytes[fast_slot[0]];
    head_keep = slot_keep[fast_slot[0]];
  end

  always_comb begin
    logic        from_fin;
    logic        patch;
    logic [31:0] seq;
    logic [31:0] ack;
    logic [15:1] keep;
    from_fin = segment_count == 2'd0;
    patch = from_fin ? !copy_passthrough : !fast_segment.passthrough;
    seq = from_fin ? fin.seq : fast_words.seq;
    ack = from_fin ? fin.ack : fast_words.ack;
    keep = from_fin ? copy_keep : head_keep;
    fast_beat.data = first_bytes;
    if (patch) begin
      for (int index = 0; index < 4; index++) begin
        fast_beat.data[8*(4+index) +: 8] = seq[8*(3-index) +: 8];
        fast_beat.data[8*(8+index) +: 8] = ack[8*(3-index) +: 8];
      end
    end
    for (int index = 1; index < 16; index++) begin
      if (!keep[index]) begin
        fast_beat.data[8*index +: 8] = 8'h00;
      end
    end
    fast_beat.sop = 1'b1;
    fast_beat.eop = from_fin ? copy_last : head_last;
    fast_beat.bytes = from_fin ? copy_bytes : head_bytes;
    fast_beat.flow = from_fin ? copy_flow : fast_segment.flow;
    fast_beat.dir = from_fin ? copy_dir : fast_segment.dir;
    fast_beat.proto = from_fin ? copy_proto : fast_segment.proto;
  end

  // The registered length fields agree with the queued head's output length
  // whenever its first beat is taken from them.
  always_ff @(posedge clk) begin
    if (!steer_reset && fast && !fast_new) begin
      assert (head_last == (!fast_segment.oversize && (fast_segment.out_len <= OFS_W'(16))));
      if (head_last) begin
        assert (head_bytes == 4'(fast_segment.out_len - OFS_W'(1)));
      end
      for (int index = 1; index < 16; index++) begin
        assert (head_keep[index] == (fast_segment.oversize || (fast_segment.out_len > OFS_W'(index))));
      end
    end
  end

  // The copies agree with fin whenever a first beat is taken from them.
  always_ff @(posedge clk) begin
    if (!steer_reset && fast && fast_new) begin
      assert (copy_passthrough == fin.passthrough);
      assert (copy_flow == fin.flow);
      assert (copy_dir == fin.dir);
      assert (copy_proto == fin.proto);
      assert (copy_last == (!fin_oversize && (fin.out_len <= OFS_W'(16))));
      if (copy_last) begin
        assert (copy_bytes == 4'(fin.out_len - OFS_W'(1)));
      end
      for (int index = 1; index < 16; index++) begin
        assert (copy_keep[index] == (fin_oversize || (fin.out_len > OFS_W'(index))));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // segment queue and steering state

  assign segment_pop = (steer_go && steer_last) || start_single;
  assign oversize_pop = segment_pop && (start_single ? steer_segment.oversize : steer_oversize);

  // half of the word in which the steering segment, or the next one to start,
  // begins
  always_ff @(posedge clk) begin
    if (steer_reset) begin
      steer_half <= 1'b0;
    end else if (start_single) begin
      steer_half <= !steer_half;
    end else if (steer_go && steer_last) begin
      steer_half <= steer_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!steer_reset && start_single) begin
      assert (steer_segment.in_beats == OFS_W'(1));
    end
    if (!steer_reset && segment_push && prepass_done_now) begin
      assert (prepass_entry != segment_tail_slot);
    end
  end

  always_ff @(posedge clk) begin
    if (steer_reset) begin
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
      // A one-beat head can leave by the first-beat path before its prepass
      // is done, and it then waits as a head whose first beat is gone.
      if (fast && fast_head) begin
        segment_head_done[segment_head] <= 1'b1;
      end
      if (prepass_done_now) begin
        segment_prepass_done[prepass_entry] <= 1'b1;
      end
      if (steer_begin) begin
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

  for (genvar copy = 0; copy < 2; copy++) begin : g_fast_slot
    (* keep *) always_ff @(posedge clk) begin
      if (steer_reset) begin
        fast_slot[copy] <= 1'b0;
      end else if (segment_pop) begin
        fast_slot[copy] <= !fast_slot[copy];
      end
    end
  end

  // The next queued segment starts on the last pass of this one, without a gap.
  assign steer_chain = segment_count == 2'd2;

  // The pass registers load through a clock gate on the steering decision, and
  // a start never meets a pass, so the start alone picks between their values.
  logic steer_clk;

  alg_clock_gate u_steer_gate (
    .clk    (clk),
    .enable (steer_go || steer_start),
    .scan_en(scan_en),
    .gclk   (steer_clk)
  );

  always_ff @(posedge clk) begin
    if (!steer_reset) begin
      assert (!(steer_go && steer_start));
    end
  end

  always_ff @(posedge steer_clk) begin
    if (!steer_start && steer_last && steer_chain) begin
      steer_tag <= !steer_tag;
      steer_lo <= 5'd0;
      steer_shift <= '0;
      steer_tail_beat <= 2'd0;
      steer_lead <= next_segment.tail_lead;
      steer_pos_beat_q <= '0;
      steer_at_first <= 1'b1;
      steer_at_second <= 1'b0;
      steer_end_beat_q <= (POS_W-4)'(1);
      steer_source <= '0;
    end else if (steer_start) begin
      steer_tag <= steer_segment.tag;
      steer_lo <= 5'd0;
      steer_shift <= '0;
      steer_tail_beat <= 2'd0;
      steer_lead <= steer_segment.tail_lead;
      steer_at_first <= !head_first_gone;
      steer_at_second <= head_first_gone;
      if (head_first_gone) begin
        steer_pos_beat_q <= (POS_W-4)'(1);
        steer_end_beat_q <= (POS_W-4)'(2);
        steer_source <= POS_W'(16);
      end else begin
        steer_pos_beat_q <= '0;
        steer_end_beat_q <= (POS_W-4)'(1);
        steer_source <= '0;
      end
    end else begin
      if (steer_tail_mode) begin
        steer_tail_beat <= steer_tail_beat + 1'b1;
        steer_lead <= steer_lead - TLEN_W'(lead_now);
      end
      if (steer_beat_end) begin
        steer_pos_beat_q <= steer_end_beat_q;
        steer_at_first <= 1'b0;
        steer_at_second <= steer_at_first;
        steer_end_beat_q <= steer_end_beat_q + 1'b1;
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
    if (steer_reset) begin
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
        slot_early[slot] <= 1'b0;
        slot_started[slot] <= start_beat < (OFS_W-4)'(1);
        slot_ended[slot] <= stop_beat <= (OFS_W-4)'(1);
      end else if (steer_start) begin
        slot_early[slot] <= start_beat < (OFS_W-4)'(1);
        slot_started[slot] <= start_beat < (OFS_W-4)'(2);
        slot_ended[slot] <= stop_beat <= (OFS_W-4)'(2);
      end else if (steer_go && steer_beat_end) begin
        slot_early[slot] <= slot_before[slot];
        slot_started[slot] <= slot_before[slot] || (start_beat == steer_beat);
        slot_ended[slot] <= slot_done[slot] || (stop_beat == beat_stepped);
      end else begin
        slot_early[slot] <= slot_early[slot] && !slot_fresh[slot];
        slot_started[slot] <= slot_before[slot];
        slot_ended[slot] <= slot_done[slot];
      end
    end
  end

  // Whether the source is in the last staged word of the segment is registered
  // from the current source and so lags a move by a cycle. Within a segment the
  // source only moves forward, so a stale true is still true, and a stale false
  // costs one cycle. It is worked out afresh for each segment and cleared when an
  // oversize length arrives.
  always_ff @(posedge clk) begin
    if (next_load) begin
      steer_word_last <= next_span <= (POS_W-3)'(2);
    end else if (oversize_arrive) begin
      steer_word_last <= 1'b0;
    end else begin
      steer_word_last <= (source_word + POS_W'(1)) >= steer_words;
    end
  end

  always_ff @(posedge clk) begin
    if (!steer_reset && steer_go && !steer_last) begin
      assert (source_next >= steer_source);
    end
    if (!steer_reset && steer_active && steer_len_known && steer_word_last) begin
      assert ((source_word + POS_W'(1)) >= steer_words);
    end
  end

  // Whether the pass end reaches the output length is registered with the two
  // values, from compares of the end beat with the last beat. The end reaches
  // the length once it is past the last beat, and a step reaches it from the
  // last beat itself.
  logic reach_held;
  logic reach_stepped;

  assign reach_held = $signed({1'b0, steer_end_beat_q}) > steer_last_beat;
  assign reach_stepped = $signed({1'b0, steer_end_beat_q}) >= steer_last_beat;

  always_ff @(posedge clk) begin
    if (steer_go && steer_last && steer_chain) begin
      end_reaches_len <= POS_W'(16) >= POS_W'(next_segment.out_len);
    end else if (steer_start) begin
      end_reaches_len <= (head_first_gone ? POS_W'(32) : POS_W'(16)) >= POS_W'(next_segment.out_len);
    end else begin
      end_reaches_len <= (steer_go && steer_beat_end) ? reach_stepped : reach_held;
    end
  end

  always_ff @(posedge clk) begin
    if (!steer_reset && steer_active && steer_len_known) begin
      assert (end_reaches_len == (steer_end >= steer_len));
    end
    if (!steer_reset && steer_active) begin
      assert (steer_last_beat == last_beat(steer_len));
    end
  end

  // ---------------------------------------------------------------------------
  // carried tail buffer

  // Trimmed tail beats are kept here as they are written to their slot, so the
  // next segment of the flow, which takes that tail, needs no read. Another slot is
  // read from the macros once the writes before it are done. The queued segment's
  // slot is read ahead, while the steering segment moves through its payload, once
  // that segment no longer needs the buffer. The buffer is then claimed for the
  // queued segment, and the steering segment's own trimmed beats go to the macros
  // alone.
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
  logic              pick_tail_write;
  logic              merge_tail_write;
  logic              select_tail_keep;
  logic              pick_tail_keep;
  logic              merge_tail_keep;
  logic              tail_claim;
  logic              head_read_go;
  logic              ahead_read_go;
  logic              head_tail_pending;
  logic [SLOT_W-1:0] tail_read_slot;
  logic [SLOT_W-1:0] tail_go_slot;
  segment_t          queued_segment;

  logic         tail_write;
  logic [7:0]   tail_write_addr;
  logic [127:0] tail_write_data;
  logic         tail_write_high;
  logic [127:0] tail_read_data0;
  logic [127:0] tail_read_data1;
  logic [7:0]   tail_read_addr;
  logic         tail_match;

  // A trimmed beat in the pick stage is in the merge stage by the time the pass
  // reaches the tail shift, which takes it from there, so its slot already
  // counts. The second row of a read is captured in the cycle after
  // tail_reading falls, so a splice pass can go as soon as the read has ended.
  assign tail_match = (pick_tail_keep ? (pick_pass.tail_slot == steer_tail_in_slot) :
                       merge_tail_keep ? (merge_pass.tail_slot == steer_tail_in_slot)
                                       : (tail_buf_valid && (tail_buf_slot == steer_tail_in_slot))) &&
                      !select_tail_keep && !tail_reading;
  // The slot compare for the steering decision is made a cycle early, on the
  // values that the pick and merge stages, the tail buffer and the segment will
  // have. Only the busy flags of the tail are read in the cycle itself.
  logic              slot_hit_late;
  logic              pick_tail_next;
  logic [SLOT_W-1:0] pick_slot_next;
  logic              merge_tail_next;
  logic [SLOT_W-1:0] merge_slot_next;
  logic              buf_valid_next;
  logic [SLOT_W-1:0] buf_slot_next;
  logic              write_first_beat;
  logic              hit_current;
  logic              hit_next;
  pass_t             select_pass;

  assign write_first_beat = tail_write && merge_tail_keep && (merge_pass.tail_beat == 2'd0);
  assign merge_tail_next = advance ? pick_tail_keep : merge_tail_keep;
  assign merge_slot_next = advance ? pick_pass.tail_slot : merge_pass.tail_slot;
  assign buf_valid_next = tail_read_go || write_first_beat || tail_buf_valid;
  assign buf_slot_next = tail_read_go ? tail_go_slot : (write_first_beat ? merge_pass.tail_slot : tail_buf_slot);
  assign pick_tail_next = advance ? select_tail_keep : pick_tail_keep;
  assign pick_slot_next = advance ? select_pass.tail_slot : pick_pass.tail_slot;
  assign hit_current = pick_tail_next ? (pick_slot_next == steer_tail_in_slot) :
                       merge_tail_next ? (merge_slot_next == steer_tail_in_slot)
                                       : (buf_valid_next && (buf_slot_next == steer_tail_in_slot));
  assign hit_next = pick_tail_next ? (pick_slot_next == next_segment.tail_in_slot) :
                    merge_tail_next ? (merge_slot_next == next_segment.tail_in_slot)
                                    : (buf_valid_next && (buf_slot_next == next_segment.tail_in_slot));

  always_ff @(posedge clk) begin
    if (output_reset) begin
      slot_hit_late <= 1'b0;
    end else begin
      slot_hit_late <= next_load ? hit_next : hit_current;
    end
  end

  assign tail_loaded = slot_hit_late && !select_tail_keep && !tail_reading;

  // Tail passes of two segments are never in neighbouring stages, because a
  // segment's header pass comes between them, so the merge stage holds an
  // earlier beat of the same tail or none.
  always_ff @(posedge clk) begin
    if (!output_reset) begin
      assert (tail_loaded == tail_match);
      assert (!(pick_tail_keep && merge_tail_keep && (pick_pass.tail_slot != merge_pass.tail_slot)));
    end
  end
  assign tail_busy = steer_tail_mode || select_tail_write || pick_tail_write || merge_tail_write ||
                     select_uses_tail;

  // The steering segment needs the buffer until its prepass is done and no tail
  // piece of it is left in the edit queue, and a joined tail needs it until its
  // copy.
  assign head_tail_pending = steer_tail_in &&
                             (!steer_prepass_done || (steer_lead != '0) ||
                              (head_valid[0] && head_edit[0].from_tail) || (head_valid[1] && head_edit[1].from_tail) ||
                              (head_valid[2] && head_edit[2].from_tail));
  assign head_read_go = steer_active && !steer_tail_mode && head_tail_pending && !tail_match &&
                        !tail_reading && (tail_capture == 2'b00) && !tail_busy;

  // The read ahead leaves out a slot that the steering segment will write, which
  // that segment's own trimmed beats bring into the buffer instead.
  assign queued_segment = segment_mem[!segment_head];
  assign ahead_read_go = steer_active && steer_chain && queued_segment.tail_in && !head_tail_pending &&
                         !(tail_buf_valid && (tail_buf_slot == queued_segment.tail_in_slot)) &&
                         !(steer_trim && (queued_segment.tail_in_slot == steer_segment.tail_out_slot)) &&
                         !tail_reading && (tail_capture == 2'b00) && !tail_busy;
  assign tail_read_go = head_read_go || ahead_read_go;
  assign tail_go_slot = head_read_go ? steer_tail_in_slot : queued_segment.tail_in_slot;

  // The claim holds from the read ahead until the queued segment starts, so
  // every tail pass of the steering segment sees it. A read ahead in the cycle
  // in which the queued segment starts is that segment's own read, and it
  // claims nothing, because the new steering segment's trimmed beats must
  // reach the buffer for a successor that takes them.
  always_ff @(posedge clk) begin
    if (output_reset) begin
      tail_claim <= 1'b0;
    end else if (next_load) begin
      tail_claim <= 1'b0;
    end else if (ahead_read_go) begin
      tail_claim <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_reset) begin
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
      end else if (write_first_beat) begin
        tail_buf_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tail_read_go) begin
      tail_buf_slot <= tail_go_slot;
      tail_read_slot <= tail_go_slot;
    end else if (write_first_beat) begin
      tail_buf_slot <= merge_pass.tail_slot;
    end
  end

  // rows {slot, 0} hold beats 0 and 2, rows {slot, 1} beats 1 and 3
  assign tail_read_addr = {tail_read_slot, tail_row};

  // Rows {slot, 0} come back first with beats 0 and 2, rows {slot, 1} next with
  // beats 1 and 3. Each beat has its own gate.
  for (genvar beat = 0; beat < 4; beat++) begin : g_tail
    logic         tail_clk;
    logic         tail_capture_now;
    logic [127:0] tail_q;

    assign tail_capture_now = tail_capture[0] && (tail_capture[1] == 1'(beat % 2));

    alg_clock_gate u_tail_gate (
      .clk    (clk),
      .enable (tail_capture_now || (tail_write && merge_tail_keep && (merge_pass.tail_beat == 2'(beat)))),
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

    // The tail shift sees a beat in the merge stage ahead of its capture.
    assign tail_buf[128*beat +: 128] = (merge_tail_keep && (merge_pass.tail_beat == 2'(beat))) ? merge_data : tail_q;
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

  logic                    select_a;
  logic                    select_b;
  logic                    select_a_tail;
  logic                    select_b_tail;
  logic signed [7:0]       select_a_start;
  logic signed [7:0]       select_a_stop;
  logic signed [7:0]       select_b_start;
  logic signed [7:0]       select_b_stop;
  logic [4:0]              select_base_pre;
  logic [4:0]              select_lead;
  logic [4:0]              select_base_mid;
  logic [4:0]              select_base_post;
  // The tail shift has a copy for every four output bytes.
  (* keep *) logic [23:0]  select_tail_shift;
  // The text shifts have a copy for every four output bytes.
  (* keep *) logic [23:0]  select_a_shift;
  (* keep *) logic [23:0]  select_b_shift;
  // Copies of the oldest-word pointer and of the window offset, one for each 8
  // bytes of the word pair and of the window.
  (* keep *) logic [23:0]  select_free_pick;
  (* keep *) logic [19:0]  select_offset;
  logic [TEXT_BYTES*4-1:0] select_text_a;
  logic [TEXT_BYTES*4-1:0] select_text_b;

  pass_t steer_pass;

  always_comb begin
    steer_pass.sop = steer_at_first;
    steer_pass.eop = steer_out_last;
    steer_pass.beat_end = steer_beat_end;
    steer_pass.bytes = steer_out_last ? 4'(steer_len - steer_pos - POS_W'(1)) : 4'd15;
    steer_pass.lo = steer_lo;
    steer_pass.hi = steer_hi;
    steer_pass.patch = 2'b00;
    if (!steer_segment.passthrough && !steer_tail_mode) begin
      steer_pass.patch = {steer_at_second, steer_at_first};
    end
    steer_pass.patch_value = steer_at_first ? {steer_segment.seq, steer_segment.ack} : {segment_csum[segment_head], 48'd0};
    steer_pass.tail_write = steer_tail_mode;
    steer_pass.tail_beat = steer_tail_beat;
    steer_pass.tail_slot = steer_segment.tail_out_slot;
    steer_pass.flow = steer_segment.flow;
    steer_pass.dir = steer_segment.dir;
    steer_pass.proto = steer_segment.proto;
  end

  always_ff @(posedge clk) begin
    if (output_reset) begin
      select_valid <= 1'b0;
      select_uses_tail <= 1'b0;
      select_tail_write <= 1'b0;
      select_tail_keep <= 1'b0;
    end else if (advance) begin
      select_valid <= steer_go;
      select_uses_tail <= steer_go && steer_needs_tail;
      select_tail_write <= steer_go && steer_tail_mode;
      select_tail_keep <= steer_go && steer_tail_mode && !tail_claim;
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
    select_base_pre <= steer_tail_mode ? 5'(5'd0 - lead_now) : 5'(steer_pos[4:0] - steer_shift[4:0] - steer_source[4:0]);
    select_lead <= steer_tail_mode ? lead_now : 5'd0;
    select_base_mid <= 5'(steer_pos[4:0] - head_edit[0].shift_after[4:0] - steer_source[4:0]);
    select_base_post <= 5'(steer_pos[4:0] - head_edit[1].shift_after[4:0] - steer_source[4:0]);
    select_text_a <= head_text[0];
    select_text_b <= head_text[1];
  end

  for (genvar copy = 0; copy < 8; copy++) begin : g_select_free_pick
    (* keep *) always_ff @(posedge select_clk) begin
      select_free_pick[3*copy +: 3] <= free_pick_now;
    end
  end

  for (genvar copy = 0; copy < 4; copy++) begin : g_text_shift
    (* keep *) always_ff @(posedge select_clk) begin
      select_a_shift[6*copy +: 6] <= 6'(steer_pos[5:0] + 6'd16 - head_edit[0].start[5:0]);
      select_b_shift[6*copy +: 6] <= 6'(steer_pos[5:0] + 6'd16 - head_edit[1].start[5:0]);
    end
  end

  for (genvar copy = 0; copy < 4; copy++) begin : g_select_offset
    (* keep *) always_ff @(posedge select_clk) begin
      select_offset[5*copy +: 5] <= source_abs[4:0];
    end
  end

  logic [5:0] tail_shift_next;

  // Two tail pieces are never next to each other, so the first head alone picks
  // the shift. A beat of a joined tail takes the same beat of the old one.
  always_comb begin
    if (steer_tail_mode) begin
      tail_shift_next = {steer_tail_beat, 4'd0};
    end else if (head_edit[0].from_tail) begin
      tail_shift_next = 6'(head_edit[0].tail_base + steer_pos[5:0]);
    end else begin
      tail_shift_next = 6'(head_edit[1].tail_base + steer_pos[5:0]);
    end
  end

  for (genvar copy = 0; copy < 4; copy++) begin : g_tail_shift
    (* keep *) always_ff @(posedge select_clk) begin
      select_tail_shift[6*copy +: 6] <= tail_shift_next;
    end
  end

  // ---------------------------------------------------------------------------
  // byte select, first half: texts, tail, header patch and the source region
  // of each lane

  // Within a pass each source region and each text is a plain shift. The regions
  // before, between and after the edits never share a byte lane, so each lane
  // only needs to know its region, and the window pick waits for the next stage.
  logic [255:0] select_window;
  logic [127:0] lane_text;
  logic [127:0] lane_tail;
  logic [15:0]  lane_from_tail;
  logic [15:0]  lane_pre;
  logic [15:0]  lane_mid;
  logic [15:0]  lane_post;
  logic [31:0]  offset_pre;
  logic [31:0]  offset_mid;
  logic [31:0]  offset_post;

  // window of 32 staged bytes from the source pointer
  always_comb begin
    logic [511:0] word_pair;
    word_pair = '0;
    for (int part = 0; part < 8; part++) begin
      for (int slot = 0; slot < WORD_DEPTH; slot++) begin
        if (select_free_pick[3*part + slot]) begin
          word_pair[64*part +: 64] = word_pair[64*part +: 64] | word_mem[(slot + part / 4) % WORD_DEPTH][64*(part % 4) +: 64];
        end
      end
    end
    for (int part = 0; part < 4; part++) begin
      logic [511:0] shifted;
      shifted = word_pair >> (8 * select_offset[5*part +: 5]);
      select_window[64*part +: 64] = shifted[64*part +: 64];
    end
  end

  always_comb begin
    for (int offset = 0; offset < 32; offset++) begin
      offset_pre[offset] = select_base_pre == 5'(offset);
      offset_mid[offset] = select_base_mid == 5'(offset);
      offset_post[offset] = select_base_post == 5'(offset);
    end
  end

  always_comb begin
    logic [127:0]  from_tail;
    logic [155:0]  text_a_padded;
    logic [155:0]  text_b_padded;
    logic [63:0]   code_a;
    logic [63:0]   code_b;
    logic [127:0]  text_a;
    logic [127:0]  text_b;
    logic [127:0]  from_a;
    logic [127:0]  from_b;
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
    for (int part = 0; part < 4; part++) begin
      logic [63:0] shifted_a;
      logic [63:0] shifted_b;
      shifted_a = 64'(text_a_padded >> (4 * select_a_shift[6*part +: 6]));
      shifted_b = 64'(text_b_padded >> (4 * select_b_shift[6*part +: 6]));
      code_a[16*part +: 16] = shifted_a[16*part +: 16];
      code_b[16*part +: 16] = shifted_b[16*part +: 16];
    end
    for (int index = 0; index < 16; index++) begin
      text_a[8*index +: 8] = text_character(code_a[4*index +: 4]);
      text_b[8*index +: 8] = text_character(code_b[4*index +: 4]);
    end
    // The tail bytes go to a register of their own and are merged in the next
    // stage, so the tail shift, next to the tail buffer, does not reach the text
    // registers.
    lane_tail = from_tail;
    from_a = select_a_tail ? '0 : text_a;
    from_b = select_b_tail ? '0 : text_b;
    for (int index = 0; index < 16; index++) begin
      logic signed [7:0] byte_position;
      logic              in_a;
      logic              in_b;
      logic              after_a;
      logic              after_b;
      logic              lead;
      byte_position = 8'(index);
      in_a = select_a && (byte_position >= select_a_start) && (byte_position < select_a_stop);
      in_b = select_b && (byte_position >= select_b_start) && (byte_position < select_b_stop);
      after_a = select_a && (byte_position >= select_a_stop);
      after_b = select_b && (byte_position >= select_b_stop);
      lead = 5'(index) < select_lead;
      lane_post[index] = !in_a && !in_b && after_b;
      lane_mid[index] = !in_a && !in_b && !after_b && after_a;
      lane_pre[index] = !in_a && !in_b && !after_b && !after_a && !lead;
      lane_text[8*index +: 8] = ({8{in_a}} & from_a[8*index +: 8]) |
                                ({8{in_b && !in_a}} & from_b[8*index +: 8]);
      lane_from_tail[index] = (in_a && select_a_tail) || (in_b && !in_a && select_b_tail) || lead;
    end
    // header patch
    for (int index = 0; index < 16; index++) begin
      logic       patched;
      logic [7:0] value;
      patched = 1'b0;
      value = '0;
      if (select_pass.patch[0] && (index >= 4) && (index < 12)) begin
        patched = 1'b1;
        value = select_pass.patch_value[8*(11-index) +: 8];
      end
      if (select_pass.patch[1] && (index < 2)) begin
        patched = 1'b1;
        value = select_pass.patch_value[8*(7-index) +: 8];
      end
      if (patched) begin
        lane_text[8*index +: 8] = value;
        lane_from_tail[index] = 1'b0;
        lane_pre[index] = 1'b0;
        lane_mid[index] = 1'b0;
        lane_post[index] = 1'b0;
      end
    end
  end

  // pick registers
  logic [255:0] pick_window;
  logic [127:0] pick_text;
  logic [127:0] pick_tail;
  logic [15:0]  pick_from_tail;
  logic [15:0]  pick_pre;
  logic [15:0]  pick_mid;
  logic [15:0]  pick_post;
  logic [31:0]  pick_offset_pre;
  logic [31:0]  pick_offset_mid;
  logic [31:0]  pick_offset_post;
  logic         pick_clk;

  alg_clock_gate u_pick_gate (
    .clk    (clk),
    .enable (advance),
    .scan_en(scan_en),
    .gclk   (pick_clk)
  );

  always_ff @(posedge clk) begin
    if (output_reset) begin
      pick_valid <= 1'b0;
      pick_tail_write <= 1'b0;
      pick_tail_keep <= 1'b0;
    end else if (advance) begin
      pick_valid <= select_valid;
      pick_tail_write <= select_tail_write;
      pick_tail_keep <= select_tail_keep;
    end
  end

  always_ff @(posedge pick_clk) begin
    pick_pass <= select_pass;
    pick_window <= select_window;
    pick_text <= lane_text;
    pick_tail <= lane_tail;
    pick_from_tail <= lane_from_tail;
    pick_pre <= lane_pre;
    pick_mid <= lane_mid;
    pick_post <= lane_post;
    pick_offset_pre <= offset_pre;
    pick_offset_mid <= offset_mid;
    pick_offset_post <= offset_post;
  end

  // ---------------------------------------------------------------------------
  // byte select, second half: window byte of each lane

  logic [127:0] select_data;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      logic [31:0] offset;
      logic [7:0]  window_byte;
      offset = ({32{pick_pre[index]}} & pick_offset_pre) | ({32{pick_mid[index]}} & pick_offset_mid) |
               ({32{pick_post[index]}} & pick_offset_post);
      window_byte = '0;
      for (int step = 0; step < 32; step++) begin
        window_byte = window_byte | ({8{offset[step]}} & pick_window[8*((index + step) % 32) +: 8]);
      end
      select_data[8*index +: 8] = pick_text[8*index +: 8] | ({8{pick_from_tail[index]}} & pick_tail[8*index +: 8]) |
                                  window_byte;
    end
  end

  // Copies of merge_valid steer the egress data, four bytes each.
  (* keep *) logic [3:0] merge_pick;

  for (genvar copy = 0; copy < 4; copy++) begin : g_merge_pick
    (* keep *) always_ff @(posedge clk) begin
      if (output_reset) begin
        merge_pick[copy] <= 1'b0;
      end else if (advance) begin
        merge_pick[copy] <= pick_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_reset) begin
      merge_valid <= 1'b0;
      merge_tail_write <= 1'b0;
      merge_tail_keep <= 1'b0;
    end else if (advance) begin
      merge_valid <= pick_valid;
      merge_tail_write <= pick_tail_write;
      merge_tail_keep <= pick_tail_keep;
    end
  end

  // The byte masks of the merge are decoded here from the pick stage, so each
  // mask bit drives only its own byte on the way to egress.
  logic [15:0] merge_from_partial;
  logic [15:0] merge_clear;

  always_ff @(posedge merge_clk) begin
    merge_pass <= pick_pass;
    merge_data <= select_data;
    for (int index = 0; index < 16; index++) begin
      merge_from_partial[index] <= (5'(index) < pick_pass.lo) || (5'(index) >= pick_pass.hi);
      merge_clear[index] <= pick_pass.eop && (index > int'(pick_pass.bytes));
    end
  end

  // ---------------------------------------------------------------------------
  // merge of split passes

  logic [127:0] partial;
  beat_t        merge_beat;
  logic         merge_push;

  always_comb begin
    logic [127:0] data;
    data = merge_data;
    for (int index = 0; index < 16; index++) begin
      if (merge_from_partial[index]) begin
        data[8*index +: 8] = partial[8*index +: 8];
      end
      if (merge_clear[index]) begin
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

  // The port valid takes the reset straight from the synchronizer, a cycle ahead
  // of the unit, so egress is quiet from the same cycle as the other ports. The
  // unit is still in reset in the cycle after this flop leaves it, and its empty
  // stages then keep the flop low.
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid <= skid_valid || push;
    end
  end

  always_ff @(posedge clk) begin
    if (output_reset) begin
      skid_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  // out_ready holds the egress registers through their D select. A clock gate
  // is clocked well ahead of its registers after the tree, and an input into
  // its enable would lose that lead.
  logic egress_load;

  assign egress_load = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (output_reset) begin
      egress_sop <= 1'b0;
      egress_eop <= 1'b0;
      egress_bytes <= 4'd0;
    end else if (egress_load) begin
      if (skid_valid) begin
        egress_sop <= egress_skid.sop;
        egress_eop <= egress_skid.eop;
        egress_bytes <= egress_skid.bytes;
      end else if (push) begin
        egress_sop <= push_beat.sop;
        egress_eop <= push_beat.eop;
        egress_bytes <= push_beat.bytes;
      end
    end
  end

  // Data registers load whenever their stage may take a beat, and the valid bits
  // qualify them. The skid register follows the pushed beat until it is full, so
  // out_ready does not reach it. The flow, direction and protocol load the same
  // way, so the first-beat decision, which waits for fin_valid, does not reach them.
  always_ff @(posedge clk) begin
    if (egress_load) begin
      egress_data <= skid_valid ? egress_skid.data : push_beat.data;
      egress_flow <= skid_valid ? egress_skid.flow : push_beat.flow;
      egress_dir <= skid_valid ? egress_skid.dir : push_beat.dir;
      egress_proto <= skid_valid ? egress_skid.proto : push_beat.proto;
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
    if (output_reset) begin
      segment_sent <= 1'b0;
    end else begin
      segment_sent <= out_valid && out_ready && out_eop;
    end
  end

  // The header fills the first beat, so no edit starts there.
  always_ff @(posedge clk) begin
    if (!output_reset && edit_push) begin
      assert (edit_new.start >= OFS_W'(16));
    end
  end

  // No field shrinks by more than 12 bytes (23 to 11), so one shrinking edit a pass
  // keeps every source byte of the pass inside the 32-byte window.
  always_ff @(posedge clk) begin
    if (!output_reset && edit_push) begin
      assert (edit_new.source_end - edit_new.start + OFS_W'(edit_new.shift_before) <= OFS_W'(edit_new.stop - edit_new.start) + OFS_W'(12));
      assert (edit_new.source_end - edit_new.start + OFS_W'(edit_new.shift_before) <=
              OFS_W'(edit_new.stop - edit_new.start) + OFS_W'(5'd16 - edit_new.window_limit));
    end
  end

  // Every byte of a changed text has a code.
  always_ff @(posedge clk) begin
    if (!output_reset && et_take && et[et_turn].changed) begin
      for (int index = 0; index < TEXT_BYTES; index++) begin
        if (FLEN_W'(index) < et[et_turn].new_len) begin
          assert (text_character(text_code(et[et_turn].text[8*index +: 8])) == et[et_turn].text[8*index +: 8]);
        end
      end
    end
  end

  // The edit flags agree with full compares for every edit in view.
  always_ff @(posedge clk) begin
    if (!output_reset && steer_active) begin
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

  // The start flag of the first edit agrees with the full compare whenever the
  // edit is in the pass.
  always_ff @(posedge clk) begin
    if (!output_reset && steer_active && head_valid[0] && head_before[0]) begin
      assert (head_starts == ((head_edit[0].start[OFS_W-1:4] == steer_pos_beat) &&
                              (head_edit[0].start[3:0] >= steer_lo[3:0])));
    end
  end

  // The head copies follow the head.
  always_ff @(posedge clk) begin
    if (!output_reset) begin
      assert (fast_slot[0] == segment_head);
      assert (fast_slot[1] == segment_head);
    end
  end

  // The position flags follow the position.
  always_ff @(posedge clk) begin
    if (!output_reset && steer_active) begin
      assert (steer_at_first == (steer_pos == '0));
      assert (steer_at_second == (steer_pos == POS_W'(16)));
    end
  end

  // Segments follow each other word by word in staging.
  always_ff @(posedge clk) begin
    if (!output_reset && steer_go && (steer_pos == '0) && (steer_lo == '0) && !steer_tail_mode) begin
      assert (8'(word_free + 9'(word_freed_now)) == segment_base[segment_head]);
    end
    if (!output_reset && fast) begin
      assert (8'(word_free + 9'(word_freed_now)) == (fast_new ? fin.base_word : segment_base[segment_head]));
      for (int copy = 0; copy < 2; copy++) begin
        assert ((first_pick[6*copy +: 3] | first_pick[6*copy + 3 +: 3]) == free_pick_now);
        assert ((first_pick[6*copy + 3 +: 3] != 3'b000) == steer_half);
      end
    end
  end

endmodule
